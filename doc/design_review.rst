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
