Equivalence after WEIGHT_6 left the RTL
=======================================

With WEIGHT_6 removed (commit 0cbbd78) the class counts hold at 2 (four observations), and the sequencer
took its weights as ``core_weights[inner_select]`` from a table of three entries with a 2-bit select. CI on
a clean clone of commit 040894d passed the model tests, the reset simulation, the functional sign-off checks
(the planted fault included) and the flow through placement, but the equivalence of the placed netlist to
the RTL gave no answer within its budget::

    diagnosis: suspect: u_accumulators.low_sum[27]$_DFF_P_ (SDFHx1_ASAP7_75t_L) net at its data
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 390 registers of the
        golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset,
        which may be rst_cfg_n=0, rst_core_n=0 ...

The same job on the synthesized netlist alone was still searching after 540 s, so the placement stage was
not the cause. Before the change the job proved in 57 s (run 006).

The proof lets the netlist power up in any state. A count of 3 never occurs from reset, but it can be a
power-up state, and there the select reads beyond the table: the RTL's value is undefined, while the netlist
gives one fixed choice, so the search found no relation that holds from every start. Naming the reset in the
job (both resets held for 8 cycles) was also still searching after 360 s.

The select now maps a count of 3 to WEIGHT_4 explicitly (commit f48fb99), as the specification states for
the counts the hardware can hold, and the weight read never leaves the table. On a scratch synthesis of that
RTL the job proved the synthesized netlist equal to the RTL in under a minute::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

==========================================  ======================  ======================
equivalence job, 4 or 8 threads             indexed read            defined read
==========================================  ======================  ======================
synthesized netlist against the RTL         no answer at 540 s      EQUIVALENT, under 60 s
placed netlist against the RTL (CI)         no answer, 1,200 s      EQUIVALENT, under 60 s
==========================================  ======================  ======================

The placed netlist of commit f48fb99 proved with ``make equivalence`` on the main build. The jobs with the
indexed read ran beside a whole sign-off on the same machine, so their times are longer than on an idle one.
The bench, coverage and mutants of the changed RTL are in the whole sign-off of run 018.
