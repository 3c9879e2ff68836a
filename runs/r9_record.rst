R9: whole sign-off of the closed layout, with --record
======================================================

A clean clone of commit 1e112a7 (the RTL and flow of R8 with 10 ps of hold
kept on the APB inputs) with an empty build folder ran ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` in 92 minutes.

::

  figures: bench_link_fill_pct=98.79 synth_cells=87229 die_area_um2=50137 core_area_um2=48183
    cell_area_um2=15262 wire_length_um=1.0705e+06 power_mw=216.13 period_ns=0.8889
    setup_slack_ns=0.023678 hold_slack_ns=0.00552 timed_endpoints=1.085e+05 exceptions=13
    excepted_endpoints=13334 max_delays_ns=0.888
  SIGNOFF FAIL trg (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every check passed but ``rebuilt``. The Liberty files committed in
``views/`` had been written from R8's layout, and the APB hold margin
changed the layout from the tree on. ``record`` is not applicable in a
``--record`` run.

The capture-mode hold miss of R8 is gone (worst hold +5.5 ps). Two faults
showed in the own checks after the sign-off:

::

  FAIL  layout_report final: 3 of 27 checks failed, the first: func core_clk u_test_ctl.u_occ_core.u_mux.u_out skew 89 ps

- core_clk skew was 89.4 ps (limit 80). The earliest sinks were the memories
  that the tree hook clocks ahead for hold. Their bound, 70 ps ahead of the
  latest register, was taken on estimated wires at the tree without derates,
  and grew to 89 ps on the routed wires with the mode's derates. The bound is
  now 50 ps (commit 24d1306), which gave 62.7 ps in R10.
- ``make view-checks`` failed at SS in func on the link ports, with the model
  10.4 to 11.4 ps late. The free test_mode and scan_en nets had been buffered
  with slow cells in the layout, and the timer gave their slew to the clocks
  at the mux outputs when the Liberty was written. The selects now get a
  transition of 0 there (commit 3fe27fc), and the check passes with 1.2 ps.
- The make target stopped at the first failing own check, so the layout
  counts and the view checks did not run in R9. It now runs all of them.

The scan flush (32 chains, 514 to 518 flops), the four-state reset
simulation and the OCC capture simulation without delays and at SS and FF
passed.
