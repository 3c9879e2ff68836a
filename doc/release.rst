Maturin-TRG releases
====================

Release 1.5
-----------

Release 1.5 mends five faults that releases 1.0 to 1.4 share, and reads ID
0x54524704:

- The LCRC and the DLLP CRC are those of the PCI Express Base Specification,
  Revision 6.0: over the 16-bit sequence field and the TLP bytes, and over
  the four DLLP bytes, bit 0 of each byte first, with the standard's output
  mapping. Earlier releases fed whole DWs most significant bit first, so a
  PCI Express partner rejects every TLP they send and they drop every DLLP
  it sends (``lcrc.patch``).
- The credit limits that LINK_CTRL.ENABLE loads as it rises hold from the
  first pick on. Earlier releases could pick once against the old limits
  (``credit_load.patch``).
- A flush drops a payload chunk only together with a valid record. Earlier
  releases could give a record the chunk of the next one after a flush,
  where headers came from the dictionary or the previous header
  (``flush_drop.patch``).
- A replay that waits behind a new TLP stalled on TX fixes its first beat
  only once that TLP has left. Earlier releases fixed it when the TLP was
  loaded and resent TLPs that were acknowledged meanwhile
  (``replay_start.patch``).
- A Nak during a replay stops it after the TLP being replayed, and the
  restart, like a replay that follows a replay, takes its first TLP only
  once the replayed beat held on TX has left. Earlier releases, and release
  1.5's first layout, restarted while a replayed TLP still waited on TX and
  resent TLPs that an Ack had purged meanwhile (``replay_restart.patch``).

It is a new layout of release 1.4's RTL with these patches, on release 1.3's
settings in release 1.0's outline and pins, built by ``make release-1.5`` in
``build/trg15``, with its sign-off configuration in ``signoff/trg15.toml``.
Its LEF equals release 1.0's. The specification's Release 1.5 layout section
and ``runs/r15_layout.rst`` give the closure: the freed total of the P/Cpl
region is summed beside its ring distance, with its function unchanged, and
the repairs close every end within reach.

The fifth mend came after the first layout (F2, SIGNOFF PASS in R21), so
release 1.5 was laid out again (``runs/r15_restart.rst``). The second layout,
G3, keeps 15 ps of hold in hand on the scan inputs, whose hold the layout
read about 10 ps better than the sign-off's shift mode, and judges a memory
clock's step up the tree with the memory's own pin counted, which brought the
retry buffer's bank 2 from 349.9 ps to within the link tree.

What changed besides the mends:

- ``release/1.5/tb.patch``: the standard CRCs in the bench and the model, a
  CRC self-test, and a test for each fault in the twelve runs, each failing
  without its mend (``make bench15-release``)
- ``release/1.5/tb_fill.patch`` and ``model/fill_cases.py``: the link fill at
  22 workloads of 32 to 512 bytes (``make bench15-fill``), with 13 misses
  listed
- the layout report and the floorplan target script judging the starting
  utilization with scan flops as placed (58.5%, a listed miss)
- CI on release 1.5 in place of releases 1.1, 1.3 and 1.4

Run R21 started from a clean clone of commit 1e74020 with an empty build
folder and an empty HOME, and ran ``make release-1.5 NUM_CORES=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` in 151 minutes. It rebuilt trial
F2's DEF (sha256 4ccd40e8...) and gave SIGNOFF PASS on ``signoff/trg15.toml`` with 29 checks
passed in 101 minutes: equiv and rtl against the patched RTL, gatesim 24 of
24, slack 63 of 63 (setup +8.0 ps, hold +6.0 ps), clocks (slew 31.6 ps at
TT), ir 1.34%, drc, lvs, coverage (99.45% lines, 99.10% branches), mutants
(30 of 30, 20 of 20 control), goals (154.5 mW, 15,220.1 um2) and record
among them. Every own check passed: the scan flush, the four-state reset,
the capture simulation without delays and at SS and FF, the layout report
(OPEN, with the starting utilization and the inverters listed), the view
checks, power by group, the LEF against release 1.0's, the floorplan
targets (OPEN, utilization), and the bench targets, among them each new
check failing without its mend and the link fill runs (OPEN, 13 workloads
listed). Global route overflow (105 tracks) is a listed miss. That was
release 1.5's first layout (F2).

Run R24 is the release run of the second layout, G3, with the restart mend.
It started from a clean clone of commit b49a40e with an empty build folder
and an empty HOME, and ran ``make release-1.5 NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` in 130 minutes, which ended with status 0. It
rebuilt G3's DEF byte for byte (sha256 34def6d7...) and gave SIGNOFF PASS on
``signoff/trg15.toml`` with 29 checks passed in 82 minutes: slack 63 of 63
(setup +12.3 ps, hold +3.1 ps), clocks (slew 40.5 ps at TT), ir 1.35%, drc,
lvs, coverage (99.45% lines, 99.10% branches), mutants (30 of 30, 20 of 20
control), goals (154.1 mW, 15,194.3 um2) and record among them, as R23 had
from commit 0791cfd. Every own check passed, with the starting utilization
(58.5%), the inverters (16,458), the global route overflow (118 tracks) and
the link fill (59.84% at worst) listed. The OCC capture simulation with
routed delays gives the first core pulse on core_clk edge 4 at OCC A's start
synchronizer in all four captures at SS and FF (``runs/r15_restart.rst``).

Release 1.5 is not signed off: R24 gave SIGNOFF PASS on G3 and every own
script passed, but the starting utilization (58.5% against 56%) and the link
fill (59.84% at worst) are listed misses of the requirements' targets.

Release 1.4
-----------

Release 1.4 reports a replay timer timeout in LINK_ERR[3] and reads ID
0x54524703 (``doc/interface.rst``, Replay timer timeout). It is made as a
metal-only ECO on release 1.3's routed database: 13 spare cells take the new
logic, 28 spare inputs leave their tie nets, and 37 nets are routed again.
No cell is added, removed, moved or resized, and the outline, pins and LEF
are release 1.3's. The ECO changes the wires of M1 to M7 and the vias
between them (13 masks), and the base layers, M8, M9 and the vias above M7
stay. The plan, the runs and the figures are in ``runs/r14_eco.rst``.

What changed:

- ``release/1.4/replay_timer.patch`` on the RTL copy after release 1.3's
  patches, and ``release/1.4/tb.patch`` on the bench copy: the LINK_ERR[3]
  checks in the replay run, a capture in test mode in the registers run, and
  record pairs and a pair-rate check in the dictionary run
- the ECO's plan (``flow/spare_eco_plan.py``) and stage
  (``flow/spare_eco.tcl``), with the refusal test of the plan
- the layout report adding each scan enable's setup time to the scan_en
  bound
- the release's design file stating scan_clk at 10 ns
- CI on release 1.4's patches in place of release 1.3's function step

Run R20 started from a clean clone of commit 505cd6f with an empty build
folder and an empty HOME, and ran ``make release-1.4 NUM_CORES=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` in 126 minutes. It rebuilt release
1.3's DEF (sha256 f1fdf9ea...) and the ECO's (a7ffb170...), and gave SIGNOFF
PASS on ``signoff/trg14.toml`` with 31 checks passed: frozen (cells added,
removed, resized and moved 0, 37 nets routed again), equiv and rtl against
the patched RTL, gatesim 24 of 24, slack 63 of 63 (setup +8.4 ps, hold +4.6
ps), clocks, ir 1.36%, drc, lvs, coverage (99.44% lines), mutants (30 of 30,
20 of 20 control), goals (154.97 mW, 15,384.9 um2) and record among them.
Every own check passed: the scan flush with the new register on chain 22,
the four-state reset, the capture simulation without delays and at SS and
FF, the layout report (OPEN, inverters listed), the view checks, power by
group, congestion on the ECO's global route, the LEF against release 1.3's
and the bench's own targets. Release 1.4 is not signed off, because it keeps
release 1.3's layout, whose starting utilization (58.6% against 56%) is a
listed miss.

Release 1.3
-----------

Release 1.3 is release 1.2's layout of release 1.1's function with a clock
gate in front of each memory port, so that a memory is clocked only in the
cycles that use it. No port or register sees another cycle: the locked bench
passes unchanged with the same link fill (98.79%). The outline and all 1,059
pins are release 1.0's. It is built by ``make release-1.3`` from
``release/1.3/`` in ``build/trg13``, with its sign-off configuration in
``signoff/trg13.toml``. Releases 1.0, 1.1 and 1.2 are untouched: at commit
521131e, from a clean clone with an empty build folder at 8 threads, ``make
final``, ``make eco`` and ``make RELEASE=1.2 final`` gave the DEFs of R10,
R11 and R14 byte for byte (sha256 b25faaef..., 8f38c69c..., d368c40c...).

What changed (``doc/spec.rst``, Release 1.3 layout):

- 40 clock gates in the five memory wrappers (``release/1.3/memory_gates.patch``),
  one for each memory clock pin, enabled by the enable that the macro
  already takes, with their test enable on scan_en
- each gate placed before its memory's pin and hung on the register tree
  after it is built, in the memory pin's place, sized to ICGx4, and moved up
  the tree while its memory is clocked more than 10 ps after its leaf
- lockup latches placed beside the leaf buffer that clocks them
- synthesis at high effort, after the memory wrappers' patch had left a
  counter behind 18 full adders in series (``runs/r13_layout.rst``)
- no power recovery after the tree
- the equivalence check of ``tools/`` unit by unit, and CI on release 1.3
- timing-driven placement and the setup repairs giving their spare slack to
  smaller cells, the gated memories' own buffers kept small, the memories
  clocked up to 60 ps ahead of the latest register with each climbing
  buffer moved to its tap, and no climb past 340 ps of insertion at the tree
  stage, for the cell-area goal (trials C8 to C17)
- the scan-enable tree built to 800 ps in the layout's constraints, and the
  layout report judging scan_en and test_mode against the test sequence
- the capture simulation entering test mode with the clocks stopped
  (``tb/netlist/occ_entry_tb.sv``), beside the locked bench, which starts
  with the clocks running

Run R17 started from a clean clone of commit 4f90d4f with an empty build
folder and an empty HOME, and ran ``make release-1.3 NUM_CORES=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` in 110 minutes. Its DEF equals
trial C17's (sha256 f1fdf9ea279d19f9...). It gave SIGNOFF PASS on
``signoff/trg13.toml`` with 30 checks passed (equiv, rtl, gatesim 24 of 24,
slack 63 of 63, clocks, ir 1.36%, drc, lvs, coverage, mutants, goals,
record 16 of 16 and rebuilt 4 of 4 among them). Power is 155.0 mW against
211 mW, and the standard cells 15,384.9 um2 against 15,400. Every own check
passed: the scan flush, the four-state reset, the capture simulation
entering test mode with the clocks stopped, without delays and with SS and
FF delays, the layout report at every stage (OPEN at route and final,
inverters listed), the view checks, power by group and the LEF comparison
with release 1.0. Global route overflow (95 tracks) is a listed miss.
Release 1.3 is not signed off: its starting utilization, measured later with
the scan flops as placed (run U2), is 58.6% against 56%, a listed miss.

Run R16, from commit 017b38b, had failed ``goals`` alone, on 15,436 um2 of
standard cells. Ten layout trials (C8 to C17) then worked the area at its
causes (``runs/r13_layout.rst``, Area attempts): synthesis, area recovery in
placement and repair, and the memories' clocks, where the gates had added
279 hold buffers.

Release 1.2
-----------

Release 1.2 is a new base layout of release 1.1's function: the same RTL
(release 1.0's with ``eco/rtl.patch``), the same bench, and release 1.0's
outline and pins, so that the chip top takes it in place of release 1.1 as
it is. Its LEF equals release 1.0's in size and all 1,059 pins. It is built
by ``make release-1.2`` from its own settings (``release/1.2/``) in its own
build folder (``build/trg12``), with its sign-off configuration in
``signoff/trg12.toml``. Releases 1.0 and 1.1 are untouched: at head, ``make
final`` and ``make eco`` give the DEFs of R10 and R11 byte for byte.

What changed in the layout (``doc/spec.rst``, Release 1.2 layout):

- 44 groups of 28 spare cells (1,232 cells, 1.2% of the standard cells),
  every register within 27 um of a group, each with a core_clk and a
  link_clk scan flop, so that a later fix can be made in metal alone
- clock gates inferred by synthesis for enables of eight bits or more (169
  new gates, 12,404 flops behind a gate against 10,972)
- 8 um routing channels between the stacked register files, and 5 um free
  in front of macro pins
- hold repaired with the delay cells only where it is missed, no repair
  after global route, and input port buffers made delay cells where their
  paths miss hold
- memories clocked at most 35 ps ahead of the latest register

Its figures against release 1.1's are in the README and in
``runs/r12_layout.rst``. Release 1.2 meets its targets on spare cells, hold
buffers and their area, cell area, slack, skew, routed insertion and the
locked limits but one. It is not signed off.

Run R14 started from a clean clone of commit 3ba3b6c with an empty build
folder and no HOME, and ran ``make release-1.2 NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` in 91 minutes. It gave SIGNOFF FAIL on
``signoff/trg12.toml``: 28 checks passed (equiv, rtl, slack 63 of 63, ir,
drc, lvs, record 16 of 16 and rebuilt 4 of 4 among them), and two failed:

- ``clocks``: 78.1 ps of slew at TT on the clock pin of
  ``scan_lockup_18_0`` against 60 ps, because the scan restitch after the
  tree left this lockup latch 130 um from the leaf buffer that clocks it
- ``goals``: power at the workload, 215.3 mW against 211 mW, open in
  ``signoff/pending``. The memories take 161.7 mW, 117.7 mW of it on clock
  pins that the RTL clocks in every cycle, and a gate in each memory
  wrapper, enabled by its chip enable, is left to a later functional
  release.

Of the own checks, the scan flush, the four-state reset, the capture
simulation without delays and with FF delays, the layout report on the
routed database, the view checks, power by group and the LEF comparison
with release 1.0 passed. The capture simulation with SS delays failed (the
core root goes unknown in shift), and so did the layout report at the tree
stage (367 ps of core_clk insertion on estimated wires). Inverters (16,729
against 10,000) and global route overflow (101 tracks against none) are
listed misses.

At head (commit a99c8e7, clean clone, empty build folder, 8 threads),
``make final`` gave R10's final DEF (sha256 b25faaef8121cfb8...) and ``make
eco`` R11's (sha256 8f38c69c32efabe7...) byte for byte.

Release 1.2's views are ``views/1.2/trg.lef`` and ``views/1.2/trg_SS.lib``,
``trg_TT.lib`` and ``trg_FF.lib``, which the sign-off's ``rebuilt`` check
compares with those that each run writes.

Release 1.1
-----------

Release 1.1 reports an Ack or Nak whose sequence number lies outside the
accepted range as a Data Link Protocol Error, as the PCI Express Base
Specification, Revision 6.0, Section 3.6.2.2 (Handling of Received DLLPs,
Non-Flit Mode) asks. Such a DLLP sets LINK_ERR[2] (DL_PROTOCOL, RW1C), which
reaches IRQ_STATUS[1] and ``apb_irq`` like the other two bits, and the DLLP
itself keeps release 1.0's outcome: no purge, no replay and no change to the
replay timer. ID reads 0x54524702. ``doc/interface.rst`` gives every case
where the new bit meets another request.

The change is a functional ECO on release 1.0's routed database, as a fault
found after hand-off would be handled. ``eco/rtl.patch`` and
``eco/tb.patch`` are applied to a copy of release 1.0's RTL and testbench,
which stay locked as they are, so that ``make final`` still rebuilds release
1.0's database byte for byte and ``make signoff`` still signs it off.
``make eco`` synthesizes the patched RTL, plans the ECO and applies it to a
copy of release 1.0's final database (``runs/r11_eco.rst``):

- 33 cells added (32 gates and the new register, a scan flop on chain 22,
  now 516 flops), 13 gates of the old next-state logic removed, no cell
  resized or moved, 148 nets rerouted, no hold buffer needed
- pins, pin order, outline and placement kept, which the sign-off's
  ``frozen`` check compares with release 1.0's DEF
- the LEF equal to release 1.0's in size and pins, and the worst slack of
  every mode and corner within 1.1 ps of release 1.0's

Run R11 started from a clean clone of commit faad410 with an empty build
folder and ran ``make eco-signoff NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` in 92 minutes. It rebuilt release 1.0's final DEF
byte for byte (sha256 b25faaef...), applied the ECO (DEF sha256 8f38c69c...,
the database that E3 recorded), wrote release 1.1's views and checked their
LEF against release 1.0's, ran the sign-off on ``signoff/trg_eco.toml``
with the release bars, and ran the own checks on the ECO's database::

  PASS  frozen       5 of 5 items passed, 286 s
        note: placement: frozen.except allows 13 changes
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trg_eco: 31 passed; not applicable: antenna, levels, faults
  PASS  netlist_checks: scan flush, reset, capture without delays and at SS and FF, and layout report
  PASS  view_checks: Liberty at SS FF in func shift, and LEF
  PASS  eco_checks: netlist checks and view checks on release 1.1

Its figures are in ``runs/r11_eco.rst`` and the README: setup +39.1 ps and
hold +2.3 ps at worst, as in release 1.0, link fill 98.79%, die 50,137 um2,
216.1 mW, IR drop 2.01%, 87,691 synthesized cells and 16,521 flops.

Release 1.1's views are ``views/1.1/trg.lef``, ``views/1.1/trg_SS.lib``,
``views/1.1/trg_TT.lib`` and ``views/1.1/trg_FF.lib``, written by ``make
eco-views``.

Release 1.0
-----------

Release 1.0 is the ``trg`` block as of tag v1.0 (commit f7c19a7): the RTL in
``rtl/``, the layout that ``make final`` builds from it (commit 24d1306 for
the layout, 7832487 for the committed views, 91a7617 for the recorded
figures), the hand-off views under ``views/`` and the documents. Its RTL and
testbench are unchanged since, and later commits leave its layout as it was:
run R12, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
commit d3e5482 after release 1.1, rebuilt R10's final DEF byte for byte and
gave SIGNOFF PASS trg with 30 checks passed and every own check passing
(``runs/r11_eco.rst``).

Run R10 started from a clean clone with an empty build folder. ``make final
views NUM_CORES=8`` built the layout and views in 5 minutes. After the
recorded figures (``runs/signoff.csv``) were pulled, ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` wrote the views again,
ran the whole sign-off with the release bars and then the project's own
checks. The layout is the one that the figures were recorded from, byte for
byte.

::

  SIGNOFF PASS trg: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  netlist_checks: scan flush, reset, capture without delays and at SS and FF, and layout report
  PASS  layout_counts: reports at floorplan place cts route final
  PASS  view_checks: Liberty at SS FF in func shift, and LEF

The figures are in the README's targets table and in
``runs/r10_release.rst``: setup +39.1 ps and hold +2.3 ps at worst over
every mode and corner, IR drop 1.87% on VDD and 2.01% on VSS, 216.1 mW on the
workload at TT (memories estimated), 87,229 synthesized cells and 16,520
flops in a die of 50,137 um2.

Its contents:

- ``views/trg.lef``, ``views/trg_SS.lib``, ``views/trg_TT.lib`` and
  ``views/trg_FF.lib``, written by ``make views``. ``make views`` also writes
  the GDS, the routed netlist, the SPEF and one SDC a mode into
  ``build/trg/views``; those are not committed.
- ``doc/spec.rst``, ``doc/interface.rst`` and ``doc/integration.rst``.
- ``runs/``, with the record of each deciding run and the sign-off figures.

Its changes since the RTL freeze:

- Respacer: each lane multiplies its own timestamp, and only the
  accumulation stays in the loop.
- Ingress, history and crossing: late decisions pick among results formed
  from registers.
- Stage writer: an idle lane's mask bounds are 0, so no unreset data reaches
  the staging memories.

Its known limitations, which release 1.1 keeps:

- The memories have typical-only timing views and the specified power, so
  their slack, hold, power and IR figures are estimates.
- The decoder refuses a Deferrable Memory Write with more than 8 DW of
  payload (``doc/spec.rst``, Limitations).
- Targets not met, none of them a sign-off check: 262 tracks over capacity
  at global route (none wanted), two rebuilder endpoints 2.2 ps past the 5%
  depth target at synthesis, 3,436 hold buffers where a third of R5's 9,436
  was the aim (memory inputs), and one surviving control mutant. The README
  gives each with its cause.

Figures of releases 1.0 to 1.2
------------------------------

These were the README's figures until release 1.3. Each names the run that made it.

.. image:: ../runs/layout.png
   :width: 480

The first picture shows run R10: the memories and the clock nets.


Release 1.0 is not signed off. The release run R10, from a clean checkout
with an empty build folder, gave SIGNOFF PASS with ``--release`` (30 checks
passed, ``record`` compared with ``runs/signoff.csv``, ``rebuilt`` with the
committed views), and every own check passed (``runs/r10_release.rst``,
``doc/release.rst``), but the starting utilization, measured later with the
scan flops as placed (run U1), is 58.8% against 56%, a listed miss. The
layout is that of commit 24d1306, with the RTL changed after the freeze for
timing.

Release 1.1 reports an Ack or Nak outside the accepted sequence range as a
Data Link Protocol Error in LINK_ERR[2], and its ID reads 0x54524702. It is
a functional ECO on release 1.0's routed database: 33 cells added, 13
removed, none moved or resized, 148 nets rerouted, pins, outline and
placement of release 1.0 kept (``runs/r11_eco.rst``). Release 1.1 is not
signed off, because it keeps release 1.0's layout and its starting
utilization (58.8% against 56%). The release run R11, ``make eco-signoff``
from a clean checkout of commit faad410 with an empty build folder, gave
SIGNOFF PASS on ``signoff/trg_eco.toml`` with ``--release`` (31 checks
passed, ``frozen`` against release 1.0's DEF, ``record`` and ``rebuilt``
against ``views/1.1``), and every own check passed on the ECO's database.
Release 1.0's database was rebuilt byte for byte in the same run.

.. image:: ../runs/r11_eco.png
   :width: 480

The second picture shows R11's ECO cells in red over release 1.0's layout.

Release 1.2 is a new base layout of release 1.1's function, in release 1.0's
outline and with its pins (the LEFs are equal in size and all 1,059 pins).
It carries 44 groups of spare cells, a group within 27 um of every register,
so that a later fix can be made in metal alone, and it has fewer hold
buffers, inferred clock gates and a smaller cell area
(``doc/release.rst``, ``runs/r12_layout.rst``). Its whole run is ``make
release-1.2``, on ``signoff/trg12.toml``. The release run R14 is described
below. Release 1.2 is not signed off: the release run R14, from a clean
checkout of commit 3ba3b6c, gave SIGNOFF FAIL with 28 checks passed and two
failed, ``clocks`` (one lockup latch's clock slew, 78 ps against 60 ps at
TT) and ``goals`` (power, 215.3 mW against 211 mW, open in
``signoff/pending``), and two own checks failed (Open, below). Inverters and
global route overflow are listed misses too.

.. image:: ../runs/r12_spares.png
   :width: 480

The third picture shows release 1.2's spare groups in red, the macros in
grey and the routing channels between the stacked register files (B16, the
database of R14).

Figures of R10 are from the layout of commit 24d1306 (views committed in
7832487), which a clean checkout rebuilds byte for byte at 8 threads.

============================  ============================  =========================================  ==================
target                        specification                 measured                                   run
============================  ============================  =========================================  ==================
link fill, workload at 1.8:1  98% or more                   98.79%                                     R10 sign-off bench
UpdateFC to TX                9 link cycles                 9 (P, NP, Cpl)                             R10 sign-off bench
setup, every mode, SS/TT/FF   0 ps or more                  +39.1 ps (func and capture SS)             R10 sign-off
hold, every mode, SS/TT/FF    0 ps or more                  +2.3 ps (FF, every mode)                   R10 sign-off
insertion from the clock pin  350 ps or less                336 ps (core_clk)                          R10 layout report
skew per domain               80 ps or less                 62.7 ps (core_clk), 40.1 ps (link_clk)     R10 layout report
IR drop per rail              3% or less                    1.87% VDD, 2.01% VSS                       R10 sign-off
power, workload at TT         none                          216.1 mW, 164.8 of it memories (estimate)  R10 sign-off
SLVT share of instances       32% or less                   18.1%                                      R10 layout report
die area (goal)               50,550 um2 or less            50,137 um2 (outline frozen with the RTL)   R10 sign-off goals
synthesized cells             about 50,000 (limit 100,000)  87,253 (planned size corrected to 88,000)  R10 sign-off size
flops                         16,800 or fewer               16,520                                     R10
hold buffers after routing    counted by class              3,436 (9,436 in R5)                        R10 hold classes
global route overflow         none                          262 tracks (1,151 in R5)                   R10 flow
scan chains                   32 of 550 or fewer            32 of 514 to 518, all shift whole          R10 netlist checks
utilization at the floorplan  56%                           56.8% (59.3% with scan flops)              R10 layout report
DRC, LVS, antenna             clean                         clean (ASAP7 has no antenna rules)         R10 sign-off
coverage                      90% of lines and branches     99.06% lines, 98.19% branches              R10 sign-off
mutants                       85% of 30, 70% of 20 control  30 of 30, 19 of 20 control                 R10 sign-off
============================  ============================  =========================================  ==================

Release 1.1 against the same targets, where the ECO moved a figure, and its
own goals:

============================  ============================  =========================================  ==================
target                        specification                 measured                                   run
============================  ============================  =========================================  ==================
out-of-range Ack and Nak      DL_PROTOCOL in LINK_ERR[2]    replay passes on 1.1, fails on 1.0 (CI)    R11, CI f492a17   
setup, every mode, SS/TT/FF   0 ps or more                  +39.1 ps (func and capture SS), as R10     R11 sign-off
hold, every mode, SS/TT/FF    0 ps or more                  +2.3 ps (FF, every mode), as R10           R11 sign-off
cells added (goal)            150 or fewer                  33 (13 gates removed, none resized)        R11 sign-off frozen
nets rerouted (goal)          400 or fewer                  148                                        R11 sign-off frozen
pins, outline, placement      as release 1.0                kept (13 removed gates listed)             R11 sign-off frozen
die area (goal)               50,550 um2 or less            50,137 um2                                 R11 sign-off goals
link fill, workload at 1.8:1  98% or more                   98.79%                                     R11 sign-off bench
skew over a whole domain      80 ps or less                 67.1 ps (scan_clk in shift, three roots)   R11 layout report
scan chains                   32 of 550 or fewer            32 of 514 to 518, all shift whole          R11 netlist checks
coverage                      90% of lines and branches     99.14% lines, 98.28% branches              R11 sign-off
mutants                       85% of 30, 70% of 20 control  30 of 30, 19 of 20 control                 R11 sign-off
============================  ============================  =========================================  ==================

Release 1.2 against release 1.1, from the release run R14 (database B16,
commit 3ba3b6c) and R11:

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 16

   * - target (release 1.2)
     - release 1.1 (R11)
     - release 1.2 (R14)
     - run
   * - spare cells, about 1%
     - none
     - 1,232 (1.23%) in 44 groups, worst register 27.0 um from a group
     - R14 layout report
   * - inverters, 10,000 or fewer
     - 16,732
     - 16,729 (missed)
     - R14 layout report
   * - hold buffers, 2,000 or fewer, below 60% of R11's area
     - 3,436, 257.7 um2
     - 1,545, 105.0 um2
     - R14 layout report
   * - hold buffers by class (area um2)
     - scan 106 (7.8), functional 407 (29.6), memory 2,119 (152.6), ports 804 (67.8)
     - scan 48 (2.9), functional 200 (12.0), memory 948 (68.7), ports 349 (21.5)
     - hold classes at FF
   * - global route overflow, none
     - 262: M6 215, M4 15, M2 11, M7 10, M3 7, M5 4
     - 101: M6 59, M3 19, M2 9, M5 7, M7 4, M4 3 (missed)
     - make congestion
   * - power at the workload, TT, 211 mW or less
     - 216.1 mW
     - 215.3 mW (missed)
     - R14 sign-off power
   * - power by group, mW
     - clock tree 8.78, gates 0.12, clock pins 13.95, registers 5.96, logic 22.11, memories 161.74, leakage 3.44
     - clock tree 9.72, gates 0.40, clock pins 12.61, registers 5.94, logic 21.54, memories 161.72, leakage 3.42
     - make power-groups
   * - flops by gating
     - 10,972 behind 90 gates, 5,549 ungated
     - 12,403 behind 259 gates, 4,208 ungated
     - make power-groups
   * - cell area, below 15,347 um2
     - 15,346.7 um2
     - 15,342.5 um2
     - R14 sign-off goals
   * - setup, every mode, SS/TT/FF
     - +39.1 ps
     - +11.4 ps (func and capture SS)
     - R14 sign-off slack
   * - hold, every mode, SS/TT/FF
     - +2.3 ps
     - +2.9 ps (shift FF)
     - R14 sign-off slack
   * - skew per domain, 80 ps or less
     - 67.1 ps (scan_clk)
     - 49.9 ps (core_clk, scan_clk)
     - R14 layout report
   * - insertion, 350 ps or less
     - 336.2 ps
     - 334.4 ps routed; 367 ps estimated at the tree (failed)
     - R14 layout report
   * - SLVT share, 32% or less
     - 18.9%
     - 15.7%
     - R14 layout report
   * - static IR drop, 3% or less
     - 2.01%
     - 1.84%
     - R14 sign-off ir
   * - scan chains
     - 32 of 514 to 518 flops
     - 32 of 514 to 517 flops, 88 spare flops off them
     - R14 netlist checks
   * - clock slew at TT
     - met
     - 78.1 ps at one lockup latch against 60 (failed)
     - R14 sign-off clocks
   * - die, link fill (goals)
     - 50,137 um2, 98.79%
     - 50,137 um2, 98.79%
     - R14 sign-off goals
