# Eyre-DDCE

Eyre-DDCE is a decision-directed channel estimate refiner for a Wi-Fi 7 access-point receiver: a hard macro that takes the FFT output of four receive chains at up to 320 MHz, rebuilds the transmitted L-LTF, L-SIG and U-SIG (or HE-SIG-A) symbols from the SIG decoder's bits, and folds them into a per-tone channel estimate and a per-subchannel noise estimate before the next SIG field is equalized. It is one flat block, `eyre_ddce`, in ASAP7, with six update lanes, about 62,000 cells and twelve SRAM macros, in two speed grades: `clk_core` at 1.1 GHz and at 1.25 GHz, with `clk_cfg` at 550 MHz in both. The current commit is release 1.3: release 1.2's RTL built in both grades by one flow (`make gds` and `make SPEED_GRADE=1250 gds`), with the same outline, pins, abstract and function, so either grade drops into the same place.

![layout](runs/layout.png)

The layout of the 1,100 MHz grade of release 1.3 (`make layout-picture`, `flow/picture.tcl`; the 1,250 MHz grade differs only in its cells): SRAM macros in pale green, signal pins as green and lime marks on the south and east edges, port cells in yellow, other standard cells in magenta and the clock trunk above the leaf level in cyan. Signal wires and the supply grid are left out.

## Targets and results

Release 1.3 is commit 86640cf (later commits add records, documents and tool notes only), judged by `signoff run` with `--record` on each grade and by the own checks of `make signoff`, 18 of 18 at each grade (runs/029-speed-grades.rst). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 86640cf rebuilt both grades with the same figures, and 46 of its 47 steps passed (runs/030-release-1.3-clean-checkout.rst). The 1,100 MHz grade has **SIGNOFF PASS** with the release bars. The 1,250 MHz grade is **not signed off**, and its whole sign-off is the one step that failed there: every timing, layout, deck and function check passes, but the locked testbench runs `clk_cfg` at twice the core period plus 1 ps (1.601 ns at 800 ps), faster than the 1.818 ns that sign-off's power accepts, so its power, IR drop and power goal have no sign-off figure, and its bench item on `clk_cfg` fails. These stand in `tb/pending`, and `make power-bench-clocks` measures power and drop with `clk_cfg` constrained at the bench's period instead (marked stand-in below). Release 1.2's column is run 027. Figures through the SRAMs rest on their typical-only timing view and are estimates.

| target | specification | 1,100 MHz (run 029) | 1,250 MHz (run 029) | release 1.2 (run 027) | source |
| --- | --- | --- | --- | --- | --- |
| `clk_core` period | 909 ps, or 800 ps in the 1,250 MHz grade | 909 ps | 800 ps | 909 ps | constraints |
| setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more | +96.5 ps (SS), +210.6 ps (FF) | +44.1 ps (SS), +161.0 ps (FF) | +90.7 ps (SS), +202.2 ps (FF) | sign-off slack |
| hold at SS and FF | slack 0 or more | +26.0 ps (SS), +9.8 ps (FF) | +25.3 ps (SS), +9.4 ps (FF) | +26.2 ps (SS), +10.1 ps (FF) | sign-off slack |
| clk_cfg 1,818 ps, asynchronous to clk_core | met | met | met | met | sign-off slack, crossings |
| port budgets | 1,100 MHz figures, or scaled by 800/909 | met | met | met | sign-off slack, `make handoff` |
| clk_core skew | 80 ps | 38.7 ps (SS), 28.4 ps (FF) | 34.0 ps (SS), 22.8 ps (FF) | 34.6 ps (SS), 18.8 ps (FF) | `make clock-report` |
| clk_core insertion delay | 350 ps | 285 ps mean, 304 ps latest (SS) | 293 ps mean, 309 ps latest (SS) | 312 ps mean, 329 ps latest (SS) | same |
| port registers off their mean | 5% of the period or 30 ps | 21.0 ps | 16.2 ps | 15.7 ps | sign-off clocks |
| SRAM clock lead over the registers' mean, slew at the macro pin | aimed at 70 ps (plan), slew 227 ps (macro view) | 53 to 81 ps, 62 to 65 ps (SS) | 56 to 79 ps, 62 to 64 ps (SS) | 51 to 82 ps, 62 to 64 ps (SS) | `make clock-report` |
| scan shift at 100 MHz, chains of at most 300 flops | 300 | 54 chains, longest 292, every chain flushed | same | same | `make shift-sim-final` |
| SLVT share of cells | 35% | 0.5% | 1.5% | 0.4% | `make slvt-final` |
| static IR drop per rail | 2.5% | 0.45% (3.14 mV) | 0.58% (4.09 mV), stand-in | 0.57% (3.98 mV) | sign-off ir, `make power-bench-clocks` |
| power on the workload, TT | 65 mW, 75 mW at 1,250 MHz (own goals) | 61.4 mW (46.7 mW in the macros, 36.0 of it assumed) | 69.7 mW (53.0 mW in the macros, 41.0 of it assumed), stand-in | 61.3 mW | sign-off power |
| power over the workload's idle tail, TT | not specified | 44.4 mW, 8.4 mW without the assumed SRAM power | 50.4 mW, 9.4 mW without it, stand-in | 44.4 mW | `make power-idle` |
| field latency | 800 cycles | 613 cycles | 613 cycles | 613 cycles | bench workload |
| estimate read latency outside an update | 5 cycles | 4 cycles | 4 cycles | 4 cycles | bench workload |
| pass issue cycles, lanes | 598, lanes x cycles 3,593 | 598 at 6 lanes, 3,588 | same | same | bench workload |
| macro area | 22,400 to 22,415 um2 | 22,408 um2 | 22,408 um2 | 22,408 um2 | sign-off goals |
| die area (outline fixed at RTL freeze) | 60,350 to 60,400 um2 | 60,382 um2, 310.608 x 194.4 um (1.60:1) | same | same | sign-off goals |
| starting utilization | 52% | 52.0% | 52.0% | 52.0% | floorplan stage, `make check-floorplan` |
| manufacturability: reserved-track shapes, non-leaf clock wire below M6, paddings, non-leaf clock wire under double spacing | 0, 0, 0, 0 | 0, 0 um, 0, 0 um (worst spacing 0.073 um against 0.064) | same | same | `make check-rules-final` |
| pins and abstract against release 1.2 | unchanged | outline, pins and supply obstructions equal, 1,214 of 1,214 reserved tracks free | same | equal to release 1.1 | `make abstract-compare`, `make handoff` |
| timing views against the routed design | not specified | every interface group within 1.4 ps, both modes | within 1.8 ps | within 1.4 ps | `make handoff` |
| reset assertion to the ready outputs | in the cycle the reset arrives | 158.1 ps to spare at SS (`est_req_ready`), repaired by the flow | 140.0 ps to spare at SS | 39.6 ps, as placement left it | `make reset-assertion` |
| cells as placed | about 50,000 (estimate) | 63,109 (56,054 synthesized), 2,852 hold buffers | 62,271 (56,014), 1,785 hold buffers | 62,075 (56,054), 2,002 hold buffers | sign-off size, `make scan-report` |
| bench, coverage, mutants | pass | 16 of 16 items, 100% lines, 99.7% branches, mutants 100% and 18 of 20 control | 15 of 16 items (the `clk_cfg` period, in `tb/pending`), same coverage and mutants | same as 1,100 MHz | sign-off bench, coverage, mutants |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off drc, lvs, routing |

## Releases

Each release is rebuilt and signed off from a clean checkout of its own commit with `make signoff SIGNOFF_FLAGS=--release`, with the kit and tools of tools/README.rst. Sign-off's lock check compares `tb/` with a locked copy of the testbench, which is release 1.1's bench as the source now holds it, and `signoff/` with the locked limits, which now include the 1,250 MHz grade's. Releases 1.0 and 1.1 keep release 1.0's bench in `tb/` (release 1.1 patches it in `build/eco/src/`), and releases 1.0 to 1.2 lack the 1,250 MHz limits file, so at those commits `signoff lock` fails; we ran only `signoff lock` there, not the whole `make signoff` again.

| release | commit | what it is | rebuilt and signed off by |
| --- | --- | --- | --- |
| 1.0 | cdf77fe (design of f48fb99) | the first design, built by `make gds` | `git checkout cdf77fe && make signoff SIGNOFF_FLAGS=--release` (runs/022) |
| 1.1 | 197f044 | the decoder's check verdict, made as an ECO on release 1.0's routed database (`make eco`, views by `make eco-handoff` in `build/eco/handoff/`) | `git checkout 197f044 && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.0 and then the ECO (runs/024) |
| 1.2 | d51c713 (design of 569aca7) | release 1.1's function with gated SRAM clocks, a full implementation and a drop-in for release 1.1 | `git checkout d51c713 && make signoff SIGNOFF_FLAGS=--release` (runs/028) |
| 1.3 | 86640cf | release 1.2's RTL in two speed grades, 1,100 and 1,250 MHz, each a drop-in for release 1.2 | `git checkout 86640cf && make signoff SIGNOFF_FLAGS=--release`, which builds and judges both grades (runs/030); the 1,250 MHz grade's whole sign-off stays open (see above) |

At release 1.3, `make handoff` writes the views of the 1,100 MHz grade into `build/handoff/` and `make SPEED_GRADE=1250 handoff` those of the 1,250 MHz grade into `build/handoff_1250/`, each from its own final database:

| view | files |
| --- | --- |
| layout | `build/eyre_ddce/6_final.gds` or `build/eyre_ddce_1250/6_final.gds` (`make gds`), abstract `eyre_ddce.lef` |
| netlist and parasitics | `eyre_ddce.v`, `eyre_ddce.slow.spef`, `eyre_ddce.fast.spef` |
| timing | `eyre_ddce.MODE.CORNER.lib` for the `func` and `shift` modes at the slow, typical and fast corners |
| constraints | `func.sdc`, `shift.sdc`, with the grade written in |
| pins, scan, rules | `eyre_ddce.pins`, `eyre_ddce.scan_chains.txt`, `eyre_ddce.manufacturability.txt`, `eyre_ddce.tracks.txt` |
| view check | `check/MODE.CORNER.txt`: every interface group through the slow and fast views against the routed design |

The integration notes (doc/integration.rst) say how to place, supply, time and test the block with them.

## Status

The RTL was frozen at commit e75b9cc. It changed since at commit 0cbbd78, to remove WEIGHT_6, which no sequence of fields could reach (review F1), at commit f48fb99, where a class count of 3, which never occurs, reads WEIGHT_4 instead of beyond the table of weights (runs/017), at commit 70ebf1c, where release 1.1's check verdict was folded in from its ECO patch, and at commit fa4dbe7, where each SRAM wrapper gained its clock gate.

Closed:

- release 1.3: the 1,250 MHz grade planned from release 1.2's paths at 800 ps (implementation notes, Speed grades), with its power goal written before the build; both grades built from one RTL and flow, with the grade's constraints, configuration and build folders as the only difference; timing closed at 800 ps by repair alone (961 SLVT cells), and every own check passing at both grades, 18 of 18 each (runs/029)
- the reset assertion met by construction: every repair of the flow times it through the synchronizers' set pins with each output's budget (`constraints/reset_assertion.sdc`), 140 to 158 ps to spare at SS, and `make reset-assertion-fault` refuses a late reset at both grades
- trunk nets that the router steps onto M5 are routed again around the step (runs/029)
- release 1.2 (runs/027, runs/028), the source at release 1.1's function (runs/025, runs/026), and releases 1.0 and 1.1 (runs/022, runs/024)
- the own checks on the routed design of each grade: manufacturability with its four figures, SLVT share, clock report with each macro's lead and slew, shift simulation of every chain, four-state reset simulation, floorplan and scan targets after placement, after the tree and on the routed DEF, the reserved tracks in the abstract, the abstract against release 1.2's, the timing views against the flat timing, the reset assertion, the macros' enabled cycles against the traffic, and the faults planted for the clock report, the abstract, the trunk spacing, the views, the floorplan check, the reset assertion and the enable count
- the bench's twelve runs at six lanes, and on the RTL at LANES 7, 8, 9 and 10 (`make bench-lanes`, outside CI, last run on release 1.2's RTL, which is unchanged)

Open (`tb/pending` lists the first item's four rows):

- The 1,250 MHz grade is not signed off. The locked testbench runs `clk_cfg` at twice the core period plus 1 ps, 1.601 ns at 800 ps, and reads no plusarg for it. Sign-off's bench item on `clk_cfg` then fails, and its power check, which takes no clock of the workload faster than the constraints, gives no power, so IR drop and the 75 mW power goal have no figure either. `make power-bench-clocks` runs sign-off's power and IR checks with `clk_cfg` constrained at the bench's period as the stand-in (69.7 mW, 0.58%), which counts the configuration side at 625 MHz. A bench that takes the `clk_cfg` period as a plusarg would close this.
- The block is larger than the planned 50,000 cells: about 56,000 after synthesis at the smallest accepted lane count, and 62,271 to 63,109 as placed, of which 15,615 are scan flops and 1,785 to 2,852 hold buffers. The specification keeps a planned size of about 67,000 with its reason (Eyre-DDCE specification, Sizes and margins).
- The 1,100 MHz grade has 850 more hold buffers than release 1.2, since its new tree has more skew at FF (28.4 against 18.8 ps). Hold at FF is +9.8 ps against +10.1.
- Most hold buffers on input ports sit behind `fft_*` (321 to 390), about three for each bit. The inputs' minimum delay is 0 at the registers' mean clock arrival, and their capturing registers can be clocked later than that mean (runs/029, Hold buffers on the decoded-bit inputs). We have not moved those registers to earlier leaves.
- Three mutants survive sign-off's sample. The LTF pass's own zeroing of the class counts is redundant under the new-packet rule, so no test can reach it (Eyre-DDCE specification, Pass). Two control mutants hold a published bank's read enable high, which adds reads and power and changes no output, so the locked bench cannot see them; sign-off gives 18 of 20 control mutants. `make macro-activity` counts each macro's enabled cycles against the traffic and refuses that fault (`make macro-activity-fault`).
- Paths through the SRAMs, their power and the IR drop rest on the macros' typical-only views, so those figures are estimates. The SRAMs have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The IR drop assumes an ideal supply along every M9 strap of the block, so it is the drop inside the block only. The SoC's share of the 2.5% is left to the SoC.
- Sign-off's routing check holds the nets of the trunk rule to the LEF's spacing only. The rule itself is measured by the manufacturability check's fourth figure.
- The four-state reset simulation cannot fail on a clock gate that is not held open in reset, since the gate enables are unknown at power-up there. The bench covers that case.
- Both modes hold `scan_en` constant, so its change between shift and capture is not timed. The view check measures its settling time for the test program.
- Sign-off does not time the reset assertion, and the views hold no arc through a set pin; the flow and `make reset-assertion` time it flat.
- The free-running registers without an enable (the lanes' tone slots and the shadow words, about 1.8 mW at 1,100 MHz) were left on the free-running clock, and the shadow word assembly's gates have not been tried again (runs/027).
- The views have been checked in a wrapper under the block's own constraints, not at a real top with the SoC's clock tree.

## Build and test

The test command is `make ci`: the model's checks, the four-state reset simulation, the committed cases against the generator, and for each speed grade sign-off's functional checks (lock, design, bench, coverage, mutants, and the planted faults), the flow through placement with its own checks, equivalence of the placed netlist to the RTL and sign-off's early constraint checks. Its last line counts the steps that passed and failed.

`SPEED_GRADE=1250` selects the 1,250 MHz grade for the stage, hand-off, bench and check commands; the default is 1100. `make ci` and `make signoff` run both grades.

| command | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | synthesis and placement, each stage redone only when its inputs' content changes |
| `make cts`, `route`, `final`, `gds` | clock tree, routing with its ECO, final database, GDS, in `build/eyre_ddce/` or `build/eyre_ddce_1250/` |
| `make handoff` | the hand-off views in `build/handoff/` or `build/handoff_1250/`, and the check of each timing view against the routed design |
| `make path-classes` | endpoints near failing on the routed design by class, at SS and FF |
| `make signoff` | both grades from a clean build to GDS, the whole sign-off of each (with the release bars under `SIGNOFF_FLAGS=--release`), the own checks and the hand-off views |
| `make bench` | the twelve testbench runs in Verilator at the grade's period |

The project needs the installed `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` is the only output folder.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, implementation notes, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | self-checking testbench and SRAM models |
| `constraints/` | SDC for the `func` and `shift` modes of both grades, the flow's reset assertion bounds, and the bench's `clk_cfg` for the 1,250 MHz power stand-in |
| `flow/` | floorplan, pin file, power grid, rules, scan, placement, clock tree, routing and final stages |
| `scripts/` | own checks and measurements: floorplan and scan targets, manufacturability, SLVT share, clocks, reset assertion, path classes, shift simulation, scan report, timing views, abstract summary, macro activity, power by cause |
| `signoff/` | sign-off configuration of each grade, locked limits, the idle and bench-clock power runs |
| `designs/` | design description of the 1,250 MHz grade (`design.json` is the 1,100 MHz one) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
