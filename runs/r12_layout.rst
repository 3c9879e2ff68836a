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
group                                  R11 (mW)   B12 (mW)
=====================================  =========  =========
clock tree buffers                     8.78       9.59
clock gates, OCC and clock muxes       0.12       0.42
register clock pins                    13.95      12.61
registers, without clock pins          5.96       5.94
inverters                              4.92       5.20
hold buffers                           0.90       0.38
port buffers                           1.33       1.15
other logic                            14.96      14.79
memories (estimate)                    161.74     161.72
leakage                                3.44       3.43
total                                  216.09     215.23
=====================================  =========  =========

In B12, 12,404 flops sit behind 259 clock gates and 4,207 run on ungated
clocks (R11: 10,972 behind 90 gates, 5,549 ungated).

Misses
------

Each miss stands in ``signoff/pending`` with its figure and cause.


- Power: 215.2 mW against 211 mW. The memories take 161.7 mW, 117.7 mW of it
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
