Veldt-LSU design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault below was shown with its
failing case, and the plan was changed as its fix says. A second reading of
the plan added cases R2-1 to R2-6. The last column names the test or run
that covers each case. Runs are those of the top-level testbench
(Veldt-LSU verification), and each passes unless its row says what is
open.

First review
------------

======  ============================================  ========  ==================================  ==============================
id      failing case                                  severity  fix                                 covered by
======  ============================================  ========  ==================================  ==============================
DR-1    Two cores store full-mask streams into two    high      Four open blocks in flops, found    workload, resident stores with
        tiles of one slice. With one open block each            by block address, and one shared    2 and 4 cores, store_rate
        store evicts it into a write-back buffer                write-back buffer.                  1.016
        that is still draining, so the slice takes
        about 2 stores in 9 cycles.
DR-2    A store stream through new tiles evicts a     high      Bank priority with drains first     workload, new-tile phase
        dirty tile every 64 stores. Drains and                  and the encoder last. Clean ahead   (store_rate_new_tiles 0.378,
        encoder reads then need every bank cycle,               so that a slot is free. Store and   no limit) and encode phase
        and a store entering a new tile waits for               encode rates measured in separate
        the eviction.                                           phases.
DR-3    Dirty tiles and metadata leave a slice only   high      CTRL.FLUSH cleans every tile and    every run ends with a flush
        on a later miss, so the display engine reads            writes every dirty metadata line.   and an L2 image check;
        stale blocks. A META_BASE write in mid-                 STATUS.BUSY falls after the last    registers writes META_BASE
        traffic writes old lines at the new base.               completion. CLEAR_COLOR and         while busy
                                                                META_BASE change only while idle
                                                                and flushed.
DR-4    Two tiles of one metadata word and a third    high      Each open tile keeps its 32         tiles, four render targets in
        tile pin a 2-way set, and a fourth tile                 metadata bits in its slot, and the  one set; protocol models
        finds no way to evict.                                  cache never pins a line.
DR-5    Revision B with signed differences from the   high      Unsigned differences from the       reference model self-test;
        minimum never gains: values 100 to 116 with             minimum, chosen only when strictly  codec under revision B; codec
        pixel 0 = 116 need 6 bits against 5.                    narrower.                           unit bench of revision B
DR-6    rst_n alone in mid-traffic with reads and     high      rst_n also resets the cluster's L2  core_reset; protocol message
        writes outstanding. Late credits overrun the            port, which drops its               model
        counters and stale responses land in reused             transactions. Credits restart at
        identifiers.                                            16.
DR-7    The metadata tag array powers up with random  high      Each slice clears its 64 tag rows   core_reset and register_reset,
        valid and dirty bits, and the first                     after every rst_n and holds ready   first access after reset; make
        replacement writes random metadata.                     low until done.                     fourstate
DR-8    A clock-gated group with a synchronous reset  medium    clock_gate opens its gate while     make fourstate (core_reset and
        gets no edge while idle in reset and keeps              its domain is in reset.             register_reset in four
        its power-up value.                                                                         states); gate-level runs from
                                                                                                    random starts
DR-9    At 4 pixels a cycle one staging register      high      Raw capture, packed register and a  workload, encode phase with
        needs 10 to 13 cycles a block, against 8.               4-beat send queue overlap.          raw and 4-sector blocks,
                                                                                                    encode_cycles 8.000
DR-10   The slice's drop is judged fed along its      medium    One M7 strap pitch at the top, the  slice and top ir with feed
        whole M6 straps, while the top feeds it only            slice pitch a whole number of it,   points at the crossings; see
        where M7 crosses.                                       and the slice judged fed only at    the runs
                                                                those crossings.
DR-11   112 x 110 um leaves 0.085 um2 for each non-   medium    The outline comes from the first    floorplan check at placement;
        register cell at 43%.                                   synthesis's cell area.              runs
======  ============================================  ========  ==================================  ==============================

Second review
-------------

======  ============================================  ========  ==================================  ==============================
id      failing case                                  severity  fix                                 covered by
======  ============================================  ========  ==================================  ==============================
R2-1    Tiles A and B share a metadata word that is   high      The metadata cache takes one        tiles, fetch against a
        not cached. B's miss fetches it, A's                    operation at a time, so a fetch     neighbour's write-back;
        eviction then writes A's new bits to the L2,            installs its line before a write-   protocol models
        and the fetch returns A's old bits into the             back of the word is taken. Every
        cache.                                                  access to a region waits behind an
                                                                incomplete write to it.
R2-2    A block in a reused slot is covered only by   high      An ABSENT block is refilled before  tiles, whole-word stores to
        whole-word stores to half its words, so no              the buffer drains into it unless    half a block in a reused slot
        word triggers a refill, and the other half              all 128 bytes are written.
        keeps the previous tile's pixels.
R2-3    Metadata lines fetched under the old          high      A flush invalidates every metadata  registers, META_BASE changed
        META_BASE still hit after a flush and a new             line after the write-back.          after a flush
        META_BASE.
R2-4    A new CLEAR_COLOR changes the pixels of       medium    The interface states that one       registers, new CLEAR_COLOR
        surfaces cleared earlier, since fast-clear              colour applies to every fast-clear  after a flush reads the new
        metadata holds no colour.                               block and that software must        colour
                                                                resolve them first.
R2-5    Partial stores to words 0, 2, 4 and 6 all     high      Bank select word[0] ^ word[1],      workload, alternate words,
        land in bank 0 and need 8 accesses a block,             with the drain's reads and writes   1.050; make stress, four
        halving the store rate.                                 overlapped over both banks. Open    interleaved streams 1.050
                                                                blocks drain while they stay open   (1.000 over whole bursts)
                                                                (R3 rows).
R2-6    Evicting ahead leaves seven usable tiles, so  high      Clean the LRU tile in the           tiles, eight tiles in rotation
        eight tiles in rotation miss on every change            background and keep it open.        hit after warm-up
        of tile.                                                Release a slot only when a miss
                                                                needs it and it is clean.
======  ============================================  ========  ==================================  ==============================

Revision B
----------

Revision B changes the compressed format and the encoder, so its plan was
reviewed in the same way before its patch was written, against the frozen
RTL that the patch applies to. Runs marked revision B are those of the
testbench compiled for revision B.

======  ============================================  ========  ==================================  ==============================
id      failing case                                  severity  fix                                 covered by
======  ============================================  ========  ==================================  ==============================
RB-1    Revision A synthesizes to 50,905 slice cells  high      The slice ceiling is twice the      revision B's sign-off size
        against a ceiling of 52,000, and 8% more                corrected planned size, 100,000.    check; the patch's cell count
        fails the size check under the same limits.             The patch's cell cost is counted    in run record Revision B patch
                                                                at its first synthesis and stated
                                                                in the specification.
RB-2    The widths exist only in the cycle in which   high      Each channel's minimum and maximum  workload under revision B with
        the packer loads the block. The minimum                 are tracked from a registered copy  MIN_BASE set, encode_cycles at
        width and its compare in front of the plane             of each group. The choice takes a   most 8; setup at SS on the
        offsets lengthen a path into 1,024 flops,               pack cycle of its own, so the pack  encoder's paths in revision
        and registering it ahead of the load stalls             stage takes 6 of its 8 cycles and   B's slice, +22.7 ps at worst
        capture to 11 cycles a block.                           capture never waits.                in the whole run's sign-off
RB-3    A CTRL write of MIN_BASE while a block is     medium    The interface states that a block   registers under revision B:
        cleaned: the block is packed before the                 takes the value its slice holds     MIN_BASE set and cleared in
        slice's copy changes and goes out in the old            when its encoding starts, that a    mid-traffic, either format
        format, with no outcome stated. A flush                 block dirty at the change may go    only for blocks dirty at the
        written as 0x1 also clears the bit.                     out in either format and decodes    change; a flush written as 0x1
                                                                by its header, and that a CTRL      after the bit was set
                                                                write writes every bit.             (task minimum_base_cases)
RB-4    Blocks written with the bit set keep their    medium    The interface states that the bit   registers under revision B:
        header after the bit is cleared and the                 acts only on blocks encoded after   headers kept after the bit is
        surface flushed, since a flush writes only              it and that a surface for scan-out  cleared and flushed; with the
        dirty blocks. A reader of signed fields                 is written wholly with it at 0.     bit at 0 from reset, every run
        shows 255 for a pixel of 7.                             The bit is 0 after reset.           gives revision A's L2 image
RB-5    The floorplan check measures utilization in   medium    Revision B's utilization is         floorplan check on revision
        the floorplan DEF, which an ECO does not                measured as revision A's, on the    B's database; pin-for-pin
        write, so run on revision A's files it never            ECO's own database, and reported    comparison of the two slice
        sees revision B.                                        as it comes out. The check holds    abstracts, both passing in
                                                                revision B to the frozen outline,   the whole run (Eleventh pass)
                                                                pins and layers.
======  ============================================  ========  ==================================  ==============================

Open-block drain
----------------

The drain of open blocks into the banks while they stay open changes the
store path, so it was reviewed in the same way, together with ordering rules
1 and 8 as restated. The cases were worked through the rules of Stores cycle
by cycle. The bound of one store a cycle for interleaved partial stores, the
lost cycles of one to four buffers, the order of the four streams' old
blocks, and rules 1 and 8 were recomputed and hold. Where a fix says that
the RTL needed no change, the RTL already behaved as the fix asks and only
the plan's text was changed.

======  ============================================  ========  ==================================  ==============================
id      failing case                                  severity  fix                                 covered by
======  ============================================  ========  ==================================  ==============================
R3-1    A store of one pixel into word 0 of a CLEAN   high      No change to the RTL. A CLEAR       ordering, a CLEAR in the write
        block, a store to another tile, then a CLEAR            already comes first among the       cycle of a pick, then loads of
        of the tile. The word is picked in the                  writes of the block state, so the   the word
        second cycle, and the CLEAR takes effect in             block is left ABSENT, and the
        the third, the write cycle, in which the                pick's write goes ahead into the
        write sets the block DIRTY over the CLEAR's             bank, whose copy of an ABSENT
        ABSENT. A load of the word then returns the             block is never read. Stated as
        old pixels in place of CLEAR_COLOR, and a               ordering rule 12.
        flush writes them with a new code.
R3-2    A whole-word store to word 0 of an ABSENT     high      No change to the RTL. A refill      tiles, whole words into an
        block goes straight into the bank and counts            that starts on the block already    ABSENT block, before and after
        as held. A load of word 5 refills the block             makes its words unheld, an ABSENT   its refill
        over it, and when the open block leaves it              block's entry moves with every
        is dropped, all its written words being in              written word, and only a CLEAN or
        the bank, or moves with word 0 left out. A              DIRTY entry, or an ABSENT one with
        load of word 0 then returns the L2's old                all 128 bytes, is dropped. Stated
        pixels. Dropped while the block is still                in Stores.
        ABSENT, the block loses word 0 at its next
        refill.
R3-3    Four interleaved streams start from idle.     medium    No change to the RTL. The buffer    make stress, bursts from idle
        The single pick reads bank 0 at cycles 1, 3,            already takes a move in the cycle   and after a load, 1.000 at the
        5 and 7, so bank 1 reads the word-6 stores              of its last write, a cycle ahead    slice
        of cycles 12 to 15 at 14, 16, 18 and 20. The            of the fix, so the burst loses no
        third core's old block moves at 18 with its             cycle in either phase. Stated in
        word in flight and the buffer writes it at              Stores and Interleaved partial
        19, so the fourth core's block finds the                stores.
        buffer taken at 19. If the buffer takes a
        move only two cycles after its last write,
        which "no earlier than" allows, the burst
        loses cycles 19 and 20, keeps its phase and
        repeats, at 16/18 = 0.889 stores a cycle. A
        load in mid-stream slips the phase in the
        same way.
R3-4    make stress reads 1.050 against a bound that  medium    The stress run also counts whole    make stress, the rate over
        the plan proves to be exactly 1.0, so at                bursts at the ports once the core   whole bursts from idle and
        least 0.05 of the figure is the top's queues            queues are full, which reads        after a load, 1.000
        filling. Over the same window a slice that              exactly 1.000 when the slice keeps
        loses one store cycle in twenty still reads             the bound, beside the old figure.
        1.0, and the phase of R3-3 passes unseen.               store_rate keeps its port figure.
        store_rate (1.016) is measured in the same
        way.
R3-5    A CLEAR opens each core's tile, and four      medium    Interleaved partial stores states   workload, new-tile phase
        cores store one pixel into words 0, 2, 4 and            that the bound holds only for       (store_rate_new_tiles 0.375);
        6 of its blocks. Every block is ABSENT, so              CLEAN and DIRTY blocks, at most     make stress, the partial stream
        none drains while open, and each needs a                0.5 stores a cycle for ABSENT       after a CLEAR, 0.264
        refill of eight CLEAR_COLOR writes before               blocks, and store_rate_new_tiles
        the buffer's four read-merge-writes. That is            for whole words after a CLEAR.
        8 accesses of each bank for 4 stores, at
        most 0.5 stores a cycle, and about 0.44 with
        one buffer held 9 cycles a block. The plan
        states 1.0 for such streams without saying
        that their blocks must be present.
R3-6    The freeze stays at commit e065140 (checksum  medium    Frozen again with the drain and     RTL freeze record; make stress
        0abc9aac), whose RTL the plan says measures             the rule 8 fix, at commit 82fc6f9   and make signoff on the frozen
        0.690, while the 1.050 needs the drain.                 (checksum 90435c39), in the same    RTL
        Built from the freeze, revision A misses 1.0            outline. Revision A is laid out
        on the interleaved stream. Built with the               and signed off again, and revision
        drain, the freeze record, the outline's cell            B's patch applies to it
        figures and revision B's patch and ECO                  unchanged.
        database describe other RTL.
R3-7    The pipeline model holds the open blocks,     medium    The pick and its write are in the   make model, pipeline model
        the buffer, the banks and the load's bypass             pipeline model. No counterexample   with the drain; four of six
        merge, but no pick, held word, drop or write            at its sizes, and four broken       broken drains fail it
        cycle of the drain, and the models' document            drains fail it, among them a CLEAR
        does not list the drain as left out. R3-1 is            that does not cancel the pick.
        of the kind that the model found before
        (counterexample 5).
R3-8    A core stores one pixel into word 0 of a      low       A pick's write is given up while a  workload, a load one to three
        block, and its load of that word reaches the            load is on the slice's request      cycles behind a store to its
        slice two cycles later. The word is picked              input or in its spare register.     word, 7 cycles
        in the cycle between, its write takes bank 0            Each load holds picks off for two
        in the load's lookup cycle, and the load                cycles instead of one.
        launches a cycle late and answers in 8
        cycles. Nothing in the plan counts such a
        load as contended, and the one cycle held
        for layout is used up.
R3-9    The bank priority is given three ways. Tile   low       Tile banks now refers to Stores,    review of the specification's
        banks puts drains before refills, while                 which gives the order as the RTL    text
        Stores and the departures put a refill pair             takes it, the same as the
        before new drain work. A pick waits on an               departures list. The buffer's new
        offered pair so that the pair is written in             work still starts while a pair is
        the next cycle, yet a read of the write-back            offered, so the claim that the
        buffer in the offer cycle makes a merge                 pair is written in the next cycle
        write that comes first.                                 was dropped.
======  ============================================  ========  ==================================  ==============================

Stores into fast-clear blocks
-----------------------------

Release 1.1 changes revision B's store path, so the plan of the change
(Veldt-LSU specification, Stores into fast-clear blocks) was reviewed in
the same way before its specification and RTL, by working cases through
the plan, the specification, the interface and the released RTL (FC-1 to
FC-3). The specification as then written was read again against the
requirements alone, with the bound recomputed by a small cycle model of
the stated rules, which found FC-4 to FC-9. The specification was changed
as each fix says.

======  ============================================  ========  ==================================  ==============================
id      failing case                                  severity  fix                                 covered by
======  ============================================  ========  ==================================  ==============================
FC-1    Four streams into just-cleared tiles need 32  high      The second write is the store's     make stress, cleared-tile
        bank writes a burst of 16 stores, two a                 own word, merged over CLEAR_COLOR   phase over whole bursts on
        cycle. The open blocks' drain makes one pick            and written into its bank from a    revision B, bound 1.0; the
        a cycle, so the write-back buffer must take             register in the cycle after the     patch synthesized and placed
        the rest and stops the picks: about 0.67                lookup; the pick writes the         in revision B's outline
        stores a cycle, and no split between picks              untouched words into the other
                                                                bank in the same cycle.
        and buffer beats 0.76.
FC-2    Cleaning pushes entry E0 of fast-clear block  high      An entry is a fast-clear entry      fast_clear run, the least
        X (pixel 0) to the buffer. A store to word 2            only if, at its opening, its block  recently used move and a
        opens E2 while the buffer holds X, sees X               is ABSENT with a fast-clear code    store in each cycle of the
        ABSENT and fast-clear, and after the buffer             and neither the buffer nor another  buffer's drain; the
        writes words 0, 1 and 3 to 7 as CLEAR_COLOR,            entry holds it (ordering rule 13).  counterexamples run, the same
        losing pixel 0. A state tested from a                                                       after cleaning's push (case
        register each cycle still lets E2's first                                                   9); pipeline model with the
        write through after the buffer's last.                                                      fast-clear drain
FC-3    Once the eight slots hold written tiles,      medium    The 1.0 bound holds while every     make stress: the cleared-tile
        each CLEAR misses with no clean slot and                CLEAR finds a free or clean slot,   phase sized to that window;
        waits while a tile is encoded, so a                     and the stress phase is sized to    clear-then-draw through 16
        clear-then-draw stream runs at about 0.33               it. The sustained bound of 0.5 and  tiles a core, reported against
        against a bound of 0.5 by the banks.                    the expected 0.33 are stated.       0.5
FC-4    A fast-clear entry moves to the buffer,       high      A load of a block that is ABSENT    fast_clear run, loads of a
        which writes words 0 to 3; a load of word 5             with a fast-clear code starts no    fast-clear block with open
        sees the block ABSENT and starts a refill,              refill and is answered from         entries, with the buffer
        which writes CLEAR_COLOR over the buffer's              CLEAR_COLOR with the entries' and   holding it and with neither
        word 0. Later loads and the flush lose the              buffer's bytes merged over it.
        byte.
FC-5    With the pick ahead of the lookup in bank     medium    A pick never takes the bank that    make stress, cleared-tile
        priority, a pick takes the bank that the                the lookup's straight write needs;  phase, 1.000 over whole bursts
        lookup's straight write needs; a moved entry            picks take written words first,     on revision B
        has the buffer write all eight words again;             then untouched words in ascending
        untouched words picked ahead of their                   order; a fast-clear entry's held
        stores are written twice. The stated rules              words count while ABSENT, the
        give 0.64 stores a cycle, not 1.0.                      buffer writes only words not held,
                                                                and an entry whose eighth word is
                                                                written as it would move is
                                                                dropped.
FC-6    A load's refill makes a fast-clear entry's    medium    No refill starts on a block that a  fast_clear run, loads of a
        block CLEAN; the entry's rewritten words are            fast-clear entry or the buffer      fast-clear block and a flush;
        all held, so the entry is dropped while the             holds as fast-clear, and a store's  L2 image against the reference
        block stays CLEAN and its byte never reaches            straight write into a CLEAN block   model
        the L2.                                                 makes it DIRTY.
FC-7    The buffer takes a normal entry of block X    medium    A drain decides on a refill when    fast_clear run, a store in
        in the cycle of its last write of fast-clear            it starts, from the block's state   each cycle of the buffer's
        X; a refill decided from that cycle's                   in that cycle, and a block the      drain
        registered ABSENT writes CLEAR_COLOR over               buffer writes whole counts as
        the buffer's words.                                     DIRTY in the cycle of its last
                                                                write.
FC-8    The bit-for-bit image of revision A with      low       The interface states the            registers run, MIN_BASE at 0,
        MIN_BASE at 0 cannot hold for sectors                   comparison over the metadata words  image compared over the named
        beyond a block's code: cleaning may write a             and the sectors that each block's   sectors
        block in one revision before a CLEAR and                code names.
        not in the other.
FC-9    The plan leaves open the cycle in which a     low       A write launched in a cycle is in   review of the specification's
        lookup write reaches the bank, what a                   the bank from the next; a store's   text
        request sees of a CLEAR_COLOR write in                  straight write never meets a
        flight, and calls fast-clear blocks cleared             CLEAR; requests accepted before a
        tiles although a fast-clear code can come               CLEAR_COLOR write is acknowledged
        from memory.                                            may see either value; the
                                                                interface names fast-clear blocks
                                                                from either source.
======  ============================================  ========  ==================================  ==============================

Checked and found sound in these readings: the bound's arithmetic (four
writes a bank a block, sixteen a burst, exactly one store a cycle) and the
0.5 and 0.33 figures; a CLEAR with open entries or a buffered block of its
tile (rule 3 waits, and every entry opened after the CLEAR writes all
eight words); a CLEAR and a drain write in one cycle (rule 12); the
encoder kept off the block until all eight words are in; CLEAR_COLOR
written only while the unit is flushed; MIN_BASE, ``rst_n`` and
``reg_rst_n`` alone; refill pairs beside the stream; the code select at
the lookup beside the existing block-state select.
