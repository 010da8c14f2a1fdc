Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. Later findings, from writing the specification and from a second reading of the plan, are added below in the same form. Each row names the bench run (``+test=NAME``) or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An 80 MHz packet on tones 448..671 ends its second L-LTF symbol with no sign of the end; the symbol only looks complete when L-SIG starts 4 us later, and its writes then corrupt the LTF pass.
     - serious
     - ``fft_last`` ends a symbol; tones that did not arrive read as zero.
     - ``narrow``, ``sparse``
   * - R2
     - Summed fields keep only the sum of the two symbols, so the noise output carries signal power (about 1,000 times the noise after LTF at 30 dB SNR).
     - serious
     - Both symbols are stored; the pass forms sum and difference, and the residual is taken from the difference for every field.
     - ``noise``, ``vectors``
   * - R3
     - The decoded stream has no framing: after a core reset in mid-field a data word is parsed as a header, and every later field is misread.
     - serious
     - ``dec_first`` marks headers and ``dec_last`` ends fields; the parser resynchronizes at the next header and flags DEC_FRAMING.
     - ``framing``
   * - R4
     - Clock gates close before the synchronous reset reaches the registers behind them, which keep power-up values.
     - serious
     - The clock gate wrapper holds the gate open while its domain is in reset.
     - ``reset_core`` fails with the gate's reset term removed (sign-off fault ``r4_gate_reset``): after a core reset during the LTF pass, accumulator inputs without a reset keep a residual of the cut pass, and the first noise sum of the next pass is too large. The four-state reset simulation passes with that fault, because the gate enables are unknown at power-up.
   * - R5
     - A ready output stays high in the cycle a reset arrives, so a word is taken outside and lost inside.
     - serious
     - Every ready is gated by the synchronized reset, which asserts asynchronously.
     - ``reset_core``, ``reset_cfg``
   * - R6
     - The sizing rule picks 6 lanes while the floorplan assumed 8, and at 6 or 10 a lane served chains in opposite buffer columns.
     - serious
     - Chains issue in the order 0, 2, 1, 3, so at 6, 8 and 10 lanes each lane stays in one half; LANES is set from the placed cell count.
     - trial synthesis and placement record in runs/
   * - R7
     - The LEF gives the M7 pitch without offset, so obstructions land a quarter pitch off and a check on the same wrong grid reads zero.
     - serious
     - Pitch and offset come from the database's track grid, for the obstructions and the check alike.
     - manufacturability check, and its run on a layout with a planted wire
   * - R8
     - Bank-pair channels of 10 um leave rows too short for taps, and placement pulls registers into them.
     - serious
     - Hard placement blockage over each pair channel; buffer columns stand on the south edge.
     - ``signoff --early`` tap rule, floorplan check in CI
   * - R9
     - With a count of zero the lane still used the stored estimate, so unknown or old bank contents leak into a new packet.
     - minor
     - H is taken as zero at count zero.
     - ``weights`` (WEIGHT_0 below 1.0), four-state reset simulation
   * - R10
     - At 6 lanes one cycle gives chain 2 the tones 55 and 56, which belong to two subchannels.
     - minor
     - Two running sums per chain.
     - ``noise``; ``make bench-lanes`` runs the whole bench at LANES 7 to 10 outside CI (all pass)
   * - R11
     - L-SIG bits that come 4.5 us late are applied to U-SIG data in the buffer.
     - minor
     - A captured field is held until its pass has read it; a new symbol drops a held field or is itself dropped during a pass, with a sticky flag.
     - ``drops``
   * - R12
     - The noise output had no stated scaling and could overflow.
     - minor
     - The sum of ``DI^2 + DQ^2`` saturates at 2^32 - 1; one pass reaches at most 44% of that.
     - ``noise`` at full scale
   * - R13
     - After a core reset alone the core's copy of the weights returned to defaults while the registers kept programmed values.
     - minor
     - The core fetches all weights after its reset before its first pass.
     - ``reset_core``
   * - R14
     - One global skew target does not hold the port registers within sign-off's window.
     - minor
     - Balanced branches for each interface's port registers, measured at every corner.
     - clock tree stage and sign-off clocks check (not yet run)
   * - R15
     - The hold buffers that the SRAM inputs need were left out of the size count.
     - minor
     - LANES is chosen on the placed count.
     - runs/ record of the trial placement
   * - R16
     - Requests above tone 895 returned never-written words with a valid field code.
     - minor
     - Such requests return zero data.
     - ``read``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - Capture of a second symbol was a read-modify-write of a word holding both symbols. With tones at a stride of four, one beat a cycle, every beat needs a read of the new word and a write of the old one in the same cycle of a single-port macro, and the stream has no back-pressure.
     - serious
     - The buffer is symbol-major: eight tones of one symbol a word, the second symbol in the upper half. Capture only writes, at most once a beat, and the pass forms sum and difference when it reads.
     - ``sparse``

The buffer change moves the sum of L-SIG and RL-SIG, which the requirements give to the capture unit, into the lanes. What is seen at the ports is the same, and the departure is deliberate.

Review of the specification's changes
-------------------------------------

The start markers, the symbol-major buffer and the single crossing handshake changed the plan, so they were reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - A reset of either domain in the middle of a crossing round changes a holding register under the other side's capture edge, or leaves a stale acknowledge that starts a round too early.
     - serious
     - Holding registers and synchronizers have no reset, so a holding register changes only through the handshake; each side waits a guard time after its reset (16 core cycles, 4 register cycles) before it takes part again.
     - ``reset_core``, ``reset_cfg`` (resets at each phase of a round)
   * - R19
     - Packet B loses its first L-LTF end marker, its LTF field is abandoned, and its LSIG pass weights B's observations against packet A's estimate at count 6.
     - serious
     - An L-LTF first symbol, taken or dropped, or a first symbol whose code is not above the last pass's field starts a new packet and zeroes both counts.
     - ``drops``
   * - R20
     - With tones at a stride of eight, the beat of a new word that also carries ``fft_last`` makes two words due at once.
     - serious
     - Already handled: the last word of a symbol is written one cycle after the word change, so a beat never needs two writes in one cycle.
     - ``sparse``
   * - R21
     - A request taken just before a pass starts could lose its bank read to the pass's first fetch and answer in 6 cycles.
     - minor
     - Already handled: the first fetch comes two cycles after the start, so a request taken in or before the start cycle is answered in 4.
     - ``read``
   * - R22
     - A write-1-to-clear of ERROR crossed to the core after a newer event of the same kind, which it then cleared unseen.
     - minor
     - Sticky flags live in the register clock domain; the core sends its events with each status copy and clears only those it sent.
     - ``axi``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A legacy packet delivers L-SIG bits but has no RL-SIG; in the next packet RL-SIG completes before that packet's own bits, and the pass strips with the old bits.
     - serious
     - Stored bits are discarded when a first symbol starts, and a decoded field whose kind matches no captured or held field is discarded (DEC_KIND).
     - ``drops``
   * - S2
     - After a dropped first symbol, the second symbol is combined with an older first symbol still in the buffer.
     - serious
     - A second symbol is taken only after a complete first symbol of the same field; otherwise it is dropped and the field abandoned. A core reset forgets the first symbol.
     - ``drops``, ``reset_core``
   * - S3
     - After a core reset the rest of a truncated symbol was taken as a whole symbol with missing tones, and a header that came first after the reset was thrown away with a false error.
     - serious
     - ``fft_first`` and ``dec_first`` mark starts; after a reset only beats or words before the first marker are discarded, with a flag only if something was discarded.
     - ``reset_core``, ``framing``
   * - S4
     - The reservation obstructions on M7 would reach the hand-off LEF as blockages on exactly the tracks the SoC needs.
     - serious
     - The abstract is written with the reservation obstructions removed and its M7 shapes kept shape by shape; a check proves every reserved track routable in the delivered LEF.
     - ``make handoff`` (track check on the delivered abstract: 1,214 reserved tracks, none blocked) and ``make abstract-tracks-fault`` (the same check refuses an abstract with the obstructions left in)
   * - S5
     - At a new packet the LTF pass copied the previous packet's edge-tone estimates, which have no reference in that field, and published them as new.
     - serious
     - A tone without a reference is copied only if its class count is nonzero, else written as zero.
     - ``weights``

After the RTL freeze
--------------------

These findings came after the RTL was frozen, and each is the reason for the RTL change in its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Under the new-packet rule (R19) every first symbol after a SIG pass starts a packet, so a pass starts only at class count 0, 2 or 4. WEIGHT_6 (0x00C) could be written and read back, yet no sequence of fields ever used it.
     - minor
     - WEIGHT_6 is removed from the registers, the crossing and the sequencer. The counts hold at 4, and 0x00C reads 0 and ignores writes like every unmapped address. A count of 3, which never occurs, reads WEIGHT_4, so the weight read never leaves the table.
     - ``axi`` (write and read of 0x00C), ``weights``, ``reset_cfg`` (a WEIGHT_2 write in the first cycle after the reset, used by the next pass), model tests of the counts, ``make equivalence`` (runs/017)

Reading of the routed design as a hand-off
------------------------------------------

The routed design that first passed sign-off was read again as the SoC team would receive it. These
findings changed the flow and its checks, not the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The clock trunk carries the double-spacing rule, but no check measured the spacing on the routed wires, so a trunk wire one track from a signal or beside a reserved-track obstruction would have passed.
     - serious
     - The manufacturability check measures the trunk wire on M6 and M7 that lies nearer than twice the minimum spacing to any other shape, and the worst spacing. It read 0 um and 0.073 um on the routed design with no change to the flow.
     - ``make check-rules-final``, ``make trunk-spacing-fault`` (runs/013)
   * - H2
     - The chains are stitched by location before the tree, so neighbours on a chain often hang on different clock leaves, and hold repair put 8,535 buffers on scan-in paths (73,240 cells as placed).
     - minor
     - The chains are stitched again after the tree, leaf by leaf in order of falling arrival, with the same ports, domains and lengths.
     - ``make shift-sim-final``, ``make check-floorplan-cts``, ``make scan-report`` (runs/015)

Failed SIG check (release 1.1)
------------------------------

The change after release 1.0, in which bit 31 of a field's last data word carries the decoder's check verdict and a failed field is discarded with DEC_CHECK, was reviewed in the same way. The reviewer saw only the change and the specification and interface with the change written in. A first RTL draft was written while the review ran, and the RTL patch was completed after the fixes below were in the documents. E8 was found while the model's generator was run against the released cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A well-formed LSIG header is discarded for its kind, and its one data word carries ``dec_last`` and bit 31. The verdict rule read it as a field without a framing error (ERROR 0x18), the flag table as no failed field (0x08).
     - serious
     - The words of a field discarded for kind are skipped to its ``dec_last`` without a count or a verdict, so it sets DEC_KIND alone. The interface no longer claims a verdict for symbols not yet seen.
     - ``framing``, model test of the kind discard
   * - E2
     - A per-segment SIG field with four blocks whose segment 1 fails its CRC. A decoder marking the last word of that block is ignored, and subchannels 4 to 7 update from wrong bits.
     - serious
     - In the per-segment mode the one verdict on the last word covers every block sent, and the decoder sets it if any block failed.
     - ``framing`` (bit 31 on words 0 to 2 of a per-segment field is not read), model tests of the SIG fields
   * - E3
     - Bit 31 of the first word of a SIG block is a data bit, but the changed text said that bit 31 of every other word is ignored, which flips the reference on ten tones of the second symbol.
     - serious
     - Only bits that the field format does not use are ignored, and every other bit keeps its meaning.
     - ``framing``, ``vectors`` (case verdict, step 4), model test of the other words
   * - E4
     - LTF pass, failed L-SIG, then the next packet loses its L-LTF. Its L-SIG (code 2, above LTF) starts no new packet and is averaged with the previous packet's LTF estimate.
     - serious
     - A stored field that fails its check counts as a pass of its kind for the packet rule only, for first beats two or more cycles after its verdict word.
     - ``drops`` (L-SIG one and two cycles after the verdict), ``vectors`` (case verdict, steps 7 to 10), model tests of the packet rule
   * - E5
     - A verdict word offered in the cycle of a core reset is offered again after it and discarded with DEC_FRAMING, which the interface did not say, and an event taken up to a crossing round before the reset can be lost, not only one taken in the cycle before.
     - minor
     - The interface gives the DEC_FRAMING and a window of 24 clk_cfg cycles in which DEC_CHECK may or may not be set.
     - ``reset_core``
   * - E6
     - A failed SIG field and then a good one for the same symbols give two ``dec_last`` handshakes, and LATENCY could count from either.
     - minor
     - Latency counts from the ``dec_last`` that completed the bits, and LATENCY reports the last pass.
     - ``framing``
   * - E7
     - A failed L-SIG field whose RL-SIG is still arriving when a new L-LTF starts sets SYMBOL_DROPPED, which the interface left out.
     - minor
     - The interface gives the flag for each state of the failed field when a new first symbol starts.
     - ``drops``
   * - E8
     - The released case framing sets bits 31:24 of an LSIG's last word as unused bits (0xA5). Under the change that word fails its check, so the case's expected passes no longer hold for the changed design.
     - minor
     - The changed bench replays the case verdict in place of framing: the same sequence with bit 31 clear in that word, and failed fields between real passes. The case framing left the tree once the change was folded into the source.
     - ``vectors`` (case verdict)

Gated macro clocks (release 1.2)
--------------------------------

The change that gates each SRAM's clock on its own enable was reviewed before its RTL, in the same way. The reviewer saw only the specification, the interface and the change, and worked through it an access in the cycle a gate opens, back-to-back reads and writes of one macro, estimate reads during a pass and at the bank switch, scan shift and the first capture after it, each reset alone in mid-traffic and the first access after it, and the enable's timing at the gate against the ICG's and the macros' Liberty views. All functional cases passed, since the gate's enable is the macro's own chip enable and takes effect in the same cycle. The fixes below were settled before the RTL and the flow were written, and the documents carry them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The ICGx1 of the ``clock_gate`` wrapper drives the 25 fF macro clock pin with 154 ps of delay and a 314 ps slew at SS, beyond the macro's 227 ps limit. Fed from the buffer's old branch, the macro is clocked about 120 ps late, and its read paths and input hold lose as much.
     - serious
     - The clock stage gives each macro gate the x4 size (61 ps and 84 ps at SS) and counts the gate's delay in the macro's lead. It times each macro once connected and moves a gate whose lead is off by more than 10 ps. The clock report lists each macro's arrival, lead and slew.
     - ``make clock-report`` (macro table), sign-off slack and electrical
   * - G2
     - The change said the enable keeps its budget. At the gate it sets up against a clock earlier by the lead and the gate's delay, 687 ps with the x4 gate against 759 ps at the macro's pin, and the hold figure given was an SS one.
     - minor
     - The implementation notes give the enable's budget at the gate with the x4 gate, and its hold at FF.
     - sign-off slack (setup at SS, hold at FF, the gates' enable pins among the endpoints)
   * - G3
     - Held open in reset, the gate takes the synchronized reset into the enable that its latch samples. Its release reaches twelve gates against an early clock, a path that no budget named, and its assertion can land in the latch's window and send a runt edge to the macro. Nothing is gained, since the macros have no reset.
     - minor
     - The macro gates have no reset term. During a core reset a macro is clocked only where its enable still asks, and nothing a macro holds is used after the reset.
     - ``reset_core``, four-state reset simulation, sign-off gatesim
   * - G4
     - The added text repeated two sentences of the Memories section, and the wrapper sentence lost the macro names.
     - minor
     - Only the new sentences are added, and the macro names stay.
     - Eyre-DDCE specification, Memories and Structure

Response codes (release 1.6)
----------------------------

The metal-only change that answers SLVERR to an access whose address selects no register was reviewed in the same way. The review read the RTL and bench patch, the interface and the specification with the change written in, and the ECO plan in the implementation notes, and read the plan's claims against the routed netlists of release 1.5 and the trial ECO databases of both grades. It worked by reading and arithmetic every address class (0x00C, 0x020 to 0xFFC, each byte offset of each mapped word, writes to STATUS, LATENCY and CONFIG), back-to-back accesses with ``axi_bready`` and ``axi_rready`` held low while the next access waits, a configuration reset while both responses wait with SLVERR and the first access after it, a core reset alone, and scan shift. All of them answer as the interface states. Besides reading, the review ran:

- a script that evaluates the tapped terms and the eleven spare cells of each side in both trial netlists for all 4,096 addresses and every value of the valid inputs, the pending flop, the synchronized reset and the error flop (65,536 cases for reads, 131,072 for writes). Next state, response bit and valid equal the RTL's in every case, in cycles with and without a handshake and in reset. Against release 1.5 the netlists differ only in the 22 spare cells, the inputs of the two response buffers and the scan inputs of the two flops behind the new ones.
- a comparison of the routed wiring with release 1.5's. 51 nets differ at 1,100 MHz and 54 at 1,250 MHz, exactly the nets whose pins changed, and none of them changes an M6 or M7 shape or a V5 or V6 via.
- the scan shift simulation script on both trial netlists with their chain lists (54 chains, chain 0 now 178 flops, both pass). Each new flop sits between the flops named in the chain list, takes its SE from the ``scan_en`` buffer tree and inverts like every other flop of the chain.
- a timing session on each trial database with the project's constraints and the layout tool's extraction, not sign-off's parasitics. The new functional paths hold by at least 12.1 ps at FF (the write flop's D from ``axi_awaddr[4]`` at 1,100 MHz, where the release's worst is +10.3 ps), the scan paths into and out of the new flops by at least 12.7 ps, and setup slack on the new paths is over 500 ps.
- the patched bench at the 1,100 MHz period (all twelve runs pass), the same bench on two mutants of the patch (A1), and the four-state reset simulation of the patched RTL (pass).

The four-state reset simulation drives no AXI traffic, so both error flops stay unknown for the whole run. It shows that ``axi_bresp`` and ``axi_rresp`` stay 0 with those flops unknown while the valids are low, which is why the flops need no reset, and the kit's AOI21 model gives 0 with B high in the same way. It cannot show a loaded code, a response that waits at a reset, or the netlist, which the bench and the gate equations above cover. The review did not run the ECO's sign-off, DRC, LVS or antenna checks.

No serious fault was found. The minor ones:

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The bench sets address bits 6, 7, 9 and 10 only together with other high bits (0x7FC, 0x7FD, 0x7FF and 0xFFC). A patched RTL whose two unmapped decodes ignore bit 6 answers OKAY at 0x040 and passes all twelve bench runs, while the same mutant on bit 5 fails ``axi`` at 0x020. At the time of the review the sign-off fault ``slverr_decode`` had no build line.
     - minor
     - Made in the bench patch: the address sweep reads and writes one word for each of bits 5 to 11 (0x020, 0x040, 0x080, 0x100, 0x200, 0x400, 0x800), and the bit 6 mutant then fails ``axi``. The sign-off fault ``slverr_decode`` plants a read decode that ignores the alignment, which fails ``axi`` too.
     - ``axi`` of the patched bench, sign-off ``faults`` and ``mutants``
   * - A2
     - The ECO sign-off configurations disagree with the plan. ``[frozen]`` names only M8, M9 and V8, so a route that moved the kept M6 or M7 wire of a tapped net (a scan enable branch, and at 1,250 MHz the other scan enable net and the misalignment term) would pass. ``except`` names ``spare_XX_sdfh_0`` and ``spare_YY_sdfh_0``, which match no cell, so ``frozen`` fails on its listed item and on the two new ``clk_cfg`` sinks. ``nets_rerouted`` allows 60 against the derived 54, so six more rerouted nets would pass.
     - minor
     - Made in both configurations: the layers M6, M7, M8, M9, V5, V6, V7 and V8, the exception for ``spare_58_sdfh_0`` and ``spare_59_sdfh_0``, and ``nets_rerouted`` at most 54. The implementation notes now give the 1,250 MHz count, 54, which is the bound itself.
     - sign-off ``frozen`` and goals at each grade
   * - A3
     - The interface has the response codes read 0 from the cycle a configuration reset arrives, but ``make reset-assertion`` times ``rst_cfg_n`` only to the ready and valid outputs, and sign-off's timer stops at the synchronizer's set pins, so nothing times the path through the new response gate. On the trial databases with the reset constraints, ``axi_bresp[1]`` falls at 522.0 ps of 1,088 ps (1,100 MHz) and 365.6 ps of 957 ps (1,250 MHz), 28.9 and 33.0 ps after ``axi_bvalid``, so it holds today.
     - minor
     - Made in the check: with ``RESET_ASSERTION_RESPONSES=1``, which the ECO's own checks set, ``axi_bresp[1]`` and ``axi_rresp[1]`` join the ``rst_cfg_n`` outputs. Bit 0 is tied and has no path. From release 1.7, where the source drives both bits, the check always includes them.
     - ``make reset-assertion`` on the ECO database of each grade
   * - A4
     - The interface gave the cycle of the first AXI access after a configuration reset twice, and its response table listed ERROR among the registers that are written, although a write clears the bits written as 1.
     - minor
     - Made in the interface: the paragraph on the first access keeps only its code and refers to Configuration reset for the cycle, and ERROR has its own row.
     - ``reset_cfg``, ``axi``

Compact floorplan (release 1.8)
-------------------------------

The floorplan plan of the compact derivative (implementation notes, Compact derivative) was reviewed for the commonest failures of a smaller outline: congestion where the buses converge, macro pin access, the reserved M7 tracks over a shorter width, the trunk's spacing, hold on the FFT inputs and IR drop over a smaller grid. The review read the plan, the grades' floorplan, pin, grid, rule and stage scripts, the kit's LEFs and track grids, and the routed 1,100 MHz grade of release 1.7, and worked the cases by arithmetic and by scripts of its own on those files. It ran the spare site script on a floor of the compact outline and simulated the pin script's spreading of the east pins. It ran no layout stage, routing or sign-off. The first placement and route of the compact outline ran while the review was under way, on the pin script that the review then read.

The review recomputed and found right the outline (668 by 0.432 um and 84 by 2.16 um, 52,359 um2, 59.9% at the floorplan), the macro places, the rows (about 24,545 um2) and their density, the east pin count against the free M6 tracks, the ``clk_core`` pin's clearance, the nets across the narrower pair gaps, the spare lattice (60 modules) and the FFT registers' clock spread.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - ``clk_cfg`` and ``rst_cfg_n`` are the last two pins of the upper east group. Both fall on the top M6 strap pair (178.569 to 179.241 um), and stepping them off the straps puts them on adjacent M6 tracks at 179.344 and 179.408 um, 0.032 um apart. The ``clk_cfg`` port net carries the trunk's double-spacing rule (0.064 um on M6), which was harmless on the grades' M4 pins.
     - serious
     - Made in the pin script: a clock pin keeps a free track on each side, and a pin that no track on the edge can take stops the floorplan. ``clk_cfg`` lands at 179.344 um and ``rst_cfg_n`` at 179.472 um.
     - the manufacturability check's trunk spacing figure, and sign-off ``routing``, on the compact derivative's routed database
   * - B2
     - The pin script kept a pin's centre 0.064 um from a strap's edge, but M6's spacing beside a wire wider than 0.033 um is 0.072 um, so a 0.032 um pin needs 0.088 um. A simulation of the spreading puts 12 of the 294 east pins 0.055 to 0.071 um from a strap (a pin at 28.112 um against a strap edge at 28.041 um), and the pins are fixed.
     - serious
     - Made in the pin script: 0.088 um from the strap's edge to the pin's centre.
     - sign-off ``routing`` and ``drc`` on the compact derivative
   * - B3
     - The plan's pair and channel figures ignored the 0.432 um snap of each bank: pairs come out 43.504 um wide and 0.992 um apart, and the east channel 22.16 um with 17.84 um of rows.
     - minor
     - Made in the plan.
     - ``make check-floorplan`` on the compact derivative
   * - B4
     - The plan counted 1,127 reserved M7 tracks. The die has 4,509 M7 tracks, and tracks 0 to 4,508 in steps of 4 make 1,128.
     - minor
     - Made in the plan.
     - ``make handoff`` (the reserved tracks in the abstract) on the compact derivative
   * - B5
     - The plan's IR baseline of 0.5 to 0.56% was out of date: releases 1.5 and 1.6 read 0.72%, which scales to about 0.83% over the smaller area, and the worst point is a row end fed from one side, which the compact outline recreates at the east channel's west end.
     - minor
     - Made in the plan, which now counts on the row end feeds of release 1.7.
     - sign-off ``ir`` on the compact derivative
   * - B6
     - The plan put the east port logic in the east channel and the worst congestion at the channels' north ends. In the grade only the lower east pins' logic sits in the east channel, the AXI4-Lite registers and crossings sit at the north-east with their nets climbing over the east buffer on M7, and the worst global-route edge (92%) is where chain 0's bank read data crosses pair 0's west bank on M6 to the read select in the west channel.
     - minor
     - Made in the plan.
     - the congestion report of the compact derivative's global route
