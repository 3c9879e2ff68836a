Release 1.4: metal-only ECO on release 1.3
==========================================

Release 1.4 adds LINK_ERR[3] (REPLAY_TIMER) and changes ID to 0x54524703
(``doc/interface.rst``, Replay timer timeout). The RTL change is
``release/1.4/replay_timer.patch``, applied to the RTL copy after
``eco/rtl.patch`` and ``release/1.3/memory_gates.patch``. The layout is release
1.3's final database (DEF f1fdf9ea...), rewired on its spare cells. No cell is
added, removed, moved or resized.

We synthesize the patched RTL with release 1.3's settings (85,333 cells, one
register more than release 1.3's netlist) and plan the ECO from that netlist
against release 1.3's routed one (``flow/spare_eco_plan.py``, ``make
eco14-plan``). Random simulation of both netlists, 4,096 patterns and three
check seeds, finds three registers whose data changes and one new register:

==========================================  ======  ==================================
register                                    change  planned logic
==========================================  ======  ==================================
u_apb_regs.apb_prdata[0] (ID bit 0)         OR      old data | !_059738_
u_link_regs.error_pending                   OR      old data | (!_018996_ & link_error[3])
u_link_regs.u_handshake.response_held[3]    OR      old data | (!_042405_ & link_error[3])
u_link_regs.link_error[3]                   new     covered exactly over 8 routed nets
==========================================  ======  ==================================

A changed register keeps its old data net where the patch only adds ones,
and the added term is a product of routed nets. The new register's data
cone (4 cells of the patched netlist) is followed back to routed nets with
the same value and sources on every seed, and its function is covered on all
256 combinations of those 8 nets. ID bit 0 needs one inverter and one OR3, so
the ID changes in metal as well.

Plan
----

The plan (run E3, commit of this record) takes 13 spares: 12 gates and one
link_clk flop. Each gate takes the nearest free spare of its kind to the
centre of its pins; each group holds one AND3 and one OR3, so the later OR3
and AND3 go to groups 15, 35 and 37.

=======================  ============  ===============  ========================
function                 spare         place (um)       from its pins' centre
=======================  ============  ===============  ========================
link_error[3] register   g20 flop_link (175.07, 18.36)  leaf clknet_leaf_20 (link)
ID: inv                  g20 inv_1     (173.50, 20.79)  21.5 um
ID: or3                  g20 or3_0     (177.23, 19.71)  11.3 um
pending: nor2            g20 nor2_0    (174.91, 18.90)  12.3 um
pending: or3             g15 or3_0     (147.26, 19.44)  19.1 um
read data: nor2          g20 nor2_1    (176.26, 19.17)   8.7 um
read data: or3           g37 or3_0     (204.17, 5.13)   29.9 um
clear: nand2             g20 nand2_0   (176.53, 18.09)  13.2 um
register: inv            g20 inv_0     (177.23, 20.25)   2.9 um
hold term: and3          g20 and3_0    (175.28, 19.44)   2.3 um
timeout: and3            g37 and3_0    (202.18, 5.13)   20.8 um
timeout: and3            g35 and3_0    (203.63, 37.26)   7.5 um
data: or3                g35 or3_0     (203.96, 37.26)  22.9 um
=======================  ============  ===============  ========================

28 spare inputs are cut from their tie nets. The OR3s with two terms keep
their third input tied low. The spare flop's clock pin was already on a leaf
of the link tree, so no clock wire is added. Its scan enable goes to the net
of its follower, ``u_framer.span[21]``, 2.8 um away on the same leaf, and it
enters scan chain 22 ahead of that flop, which grows to 516 flops.

After the ECO, 40 of the 44 spare groups are whole. The farthest register
from a free spare of each kind: 45.1 um for AND3 (41 left), 53.2 um for OR3
(40 left), 30.3 um for INVx2 (86 left) and 24.5 to 26.9 um for the other
kinds, spare flops included (87 left), against the 30 um target of the
spare plan.

``make eco14-plan-test`` lists every spare as used by an earlier ECO, and the
plan is refused: "no free link_clk spare flop on a leaf net ... the plan
needs a cell that is not a spare".

ECO runs
--------

===  ===================================================================  ========
run  what changed                                                         result
===  ===================================================================  ========
E1   detailed route bounded to M2 to M5                                   stopped
E2   detailed route on M2 to M7, global route of the changed nets M2-M5   chain list
E3   chain list names compared without escapes                            routed
E4   wires kept on the nets that only gain a load                         no gain
===  ===================================================================  ========

- E1: bounded to the ECO's layers, the detailed router took every wire above
  M5 for a fault and began to route the whole block again (162,824
  violations at its second iteration). It was stopped after 30 minutes.
- E2 routed the 36 changed nets with no violation in under a minute, and
  stopped at the chain list, whose names it compared with their escapes.
- E3 (8 threads, 46 s): cells added 0, removed 0, moved or resized 0, 36
  nets routed again, DEF a7ffb170....
- E4 kept the wires of the 24 touched nets that lose no pin, to free M6 and
  M7. The router routed clean in 12 s, but it lays a net whose pins changed
  again as a whole, so 39 nets differed from release 1.3 and M6 (12 nets)
  and M7 (8 nets) still changed. E3 stays the release's ECO.

Slack at the changed registers in the router's timing (worst of the corners,
release 1.3's parasitics before, the ECO's extraction after):

==========================================  ============  ============
register D                                  setup, ps     hold, ps
==========================================  ============  ============
u_apb_regs.apb_prdata[0]                    566.1, 514.7  31.2, 58.4
u_link_regs.error_pending                   514.5, 434.3  47.4, 79.8
u_link_regs.u_handshake.response_held[3]    426.1, 313.2  44.8, 92.8
link_error[3] (spare_g20_flop_link)         -, 108.6      -, 90.5
whole design                                0.5, 0.5      10.0, 10.0
==========================================  ============  ============

Masks
-----

Comparing the DEFs of release 1.3 and E3 net by net, 37 nets differ: the 36
that the ECO touched and one neighbour (_020086_) that the router moved. Wires
changed on M1 (35 nets), M2 (35), M3 (31), M4 (29), M5 (20), M6 (13) and M7
(8). M6 and M7 change because nine of the existing nets that gain a load had
wires there, which the ECO removes and lays again. The base layers, M8, M9,
V7 and the vias above stay, so the ECO changes the masks of M1 to M7 and V1
to V6, 13 of the metal and via masks. A later ECO would keep the wires of a
net that only gains a load and add a branch, which would free M6 and M7.
Run E4 tried that with the router as it is, which rerouted those nets whole
all the same.

Bench
-----

``release/1.4/tb.patch`` extends the replay run with the checks of
LINK_ERR[3] and ID, the registers run with captures in test mode (OCC A's
window), and the dictionary run with record pairs and a pair-rate check.
The first version (commit fa0d666) added record_pairs as a thirteenth run;
the sign-off's design check allows twelve (S3), so its bursts now follow the
dictionary capture in the dictionary run, with vectors
``tests/cases/dictionary_pairs_*.hex`` from ``model/gen_cases.py``. Release
1.3's dictionary vectors are unchanged.

- Pair rate: 16 bursts of 12 pairs from an idle block, a Cpl without data
  from the previous header and a literal Cpl in each beat, half of them with
  dictionary writes. From ``doc/spec.rst`` (Ingress, Decoder, Header
  rebuild, Stage writer, Crossing, Scheduler, Framer) the link side is the
  slower end, so from the third TLP of a burst TLP k must leave within
  (k - 2) / 2 link cycles of TLP 2. This kills the sample's mutant 99
  (``position_placed[1]`` stuck at 0 with an empty queue), which delays a
  literal write in the second lane by a core cycle.
- scan_clk: the capture now pulses scan_clk on a 10 ns grid, and scan_clk
  runs at 10 ns while the registers run is out of test mode. The release's
  design file states scan_clk at 10 ns, the shift mode's period.
- scan_out is judged only while scan_en is low, where each chain output is
  gated to 0, so the check holds on the netlist with its chains.

Results at commit 2f021cf, 4 threads:

===========================  ==============================================  ======
target                       result                                          time
===========================  ==============================================  ======
bench14                      12 of 12 runs pass on release 1.4's RTL         271 s
bench14-release              replay fails on release 1.3's RTL: LINK_ERR     256 s
                             after the first timeout replay reads 0, not 8
bench14-mutants              occ_window and scan_out_gate killed by          1120 s
                             registers, rebuilder_placed and
                             rebuilder_placed_second by dictionary
bench14-four-state           12 of 12 runs pass                              6 s
S5, ``--only design,bench``  design 15 of 15, bench 19 of 19 (scan_clk       262 s
                             10.0 ns applied) on E3's sources
===========================  ==============================================  ======

On the sign-off's mutated netlist, the dictionary run fails with mutant 99
from all four starts and passes with no mutant. On the final netlist of E3
the registers and dictionary runs pass from all four starts (registers
takes about 40 s there, against 17.6 s before the scan_clk grid).

No hierarchical probe is used. The cycle in which the timer expires is found
from the ports by a sweep of Naks that purge nothing, and a write of 1 to
bit 3 is then placed from two cycles before that cycle to two after.

Own checks on the ECO's database
--------------------------------

The layout report now judges release 1.4's targets (``REPORT_TARGETS =
1.4``): release 1.3's, with the setup time of each scan enable at SS added
to its scan_en arrival, which release 1.3 left out. The setup time is the
largest of the pin's setup arcs at the loaded corner, rise and fall apart.
On E3's database, at commit 0ac827b:

====================================  ===========  ============
scan_en at the scan enables           arrival, ps  with setup
====================================  ===========  ============
u_framer.out_data_n[47]/SE (worst)    507.7        565.8
bound                                 1,000        1,000
====================================  ===========  ============

The new cases ``scan_enable_setup_late`` (964.8 ps without setup, 1,031 ps
with it, fails) and ``scan_enable_setup_met`` (954.2 ps with setup, passes)
show the difference. A scan enable without a setup arc fails the report.
Every other figure of the report equals release 1.3's R17, since the ECO
adds no cell: insertion 341.1 ps (core_clk), 307.8 ps (link_clk) and 346.3
ps (scan_clk), skew 63.8, 44.9 and 72.4 ps, lockup latches 2.0 and 1.6 um,
1,829 hold buffers, SLVT 15.6%. The inverters (16,583) stay a listed miss.

``make RELEASE=1.4 congestion`` reads the ECO's global route database,
where the router has the block's routed wires as usage and the 36 changed
nets on top: no gcell over capacity on M2 to M7. Release 1.3's 95 tracks
over capacity were counted on its global route, before detailed routing,
and stay its listed miss. ``check_views.py same-lef`` finds release 1.4's
LEF equal to release 1.3's (273.078 x 183.6 um, 1,059 pins).

A clean clone of commit 67affd6 rebuilt the earlier final DEFs byte for
byte in about four minutes each at 8 threads: ``make final`` b25faaef...,
``make eco`` 8f38c69c..., ``make RELEASE=1.2 final`` d368c40c... and
``make RELEASE=1.3 final`` f1fdf9ea.... The commits after it change no
input of these builds.

Release run R20
---------------

R20 ran ``make release-1.4 NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` in a clean clone of commit 505cd6f, with an empty
build folder and an empty HOME, in 126 minutes. It rebuilt release 1.3's
DEF (f1fdf9ea...) and the ECO's (a7ffb170...), and the bench's own targets
ran beside the sign-off. From its sign-off report:

::

  PASS  frozen       10 of 10 items passed, 288 s
  PASS  equiv        6 of 6 items passed, 2553 s
  PASS  slack        63 of 63 items passed, 2615 s
  PASS  gatesim      24 of 24 items passed, 4663 s
  PASS  drc          3 of 3 items passed, 5158 s
  PASS  rtl          7 of 7 items passed, 5281 s
  PASS  mutants      2 of 2 items passed, 5376 s
  PASS  clocks       27 of 27 items passed, 6695 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trg14: 31 passed; not applicable: antenna, levels, faults

- frozen: cells added, removed, resized and moved 0, nets rerouted 37;
  base layers, pins, pin order, outline, V7, M8, V8, M9, V9 and Pad
  unchanged.
- Setup +8.43 ps (func and capture SS), hold +4.6 ps (FF), clock slew 31.3
  ps, power 154.97 mW, standard cells 15,384.9 um2, IR 1.33% (VDD) and
  1.36% (VSS), all as release 1.3's R17.
- Coverage 99.44% of lines and 99.10% of branches; mutants 30 of 30 and 20
  of 20 control, where R17 left one of each alive.

Own checks in R20:

::

  PASS  scan_flush: 32 chains, 16498 flops and 2 lockup latches, lengths 512 to 519
  PASS  reset_xcheck: 9778 samples of 8 control outputs in 4 phases, none unknown
  PASS  netlist_checks: scan flush, reset, capture without delays and at SS and FF, and layout report
  OPEN  layout_report final: 49 checks, listed misses open: inverters 16583 (limit 10000)
  PASS  view_checks: Liberty at SS FF in func shift, and LEF
  PASS  power_groups: 220662 instances, groups within 0.5% of the sign-off total
  PASS  same_lef: SIZE 273.078 x 183.6 um and 1059 pins equal in views/1.3/trg.lef and build/trg14/views/trg.lef
  PASS  bench14_release: replay fails on release 1.3's RTL
  PASS  bench14_mutants: 4 mutants killed

Power by group equals release 1.3's: the memories' table power is 57.0 mW
(crossing 30.3, history 13.2, ingress 4.9, rebuilder 0.0, retry 8.5). The
congestion map of the ECO's global route shows no gcell over capacity.
Release 1.4 is not signed off: it keeps release 1.3's layout, whose starting
utilization, measured later with the scan flops as placed (run U2), is
58.6% against 56%, a listed miss.

Not run or open
---------------

- The ECO changes the masks of M1 to M7 and V1 to V6 (13), since the
  router lays a net whose pins changed again as a whole (E3, E4).
- The inverters (16,583) stay a listed miss, which a metal-only ECO cannot
  change.
- The pair-rate check counts from the third TLP of a burst. The first two
  leave one a link cycle on the RTL, and the specification gives no rate for
  the start of a burst, so that start is taken from the RTL. At one of the
  eight core_clk phases only the last TLP misses on mutant 99, so the margin
  of the kill is thin there.
- The record-pair check compares the block with itself (each TLP must leave
  in the same link cycle with and without dictionary writes).
- scan_clk runs at 10 ns through the registers run outside test mode, so
  that the sign-off reads the stated period; the capture pulses themselves
  stand 50 ns apart. The registers run takes about 40 s on the final
  netlist, against 17.6 s before.
- The bench does not check an expiry in the cycle of a link reset, a Nak
  after the expiry and before the first replayed beat, or an Ack after the
  expiry with TX idle. In the last case the replay starts in the cycle after
  the expiry and ran with TLPs that the Ack had purged, in a simulation of
  the bench's first version; this is release 1.0's retry logic, and the
  interface table gives the Ack row only for a replay that waits behind a
  TLP.
- The text says the timer is held during a replay; the RTL restarts it from
  zero when the replay ends.
- The plan's covers of the changed registers rest on random simulation with
  three check seeds; the sign-off's ``equiv`` and ``rtl`` prove the result.
- The layout report's failure for a scan enable without a setup arc has no
  case of its own.
- CI with release 1.4's steps passed 17 of 17 in 2,618 s (``.ci/run`` in a
  clone of 9d2fe25 without HOME), under its 45 minutes by less than two.
