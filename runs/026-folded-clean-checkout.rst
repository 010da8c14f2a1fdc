Folded source from a clean checkout
===================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit 5e75446 with an empty HOME. It built
the folded source from synthesis to GDS, judged it with the release bars and ran the own checks, 18 steps in
30 min 54 s, beside other runs on the same machine::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    18 passed, 0 failed

The figures are those of run 025 to the last digit: setup +86.9 ps at SS, hold +8.8 ps at FF, 63,798 cells,
569,343 um of wire, 88.75 mW and 0.51% of IR drop. The own checks gave the same reset assertion figures
(``est_req_ready`` 0.8 ps and ``dec_ready`` 8.4 ps to spare at SS) and the same 3,933 hold buffers.

The record check compared 20 figures with runs/signoff.csv, which run 025 had written, and all lay within
its 2%.
