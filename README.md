# Eyre-DDCE

Eyre-DDCE is a decision-directed channel estimate refiner for a Wi-Fi 7 access-point receiver: a hard macro that takes the FFT output of four receive chains at up to 320 MHz, rebuilds the transmitted L-LTF, L-SIG and U-SIG (or HE-SIG-A) symbols from the SIG decoder's bits, and folds them into a per-tone channel estimate and a per-subchannel noise estimate before the next SIG field is equalized. It is one flat block, `eyre_ddce`, in ASAP7, with six update lanes, about 63,000 cells and twelve SRAM macros, in two speed grades (`clk_core` at 1.1 GHz with `clk_cfg` at up to 550 MHz, and `clk_core` at 1.25 GHz with `clk_cfg` at up to 625 MHz) and as a compact derivative of the 1.1 GHz grade. The current commit is release 1.9, which mends two faults where a field starts and rebuilds both grades and the compact derivative `eyre_ddce_compact` (8,023 um2 less area per copy) from that source. All three are signed off. Later commits add one bench case and a planted fault and change no design file (runs/042).

![layout](runs/layout.png) ![compact](runs/layout_compact.png)

The layouts of the 1,100 MHz grade (left) and the compact derivative (right) at one scale (`make layout-picture`, `make OUTLINE=compact layout-picture`, `flow/picture.tcl`): SRAM macros in pale green, signal pins as green and lime marks on the south and east edges (the compact derivative's east pins on M6 in cyan), port cells in yellow, other standard cells in magenta, spare-cell modules as red marks, and the clock trunk above the leaf level in cyan. Signal wires and the supply grid are left out.

## Targets and results

Release 1.9 is commit aa73c6f (later commits add records, documents, one bench case and its planted fault only). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of it with an empty HOME built all three configurations from synthesis to GDS, found each base equal to its committed digest, and gave **SIGNOFF PASS** for `eyre_ddce`, `eyre_ddce_1250` and `eyre_ddce_compact`, with every own check passing on each routed database and every planted fault refused, 89 steps in 7,745 s (runs/041-release-1.9-clean-checkout.rst). The whole sign-off with `--record` gave the same figures (runs/040). CI passed 20 of 20 steps in 1,415 s (beside the clean sign-off run) on a clean clone. `tb/pending` is empty. Figures through the SRAMs rest on their typical-only timing view and are estimates.

| target | specification | 1,100 MHz | 1,250 MHz | compact (1,100 MHz) | releases 1.7 and 1.8, 1,100 / 1,250 MHz / compact | source |
| --- | --- | --- | --- | --- | --- | --- |
| `clk_core` period | 909 ps, or 800 ps in the 1,250 MHz grade | 909 ps | 800 ps | 909 ps | same | constraints |
| `clk_cfg` period, asynchronous to `clk_core` | 1,818 ps, or 1,600 ps in the 1,250 MHz grade | 1,818 ps, met | 1,600 ps, met | 1,818 ps, met | same | sign-off slack, crossings |
| setup at SS, 0.63 V, 100 C, 5% OCV | slack 0 or more | +80.4 ps (SS), +213.6 ps (FF) | +49.8 ps (SS), +163.7 ps (FF) | +63.5 ps (SS), +209.1 ps (FF) | +84.7 / +44.5 / +94.5 ps (SS) | sign-off slack |
| hold at SS and FF | slack 0 or more | +31.0 ps (SS), +9.8 ps (FF) | +20.6 ps (SS), +7.6 ps (FF) | +30.4 ps (SS), +10.4 ps (FF) | +9.5 / +9.5 / +10.3 ps (FF) | sign-off slack |
| `clk_cfg` paths, worst setup at SS | slack 0 or more | +188.5 ps | +151.2 ps | +191.7 ps | +189.6 / +144.0 / +184.0 ps | `make path-classes PATH_CLASSES_CLOCK=clk_cfg` |
| port budgets | 1,100 MHz figures; core ones scaled by 800/909 and AXI4-Lite ones by 1600/1818 at 1,250 MHz | met | met (AXI4-Lite 643 ps) | met | met | sign-off slack, `make handoff` |
| clk_core skew | 80 ps | 41.5 ps (SS), 27.6 ps (FF); sign-off 43.0 ps | 36.4 ps (SS), 23.8 ps (FF); sign-off 36.8 ps | 57.0 ps (SS), 29.7 ps (FF); sign-off 59.5 ps | 33.0 / 58.7 / 44.9 ps (SS), not judged | `make clock-report`, sign-off goals |
| clk_core insertion delay | 350 ps | 295.7 ps mean, 313.9 ps latest (SS); sign-off mean 300.2 ps | 301.1 ps mean, 315.5 ps latest (SS); sign-off mean 303.1 ps | 292.2 ps mean, 333.4 ps latest (SS); sign-off mean 293.5 ps | 323.8 / 319.2 / 322.2 ps latest, not judged | `make clock-report` (fails above 350 ps), sign-off goals |
| SRAM clock lead over the registers' mean, slew at the macro pin | aimed at 70 ps (plan), slew 227 ps (macro view) | 45 to 75 ps, slew at most 64.5 ps | 55 to 75 ps | 39 to 86 ps | 55 to 77 / 53 to 79 / 57 to 89 ps | `make clock-report` |
| scan shift at 100 MHz, chains of at most 300 flops | 300 | 54 chains, longest 292, every chain flushed | same | same | same | `make shift-sim-final`, `make check-floorplan-final` |
| SLVT share of cells | 35% | 0.6% | 0.5% | 0.6% | 0.3% / 1.5% / 0.2% | `make slvt-final` |
| static IR drop per rail | 2.5% | 0.37% (2.60 mV) | 0.33% (2.34 mV) | 0.29% (2.03 mV) | 0.27% / 0.35% / 0.46% | sign-off ir |
| power on the workload, TT | 65 mW, 75 mW at 1,250 MHz (own goals) | 61.44 mW (46.7 mW in the macros, 36.0 of it assumed) | 69.61 mW (53.0 mW in the macros) | 61.45 mW | 61.57 / 69.56 / 61.30 mW | sign-off power, goals |
| power over the workload's idle tail, TT | not specified | 44.49 mW (8.49 mW without the assumed SRAM power) | 50.45 mW (9.54 mW) | 44.42 mW (8.42 mW) | 44.58 / 50.27 / 44.43 mW | `make power-idle` |
| field latency | 800 cycles | 613 cycles | 613 cycles | 613 cycles | 613 cycles | bench workload |
| estimate read latency outside an update | 5 cycles | 4 cycles | 4 cycles | 4 cycles | 4 cycles | bench workload |
| pass issue cycles, lanes | 598, lanes x cycles 3,593 | 598 at 6 lanes, 3,588 | same | same | same | bench workload |
| macro area | 22,400 to 22,415 um2 | 22,408 um2 | 22,408 um2 | 22,408 um2 | 22,408 um2 | sign-off goals |
| die area | 60,350 to 60,400 um2 for the grades, at most 52,400 um2 for the compact derivative | 60,382 um2, 310.608 x 194.4 um (1.60:1) | same | 52,359 um2, 288.576 x 181.44 um (1.59:1) | same | sign-off goals |
| starting utilization | 52%, 60% for the compact derivative | 52.0% | 52.0% | 59.9% | same | floorplan stage |
| manufacturability: reserved-track shapes, non-leaf clock wire below M6, paddings, non-leaf clock wire under double spacing | 0, 0, 0, 0 | 0, 0 um, 0, 0 um | 0, 0 um, 0, 0 um | 0, 0 um, 0, 0 um | same | `make check-rules-final` |
| pins and abstract | grades unchanged against release 1.2; compact against release 1.8 | outline, pins and supply obstructions equal, 1,214 of 1,214 reserved tracks free | same | equal to release 1.8's, 1,128 of 1,128 reserved tracks free | equal | `make abstract-compare`, `make handoff` |
| timing views against the routed design | not specified | every interface group within 1.9 ps, both modes | within 1.2 ps | within 1.3 ps | within 1.9 / 2.5 / 1.0 ps | `make handoff` |
| reset assertion to the ready outputs and the response bits | in the cycle the reset arrives | 117.4 ps to spare at SS (`dec_ready`) | 94.8 ps (`dec_ready`) | 99.9 ps (`dec_ready`) | 121.4 / 92.0 / 114.2 ps | `make reset-assertion` |
| spare modules | every register within 25 um of a complete one | 69 complete, worst register 22.49 um | 69, 22.49 um | 61, 21.90 um | 22.76 / 22.49 / 21.87 um | `make spare-check` |
| cells as placed | about 50,000 (estimate) | 63,036 with 1,449 spares (55,687 synthesized), 1,745 hold buffers | 63,452 (56,336), 930 hold buffers | 63,004 with 1,281 spares, 1,742 hold buffers | 63,246 / 63,904 / 62,382 | sign-off size, `make scan-report` |
| routed signal wire | not specified | 562,755 um | 560,185 um | 544,878 um | 563,811 / 563,277 / 542,679 um | sign-off routing |
| bench, coverage, mutants | pass | 16 of 16 items, 100% lines, 99.7% branches, mutants 100% and 17 of 20 control | same | same | 18 of 20 control | sign-off bench, coverage, mutants |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off drc, lvs, routing |

## Releases

Each release is rebuilt and signed off from a clean checkout of its own commit with `make signoff SIGNOFF_FLAGS=--release`, with the kit and tools of tools/README.rst. Sign-off's lock check compares `tb/` with a locked copy of the testbench, which from release 1.7 is release 1.6's patched bench as the source now holds it, and `signoff/` with the locked limits, which now include the compact derivative's. Releases 1.0 and 1.1 keep release 1.0's bench in `tb/`, releases 1.0 to 1.2 lack the 1,250 MHz limits file, release 1.3 holds that file before its `clk_cfg` period and AXI4-Lite budgets changed, and releases 1.0 to 1.6 lack the compact derivative's limits file and hold an older bench, so at those commits `signoff lock` fails; we did not run the whole `make signoff` again there. Release 1.6 keeps release 1.5's RTL, bench and flow, and its RTL and bench change is `eco/slverr.patch`, which its make applies to a copy; `git checkout bb1006c && make signoff` still builds release 1.5's base and applies that ECO.

| 1.0 | cdf77fe (design of f48fb99) | the first design, built by `make gds` | `git checkout cdf77fe && make signoff SIGNOFF_FLAGS=--release` (runs/022) |
| 1.1 | 197f044 | the decoder's check verdict, made as an ECO on release 1.0's routed database (`make eco`, views by `make eco-handoff` in `build/eco/handoff/`) | `git checkout 197f044 && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.0 and then the ECO (runs/024) |
| 1.2 | d51c713 (design of 569aca7) | release 1.1's function with gated SRAM clocks, a full implementation and a drop-in for release 1.1 | `git checkout d51c713 && make signoff SIGNOFF_FLAGS=--release` (runs/028) |
| 1.3 | 86640cf | release 1.2's RTL in two speed grades, 1,100 and 1,250 MHz, each a drop-in for release 1.2 | `git checkout 86640cf && make signoff SIGNOFF_FLAGS=--release`, which builds and judges both grades (runs/030); the 1,250 MHz grade was not signed off there, and `signoff lock` now fails at that commit |
| 1.4 | 559aa12 | release 1.3 with `clk_cfg` at 1,600 ps and AXI4-Lite budgets of 643 ps in the 1,250 MHz grade, and the reset assertion repaired behind the clock tree; both grades signed off, each a drop-in for release 1.2 | `git checkout 559aa12 && make signoff SIGNOFF_FLAGS=--release` (runs/032) |
| 1.5 | f90e14d | release 1.4 with 69 spare-cell modules in the base of both grades; both grades signed off, each a drop-in for release 1.2 | `git checkout f90e14d && make signoff SIGNOFF_FLAGS=--release` (runs/034) |
| 1.6 | bb1006c | SLVERR for unmapped and unaligned AXI4-Lite addresses, made as a metal-only ECO with release 1.5's spares on the routed database of each grade (`make eco`, views by `make eco-checks` in `build/eco/GRADE/handoff/`); base masks of release 1.5, each grade a drop-in for release 1.2 | `git checkout bb1006c && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.5's base of both grades, checks their digests, applies the ECO and judges it (runs/036) |
| 1.7 | 7681502 | release 1.6's function in the source, both grades built from it in full with release 1.5's outline, pin file and spare lattice, row end feeds in the grid and excess hold buffers taken out on extracted wires; each grade a drop-in for release 1.6 | `git checkout 7681502 && make signoff SIGNOFF_FLAGS=--release` (runs/039) |
| 1.8 | 7681502 | release 1.7 with the compact derivative `eyre_ddce_compact` (`OUTLINE=compact`), 288.576 x 181.44 um, its own pins and abstract | the same command, which builds and judges all three (runs/039) |
| 1.9 | aa73c6f | two faults at the start of a field mended in the source (a held flag carried over from a dropped field, a failed verdict word taken with a first beat), all three configurations built from it in full with the clock targets judged; each a drop-in for its release 1.8 place | `git checkout aa73c6f && make signoff SIGNOFF_FLAGS=--release` (runs/041) |

Releases 1.7 and 1.8 are one commit: the grades and the compact derivative build from the same source and flow, and `make signoff` judges all three. Release 1.6's ECO (patch, layout script, make include and sign-off configurations) is kept in `eco/release-1.6/` as it stood, outside the build and CI; it runs at commit bb1006c.

| view | files |
| --- | --- |
| layout | `build/eyre_ddce/6_final.gds`, `build/eyre_ddce_1250/6_final.gds` or `build/eyre_ddce_compact/6_final.gds` (`make gds`), abstract `eyre_ddce.lef` |
| netlist and parasitics | `eyre_ddce.v`, `eyre_ddce.slow.spef`, `eyre_ddce.fast.spef` |
| timing | `eyre_ddce.MODE.CORNER.lib` for the `func` and `shift` modes at the slow, typical and fast corners |
| constraints | `func.sdc`, `shift.sdc`, with the grade written in |
| pins, scan, rules | `eyre_ddce.pins`, `eyre_ddce.scan_chains.txt`, `eyre_ddce.manufacturability.txt`, `eyre_ddce.tracks.txt` |
| spares | `eyre_ddce.spares.txt`: every spare cell with its module, place, orientation and the net of each pin, and the nearest clock leaves of each module |
| view check | `check/MODE.CORNER.txt`: every interface group through the slow and fast views against the routed design |

`make handoff` writes them into `build/handoff/`, `make SPEED_GRADE=1250 handoff` into `build/handoff_1250/` and `make OUTLINE=compact handoff` into `build/handoff_compact/`. The integration notes (doc/integration.rst) say how to place, supply, time and test the block with them.

## Status

The RTL was frozen at commit e75b9cc. It changed since at commit 0cbbd78, to remove WEIGHT_6, which no sequence of fields could reach (review F1), at commit f48fb99, where a class count of 3, which never occurs, reads WEIGHT_4 instead of beyond the table of weights (runs/017), at commit 70ebf1c, where release 1.1's check verdict was folded in from its ECO patch, and at commit fa4dbe7, where each SRAM wrapper gained its clock gate. At commit 194b090 release 1.6's SLVERR, until then `eco/slverr.patch` on a copy, was folded into `rtl/axi_registers.sv` and the bench, as release 1.6's review decided. At commit 1fe3b8b the capture unit cancels a pending held flag when a first symbol starts a field in the cycle that loads it, and the parser judges each decoded word by the first symbol of its own cycle (runs/040).

Closed:

- release 1.9: the held flag of a dropped field no longer starts the next field's pass two cycles early, and a failed verdict word taken with a new first beat no longer counts for the packet rule; `drops` and `framing` hold a test of each that fails on the RTL before the mend, and the bench's model starts a pass with the documented delays; all three configurations rebuilt from the mended source and signed off (runs/040)
- a dropped symbol's beats above the last tone taken: `drops` now drops a repeated RL-SIG while a field of tones 0 to 447 is held and an L-LTF on tones 448 to 895 early in the pass of such a field, and compares every estimate; a capture that leaves a dropped symbol open fails it (`tests/faults/reject_keeps_symbol_open.patch`, in sign-off's faults check); at commit b185ebc the whole sign-off with the release bars gave SIGNOFF PASS for all three configurations on the release 1.9 layouts, with setup, hold, power and wire length equal to run 040's, and CI passed 20 of 20 steps in 1,292 s beside it (runs/042)
- the clock targets fail when missed: sign-off's goals on `clk_core` skew and mean arrival from the locked limits, and the clock report fails when the latest register arrives beyond 350 ps, with `make clock-insertion-fault` refusing a planted late register (runs/040)
- trunk nets routed again around a step below M6 keep the other trunk nets' pins and wires in place, so they keep double spacing from them (0.162 um under double spacing in the compact derivative's first build of release 1.9, 0 now; runs/040)
- the documents: default lane count, the word taken in the cycle before a pass start, the pass start delays, a header that cuts a skipped field, a stray beat, LATENCY after a core reset, the write response's delay, and the `clk_cfg` range with the crossing bounds in `clk_cfg` cycles
- release 1.8: the compact derivative `eyre_ddce_compact`, release 1.7's 1,100 MHz grade in 288.576 x 181.44 um (52,359 um2, 59.9% starting utilization, 8,023 um2 less per copy and 16,046 um2 per SoC), planned anew before its first placement (implementation notes, Compact derivative): the east buffer column on the east edge with the east pins on M6 over it, bank pairs 0.992 um apart, channels of 22.9 and 22.2 um with tapped rows; the plan's review found the `clk_cfg` pin one M6 track from `rst_cfg_n` and east pins inside the M6 straps' wide-wire spacing, both fixed in the pin script, and four minor figure errors (doc/design_review.rst, B1 to B6); global route with no overflow, signed off with every own check passing, its views checked against its flat timing, its abstract the reference of its later releases; one trial at 65% judged at global route, where the channels lose their rows (runs/038)
- release 1.7: SLVERR in the source, both grades built from it in release 1.5's outline, pin file and spare lattice, each a drop-in for release 1.6 (abstract equal to release 1.2's, 1,214 reserved tracks free); release 1.6's ECO steps, patch and configurations retired from `make signoff` and `make ci`, with the base digest, mask list and used-spare check kept with their planted faults and release 1.7's digests written by their generator (runs/037)
- the spares' cost (review R12): every row end beside a macro now has its own feed on M5, so IR drop fell from 0.72% to 0.27% and from 0.80% to 0.35%, and the routing ECO takes out the hold buffers that the extracted wires do not need, so setup at SS is +84.7 and +44.5 ps against +66.1 and +32.8 ps in release 1.6 and +75.1 and +44.5 ps in release 1.4 (runs/037)
- release 1.6's `clk_cfg` setup loss of 7.8 ps at 1,250 MHz (the handshake tap): gone with the ECO, +144.0 ps against +142.2 ps in release 1.5
- the idle power, which release 1.6 never ran, on all three databases (runs/039)
- nets that the router leaves in violation are routed again (two same-net cut pairs at the compact derivative's M6 pins, tools/README.rst)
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
- the bench's twelve runs at six lanes, and on the RTL at LANES 7, 8, 9 and 10 (`make bench-lanes`, outside CI, last run on release 1.9's RTL with the bench of commit 2e3aca6, all passing)

Open (`tb/pending` is empty):

- The clock stage moves each SRAM's clock gate once and accepts the lead it then gets (review R9). In release 1.9 the twelve macros' leads at SS are 45 to 75 ps at 1,100 MHz, 55 to 75 ps at 1,250 MHz and 39 to 86 ps in the compact derivative, against the 70 ps aimed at, which costs hold buffers on the SRAM inputs (92, 43 and 69 into macros). A trial that repeats the move until the lead is met ran on release 1.4's 1,250 MHz grade only and was not adopted (runs/031).
- At 1,250 MHz the reset assertion to `dec_ready` keeps 94.8 ps of its 359 ps at SS, against 172.6 ps in releases 1.5 and 1.6, within its bound; we did not look for the cause further (runs/037, runs/040).
- Release 1.9 moved several figures with the new synthesis and placement, for causes we did not look for: the compact derivative's setup at SS fell from +94.5 to +63.5 ps, its latest register arrives at 333.4 ps (16.6 ps inside the insertion target), and the hold buffers went from 1,450, 1,841 and 1,181 to 1,745, 930 and 1,742. The global route congestion maps of the new builds were not read (runs/040).
- The hold repair at global route still overshoots on estimated wires; the routing ECO takes the excess out again on extracted ones, but telling the first repair the extracted clock arrivals was not tried.
- CI took 24 minutes (1,415 s) on a clean clone while the clean sign-off run shared the machine, above the 20 minutes aimed at; it was not timed alone.
- The reset assertion's paths into register data pins and clock gate enables are cut in the flow's repair, on the reasoning that the synchronized reset holds for two edges; the bench's reset runs stand for that, and no formal proof was run.
- The block is larger than the planned 50,000 cells: about 56,000 after synthesis at the smallest accepted lane count, and 63,036, 63,452 and 63,004 as placed, of which 15,617 are scan flops, 1,449 spares (1,281 in the compact derivative) and 1,745, 930 and 1,742 hold buffers. The specification keeps a planned size of about 67,000 with its reason (Eyre-DDCE specification, Sizes and margins).
- Most hold buffers on input ports sit behind `fft_*` (262, 268 and 276 in release 1.9's grades and the compact derivative), about three for each bit. The inputs' minimum delay is 0 at the registers' mean clock arrival, and their capturing registers can be clocked later than that mean (runs/029, Hold buffers on the decoded-bit inputs). We have not moved those registers to earlier leaves.
- Three control mutants survive sign-off's sample on release 1.9's RTL, 17 of 20 control mutants (18 of 20 on release 1.7's). One holds the LTF pass's own zeroing of the class counts off (`rtl/field_sequencer.sv`, `held_kind == FIELD_LTF` stuck at 0), which is redundant under the new-packet rule, so no test can reach it (Eyre-DDCE specification, Pass). Two hold a published bank's read enable high, which adds reads and power and changes no output, so the bench cannot see them. `make macro-activity` counts each macro's enabled cycles against the traffic and refuses that fault (`make macro-activity-fault`).
- Paths through the SRAMs, their power and the IR drop rest on the macros' typical-only views, so those figures are estimates. The SRAMs have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The IR drop assumes an ideal supply along every M9 strap of the block, so it is the drop inside the block only. The SoC's share of the 2.5% is left to the SoC.
- Sign-off's routing check holds the nets of the trunk rule to the LEF's spacing only. The rule itself is measured by the manufacturability check's fourth figure.
- The four-state reset simulation cannot fail on a clock gate that is not held open in reset, since the gate enables are unknown at power-up there. The bench covers that case.
- Both modes hold `scan_en` constant, so its change between shift and capture is not timed. The view check measures its settling time for the test program.
- Sign-off does not time the reset assertion, and the views hold no arc through a set pin; the flow and `make reset-assertion` time it flat.
- The free-running registers without an enable (the lanes' tone slots and the shadow words, about 1.8 mW at 1,100 MHz) were left on the free-running clock, and the shadow word assembly's gates have not been tried again (runs/027).
- The views have been checked in a wrapper under the block's own constraints, not at a real top with the SoC's clock tree.

## Build and test

The test command is `make ci`: the model's checks, the four-state reset simulation and the committed cases against the generator, then for each speed grade sign-off's functional checks (lock, design, bench, coverage, mutants, and the planted faults), the flow through placement with its own checks, equivalence of the placed netlist to the RTL and sign-off's early constraint checks, and the same flow steps for the compact derivative, which shares the 1,100 MHz grade's RTL, bench and constraints. Its last line counts the steps that passed and failed.

`SPEED_GRADE=1250` selects the 1,250 MHz grade and `OUTLINE=compact` the compact derivative for the stage, hand-off, bench and check commands; the default is the 1,100 MHz grade. `make ci` and `make signoff` run all three.

| command | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | synthesis and placement, each stage redone only when its inputs' content changes |
| `make cts`, `route`, `final`, `gds` | clock tree, routing with its ECO, final database, GDS, in `build/eyre_ddce/`, `build/eyre_ddce_1250/` or `build/eyre_ddce_compact/` |
| `make handoff` | the hand-off views in `build/handoff/`, `build/handoff_1250/` or `build/handoff_compact/`, and the check of each timing view against the routed design |
| `make path-classes` | endpoints near failing on the routed design by class, at SS and FF |
| `make spare-check` | the spare modules on the routed design: cells as placed, ties, open outputs, held clocks and the 25 um reach of every register (`SPARES_USED` names the spares that an ECO took) |
| `make eco-digest`, `eco-digest-write`, `eco-masks ECO_GDS=...` | tools for a metal-only ECO: the routed base against its committed digest, the digest written from a released base, and the masks that an ECO's GDS changes against the base's |
| `make signoff` | all three configurations from a clean build to GDS, each with its whole sign-off (with the release bars under `SIGNOFF_FLAGS=--release`), its digest, the own checks, the hand-off views and the planted faults |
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
| `flow/` | floorplan of both outlines, pin file, power grid, rules, scan, spare cells, placement, clock tree, routing and final stages |
| `scripts/` | own checks and measurements: floorplan and scan targets, manufacturability, SLVT share, clocks, reset assertion, path classes, shift simulation, scan report, timing views, abstract summary, macro activity, power by cause, spare check and spare list, base digest, mask list |
| `signoff/` | sign-off configuration of each grade and of the compact derivative, locked limits, the idle power runs |
| `eco/` | the digests of release 1.9's three bases for a next metal-only ECO, and release 1.6's ECO as it stood (`eco/release-1.6/`, outside the build and CI) |
| `designs/` | design description of the 1,250 MHz grade (`design.json` is the 1,100 MHz one, which the compact derivative shares) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
