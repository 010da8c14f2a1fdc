Beats of a dropped symbol above the last tone taken
===================================================

A capture that leaves a dropped symbol open passed every bench run. The fault, one line in the capture
unit's next-state logic for a dropped symbol::

    old: symbol_open_next = 1'b0;
    new: symbol_open_next = 1'b1;

makes the beats that follow a dropped ``fft_first`` beat continue the symbol before it instead of being
discarded. The tone order rule still refuses each of them whose tone is not above the last tone taken, and
every dropped symbol in the bench covered tones that the symbol before it had already reached (usually 0 to
895). So every stray beat was refused as out of order, and ``SYMBOL_DROPPED`` was set as the rules give. The
fault only writes the buffer when the dropped symbol's beats go above that last tone.

Test
----

``drops`` now ends with two cases on fields that stop at tone 447 (Eyre-DDCE specification, Capture):

- An LSIG field on tones 0 to 447 is held while its bits are awaited, and a repeated RL-SIG arrives over
  tones 0 to 895 with a new channel and new data. It must be dropped with ``SYMBOL_DROPPED`` and leave the
  held field as it was. The bits follow, and the pass's estimates and noise sums are compared with the
  model.
- A SIG field on tones 0 to 447 starts its pass, and an L-LTF symbol on tones 448 to 895 arrives at once. The
  pass reads about 1.5 tones of each chain a cycle, so it reaches tone 448 after the stray beats would have
  been written. The pass's estimates and noise sums are compared with the model.

The bench's model checks that it took none of those beats itself. With the fault applied to a copy of the
capture unit, ``drops`` fails and the other eleven runs pass::

    BENCH FAIL: noise of field 2 chain 0 subchannel 8: expected 0 seen 22794070

Each case alone fails with the fault (the other one taken out of a copy of the bench)::

    repeated RL-SIG alone:  BENCH FAIL: noise of field 2 chain 0 subchannel 8: expected 0 seen 22794070
    dropped L-LTF alone:    BENCH FAIL: noise of field 3 chain 0 subchannel 8: expected 0 seen 18969161

The fault is kept as ``tests/faults/reject_keeps_symbol_open.patch``, and sign-off's faults check must see
``drops`` fail on it.

Runs
----

On the RTL as it stands, all twelve runs pass at 909 and 800 ps (``make bench``, ``make SPEED_GRADE=1250
bench``, 5.7 and 5.4 s of simulation), and ``make bench-lanes`` passes at LANES 7 to 10. The function checks
of sign-off on the 1,100 MHz grade (``make signoff-function``)::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 166 s
    PASS  faults       4 of 4 items passed, 132 s

Coverage is 856 of 856 lines and 353 of 354 branches, as on release 1.9. The mutants check draws the same
sample, catches 30 of 30, and the same three control mutants survive (17 of 20).

No RTL, constraint or flow file changed, so the layouts are release 1.9's. On this machine all three
configurations were built again with ``make gds`` and each base equals its committed digest.

The whole sign-off with the release bars then ran on each configuration at commit b185ebc, one after
another (``signoff run signoff/NAME.toml --release``)::

    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS eyre_ddce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each record check compared the figures with ``runs/signoff.csv`` and passed, and setup, hold, power and wire
length equal run 040's. CI (``.ci/run`` on a clean clone of b185ebc with an empty HOME) passed 20 of 20 steps
in 1,292 s beside the first of those runs.

``make macro-activity`` (the workload's macro enables, MACRO ACTIVITY PASS) and ``make
macro-activity-fault`` (refused, 4 misses) passed on the 1,100 MHz grade. We did not run ``make signoff`` on
a clean checkout of this commit, so its own checks on the routed databases, the shift simulations and the
idle power were not run again. Their inputs, the layouts and the workload run, are those of release 1.9
(run 041).

Limits of the test
------------------

- At LANES 10 the pass reads faster than the stray beats arrive, so words above about tone 740 are written
  after the pass has read them, and the second case alone sees only part of the fault there. It was tried
  alone at LANES 6 only. ``drops`` as a whole fails with the fault at LANES 7 and 10.
- In the chain port a capture write takes the symbol buffer's port ahead of a pass fetch. That is safe only
  because capture never writes during a pass, which these cases now test. With the fault, at LANES 7 and 10,
  some tones below 448 were also read wrong for that reason.
