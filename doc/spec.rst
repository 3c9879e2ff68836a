Maturin-TRG specification
=========================

The trace replay generator (``trg``) is the transmit replay path of a PCIe
Gen5 x16 protocol exerciser. It reads a compressed capture of transmit
traffic on a 256-bit AXI4-Stream port in the core_clk domain, rebuilds each
TLP, spaces the TLPs in time by a programmed ratio, and sends them framed on a
512-bit transmit port in the link_clk domain, under the link partner's flow
control credits, with sequence numbers, LCRC and a retry buffer that replays
on NAK and on timeout.

This document is the specification of the block. The ports and registers are
given in ``doc/interface.rst``, the unit boundaries in ``doc/units.rst`` and
the review of the plan in ``doc/design_review.rst``.

Sizing
------

``ENDS_PER_BEAT`` (written E below) is the number of TLPs that can end in
one 64-byte transmit beat. It sets the records decoded per core cycle, the
headers rebuilt and release times computed per core cycle, the picks per link
cycle, the framer slots and the LCRC end units. The block is built with E = 2.

A 32-byte TLP (16-byte header and 16 bytes of data) is 40 bytes framed, so
full rate needs 64 / 40 = 1.6 TLPs per link cycle, which is
1.6 x 1.0 / 1.125 = 1.42 records per core cycle. E = 2 covers that.

Record format
-------------

The capture is a sequence of records, packed back to back on DW boundaries.
DW k of an AXI beat is ``s_axis_tdata[32k+31:32k]``; DW 0 comes first.
Every field below is little-endian within its DW.

Token (DW 0 of every record)

=========  ======  ==========================================================
bits       field   meaning
=========  ======  ==========================================================
15:0       LEN     record length in DW, token included. 0 is a pad token.
17:16      HSRC    header source: 0 literal, 1 dictionary entry IDX,
                   2 previous header of class CLS, 3 reserved
19:18      CLS     class: 0 posted (P), 1 non-posted (NP), 2 completion (Cpl),
                   3 reserved
21:20      POP     payload: 0 none, 1 literal, 2 fill, 3 copy
22         DWR     write the literal header into dictionary entry IDX
23         DLT     a delta DW follows the header
31:24      IDX     dictionary index
=========  ======  ==========================================================

The DWs after the token, in this order:

1. Timestamp delta (always): 32-bit unsigned, in capture ticks.
2. Literal header (HSRC = 0 only): 4 DWs, header DW 0 first. A 3-DW header
   is sent with DW 3 zero.
3. Delta DW (DLT = 1 only): ``[15:0]`` ADDR_DELTA, signed, in DW;
   ``[23:16]`` TAG_DELTA, added modulo 256; ``[31:24]`` LEN_DELTA, signed.
4. Payload descriptor (POP != 0 only): ``[7:0]`` PLEN, payload length in DW,
   1 to 128; ``[18:8]`` CDIST, copy distance in DW; ``[31:19]`` zero.
5. Payload data: PLEN DWs for a literal, one pattern DW for a fill, nothing
   for a copy.

A token with LEN = 0 is a pad. The decoder skips from it to the next beat
boundary (the next DW whose index is a multiple of 8), so an all-zero DW at a
record boundary pads the rest of its beat.

A record is a format error, and is skipped by its LEN with no other effect,
when any of these holds. CORE_ERR.FORMAT is then set.

- LEN differs from 2 + 4 (HSRC = 0) + 1 (DLT) + 1 (POP != 0) + PLEN (literal)
  or 1 (fill).
- HSRC = 3, CLS = 3, or DWR = 1 with HSRC != 0.
- POP != 0 and PLEN is 0 or above 128.
- POP = 3 and CDIST < PLEN + 64 or CDIST > 2047.
- CLS = NP and the TLP is longer than 12 DW (header and payload).

A skipped record of LEN 1 advances one DW. Records take effect strictly in
stream order: a dictionary write is seen by every later record, and a copy
reads the payload history as it stands after every earlier record.

Header rebuild
--------------

The header DWs follow PCIe: DW 0 holds Fmt ``[31:29]``, Type ``[28:24]`` and
Length ``[9:0]``. The header is 4 DW when Fmt bit 0 (DW 0 bit 29) is set and
3 DW otherwise.

1. The base header is the literal header (HSRC = 0), dictionary entry IDX
   (HSRC = 1), or the previous header of class CLS (HSRC = 2).
2. With DLT = 1 the deltas are applied. For P and NP the tag is DW 1
   ``[15:8]`` and the address is ``{DW 2, DW 3[31:2]}`` for a 4-DW header or
   DW 2 ``[31:2]`` for a 3-DW header; ADDR_DELTA is added to the address
   modulo its width. For Cpl the tag is DW 2 ``[15:8]`` and ADDR_DELTA is not
   used. TAG_DELTA is added to the tag modulo 256.
3. Length ``[9:0]`` is set to PLEN when POP != 0, and to the base Length plus
   LEN_DELTA (modulo 1024, LEN_DELTA taken as 0 when DLT = 0) when POP = 0.
4. The result is sent, and becomes the previous header of class CLS.
5. With DWR = 1, dictionary entry IDX is written with the literal header as
   it stands in the record, before step 2.

The previous header of each class is zero after a core reset. Dictionary
entries keep no value through a core reset, and a record that names an entry
that no earlier record has written gives an undefined header.

A header read from the dictionary costs one core cycle of the dictionary's
single port unless it hits the 4-entry cache of recent entries. A stream that
names a new, uncached entry in every record runs at one record per core
cycle. A dictionary write to an entry also updates the cache.

Payload
-------

The payload history is the concatenation of every payload sent since the
last core reset, DW by DW; it keeps the last 2048 DW (8 KB). A literal
payload is its PLEN DWs. A fill is its pattern DW repeated PLEN times. A copy
is the PLEN DWs that start CDIST DWs before the end of the history as it
stands before the record. CDIST >= PLEN + 64 keeps every source DW at least
64 DW (four 64-byte rows) behind the write point, so that it is already in
the memories.

Release times
-------------

The respacer keeps a 64-bit accumulator (48 integer and 16 fraction bits, in
link cycles). For each record, ``acc = acc + TS_DELTA x RATIO`` (RATIO is a
16.16 register) and the release time is ``acc[63:16]``. The accumulator is
cleared by a core reset and at the end of every flush.

The link side counts link cycles in a 48-bit counter ``now``. At the first
descriptor after a reset or a flush, ``now`` is loaded with that descriptor's
release time. A TLP may be picked when ``now >= release time`` (unsigned). A
TLP picked in a cycle when ``now`` is greater than its release time is late,
and SLIP_COUNT counts late TLPs. The 48-bit count wraps after 78 hours of
replay, which is outside the block's use.

Transmit framing
----------------

A framed TLP is the token DW, the TLP DWs (header, then payload) and the LCRC
DW. Its framed length in DW is FLEN = h + PLEN + 2, where h is 3 or 4.

Token: ``{8'hF0, 1'b0, FLEN[10:0], SEQ[11:0]}``.

LCRC: CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, over the
DW ``{20'h0, SEQ}`` and then each TLP DW, each DW fed most significant bit
first; the LCRC DW is the final remainder inverted. ``model/trg_model.py``
gives the reference function.

Framed TLPs are packed back to back on the 16 DW lanes of ``tx_data``
(lane k is ``tx_data[32k+31:32k]``). A TLP starts at lane 0 or in the lane
right after an end in the same beat. A beat carries at most E ends and at
most E starts. ``tx_start[k]`` marks a token in lane k and ``tx_end[k]`` an
LCRC in lane k. Lanes that carry no framed TLP DW are zero. Sequence numbers
count from 0 after a link reset and step by one for each new TLP, modulo
4096.

DLLPs on the receive sideband
-----------------------------

Each cycle with ``rx_valid`` high carries one DLLP in ``rx_data[47:0]``:
the DLLP body in ``[31:0]`` and its CRC in ``[47:32]``; ``[63:48]`` is
ignored. The CRC is CRC-16 with polynomial 0x100B, initial value 0xFFFF, over
the body most significant bit first, inverted. A DLLP with a bad CRC is
dropped and sets LINK_ERR.DLLP_CRC.

===========  =================  ============================================
body[31:24]  DLLP               fields
===========  =================  ============================================
0x00         Ack                ``[11:0]`` sequence number
0x10         Nak                ``[11:0]`` sequence number
0x80         UpdateFC P         ``[21:14]`` HdrFC, ``[11:0]`` DataFC
0x90         UpdateFC NP        as for P
0xA0         UpdateFC Cpl       as for P
other        (unexpected)       dropped, LINK_ERR.DLLP_TYPE set
===========  =================  ============================================

Flow control
------------

Each class has a header credit limit (8 bits, one credit per TLP) and a data
credit limit (12 bits, one credit per 4 DW of payload, rounded up). The
limits start from CREDIT_P, CREDIT_NP and CREDIT_CPL, which software writes
while LINK_CTRL.ENABLE is 0. A class with its INFINITE bit set skips the
credit compare and ignores its UpdateFC. Otherwise an UpdateFC replaces the
limits. A TLP needing H header and D data credits passes when
``(limit - (consumed + need)) mod 2^w <= 2^(w-1)`` for both fields (w is 8 or
12), and its pick adds H and D to the consumed counts. Consumed counts are
cleared by a link reset.

Ordering
--------

Within each class TLPs leave in record order. A posted TLP may pass an older
NP or Cpl TLP that waits for credit or for its release time. An NP or Cpl TLP
never passes an older posted TLP. NP and Cpl may pass each other. Each
descriptor carries PCOUNT, the number of posted TLPs written before it since
the last flush (modulo 512), and the scheduler counts posted TLPs released.
An NP or Cpl TLP may be picked only when the released count has reached its
PCOUNT, that is when ``(released - PCOUNT) mod 512 < 256``. A posted TLP may
pass a Cpl, so the released count can run ahead of a waiting Cpl's PCOUNT and
an equality compare would hold that Cpl for ever. At most 224 posted TLPs fit
in the staging buffer, so the difference stays within half of the 9-bit
range.

When several class heads may be picked in one cycle, the oldest by record
order goes first.

Retry
-----

Every new transmit beat is stored in the 256-beat retry buffer. An Ack with
sequence number S purges every stored TLP up to and including S (compared
modulo 4096 within the 2048 that can be outstanding). A Nak with sequence
number S purges the same and then replays every unpurged TLP. A replay also
starts when REPLAY_TIMEOUT link cycles pass with TLPs stored and no Ack or
Nak that purges one. A replay resends the stored beats from the one that
holds the first unpurged TLP, with the lanes before that TLP's token sent as
zero and without start or end marks, and then resumes new TLPs. New TLPs wait
while the retry buffer is full. An Ack or Nak for a sequence number that is
not outstanding is ignored.

Resets and flush
----------------

Each of core_rst_n, link_rst_n and apb_rst_n is asserted asynchronously and
released through its domain's synchronizer. ``s_axis_tready`` is low while
the core domain is in reset, and ``tx_valid`` is low while the link domain is
in reset.

A reset of the core domain or the link domain starts a flush, which clears
the crossing. During a flush the link side picks no new TLP, sends every TLP
it has already picked (each with its sequence number, stored in the retry
buffer), and then drops the descriptors that wait in its queues and clears
its side of the crossing. The core side keeps decoding records, updates the
payload history, the dictionary and the previous headers, and drops the TLPs
that they produce. The flush ends when both domains are out of reset and both
sides have cleared; the core side then writes again from the first word of
the next record, and the accumulator restarts from zero.

=================  ==========================================================
reset              effect on the other domains
=================  ==========================================================
core_rst_n alone   Link side flushes as above; sequence numbers, credits and
                   the retry buffer are kept. APB accesses to core registers
                   end with an error.
link_rst_n alone   Core side drops TLPs until the flush ends; history,
                   dictionary and previous headers are kept. APB accesses to
                   link registers end with an error. link_rst_n is applied
                   only with the controller's data link down.
apb_rst_n alone    APB registers return to reset values. Core and link
                   registers keep their values; traffic continues.
=================  ==========================================================

Clocks and test
---------------

=========  =====================  ==========  =================================
clock      source                 period      root
=========  =====================  ==========  =================================
core_clk   chip PLL               0.8889 ns   OCC A
link_clk   PCIe controller        1.0 ns      OCC B
apb_clk    system                 10 ns       APB test mux
scan_clk   tester pin             10 ns       all three muxes
=========  =====================  ==========  =================================

========  =========  =======  ===========================================
mode      test_mode  scan_en  clocks
========  =========  =======  ===========================================
func      0          0        core_clk, link_clk, apb_clk
shift     1          1        scan_clk at every register
capture   1          0        two pulses of core_clk, then two of link_clk;
                              scan_clk for the APB domain
========  =========  =======  ===========================================

Each OCC is a clock gate on its functional clock followed by a mux to
scan_clk, selected by ``test_mode & scan_en``. The tester changes scan_en
only while scan_clk is low. In capture, OCC A synchronizes the fall of
scan_en into core_clk with two flops, opens its gate for exactly two core_clk
pulses, and raises its done flag. OCC B synchronizes that flag into link_clk
with two flops and then opens its gate for exactly two link_clk pulses. The
tester waits at least 3 scan_clk cycles (30 ns) after scan_en falls, gives
one scan_clk pulse for the APB domain, and then raises scan_en, which clears
both OCCs. Both windows end within 11 ns of the fall of scan_en (three core
cycles to synchronize, two pulses, the done flop, three link cycles to
synchronize, two pulses), so the wait leaves 19 ns of margin. The core
pulses come on the 4th and 5th core_clk edges after scan_en falls. The OCC
flops run on the ungated functional clocks, are reset while test_mode is 0,
and are not scanned. In func the gates are always open. The functional
clocks must run during shift so that the OCCs clear, and test_mode must not
change while clocks run.

In test mode every reset synchronizer is bypassed, so the reset ports reach
the registers directly.
