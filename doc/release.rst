Maturin-TRG releases
====================

Release 1.2
-----------

Release 1.2 is a new base layout of release 1.1's function: the same RTL
(release 1.0's with ``eco/rtl.patch``), the same bench, and release 1.0's
outline and pins, so that the chip top takes it in place of release 1.1 as
it is. Its LEF equals release 1.0's in size and all 1,059 pins. It is built
by ``make release-1.2`` from its own settings (``release/1.2/``) in its own
build folder (``build/trg12``), and signed off on ``signoff/trg12.toml``.
Releases 1.0 and 1.1 are untouched: at head, ``make final`` and ``make eco``
give the DEFs of R10 and R11 byte for byte.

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
LEF against release 1.0's, signed off ``signoff/trg_eco.toml`` with the
release bars, and ran the own checks on the ECO's database::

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
