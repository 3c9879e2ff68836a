Maturin-TRG interface
=====================

This is what is seen at the ports and registers of ``trg``. Formats of the
records, frames and DLLPs are in ``doc/spec.rst``.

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
scan_out               out  32     scan_clk  scan chain outputs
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

AXI4-Stream input
-----------------

A beat moves when ``s_axis_tvalid`` and ``s_axis_tready`` are both high at a
rising edge of core_clk. ``s_axis_tkeep`` must be all ones except on a beat
with ``s_axis_tlast``, where it may clear whole DWs from the top down; cleared
bytes are taken as zero. After a beat with ``s_axis_tlast`` the decoder
resumes at the next beat, so the rest of that beat must be padding.

A record is decoded once the beat pair that holds its end has arrived, or a
beat with ``s_axis_tlast``. ``s_axis_tready`` is low while the core domain is
in reset and while CORE_CTRL.ENABLE is 0.

Transmit output
---------------

A beat moves when ``tx_valid`` and ``tx_ready`` are both high at a rising
edge of link_clk. While ``tx_valid`` is high and ``tx_ready`` is low, the
beat holds. ``tx_valid`` is low while the link domain is in reset.

Receive sideband
----------------

``rx_valid`` can be high in any cycle, with no backpressure. Each valid cycle
carries one DLLP.

APB
---

APB3 with ``apb_pready`` driven by the block. Every register is 32 bits at a
word-aligned address; ``apb_paddr[1:0]`` are ignored. A register of the core
or link domain is reached through a handshake and takes a few cycles of
both clocks. An access to an address that is not listed, or to a core or link
register while that domain is in reset (or when it enters reset while the
access is pending), ends within 3 apb_clk cycles of the reset being seen with
``apb_pslverr`` set, no effect, and read data 0. A write to a read-only
register ends with ``apb_pslverr``. After a domain leaves reset, the first
access to it behaves normally and takes effect once.

Registers
---------

=======  ==============  ======  ======  ===========  ===============================
offset   name            domain  access  reset        fields
=======  ==============  ======  ======  ===========  ===============================
0x000    ID              apb     RO      0x54524701   block identifier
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
0x054    LINK_ERR        link    RW1C    0x0          [0] DLLP_CRC, [1] DLLP_TYPE
0x058    SLIP_COUNT      link    RW      0x0          late TLPs, wraps; a write
                                                      clears it
0x05C    TLP_COUNT       link    RO      0x0          new TLPs sent, wraps
0x060    REPLAY_COUNT    link    RO      0x0          replays started, wraps
0x080    IRQ_ENABLE      apb     RW      0x0          [0] CORE_ERR, [1] LINK_ERR
0x084    IRQ_STATUS      apb     RO      0x0          [0] CORE_ERR != 0,
                                                      [1] LINK_ERR != 0
0x088    RESET_STATUS    apb     RO      0x3          [0] core in reset,
                                                      [1] link in reset
=======  ==============  ======  ======  ===========  ===============================

``apb_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``. IRQ_STATUS follows the error
registers through synchronizers, a few cycles late.

A write to CREDIT_P, CREDIT_NP or CREDIT_CPL while LINK_CTRL.ENABLE is 1 ends
with ``apb_pslverr`` and no effect. The credit limits take the written values
when LINK_CTRL.ENABLE goes from 0 to 1 and after a link reset.

Where requests meet
-------------------

==========================================  ===========================================
case                                        outcome
==========================================  ===========================================
APB access to a domain in reset             ``apb_pslverr``, no effect, read data 0
APB access pending when its domain enters   as above; the access has no effect
reset
Counter increment and APB write clearing    the write wins; the increment is lost
it in the same cycle
RW1C write and error set in one cycle       the new error stays set
Dictionary write and read of one entry by   the later record sees the earlier
consecutive records                         record's write
UpdateFC during a pick of the same class    the pick uses the limit from before the
                                            UpdateFC; the next cycle uses the new one
Ack or Nak during a replay                  the purge takes effect at once; the replay
                                            runs to its end, and a Nak restarts it
Nak during a replay                         the replay restarts from the first
                                            unpurged TLP after the current beat
Reset during an AXI beat                    the beat is not accepted (tready low
                                            from the reset's assertion)
Reset during a TX beat                      link reset: tx_valid drops at once and
                                            the beat is lost; core reset: the beat
                                            and every picked TLP are sent
==========================================  ===========================================
