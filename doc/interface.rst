Maturin-TRG interface
=====================

This is what is seen at the ports and registers of ``trg``. The formats of
the records, frames and DLLPs are in ``doc/spec.rst``, and the port timing
budgets for the chip top in ``doc/integration.rst``. It describes release
1.5. Release 1.0 differs only where a line names release 1.1, 1.4 or 1.5: it
has no LINK_ERR[2] and no LINK_ERR[3], and its ID reads 0x54524701.
Releases 1.1 to 1.3 have LINK_ERR[2] but no LINK_ERR[3], and their ID reads
0x54524702. Release 1.4 reads 0x54524703. Releases 1.0 to 1.4 use the
LCRC and DLLP CRC of an older definition, which no PCI Express partner
accepts, and keep the four other faults that release 1.5 mends
(``doc/release.rst``). Release 1.5's first layout (F2) keeps the last of
them, a restart behind a replayed TLP held on TX.

Ports
-----

=====================  ===  =====  ========  ====================================
port                   dir  width  clock     function
=====================  ===  =====  ========  ====================================
core_clk               in   1      -         record side clock, 1.125 GHz
link_clk               in   1      -         transmit side clock, 1.0 GHz
apb_clk                in   1      -         register clock, 100 MHz
scan_clk               in   1      -         scan shift and APB capture clock
core_rst_n             in   1      async     core domain reset, active low
link_rst_n             in   1      async     link domain reset, active low
apb_rst_n              in   1      async     APB domain reset, active low
test_mode              in   1      static    1 in shift and capture
scan_en                in   1      scan_clk  scan shift enable
scan_in                in   32     scan_clk  scan chain inputs
scan_out               out  32     scan_clk  scan chain outputs, 0 outside shift
s_axis_tdata           in   256    core_clk  capture data
s_axis_tkeep           in   32     core_clk  byte enables
s_axis_tlast           in   1      core_clk  last beat of a capture
s_axis_tvalid          in   1      core_clk  beat valid
s_axis_tready          out  1      core_clk  beat accepted
tx_data                out  512    link_clk  16 DW lanes of framed TLPs
tx_start               out  16     link_clk  token in lane k
tx_end                 out  16     link_clk  LCRC in lane k
tx_valid               out  1      link_clk  beat valid
tx_ready               in   1      link_clk  beat accepted
rx_data                in   64     link_clk  one DLLP a cycle
rx_valid               in   1      link_clk  rx_data holds a DLLP
apb_psel               in   1      apb_clk   APB3 select
apb_penable            in   1      apb_clk   APB3 enable
apb_pwrite             in   1      apb_clk   APB3 write
apb_paddr              in   12     apb_clk   byte address
apb_pwdata             in   32     apb_clk   write data
apb_prdata             out  32     apb_clk   read data
apb_pready             out  1      apb_clk   transfer done
apb_pslverr            out  1      apb_clk   transfer error
apb_irq                out  1      apb_clk   interrupt, active high level
=====================  ===  =====  ========  ====================================

In shift and capture, apb_clk is replaced by scan_clk. The ready, valid and
APB response outputs are defined from the first edge of their clock in reset.
``tx_data``, ``tx_start`` and ``tx_end`` are defined only with ``tx_valid``,
and ``apb_prdata`` only with ``apb_pready``.

AXI4-Stream input
-----------------

A beat moves when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a
rising edge of core_clk. ``s_axis_tkeep`` must be all ones except on a beat
with ``s_axis_tlast``, where it may clear whole DWs from the top down. Cleared
bytes are taken as zero. After a beat with ``s_axis_tlast`` the decoder
resumes at the next beat, so the rest of that beat must be padding.

``s_axis_tready`` is low while the core domain is in reset (it falls at once
when core_rst_n is asserted, so no beat is accepted at that edge), while
CORE_CTRL.ENABLE is 0 and while the input buffer is nearly full. It does not
depend on ``s_axis_tvalid`` in the same cycle. A record is decoded once the
beat that holds its last DW has arrived.

Transmit output
---------------

A beat moves when ``tx_valid`` and ``tx_ready`` are both high at a rising
edge of link_clk. While ``tx_valid`` is high and ``tx_ready`` is low, the
beat and its marks hold. ``tx_valid`` does not wait for ``tx_ready``.

- A beat carries at most 2 tokens and at most 2 LCRCs. ``tx_start[k]`` marks
  a token in lane k and ``tx_end[k]`` an LCRC in lane k.
- A TLP starts at lane 0 or in the lane right after an end in the same beat,
  and a TLP that does not end in its beat continues at lane 0 of the next
  beat sent.
- Lanes that carry no framed TLP DW are zero.
- A replay never cuts a TLP. It starts after the last new TLP on TX has
  ended. Its first beat has the lanes before the first replayed token set to
  zero and unmarked. New TLPs resume from the beat after the replay's last
  beat.
- ``tx_valid`` is low while the link domain is in reset. It falls at once
  when link_rst_n is asserted, and a beat on TX at that moment is lost.

Receive sideband
----------------

``rx_valid`` can be high in any cycle, with no backpressure. Each valid cycle
carries one DLLP in ``rx_data[47:0]``, and ``rx_data[63:48]`` is ignored. A
DLLP is registered at the first link_clk edge and acted on at the second:

- an UpdateFC sets the credit limits used by picks from the cycle after that
  second edge
- an Ack or Nak is accepted when its sequence number lies between the last
  purged TLP and the last TLP sent, both included, modulo 4096. A TLP counts
  as sent once its token is on TX, before ``tx_ready`` takes it. A TLP that is
  picked but not yet on TX does not. Any other Ack or Nak is discarded, with
  no purge, no replay and no change to the replay timer, and in release 1.1 it
  sets LINK_ERR[2] (DL_PROTOCOL)
- a DLLP with a bad CRC, or of an unknown type, is dropped and sets its bit
  in LINK_ERR. A DLLP with a bad CRC sets DLLP_CRC alone, whatever its type

Replay timer timeout
--------------------

A replay timeout is a correctable error of the data link layer (PCI Express
Base Specification, Data Link Layer, Retry Management, and Advanced Error
Reporting, Correctable Error Status register, Replay Timer Timeout Status).
From release 1.4 the block reports it in LINK_ERR[3] (REPLAY_TIMER):

- The replay timer expires when it has counted REPLAY_TIMEOUT link cycles
  with TLPs stored, no replay running or waiting and no Ack or Nak that
  purges a TLP. In that cycle the retry buffer commits to a replay, and
  LINK_ERR[3] reads 1 from the next link cycle on. The bit is therefore set
  before the replay's first beat is on TX and before REPLAY_COUNT counts
  the replay, which can come later when a new TLP is under way on TX. A new
  beat is stored when it is loaded into the TX register, so the timer also
  counts while ``tx_ready`` holds it, and a replay stops running for the
  timer when its last beat is loaded.
- A replay that a Nak starts does not set the bit. A Nak acted on in the
  cycle in which the timer expires does not keep it from being set.
- Once set the bit stays set, also when an Ack purges every stored TLP
  while the replay waits behind a TLP under way and so no replay runs, until
  a write of 1 to bit 3 of LINK_ERR or a link reset clears it. A write of 0 to bit 3
  leaves it as it is.
- LINK_ERR != 0 counts bit 3 like bits 0 to 2, so IRQ_STATUS[1] and, with
  IRQ_ENABLE[1], ``apb_irq`` follow it as described under APB.
- REPLAY_COUNT still counts every replay started, by a timeout or a Nak.

APB
---

APB3 with ``apb_pready`` driven by the block. Every register is 32 bits at a
word-aligned address, and ``apb_paddr[1:0]`` are ignored. Unused bits read 0,
and ``apb_prdata`` is 0 on writes and on errors. ``apb_pslverr`` is only high
with ``apb_pready``.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - access
     - wait states
     - response
   * - ID, IRQ_ENABLE, IRQ_STATUS, RESET_STATUS
     - 0
     - OK
   * - unmapped address
     - 0
     - pslverr
   * - write to a read-only register
     - 0
     - pslverr
   * - core or link register, domain seen in reset
     - 0
     - pslverr
   * - core or link register
     - 3
     - OK
   * - core or link register right after another access to the same domain
     - up to 2 more
     - OK
   * - write to CREDIT_P, CREDIT_NP or CREDIT_CPL while LINK_CTRL.ENABLE is 1
     - 3
     - pslverr

An access that ends at once with ``apb_pslverr`` starts no handshake and has
no effect. A core or link access is handed to its domain by a request and
acknowledge handshake. The request crosses into the domain through two
flops, the domain performs the access and acknowledges in its next cycle, and
the acknowledge crosses back through two apb_clk flops, so the access takes
3 wait states with the domain clock at its rated frequency. The
acknowledge of one access must fall before the next request to the same
domain is raised, which can add up to 2 wait states to an access that follows
at once. A domain whose clock stops while it is out of reset makes an access
to it wait until the clock runs again. There is no timeout.

Reset status
~~~~~~~~~~~~

The APB block sees each of core_rst_n and link_rst_n through its own reset
synchronizer on apb_clk and samples the result in one flop, the domain's
reset view.

- The view is set at the first apb_clk edge after the reset port falls, and
  cleared at the third apb_clk edge after it rises. In test mode the
  synchronizer is bypassed and the view follows the port one edge late.
- RESET_STATUS shows the two views. While a view is set, an access to that
  domain ends at once with ``apb_pslverr``, and the domain's bit in
  IRQ_STATUS reads 0.
- An access that is pending when its domain enters reset ends with
  ``apb_pslverr`` and read data 0, with ``apb_pready`` high from the second
  apb_clk edge after the reset port falls, so that the access ends at the
  third. If its acknowledge had already crossed into apb_clk at the edge that
  first saw the reset, it completes normally instead. A write that reached the
  domain before its reset is undone by that reset.
- A request raised before a domain reset is never seen by the domain after
  that reset.
- After the view clears, the first access to the domain behaves normally and
  takes effect once.
- An APB reset alone clears only the APB half of each handshake. An access
  pending at an APB reset ends without a response and takes effect in its
  domain once or not at all.

Registers
---------

=======  ==============  ======  ======  ===========  ===============================
offset   name            domain  access  reset        fields
=======  ==============  ======  ======  ===========  ===============================
0x000    ID              apb     RO      0x54524704   block identifier,
                                                      release 1.5
0x004    CORE_CTRL       core    RW      0x0          [0] ENABLE: accept AXI beats
0x008    RATIO           core    RW      0x00010000   16.16 time ratio
0x00C    CORE_ERR        core    RW1C    0x0          [0] FORMAT: a record was skipped
0x010    RECORD_COUNT    core    RO      0x0          records decoded, wraps
0x040    LINK_CTRL       link    RW      0x0          [0] ENABLE: scheduler picks
0x044    CREDIT_P        link    RW      0x0          [7:0] HDR, [19:8] DATA,
                                                      [31] INFINITE
0x048    CREDIT_NP       link    RW      0x0          as CREDIT_P
0x04C    CREDIT_CPL      link    RW      0x0          as CREDIT_P
0x050    REPLAY_TIMEOUT  link    RW      0x400        [15:0] link cycles
0x054    LINK_ERR        link    RW1C    0x0          [0] DLLP_CRC, [1] DLLP_TYPE,
                                                      [2] DL_PROTOCOL (release 1.1)
                                                      [3] REPLAY_TIMER (release 1.4)
0x058    SLIP_COUNT      link    RW      0x0          late TLPs, wraps, cleared
                                                      by a write
0x05C    TLP_COUNT       link    RO      0x0          new TLPs sent, wraps
0x060    REPLAY_COUNT    link    RO      0x0          replays started, wraps
0x080    IRQ_ENABLE      apb     RW      0x0          [0] CORE_ERR, [1] LINK_ERR
0x084    IRQ_STATUS      apb     RO      0x0          [0] CORE_ERR != 0,
                                                      [1] LINK_ERR != 0
0x088    RESET_STATUS    apb     RO      (resets)     [0] core in reset,
                                                      [1] link in reset
=======  ==============  ======  ======  ===========  ===============================

Each register is reset by the reset of its own domain. RESET_STATUS has no
reset value of its own. It reads the reset views above, so it is 0x3 while
both domains are in reset.

- A write to SLIP_COUNT clears it whatever the data.
- A write to CREDIT_P, CREDIT_NP or CREDIT_CPL while LINK_CTRL.ENABLE is 1
  ends with ``apb_pslverr`` and no effect. The credit limits take the written
  values when LINK_CTRL.ENABLE goes from 0 to 1, and after a link reset, which
  also clears these registers, so software writes them again before setting
  LINK_CTRL.ENABLE.
- TLP_COUNT counts new TLPs one link cycle after their start tokens leave on TX, and not replayed
  ones. REPLAY_COUNT counts replays started, a restart by a Nak included.
- A replay timeout starts a replay after REPLAY_TIMEOUT link cycles with TLPs
  stored, no replay running and no Ack or Nak that purges one.
- CORE_CTRL.ENABLE gates ``s_axis_tready`` only. Beats already taken are
  still decoded after it is cleared.
- LINK_CTRL.ENABLE gates new picks only. Picked TLPs, Ack, Nak and replays go
  on while it is 0.

``apb_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``. IRQ_STATUS follows the error
registers through two-flop synchronizers, so it sets two to three apb_clk
cycles after the error and clears at about the time the RW1C write that
clears the error completes.

Where requests meet
-------------------

The tables give the outcome of every case where two requests can meet on one
register, port or resource. The order of two events in different clock
domains is decided by the synchronizers and is free, except where a table
says otherwise.

.. list-table:: APB and registers
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - access whose setup finds its domain in reset
     - ``apb_pslverr`` at once, no effect, read data 0
   * - domain reset while an access to it is pending
     - ``apb_pslverr``, read data 0, unless the acknowledge had already
       crossed, in which case it completes normally
   * - APB reset while a core or link access is pending
     - no response, and the access takes effect once or not at all
   * - access right after another to the same domain
     - up to 2 more wait states
   * - SLIP_COUNT increment and a write to it in the same link cycle
     - the write wins, and the increments of that cycle are lost
   * - error set and RW1C clear of the same bit in one cycle
     - the bit stays set
   * - credit register write while LINK_CTRL.ENABLE is 1
     - ``apb_pslverr``, no effect
   * - RATIO write during traffic
     - records taken into the respacer at the second core_clk edge after RATIO
       changes, and later, use the new ratio

.. list-table:: Credits and picks
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - UpdateFC acted on in the cycle of a pick of its class
     - the pick uses the limit from before the UpdateFC, and the next cycle
       uses the new one
   * - UpdateFC while LINK_CTRL.ENABLE is 0
     - it changes the limit, and the rise of ENABLE overwrites it with the
       CREDIT value
   * - rise of LINK_CTRL.ENABLE and an UpdateFC in the same cycle
     - the limit takes the CREDIT value, and the UpdateFC is lost
   * - UpdateFC of a class with INFINITE set
     - ignored
   * - three or more class heads due in one cycle
     - two leave, and the next leaves a cycle later and counts in SLIP_COUNT
   * - P head and an NP or Cpl head both eligible
     - the NP or Cpl goes first when every P written before it has been picked,
       otherwise the P
   * - NP head and Cpl head both eligible
     - the NP goes first when every Cpl written before it has been picked,
       otherwise the Cpl

.. list-table:: Acknowledge and replay
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - Ack or Nak with a sequence number outside the range from the last purged
       TLP to the last sent
     - discarded, with no purge, no replay and no timer change. Release 1.1
       sets LINK_ERR[2], and release 1.0 sets no error
   * - Ack or Nak one below the last purged TLP, or one above the last sent
     - outside the range, so discarded, and LINK_ERR[2] set (release 1.1)
   * - Ack or Nak outside the range during a replay
     - the replay runs on unchanged, and LINK_ERR[2] is set (release 1.1)
   * - Ack or Nak outside the range in the link cycle of a write of 1 to
       LINK_ERR[2]
     - the bit stays set (release 1.1)
   * - Ack of sequence number 4095 after a link reset, before any TLP
     - accepted with no effect, since 4095 is the last purged TLP then.
       An Ack or Nak of any other number sets LINK_ERR[2] (release 1.1)
   * - link reset with LINK_ERR[2] set
     - the bit is cleared with the other link registers
   * - replay timer expiry and a Nak acted on in the same link cycle
     - one replay, and LINK_ERR[3] is set (release 1.4)
   * - replay timer expiry in the link cycle of a write of 1 to LINK_ERR[3]
     - the bit stays set (release 1.4)
   * - replay timer expiry in the link cycle of a link reset
     - the reset wins: no replay, and LINK_ERR[3] stays 0 (release 1.4)
   * - Ack that purges every stored TLP after the timer expired, while the
       replay still waits behind a new TLP under way on TX
     - no replay runs, and LINK_ERR[3] stays set (release 1.4)
   * - link reset with LINK_ERR[3] set
     - the bit is cleared with the other link registers (release 1.4)
   * - Nak naming the last purged TLP
     - every unpurged TLP is replayed. With none unpurged, no replay starts and
       REPLAY_COUNT keeps its value
   * - Ack during a replay
     - the purge goes on as usual (one group of 8 beats a cycle), and the
       replay runs to its end
   * - Nak during a replay
     - the replay sends nothing after the TLP being replayed, and restarts
       from the first unpurged TLP once that TLP has ended on TX, so that
       Acks acted on before then are respected. REPLAY_COUNT counts the
       restart
   * - Nak acted on after a replay is committed and before its first beat is
       on TX
     - the replay may restart before any beat is sent, and REPLAY_COUNT then
       counts one or two replays
   * - replay timeout during a replay
     - none, because the timer is held while a replay runs
   * - Nak or timeout while a new TLP, or the last TLP of a replay, is under
       way on TX
     - the replay starts after that TLP ends
   * - retry buffer holding 232 beats or more, counted from the first beat of
       the group of 8 beats that holds the first unpurged TLP
     - no new TLP starts, and the TLPs under way end

.. list-table:: Resets and ports
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - core reset asserted during an AXI beat
     - the beat is not accepted (``s_axis_tready`` is low from the reset's
       assertion)
   * - link reset asserted during a TX beat
     - ``tx_valid`` drops at once and the beat is lost
   * - core reset while TLPs are picked or on TX
     - the beat on TX and every picked TLP are sent, each stored in the retry
       buffer
   * - core or link reset while descriptors wait
     - they are dropped by the flush
   * - records decoded during a flush
     - their TLPs are dropped, and their dictionary writes, history and
       previous headers are kept

.. list-table:: Records
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - dictionary write and read of one entry by consecutive records, in one
       cycle or two
     - the later record sees the earlier record's write
   * - previous-header record behind one of its class in the same cycle
     - it starts from that record's rebuilt header
   * - copy whose source reaches into the last 64 DW of the history
     - format error, and the record is skipped
   * - record after a format error
     - decoded as usual from the end given by the bad record's LEN
