Clock gates held open in reset (review R4), as a planted fault
==============================================================

Review R4 found that a clock gate closed at reset would keep its flops from their synchronous reset. The
``clock_gate`` wrapper holds its gate open while its domain is in reset, and the review table named the
four-state reset simulation and the ``reset_core`` run as the cover. Neither had been run with the gate's
reset term removed, and the four-state simulation cannot fail on it, since the gate enables are unknown at
power-up there.

The sign-off configuration now plants that removal as the fault ``r4_gate_reset``
(``tests/faults/r4_gate_reset.patch``, ``assign gate_enable = enable;``), which must fail the bench. It was
run on a scratch copy of commit 3231b0f. The existing ``reset_core`` run fails with it, so no new run was
written::

    reset_core: noise of field 1 chain 0 subchannel 0: expected 23739 seen 24453

After the core reset in the middle of the LTF pass, the accumulators' input registers, which have no reset
of their own and sit behind the accumulator gate, keep the last residual of the cut pass, and about 700 of it
is added to the first noise sum of the next pass. With the gate held open the synchronous reset clears them.

Sign-off's own faults check sees the same, ``signoff run signoff/eyre_ddce.toml --only faults`` on commit
1ddccef::

    PASS  faults  caught by bench:run/test=reset_core

=============================================  ===========================  ==========================
check                                          correct RTL                  gate's reset term removed
=============================================  ===========================  ==========================
bench, ``reset_core``                          pass                         fails (noise sum 24453)
other eleven bench runs                        pass                         pass
four-state reset simulation                    pass (11,682 checks)         pass
=============================================  ===========================  ==========================

The first entry named the item ``test=reset_core``, which the faults check did not match. The item is
``run/test=reset_core`` as the bench check reports it.

Not shown: which other gated registers (lane valids, capture assembly) keep stale values with the fault.
The bench fails on the first wrong output and reports only that one.
