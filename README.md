# Eyre-DDCE

Eyre-DDCE is a decision-directed channel estimate refiner for a Wi-Fi 7 access-point receiver: a hard macro that takes the FFT output of four receive chains at up to 320 MHz, rebuilds the transmitted L-LTF, L-SIG and U-SIG (or HE-SIG-A) symbols from the SIG decoder's bits, and folds them into a per-tone channel estimate and a per-subchannel noise estimate before the next SIG field is equalized. It is one flat block, `eyre_ddce`, in ASAP7 at 1.1 GHz, with six update lanes, about 62,000 cells and twelve SRAM macros. The current commit is release 1.2: the function of release 1.1, in which a SIG field that failed its decoder check leaves the estimates as they were, with each SRAM's clock gated on its own enable, built in full from synthesis by `make gds`.

![layout](runs/layout.png)

The layout of release 1.2 (`make layout-picture`, `flow/picture.tcl`): SRAM macros in pale green, signal pins as green and lime marks on the south and east edges, port cells in yellow, other standard cells in magenta and the clock trunk above the leaf level in cyan. Signal wires and the supply grid are left out.

## Targets and results

Release 1.2 is commit d51c713, the design of commit 569aca7 with its documents (later commits change documents, tool notes and records only). `make gds` builds it, and `signoff run signoff/eyre_ddce.toml --record` judged it with **SIGNOFF PASS** and the own checks of `make signoff` all passed (runs/027-gated-macro-clocks.rst). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of d51c713 rebuilt it with SIGNOFF PASS, the release bars and the same figures, and all 23 of its steps passed (runs/028-release-1.2-clean-checkout.rst). The column before it is the same function without the gated SRAM clocks, built the same way at commit 70ebf1c (run 025). Release 1.1 (run 023) gave the figures of release 1.0 within 0.1 ps. Figures through the SRAMs rest on their typical-only timing view and are estimates.

| target | specification | release 1.2 (run 027) | before the gating (run 025) | release 1.1 (run 023) | source |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, clk_core 909 ps | slack 0 or more | +90.7 ps (SS), +202.2 ps (FF) | +86.9 ps (SS), +210.8 ps (FF) | +75.6 ps (SS) | sign-off slack |
| hold at SS and FF | slack 0 or more | +26.2 ps (SS), +10.1 ps (FF) | +29.1 ps (SS), +8.8 ps (FF) | +23.9 ps (SS), +8.8 ps (FF) | sign-off slack |
| clk_cfg 1,818 ps, asynchronous to clk_core | met | met | met | met | sign-off slack, crossings |
| clk_core skew | 80 ps | 34.6 ps (SS), 18.8 ps (FF) | 31.8 ps (SS), 20.1 ps (FF) | 29.3 ps (SS), 20.8 ps (FF) | `make clock-report` |
| clk_core insertion delay | 350 ps | 312 ps mean, 329 ps latest (SS) | 294 ps mean, 308 ps latest (SS) | 298 ps mean, 314 ps latest (SS) | same |
| port registers off their mean | 5% of the period or 30 ps | 15.7 ps | 19.6 ps | 13.8 ps | sign-off clocks |
| SRAM clock lead over the registers' mean, slew at the macro pin | aimed at 70 ps (plan), slew 227 ps (macro view) | 51 to 82 ps, 62 to 64 ps (SS) | 14 to 46 ps | -7 to 16 ps (release 1.0) | `make clock-report` |
| scan shift at 100 MHz, chains of at most 300 flops | 300 | 54 chains, longest 292, every chain flushed | same | 54 chains, longest 294 | `make shift-sim-final` |
| SLVT share of cells | 35% | 0.4% | 0.5% | 0.5% | `make slvt-final` |
| static IR drop per rail | 2.5% | 0.57% (3.98 mV) | 0.51% (3.54 mV) | 0.63% (4.44 mV) | sign-off ir |
| power on the workload, TT | 65 mW (own goal) | 61.3 mW (46.7 mW in the macros, 36.0 of it assumed) | 88.7 mW (73.3 mW in the macros) | 88.8 mW | sign-off power |
| power over the workload's idle tail, TT | not specified | 44.4 mW (1.5 mW in the macros' views, their leakage) | 80.2 mW | not measured | `make power-idle` |
| field latency | 800 cycles | 613 cycles | 613 cycles | 613 cycles | bench workload |
| estimate read latency outside an update | 5 cycles | 4 cycles | 4 cycles | 4 cycles | bench workload |
| pass issue cycles, lanes | 598, lanes x cycles 3,593 | 598 at 6 lanes, 3,588 | same | same | bench workload |
| macro area | 22,400 to 22,415 um2 | 22,408 um2 | 22,408 um2 | 22,408 um2 | sign-off goals |
| die area (outline fixed at RTL freeze) | 60,350 to 60,400 um2 | 60,382 um2, 310.608 x 194.4 um (1.60:1) | same | same | sign-off goals |
| starting utilization | 52% | 52.0% | 52.0% | 52.0% | floorplan stage, `make check-floorplan` |
| manufacturability: reserved-track shapes, non-leaf clock wire below M6, paddings, non-leaf clock wire under double spacing | 0, 0, 0, 0 | 0, 0 um, 0, 0 um (worst spacing 0.073 um against 0.064) | same | same | `make check-rules-final` |
| pins and abstract against release 1.1 | unchanged | outline, pins and supply obstructions equal, 1,214 of 1,214 reserved tracks free | equal | | `make abstract-compare`, `make handoff` |
| timing views against the routed design | not specified | every interface group within 1.4 ps, both modes | within 1.4 ps | within 1.3 ps | `make handoff` |
| reset assertion to the ready outputs | in the cycle the reset arrives | 39.6 ps to spare at SS (`est_req_ready`), 211 ps at FF | 0.8 ps to spare at SS | not timed | `make reset-assertion` |
| cells as placed | about 50,000 (estimate) | 62,075 (56,054 synthesized), 2,002 hold buffers | 63,798 (55,764), 3,933 hold buffers | 67,280, 5,992 hold buffers | sign-off size, `make scan-report` |
| bench, coverage, mutants | pass | 16 of 16 items, 100% lines, 99.7% branches, mutants 100% and 18 of 20 control | 100%, 99.7%, 100% and 19 of 20 | same as run 025 | sign-off bench, coverage, mutants |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off drc, lvs, routing |

## Releases

Each release is rebuilt and signed off from a clean checkout of its own commit with `make signoff SIGNOFF_FLAGS=--release`, with the kit and tools of tools/README.rst. Sign-off's lock check now also compares `tb/` with a locked copy of the testbench, which is release 1.1's bench as the source now holds it. Both release commits keep release 1.0's bench in `tb/` (release 1.1 patches it in `build/eco/src/`), so at either commit `signoff lock` now reports 2 of 7 locked files changed and that one check fails. We ran only `signoff lock` there, not the whole `make signoff` again. Release 1.2 holds the locked bench.

| release | commit | what it is | rebuilt and signed off by |
| --- | --- | --- | --- |
| 1.0 | cdf77fe (design of f48fb99) | the first design, built by `make gds` | `git checkout cdf77fe && make signoff SIGNOFF_FLAGS=--release` (runs/022) |
| 1.1 | 197f044 | the decoder's check verdict, made as an ECO on release 1.0's routed database (`make eco`, views by `make eco-handoff` in `build/eco/handoff/`) | `git checkout 197f044 && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.0 and then the ECO (runs/024) |
| 1.2 | d51c713 (design of 569aca7) | release 1.1's function with gated SRAM clocks, a full implementation and a drop-in for release 1.1 | `git checkout d51c713 && make signoff SIGNOFF_FLAGS=--release` (runs/028) |

At release 1.2, `make handoff` writes the views into `build/handoff/` from the final database:

| view | files |
| --- | --- |
| layout | `build/eyre_ddce/6_final.gds` (`make gds`), abstract `eyre_ddce.lef` |
| netlist and parasitics | `eyre_ddce.v`, `eyre_ddce.slow.spef`, `eyre_ddce.fast.spef` |
| timing | `eyre_ddce.MODE.CORNER.lib` for the `func` and `shift` modes at the slow, typical and fast corners |
| constraints | `func.sdc`, `shift.sdc` |
| pins, scan, rules | `eyre_ddce.pins`, `eyre_ddce.scan_chains.txt`, `eyre_ddce.manufacturability.txt`, `eyre_ddce.tracks.txt` |
| view check | `check/MODE.CORNER.txt`: every interface group through the slow and fast views against the routed design |

The integration notes (doc/integration.rst) say how to place, supply, time and test the block with them.

## Status

The RTL was frozen at commit e75b9cc. It changed since at commit 0cbbd78, to remove WEIGHT_6, which no sequence of fields could reach (review F1), at commit f48fb99, where a class count of 3, which never occurs, reads WEIGHT_4 instead of beyond the table of weights (runs/017), at commit 70ebf1c, where release 1.1's check verdict was folded in from its ECO patch, and at commit fa4dbe7, where each SRAM wrapper gained its clock gate.

Closed:

- release 1.2: the macro clocks gated, reviewed before the RTL (doc/design_review.rst, G1 to G4), power 61.3 mW on the workload against the 65 mW goal set from the measured enable shares before the implementation, the whole sign-off with SIGNOFF PASS (runs/027), and its own checks, 21 of 21 (runs/027), and from a clean checkout with the release bars, 23 of 23 steps (runs/028)
- the source at release 1.1's function: specification, interface, model, case generator, RTL and testbench, with the testbench equal to the locked copy; the committed cases are what the generator writes (`make cases`), and the release 1.0 case framing is gone (runs/025, and from a clean checkout runs/026)
- the own checks on the routed design: manufacturability with its four figures, SLVT share, clock report with each macro's lead and slew, shift simulation of every chain, four-state reset simulation, floorplan and scan targets after placement, after the tree and on the routed DEF, the reserved tracks in the abstract, the abstract against release 1.1's, the timing views against the flat timing, the reset assertion through the synchronizers' set pins, the macros' enabled cycles against the traffic, and the faults planted for the clock report, the abstract, the trunk spacing, the views, the floorplan check (a turned bank, a signal wire on M8) and the enable count (a bank read in every cycle)
- the clock trunk held on M6 and M7 at double spacing while the signals are routed (runs/027)
- releases 1.0 and 1.1, each signed off with the release bars from a clean checkout of its commit (runs/022, runs/024)
- the bench's twelve runs at six lanes, and on release 1.2's RTL at LANES 7, 8, 9 and 10, 0 failed at each (`make bench-lanes`, outside CI, 3 min)

Open, though no check fails on it (so `signoff/pending` has no rows):

- The block is larger than the planned 50,000 cells: 56,054 after synthesis at the smallest accepted lane count, and 62,075 as placed, of which 15,615 are scan flops and 2,002 hold buffers. The specification keeps a planned size of about 67,000 with its reason (Eyre-DDCE specification, Sizes and margins).
- Three mutants survive sign-off's sample. The LTF pass's own zeroing of the class counts is redundant under the new-packet rule, so no test can reach it (Eyre-DDCE specification, Pass); it was not drawn in release 1.2's sample. Two control mutants hold a published bank's read enable high, which adds reads and power and changes no output, so the locked bench cannot see them; sign-off gives 18 of 20 control mutants where release 1.1 gave 19 of 20. `make macro-activity` counts each macro's enabled cycles against the traffic and refuses that fault (`make macro-activity-fault`).
- Paths through the SRAMs, their power and the IR drop rest on the macros' typical-only views, so those figures are estimates. The saving of release 1.2 is the views' clock-pin energy. The SRAMs have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The IR drop assumes an ideal supply along every M9 strap of the block, so it is the drop inside the block only. The SoC's share of the 2.5% is left to the SoC.
- Sign-off's routing check holds the nets of the trunk rule to the LEF's spacing only. The rule itself is measured by the manufacturability check's fourth figure.
- The four-state reset simulation cannot fail on a clock gate that is not held open in reset, since the gate enables are unknown at power-up there. The bench covers that case.
- Both modes hold `scan_en` constant, so its change between shift and capture is not timed. The view check measures its settling time for the test program.
- The reset assertion to the ready outputs is timed flat by `make reset-assertion` only, since the flow's repair follows sign-off, which does not pass a set pin, so its margin is whatever placement leaves (39.6 ps at SS on release 1.2, 0.8 ps on the build of run 025).
- The free-running registers without an enable (the lanes' tone slots and the shadow words, 1.8 mW) were left on the free-running clock. The shadow word assembly's gates (0.4 mW) were taken out when the trunk fell below M6 on their build; the cause proved to be the signal routing, which the flow now prevents, and the gates have not been tried again (runs/027).
- The insertion delay of `clk_core` grew from 308 to 329 ps latest at SS with the gated build's tree (264 nets above the leaf level against 233), within the 350 ps target.
- The views have been checked in a wrapper under the block's own constraints, not at a real top with the SoC's clock tree.

## Build and test

The test command is `make ci`: the model's checks, the four-state reset simulation, sign-off's functional checks (lock, design, bench, coverage, mutants, and the planted faults), the flow through placement with its own checks, equivalence of the placed netlist to the RTL, sign-off's early constraint checks, and the committed cases against the generator. Its last line counts the steps that passed and failed.

| command | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | synthesis and placement, each stage redone only when its inputs' content changes |
| `make cts`, `route`, `final`, `gds` | clock tree, routing with its ECO, final database, GDS |
| `make handoff` | the hand-off views in `build/handoff/`, and the check of each timing view against the routed design |
| `make signoff` | every stage from a clean build to GDS, the whole sign-off (with the release bars under `SIGNOFF_FLAGS=--release`), the own checks and the hand-off views |
| `make bench` | the twelve testbench runs in Verilator |

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` is the only output folder.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, implementation notes, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench and SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pin file, power grid, rules, scan, placement, clock tree, routing and final stages |
| `scripts/` | own checks and measurements: floorplan and scan targets, manufacturability, SLVT share, clocks, reset assertion, shift simulation, scan report, timing views, abstract summary, macro activity, power by cause |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
