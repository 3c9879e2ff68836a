Maturin-TRG specification
=========================

The trace replay generator (``trg``) is the transmit replay path of a PCIe
Gen5 x16 protocol exerciser. It takes a compressed capture of transmit
traffic on a 256-bit AXI4-Stream port at core_clk (1.125 GHz), rebuilds every
TLP, spaces the TLPs in time by a programmed ratio and sends them framed on a
512-bit transmit port at link_clk (1.0 GHz). On the link side it keeps to the
partner's flow-control credits and to PCIe ordering, numbers the TLPs, adds
the LCRC and replays from a retry buffer on Nak and on timeout. Software
reaches the registers over APB3 at apb_clk (100 MHz).

The block is one flat level, ``trg``, in ASAP7 with 24 SRAM macros and about
50,000 instances. Its sign-off covers three modes: functional (func), scan
shift (shift) and at-speed capture (capture). The ports and registers are
specified in ``doc/interface.rst``, the unit boundaries in ``doc/units.rst``
and the notes for the chip top in ``doc/integration.rst``. The findings R1 to
R21 cited below are those of ``doc/design_review.rst``.

::

  core_clk                                                   link_clk
  AXI -> ingress -> decoder -+-> rebuilder -> respacer -+
                             |                          +-> stage writer -> staging buffer
                             +-> history ---------------+         |               |
                                                          descriptor FIFOs        |
                                                                  v               v
           RX -> dllp receiver --+-----------------------> scheduler --> framer ---> TX
                                 |                                        |  ^
                                 |                             sent beats v  | replayed beats
                                 +-----------------------------------> retry +

==============  ==========  ======================  ========================================
unit            clock       memories                job
==============  ==========  ======================  ========================================
ingress         core        2 x fakeram7_64x256     AXI input register, even and odd beats
                                                    in one macro each, four-beat window in
                                                    flops, bypass while the buffer is empty
decoder         core                                up to two records a cycle, format
                                                    checks, header and payload commands
history         core        8 x fakeregfile_128x64  8 KB payload ring, literal, fill and
                                                    copy, two copies per read, 64-byte
                                                    rotators
rebuilder       core        2 x fakeram_256x64      256-entry header dictionary, 4-way
                                                    cache, look-ahead queue, previous header
                                                    per class
respacer        core                                release times from timestamp deltas
stage writer    core                                TLP words into the staging buffer,
                                                    descriptors
crossing        core, link  8 x fakeregfile_64x64   staging buffer, descriptor FIFOs,
                                                    freed-row counts, flush handshake
dllp receiver   link                                RX register, DLLP CRC, Ack, Nak and
                                                    UpdateFC decode
scheduler       link                                release clock, class queues, credits,
                                                    ordering, two picks a cycle, sequence
                                                    numbers
framer          link                                staging fetch, packing, tokens, LCRC,
                                                    TX register
retry           link        4 x fakeram_256x128     16 KB retry buffer, Ack purge, Nak and
                                                    timeout replay
registers       apb, core,                          APB3 slave and handshakes into the core
                link                                and link registers
test control    all                                 OCC A, OCC B, APB test mux, reset
                                                    synchronizers
==============  ==========  ======================  ========================================

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a
wrapper. Every macro output is registered before any logic, and every macro
input comes from a register through at most one gate, because a macro read
takes 218 ps (240 ps with the 10% derate of a typical-only view). The one
exception is the framer's first staging fetch, described under the
UpdateFC-to-TX latency below.


Sizing
------

The transmit port carries one 64-byte beat per link cycle (512 Gb/s, enough
for 32 GT/s x16). The throughput limit of the specification is full rate for TLPs of 32 bytes
or more (header and payload): a link fill of at least 98% for every such TLP
size at 1.8:1 compression or better, with fill and copy payloads. Link fill
is framed TLP DWs over 16 x link cycles. The input port brings 32 bytes a core cycle, 36 GB/s, against
64 GB/s out, so full rate needs 64 / 36 = 1.78:1 compression or better. At
exactly 1.8:1 the input runs at 98.8% of its port rate.

``ENDS_PER_BEAT`` (E) is the number of TLPs that can end in one 64-byte beat.
It sets the records decoded, headers rebuilt and release times computed per
core cycle, the picks per link cycle, the framer slots and the LCRC end units.
The block is built with E = 2.

- A 32-byte TLP (16-byte header and 16 bytes of data) is 40 bytes framed, so
  full rate needs 64 / 40 = 1.6 TLPs per link cycle, which is 1.6 x 1.0 /
  1.125 = 1.42 records per core cycle. E = 2 covers both.
- With E = 1 a TLP under 64 bytes framed takes a whole beat. Throughput for
  such TLPs halves (a 32-byte framed TLP fills 50% of the link) and 40-byte
  framed TLPs reach 40 / 64 = 62.5%, far below the 98% goal.
- E = 3 would help only TLPs under 22 bytes framed, which carry no data and
  lie outside the throughput goal, at the cost of a third more decode, pick
  and LCRC logic.


Record format
-------------

The capture is a sequence of records, packed back to back on DW boundaries.
DW k of an AXI beat is ``s_axis_tdata[32k+31:32k]``, and DW 0 comes first.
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
3. Delta DW (DLT = 1 only): ``[15:0]`` ADDR_DELTA, signed, in DW.
   ``[23:16]`` TAG_DELTA, added modulo 256. ``[31:24]`` LEN_DELTA, signed.
4. Payload descriptor (POP != 0 only): ``[7:0]`` PLEN, payload length in DW,
   1 to 128. ``[18:8]`` CDIST, copy distance in DW. ``[31:19]`` zero.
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
- POP = 3, and CDIST < PLEN + 64 or bits ``[31:19]`` of its descriptor are
  not zero. A literal or fill ignores descriptor bits ``[31:8]``.
- CLS = NP and the TLP is longer than 12 DW (header and payload).

A skipped record of LEN 1 advances one DW. Records take effect strictly in
stream order. A dictionary write is seen by every later record, and a copy
reads the payload history as it stands after every earlier record.


Normal operation
----------------

Ingress
~~~~~~~

The AXI input register takes a beat when ``s_axis_tvalid`` and
``s_axis_tready`` are both high, with the bytes that ``s_axis_tkeep`` clears
set to zero. Beats alternate between two parities. Even beats go to input
buffer macro IB0 and odd beats to IB1, so each single-port macro is written
only in the cycles that bring a beat of its parity and is read in the others.
A capture that ends on an even beat is followed by a zero odd beat, which is
a pad.

The decoder window holds four beats in flops. A beat skips its macro while
nothing of its parity is stored or in flight, so an idle buffer adds no
latency. ``s_axis_tready`` comes from a register that falls when either
macro holds more than 58 of its 64 beats, and it is also low while the core
domain is in reset or CORE_CTRL.ENABLE is 0.

Decoder
~~~~~~~

The decoder's boundary loop finds up to two record starts a cycle from the
LEN fields alone, one cycle ahead of the field extraction and format checks.
Two records leave together when both fit in the window and at most one of
them needs the wide view (a literal header or literal payload). A long
literal payload is streamed to the history in chunks of up to 8 DW. Every
record gives one header command, and every record with a payload gives its
payload commands in order. A record is decoded once the beat that holds its
last DW has arrived, so a capture needs no trailing padding.

Payload history
~~~~~~~~~~~~~~~

The payload history is the concatenation of every payload sent since the
last core reset, DW by DW. It keeps the last 2048 DW (8 KB). A literal
payload is its PLEN DWs. A fill is its pattern DW repeated PLEN times. A copy
is the PLEN DWs that start CDIST DWs before the end of the history as it
stands before the record.

The history is 8 banks of 128 words of 8 bytes, so a 64-byte row spans all
banks and the ring holds 128 rows. It is written in whole 64-byte rows from a
row-assembly register, which lets the write masks be tied, and one 64-byte
window is read each cycle. One read serves two copies in a cycle when their
8-byte words fall in different banks (which always holds when the second
source continues the first), and the two output halves are rotated each on
its own. When the second command of a pair cannot share the cycle of the
first, a fill or copy is kept in a register and paired with the command after
it, so a bank clash costs one half cycle and not a whole one.

The chunks of a cycle are planned for each pairing of the kept command with
the input lanes, and the kept and lane registers pick one plan at the end.
The bank map and the next append position are also formed for both possible
second chunks, so the pairing decision only drives the last muxes in front
of the read and position registers.

The least copy distance follows from the write latency. A payload DW reaches
the macros at most four 64-byte rows (64 DW) after it enters the history,
because rows are written whole from the row-assembly register behind the
history pipeline. With CDIST >= PLEN + 64, the newest source DW of a copy is
at least 64 DW behind the end of the history, so every source DW is already
in the macros. A nearer repeat must be sent as a literal or a fill. CDIST has
11 bits, which covers the 2048 DW of the history.

Header rebuild
~~~~~~~~~~~~~~

The header DWs follow PCIe. DW 0 holds Fmt ``[31:29]``, Type ``[28:24]`` and
Length ``[9:0]``. The header is 4 DW when Fmt bit 0 (DW 0 bit 29) is set and
3 DW otherwise.

1. The base header is the literal header (HSRC = 0), dictionary entry IDX
   (HSRC = 1), or the previous header of class CLS (HSRC = 2).
2. With DLT = 1 the deltas are applied. For P and NP the tag is DW 1
   ``[15:8]`` and the address is ``{DW 2, DW 3[31:2]}`` for a 4-DW header or
   DW 2 ``[31:2]`` for a 3-DW header. ADDR_DELTA is added to the address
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

The dictionary is two single-port 256x64 macros, so it gives one 4-DW entry
(a read or a write) per core cycle. The rebuilder keeps the previous header
of each class, a 4-way cache of recent entries and a look-ahead queue of six
records, and issues dictionary reads from that queue so that the port is busy
whenever a read waits. The payload of a record reaches the stage writer two
cycles after its header, because the history read takes longer than the
rebuild, and the queue holds the headers that wait for it. With a queue of
four the decoder stalled on the header side while the history starved. We
made these decisions in the rebuilder:

- A literal header takes one of cache ways 0 to 2 from the cycle it is
  accepted until its record leaves, so a dictionary write reaches the macros
  through one gate.
- A dictionary write always updates the cache. It tags the way that holds
  its literal and clears every other tag of its entry, because older records
  may still read the way that held it.
- A previous-header record behind one of its own class in the same cycle
  starts from that record's base with both sets of deltas, so the pair still
  leaves in one cycle.

Record pairs
^^^^^^^^^^^^

Throughput depends on which pair of header sources meet. We name each record
P (previous header of its class), H (dictionary hit in the cache), M
(dictionary miss), L (literal) or W (literal with a dictionary write). The
table gives records per core cycle for a stream that repeats one pair, first
record down, second across.

=====  =====  =====  =====  =====  =====
first  P      H      M      L      W
=====  =====  =====  =====  =====  =====
P      2      2      1.6    2      2
H      2      2      1.5    2      2
M      1.6    1.5    1      1      1
L      2      2      1      1      1
W      2      2      1      1      1
=====  =====  =====  =====  =====  =====

Every pair of P, H, L and W runs at 2 a cycle except LL, LW, WL and WW, which
share the wide literal path and run at 1. A stream that names a new,
uncached entry in every record runs at 1 record per cycle, the rate of the
dictionary port. In LM and WM the queued literals hold all three literal
ways, so every miss waits for way 3 and the pair runs at 1 (1.2 and 0.8 with
a queue of four). The figures for pairs with M were measured in a unit
simulation of the rebuilder alone with each pair repeated 100 times. That
simulation is not kept in the repository, so they are indicative. The others
follow from the port and lane structure.

Release times
~~~~~~~~~~~~~

The respacer keeps a 64-bit accumulator (48 integer and 16 fraction bits, in
link cycles). For each record, ``acc = acc + TS_DELTA x RATIO`` (RATIO is a
16.16 register) and the release time is ``acc[63:16]``. Each record lane has
its own radix-4 Booth tree of 17 rows, which multiplies only that lane's
delta, so no adder sits between the timestamps and the rows. The lane 0 tree
also adds the accumulator, and its register holds the accumulated time of
the lane 0 record. Lane 1 registers its product alone, and its release time
is lane 0 plus that product, added after the registers. The accumulator is
lane 0 plus the products of the later lanes of the last load.

The lane registers and the accumulator are in carry-save form, so the loop
has no carry chain. The accumulator rows enter the lane 0 tree at its third
and last levels, where the Booth rows are already reduced, so the loop holds
no Booth selection. After the registers, lane 0 needs one 64-bit
carry-propagate add and lane 1 two carry-save levels ahead of it. A record's
release time comes out with its header in the core cycle after the record
is taken in, so the latency is unchanged.

The respacer registers the Booth digits of RATIO, so a new value applies one
core cycle after the register write. Records taken in at the first core edge
after the write still use the old ratio.

The accumulator is cleared by a core reset and held at zero while a flush
clears the core side. While that clear is high the accumulator does not
advance, and the release times of the (dropped) records count from zero.

The release time has 48 integer bits. At 1 ns a link cycle, 2^48 cycles is
78 hours of replay, longer than any use of the block. 32 bits would wrap
every 4.29 s, and after a pause of more than 2.15 s a modulo compare would
then hold a late TLP (R19).

Stage writer and staging buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging buffer is 512 words of 8 bytes on 8 two-clock 64x64 macros, word
w in bank w mod 8 at row w div 8, written on core_clk and read on link_clk.
NP TLPs have their own region, because PCIe requires that posted requests and
completions can pass a blocked non-posted request (R2).

=======  ===========  ======  ============================================
region   words        rows    classes
=======  ===========  ======  ============================================
NP       0 to 63      8       NP
P/Cpl    64 to 511    56      P and Cpl
=======  ===========  ======  ============================================

The stage writer joins each rebuilt header with its payload chunks and writes
the TLP (header, then payload, two DWs a word) contiguously from an 8-byte
boundary, up to 8 words a core cycle in one region. Record pairs and chunk
pairs are formed upstream on their own and need not line up, so the writer
takes a record pair once its first TLP is done and keeps the second record in
a register. A writer that held the second record in its lane would stay a lane
out of step with the chunks and write one TLP a cycle. It pushes the TLP's
descriptor (start word, word count, DW count, payload length, class, PCOUNT
and release time) at the edge that loads the TLP's last words into the write
registers. The macro write follows one core cycle later, well before the
link side can see the new FIFO pointer through its synchronizer. Space is
counted in 64-byte rows. The writer opens rows, and the link side returns
freed rows per region.

The sizes follow from the largest and the most frequent TLPs:

- The largest TLP has a 4-DW header and 128 DW of payload, 132 DW or 66
  words. The P/Cpl region holds 448 / 66 = 6.8 of them.
- Full rate with 40-byte framed TLPs moves 1.6 x 32 = 51.2 bytes, or 6.4
  words, per link cycle. The framer fetches up to 8 words a link cycle, one
  per bank.
- An NP TLP is at most 12 DW (48 bytes, 6 words), which the decoder enforces.
  A full NP queue of 8 takes 48 words, and the 64-word region leaves room for
  rows that are only partly freed. Every NP request with data fits, except a
  long Deferrable Memory Write (see Limitations).
- The smallest posted TLP (3-DW header and 1 DW of data) takes 2 words, so at
  most 448 / 2 = 224 posted TLPs are in the buffer at once.

Crossing
~~~~~~~~

Descriptors cross in two FIFOs, one for NP and one for P/Cpl. An entry holds
up to E = 2 descriptors with a valid bit each. One entry is written per core
cycle and one read per link cycle, so every pointer steps by at most one code
per source clock, which a two-flop synchronizer needs (R3).

The link side takes one entry a link cycle, and 40-byte TLPs need 1.6 a
cycle, so most P/Cpl entries must carry two descriptors. A lone P/Cpl
descriptor therefore waits one core cycle in lane 0 of the entry at the write
pointer. The next descriptor pushed joins it as lane 1, and the write pointer
moves on in that cycle whatever is pushed. While an entry waits, the writer
sees the FIFO as full when fewer than two entries are free.

============  =======  ==================================================
FIFO          entries  pointer code
============  =======  ==================================================
NP            4        3-bit Gray (4 entries and a lap bit)
P/Cpl         6        12-state cyclic code, neighbours one bit apart
============  =======  ==================================================

Six P/Cpl entries cover the pointer round trip (two synchronizer stages each
way and a register at each end, about six core cycles) at one entry a core
cycle. NP traffic is sparser and takes four. Assertions in the crossing check
that every Gray-coded bus moves at most one bit per edge of its own clock.

Only the fields the link side needs cross. An NP descriptor carries its start
word, payload length, header size, PCOUNT, CCOUNT and release time. CCOUNT is
the number of Cpl TLPs written before it since the last flush, modulo 256. A
P/Cpl descriptor carries no PCOUNT, because the link side counts the posted
descriptors it pops, which gives the same number. Word and DW counts are
rebuilt from the payload length and header size.

Freed space returns to the core as a Gray count of 64-byte rows per region (4
bits for NP, 7 for P/Cpl), which steps by at most one each link cycle toward
the true freed point. Each region is freed in write order. NP TLPs are
fetched in write order, so the NP freed point is the end of the last one
fetched. In the P/Cpl region a P may pass a Cpl, so the freed point stops at
the older of the oldest Cpl popped but not yet fetched and the end of the
last P fetched. Pops of the P/Cpl FIFO wait while 15 Cpl or 32 P descriptors
have been popped and not yet fetched.

DLLP receiver
~~~~~~~~~~~~~

Each cycle with ``rx_valid`` high carries one DLLP in ``rx_data[47:0]``, the
DLLP body in ``[31:0]`` and its CRC in ``[47:32]``. ``[63:48]`` is ignored.
The CRC is the DLLP CRC of the PCI Express Base Specification, Revision 6.0
(Data Link Layer Packets): polynomial 0x100B, initial value 0xFFFF, over the
four body bytes from ``[31:24]`` on, bit 0 of each byte first. The remainder
is inverted and its bytes are bit-reversed into ``[47:32]`` as the
standard's Table 3-7 maps them. A DLLP with a bad CRC is dropped and
sets LINK_ERR.DLLP_CRC.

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

Bits of the body that the table does not name are ignored. The DLLP is
registered at the port and decoded in the next cycle, so an UpdateFC changes
the credit limit at the second link edge after it arrives.

Scheduler
~~~~~~~~~

Each FIFO feeds a two-lane stage register. A stage lane moves into its class
queue (P, NP or Cpl, 8 descriptors each) once its release time is at most
1,024 link cycles ahead and its queue has room. Lane 1 moves with lane 0 or
after it. A queue keeps only the low 12 bits of each release time and a due
flag, which is set when those bits equal ``now`` (or at entry, when the time
has passed). Twelve bits match once in 4,096 cycles, and a queued time is
at most 1,024 cycles ahead, so the first match is the release cycle.

The link side counts link cycles in a 48-bit counter ``now``. At the first
descriptor after a reset or a flush, ``now`` is loaded from that
descriptor's release time, so that an on-time first TLP is picked when
``now`` equals its release time. A TLP may be picked from the cycle when
``now`` reaches its release time. A TLP picked in a later cycle is late, and
SLIP_COUNT counts late TLPs.

Up to two TLPs are picked a cycle. Lane 0 takes the oldest eligible head, and
lane 1 the oldest eligible head after lane 0's pick and debit. A head is
eligible when it is due, its class has credit for it (and for lane 0's TLP,
when both are of one class), and, for NP and Cpl, every posted TLP written
before it has been picked. The pick debits the credits and takes the next
sequence numbers, and the pick register hands both picks to the framer.

Flow control
^^^^^^^^^^^^

Each class has a header credit limit (8 bits, one credit per TLP) and a data
credit limit (12 bits, one credit per 4 DW of payload, rounded up), the
widths of the HdrFC and DataFC fields. The limits load from CREDIT_P,
CREDIT_NP and CREDIT_CPL at a link reset and when LINK_CTRL.ENABLE rises.
Software writes those registers while LINK_CTRL.ENABLE is 0. An UpdateFC
received while ENABLE is 0 changes the limit, but the rise of ENABLE then
overwrites it. A class with its INFINITE bit set skips the credit compare and
ignores its UpdateFC. Otherwise an UpdateFC replaces both limits.

A TLP needing H header and D data credits passes when
``(limit - (consumed + need)) mod 2^w <= 2^(w-1)`` for both fields (w is 8 or
12), and its pick adds H and D to the consumed counts. Picks of a class with
INFINITE set still add to its consumed counts. Consumed counts are cleared by
a link reset and kept through a flush. The compare is modulo the field width,
so counters may wrap, and it stays correct while the partner never grants
more than half the range ahead of the consumed count. Scaled flow control is
not supported.

Ordering
^^^^^^^^

Within each class TLPs leave in record order. A posted TLP may pass an older
NP or Cpl TLP that waits for credit or for its release time. An NP or Cpl TLP
never passes an older posted TLP. NP and Cpl may pass each other, and when
both are eligible the older goes first.

Each descriptor carries PCOUNT, the number of posted TLPs written before it
since the last flush (modulo 512), and the scheduler counts posted TLPs
picked since the flush. An NP or Cpl head may be picked only when
``(released - PCOUNT) mod 512 < 256``. A posted TLP may pass a waiting Cpl or
NP, so the released count can run ahead of its PCOUNT, and an equality
compare would then hold it for ever (R21). The 9-bit width covers the posted
TLPs written before a waiting head and not yet picked, which all sit in the
staging buffer (at most 224). For a Cpl it also covers the posted TLPs that
pass it, because they keep their P/Cpl space until the Cpl leaves.

An NP holds no P/Cpl space, so any number of posted TLPs can pass an NP held
for credit, and the compare would turn false again after 256 of them. Each NP
therefore has an order flag that is set once the compare holds and stays set
until the NP is picked. The flag is kept from the cycle when the link side sees
the NP's FIFO entry, through the stage and the NP queue, and it is compared with
the released count in every cycle but those in which the NP moves on. The count
steps by at most two a cycle, so the compare holds for at least 128 cycles in a
row and the flag cannot miss them. An NP head is eligible when its flag is set
or the compare holds.

An NP head is taken as older than the Cpl head when ``(Cpl released -
CCOUNT) mod 256 < 128``, which holds once every Cpl written before it has
been picked. At most 28 of those are still waiting (12 in the P/Cpl FIFO and
16 popped and not yet fetched). Cpl TLPs can also pass a waiting NP without
limit, so a second order flag per NP holds this result in the same way. A
P/Cpl entry pushed in the same core cycle as an NP entry counts as the older.

The flags take 36 flops, two for each NP lane of the FIFO entries, the stage
and the queue. A flag that rose early would never fall again, which the bounds
above rule out. A unit simulation of the crossing and the scheduler, which is
not kept in the repository, shows the effect. With 255, 256, 300 or 600 posted
TLPs passing an NP held for credit, the NP was picked at the edge after the one
that took in its UpdateFC, the least latency of the table below. With 13 NPs
held (8 queued, 1 in the stage and 4 in the FIFO) and 300 posted TLPs passing,
they left two a cycle from that edge on. With 127, 128, 200 or 300 Cpl TLPs
passing a waiting NP, the NP still took lane 0 ahead of a later Cpl that became
eligible in the same cycle.

Framer
~~~~~~

A framed TLP is the token DW, the TLP DWs (header, then payload) and the LCRC
DW. Its framed length in DW is FLEN = h + PLEN + 2, where h is 3 or 4.

Token: ``{8'hF0, 1'b0, FLEN[10:0], SEQ[11:0]}``.

LCRC: the LCRC of the PCI Express Base Specification, Revision 6.0 (LCRC,
Sequence Number, and Retry Management). It uses polynomial 0x04C11DB7 and
initial value 0xFFFFFFFF over the 16-bit sequence field ``{4'h0, SEQ}`` and
then the TLP bytes, byte 0 of a DW being ``[31:24]``, bit 0 of each byte
first. The LCRC DW is the remainder inverted with the bits of each byte
reversed (the standard's Table 3-8). A posted write with header 40000001
0000000F 00001000, payload 12345678 and SEQ 0 has LCRC FCFCD123. ``model/trg_model.py``
gives the reference function.

Framed TLPs are packed back to back on the 16 DW lanes of ``tx_data``
(lane k is ``tx_data[32k+31:32k]``). A TLP starts at lane 0 or in the lane
right after an end in the same beat. A beat carries at most E ends and at
most E starts. ``tx_start[k]`` marks a token in lane k and ``tx_end[k]`` an
LCRC in lane k. Lanes that carry no framed TLP DW are zero. Sequence numbers
count from 0 after a link reset and step by one for each new TLP, modulo
4096.

The framer queues up to four picks. It fetches each TLP's words from staging,
packs them onto the lanes with the tokens, computes the LCRC of up to two
ends a beat in two stages (lane partial CRCs, then masked sums and the
combination) and inserts it in front of the TX output register. The TX
register holds its beat while ``tx_ready`` is low.

UpdateFC to TX latency
^^^^^^^^^^^^^^^^^^^^^^

An UpdateFC at the RX port must reach a released TLP at the TX port within 9
link cycles. The count holds with ``tx_ready`` high and no earlier TLP in the
framer, where the pick queue is bypassed.

======  =========================================================  =============
edge    register                                                   unit
======  =========================================================  =============
1       RX input register                                          dllp receiver
2       DLLP decoded and CRC checked, credit limits updated        scheduler
3       pick and debit, pick register with the sequence number     scheduler
4       staging read address sampled by the macros                 framer
5       fetch register                                             framer
6       DW packing and token insertion                             framer
7, 8    LCRC, lane partial CRCs then masked sums and combination   framer
9       LCRC inserted, TX output register                          framer
======  =========================================================  =============

To keep edge 4, the first fetch of a pick that finds the framer empty is
addressed straight from the pick register through the bank rotation and row
increment. This is the one place where a macro input comes through more than
one gate. The testbench run ``backpressure`` measures the count for one TLP of
each class.

Retry
~~~~~

Every new transmit beat is stored in the 256-beat retry buffer (256 x 64
bytes = 16 KB on four 256x128 macros, one quarter of the beat each). The
buffer stores the 512 data bits of each beat only. To find TLPs in it, each
group of 8 beats keeps its count of tokens and the beat and lane of its first
token (32 groups, 384 flops). A replay starts at the group that holds the
first unpurged TLP and walks the framed lengths in the tokens to rebuild
``tx_start`` and ``tx_end`` and to find that TLP.

- An Ack with sequence number S purges every stored TLP up to and including
  S. The purge walks one group a cycle.
- A Nak with sequence number S purges the same and then replays every
  unpurged TLP.
- An Ack or Nak is accepted when S lies between the last purged TLP and the
  last TLP sent, both included, modulo 4096. A Nak naming the last purged TLP
  replays everything unpurged.
- Any other Ack or Nak is discarded with no purge, no replay and no change to
  the replay timer. Release 1.1 also sets LINK_ERR[2] (DL_PROTOCOL) for it.
- A replay also starts when REPLAY_TIMEOUT link cycles pass with TLPs stored,
  no replay running and no Ack or Nak that purges one.
- A replay resends the stored beats from the one that holds the first
  unpurged TLP, with the lanes before that TLP's token sent as zero and
  without start or end marks, and then resumes new TLPs. It starts only at a
  TLP boundary on TX, once the TLP on TX has ended. A Nak during a replay
  stops it after the TLP being replayed and restarts it once that TLP has
  ended, so that no TLP is cut and an Ack acted on meanwhile purges as
  usual.
- New TLPs stop starting when the buffer holds 232 beats. The last 24 beats
  let the TLPs already in the framer finish (the largest framed TLP is 134 DW,
  under 9 beats).

With at most 232 beats of at most two TLP starts each, fewer than 2048 TLPs
are ever outstanding, so the modulo compare of sequence numbers is
unambiguous. A start lane and start count for every beat would take 1,536
flops. Counting per group of 8 beats costs 384 flops and a longer walk at the
start of a replay.

Registers
~~~~~~~~~

The register map, the APB timing and the reset status are given in
``doc/interface.rst``. Core and link registers live in their own domains and
are reached through request and acknowledge handshakes from the APB block.


Special cases
-------------

Resets and flush
~~~~~~~~~~~~~~~~

Each of core_rst_n, link_rst_n and apb_rst_n is asserted asynchronously and
released through its domain's reset synchronizer. All other registers use
synchronous reset, because ASAP7's scan flops have none. No port accepts a
transfer while the logic behind it is in reset. ``s_axis_tready`` and
``tx_valid`` are gated by the asynchronously asserted synchronizer outputs,
so they fall at once when their reset is asserted (R10).

A reset of the core or the link domain starts a flush, which clears the
crossing. The two sides run it as follows.

Link side:

1. RUN. A core reset seen in link_clk moves it to DRAIN. A link reset leaves
   it in DRAIN.
2. DRAIN. No new picks. The framer sends every TLP already picked, each with
   its sequence number and stored in the retry buffer (R17). DRAIN ends when
   the framer is idle and the pick register is empty for two cycles in a row.
3. CLEAR, for one cycle, then HOLD with the clear still high. The stage and
   queue contents are dropped, the FIFO read pointers and freed-row counts are
   zeroed, the epoch is re-armed and the released counts are cleared.
   Sequence numbers, consumed credits, credit limits and the retry buffer are
   kept.
4. HOLD ends when the core acknowledges, the core is out of reset and both
   FIFO write pointers read zero. The link side then returns to RUN.

Core side:

1. FLUSH, entered at a core reset or when the link reset or link flush is
   seen. The writer drops TLPs, the respacer is held clear, and the FIFO write
   pointers, opened rows and posted count are zero. Decoding goes on, so the
   payload history, the dictionary and the previous headers stay up to date
   (R18).
2. DONE, once the link is out of reset, the link flush is seen and the writer
   is at a record start. Bit 0 of the state is the acknowledge to the link.
   TLPs are still dropped.
3. RUN, once the link flush falls. The writer starts again from the first
   word of the next record, and release times count from zero.

=================  ==========================================================
reset              effect on the other domains
=================  ==========================================================
core_rst_n alone   The link side flushes as above. Sequence numbers, credits
                   and the retry buffer are kept. The core side loses its
                   history, dictionary and previous headers. APB accesses to
                   core registers end with an error.
link_rst_n alone   The core side drops TLPs until the flush ends. History,
                   dictionary and previous headers are kept. APB accesses to
                   link registers end with an error. Sequence numbers,
                   consumed counts, the CREDIT registers and the retry buffer
                   restart, so link_rst_n is applied only with the
                   controller's data link down.
apb_rst_n alone    APB registers (IRQ_ENABLE) return to reset values and the
                   APB half of each handshake is cleared. Core and link
                   registers keep their values and traffic continues.
=================  ==========================================================

No register shows the flush. After a reset with ``tx_ready`` high the flush
ends about ten cycles after the later of the two domain resets is released, well
before software can set CORE_CTRL.ENABLE again over APB. While ``tx_ready``
is held low the drain waits, and records decoded meanwhile are dropped.

If the first NP descriptor after a flush reaches the scheduler after a later
P or Cpl descriptor (their pointers are synchronized separately), the epoch
is taken from the later one. The NP then leaves at once and counts as late.

Stalls at the crossing
~~~~~~~~~~~~~~~~~~~~~~

Each staging region is freed in write order, so a TLP that cannot leave holds
the space behind it.

- NP descriptors held for credit fill the NP queue (8), the NP stage (2) and
  the NP FIFO (4 entries of 2), 14 to 18 in all (a FIFO entry holds two NP
  descriptors only when both were written in one core cycle), or fewer when
  long NP TLPs fill the 64-word region first. The writer then stalls on the
  next NP TLP, and everything behind it in record order waits.
- A Cpl held without credit keeps the P/Cpl space of every TLP written after
  it. About six 512-byte posted TLPs past it fill the region and stall the
  writer.
- Three class heads due in one cycle leave two that cycle. The third leaves
  a cycle late and counts in SLIP_COUNT.

Collisions
~~~~~~~~~~

Where requests meet at the ports, registers or records, the outcome is given
in the table "Where requests meet" of ``doc/interface.rst``.


Floorplan
---------

The outline is a rectangle of aspect 3:2, longer west to east, sized for a
utilization of 56% at the floorplan, a limit of the specification set by die
cost. Utilization is the area of the standard cells and macros placed at the
floorplan over the core area. The scan swap runs before placement, so scan
flops count at their own size. The macro area
comes from the LEF sizes.

======================  =====  ===============  ===============  ==========
macro                   count  size (um)        area each (um2)  area (um2)
======================  =====  ===============  ===============  ==========
fakeram7_64x256         2      33.25 x 46.80    1,556.1          3,112.2
fakeregfile_128x64      8      8.36 x 33.60     280.9            2,247.2
fakeram_256x64          2      16.72 x 42.00    702.2            1,404.5
fakeregfile_64x64       8      8.36 x 28.00     234.1            1,872.6
fakeram_256x128         4      16.72 x 84.00    1,404.5          5,617.9
total                   24                                       14,254.4
======================  =====  ===============  ===============  ==========

The standard-cell area is the sum of the LEF areas of the cells in the
synthesized netlist, each flop counted as its scan twin, and the first
synthesis fixes the outline.
``flow/floorplan.py`` computes it as follows.

1. core area = (cell area + 14,254.4 um2) / 0.56
2. width = sqrt(1.5 x core area), height = core area / width, snapped to the
   0.054 um site and the 0.27 um row
3. die = core plus a margin of 2.16 um (eight rows) on every side

With an estimate of 9,500 um2 of cells, the core is 42,419 um2, about
252.2 x 168.2 um. The measured cell area and the outline belong to the
synthesis run that fixes them.

The macros that lie side by side from west to east set the least width.
They need the input buffer (33.25 um), a channel of 19 um, the two history
columns with a rotator channel of at least 19 um between them, the
dictionary pair with its 22 um channel, and the four retry macros with two
19 um channels, plus the 0.3 um gaps between abutted backs and 0.5 um at the
east edge. That is 249.7 um. At aspect 3:2 and 56% it holds for a cell area
above about 9,050 um2. A smaller netlist needs a fixed, larger outline
(``OUTLINE``), which lowers utilization. The east staging pair lies under
the retry buffer, so the height must hold 6.21 um of rows, 56 um of staging
and the 84 um retry macros, 146.2 um with two channels of rows.

Each channel is at least 19 um wide, which gives 14 um of rows (wide enough
to get tap cells), two 2 um halos and 1 um for snapping.

Macro places
~~~~~~~~~~~~

Macros keep R0 or MY. Their pins are on M4 on one vertical edge (the west
edge in R0), so facing columns put their pins into a shared channel.

==================  ===================================================================
macros              place
==================  ===================================================================
input buffer        IB0 in the south-west and IB1 in the north-west corner, MY, pins
                    facing east toward the AXI pins
history             two columns of four, MY and R0, facing across the rotator channel,
                    centred north to south, so the 512-bit read fans in from both sides
dictionary          a facing pair on the north edge with a 22 um channel, its east
                    macro backed against the retry buffer
staging             two facing pairs of columns two banks high, 6.21 um (23 rows) above
                    the south edge. The west pair has a 19 um channel and ends where the
                    retry buffer begins, the east pair lies one tap row further east,
                    under the retry buffer, with a 24 um channel. The core write
                    registers and the link read registers share each channel (R15).
retry buffer        two facing pairs along the north edge at the east end, backs
                    together in the middle
==================  ===================================================================

The sketch shows the macros, channels and pin groups, not to scale.

::

  north
  +-------------------------------------------------------------------+
  | IB1        H  rotator  H | D   chan   D | R  chan  R R  chan  R   |
  |            H           H |              |    retry buffer         |
  |            H           H +--------------+-------------------------+
  | AXI        H           H                                     TX   |  east
  |                              S chan S       S  chan  S            |
  | IB0                          S chan S       S  chan  S  link_clk  |
  |                                                              RX   |
  +-------------------------------------------------------------------+
  south: scan ports, resets, test_mode, scan_en, core_clk, scan_clk, apb_clk, APB

Pins
~~~~

=====  =========================================  ======  =========================
edge   pins                                       layers  span
=====  =========================================  ======  =========================
west   ``s_axis_*``                               M4, M6  30% to 70% of the height
east   ``tx_*``                                   M4, M6  24% of the height up to
                                                          4 um below the retry buffer
east   ``link_clk``                               M4      21% of the height
east   ``rx_*``                                   M4, M6  4% to 19% of the height
south  ``scan_in``, ``scan_out`` (in pairs)       M5      4% to 96% of the width
south  core_rst_n, test_mode, scan_en, core_clk,  M5      40% to 56% of the width
       scan_clk, apb_clk, apb_rst_n
south  ``apb_*``                                  M5      58% to 78% of the width
south  link_rst_n                                 M5      80% of the width
=====  =========================================  ======  =========================

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7, clocks on M4 to M7. The grid has rails on M1 and
M2 (0.54 um pitch), straps on M5 and M6 (5.4 um pitch) and M7 (10.8 um), and
a mesh on M8 and M9 (21.6 um) that carries power only, with the block's
supply pins on M9. The macros have their supplies on M4 stripes, which the M5
straps cross and connect.

Implementation targets
~~~~~~~~~~~~~~~~~~~~~~

=================================  ====================================================
target                             limit of the specification
=================================  ====================================================
setup                              SS, 0.63 V, 100 C, 5% OCV, all three modes
hold                               SS and FF
setup uncertainty                  27 ps core, 30 ps link, 300 ps APB and scan
hold uncertainty                   8 ps
skew                               80 ps per domain
insertion delay                    350 ps from the clock pin, OCC included, every mode
utilization at floorplan           56%
threshold voltages                 LVT and SLVT, SLVT at most 32% of instances
routing                            M1 to M7, M8 and M9 for power
static IR drop                     3% per rail, macros at 4, 2 and 1 mW
scan                               32 chains of at most 550 flops
=================================  ====================================================

The macros are modelled at 4 mW (256x128 and 64x256), 2 mW (256x64) and 1 mW
(each two-clock macro), 44 mW in all.


Flops, cells and scan
---------------------

The planned size was 50,000 synthesized instances and 16,500 flops at E = 2.
The table gives that plan beside the counts of the RTL after the timing
changes of the closure runs, by unit, from a synthesis that keeps every
unit's boundary (``make unit-counts``). The flat synthesis of the same RTL
gives 87,253 cells and 16,520 flops. Hold, port and tree buffers are added in
the layout and counted apart, by class, after each stage (R13).

=============================  ===========  ===========  ==============  ==============
unit                           plan flops   plan cells   flops           cells
=============================  ===========  ===========  ==============  ==============
ingress                        1,300        2,600        1,350           4,528
decoder                        2,200        8,000        775             8,066
history and rotator            1,300        6,000        2,976           13,377
rebuilder                      1,600        4,400        1,627           9,479
respacer                       600          4,000        589             7,739
stage writer and crossing      1,900        4,300        2,662           11,937
dllp receiver and scheduler    2,400        6,000        1,673           8,501
framer and LCRC                3,300        11,000       3,439           21,067
retry                          1,200        2,200        1,006           4,241
registers and test control     700          1,500        423             1,802
total                          16,500       50,000       16,520          90,737
=============================  ===========  ===========  ==============  ==============

The corrected planned size is therefore about 88,000 synthesized cells and
16,600 flops, and the layout adds about 20% in clock, hold, port and repair
buffers. The excess over the plan has three main causes:

- Register polarity. ASAP7's scan-compatible flop (DFFHQNx1) has only an
  inverted output, and synthesis keeps every register at the polarity of the
  RTL for the register-by-register checks. Of the 13,078 inverters of the
  flat netlist, 8,051 are fed by a flop's QN pin and restore that polarity.
- The framer's LCRC. It is computed over 16 DW a cycle with a TLP allowed to
  start and end in any lane, which takes 8,573 cells (3,839 of them XOR
  gates), about as many as the plan gave the whole framer.
- Flops kept in place of memory. The history holds its row-assembly and
  chunk registers in 2,976 flops (1,300 planned), and the crossing holds its
  descriptor FIFO entries in 1,804 flops behind 32 clock gates. Their
  selection logic follows, so the history and the stage writer with the
  crossing are each about 7,400 cells over the plan.

The respacer and the ingress are also larger than planned, partly because
their critical paths were shortened by forming results in parallel (Release
times, Ingress).

The scan capacity sets the flop budget. 32 chains of 550 flops give 17,600
places, and we keep the flop count under 16,800, which leaves 800 places
(4.5%) for growth between the synthesis that is checked and the netlist that
is stitched.

Scan flops (SDF twins) are swapped in after the floorplan, stitched by place
after global placement, and stitched again after the clock tree, leaf by
leaf. Chains take the domains in order from west to east. Within a domain
the flops of one leaf buffer stay together, and within a chain the leaves go
from the latest clock arrival to the earliest, so that a shift between leaves
never launches before it captures. A DLLx1 lockup latch stands wherever a
chain changes domain. The OCC flops,
which run on the functional clock ports, and the reset synchronizers are not
scanned. Clock gates take their test enable from scan_en. Each chain output
is gated by scan_en, so ``scan_out`` is 0 outside shift.


Clocks, modes and test
----------------------

=========  =====================  ==========  ================  =================
clock      source                 period      setup / hold      root
                                              uncertainty
=========  =====================  ==========  ================  =================
core_clk   chip PLL               0.8889 ns   27 / 8 ps         OCC A
link_clk   PCIe controller        1.0 ns      30 / 8 ps         OCC B
apb_clk    system                 10 ns       300 / 8 ps        APB test mux
scan_clk   tester pin             10 ns       300 / 8 ps        all three muxes
=========  =====================  ==========  ================  =================

========  =========  =======  ===============================================
mode      test_mode  scan_en  clocks timed
========  =========  =======  ===============================================
func      0          0        core_clk, link_clk, apb_clk
shift     1          1        scan_clk at every scanned register
capture   1          0        two pulses of core_clk, then two of link_clk,
                              through the OCC gates at full rate, and
                              scan_clk for the APB domain
========  =========  =======  ===============================================

The clocks are asynchronous to each other. Every path between two clocks
ends in a synchronizer or a two-clock macro and gets a bound of 888 ps with
no hold check, in func and in capture. No mode uses clock groups to hide a
crossing. Core-to-link paths are not timed as synchronous paths in capture,
because the domains are asynchronous, and they keep only that bound. In
capture they are also never clocked in the same window.

Clock roots and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC is an SLVT ICG on its functional clock followed by a clock mux of
NAND2 cells, because ASAP7 has no MUX2. The mux selects scan_clk when
``test_mode & scan_en`` is 1. The ICG enable is ``!test_mode | window``, so
in func the gate is always open. The APB root is a NAND2 mux alone, selecting
scan_clk while test_mode is 1. SRAM clock pins hang on their domain's
register tree, not on a tree of their own.

The flow places these cells after the first global placement, when the
registers have places. Each root goes halfway along the line from the mean of
its clock port pins to the mean of its domain's registers, on the nearest
free row sites off the macros and their halos (``CLOCK_ROOT_FRACTION`` in
``flow/config.mk``), so the places follow the floorplan. The tree uses SLVT
buffers. Each SRAM clock pin is taken off before the tree is built and then
gets a buffer of its own on its domain's tree. That buffer is moved up the
tree one level at a time until the memory's inputs meet hold, as long as
their setup keeps 40 ps and the memory is clocked at most 70 ps ahead of the
latest register of its domain. This replaces about 2,000 hold buffers on the
memory inputs. scan_clk is timed in the layout too, so that the tree builder
delays its branch to the short APB tree and balances the three roots for
shift.

The insertion limit is 350 ps from the clock pin in every mode, OCC included.
We split it as follows.

===============  =======  ===================================================
stretch          budget   basis
===============  =======  ===================================================
pin to OCC       40 ps    each root halfway from its pins to its registers,
                          scan_clk between the three roots
OCC              50 ps    SLVT ICG 15 to 17 ps, NAND2 mux 27 to 35 ps
tree             250 ps   clock tree to the registers and macros
total            340 ps   10 ps under the limit
===============  =======  ===================================================

The OCC figures are the design review's estimates from the SS Liberty
tables (R12). At the top of both ranges the OCC takes 52 ps, which the 10 ps
left over covers.

Capture sequence
~~~~~~~~~~~~~~~~

The OCC flops (a two-flop start synchronizer, the window flag, the second
pulse flag and the done flag) run on the ungated functional clock, are held
in reset while test_mode is 0 and are not scanned. The tester changes scan_en
only while scan_clk is low.

1. The tester shifts with scan_en high, and scan_clk reaches every scanned
   register through the muxes.
2. scan_en falls. OCC A synchronizes the fall, sets its window at the third
   core_clk edge, passes the 4th and 5th core_clk edges, and sets its done
   flag at the 5th.
3. OCC B synchronizes OCC A's done flag into link_clk and passes the 4th and
   5th link_clk edges after it in the same way.
4. The tester holds scan_clk low and gives one scan_clk pulse for the APB
   domain no earlier than the third scan_clk period after scan_en falls.
5. scan_en rises, and the OCC flags clear within a few functional clock
   edges. The functional clocks must run for this, or the next capture finds
   OCC A done and gives no pulses. test_mode must not change while clocks
   run.

Each window's last pulse comes at most 5 periods after its start signal. A
first synchronizer stage that goes metastable can add one period, so the
windows end at most 6 x 0.889 + 6 x 1.0 = 11.3 ns after scan_en falls, or
11.4 ns with the pin-to-OCC skew. scan_en may fall just before a scan_clk rising edge, so the k-th edge
after it comes more than (k - 1) x 10 ns later. With k = 2 the pulse can
come just over 10 ns after the fall, short of 11.4 ns. With k = 3 it comes
more than 20 ns after, which is why the tester waits 3 scan_clk periods
(R11).

The OCC capture netlist simulation on the synthesized netlist (``make
occ-capture``, zero delay, four captures with the clock phases moved between
them) showed both windows over 9.9 ns after scan_en falls and the link window
starting 2.8 to 3.5 ns after the core window ends. Both agree with the count
without metastability. The last link pulse rises at most 5 x 0.889 + 5 x 1.0
= 9.4 ns after scan_en falls and falls 0.5 ns later, and the first link pulse
comes 3 to 4 ns after the done flag, which is 2.6 to 3.6 ns after the core
window ends.

With routed delays (``make occ-capture-timed``, at SS and FF), scan_en and
core_clk reach OCC A's start synchronizer with delays of their own, so an
edge that comes before the fall at the pins can come after it at the
synchronizer. The simulation therefore counts the edges of step 2 where the
synchronizer sees them: from the first edge at its clock pin after the fall
reaches its input, the first core pulse must come on the 4th edge exactly.

The windows never overlap for two reasons. The domains are asynchronous, so
no core-to-link path may be launched and captured in one window. And a
capture pulse after a quiet shift switches a whole domain at once, so pulsing
both domains together would double the current step on the supply, whose
impedance peaks at the package resonance ("Exploiting Resonant Behavior to
Reduce Inductive Noise", section 2, and "Mechanisms of Noise Generation",
chapter 3, Power Supply Noise Coupling into the Substrate, figures 3.40 to
3.43).

Resets in test mode
~~~~~~~~~~~~~~~~~~~

In test mode every reset synchronizer passes its reset port straight
through, so the tester controls the resets directly. The reset ports are then
bounded as data to every register behind the bypass (888 ps, no hold check),
and the tester holds them still around each capture.


Protocol models
---------------

The ordering and replay rules of the link are a main job of the block, so
two Murphi models check them at the smallest sizes at which requests
collide. ``model/murphi/run_models.sh`` (the ``make model`` target) compiles
each with rumur, runs it to completion, and then runs one planted fault per
model, which must fail. The models are not run in CI.

``model/murphi/dll_messages.m`` models the messages of the data link layer.
A transmitter sends 5 TLPs with sequence numbers and keeps a retry buffer. A
partner with a receive buffer of 2 header credits consumes them, returns Ack,
Nak and UpdateFC, and both credit modes (finite and infinite) are start
states. The link may corrupt 2 TLPs and lose 2 DLLPs. The sequence space is
cut to 8 with at most 3 TLPs outstanding, which keeps the modulo compare of
the real 4096 and 2048. A message that a state does not expect is an error.

``model/murphi/pick_pipeline.m`` models the scheduler, the staging space and
the framer pipeline with one rule per link cycle. Each cycle the fetched TLP
leaves, the picked one is fetched and its staging freed in write order, the
oldest eligible head is picked and debited, the stage writer writes a new TLP
when its region and queue have room, and the partner grants one credit of a
class it has drained. The partner frees NP credit only after it has received
every posted TLP written so far, the case that deadlocks a single shared
region. The staging regions are resources of 2 (NP) and 4 (P/Cpl) units.

==============  ==============================================================
check           how
==============  ==============================================================
ownership       the retry buffer keeps a TLP until the partner has it, the
                partner's buffer never overruns, the staging regions never
                overfill
data            every TLP the partner accepts is the next of the stream
order           no TLP passes an older one of its class, no NP or Cpl passes
                an older P, no TLP is delivered that was not sent
deadlock        a done rule toggles an idle flag only when all is sent, so
                any other state without a successor is a deadlock
==============  ==============================================================

=============================  ==========  ============================  ==========
run                            states      result                        search
=============================  ==========  ============================  ==========
dll_messages                   1,536,578   no error                      2 s
pick_pipeline                  422,889     no error                      6 s
pick_pipeline_equal (planted)  14,980      deadlock, caught              under 1 s
dll_messages_skip (planted)    516         range error, caught           under 1 s
=============================  ==========  ============================  ==========

In ``pick_pipeline_equal`` an NP or Cpl waits for the released posted count
to equal its PCOUNT. In ``dll_messages_skip`` a Nak replays from the TLP after
the oldest unacknowledged one, and the search stops when the resend rule
writes a TLP number beyond the stream.

The figures come from a run of ``model/murphi/run_models.sh`` with rumur and
gcc on this project's machine. Each search took the time shown, and the
whole script, with compilation, under half a minute.

What they leave out:

- ENDS_PER_BEAT is cut to 1 in the pipeline model (one TLP written and one
  picked per cycle), and its queues hold 2 descriptors.
- Data credits are not modelled, only header credits.
- Release times are not modelled. Every queued TLP is due.
- The crossing's synchronizer delay is not modelled. A written descriptor is
  in its queue in the same cycle.
- Counts in the pipeline model are not cut to a modulus, so the wrap of
  PCOUNT and CCOUNT is not checked.

What they found, and what their writer decided:

- The pick pipeline model found that an equality compare of the released
  posted count with PCOUNT holds a Cpl for ever once a P has passed it (R21).
  The fix is the compare within half the range, and the equality compare is
  kept as the model's planted fault. The testbench runs ``credits`` and
  ``ordering`` hold completions for credit while posted writes pass them.
- An Ack or Nak older than the last purged TLP, or of a TLP never sent, must
  not come from a correct partner, and the model asserts so. The PCI Express
  Base Specification, Revision 6.0, Section 3.6.2.2 (Handling of Received
  DLLPs, Non-Flit Mode) discards an Ack or Nak whose AckNak_Seq_Num does not
  correspond to an unacknowledged TLP or to ACKD_SEQ, and makes it a Data
  Link Protocol Error. Both cases are errors under that rule: a stale number
  is neither unacknowledged nor ACKD_SEQ, and neither is a number never sent.
  ACKD_SEQ itself is accepted, also with nothing outstanding, and after a link
  reset it is 4095. Release 1.0 discards such a DLLP silently. Release 1.1
  discards it and sets LINK_ERR[2], and the testbench run ``replay`` sends
  both kinds, at the ends of the range and just beyond them.
- A replay resends TLPs without debiting their credits again, since they were
  debited at the first send.


Limitations
-----------

We checked the NP length rule against the PCI Express Base Specification,
Revision 6.0, Transaction Layer Specification (the request rules for
Memory, I/O and Configuration requests, and AtomicOp requests), for every NP
request that carries data.

=====================================  ===============  ==========  ========
NP request with data                   payload (DW)     header      accepted
=====================================  ===============  ==========  ========
I/O Write                              1                3 DW        yes
Configuration Write, Type 0 and 1      1                3 DW        yes
FetchAdd, Swap                         1 or 2           3 or 4 DW   yes
CAS                                    2, 4 or 8        3 or 4 DW   yes
Deferrable Memory Write, up to 8 DW    1 to 8           3 or 4 DW   yes
Deferrable Memory Write, 9 DW          9                3 DW        literal header only
Deferrable Memory Write, longer        10 to 128        3 or 4 DW   no
=====================================  ===============  ==========  ========

The decoder accepts an NP record whose payload is at most 8 DW, or 9 DW with
a literal 3-DW header. The length check is made before the header is
rebuilt, so a 9-DW record whose 3-DW header comes from the dictionary or the
previous header is also refused. Every other NP record with data is a format
error (CORE_ERR.FORMAT) and is skipped.

The only legal TLPs refused are therefore Deferrable Memory Writes with more
than 8 DW of payload (9 with a literal 3-DW header). This is a limitation of
the block, because the NP region of the staging buffer holds 8 TLPs of up to
48 bytes (Stage writer and staging buffer), and a longer NP TLP would need
larger NP rows. Captures with such writes must be replayed with the
writes split, or as posted writes.


Release 1.2 layout
------------------

Release 1.2 is a new base layout of release 1.1's function, the RTL of
release 1.0 with ``eco/rtl.patch``, in release 1.0's outline and with its
pins. It carries spare cells, so that a later fix can be made in the metal
layers alone, and it is built to use less power, fewer inverters and fewer
hold buffers, and to leave no overflow at global route. Its settings stand in
``release/1.2/``, its build in ``build/trg12`` and its sign-off configuration
in ``signoff/trg12.toml``. Releases 1.0 and 1.1 keep their own settings and
databases. The runs that decided each point are in ``runs/r12_layout.rst``.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 uses 216.1 mW at the workload, mode func, corner TT (R11).
``make power-groups`` splits the sign-off's own table of that run by group.
The dynamic groups hold internal and switching power, and leakage is a group
of its own.

=====================================  =======  =======
group                                  cells    mW
=====================================  =======  =======
clock tree buffers                     956      8.78
clock gates, OCC and clock-mux cells   101      0.12
register clock pins                    16,523   13.95
registers, without their clock pins    16,523   5.96
inverters                              16,736   4.92
hold buffers                           3,436    0.90
port buffers                           1,031    1.33
other logic                            63,028   14.96
memories (estimate)                    24       161.74
leakage, all cells                              3.44
total                                           216.09
=====================================  =======  =======

Of the 16,521 flops, 10,972 sit behind the RTL's 90 clock gates and 5,549
run on ungated clocks. Of those, 2,914 hold their value through their own
output, in 539 enable groups, 2,090 of them in groups of eight bits or more.
The memories take 118 mW on their clock pins, because every macro is clocked
in every cycle. Only an RTL change can gate them (a gate in each memory
wrapper, enabled by its chip enable), so that saving is left to a later
functional release.

The measures below were estimated before the first layout, with the
corrections of the review. Together they come to about 2.5 mW, short of the
5.1 mW that the target of 211 mW asks for.

=============================================  =======  ======  ========
measure                                        cells    um2     mW
=============================================  =======  ======  ========
clock gates inferred for enables of 8 bits+    -844     -66     -1.5
registers stored at the other polarity         -8,200   -380    -0.45
hold buffers down to 2,000                     -1,436   -108    -0.3
SLVT cells with slack swapped to LVT           0        0       -0.4
spare cells, gates and flops                   +1,230   +150    +0.1
=============================================  =======  ======  ========

Floorplan
~~~~~~~~~

In release 1.1 global routing ended 262 tracks over capacity, nearly all on
M6 over the pin edges of the east history column and of the staging
columns. The history and staging macros block M1 to M4, so a net that
crosses a column from west to east can only use M6 over it. About 2,000 nets
cross the east history column.

- Release 1.2 leaves a routing channel of 8 um between the macros of each
  stack (``--stack-gap 8.0`` of ``flow/floorplan.py``). Any cut through a
  column still meets 134.4 um of macro, so the channels add no tracks across
  it, but they let wires cross next to where they leave the pins: M6 over the
  history columns fell from 151 tracks over capacity to about 10. A soft
  blockage keeps global placement out of each channel, and the taps of its
  rows stay. The history columns grow to 159.2 um and are centred in the
  179.3 um core, and the staging stacks to 64.2 um, which still clears the
  retry buffer at 97.2 um.
- The M6 straps of the grid stay over the register files. Cutting them out
  there gave back M6 tracks, but the sign-off's static drop then reached
  9.1% on VDD at the staging macros against the limit of 3% (run R13), since
  the macros' M4 supplies then reach M6 and M7 only beyond the macro.
- Global placement leaves 5 um in front of macro pins (2 um in release 1.0)
  and aims at 90% of the routing capacity.

Clock plan
~~~~~~~~~~

- Synthesis infers a clock gate (ICGx1, SLVT) for every register enable of
  at least eight bits. Gates of four to seven flops cost more tree buffers
  than their clock pins saved. The layout ties each new gate's test enable
  to scan_en, as the RTL's gates are tied, so that shift clocks every flop.
  A gated flop has one more cell between the OCC and its clock pin; the
  tree builder balances the domain around it, and the insertion target of
  350 ps, OCC, tree and gate together, is measured by the layout report in
  every mode.
- Memories are hung on the register tree after it is built, as in release
  1.0, and moved up the tree while their inputs miss hold, at most 35 ps
  ahead of the latest register of their domain (50 ps in release 1.0).
  Routing makes the latest register 20 to 35 ps later than the tree
  estimate, so the memory clock pins stay inside the 80 ps skew of the
  specification.
- Hold is repaired after the tree with the delay cells HB1 to HB4 alone, and
  only at endpoints that miss the 3 ps margin. On the routed wires it is
  repaired to 10 ps until the flow reads 5 ps, because the sign-off's own
  extraction read up to 7 ps less at FF (run R13). An HB4xp67 has the area of a
  BUFx4 and 2.7 to 2.9 times the delay of a BUFx2 at FF. There is no repair
  after global route; the repair on the routed wires mends what is left.
- An input port's hold path starts at the mean clock arrival, so a port
  register that the tree clocks later needs delay. Where a port's paths miss
  hold and keep 150 ps of setup slack, its own port buffer becomes an
  HB4xp67 (``flow/port_delay.tcl``).
- After the repairs of the tree, the setup slack above 10 ps goes to smaller
  and slower cells.

Spare cells
~~~~~~~~~~~

A metal-only fix needs cells that are already placed, powered and near the
logic to be changed. The fixes this design is likely to need are like the
ECO of release 1.1 (31 gates and one register of the link domain, around
one register field) and small timing fixes. Release 1.2 therefore places
spare groups of 28 cells, with instance names that begin with
``spare_gNN_``.

=========================  =======  =======================================
cell                       count    use
=========================  =======  =======================================
TIELOx1                    6        one a row, ties the row's inputs low
SDFHx1, core_clk           1        a register of the core domain
SDFHx1, link_clk           1        a register of the link domain
NAND2x1, NOR2x1            3, 3     any function, two levels
AND2x2, AND3x1, OR3x1      1, 1, 1  decodes, as in release 1.1's ECO
AOI21x1, OAI21x1           2, 1     enables and set or clear terms
AOI22x1, OAI22x1           2, 1     two-way choices, hold multiplexers
XOR2x1, XNOR2x1            1, 1     compares and parity
INVx2                      2        polarity
BUFx4                      1        long wires, timing
=========================  =======  =======================================

- Groups start on a grid of 40 by 36 um over the core. A grid point where a
  group does not fit moves to the nearest place where it does, outside
  macros, their keep-outs and the routing channels. More groups are added
  near the point farthest from every group until none is farther than
  27 um. A point of the grid is at most sqrt(20^2 + 18^2) = 26.9 um from a
  node, and the target is 30 um from every register.
- A group stands in six rows of four cells, every other cell row and 1.6 um
  apart, with its tie cell at the start of each row, so that its pins do not
  crowd one spot. The groups are placed after global placement, found by
  query, and kept from every repair.
- A spare flop is hung after the tree is built on the leaf net of its
  domain's ungated tree that has the nearest register, so a fix that uses it
  adds no clock wire. A spare flop farther than 30 um from every register of
  its domain keeps its clock pin tied low, since its wire would set the
  domain's skew and insertion; a fix that uses it brings the clock from the
  nearest leaf. D, scan input and scan enable are tied low and the output is
  open.
- A fix cuts the inputs it needs from the tie and wires them to the logic,
  and wires the outputs to the loads. A register with an enable takes an
  AOI22 and an INVx2 of the same group as its hold multiplexer, since the
  spare flop has no clock gate. Data from the other domain must reach a
  spare flop through a synchronizer of two spare flops of that domain, in
  two groups at most 40 um apart.
- The new register joins no scan chain unless the fix moves the scan input
  of one chain flop of its domain to its output and its own scan input to
  the chain, both in metal; the chain list and the scan flush are then run
  again. A spare flop of the other domain than the chain's stays out of
  scan, untested, since the groups hold no lockup latch. Unused spares sit
  outside the scan chains, so they are not tested.

Release 1.3 layout
------------------

Release 1.3 is release 1.2's layout with a clock gate in front of each
memory port. In release 1.2 every memory is clocked in every cycle, and its
clock pins take 117.1 mW of the 215.3 mW at the workload (R14), at 1.345 pJ
an edge. The gates are a patch of the five memory wrappers
(``release/1.3/memory_gates.patch``), applied to the copy of the RTL after
``eco/rtl.patch``. No port or register sees a changed cycle, so the locked
bench runs unchanged. The settings stand in ``release/1.3/``, the build in
``build/trg13`` and the sign-off configuration in ``signoff/trg13.toml``.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each wrapper instantiates ``trg_clock_gate`` (an ICG) between its clock
input and the macro, one for each clock pin.

==================  ==========  ==============  =====================
wrapper             macro pin   gate            enable
==================  ==========  ==============  =====================
trg_sram_64x256     clk         u_clock_gate    ren or wen
trg_sram_256x64     clk         u_clock_gate    ren or wen
trg_sram_256x128    clk         u_clock_gate    ren or wen
trg_rf_64x64        wclk, rclk  u_write_gate,   wen, ren
                                u_read_gate
trg_rf_128x64       wclk, rclk  u_write_gate,   wen, ren
                                u_read_gate
==================  ==========  ==============  =====================

- The enable is the one that the macro already takes (``ce_in``,
  ``wen_in``, ``ren_in``). A single-port macro writes and reads only with
  ``ce_in`` high, and holds ``rd_out`` while it is low, so a cycle without a
  clock edge leaves it exactly as a cycle with the enable low did. The same
  holds for each port of a register file. Read data in the cycle after a
  gated cycle is the data of the last read.
- The gate's latch is open while the clock is low, so the enable must meet
  setup to the gate's rising edge, which comes one gate delay before the
  macro's. The flow counts the gate's enable pin with the memory's inputs
  when it chooses where the memory's clock joins the tree.
- The RTL ties the test enable low. The layout joins it to scan_en, as for
  the gates that synthesis infers. In shift every memory is then clocked in
  every cycle, with enables, addresses and data from the shifting flops, so
  the memories are written at random. No test reads their contents. In
  capture, scan_en is low and each gate follows its enable, so capture
  tests the enable paths at speed.
- A memory clock pin loads its gate with 25 fF. The gate of the RTL is an
  ICGx1, and the layout sizes each memory gate to ICGx4, which has the same
  function.

Clock plan
~~~~~~~~~~

- The gate takes the place of the memory's clock pin in the tree: its clock
  pin is taken off before the tree is built, and after it the gate is
  placed 1.5 um before the memory's pin, with a BUFx4f of its own before it
  fed from the parent of the nearest leaf of the same ungated tree.
- The gate's clock pin is then moved up the tree, one buffer at a time, while
  the memory's inputs miss hold or its pin is clocked more than 10 ps after
  that leaf, as long as the inputs and the gate's enable keep 40 ps of
  setup. A memory stays at most 60 ps ahead of the latest register of its
  domain, where release 1.2 kept 35 ps, so that fewer of the memories'
  inputs need delay cells for their 50 ps of hold.
- The buffer moves with each step to the tree buffer whose input it shares,
  and drives the long wire to its gate itself, as a BUFx12f, so that a net
  high in the tree gains one pin and no wire. A step that takes the latest
  register of the domain past 340 ps at the tree stage is taken back.
- Insertion to a memory pin is the tree to the leaf's parent, the buffer and
  the gate, and must stay within the 350 ps limit. Skew is judged with the
  memory pins counted.
- A lockup latch is placed beside the leaf buffer that clocks it, not at
  the flop that it feeds. In R14 the restitch after the tree left one latch
  130 um from its leaf, and its clock slew was 78.1 ps at TT.

Scan enable and area
~~~~~~~~~~~~~~~~~~~~

- scan_en must reach every scan enable and OCC select within 1 ns of its
  change in the low phase of scan_clk (``doc/integration.rst``, Test pin
  arrivals). The sign-off modes hold it by case analysis, so the layout's
  constraints bound it to every register at 800 ps, and the layout report
  judges the routed tree against 1 ns.
- Timing-driven placement and the setup repairs give the slack beyond their
  target to smaller cells, to keep the standard cells within the 15,400 um2
  goal (``runs/r13_layout.rst``, Area attempts).

Power estimate
~~~~~~~~~~~~~~

The estimate takes each port's share of cycles with its enable high from
the sign-off's workload activity of release 1.2 (R13), and 1.345 pJ an edge
on its clock pin.

=========================  ======  ==============  ==============
memories                   ports   release 1.2 mW  estimate mW
=========================  ======  ==============  ==============
crossing files, write      8       24.2            14.1
crossing files, read       8       21.5            16.0
history files, write       8       24.2            7.6
history files, read        8       24.2            5.5
ingress SRAMs              2       6.1             4.7
rebuilder SRAMs            2       6.1             0.0
retry SRAMs                4       10.8            8.5
total                      40      117.1           56.3
=========================  ======  ==============  ==============

The 40 gates and their buffers are clocked in every cycle and add about
1 mW and 15 um2. The estimate is therefore about 156 mW at the workload,
against the goal of 211 mW, and 15,360 um2 of standard cells, against
15,400 um2.

Release 1.5 layout
------------------

Release 1.5 mends five faults of release 1.4's RTL, each in a patch of its
own in ``release/1.5/``, applied to the copy of release 1.4's RTL: the LCRC
and the DLLP CRC as Framer and DLLP receiver define them
(``lcrc.patch``), credit limits loaded before the first pick after
LINK_CTRL.ENABLE rises (``credit_load.patch``), a payload chunk dropped in a
flush only with its record (``flush_drop.patch``), a replay that starts
behind a new TLP only once that TLP has left on TX (``replay_start.patch``),
and a restart, or a replay after a replay, that waits in the same way behind
a replayed TLP held on TX (``replay_restart.patch``). The last mend came
after the first layout (F2, R21), so the release's layout is the third
attempt, G3, after G1 and G2 (``runs/r15_restart.rst``). Release 1.5 is not
signed off: R24 gave SIGNOFF PASS on G3, and its starting utilization
(58.5% against 56%) and link fill (59.84% at worst) are listed misses.
The block is laid out anew on release 1.3's settings in release 1.0's
outline and pins, so its LEF equals release 1.0's. The settings stand in
``release/1.5/``, the build in ``build/trg15`` and the sign-off
configuration in ``signoff/trg15.toml``.

- The freed total of the P/Cpl region is summed after a Cpl beside the ring
  distance (``freed_timing.patch``), from the freed total less the ring
  offset, so that the Cpl list's read and two adders no longer lie in series
  before ``freed_total``. Its function is unchanged.
- The setup repairs from the tree on close every end within reach when a
  clock's worst end stays missed (``CLOSE_REACHABLE``, ``tools/README.rst``).
- The layout keeps 15 ps of hold in hand on the scan inputs
  (``SCAN_IN_HOLD_MARGIN``), because its constraints read those paths about
  10 ps better than the sign-off's shift mode at FF.

RTL freeze
----------

The RTL was frozen at commit d7795d3, after the first whole sign-off run (R1
in ``runs/``). A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, given in its commit.

Open points
-----------

This section lists what is not built, not run or not met at the time of
writing. Measured figures are in ``runs/runs.rst`` and in the README, each
with the run that made it.

- Timed with ideal clocks and no wires, two rebuilder endpoints leave
  synthesis 46.6 ps over the period, against a target of 5% (44.4 ps). The
  rebuilder's issue step is a serial chain of locks, literal ways, tag hits,
  victim and second record. Synthesis, which counts fan-out wires, reports
  its worst path 240 ps over, on the same high-fanout rebuilder nets, which
  placement buffers (R7 and R8 in ``runs/``).
- Global route leaves 262 tracks over capacity (R10), on M6 over the pin edges of
  the east history column and of the staging pairs, where the target is
  none. Detailed routing clears them (R8).
- Release 1.2 (R14) misses its targets on power (215.3 mW against 211 mW,
  the memories' clock pins being clocked in every cycle), inverters (16,729
  against 10,000) and global route overflow (101 tracks), and one lockup
  latch's clock slew at TT (``runs/r12_layout.rst``). Release 1.3 gates the
  memory clocks and places the lockup latches at their leaf buffers, and
  gave SIGNOFF PASS (R17), but it is not signed off, since its starting
  utilization (58.6%) misses 56%. Its inverters (16,583) and overflow (95
  tracks) stay missed, and its cell area (15,384.9 um2) and scan_clk insertion (346.3 ps)
  lie close to their bounds (``runs/r13_layout.rst``).
- The RTL changed after the freeze for timing (respacer, ingress, history,
  crossing) and for the four-state bench (stage writer). Each change has its
  reason in its commit.
- Release 1.4 gave SIGNOFF PASS (R20) and is not signed off, since it keeps
  release 1.3's starting utilization (58.6%). Its ECO changes M6 and M7 where
  existing nets that gain a load had wires, since the router lays such a
  net again as a whole, so 13 metal and via masks change
  (``runs/r14_eco.rst``).
- Release 1.5 misses the link fill limit. With one workload a size from 32
  to 272 B in steps of 4 B (``model/fill_sweep.py``, run W2), fill payloads
  stay below 98% at 25 of 61 sizes and copy payloads at 43, lowest 59.84% at
  196 B, and no size is shown to meet it for every workload. The history
  pairs no two fill commands and drops a held chunk pair to read it again. Its starting
  utilization is 58.5% in release 1.0's outline, its inverters 16,458, and
  global route leaves 118 tracks over capacity in layout G3
  (``runs/r15_restart.rst``).
- The restart test of release 1.5 (``replay_restart``) cannot see on TX a
  restart whose first TLP is the one that the replay would have sent next,
  and takes REPLAY_COUNT for it. A timer expiry behind a held replayed TLP
  is not exercised.
