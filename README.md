# Eyre-DDCE

Eyre-DDCE is a decision-directed channel estimate refiner for a Wi-Fi 7 access-point receiver: a hard macro that takes the FFT output of four receive chains at up to 320 MHz, rebuilds the transmitted L-LTF, L-SIG and U-SIG (or HE-SIG-A) symbols from the SIG decoder's bits, and folds them into a per-tone channel estimate and a per-subchannel noise estimate before the next SIG field is equalized. It is one flat block, `eyre_ddce`, in ASAP7 at 1.1 GHz, with six update lanes, about 67,000 cells and twelve SRAM macros. Release 1.1 adds the decoder's check verdict: a SIG field that failed its check leaves the estimates as they were. It was made as an ECO on the routed database of release 1.0.

![layout](runs/layout.png)

The layout of release 1.1 (`make eco-layout-picture`, `flow/picture.tcl`): SRAM macros in pale green, signal pins as green and lime marks on the south and east edges, port cells in yellow, other standard cells in magenta and the clock trunk above the leaf level in cyan. Signal wires and the supply grid are left out. The ECO's 124 new cells are shown alone in runs/eco-cells.png.

## Targets and results

Release 1.1 is the ECO database built by `make eco` at commit 197f044 (the change in `eco/dec_check.patch`, the stages in `eco.mk`; later commits change records and documents only), judged by `signoff run signoff/eyre_ddce_eco.toml --record` with **SIGNOFF PASS** (runs/023-eco-failed-check.rst) and by the own checks named in the last column. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of 197f044 rebuilt both releases and gave SIGNOFF PASS for each with the release bars and the same figures, and all 21 of its steps passed (runs/024-release-1.1-clean-checkout.rst). Release 1.0 is the design of commit f48fb99 built by `make gds`, whose whole sign-off gave SIGNOFF PASS (runs/018-final-signoff.rst, with the release bars runs/021-release.rst), and which a clean checkout rebuilt with the same figures (runs/022-release-clean-checkout.rst). Figures through the SRAMs rest on their typical-only timing view and are estimates.

| target | specification | release 1.1 (ECO) | release 1.0 | source |
| --- | --- | --- | --- | --- |
| setup at SS, 0.63 V, 100 C, 5% OCV, clk_core 909 ps | slack 0 or more | +75.6 ps | +75.6 ps | sign-off slack |
| hold at SS and FF | slack 0 or more | +23.9 ps (SS), +8.8 ps (FF) | +23.9 ps (SS), +8.8 ps (FF) | sign-off slack |
| clk_cfg 1,818 ps, asynchronous to clk_core | met | met | met (crossings bounded at 909 ps) | sign-off slack, crossings |
| clk_core skew | 80 ps | 29.3 ps (SS), 20.8 ps (FF) | 29.3 ps (SS), 20.8 ps (FF) | `make eco-clock-report`, `make clock-report` |
| clk_core insertion delay | 350 ps | 298 ps mean, 314 ps latest (SS) | 298 ps mean, 314 ps latest (SS) | same |
| port registers off their mean | 5% of the period or 30 ps | 13.8 ps | 13.8 ps | sign-off clocks |
| scan shift at 100 MHz, chains of at most 300 flops | 300 | 54 chains, longest 294, every chain flushed | 54 chains, longest 292 | `make eco-checks`, `make shift-sim-final` |
| SLVT share of cells | 35% | 0.5% | 0.5% | `make eco-checks`, `make slvt-final` |
| static IR drop per rail | 2.5% | 0.63% (4.44 mV) | 0.63% (4.44 mV) | sign-off ir |
| field latency | 800 cycles | 613 cycles | 613 cycles | bench workload |
| estimate read latency outside an update | 5 cycles | 4 cycles | 4 cycles | bench workload |
| pass issue cycles, lanes | 598, lanes x cycles 3,593 | 598 at 6 lanes, 3,588 | 598 at 6 lanes, 3,588 | bench workload |
| macro area | 22,400 to 22,415 um2 | 22,408 um2 | 22,408 um2 | sign-off goals |
| die area (outline fixed at RTL freeze) | 60,350 to 60,400 um2 | 60,382 um2, 310.608 x 194.4 um (1.60:1) | same | sign-off goals |
| starting utilization | 52% | unchanged | 52.0% | floorplan stage, `make check-floorplan` |
| manufacturability: reserved-track shapes, non-leaf clock wire below M6, paddings, non-leaf clock wire under double spacing | 0, 0, 0, 0 | 0, 0 um, 0, 0 um | 0, 0 um, 0, 0 um (worst spacing 0.073 um against 0.064) | `make eco-checks`, `make check-rules-final` |
| reserved M7 tracks free in the abstract LEF | all | 1,214 of 1,214 | 1,214 of 1,214 | `make eco-handoff`, `make handoff` |
| timing views against the routed design | not specified | every interface group within 1.3 ps, both modes | within 1.3 ps (runs/020) | `make eco-handoff`, `make handoff` |
| cells as placed | about 50,000 (estimate) | 67,280 (55,764 synthesized) | 67,167 (55,769 synthesized), 5,987 hold buffers | sign-off size |
| ECO: released cells moved or resized, cells added, nets routed again | 0, 336, 672 (own targets) | 0, 124 (11 removed), 247 | | sign-off frozen and goals |
| DRC, LVS, routing | clean | clean | clean | sign-off drc, lvs, routing |
| power on the workload | not specified | 88.8 mW (73.3 mW in the macros) | 88.7 mW | sign-off power |

## Release 1.1

Release 1.1 is commit 197f044, whose `make eco` and `make eco-handoff` build it from release 1.0. It changes the decoded-bit stream: bit 31 of a field's last data word carries the SIG decoder's check verdict, and a field that failed its check is discarded with the new flag DEC_CHECK (ERROR bit 4), starts no pass and leaves the estimates, the published field, the noise output and LATENCY as they were. A stored field that failed counts as a pass of its kind for the packet rule, so the next packet starts anew. The change was reviewed on the specification and interface alone (doc/design_review.rst, E1 to E8). A first RTL draft was written while the review ran, and the patch was completed once the documents had the review's fixes, one of which (E4) changed the RTL.

The released RTL, model, testbench, constraints and flow stay as they are, and `make gds` still rebuilds release 1.0. The change stands as one patch, `eco/dec_check.patch`, of the specification, the interface document, the model, the case generator, the RTL and the testbench, which `make eco-source` applies to a copy in `build/eco/src/`. The bench of the changed design replays the case `verdict` in place of `framing`, whose LSIG word sets bit 31 as an unused bit. `make eco` builds the changed cones into the released final database and writes `build/eco/7_eco.{odb,def,v,gds}`, and `make eco-handoff` writes the views of release 1.1 into `build/eco/handoff/` with the same files as release 1.0 below. The ECO is described in doc/implementation.rst (Functional ECO) and what changes for the SoC in doc/integration.rst (Release 1.1).

## Release 1.0

Release 1.0 is commit cdf77fe: the design of commit f48fb99 with its hand-off views. `signoff run signoff/eyre_ddce.toml --release` on its build gave SIGNOFF PASS with nothing open (runs/021-release.rst), and `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of cdf77fe passed sign-off and every own check (runs/022-release-clean-checkout.rst). `make handoff` writes the views into `build/handoff/` from the final database:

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

The RTL was frozen at commit e75b9cc. It changed since at commit 0cbbd78, to remove WEIGHT_6, which no sequence of fields could reach (review F1), and at commit f48fb99, where a class count of 3, which never occurs, reads WEIGHT_4 instead of beyond the table of weights, without which the equivalence proof of the placed netlist gave no answer (runs/017). Release 1.1 changes it only through the ECO patch.

Closed:

- release 1.1: the review of the change (E1 to E8), the patched model's tests, the bench of the changed design (twelve runs, the new checks among them), and the ECO database's whole sign-off with SIGNOFF PASS, including the frozen check against release 1.0 and the planted fault `verdict_ignored`, which the bench catches (runs/023)
- the own checks of the ECO: manufacturability, SLVT share, shift simulation of every chain, floorplan and scan targets, the count of changed cells (no released cell moved), equivalence of the ECO netlist to the patched RTL, clock report, the timing views against the routed design, and the faults planted for the cone comparison and the count
- the whole sign-off of release 1.0 in both modes (`func`, `shift`) at the SS, TT and FF corners, with SIGNOFF PASS, including the planted fault `r4_gate_reset` (the clock gate's reset term removed), which the bench's `reset_core` run catches (runs/014), and the release bars (runs/021)
- the own checks on the routed design of release 1.0: manufacturability with its four figures, SLVT share, clock report, shift simulation of every chain, four-state reset simulation, floorplan and scan targets after placement and after the tree, the reserved tracks in the abstract, the timing views against the flat timing, and the faults planted for the clock report, the abstract, the trunk spacing and the views
- the timing views of both modes, each interface group timed through the slow and fast views within 1.3 ps of the routed design (runs/020, and for release 1.1 runs/023)
- the clock trunk's double spacing, measured on the routed wires (runs/013)
- the scan chains stitched again by clock leaf after the tree: hold buffers on scan paths from 8,535 to 60, cells from 73,240 to 65,341 (runs/015)
- the bench's twelve runs, 100% of lines and 99.7% of branches, mutants 30 of 30 and 19 of 20 (both releases); the same runs of release 1.0 pass at LANES 7 to 10 (`make bench-lanes`, outside CI)

Open, though no check fails on it (so `signoff/pending` has no rows):

- The block is larger than the planned 50,000 cells: 55,764 after synthesis at the smallest accepted lane count, and 67,280 as placed in release 1.1, of which 15,615 are scan flops and 5,992 hold buffers. The specification keeps a planned size of about 67,000 with its reason (Eyre-DDCE specification, Sizes and margins).
- One mutant survives: the LTF pass's own zeroing of the class counts, which the new-packet rule makes redundant, so no test can reach it (Eyre-DDCE specification, Pass).
- Paths through the SRAMs, their power and the IR drop rest on the macros' typical-only views, so those figures are estimates. The SRAMs have no layout in the kit, so DRC and LVS take them as their LEF pins.
- The IR drop assumes an ideal supply along every M9 strap of the block, so it is the drop inside the block only. The SoC's share of the 2.5% is left to the SoC.
- Sign-off's routing check holds the nets of the trunk rule to the LEF's spacing only. The rule itself is measured by the manufacturability check's fourth figure.
- The four-state reset simulation cannot fail on a clock gate that is not held open in reset, since the gate enables are unknown at power-up there. The bench covers that case.
- Both modes hold `scan_en` constant, so its change between shift and capture is not timed. The view check measures its settling time (1.15 ns at SS) for the test program.
- The assertion of a reset through its synchronizer's set pin to the ready outputs is timed neither flat nor in the views, since the timer does not pass a set pin.
- The views have been checked in a wrapper under the block's own constraints, not at a real top with the SoC's clock tree.
- The ECO's fallback for a pin without router access has never run, and the router rerouted eight released nets that the ECO did not touch, one of them a clock net (runs/023).
- The floorplan check reads the vias at the pins of a routed DEF as M1 wire, so the ECO's check runs it on a copy of the DEF without wires.
- The changed design is tested on its RTL at six lanes only; `make bench-lanes` runs release 1.0's RTL.

## Build and test

The test command is `make ci`: the model's checks, the four-state reset simulation, sign-off's functional checks (lock, design, bench, coverage, mutants, and the planted faults), the flow through placement with its own checks, equivalence of the placed netlist to the RTL, sign-off's early constraint checks, and for release 1.1 the patched model's tests, the committed cases against the patched generator and sign-off's functional checks of the changed design. Its last line counts the steps that passed and failed.

| command | what it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | synthesis and placement, each stage redone only when its inputs' content changes |
| `make cts`, `route`, `final`, `gds` | clock tree, routing with its ECO, final database, GDS |
| `make handoff` | the hand-off views in `build/handoff/` (see Release 1.0), and the check of each timing view against the routed design |
| `make eco` | release 1.1: the patched sources, their synthesis, the changed cones, and the ECO on the released database to `build/eco/7_eco.gds` |
| `make eco-checks`, `eco-clock-report`, `eco-handoff` | the own checks, clock report and hand-off views of release 1.1 |
| `make signoff` | every stage from a clean build to GDS for both releases, then each release's whole sign-off (with the release bars under `SIGNOFF_FLAGS=--release`), the own checks and the hand-off views |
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
| `flow/` | floorplan, pin file, power grid, rules, scan, placement, clock tree, routing and final stages, and the stages of the functional ECO |
| `eco/` | the change of release 1.1 as a patch of the sources |
| `scripts/` | own checks: floorplan and scan targets, manufacturability, SLVT share, clocks, shift simulation, scan report, timing views |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools |
