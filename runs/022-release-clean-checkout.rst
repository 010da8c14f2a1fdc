Release 1.0 from a clean checkout
=================================

``make signoff`` ran on a fresh clone of the release commit with an empty HOME. The first attempt, on a
clone of commit 6161a03, built the design and passed the whole sign-off and every own check but one::

    === view-check-fault
    Error: check_views.tcl, 281 couldn't open "build/handoff/fault/func.fast.scan_en.txt": no such file or directory
    view-check-fault: the check ended with 1 and did not refuse the view
    13 passed, 1 failed

The view check had gained its ``scan_en`` figure after the fault target was written, and the target did
not copy that file from the flat session into the fault's folder. The target had not been run again in
the working build since the figure was added. The check crashed on the planted view, and the target refused to count a crash as
a catch, as it must. Commit cdf77fe copies the file, and ``make signoff`` now passes ``SIGNOFF_FLAGS`` to
the sign-off, so that the clean checkout is judged with the release bars too.

The second attempt cloned commit cdf77fe beside the locked limits, so the lock check could run, and took
43 min 55 s (``make signoff SIGNOFF_FLAGS=--release``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 102 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    MANUFACTURABILITY PASS
    SCAN SHIFT PASS: 54 chains, 15610 flops, 3504 shift cycles at 10 ns
    RESET XCHECK PASS: 11682 checks, no control output unknown
    ABSTRACT TRACKS PASS
    VIEW CHECK PASS func slow: every compared slack within 5.0 ps
    VIEW CHECK PASS func fast: every compared slack within 5.0 ps
    VIEW CHECK PASS shift slow: every compared slack within 5.0 ps
    VIEW CHECK PASS shift fast: every compared slack within 5.0 ps
    VIEW CHECK FAIL func fast: 18 slacks differ by more than 5.0 ps or have no path on one side
    14 passed, 0 failed

The last ``VIEW CHECK FAIL`` is the planted view of ``make view-check-fault``, which must fail, and the
planted faults of the abstract, the clock report and the trunk spacing each failed their check likewise.
The sign-off figures equal those of runs 018 and 021 line for line, and the four view check tables equal
those of run 020, so the release rebuilds exactly from committed files.

CI on a clean clone of commit cdf77fe with an empty HOME (``.ci/run``, ``make ci``) gave 8 passed,
0 failed in 9 min 56 s. Commit 6161a03 had given the same in 9 min 58 s.
