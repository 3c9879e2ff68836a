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
