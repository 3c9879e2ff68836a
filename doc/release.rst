Maturin-TRG release 1.0
=======================

Release 1.0 is the ``trg`` block as of this document's commit: the RTL, the layout
that ``make final`` builds from it (commit 24d1306 for the layout, 7832487
for the committed views, 91a7617 for the recorded figures), the hand-off
views and the documents.

Release run
-----------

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

Contents
--------

- ``views/trg.lef``, ``views/trg_SS.lib``, ``views/trg_TT.lib`` and
  ``views/trg_FF.lib``, written by ``make views``. ``make views`` also writes
  the GDS, the routed netlist, the SPEF and one SDC a mode into
  ``build/trg/views``; those are not committed.
- ``doc/spec.rst``, ``doc/interface.rst`` and ``doc/integration.rst``.
- ``runs/``, with the record of each deciding run and the sign-off figures.

Changes since the RTL freeze
----------------------------

- Respacer: each lane multiplies its own timestamp, and only the
  accumulation stays in the loop.
- Ingress, history and crossing: late decisions pick among results formed
  from registers.
- Stage writer: an idle lane's mask bounds are 0, so no unreset data reaches
  the staging memories.

Known limitations
-----------------

- The memories have typical-only timing views and the specified power, so
  their slack, hold, power and IR figures are estimates.
- The decoder refuses a Deferrable Memory Write with more than 8 DW of
  payload (``doc/spec.rst``, Limitations).
- Targets not met, none of them a sign-off check: 262 tracks over capacity
  at global route (none wanted), two rebuilder endpoints 2.2 ps past the 5%
  depth target at synthesis, 3,436 hold buffers where a third of R5's 9,436
  was the aim (memory inputs), and one surviving control mutant. The README
  gives each with its cause.
