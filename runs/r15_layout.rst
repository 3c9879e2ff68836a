Release 1.5 layout, runs F0 to F2
=================================

Release 1.5 mends four faults of release 1.4's function (the PCI Express
LCRC and DLLP CRC, the credit limits at the rise of LINK_CTRL.ENABLE, chunks
dropped in a flush without their record, and a replay fixed behind a new TLP
still waiting on TX) and is laid out anew, in release 1.0's outline with
release 1.3's flow settings, in ``build/trg15`` on ``signoff/trg15.toml``.
Each trial ran the flow to GDS at 6 or 8 threads in 5 to 10 minutes. Figures
are the flow's own unless a sign-off run is named: worst setup after the
repair that follows the tree (placement-estimated wires, SS), worst setup and
hold after the repair on the routed wires, overflow from the global router's
final report, and counts from ``make layout-counts``.

Runs
----

===  ======================================  ==========  ==========  ==========  ========  ============  ==========
run  change                                  synth ps    tree ps     route ps    overflow  cell um2      inverters
===  ======================================  ==========  ==========  ==========  ========  ============  ==========
F0   release 1.4's RTL, release 1.5 folder   n/a         -20.3       +2.2        99        15,321.4      16,752
F1   the four mends                          -322.1      -71.6       -20.3       n/a       n/a           n/a
T2   F1's placement, close within reach      -322.1      -68.5       -15.9       n/a       n/a           n/a
F2   freed total summed beside its distance  -344.4      -7.0        +2.3        105       15,220.1      15,988
===  ======================================  ==========  ==========  ==========  ========  ============  ==========

Synthesis figures are its own estimate, by fan-out and before any repair.
T2 is a trial on a copy of F1's build folder from the tree stage on, kept
outside the project.

What held F1 back
-----------------

F1 ended the repair after the tree 71.6 ps short at
``u_crossing.freed_total[8]``, in link_clk. The miss was over 4% of the
period, so the repair stopped at that end and left 207 ends short. On the
routed wires four rounds of repair ended at -20.3 ps, at
``u_stage_writer.pc_ptr[6]`` and ``np_ptr[5]``, from
``u_respacer.g_record[0].cls``. That path held 662 ps of logic and lost
53 ps to skew. Two repairs on F1's routed database, with the wires routed
and extracted again after each round and the clock trees evened out, gained
2.6 ps and were not kept.

T2 had the repairs from the tree on close every end within reach once the
worst stays missed (``CLOSE_REACHABLE``, ``tools/README.rst``). It closed
the stage writer's ends, and left only ``u_crossing.freed_total`` short, 32
ends at -15.9 ps on the routed wires. That path runs from ``cpl_head``
through the 16-entry Cpl list's read (about 200 ps), the ring distance's
subtraction as a ripple of full adders (260 ps), its wrap and the compare
with the P distance (130 ps), and the 10-bit sum into ``freed_total``
(250 ps), in series::

  u_crossing.cpl_head[1]$_DFF_P_/QN  252.1
  _127635_/CON (FAx1_ASAP7_75t_SL)   435.9    first of 8 full adders
  _132336_/Y (OA21x2_ASAP7_75t_SL)   718.1    wrap and compare
  _147872_/CON (FAx1_ASAP7_75t_SL)   867.5    first of 8 full adders
  _151080_/CON (FAx1_ASAP7_75t_SL)  1082.7

The fix
-------

``release/1.5/freed_timing.patch`` sums the freed total after a Cpl beside
the ring distance: the freed total less the ring offset comes from registers
alone, the Cpl offset is added to it and to it plus the ring size at once,
and the ring distance's sign picks one. The function is unchanged. We
proved the new sum and distance equal to the old ones for every value of
the Cpl offset, the ring offset and the freed total, with Yosys's SAT
prover on a miter of both (``sat -prove``, 28 free inputs, once, not part of
the flow). The same proof failed on a copy that leaves out the drop of bit
9, which the ring distance makes where the wrapped distance reaches 512.

F2 has the patch and ``CLOSE_REACHABLE``. The tree stage ended 7.0 ps short
on three ends in the stage writer, and the second round on the routed wires
met setup (+2.3 ps) and hold (+10.1 ps).

F2's figures
------------

===================================  ===========================================
check                                F2
===================================  ===========================================
sign-off slack and electrical        PASS, setup +8.0 ps, hold +6.0 ps, 63 of 63
                                     items (run S1, ``--only slack,electrical``)
equivalence, placed netlist          16 of 16 units proved in 67 s
cell area (sign-off count)           15,220.1 um2 (goal 15,400)
utilization at the floorplan         58.5% with scan flops as placed (56 +- 2%,
                                     missed)
skew, routed                         63.6 ps core_clk, 65.3 ps link_clk,
                                     75.8 ps scan_clk (whole domain)
insertion, routed                    327.6 ps core_clk, 308.4 ps link_clk,
                                     322.8 ps scan_clk (325.0, 307.2 and
                                     317.0 ps at the tree stage)
SLVT share                           13.8%
hold buffers                         1,320 (84.3 um2) after routing
inverters                            15,988 (missed, at most 10,000)
overflow at global route             105 tracks (missed)
===================================  ===========================================

The overflow lies where release 1.3's lay: 70 tracks on M6, 47 of them
over the pin edges of the 64x64 register files and 19 over the 64x256
SRAMs, and 35 among the standard cells. The detailed router closed it.

Link fill
---------

The requirement asks for full rate for every TLP of 32 bytes or more at
1.8:1 or better, and the specification's limit is now a link fill of at
least 98% at every such size, with fill and copy payloads. ``make
RELEASE=1.5 bench15-fill`` runs 22 workloads of ``model/fill_cases.py``:
posted TLPs of 32 to 512 bytes with a 4-DW previous header and a delta DW,
RATIO 0, every class INFINITE, ``tx_ready`` high and an Ack after every
fourth TLP, each once with fill payloads and once with copies 64 to 964 DW
behind the end of the history. Every workload is at 2:1 or better. Link fill
is framed DWs over 16 times the link cycles, over 450 TLPs in steady state.
Run W1 measured release 1.5's RTL. Run W0, the same bench on release 1.4's
RTL (``make RELEASE=1.5 bench15-fill-release14``), gave the same figures:

=====  ========  ========
size   fill %    copy %
=====  ========  ========
32 B   100.00    99.38
40 B   84.46     90.86
48 B   98.56     93.53
64 B   100.00    100.00
72 B   70.31     70.40
80 B   77.34     75.38
104 B  98.56     88.26
136 B  72.37     72.42
144 B  76.39     81.68
256 B  100.00    85.42
512 B  100.00    100.00
=====  ========  ========

Thirteen workloads miss, and each stands in ``signoff/pending`` with its
figure.

Run W2 (``python3 model/fill_sweep.py SIMV WORK 12``, with the fill bench
that R23 built from release 1.5's sources) makes the same workload at every
size from 32 to 272 B in steps of 4 B, 122 workloads, and runs each on that
bench. It gave W1's figures at W1's sizes, and showed the miss to be wider
than W1's sizes suggest:

=====  ===============================================  =================
kind   sizes below 98%                                  lowest
=====  ===============================================  =================
fill   36-44, 68-80, 100, 124, 132-144, 156, 188,       59.84% at 196 B
       196-208, 220, 252, 260-272 (25 of 61)
copy   36-48, 68-108, 124-144, 156-168, 188-212, 220,   59.82% at 196 B
       228, 232, 244-272 (43 of 61)
=====  ===============================================  =================

A size where this one workload reaches 98% is not shown to meet the limit:
other workloads of the same size, with another address delta or timestamps,
may place the chunks differently, and W2 did not run them. The sweep stands as one row
(``release_1.5:fill:sweep``) beside W1's thirteen. The script fails when a
run gives no figure, as it did for every workload with ``/bin/false`` in
place of the bench. Counters and a trace of the core side on release 1.4's RTL, kept out
of the project, show the link side waiting for work in every case
(``pick_ready`` high in 800 of 800 link cycles at 72 B). Two causes lie in
the core side:

- At 40 B the history never pairs two fill commands, because two fills share
  one 8-DW store and the first may be at most 4 DW, and these payloads are 6
  DW. The stage writer then ends one TLP a core cycle, where 40 B needs
  1.185, and 1/1.185 is the 84.4% measured.
- At 72, 80, 136 and 144 B, and with copies at 48, 104 and 256 B, the stage
  writer takes a chunk pair only when both chunks fit by window position 17,
  and holds the pair for a cycle where a TLP's payload runs past it. The
  history cannot hold its memory output, so a held read is dropped and read
  again, which costs two core cycles with no chunk valid. At 72 B the
  pattern repeats every 6 core cycles with 3 TLPs ended, 0.5 a cycle
  against 0.711 needed.

Meeting the limit needs a fill pattern of each history slot's own, a
two-deep output buffer in the history and a kept chunk in the stage writer,
about 0.5 to 1 k flops and new logic on the stage writer's chunk select, whose
paths end within a few ps of the period. That is a functional change of two
units with its own verification, so release 1.5 lists the misses.

Release run R21
---------------

R21 started from a clean clone of commit 1e74020 with an empty build folder
and an empty HOME, and ran ``make release-1.5 NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` in 151 minutes. The flow rebuilt F2's DEF byte for
byte (sha256 4ccd40e885b87061...), and the sign-off passed in 101 minutes::

  PASS  slack        63 of 63 items passed, 2318 s
  PASS  gatesim      24 of 24 items passed, 3938 s
  PASS  mutants      2 of 2 items passed, 4956 s
  PASS  clocks       27 of 27 items passed, 6082 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trg15: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  figures: ... cell_area_um2=15220 ... power_mw=154.52 ... setup_slack_ns=0.007999 hold_slack_ns=0.005979 ...

``lock`` had no locked copy beside the clone to compare, and the
configuration freezes nothing and plants no fault of its own. The own checks
followed on the same database::

  PASS  scan_flush: 32 chains, 16498 flops and 2 lockup latches, lengths 514 to 516
  PASS  occ_capture (without delays, SS and FF)
  OPEN  layout_report floorplan: listed misses open: utilization 58.5%
  OPEN  layout_report final: 49 checks, listed misses open: inverters 15988 (limit 10000)
  PASS  view_checks: Liberty at SS FF in func shift, and LEF
  FAIL  global route overflow 105 tracks, limit 0   (listed miss)
  PASS  same_lef: SIZE 273.078 x 183.6 um and 1059 pins equal
  12 passed, 0 failed, 1 listed misses open   (floorplan targets)
  PASS  bench15: every run on release 1.5's RTL
  PASS  bench15_release: 6 checks without their mends, 2 on release 1.4's RTL
  PASS  bench_four_state: 12 runs
  PASS  bench15_fill (release 1.5): 22 workloads, open in signoff/pending: 13

Memories take 100.9 mW of the 154.5 mW by ``make power-groups``, 56.9 mW of
it in their tables and 44 mW the specified ``macro_mw``, against 57.0 mW in
release 1.4.
