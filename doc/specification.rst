Eyre-DDCE specification
=======================

Eyre-DDCE refines the per-tone channel estimates of four receive chains from the decisions of the SIG decoder. The block stores the two symbols of the current preamble field, rebuilds what the transmitter sent from the decoded bits, and folds the new observations into the stored estimate with a weight set by how many observations the tone already holds. It serves up to 320 MHz (16 subchannels of 20 MHz, 56 tones each, 896 tones) and runs in ASAP7 as one flat hard macro, ``eyre_ddce``, with twelve SRAM macros, in two speed grades with the core clock at 1.1 GHz or 1.25 GHz and the configuration clock at up to 550 MHz or 625 MHz, asynchronous to the core clock. Latencies are stated in core cycles, so they hold in either grade.

Ports, registers and the order of colliding requests are in the interface document (Eyre-DDCE interface). This document fixes the function, the number formats and the structure.

Tones and fields
----------------

Tone index ``t`` runs from 0 to 895. Subchannel ``sc = t / 56`` and position ``p = t mod 56``. Position ``p`` is subcarrier ``k = p - 28`` for ``p < 28`` and ``k = p - 27`` otherwise, so positions cover -28..-1 and +1..+28. The 80 MHz segment of a tone is ``sc / 4``.

The tones of a subchannel fall into two classes:

- inner tones, ``|k| <= 26`` (52 tones)
- edge tones, ``|k| = 27`` or ``28`` (4 tones)

Per packet the block sees three fields, each as two symbols:

========  ====================  ===========================================  ==============
field     symbols               reference                                    tones updated
========  ====================  ===========================================  ==============
LTF       L-LTF, L-LTF          L-LTF sequence, both symbols alike           52 (inner)
LSIG      L-SIG, RL-SIG         24 decoded bits, pilots, edge tones          56
SIG       first, second symbol  decoded bits per 80 MHz segment, pilots      56 or 52
========  ====================  ===========================================  ==============

LTF and LSIG are *summed fields*: both symbols carry the same reference. SIG is U-SIG or HE-SIG-A. Its two symbols carry different bits and may differ in modulation.

The FFT input tags each beat with ``fft_symbol``: 0 and 1 are the first and second L-LTF symbol, 2 is L-SIG, 3 is RL-SIG, 4 and 5 are the first and second SIG symbol. Codes 6 and 7 are ignored. Field kinds are coded LTF = 1, LSIG = 2, SIG = 3 wherever a field is named on a port or in a register, and 0 means none.

Reference rules
---------------

A reference is one of +1, -1, +j, -j or none. A tone with no reference in a field is not observed by that field.

L-LTF sequence
  For ``k`` = -26..-1: 1 1 -1 -1 1 1 -1 1 -1 1 1 1 1 1 1 -1 -1 1 1 -1 1 -1 1 1 1 1.
  For ``k`` = +1..+26: 1 -1 -1 1 1 -1 1 -1 1 -1 -1 -1 -1 -1 1 1 -1 -1 1 -1 1 -1 1 1 1 1.
  Edge tones have no reference in the LTF field.

Pilots
  Subcarriers -21, -7, +7, +21 carry 1, 1, 1, -1, times the pilot polarity ``p_n`` of the symbol (L-SIG ``p_0``, RL-SIG ``p_1``, first SIG symbol ``p_2``, second ``p_3``; all four are +1). Pilots are never rotated, also in a QBPSK symbol.

Edge tones of LSIG
  Subcarriers -28, -27, +27, +28 carry -1, -1, -1, +1 in L-SIG and RL-SIG.

Data tones
  The data subcarriers of a 48-tone symbol are ``k`` = -26..+26 without 0, +-7 and +-21. Those of a 52-tone symbol are ``k`` = -28..+28 without 0, +-7 and +-21. Data subcarrier ``i`` is the ``i``-th of these in increasing ``k``.

Encoder
  Rate 1/2, constraint length 7, generators 133 and 171 (octal), starting from the zero state at the first bit of each block. For input bit ``b_n`` the outputs are ``a_n = b_n ^ b_n-2 ^ b_n-3 ^ b_n-5 ^ b_n-6`` and ``c_n = b_n ^ b_n-1 ^ b_n-2 ^ b_n-3 ^ b_n-6``, sent as ``a_0 c_0 a_1 c_1 ...``. A block of ``N`` bits gives ``2N`` coded bits.

Interleaver
  BPSK with ``N_CBPS`` coded bits a symbol: coded bit ``m`` of the symbol goes to data subcarrier ``i = N_ROW * (m mod N_COL) + floor(m / N_COL)``. For 48 tones ``N_COL`` = 16 and ``N_ROW`` = 3, for 52 tones ``N_COL`` = 13 and ``N_ROW`` = 4. The second permutation is the identity for BPSK.

Mapping
  BPSK maps coded bit 0 to -1 and 1 to +1. QBPSK maps 0 to -j and 1 to +j.

LSIG field
  The 24 decoded bits form one block, whose 48 coded bits fill one 48-tone BPSK symbol. The same reference holds for L-SIG and RL-SIG and for every subchannel.

SIG field
  A block holds ``N`` bits, where ``N`` is the number of data tones (48 or 52). Its ``2N`` coded bits fill the first symbol (coded bits 0 to ``N``-1) and the second (``N`` to ``2N``-1). In the all-segments mode one block serves all four 80 MHz segments. In the per-segment mode block ``s`` serves segment ``s``, and a segment without a block has no reference. For 48-tone kinds the edge tones have no reference. Pilots follow the pilot rule in every segment that has a block.

Decoded-bit stream
------------------

Each field arrives as one header word, marked by ``dec_first``, and then its data words, the last marked by ``dec_last``. Bits are numbered from the first data word, LSB first: bit ``n`` is bit ``n mod 32`` of data word ``n / 32`` of its block.

Header word:

========  ============================================================
bits      meaning
========  ============================================================
1:0       field kind: 2 = LSIG, 3 = SIG
2         first symbol's modulation: 0 BPSK, 1 QBPSK
3         second symbol's modulation
4         data tones: 0 = 48, 1 = 52
5         segment mode: 0 = one block for all segments, 1 = one block per segment
31:6      zero
========  ============================================================

An LSIG header has bits 5:2 zero. Any other header is malformed.

Data words per field:

- LSIG: one word, bits 23:0 used.
- SIG, all segments: two words, bits 0..N-1 used.
- SIG, per segment: two words for each segment 0, 1, 2, 3 in order, one to four segments, so ``dec_last`` is on data word 2, 4, 6 or 8.

Bit 31 of the last data word carries the decoder's check verdict (L-SIG parity, U-SIG or HE-SIG-A CRC): 1 means that the field failed its check. The last word is always an LSIG word or the second word of a block, so no field format uses that bit for data. In the per-segment mode the one verdict covers every block sent, and the decoder sets it if any block failed. Other bits that the field format does not use are ignored, and every other bit keeps its meaning (bit 31 of the first word of a SIG block is a data bit). The decoded bits include the tail bits, and the block does not check them.

Parser rules, each with the error flag it sets (the ERROR register of the interface document):

- A word with ``dec_first`` is always taken as a header. A field still open at that point, or still being skipped up to its ``dec_last``, ends there with ``DEC_FRAMING``.
- After a core reset, words are discarded up to the first ``dec_first``. ``DEC_FRAMING`` is set only if a word was discarded.
- A malformed header, or a ``dec_last`` at a word count that the header does not allow, or more words than it allows, discards the field up to its ``dec_last`` (``DEC_FRAMING``).
- A header whose kind is not the kind of the field that capture is receiving or holding discards the field (``DEC_KIND``). A field that capture holds in a running pass does not count. The words of a discarded field are skipped up to its ``dec_last`` without a count or a verdict, so a field discarded for its kind sets ``DEC_KIND`` alone.
- A valid field replaces any stored bits of its kind. Its bits are complete at its ``dec_last``.
- A field whose last data word has the verdict bit set is discarded when that word is taken (``DEC_CHECK``). Its bits never become complete, so no pass starts for it, and the estimates, the published field, the noise sums and LATENCY stay as they were. The bits stored from its earlier words are discarded with it.
- Stored bits, complete or not, are discarded when a first symbol starts (a new field or packet).
- Capture keeps the symbols of a field whose bits were discarded, as it keeps any field without bits. They are released when the next first symbol starts a field, with the flags that the capture rules give for the state of the field at that moment, or by a core reset.
- A field that fails its check while its bits are stored counts as a pass of its kind started, for the packet rule of the Pass section only, for first beats that reach the port two or more cycles after the handshake of its verdict word (Structure, Events of one cycle).
- Blocks of the per-segment mode start at segment 0, so a packet in the upper segments alone is sent with blocks for the lower ones too, or in the all-segments mode.
- ``dec_ready`` is low while a pass runs, since the pass reads the reference table.

The checks of a header come in this order: a malformed header sets only ``DEC_FRAMING``; a well-formed one is then checked for kind against the field that capture has at that moment (receiving its first symbol, waiting for the second, receiving the second, or held). A header that passes both invalidates the stored bits of its kind at once. A header carrying ``dec_last`` itself has no data words, which is a count error. A data word with no field open is discarded with ``DEC_FRAMING`` at any time, and ``DEC_FRAMING`` is set at the first word beyond the allowed count. The verdict is read only from a ``dec_last`` word that ends an open field at an allowed count: a field discarded for framing sets ``DEC_FRAMING`` alone, and one discarded for its kind ``DEC_KIND`` alone, whatever its bit 31. A failed field that is parsed but not stored, because a first symbol started a field while it was open, still sets ``DEC_CHECK``. When a first symbol starts a field while a decoded field is open, the rest of that decoded field is still parsed and counted but not stored, and ``DEC_KIND`` is not set. A first symbol that is dropped during a pass discards nothing.

Capture
-------

A beat carries one tone of all four chains. Tones of a symbol arrive in increasing order with gaps allowed. ``fft_first`` marks the first beat of a symbol and ``fft_last`` its last (one beat may carry both). Symbols of one field follow each other, the first symbol (codes 0, 2, 4) and then the second (1, 3, 5).

Capture takes a symbol as follows:

- A ``fft_first`` beat of a first symbol starts the field, unless a pass is running. It discards whatever field was being received or held. A held field whose pass had not started is dropped (``HELD_DROPPED``). A field abandoned before its second symbol ended is dropped silently only if its first symbol was complete and no beat of the second had come (a legacy packet has no RL-SIG). Any other abandoned symbol sets ``SYMBOL_DROPPED``.
- A ``fft_first`` beat of a second symbol is taken only if the first symbol of the same field is complete and no pass is running. Otherwise the whole symbol is dropped (``SYMBOL_DROPPED``) and a field waiting for its second symbol is abandoned.
- While a pass runs, every new symbol is dropped (``SYMBOL_DROPPED``). The held buffer is never written during a pass.
- A beat without ``fft_first`` continues the open symbol. With no open symbol (after a core reset, or after a dropped symbol) it is discarded, ``SYMBOL_DROPPED`` is set once for that symbol, and a field that waits for its second symbol or is held stays.
- A beat whose tone is above 895, or not above the last tone taken in the symbol, is discarded (``SYMBOL_DROPPED``). The symbol goes on.
- At ``fft_last`` the symbol is complete. After the second symbol the field is complete and held for its pass.

Further details of these rules:

- A second symbol's ``fft_first`` is taken only while its field waits, that is, with the first symbol complete and no beat of the second yet, and only with the code of the first symbol plus one. Otherwise it is dropped, a field that is receiving or waiting is abandoned, and a held field stays held.
- The code of a continuation beat is not compared with the open symbol's code. Beats with codes 6 and 7 are ignored whole, ``fft_first`` and ``fft_last`` included.
- A beat whose tone is discarded still acts on its ``fft_first`` and ``fft_last``, and its tone does not become the last tone taken.
- For beats without an open symbol, ``SYMBOL_DROPPED`` is set at the first of them; later ones are discarded silently up to one that carries ``fft_last``, or up to the next ``fft_first``.
- A symbol that starts while a pass runs is dropped and changes nothing else.
- Whether a class had a reference comes from the reference table alone, not from which tones arrived. A per-segment SIG field with one block advances both class counts, while tones of segments without a block are copied.
- A tone that arrived in only one of the two symbols has the other sample zero, so its residual carries its signal power. The noise sums of a partly received field are larger for that reason.

The symbol buffer stores each symbol as it came, eight tones a word. Tone ``t`` of the first symbol is in word ``t / 8``, of the second symbol in word ``112 + t / 8``, at bits ``32 * (t mod 8)`` upwards: 16-bit I, then 16-bit Q, each the sign-extended 12-bit sample. A word is written once, when a beat of a later word arrives or at ``fft_last``. Tones of the word that did not arrive are written as zero. Capture keeps a present flag for each of the 224 words, cleared when the field starts, and the pass scheduler reads them. The pass reads a word whose flag is clear as zero, so tones of a symbol that never arrived are zero samples.

Capture never reads the buffer, so a beat costs at most one write, whatever the gaps. The sum and difference of a summed field are formed in the lanes (below).

Pass
----

A pass starts when capture holds a complete field, its bits are complete (LTF needs none), the core holds weights fetched since its reset, and the previous pass's noise stream has ended. A pass held back by the noise stream starts in the cycle after its last sum, and the core holds weights within 20 clk_cfg cycles of leaving a core reset. It issues 3,584 entries, ``LANES`` per cycle. Issue cycle ``k`` sends entry ``e = k * LANES + j`` to lane ``j``, for ``e < 3584``. Entry ``e`` is tone ``e / 4`` of chain ``(0, 2, 1, 3)[e mod 4]``. A pass takes ``ceil(3584 / LANES)`` issue cycles: 598, 512, 448, 399 and 359 for ``LANES`` = 6 to 10.

For each entry the lane forms two observation terms from the two stored samples ``y1`` and ``y2`` and the references ``r1``, ``r2`` of the two symbols (``r1 = r2`` for a summed field):

- summed field: ``S = (y1 + y2) * conj(r1)`` and ``D = (y1 - y2) * conj(r1)``
- SIG field: ``o1 = y1 * conj(r1)``, ``o2 = y2 * conj(r2)``, ``S = o1 + o2``, ``D = o1 - o2``

Multiplying by the conjugate of +-1 or +-j only swaps and negates, so ``S`` and ``D`` are exact values in units of the input LSB. They need 14 bits: a sample of -2048 times -1, summed twice, gives +4096.

Estimates are signed 16-bit I and Q with three fraction bits: the stored value ``E`` stands for ``E / 8`` input LSB. The class count ``n`` of a tone (0, 2 or 4) selects the weight ``w`` from the registers WEIGHT_0, WEIGHT_2 and WEIGHT_4. Weights are unsigned with 15 fraction bits, 0x8000 being 1.0. With ``H = 0`` if ``n = 0``, else the stored ``E``, each of I and Q is updated as::

    delta = 8 * S - 2 * H                            (18 bits, signed)
    E'    = sat16(H + ((w * delta + 2^15) >>> 16))  (>>> is an arithmetic shift)

A tone without a reference is written as ``H``: copied if its class count is nonzero, else zero. The defaults 0x8000, 0x4000 and 0x2AAB (2 / (n + 2)) give the running mean of all observations of the packet.

Class counts belong to the packet. A ``fft_first`` beat of an L-LTF symbol (code 0), taken or dropped, starts a new packet, and so does a ``fft_first`` beat of any first symbol whose code is not above the code of the field of the last pass started (an L-SIG after an LSIG or SIG pass, a SIG symbol after a SIG pass). A stored field that failed its check counts here as a pass of its kind started (Decoded-bit stream), so after a failed L-SIG the next L-SIG starts a new packet too. At a new packet both counts become zero, at once if no pass runs, otherwise at the end of the running pass in place of its increment. The LTF pass also sets both counts to zero before it runs. So a packet whose L-LTF was lost never weights its observations against the previous packet's estimate. Since every first symbol after a SIG pass starts a new packet, no pass starts above a count of 4: LTF runs at 0, LSIG at 2 (edge tones 0) and SIG at 4 (edge tones 2), or at 2 (edge tones 0) after a failed L-SIG of the same packet. The LTF pass's own zeroing of the counts therefore always finds them zero already. After each pass, a class that had a reference on any tone of the field gains 2, held at 4. So after LTF, LSIG and a 52-tone SIG field both counts are 4, and after a 48-tone SIG field the edge count stays 2.

The pass reads the published bank of each chain and writes the updated word to the shadow bank at the same address, for all 224 words. In the cycle that the last word is written, all four chains switch the published bank, and the field kind of the pass becomes the published field (``est_rsp_field``). A core reset publishes nothing (field 0).

Noise
-----

For a tone with a reference the residual is ``DI^2 + DQ^2``, which is ``|D|^2 / 2`` with one fraction bit. Residuals add up per chain and subchannel into 64 sums of 32 bits, saturating at 2^32 - 1 (one pass reaches at most 56 * 2^25, so saturation needs no legal input). From the cycle after the bank switch, the 64 sums stream out one a cycle, sum ``i`` with chain ``i / 16`` and subchannel ``i mod 16``, and are cleared. A core reset clears them and stops the stream.

Latency
-------

Field latency counts clock cycles from the later of the field's last symbol beat and the handshake of the ``dec_last`` word that completed its bits (the LTF field: its last beat) to the cycle of the bank switch. A failed field's ``dec_last`` is not such a word. The LATENCY register reports the value of the last pass and its issue cycles, counted by the hardware. The budget at ``LANES`` = 6, the slowest accepted value, is:

====================================  ==================================================
step                                  cycles
====================================  ==================================================
last event to pass start              4 after the last beat, 3 after the dec_last word
pass start to first issue             5
issue                                 598
window, lanes and shadow write        6
total                                 613
====================================  ==================================================

The limit is 800 (the guard interval of the next symbol). At ``LANES`` = 8 the issue is 448 cycles and the total 463.

Reads of the estimate take exactly 4 cycles outside a pass: request register, bank read, word select, response register. During a pass a request waits for a cycle in which the pass does not read the banks.

Resets
------

Each reset is asserted asynchronously at its port and released through a two-flop reset synchronizer: the logic leaves reset at the second rising edge of its clock that samples the port high. Each ready output falls in the cycle the reset arrives.

Core reset alone (``rst_core_n``):

- aborts a pass and the noise stream, clears the sums, publishes nothing (``est_rsp_field`` reads 0 and read data are zero)
- forgets the held field, the open symbol and the stored bits, then waits for ``fft_first`` and ``dec_first``
- sets both class counts to zero and drops error events not yet delivered to the ERROR register
- clears the field latency and issue cycles, so LATENCY reads 0 from the next crossing round until a pass ends
- marks the core's weights invalid, so the core fetches all weights before its first pass
- leaves the AXI registers as they are, ERROR included

Configuration reset alone (``rst_cfg_n``) restores the default weights, clears ERROR and the status copies, and ends any AXI transfer in flight, whose response is lost. A running pass keeps the weights it took at its start, and later passes take the defaults once fetched.

Structure
---------

``LANES`` is a parameter of the top, 6 by default and valid from 6 to 10.

==========================  ================================================================================
unit                        job
==========================  ================================================================================
``capture_unit``            symbol state, word assembly for the four chains, buffer writes, present flags
``reference_regenerator``   header parser, encoder and interleavers as wiring, reference table, reference lookup by bank word
``field_sequencer``         pass start, class counts, weights by class, published bank and field, latency
``pass_scheduler``          issue counter, fetch pacer shared by all chains, present flags, drain and end of pass
``chain_port`` (4)          buffer and bank reads, tone window, shadow word assembly and write, bank reads for the read port
``lane_crossbar``           entry to lane mapping both ways, fixed wiring when ``LANES`` is a multiple of 4
``update_lane`` (LANES)     strip, sum and difference, weight, update, residual, four stages
``residual_accumulators``   two running sums per chain, 64 stored sums, noise stream
``estimate_read_port``      request register, bank address, word select, response register
``axi_registers``           AXI4-Lite slave in clk_cfg, weights, error clear, status copy, response codes
``config_crossing``         four-phase handshake carrying weights and clears to the core and status back
==========================  ================================================================================

Wrappers keep cells out of the units: ``symbol_buffer_ram`` (fakeram7_256x256 and its clock gate), ``estimate_bank_ram`` (fakeram_256x128 and its clock gate), ``clock_gate`` (ICG with its test enable on ``scan_en``, held open while its domain is in reset where the wrapper's reset input is used), ``synchronizer`` (two flops) and ``reset_synchronizer``.

Pass schedule
  All four chain ports fetch the same words in the same cycles, so the cycles without a fetch are free in all banks at once. Per eight tones a chain fetches the two buffer words of its symbols and two bank words, two fetch cycles, so the pass uses the banks in at most ``LANES / 16`` of its cycles (five in eight at ``LANES`` = 10) and leaves the rest to the read port. The reference regenerator looks up the references of each fetched bank word in the same cycle and hands them on with the data.

Crossbar
  Lane ``j`` takes chain ``(0, 2, 1, 3)[(k * LANES + j) mod 4]``. For ``LANES`` = 6, 8 and 10 lanes with ``j mod 4`` in {0, 2} serve only chains 0 and 1, the others chains 2 and 3, so the lanes of each half of the die serve the buffers and banks of that half.

Weights and status crossing
  The core raises a request with its status and the error events seen since the last round copied into a holding register, and clears those events. The configuration side copies the weights into its own holding register and raises acknowledge at the same edge, and takes the status copy and the events, which it ORs into ERROR. The core takes the weights when it sees acknowledge, drops request, and waits for acknowledge to fall before the next round. Only request and acknowledge pass through synchronizers. Events already copied into the holding register when a core reset arrives can still be delivered; only events not yet copied are dropped. A configuration reset in the middle of a round can let that round be answered again after the guard, so the status and events of the last copy may reappear shortly after the reset cleared them. Neither holding register nor either synchronizer has a reset, so a holding register changes only through the handshake and stays still while the other side reads it. After a core reset the core waits 16 cycles, and after a configuration reset that side waits 4 of its cycles, before taking part again, so that a round cut by a reset cannot be mistaken for a new one while ``clk_cfg`` runs at half to a sixth of the ``clk_core`` rate (interface document, Ports). In normal running a round takes at most 12 clk_cfg cycles over that range, so the status copy and a weight write reach the other side within 24 clk_cfg cycles. Sticky error flags live in the configuration domain, so a write of 1 to ERROR clears at once and no clear crosses.

Response codes
  From release 1.6 an access whose address selects no register answers SLVERR (interface document, AXI4-Lite). Each channel registers whether its address is unmapped or unaligned at the address handshake, in a flop without reset, and drives SLVERR only while its valid is high. The configuration reset clears the valids, so the codes read 0 through and after it without a reset of their own. No address is taken while a response waits, so a code cannot change before its response is taken.

Pass timing
  A pass counts as running from the cycle in which its start condition is first met through the cycle of its bank switch. In those cycles a new symbol is dropped and ``dec_ready`` is low. A bank read in the cycle of the switch reads the old bank; the published bank and field change at the end of that cycle. A read request taken in or before the start cycle of a pass is answered in exactly 4 cycles.

Events of one cycle
  When a first symbol starts a field in the same cycle that a header is taken, the header counts as open before the start, so its field is parsed but not stored, and ``DEC_KIND`` is not set (``DEC_FRAMING`` still is for a malformed header or a count error). A first symbol in the start cycle of a pass already counts that pass as the last pass started. A failed stored field counts as the last pass started for a first symbol whose first beat reaches the port two or more cycles after the handshake of the verdict word. A first beat at the port one cycle after that handshake is still judged against the pass before it.

Port timing
  Both the FFT input and the decoded-word input pass through one port register before any rule acts, so the rules above act one cycle after the port cycle. At the ports a pass starting in cycle ``S`` and switching banks in cycle ``P`` drops new symbols whose beats arrive in cycles ``S - 1`` to ``P - 1``, and holds ``dec_ready`` low in cycles ``S`` to ``P``. A decoded word taken in cycle ``S - 1`` acts in cycle ``P + 1``, as one taken in cycle ``P`` would, and a core reset before then drops it.

Memories
--------

==========================  =================  =====  ==================================================
use                         macro              count  word
==========================  =================  =====  ==================================================
symbol buffer, one a chain  fakeram7_256x256   4      eight tones of one symbol, 224 words used
estimate bank, two a chain  fakeram_256x128    8      four tones, ``t / 4``, 16-bit I and Q, 224 words used
==========================  =================  =====  ==================================================

The macros are single-port without a write mask. Their read data are only valid in the cycle after a read, so the chain ports register what they keep.

Each macro is clocked through a ``clock_gate`` in its wrapper, enabled by the macro's own chip enable, so the macro sees a clock edge only at the end of a cycle in which it is read or written. A gated macro keeps its read data until its next enabled edge, where an ungated one changed them at every edge, and no logic reads them in any other cycle than the one after a read. The gate's test enable is ``scan_en``, so every macro is clocked in scan shift as before. The gate has no reset term, since the macro has no reset for it to reach, so during a core reset a macro is clocked only in the cycles that its enable still asks for. Nothing that a macro holds is used after a core reset: counts are zero, so the stored estimate is taken as zero, and the present flags are clear, so buffer words read as zero until written.

Sizes and margins
-----------------

The plan expected about 8,000 um2 of standard cells beside 22,408 um2 of macros (four of 33.25 by 84 um, eight of 16.72 by 84 um). Synthesis at ``LANES`` = 6 gave 9,009 um2, so the core that cells and macros fill to 52% is 60,382 um2, 310.6 by 194.4 um at 1.60:1. Scan, the clock tree and hold repair bring the cells to 11,268 um2 as routed (sign-off placement).

The requirements estimate about 50,000 cells as placed. No accepted lane count reaches it: at ``LANES`` = 6, the smallest, synthesis gives 55,769 cells and the routed block has 67,167, of which 15,610 are scan flops and 5,987 hold buffers (runs/002-lanes-choice.rst, runs/018-final-signoff.rst). A lane costs about 3,500 cells, within the plan's estimate, but the rest of the block takes about 35,000 after synthesis against the plan's 20,000. The planned size is therefore about 67,000 cells as placed, at six lanes. The floorplan, clocking and power plan are in the implementation document (Eyre-DDCE implementation).
