Release 1.3 layout, runs C1 to C6
=================================

Release 1.3 puts a clock gate in front of each memory port
(``release/1.3/memory_gates.patch``) on release 1.2's layout settings, in
its own build folder (``build/trg13``) with its own sign-off configuration
(``signoff/trg13.toml``). Each trial ran the flow to GDS at 8 threads in 4
to 7 minutes, C4 and C5 at 7 threads side by side. Figures are the flow's
own unless a sign-off run is named: worst setup after the repair that
follows the tree (placement-estimated wires, SS), worst setup and hold after
the repair on the routed wires, overflow from the global router's final
report, and insertion, skew and counts from ``make layout-report``.

Memory gates on the tree
------------------------

C1 put the gates into the layout as the RTL has them, ICGx1. The flow takes
each gate's clock pin off before the tree is built and hangs it on the
register tree after it, with the memory's own buffer in front, in the place
that the memory's clock pin had in release 1.2 (``MEMORY_CLOCK_GATES``). The
gates drive 25 fF of memory clock pin each, and the crossing files' read
clocks came 81 ps after their leaves, at up to 394 ps::

  FLW-0947 u_crossing.g_bank\[6\].u_bank.u_macro/rclk at 393.8 ps, its leaf at 312.4 ps, 1 levels up

C2 sized the memory gates to ICGx4 and moved a gate up the tree while its
memory was clocked more than 10 ps after its leaf. Every memory pin then
came within 41 ps of its leaf at the tree stage.

Synthesis
---------

From C1 to C4 the repair after the tree ended 65 to 78 ps short, always at
``u_crossing.freed_total``. In release 1.2 the same path had 9 full adders
in series and 54 ps of slack at the tree stage. In C3 it had 18. Synthesis
reported its worst path 475 to 514 ps over the period, against 259 ps in
release 1.2. Where one path misses by far, synthesis relaxes the whole
clock, so the netlist moves with small changes of the text, and the memory
wrappers' patch moved it. Power recovery after the tree was taken out in C3
(the memory gates meet the power goal by far), which left setup where it
was. Four tries from other seeds (C4) kept the same adder chain. Synthesis
at high effort (C5) ended the tree stage 2.3 ps short on 3 endpoints, and
the repair on the routed wires met setup:

===  ======================================  ==========  ==========  ==========  ========  ===========  =========
run  change                                  synth ps    tree ps     route ps    overflow  insertion    inverters
===  ======================================  ==========  ==========  ==========  ========  ===========  =========
C1   gates as in the RTL (ICGx1)             -514.3      -65.2       -23.6       63        416 (memory  n/a
                                                                                           read clock)
C2   ICGx4, climb while late                 -514.3      -68.1       -49.6       79        363.4        17,450
C3   no power recovery                       -514.3      -78.4       -42.3       79        361.5        17,450
C4   synthesis, 4 tries                      -409.6      -68.2       -15.1       61        n/a          n/a
C5   synthesis at high effort                -475.0      -2.3        +2.0        96        330.9        16,284
C6   C5 at 8 threads, the release's settings -475.0      -2.3        +2.0        96        330.9        16,284
C7   C6 with power recovery again           -475.0      -2.3        +0.9        96        n/a          n/a
===  ======================================  ==========  ==========  ==========  ========  ===========  =========

Insertion is the latest core_clk arrival at SS on the routed wires. From C5
on the layout report counts the memories' clock pins too. C6's final DEF is
C5's byte for byte (sha256 b48b00e7960c79fb...). On C1 the sign-off's slack
check read 15.1 ps short at SS on the same adder chain (18 endpoints), and
the sign-off's power table summed to 111.1 mW without the 44 mW of
``macro_mw`` that the sign-off adds, so about 155 mW in all, against 215.3 mW
in R14 and the estimate of about 156 mW.

C5 and C6 hold 1,824 hold buffers (134.6 um2), 16,284 inverters, skew 51.3 ps
in core_clk and 48.8 ps in link_clk with the memory pins counted, insertion
330.9 ps (core_clk) and 334.0 ps (link_clk) in func and capture, and two
lockup latches 4.7 and 0.9 um from their leaf buffers.

Record run R15
--------------

R15 ran the sign-off's checks that give the main figures, with clocks,
electrical and goals, on C6's database with ``--record`` (``signoff run
signoff/trg13.toml --only bench,size,placement,routing,power,slack,
exceptions,constrained,electrical,clocks,goals --record``, 85 minutes at
``-j 4``). Ten checks passed, clocks among them, and goals failed on the
cell area::

  PASS  slack        63 of 63 items passed, 1472 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail cell_area_um2: 15436 (at most 15400)
  figures: ... cell_area_um2=15436 ... power_mw=154.36 ... setup_slack_ns=0.009023 hold_slack_ns=0.003656 ...

Against release 1.2, C6 has 279 more hold buffers (1,824, +29.6 um2), 135
more other buffers, and the 40 memory gates as ICGx4 (12.2 um2), and 445
fewer inverters. C7, C6 with the power recovery after the tree again, met
setup on the routed wires (+0.9 ps) and left the cell area at 15,436 um2, since
the recovery swaps threshold flavours of equal area. The area goal stays
open in ``signoff/pending`` with one attempt made.

Power by group
--------------

The sign-off's table of R15 at the workload, TT, split by ``make
power-groups`` (for release 1.2, R13's table on B12's database, the one
in the build folder), in mW:

=================================  =========  =========
group                              R13        R15
=================================  =========  =========
clock tree buffers and inverters   9.59       9.01
register clock gates               0.41       0.40
memory clock gates                 none       0.33
register clock pins                12.61      12.59
registers, less clock pins         5.94       5.83
inverters                          5.20       4.83
hold buffers                       0.38       0.49
port buffers                       1.15       1.12
other logic                        14.79      15.35
memories, table                    117.72     56.97
memories, macro_mw added           44.00      44.00
leakage                            3.43       3.43
total                              215.20     154.36
=================================  =========  =========

By memory unit, the macros' power in the table against the estimate of the
specification (clock pins alone):

===========  ======  =========  ========  =========  ========
unit         macros  R13 mW     estimate  R15 mW     gates mW
===========  ======  =========  ========  =========  ========
u_crossing   8       45.98      30.1      30.31      0.17
u_history    8       48.62      13.1      13.22      0.08
u_ingress    2       6.30       4.7       4.91       0.03
u_rebuilder  2       6.06       0.0       0.00       0.00
u_retry      4       10.76      8.5       8.53       0.05
===========  ======  =========  ========  =========  ========

Insertion at the tree stage
---------------------------

R14's layout report read 367.2 ps of core_clk insertion at the tree stage
and 334.4 ps on the routed wires. Both figures come from one pin,
``scan_lockup_18_0/CLK``, the lockup latch that the restitch after the tree
placed 130 um from its leaf buffer. The estimate prices that leaf wire with
the signal wire model, and read it 33 ps slower than the extraction. Over
all core_clk pins the mean arrival was 309.7 ps estimated and 307.8 ps
routed. With the lockup latches placed beside their leaf buffers
(``LOCKUP_AT_LEAF``), C6 reads 328.8 ps at the tree stage and 330.9 ps
routed, within the 10 ps of the target. The tree stage's estimate does not
depend on ``set_wire_rc -clock``: the router prices clock trunks by the
layer resistance and capacitance, and leaf nets by the signal wire values.
Setting the clock wires to ten times or a tenth of their value changed no
arrival.

Capture simulation of R14
-------------------------

The capture simulation with SS routed delays failed on R14 because of the
bench's start, not the layout. The bench raises test_mode and scan_en at
time 0 while core_clk already runs. The core OCC's clock-gate latch is
unknown until three core_clk edges have passed, and scan_en reaches the
OCC's clock-mux select through seven buffers and a hold buffer, 804 ps at SS
(unconstrained, since every sign-off mode holds scan_en and test_mode by case
analysis). On R14 the select settled 39 ps after the first gated core edge
had turned the core root unknown at 0.719 ns, before any scan_clk edge, and
the script counted that moment as part of the first shift. The margin was
+137 ps on R13's database, +183 ps on R11's and +175 ps on R10's, so those
layouts won the same race. The specification has the OCC flops cleared while
test_mode is low, and test_mode changed only with the clocks stopped.
``scripts/occ_capture.py`` now judges the first shift from 2.5 ns, and every
root and leaf must be low there. R14 passes at SS and FF with it, and the
new cases ``slow_select`` (pass), ``unknown_in_shift`` and
``unsettled_select`` (fail) cover the rule.

Not run or open
---------------

- Inverters (16,284 against 10,000) and global route overflow (96 tracks,
  M6 at the register files' and ingress SRAMs' pin edges) stay listed
  misses.
- The high synthesis effort takes about two minutes more a run.
- The capture simulation's settle time is fixed at 2.5 ns. A layout whose
  OCC select settles later fails, as it should.
