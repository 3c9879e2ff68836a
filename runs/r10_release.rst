R10: release run
================

A clean clone of commit 7832487 (layout of commit 24d1306 and its views) with
an empty build folder ran ``make final views NUM_CORES=8`` in 5 minutes. The
figures of that layout were recorded by a ``--record`` run of the bench,
size, placement, routing, power, slack, constrained and exceptions checks in
another clone (commit 91a7617), and the final DEF of both clones was the same
byte for byte. After that commit was pulled, ``make signoff NUM_CORES=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` wrote the views again, ran the whole
sign-off with the release bars and then the own checks, in 87 minutes.

::

  PASS  rebuilt      4 of 4 items passed, 5 s
  PASS  slack        63 of 63 items passed, 1755 s
  PASS  ir           2 of 2 items passed, 1806 s
  PASS  drc          3 of 3 items passed, 3120 s
  PASS  mutants      2 of 2 items passed, 3369 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_link_fill_pct=98.79 synth_cells=87229 die_area_um2=50137 core_area_um2=48183
    cell_area_um2=15344 wire_length_um=1.0684e+06 power_mw=216.08 period_ns=0.8889
    setup_slack_ns=0.039055 hold_slack_ns=0.002329 timed_endpoints=1.085e+05 exceptions=13
    excepted_endpoints=13334 max_delays_ns=0.888
  SIGNOFF PASS trg: 30 passed; not applicable: frozen, antenna, levels, faults

Worst slack by mode and corner (ps):

=======  ========  ======  ======  =======  ======  ======
mode     setup SS  TT      FF      hold SS  TT      FF
=======  ========  ======  ======  =======  ======  ======
func     +39.1   +180.1  +234.7  +26.2   +14.9   +2.3
shift    +190.0  +379.6  +478.5  +25.9   +14.9   +2.3
capture  +39.1   +180.1  +234.7  +26.2   +14.9   +2.3
=======  ========  ======  ======  =======  ======  ======

IR drop 1.87% on VDD and 2.01% on VSS. The own checks all passed:

::

  PASS  scan_flush: 32 chains, 16496 flops and 2 lockup latches, lengths 514 to 518, every stream out whole
  PASS  reset_xcheck: 9778 samples of 8 control outputs in 4 phases, none unknown (14 s)
  PASS  layout_report final: 27 checks, 224187 instances, 16520 flops, SLVT 18.1%, utilization 61.9%
  PASS  view_checks: Liberty at SS FF in func shift, and LEF

OCC capture on the routed netlist, without delays, then with the SDF at SS
(late) and at FF (early), from the sign-off parasitics:

::

  capture core edge  core from  core period  core width     gap  link period  link width  windows end  apb pulse
        0         4     3.5586       0.8889      0.4519  3.5620       1.0000      0.5053       9.9458    27.6688   (SS)
        0         4     3.5280       0.8889      0.4526  3.5538       1.0000      0.5049       9.9166    27.6007   (FF)
  PASS  occ_capture: 4 captures of 2 core, 2 link and 1 APB pulses, windows apart and ended 9.87 ns after scan_en fell
  PASS  occ_capture: 4 captures of 2 core, 2 link and 1 APB pulses, windows apart and ended 9.95 ns after scan_en fell (SS)
  PASS  occ_capture: 4 captures of 2 core, 2 link and 1 APB pulses, windows apart and ended 9.92 ns after scan_en fell (FF)

Each OCC gives exactly two pulses at the functional period at its domain's
register clock pins (0.8889 ns core, 1.0 ns link), the core and link windows
stay at least 2.77 ns apart, and the APB pulse comes 3 scan_clk periods after
the fall of scan_en. Not applicable: ``frozen``, ``antenna`` (ASAP7 has no
antenna rules), ``levels`` and ``faults`` (no project fault is listed). The
misses that stand are in the README's Open list.
