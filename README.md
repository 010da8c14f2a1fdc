# Eyre-DDCE

Eyre-DDCE is a decision-directed channel estimate refiner for a Wi-Fi 7 access-point receiver: a hard macro that takes the FFT output of four receive chains at up to 320 MHz, rebuilds the transmitted L-LTF, L-SIG and U-SIG (or HE-SIG-A) symbols from the SIG decoder's bits, and folds them into a per-tone channel estimate and a per-subchannel noise estimate before the next SIG field is equalized. It is one flat block, `eyre_ddce`, in ASAP7, with six update lanes, about 64,000 cells and twelve SRAM macros, in two speed grades: `clk_core` at 1.1 GHz with `clk_cfg` at up to 550 MHz, and `clk_core` at 1.25 GHz with `clk_cfg` at up to 625 MHz. The current commit is release 1.6: release 1.5 (release 1.2's RTL built in both grades by one flow, with spare-cell modules in the base) with a metal-only ECO on each grade's routed database, made from 22 spare cells, by which an AXI4-Lite access to an address that selects no register answers SLVERR. The base layers, outline, pins and abstract are release 1.5's, so either grade drops into the same place, and both grades are signed off.

![layout](runs/layout.png)

The layout of the 1,100 MHz grade of release 1.6 (`make eco-picture`, `flow/picture.tcl`; the 1,250 MHz grade differs only in its cells): SRAM macros in pale green, signal pins as green and lime marks on the south and east edges, port cells in yellow, other standard cells in magenta, the 69 spare-cell modules as red marks, the two modules whose spares the ECO uses ringed in green at the north-east corner, and the clock trunk above the leaf level in cyan. Signal wires and the supply grid are left out.

## Targets and results

Release 1.6 is commit bb1006c (later commits add records and documents only): release 1.5 with a metal-only ECO on the routed database of each grade that answers SLVERR to unmapped and unaligned AXI4-Lite addresses. The ECO uses 22 spare cells of two modules, adds, removes, moves and resizes no cell, reroutes 51 and 54 nets, and changes eight masks (V1, M2, V2, M3, V3, M4, V4, M5). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it with an empty HOME rebuilt release 1.5's base of both grades, found both equal to release 1.5's digests, applied the ECO and gave **SIGNOFF PASS** for each grade's ECO configuration, 31 items passed at each, with sign-off's frozen check against release 1.5's routed database, every own check passing on both ECO databases and the hand-off views of each checked against its flat timing, 34 of 34 steps in 77 minutes (runs/036-release-1.6-clean-checkout.rst). The same figures came from `signoff run --record` on each ECO database (runs/035-release-1.6-eco.rst). CI passed 17 of 17 in 14.6 minutes on a clean clone. `tb/pending` is empty. Release 1.5's column is run 033. Figures through the SRAMs rest on their typical-only timing view and are estimates.

| target | specification | 1,100 MHz (run 035) | 1,250 MHz (run 035) | release 1.5, 1,100 / 1,250 MHz (run 033) | source |
| --- | --- | --- | --- | --- | --- |
| `clk_core` period | 909 ps, or 800 ps in the 1,250 MHz grade | 909 ps | 800 ps | 909 / 800 ps | constraints |
| `clk_cfg` period, asynchronous to `clk_core` | 1,818 ps, or 1,600 ps in the 1,250 MHz grade | 1,818 ps, met | 1,600 ps, met | same | sign-off slack, crossings |
| setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more | +66.1 ps (SS), +211.3 ps (FF) | +32.8 ps (SS), +159.8 ps (FF) | +66.1 / +32.8 ps (SS) | sign-off slack |
| hold at SS and FF | slack 0 or more | +27.9 ps (SS), +10.3 ps (FF) | +26.3 ps (SS), +9.5 ps (FF) | +10.3 / +9.5 ps (FF) | sign-off slack |
| `clk_cfg` paths, worst setup at SS and hold at FF | slack 0 or more | +182.3 ps, +10.9 ps | +134.4 ps, +10.7 ps | +184.8 / +142.2 ps, +11.4 / +10.6 ps | `make path-classes PATH_CLASSES_CLOCK=clk_cfg` |
| port budgets | 1,100 MHz figures; core ones scaled by 800/909 and AXI4-Lite ones by 1600/1818 at 1,250 MHz | met | met (AXI4-Lite 643 ps) | met | sign-off slack, `make handoff` |
| clk_core skew | 80 ps | 40.4 ps (SS), 23.4 ps (FF) | 40.8 ps (SS), 23.4 ps (FF) | same | `make clock-report` |
| clk_core insertion delay | 350 ps | 296.1 ps mean, 322.2 ps latest (SS) | 316.9 ps mean, 335.7 ps latest (SS) | same | same |
| port registers off their mean | 5% of the period or 30 ps | 25.2 ps | 18.5 ps (limit 40 ps) | same | sign-off clocks |
| SRAM clock lead over the registers' mean, slew at the macro pin | aimed at 70 ps (plan), slew 227 ps (macro view) | 50 to 76 ps | 54 to 76 ps | same | `make clock-report` |
| scan shift at 100 MHz, chains of at most 300 flops | 300 | 54 chains, longest 292, every chain flushed; chain 0 (`clk_cfg`) 178 flops with the two ECO flops; 136 spare scan flops off the chains | same | 54 chains, longest 292, chain 0 176 flops | `make shift-sim-final`, `make check-floorplan-final` |
| SLVT share of cells | 35% | 0.1% | 2.2% | same | `make slvt-final` |
| static IR drop per rail | 2.5% | 0.72% (5.01 mV) | 0.80% (5.59 mV) | same | sign-off ir |
| power on the workload, TT | 65 mW, 75 mW at 1,250 MHz (own goals) | 61.15 mW (46.7 mW in the macros, 36.0 of it assumed) | 69.62 mW (53.0 mW in the macros, 41.0 of it assumed) | 61.15 / 69.61 mW | sign-off power, goals |
| power over the workload's idle tail, TT | not specified | not run on the ECO database | not run on the ECO database | 44.3 / 50.3 mW (run 034) | `make power-idle` |
| leakage, TT | not specified | 1.65 mW | 1.66 mW | same | sign-off power |
| field latency | 800 cycles | 613 cycles | 613 cycles | 613 cycles | bench workload |
| estimate read latency outside an update | 5 cycles | 4 cycles | 4 cycles | 4 cycles | bench workload |
| pass issue cycles, lanes | 598, lanes x cycles 3,593 | 598 at 6 lanes, 3,588 | same | same | bench workload |
| macro area | 22,400 to 22,415 um2 | 22,408 um2 | 22,408 um2 | 22,408 um2 | sign-off goals |
| die area (outline fixed at RTL freeze) | 60,350 to 60,400 um2 | 60,382 um2, 310.608 x 194.4 um (1.60:1) | same | same | sign-off goals |
| starting utilization | 52% | 52.0% before the spares, which add 210 um2 | same | same | floorplan stage |
| manufacturability: reserved-track shapes, non-leaf clock wire below M6, paddings, non-leaf clock wire under double spacing | 0, 0, 0, 0 | 0, 0 um, 0, 0 um | 0, 0 um, 0, 0 um | same | `make check-rules-final` |
| pins and abstract against release 1.2 | unchanged | outline, pins and supply obstructions equal, 1,214 of 1,214 reserved tracks free | same | same | `make abstract-compare`, `make handoff` |
| timing views against the routed design | not specified | every interface group within 1.4 ps, both modes | within 1.3 ps | within 1.4 / 1.3 ps | `make handoff` |
| reset assertion to the ready outputs, and from release 1.6 to the response bits | in the cycle the reset arrives | 121.8 ps to spare at SS (`dec_ready`), 566.0 ps (`axi_bresp[1]`) | 172.6 ps (`dec_ready`), 591.4 ps (`axi_bresp[1]`) | 121.8 / 172.6 ps (`dec_ready`) | `make reset-assertion` |
| metal-only ECO against release 1.5 | no cell added, removed, moved or resized; nets rerouted at most 54 (own bound) | 0, 0, 0, 0; 51 nets; masks V1, M2, V2, M3, V3, M4, V4, M5 | 0, 0, 0, 0; 54 nets; same masks | none | sign-off frozen and goals, `make eco-masks` |
| spare modules | every register within 25 um of a complete one in the base | 67 of 69 complete, 22 spare cells used, the farthest register 27.95 um from a complete one | 67 of 69, 22 used, 28.13 um | 69 complete, worst register 22.65 / 22.49 um | `make spare-check` |
| cells as placed | about 50,000 (estimate) | 63,773 with the spares, 62,324 without (55,807 synthesized from the patched RTL), 2,009 hold buffers | 64,283, 62,834 (56,416), 2,123 hold buffers | 63,773 / 64,283 (56,054 / 56,254) | sign-off size, `make scan-report` |
| routed signal wire | not specified | 559,359 um | 564,362 um | 559,135 / 564,123 um | sign-off routing |
| bench, coverage, mutants | pass | 16 of 16 items on the patched bench, 100% lines, 99.7% branches, mutants 100% and 18 of 20 control (run 036) | same | 100% and 18 of 20 | sign-off bench, coverage, mutants |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off drc, lvs, routing |

## Releases

Each release is rebuilt and signed off from a clean checkout of its own commit with `make signoff SIGNOFF_FLAGS=--release`, with the kit and tools of tools/README.rst. Sign-off's lock check compares `tb/` with a locked copy of the testbench, which is release 1.1's bench as the source now holds it, and `signoff/` with the locked limits, which now include the 1,250 MHz grade's. Releases 1.0 and 1.1 keep release 1.0's bench in `tb/` (release 1.1 patches it in `build/eco/src/`), releases 1.0 to 1.2 lack the 1,250 MHz limits file, and release 1.3 holds that file before its `clk_cfg` period and AXI4-Lite budgets changed, so at those commits `signoff lock` fails; we ran only `signoff lock` there, not the whole `make signoff` again. Release 1.6 keeps release 1.5's RTL, bench and flow, so `make gds` at its commit still builds release 1.5's base of either grade, and `signoff lock` passes. Its RTL and bench change is `eco/slverr.patch`, which make applies to a copy in `build/eco/src/`; the ECO configurations (`signoff/eyre_ddce_eco.toml`, `signoff/eyre_ddce_1250_eco.toml`) run that patched bench, which reverses the locked bench's expectation of OKAY at unmapped addresses (runs/035).

| release | commit | what it is | rebuilt and signed off by |
| --- | --- | --- | --- |
| 1.0 | cdf77fe (design of f48fb99) | the first design, built by `make gds` | `git checkout cdf77fe && make signoff SIGNOFF_FLAGS=--release` (runs/022) |
| 1.1 | 197f044 | the decoder's check verdict, made as an ECO on release 1.0's routed database (`make eco`, views by `make eco-handoff` in `build/eco/handoff/`) | `git checkout 197f044 && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.0 and then the ECO (runs/024) |
| 1.2 | d51c713 (design of 569aca7) | release 1.1's function with gated SRAM clocks, a full implementation and a drop-in for release 1.1 | `git checkout d51c713 && make signoff SIGNOFF_FLAGS=--release` (runs/028) |
| 1.3 | 86640cf | release 1.2's RTL in two speed grades, 1,100 and 1,250 MHz, each a drop-in for release 1.2 | `git checkout 86640cf && make signoff SIGNOFF_FLAGS=--release`, which builds and judges both grades (runs/030); the 1,250 MHz grade was not signed off there, and `signoff lock` now fails at that commit |
| 1.4 | 559aa12 | release 1.3 with `clk_cfg` at 1,600 ps and AXI4-Lite budgets of 643 ps in the 1,250 MHz grade, and the reset assertion repaired behind the clock tree; both grades signed off, each a drop-in for release 1.2 | `git checkout 559aa12 && make signoff SIGNOFF_FLAGS=--release` (runs/032) |
| 1.5 | f90e14d | release 1.4 with 69 spare-cell modules in the base of both grades; both grades signed off, each a drop-in for release 1.2 | `git checkout f90e14d && make signoff SIGNOFF_FLAGS=--release` (runs/034) |
| 1.6 | bb1006c | SLVERR for unmapped and unaligned AXI4-Lite addresses, made as a metal-only ECO with release 1.5's spares on the routed database of each grade (`make eco`, views by `make eco-checks` in `build/eco/GRADE/handoff/`); base masks of release 1.5, each grade a drop-in for release 1.2 | `git checkout bb1006c && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.5's base of both grades, checks their digests, applies the ECO and judges it (runs/036) |

At release 1.6, `make eco-checks` writes the views of the 1,100 MHz grade into `build/eco/eyre_ddce/handoff/` and `make SPEED_GRADE=1250 eco-checks` those of the 1,250 MHz grade into `build/eco/eyre_ddce_1250/handoff/`, each from its ECO database. `make handoff` still writes release 1.5's views of the base into `build/handoff/` and `build/handoff_1250/`.

| view | files |
| --- | --- |
| layout | `build/eco/eyre_ddce/7_eco.gds` or `build/eco/eyre_ddce_1250/7_eco.gds` (`make eco`), abstract `eyre_ddce.lef` |
| netlist and parasitics | `eyre_ddce.v`, `eyre_ddce.slow.spef`, `eyre_ddce.fast.spef` |
| timing | `eyre_ddce.MODE.CORNER.lib` for the `func` and `shift` modes at the slow, typical and fast corners |
| constraints | `func.sdc`, `shift.sdc`, with the grade written in |
| pins, scan, rules | `eyre_ddce.pins`, `eyre_ddce.scan_chains.txt`, `eyre_ddce.manufacturability.txt`, `eyre_ddce.tracks.txt` |
| spares | `eyre_ddce.spares.txt`: every spare cell with its module, place, orientation and the net of each pin, the 22 that release 1.6 uses marked, and the nearest clock leaves of each module |
| masks | `build/eco/GRADE/7_eco.masks.txt` (`make eco-masks`): the layers whose shapes the ECO changes against release 1.5's GDS |
| view check | `check/MODE.CORNER.txt`: every interface group through the slow and fast views against the routed design |

The integration notes (doc/integration.rst) say how to place, supply, time and test the block with them.

## Status

The RTL was frozen at commit e75b9cc. It changed since at commit 0cbbd78, to remove WEIGHT_6, which no sequence of fields could reach (review F1), at commit f48fb99, where a class count of 3, which never occurs, reads WEIGHT_4 instead of beyond the table of weights (runs/017), at commit 70ebf1c, where release 1.1's check verdict was folded in from its ECO patch, and at commit fa4dbe7, where each SRAM wrapper gained its clock gate. Release 1.6's change (SLVERR) stands as `eco/slverr.patch` on a copy, and `rtl/` is release 1.5's.

Closed:

- release 1.6: unmapped and unaligned AXI4-Lite accesses answer SLVERR, with `axi_bresp` and `axi_rresp` 0 while their valid is low, made as a metal-only ECO on both grades from 22 spare cells of modules 58 and 59, with tapped decoder terms found by query, the two response flops on the nearest `clk_cfg` leaf and in chain 0, and the changed nets routed with their wires kept (plan in the implementation notes, Release 1.6 metal-only ECO); sign-off's frozen check against release 1.5 with only the two flops excepted, 0 cells added, removed, moved or resized, 51 and 54 nets rerouted against a bound of 54; eight masks changed, every base layer, M1 and M6 to M9 unchanged (`make eco-masks` and its planted M8 box); the base's digest checked before the ECO (`make eco-digest` and its planted move); the spare check and list with the used spares; the design review of the change, whose three findings on the bench, the configurations and the reset check were fixed (doc/design_review.rst); a surviving mutant of the patched decode (`axi_awaddr[11]` of one word) answered by a sweep over every word's aliases (runs/035)
- the CI equivalence record's 3,874 dropped instances are all tap cells (2,080 row-end caps and 1,794 well taps, no connections and no timing view); a run without them drops none and compares the same registers, so no functional or spare cell is left out (tools/README.rst, Spare cells)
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
- At 1,250 MHz the ECO taps the write handshake on the output of the `AND4x2` that makes `axi_awready`, which costs the combinational path from `axi_awvalid` to `axi_wready` 7.8 ps (+142.2 to +134.4 ps against its 643 ps budget), and 2.5 ps at 1,100 MHz where the tap is behind the `wready` buffer (runs/035). We left it.
- After the ECO, the AXI4-Lite registers are up to 27.95 um (28.13 um at 1,250 MHz) from a complete spare module, beyond the 25 um that the base keeps, because modules 58 and 59 are used. The spare check reports that reach after an ECO and judges the 25 um only on a base.
- Sign-off's frozen check counts each new pin's `VIA12` as a change on M1, so M1 is not among the frozen layers of the ECO configurations; the mask list shows M1 unchanged in the GDS.
- The idle power run (`make power-idle`) was not repeated on the ECO databases, whose workload power is 2 to 3 uW above release 1.5's.
- The reset assertion's paths into register data pins and clock gate enables are cut in the flow's repair, on the reasoning that the synchronized reset holds for two edges; the bench's reset runs stand for that, and no formal proof was run.
- The block is larger than the planned 50,000 cells: about 56,000 after synthesis at the smallest accepted lane count, and 63,773 and 64,283 as placed, of which 15,615 are scan flops, 1,449 spares and 2,009 and 2,123 hold buffers. The specification keeps a planned size of about 67,000 with its reason (Eyre-DDCE specification, Sizes and margins).
- Most hold buffers on input ports sit behind `fft_*` (321 to 390 in release 1.3, not counted again for release 1.4), about three for each bit. The inputs' minimum delay is 0 at the registers' mean clock arrival, and their capturing registers can be clocked later than that mean (runs/029, Hold buffers on the decoded-bit inputs). We have not moved those registers to earlier leaves.
- Three mutants survive sign-off's sample on the RTL of `rtl/`, and two on the patched RTL (before the alias sweep, the decode mutant above survived too). The LTF pass's own zeroing of the class counts is redundant under the new-packet rule, so no test can reach it (Eyre-DDCE specification, Pass). Two control mutants hold a published bank's read enable high, which adds reads and power and changes no output, so the locked bench cannot see them; sign-off gives 18 of 20 control mutants. `make macro-activity` counts each macro's enabled cycles against the traffic and refuses that fault (`make macro-activity-fault`).
- Paths through the SRAMs, their power and the IR drop rest on the macros' typical-only views, so those figures are estimates. The SRAMs have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The IR drop assumes an ideal supply along every M9 strap of the block, so it is the drop inside the block only. The SoC's share of the 2.5% is left to the SoC.
- Sign-off's routing check holds the nets of the trunk rule to the LEF's spacing only. The rule itself is measured by the manufacturability check's fourth figure.
- The four-state reset simulation cannot fail on a clock gate that is not held open in reset, since the gate enables are unknown at power-up there. The bench covers that case.
- Both modes hold `scan_en` constant, so its change between shift and capture is not timed. The view check measures its settling time for the test program.
- Sign-off does not time the reset assertion, and the views hold no arc through a set pin; the flow and `make reset-assertion` time it flat.
- The free-running registers without an enable (the lanes' tone slots and the shadow words, about 1.8 mW at 1,100 MHz) were left on the free-running clock, and the shadow word assembly's gates have not been tried again (runs/027).
- The views have been checked in a wrapper under the block's own constraints, not at a real top with the SoC's clock tree.

## Build and test

The test command is `make ci`: the model's checks, the four-state reset simulation, the committed cases against the generator, the four-state reset simulation and the bench of release 1.6's patched copy, and for each speed grade sign-off's functional checks (lock, design, bench, coverage, mutants, and the planted faults), the flow through placement with its own checks, equivalence of the placed netlist to the RTL and sign-off's early constraint checks. Its last line counts the steps that passed and failed.

`SPEED_GRADE=1250` selects the 1,250 MHz grade for the stage, hand-off, bench and check commands; the default is 1100. `make ci` and `make signoff` run both grades.

| command | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | synthesis and placement, each stage redone only when its inputs' content changes |
| `make cts`, `route`, `final`, `gds` | clock tree, routing with its ECO, final database, GDS, in `build/eyre_ddce/` or `build/eyre_ddce_1250/` |
| `make handoff` | the hand-off views in `build/handoff/` or `build/handoff_1250/`, and the check of each timing view against the routed design |
| `make path-classes` | endpoints near failing on the routed design by class, at SS and FF |
| `make spare-check` | the spare modules on the routed design: cells as placed, ties, open outputs, held clocks and the 25 um reach of every register |
| `make eco` | release 1.6's metal-only ECO on the grade's routed base, once its digest is release 1.5's, to `build/eco/GRADE/7_eco.gds` |
| `make eco-masks`, `eco-signoff`, `eco-checks` | the mask list against the base GDS, the whole sign-off of the ECO database, and the own checks and hand-off views on it |
| `make signoff` | both grades from a clean build to GDS, the base digest, the ECO, its whole sign-off (with the release bars under `SIGNOFF_FLAGS=--release`), the own checks and the hand-off views on the ECO database |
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
| `flow/` | floorplan, pin file, power grid, rules, scan, spare cells, placement, clock tree, routing and final stages, and the metal-only ECO |
| `scripts/` | own checks and measurements: floorplan and scan targets, manufacturability, SLVT share, clocks, reset assertion, path classes, shift simulation, scan report, timing views, abstract summary, macro activity, power by cause, spare check and spare list, base digest, mask list |
| `signoff/` | sign-off configuration of each grade and of its ECO, locked limits, the idle power runs |
| `eco/` | release 1.6's RTL and bench patch, and the digests of release 1.5's base |
| `designs/` | design description of the 1,250 MHz grade (`design.json` is the 1,100 MHz one) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
