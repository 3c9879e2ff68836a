Release 1.5 restart mend, layouts G1 to G3
==========================================

A Nak during a replay makes a restart due. Release 1.5's first layout (F2,
SIGNOFF PASS in R21) started that restart as soon as the replay reached a TLP
boundary in its reads, even while the last replayed beat still waited on TX
behind a low ``tx_ready``. The restart's first TLP was then fixed before an
Ack that came in the meantime could purge, and once the held TLP left, every
TLP from the old head was sent again. The same held where the replay had
loaded its last beat and a Nak or the timer started the next one.

The fix
-------

``release/1.5/replay_restart.patch`` stops a replay with a restart due at
the next TLP boundary, so that no further replayed beat is loaded, and lets
a replay or a restart take its first TLP only once no replayed beat waits in
the TX register. The framer gives that state as ``replay_waiting``
(``out_valid`` without ``out_new``), next to release 1.5's ``new_waiting``
for new beats. The patch is written on the lines of ``replay_start.patch``,
so ``make bench15-release`` leaves both out when it leaves that one out.

The bench's ``replay_restart`` check (``release/1.5/tb_restart.patch``) runs
six cases at the end of the replay run, each with eight one-beat TLPs. With
the patch the TLPs after the held one start at the first unpurged TLP. Without
it, every case sends TLPs 0 to 7 again after the held one:

=========  ==========  ====================  ======================
held TLP   Ack of TLP  sent with the mend    sent without it
=========  ==========  ====================  ======================
2          2           2, 3 to 7             2, 0 to 7
2          3           2, 4 to 7             2, 0 to 7
2          4           2, 5 to 7             2, 0 to 7
2          5           2, 6, 7               2, 0 to 7
2          1           2, 2 to 7             2, 0 to 7
7          4           7, 5 to 7             7, 0 to 7
=========  ==========  ====================  ======================

Where the Ack names the held TLP, the restart sends what the replay would
have sent next, so only REPLAY_COUNT shows it on the bench. A timer expiry
behind a held replayed TLP is not exercised (``tb/README.rst``, Not
covered).

Layouts
-------

G1 is the flow on the mended RTL with release 1.5's settings unchanged. It
met setup on the routed wires with more room than F2 (+6.4 ps against
+2.3 ps). A sign-off run on it (S5) passed every timing item but one, the
scan input of chain 7, which missed hold in shift at FF by 0.009 ps::

  scan_in[7] (in)                                     0.1679
  hold18957/Y (HB3xp67_ASAP7_75t_L)                   0.2058
  hold18958/Y (HB1xp67_ASAP7_75t_L)                   0.2176
  u_crossing.g_pc_store[0].first_reg[25]$_DFF_P_/SI   0.2176 arrival, 0.2176 required

The flow read +10.4 ps on the same path at its fast corner, with
``scan_in[0]``, ``[14]`` and ``[15]`` at +14.1, +15.1 and +14.0 ps, where
the sign-off read 3.9 to 5.4 ps. The layout's constraints time the scan
inputs from the mean scan_clk arrival with test_mode free, and the shift
mode's clock reference lies about 10 ps later on these paths. As with the
APB inputs, release 1.5's settings now keep 15 ps of hold in hand on the
scan inputs (``SCAN_IN_HOLD_MARGIN``). G2 is the flow from the tree stage on
with it. A sign-off ``--only slack`` run on G2 (S6) passed 63 of 63 items,
setup +13.0 ps and hold +5.3 ps.

The first release run on G2 (R22) stopped at the sign-off with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own``, since it asked for ``--release`` and ``--record`` together.
Its layout report then showed what G1 already had: the link domain's
latest clock pin at 349.9 ps routed and 356 ps at the tree stage, and
scan_clk spread over 103.3 ps in shift (259.5 to 362.8 ps), against 350 ps
and 80 ps. The latest pin was not a register but the retry buffer's bank 2
(``u_retry.g_bank[2].u_bank.u_macro/clk``). Its gated clock hangs on its
leaf, 31 um away, and reached the pin at 372.4 ps at the tree stage. The
step up the tree that mends this was taken back, because the link domain's
registers stood at 338 ps, within 2 ps of the 340 ps cap
(``MACRO_INSERTION_LIMIT``), and the cap looked at the registers alone. The
registers themselves ended at 318.4 ps routed.

Release 1.5 therefore judges a step with the memory's own pin counted among
its domain's latest arrivals (``MACRO_INSERTION_WITH_PIN``), as the layout
report counts it. A step that makes the memory earlier than the registers
that it delays is kept. G3 is the flow from the tree stage on with both
settings. Bank 2 climbed 3 levels and is clocked at 304.7 ps at the tree
stage, and every clock target is met at the tree stage and routed:

========================  ===========  ===========  ===========
routed, slow corner       F2           G2           G3
========================  ===========  ===========  ===========
core_clk                  264 to 328   263 to 327   262 to 327
link_clk                  243 to 308   280 to 350   275 to 323
scan_clk in shift         247 to 323   260 to 363   259 to 336
scan_clk skew in shift    75.8         103.3        77.3
========================  ===========  ===========  ===========

===  ==================================  ========  =======  =================  ========
run  change                              synth ps  tree ps  route ps           overflow
===  ==================================  ========  =======  =================  ========
F2   four mends (R21)                    -344.4    -7.0     +2.3, hold +10.1   105
G1   the restart mend                    -413.3    +10.4    +6.4, hold +9.1    119
G2   15 ps of hold in hand on scan_in    -413.3    +10.4    +3.8, hold +10.1   121
G3   memory pin counted at the cap       -413.3    +8.6     +4.6, hold +9.4    118
===  ==================================  ========  =======  =================  ========

Route figures are the flow's own after the second round of repair on the
routed wires, and overflow is ``make congestion``'s count. G3's overflow
lies where F2's did: 83 tracks on M6 over the pin edges of the memories (57
over the 64x64 register files, 22 over the 64x256 SRAMs and 4 over the
128x64 register files), and 35 among the standard cells.

G1's sign-off run S5 was stopped once G2 was chosen. 22 checks had
reported, 21 of them passed, among them equivalence, LVS, IR, coverage,
gate-level simulation and power on the mended RTL, and its bench, mutants,
DRC and clock checks did not run.

Release run R23
---------------

S7 ran ``signoff run signoff/trg15.toml --record --only
size,placement,routing,slack,power`` on G3 and wrote its rows in
``signoff.csv`` (setup +12.3 ps, hold +3.1 ps, 15,194.3 um2, 154.07 mW).
R23 started from a clean clone of commit 0791cfd with an empty build folder
and an empty HOME, and ran ``make release-1.5 NUM_CORES=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release`` in 139 minutes. The flow rebuilt G3's DEF
byte for byte (sha256 34def6d77733b239...), and the sign-off passed in 88
minutes::

  PASS  slack        63 of 63 items passed, 1295 s
  PASS  bench        18 of 18 items passed, 3235 s
  PASS  mutants      2 of 2 items passed, 4788 s
  PASS  clocks       27 of 27 items passed, 5264 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS trg15: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  figures: ... cell_area_um2=15194 ... power_mw=154.07 ... setup_slack_ns=0.012283 hold_slack_ns=0.003088 ...

The worst setup end is in the stage writer (func and capture at SS), and
the worst hold end is the retry buffer's write data from the TX register at
FF (+3.1 ps). The own checks followed on the same database::

  PASS  scan_flush: 32 chains, 16498 flops and 2 lockup latches, lengths 513 to 517
  PASS  reset_xcheck: 9778 samples of 8 control outputs in 4 phases, none unknown
  PASS  occ_capture (without delays)
  FAIL  occ_capture (SS and FF): capture 0: first core pulse on core_clk edge 3, not 4   (listed miss)
  OPEN  layout_report floorplan: listed misses open: utilization 58.5%
  OPEN  layout_report final: 49 checks, listed misses open: inverters 16458 (limit 10000)
  PASS  view_checks: Liberty at SS FF in func shift, and LEF
  PASS  power_groups: groups within 0.5% of the sign-off total
  FAIL  global route overflow 118 tracks, limit 0   (listed miss)
  PASS  same_lef: SIZE 273.078 x 183.6 um and 1059 pins equal
  12 passed, 0 failed, 1 listed misses open   (floorplan targets)
  PASS  bench15: every run on release 1.5's RTL
  PASS  bench15_release: 7 checks without their mends, 2 on release 1.4's RTL
  PASS  bench_four_state: 12 runs
  PASS  bench15_fill (release 1.5): 22 workloads, open in signoff/pending: 13, as in W1

The OCC capture simulation with routed delays failed in one of its four
captures at both corners. In capture 0 scan_en falls 67 ps after a core_clk
edge at the pins. On G3 it reaches the OCC's start synchronizer at 63.7 ps,
and that edge reaches the synchronizer's clock at 310.3 ps (SS), so the
synchronizer takes the fall on that edge and the first core pulse comes on
the third edge after the fall at the pins, not the fourth. On F2 scan_en
reached the synchronizer at 289.5 ps against 304.0 ps, outside that 67 ps,
and all four captures passed. The pulses come 2.67 ns after scan_en falls,
long after scan_en has settled at every scan enable (737.1 ps at SS), and
the windows keep their order, widths and gaps, so we read it as a limit of
the check, which counts edges at the pins and allows one edge late but none
early. It stays a listed miss (``release_1.5:occ_capture_timed:capture_0``).
``make release-1.5`` therefore ended with status 1.

Capture check and release run R24
----------------------------------

The Capture sequence counts the edges of step 2 from the point where the
fall of scan_en reaches OCC A's start synchronizer, at the edges of that
synchronizer's own clock. The check counted core_clk edges at the pins
instead, which the two agree on only while scan_en and the clock take about
the same time to reach the synchronizer. The check now probes the input and
clock pins of the synchronizer's first register, takes the fall's arrival
and the clock edges there from the simulation, and asks for the first core
pulse on the 4th edge exactly (commit b49a40e). The allowance of one late
edge is gone. Run O1 ran the mended check by hand on R23's routed netlist
and SDF, and R24 then ran the whole release from a clean clone of b49a40e.
Capture by capture at SS (R24, the same in O1)::

  capture core edge sync input sync edge  core from  core period  core width  windows end
        0         4     0.0546    0.1541     2.6689       0.8889      0.4503       8.9381
        1         4     0.0546    0.8224     3.3372       0.8889      0.4503       8.9381
        2         4     0.0546    0.3797     2.8945       0.8889      0.4503       8.9381
        3         4     0.0546    0.6038     3.1186       0.8889      0.4503       8.9381

The fall reaches the synchronizer 54.6 ps after the pin at SS and 26.5 ps
at FF in the simulation. In capture 0 it arrives 154.1 ps (SS) and 83.9 ps
(FF) ahead of the edge that takes it, which is the edge that the pin count
placed before the fall. The self-test gained three cases that must fail:
the window fed from the synchronizer's first register (edge 3), a third
register (edge 5, which the old check passed with its late edge), and a
register name that the netlist lacks.

=========================  ===========================  ==========================
OCC capture with delays    R23 (pin count, 1 late ok)   R24 (synchronizer count)
=========================  ===========================  ==========================
SS                         FAIL, capture 0 on edge 3    PASS, edge 4 in all four
FF                         FAIL, capture 0 on edge 3    PASS, edge 4 in all four
=========================  ===========================  ==========================

R24 ran ``make release-1.5 NUM_CORES=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release``
with an empty build folder and an empty HOME, in 130 minutes with status 0. The flow rebuilt G3's DEF byte
for byte (34def6d77733b239...), and the sign-off passed in 82 minutes with
the same figures line as R23::

  SIGNOFF PASS trg15: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  PASS  occ_capture: ... the first core pulse on core_clk edge 4 at OCC A's start synchronizer, windows apart and ended 8.94 ns after scan_en fell ...
  PASS  netlist_checks: scan flush, reset, capture without delays and at SS and FF, and layout report

The other own checks gave R23's lines. The check does not judge the
synchronizer register's setup time: an arrival 1 ps ahead of the clock
edge would count as taken on that edge.
