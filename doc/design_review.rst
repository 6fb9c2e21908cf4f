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
        land in bank 0 and need 8 accesses a block,             with the drain's reads and writes   1.050; open: four interleaved
        halving the store rate.                                 overlapped over both banks.         streams reach 0.690 (make
                                                                                                    stress)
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
        and registering it ahead of the load stalls             stage takes 6 of its 8 cycles and   B's signed-off layout; open:
        capture to 11 cycles a block.                           capture never waits.                no layout of revision B yet
RB-3    A CTRL write of MIN_BASE while a block is     medium    The interface states that a block   registers under revision B:
        cleaned: the block is packed before the                 takes the value its slice holds     MIN_BASE set and cleared in
        slice's copy changes and goes out in the old            when its encoding starts, that a    mid-traffic, either format
        format, with no outcome stated. A flush                 block dirty at the change may go    only for blocks dirty at the
        written as 0x1 also clears the bit.                     out in either format and decodes    change; a flush written as 0x1
                                                                by its header, and that a CTRL      after the bit was set
                                                                write writes every bit.             open: not yet in the testbench
RB-4    Blocks written with the bit set keep their    medium    The interface states that the bit   registers under revision B:
        header after the bit is cleared and the                 acts only on blocks encoded after   headers kept after the bit is
        surface flushed, since a flush writes only              it and that a surface for scan-out  cleared and flushed; with the
        dirty blocks. A reader of signed fields                 is written wholly with it at 0.     bit at 0 from reset, every run
        shows 255 for a pixel of 7.                             The bit is 0 after reset.           gives revision A's L2 image;
                                                                                                    open: the registers case is
                                                                                                    not yet in the testbench
RB-5    The floorplan check measures utilization in   medium    Revision B's utilization is         floorplan check on revision
        the floorplan DEF, which an ECO does not                measured as revision A's, on the    B's database; pin-for-pin
        write, so run on revision A's files it never            ECO's own database, and reported    comparison of the two slice
        sees revision B.                                        as it comes out. The check holds    abstracts; open: no layout of
                                                                revision B to the frozen outline,   revision B yet
                                                                pins and layers.
======  ============================================  ========  ==================================  ==============================
