Eyre-DDCE interface
===================

This document gives what is seen at the ports and registers of ``eyre_ddce``, enough to build a testbench from. Number formats and the update rule are in the specification (Eyre-DDCE specification). Every port is synchronous to the clock named in its row, and sampled or driven at its rising edge.

Ports
-----

================================  ======  ======  =========  ==================================================================
port                              dir     width   clock      meaning
================================  ======  ======  =========  ==================================================================
``clk_core``                      in      1                  core clock, 909 ps or 800 ps by speed grade
``clk_cfg``                       in      1                  register clock, 1,818 ps or 1,600 ps by speed grade, never slower than six clk_core periods, asynchronous to ``clk_core``
``rst_core_n``                    in      1                  core reset, active low, asynchronous assertion
``rst_cfg_n``                     in      1                  register reset, active low, asynchronous assertion
``fft_valid``                     in      1       clk_core   beat present
``fft_first``                     in      1       clk_core   first beat of a symbol
``fft_last``                      in      1       clk_core   last beat of a symbol
``fft_symbol``                    in      3       clk_core   preamble symbol code (specification, Tones and fields)
``fft_tone``                      in      10      clk_core   tone index, 0 to 895
``fft_data``                      in      96      clk_core   chain ``c`` I at ``[24c+11:24c]``, Q at ``[24c+23:24c+12]``, two's complement
``est_req_valid``                 in      1       clk_core   estimate request
``est_req_tone``                  in      10      clk_core   requested tone
``est_req_ready``                 out     1       clk_core   request taken when valid and ready are high
``est_rsp_valid``                 out     1       clk_core   response present, one cycle per request
``est_rsp_field``                 out     2       clk_core   published field: 0 none, 1 LTF, 2 LSIG, 3 SIG
``est_rsp_data``                  out     128     clk_core   chain ``c`` I at ``[32c+15:32c]``, Q at ``[32c+31:32c+16]``
``dec_valid``                     in      1       clk_core   decoded word present
``dec_first``                     in      1       clk_core   header word of a field
``dec_last``                      in      1       clk_core   last word of a field
``dec_data``                      in      32      clk_core   header or data word
``dec_ready``                     out     1       clk_core   word taken when valid and ready are high
``noise_valid``                   out     1       clk_core   noise sum present (no back-pressure)
``noise_chain``                   out     2       clk_core   chain of the sum
``noise_subchannel``              out     4       clk_core   20 MHz subchannel of the sum
``noise_power``                   out     32      clk_core   residual sum, unsigned
``axi_awvalid``, ``axi_awready``  in/out  1       clk_cfg    write address handshake
``axi_awaddr``                    in      12      clk_cfg    byte address
``axi_wvalid``, ``axi_wready``    in/out  1       clk_cfg    write data handshake
``axi_wdata``                     in      32      clk_cfg    write data
``axi_wstrb``                     in      4       clk_cfg    byte enables
``axi_bvalid``, ``axi_bready``    out/in  1       clk_cfg    write response handshake
``axi_bresp``                     out     2       clk_cfg    write response, OKAY (0) or SLVERR (2), 0 while ``axi_bvalid`` is low
``axi_arvalid``, ``axi_arready``  in/out  1       clk_cfg    read address handshake
``axi_araddr``                    in      12      clk_cfg    byte address
``axi_rvalid``, ``axi_rready``    out/in  1       clk_cfg    read data handshake
``axi_rdata``                     out     32      clk_cfg    read data
``axi_rresp``                     out     2       clk_cfg    read response, OKAY (0) or SLVERR (2), 0 while ``axi_rvalid`` is low
``scan_en``                       in      1                  scan shift enable, 0 in functional mode
``scan_in``                       in      N                  scan chain inputs
``scan_out``                      out     N                  scan chain outputs, 0 before stitching
================================  ======  ======  =========  ==================================================================

``fft_data`` and ``est_rsp_data`` are in the receive datapath's order: chain 0 to 3, I before Q, LSB first. ``N`` is the ``SCAN_CHAINS`` parameter of the top, set from the flop count at the first synthesis.

Protocols
---------

FFT input
  One beat a cycle at most, no back-pressure. Beats with ``fft_symbol`` 6 or 7 are ignored. Beats and decoded words pass a port register first, so the rules act one cycle after the port cycle (specification, Structure, Port timing). The capture rules of the specification decide which beats are taken. During a core reset beats are dropped.

Decoded bits
  Valid and ready handshake. ``dec_valid`` and the word must stay until taken. The framing rules are in the specification (Decoded-bit stream).

Estimate read
  Valid and ready handshake on the request, one response per request in request order. Outside a pass ``est_rsp_valid`` rises exactly 4 cycles after the request's handshake cycle, and a new request can be taken every cycle. A request taken in or before the first cycle of a pass counts as outside it. During a pass a request is taken into the request register, which reads the banks in the first cycle in which the pass does not fetch; ``est_req_ready`` is high in a cycle in which the register is empty or is being read. The response follows 3 cycles after that read. A request for a tone above 895 returns zero data with the published field, and a request while the published field is 0 returns zero data. While ``est_rsp_valid`` is low, ``est_rsp_field`` and ``est_rsp_data`` read 0, and so does ``noise_power`` while ``noise_valid`` is low.

Noise
  After each pass, 64 consecutive cycles with ``noise_valid`` high, sums in order chain 0 subchannel 0 to 15, then chain 1, 2 and 3.

AXI4-Lite
  One write and one read in flight. ``axi_awready`` and ``axi_wready`` rise together in the cycle that both ``axi_awvalid`` and ``axi_wvalid`` are high and no write response is waiting. ``axi_arready`` is high while no read data is waiting. Read data and the write response are registered, one cycle after their handshake.

  Each access is answered by its address alone, whatever its data and ``axi_wstrb``. Only the seven addresses of the register table select a register. Word 3 (0x00C), every word from 0x020 to 0xFFC and every address whose bits 1:0 are not zero answer SLVERR, and such a read returns 0 and such a write changes nothing:

  ======================================  ======  ==============================
  access                                  code    effect
  ======================================  ======  ==============================
  read of a register                      OKAY    its value
  write of WEIGHT_0, WEIGHT_2, WEIGHT_4   OKAY    written
  write of ERROR                          OKAY    bits written as 1 are cleared
  write of STATUS, LATENCY, CONFIG        OKAY    ignored
  read of any other address               SLVERR  returns 0
  write of any other address              SLVERR  ignored
  ======================================  ======  ==============================

  ``axi_bresp`` and ``axi_rresp`` read 0 while their valid is low, and hold with it until it is taken. SLVERR is given from release 1.6. Release 1.5 and earlier answer OKAY to every access, with the same read data and write effects.

Registers
---------

=======  ============  ======  =========  ========================================================================
address  name          access  reset      fields
=======  ============  ======  =========  ========================================================================
0x000    WEIGHT_0      RW      0x8000     [15:0] weight at class count 0, unsigned, 15 fraction bits
0x004    WEIGHT_2      RW      0x4000     [15:0] weight at class count 2
0x008    WEIGHT_4      RW      0x2AAB     [15:0] weight at class count 4
0x010    STATUS        RO      0          [1:0] published field, [2] pass running, [3] core holds weights
0x014    ERROR         RW1C    0          [0] HELD_DROPPED, [1] SYMBOL_DROPPED, [2] DEC_FRAMING, [3] DEC_KIND, [4] DEC_CHECK
0x018    LATENCY       RO      0          [15:0] field latency of the last pass, [31:16] its issue cycles, in clk_core cycles, each saturating at 0xFFFF
0x01C    CONFIG        RO      LANES      [3:0] LANES, the number of update lanes
=======  ============  ======  =========  ========================================================================

Bits not listed read 0. ``axi_wstrb`` selects the bytes written, and since every writable field lies in bits 15:0, ``axi_wdata[31:16]`` and ``axi_wstrb[3:2]`` are ignored. STATUS and LATENCY are copies of core state taken by the crossing, and an error event reaches ERROR the same way: each shows core state at most 24 clk_cfg cycles old. ERROR bits are sticky in the register clock domain, and a write of 1 clears a bit at once. An event that arrives in the same cycle as the clear leaves the bit set.

Error flags:

==================  =========================================================================
flag                set when
==================  =========================================================================
HELD_DROPPED        a first symbol dropped a complete field whose pass had not started
SYMBOL_DROPPED      a symbol or beat was dropped by the capture rules
DEC_FRAMING         decoded words were discarded for a malformed header, count or a lost start
DEC_KIND            a decoded field was discarded because its kind matched no captured field
DEC_CHECK           a decoded field was discarded because its last data word carried a failed check (bit 31)
==================  =========================================================================

Where requests meet
-------------------

Read port against a pass
  Both read the published banks. The pass has priority, the request waits in its register with ``est_req_ready`` low, and it is served in the first free cycle. The pass fetches in at most ``LANES / 16`` of its cycles and never in more than two cycles in a row, so a waiting request is served within 3 cycles.

Read port against the bank switch
  The switch happens at one clock edge for all chains, and the published field changes at the same edge. A request whose bank read happens before that edge returns the old estimate with the old field, a later one the new estimate and field. Data and field of one response always belong together.

Capture against a held field
  A new first symbol while a complete field waits for its bits drops the held field (HELD_DROPPED). A new symbol while the pass runs is dropped (SYMBOL_DROPPED), and the pass goes on.

Failed check against the capture
  A field whose last data word carries the failed verdict starts no pass, whether its symbols are held or still arriving. Capture keeps them, as for a field whose bits were discarded for framing, and a later valid field of the same kind, from a new header, can still complete them and start the pass. A new first symbol releases them with the flags of the capture rules:

  ======================================================  ==============
  failed field when the new first symbol starts           flag
  ======================================================  ==============
  complete and held                                       HELD_DROPPED
  first symbol complete, no beat of the second            none
  first or second symbol still arriving                   SYMBOL_DROPPED
  ======================================================  ==============

  The verdict word taken in the same cycle as the first beat of a new first symbol at the port belongs to the old field and sets DEC_CHECK, and the new field starts without stored bits. That failed field was not stored, so it does not count for the packet rule. For the packet rule a stored failed field counts as a pass of its kind (specification, Pass), for first beats that reach the port two or more cycles after the verdict word's handshake.

Failed check against a core reset
  A verdict word offered in the cycle that the core reset arrives is not taken (``dec_ready`` falls in that cycle). No pass starts and DEC_CHECK is not set for it. If the word is offered again after the reset, it is discarded with DEC_FRAMING like every word before the first ``dec_first``. A verdict word taken less than 24 clk_cfg cycles before the reset arrives may or may not set DEC_CHECK, since events not yet delivered are dropped by the reset.

DEC_CHECK against its clear
  An event delivered in the cycle of a write of 1 to bit 4 of ERROR leaves DEC_CHECK set, as for every flag. A clear written before the event arrives is not remembered.

Failed check against a configuration reset
  A configuration reset clears DEC_CHECK with the rest of ERROR. An event that was already in the crossing's holding register can be delivered again after the reset (specification, Structure, Weights and status crossing), so DEC_CHECK may reappear once. The parser and the capture are not affected.

Weight writes against a pass
  A pass uses the weights that the core held at its start. A write whose response came 24 or more clk_cfg cycles before a pass starts is used by that pass. For a write closer to the start, either the old or the new value is used, never a mix of bytes of one register from two writes.

Read and write of one register in one cycle
  The read returns the value from before the write.

Response against the next access
  A write response holds ``axi_bvalid`` and ``axi_bresp`` for as long as ``axi_bready`` is low, and read data hold ``axi_rvalid``, ``axi_rdata`` and ``axi_rresp`` for as long as ``axi_rready`` is low. No address is taken on that channel meanwhile, so an access that already waits on the port behind the response cannot change it.

Mapped against unmapped access
  Each response carries the code of its own access, set at its address handshake. A write is taken at the earliest in the cycle after the response before it was taken, and a read in the cycle after the data before it were taken, so an unmapped access right behind a mapped one, or the other way round, answers by its own address. The write and read channels are independent, and a read and a write taken in one cycle each answer by their own address.

First access after a configuration reset
  It is taken in the cycle given under Configuration reset below, and answers by its own address, whatever code the last response before the reset carried.

Configuration reset against a waiting response
  The response is lost and is not given after the reset. ``axi_bvalid`` and ``axi_rvalid`` fall in the cycle the reset arrives, and ``axi_bresp`` and ``axi_rresp`` read 0 from that cycle on, since their valids are low.

Core reset
  Drops the FFT beat and decoded word of the cycle it arrives in, and error events not yet delivered to ERROR. ``est_req_ready`` and ``dec_ready`` fall in that cycle. A response due during the reset is not given. The AXI registers are kept. It clears the field latency and issue cycles, so LATENCY reads 0 from the next crossing round until a pass ends. The first FFT beat, decoded word and request after the reset ends are taken in the cycle after the second clk_core edge that samples ``rst_core_n`` high.

Configuration reset
  ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall in the cycle it arrives, and responses in flight are lost. The weights return to their defaults and ERROR is cleared. STATUS and LATENCY read 0 until the next crossing round. The first AXI access after it ends is taken in the cycle after the second clk_cfg edge that samples ``rst_cfg_n`` high.
