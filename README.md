# Eyre-DDCE

Eyre-DDCE is a decision-directed channel estimate refiner for a Wi-Fi 7 access-point receiver: a hard macro that takes the FFT output of four receive chains at up to 320 MHz, rebuilds the transmitted L-LTF, L-SIG and U-SIG (or HE-SIG-A) symbols from the SIG decoder's bits, and folds them into a per-tone channel estimate and a per-subchannel noise estimate before the next SIG field is equalized. It is one flat block, `eyre_ddce`, in ASAP7, with six update lanes, about 64,000 cells and twelve SRAM macros, in two speed grades: `clk_core` at 1.1 GHz with `clk_cfg` at up to 550 MHz, and `clk_core` at 1.25 GHz with `clk_cfg` at up to 625 MHz. The current commit is release 1.5: release 1.2's RTL built in both grades by one flow (`make gds` and `make SPEED_GRADE=1250 gds`), with the same outline, pins, abstract and function, so either grade drops into the same place, with spare-cell modules in the base for metal-only ECOs, and both grades signed off.

![layout](runs/layout.png)

The layout of the 1,100 MHz grade of release 1.5 (`make layout-picture`, `flow/picture.tcl`; the 1,250 MHz grade differs only in its cells): SRAM macros in pale green, signal pins as green and lime marks on the south and east edges, port cells in yellow, other standard cells in magenta, the 69 spare-cell modules as red marks and the clock trunk above the leaf level in cyan. Signal wires and the supply grid are left out.

## Targets and results

Release 1.5 is commit f90e14d (later commits add records and documents only): release 1.4 with 69 spare-cell modules (1,449 cells) in the base of both grades, ready for a metal-only ECO. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it with an empty HOME built both grades to GDS and gave **SIGNOFF PASS** for each, 30 items passed at each grade, every own check passing (the spare check and its planted faults among them) and the hand-off views of each grade checked against its flat timing, 50 steps in 73 minutes (runs/034-release-1.5-clean-checkout.rst). The same figures came from `signoff run` with `--record` on each grade (runs/033-spare-cells.rst). `tb/pending` is empty. Release 1.4's column is run 031. Figures through the SRAMs rest on their typical-only timing view and are estimates.

| target | specification | 1,100 MHz (run 033) | 1,250 MHz (run 033) | release 1.4, 1,100 / 1,250 MHz (run 031) | source |
| --- | --- | --- | --- | --- | --- |
| `clk_core` period | 909 ps, or 800 ps in the 1,250 MHz grade | 909 ps | 800 ps | 909 / 800 ps | constraints |
| `clk_cfg` period, asynchronous to `clk_core` | 1,818 ps, or 1,600 ps in the 1,250 MHz grade | 1,818 ps, met | 1,600 ps, met | same | sign-off slack, crossings |
| setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more | +66.1 ps (SS), +211.3 ps (FF) | +32.8 ps (SS), +159.8 ps (FF) | +75.1 / +44.5 ps (SS) | sign-off slack |
| hold at SS and FF | slack 0 or more | +27.9 ps (SS), +10.3 ps (FF) | +26.3 ps (SS), +9.5 ps (FF) | +9.7 / +9.6 ps (FF) | sign-off slack |
| port budgets | 1,100 MHz figures; core ones scaled by 800/909 and AXI4-Lite ones by 1600/1818 at 1,250 MHz | met | met (AXI4-Lite 643 ps) | met | sign-off slack, `make handoff` |
| clk_core skew | 80 ps | 40.4 ps (SS), 23.4 ps (FF) | 40.8 ps (SS), 23.4 ps (FF) | 35.9 / 48.1 ps (SS), 19.1 / 24.5 ps (FF) | `make clock-report` |
| clk_core insertion delay | 350 ps | 296.1 ps mean, 322.2 ps latest (SS) | 316.9 ps mean, 335.7 ps latest (SS) | 329.7 / 327.3 ps latest (SS) | same |
| port registers off their mean | 5% of the period or 30 ps | 25.2 ps | 18.5 ps (limit 40 ps) | 15.4 / 27.1 ps | sign-off clocks |
| SRAM clock lead over the registers' mean, slew at the macro pin | aimed at 70 ps (plan), slew 227 ps (macro view) | 50 to 76 ps | 54 to 76 ps | 51 to 82 / 57 to 74 ps (SS) | `make clock-report` |
| scan shift at 100 MHz, chains of at most 300 flops | 300 | 54 chains, longest 292, every chain flushed; 138 spare scan flops off the chains | same | 54 chains, longest 292 | `make shift-sim-final`, `make scan-report` |
| SLVT share of cells | 35% | 0.1% | 2.2% | 0.8% / 3.3% | `make slvt-final` |
| static IR drop per rail | 2.5% | 0.72% (5.01 mV) | 0.80% (5.59 mV) | 0.56% / 0.62% | sign-off ir |
| power on the workload, TT | 65 mW, 75 mW at 1,250 MHz (own goals) | 61.1 mW (46.7 mW in the macros, 36.0 of it assumed) | 69.6 mW (53.0 mW in the macros, 41.0 of it assumed) | 61.3 / 69.8 mW | sign-off power, goals |
| power over the workload's idle tail, TT | not specified | 44.3 mW, 8.3 mW without the assumed SRAM power (run 034) | 50.3 mW, 9.3 mW without it | 44.4 / 50.5 mW | `make power-idle` |
| leakage, TT | not specified | 1.65 mW, 0.002 mW of it in the spares | 1.66 mW | 1.65 / 1.67 mW | sign-off power, `make spare-check` |
| field latency | 800 cycles | 613 cycles | 613 cycles | 613 cycles | bench workload |
| estimate read latency outside an update | 5 cycles | 4 cycles | 4 cycles | 4 cycles | bench workload |
| pass issue cycles, lanes | 598, lanes x cycles 3,593 | 598 at 6 lanes, 3,588 | same | same | bench workload |
| macro area | 22,400 to 22,415 um2 | 22,408 um2 | 22,408 um2 | 22,408 um2 | sign-off goals |
| die area (outline fixed at RTL freeze) | 60,350 to 60,400 um2 | 60,382 um2, 310.608 x 194.4 um (1.60:1) | same | same | sign-off goals |
| starting utilization | 52% | 52.0% before the spares, which add 210 um2 | same | 52.0% | floorplan stage, `make check-floorplan` |
| manufacturability: reserved-track shapes, non-leaf clock wire below M6, paddings, non-leaf clock wire under double spacing | 0, 0, 0, 0 | 0, 0 um, 0, 0 um (worst spacing 0.073 um against 0.064) | 0, 0 um, 0, 0 um | same | `make check-rules-final` |
| pins and abstract against release 1.2 | unchanged | outline, pins and supply obstructions equal, 1,214 of 1,214 reserved tracks free | same | same | `make abstract-compare`, `make handoff` |
| timing views against the routed design | not specified | every interface group within 1.4 ps, both modes | within 1.3 ps | within 1.5 / 1.3 ps | `make handoff` |
| reset assertion to the ready outputs | in the cycle the reset arrives | 121.8 ps to spare at SS (`dec_ready`), 181.0 ps (`est_req_ready`) | 172.6 ps (`dec_ready`), 189.0 ps (`est_req_ready`) | 140.6 ps (`dec_ready`, release 1.4 rebuilt, runs/033) / 163.3 ps (`est_req_ready`, run 031) | `make reset-assertion` |
| spare modules, every register within 25 um of a complete one | own rule | 69 modules, 1,449 cells, 210 um2 (1.9% of the standard cells), worst register 22.65 um away, none touched by the flow | 69, worst 22.49 um | none | `make spare-check` |
| cells as placed | about 50,000 (estimate) | 63,773 with the spares, 62,324 without (56,054 synthesized), 2,009 hold buffers | 64,283, 62,834 (56,254), 2,123 hold buffers | 62,076 / 63,003, 2,124 / 2,415 hold buffers | sign-off size, `make scan-report` |
| routed signal wire | not specified | 559,135 um | 564,123 um | 553,430 / 562,115 um | sign-off routing |
| bench, coverage, mutants | pass | 16 of 16 items, 100% lines, 99.7% branches, mutants 100% and 18 of 20 control | same | same | sign-off bench, coverage, mutants |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off drc, lvs, routing |

## Releases

Each release is rebuilt and signed off from a clean checkout of its own commit with `make signoff SIGNOFF_FLAGS=--release`, with the kit and tools of tools/README.rst. Sign-off's lock check compares `tb/` with a locked copy of the testbench, which is release 1.1's bench as the source now holds it, and `signoff/` with the locked limits, which now include the 1,250 MHz grade's. Releases 1.0 and 1.1 keep release 1.0's bench in `tb/` (release 1.1 patches it in `build/eco/src/`), releases 1.0 to 1.2 lack the 1,250 MHz limits file, and release 1.3 holds that file before its `clk_cfg` period and AXI4-Lite budgets changed, so at those commits `signoff lock` fails; we ran only `signoff lock` there, not the whole `make signoff` again.

| release | commit | what it is | rebuilt and signed off by |
| --- | --- | --- | --- |
| 1.0 | cdf77fe (design of f48fb99) | the first design, built by `make gds` | `git checkout cdf77fe && make signoff SIGNOFF_FLAGS=--release` (runs/022) |
| 1.1 | 197f044 | the decoder's check verdict, made as an ECO on release 1.0's routed database (`make eco`, views by `make eco-handoff` in `build/eco/handoff/`) | `git checkout 197f044 && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.0 and then the ECO (runs/024) |
| 1.2 | d51c713 (design of 569aca7) | release 1.1's function with gated SRAM clocks, a full implementation and a drop-in for release 1.1 | `git checkout d51c713 && make signoff SIGNOFF_FLAGS=--release` (runs/028) |
| 1.3 | 86640cf | release 1.2's RTL in two speed grades, 1,100 and 1,250 MHz, each a drop-in for release 1.2 | `git checkout 86640cf && make signoff SIGNOFF_FLAGS=--release`, which builds and judges both grades (runs/030); the 1,250 MHz grade was not signed off there, and `signoff lock` now fails at that commit |
| 1.4 | 559aa12 | release 1.3 with `clk_cfg` at 1,600 ps and AXI4-Lite budgets of 643 ps in the 1,250 MHz grade, and the reset assertion repaired behind the clock tree; both grades signed off, each a drop-in for release 1.2 | `git checkout 559aa12 && make signoff SIGNOFF_FLAGS=--release` (runs/032) |
| 1.5 | f90e14d | release 1.4 with 69 spare-cell modules in the base of both grades; both grades signed off, each a drop-in for release 1.2 | `git checkout f90e14d && make signoff SIGNOFF_FLAGS=--release` (runs/034) |

At release 1.5, `make handoff` writes the views of the 1,100 MHz grade into `build/handoff/` and `make SPEED_GRADE=1250 handoff` those of the 1,250 MHz grade into `build/handoff_1250/`, each from its own final database:

| view | files |
| --- | --- |
| layout | `build/eyre_ddce/6_final.gds` or `build/eyre_ddce_1250/6_final.gds` (`make gds`), abstract `eyre_ddce.lef` |
| netlist and parasitics | `eyre_ddce.v`, `eyre_ddce.slow.spef`, `eyre_ddce.fast.spef` |
| timing | `eyre_ddce.MODE.CORNER.lib` for the `func` and `shift` modes at the slow, typical and fast corners |
| constraints | `func.sdc`, `shift.sdc`, with the grade written in |
| pins, scan, rules | `eyre_ddce.pins`, `eyre_ddce.scan_chains.txt`, `eyre_ddce.manufacturability.txt`, `eyre_ddce.tracks.txt` |
| spares | `eyre_ddce.spares.txt`: every spare cell with its module, place, orientation and the tie net of each input, and the nearest clock leaves of each module |
| view check | `check/MODE.CORNER.txt`: every interface group through the slow and fast views against the routed design |

The integration notes (doc/integration.rst) say how to place, supply, time and test the block with them.

## Status

The RTL was frozen at commit e75b9cc. It changed since at commit 0cbbd78, to remove WEIGHT_6, which no sequence of fields could reach (review F1), at commit f48fb99, where a class count of 3, which never occurs, reads WEIGHT_4 instead of beyond the table of weights (runs/017), at commit 70ebf1c, where release 1.1's check verdict was folded in from its ECO patch, and at commit fa4dbe7, where each SRAM wrapper gained its clock gate.

Closed:

- release 1.5: 69 spare-cell modules of 21 LVT cells (two scan flops, a flop with asynchronous set and clear, a clock gate, two-input gates, AOI, OAI, XOR, XNOR, the AO22 select, inverters, buffers and ties) in the base of both grades, fixed and left alone by every repair, with every functional register within 25 um of a complete module (22.65 and 22.49 um at worst); `make spare-check` and its two planted faults run at both grades in `make signoff`, and `make handoff` writes the spare list; every sign-off check took the spares without an entry (runs/033)
- release 1.4: the 1,250 MHz grade signed off with `clk_cfg` at 1,600 ps and AXI4-Lite budgets of 643 ps from its locked limits, with power (69.8 mW against the 75 mW goal), IR drop and idle power from sign-off's own runs; every `clk_cfg` path already met at 1.6 ns on release 1.3's database, and met again on the new build (runs/031); `tb/pending` emptied, and the power stand-in with its configuration removed
- the 1,100 MHz grade's extra hold buffers of release 1.3: reading the reset assertion at placement moved the placement and tree; the flow now reads it only behind the clock tree and cuts its paths into register data pins and gate enables, and that grade has release 1.2's placement and tree again (2,124 hold buffers, FF skew 19.1 ps; runs/031)
- release 1.3: the 1,250 MHz grade planned from release 1.2's paths at 800 ps (implementation notes, Speed grades), with its power goal written before the build; both grades built from one RTL and flow, with the grade's constraints, configuration and build folders as the only difference; timing closed at 800 ps by repair alone (961 SLVT cells), and every own check passing at both grades, 18 of 18 each (runs/029)
- the reset assertion met by construction: every repair behind the clock tree times it through the synchronizers' set pins with each output's budget (`constraints/reset_assertion.sdc`), 121.8 and 172.6 ps to spare at SS in release 1.5 (`dec_ready`), and `make reset-assertion-fault` refuses a late reset at both grades
- trunk nets that the router steps onto M5 are routed again around the step (runs/029)
- release 1.2 (runs/027, runs/028), the source at release 1.1's function (runs/025, runs/026), and releases 1.0 and 1.1 (runs/022, runs/024)
- the own checks on the routed design of each grade: manufacturability with its four figures, SLVT share, clock report with each macro's lead and slew, shift simulation of every chain, four-state reset simulation, floorplan and scan targets after placement, after the tree and on the routed DEF, the reserved tracks in the abstract, the abstract against release 1.2's, the timing views against the flat timing, the reset assertion, the macros' enabled cycles against the traffic, the spare modules, and the faults planted for the clock report, the abstract, the trunk spacing, the views, the floorplan check, the reset assertion, the enable count and the spares
- the bench's twelve runs at six lanes, and on the RTL at LANES 7, 8, 9 and 10 (`make bench-lanes`, outside CI, last run on release 1.2's RTL, which is unchanged)

Open (`tb/pending` is empty):

- The clock stage moves each SRAM's clock gate once and accepts the lead it then gets. In release 1.4 the 1,250 MHz tree left the symbol buffers' leads at 34 to 68 ps after the tree against the 70 ps aimed at (57 to 74 ps at SS on the routed design), which costs hold buffers on the SRAM inputs and SLVT on the paths out of them (2,415 hold buffers and 2,082 SLVT cells then, 2,123 and 1,441 in release 1.5, with leads of 54 to 76 ps at SS). A trial that repeats the move until the lead is met ran on that grade only and was not adopted (runs/031).
- Setup at SS fell again with the spares, from +75.1 to +66.1 ps at 1,100 MHz and from +44.5 to +32.8 ps at 1,250 MHz, and IR drop rose from 0.56% to 0.72% and from 0.62% to 0.80%. The fixed modules move placement and tree, the repairs then used fewer SLVT cells (59 and 1,441 against 470 and 2,082), and a large leaf clock buffer landed at a row end that the rails feed from one side (runs/033). Release 1.3 had +96.5 ps at 1,100 MHz, before the repair behind the tree closed the reset assertion (runs/031).
- No metal-only ECO has used the spares yet, so sign-off's frozen check with `base_layers` has not run on them. The modules cover every row, the empty ones at the north edge too, since they are fixed before placement decides where registers go.
- The reset assertion's paths into register data pins and clock gate enables are cut in the flow's repair, on the reasoning that the synchronized reset holds for two edges; the bench's reset runs stand for that, and no formal proof was run.
- The block is larger than the planned 50,000 cells: about 56,000 after synthesis at the smallest accepted lane count, and 63,773 and 64,283 as placed, of which 15,615 are scan flops, 1,449 spares and 2,009 and 2,123 hold buffers. The specification keeps a planned size of about 67,000 with its reason (Eyre-DDCE specification, Sizes and margins).
- Most hold buffers on input ports sit behind `fft_*` (321 to 390 in release 1.3, not counted again for release 1.4), about three for each bit. The inputs' minimum delay is 0 at the registers' mean clock arrival, and their capturing registers can be clocked later than that mean (runs/029, Hold buffers on the decoded-bit inputs). We have not moved those registers to earlier leaves.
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
| `make spare-check` | the spare modules on the routed design: cells as placed, ties, open outputs, held clocks and the 25 um reach of every register |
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
| `constraints/` | SDC for the `func` and `shift` modes of both grades and the flow's reset assertion bounds |
| `flow/` | floorplan, pin file, power grid, rules, scan, spare cells, placement, clock tree, routing and final stages |
| `scripts/` | own checks and measurements: floorplan and scan targets, manufacturability, SLVT share, clocks, reset assertion, path classes, shift simulation, scan report, timing views, abstract summary, macro activity, power by cause, spare check and spare list |
| `signoff/` | sign-off configuration of each grade, locked limits, the idle power runs |
| `designs/` | design description of the 1,250 MHz grade (`design.json` is the 1,100 MHz one) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
