Runs
====

Each row is one layout run. Slack is the worst over all modes and corners
that the run reports: the flow's own timing for P1 and P2 (placed, SS), the
sign-off command's for R1 and later (extracted, SS, TT and FF). Overflow is
the global router's count of gcell edges over their adjusted capacity; DRC is
the detailed router's count at the end.

===  =======  =================  ============  ============  ===========  ========  =====  =============  ================
run  commit   stage reached      setup WNS ps  setup TNS ns  hold WNS ps  overflow  DRC    cell area um2  cells (flops)
===  =======  =================  ============  ============  ===========  ========  =====  =============  ================
P1   8d387d9  global placement   -61.8         n/a           8.3          n/a       n/a    n/a            97,589 (16,453)
T1   earlier  trial route        n/a           n/a           n/a          825       1,481  n/a            n/a
P2   32cafb4  placement          -42.2         n/a           8.0          n/a       n/a    14,910         97,712 (16,466)
R1   9f7fc61  GDS, sign-off      25.3          0             -107.4       1,258     0      n/a            n/a
R2   cf68d04  GDS, sign-off cut  n/a           n/a           n/a          1,318     0      n/a            n/a
R3   fb5bc4b  GDS, sign-off      5.3           0             -57.6        959       0      n/a            n/a
R4   trial    GDS, slack only    -13.9         -0.29         -0.1         753       0      n/a            n/a
R5   24c2a4b  GDS, sign-off      8.2           0             1.6          1,151     0      15,787         108,706 (16,502)
R6   2283a73  clean, sign-off    8.2           0             1.6          1,151     0      15,787         108,706 (16,502)
R7   45c3936  GDS                18.1 (flow)   0             4.5 (flow)   1,982     0      n/a            n/a
R8   dcc47a8  GDS, sign-off cut  51.3          0             -0.9         234       0      n/a            n/a
R9   1e112a7  clean, sign-off    23.7          0             5.5          334       0      15,262         101,132 (16,520)
R10  24d1306  clean, release     39.1          0             2.3          262       0      15,344         101,791 (16,520)
E1   trial    ECO, equivalence   n/a           n/a           n/a          n/a       n/a    n/a            n/a
E2   6093f9a  ECO, sign-off cut  39.1          0             2.3          n/a       0      n/a            n/a
E3   6093f9a  ECO, record        39.1          0             2.3          n/a       0      15,347         101,811 (16,521)
R11  faad410  clean ECO release  39.1          0             2.3          n/a       0      15,347         101,811 (16,521)
R12  d3e5482  clean, release     39.1          0             2.3          262       0      15,344         101,791 (16,520)
B0   trial    GDS, release 1.2   10.3 (flow)   0             3.2 (flow)   397       0      15,555         104,279 (16,521)
B1   trial    GDS, release 1.2   16.4 (flow)   0             3.9 (flow)   124       0      15,511         101,991 (16,521)
B7   trial    GDS, release 1.2   1.8 (flow)    0             3.0 (flow)   113       0      15,192         99,779 (16,521)
B12  e337331  GDS, release 1.2   8.6 (flow)    0             3.1 (flow)   86        0      15,319         100,854 (16,521)
R13  e337331  B12, sign-off      14.4          0             -3.8         86        0      15,319         100,854 (16,521)
B16  e1735d7  GDS, release 1.2   5.9 (flow)    0             9.4 (flow)   101       0      15,343         101,390 (16,521)
R14  3ba3b6c  clean, release     11.4          0             2.9          101       0      15,343         101,390 (16,521)
C1   trial    GDS, release 1.3   -23.6 (flow)  n/a           10.0 (flow)  63        n/a    n/a            n/a
C2   trial    GDS, release 1.3   -49.6 (flow)  n/a           10.1 (flow)  79        n/a    n/a            n/a
C3   trial    GDS, release 1.3   -42.3 (flow)  n/a           10.1 (flow)  79        n/a    n/a            n/a
C4   trial    GDS, release 1.3   -15.1 (flow)  n/a           10.0 (flow)  61        n/a    n/a            n/a
C5   trial    GDS, release 1.3   2.0 (flow)    0             9.9 (flow)   96        0      n/a            n/a
C6   0f61ea3  GDS, release 1.3   2.0 (flow)    0             9.9 (flow)   96        0      n/a            n/a
R15  0f61ea3  C6, record         9.0           0             3.7          96        0      15,436         n/a
C7   trial    GDS, release 1.3   0.9 (flow)    0             9.8 (flow)   96        n/a    15,436         n/a
R16  017b38b  clean, release     9.0           0             3.7          96        0      15,436         n/a
C8   trial    GDS, release 1.3   2.4 (flow)    0             10.0 (flow)  119       n/a    15,455         102,724 (16,521)
C9   trial    GDS, release 1.3   3.3 (flow)    0             9.8 (flow)   98        n/a    15,427         100,951 (16,521)
C10  trial    GDS, release 1.3   0.1 (flow)    0             9.6 (flow)   135       n/a    15,360         101,081 (16,521)
C11  trial    GDS, release 1.3   2.9 (flow)    0             10.0 (flow)  95        n/a    15,320         99,966 (16,521)
C12  trial    GDS, release 1.3   1.8 (flow)    0             9.9 (flow)   105       n/a    15,375         100,778 (16,521)
C13  55469b1  GDS, release 1.3   2.5 (flow)    0             10.1 (flow)  54        n/a    15,380         100,443 (16,521)
C14  trial    GDS, release 1.3   1.6 (flow)    0             10.1 (flow)  126       n/a    15,381         100,440 (16,521)
C15  trial    GDS, release 1.3   1.5 (flow)    0             10.0 (flow)  101       n/a    15,417         100,850 (16,521)
C16  trial    GDS, release 1.3   2.0 (flow)    0             10.0 (flow)  125       n/a    15,404         100,852 (16,521)
C17  6981c9c  GDS, release 1.3   0.9 (flow)    0             10.0 (flow)  95        n/a    15,385         100,491 (16,521)
R17  4f90d4f  clean, release     8.4           0             4.6          95        0      15,385         100,491 (16,521)
R18  4f90d4f  R17, record        8.4           0             4.6          95        0      15,385         100,491 (16,521)
S4   2f021cf  E3, record         8.4           0             4.6          n/a       0      15,385         100,491 (16,521)
R19  2f021cf  clean, release     8.4           0             4.6          n/a       0      15,385         100,491 (16,521)
R20  505cd6f  clean, release     8.4           0             4.6          n/a       0      15,385         100,491 (16,521)
U1   e227db5  floorplan, 1.0     n/a           n/a           n/a          n/a       n/a    n/a            n/a
U2   e227db5  GDS, release 1.3   n/a           n/a           n/a          n/a       n/a    n/a            n/a
F0   trial    GDS, release 1.5   2.2 (flow)    0             10.1 (flow)  99        n/a    15,321         100,427 (n/a)
F1   trial    GDS, release 1.5   -20.3 (flow)  -0.41         10.1 (flow)  n/a       n/a    n/a            n/a
T2   trial    routed, 1.5        -15.9 (flow)  -0.15         10.0 (flow)  n/a       n/a    n/a            n/a
F2   f60a397  GDS, release 1.5   2.3 (flow)    0             10.1 (flow)  105       n/a    15,220         98,674 (16,522)
S1   f60a397  F2, sign-off cut   8.0           0             6.0          105       n/a    15,220         98,674 (16,522)
S2   2a87403  F2, record         8.0           0             6.0          105       n/a    15,220         98,674 (16,522)
R21  1e74020  clean, release     8.0           0             6.0          105       0      15,220         98,674 (16,522)
G1   trial    GDS, release 1.5   6.4 (flow)    0             9.1 (flow)   119       n/a    n/a            n/a
S5   f85d7be  G1, sign-off cut   39.6          0             -0.01        119       n/a    n/a            n/a
G2   765d52a  GDS, release 1.5   3.8 (flow)    0             10.1 (flow)  121       n/a    n/a            n/a
S6   765d52a  G2, slack only     13.0          0             5.3          121       n/a    n/a            n/a
R22  5fdc6b5  clean, stopped     n/a           n/a           n/a          121       n/a    n/a            n/a
G3   ba6caf4  GDS, release 1.5   4.6 (flow)    0             9.4 (flow)   118       n/a    15,194         98,559 (16,522)
S7   ecf61a9  G3, record         12.3          0             3.1          118       n/a    15,194         98,559 (16,522)
R23  0791cfd  clean, release     12.3          0             3.1          118       0      15,194         98,559 (16,522)
R24  b49a40e  clean, release     12.3          0             3.1          118       0      15,194         98,559 (16,522)
===  =======  =================  ============  ============  ===========  ========  =====  =============  ================

- P1 and P2: ``make ci-flow`` at SS with 5% OCV and scan flops. P2 added the
  register behind tx_ready and the used-row register of the stage writer,
  which met the placed goals (core -42.2 ps against -44, link +17.7 ps
  against -50).
- T1 was a trial global and detailed route of an earlier netlist. 1,246 of its
  1,481 violations were M4 corner-spacing faults at the pin edge of the east
  history column. It decided that the macro places must stay on the legal
  placement grid and that the history column needs more pin-side room.
- R1 is recorded in ``r1_first_signoff.rst`` and ``netlist_checks.rst``, R2
  to R5 in ``r2_to_r5_closure.rst``. R4 was a layout of its own with two of
  R5's three fixes; only its slack, electrical and crossings checks ran.
- R6 rebuilt R5's layout from a clean checkout and passed the whole
  sign-off, ``record`` included (``r6_clean_signoff.rst``).
- R7 and R8 carry the RTL changes after the freeze, the hold fixes and the
  staging floorplan (``r7_r8_closure.rst``).
- R9 was the whole run with ``--record`` on the closed layout
  (``r9_record.rst``). R10 is the release run (``r10_release.rst``); its
  figures were recorded by a ``--record`` run of the checks that give them.
- R5 is the layout of R6. Its cells exclude 116,094 fill and 7,881 tap
  cells; synthesis gave 85,819 cells, and instance counts by class after each
  stage are in ``r2_to_r5_closure.rst``.
- E1 to E3 and R11 are release 1.1's ECO on R10's routed database
  (``r11_eco.rst``). Their layout is R10's with 33 cells added and 13
  removed, so global routing was not run again. E1 found two false net
  reuses in the plan by the equivalence check. E2 passed ``frozen``,
  ``equiv``, ``rtl`` and ``slack``. E3 recorded release 1.1's figures. R11 is
  the release run of release 1.1 from a clean checkout (``make
  eco-signoff``).
- R12 is release 1.0's whole run again from a clean checkout after release
  1.1 landed: the same DEF as R10 and SIGNOFF PASS with ``--release``
  (``r11_eco.rst``).
- B0 to B16 are the trials of release 1.2's layout (``r12_layout.rst``):
  slack is the flow's after the repair on the routed wires, and the cell
  count is the layout report's standard cells, spares included. R13 is the
  sign-off run with ``--record`` on B12's database; it found hold short at
  FF and the drop over its limit, which B16 mends.
- R14 is release 1.2's release run from a clean checkout (``make
  release-1.2``, database B16): SIGNOFF FAIL on one lockup latch's clock
  slew and the open power goal (``r12_layout.rst``).
- C1 to C7 are the trials of release 1.3's layout (``r13_layout.rst``),
  slack and counts as for B0 to B16. R15 is the sign-off run with
  ``--record`` of the checks that give the main figures, on C6's database;
  its rows in ``signoff.csv`` were committed in 017b38b, the commit that R16
  started from. C7 tried the power recovery again for area.
- C8 to C17 are the area attempts of release 1.3 (``r13_layout.rst``, Area
  attempts), slack and counts as for B0 to B16, from C6's synthesis but C8.
  The commits named are those whose settings rebuild the run; C13's and
  C17's DEFs were rebuilt from them (8337aed6... and f1fdf9ea...). C8's RTL
  patch is in the history at 2132fb7.
- R17 is release 1.3's release run from a clean checkout (``make
  release-1.3``, database C17): SIGNOFF PASS with ``--release``
  (``r13_layout.rst``, Release run R17). R18 ran ``signoff run
  signoff/trg13.toml --record --only size,placement,routing,power,slack,
  exceptions,constrained`` on R17's database, which renewed release 1.3's
  rows in ``signoff.csv``; the bench's row is R15's, for the same bench.
- E1 to E3 are release 1.4's metal-only ECO on release 1.3's database
  (``make eco14``, 8 threads, ``r14_eco.rst``). E1 was stopped, E2 stopped at
  the chain list, and E3 gave DEF a7ffb170.... S1 ran ``signoff run
  signoff/trg14.toml --only frozen,equiv,rtl,lock`` on E3: 4 passed, cells
  added, removed, resized and moved 0, nets rerouted 37. S2 is the layout
  and timing part of the same configuration on E3, and S3 its function,
  power and mutant part with the bench patch of fa0d666 (``r14_eco.rst``).
- S5 ran ``--only design,bench`` at commit 2f021cf with the bench's fixes,
  and passed both. S4 then ran ``signoff run signoff/trg14.toml --record
  --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc``
  on E3's database, which wrote release 1.4's rows in ``signoff.csv``.
- R19 ran ``make release-1.4`` from a clean clone of 2f021cf with an empty
  build folder and HOME. It rebuilt release 1.3's DEF (f1fdf9ea...) and
  E3's (a7ffb170...), and 26 checks passed, gatesim 24 of 24 and mutants
  (30 of 30, 20 of 20 control) among them. It failed record, since
  ``signoff.csv`` had no row for release 1.4 yet, and clocks, sdc,
  constrained and exceptions, whose timing runs were stopped while they ran
  by a kill meant for another run's processes. Its own checks passed. It is
  no verdict on the design.
- R20 is release 1.4's release run from a clean clone of 505cd6f (``make
  release-1.4``, 126 minutes): SIGNOFF PASS with ``--release``, 31 checks
  passed, DEFs f1fdf9ea... and a7ffb170..., every own check passed with the
  inverters listed (``r14_eco.rst``, Release run R20).
- U1 and U2 measured the starting utilization with scan flops as placed:
  58.8% for release 1.0 (``make floorplan``) and 58.6% for release 1.3
  (``make RELEASE=1.3 final``, which rebuilt DEF f1fdf9ea... byte for
  byte). Both are listed misses.
- F0 to F2 and T2 are release 1.5's layout trials (``r15_layout.rst``). F0
  laid out release 1.4's RTL in release 1.5's folder, F1 the four mends, T2
  F1's placement again from the tree on with every end within reach
  repaired, and F2 the mends with the freed total summed beside its
  distance. S1 ran ``signoff run signoff/trg15.toml --only
  slack,electrical`` on F2: 63 of 63 and 19 of 19 items passed. W0 and W1
  are the link fill runs on release 1.4's and 1.5's RTL. S2 ran ``signoff
  run signoff/trg15.toml --record --only size,placement,routing,slack,
  exceptions,constrained,sdc`` on F2 (80 minutes, the exceptions' audits
  single-threaded), and S3 ``--record --only bench,power`` with the bench
  patches of 2d49a36 and dfcca5b (power 154.52 mW, link fill 98.79%). They
  wrote release 1.5's rows in ``signoff.csv``.
- CI1 ran ``.ci/run`` with release 1.5's steps in a clone of 8eeb249 without
  HOME: 12 of 12 steps passed in 4,136 s, the check of the new tests without
  their mends taking 1,776 s of it.
- R21 is release 1.5's release run from a clean clone of 1e74020 (``make
  release-1.5``): SIGNOFF PASS with ``--release``, 29 checks passed in 101
  minutes of sign-off, F2's DEF rebuilt byte for byte (4ccd40e8...), every
  own check passed with the listed misses open (``r15_layout.rst``, Release
  run R21).
- G1 to G3 are release 1.5's layouts with the restart mend
  (``r15_restart.rst``). S5 ran the whole sign-off on G1 and was stopped
  once G2 was chosen, after 22 checks had reported, with one hold miss in
  shift at FF (-0.009 ps, ``scan_in[7]``). The message of commit 765d52a
  calls it S4, the name of an earlier record run on E3. S6 ran ``--only slack`` on G2.
  R22 was a release run from a clean clone of 5fdc6b5 that asked for
  ``--release`` and ``--record`` together, which the sign-off refuses
  (SIGNOFF ERROR), and its own checks showed the link domain's memory pin at
  349.9 ps and scan_clk skew of 103.3 ps in shift. S7 ran ``signoff run
  signoff/trg15.toml --record --only size,placement,routing,slack,power`` on
  G3 and wrote release 1.5's layout rows in ``signoff.csv``. The exception
  counts, the timed endpoints and the link fill kept S2's and S3's rows.
- CI3 ran ``.ci/run`` in a clone of 0791cfd without HOME, beside R23: 12 of
  12 steps passed in 4,234 s, the check of the new tests without their
  mends taking 2,130 s of it. CI2, the same on 5fdc6b5, was stopped after
  five steps had passed, once the flow changed.
- R23 is release 1.5's release run on G3 from a clean clone of 0791cfd
  (``make release-1.5``): SIGNOFF PASS with ``--release``, 29 checks passed
  in 88 minutes of sign-off, G3's DEF rebuilt byte for byte (34def6d7...),
  the own checks passed with the listed misses open, except the OCC capture
  simulation with routed delays in capture 0 at SS and FF, also listed
  (``r15_restart.rst``, Release run R23).
- O1 ran the OCC capture check of commit b49a40e, which counts the first
  core pulse at OCC A's start synchronizer, by hand on R23's routed netlist
  and SDF: SS and FF passed, edge 4 in all four captures.
- R24 is release 1.5's release run on G3 from a clean clone of b49a40e
  (``make release-1.5``, status 0): SIGNOFF PASS with ``--release``, 29
  checks passed in 82 minutes of sign-off with R23's figures, G3's DEF
  rebuilt byte for byte, and every own check passed with the listed misses
  open, the OCC capture simulation with routed delays at SS and FF among
  them (``r15_restart.rst``, Capture check and release run R24).
- CI4 ran ``.ci/run`` in a clone of 9bf0345 without HOME, after R24: 12 of
  12 steps passed in 3,759 s, the check of the new tests without their
  mends taking 1,782 s of it.
- W2 ran ``model/fill_sweep.py`` with the fill bench of R23 on release 1.5's
  RTL: one workload a size from 32 to 272 B in steps of 4 B, 122 workloads
  in 10 s at 12 threads. Fill payloads stayed below 98% at 25 of 61 sizes
  and copy payloads at 43, lowest 59.84% at 196 B (``r15_layout.rst``).
