=====================================
Kohat-ACQ interface and register map
=====================================

1. Overview
===========

``kohat_acq`` has three streaming links toward the front-end and packet
fabric neighbor, all synchronous to ``clk`` and all using valid/ready
handshakes. A word moves on a link in every cycle in which valid and ready
are both high at the rising edge of ``clk``. Complex samples arrive on the
sample stream. Configuration, memory access and register access arrive as
packets on the packet-in link, and results, read responses, error reports
and the reset notice leave as packets on the packet-out link.

Every number in this document that verification needs is given here once.
Bit fields are numbered from the least significant bit.

2. Ports
========

The ports of the block are listed in the next table.

===============  =====  =========  ===============================================
Port             Width  Direction  Function
===============  =====  =========  ===============================================
clk              1      in         core clock, 80 MHz, also the scan shift clock
rst_n            1      in         reset, active low, asynchronous to ``clk``
sample_data      24     in         I in [11:0], Q in [23:12], two's complement
sample_valid     1      in         sample stream valid
sample_ready     1      out        sample stream ready
pkt_in_data      32     in         packet words toward the block
pkt_in_valid     1      in         packet-in valid
pkt_in_ready     1      out        packet-in ready
pkt_out_data     32     out        packet words from the block
pkt_out_valid    1      out        packet-out valid
pkt_out_ready    1      in         packet-out ready
test_mode        1      in         1 in the scan modes, 0 in functional mode
scan_en          1      in         1 selects scan shift
scan_in          8      in         scan chain inputs, one bit per chain
scan_out         8      out        scan chain outputs, one bit per chain
===============  =====  =========  ===============================================

In functional mode ``test_mode`` and ``scan_en`` must be 0. Their function
in the scan modes is given in the specification, section 5.

2.1 Handshake rules
-------------------

A sender must hold its data stable while valid is high and ready is low.
``sample_ready`` and ``pkt_in_ready`` are driven from registers, so they
react to the block's internal state one cycle late. Each of these two
inputs has a two-entry skid buffer, so a word presented in the cycle after
ready falls is still taken when ready was high at that edge.
``pkt_out_valid`` and ``pkt_out_data`` are driven from registers.
``pkt_out_ready`` acts in the cycle in which it is sampled: a word is
consumed exactly when ``pkt_out_valid`` and ``pkt_out_ready`` are both
high, and the next word of the packet appears in the following cycle. A
ready that is high for a single cycle therefore moves exactly one word,
and no word is lost or repeated. One case can pause a packet: in a
MEM_DATA packet of ``ring0`` or ``ring1`` read while the sample stream
arrives faster than one sample every 51 cycles, stream writes take the
bank's port first (section 6) and can delay a word.

3. Reset
========

The block has one reset domain. ``rst_n`` is synchronized to ``clk`` in
both its assertion and its release, so ``clk`` must run while ``rst_n`` is
low, and ``rst_n`` must stay low for at least four cycles. The block is in
reset from the second rising edge of ``clk`` after ``rst_n`` falls until
the second rising edge after it rises.

While the block is in reset, ``sample_ready``, ``pkt_in_ready`` and
``pkt_out_valid`` are low, and no transfer takes place on any link. A
reset returns every register to the value given in section 6 and halts the
engine. Memory contents are kept. A memory write burst that is cut by the
reset keeps the words written before the reset and writes no further word.
A MEM_WRITE word that the link took at the rising edge at which the block
enters reset, or at one of the five rising edges before it, can be lost;
every word taken earlier is written.

A reset of the block alone can leave either link in mid-packet. The block
therefore treats the packet-in link as unaligned after every reset (section
4.3). On the packet-out link it sends a resync run followed by a reset
notice (section 4.6) before any other packet, so that the neighbor can
recover its own alignment.

4. Packets
==========

4.1 Word formats
----------------

Every packet begins with a header word, whose fields are given in the
next table.

=======  =========  ===========================================================
Bits     Field      Content
=======  =========  ===========================================================
31:24    marker     ``0xA5``
23:20    opcode     packet type (tables in sections 4.2 and 4.4)
19:16    target     memory number (table in section 4.5), result flags, or 0
15:8     index      register index, error code or arrival count
7:0      check      ``marker ^ header[23:16] ^ header[15:8] ^ 0xFF``
=======  =========  ===========================================================

A header is valid when its marker is ``0xA5``, its check field matches and
its opcode is one that the direction defines. Memory packets carry an
argument word after the header, as shown in the next table. Bits outside
the fields are sent as 0 and ignored.

=======  =========  ===========================================================
Bits     Field      Content
=======  =========  ===========================================================
24:16    count      number of data words minus one (0 to 511)
8:0      row        first memory row
=======  =========  ===========================================================

The resync word is ``0x5A5A5A5A``. A resync run is at least 520
consecutive resync words. It is longer than the longest packet in either
direction (a memory packet of 514 words), so a run of that length can
never lie wholly inside a packet. Resync words between packets are allowed
on both links and are ignored by the receiver.

4.2 Inbound packets
-------------------

The packets that the block accepts on the packet-in link are listed in
the next table.

======  ============  =============================  ==========================
Opcode  Name          Words after the header         Response
======  ============  =============================  ==========================
0x1     REG_WRITE     one data word                  error packet on refusal
0x2     REG_READ      none                           REG_DATA, or error packet
0x3     MEM_WRITE     argument, then count+1 words   error packet on refusal
0x4     MEM_READ      argument                       MEM_DATA, or error packet
======  ============  =============================  ==========================

A REG_WRITE or REG_READ names the register in the index field. A memory
packet names the memory in the target field. Packets are executed in the
order in which they arrive. A successful REG_WRITE or MEM_WRITE sends no
response.

4.3 Alignment of the packet-in link
-----------------------------------

The decoder is either aligned, when it expects a header, or unaligned.
It becomes unaligned after every reset, and after a word that it expected
to be a header but that is neither a valid header nor a resync word. That
word is the first discarded word.

While unaligned, the decoder takes every word and executes none. It counts
each word that is not a resync word as discarded, and it counts
consecutive resync words. It becomes aligned at the first valid header
that follows a resync run, and executes that header's packet. If it
discarded any words, it first sends an error packet with code DISCARDED
and the number of discarded words (saturating at 65,535) as its detail
word.

A header that the decoder finds while unaligned but that does not follow a
resync run is discarded like any other word, so a payload word that happens
to look like a header is never executed. After a reset the host must
therefore send a resync run before its first packet. A word sent in the
first cycle after reset ends is taken and discarded (or counted toward the
resync run, if it is a resync word).

4.4 Outbound packets
--------------------

The packets that the block sends on the packet-out link are listed in the
next table.

======  ============  =============================================  =========
Opcode  Name          Words after the header                         Length
======  ============  =============================================  =========
0x8     RESULT        block number, plane sum, eight arrival words   11
0x9     REG_DATA      register value                                 2
0xA     MEM_DATA      argument (as requested), then count+1 words    3 to 514
0xB     ERROR         detail word                                    2
0xC     RESET_NOTICE  identification word (section 5.2)              2
======  ============  =============================================  =========

REG_DATA carries the register's index in its header's index field, and
MEM_DATA the memory number in its target field. The error codes are given
in the next table. The code stands in the index field of the ERROR header.

====  ==========  =========================================  ==================
Code  Name        Cause                                      Detail word
====  ==========  =========================================  ==================
0x01  DISCARDED   words discarded while unaligned            number of words
0x02  BUSY        memory packet or configuration write       refused header
                  while the engine is not halted
0x03  BAD_INDEX   register index not in the map              refused header
0x04  BAD_VALUE   scale outside its range                    refused data word
0x05  BAD_RANGE   memory number above 9, or rows beyond      argument word
                  the end of the memory
====  ==========  =========================================  ==================

A packet that breaks more than one rule is refused with the first of
BAD_INDEX, BUSY, BAD_VALUE and BAD_RANGE that applies. A refused MEM_WRITE
is still taken whole, so that the link stays aligned: its data words are
read and dropped. A refused packet changes no register and no memory word.

4.5 Memories
------------

Memory packets reach the ten memories by the numbers in the next table.
A memory packet may start at any row, and its rows must lie within the
memory (row + count < depth).

======  =========  =====  ===================================================
Number  Memory     Depth  Word content
======  =========  =====  ===================================================
0       ring0      512    input samples with even sample index, [23:0]
1       ring1      512    input samples with odd sample index, [23:0]
2       coef0      256    resampler taps 0, 1, 4 and 5
3       coef1      256    resampler taps 2, 3, 6 and 7
4       work0      256    working buffer, words of even address parity
5       work1      256    working buffer, words of odd address parity
6       replica    512    conjugate replica spectrum, bit-reversed order
7       plane0     512    scale-delay plane, hypotheses 0, 3, 6 and 9
8       plane1     512    scale-delay plane, hypotheses 1, 4, 7 and 10
9       plane2     512    scale-delay plane, hypotheses 2, 5, 8 and 11
======  =========  =====  ===================================================

The word layouts are as follows.

- Ring: sample n (counted from 0 after reset, modulo 1,024) is stored in
  ring(n mod 2) at row (n mod 1,024) / 2, as received in [23:0], with
  [31:24] written as 0.
- Coefficients: tap t of phase p is a 16-bit two's complement value with
  15 fraction bits. coef0 row 2p holds taps 1 and 0, row 2p + 1 holds taps
  5 and 4. coef1 row 2p holds taps 3 and 2, row 2p + 1 holds taps 7 and 6.
  The lower-numbered tap is in [15:0].
- Working buffer: point a (0 to 511) lies in work(parity of a) at row
  a / 2, with I in [15:0] and Q in [31:16].
- Replica: row a holds the conjugate replica spectrum at frequency bin
  bitreverse9(a), with I in [15:0] and Q in [31:16].
- Plane: hypothesis h lies in plane(h mod 3), rows (h / 3) * 128 to
  (h / 3) * 128 + 127. Row (h / 3) * 128 + m holds the power of lag 2m in
  [15:0] and of lag 2m + 1 in [31:16].

A memory packet is accepted only while the run bit is 0 and the engine is
halted (STATUS.halted). Otherwise it is refused with BUSY. MEM_WRITE words
are written in order. Sample stream writes into the ring banks continue
while memory packets are executed, and a stream write always takes the
ring bank's port first, so a MEM_WRITE to a ring bank can be overwritten
by the stream.

4.6 Result packets
------------------

A result packet is sent for every block that the engine processes. Its
header carries the number of arrivals (0 to 4) in the index field and the
overrun flag in target bit 0 (header bit 16). The flag is set when at least
one complete block was skipped since the previous result packet. A stream
fast enough to skip blocks can also overwrite the ring while a block is
processed, so the results next to a flagged packet are not reliable. The words of
the packet are listed in the next table.

=====  =============================================================
Word   Content
=====  =============================================================
0      header
1      block number N, counted from 0 for the first complete block
       after reset
2      plane sum S over the block's 3,072 plane values
3, 4   arrival 0 (the strongest), words A and B
5, 6   arrival 1
7, 8   arrival 2
9, 10  arrival 3
=====  =============================================================

The arrival words are described in the next table. Arrival slots beyond
the arrival count hold 0. The repeat flags are set by the refined span
rule only, as defined in the specification, section 3.9.2, and are 0
under the grid rule (section 5.2).

=====  ======  ==============================================================
Word   Bits    Content
=====  ======  ==============================================================
A      31:28   hypothesis h (0 to 11)
A      27:20   lag k (1 to 254)
A      18      upper repeat flag: the next block may report the arrival
A      17      lower repeat flag: the previous block may have reported it
A      16      saturated: the cell's power is 65,535, and both offsets are 0
A      15:0    power of the cell
B      31:16   scale offset, signed, in 1/256 of a hypothesis step
B      15:0    delay offset, signed, in 1/256 of a lag
=====  ======  ==============================================================

Block N is the newest of the three complete blocks that the engine
processed (N - 2, N - 1 and N). Lag k of hypothesis h lies at input sample
256 (N - 2) + k s(h) + D, where s(h) is the hypothesis's scale and D is the
group delay of the resampler's coefficients (3 samples for a centred
eight-tap kernel). The arithmetic
that produces these fields is defined in the specification, section 3.

4.7 Order on the packet-out link
--------------------------------

The encoder sends one whole packet at a time. When more than one packet
is waiting at a packet boundary, it sends them in the order reset notice,
error packet, read response (REG_DATA or MEM_DATA), result packet. It
holds one packet of each class. The decoder holds ``pkt_in_ready`` low
while a response or error that it must queue finds its class occupied.
A result packet that finds the result class occupied holds the engine
until the class is free, which can cause an overrun.

5. Registers
============

The registers are listed in the next table. Configuration registers (kind
C) accept a write only while the run bit is 0 and the engine is halted,
and otherwise refuse it with BUSY. CONTROL accepts a write at any time.
Read-only registers (kind R) ignore writes. A read or write of an index
not in the table is refused with BAD_INDEX.

=====  =============  ====  ===========  =======================================
Index  Name           Kind  Reset        Content
=====  =============  ====  ===========  =======================================
0x00   CONTROL        W     0x00000000   [0] run
0x01   STATUS         R     0x00000001   [0] halted, [1] run (CONTROL[0]),
                                         [2] aligned
0x02   BLOCKS         R     0x00000000   complete blocks since reset
0x03   OVERRUNS       R     0x00000000   skipped blocks since reset
0x04   THRESHOLD      C     0x00000400   [15:0] multiple of the mean, 8.8
0x05   PLANE_SHIFT    C     0x00000024   [5:0] plane scale shift
0x06   ID             R     section 5.2  identification word
0x10   SCALE0         C     section 5.2  [15:0] scale of hypothesis 0, 1.15
...    ...            C     section 5.2  ...
0x1B   SCALE11        C     section 5.2  [15:0] scale of hypothesis 11, 1.15
=====  =============  ====  ===========  =======================================

Register bits that the table does not name read as 0. Bits of a written
word that the table does not name are ignored, so a scale is judged on
[15:0] alone. A scale must lie
between the lower bound of section 5.2 and 0xBE60 (1.48730) inclusive. A
write outside that range is refused with BAD_VALUE. The upper bound keeps
the resampler's window, ``floor(511 s) + 8`` samples, within three blocks
(section 4.6 and the specification, section 3).

5.1 Run and halt
----------------

The engine is halted after reset. It leaves the halted state when the run
bit is 1 and the memory load bus is empty. It then waits until three
complete blocks have arrived since it left the halted state, and processes
the newest of them. Whenever it finishes a block, it processes the newest
complete block that it has not processed, if there is one, or else waits
for the next block to complete. Every block that completes after the
engine's first block and is never processed counts as an overrun
(OVERRUNS, result flag). Blocks that complete while the engine is halted or
waits for its first three blocks, or that are left unprocessed when the
engine halts, are not overruns. When the run bit
is 0 at the end of a block, the engine halts instead of starting another.
When the run bit is cleared while the engine waits for a block, it halts
at once.

5.2 Identification and span rule
--------------------------------

The block is delivered at four sign-off levels. ``kohat_acq`` and its I/O
revision ``kohat_acq_eco`` apply the grid span rule, and the fixed levels
``kohat_acq_fix`` and ``kohat_acq_fix_eco`` apply the refined span rule
(specification, section 3.9.1). Host software tells them apart by the
identification word, which register ID holds and the reset notice
carries. Its fields are given in the next table.

=====  ======================================================================
Bits   Content
=====  ======================================================================
31:16  ``0x4B41``
15:8   interface version, ``0x01``
7:0    span-rule revision, ``0x00`` for the grid rule, ``0x01`` for the refined
       rule
=====  ======================================================================

The values that differ between the levels are listed in the next table.

============================  =========================  =================================
Item                          kohat_acq, kohat_acq_eco   kohat_acq_fix, kohat_acq_fix_eco
============================  =========================  =================================
Span rule                     grid                       refined
Identification word (ID)      ``0x4B410100``             ``0x4B410101``
Lower scale bound             0x8101 (1.00784)           0x8123 (1.00888)
SCALE0 to SCALE11 reset       0x00008101                 0x00008123
============================  =========================  =================================

The grid rule's bound is 257/255 rounded to 15 fraction bits, so that lag
255 lies at least 257 input samples after lag 0 (to within one least
significant bit of the scale). The refined rule's bound is the lowest
scale at which that rule rejects lag 255 even for a saturated cell,
``(256 * 255 - 320) * 0x8123 >= 2^31``, so every lag that it can accept
is scanned.

6. Requests that can meet
=========================

Every place where two requests can meet on one resource is listed in the
next table with its outcome.

=======================================  ========================================
Requests                                 Outcome
=======================================  ========================================
Stream write and resampler read on a     The stream write wins. The resampler
ring bank                                retries the read in a later cycle.
Stream write and memory packet on a      The stream write wins. The packet's
ring bank                                access waits one cycle.
Memory packet and running engine         The packet is refused with BUSY.
Configuration write and running engine   The write is refused with BUSY.
CONTROL write during a block             Taken at once. A cleared run bit halts
                                         the engine at the end of the block.
Run bit set and memory packet back to    Run first: the packet is refused.
back                                     Packet first: it completes, and the
                                         engine starts after the load bus is
                                         empty.
Read response and result packet          Whole packets, in the order of section
                                         4.7.
Reset in mid-packet on packet-in         The rest of the packet is discarded and
                                         reported once alignment returns.
Reset in mid-packet on packet-out        The packet is cut; a resync run and the
                                         reset notice follow.
Block completes while the engine is      Counted as an overrun if the engine
busy                                     takes a newer block before it halts.
=======================================  ========================================
