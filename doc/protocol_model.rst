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
limit. Two runs of a weakened model must instead end on a lost byte, and
fail the target when they do not. It prints the state counts and runs
outside CI. Builds and logs go to ``build/murphi``. The pipeline model also
holds revision B's fast-clear drain, by which stores into a cleared tile
need no refill.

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
line and its fetch, the load's bank read and bypass merge in stages 4
and 5, and the drain of the open blocks into the banks.

The drain follows Veldt-LSU specification (Tile banks). Each entry keeps,
for each word, whether the bank holds the word's written bytes, and two
registers of the cycle before: whether its block was CLEAN or DIRTY, and
whether all its written words were in the bank. One word a cycle is picked,
from the least recently written entry whose block was present, whose block
the write-back buffer does not hold, and which has a word outside the bank
in a bank that the buffer and the write of the cycle leave free. Nothing is
picked while a load is in the lookup stage or the refill sequencer writes.
The pick reads the bank word. The next cycle writes it back with the
entry's bytes of that cycle over it, sets the block DIRTY and marks the word
as held by the bank, unless a store wrote that word in the same cycle. The
DIRTY of the write wins over the encoder's first read and loses to a CLEAR
of the same cycle. An entry that moves to the buffer in the cycle of its
pick leaves the word to the buffer with the bank word already read, and a
CLEAR in that cycle cancels the write. An entry whose words were all in the
bank in the cycle before is dropped without the buffer when cleaning pushes
it or a store needs its place. In each bank the open block's write and the
buffer's merge write come first, then refills, the buffer's new work,
loads, the pick and the encoder.

Revision B's fast-clear drain is selected by the constant
``FAST_CLEAR_DRAIN``, which the model file sets false, so that the model
runs as revision A unless it is changed. With the constant true, a store
that opens an entry of an ABSENT block whose code in the slot is
fast-clear makes it a fast-clear entry, provided that at the start of that
cycle neither the write-back buffer nor another entry holds the block. The
choice is kept until the entry leaves. Such an entry holds every byte
written to its block since the CLEAR, so it never reads the bank. A store
into it that brings a whole word, or a word of which the entry holds no
earlier byte, writes the word over CLEAR_COLOR straight into the bank in
the lookup cycle, when the block is ABSENT, the buffer does not hold it and
the bank is free, and the bank then holds that word. The entry's picks also
take the words that no store touched, and write each word as CLEAR_COLOR
under the entry's bytes. Such a pick keeps the bank rule of every pick, a
free bank in the cycle of the pick, although it reads nothing. The block
becomes DIRTY at the end of the cycle in which the entry has every word in
the bank. From then on the entry drains as any other, still over
CLEAR_COLOR.

A fast-clear block that moves to the write-back buffer goes in whole, with
its unwritten bytes as CLEAR_COLOR, and the buffer writes every word
without a refill, as it does a wholly written ABSENT block. The block
therefore becomes DIRTY with the buffer's first write. A load of an ABSENT
block whose code is fast-clear is answered from CLEAR_COLOR, with the open
block's and the buffer's bytes merged over it in stage 5, in place of a
refill, and it waits for its word's bank as a bank read does. A store to
such a block while the buffer holds it opens an ordinary entry, which picks
nothing until the buffer has written the block and then drains by
read-merge-write over the DIRTY block. Refills are then needed only for
blocks whose code is not fast-clear.

Two further constants weaken the choice, for the runs that must fail.
``FAST_CLEAR_AT_OPENING`` false takes it in every cycle from the block's
state of the cycle before, and tests the buffer only at the pick.
``FAST_CLEAR_HOLDER_TEST`` false takes it at the opening without testing
the buffer and the other entries.

Both models take the order of rule 1 from the constant ``ID_AT_FIRST_BEAT``.
The model files set it true, which is the RTL's order. The encoder then
reads a block without a write identifier, and the slot counts as held by
the encoder until the block's first beat takes an identifier and the
table entry and brings the new code into the slot. ``make model`` also
runs each model with the constant false (``build/murphi/*_early_id.m``,
generated by ``sed``). The encoder then takes the identifier and the entry
before its first read, and the code goes into the slot as soon as the block
is read, which is the order in which the rules were first found.

The encoder meets a pick only when a block that was loaded and then stored
to is cleaned while a further store reaches it, which takes four requests,
and a run at four requests is longer than the time limit. ``make model``
therefore also runs the pipeline model in both orders of rule 1 from the
state that a load of tile 1 leaves, with tile 1 open in a slot, its block
CLEAN and word 0's metadata line present and clean, and three further
requests (constant ``TILE_1_OPEN``, ``build/murphi/slice_pipeline_open*.m``,
generated by ``sed``).

``make model`` runs the fast-clear drain twice, each time with three
requests and in the RTL's order of rule 1. The first run starts from the
empty slice (``slice_pipeline_fast_clear.m``). The second starts from the
state that a load of tile 0 and then a CLEAR of tile 1 leave, in the cycle
in which the CLEAR has taken the second slot (constant ``TILE_1_CLEARED``,
``slice_pipeline_fast_clear_cleared.m``). Both slots are then taken and
tile 1 is the only slot that is not clean, so cleaning pushes tile 1's
first entry to the buffer at once, and the next store meets the buffer's
drain, which is the case of finding FC-2 of Veldt-LSU design review. The
same start is also run with each weakened choice
(``slice_pipeline_fast_clear_registered.m`` and
``slice_pipeline_fast_clear_unchecked.m``). These two runs must fail on a
data check, a load or the L2 image after a flush, and the target fails when
such a run finds no error, fails another check, crashes or reaches the time
limit.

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
requests a run             any         4              3, 3 after a load, or
                                                       3 after a load and a
                                                       CLEAR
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
            belongs to the one refill, no write starts while a write of
            its region is incomplete, an open block's write goes to a
            CLEAN or DIRTY block whose entry is still open, and no bank
            takes two merge writes in one cycle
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

The runs of ``make model`` below were made on 4 threads, and the whole
target took 11 min 11 s with its builds. The two runs that must fail stop at
their first error, and their state counts at that point vary from run to
run with the threads' timing. The last run of the table was made once, by
raising ``REQUEST_LIMIT`` and taking the liveness property out, with the
two covers of the encoder checked from the empty slice. It explored the
whole state space at four requests without an error. It was made before
the fast-clear drain and rule 16 were added to the model.

=============================================  ========  ================  ================  =======  ===========
run                                            requests  states            rules fired       time     result
=============================================  ========  ================  ================  =======  ===========
message model                                  4         6,388,425         28,319,946        134 s    no error
message model, identifier at the start         4         6,074,599         26,681,922        117 s    no error
pipeline model                                 3         1,684,584         4,437,063         31 s     no error
pipeline model, identifier at the start        3         1,649,092         4,313,478         30 s     no error
pipeline model, tile 1 open                    1 + 3     3,028,956         7,824,005         60 s     no error
pipeline model, tile 1 open, identifier at     1 + 3     2,864,502         7,290,666         57 s     no error
the start
fast-clear drain                               3         1,764,963         4,683,335         34 s     no error
fast-clear drain, tile 1 cleared               2 + 3     3,678,903         10,621,211        78 s     no error
fast-clear drain, tile 1 cleared, choice       2 + 3     2,027,176         5,357,740         14 s     load data,
taken each cycle from a register                                                                      must fail
fast-clear drain, tile 1 cleared, choice       2 + 3     133,901           292,110           1 s      L2 image,
without the buffer and entry test                                                                     must fail
pipeline model, without the liveness           4         75,614,488        217,380,714       566 s    no error
property
=============================================  ========  ================  ================  =======  ===========

Both runs that must fail lose the byte of counterexample 9. The check of
such a run was itself seen to fail once, on the correct model put in place
of the weakened one: ``slice_pipeline_fast_clear_registered: FAIL, no error
found after 3678903 states, 10621211 rules fired``.

The fast-clear drain was also run once at four requests from the empty
slice without the liveness property. It was stopped at 7.6 GB of memory,
after 69,230,000 states in 571 s without an error, with about 730,000
states still queued. The same run before rule 16 found counterexample 8
after 4,223,181 states in 30 s.

The following runs were made once, by raising ``REQUEST_LIMIT``. The
pipeline runs among them were made before the model held the open blocks'
drain.

=============================================  ========  ================  ================  =======  ========
run                                            requests  states            rules fired       time     result
=============================================  ========  ================  ================  =======  ========
pipeline model, without the liveness           4         63,896,493        184,303,401       461 s    no error
property
message model, identifier at the start, tile   5         105,343,735       513,590,836       2,263 s  no error
2 also cleared, without the liveness property
pipeline model, identifier at the start,       4         about 59,400,000  about 42,400,000  806 s    no error
liveness not finished after 1,500 s
=============================================  ========  ================  ================  =======  ========

The message model's run at five requests also tested for deadlock only as
a state without a next state, not as stuttering. The pipeline run at four
requests with the identifier at the start explored its whole state space
without an error, but its liveness check had proved only part of its 42
million remaining states when the time limit ended it. Counterexamples 5 to
7 need four requests, so ``make model`` finds 1 to 4 again if their rules
are taken out, and 5 to 7 only at four requests.

Each collision of the drain with the rest of the slice is a ``cover``
statement in the pipeline model, and a cover that no state reaches fails
the run. The counts below are the transitions in which each held, in the
runs in the RTL's order of rule 1. In ``make model`` the two covers of the
encoder are checked only in the run with tile 1 open. In its runs from an
empty slice they count every write, because three requests cannot reach
them there. The column of four requests comes from the run made once,
before rule 16.

============================================================  ===========  ===========  =============
collision                                                     from empty   tile 1 open  four requests
============================================================  ===========  ===========  =============
store to the picked word in the cycle of its pick             192          5,904        115,424
store to the picked word in the cycle of its write            64           5,344        82,064
CLEAR in the cycle of a pick, which cancels the write         48           1,476        26,936
CLEAR in the cycle of an open block's write                   16           1,336        19,876
entry moves to the buffer in the cycle of its pick            10,960       42,444       986,416
entry moves to the buffer in the cycle of its write           4,128        26,764       467,672
entry with all its words in the bank dropped without buffer   10,384       42,966       1,928,092
refill offers words in the cycle of a write                   1,664        9,664        186,688
load in the lookup stage in the cycle of a write              32           2,672        62,428
write during a flush                                          16           976          21,652
write in the cycle of the encoder's first read                not checked  956          45,664
pick between the encoder's reads                              not checked  1,144        17,624
============================================================  ===========  ===========  =============

The fast-clear drain has covers of its own, which count every transition
in the runs without it. Both runs with it reach every cover.

============================================================  ===========  =============
collision                                                     from empty   tile 1 cleared
============================================================  ===========  =============
store writes its word straight into a fast-clear block        27,024       86,456
store into a fast-clear block finds its bank taken            17,736       19,872
pick of a word that no store touched                          41,472       110,260
store to a word in the cycle of its write over CLEAR_COLOR    2,688        2,368
fast-clear block DIRTY with every word in the bank            41,672       75,748
fast-clear entry moves to the write-back buffer               27,400       67,124
fast-clear pick handed to the write-back buffer               7,496        32,480
buffer writes a fast-clear block without a refill             13,162       46,538
store into a fast-clear entry in the cycle of its move        640          5,088
store opens a fast-clear block that the buffer holds          688          4,312
store opens a DIRTY block whose code is still fast-clear      640          4,304
CLEAR in the cycle of a write over CLEAR_COLOR                672          592
load from CLEAR_COLOR under an open block's bytes             1,848        2,796
============================================================  ===========  =============

The three covers of FC-2's case take a store to the block in the cycle in
which cleaning pushes the entry, in the cycle in which the buffer holds the
block and writes it, and after the buffer's write, when the block is DIRTY
with its code still fast-clear.

Each of the following changes to the drain was run once from the state
with tile 1 open, to see the checks fail on a wrong drain.

=============================================  ==========  ==============================
change                                         explored    result
=============================================  ==========  ==============================
a store to the word in the cycle of its        203,619     L2 image after a flush
write leaves the word marked as in the bank
a pick whose entry moves to the buffer is      207,811     load data
finished by neither
the write leaves the block's state as it is    79,708      L2 image after a flush
a CLEAR in the cycle of a pick leaves the      54,977      write-back without its entry
write to be made
an entry picks while the buffer holds its      3,036,900   no error
block
the encoder's first read wins over the         3,031,746   no error
write's DIRTY
=============================================  ==========  ==============================

Each of the following changes to the fast-clear drain was run once, from
the empty slice or from the cleared tile 1. The state counts at an error
vary from run to run.

=============================================  ==========  ==========  ==============================
change                                         start       explored    result
=============================================  ==========  ==========  ==============================
a load from CLEAR_COLOR does not wait for      cleared     5,125       load data (counterexample 10)
its word's bank
a store to a word in the cycle of its write    empty       363,218     L2 image after a flush
over CLEAR_COLOR leaves the word marked as                             (counterexample 11)
in the bank
a store writes its word straight into a bank   empty       187,486     L2 image after a flush
that a pick's write takes                                              (counterexample 11)
a fast-clear pick takes a word whose bank is   cleared     10,924      two merge writes in one bank
not free in the cycle of the pick                                      (counterexample 12)
a store writes its word straight into the      empty       892,183     L2 image after a flush
bank over an earlier byte of the entry
the buffer makes a fast-clear block DIRTY      cleared     3,678,903   no error
only with its last write
=============================================  ==========  ==========  ==============================

The last change is not seen at the model's size, because the buffer writes
both words of a fast-clear block in the cycle after the move in every
state of both runs, which an assertion made once confirmed. Rule 21 rests
on the RTL's buffer, which writes four words in each bank and drops each
word's bytes as it writes them.

The rules that the last two changes to the open blocks' drain take away
are not needed at the model's size. The buffer keeps a
bank busy from the read of a partly written word until its write, and a
pick needs a free bank, so no pick finds older bytes of the buffer still to
come in its bank. A write in the cycle of the encoder's first read goes to a
word that the encoder has not read yet, and the encoder reads it later with
the new bytes. The RTL keeps both rules, and the model neither proves them
needed nor shows them redundant for eight words in two banks.

Three further runs, made once before the drain was modelled, show which
model sees the hazard of rule 1.
In each the code went into the slot as soon as the block was read, while
the identifier and the table entry waited for the first beat, and the slot
no longer counted as held in between.

========================  ========  ==========  ======================================
model                     requests  time        result
========================  ========  ==========  ======================================
message                   4         6 s         counterexample 1, load data
pipeline                  3         59 s        no error, 3,317,413 states
pipeline, without the     4         510 s       no error after 75,220,000 states,
liveness property                               stopped
========================  ========  ==========  ======================================

The pipeline model sends a block's first beat as soon as the write port, a
credit and an identifier are free, and three requests cannot hold them long
enough for the slot to be taken and the tile to open again. At four
requests the run was stopped before it had explored its state space. The
proof of rule 1 in the RTL's order therefore rests on the message model,
whose packer may wait any time for its first beat. The pipeline model
checks the cycle order of that form against the other rules and for
deadlock.

Counterexamples
---------------

Counterexamples 1 to 7 were each found in a run of the model as the
specification reads, and each rule then went into the model. Their state
counts are those of the model before the open blocks' drain, with that one
rule taken out again. Counterexamples 8 to 12 were found in the pipeline
model with the fast-clear drain (fast-clear in the table).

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
8    fast-clear      4         4,223,181   load data
9    fast-clear      2 + 3     2,027,176   load data
10   fast-clear      2 + 3     5,125       load data
11   fast-clear      3         363,218     L2 image after a flush
12   fast-clear      2 + 3     10,924      two merge writes in one bank
===  ==============  ========  ==========  ======================================

1. A store fills tile 1, whose code is fast-clear, and a CLEAR takes the
   second slot for tile 0. With both slots taken, cleaning encodes tile 1's
   block, whose code becomes one sector, and the packer waits for a write
   identifier. The table holds nothing of tile 1, so its metadata goes into
   the line and its slot counts clean. A load of tile 2 takes that slot, and
   a load of tile 1 reopens the tile with the new code. Its refill reads
   sector 0 of the old image and returns junk. Rule 1 closes this in either
   order, because the code reaches the slot only once the table holds the
   block write.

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

Counterexamples 8 to 12 were found with the fast-clear drain. Counterexample
8 came from a run at four requests without the liveness property. Number 9
is the run that must fail, and its state count at the error varies from run
to run with the threads' timing. Numbers 10 to 12 were found by runs made
once with one rule of the drain taken out (Results).

8. A store to tile 0 opens an entry, and a store to byte 0 of word 0 of
   tile 1 opens a fast-clear entry, which writes word 0 straight into
   the bank and word 1 as CLEAR_COLOR, so that the block becomes DIRTY and
   the entry is all in the bank. With both slots taken, cleaning drops the
   entry without the buffer in the cycle in which a whole store to word 0
   merges into it, and the store's bytes go with the entry. A load of word 0
   returns the older bytes. Revision A needs a load first to make the block
   present, five requests in all, one more than its longest run. The RTL
   pushes nothing while a store is in the lookup stage. Rule 16 closes this.

9. Tile 1 has just been cleared and both slots are taken. A whole store to
   word 0 opens a fast-clear entry, which writes the word into the bank, and
   cleaning pushes the entry to the buffer in the next cycle. A store to
   byte 0 of word 0 reaches the lookup stage in the cycle in which the buffer
   writes the block and makes it DIRTY, and the weakened choice makes its
   new entry a fast-clear entry. Cleaning pushes that entry in the next cycle
   with its pick of word 0, whose base is CLEAR_COLOR instead of the bank's
   word, and the buffer writes byte 1 of the first store as CLEAR_COLOR. A
   later load of word 0, or the flush, shows CLEAR_COLOR in byte 1. Both
   weakened choices fail in this way. Rule 17 closes this.

10. A store to byte 0 of word 0 of the cleared tile 1 opens a fast-clear
    entry, which cleaning pushes to the buffer. A load of word 0 is in the
    lookup stage in the cycle in which the buffer writes the word, is
    answered from CLEAR_COLOR without waiting for the bank, and a cycle later
    the bypass merge finds nothing of the block in the buffer. The load
    returns CLEAR_COLOR in byte 0. Rule 18 closes this.

11. A whole store to word 1 of tile 1 opens a fast-clear entry, which writes
    the word into the bank and then picks word 0, which no store touched. A
    whole store to word 0 reaches the lookup stage in the cycle of the pick's
    write. When the word is then marked as held, the block becomes DIRTY
    with CLEAR_COLOR in word 0, and the flush writes it so. The same loss
    follows when the store writes its word straight into the bank in the
    cycle in which the pick's write takes that bank, since the pick's write
    lands over it. Rule 19 closes both.

12. A store to byte 0 of word 0 of tile 0, whose block is CLEAN, is pushed to
    the buffer, which reads word 0 for its read-merge-write. In that cycle
    the fast-clear entry of tile 1 picks its own word 0 although the bank is
    taken, and in the next cycle the buffer and the pick both write bank 0.
    Rule 20 closes this.

Rules for the specification
---------------------------

Rules 1 to 7 close the counterexamples of revision A. Rules 8 to 15 settle
what the specification leaves open, as the models took it. Rules 16 to 20
close counterexamples 8 to 12, and rules 21 and 22 settle what the plan
leaves open for the fast-clear drain.

1.  A block write takes a free write identifier, and with it the
    write-table entry for the block's region, when its first beat is sent.
    The first beat waits while no identifier is free or the table holds an
    entry for the region. The entry counts the block's beats and is freed
    when the last completion returns. The encoder starts on a DIRTY block
    without an identifier. With ``ID_AT_FIRST_BEAT`` false, the encoder
    takes the identifier and the entry before it reads the block's first
    word, does not start while no identifier is free or the table holds an
    entry for the region, and leaves an identifier to a metadata write of
    the same cycle.
2.  A miss invalidates a clean victim line in the cycle in which it chooses
    it. A dirty victim stays present, and takes metadata write-backs, until
    the cycle in which its 8-byte write is sent, and is invalid after it. A
    write-back to the victim's word after that goes out as a 4-byte write,
    which waits in the write table behind the victim's write.
3.  A CLEAR discards the open blocks of its tile in the cycle in which it
    takes effect. It waits only while the write-back buffer holds a block of
    the tile, a block of the tile is in FILL, or the encoder holds a block of
    the tile.
4.  A slot is not clean, takes no CLEAR and writes no metadata back while
    the encoder holds one of its blocks, from the first read until the
    block's code is in the slot.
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
8.  The block's new code goes into the slot with its first beat, or, with
    ``ID_AT_FIRST_BEAT`` false, in the cycle in which the packer knows the
    widths. It marks the tile's metadata dirty only when the code changes.
    A CLEAR also marks it dirty, and nothing else does.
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
16. Cleaning does not drop an entry without the buffer in a cycle in which a
    store merges into it. This holds in both revisions.
17. An entry takes the fast-clear drain only when, at its opening, its block
    is ABSENT with a fast-clear code and neither the write-back buffer nor
    another entry holds the block. Every other entry of an ABSENT block
    waits for the buffer and drains by read-merge-write over the DIRTY
    block.
18. A load of an ABSENT block whose code is fast-clear is answered from
    CLEAR_COLOR with the open block's and the buffer's bytes over it, and
    waits for its word's bank as a bank read does, because a word that the
    buffer writes in that cycle leaves the buffer before the bypass merge.
19. A store to a word in the cycle of that word's write, whether over
    CLEAR_COLOR or over the bank's word, leaves the word to be drained
    again. A store writes its word straight into the bank only when no
    merge write, refill, buffer work or pick takes the bank in that cycle.
20. A fast-clear entry's pick needs a bank that is free in the cycle of the
    pick, as every pick does, although it reads nothing, because its write
    takes the bank in the next cycle.
21. The write-back buffer takes a fast-clear block whole, with its unwritten
    bytes as CLEAR_COLOR, writes every word without a refill, and makes the
    block DIRTY with its first write, so that a load reads the words already
    written from the bank and the others from the buffer.
22. A fast-clear block becomes DIRTY at the end of the cycle in which its
    entry has every word in the bank, unless a CLEAR of the tile takes
    effect in that cycle. A fast-clear entry keeps CLEAR_COLOR as the base
    of its picks after the block is DIRTY, which gives the same words as
    the bank's, since the entry holds every byte written since the CLEAR.

Apart from rule 16, the open blocks' drain adds no rule. The model follows
Veldt-LSU specification (Tile banks) as written, and where the section
leaves a point open it takes the RTL's choice: the buffer's new work in a
bank waits for an open block's write in that bank, a CLEAR in the cycle of
a write leaves the block ABSENT, and cleaning drops an entry that is all in
the bank even while the buffer is busy.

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
separate packed register. It puts a block's code into the slot in the cycle
of the first beat, and the RTL a cycle later, in which the slot still
counts the encode. Its response port is always ready.

Of the open blocks' drain, the pipeline model leaves out the shared merge
path. In the RTL the write goes through the load's bypass merge, with the
pick's entry, word and bank held in the load's select registers, and a pick
waits while a load is in the lookup stage so that the two never meet there.
The model merges the write on its own, so it follows that rule but would
not fail without it. It also leaves out stores of whole words that go
straight to the bank and whole ABSENT blocks marked DIRTY from an entry, so
outside a fast-clear entry a word is held by the bank only through the
drain.

With one block a tile
and two words, each in its own bank, the model never chooses between words
of one bank, and its order of least recent writes covers two entries. Two
entries and two blocks that take stores let no store replace an entry, so
the move to the buffer in the cycle of a pick and the drop without the
buffer are reached through cleaning only. Each refill word waits only for a
write in its own bank, where the RTL holds the refill's pair while any merge
write is under way, and cleaning may push in the cycle of a store or a
load, which the RTL does not allow. In ``make model`` the encoder's
collisions with the drain are checked only from the state with tile 1 open.
The run at four requests reaches them from an empty slice, but without the
liveness property.

Of the fast-clear drain, the pipeline model leaves out blocks of eight
words. With two words, one in each bank, nothing else holds a bank in the
cycle after a fast-clear block moves to the buffer, so the buffer writes the
whole block in that cycle, and rule 21 is not shown to be needed. The run
with the block made DIRTY only by the buffer's last write found no error. A
load therefore never meets a fast-clear block that the buffer holds, which
the RTL's four cycles of buffer writes allow. With one block a tile and two
entries no store replaces an entry, so FC-2 is reached through cleaning's
push only, not through the least recently used move, and the test for
another entry of the block is never true. Stores write a whole word or byte
0 alone, so an earlier byte of a word that a partial store does not cover
comes only from a whole store. Loads of fast-clear blocks are answered from
CLEAR_COLOR, and the refill that the specification gives for ABSENT blocks
is not modelled for them. The fast-clear runs take the RTL's order of rule 1
only. In the run from the cleared tile, cleaning pushes tile 1's entries as
soon as they open, so the drain of an entry that stays open is checked in
the run from the empty slice. The run at four requests ran out of memory
before it had explored its state space.

Both models return each read credit with its data and each write credit
when the L2 takes the beat, so a credit never arrives later than that. They
leave out revision B's base selection, raw blocks, CLEAR_COLOR and
META_BASE changes, the reserved op, stores with an empty mask, the second
way and the other sets of the metadata cache, the other slices and the
throughput figures.
