Release 1.2 layout, runs B0 to B14
==================================

Release 1.2 lays out release 1.1's function again, in release 1.0's outline
and pins, with its own settings (``release/1.2/``), build folder
(``build/trg12``) and sign-off configuration (``signoff/trg12.toml``). Each
trial ran the flow to GDS at 8 threads in 1.5 to 3 minutes. Figures are the
flow's own unless a sign-off run is named: slack after the repair on the
routed wires (extracted, SS and FF), overflow from the global router's final
report, counts and skew from ``make layout-report`` and hold buffers by class
from ``make hold-classes``.

Baseline
--------

B0 ran release 1.0's settings on the patched RTL. It gave 397 tracks over
capacity at global route, 17,223 inverters, 5,043 hold buffers and
15,555 um2 of standard cells, all worse than R11, because placement differs
from release 1.0's.

Spares, gates and channels
--------------------------

B1 added the spare groups (``flow/spare_cells.tcl``), clock gates inferred
by synthesis for enables of four bits or more, with their test enable on
scan_en (``flow/gate_test_enable.tcl``), and 6 um routing channels between
the stacked register files. The history columns' M6 overflow fell from 151
to about 10 tracks, and the total to 124. The spares passed the layout
report at once: 44 groups, the worst register 26.3 um from a group.

The power check of the sign-off on B5, which had the same gates, gave
216.4 mW: the 282 gates of four to seven flops saved 1.6 mW on the clock
pins, but the tree grew from 956 to 1,437 buffers and took 1.8 mW more
(``make power-groups`` on both tables).

Hold buffers
------------

The hold repair after global route padded paths that already met hold:

::

        2 |       5 |     110 |            0 |    +0.0% |   2.049 |   0.000 | ...start_reg[0]$_DFF_P_/SI
       17 |     248 |    1402 |            0 |    +0.4% |   3.983 |   0.000 | ...np_order[2][0][0]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 1433 hold buffers.

Six endpoints missed hold when it started. B7 left that repair out, repaired
hold after the tree with the delay cells alone and only where it is missed,
and made the buffers of input ports whose paths miss hold delay cells of the
same area (``flow/port_delay.tcl``, 369 of them). Hold buffers fell from
4,129 (B4) to 537, and their area from 307.0 to 39.6 um2.

Two other attempts did not help. Clocking the registers that capture input
ports one tree level earlier (B3) raised the skew of core_clk to 89.1 ps and
left the port class at 1,157 buffers. Letting global placement keep none of
its trial repairs (B2) removed 3,800 inverter pairs but gave 564 more hold
buffers and 104 um2 more area, because the repair after the tree buffered
those paths again.

Spare flop clocks
-----------------

With the spare flops on the tree while it was built, a core spare in the link
area set the insertion of core_clk (B9, 351.3 ps at
``spare_g40_flop_core``). Hung after the tree on the nearest leaf of their
domain (B10), the far ones took link_clk to 112.4 ps of skew. From B11 a
spare flop joins the nearest leaf only if a register of its domain is within
30 um; the other 33 keep their clock pin tied low, and a fix that uses one
brings the clock from the nearest leaf.

Memory clocks
-------------

Memories clocked up to 60 ps ahead of the latest register at the tree (B4,
B6) gave 77.9 and 82.8 ps of core_clk skew after routing, and 50 ps gave
84.9 ps in B11, since routing made the latest registers 20 to 35 ps later.
B12 takes 35 ps: 42.5 ps of skew for core_clk and 40.2 ps for link_clk.

Overflow
--------

The M6 straps took about a sixth of M6 over the register files, where M6 is
the only layer that crosses a column. B9 cut them out there. With the 5 um
strips in front of macro pins and the routability target of 0.9 (B5), the
overflow went 397, 124, 101, 86. Wider strips and a lower density (B13) gave
147 and were taken back. The sign-off run R13 on B12's database then found
the cut straps' price:

::

  FAIL  ir           0 of 2 items passed, 2235 s
          fail drop/VDD: 9.1447 % (at most 3), 64 mV at u_crossing.g_bank[0].u_bank.u_macro (133.24, 22.32)
          fail drop/VSS: 7.9073 % (at most 3), 55.4 mV at u_history.g_bank[4].u_bank.u_macro (104.782, 29.28)

The straps are back over the register files from B16, and the overflow is
101 tracks.

Sign-off hold
-------------

R13 (``make signoff RELEASE=1.2 SIGNOFF_FLAGS=--record`` on B12's database)
passed equiv, rtl, crossings, structure, gatesim, power and electrical, and
found hold short at FF by a few ps where the flow had read +3 ps:

::

  fail hold/func/FF: -0.001283 ns (at least 0), u_stage_writer.stg_wdata[129]$_DFF_P_/QN to
       u_crossing.g_bank[5].u_bank.u_macro/wdata_in[1]; 7 of 35707 endpoints miss
  fail hold/shift/FF: -0.003823 ns (at least 0), rx_data[4] to u_dllp_rx.held_body[4]$_DFF_P_/D;
       11 of 35739 endpoints miss

From B15 the repair on the routed wires works to a margin of 10 ps until the
flow reads 5 ps (``ROUTE_HOLD_MARGIN``, ``ROUTE_HOLD_TARGET``): B16 ended at
+5.9 ps setup and +9.4 ps hold in the flow, with 1,545 hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 9 9 9 12 24

   * - run
     - change
     - overflow
     - inverters
     - hold buffers
     - cell area um2
     - route slack ps
     - note
   * - B0
     - release 1.0's settings
     - 397
     - 17,223
     - 5,043
     - 15,555
     - +10.3 / +3.2
     - core skew 64.4 ps
   * - B1
     - spares, gates of 4 bits, 6 um channels
     - 124
     - 15,783
     - 3,642
     - 15,511
     - +16.4 / +3.9
     - link insertion 330.9 ps
   * - B2
     - no trial repairs kept, 8 um channels
     - 188
     - 14,815
     - 4,206
     - 15,615
     - +9.6 / +5.6
     -
   * - B3
     - port registers earlier, memories 60 ps
     - 144
     - 15,945
     - 3,900
     - 15,554
     - +20.2 / +3.8
     - core skew 89.1 ps
   * - B4
     - delay cells after the tree
     - 156
     - 15,762
     - 4,129
     - 15,575
     - +19.1 / +7.4
     - core skew 77.9 ps
   * - B5
     - pin strips 5 um, routability 0.9
     - 101
     - 15,617
     - 4,270
     - 15,554
     - +23.4 / +3.6
     - 216.4 mW, link insertion 354.2 ps
   * - B6
     - SLVT gates, power recovery
     - n/a
     - 15,998
     - 3,131
     - 15,395
     - +3.4 / +6.5
     - core skew 82.8 ps
   * - B7
     - gates of 8 bits, hold repair, port delay cells
     - 113
     - 16,665
     - 537
     - 15,192
     - +1.8 / +3.0
     - spare reach 86.1 um
   * - B8
     - spare places apart from register points
     - 123
     - 16,897
     - 568
     - 15,316
     - +16.1 / +3.1
     -
   * - B9
     - M6 straps cut, spare rows with ties
     - 86
     - 16,698
     - 1,117
     - 15,357
     - +15.1 / +3.2
     - core insertion 351.3 ps
   * - B10
     - spare clocks after the tree
     - 95
     - 16,764
     - 635
     - 15,279
     - +9.5 / +3.1
     - link skew 112.4 ps
   * - B11
     - far spares keep a tied clock
     - 75
     - 16,713
     - 953
     - 15,358
     - +15.6 / +3.0
     - core skew 84.9 ps
   * - B12
     - memories 35 ps ahead
     - 86
     - 16,677
     - 1,424
     - 15,319
     - +8.6 / +3.1
     - 215.2 mW, layout checks pass
   * - B13
     - pin strips 8 um, density 0.64
     - 147
     - 17,068
     - 1,094
     - 15,337
     - +16.0 / +3.3
     - taken back
   * - B14
     - B12 again
     - 86
     - 16,677
     - 1,424
     - 15,319
     - +8.6 / +3.1
     - DEF equal to B12's
   * - B15
     - hold to 10 ps on the routed wires
     - 86
     - n/a
     - n/a
     - n/a
     - +8.5 / +10.1
     - drop 9.1% in R13 on the same grid
   * - B16
     - M6 straps back
     - 101
     - 16,729
     - 1,545
     - 15,343
     - +5.9 / +9.4
     - the release's database

Power by group
--------------

Power of the sign-off's table at the workload, TT, split by ``make
power-groups``; dynamic groups without leakage.

=====================================  =========  =========
group                                  R11 (mW)   R14 (mW)
=====================================  =========  =========
clock tree buffers                     8.78       9.72
clock gates, OCC and clock muxes       0.12       0.40
register clock pins                    13.95      12.61
registers, without clock pins          5.96       5.94
inverters                              4.92       5.13
hold buffers                           0.90       0.38
port buffers                           1.33       1.15
other logic                            14.96      14.89
memories (estimate)                    161.74     161.72
leakage                                3.44       3.42
total                                  216.09     215.34
=====================================  =========  =========

In R14, 12,403 flops sit behind 259 clock gates and 4,208 run on ungated
clocks (R11: 10,972 behind 90 gates, 5,549 ungated).

Misses
------

Each miss stands in ``signoff/pending`` with its figure and cause.


- Power: 215.3 mW (R14) against 211 mW. The memories take 161.7 mW, 117.7 mW of it
  on their clock pins, which the RTL clocks in every cycle. Attempts: clock
  gates for enables of four bits (B1 to B6, no gain: the tree grew), of
  eight bits (B7 on), power recovery of the slack above 10 ps after the tree
  (B6 on), fewer hold buffers (B7 on).
- Inverters: 16,677 against 10,000. Attempts: registers stored at the other
  polarity (a trial on ``trg_link_regs`` showed that synthesis under the
  register-by-register policy keeps every polarity, and that the sign-off
  proves a complemented register only where it has a reset), global
  placement without trial repairs (B2, 968 fewer, with more hold buffers and
  area), clock gates (923 fewer at synthesis).
- Overflow: 101 tracks against none, after the attempts above; the cut
  M6 straps that brought it to 86 broke the drop limit.
- Found by R14 and not mended: the clock slew at ``scan_lockup_18_0``, the
  capture simulation with SS routed delays, and the tree-stage insertion
  estimate (below).

Release run R14
---------------

R14 started from a clean clone of commit 3ba3b6c with an empty build folder
and no HOME, and ran ``make release-1.2 NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` in 91 minutes. It built B16's database again byte
for byte (final DEF sha256 d368c40c...) and ended:

::

  PASS  equiv        6 of 6 items passed, 908 s
  PASS  slack        63 of 63 items passed, 1900 s
  PASS  ir           2 of 2 items passed, 2156 s
  PASS  rtl          7 of 7 items passed, 2836 s
  FAIL  clocks       24 of 27 items passed, 4951 s
          fail slew/func/TT: 78.116 ps (at most 60), scan_lockup_18_0/CLK; 1 of 16578 pins over
  FAIL  goals        3 of 4 items passed, 0 s
          fail power_mw: 215.34 (at most 211) [open: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL trg12 (not signed off): 28 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, faults

Under ``--release`` the power goal, which ``signoff/pending`` holds open,
fails too. The slew fault is new in B16: the scan restitch after the tree
placed the lockup latch between two domains of chain 18 at the south edge,
130 um from the core leaf buffer that clocks it. R13's database had no such
latch wire. It is not mended in this release run.

Worst slack of R14 in ps, setup at SS, TT and FF, then hold:

=======  ========================  ====================
mode     setup                     hold
=======  ========================  ====================
func     +11.4 / +169.6 / +222.8   +27.6 / +15.4 / +6.0
shift    +217.8 / +404.2 / +495.7  +18.6 / +9.2 / +2.9
capture  +11.4 / +170.2 / +223.3   +27.6 / +15.4 / +6.0
=======  ========================  ====================

Static drop 1.84%, cell area 15,342.5 um2, 0 routing and DRC violations.

The own checks that followed:

::

  PASS  scan_flush: 32 chains, 16497 flops and 2 lockup latches, lengths 514 to 517, ...
  PASS  reset_xcheck: 9778 samples of 8 control outputs in 4 phases, none unknown (11 s)
  PASS  occ_capture: 4 captures of 2 core, 2 link and 1 APB pulses, ... (without delays)
  FAIL  occ_capture: 2 problems in 4 captures, the first: shift 0: core root gave 8 pulses for 8 of scan_clk and went unknown (3 s)
  PASS  occ_capture: 4 captures ... (routed delays, FF)
  FAIL  layout_report cts: 3 of 40 checks failed, the first: func core_clk u_test_ctl.u_occ_core.u_mux.u_out insertion 367 ps
  PASS  layout_report final: 41 checks, ...; listed misses: inverters 16729 (limit 10000)
  PASS  view_checks: Liberty at SS FF in func shift, and LEF
  PASS  power_groups: 222534 instances, groups within 0.5% of the sign-off total, ...
  FAIL  global route overflow 101 tracks, limit 0
  PASS  same_lef: SIZE 273.078 x 183.6 um and 1059 pins equal in views/trg.lef and build/trg12/views/trg.lef

- The capture simulation with SS routed delays fails in shift: the core
  root goes unknown after eight scan_clk pulses. It passed on R13's
  database. Its cause is not yet found; the late clock of
  ``scan_lockup_18_0`` is the first suspect, since the latch sits on the
  core side of chain 18.
- The layout report at the tree stage reads 367 ps of core_clk insertion on
  wires estimated from placement, over the 350 ps limit; the routed database
  reads 334.4 ps. The tree-stage figure of R13's database was within the
  limit.
- The overflow is a listed miss.

Releases 1.0 and 1.1 at head: a clean clone of commit a99c8e7 with an
empty build folder, ``make final`` and ``make eco`` at 8 threads, gave the
DEFs of R10 (sha256 b25faaef8121cfb8...) and R11 (8f38c69c32efabe7...) byte
for byte.
