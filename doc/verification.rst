Veldt-LSU verification
======================

The top-level testbench ``veldt_lsu_tb`` drives the four core ports and the
register port of ``veldt_lsu`` and stands in for the L2. It checks every
response, every L2 request and, at the end of every run, the L2 image
against a reference model written from the interface and the specification
(Veldt-LSU interface, Veldt-LSU specification). The design is a black box
to it. The bench reads nothing inside ``dut``, writes no file, uses no DPI
and overrides no parameter. The slice is tested where it stands, as
``dut.u_slice0`` and its seven copies, and the workload runs in slice 0.

Structure
---------

===========================  ==================================================
file                         contents
===========================  ==================================================
``model/lsu_ref_pkg.sv``     reference model, with the address map and slice
                             hash, the metadata word address and layout, the
                             encoder and decoder of both revisions, a sparse
                             byte image of the L2 and the cores' view of
                             memory (the last store of every byte, CLEAR with
                             CLEAR_COLOR)
``tb/lsu_bench_pkg.sv``      scoreboard, the request source and shared state
``tb/core_port.sv``          one core's request and response port
``tb/register_master.sv``    the 4-phase register master in ``reg_clk``
``tb/l2_model.sv``           behavioural L2 with credits and protocol checks
``tb/veldt_lsu_tb.sv``       clocks, resets, the design and the runs
``tb/veldt_lsu.f``           the bench's file list, after the design's own
``tb/runs.txt``              the runs, one set of plusargs a line
===========================  ==================================================

The SRAM models and the clock-gate model in ``tb/models`` are compiled with
the bench. ``clk`` takes its period from ``+period_ns``, which sign-off
appends to every run. ``reg_clk`` runs at 10 ns plus 0 to 40 ps, with a
phase taken from the seed, so that its edges move across the phases of
``clk``.

Reference model
---------------

The model is a SystemVerilog package that the bench and its self-test
share. The encoder picks each channel's width as the specification's
Compressed block format defines it, packs the header and planes, and falls
back to raw at a width sum of 31. With the minimum base enabled it takes
the minimum only where the unsigned width is strictly narrower, so a tie
keeps revision A's encoding. The decoder marks a header that the encoder
cannot produce as undecodable, and the bench then checks none of its bytes.

The self-test ``lsu_ref_selftest`` reads ``tests/cases/lsu_ref_vectors.txt``
and round-trips 400 random blocks in both revisions. The vectors give each
sector-count boundary (S of 6 and 7, 14 and 15, 22 and 23, 30 and 31), a
tie of the two bases, narrower and wider minimum bases, two header and
plane layouts bit for bit, three metadata word addresses and four slice
hashes. It is compiled from the two model files with ``lsu_ref_selftest`` as
top and ends with a fatal error on any mismatch.

Checks
------

Every check that fails prints an error line with its cycle and the phase of
the run. A run ends 2,000 cycles after its first error, or at the watchdog
after 30,000 cycles, and its last line is ``BENCH PASS`` or ``BENCH FAIL``
with the first error.

Loads are judged against a history of versions of each word. A load of the
core that stores a word must see exactly that core's latest store before
it. A load of another core may see any version from the newest one that is
known to have reached the slice (through a later load response of the
storing core) to the newest one accepted before the response. Successive
loads of one core never see an older version. Each word is written by one
core at a time in random traffic, and a test that lets two cores store to
one word settles its value from the outcomes that the interface allows.

The L2 model returns each credit after 1 to 8 cycles, read data after 4 to
30 cycles in any order, and one completion for each write beat after 2 to
40 cycles. A read returns the image as it stood when the read arrived.
Runs change these ranges, and can hold all completions, metadata
completions or metadata reads. While ``rst_n`` is low it takes nothing,
returns nothing and forgets every outstanding transaction. It checks the
following.

- No read or write beat is sent without a credit, and both counts restart
  at 16 after ``rst_n``.
- Read identifiers 0 to 3 carry sectors 0 to 3 of one refill at a time, 4
  is the metadata fetch, and 5 to 7 are never used. No identifier is reused
  while its read or write is outstanding.
- No 128-byte region is read or written by a slice while that slice's
  write to it is incomplete.
- Block beats have all 32 mask bits set, go out in sector order at the
  block's home in the slice's own address range, and metadata writes carry
  a 4-byte or 8-byte mask at the slice's own metadata word.
- No valid, address, identifier or mask bit is unknown out of reset.

The core ports check that a response is held until the core takes it and
that no response carries a tag that no load holds. The register master
checks that ``reg_ack`` rises only for a request, that ``reg_rdata`` is
stable while ``reg_ack`` is 1, and that ``reg_ack`` is 0 within three
``reg_clk`` cycles of ``rst_n`` falling. In the register_reset run's
sweep the master sees ``reg_rst_n`` through two flops, as the design does.
It holds an access through the two ``reg_clk`` edges after the pin falls,
and then lowers ``reg_req`` and drives its reset values on the fields.

The interface says that the core ports and the L2 requests are idle while
``rst_n`` is low and that ``reg_ack`` is 0 while ``reg_rst_n`` is low. The
bench judges the levels from the eighth ``clk`` edge and the third
``reg_clk`` edge after the reset falls, and drops the requests under way
at that point. A reset takes hold two cycles after its pin falls
(interface, Resets), so a request that a core port takes at the third
``clk`` edge after ``rst_n`` falls or later fails every run. The
core_reset run's random phases also hold every ``req_ready`` to 0 from
that edge.

The slice's RTL holds protocol checks of its own in revisions A1 and B:
the packer's capture starts only when it is ready and takes beats only
while a block is expected, the unpacker takes sectors only while they are
expected, and the response queue is never offered a fourth entry. Each is
armed once the slice's reset has been seen low and then high at a clock
edge, by an ``initial`` block that synthesis leaves out, so that a run from
a random start state does not fire one before the reset has reached the
registers. A check that fires fails the run. Each was seen to fire on a bad
input (a capture started while not ready, a capture beat past the last
group, a sector that no refill expects, a fourth entry offered), run once
on the codec unit bench and the slice's smoke bench with the inputs made
bad by hand.

After the flush that ends every run, the bench decodes each block of every
tile that was preloaded or touched through the metadata words at META_BASE
and compares it with the model. A block that was written since the last
flush must carry the model's own code and sectors bit for bit, and a block
that no request stored to must not be written. A store with an empty mask
does not count as storing to its block.

Runs
----

==========================  ======================================================
run                         contents
==========================  ======================================================
``+test=workload``          the throughput figures, the activity for power and
                            the encode rate after a stall
``+test=random +seed=1``    four cores over 26 tiles in three slices, two epochs
``+test=ordering``          the ordering cases of the interface, and a
                            whole-word store in each cycle of a refill
``+test=tiles``             tile slots and metadata lines, eight tiles a slice,
                            loads and a CLEAR beside background cleaning, no
                            metadata write for unchanged codes
``+test=registers``         the register map, REJECTED, BUSY and FLUSHED,
                            stores with an empty mask, and MIN_BASE in
                            revision B
``+test=codec``             every metadata code, the chosen blocks, MIN_BASE,
                            every width in every slice
``+test=core_reset``        ``rst_n`` alone and the first requests after it,
                            and at random phases of ``clk`` while every core
                            holds a request
``+test=register_reset``    both resets over register transfers and together,
                            and ``reg_rst_n`` over a META_BASE write held from
                            inside ``rst_n``, around the opening of the ports
``+test=fast_clear``        stores into and loads of fast-clear blocks, the
                            write-back buffer's drain of one, a CLEAR, a flush,
                            an eviction and each reset in mid-stream, and
                            MIN_BASE and the cleared-tile rate in the even
                            and the odd words in revision B
``+test=counterexamples``   cases 8 to 12 of Protocol counterexample cases,
                            each swept over the distance between its requests
``+test=waiting_head``      a load behind a request that waits at the head of
                            the slice for background cleaning, in four slices
==========================  ======================================================

==================  =========================================================
plusarg             effect
==================  =========================================================
``+test=NAME``      the run, ``workload`` when none is given
``+seed=N``         traffic, L2 timing and the phase of ``reg_clk``
``+requests=N``     requests a core in each epoch of the random run
``+watchdog=N``     the watchdog's limit in ``clk`` cycles
``+period_ns=T``    the ``clk`` period, which sign-off appends
==================  =========================================================

The workload runs five phases in slice 0 and a sixth in slice 5. In the
resident phase two and then four cores store whole words back to back, each
into its own tile that a CLEAR has opened. In the alternate phase four
cores store one pixel into words 0, 2, 4 and 6 of successive blocks of
those tiles. Two cores then store through six new tiles while the resident
tiles are evicted. The encode phase fills seven tiles, so that no
background cleaning starts, with 56 dirty blocks alternately raw and of
four sectors, and flushes them with credits returned within 4 cycles and
completions within 24. The last phase refills blocks of four tiles and
loads them one at a time, 32 loads from the banks and 4 that take their
bytes from an open block.

The sixth phase stores 16 whole blocks of one sector into two tiles of
slice 5 and flushes them while the L2 holds every completion. The flush
must stop at eight outstanding write identifiers, with more blocks waiting
in the packer. The L2 then returns the completions, and from then on every
credit and completion, after one cycle. The remaining blocks must follow
at the encode rate. The first block that the encoder reads after the stall
needs its own read of 8 cycles behind the block before it, so two
consecutive sector-0 beats after the release may be up to 16 cycles apart,
and the run fails above that. The design writes them at most 10 cycles
apart.

The random run draws 45 requests a core in each of two epochs. 38% are
loads anywhere, 8% loads of words another core stored recently, 34% stores
with random masks (whole, empty, one pixel or random bytes), 4% whole
blocks, 2% CLEARs, 1% reserved ops and the rest loads of the core's own
tiles. Each tile's owner changes at the epoch, after a flush. Twelve tiles
in one slice make tiles close and open again, and three of their metadata
words share one set. Gaps, response back-pressure and L2 latencies are drawn
for each epoch, MIN_BASE is set for even seeds, and 60% of the tiles are
preloaded with blocks of every code.

The ordering run also holds the slice's own queues and tables at their
limits in slice 0. A core that takes no response while it sends eight loads
to one block fills the egress, the response column and the slice's 3-entry
response queue, which then drains with no load behind it. This is done in
every slice in turn. A flush while the L2 holds every completion must stop
at eight outstanding write identifiers, and the bench fails the run when
slice 0 holds any other number then. With only identifier 3 held, one tile
writes four blocks and a later tile writes one more, and the first tile is
then left least recently used while new tiles take slots. The tile must
stay open, since one of its writes is incomplete, so the loads of its blocks
that follow read nothing from the L2. Four whole blocks are stored in
consecutive cycles, three in one tile and the last in the tile of slot 6,
and a load then leaves that tile least recently used, so that cleaning
pushes its open block before the block has been marked dirty. The block
must still be written by the flush and read back. Last, a block stored
again while its first write is held must not be written again before that
write completes.

Most directed cases place their tiles in one or two slices, so the codec
and tiles runs end with the cases that depend on a slice's own state in all
eight. In the codec run a tile that takes slot 0 after a flush has one
block stored raw and, after the next flush, another block stored in one
sector, and its other blocks keep codes 0 to 4. Each slice stores 13 whole
blocks, so that every channel takes every width from 0 to 8 and each single
step besides 0 (+1, -1, -2 and +2, of widths 2, 1, 2 and 3). Pixels 1 and 2
take the two ends of the width, so the width is exact, and the flush checks
the encoding bit for bit. The 13 blocks are then refilled through each
slice's decoder and read back, and two uncontended loads in each slice must
hit within 8 cycles. In the tiles run eight tiles in each slice are
cleared, given one pixel near CLEAR_COLOR in every block and flushed
together, so that every slot is dirty and the encoders wait for the write
channel.

Before that, the tiles run cleans a tile in the background, first in slice
1 and then in slice 2, each time after a flush has freed every slot, so
that the slice's eight tiles take slots 0 to 7 in order. Eight raw blocks
are stored whole into one tile, which takes slot 3 in slice 1 and slot 5 in
slice 2, the eight blocks of the next tile are refilled, and the six others
are opened with one load each. The L2 returns credits 90 to 100 cycles late
from the last of them on, so when the eighth slot starts the cleaning, the
encoder sends four blocks and then holds the next ones for credits. Then 24
back-to-back loads of the refilled tile run beside the encoder, and each
must take the uncontended 7 cycles, because loads go before the encoder at
the banks. A CLEAR of the cleaned tile follows while at least one of its
blocks is unwritten, which the bench checks, and loads of every block after
it must return CLEAR_COLOR. A slice that let the CLEAR fire while the
encoder still held a block would take that block's code into the slot after
the CLEAR and read the old data back.

The tiles run ends in slice 4 with the metadata writes that follow a
store (interface, Memory image). Four blocks of one tile are stored whole
and flushed, which must write the tile's metadata word. The same blocks are
then stored again without a change of code: block 0 with the same data,
block 1 with another raw block, block 2 with one pixel that is merged over
its refill, and block 3 with another block of the same widths. The flush
that follows must write sectors of all four blocks and no metadata word in
slice 4. Block 3 then becomes raw, and that flush must write the word
again. The case counts every masked write of the slice at the L2 write
port, so it does not tell a 4-byte from an 8-byte write, and it does not
cover a code that changes and changes back before the flush.

The registers run ends with stores whose mask is empty, all in slice 0.
They go to a resident tile whose blocks 0 to 3 are present and 4 to 7
absent, to a tile that a CLEAR has just fast-cleared, to a fast-clear tile
of an earlier frame and to a tile that is not open. Ordinary stores, whole
words among them, go between them to present blocks of a fifth tile. A
store with an empty mask changes nothing and writes no word that a refill
would have to merge under, so the slice must read no sector while these
stores run. The metadata fetch is printed and not judged, because the
specification opens the tile of every store that misses. After the flush
none of the blocks that took only empty masks may be written, and each must
keep its code. CLEAR_COLOR is then changed, and every fast-clear block must
read the new colour. That colour is compared with CLEAR_COLOR itself and not
with the model, which restarts from the image.

Revision B
----------

The bench serves both revisions. Compiled with the define ``REVISION_B``,
which revision B's bench configuration passes, it expects revision B's
decoder, which follows a header's base select bits whatever CTRL holds,
and the minimum-base encoding of every block that a slice encodes while
CTRL.MIN_BASE is 1. Without the define the cases below are not compiled,
except the codec run's pass with MIN_BASE set, which then expects revision
A's encoding.

Apart from the workload, which sets the bit, the revision B build sends the
same requests as revision A's until its own cases begin at the end of a
run. Its preloaded compressed blocks of odd block number are encoded with
the minimum base, so that loads and refills decode revision B's format with
the bit at 0.

With CTRL.MIN_BASE at 0 revision B must leave revision A's L2 image after a
flush, bit for bit over what the codes name (interface, Ordering and
outcomes). The bench checks this in two ways. First, in each build the
image check holds every written block to the model's revision A encoding,
code and sectors, so with the bit at 0 both revisions are held to the same
blocks. Second, the two revisions' images are compared with each other. In
every run, after each flush, and until the bit is first set or ``rst_n``
first falls, the bench prints a line

``IMAGE n phase: blocks blocks, digest d``

where ``d`` is a 64-bit FNV-1a digest, in address order, of every block
that a store with a non-empty mask or a CLEAR has changed since the run
began: its address, the code that its tile's metadata word holds for it,
and the sectors that the code names (none for fast-clear, ``n`` for code
``n``, four for raw). The final image is compared, address by address, so
the order of the writes may differ. A new META_BASE starts the set again,
since it puts other metadata under the same blocks. These are left out, and
why:

=========================================  ==================================
left out of the digest                     because
=========================================  ==================================
sectors past a block's code and the        never read, and background
sectors of a fast-clear block              cleaning may write a block in one
                                           revision that a later CLEAR makes
                                           fast-clear before the other writes
                                           it (review FC-8)
codes of blocks that no request changed    the revision B build preloads its
                                           odd compressed blocks in revision
                                           B's format, so their codes differ
                                           by the bench's own choice
everything after the bit is set            the formats differ by design
everything after ``rst_n``                 the reset leaves open tiles
                                           undefined
=========================================  ==================================

``make image-compare`` (``scripts/compare_images.sh``) builds both
revisions and runs random (seed 1), tiles, registers, codec and
fast_clear, the runs that send the same requests to both builds with the
bit at 0. Revision B's own cases set the bit at the end of a run, so it
prints fewer lines, and each of its lines must equal revision A's line of
the same number. A run in which revision B prints no line, or more lines
than revision A, fails, as does a run that does not pass. The workload
sets the bit from its start in revision B, the ordering run settles races
between cores whose outcome may follow the timing, and the two reset runs
reset the core before their first flush, so those runs are not compared.
``make image-compare-bad`` gives revision B's fast_clear run another seed
and passes only if the comparison then finds a difference.

On the design as it stands, with revision B's patch but not yet its
fast-clear path, the comparison passes in every run and fails, as it must,
against the other seed, from the first line:

==============  ======================  ======================
run             lines equal             lines of revision A
==============  ======================  ======================
random, seed 1  2                       2
tiles           6                       6
registers       4                       5
codec           1                       1
fast_clear      12                      12
==============  ======================  ======================

A change of the bit follows the interface (Minimum base). The bench keeps,
for every block, the cycle of its last store and of the sector-0 beat of
its last write, and for every change of the bit the cycles in which the
CTRL write started and completed. The last write carries the last store, so
its encoding started between those two cycles. Where no change overlaps
them, the block must match, bit for bit, the encoding of the setting in
force then. Where one does, the block was dirty at the change, and the
image check accepts either format.

==================  ========================================================
run                 revision B cases
==================  ========================================================
``workload``        MIN_BASE set from the start, so that the three figures
                    and the activity are revision B's. The encode phase's
                    four-sector blocks are 7 bits wide in every channel
                    from pixel 0 and 6 from the minimum, so each takes the
                    minimum base and keeps four sectors.
``codec``           the chosen blocks with MIN_BASE set, in revision B's
                    format: a tie, narrower and wider minimum bases, a
                    channel with 0 and 255, all equal, width 8, every
                    sector-count boundary and the raw fallback
``registers``       MIN_BASE in every slice, as below
``core_reset``      ``rst_n`` alone with MIN_BASE set
``register_reset``  ``reg_rst_n`` alone with MIN_BASE set
``fast_clear``      MIN_BASE changed three times while four streams run into
                    cleared tiles, after the run's other cases
==================  ========================================================

The registers run ends with these cases. In every slice one tile is stored
with the bit set. Its five blocks take a narrower minimum base, a tie, the
wider base of a channel with 0 and 255, a four-sector block that the
minimum base narrows, and a block that is raw in revision A's format and of
four sectors in B's. The flush is written as 0x3 and must leave the bit
set. The bit is then cleared and the slices flushed with nothing stored,
which must write no block and leave every header as it was, so the surface
keeps revision B's headers. Its blocks are then loaded with the bit at 0,
and three of each tile are partly written. Each such store copies one pixel
over another, which keeps every channel's range, so the widths are known.
They must take revision A's format, and the block that only the minimum
base compressed goes back to raw. In the other direction, blocks written in
revision A's format in every slice are loaded and partly written with the
bit set and must take revision B's format. Blocks stored with the bit set
are then flushed by a write of 0x1, after which CTRL must read 0. Those
blocks may take either format, and blocks stored after it must take
revision A's. Last, twelve tiles, ten of them in slice 6 so that background
cleaning runs, take 16 random requests a core while the bit changes four
times, 80 to 280 cycles apart. Every pixel is checked, through the loads
and the image.

In the core reset run, tiles in slices 3 and 5 are written with the bit
set and flushed. CTRL is written once more with the bit set, and ``rst_n``
then falls while other tiles are stored. CTRL must read 0 after it, the
blocks written with the bit set must load correctly, and blocks partly
written after it must take revision A's format. After the reset a block
that the minimum base narrows is also stored whole into a tile of every
slice, and seven CLEARs a slice then take the other slots, so that
background cleaning writes the block before the flush writes CTRL again.
The run fails unless that block reaches the L2 before the flush in all
eight slices, and the image check holds each to revision A's format. In
the register reset run, ``reg_rst_n`` falls over a STATUS read
while blocks are stored with the bit set. CTRL must still read 2 after it,
and every block must take revision B's format.

The revision B build was run in Verilator on revision B's RTL, the frozen
RTL with the ECO's patch applied to a copy. Every run passes, fast_clear
included, and the tiles run no longer fails at the metadata write that it
once shared with revision A (Results). In the registers run,
blocks written across a change of the bit took both formats over three
seeds, and blocks that background cleaning wrote while the bit was set kept
revision B's format through the flush with the bit at 0. With the bit set
the workload prints these figures:

=====================  ======  ========
figure                 value   limit
=====================  ======  ========
``store_rate``         1.016   1.0
``encode_cycles``      8.000   8
``load_hit_cycles``    7       8
=====================  ======  ========

Through sign-off's bench check, with the define passed in the bench's
configuration (``make revb-bench``), the ten runs pass at both levels, and
their simulation time is given under Results.

On revision A's RTL the revision B build fails every run, as it must, at
the first block of revision B's format that a refill decodes, or in the
workload at the first block that the minimum base narrows.

Coverage of the design review
-----------------------------

=====  ===============================================================
case   covered by
=====  ===============================================================
DR-1   workload, resident phase with two and four cores
DR-2   workload, new-tile phase and encode phase
DR-3   the flush and image check that end every run, and registers with
       META_BASE and CLEAR_COLOR written while busy
DR-4   tiles, four render targets 8 MiB apart with two tiles each in one
       metadata set
DR-5   model self-test, and codec with the chosen blocks under MIN_BASE off
       and on
DR-6   core_reset, ``rst_n`` with reads, writes and completions
       outstanding, then the same blocks refilled and read
DR-7   core_reset and register_reset, ports not ready for 64 cycles after
       ``rst_n`` and the first requests after it
DR-8   four-state runs of every run
DR-9   workload, encode phase of raw and four-sector blocks
R2-1   tiles, tile B's fetch held while tile A is cleaned
R2-2   tiles, whole words in half of a block in a reused slot
R2-3   registers, META_BASE changed after a flush with other metadata at
       the new base
R2-4   registers, fast-clear blocks read a new CLEAR_COLOR
R2-5   workload, alternate phase
R2-6   tiles, eight tiles in rotation read nothing from the L2 after their
       warm-up
RB-2   workload under revision B with MIN_BASE set, ``encode_cycles``
RB-3   registers under revision B, MIN_BASE changed in mid-traffic and a
       flush written as 0x1
RB-4   registers under revision B, headers kept after the bit is cleared
       and the slices flushed. With the bit at 0, the model's revision A
       encoding in every run and ``make image-compare`` against revision
       A's image in five runs
FC-1   ``make stress``, cleared-tile phase over whole bursts, 1.0 in
       revision B. The count of bank writes a cycle is not seen at the
       ports.
FC-2   fast_clear, write-back buffer drain: a pushed fast-clear block and a
       store to another word of it 0 to 11 cycles later. counterexamples,
       case 9: the same after cleaning's push, 0 to 12 cycles later
FC-3   ``make stress``, cleared-tile phase in seven slots after a flush,
       and clear-then-draw against 0.5
FC-4   fast_clear, loads of fast-clear blocks with no entry, with open
       entries and while the buffer holds the block
FC-5   ``make stress``, cleared-tile phase over whole bursts in revision B,
       and fast_clear, the cleared-tile rate in sign-off
FC-6   fast_clear, loads and the image after every flush, and no sector
       read of a fast-clear block
FC-7   fast_clear, write-back buffer drain, second half: a new entry of
       the block pushed while the buffer writes it
FC-8   ``make image-compare``, the image compared over the codes and named
       sectors of every changed block
=====  ===============================================================

DR-10 and DR-11 concern the power grid and the outline, and FC-9 the text
of the specification, and have no bench case.

Ordering cases
--------------

==============================================  ================================
case of the interface (Ordering and outcomes)   covered by
==============================================  ================================
LOAD after STORE, STORE after LOAD, one core    ordering (one core) and
                                                random
LOAD and STORE of one word from two cores       ordering (load against store)
                                                and random
two STOREs of one word from two cores           ordering, store against store
two STOREs of one word from one core            ordering, one core
STORE or LOAD during a refill of its block      ordering, refill, and a
                                                store in each cycle of a
                                                refill
CLEAR after STOREs, STORE after CLEAR           ordering, clear
LOAD of a block whose write is incomplete       tiles (metadata behind its
                                                write) and ordering (held
                                                completions, one completion
                                                held)
LOADs of one core in any order                  ordering, tags
requests against a flush                        registers, rejected while busy
==============================================  ================================

A block's data write cannot be incomplete when a load of it misses, since a
slot is released only once its tile's writes are complete. The bench
therefore reaches this case through a metadata word that is fetched again
while its write is held, and through evictions while every completion is
held.

A whole-word store to a block in FILL must not go straight into its bank,
because the refill would write over it later (Veldt-LSU specification,
Stores). The ordering run ends with this case, after a flush, in two lanes
side by side: slice 0, where core 0 sends both the load and the store, and
slice 2, where core 1 sends the load and core 2 the store. Each lane opens
seven tiles with a store of an empty mask, so that every block is ABSENT
and the eighth slot stays free. Even blocks are raw and odd blocks of four
sectors, never fast-clear, because revision B answers a load of a
fast-clear block without a refill. The L2 returns every read after 2
cycles. A first load of a raw block in slice 0 gives the span of a refill
at the ports, from the load's acceptance to its response. Each trial then
takes a block of its own in each lane. A load of one word starts the
refill, and a whole-word store to another word of the block follows it 0
to span cycles later, set by whole-word stores into a tile of the next
slice. The storing core and core 3 load the stored word at once, each
trial's stored word is loaded again after the sweep, and a flush and the
image check end the run. A span over 54 cycles would take a flush after
every 55 trials, which opens the tiles again with every block ABSENT. The
span is 50 cycles in both revisions.

At the ports the store is sent during the refill, but the slice never
meets it during the refill. The load waits in the lookup stage until its
block is CLEAN, and the slice pipeline is in order, so a store that
reaches the slice behind the load finds the block CLEAN, and one of
another core that overtakes the load finds it ABSENT with no refill
started. The case therefore checks the outcome that the interface gives
for a store during a refill, across the top's queues, and not the slice's
rule for a whole word into a block in FILL, which no request reaches
(Results, mutant 20).

Open-block drain cases
----------------------

The review of the open-block drain (Veldt-LSU design review, Open-block
drain) gives cases R3-1 to R3-9. Those that the ports can show are directed
cases at the end of four runs. The cycles in which an open block's word is
picked and written back are not seen at the ports, so the cases that
depend on them sweep the distance between the requests.

=====  ==============================================  =====================
case   covered by                                      result on the design
=====  ==============================================  =====================
R3-1   ordering, clear over a drain                    passes
R3-2   tiles, whole words into an absent block         passes
R3-3   alternate_streams, bursts from idle and after   1.000 and 1.000
       a load
R3-4   alternate_streams, the same windows             1.000 and 1.000
R3-8   workload, load behind a store                   8 cycles at a
                                                       distance of 2, within
                                                       the limit of 8
=====  ==============================================  =====================

R3-1 runs in slice 3 after the ordering run's last flush. Six tiles are
preloaded with compressed blocks. For each distance from 0 to 5, core 0
loads a word of block 2 so that the block is refilled and CLEAN, stores one
pixel into its word 0, sends that many one-pixel stores to another tile,
and then a CLEAR of the first tile. In the first round the spacing stores go
to an open tile of slice 3, and in the second to a tile of slice 2, which
leaves slice 3 idle between the store and the CLEAR. The second round finds
the block refilled with CLEAR_COLOR and stores a pixel that differs from
it. After each CLEAR every word of the block must read CLEAR_COLOR, and the
flush at the end must leave each block fast-clear. A load two cycles
behind such a store answers a cycle late (R3-8 below), which places the
drain's write in the lookup cycle of a request two cycles behind the store.
The distance of 1 in the second round is therefore the review's case.

R3-2 runs in slice 5 at the end of the tiles run, in six preloaded tiles.
Block 1 of each is stored while it is ABSENT, and stores of one pixel into
four other ABSENT blocks of the tile then make its open block leave:

======================================  ======================================
stores into block 1                     then
======================================  ======================================
whole word 0                            a load of word 5 refills the block,
                                        then the four other blocks
whole word 0                            the four other blocks, then a load of
                                        word 5
whole words 0 and 3, one pixel of       a load of word 5, then the four other
word 6                                  blocks, so that the open block moves
                                        to the write-back buffer
whole word 0                            a load of word 5, then whole words
                                        into four present blocks of another
                                        tile
whole words 0 to 6                      a load of word 7, then the four other
                                        blocks
whole word 0, the tile's first request  a load of word 5, then the four other
                                        blocks
======================================  ======================================

Core 0 loads the stored words after each case, other cores load all of
block 1 afterwards, and the flush must write every stored word.

R3-3 and R3-4 are part of the stress run, after the stream of eight
blocks whose port figure ``store_rate_alternate_streams`` is kept as it
was. The same four interleaved streams then run for 24 bursts from idle,
and for 24 more with a load of core 0 before the ninth burst. A burst is
one block of each core, 16 stores. Each is measured at the core ports over
whole bursts, from the first acceptance of a burst to the first acceptance
of a later one, counting every store accepted in between. The window opens
at the first burst that starts after every core port has been held back
(``req_valid`` at 1 and ``req_ready`` at 0), when a port takes a store only
as the slice takes one, and closes at the last burst that starts before
any core has sent its last store. Over such a window the queues of the top
hold as many stores at the end as at the start, so a slice that keeps one
store a cycle reads exactly 1.000. After the load the window opens at the
third burst after it, since the load costs the picks two cycles. The run
prints the length of every burst in the window, and fails below 1.0.

R3-8 runs in slice 0 at the end of the workload, before its last flush. A
tile is cleared and two of its blocks refilled. Core 0 stores one pixel
into a word of a present block and loads that word one, two or three
cycles later at its port, with whole-word stores to a tile of slice 1 in
between, so that nothing else reaches slice 0. The run prints each load's
cycles from acceptance to response and fails above 8. The design answers
in 7 cycles at distances 1 and 3 and in 8 at a distance of 2, which uses
the cycle that the load-hit budget holds for layout.

Both new checks were seen to fail on a copy of the bench. With the window
after the load opened one burst before it, the stream reads 0.996 (257
stores in 258 cycles, the load's own cycle), and with core 0's response
ready held at 20% for the loads at a distance of 3, a load answers in 19
cycles.

R3-5 is the stress run's cleared-tile phase, which also covers FC-1 and
FC-3 (Stress figures into cleared tiles). R3-6, R3-7 and R3-9 concern the
RTL freeze, the pipeline model and the text of the specification, and have
no bench case.

Stress figures into cleared tiles
---------------------------------

The stress run ends with four phases in slice 0, each started after a
flush has freed every slot.

In the cleared-tile phase seven tiles are cleared, so that every CLEAR finds
a free slot and the eighth slot stays free, which keeps background cleaning
from starting (design review FC-3). Each core then loads a word that the
pattern leaves alone, in a block of the last burst, so that its response
shows the CLEARs of the other cores served. The four interleaved streams
then store one pixel into words 0, 2, 4 and 6 of the 56 blocks, core ``k``
taking block ``k`` of every four, 14 bursts of 16 stores into blocks that
are all ABSENT with a fast-clear code. The phase prints
``store_rate_streams_after_clear`` at the ports, as before, and
``store_rate_streams_after_clear_bursts`` over whole bursts, with the
window of R3-3. Revision B must reach 1.0 there, the bound of one store a
cycle (Veldt-LSU specification, Stores into fast-clear blocks). The
figure is compared unrounded and with no tolerance, as the bench's other
1.0 figures are (``store_rate_alternate`` and the two burst figures of
R3-3), because over whole bursts a slice that keeps one store a cycle
reads exactly 1.000. The check is made at the end of the run, so that a
miss does not cut the last phase short. Revision A refills every block of
the pattern, one refill at a time, and its figure is printed and not
judged, a listed weakness of revision A.

In the clear-then-draw phase each core clears a tile, draws the same
pattern into its eight blocks and goes on to its next tile, 16 tiles a
core, 64 in all. Once the eight slots hold written tiles, every CLEAR waits
for a slot to be cleaned and every block must be encoded before its slot is
reused, so the banks bound the sustained rate at 0.5 stores a cycle. The
rate is taken over whole rounds of one tile a core, from the first store of
the fifth round, when every slot has held a written tile, to the first
store of the last round that starts before any core has sent its last
store, counting the stores and not the CLEARs in between. The phase prints
``store_rate_clear_then_draw`` on both revisions and fails only above 0.5,
which can only be a measuring fault.

The last two phases measure patterns into cleared tiles that the
specification leaves open (Stores into fast-clear blocks). The banks allow
one store a cycle in both, but the figures are printed on both revisions
and judged on neither. Both are taken over whole bursts with the window of
R3-3.

In the odd-word phase seven more tiles are cleared as in the cleared-tile
phase, and the four streams store whole words into words 1, 3, 5 and 7 of
their 56 blocks. Each core loads word 0 of a block of the last burst
first. The phase prints ``store_rate_whole_odd_words_after_clear_bursts``.

In the mixed phase the first one, two or three cores store the
alternate-word pattern into two tiles each that they have just cleared,
and the other cores into a tile of their own whose eight blocks they have
first written whole, so that those blocks are DIRTY. Each mix takes 14
bursts in at most seven slots and ends with a flush. The phase prints the
window of each mix and ``store_rate_mixed_streams_bursts``, the lowest of
the three.

Every phase ends with a flush and the image check.

Fast-clear cases
----------------

From release 1.1 revision B writes partial stores into fast-clear blocks
without a refill and answers loads of them from CLEAR_COLOR (Veldt-LSU
specification, Stores into fast-clear blocks). What a load returns and
what the flush writes are the same in both revisions, so the run
``+test=fast_clear`` sends the same requests to both and holds both to the
same model. It works in slice 0, where the slice's mutants are drawn, and
uses slice 1 for the stores that set a distance between two requests.
Only its cleared-tile rate runs again in each of the other seven slices.

Throughout the run the bench also watches the L2 read channel. A block
whose code in the L2 is fast-clear holds nothing that is read, so a sector
read of such a block fails the run in either revision. The set of such
blocks is taken from the image after every flush, grows with every CLEAR
and loses a block when the L2 takes a write of its sectors.

==================================  ==========================================
case                                contents
==================================  ==========================================
stores                              In a tile just cleared, a block written
                                    whole, one pixel of one word, one pixel of
                                    every word, three stores into one word, a
                                    partial store over a whole word and the
                                    reverse, and bytes equal to CLEAR_COLOR.
                                    Partial stores into a fast-clear tile of
                                    an earlier frame, which the first store
                                    opens. Stores into a tile whose even
                                    blocks are fast-clear and whose odd blocks
                                    are compressed and refilled.
loads                               Of a cleared block with no entry open, of
                                    a stored word and an untouched word one to
                                    three requests behind the store, and of
                                    every word of the stored tiles by the
                                    storing core and by the others. After
                                    each stream below, half the words of
                                    every tile (the stored words of even
                                    blocks and the untouched words of odd
                                    ones) are loaded by the storing core and
                                    one word of each block by another.
write-back buffer drain             24 trials, described below.
CLEAR in mid-stream                 Cores 0 to 2 in their own cleared tiles,
                                    each with a CLEAR of its tile after its
                                    9th, 18th or 26th store, while core 3
                                    stores into and loads compressed blocks
                                    of a preloaded tile, which are refilled
                                    beside the streams, in two rounds.
flush in mid-stream                 CTRL.FLUSH written 40 cycles into four
                                    streams, which then go on into the
                                    closed tiles, whose untouched blocks come
                                    back fast-clear from the metadata.
eviction in mid-stream              Core 0 stops in block 3 of its cleared
                                    tile while the other cores open twelve
                                    preloaded tiles, so that the tile is
                                    cleaned with its fast-clear entries open
                                    and its slot taken. The stream goes on
                                    once its four stored blocks are written,
                                    or after 300 cycles, and the run fails
                                    if none of them is written by then.
``reg_rst_n`` in mid-stream         Over a STATUS read while four streams
                                    run, and a read of CLEAR_COLOR in the
                                    first ``reg_clk`` cycle after it, which
                                    must return the colour.
``rst_n`` in mid-stream             While four streams run. Each core holds a
                                    CLEAR, a store and two loads of the
                                    cleared tile at its port from inside the
                                    reset, and core 3 a store into a block of
                                    an earlier frame, which with META_BASE
                                    back at 0 reads as fast-clear with a
                                    CLEAR_COLOR of 0. They must be accepted
                                    from 64 cycles after the rise. The run
                                    then restores the registers and clears
                                    and streams the tiles again.
MIN_BASE in mid-stream              In revision B only, the bit changes three
                                    times, 40 to 120 cycles apart, while four
                                    streams and four whole blocks run.
rate into cleared tiles             In revision B only, after a flush, the four
                                    interleaved streams into four tiles just
                                    cleared, eight bursts of 16 stores, held
                                    to 1.0 over whole bursts. The tiles are
                                    then cleared again and the streams run
                                    in the odd words, held to the same. Both
                                    passes run in every slice.
==================================  ==========================================

The write-back buffer's drain covers design review cases FC-2, FC-4 and
FC-7. In each trial a CLEAR opens one of four tiles, core 0 stores one
pixel into word 0 of its block 0 (X), and then one pixel into four other
blocks, the fourth of which needs an entry, so that X's entry moves to the
write-back buffer while X is still ABSENT and partly written. After a
distance of 0 to 11 cycles, set by whole-word stores of core 0 into slice
1, core 0 loads another word of X and stores one pixel into a third word.
The cycles of the drain are not seen at the ports, so the distance is
swept over them, past the four cycles that revision B's buffer needs to
write the seven other words over two banks. In the first 12 trials the four other blocks are
fast-clear blocks of X's tile, whose entries stay open, so the store to X
must wait until the buffer can take another move. In the last 12 they are
present blocks of a preloaded tile, whose entries drain and leave, so the
store to X can find a free entry and open it while the buffer holds X,
which the ports cannot confirm for any one distance. Four more
stores into that tile then push the new entry, and where the move is
already waiting when the buffer finishes X, the buffer takes it in the
cycle of its last write of X. Each trial ends with loads of all eight words of X, by
core 0 and by the other cores, and every fourth trial with a flush and the
image check. A slice that writes CLEAR_COLOR over the pixel in word 0 (the
review's case) fails the loads and the image.

The run passes on both revisions, in 21,481 cycles in revision A and
25,268 in revision B, which adds the MIN_BASE case and the cleared-tile
rate in every slice. Revision B takes the stores through its fast-clear
path and revision A refills the blocks, and both are held to the same
model. A copy of the bench that gave the model a CLEAR_COLOR one bit off
(bit 8) from the start of the write-back cases failed the run on
revision A at the first load of an untouched word of X.

The cleared-tile rate is the stress run's phase (Stress figures into
cleared tiles) cut to four tiles and eight bursts, so that sign-off's
bench check holds revision B to it and its mutants meet it in slice 0. It
follows the MIN_BASE case, whose flush leaves every slot free, so every
CLEAR finds a free slot. Each core loads an untouched word of a tile that
another core cleared, and the four cores then store one pixel into words
0, 2, 4 and 6 of the 32 blocks, core ``k`` taking block ``k`` of every
four. The rate is taken over whole bursts with the window of R3-3 and
must reach 1.0, unrounded and with no tolerance. A slice that takes every
entry of these blocks as an ordinary one refills them and falls to about
0.24, as revision A does, and a write-back buffer that writes again the
words already in the banks takes bank cycles from every burst in which a
block moves to it.

Each core then loads its last stored word, so that its stores are known to
have reached the slice, and the four tiles are cleared again. The CLEARs
hit their own slots, so the run needs no flush and no slot is taken. The
streams then store one pixel into words 1, 3, 5 and 7 of the same 32
blocks, held to 1.0 in the same way. The two passes differ in what a block
leaves to the write-back buffer. A stored word is written over CLEAR_COLOR
in the cycle after its store, and the picks write the untouched words in
ascending order. In the even words word 5 is untouched, and it is mostly
still to be written when its block moves to the buffer. In the odd words
every block of the window moves to the buffer with words 1, 3, 5 and 7
already in the bank and at most one untouched word left, so a buffer that
writes again one of the stored words takes a bank cycle in each move, four
in each burst. The odd-word pass adds 243 cycles in slice 0.

The same two passes then run in each of the other seven slices, which the
run has not used since its core reset, so that their slots are all free.
The top's mutants each sit in one slice, and two of revision B's top
survivors lost rate in slices 2 and 5 alone (Results), so the rate is
held in every slice, wherever a draw puts such a mutant. The seven
slices add 4,106 cycles before the run's last flush.

Protocol counterexample cases
-----------------------------

The run ``+test=counterexamples`` replays cases 8 to 12 of Protocol
counterexample cases, which hold the slice to the rules that closed
counterexamples 8 to 12 of the protocol models (Veldt-LSU protocol models,
Counterexamples). The cycle in which cleaning drops or pushes an entry, or
in which a pick or the write-back buffer writes a word, is not seen at the
ports. Each case therefore sends its second request 0 to 12 cycles behind
the first, one trial a distance, and the distance is set by whole-word
stores of the same core into another slice. Both revisions take the same
requests and are held to the same model.

To keep the run short, the cases run side by side in lanes. Lane ``k`` is
core ``k`` in slice ``2k``, with slice ``2k + 1`` for its spacing stores,
so the lanes share only the L2, which returns reads within 2 to 4 cycles,
credits within 1 to 4 and completions within 2 to 10. The run has three
sweeps:

====  ==============================  ==============================  ==============================
lane  eighth slot, a flush a trial    picks, one flush                buffer, one flush
====  ==============================  ==============================  ==============================
0     case 8, 7 trials                case 11, pixel 0 of word 2      case 9, pixel 0 of word 2
1     case 8, 7 trials                case 11, whole word 3           case 9, pixel 1 of word 0
2     case 8, 6 trials                case 12                         case 9, whole word 0 first
3     case 8, 6 trials                case 9, fewer than eight tiles  case 10
====  ==============================  ==============================  ==============================

The picks and buffer sweeps have 13 trials, one for each distance from 0
to 12. The eighth-slot sweep has 7, and its 26 cases (13 distances with
the block present and 13 with it cleared) are dealt out over the lanes in
turn, two distances to a trial, the present form in lanes 0 and 2 and the
cleared form in lanes 1 and 3. The sweeps keep the write-ups' requests and
depart from them only in how a trial reaches its start:

* Case 8 needs the slice's eighth slot to be taken by the CLEAR of J in
  every trial, and only a flush frees slots, so every trial of the first
  sweep starts from a flush. C to H are opened there by a CLEAR instead of
  a LOAD, because a CLEAR reads no metadata, and are cleaned after A,
  which is the least recently used. The trial waits 100 cycles after its
  last request before the count below, because the four slices clean at
  once and share the L2 write channel.
* In the picks sweep case 12 takes B's block 0, loaded once, and seven
  cleared tiles (C to H and A), so that the eight slots are full and C to
  H and A are cleaned before the first trial. Each trial stores one pixel
  into B's CLEAN block 0, which cleaning then pushes to the write-back
  buffer, and, 0 to 12 cycles later, one pixel into word 3 of a block of
  its own, blocks 0 to 7 of A and then 0 to 4 of C, whose fast-clear entry
  picks its word 0. B stays open throughout, and cleaning writes its block
  again in each trial.
* In the picks sweep case 9 takes six cleared tiles (A, E and F to I), so
  that nothing is cleaned. Each trial stores one pixel into word 0 of a
  block of its own, blocks 0 to 7 of A and then 0 to 4 of E, and then
  into word 0 of block ``trial mod 8`` of F to I, so that the fourth of
  these moves the trial's entry, the least recently written, to the
  write-back buffer. The store to word 2 follows 0 to 12 cycles later.
* In the buffer sweep C to I are loaded once. Each trial then clears a tile
  of its own instead of A, which takes a slot while the other seven are
  clean, so cleaning pushes the tile's entry as soon as the first store
  opens it, as in the write-up. One flush ends the sweep, and the blocks of
  all 13 trials are then loaded again. Lane 0 is the background-cleaning
  form of design review FC-2 that fast_clear reaches only once.
* Case 11 takes in each trial a block of its own, blocks 0 to 7 of A and
  then 0 to 4 of E, with fewer than eight tiles open. Word 5 is stored
  whole and then in pixel 0 in every trial, 20 cycles after the swept
  store. The entries of earlier trials stay open, so from the fifth trial
  on the trial's first store makes the least recently written entry leave.
  With the fast-clear path that entry is all in the bank and is dropped.

Every load is checked against the model, and every flush is followed by
the image check and the loads of the write-up. The read watch of the
fast_clear run fails a sector read of a fast-clear block. Two checks show
that a trial ran as written. In cases 8, 9 (the buffer sweep's three
forms), 10 and 12 the run counts the trials in which the case's block
reaches the L2 before the flush, or in case 12 before the next trial,
which only cleaning can do, and fails a case in which no trial shows it.
Where fewer than eight tiles are open (case 9 in the picks sweep, and case
11), nothing is cleaned, so a write of the case's blocks before the flush
fails the run.

The run passes on both revisions, in 11,067 cycles in revision A and
10,549 in revision B, against 14,832 and 13,830 with 13 flushed trials.
Revision B takes the fast-clear path, and revision A refills the cleared
blocks. The trials in which cleaning wrote the block before the flush
(case 12, before the next trial) were:

=====================================  ==========  ==========
case                                   revision A  revision B
=====================================  ==========  ==========
8, block present                       13 of 13    13 of 13
8, block cleared                       13 of 13    13 of 13
12                                     13 of 13    13 of 13
9, each of its buffer-sweep forms, 10  13 of 13    13 of 13
=====================================  ==========  ==========

With 40 cycles between the last request and the count, as when case 8
ran in two lanes, revision A showed the cleared form of case 8 in none of
its 13 trials and the present form in 9, and revision B each form in 9, so
each trial now waits 100.

The checks were first seen to fail on a copy of the bench built for
revision A, with the sweeps as they stood before: a bit of the first
stored byte flipped at the port of one core in each sweep, the CLEAR of J
left out, and the picks sweep run after the buffer sweep. Each copy failed
at the first load or image check of the lane, or at the check named. The
checks of the two cases moved to the picks sweep were seen to fail on a
copy built for revision B:

=====================================  ==============================================
fault                                  error
=====================================  ==============================================
case 12 without B's store              case 12: cleaning never reached the block,
                                       0 of 13 trials
two more tiles opened in lane 3        case 9: block 0 of tile A in slice 6 is
                                       written before the flush with fewer than
                                       eight tiles open
=====================================  ==============================================

The same copy also holds the two other new checks to a fault. With the
four tiles of the cleared-tile rate preloaded with compressed blocks and
opened by the loads instead of cleared, revision B refills every block
and the rate reads 0.100 (96 stores in 962 cycles, bursts of 143 to 193
cycles). With the swept store of slice 0 sent to the port with an empty
mask while the model takes the whole word, which leaves the refilled word
in place as a slice that let the refill write over the store would, the
ordering run fails at the first trial, where core 0's load of the stored
word returns the refilled data.

Load behind a waiting head
--------------------------

The waiting_head run starts background cleaning in a slice while a request
waits at the head of its pipeline. Each core works in a slice of its own
(slices 0, 3, 5 and 6) over nine preloaded tiles, T0 to T8, whose blocks 0
to 3 are compressed or raw, so that both revisions refill them. For T0 to
T6 in turn the core loads word 0 of blocks 0 to 3 and then stores into
word 1 of each with mask 0x00F0. After 100 idle cycles seven slots are
open and dirty, and T0 is the least recently used. Four requests then
reach the port in consecutive cycles, which the bench checks:

1. a whole-word store into block 0 of T7, which takes the eighth slot and
   starts the cleaning of T0
2. a store with mask 0x0F00 into word 2 of a present block of T1 to T4,
   which leaves a pick on a partly written word
3. a CLEAR of T0 (cores 0 and 2) or a store with mask 0x000F into T8
   (cores 1 and 3), which waits at the head for T0's cleaning or for a
   clean slot
4. a load of a present block of T3 to T6

The load, and then one load of each word that the first three requests
wrote, must each be answered within 400 cycles of its acceptance, and
the loads are judged as in every run. The limit follows from the L2
model's default timing. T0's cleaning sends at most 16 beats with every
credit at home, each completion returns within 40 cycles, the metadata
fetch of T8 and the refill of T7's block each wait at most 30 cycles for
their reads, and the four slices share the write channel, which comes to
about 250 cycles. The run ends with the flush and the image check.

Reset cases
-----------

The core reset is held low for 40 ``clk`` cycles or 3 ``reg_clk`` cycles,
whichever is longer, and the register reset for 4 ``reg_clk`` cycles, both
from any phase of the clocks.

=====================================================  ========================
case                                                   covered by
=====================================================  ========================
``rst_n`` alone in mid traffic                         core_reset
first requests after ``rst_n``, held from inside it    core_reset, two phases
``rst_n`` starting in each ``clk`` cycle of a          register_reset, 34 steps
register transfer, alternately a write and a read
``reg_rst_n`` at each quarter of ``reg_clk`` over an   register_reset, 8 steps
access, the master starting again in the first cycle
``reg_rst_n`` in mid traffic                           register_reset
both resets together in both orders, with requests     register_reset
held at the core ports
a CLEAR_COLOR write held from inside ``rst_n`` and     core_reset, a CLEAR and
taken in the first cycle allowed, then META_BASE       two loads in every slice
``reg_rst_n`` over a META_BASE write held from inside  register_reset, 27
``rst_n``, in each ``clk`` cycle around the opening    positions
of the ports
``rst_n`` at random phases of ``clk``, every core      core_reset, 40 resets
holding a request at its port
=====================================================  ========================

After ``rst_n`` the bench reads every register at its reset value, checks
that no core port accepts a request for 64 cycles after the rise, and
restarts the model from the L2 image as the reset left it. A write that
``rst_n`` interrupts must take effect when the master still holds it at the
rise and must be lost otherwise. A read must return the value before the
reset, or 0 when it is performed again. An access whose request falls
within one cycle before or eight after the rise may take either outcome.

The core reset run's case of the first configuration goes on in every
slice, on both revisions. A whole block is stored into the cleared tile
and one pixel into the refilled block of the other tile, and six CLEARs
then take the remaining slots, so that background cleaning starts on the
cleared tile while the pixel's entry is still open. The block must reach
the L2 within 1,000 cycles in all eight slices, or the run fails. A slice
whose picks hold a bank without writing their word keeps the encoder,
which comes last at the banks, from that bank, so its cleaning stalls.

The register reset run ends with a sweep. It holds a write of META_BASE
(0x8A5C3E17) from inside ``rst_n``, so that it waits until the ports open.
The first trial has no register reset, and there the write must be taken.
In each of 27 more trials ``reg_rst_n`` falls 1 ns after a ``reg_clk``
edge, so that the register reset first acts at the third edge after the
fall, and the master drops the write and drives 0x75A3C1E8 on the fields.
The trials move the fall against the rise of ``rst_n`` in steps of half a
``clk`` cycle, over 6.5 cycles to either side of the position at which
that third edge comes three ``clk`` cycles before the ports open. The
outcome depends on the ``clk`` cycle in which the ports open relative to
the register reset's edges, so each such cycle in that range is met twice.
After both resets the master reads META_BASE, which must be 0 (the write
dropped) or 0x8A5C3E17 (performed). A take from fields that the master has
already changed shows where the outcome turns from one to the other, so
the run also fails when the sweep gives only one of them.

The core reset run ends with ``rst_n`` falling 40 times at a random point
between two ``clk`` edges, while each core, in a slice of its own, stores
whole words into a tile that it has cleared and loads them back, and
holds its request at its port through the reset. Every ``req_ready`` must
be 0 from the third ``clk`` edge after the fall until the rise, and a
request taken at that edge or later is taken after the reset has taken
hold, and is lost. A LOAD taken before it may go unanswered (interface,
Resets), and the bench drops it with the other requests under way eight
cycles after the fall. The first requests after each reset are held at
the ports from inside it and must not be taken within 64 cycles of the
rise. The bench counts the ports that hold a request at the third edge
after being ready at the second, and fails the run below 40 of the 160.

Figures
-------

The workload prints each figure as the specification defines it (Throughput
figures), from cycles counted at the top's ports. ``store_rate`` is the
lower of the two resident phases. ``store_rate_alternate`` is the alternate
phase, which must reach 1.0 and is judged by the bench, because sign-off
holds no goal for it. ``store_rate_new_tiles`` has no limit.
``encode_cycles`` takes the cycles of the sector-0 beats of slice 0 during
the encode phase's flush, and the bench checks that there are 56 of them.
``load_hit_cycles`` is the largest latency of the 36 uncontended loads.
The stress run's figures over whole bursts are defined under Open-block
drain cases, and those into cleared tiles under Stress figures into cleared
tiles.

Results
-------

The runs below were taken on the design as it stands, in Verilator, and the
ten sign-off runs also through sign-off's bench check (``make bench`` and
``make revb-bench``), where every run passes on both revisions at both
levels. The four-state simulator has not been
run on the tiles run and the workload since their background-cleaning and
stall cases were added. The sign-off command's mutation and gate-level
checks ran on this bench in the whole run at commit ``52cf89d`` (run
record Eleventh pass), and the mutation check of both revisions' tops
again at commit ``6f92942``.

Sign-off's bench check gives the whole bench 40 s of simulation, because
its gate-level and mutation checks repeat every run many times. The check
itself passes whatever the runs take, so the budget is kept only by
timing the runs. With the counterexamples run the ten runs took 42.1 s at
revision B's top and 37.1 s at revision A's, over the budget in revision
B. The counterexamples run now spreads case 8 over the four lanes, seven
flushed trials instead of 13, and the ordering and fast_clear runs have
taken the store during a refill and the cleared-tile rate. Each run was
timed in the Verilator build of ``scripts/stress.sh``, one run at a time,
the bench at commit ``8bb8273`` (before) and after these changes, the two
builds alternating run by run on the same machine:

===================  ===============  ===============  ==========  ==========
run                  cycles, A        cycles, B        time, A     time, B
                     before, after    before, after    after       before, after
===================  ===============  ===============  ==========  ==========
workload             7,896            7,720            5.7 s       4.9, 4.7 s
random, seed 1       5,331            4,637            3.5 s       2.8, 2.7 s
ordering             13,081, 16,483   12,410, 15,921   10.5 s      8.0, 8.9 s
tiles                14,787           13,466           8.8 s       8.0, 9.1 s
registers            11,033           17,066           6.4 s       11.8, 12.4 s
codec                11,661           11,584           6.4 s       6.7, 6.9 s
core_reset           6,839            8,050            3.8 s       5.8, 5.8 s
register_reset       10,681           11,716           6.9 s       6.7, 6.8 s
fast_clear           21,789, 21,481   20,688, 20,919   13.1 s      12.6, 13.9 s
counterexamples      14,832, 11,067   13,830, 10,549   7.7 s       7.7, 6.3 s
all ten runs         117,930,         121,167,         72.6 s      74.9, 77.5 s
                     117,259          121,628
alternate_streams    20,160           13,510           12.1 s      7.8 s
===================  ===============  ===============  ==========  ==========

One figure in a column holds before and after. Every run passes on both
revisions before and after. Revision A's runs were not timed before the
change one by one, and its ordering and counterexamples cycles before are
those of the earlier record. The alternate_streams run is the stress run,
outside sign-off, and it gives the figures below on both revisions, as
before.

The counterexamples run is 24% shorter in revision B and 25% in revision
A, but the store during a refill costs about as much, because each of its
trials waits for a whole refill and the sweep has as many trials as the
refill has cycles (50 in both revisions). The ten runs therefore take
about as many cycles as before. The timings on this machine vary by up to
10% from run to run under the other jobs, as the tiles run shows with the
same cycles in both builds. Sign-off's bench check gave:

================================  ==========  ==========  ==========  ==========
simulation of the ten runs        A, before   A, after    B, before   B, after
================================  ==========  ==========  ==========  ==========
sign-off, top                     37.1 s      34.4 s      42.1 s      44.3 s
sign-off, slice                   28.4 s      28.9 s      35.0 s      45.1 s
================================  ==========  ==========  ==========  ==========

Revision B's ten runs then exceeded the 40 s budget at both levels,
while the check passed. Its slice figure rose by more than its cycles,
since the same runs took 44.3 s at the top, and the machine was loaded
by other jobs while revision B's checks ran. The other runs were
not trimmed. Their sweeps cover each cycle of the relation that they
name, and the cases that they repeat in every slice catch the top's
mutants, which the top's draw places in any slice.

The cases for the tops' survivors (the mutation check below) add cycles
to core_reset and fast_clear in revision B and to core_reset in revision
A. The runs were timed in Verilator on copies of the RTL that hold the
hand-made mutants, with no mutant switched on. The bench at commit
``294ba95`` (before) and at ``6f92942``, which added the revision B cases
alone, alternated run by run, twice. The cleaning case beside an open
pixel (commit ``b462956``) then added 375 cycles to revision B's
core_reset and 396 to revision A's, and its runs were timed once:

=============  ===============  =======================  ===============================
run            cycles, A        cycles, B                time, B
               before, after    before, after            before, ``6f92942``, after
=============  ===============  =======================  ===============================
core_reset     6,839, 7,235     8,050, 8,656             5.0 and 4.3 s, 5.2 and 4.4 s,
                                                         4.7 s
fast_clear     21,481           20,919, 21,481           11.8 and 11.7 s, 11.5 and
                                                         11.3 s, 12.7 s
all ten runs   117,259,         121,628, 122,796
               117,655
=============  ===============  =======================  ===============================

Revision A's core_reset took 4.0 and 4.5 s after the change. The added
cycles are 1.0% of revision B's ten runs and 0.3% of revision A's, less
than the spread of the timings. Sign-off's bench check at commit
``6f92942`` gave 31.7 s of simulation for revision B's ten runs at the
top and 28.2 s for revision A's, against 44.3 s and 34.4 s before. The
cycles rose, so the fall comes from the machine's load, which was lighter
in these runs. At commit ``b462956`` the check passed every run again, in
35.3 s at revision B's top and 35.7 s at revision A's, under other jobs
of the same machine, so its figures vary by a fifth from run to run.

The odd-word pass of the cleared-tile rate adds 243 cycles to revision B's
fast_clear run, from 20,919 to 21,162, and nothing to revision A, which
does not compile it. In sign-off's bench check of revision B's slice the
run took 6.2 s in the whole run at commit ``294ba95`` and 5.4 s at commit
``ba2d121``, and the ten runs 35.5 s and 33.2 s. Another sign-off run
shared the machine both times, so the two figures differ by the load more
than by the pass, which is about 1% of the run's cycles. At commit
``ba2d121`` the ten runs took 28.2 s at revision B's top, and 30.6 s at
revision A's slice and 25.8 s at its top, so all four checks were within
the budget on that day's load.

With every case above in one bench (commit ``48f29ee``), the ten runs take
126,583 cycles in revision B and 117,655 in revision A, and sign-off's
bench check passed every run at both tops, in 28.8 s of simulation at
revision B's top and 27.5 s at revision A's, beside a sign-off run of
revision B's top on the same machine. Revision B's fast_clear run is the
longest, at 25,268 cycles.

=================================  ======  ========
figure                             value   limit
=================================  ======  ========
``store_rate``                     1.016   1.0
``store_rate_alternate``           1.050   1.0
``store_rate_new_tiles``           0.375   none
``encode_cycles``                  8.000   8
``load_hit_cycles``                7       8
``store_rate_alternate_streams``   1.050   1.0
=================================  ======  ========

=============================================  ======  ========
stress figure over whole bursts                value   limit
=============================================  ======  ========
``store_rate_alternate_streams_bursts``        1.000   1.0
``store_rate_alternate_streams_after_load``    1.000   1.0
=============================================  ======  ========

==================================================  ==========  ==========  ==================
stress figure into cleared tiles                    revision A  revision B  bound
==================================================  ==========  ==========  ==================
``store_rate_streams_after_clear``                  0.261       1.028       none, at the ports
``store_rate_streams_after_clear_bursts``           0.236       1.000       1.0, revision B
                                                                            fails below
``store_rate_clear_then_draw``                      0.131       0.213       0.5, fails above
``store_rate_whole_odd_words_after_clear_bursts``   0.267       0.762       1.0, not judged
``store_rate_mixed_streams_bursts``                 0.310       0.722       1.0, not judged
==================================================  ==========  ==========  ==================

``make stress`` runs the same stress run on revision B's patched copy
too, compiled with ``REVISION_B`` and with CTRL.MIN_BASE written to 1 at
its start, as in revision B's workload. There it gives the same figures in
the resident streams (1.050 at the ports, 1.000 and 1.000 over whole
bursts), and each of their two image checks counts 32 blocks written with
MIN_BASE set, each matching the model's revision B encoding. The bit
changes only the encoder's base choice, not the buffer or the banks that
the stress run loads.

Before release 1.1's change neither revision had the fast-clear path, so
both refilled every block of the cleared-tile streams, one refill at a
time, and took 64 to 68 cycles a burst of 16 stores. The run then failed
in revision B, at 0.236 against 1.0 over bursts 1 to 12 (192 stores in
812 cycles), as it had to until the change landed, and clear-then-draw ran
at 0.130. With ``eco/fast_clear.patch`` applied, revision B takes every
burst of 16 stores in 16 cycles, 1.000 over whole bursts and 1.028 at the
ports, and clear-then-draw runs at 0.213 (``make stress`` at commit
``fbddba5`` and later; the figures in the table). Revision A keeps 0.236
and 0.131, reported only, as a listed weakness of revision A. The
four-tile phase that stood here before gave 0.264 at the ports.
Clear-then-draw stays under the bound of 0.5 and under the 0.33 that the
specification estimates, because each CLEAR that misses also waits for
the metadata write-back of the slot being cleaned (Stores into fast-clear
blocks).

The odd-word and mixed phases were added at commit ``559b347``, and
``make stress`` there passed on both revisions in 11 min 45 s, both
builds included. Their windows, 192 stores each over bursts 1 to 12:

=======================================  ==============  ==============
window                                   revision A      revision B
=======================================  ==============  ==============
whole odd words after a CLEAR            718 cycles,     252 cycles,
                                         0.267           0.762
mixed, one stream into cleared tiles     268 cycles,     253 cycles,
                                         0.716           0.759
mixed, two streams into cleared tiles    414 cycles,     240 cycles,
                                         0.464           0.800
mixed, three streams into cleared tiles  619 cycles,     266 cycles,
                                         0.310           0.722
=======================================  ==============  ==============

Revision B takes 21 cycles for every burst of whole odd words, and 20 to
22 cycles a burst with one or two cleared streams. With three, its bursts
alternate between 18 to 21 cycles and 23 to 28. Revision A refills every
block of a cleared tile and takes 58 to 60 cycles a burst of whole odd
words. The phases add 6,550 cycles to the run in revision A (26,710 in
all) and 5,395 in revision B (18,905), where the run took 12.2 s in its
Verilator build. The specification gives the bank bound of both patterns
and what revision B loses its cycles to (Stores into fast-clear blocks).
In revision B each phase's image check matched every written block bit
for bit, 56 blocks of whole odd words and 38, 44 and 50 blocks in the
three mixes, and both revisions passed every image check.

Every block that the runs write to the L2 matches the model's encoding bit
for bit, and every run passes on both revisions. In both streams over whole bursts each burst
of 16 stores takes 16 cycles. The earlier misses of the tiles run (a
metadata word written after blocks stored again kept their codes) and of
the interleaved streams (0.690 stores a cycle with one write-back buffer)
no longer occur on the design as it stands.

The mutation check passes at both levels of both revisions. The figures
below are those of sign-off's mutation check at its default seed, with the
commit of the bench that it ran. The bar is 26 of 30 and 14 of 20 at both
levels. The whole run at commit ``294ba95`` gave the same figures for
revision A at both levels.

=================  ===============  ===============  ============
level              general, caught  control, caught  bench at
=================  ===============  ===============  ============
slice, revision A  29 of 30         20 of 20         ``ba2d121``
top, revision A    28 of 30         16 of 20         ``6f92942``
slice, revision B  29 of 30         20 of 20         ``ba2d121``
top, revision B    28 of 30         18 of 20         ``6f92942``
=================  ===============  ===============  ============

Each level's figure comes from the bench with the cases for that level's
survivors. The bench that holds all of them (commit ``48f29ee``) has
not been through the mutation check at any level.

The slice's draw lands in slice 0 alone. The ordering run's held responses
catch the response queue's two count mutants, the full write table catches
an allocation past the last free entry, the single held completion catches
a write-table entry whose region follows every new allocation, and the
whole-block case catches a dropped block that is never marked dirty.

Sign-off's mutation check of revision B's slice, at its default seed and
on commit ``294ba95``, caught 28 of 30 general and 20 of 20 control
mutants. The mutant that never makes a new entry a fast-clear entry, which
survived the first check of release 1.1's patch, is caught by the
cleared-tile rate of the fast_clear run. Two survived, the ones that the
cleared-tile rate and the store during a refill had been added for. Each
was made again by hand in a copy of the patched RTL, in slice 0 alone, and
run in Verilator with counters on the slice's store merge. With the
odd-word pass of the cleared-tile rate the check, on commit ``ba2d121``,
caught 29 of 30 general and 20 of 20 control mutants. Mutant 17 fails the
fast_clear run, and mutant 20 is the one survivor.

Mutant 17 adds word 5 to the words that the write-back buffer has still to
write, in every move while entry 1 is a fast-clear entry. The added write
carries the bytes that the bank already holds, since the buffer merges the
same bytes over the bank's word, or over CLEAR_COLOR for a fast-clear
block, and no store or pick writes a block while the buffer holds it. The
mutant therefore changes the rate alone. The cleared-tile streams in the
even words did not show it. Their word 5 is untouched and left to the
picks, and the blocks that move to the buffer still have it to write, so
the counters found one move in that pass to which the mutant added a
write, and every burst kept 16 cycles. In the odd words each of the 27
moves of the pass had words 1, 3, 5 and 7 in the bank and at most one
untouched word left. The mutant wrote word 5 again in each, the bursts
took 18 to 20 cycles, and the pass failed at 0.814 (96 stores in 118
cycles), against 1.000 on the design.

Mutant 20 lets a whole word go straight into its bank also while its block
is in FILL, and in a cycle in which a refill starts. A straight write into
a block that a refill then writes over is reached by no legal input. A
refill starts only for a load that waits in the lookup stage or for the
block that the write-back buffer holds. The load stays in the lookup stage
until its block is CLEAN or DIRTY, and no request passes it there. The
buffer holds its block until its last word is written, after the refill,
and a store to a block that the buffer holds never goes straight into the
bank. The counters found no whole-word store into a block in FILL or into
a block whose refill was starting, in any of the ten runs. What the mutant
can reach is a whole word into an ABSENT block in a cycle in which a
refill of another block starts for the buffer. The straight write is then
as correct as in any other cycle and takes a bank cycle that would
otherwise stay idle, because the encoder leaves the bank of the request in
the lookup stage alone. The word reaches the bank earlier than the
design's deferred write or the buffer's write, and an ABSENT block written
whole may become DIRTY without a refill. A copy of the bench that stored
one pixel into eight ABSENT compressed blocks of one tile, so that their
entries moved to the buffer and were refilled, beside whole blocks stored
into a cleared tile and into another compressed tile, met this in three
cycles, each a refill for the buffer starting beside a whole word into an
ABSENT block of the other compressed tile. With the mutant the run passed
with the same eight image digests and ended 66 cycles sooner. Every
difference is one that the interface allows, and none takes a bank cycle
from another source, so no check at the ports can fail on the mutant.
Revision A's slice has the same line, and its mutation checks on commits
``294ba95`` and ``ba2d121`` left this mutant as their one survivor (29 of
30) for the same reason.

The slice's control mutant in which the slice takes a store with an empty
mask as a store is caught by the empty-mask case of the registers run, on
the 4 sectors that the empty masks read in slice 0. The mutant writes
nothing, so neither the image check nor the codes catch it. A copy of the
bench that sends two of the empty stores with a full mask fails the image
check, the codes and the new colour.

The top's draw puts its mutants in any of the eight slices, so a case
catches a mutant only with traffic in that mutant's slice. Eight of its
mutants survived the runs before the background-cleaning and stall cases.
Three of them are caught now. Each was also made by hand in a copy of the
RTL, in its own slice, and fails the run named below.

======  =====================================  ==============================
mutant  change                                 caught by
======  =====================================  ==============================
14      slice 5's encoder starts a block       workload, encode after a
        again at its second group after an     stall: two blocks 18 cycles
        abort, which wastes one pass of reads  apart
96      slice 2 takes every load at the        tiles, background cleaning in
        lookup as waiting, so the encoder may  slice 2: a load takes 10
        take the bank of the load behind it    cycles
100     slot 3 of slice 1 no longer counts     tiles, background cleaning in
        the blocks that its packer holds as    slice 1: the CLEAR fires
        encoding                               early, and loads and the image
                                               return old data
======  =====================================  ==============================

The other five change nothing that a port can show under any legal input.

* Mutant 8 drops the middle one of the three cycles for which slice 6's
  refill sequencer must have chosen a slot before that slot's metadata
  write-back begins. The choice must still match the slot that the write
  table was checked for two cycles earlier, and that slot keeps its tile
  meanwhile, because a slot with dirty metadata is never a victim. The
  mutant differs only when the choice leaves the slot for one cycle and
  comes back. It then begins the same write-back two cycles earlier, for
  the same tile and with the slot's current bits. The interface fixes no
  cycle for a metadata write, so no check at the ports can tell the two
  apart.
* Mutants 18 and 91 each stop holding one byte gate of a store-merge entry
  in slice 3 open during reset. The byte register has no reset. A store
  that writes the byte opens its gate and sets the byte's written-mask bit
  in the same cycle, the first store into a free entry replaces the whole
  mask, and every reader of the entry (the load bypass, the drain's merge and the
  drain of a whole word) takes a byte only where its mask bit is set. A
  byte loaded during reset is therefore never read.
* Mutant 98 inverts the reset term of slice 5's configuration gate, which
  is then open in every cycle out of reset and only on ``cfg_valid`` in
  reset. The address and data registers behind it have no reset and are
  read only in the cycle after ``cfg_valid``, together with the registered
  valid bit, which is reset. In that cycle they hold the same values with
  either gate, and in reset the valid bit is 0.
* Mutant 101 brings slice 7's registered configuration valid out of reset
  as 1 for one cycle. The address register behind it is loaded in every
  cycle of the reset from the top's configuration bus, which the top holds
  at the CTRL address through its own reset. The top's reset starts and
  ends two cycles ahead of the slice's, and the top takes no register
  access until every slice has cleared its tag array. CTRL matches neither
  of the slice's decodes in revision A, so the extra cycle loads nothing.

At commit ``6f92942`` revision A's top left a sixth survivor, mutant 104,
which cancels the write of every pick in slice 5, as revision B's mutant
104 does (below). Its picks then hold the bank without writing, and the
encoder gets no cycle of that bank while an entry of another tile holds a
partly written word, so background cleaning stalls. The top had caught 17
of its 20 control mutants at commit ``52cf89d`` and catches 16 now. The
run that caught mutant 104 then was not traced. The cleaning case beside
an open pixel in the core reset run (Reset cases) now runs in every slice
of both revisions for it (commit ``b462956``). Made by hand in a copy of
revision A's RTL, in slice 5, the mutant fails core_reset there, the
block being cleaned in only 7 of 8 slices, and the ten runs pass on the
copy with the mutant off. Sign-off's mutation check has not been run on
this case.

Revision B's top, with release 1.1's patch, left seven survivors on the
bench as it stood before the cases for them. The draw follows each
expression's own text, so five of them are revision A's survivors under
new numbers, each the same expression in the same slice. For four of
them the argument above still holds in revision B. The patch leaves the
refill sequencer as it was. The store merge's new readers of an entry
(the bypass of a fast-clear block over CLEAR_COLOR, and the picks and the
write-back buffer's writes of a fast-clear entry) take a byte only where
the entry's or the buffer's mask bit is set. The slice's new MIN_BASE bit
is loaded only together with the registered valid bit, in the cycle after
``cfg_valid``.

======  ==========  ===================================  ===============================
mutant  revision A  change                               caught by
======  ==========  ===================================  ===============================
9       8           as revision A's                      none, not seen at the ports
18, 91  18, 91      as revision A's, bytes 18 and 54 of  none, not seen at the ports
                    entry 1
97      98          as revision A's                      none, not seen at the ports
100     101         as revision A's                      core_reset, MIN_BASE after
                                                         ``rst_n``: slice 7 writes its
                                                         block in revision B's format
103     none        slice 2 writes the deferred word of  fast_clear, cleared-tile rate
                    a fast-clear entry only in a cycle   in slice 2
                    in which a pick writes its bank
104     none        slice 5's picks never write          core_reset: slice 5 does not
                                                         clean a block after
                                                         ``rst_n``, and fast_clear,
                                                         cleared-tile rate in slice 5
======  ==========  ===================================  ===============================

Mutant 100 can be seen in revision B, whose slice decodes CTRL for
MIN_BASE. Through the top's reset the configuration bus holds a CTRL write
whose MIN_BASE bit is bit 1 of ``reg_wdata`` as the register port's last
request carried it. The mutant's slice 7 takes that write in its first
cycle out of reset, so after an ``rst_n`` that follows a CTRL write of
0x2 the slice encodes with the minimum base while CTRL reads 0, until the
next CTRL write. Every
flush writes CTRL, and the core reset run used to encode its blocks only
in flushes. The block that background cleaning now encodes in every slice
after the reset (Revision B) fails the image check in slice 7.

Mutants 103 and 104 lie in the fast-clear path and cost rate. Mutant 103
leaves the deferred word of a fast-clear entry (Stores into fast-clear
blocks) to the picks, which write one word a cycle, so slice 2 takes the
cleared-tile streams in bursts of 21 and 22 cycles instead of 16. In the
rare cycle in which the mutant does write the word, a pick's write holds
the bank, and the word is marked written without being written. That
needs a pick of an ordinary entry that takes the store's bank in the
store's lookup cycle, and the rate catches the mutant first.

Mutant 104 cancels the write of every pick in slice 5. A pick that writes
nothing leaves its word open, so the slice picks and reads the same word
again in every cycle that the bank allows, and every open word waits for
the write-back buffer. The outcome stays the same, but the cleared-tile streams take 22
cycles a burst, and while an entry holds a partly written word the
encoder, which comes last at the banks, gets no cycle of the picked bank,
so that background cleaning stalls. A copy of the bench that also ran the
resident alternate-word streams in slice 5 measured 0.640 there. The
cleared-tile rate used to run in slice 0 alone, and the runs sent no
partial stores at rate into slices 2 and 5. The rate now runs in every
slice (commit ``5cd978c``), so that a mutant of this kind is caught in
whichever slice a draw puts it, at 1,849 more cycles of the fast_clear
run (23,330 against 21,481, 13.1 s in the Verilator build of the stress
run).

Mutants 100, 103 and 104 were also made by hand in a copy of revision
B's patched RTL, each in its own slice and behind a switch of its own,
and the bench at commit ``6f92942`` was run on that copy in Verilator.
With no switch on, the core_reset and fast_clear runs pass. With one
switch on they fail as follows:

======  ==============  ======================================================
mutant  run             first error
======  ==============  ======================================================
100     core_reset      image check after the reset, sectors 0 to 3 of block
                        6 of the tile stored in slice 7, one error each
103     fast_clear      cleared-tile streams in slice 2 at 0.733 a cycle over
                        whole bursts (96 stores in 131 cycles)
104     fast_clear      cleared-tile streams in slice 5 at 0.727 a cycle over
                        whole bursts (96 stores in 132 cycles)
======  ==============  ======================================================

At commit ``b462956`` the ten runs pass on that copy with no switch on,
mutant 104 fails core_reset first, at the cleaning case beside an open
pixel in slice 5, and mutant 100 still fails the image check in slice 7.

Sign-off's mutation check on revision B's top at commit ``6f92942``, at its
default seed, catches all three and leaves the four that no port can
show. It starts the simulator's registers from random values and names
the run that failed:

======  ==============  ======================================================
mutant  run             first error
======  ==============  ======================================================
100     core_reset      the same image check in slice 7
103     fast_clear      cleared-tile streams in slice 2 at 0.774
104     core_reset      the block stored after ``rst_n`` is cleaned before the
                        flush in only 7 of 8 slices
======  ==============  ======================================================

The waiting_head run and the cases that end the core_reset and
register_reset runs fail on the RTL of release 1.1, and sign-off's bench
check fails each run that holds a failing case and passes the others on
both revisions. The failures are the same in Verilator and in the
four-state simulator:

=================  ===================================  =======================
case               revision A                           revision B
=================  ===================================  =======================
waiting_head       no answer to the load in any of the  answered in 111, 181,
                   four slices, 401 cycles after its    105 and 182 cycles
                   acceptance
core_reset,        ``req_ready`` 1 and a request taken  the same, from the
random phases      at the third edge, from the first    first reset
                   or second reset
register_reset,    META_BASE reads 0x75A3C1E8 at four   the same, from 34.9 ns
sweep              positions from 35.2 ns after the
                   rise of ``rst_n``
=================  ===================================  =======================

A run ends 2,000 cycles after its first error. In a copy of the bench
that goes on to the end, the random phases take 84 requests at the third
edge in 26 of the 40 resets in revision A and 144 in all 40 in revision
B, and the sweep gives 000000000000xxxx11111111111 in revision A and
00000000000xxxx111111111111 in B, where 0 is a dropped write, 1 a
performed one and x the master's reset value. The waiting_head run there
reaches the watchdog at 30,000 cycles with the loads still unanswered.

Each case's check of its own reach was seen to fail on a copy of the
bench. The sweep moved 20 ``clk`` cycles later gives only performed
writes and fails as never crossing. Cores that withdraw their requests
when ``rst_n`` falls leave 0 of the 160 ports holding one. A gap of 60% at
the ports spreads the four requests of waiting_head over 8 cycles in
revision A and 7 in revision B.

On a copy of the RTL on which they pass, the cases add 8,290 cycles to
revision A's core_reset (15,525) and 8,026 to its register_reset
(18,707), and 8,113 and 8,025 to revision B's (16,769 and 19,741). The
waiting_head run takes 3,151 and 3,085 cycles. The eleven runs take
136,825 cycles in revision A and 145,806 in revision B, against 117,655
and 126,583 for the ten before. There the sweep gives
000000000000111111111111111 in revision A and 000000000001111111111111111
in B, and the random phases hold a request into the third cycle at 76
and 147 of the 160 ports. Sign-off's bench check passes all eleven runs
on both revisions there, in 46.8 s of simulation in revision A and
49.1 s in revision B, over the 40 s budget.

Scan shift
----------

The shift simulation runs the routed netlists of both levels, the top with
the slice's netlist in each of its eight slices. It uses the kit's cell
models without timing and the SRAM models in ``tb/models``, and every
register starts unknown. The kit models only its RVT cells, so the run
compiles a copy of them renamed for each threshold voltage that the
netlists use. The cell functions are the same at every threshold voltage.

``scripts/scan_chains.tcl`` first traces each chain in the netlist, from
``scan_in[k]`` through the scan flops and the buffers and inverters of each
link to ``scan_out[k]``, and at the top through the four chains of the
slice that the chain passes. It fails where a link forks or stops, where a
chain ends at another output, and where a register is not a scan flop or
lies on no chain. It gives the bench each chain's length in flops and its
polarity, which is inverting when the scan flops and inverters on the chain
are odd in number.

The testbench ``tb/scan/scan_shift_tb.sv`` (with ``SCAN_TOP`` defined for
the top) runs ``clk`` and ``reg_clk`` from one 10 ns source and holds
``scan_en`` at 1 from the start. Both resets are held low for 40 cycles,
the minimum length of ``rst_n``, and then released. The shift needs
neither, because no scan flop has an asynchronous reset and every clock
gate is open while ``scan_en`` is 1. Every scan input then takes the same
sequence of phases, with a burst of its own:

==========  ==========================  ==================
phase       cycles                      scan input
==========  ==========================  ==================
fill        longest chain + 8           0
marker      1                           1
gap         8                           0
burst       longest chain               random
tail        longest chain + 8           0
==========  ==========================  ==================

Inputs change and outputs are sampled at the falling edge. For each chain
the bench takes the polarity from the output during the fill and the
length from the cycle at which the marker arrives. It then compares every
later output with the input one length earlier, inverted where the chain
inverts. A chain fails on an unknown output from its length on, on an
output that leaves the fill before the marker, on a length or polarity
other than the netlist's, and on any wrong bit.

``make scan-shift`` runs both levels on ``build/lsu_slice`` and
``build/veldt_lsu``, and ``SCAN_SLICE_NETLIST`` and ``SCAN_TOP_NETLIST``
choose other netlists. The two runs take about 35 s. ``make scan-shift-bad``
writes four faulty copies of the slice's netlist with
``scripts/scan_bad_netlist.tcl``. It passes only if each copy fails the
whole check, and also fails the bench when the bench is given the chains
of the sound netlist.

==========  ================================================  ====================
fault       change                                            fails in
==========  ================================================  ====================
``swap``    two flops three links apart exchange their scan   trace (3 flops off
            inputs, so the chain skips three flops that then  the chains), bench
            shift in a loop                                   (length, polarity)
``cut``     one flop's scan input is left open                trace, bench
                                                              (unknown output)
``enable``  one flop's scan enable is tied low                bench (unknown
                                                              output)
``gate``    one clock gate's test enable is tied low          bench (unknown
                                                              output)
==========  ================================================  ====================

The chain lengths and results are in the run record Scan shift. The run
checks the chains' connection and polarity at zero delay. Hold on the
shift paths is left to the timing of mode ``shift``, and the capture cycle
with ``scan_en`` at 0 is not simulated.

Not covered
-----------

- Scan shift, gate-level netlists and random start states, which sign-off's
  own checks and the shift simulation cover.
- Revision B's bench check at the slice level, its gate-level runs,
  coverage and mutants, which its own sign-off configuration runs.
- The cycle at which a write of CTRL.MIN_BASE reaches a slice, and
  ``reg_rst_n`` over a CTRL write.
- A take of register fields that change within the ``clk`` cycle of the
  take, which zero-delay simulation cannot show. The register reset sweep
  covers the ``clk`` cycle in which the take falls.
- An L2 that returns more credits than were spent, or identifiers it was
  not given. The interface rules both out.
- Cycle-exact timing of STATUS.BUSY and of responses under contention.
- Which order the design takes between cores. The bench accepts every
  outcome that the interface allows.
- How revision B writes a fast-clear block: which bank a word goes to in
  which cycle, and the count of bank writes a cycle that design review FC-1
  names. The bench sees the outcome at the ports, the absence of sector
  reads of fast-clear blocks and the rates.
- Which trial of a counterexample sweep meets the drop, push, pick or
  buffer write that its case names. The ports show only that cleaning
  reached the block (Protocol counterexample cases).
- The fast-clear path in revision A, which refills fast-clear blocks as
  released. There the fast_clear and counterexamples runs check the same
  outcome as in revision B, and the picks over CLEAR_COLOR that cases 11
  and 12 aim at do not occur.
- The part of the fast_clear run after ``rst_n``, and the workload,
  ordering, core_reset and register_reset runs, in the comparison of the
  two revisions' images (Revision B).
- The fast_clear run in the four-state simulator.
- The unit bench ``top_smoke_tb`` (``tests/unit``), which runs outside CI
  and sign-off. It passes on revisions A1 and B (seeds 1 to 5 on A1, seed 1
  on B) and fails on revision A's frozen RTL in the third ``clk`` cycle
  after ``rst_n`` falls, where revision A's core ports are still ready
  (Veldt-LSU specification, Revision A1).
- The register access time of Veldt-LSU interface (Register port) in the
  project's bench. Only the unit bench ``top_smoke_tb`` holds it, at one
  phase of ``reg_clk`` against ``clk``: each access outside the
  interface's exceptions is acknowledged in the fourth or fifth ``reg_clk``
  cycle after ``reg_req`` rises, and most in the fourth. All 50 that it
  times on revisions A1 and B are in the fourth, and a copy of revision
  A1 whose ``reg_ack`` is a cycle late fails it.
