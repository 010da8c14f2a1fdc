Release 1.0
===========

Release 1.0 is the design of commit f48fb99 with the hand-off views of run 020. On the build of that design
(``make gds``, unchanged since run 018), ``signoff run signoff/eyre_ddce.toml --release`` judged every check
with the release bars, under which nothing may be open. It took 25 min 18 s and passed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  design       14 of 14 items passed, 92 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 115 s
    PASS  crossings    5 of 5 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 260 s
    PASS  mutants      2 of 2 items passed, 334 s
    PASS  grid         7 of 7 items passed, 380 s
    PASS  placement    4 of 4 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 461 s
    PASS  electrical   13 of 13 items passed, 562 s
    PASS  parasitics   3 of 3 items passed, 565 s
    PASS  corners      11 of 11 items passed, 569 s
    PASS  slack        39 of 39 items passed, 571 s
    PASS  macros       11 of 11 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 752 s
    PASS  power        4 of 4 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  routing      5 of 5 items passed, 1204 s
    PASS  exceptions   3 of 3 items passed, 1296 s
    PASS  clocks       16 of 16 items passed, 1297 s
    PASS  constrained  19 of 19 items passed, 1297 s
    PASS  sdc          23 of 23 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1326 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 175 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS eyre_ddce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its notes say that the SRAM paths, power and IR drop rest on typical-only views, that the IR drop
takes ideal supplies over the 29 M9 pin shapes of each net, sign-off held the trunk rule's nets to the LEF's
spacing, the equivalence check compared the outputs with ``scan_en`` at 0 and without ``scan_out``, and the
mutant survivor is the LTF pass's redundant count zeroing. The lock check passed on the working checkout,
and the record check found all 20 figures of run 018 within 2%::

    figures: bench_field_latency_cycles=613 bench_read_latency_cycles=4 bench_pass_cycles=598 bench_lanes=6
    synth_cells=55769 die_area_um2=60382 core_area_um2=60382 cell_area_um2=11268 wire_length_um=5.7392e+05
    power_mw=88.743 period_ns=0.909 setup_slack_ns=0.07563 hold_slack_ns=0.008831 timed_endpoints=67008
    exceptions=14 excepted_endpoints=368 max_delays_ns=0.909 lane_cycles_per_pass=3588

``signoff/pending`` has no rows, so the release is signed off. ``make signoff`` on a clean checkout of the
release commit follows in run 022.
