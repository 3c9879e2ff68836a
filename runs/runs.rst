Runs
====

======  ==========================  ===========  ==========  =====  ========  ===  =======================
run     stage reached               WNS core     WNS link    hold   overflow  DRC  cells (flops)
======  ==========================  ===========  ==========  =====  ========  ===  =======================
P1      global placement, scan      -49.5 ps     -61.8 ps    8.3    n/a       n/a  97,589 placed (16,453)
T1      trial route (not kept)      n/a          n/a         n/a    825       1481 n/a
======  ==========================  ===========  ==========  =====  ========  ===  =======================

P1 is ``make ci-flow`` on commit 8d387d9 (SS, 5% OCV, scan flops). Synthesis
gave 89,870 cells and 16,453 flops; the core is 270.5 x 180.4 um at 56.0%.

- core_clk worst path: ``u_crossing.pc_freed_rows`` to ``u_stage_writer.left``.
- link_clk worst path: ``tx_ready`` (450 ps input delay) to the 32-bit
  TLP_COUNT increment, which needs a register behind the port.

T1 was a trial global and detailed route of an earlier netlist. 1,246 of its
1,481 violations were M4 corner-spacing faults at the pin edge of the east
history column. It decided that the macro places must stay on the legal
placement grid and that the history column needs more pin-side halo.
