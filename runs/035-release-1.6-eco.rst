Release 1.6: SLVERR by a metal-only ECO on the spares
====================================================

Release 1.6 answers SLVERR (``2'b10``) to an AXI4-Lite read or write whose address selects no register:
word 3, every word from 0x020 up, and every unaligned address. Everything else is release 1.5's. The base
masks of release 1.5 stay as committed, so the change is wired from release 1.5's spare cells by metal and
via layers only, on the routed database of each grade. ``rtl/``, ``tb/`` and the flow are release 1.5's, the
RTL and bench change is ``eco/slverr.patch`` on a copy, and ``flow/eco.tcl`` makes the layout change (plan
in the implementation notes, Release 1.6 metal-only ECO). Figures below come from ``signoff run --record``
on each grade's ECO database (``make eco-signoff SIGNOFF_FLAGS=--record``) and from the own checks on the
same databases (``make eco-checks``), all from the sources of commit b73cc11. Commit bb1006c, release 1.6,
differs from it only in the bench patch's address sweep (Sign-off and own checks, below).

Base
----

``make eco-digest`` compares the grade's rebuilt base with the committed digest of release 1.5
(``eco/base_eyre_ddce.digest``, ``eco/base_eyre_ddce_1250.digest``, written by ``scripts/base_digest.py``)
before the first ECO step. The digests were written from the release 1.5 databases of this machine, and an
earlier clean rebuild of commit f90e14d compared equal with them:

.. code-block:: text

    BASE DIGEST PASS: build/eyre_ddce/6_final.def equals eco/base_eyre_ddce.digest, 697076 components
        (62324 cells, 629417 fill, 3874 taps, 1449 spares, 12 macros), die area 0 0 310608 194400
    BASE DIGEST PASS: build/eyre_ddce_1250/6_final.def equals eco/base_eyre_ddce_1250.digest, 695000 components
        (62834 cells, 626831 fill, 3874 taps, 1449 spares, 12 macros), die area 0 0 310608 194400

``make eco-digest-fault`` moves ``_062686_`` by one site and is refused (``BASE DIGEST FAIL ... instance:
_062686_ INVx1_ASAP7_75t_L PLACED 173988 162810 FS -> ... 174042 162810 FS``).

The change, cell by cell
------------------------

Each side takes eleven cells of one module, the same in both grades: module 59 for reads (2.4 um from the
drivers of its tapped terms) and module 58 for writes (15.6 um, 15.7 um at 1,250 MHz). The 1,100 MHz netlist
after the ECO, from the spare check's list of used spares:

.. code-block:: text

    spare_59_nand2_0  A=net5905 (araddr[2]),B=net5906 (araddr[3])              Y>eco_read_pair_n
    spare_59_or2      A=net5902 (araddr[10]),B=net5903 (araddr[11])            Y>eco_read_high
    spare_59_nor2_0   A=_052122_ (misaligned or no handshake),B=_030001_ ([9:6]) Y>eco_read_low_clear
    spare_59_nor2_1   A=net5908 (araddr[5]),B=eco_read_high                    Y>eco_read_mid_clear
    spare_59_and2     A=eco_read_low_clear,B=eco_read_mid_clear                Y>eco_read_mapped
    spare_59_oai21    A1=net5907 (araddr[4]),A2=eco_read_pair_n,B=eco_read_mapped Y>eco_read_unmapped
    spare_59_ao22     A1=_052118_ (handshake),A2=eco_read_unmapped,B1=_052119_ (inverted),B2=eco_read_error
                                                                                Y>eco_read_error_next
    spare_59_sdfh_0   CLK=clknet_leaf_5_clk_cfg,D=eco_read_error_next,SE=net649,SI=_015350_ QN>eco_read_error_n
    spare_59_inv_0    A=eco_read_error_n                                       Y>eco_read_error
    spare_59_inv_1    A=net6139 (rvalid)                                       Y>eco_read_valid_n
    spare_59_aoi21    A1=A2=eco_read_error_n,B=eco_read_valid_n                Y>eco_read_resp -> _103024_/A (axi_rresp[1])
    spare_58_*        the same on the write side: net5918, net5919, net5915, net5916, net5921, net5920,
                      _052091_, _029999_, net6140 and net4812 (handshake), net5496 (bvalid), SI=_014270_,
                      resp -> _103022_/A (axi_bresp[1])

At 1,250 MHz the taps are ``_023511_``, ``_045022_``, ``_024729_`` and ``_024730_``, ``net6191`` for reads
and ``_023560_``, ``_024804_``, ``net1297`` and ``net4735``, ``net6158`` for writes, with the address buffers
``net5937`` to ``net5961``. The tapped decoder terms are those of the read-data multiplexer and the write
enables: the OR of address bits 9 to 6, and the OR of bits 1 and 0 with the inverted handshake, which the
read data and the weight writes use as their alignment qualifier. The response buffers keep their cells and
places, and bit 0 stays on its tie.

Clock leaves, the spare list's nearest ungated ``clk_cfg`` leaf of each module:

=========  ============================  ============================
grade      read flop (``spare_59``)      write flop (``spare_58``)
=========  ============================  ============================
1,100 MHz  ``clknet_leaf_5_clk_cfg``     ``clknet_leaf_5_clk_cfg``
1,250 MHz  ``clknet_leaf_6_clk_cfg``     ``clknet_leaf_5_clk_cfg``
=========  ============================  ============================

Both flops join chain 0, the ``clk_cfg`` chain, which grows from 176 to 178 flops. At 1,100 MHz the read flop
sits between ``u_registers.read_pending`` and ``u_registers.response_pending`` (5.5 um of scan wire added),
the write flop between ``u_registers.latency[31]`` and ``latency[20]`` (7.0 um); at 1,250 MHz between
``axi_rdata[18]`` and ``axi_rdata[22]`` and between ``weights[25]`` and ``weights[31]``. The hand-off chain list
is ``build/eco/GRADE/handoff/eyre_ddce.scan_chains.txt``. The shift simulation passes on both ECO netlists:
``SCAN SHIFT PASS: 54 chains, 15617 flops, 3504 shift cycles at 10 ns``.

Routing
-------

The first route destroyed the wires of every changed net and routed them on M2 to M4. It was clean, but
the tapped scan enable branch ``net649`` lost its wire on M5 to M7, and the low tie of the response buffers
its M5 segment. Routing every changed net on M2 to M7 kept them, but at 1,250 MHz the new net
``eco_write_resp`` took a 3.1 um segment on M6. The adopted route keeps every changed net's wires, routes
the nets with wire on M6 or M7 first on M2 to M7 (``net649`` at 1,100 MHz, ``_045022_``, ``net697`` and ``net706``
at 1,250 MHz) and the others after them on M2 to M5, each call in a session of its own (what the router did
is in tools/README.rst, Metal-only ECO). The rule check of the final step counts 0 violations at both grades.

The mask list (``make eco-masks``, ``scripts/mask_list.py``) compares each ECO GDS with its base GDS, the
top cells flattened:

.. code-block:: text

    layer   gds    shapes_base  shapes_eco  base_not_eco_um2  eco_not_base_um2  verdict       (1,100 MHz)
    M1      19/0   2343925      2343948     0.000000          0.000000          unchanged
    M2      20/0    902542       902672     0.070848          0.786384          changed
    V1      21/0   3506021      3506044     0.014904          0.022356          changed
    V2      25/0    335151       335223     0.005184          0.028512          changed
    M3      30/0    639601       639780     0.018468          1.271466          changed
    V3      35/0    126264       126308     0.000432          0.019440          changed
    M4      40/0    256718       256815     0.000000          2.067264          changed
    V4      45/0     99430        99447     0.000000          0.009792          changed
    M5      50/0    141371       141397     0.000000          0.806016          changed
    masks changed: 8: M2 V1 V2 M3 V3 M4 V4 M5
    MASK LIST PASS: no frozen layer changed

The 1,250 MHz grade changes the same eight masks. Every layer of the cell layouts, M6 to M9, V5 to V8 and
all pin layers are unchanged at both grades, so the fab remakes V1, M2, V2, M3, V3, M4, V4 and M5. M1 is
unchanged in the GDS: each new pin's via lands inside the pin's own M1 shape. ``make eco-masks-fault``
adds one box on M8 and is refused (``MASK LIST FAIL: frozen layers changed: M8``).

Frozen figures
--------------

A first trial configuration also named M1 among the frozen layers, and sign-off's ``frozen`` refused it:

.. code-block:: text

    FAIL  frozen       16 of 17 items passed, 126 s
            fail layer/M1: 48 changes: _015350_ (VIA12 gone from 308.178 175.005), _029999_ (VIA12 new at
            298.269 178.317), ...

Sign-off counts a ``VIA12`` as a change on M1, so M1 is left out of ``layers``, and the mask list shows that
its shapes are unchanged. With layers M6 to M9 and V5 to V8, both grades:

===================  =========  =========  =====
figure               1,100 MHz  1,250 MHz  goal
===================  =========  =========  =====
``cells_added``      0          0          0
``cells_removed``    0          0          0
``cells_moved``      0          0          0
``cells_resized``    0          0          0
``nets_rerouted``    51         54         54
===================  =========  =========  =====

``frozen`` passed 16 of 16 items at each grade, with ``clock_tree: frozen.except allows 2 changes`` for the
two response flops. The 1,100 MHz grade shares the clock leaf, the scan enable net and the response tie
between both sides, hence three fewer rerouted nets than the bound. No net outside the 51 and 54 changed,
by a comparison of the DEF wiring with release 1.5's.

Sign-off and own checks
-----------------------

.. code-block:: text

    SIGNOFF PASS eyre_ddce_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS eyre_ddce_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    PASS  equiv        6 of 6 items passed        (the ECO netlist against the patched RTL's synthesis)
    PASS  rtl          6 of 6 items passed
    PASS  faults       3 of 3 items passed        (slverr_decode, r4_gate_reset, verdict_ignored)

The configurations run the patched bench. It replaces the locked bench's expectation that every access
answers OKAY: ``write_cycle`` and ``read_cycle`` of the locked bench fail on any ``bresp`` or ``rresp`` other
than 0, and its test ``axi`` wrote ones to 0x001, 0x002, 0x003, 0x006, 0x00C, 0x00D, 0x020, 0x024, 0x100,
0x800 and 0xFFC and expected OKAY and read data 0. The patched bench expects SLVERR there, with read data 0
and the weights unchanged. On release 1.5's RTL the patched bench fails ``axi`` only (``AXI read of 0x001
answered 0, expected 2``), and the locked bench on the patched RTL fails ``axi`` only. The fault
``slverr_decode`` reads every read address as aligned and fails ``axi``. A decode that ignores address bit 6
passed all twelve runs until the sweep gained one address for each of bits 5 to 11 (design review A1), and
fails ``axi`` since. Sign-off's mutant sample on the patched RTL then caught 29 of 30 (96.7%): the survivor
held ``axi_awaddr[11]`` at 0 in the comparison of one register word in the write decode, so an alias such
as 0x810 answered OKAY, and the sweep, which set bit 11 only at 0x800, could not see it. The sweep now
reads and writes the alias of every word with each bit from 5 to 11 set (commit bb1006c), and a decode that
maps 0x810 to STATUS fails ``axi`` (``AXI write to 0x810 answered 0, expected 2``).

``make eco-checks`` on each grade's ECO database, 14 of 14 passed at both: manufacturability (0, 0 um, 0,
0 um), SLVT share (0.1% and 2.2%), clock report, shift simulation, floorplan and scan targets on the routed
DEF (``scan: 54 chains, 15615 of 15615 scan flops and 2 spare flops on them, longest 292; 136 spare scan
flops off the chains``), reset assertion with both response bits (``axi_bresp[1]`` 566.0 ps to spare of
1,088 at SS, ``axi_rresp[1]`` 829.4 ps, 1,100 MHz) and its planted fault, the hand-off views with every
interface group within 5 ps of the flat timing in both modes at SS and FF and the planted early view
refused, the abstract equal to release 1.2's, the spare check with the used list, and on the patched copy
the four-state reset simulation (``RESET XCHECK PASS: 11682 checks, no control output unknown``, both
response bits known), the macro activity and the patched bench (12 of 12). The spare check after the ECO:

.. code-block:: text

    modules 69 listed, 67 complete
    touched 0
    registers 15619, worst reach 27.95 um (u_registers.latency\[27\]$_DFFE_PP_) to the 67 complete modules,
        base limit 25.0 um not judged after an ECO
    SPARES PASS

The registers of ``u_registers`` lose their nearest complete modules, so the worst reach grows from 22.65 to
27.95 um. The next ECO in that corner takes cells from modules about 28 um away. ``make
spare-check-eco-fault`` plants a spare off its ties that the used list does not name and is refused.

Both grades against release 1.5
-------------------------------

======================================  =====================  =====================  =====================  =====================
figure                                  1,100 MHz, 1.5         1,100 MHz, 1.6         1,250 MHz, 1.5         1,250 MHz, 1.6
======================================  =====================  =====================  =====================  =====================
setup slack SS / FF                     +66.1 / +211.3 ps      +66.1 / +211.3 ps      +32.8 / +159.8 ps      +32.8 / +159.8 ps
hold slack SS / FF                      +27.9 / +10.3 ps       +27.9 / +10.3 ps       +26.3 / +9.5 ps        +26.3 / +9.5 ps
``clk_cfg`` setup, worst (port_in)      +184.8 ps              +182.3 ps              +142.2 ps              +134.4 ps
``clk_cfg`` outputs, worst setup        +586.6 ps              +521.4 ps              +615.4 ps              +548.6 ps
``clk_cfg`` hold at FF, worst           +11.4 ps (port_in)     +10.9 ps (port_in)     +10.6 ps (axi)         +10.7 ps (axi)
power on the workload, TT               61.149 mW              61.151 mW              69.613 mW              69.616 mW
leakage, TT                             1.646 mW               1.646 mW               1.663 mW               1.663 mW
static IR drop                          0.716% (5.01 mV)       0.716% (5.01 mV)       0.798% (5.59 mV)       0.798% (5.59 mV)
signal wire, vias                       559,135 um, 636,301    559,359 um, 636,457    564,123 um, 643,649    564,362 um, 643,810
timed endpoints                         67,052                 67,064                 67,052                 67,064
chains, longest; chain 0                54, 292; 176           54, 292; 178           54, 292; 176           54, 292; 178
nets rerouted                           -                      51                     -                      54
======================================  =====================  =====================  =====================  =====================

``clk_cfg`` figures come from ``make path-classes PATH_CLASSES_CLOCK=clk_cfg PATH_CLASSES_SLACK=2000`` on the
hand-off parasitics of each database; the others from sign-off. The worst ``clk_cfg`` hold at FF at 1,250 MHz
is in the class of the AXI registers. The new flops' data and scan inputs hold by at least 12.1 ps at FF in
the final step's own timing (the write flop's data input from ``axi_awaddr[4]`` at 1,100 MHz), the response outputs by 49.8 ps,
and all of them meet setup by more than 500 ps. The outputs' worst setup is now the reset to ``axi_bresp[1]``
through the valid and the new gate, at 1,088 and 957 ps budgets.

One loss has a cause in the change. At 1,250 MHz the write side taps the handshake on the output of the
``AND4x2`` that makes ``axi_awready`` (``net1297``), because that is the net the synthesis inverts for the
alignment term. Its fanout goes from 3 to 4, with the wire to module 58, and its delay from 39.0 to 45.3 ps,
so the combinational path ``axi_awvalid`` to ``axi_wready`` loses 7.8 ps (+142.2 to +134.4 ps, budget 643 ps
on both sides). At 1,100 MHz the same tap is the output of the ``wready`` buffer (``net6140``) and costs
2.5 ps. The 2.5 to 7.8 ps are left, since that path keeps over 130 ps. Power rises by 2 to 3 uW, the two
flops and gates.

Not run
-------

Our own scripts did not run the patched bench on the ECO netlist. Sign-off's gate-level simulation
(``gatesim``, 24 of 24) ran its twelve tests on the patched synthesis and on the ECO's final netlist, each
from four start states. No formal proof covers the scan mode of the
new flops beyond the shift simulation. The idle power run (``make power-idle``) was not repeated on the ECO
databases, whose power on the workload differs from release 1.5's by 2 to 3 uW.
