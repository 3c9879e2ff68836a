Maturin-TRG integration notes
=============================

``trg`` is handed to the chip top as one hard block in ASAP7, one per chip,
with its own clock controllers, reset synchronizers and power grid up to M9.
These notes give what the chip must supply, what it can rely on, and the
figures it needs from the block. The ports and registers are specified in
``doc/interface.rst`` and the block itself in ``doc/spec.rst``.

Views
-----

``make views`` writes them from the final database into ``build/trg/views``.
The LEF and the three Liberty files are also committed under ``views/``, and
the sign-off's ``rebuilt`` check compares them with the ones just built.
Release 1.1's views come from the ECO's database through ``make eco-views``
into ``build/trg_eco/views``, and its LEF and Liberty files are committed
under ``views/1.1/``. Its LEF equals release 1.0's in size, pins, layers and
shapes, which ``make eco-views`` checks, so a top built on release 1.0
takes release 1.1 without a change to its floorplan or routing. The figures
below are release 1.0's. Release 1.1's timing differs by at most 1.1 ps
(``runs/r11_eco.rst``).

==========  ===============================================================
view        contents
==========  ===============================================================
GDS         routed layout, merged with the kit's cells (``trg.gds``)
LEF         abstract with outline, pins, routing obstructions on M1 to M7
            and supply pins on M9 (``trg.lef``)
Liberty     timing model at SS, TT and FF, each written in a session of its
            own on the extracted SPEF, from the layout constraints without
            the port driving cell (``trg_SS.lib``, ``trg_TT.lib``,
            ``trg_FF.lib``)
netlist     routed Verilog netlist with scan, without fill and taps
            (``trg.v``)
SPEF        parasitics extracted from the routed wires (``trg.spef``)
SDC         one file a mode, written after the tree with the port delays as
            numbers (``trg_func.sdc``, ``trg_shift.sdc``, ``trg_capture.sdc``)
==========  ===============================================================

The sign-off does not judge the Liberty against the layout, so ``make
view-checks`` does. It times a top with one ``trg`` instance on the Liberty
at SS and at FF and compares the setup and hold slack of 27 functional and 6
scan ports with flat timing of the routed block, one corner a session. A
slack may differ by 1% of its clock's period and by at most 10 ps. It also
checks that every LEF pin lies on the layer, side and place of the routed
DEF's pin and that the LEF size equals the die. Both were seen to fail on a
Liberty with one arc scaled and a LEF with one pin moved (``make
view-checks-test``).

Note the following before using the views:

- The kit's memories (fakeram and fakeregfile) have no layout. Their cells are
  left empty in the GDS, and the chip takes them from the kit's abstracts.
- The Liberty comes from the layout constraints, in which test_mode and
  scan_en are free, so that it holds the shift arcs on scan_clk beside the
  functional ones. The select pins of the clock muxes are given a transition
  of 0 there, because the slew of their free nets would otherwise reach the
  clocks at the mux outputs and make the model late by up to 11 ps at SS.
- The timing models leave out path exceptions that name ``-through`` or
  ``-to`` points (the crossing bounds), so they can be tighter than the block.
  The TT Liberty, the capture mode, the resets, test_mode and scan_en are not
  compared by the view checks.
- The SPEF comes from the layout tool's extraction with the kit's rules, at
  one RC corner. The sign-off command extracts its own.
- The written SDC files name the reference register of each port budget, so
  they hold only for this netlist.

Supplies and IR drop
--------------------

The block has one supply pair, VDD and VSS. Its pins are the M9 stripes of its
mesh (1.6 um wide at a 21.6 um pitch, with M8 under them), and the chip
connects its grid to them over the whole block. M8 and M9 carry power only
and M1 to M7 carry the block's signals, so the chip routes no signal over the
block.

The block's static IR drop limit is 3% per rail, measured from its own M9
pins at the power of the testbench's workload run, with the macros modelled
at 44 mW in all. The block's sign-off runs on it alone, so this 3% is its own
(design review R14). The chip's grid adds its own drop from the bumps to
those pins, and the chip budget must hold the sum of the two. The block's
figure is in the table at the end. It is static, and it rests on the
memories' specified powers, so it is an estimate.

Power by mode at TT:

=======  ========  =============================================================
mode     power     basis
=======  ========  =============================================================
func     216.1 mW  sign-off, activity of the workload run (memories estimated)
func     175 mW    vectorless, a tenth of the clock periods toggling
shift    26.3 mW   vectorless, half of the scan_clk periods toggling at 100 MHz
capture  175 mW    vectorless as func, during the four functional pulses only
=======  ========  =============================================================

The vectorless figures come from ``make power-modes`` on the final database
and are estimates for the chip's budget. Every figure that includes the
memories rests on their typical-only views and the specification's powers.

Pins
----

Signal pins sit on M4 and M6 on the west and east edges and on M5 on the
south edge. The north edge has none. Positions run along the edge from the
south-west corner, in um. The table is written by ``flow/pin_table.py`` from
the routed DEF of R10. Wide buses alternate their bits between two layers.

=====  =============================  ======  =====  =====  ==============
side   pins                           dir     layer  count  position (um)
=====  =============================  ======  =====  =====  ==============
west   s_axis_tvalid                  input   M4     1      55.3
west   s_axis_tready                  output  M6     1      55.3
west   s_axis_tkeep[30:0] even bits   input   M6     16     55.8 to 63.4
west   s_axis_tlast                   input   M4     1      55.8
west   s_axis_tkeep[31:1] odd bits    input   M4     16     56.3 to 63.9
west   s_axis_tdata[254:0] even bits  input   M6     128    64.0 to 128.3
west   s_axis_tdata[255:1] odd bits   input   M4     128    64.4 to 128.3
south  scan_in[31:0]                  input   M5     32     10.4 to 261.7
south  scan_out[31:0]                 output  M5     32     11.4 to 262.7
south  core_rst_n                     input   M5     1      109.2
south  test_mode                      input   M5     1      114.7
south  scan_en                        input   M5     1      120.2
south  core_clk                       input   M5     1      125.6
south  scan_clk                       input   M5     1      136.5
south  apb_clk                        input   M5     1      147.5
south  apb_rst_n                      input   M5     1      152.9
south  apb_psel                       input   M5     1      158.4
south  apb_penable                    input   M5     1      159.0
south  apb_pwrite                     input   M5     1      159.7
south  apb_pready                     output  M5     1      160.4
south  apb_pslverr                    output  M5     1      161.1
south  apb_irq                        output  M5     1      161.7
south  apb_paddr[11:0]                input   M5     12     162.4 to 169.7
south  apb_pwdata[31:0]               input   M5     32     170.4 to 191.0
south  apb_prdata[31:0]               output  M5     32     191.7 to 212.3
south  link_rst_n                     input   M5     1      218.5
east   rx_data[63:1] odd bits         input   M4     32     7.7 to 33.6
east   rx_data[62:0] even bits        input   M6     32     7.8 to 34.4
east   rx_valid                       input   M4     1      34.5
east   link_clk                       input   M4     1      38.6
east   tx_data[511:1] odd bits        output  M4     256    44.2 to 90.3
east   tx_data[510:0] even bits       output  M6     256    44.2 to 90.3
east   tx_end[15:1] odd bits          output  M4     8      90.4 to 91.7
east   tx_end[14:0] even bits         output  M6     8      90.4 to 91.7
east   tx_start[15:1] odd bits        output  M4     8      91.9 to 93.2
east   tx_start[14:0] even bits       output  M6     8      91.9 to 93.2
east   tx_valid                       output  M6     1      93.3
east   tx_ready                       input   M4     1      93.4
=====  =============================  ======  =====  =====  ==============

The supply pins VDD and VSS are the M9 straps of the block's mesh, 1.6 um wide
at a 21.6 um pitch over the whole block.

Routing and keep-outs
---------------------

The block's signals use M1 to M7 (M2 to M7 for routing) and M8 and M9 carry
only the supplies, so the chip routes no signal over the block and joins its
grid to the M9 pins. The memories have a keep-out of 2 um on every side and a
soft keep-out of 2 um before their pin edges, inside the block. The chip
needs no keep-out round the block beyond its own rules for the M9 pins.

Clocks
------

=========  ==========  =================  =================  ===================
clock      frequency   source             pin                root in the block
=========  ==========  =================  =================  ===================
core_clk   1.125 GHz   chip PLL           south, 46% of the  OCC A
                                          width
link_clk   1.0 GHz     PCIe controller    east, 21% of the   OCC B
                                          height
apb_clk    100 MHz     system             south, 54% of the  APB test mux
                                          width
scan_clk   100 MHz     tester pin         south, 50% of the  all three muxes
                                          width
=========  ==========  =================  =================  ===================

The four clocks are asynchronous to each other, and the chip needs no phase
relation between them. Each root is an SLVT clock gate and a NAND2 mux (OCC A
and OCC B) or a NAND2 mux alone (APB), placed halfway from its clock pins to
the registers of its domain. Insertion from each clock pin to the registers,
OCC included, is at most 350 ps in every mode, and skew at most 80 ps per
domain. The OCC controls are test_mode and scan_en: with test_mode at 0 the
OCCs pass the functional clocks, in shift (test_mode 1, scan_en 1) every root
passes scan_clk, and in capture (scan_en 0) each OCC gives two pulses of its
functional clock and the APB mux one pulse of scan_clk.

The chip must supply:

- scan_clk from a tester pin, reaching the block whenever test_mode is 1
- test_mode as a static level, 0 in mission mode and 1 through shift and
  capture, never changed while a clock runs
- core_clk and link_clk running through shift and capture, because each OCC
  clears its capture state on the functional clock after scan_en rises, and
  pulses at the functional rate in capture
- scan_en changed only while scan_clk is low

The capture sequence and the tester's wait of 3 scan_clk periods between the
fall of scan_en and the APB capture pulse are given in ``doc/spec.rst``.

Port timing
-----------

The budgets below are the specification's. Each counts from the mean clock
arrival at the block's registers behind the port, not from the clock pin. An
input delay is the time after the clock edge, as it reaches those registers on
average, at which the input is valid, and an output delay is the time the
chip needs before the next such edge. The chip must therefore launch and
capture the block's ports with a clock that is early, at the block's clock
pin, by the block's mean insertion delay, which is in the table at the end.
Every minimum delay is 0.

========================================================  ====  =============  ========  ======
ports                                                     dir   modes          clock     max
========================================================  ====  =============  ========  ======
s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid   in    func, capture  core_clk  400 ps
s_axis_tready                                             out   func, capture  core_clk  400 ps
tx_data, tx_start, tx_end, tx_valid                       out   func, capture  link_clk  500 ps
tx_ready                                                  in    func, capture  link_clk  450 ps
rx_data, rx_valid                                         in    func, capture  link_clk  400 ps
apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata  in    func           apb_clk   5 ns
apb_prdata, apb_pready, apb_pslverr, apb_irq              out   func           apb_clk   5 ns
every apb port                                            both  capture        scan_clk  4 ns
scan_en, scan_in, test_mode                               in    shift          scan_clk  4 ns
scan_out                                                  out   shift          scan_clk  4 ns
every other data port                                     both  shift          scan_clk  4 ns
========================================================  ====  =============  ========  ======

Every input is taken as driven by a BUFx4 LVT cell and every output as loaded
with 10 fF. The resets are asynchronous and untimed at the chip. Note that
``s_axis_tready`` and ``tx_valid`` fall straight from the assertion of
core_rst_n and link_rst_n, through the reset synchronizers' asynchronous
clear, and that path is not timed.

Resets
------

core_rst_n, link_rst_n and apb_rst_n are active low. Each is asserted
asynchronously and released inside the block through its domain's
synchronizer in two edges, so each domain's clock must run when its reset is
released. No reset needs a clock while it is asserted.

- Any one reset may be applied alone at any time, except link_rst_n.
  apb_rst_n is applied only while core_clk and link_clk run. A core reset
  alone starts a flush handshake: the link side finishes the TLP on TX,
  drops its queued descriptors and clears its side of the crossing, and the
  core side holds its writer and respacer cleared until the acknowledge. An
  APB access to a domain in reset ends with apb_pslverr.
- link_rst_n is applied only while the PCIe controller's data link is down.
  It restarts sequence numbers and credits, which a partner whose link stayed
  up would not accept.
- After a core reset, software sets CORE_CTRL.ENABLE before sending captures.
  After a link reset, it writes CREDIT_P, CREDIT_NP and CREDIT_CPL and then
  sets LINK_CTRL.ENABLE.
- In test mode the synchronizers are bypassed, and the tester holds the
  resets still around each capture.

What a reset of one domain does to the others is given in ``doc/spec.rst``.

Test
----

The block has 32 scan chains, ``scan_in[i]`` to ``scan_out[i]``, of at most
550 flops each. They are stitched after placement and again after the clock
tree, grouped by domain from west to east and by clock leaf within a domain,
with a lockup latch wherever a chain changes domain. The test sequence is
shift with test_mode and scan_en at 1, then scan_en to 0 while scan_clk is
low, the tester's wait of 3 scan_clk periods in which the OCCs give their
pulses, the APB capture pulse on scan_clk, and scan_en back to 1 for the next
shift. The flow writes
the chain list with the placed database. Each ``scan_out`` is gated by
scan_en, so it is 0 outside shift. The OCC flops and the reset synchronizers
are not on the chains.

Test mode is entered from mission mode. The OCC flops are cleared
synchronously while test_mode is low, so core_clk and link_clk must run,
each for at least two edges, before test_mode rises. Every clock is then
held still from one scan_clk period before the rise of test_mode to one
period after it. scan_en rises while scan_clk is low, and core_clk and
link_clk start again before the first shift.

Test pin arrivals
~~~~~~~~~~~~~~~~~

Every sign-off mode holds scan_en and test_mode by case analysis, so no mode
times their trees. For release 1.3 the layout report measures them from the
tree stage on, at SS with the shift mode's driving cell and derates, on the
extracted wires after routing and on the placement estimate before. Each pin
is launched at 0 ps with the other inputs disabled, and its latest arrival at
each group of pins is held to a bound from the test sequence above:

- scan_en changes only while scan_clk is low and reaches the pin at most its
  4 ns budget into the 5 ns low phase. It must therefore reach every scan
  flop's and clock gate's scan enable within 1 ns, before the next rising
  edge. The setup time of the scan enable is not subtracted.
- The select of each OCC's clock mux has the same 1 ns. When scan_en rises
  for the next shift, the mux must pass scan_clk by its next rising edge, and
  a select that changes while scan_clk is high cuts a pulse.
- The fall of scan_en must reach the OCC registers (OCC A's start
  synchronizer) within 8.7 ns, so that both windows, which end at most
  11.3 ns later, are over before the APB capture pulse more than 20 ns after
  the fall.
- test_mode changes only with the clocks stopped, and the sequence gives no
  wait before they start. We bound its arrival at every input of the OCCs
  and the APB mux by one scan_clk period (10 ns), and the tester must wait
  that long before it starts a clock.

The capture pulses need no bound of their own. OCC A's first pulse comes at
least three core_clk periods after the fall reaches its synchronizer, later
than the 1 ns of the scan enables.

The layout builds the scan-enable tree to 800 ps at SS in its own
constraints, which leaves 200 ps for the routed wires. Figures of release
1.3's database (run R17, final stage, extracted wires), against trial C6's
before the tree was bounded:

==========  ===================  ========  ========  =======  ==================================================
pin         pins                 R17       C6        bound    latest pin in R17
==========  ===================  ========  ========  =======  ==================================================
scan_en     16,497 scan flops    508 ps    2085 ps   1000 ps  ``u_framer.out_data_n[47]$_DFF_P_/SE``
            and 299 clock gates
scan_en     OCC A select         448 ps    641 ps    1000 ps  ``u_test_ctl.u_occ_core.u_mux.u_leg1/B``
scan_en     OCC B select         520 ps    728 ps    1000 ps  ``u_test_ctl.u_occ_link.u_mux.u_select_inv/A``
scan_en     OCC registers        453 ps    349 ps    8.7 ns   ``u_test_ctl.u_occ_core.u_start_sync.meta$_SDFF_PP0_/D``
test_mode   OCC A                319 ps    264 ps    10 ns    ``u_test_ctl.u_occ_core.u_mux.u_leg1/B``
test_mode   OCC B                393 ps    349 ps    10 ns    ``u_test_ctl.u_occ_link.u_mux.u_select_inv/A``
test_mode   APB mux              235 ps    195 ps    10 ns    ``u_test_ctl.u_apb_mux.u_leg1/B``
==========  ===================  ========  ========  =======  ==================================================

Figures for the chip
--------------------

The figures come from run R10, the layout of commit 24d1306. Slack and power
are the sign-off's, the clock figures come from the project's layout report
at SS with the mode's derates, and the pin capacitance from the SS Liberty.

=========================================================  ==========================================
figure                                                     value
=========================================================  ==========================================
die size                                                   273.078 x 183.600 um (50,137 um2)
core utilization                                           56.8% at the floorplan (59.3% with scan
                                                           flops), 61.9% routed
instances and flops                                        101,791 cells without fill and taps,
                                                           16,520 flops, 24 memories
mean clock insertion at the port registers, SS             core_clk 298.6 ps, link_clk 292 ps
insertion and skew per domain, SS                          core_clk 273 to 336 ps (62.7), link_clk
                                                           275 to 315 ps (40.1), apb_clk 131 to 140
                                                           ps (8.9), scan_clk up to 320 ps
worst setup slack, SS / TT / FF                            func and capture +39.1 / +180.1 / +234.7
                                                           ps, shift +190.0 / +379.6 / +478.5 ps
worst hold slack, SS / TT / FF                             every mode +25.9 / +14.9 / +2.3 ps
largest input pin capacitance                              25.5 fF (scan_en), 16.4 fF on data pins
                                                           (apb_pwdata[30])
static IR drop on VDD and VSS from the M9 pins             1.87% on VDD and 2.01% on VSS (limit 3%), static
power at the workload, TT                                  216.1 mW, of which 164.8 mW in the
                                                           memories (estimate), leakage 3.4 mW
=========================================================  ==========================================
