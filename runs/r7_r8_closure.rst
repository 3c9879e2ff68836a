R7 and R8: shorter logic, hold by class and the staging floorplan
=================================================================

R5 closed setup at SS by 8.2 ps only after the routed ECO, started detailed
routing with 1,151 gcell edges over capacity, and needed 9,436 hold buffers.
R7 and R8 took each of these to its cause. Both are flow runs of 8 threads
(``make final``). R8 was also judged by the sign-off's slack, electrical,
routing, clocks and IR checks.

Logic depth at synthesis
------------------------

We timed the synthesized netlist at SS with ideal clocks and no wire load,
which leaves out the fan-out that placement buffers, and counted the
endpoints more than 5% over the period (slack below -44.4 ps). Synthesis
itself reports its worst path on fan-out wires and so names the high-fanout
rebuilder paths (``u_rebuilder.issue_count`` to ``way_valid``, 30 gates and a
fan-out of 31 on one AND3); placement buffers those.

==============  ==========================  ==========================
unit            frozen RTL (d7795d3)        RTL of R7 and R8 (2b9f20e)
==============  ==========================  ==========================
respacer        -129.6 ps, 102 over 5%      -7.9 ps, 0
decoder         -106.8 ps, 16               met
stage writer    -106.4 ps, 73               -10.2 ps, 0
rebuilder       -97.5 ps, 82                -46.6 ps, 2
ingress         -72.7 ps, 7                 -23.1 ps, 0
history         -68.1 ps, 3                 -9.1 ps, 0
crossing        -49.9 ps, 16                met
==============  ==========================  ==========================

The RTL changes, each with the whole bench passing:

- Respacer: each lane multiplies its own timestamp, so the 34-bit lane prefix
  adder left the product tree, and only lane 0's tree takes the carry-save
  accumulator, whose rows enter at its last levels. The Booth digits of the
  ratio are registered. Latency is unchanged, and 18 flops were added.
- Ingress and history: counts, chunk plans, bank maps and the next append
  position are formed for each case from registers, and the late decision
  only picks one.
- Crossing: the Cpl count steps are summed from the register and the late
  pushes pick one.
- Stage writer: an idle lane gets both mask bounds at 0 (for the four-state
  bench, see ``tb/README.rst``).

A rewrite of the decoder's boundary loop, worked out for every window
position in parallel, met its paths but grew the decoder threefold (93,580
cells in all) and sent unknown bits into TLPs in the four-state bench, so it
was not kept. Tries on the stage writer's kept-record decision and the
rebuilder's issue step made the whole netlist slower and were dropped. The
two rebuilder endpoints at -46.6 ps are the one miss of the 5% target.

Hold repair by class
--------------------

``make hold-classes`` gives each hold buffer the class of the endpoint with
the worst hold slack among those it feeds. It was seen to move a buffer
between classes when one buffer pair was moved in a DEF.

==============  ========  ========  ========  ========  ========
class           R5 CTS    R5 route  R7 route  R8 CTS    R8 route
==============  ========  ========  ========  ========  ========
scan shift      2,407     5,060     137       27        119
lockup         0         0         0         0         0
functional      292       1,176     901       122       505
memory          1,891     2,392     757       747       1,166
ports           475       808       735       655       1,023
total           5,065     9,436     2,530     1,551     2,813
==============  ========  ========  ========  ========  ========

(FF; SS differs by one or two buffers.) In R5 every scan hold buffer sat on a
link between two flops on different leaf buffers. The chains are now
stitched again after the tree, leaf by leaf and from the latest leaf to the
earliest, which cut the leaf crossings from 8,277 to about 830. The memory
clocks are moved up their tree until their inputs meet hold, within a setup
guard of 40 ps and at most 70 ps ahead of their domain's latest register,
which took about 2,000 memory buffers. Skew rose to about 55 ps (core_clk)
and 68 ps (link_clk), inside the 80 ps limit. The port class stays, since
the budgets of the specification give 0 ps of hold at the port.

Global route
------------

R7 kept R5's floorplan and left global route with 1,982 tracks over capacity
on the new netlist, yet routed to 0 violations. R5's map showed 970 of its
1,151 tracks on M6 over the two staging columns, four banks high under the
dictionary: every write bus crossed the west column and every read bus the
east one, with only M6 free over the macros. R8 places the staging as two
facing pairs two banks high, lifted 23 rows off the south edge, the east
pair under the retry buffer with a 24 um channel.

=========  ======  ======  =====
layer      R5      R8      
=========  ======  ======  =====
M2         64      3
M3         7       11
M4         32      9
M5         2       3
M6         1,043   205
M7         3       3
total      1,151   234
=========  ======  ======  =====

The pictures ``congestion_r5.png`` and ``congestion_r8.png`` show the
overflowing gcells (``make congestion``). What is left is M6 over the east
history column's pin edge (78) and over the pin edges of the staging pairs
(123). A 4 um soft strip before the pin edges, a 29 um east channel and
halving the M6 straps (170) did not clear it. R8 therefore started detailed
routing with 234 tracks over, which misses the target of none; it routed to
0 violations.

Timing
------

=====  ======================  ======================  ================
run    setup at global route   ECO round 1 (flow)      sign-off worst
=====  ======================  ======================  ================
R5     -23.8 ps                +2.3 ps after 2 rounds  +8.2 / +1.6 ps
R7     n/a                     +18.1 / +4.5 ps         not run
R8     +15.0 ps                +13.5 / +6.4 ps         +51.3 / -0.9 ps
=====  ======================  ======================  ================

(setup / hold; sign-off setup is func SS.) Setup now closes at global route
and the ECO had nothing to repair. R8's sign-off slack check failed on one
hold path in capture at FF:

::

  fail hold/capture/FF: -0.000864 ns (at least 0), apb_pwdata[29] to u_apb_regs.reg_write_data[29]$_DFFE_PP_/D

The layout's constraints time the APB inputs against scan_clk with test_mode
free, and the flow's extraction put that path about 7 ps better than the
sign-off's capture mode. The layout now keeps 10 ps of hold in hand on those
inputs (commit 1e112a7). Electrical and routing passed.
