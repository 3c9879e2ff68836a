R6: whole sign-off from a clean checkout
========================================

Commit 2283a73 was checked out into an empty folder with an empty build
folder, and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=4`` rebuilt the layout from
the RTL to GDS, wrote the views, ran the whole sign-off and then the
project's own checks. The flow took about 18 minutes and the sign-off 79
(86 minutes in all, with the own checks). The RTL is the frozen one of commit
d7795d3 and the flow that of R5, so the layout is R5's again.

::

  PASS  record       16 of 16 items passed, 0 s
  figures: bench_link_fill_pct=98.79 synth_cells=85795 die_area_um2=50137 core_area_um2=48183
    cell_area_um2=15787 wire_length_um=9.7248e+05 power_mw=215.86 period_ns=0.8889
    setup_slack_ns=0.008226 hold_slack_ns=0.001592 timed_endpoints=1.0839e+05 exceptions=13
    excepted_endpoints=13334 max_delays_ns=0.888
  SIGNOFF PASS trg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run with ``runs/signoff.csv`` and found
every figure equal, so the flow repeats exactly at 8 threads. The new goal
``die_area_um2`` (at most 50,550 um2) passed at 50,137 um2. The own checks
passed:

::

  PASS  scan_flush: 32 chains, 16478 flops and 2 lockup latches, lengths 512 to 518, every stream out whole
  PASS  reset_xcheck: 9778 samples of 8 control outputs in 4 phases, none unknown (16 s)
  PASS  occ_capture: 4 captures of 2 core, 2 link and 1 APB pulses, windows apart and ended 9.87 ns after
        scan_en fell, APB pulse 3 cycles after, 42 shift pulses at every root (3 s)
  PASS  layout_report final: 27 checks, 232681 instances, 16502 flops, SLVT 21.8%, utilization 62.8%

Not applicable: ``frozen`` (no frozen layout is named), ``antenna`` (ASAP7
has no antenna rules), ``rebuilt`` (no committed views yet), ``levels`` (no
hardened block) and ``faults`` (no project fault is listed). The margins are
those of R5: setup +8.2 ps at SS after the routed ECO, hold +1.6 ps in shift
at FF, and 9,436 hold buffers. Closure of the overflow at global
route, the synthesized depth and the hold count continues from R7.
