Release 1.6 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit bb1006c (release 1.6) beside the
locked limits, with an empty HOME. For each grade it rebuilt release 1.5's base from synthesis to GDS,
compared the base with the committed digest, applied the ECO, listed the changed masks, ran the whole
sign-off of the ECO database with the release bars, and ran the own checks and the hand-off on it.

.. code-block:: text

    BASE DIGEST PASS: build/eyre_ddce/6_final.def equals eco/base_eyre_ddce.digest, 697076 components ...
    masks changed: 8: M2 V1 V2 M3 V3 M4 V4 M5
    SIGNOFF PASS eyre_ddce_eco: 31 passed; not applicable: antenna, rebuilt, levels
    eco-checks: 14 passed, 0 failed
    BASE DIGEST PASS: build/eyre_ddce_1250/6_final.def equals eco/base_eyre_ddce_1250.digest, 695000 components ...
    masks changed: 8: M2 V1 V2 M3 V3 M4 V4 M5
    SIGNOFF PASS eyre_ddce_1250_eco: 31 passed; not applicable: antenna, rebuilt, levels
    eco-checks: 14 passed, 0 failed
    34 passed, 0 failed
    exit 0 after 4625 s

The rebuilt bases equal release 1.5's digests, so the flow at this commit rebuilds release 1.5 exactly. The
record check passed 20 of 20 at each grade, so the figures equal run 035's: setup +66.1 and +32.8 ps at
SS, hold +10.3 and +9.5 ps at FF, 61.151 and 69.616 mW, 55,807 and 56,416 synthesized cells of the patched
RTL. Every planted fault was refused (the moved base cell, the box on M8, the unlisted spare, and the
faults of release 1.5's checks). With the alias sweep in the bench, sign-off's mutant sample on the patched
RTL left only the two control mutants on the banks' read enables that release 1.5 also leaves (all
mutants caught, 18 of 20 control). The spare check after the ECO reports the worst register 27.95 um
(1,100 MHz) and 28.13 um (1,250 MHz) from a complete module.

CI (``.ci/run``) on another clean clone of bb1006c with an empty HOME, beside this run: 17 passed, 0
failed, in 878 s (14.6 min), the patched bench and the four-state simulation of the patched copy among
the steps.

Not run here: the idle power (``make power-idle``) on the ECO databases, and the whole sign-off of
release 1.5's base, which run 034 judged at its own commit.
