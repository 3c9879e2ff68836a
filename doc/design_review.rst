Design review
=============

The plan was reviewed against the requirements before design work, by
reading concrete cases through it. A second review of the plan added R16 to
R20, and the Murphi model of the pick pipeline found R21. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A cover marked "open" is not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - The single-port input buffer is written every cycle at 98.8% input
       rate, so a 512-bit window read never fits and link fill stays near 67%.
     - critical
     - Beat pairs are written as one 512-bit row every other cycle, rows are
       read in the others, the window is held in flops, and beats bypass the
       macros while the buffer is empty.
     - bench ``test=workload`` (tready duty, link_fill_pct); wrapper
       assertion ``read_write_apart``
   * - R2
     - With NP credit at zero, 9 MRd and then 512-byte MWr fill one shared
       descriptor FIFO and staging ring, so posted traffic stops behind a
       blocked NP request and a partner that frees NP credit only after
       posted traffic deadlocks.
     - critical
     - NP has its own 64-word staging region, descriptor FIFO, queue and
       credits. P and Cpl share 448 words.
     - bench ``test=credits``; Murphi ``pick_pipeline``
   * - R3
     - Two descriptors per core cycle move a binary-to-Gray pointer by two
       codes, so the link side can sample a code that was never written.
     - critical
     - One FIFO entry holds up to E descriptors and is written once a core
       cycle. Freed space returns as a Gray row count that steps at most one a
       link cycle.
     - Gray-step assertions in the crossing, fired in every bench run; the
       random synchronizer delay run is open
   * - R4
     - A partner with infinite Cpl credit sends no Cpl UpdateFC, so limits
       that start at zero block the first completion for ever.
     - critical
     - Initial limits and infinite flags are loaded over APB while the link
       side is idle; an infinite class skips the compare and ignores UpdateFC.
       Compares are modulo the field width.
     - bench ``test=credits``; Murphi ``dll_messages`` (infinite credit)
   * - R5
     - The retry buffer is exactly as wide as tx_data, so a replay of a TLP
       that starts mid-beat has no start or end marks.
     - serious
     - Tokens carry the framed length. Flops hold the first start lane and
       start count of each beat. Replay walks token lengths and the purge
       walks the counts.
     - bench ``test=replay``; flop count at each synthesis
   * - R6
     - Alternating 32-byte MWr and CplD read the single-port dictionary every
       record, which caps link fill at 70%.
     - serious
     - Previous header kept per class, a 4-entry cache, and reads issued from
       a look-ahead queue.
     - bench ``test=workload`` (alternating P/Cpl), ``test=dictionary``
   * - R7
     - Two copies a cycle from one 64-byte window are served one a cycle,
       which caps copy-heavy streams at 56 to 70% fill.
     - serious
     - One history read serves two copies whose words fall in different
       banks; the rotator shifts each half on its own.
     - bench ``test=workload`` (copy payloads)
   * - R8
     - A core reset alone restarts the writer over words that queued
       descriptors still point at, and a link reset alone restarts sequence
       numbers against a partner that did not.
     - serious
     - Flush handshake, release-time epoch latched at the first descriptor
       after a flush, and link_rst_n only with the data link down.
     - bench ``test=core_reset``, ``test=link_reset``
   * - R9
     - An APB read of a link register during a link reset with link_clk
       stopped never completes.
     - serious
     - Core and link resets reach apb_clk through their own synchronizers;
       such an access ends with pslverr, no effect and read data 0.
     - bench ``test=core_reset``, ``test=link_reset``
   * - R10
     - An AXI beat is accepted at the edge where core_rst_n falls and is then
       lost.
     - minor
     - Ready outputs are gated by the asynchronously asserted synchronizer
       output.
     - bench ``test=core_reset``
   * - R11
     - An APB capture pulse one tester cycle after scan_en falls can land in
       the link window.
     - minor
     - The specification states a wait of at least 3 scan_clk cycles.
     - OCC capture netlist simulation (open)
   * - R12
     - OCC gate and mux take 48 ps, so the plan's insertion split of 50, 48
       and 260 ps exceeds 350 ps.
     - minor
     - Split of 40 ps pin to OCC, 50 ps OCC, 250 ps tree, with OCC A near the
       core_clk pin.
     - insertion script after the clock tree (open)
   * - R13
     - The 50,000-instance figure leaves out hold, port and tree buffers.
     - minor
     - The figure is compared with the synthesized count, and buffers are
       counted by class after each stage.
     - run table
   * - R14
     - The block's 3% IR drop is not shared with the chip.
     - minor
     - No change: the block is the only level, so the 3% is its own. The
       integration notes give the block's figure.
     - signoff ``ir`` (open)
   * - R15
     - With facing staging columns about 1,080 nets must cross a column on
       M6.
     - minor
     - Core write and link read registers sit in a central channel at least
       14 um wide.
     - floorplan check and global-route overflow over the staging columns
   * - R16
     - A Cpl without credit holds the shared FIFO's head with a P behind it,
       while an NP written later comes through its own FIFO and finds no
       older P in the P queue, so it leaves before that P. The same happens
       when the NP pointer is synchronized one link cycle before the P/Cpl
       pointer.
     - critical
     - Each descriptor carries PCOUNT, the posted count written before it,
       and an NP or Cpl waits until the released posted count reaches it
       (see R21).
     - bench ``test=ordering``; Murphi ``pick_pipeline``
   * - R17
     - A core reset flush that finishes only the TLP on TX drops TLPs that
       already hold sequence numbers, so every later replay fails.
     - critical
     - A core-reset flush stops new picks and sends every picked TLP, stored
       in the retry buffer, before the link side clears and acknowledges.
     - bench ``test=core_reset``
   * - R18
     - A link reset in the middle of a 512-byte record either merges the rest
       of its payload with the next header or, if upstream records are thrown
       away, leaves history and header state behind.
     - serious
     - During a flush the core side keeps decoding and updating history,
       dictionary and previous headers, drops the TLPs, and restarts the
       writer at a record's first word.
     - bench ``test=link_reset``
   * - R19
     - Release times of 32 integer bits wrap every 4.29 s, so after a pause
       of more than 2.15 s a modulo compare holds a late TLP for 1.3 s.
     - serious
     - Release times, the accumulator and the link counter have 48 integer
       bits (78 hours).
     - bench ``test=release`` (epoch just below 2^32)
   * - R20
     - The plan's flop table leaves out registers that its own text requires
       (retry start data, macro output registers, the ingress window), which
       takes the total past 32 x 550 scan places.
     - serious
     - Each unit has a flop budget; the total is checked at every synthesis
       against 16,800.
     - flop count in the run table
   * - R21
     - An NP or Cpl descriptor that waits for the released posted count to
       equal its PCOUNT waits for ever once a later posted TLP has passed it.
     - critical
     - The compare is ``(released - PCOUNT) mod 512 < 256`` with a 9-bit
       PCOUNT.
     - Murphi ``pick_pipeline`` (its planted equality fault deadlocks);
       bench ``test=credits``

Release 1.2 layout plan
-----------------------

The layout plan of release 1.2 (specification, Release 1.2 layout) was
reviewed by working concrete cases through it on an early trial layout: the
area and tracks at the history columns, insertion with the inferred clock
gates, hold at the memories and a metal-only fix that needs a link_clk
register in the far west. Insertion, setup at the memories, the reach of the
spare groups and the far-west fix worked. The faults and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - L1
     - The plan counted 1,100 tracks added across a history column by its
       three channels, but any cut through the column still meets 134.4 um
       of macro, so the channels only move the rows (+24 M2 and M4 tracks
       measured at the east column). The trial still had 156 tracks over
       capacity.
     - critical
     - The count is taken out of the plan. The channels stay for what they
       were measured to do (M6 over the history columns fell from 151 to
       about 10 tracks). Cutting the M6 straps out over the register files
       (B9) raised the static drop to 9.1% (R13) and was taken back. The
       overflow stays a listed miss.
     - ``make congestion`` in the release run
   * - L2
     - Hold buffers: 4,129 in the trial against at most 2,000. The repair
       after global route padded paths that already met hold with 1,433
       buffers, most of them BUFx2 and BUFx4.
     - critical
     - No repair after global route, hold repaired with the delay cells
       alone and only where it is missed, and the input port buffers whose
       paths miss hold become delay cells.
     - layout report, hold buffers and their area
   * - L3
     - Power: the plan's own measures leave 213.4 mW against 211 mW. Inferred
       gates of 4 to 7 flops added more tree buffers (956 to 1,446) than
       their clock pins saved, and 22 tree buffers clocked spare flops alone.
     - critical
     - Gates only for enables of 8 bits or more, spare flops off the tree
       while it is built, and the slack above 10 ps given to power. The
       goal stays in the sign-off configuration, and a miss stands in
       ``signoff/pending`` with its cause.
     - sign-off goal ``power_mw``; ``make power-groups``
   * - L4
     - Area: 15,575 um2 in the trial against below 15,347 um2. The plan gave
       spares 100 um2 where they took 151 um2, and left out 74 um2 of clock
       gates and 114 um2 more of clock tree.
     - major
     - The table is corrected; fewer hold buffers and the power recovery
       take the area under the goal.
     - sign-off goal ``cell_area_um2``
   * - L5
     - The soft blockages left 187 cells in the routing channels, 17 of them
       spares, because the spare script checked only the corner of a group.
     - minor
     - The spare script checks the whole footprint of a group against the
       channels. Other cells in the channels are accepted.
     - spare placement message FLW-0971
   * - L6
     - Memories clocked up to 60 ps ahead of the latest register at the tree
       gave 77.9 ps of skew after routing, with the memory clock pins
       counted, 2.1 ps under the limit.
     - minor
     - 35 ps at the tree, since routing made the latest register 20 to
       35 ps later.
     - layout report, skew per domain
   * - L7
     - A link spare flop in the far west joins a core chain only through two
       lockup latches, which the groups lack.
     - minor
     - A spare flop of the other domain stays out of scan, untested, and the
       fix says so.
     - the fix's own scan flush
   * - L8
     - The plan names an AO22 as the hold multiplexer of a spare register,
       which the groups do not hold.
     - minor
     - An AOI22 with an INVx2 of the group.
     - none (text)

Release 1.3 memory clock gates
------------------------------

The memory clock gates of release 1.3 (specification, Release 1.3 layout)
were reviewed by working six cases through the plan on trial C2's routed
database, at SS and FF with the flow's extraction: the enable's setup at the
gate, hold at the memory inputs, read data after a gated cycle, the gates in
shift and capture, skew and insertion with the memory pins counted, and the
power estimate. The faults and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - The layout report refused ``REPORT_TARGETS = 1.3``, and it is the
       only place where skew and insertion are judged against the
       specification's 80 ps and 350 ps, so release 1.3 had no such check.
     - critical
     - The report takes 1.3 and judges release 1.2's targets and the
       lockup latches' distance for it.
     - layout report cases ``lockup_far``, ``lockups_near``,
       ``lockup_listed_miss``, ``lockup_miss_met``
   * - M2
     - The report took its sinks from ``all_registers -clock_pins``, which
       leaves out the 16 register files' ``wclk`` pins (no clock-to-output
       arc). The two latest memory pins of C2, the crossing files' write
       clocks at 353.9 and 353.6 ps, were not counted.
     - critical
     - For release 1.3 every ``[rw]?clk`` pin of a macro is a sink of its
       clock. C6 counts 9,843 core_clk sinks, 16 more than before.
     - layout report in the release run; the case ``memory_late_wclk``
   * - M3
     - Those two write clocks were over the 350 ps insertion limit in C2
       (353.9 ps in func, 357.1 ps in shift), and the climb in
       ``flow/post_cts.tcl`` has no bound on insertion. The ICGx4 adds 47 to
       48 ps between its clock pin and the memory pin.
     - major
     - No bound was added. With synthesis at high effort (C5, C6) the
       latest pin of either domain, memory pins counted, is at 330.9 ps
       (core_clk) and 334.0 ps (link_clk) in every mode.
     - layout report in every mode, every run

The cases that showed no fault:

- Enable setup at SS: every gate's ENA is timed as a clock-gating check.
  The worst is 99.2 ps at ``u_crossing.g_bank[3].u_bank.u_read_gate``,
  from the port tx_ready, against 132.4 ps for the same enable at the
  macro's ``ren_in``. In func scan_en is held at 0, so SE is constant. With
  the kit's raw Liberty, OpenSTA passes no edge through an ICG whose ENA or
  SE is held at 1, so an own check on those files would leave the memories
  unclocked in shift. The sign-off reads copies without that condition.
- Hold at FF: the worst memory input had 10.2 ps
  (``u_crossing.g_bank[5]`` ``ren_in``), the worst gate enable 59.4 ps.
- Read data after a gated cycle: a bench held ``trg_sram_256x128`` and
  ``trg_rf_64x64`` with and without the gate, with random enables,
  addresses and data changing at the edge, 1 ps after it, at the falling
  edge and 1 ps before the next edge. No mismatch in five seeds of 50,000
  cycles in the four-state simulator, or in 20,000 cycles in Verilator. A
  gate enabled by ``wen`` alone gave 5,399 mismatches. In Verilator, an
  ``initial`` process that writes a memory input by a nonblocking
  assignment right after the edge does make the gated macro take the new
  value. The bench of ``tb/`` drives the port that reaches the read enables
  (tx_ready) from an ``always`` block, so it is not affected, and all
  twelve of its runs pass alike on releases 1.2 and 1.3.
- Shift and capture: all 40 gates take SE from scan_en through buffers
  alone. In shift every memory gets every scan_clk edge, and in capture a
  gate passes an OCC pulse only with its enable high.
- Skew with all 40 memory pins, SS, func: 68.9 ps in core_clk and 50.4 ps
  in link_clk on C2.
- Power: the estimate was recomputed row by row (117.1 to 56.3 mW). The
  retry SRAMs' share hangs on one long enable, and under steady traffic
  they save nothing. The gates take 0.17 mW and their buffers 0.20 mW.

Not checked by the review: hold and insertion with the sign-off's own
extraction, and the capture pulses at a memory in a netlist simulation.

Release 1.4 ECO
---------------

The metal-only ECO of release 1.4 (``runs/r14_eco.rst``) was worked through
on release 1.3's routed database while its plan and ECO stage were written.
The faults found and what became of them:

- The first plan covered the new register's data from random patterns over
  every routed net. A term of the timeout that is 1 in 4,095 of 4,096
  patterns was left out, and the check seeds then banned literal after
  literal until no cover was left. The plan now follows the register's cone
  back to routed nets with the same value and sources on every seed and
  covers its function exactly, on all 256 combinations of its 8 inputs.
- Bounded to M2 to M5, the detailed router took every wire above M5 for a
  fault and began to route the whole block again (E1). It now has the whole
  layer range, and the global route of the changed nets stays on M2 to M5.
- A net that only gains a load loses all its wires and is laid again, so the
  ECO changes M6 and M7 where those nets had wires (13 and 8 nets), and 13
  masks in all. Keeping such a net's wires (E4) did not help, because the
  router lays a net whose pins changed again as a whole. Open.
- The bench's first version added a thirteenth run, against the sign-off's
  twelve, clocked scan_clk at 60 ns with no period in the design file, and
  judged scan_out outside shift, which the netlist's chains drive. The
  record pairs moved into the dictionary run, scan_clk runs on the shift
  mode's 10 ns grid, and scan_out is judged only with scan_en low.
- The sample's rebuilder mutant (``position_placed[1]`` with an empty queue)
  survived a test of every position. The dictionary run's pair-rate check,
  bounded from the specification's rates, now kills it on the sign-off's
  own mutated netlist.
- The layout report's scan-enable bound left out the setup time of the
  scan enable. Release 1.4's report adds it (565.8 ps against 1 ns).
- A timeout and a Nak acted on in the same cycle start one replay. The
  specification sets LINK_ERR[3] then, since the timer did expire
  (``doc/interface.rst``, Replay timer timeout).
- An Ack that purges every stored TLP after the timer expired leaves the bit
  set with no replay run. The specification keeps the bit, for the same
  reason.

Not checked here: the whole sign-off of release 1.4, which is the release
run's (``runs/r14_eco.rst``).
