Veldt-LSU interface
===================

Veldt-LSU connects four shader cores to the L2 and holds their render
targets in a delta-compressed format. This document gives what is seen at
its ports and registers, fully enough to verify the unit from outside.
Every port is sampled and driven on the rising edge of its clock.

Ports
-----

Core request, one port for each core ``i`` from 0 to 3:

=======================  =====  =====  ====================================
signal                   dir    bits   meaning
=======================  =====  =====  ====================================
``core<i>_req_valid``    in     1      a request is offered
``core<i>_req_ready``    out    1      the request is accepted this cycle
``core<i>_req_op``       in     2      0 LOAD, 1 STORE, 2 CLEAR, 3 reserved
``core<i>_req_addr``     in     36     byte address bits 39:4
``core<i>_req_mask``     in     16     STORE byte enables, bit ``j`` for
                                       byte ``j`` of the word
``core<i>_req_data``     in     128    STORE data, byte ``j`` in bits
                                       ``8j+7`` to ``8j``
``core<i>_req_tag``      in     6      returned with a LOAD's response
=======================  =====  =====  ====================================

Core response, one port for each core:

=======================  =====  =====  ====================================
signal                   dir    bits   meaning
=======================  =====  =====  ====================================
``core<i>_rsp_valid``    out    1      a response is offered
``core<i>_rsp_ready``    in     1      the core takes it this cycle
``core<i>_rsp_tag``      out    6      the tag of the LOAD
``core<i>_rsp_data``     out    128    the 16 bytes of the word
=======================  =====  =====  ====================================

L2 channels:

========================  =====  =====  ===================================
signal                    dir    bits   meaning
========================  =====  =====  ===================================
``l2_rd_req_valid``       out    1      a sector read, one cycle each
``l2_rd_req_addr``        out    35     sector address bits 39:5
``l2_rd_req_id``          out    6      identifier of the read
``l2_rd_req_credit``      in     1      returns one read credit
``l2_rd_rsp_valid``       in     1      read data, always accepted
``l2_rd_rsp_id``          in     6      the read's identifier
``l2_rd_rsp_data``        in     256    the 32 bytes of the sector
``l2_wr_valid``           out    1      a write beat, one cycle each
``l2_wr_addr``            out    35     sector address bits 39:5
``l2_wr_mask``            out    32     byte enables of the sector
``l2_wr_id``              out    6      identifier of the write
``l2_wr_data``            out    256    the 32 bytes
``l2_wr_credit``          in     1      returns one write credit
``l2_wr_done_valid``      in     1      one beat of the write is visible
``l2_wr_done_id``         in     6      the write's identifier
========================  =====  =====  ===================================

Register port, in the ``reg_clk`` domain:

==============  =====  =====  =============================================
signal          dir    bits   meaning
==============  =====  =====  =============================================
``reg_req``     in     1      an access is requested
``reg_write``   in     1      1 for a write, 0 for a read
``reg_addr``    in     8      byte address of the register
``reg_wdata``   in     32     write data
``reg_ack``     out    1      the access is done
``reg_rdata``   out    32     read data, valid while ``reg_ack`` is 1
==============  =====  =====  =============================================

Clocks, resets and scan:

================  =====  =====  ===========================================
signal            dir    bits   meaning
================  =====  =====  ===========================================
``clk``           in     1      core clock, 1.1 GHz
``rst_n``         in     1      core reset, asynchronous, active low
``reg_clk``       in     1      register clock, 100 MHz, asynchronous
``reg_rst_n``     in     1      register reset, asynchronous, active low
``scan_en``       in     1      1 in scan shift
``scan_in``       in     8      chain inputs
``scan_out``      out    8      chain outputs
================  =====  =====  ===========================================

Figures in cycles hold at the rated clocks. The register handshake works at
any ratio of ``clk`` to ``reg_clk``.

Core requests and responses
---------------------------

A request is transferred in a cycle in which both ``valid`` and ``ready``
are 1. A core holds a request and its fields stable from the cycle in which
it raises ``valid`` until the transfer. ``ready`` may fall while ``valid``
is low. A response port behaves the same in the other direction, and the
LSU holds a response stable until the core takes it.

LOAD returns the 16 bytes of the addressed word with the request's tag.
STORE writes the bytes whose mask bits are 1 and has no response. A store
with an all-zero mask changes nothing and is taken like the reserved op: it
opens no tile, refills no block, reads and writes nothing in the L2, and
leaves every block's metadata code as it was. CLEAR sets every pixel of the
addressed tile (address bits 39:10) to CLEAR_COLOR and has no response.
The reserved op is accepted and ignored.

Responses of one core may return in any order. A core that needs to match
them uses distinct tags.

Ordering and outcomes
~~~~~~~~~~~~~~~~~~~~~

Requests to one slice are served in the order in which they reach it. All
requests of one core to one slice reach it in the order of their transfer
at the core's port. Requests of different cores reach a slice in an order
that is free.

============================================  ================================
case                                          outcome
============================================  ================================
LOAD after a STORE to the same word, same     the LOAD returns the STORE's
core                                          bytes
STORE after a LOAD to the same word, same     the LOAD returns the bytes
core                                          from before the STORE
LOAD and STORE to one word from two cores,    either order may be taken. The
in flight together                            LOAD returns the word either
                                              wholly before or wholly after
                                              the STORE's bytes
two STOREs to one word from two cores in      either order may be taken. The
flight together                               result holds, for every byte,
                                              that byte of one of them, and
                                              all bytes written by both come
                                              from the one taken second
two STOREs to one word from one core          the second wins where masks
                                              overlap
STORE or LOAD during a refill of its block    the STORE merges over the
                                              refilled data, the LOAD
                                              returns refilled data with
                                              every earlier STORE's bytes
CLEAR after STOREs to the tile, same core     the tile reads CLEAR_COLOR
STORE after a CLEAR, same core                the STORE merges over
                                              CLEAR_COLOR
LOAD after a CLEAR, same core, with or        the LOAD returns CLEAR_COLOR
without STOREs to the word between them       with the bytes of every STORE
                                              to the word since the CLEAR
                                              merged over it
LOAD of a block whose write to the L2 is      the LOAD waits for the write's
incomplete                                    completion and returns the
                                              written data
LOADs of one core                             responses in any order, each
                                              with its own tag
requests against a flush                      held at the port until the
                                              flush is complete
============================================  ================================

A load returns the data of the latest store to that word that reached the
owning slice before it. Memory that no store, CLEAR or earlier content
defines reads as what the L2 holds.

The outcomes above are the same in both revisions. From release 1.1,
revision B writes partial stores into fast-clear blocks, whether cleared by
a CLEAR or read with a fast-clear code from memory, without first
refilling them, and answers loads of them without a refill. That changes
how many stores a cycle such a stream takes and when a load returns, never
what it returns. With MIN_BASE at 0 the L2 image after a flush is revision
A's bit for bit over the metadata words and, for every block, the sectors
that its code names (the first ``n`` for code ``n``, all four for raw),
although the writes may reach the L2 in another order. Sectors beyond a
block's code, and the sectors of a fast-clear block, may differ, since
background cleaning may write a block in one revision that a later CLEAR
makes fast-clear before the other revision writes it.

Loads that hit return within 8 cycles: from the cycle in which a LOAD is
accepted to the first cycle in which its response is valid, an uncontended
load to a present block takes 7 cycles.

L2 channels
-----------

Every read and write moves one 32-byte sector. Byte ``j`` of a sector is on
bits ``8j+7`` to ``8j`` of ``l2_rd_rsp_data`` and ``l2_wr_data`` and on bit
``j`` of ``l2_wr_mask``. The LSU holds two credit counters, reads and
writes, each 16 after every ``rst_n``. A read or a write beat is sent only
when its counter is above 0 and costs one credit. Each cycle in which
``l2_rd_req_credit`` or ``l2_wr_credit`` is 1 returns one credit. The L2
returns no more credits than were spent.

``l2_rd_rsp`` is always accepted, because every outstanding read owns a
landing buffer. Read responses may return in any order.

Each write beat is visible to later reads only once its ``l2_wr_done``
has returned, one completion for each beat, carrying the beat's
identifier. Several beats may carry one identifier, and completions may
return in any order. A slice never reads or writes a 128-byte region while
a write of its own to it is incomplete, so the L2 never sees two block
requests to one sector in flight together. The metadata words of four
slices share one 32-byte sector, so masked metadata writes and reads of
different slices to one sector can be in flight together, never on the same
bytes. The L2 must apply each masked write to its own bytes alone.

``id[5:3]`` is the slice. The L2 returns every identifier unchanged.

Blocks are written at their home address, sector ``s`` at address bits 6:5
equal to ``s``, with all 32 mask bits set. Metadata is written as a 4-byte
or 8-byte masked write at its word's address (see Memory image).

Register port
-------------

An access is a 4-phase handshake in the ``reg_clk`` domain. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
holds them until ``reg_ack`` is 1. It then lowers ``reg_req``, and waits
for ``reg_ack`` to fall before it starts the next access. ``reg_rdata`` is
valid in every cycle in which ``reg_ack`` is 1.

In steady traffic ``reg_ack`` is 1 in the fourth ``reg_clk`` cycle after
``reg_req`` rises. It is 1 by the fifth in every access except these: one
during which ``rst_n`` is low, one raised after ``rst_n`` rises and before
the core ports are ready, which waits for the tag clear (see Resets), and
one raised in the first two ``reg_clk`` cycles after ``reg_rst_n`` rises.

Registers
~~~~~~~~~

=======  ===============  ======  =========================================
address  register         access  contents
=======  ===============  ======  =========================================
0x00     CTRL             RW      bit 0 FLUSH, bit 1 MIN_BASE, others 0
0x04     STATUS           RO      bit 0 BUSY, bit 1 FLUSHED, bit 2 REJECTED
0x08     CLEAR_COLOR      RW      the fast-clear pixel, channel ``c`` in
                                  bits ``8c+7`` to ``8c``
0x0C     META_BASE        RW      metadata base, address bits 39:8
other                     RO      read 0, writes ignored. This includes
                                  the addresses that are not multiples
                                  of 4
=======  ===============  ======  =========================================

Every register is 0 after ``rst_n``, except STATUS.FLUSHED, which is 1.

Writing 1 to CTRL.FLUSH starts a flush, unless one is under way. FLUSH
reads 0. A flush holds every core request port, waits until every request
already accepted has been served, writes every dirty block and every dirty
metadata word to the L2, forgets every open tile and every metadata line,
and waits for every write completion. STATUS.BUSY is 1 from the write until
then. When BUSY falls, STATUS.FLUSHED rises. FLUSHED falls when any core
request is accepted.

A CTRL write writes both bits. A flush written as 0x1 therefore also
clears MIN_BASE, and software that keeps the bit writes 0x3.

CLEAR_COLOR and META_BASE take a write only while BUSY is 0 and FLUSHED is
1. A write at any other time is ignored and sets STATUS.REJECTED. The next
write that CLEAR_COLOR or META_BASE takes clears REJECTED. Software
issues no core request while such a write is in flight: a request
accepted before the register port acknowledges a CLEAR_COLOR write may
find either value in its fast-clear blocks, in either revision.

One CLEAR_COLOR applies to every fast-clear block in memory, including
blocks cleared before the last flush. Before it changes CLEAR_COLOR,
software must rewrite the fast-clear blocks whose colour it wants to keep
(a load and a store of every word).

Minimum base
~~~~~~~~~~~~

In revision B, CTRL.MIN_BASE selects the minimum-base encoding
(Veldt-LSU specification, Revision B) for the blocks that a slice encodes
while the bit is 1. In revision A the bit is stored and read back and has
no effect. It is 0 after ``rst_n``, so revision B writes revision A's L2
image bit for bit until software sets it.

A block takes the value that its slice holds when its encoding starts. A
write of the bit reaches every slice a few ``clk`` cycles after the write
is taken, before ``reg_ack`` rises, and a dirty block may be encoded at any
time before the next flush. A block is therefore written in the new
value's format when every store to it since its last write to the L2 was
accepted after ``reg_ack`` of the CTRL write rose. A block that holds an
earlier store not yet written may be written in either format. Both decode
to the same pixels, because a slice decodes every block by the base select
bits of its header and not by CTRL.

The bit acts only on blocks encoded after it. A block in the L2 keeps its
header until it is written again, and a flush writes only dirty blocks, so
clearing the bit and flushing leaves blocks of revision B's format in
place. A reader of revision A's format, such as the display engine's
scan-out, sees a channel with its base select bit set as wrong pixels. A
surface meant for scan-out must therefore be written wholly while MIN_BASE
is 0, every block of it last encoded with the bit at 0.

Memory image
------------

A block with metadata code 1 to 4 holds the compressed format of the
specification (Compressed block format) in its first sectors, a raw block
holds its 128 bytes in address order, and a fast-clear block holds nothing
that is read. The metadata word of tiles ``T`` and ``T ^ 1`` of slice
``s`` is at byte address ``{META_BASE, 8'h00} + 8 * {T[26:1], s}`` modulo
2^40. The metadata word is little-endian, so bits 31:0 are its bytes 0 to
3. After a flush that follows the last request, decoding every block
through its metadata code gives the image that the requests wrote.

A metadata word is written to the L2 only after one of its blocks took a
code other than the one it held, or after a CLEAR of one of its tiles. A
block that is stored again and encodes to the code
it already has is written to the L2, and its metadata word is not. A flush
after such stores therefore sends block sectors and no metadata write.

Resets
------

=============  ==================  ==========================================
reset          minimum low time    clears
=============  ==================  ==========================================
``rst_n``      40 ``clk`` cycles   every ``clk`` register: open tiles and
               and 3 ``reg_clk``   their dirty data, metadata lines, credit
               cycles              counters, every register, the clk side
                                   of the register handshake
``reg_rst_n``  4 ``reg_clk``       the ``reg_clk`` side of the register
               cycles              handshake
=============  ==================  ==========================================

``rst_n`` also resets this cluster's port in the L2. While it is low the L2
accepts nothing, returns nothing and drops this cluster's outstanding
transactions. It then returns no credit, data or completion for any of
them, and both credit counts start again at 16. A core reset loses the
slices' dirty data, so render-target memory that was being written is
undefined until it is written again. Precisely, a core reset leaves
undefined the data and metadata of every tile that is open and not clean,
that has a block or metadata write in flight, or whose metadata word is
dirty in a slice's metadata cache. A tile that closed long before the reset
can therefore be lost, so software that keeps render targets across a core
reset flushes first. A LOAD accepted before the reset takes hold and not yet
answered gets no response.

The ``n``-th cycle after a pin changes ends at the ``n``-th rising edge of
its clock after the change. Both resets are synchronized before they act,
so a reset takes hold two cycles of its clock after the pin falls. From the
third ``clk`` cycle after ``rst_n`` falls until it rises, every
``core<i>_req_ready`` is 0. From the fourth, every ``core<i>_rsp_valid`` is
0 and no L2 request is sent. After ``rst_n`` rises, each slice clears its
metadata tag array in 64 cycles and the core ports stay not ready until
every slice is done. They are ready in the 75th ``clk`` cycle after the
rise.

From the fourth ``reg_clk`` cycle after ``reg_rst_n`` falls until it rises,
``reg_ack`` is 0. While ``rst_n`` is low, no access is taken, and
``reg_ack`` falls within three ``reg_clk`` cycles. An access whose
handshake ``rst_n`` interrupts and that has not been acknowledged is
performed again after ``rst_n`` rises, with the values the master holds
then. After ``rst_n`` no access is taken until every slice has cleared its
tag array, so that every slice takes a configuration write. An access that
``reg_rst_n`` interrupts before ``reg_ack`` rises is either performed, with
the values that the master raised, or dropped. The master, which shares
that reset, starts again. A register never takes a value that no access
requested.
