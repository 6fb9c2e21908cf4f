Veldt-LSU specification
=======================

Veldt-LSU is the render-target load-store unit of a four-core shader cluster.
It takes loads, stores and tile clears from four shader cores, holds open
tiles uncompressed in eight slices, and writes them to the L2 in a lossless
delta-compressed format. It is built in ASAP7 for 1.1 GHz at the SS corner
(0.63 V, 100 C) and holds about 224,000 cells and 32 SRAM macros. The GPU
has twelve such clusters.

The ports, the registers and the outcome of every request that can meet
another on one address or resource are given in the interface document
(Veldt-LSU interface). This document gives the structure behind them, the
cycle budgets and the sizes. The floorplan is derived in Veldt-LSU floorplan
and the constraints in Veldt-LSU constraints.

Levels
------

=====  ==============  =====================  =========================
level  module          instances              planned size
=====  ==============  =====================  =========================
top    ``veldt_lsu``   1                      16,000 cells of its own
slice  ``lsu_slice``   ``u_slice0`` to ``7``  26,000 cells and 4 SRAMs
=====  ==============  =====================  =========================

The slice is a hardened partition. One layout is placed eight times, slices
0 to 3 in the north row in orientation R0 and slices 4 to 7 in the south row
in orientation MX, so that every slice faces the spine with its pin edge. A
slice learns its own number from the tied input ``slice_id``.

Revision A is the base design. Revision B adds per-channel base selection
(see Revision B) and changes neither the top nor any slice pin.

Clocks and modes
----------------

===========  ==========================  =====================================
clock        period                      drives
===========  ==========================  =====================================
``clk``      0.909 ns (func), 10 ns      every register but the register-port
             (shift)                     front end
``reg_clk``  10 ns                       the register-port handshake, and is
                                         asynchronous to ``clk``
===========  ==========================  =====================================

In mode ``shift`` the input ``scan_en`` is 1 and both clocks run at 10 ns.
Each slice has four scan chains and the top has eight. Top chain ``k`` runs
from ``scan_in[k]`` through the four chains of slice ``k`` in order and then
through its own segment of top registers to ``scan_out[k]``, since the RTL
joins each slice's chains to the top's scan input. The scan flops have only
an inverted output, so each chain inverts at every flop.

Every register group with an enable is clock-gated by an integrated clock
gate behind the wrapper ``clock_gate``. Its test enable is ``scan_en``, and
it is held open while its domain is in reset, so that every synchronously
reset register sees clock edges during reset.

Resets
------

``rst_n`` (core domain) and ``reg_rst_n`` (register domain) are
asynchronous active-low inputs. Each is synchronized in its own domain by
``reset_sync`` and used synchronously after that, because no ASAP7 scan flop
has an asynchronous reset. The top passes the synchronized core reset to the
slices through one register stage, and each slice registers it once more.
What each reset clears, its minimum length and the ports' behaviour during
and after it are given in the interface document (Resets).

Address map
-----------

A tile is 16x16 RGBA8 pixels, 1 KiB. A core address is the byte address bits
39:4 of a 16-byte word.

==============  ==========================================================
address bits    meaning
==============  ==========================================================
39:13           tile tag inside the owning slice (27 bits)
12:10           with bits 15:13 selects the slice, ``addr[12:10] ^ addr[15:13]``
9:7             block of the tile (8x4 pixels, 128 bytes)
6:4             word of the block (16 bytes, four pixels)
==============  ==========================================================

Pixel ``p`` (0 to 31) of a block occupies bytes ``4p`` to ``4p+3`` of the
block, with channel 0 (R) in the lowest byte and channel 3 (A) in the
highest. Word ``w`` holds pixels ``4w`` to ``4w+3``.

Each block has a fixed 128-byte home in the L2 at its own address. Only its
first one to four 32-byte sectors are written and read.

Metadata
--------

Each block has a 4-bit metadata code.

======  ===============================================================
code    block state in memory
======  ===============================================================
0       fast-clear. Every pixel is CLEAR_COLOR. No sector is read.
1 to 4  compressed in that many sectors
8       raw, in four sectors
other   reserved. A slice reads such a block as raw.
======  ===============================================================

A tile's 32 metadata bits hold block ``b`` at bits ``4b+3`` to ``4b``. A
64-bit metadata word holds the two tiles of one slice whose tags differ
only in bit 0. The tile with tag bit 0 clear is in bits 31:0. The word lies
at byte address ``{META_BASE, 8'h00} + 8 * {tag[26:1], slice}`` modulo
2^40, so no metadata word is shared by two slices. A tile's metadata is
written as a 4-byte masked write, and a whole word as an 8-byte masked
write.

Compressed block format
-----------------------

A compressed block is a 64-bit header followed by four channel planes, one
for each channel in order 0 to 3. Plane ``c`` holds 32 fields of ``W[c]``
bits, field ``j`` for pixel ``j``. Bit ``k`` of the stream is bit ``k mod
256`` of sector ``k / 256``, so the header is in bytes 0 to 7 of sector 0.

==========  =============================================================
bits        header field
==========  =============================================================
31:0        base, channel ``c`` in bits ``8c+7`` to ``8c``
35:32       ``W[0]``
39:36       ``W[1]``
43:40       ``W[2]``
47:44       ``W[3]``
51:48       base select, bit ``48+c`` for channel ``c``
63:52       reserved, written 0
==========  =============================================================

Plane ``c`` starts at bit ``64 + 32 * (W[0] + ... + W[c-1])``, so every
plane starts on a 32-bit boundary. Field ``j`` of plane ``c`` sits at
``j * W[c]`` bits from the plane's start, least significant bit first. Bits
past the last plane in the last sector are written 0.

In revision A the base of every channel is pixel 0's value, and the base
select bits are 0. A difference is ``(pixel - base) mod 256`` read as a
signed 8-bit number. ``W[c]`` is the smallest width in 0 to 8 whose signed
field holds all 32 differences of channel ``c``. A width of 0 means that
every pixel of the channel equals the base. A width of 1 holds -1 and 0.
The decoder adds the sign-extended field to the base modulo 256.

A block of width sum ``S`` needs ``ceil((64 + 32 * S) / 256)`` sectors,
which is one sector for ``S`` up to 6, two up to 14, three up to 22 and four
up to 30. A block with ``S`` of 31 or more is stored raw in four sectors,
bytes in address order, with code 8.

A block whose header the encoder never writes reads as undefined pixels.
Requests to it are still answered, and a block stored over is written back
in this format.

Revision A1
-----------

Revision A1 is revision A with three mends, made as an ECO on revision A's
databases in the same outline and pins, and ships on the first stepping.
In the slice a load behind a request that waits at the head no longer holds
off the picks (Stores). At the top the register port's request fields are
loaded only by a raised request, also during ``reg_rst_n``, and every core
port's ready falls in the first cycle of the synchronized core reset
(Veldt-LSU interface, Resets). Revision B takes the same two mends at the
top and has the slice's from its own patch. Elsewhere in this document
revision A stands for revisions A and A1 alike, except where a mend is
named.

Revision B
----------

Revision B also tries the block minimum as each channel's base. For channel
``c`` it takes the minimum ``m`` and the maximum ``M`` of the 32 values. The
unsigned difference ``pixel - m`` needs ``Wm``, the number of bits of ``M -
m`` (0 when ``M = m``). Where ``Wm`` is strictly narrower than revision A's
signed width, the channel takes ``m`` as its base, ``Wm`` as its width, and
sets its base select bit. The decoder adds an unsigned field to such a base.
Ties keep revision A's encoding, so a block that gains nothing is encoded
exactly as in revision A. The sector count and the raw fallback follow from
the chosen widths.

CTRL.MIN_BASE (bit 1) enables the choice. Each slice keeps its own copy of
the bit, which every CTRL write on the configuration bus loads, so neither
the top nor the slice's pins change. A block takes the value that its slice
holds in the cycle in which the block's first group enters the encoder. The
decoder follows the base select bits of the header whatever CTRL holds, so
a slice of revision B reads blocks of both formats. What software sees of
the bit is given in the interface document (Minimum base). In revision A
the bit is stored and read back at the top and has no effect in the slices.

Revision B is an ECO. Its RTL is a patch that the build applies to a copy of
the frozen RTL, and its layout is made from revision A's database in the
frozen outline, with the same pins and layers.

Encoder and packer
~~~~~~~~~~~~~~~~~~

Revision A's widths exist only in the cycle in which the packer loads the
block, and they feed the plane offsets and the placement multiplexers in
front of the 1,024 packed-register flops. In revision A's routed slice that
path has 50.2 ps of setup slack at SS before the 5% OCV, and the path from
the bank's read data into the encoder 44.3 ps (run record Revision B patch).
The minimum width adds a subtraction, its bit length, a compare and a
multiplexer of about 200 ps to either path, so revision B neither computes
the minimum on the bank's data nor makes the choice in the load cycle.

Each group that the capture register takes is also held for one cycle in a
group register of the encoder, and each channel's minimum and maximum are
updated from it. The trackers therefore start at a register, and they hold
the block's minimum and maximum from the cycle after the packer's load
until the next block's first group reaches them, which covers the choose
cycle below. Revision A's signed widths are still gathered on the bank's
data as before.

The packer then spends two more cycles of its stage:

======  ===================================================================
cycle   pack stage of revision B
======  ===================================================================
load    the capture register is copied into the packed register as four
        planes of bytes, channel ``c`` in words ``8c`` to ``8c+7``. The
        signed widths, pixel 0 and the block's MIN_BASE are registered.
choose  each channel compares ``Wm`` with its signed width. The chosen
        widths, bases and base select bits, the plane offsets, the raw
        decision, the sector count and the code are registered.
plane   planes 0 to 3, one a cycle, packed in place at their offsets
======  ===================================================================

The pack stage takes 6 cycles, and capture takes 8 at 4 pixels a cycle.
Capture is released at the load as in revision A and never waits for the
choice, so a block still takes 8 cycles. Revision B therefore needs
``PIXELS_PER_CYCLE`` at 4. Because the raw decision comes after the load,
the packed register always holds the planes, and a raw block is put back
into address order at the send queue's input. With MIN_BASE at 0 every
block is encoded exactly as in revision A, and the block takes two more
cycles from its last read to its first beat.

At synthesis, with ideal clocks, the group register to the trackers and
the trackers to the choice registers have about 97 ps of slack, where
revision A's spread-to-packed path, which revision B no longer has, had
75.3 ps (run record Revision B patch).

The unpacker takes the base select bits with the header, and the decoder
extends a channel's fields with zeros where its bit is set and with the
sign bit where it is clear.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

Both revisions are held to the slice ceiling of 100,000 cells, twice the
corrected planned size (Sizes and margins). The patch's cost was counted at
its first synthesis, with the same script and constraints as revision A's
(run record Revision B patch):

============================  ===========  ===========  =============
figure                        revision A   revision B   patch
============================  ===========  ===========  =============
standard cells                50,905       51,825       +920 (+1.8%)
registers                     13,797       14,003       +206
standard-cell area (um2)      8,250.0      8,416.7      +166.7 (+2.0%)
============================  ===========  ===========  =============

The cell counts are those of the sign-off size check, without the four
SRAMs. The patch costs far less than the 8% that the statement of work
expects, because the choice reuses the packer's plane datapath and adds
only the group register, the trackers, the choose logic and the raw
reordering at the send queue.

On the RTL frozen again (RTL freeze), the same synthesis gives 51,100 cells
for revision A and 53,156 for revision B (+2,056, 4.0%), with 13,806 and
14,012 registers, so the patch costs more cells on the new RTL while
adding the same 206 registers. Measured on the ECO's own database,
revision B places 9,601 um2 of standard cells after scan swap and taps,
44.2% of the frozen core less memories, against revision A's 9,418 um2 and
43.4% (run record Ninth pass).

Revision B's utilization is measured as revision A's is: the standard cells
after scan swap and taps, before repair, over the core area less the
memories, on the ECO's own database in the frozen outline of 226.368 x
112.05 um. The figure is reported as it comes out. Nothing is padded or
cut to reach the 46% that the statement of work expects.

Release 1.1's fast-clear path (Stores into fast-clear blocks) is a second
patch on revision B's copy. With the same synthesis it costs 1,626 cells:

==============================  ============  ============  ==============
figure                          revision B,   revision B,   fast-clear
                                release 1.0   release 1.1   patch
==============================  ============  ============  ==============
cells after synthesis           53,156        54,782        +1,626 (+3.1%)
registers                       14,012        14,168        +156
cell area with memories (um2)   11,940.0      12,184.1      +244.1 (+2.0%)
utilization at placement        44.2%         45.7%         +1.5 points
==============================  ============  ============  ==============

The cost is that of the path chosen in design review FC-1: the store's
own word written over CLEAR_COLOR from a 128-bit register, the fast-clear
flags and held words of the four entries, the CLEAR_COLOR words of the
picks and the buffer, and the loads' CLEAR_COLOR answer. The alternative,
a second pick port with its own word select and merge, was estimated at
about 3,000 cells (run record Interleaved alternate-word stores) and was
not built. From release 1.1 revision B's slice ECO also buffers the ports
in its own stage, so the 1,004 port buffers count in its utilization at
placement, which is 45.7% of the frozen core less memories (9,929 um2 of
standard cells), against 45.4% with the ports buffered by the placement
stage as before.

Top units
---------

================  ==========================================================
unit              function
================  ==========================================================
``core_ingress``  one a core: port registers, a 2-entry skid buffer and the
                  slice select
``req_column``    one a column of two slices: a round-robin 4:1 arbiter over
                  the cores for each slice, and its output register
``rsp_column``    one a column: merges the responses of its two slices onto
                  one bus
``rsp_egress``    one a core: a round-robin 4:1 arbiter over the columns and
                  the response port register
``l2_arbiter``    merges the columns' read and write requests, arbitrates
                  them round-robin over the slices, holds the credit
                  counters, and sends read data and write completions to the
                  slice in ``id[5:3]``
``reg_port``      the 4-phase handshake from ``reg_clk`` into ``clk``, the
                  shared registers, the flush sequence and the configuration
                  bus to the slices
``reset_sync``,   wrappers, one a kind
``clock_gate``,
``sync_2ff``
================  ==========================================================

Every valid/ready hop across the spine or a partition edge is registered in
both directions. A stage that registers ``ready`` holds a second entry so
that it can absorb the transfer already under way.

A slice's L2 identifiers are 3 bits wide. The top prefixes the slice number
to form the 6-bit ``id`` of the L2 channels.

Load-hit budget
---------------

A load that hits an open tile whose block is present in the banks passes
seven registered stages from its request port to its response port.

=====  ===================================================  ===========
stage  registered at the end of the stage                   unit
=====  ===================================================  ===========
1      request port register                                ingress
2      column arbiter output                                req_column
3      slice input                                          slice
4      lookup, with the bank address launched into the      slice
       SRAM
5      bank read with the bypass merge, response register   slice
6      column merge                                         rsp_column
7      response port register                               rsp_egress
=====  ===================================================  ===========

The limit is 8 cycles, so one cycle is held in reserve for wire pipelining
that layout may call for. The derated SRAM read of 240 ps (218 ps at the
typical view, with the 10% derate) leaves about 600 ps for the bank
multiplexer and the bypass merge in stage 5.

Slice structure
---------------

=====================  ======================================================
unit                   function
=====================  ======================================================
``slice_lookup``       eight fully associative tile slots (tag, valid, LRU,
                       the tile's 32 metadata bits, metadata dirty), a 2-bit
                       state for each of the 64 blocks, and the hit and
                       hazard checks
``store_merge``        four open blocks in flops (1,024 data bits and a
                       128-bit written mask each), found by slot and block,
                       and one 1,024-bit write-back buffer that drains into
                       the banks
``tile_bank``          two, each a wrapper of ``fakeram_256x128``
``delta_encoder``      per-channel differences and widths,
                       ``PIXELS_PER_CYCLE`` pixels a cycle
``block_packer``       packs from a 1,024-bit raw capture register into a
                       1,024-bit packed register, and sends one to four
                       sector beats from a 4-beat queue
``block_unpacker``     unpacks from a 1,024-bit landing register
``delta_decoder``      adds the fields to their bases
``refill_sequencer``   misses, refills, cleaning, evictions, the write table
                       and the read-merge-recompress loop
``meta_cache``         2-way, 64 sets, one ``fakeram7_128x64`` for metadata
                       words and a second for both ways' tags and line state
                       in one row, each behind the wrapper ``meta_ram``
``slice_regs``         the slice's copy of CTRL, CLEAR_COLOR and META_BASE,
                       and the flush handshake
=====================  ======================================================

Tile banks
~~~~~~~~~~

The banks hold eight tiles uncompressed, 8 KiB. Word ``w`` of block ``b``
in slot ``s`` lies in bank ``w[0] ^ w[1]`` at address ``{s, b, w[2:1]}``.
The exclusive-or puts words 0, 2, 4 and 6 alternately in the two banks, so
that partial stores to alternate words drain over both banks, and it keeps
the encoder's word pairs (0 and 1, 2 and 3, 4 and 5, 6 and 7) in different
banks.

Each bank takes one access a cycle, in the order of priority given in
Stores. The banks have no write mask, so every write carries a whole word.
A write launched in a cycle is in the bank from the next cycle on.

========================================  ======================  ==========
traffic                                   bank accesses           per
========================================  ======================  ==========
store stream, full words                  1 write a word          store
drain of a partly written word            1 read and 1 write      word
load                                      1 read                  load
refill                                    8 writes                block
encoder                                   8 reads                 block
fast-clear block, revision B              8 writes, no read       block
========================================  ======================  ==========

A stream of fully written blocks at one store a cycle takes one access a
cycle of the two, which leaves the encoder half the banks. Stores and
encoding therefore reach their rates in separate phases of the workload,
and the throughput figures are measured so (see Throughput figures).

Block states
~~~~~~~~~~~~

======  =========================================================
state   meaning
======  =========================================================
ABSENT  the banks hold nothing of the block
FILL    a refill of the block is under way
CLEAN   the banks hold the block as the L2 and the metadata give it
DIRTY   the banks hold data newer than the L2
======  =========================================================

A slot that opens sets all its blocks ABSENT. A refill moves a block from
ABSENT through FILL to CLEAN. A drain moves it to DIRTY. The encoder moves
it from DIRTY to CLEAN at the cycle it reads the first word of the block,
so a drain that follows makes it DIRTY again. A store's straight write into
a CLEAN block makes it DIRTY, as a drain's write does.
In revision B a fast-clear entry's block goes from ABSENT to DIRTY once
all eight of its words are in the banks (Stores into fast-clear blocks).

Stores
~~~~~~

A store hits when its tile is open. It merges into the open block of its
slot and block, or into a free open-block entry, and sets its bytes in the
written mask. When all four entries are taken, the least recently written
entry moves to the write-back buffer in one cycle, provided the buffer is
free, and the store takes its place. Four interleaved streams therefore
each keep an open block, and back-to-back stores to one block never stall.
A store that opens a block waits while the buffer is busy, which partial
stores to random words show (Partial stores to random words). A store to a
block that is also in the write-back buffer opens a new entry, and the
newer bytes win in every bypass.

A store whose mask covers all 16 bytes also writes its word straight into
the bank in the lookup cycle when the bank is free, the block is neither in
FILL nor held by the write-back buffer, and no refill starts in that cycle
on an ABSENT block. The bank then holds that word of the entry, as it does a
word that the open block's drain has written (see below). A held word counts
only while the block is CLEAN or DIRTY, or, in revision B, while a
fast-clear entry holds it (Stores into fast-clear blocks). A refill that starts on the block
makes the entry's words unheld again, because the refill writes over them,
and an entry of an ABSENT block takes every written word with it when it
moves to the write-back buffer.

The write-back buffer writes every word that holds a written byte. A fully
written word is written at once. A partly written word is read, merged and
written back in the next cycle, and the two banks work in parallel, so the
four partial words of an alternating store pattern drain in 4 cycles. A
block that is ABSENT is refilled before the buffer drains into it, unless
all 128 of its bytes are written, in which case all eight words are written
and the block becomes DIRTY. A drain waits while its block is in FILL. The
buffer takes the next move in the cycle of its last write, so a move never
waits for a buffer that has only writes left in flight.

Open blocks of CLEAN and DIRTY blocks also drain while they stay open. In
each cycle one word is picked that holds a written byte and that the bank
does not yet hold, from the least recently written entry that has one in a
free bank. The word is read in the cycle of its pick and written back in
the next, with its written bytes merged over the bank's through the load's
bypass merge, and the block becomes DIRTY. One pick a cycle is enough,
because each bank then alternates between reads and writes, the two banks
in opposite phase, which is the full rate of both. A held word is left out
when its entry moves to the write-back buffer. An entry is dropped without
the buffer when its block is CLEAN or DIRTY and every written word is held,
or when its block is ABSENT and all 128 bytes are written and held, in
which case the block becomes DIRTY. These rules keep the order of bytes:

* An entry picks nothing while the write-back buffer holds its block,
  because the buffer's bytes are older.
* A store to the picked word in the cycle of its write leaves the word to
  be drained again.
* An entry that moves to the write-back buffer in the cycle of its pick
  leaves the write to the buffer. A CLEAR that discards the entry in that
  cycle cancels the write. A CLEAR in the cycle of the write leaves the
  block ABSENT (ordering rule 12).
* A pick waits while a load is in the lookup stage, so that the load keeps
  its own bypass merge. While a load is about to enter that stage, on the
  slice's request input or in the input's spare register, a pick still
  reserves its bank but gives up its write, so that an open block's write
  never takes the bank in a load's lookup cycle. A load is about to enter
  only while the lookup stage is empty or its request leaves it in that
  cycle. A load behind a request that waits at the head therefore holds
  off no pick, and the encoder, which may need a pick's bank to clean the
  slot that the head waits for, goes ahead. A load costs the picks two
  cycles.
* A pick waits while the refill sequencer offers a pair, so that the open
  blocks cannot hold the pair back. The write-back buffer still starts new
  work in a cycle in which a pair is offered, and each of its merge writes
  holds the pair back for a cycle.

Each bank cycle goes to the first of these that wants the bank:

1. a merge write, of the write-back buffer or of an open block's pick
2. a refill pair, which writes both banks and waits while either bank has
   a merge write
3. new work of the write-back buffer, a whole-word write or the read of a
   read-merge-write
4. an open block's pick
5. the request in the lookup stage, a load or a whole-word store
6. the encoder

The encoder goes ahead of a request that waited in the lookup stage in the
cycle before for its tile or its block, because the encoder may be
cleaning the tile that the request waits for.

A store that misses waits in the lookup stage until its tile is open.

Interleaved partial stores
~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cores that each store one pixel into words 0, 2, 4 and 6 of
successive blocks of their own tiles, interleaved core by core, finish four
blocks within four cycles of each other. Each block has two partly written
words in each bank, and each of them needs a read and a write.

=====================  =========  ========================
bank accesses          a block    four blocks (16 stores)
=====================  =========  ========================
reads of each bank     2          8
writes of each bank    2          8
total of each bank     4          16
=====================  =========  ========================

At one store a cycle the 16 stores take 16 cycles, and so do the 16
accesses of each bank. The stream therefore takes both banks whole, and its
bound is exactly one store a cycle. It leaves nothing for the encoder or
background cleaning, which wait while such a stream runs, and every bank
cycle that a refill takes from it is a store cycle lost, because the stream
has no spare cycle in which to make it up.

When a block drains only from the write-back buffer, the drain holds the
buffer for 4 cycles, and the four blocks leave their entries in four
consecutive cycles as the next blocks open. With ``n`` buffers, block ``i``
of the burst moves only once block ``i - n`` has drained. The figures below
follow from that order in steady state and were not built.

=======  =========================  ==============
buffers  store cycles lost a burst  stores a cycle
=======  =========================  ==============
1        9                          0.64
2        5                          0.76
3        1                          0.94
4        0                          1.00
=======  =========================  ==============

Revision A's RTL as first frozen (commit ``e065140``), with one buffer and
no open-block drain, measured 0.690 stores a cycle (``make stress``). It is above 0.64 because the figure counts acceptances at the
core ports, whose queues run ahead of the slice, and the first burst waits
for nothing.

The drain of the open blocks takes the place of the three further buffers.
Each word is read within a few cycles of its store and written in the
next, so the banks do the work of a block while it fills, and the burst
finds little left to do:

=======  ==============================================  ==================
stream   its old block when the next block opens          write-back buffer
=======  ==============================================  ==================
first    drained two cycles earlier, dropped               not used
second   last word written in the cycle before             passes through
third    last word written in that cycle                   passes through
fourth   last word read in that cycle                      writes the word in
                                                           the next cycle
=======  ==============================================  ==================

The interleaved streams then run at 1.050 stores a cycle at the core ports
(``make stress``, run record Interleaved alternate-word stores). The burst
loses no cycle to the write-back buffer, whatever the phase of the picks,
because the buffer takes a move in the cycle in which it writes its last
word, so a block that moves with a word in flight never holds up the next
move. By the picks' rules a load inserted in the stream costs the stream
up to two cycles, because the load costs the picks two cycles (Stores) and
the stream needs every bank cycle. The stress run measures 1.906 to 2.031
cycles a load on seeds 1 to 8 of revisions A1 and B
(``load_cost_in_streams``, ``make stress`` at commit ``37d6911``, now
``make stress-load-cost``). Seed 4, at 2.031 in both revisions, misses the
two cycles, and the miss is listed as open. The two lost picks leave words in the entries that move next, so
the write-back buffer has read-merge-writes to make. Stores that open a
block then wait for the buffer, and a load waits in the lookup stage while
the buffer holds its bank. On seeds 1, 4 and 8 of revision A1, slice 0's
stores waited 46 cycles in every seed and its 64 loads spent 80, 84 and 76
cycles in the lookup stage, which together are exactly the added cycles.
These counts were read by a probe that is not kept in the bench.

In revision A, and in revision B before release 1.1, the bound holds only
while the streams' blocks are CLEAN or DIRTY. After a CLEAR, or in a tile
that has just opened, every block is ABSENT, and no open block drains while
it stays open. Each block of the pattern then needs a
refill, four cycles of both banks, before the buffer's two read-merge-writes
in each bank, which is 8 accesses of each bank for 4 stores. Such a stream
takes at most 0.5 stores a cycle by the banks' accesses alone. The stress
run's first phase after a CLEAR, into four tiles, measured 0.264 at the
ports (``make stress`` at commit ``c0fed68``), because one refill runs at a
time in a slice and each block's took about 15 cycles in that run, read from slice 0's refill state by a probe that is not kept in
the bench: about 2 in its check, 8 writing its four word pairs, which wait
while a drain merges, and 5 before the next block's refill was chosen. The
refills, not the banks, bound such a stream; the idle cycles between
refills were not traced further.
Streams of whole words into ABSENT blocks go straight into the banks and are
measured by ``store_rate_new_tiles``, 0.375 stores a cycle (``make bench``),
which has no limit.

Partial stores to random words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cores that each store into their own resident tile of one slice,
eight stores to each block, each store to a random word of its block with
a random non-zero mask, do not keep one store a cycle in either revision.
The stress run measures 0.968 to 0.985 stores a cycle over eight seeds
(``store_rate_random_masks``, Throughput figures). Two cores with the same
pattern reached 1.006 on seeds 1 to 4 in a probe build of revision A. This
is a miss of the rate of one store a cycle to a resident line, and it is
listed as open.

Almost every such store leaves a partly written word to drain, because a
word that repeats is drained again after each store to it. In the four
seeds probed, about 0.92 words were drained for each store, each with a
read and a write of its bank, so the drain held about 90% of the cycles of
both banks. The picks make at most one read-merge-write a cycle, and only
while they alternate between the banks. They made none in 88 to 108 cycles
in which an entry had a word to drain. In about half of them every such
word lay in the bank that the previous pick was writing, and in the rest
the write-back buffer held a bank.

With four streams in the four entries, the entry that a core's next block
replaces is the core's previous block, last written one store of each core
earlier. The entry leaves at no cost if the picks have reached each of its
words by the cycle of the move, three cycles after its last store.
Otherwise it moves to the write-back buffer with the words left, the
buffer drains them, almost all with a read-merge-write, and a store of
another core that opens its next block meanwhile finds no free entry and
waits for the buffer. In every cycle in which a store waited, no entry was free or could
be dropped and the buffer was in a read-merge-write. The buffer's drains
also take bank cycles from the picks, which leaves more words in the
entries that move next. With two streams the entry that a new block
replaces was last written about 16 stores earlier and has been drained, so
no store waits.

=====  ==========  =============  ========  ===============  ==============
seed   cycles a    entries        words     no pick, words   no pick,
       store       moved, with    moved     only in the      buffer in
       waited      words                    bank written     a bank
=====  ==========  =============  ========  ===============  ==============
1      27          65, 33         39        49               59
2      16          63, 29         34        46               50
3      18          59, 27         29        47               41
4      21          66, 28         36        54               51
=====  ==========  =============  ========  ===============  ==============

Each seed opened 81 to 84 entries, and the entries that did not move were
dropped with every word in the bank. The counts were read from slice 0 of
both revisions by a probe that is not kept in the bench, and they are the
same in both. No store waited for any other cause, and no refill or load
took part.

Stores into fast-clear blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, revision B takes partial stores into fast-clear blocks
without a refill. Revision A stays as released and refills such a block as
described above. A tile that a CLEAR has opened or kept is resident, since
its content is known on chip, so these stores fall under the rate of one
store a cycle to a resident line.

An entry is a fast-clear entry when, in the cycle in which it opens, its
block is ABSENT with a fast-clear code in the slot, and neither the
write-back buffer nor another entry holds the block. The choice is made
once, at the opening, and the entry keeps it until it leaves. Every other
entry of an ABSENT block is drained as before: it waits for the buffer, and
its block is refilled before a partly written word merges into it.

A fast-clear entry holds every byte written to its block since the CLEAR,
so its words are written whole, each word's unwritten bytes taken from
CLEAR_COLOR, and no word is read:

* The first store to a word of which the entry holds no byte is merged over
  CLEAR_COLOR into a word register and written into its bank in the cycle
  after the lookup. That write gives way to a merge write, of the buffer or
  of a pick, and refill pairs wait for it. It is not made while the buffer
  holds the block, when the store's own straight write of a whole word
  already took the word, or while a refill pair is offered, and a load about
  to enter the lookup stage cancels it. A word whose write is not made is
  written later by a pick.
* The open blocks' pick writes the entry's other words. A fast-clear entry
  takes part in the picks once it holds a partly written word; an entry
  written only with whole words leaves its untouched words to the
  write-back buffer, so that such a stream leaves the encoder half the
  banks, as Tile banks states. The pick takes the least recently written
  entry that has an open word in a free bank, its written words before its
  untouched ones, each in ascending word order. A written word is written
  merged over CLEAR_COLOR and an untouched word as CLEAR_COLOR. Such a pick
  reads nothing, so it reserves no read, and its write lands in the cycle
  after the pick, as a merge write. A pick made in the lookup cycle of a
  store never takes that store's bank, so that the store's word and the
  pick's word are written in the same cycle in the two banks.
* A fast-clear entry's held words count while its block is ABSENT. Once all
  eight are held, the whole-block mark that revision A uses for an ABSENT
  block written whole (Stores) makes the block DIRTY, from a register, two
  cycles after the last write, and the entry is then dropped or goes on as
  an entry of a DIRTY block. A store to a word after that word's write
  leaves the word to be drained again.
* A fast-clear entry that moves to the write-back buffer takes its written
  bytes and its held words with it. The buffer writes the words that the
  bank does not hold, over CLEAR_COLOR, with no read and no refill, and the
  block becomes DIRTY with the last of them. An entry whose eighth word is
  written in the cycle in which it moves is moved with nothing left to
  write, and the buffer frees in the next cycle and marks the block DIRTY.

No refill starts on a block that a fast-clear entry holds, or that the
write-back buffer holds as a fast-clear block. Loads of such blocks are
answered from CLEAR_COLOR (Loads), and every other entry of the block waits
for the buffer. A drain decides whether its block needs a refill when it
starts, from the block's state in that cycle, and a block that the buffer
writes whole counts as DIRTY for a decision taken in the cycle of its last
write. A deferred word written into a CLEAN block makes it DIRTY a cycle
later.

The encoder takes only DIRTY blocks, so it never reads a fast-clear block
before its eight words are in. A CLEAR of the tile discards fast-clear
entries as any other entry (ordering rules).

The four interleaved alternate-word streams into tiles just cleared then
need, for each block of four stores, eight writes, four in each bank, and
no read. Sixteen stores need sixteen writes of each bank, so the bound is
exactly one store a cycle, as for the same streams into CLEAN blocks, and
nothing is left for the encoder or cleaning. The second write of each
cycle is the store's own word, written in the cycle after its lookup, and
the pick made in the lookup cycle writes an untouched word in the other
bank in the same cycle.

That bound holds while every CLEAR finds a free or clean slot. Once the
eight slots hold written tiles, each CLEAR that misses waits until a slot
is cleaned, and each block written must be encoded before its slot is
reused, eight more bank reads a block at four pixels a cycle. A
clear-then-draw stream through many tiles is then bound at 0.5 stores a
cycle by the banks (eight writes and eight reads a block of four stores).
Under the bank priority above, in which the encoder comes last, each
CLEAR that misses waits while a tile's eight blocks are encoded (64
cycles) and its metadata is written back, and such a stream was expected
at about 0.33 stores a cycle. The stress run measures 0.213 (``make
stress``), 128 stores of four tiles in about 600 cycles: each CLEAR that
misses waits about 118 cycles, the encoding of the slot's eight blocks and
then its metadata write-back, which waits for the completions of the
tile's block writes. The wait was read from the figure and not traced
further.

==============================================  ===============  =========
figure (``make stress``)                         bound            checked
==============================================  ===============  =========
cleared-tile streams over whole bursts, while   1.0 a cycle      revision
every CLEAR finds a free or clean slot                           B
clear-then-draw through 16 tiles a core,        0.5 a cycle      reported
sustained                                       at most
==============================================  ===============  =========

Two other patterns into cleared tiles are open items. The banks allow one
store a cycle for both, revision B falls short of it, and no limit is set
for them. The stress run reports both over
whole bursts (``make stress`` at commit ``559b347``, Veldt-LSU
verification, Stress figures into cleared tiles):

=========================================  ==========  ==========  ==========
four interleaved streams                   bank bound  revision A  revision B
=========================================  ==========  ==========  ==========
whole words into words 1, 3, 5 and 7 of    1.0         0.267       0.762
blocks just cleared
alternate words, one, two or three         1.0         0.716,      0.759,
streams into cleared tiles and the others              0.464,      0.800,
into CLEAN or DIRTY blocks                             0.310       0.722
=========================================  ==========  ==========  ==========

In the first pattern each block needs its four stored words and its four
untouched words written, two of each in each bank, and no read. Sixteen
stores need sixteen writes of each bank, so the bound is exactly one
store a cycle, with nothing left for the encoder. Revision B takes 21
cycles for each burst of 16 stores. An entry written only with whole
words takes no part in the picks, so while the stores run, each store's
word takes one bank and the picks leave the other bank idle. The four
untouched words of every block are left to the write-back buffer, which
writes them over CLEAR_COLOR at one word a bank a cycle, one block at a
time. The four
blocks of a burst move in consecutive cycles, and the stores that open the
next blocks wait for the buffer. For a fast-clear block this rule saves no
bank access, because the untouched words must be written before the block
becomes DIRTY.

In the second pattern a block takes four accesses of each bank in either
kind of tile, two reads and two writes in a CLEAN or DIRTY block and four
writes in a cleared one, so every mix is bound at exactly one store a
cycle. Revision B loses its cycles to stores that wait for the write-back
buffer as well. The entries of CLEAN and DIRTY blocks move with partly
written words still to drain (65 read-merge-writes with one cleared
stream), because the banks also take more writes for the fast-clear
entries than their blocks need. With one cleared stream the fast-clear
entries' picks made 146 writes (54 of stored words and 92 of untouched
ones) where their blocks left about 55 words to the picks, and 12 stores
went to words that a pick had already written as CLEAR_COLOR. A word
counts as held only from the cycle after its write, and a fast-clear
entry's pick keeps off the bank of the store at the head but not a bank
that is being written. Such a pick can therefore take the word that the
previous pick or the store's own deferred write is writing in that cycle,
and write it again. This cause is inferred from the counts and the RTL
and was not traced cycle by cycle.

These figures were read from slice 0 by a probe that is not kept in the
bench. In the first pattern every cycle in which a store waited in the
lookup stage (65 of the stream's 284 cycles) had the write-back buffer
busy, the buffer wrote 206 untouched words for 52 blocks, and each bank
was idle in about 60 cycles. In the second, the same held for 66, 52 and
78 waiting cycles with one, two and three cleared streams.
Revision A refills every block of a cleared tile, as below.

Revision A's cleared-tile rate stays a listed weakness of revision A:
0.236 stores a cycle over whole bursts and 0.261 at the ports in the phase
above, and 0.131 for clear-then-draw (``make stress``, Veldt-LSU
verification).

Loads
~~~~~

A load to a CLEAN or DIRTY block reads its word from the bank and takes, in
the same cycle, every byte that an open block or the write-back buffer
holds, the open block winning. A load to an ABSENT block starts its refill
and waits in the lookup stage, as does a load to a block in FILL.

In revision B, from release 1.1, a load of a block that is ABSENT with a
fast-clear code in its slot starts no refill. It needs no bank, so it
launches from the lookup stage whatever the banks do, and it is answered
from CLEAR_COLOR with every byte that an open block or the write-back
buffer holds merged over it, the open block winning, in 7 cycles as a
hit. Every byte
written to such a block since its CLEAR is held by an entry or the buffer
until the block becomes DIRTY, so the load returns what revision A's
refill would give. Revision A refills the block with CLEAR_COLOR. A load
that misses waits until its tile is open and then proceeds in the same way.
The slice pipeline is in order, so a waiting request holds the requests
behind it.

Misses and cleaning
~~~~~~~~~~~~~~~~~~~

A miss takes a free slot, or else the least recently used slot that is
clean. A slot is clean when none of its blocks is DIRTY or in FILL, when
the store merge holds no entry of its tile, and when its metadata is not
dirty. The new tile's 32 metadata bits are copied into the slot from the
metadata cache, which fetches the word from the L2 if it is not present.

The slice cleans ahead. Once the eighth slot is taken, the least recently
used slot that is not clean is cleaned in the background while it stays
open. Cleaning pushes the tile's open blocks to the write-back buffer and
drains them, encodes and writes every DIRTY block, and then, once every
data write of the tile is complete, writes the tile's metadata back. A
tile that is touched again while it is cleaned stays open, so eight tiles
in rotation keep hitting. Only DIRTY blocks are encoded and written.

Refills
~~~~~~~

One refill runs at a time in a slice. A refill waits while a write of the
same 128-byte region is incomplete. It reads the block's sectors from the
L2 with read identifiers 0 to 3, one sector each, into the landing
register, unpacks and decodes it, and writes its eight words into the banks
two a cycle. A fast-clear block is written with CLEAR_COLOR and reads
nothing. A raw block is written as read.

L2 identifiers and the write table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  ==================================================
read id       use
============  ==================================================
0 to 3        sector 0 to 3 of the refill under way
4             the metadata fetch under way
5 to 7        not used
============  ==================================================

The write table has eight entries, one for each write identifier. An entry
holds the 128-byte region of a block write or a metadata write and the
number of its beats still incomplete. Every beat of one block write carries
the entry's identifier, and the entry is freed when the last completion
returns. Every read and every write of a region waits while the table
holds an entry for it. The metadata write of a tile waits until the table
holds no entry inside the tile.

Encoding
~~~~~~~~

The encoder reads a DIRTY block from the banks, ``PIXELS_PER_CYCLE / 4``
words a cycle, into the packer's raw capture register, while the delta
encoder gathers each channel's widths. The packer then builds the packed
block in its packed register, and the send queue sends its one to four
sector beats in sector order. The three registers let reading, packing and
sending overlap, so the slice encodes one block every 4 cycles at 8 pixels
a cycle, or every 8 at 4, whatever the sector count, while the L2 has
credits and write identifiers are free.

``PIXELS_PER_CYCLE`` is set in ``lsu_pkg`` to 4 or 8, whichever brings the
slice nearest 26,000 cells at its first synthesis.

Metadata cache
~~~~~~~~~~~~~~

The metadata cache has 64 sets of two ways. A word's set is ``tag[6:1]`` of
its tiles and its cache tag is ``tag[26:7]``. The tag array holds in one
row both ways' tag, valid and dirty bits and the set's LRU bit. The cache
never pins a line.

A tile that opens reads its word. A hit copies the tile's half into the
slot. A miss chooses the invalid way, or else the LRU way, writes that line
back if it is dirty, fetches the word with read identifier 4 and installs
it.

A tile's metadata that is written back goes into the line if it is
present, which makes the line dirty. Otherwise it goes out as a 4-byte
masked write. While a fetch of the same word is under way, the write-back
is held and merged into the line after the fill, so that the fill cannot
bring back the tile's old bits.

After every ``rst_n`` the slice clears the 64 rows of the tag array, one a
cycle, and holds ``req_ready`` low until the clear is done.

Tile clear
~~~~~~~~~~

A CLEAR waits while the write-back buffer holds a block of its tile, a
block of the tile is in FILL or the encoder holds a block of the tile. It
then discards the tile's open blocks, sets the tile's eight metadata codes
to fast-clear, marks the metadata dirty and sets every block ABSENT. A CLEAR that misses takes a slot without reading
the metadata word, because it sets all of the tile's bits.

Flush
~~~~~

A write of CTRL.FLUSH holds the core ports, lets the crossbar drain and then
raises ``flush_req`` to every slice. Each slice finishes the requests it
holds, cleans every tile, releases every slot, writes back every dirty
metadata line, invalidates every metadata line, waits for all its write
completions and raises ``flush_done``. When all eight slices are done, the
top lowers ``flush_req``, STATUS.BUSY falls, STATUS.FLUSHED rises, and the
core ports open again.

Ordering rules
~~~~~~~~~~~~~~

The protocol models (Veldt-LSU protocol model) checked the slice's
ordering at the smallest sizes at which requests collide and fixed these
rules, which the RTL follows.

1. A block write takes a free write identifier, and with it the
   write-table entry for the block's region, when its first beat is sent.
   The first beat waits while no identifier is free or the table holds an
   entry for the region. The block's new code goes into the slot in the
   next cycle.
2. A miss invalidates a clean victim line in the cycle in which it chooses
   it. A dirty victim takes metadata write-backs until its 8-byte write is
   sent. A later write-back to that word goes out as a 4-byte write and
   waits in the write table behind the victim's write.
3. A CLEAR discards the open blocks of its tile. It waits while the
   write-back buffer holds a block of the tile, a block of the tile is in
   FILL, or the encoder holds a block of the tile.
4. A slot is not clean while the encoder holds one of its blocks, from the
   first read until the block's code is in the slot, and its metadata is not
   written back in that time.
5. A CLEAR of a tile and the encoder's start on a block of that tile never
   take effect in the same cycle.
6. A metadata write-back into a line in the cycle in which a miss chooses
   that line as its victim makes the victim dirty.
7. A line's 8-byte write waits while a tile's metadata goes into that line.
8. A block's new code marks the metadata dirty only when it differs from the
   code in the slot. A CLEAR also marks it dirty.
9. When the write-back buffer and a load both need a refill, the buffer's
   block is refilled first.
10. The slice sends one L2 read and one write beat a cycle. The metadata
    fetch goes before refill sectors, and metadata writes before block
    beats.
11. A drain's write and the encoder's first read of one block in the same
    cycle leave the block DIRTY.
12. A CLEAR and a drain's write of one of the tile's blocks in the same
    cycle leave the block ABSENT. The write itself goes ahead, since the
    banks' copy of an ABSENT block is never read.

In revision B from release 1.1, the rules with a CLEAR hold with the
fast-clear entries as follows, and rules 13 and 14 are added.

* Rule 3. A CLEAR discards every open block of its tile, fast-clear entries
  included, with any of their words that are not yet in the banks. It
  waits while the write-back buffer holds a block of the tile, since the
  buffer may be writing a fast-clear block whole, while a block of the
  tile is in FILL, or while the encoder holds a block of the tile.
* Rule 5. A CLEAR of a tile and the encoder's start on a block of that tile never
  take effect in the same cycle. The encoder never starts on a block that
  a fast-clear entry is still writing, since that block is ABSENT.
* Rule 11. A drain's write and the encoder's first read of one block in the same
  cycle leave the block DIRTY. A fast-clear entry's block becomes DIRTY
  only after all eight words are written, so the encoder never reads it
  before.
* Rule 12. A CLEAR and a drain's write of one of the tile's blocks in the same
  cycle leave the block ABSENT. This covers the picks and the buffer's
  writes of a fast-clear block: the write goes ahead, and a block whose
  last word is written in the cycle of the CLEAR stays ABSENT. A store's
  word written in the cycle after its lookup can meet a CLEAR that follows
  the store, and is treated as a drain's write.
* Rule 13. An entry is a fast-clear entry only if, in the cycle in which it opens,
  its block is ABSENT with a fast-clear code and neither the write-back
  buffer nor another entry holds the block. A state tested from a
  register in each later cycle is not enough, because an entry opened
  while the buffer holds the block would then write CLEAR_COLOR over the
  buffer's bytes in the cycle after the buffer's last write (design
  review FC-2).
* Rule 14, in both revisions. Cleaning neither pushes nor drops an entry
  while a store is at the head of the lookup stage, so a store never
  merges into an entry that leaves in that cycle (protocol model,
  counterexample 8).

Rule 1 first gave the encoder its identifier before the block's first
read. It was written against counterexample 1 of the protocol models, in
which a block's new code reached the slot and the metadata cache while
the block's write still waited for an identifier, outside the write table.
The slot counted clean and was taken, and when the tile opened again its
refill read the old sectors through the new code. In the RTL's order the
code reaches the slot a cycle after the table entry, and until then the
slot counts the encode (rule 4), so neither a metadata write-back nor a
refill can overtake the block write. The message model finds the
counterexample again when the code is brought in at the read without the
entry, and both models pass in either order of rule 1 (Veldt-LSU protocol
model, Results).

The metadata cache takes one operation at a time, so a fetch completes and
installs its line before a write-back of the same word is taken. The held
write-back of the architecture therefore never arises.

Throughput figures
------------------

The top-level testbench prints these figures, each measured at the top's
ports. The workload prints the first three, and the stress runs print
the last two.

``FIGURE store_rate``
   In the resident-store phase two and then four cores store back-to-back
   to resident tiles of one slice, each core in its own stream of blocks.
   For each part of the phase the rate is ``(N - 1) / (t_last - t_first)``,
   where ``N`` stores were accepted over all core request ports and
   ``t_first`` and ``t_last`` are the cycles of the first and last
   acceptance. The figure is the lower of the two. Its limit is 1.0.

``FIGURE encode_cycles``
   In the encode phase one slice holds ``N`` dirty blocks and is flushed.
   The figure is ``(t_last - t_first) / (N - 1)`` over the cycles at which
   each block's sector 0 is written on the L2 write channel, with the L2
   returning each credit within 4 cycles and each completion within 24.
   Its limit is 8.

``FIGURE load_hit_cycles``
   For each uncontended load to a present block, the cycles from the
   cycle in which its request is accepted to the first cycle in which its
   response is valid. The figure is the largest over the phase. Its limit
   is 8.

``FIGURE load_cost_in_streams``
   Four cores each store one pixel into words 0, 2, 4 and 6 of successive
   blocks of their own resident tile, all four tiles in one slice with
   every block DIRTY, 256 stores a core. The streams run once alone and
   once with 64 loads of a fifth resident tile of the slice, one in every
   16 stores of each core. Each run's length is ``t_last - t_first`` over
   its store acceptances, taken as for ``store_rate``, and the figure is
   the difference of the two lengths divided by 64. Its limit is 2.0
   cycles a load, which the picks' rules give (Interleaved partial
   stores). ``make stress-load-cost`` runs seeds 1 to 8 of each revision
   and fails on a seed above the limit.

``FIGURE store_rate_random_masks``
   Four cores each store into their own resident tile, all four tiles in
   one slice with every block DIRTY, block after block, eight stores to
   each block and 160 stores a core, offered back to back. Each store goes
   to a random word of its block, so that words repeat, with a random
   non-zero byte mask. The rate is taken as for ``store_rate`` over all 640
   acceptances. Its limit is 1.0, the rate of stores to a resident line.
   ``make stress-random-masks`` runs seeds 1 to 8 of each revision and
   fails on a seed below the limit. The design misses it, which stands open
   in the pending list (Partial stores to random words).

The figure from ``make stress`` at commit ``e1402cd``, on revision A's RTL
and revision B's copy before revision A1:

=====  ==========  ==========
seed   revision A  revision B
=====  ==========  ==========
1      0.968       0.968
2      0.985       0.985
3      0.982       0.982
4      0.977       0.977
5      0.980       0.980
6      0.974       0.974
7      0.977       0.977
8      0.985       0.985
=====  ==========  ==========

Sizes and margins
-----------------

The statement of work plans 26,000 cells a slice and 16,000 at the top. The
first synthesis gave 49,814 cells a slice at 8 pixels a cycle and 49,628 at
4, so ``PIXELS_PER_CYCLE`` is 4. At 4 the encode phase measures 8.000 cycles
a block, within its limit of 8. The corrected planned size is 50,000 cells
a slice (13,500 registers) and 28,000 at the top (8,900 registers). The
slice is larger than planned because it holds about 13,500 flops, where the
estimate allowed for little more than the 10,600 of its wide registers, and
because every ASAP7 flop has an inverted output, which costs an inverter
for most registers. The codec alone is 19,400 cells (four 1,024-bit
registers and the plane datapath) and the store merge 16,200 (five
1,152-bit entries and the bypass). The top's registered hops in both
directions account for its 8,900 flops. Neither level is padded or cut.

============================  ===========================================
item                          value and derivation
============================  ===========================================
slice flops                   13,500: four open blocks and the write-back
                              buffer (5 x 1,152), raw capture, packed and
                              send registers (3 x 1,024), landing register
                              (1,024), slots, queues and control
slice macros                  2 x 1,404 um2 and 2 x 361 um2, 3,531 um2
slice outline                 from the synthesized cell area at 43%
                              utilization, given in Veldt-LSU floorplan
SRAM read                     240 ps derated of the 909 ps period
load hit                      7 of 8 cycles
============================  ===========================================

Run ``pixels-8`` measured the choice again on the frozen RTL (checksum
``0abc9aac``). A copy of the RTL with ``PIXELS_PER_CYCLE`` at 8 (checksum
``dcc46acf``) was synthesized and placed in the frozen slice outline, and
the testbench's workload run was built from it with Verilator. The figures
at 4 come from the revision A build of the same commit and a workload run
of the unchanged RTL. The committed RTL stays at 4.

=====================================  ===============  ===============
figure                                 4 pixels         8 pixels
=====================================  ===============  ===============
encode cycles a block (workload)       8.000            4.727
slice cells after synthesis            50,909           51,540
cell area after synthesis, memories    11,689.9 um2     11,773.7 um2
standard cells placed, utilization     9,335 um2,       9,419 um2,
                                       43.0%            43.4%
worst setup slack after placement, SS  +71.8 ps         +67.5 ps
=====================================  ===============  ===============

At 8 pixels the slice is 631 cells (1.2%) larger, still fits the outline
and meets setup after placement, and encodes a block in 4.727 cycles, the
mean spacing of the 56 blocks that the workload's flush writes. The store
rate (1.016) and the load hit (7 cycles) are the same at both widths.

RTL freeze
----------

The RTL of revision A was first frozen in commit ``e065140`` (RTL checksum
``0abc9aac``, the MD5 of the sorted MD5 sums of the ``.sv`` files under
``rtl/``), and the slice outline is fixed from then on. Three changes
followed, each with its failing test or review case named in its commit:
metadata marked dirty only when a block's code changes (ordering rule 8),
the open blocks' drain for interleaved partial stores (Interleaved partial
stores), and a load's hold on a pick's write (review case R3-8). The RTL of
revision A is frozen again as it stands in commit ``82fc6f9`` (RTL checksum
``90435c39``), in the same outline and with the same pins.

The outline, as derived at the first freeze:

==============================  ==========================================
item                            value
==============================  ==========================================
slice outline                   226.368 x 112.05 um (4,192 sites, 415 rows)
standard cells, as placed       9,335 um2 after scan swap and taps
core area less memories         21,711 um2
utilization                     43.0%
channel between slices          10.368 um
die                             936.576 x 314.01 um: four slices and three
                                channels across, two slices and the
                                89.91 um spine high
==============================  ==========================================

In the same outline the RTL of commit ``82fc6f9`` places 9,418 um2 of
standard cells after scan swap and taps, 43.4% of the core less memories
(``make slice-place``, log line ``utilization``).

A later change to the frozen RTL needs a reason from a sign-off report, a
review case or a failing test, named in its commit. Revision B is applied
as a patch to a copy, and the frozen RTL stays as it is, so that its
layout can be rebuilt.

Departures from the plan
------------------------

These choices were made where the plan left room, or where it could not be
met as written, and each is covered by the testbench.

* A store whose mask covers all 16 bytes writes its word straight into the
  bank in the lookup cycle when the bank is free and the block is neither in
  FILL nor held by the write-back buffer. An open block whose written words
  are all in the bank is then dropped without the buffer. Without this, four
  cores whose block changes fall in four consecutive cycles cannot keep one
  store a cycle.
* Bank priority is a drain's merge write, then a refill pair, then new drain
  work (the buffer's, then an open block's pick), then the lookup's
  request, then the encoder.
* The slice's response side is a 3-entry queue with a count of loads in
  flight, so that loads keep the full rate behind a registered ready.
* The grant back from a column arbiter to a core ingress, and from a core
  egress to a response column, is combinational, a register-to-register path
  across the spine. A registered return would need a 2-entry buffer for each
  of the 32 core-slice pairs.
* At the L2 edge the top sends each slice a registered one-cycle grant,
  backed by a credit reserved when the grant is made, in place of a 2-entry
  buffer per slice. The buffers would have taken the top to about 39,500
  cells, over its limit of 32,000.
* Open blocks drain into the banks while they stay open, beside the one
  write-back buffer of the plan. Without this, interleaved alternate-word
  stores of four cores, which finish four blocks within four cycles of each
  other, ran at 0.690 stores a cycle. Such a stream takes both banks whole,
  so the encoder and background cleaning wait while it runs (Interleaved
  partial stores). A load in the lookup stage holds off the open blocks'
  picks until it launches, and a load that arrives cancels a pick's write,
  so that an uncontended load keeps its 7 cycles (Stores).
