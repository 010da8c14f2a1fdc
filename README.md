# Eyre-DDCE

Eyre-DDCE is a decision-directed channel estimate refiner for a Wi-Fi 7 access-point receiver: a hard macro that takes the FFT output of four receive chains at up to 320 MHz, rebuilds the transmitted L-LTF, L-SIG and U-SIG (or HE-SIG-A) symbols from the SIG decoder's bits, and folds them into a per-tone channel estimate and a per-subchannel noise estimate before the next SIG field is equalized. It is one flat block, `eyre_ddce`, in ASAP7 at 1.1 GHz, with six update lanes, about 64,000 cells and twelve SRAM macros. The source holds the function of release 1.1, in which a SIG field that failed its decoder check leaves the estimates as they were, and `make gds` builds it in full from synthesis.

![layout](runs/layout.png)

The layout at the current commit (`make layout-picture`, `flow/picture.tcl`): SRAM macros in pale green, signal pins as green and lime marks on the south and east edges, port cells in yellow, other standard cells in magenta and the clock trunk above the leaf level in cyan. Signal wires and the supply grid are left out.

## Targets and results

The current design is the folded source of commit 70ebf1c, built by `make gds` and judged by `signoff run signoff/eyre_ddce.toml --record` with **SIGNOFF PASS** and by the own checks of `make signoff`, which all passed (runs/025-folded-source.rst). Later commits change checks, records and documents only. The two released databases stand beside it, each built from its own commit (see Releases). Figures through the SRAMs rest on their typical-only timing view and are estimates.

| target | specification | current (run 025) | release 1.1 (run 023) | release 1.0 (run 018) | source |
| --- | --- | --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, clk_core 909 ps | slack 0 or more | +86.9 ps | +75.6 ps | +75.6 ps | sign-off slack |
| hold at SS and FF | slack 0 or more | +29.1 ps (SS), +8.8 ps (FF) | +23.9 ps (SS), +8.8 ps (FF) | +23.9 ps (SS), +8.8 ps (FF) | sign-off slack |
| clk_cfg 1,818 ps, asynchronous to clk_core | met | met | met | met (crossings bounded at 909 ps) | sign-off slack, crossings |
| clk_core skew | 80 ps | 31.8 ps (SS), 20.1 ps (FF) | 29.3 ps (SS), 20.8 ps (FF) | 29.3 ps (SS), 20.8 ps (FF) | `make clock-report` |
| clk_core insertion delay | 350 ps | 294 ps mean, 308 ps latest (SS) | 298 ps mean, 314 ps latest (SS) | same as release 1.1 | same |
| port registers off their mean | 5% of the period or 30 ps | 19.6 ps | 13.8 ps | 13.8 ps | sign-off clocks |
| scan shift at 100 MHz, chains of at most 300 flops | 300 | 54 chains, longest 292, every chain flushed | 54 chains, longest 294 | 54 chains, longest 292 | `make shift-sim-final` |
| SLVT share of cells | 35% | 0.5% | 0.5% | 0.5% | `make slvt-final` |
| static IR drop per rail | 2.5% | 0.51% (3.54 mV) | 0.63% (4.44 mV) | 0.63% (4.44 mV) | sign-off ir |
| field latency | 800 cycles | 613 cycles | 613 cycles | 613 cycles | bench workload |
| estimate read latency outside an update | 5 cycles | 4 cycles | 4 cycles | 4 cycles | bench workload |
| pass issue cycles, lanes | 598, lanes x cycles 3,593 | 598 at 6 lanes, 3,588 | same | same | bench workload |
| macro area | 22,400 to 22,415 um2 | 22,408 um2 | 22,408 um2 | 22,408 um2 | sign-off goals |
| die area (outline fixed at RTL freeze) | 60,350 to 60,400 um2 | 60,382 um2, 310.608 x 194.4 um (1.60:1) | same | same | sign-off goals |
| starting utilization | 52% | 52.0% | unchanged | 52.0% | floorplan stage, `make check-floorplan` |
| manufacturability: reserved-track shapes, non-leaf clock wire below M6, paddings, non-leaf clock wire under double spacing | 0, 0, 0, 0 | 0, 0 um, 0, 0 um (worst spacing 0.073 um against 0.064) | 0, 0 um, 0, 0 um | 0, 0 um, 0, 0 um | `make check-rules-final` |
| reserved M7 tracks free in the abstract LEF | all | 1,214 of 1,214 | 1,214 of 1,214 | 1,214 of 1,214 | `make handoff` |
| timing views against the routed design | not specified | every interface group within 1.4 ps, both modes | within 1.3 ps | within 1.3 ps (runs/020) | `make handoff` |
| reset assertion to the ready outputs | in the cycle the reset arrives | 0.8 ps to spare at SS (`est_req_ready`), 182 ps at FF | not timed | 58.1 ps at SS (timed later) | `make reset-assertion` |
| cells as placed | about 50,000 (estimate) | 63,798 (55,764 synthesized), 3,933 hold buffers | 67,280 | 67,167 (55,769 synthesized), 5,987 hold buffers | sign-off size |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off drc, lvs, routing |
| power on the workload | not specified | 88.7 mW (73.3 mW in the macros) | 88.8 mW | 88.7 mW | sign-off power |

## Releases

Each release is rebuilt and signed off from a clean checkout of its own commit with `make signoff SIGNOFF_FLAGS=--release`, with the kit and tools of tools/README.rst. Sign-off's lock check now also compares `tb/` with a locked copy of the testbench, which is release 1.1's bench as the source now holds it. Both release commits keep release 1.0's bench in `tb/` (release 1.1 patches it in `build/eco/src/`), so at either commit `signoff lock` now reports 2 of 7 locked files changed and that one check fails. We ran only `signoff lock` there, not the whole `make signoff` again.

| release | commit | what it is | rebuilt and signed off by |
| --- | --- | --- | --- |
| 1.0 | cdf77fe (design of f48fb99) | the first design, built by `make gds` | `git checkout cdf77fe && make signoff SIGNOFF_FLAGS=--release` (runs/022) |
| 1.1 | 197f044 | the decoder's check verdict, made as an ECO on release 1.0's routed database (`make eco`, views by `make eco-handoff` in `build/eco/handoff/`) | `git checkout 197f044 && make signoff SIGNOFF_FLAGS=--release`, which builds release 1.0 and then the ECO (runs/024) |

At the current commit, `make handoff` writes the views into `build/handoff/` from the final database:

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

The RTL was frozen at commit e75b9cc. It changed since at commit 0cbbd78, to remove WEIGHT_6, which no sequence of fields could reach (review F1), at commit f48fb99, where a class count of 3, which never occurs, reads WEIGHT_4 instead of beyond the table of weights (runs/017), and at commit 70ebf1c, where release 1.1's check verdict was folded in from its ECO patch.

Closed:

- the source at release 1.1's function: specification, interface, model, case generator, RTL and testbench, with the testbench equal to the locked copy; the committed cases are what the generator writes (`make cases`), and the release 1.0 case framing is gone
- the whole sign-off of the folded source in both modes (`func`, `shift`) at the SS, TT and FF corners, with SIGNOFF PASS, including the planted faults `r4_gate_reset` (caught by the bench's `reset_core` run) and `verdict_ignored` (caught by the bench) (runs/025)
- the own checks on the routed design: manufacturability with its four figures, SLVT share, clock report, shift simulation of every chain, four-state reset simulation, floorplan and scan targets after placement, after the tree and on the routed DEF, the reserved tracks in the abstract, the timing views against the flat timing, the reset assertion through the synchronizers' set pins, and the faults planted for the clock report, the abstract, the trunk spacing, the views and the floorplan check (a turned bank, a signal wire on M8)
- releases 1.0 and 1.1, each signed off with the release bars from a clean checkout of its commit (runs/022, runs/024)
- the clock trunk's double spacing, measured on the routed wires (runs/013)
- the scan chains stitched again by clock leaf after the tree (runs/015)
- the bench's twelve runs, 100% of lines and 99.7% of branches, mutants 30 of 30 and 19 of 20

Open, though no check fails on it (so `signoff/pending` has no rows):

- The block is larger than the planned 50,000 cells: 55,764 after synthesis at the smallest accepted lane count, and 63,798 as placed, of which 15,615 are scan flops and 3,933 hold buffers. The specification keeps a planned size of about 67,000 with its reason (Eyre-DDCE specification, Sizes and margins).
- One mutant survives: the LTF pass's own zeroing of the class counts, which the new-packet rule makes redundant, so no test can reach it (Eyre-DDCE specification, Pass).
- Paths through the SRAMs, their power and the IR drop rest on the macros' typical-only views, so those figures are estimates. The SRAMs have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The IR drop assumes an ideal supply along every M9 strap of the block, so it is the drop inside the block only. The SoC's share of the 2.5% is left to the SoC.
- Sign-off's routing check holds the nets of the trunk rule to the LEF's spacing only. The rule itself is measured by the manufacturability check's fourth figure.
- The four-state reset simulation cannot fail on a clock gate that is not held open in reset, since the gate enables are unknown at power-up there. The bench covers that case.
- Both modes hold `scan_en` constant, so its change between shift and capture is not timed. The view check measures its settling time for the test program.
- The reset assertion to `est_req_ready` meets its budget with 0.8 ps at SS. The flow does not time it, since its repair follows sign-off, which does not pass a set pin, so the margin is whatever placement leaves (runs/025).
- The clock stage aims each SRAM clock 70 ps ahead of the registers' mean, but the routed design has 14 to 46 ps, so hold repair pads the SRAM inputs more than planned (runs/025).
- The views have been checked in a wrapper under the block's own constraints, not at a real top with the SoC's clock tree.
- The RTL is benched at six lanes only since the fold; `make bench-lanes` (outside CI) has not been run on it.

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
| `scripts/` | own checks: floorplan and scan targets, manufacturability, SLVT share, clocks, reset assertion, shift simulation, scan report, timing views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
