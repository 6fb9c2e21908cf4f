Veldt-LSU protocol models
=========================

A slice serves its requests in order, but the work behind them runs out of
order: refills, cleaning, metadata fetches and L2 writes overlap the
requests and each other, and the L2 may return data, credits and
completions in any order. The rules that keep this correct are those of
Veldt-LSU specification (Slice structure) and Veldt-LSU interface (Ordering
and outcomes, L2 channels, Resets). Two Murphi models in ``model/murphi``
check them at the smallest size at which requests collide. ``make model``
generates each verifier with rumur (the Debian package ``rumur``,
v2025.02.02), compiles it with ``-O2 -mcx16``, runs it on 4 threads with a
limit of 300 s and fails on an error, a deadlock, a crash or the time
limit. It prints the state counts and runs outside CI. Builds and logs go
to ``build/murphi``.

Models
------

The message model, ``lsu_messages.m``, holds the slice's tables at message
level. Two cores send requests to one slice through a one-deep port each,
so each core's order is kept and the slice takes the two in any
interleaving. L2 reads, write beats, completions and credits are messages
that the L2 takes and returns in any order and at any time. A core reset can
fall once in any state. It resets the slice and the L2 port, which drops
every outstanding transaction and returns nothing for it, and the credits
restart. A response, completion or credit that no state expects is an error.

The pipeline model, ``slice_pipeline.m``, runs the slice cycle by cycle.
Its one rule ``cycle`` decides the units from the register state at the
start of the cycle and then applies the decisions, so two units that act in
the same cycle see each other only through the priorities of the
specification and of the rules below. Requests arrive in one stream,
since the slice serves one merged stream in order and any merge of two
cores' requests is a stream that one core could send. L2 events fall
between cycles. It holds the tile slots with the block states ABSENT, FILL, CLEAN
and DIRTY, the open blocks and write-back buffer, the two banks, the
refill sequencer, the encoder and send queue, the write table, the metadata
line and its fetch, and the load's bank read and bypass merge in stages 4
and 5.

Both models use abstract data. A byte holds 0 or 1, and CLEAR_COLOR is 0.
A block whose bytes are all equal packs into one sector, any other into
two, so a refill through the wrong metadata code reads junk. A ghost copy of
the expected memory and of each tile's last written-back metadata is kept
beside the design state.

=========================  ==========  =============  =============
item                       design      message model  pipeline model
=========================  ==========  =============  =============
cores                      4           2              1 stream
tiles of the slice         any         3              3
tile slots                 8           2              2
blocks a tile              8           1              1
block size                 128 bytes   2 bytes        2 words of 2 bytes, one word a bank
open blocks                4           held bytes     2
sectors a block            1 to 4      1 or 2         1 or 2
metadata cache             2 x 64      1 line         1 line
write identifiers          8           2              2
read and write credits     16 each     2 each         2 each
requests a run             any         4              3
=========================  ==========  =============  =============

Tiles 0 and 1 share metadata word 0. Tile 2 has word 1, which maps to the
same line, and competes with them for the two slots. A flush counts as one
request. Each core store writes a whole block or word, or its byte 0, with
0 or 1, to tile 0 or 1. Loads and clears go to every tile in the pipeline
model. In the message model tile 2 is only loaded, which keeps the run under
the time limit.

Properties
----------

==========  ===============================================================
kind        check
==========  ===============================================================
ownership   one slot a tile, one open block a block, a block in FILL
            belongs to the one refill, and no write starts while a write of
            its region is incomplete
data        a load returns, for every byte, the latest store that reached
            the slice before it, CLEAR_COLOR after a CLEAR, or the L2's
            content, and after every flush the L2 image decodes through its
            metadata to the same bytes
order       no read is sent while a write of its region is incomplete, a
            tile that opens gets the metadata it last wrote back, and after
            every flush the metadata in the L2 is the last written back
messages    read data, a fill, a completion or a credit that no state
            waits for is an error
deadlock    no state but the finished one stops or only stutters, and from
            every state a state is reachable in which every request and
            every flush has completed
==========  ===============================================================

After a core reset, the bytes of the tiles listed in rule 14 are undefined
in the ghost memory, and every other byte keeps its check.

The liveness property exempts the states before the reset. Each of them has
a twin, reached by a reset in the first step and the same steps after it,
that is checked.

Results
-------

========================================  ========  ================  ================  =========  ========
run                                       requests  states            rules fired       time       result
========================================  ========  ================  ================  =========  ========
message model, ``make model``             4         6,074,599         26,681,922        143 s      no error
pipeline model, ``make model``            3         1,528,076         3,983,654         27 s       no error
message model, tile 2 also cleared,       5         105,343,735       513,590,836       2,263 s    no error
without the liveness property
pipeline model, liveness not finished     4         about 59,400,000  about 42,400,000  806 s      no error
after 1,500 s
========================================  ========  ================  ================  =========  ========

The two deeper runs were made once, by raising ``REQUEST_LIMIT``, and are
not part of ``make model``. The message model's deeper run also tested for
deadlock only as a state without a next state, not as stuttering. The pipeline run at four requests explored its
whole state space without an error, but its liveness check had proved only
part of its 42 million remaining states when the time limit ended it.
Counterexamples 5 to 7 need four requests, so ``make model`` finds 1 to 4
again if their rules are taken out, and 5 to 7 only at four requests.

Counterexamples
---------------

Each was found in a run of the model as the specification reads, and each
rule then went into the model. The state counts are those of the final
model with that one rule taken out again.

===  ==============  ========  ==========  ======================================
no.  model           requests  states      failed check
===  ==============  ========  ==========  ======================================
1    message         4         2,538,920   load data
2    message         4         1,089,983   metadata of an opening tile
3    pipeline        3         17,559      deadlock
4    pipeline        3         62,865      read of an undefined value
5    pipeline        4         1,411,519   load data
6    pipeline        4         4,603,678   metadata in the L2 after a flush
7    pipeline        4         7,823,598   metadata in the L2 after a flush
===  ==============  ========  ==========  ======================================

1. A store fills tile 1, whose code is fast-clear, and a CLEAR takes the
   second slot for tile 0. With both slots taken, cleaning encodes tile 1's
   block, whose code becomes one sector, and the packer waits for a write
   identifier. The table holds nothing of tile 1, so its metadata goes into
   the line and its slot counts clean. A load of tile 2 takes that slot, and
   a load of tile 1 reopens the tile with the new code. Its refill reads
   sector 0 of the old image and returns junk. Rule 1 closes this.

2. A store fills tile 1, and a load of tile 2 misses and chooses word 0's
   clean line as its victim, which stays present until the fill. Tile 1's
   new code goes into that line, and the fill of word 1 overwrites it. When
   tile 1 opens again, the fetch of word 0 returns the fast-clear code.
   Rule 2 closes this.

3. A store to byte 0 of tile 0 opens an open block, and a CLEAR of tile 0
   follows it. Only one slot is taken, so nothing cleans, and the CLEAR holds
   every store behind it, so the open block never leaves. The CLEAR waits
   forever. Rule 3 closes this.

4. During a flush the encoder reads the first word of tile 1's dirty block,
   which turns the block CLEAN. The slot then counts clean, and the flush
   releases it while the encoder still has a word to read and a code to
   write into the slot. Rule 4 closes this.

5. Tile 1's block is DIRTY and is the cleaning target when a CLEAR of tile 1
   reaches the lookup stage. In one cycle the CLEAR sets the block ABSENT and
   the encoder's first read sets it CLEAN. A later load of tile 1 hits the
   CLEAN block and returns the stored bytes instead of CLEAR_COLOR. Rule 5
   closes this.

6. Tile 1's write completes, and its metadata write-back goes into word 0's
   line in the cycle in which a miss of tile 2 chooses that line, clean at
   the start of the cycle, as its victim and drops it. Tile 1's new code is
   lost. Rule 6 closes this.

7. Word 0's line is dirty and is the victim of tile 2's miss. Its 8-byte
   write is sent in the cycle in which tile 1's code goes into the line. The
   beat carries the bits of the cycle's start, and the line is gone after
   it. Rule 7 closes this.

Rules for the specification
---------------------------

Rules 1 to 7 close the counterexamples. Rules 8 to 15 settle what the
specification leaves open, as the models took it.

1.  The encoder takes a free write identifier, and with it the write-table
    entry for the block's region, before it reads the block's first word. It
    does not start while no identifier is free or the table holds an entry
    for the region. The entry counts the block's beats from the cycle in
    which the packer knows the sector count, and is freed when the last
    completion returns.
2.  A miss invalidates a clean victim line in the cycle in which it chooses
    it. A dirty victim stays present, and takes metadata write-backs, until
    the cycle in which its 8-byte write is sent, and is invalid after it. A
    write-back to the victim's word after that goes out as a 4-byte write,
    which waits in the write table behind the victim's write.
3.  A CLEAR discards the open blocks of its tile in the cycle in which it
    takes effect. It waits only while the write-back buffer holds a block of
    the tile, a block of the tile is in FILL, or the encoder holds a block of
    the tile.
4.  A slot is not clean while the encoder holds one of its blocks, from the
    first read until the packer has written the block's code into the slot.
5.  A CLEAR of a tile and the encoder's start on a block of that tile never
    take effect in the same cycle. The model gives the cycle to the CLEAR,
    and giving it to the encoder is equally correct. A metadata write-back
    of the tile in the cycle of its CLEAR leaves the metadata dirty, because
    it carries the bits from before the CLEAR.
6.  A metadata write-back into a line in the cycle in which a miss chooses
    that line as its victim makes the victim dirty, so that it is written
    back before the fetch.
7.  A line's 8-byte write is not sent in a cycle in which a tile's metadata
    goes into that line. It is sent in a later cycle with the merged bits.
8.  The packer writes the block's new code into the slot in the cycle in
    which it knows the widths. It marks the tile's metadata dirty only when
    the code changes. A CLEAR also marks it dirty, and nothing else does.
9.  When the write-back buffer and the lookup stage both need the refill
    sequencer in the same cycle, the buffer's block is refilled first.
10. The slice sends one L2 read a cycle, the metadata fetch before refill
    sectors, and one write beat a cycle, a metadata line's write first, then
    a tile's 4-byte metadata write, then block beats.
11. When a store must move an open block to the free write-back buffer in
    the cycle in which cleaning would push one there, the store's block
    moves.
12. A drain's write and the encoder's first read of one block in the same
    cycle leave the block DIRTY.
13. A fetch is under way from the cycle in which its miss chooses the way
    until the fill, also while it waits for the victim's write or for its
    region. A write-back held for the fetch counts as done, so the slot's
    metadata is clean from then on.
14. A core reset leaves the data and metadata undefined of every tile that
    is open in a slot that is not clean, that has a block write or a
    metadata write in the write table or the encoder, or whose metadata word
    is dirty in the metadata cache or held for a fetch. Every other tile
    keeps its memory image. A tile that closed long before the reset can be
    lost while its metadata word is dirty in the cache, so software that
    keeps render targets across a core reset flushes first.
15. A LOAD that was accepted before a core reset takes hold, and not
    answered, gets no response.

A metadata cache that takes one operation at a time, whether a fetch for an
opening tile or a tile's write-back, meets rules 2, 6 and 7 by
construction, provided a write-back that finds its line gone waits in the
write table behind the line's write.

One point lies outside the models, which hold one slice. The words of four
slices with the same ``tag[26:1]`` share one 32-byte sector of metadata, and
each slice's write table holds only its own writes. Two slices can therefore
write, or read and write, one metadata sector at the same time. The
interface's statement that the L2 never sees two requests to one sector in
flight together holds for block data only.

What the models leave out
-------------------------

The message model keeps the open blocks and the write-back buffer as bytes
held by each slot, which drain at any time. It has no banks or cycle
timing, and its encoder reads a block in one step. It takes the core reset
in one step, without the cycles before the reset takes hold, and leaves out
the tag-array clear after it, which the slice finishes before it takes a
request.

The pipeline model has no reset. Its encoder reads one word a cycle, the
rate of 4 pixels a cycle, and hands the block to the send queue without a
separate packed register. Its response port is always ready.

Both models return each read credit with its data and each write credit
when the L2 takes the beat, so a credit never arrives later than that. They
leave out revision B, raw blocks, CLEAR_COLOR and META_BASE changes, the
reserved op, stores with an empty mask, the second way and the other sets of
the metadata cache, the other slices and the throughput figures.
