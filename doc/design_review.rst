Veldt-LSU design review
=======================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault below was shown with its
failing case, and the plan was changed as its fix says. A second reading of
the plan added cases R2-1 to R2-6. The last column names the test or run
that covers each case. Runs are those of the top-level testbench
(Veldt-LSU verification) unless another document is named.

First review
------------

=====  ===========================================  ========  ================================  ===========================
id     failing case                                 severity  fix                               covered by
=====  ===========================================  ========  ================================  ===========================
DR-1   Two cores store full-mask streams into two   high      Four open blocks in flops, found  workload, resident-store
       tiles of one slice. With one open block           by block address, and one shared  phase with 2 and 4 cores
       each store evicts it into a write-back            write-back buffer.                (store_rate 1.0)
       buffer that is still draining, so the slice
       takes about 2 stores in 9 cycles.
DR-2   A store stream through new tiles evicts a    high      Bank priority drains, refills,    workload, new-tile phase
       dirty tile every 64 stores. Drains and                 loads, encoder. Clean ahead so a  and encode phase
       encoder reads then need every bank cycle,             slot is free. Store and encode
       and a store entering a new tile waits for             rates measured in separate
       the eviction.                                         phases.
DR-3   Dirty tiles and metadata leave a slice only  high      CTRL.FLUSH cleans every tile and  every run ends with a flush
       on a later miss, so the display engine                 writes every dirty metadata       and an L2 image check; the
       reads stale blocks. A META_BASE write in               line. STATUS.BUSY falls after     directed run writes
       mid-traffic writes old lines at the new                the last completion. CLEAR_COLOR  META_BASE while busy
       base.                                                  and META_BASE change only while
                                                              idle and flushed.
DR-4   Two tiles of one metadata word and a third   high      Each open tile keeps its 32       directed run with four
       tile pin a 2-way set, and a fourth tile                metadata bits in its slot, and    render targets aliasing
       finds no way to evict.                                 the cache never pins a line.      into one set; protocol
                                                                                                model
DR-5   Revision B with signed differences from the  high      Unsigned differences from the     reference model self-test;
       minimum never gains: values 100 to 116 with            minimum, chosen only when         revision B runs
       pixel 0 = 116 need 6 bits against 5.                   strictly narrower.
DR-6   ``rst_n`` alone in mid-traffic with reads    high      ``rst_n`` also resets the         reset run, ``rst_n`` alone
       and writes outstanding. Late credits                   cluster's L2 port, which drops    with transactions
       overrun the counters and stale responses               its transactions. Credits         outstanding; protocol model
       land in reused identifiers.                            restart at 16.
DR-7   The metadata tag array powers up with        high      Each slice clears its 64 tag      reset runs, first access
       random valid and dirty bits, and the first             rows after every ``rst_n`` and    after reset; four-state
       replacement writes random metadata.                    holds ``ready`` low until done.   reset simulation
DR-8   A clock-gated group with a synchronous       medium    ``clock_gate`` opens its gate     four-state reset
       reset gets no edge while idle in reset and             while its domain is in reset.     simulation; gate-level runs
       keeps its power-up value.                                                                from random starts
DR-9   At 4 pixels a cycle one staging register     high      Raw capture, packed register and  workload, encode phase with
       needs 10 to 13 cycles a block, against 8.              a 4-beat send queue overlap.      raw and 4-sector blocks
DR-10  The slice's drop is judged fed along its     medium    One M7 strap pitch at the top,    slice and top ``ir`` with
       whole M6 straps, while the top feeds it                the slice pitch a whole number    feed points at the
       only where M7 crosses.                                 of it, and the slice judged fed   crossings
                                                              only at those crossings.
DR-11  112 x 110 um leaves 0.085 um2 for each       medium    The outline comes from the first  first synthesis record in
       non-register cell at 43%.                              synthesis's cell area.            runs/; utilization check
=====  ===========================================  ========  ================================  ===========================

Second review
-------------

======  ===========================================  ========  ================================  ===========================
id      failing case                                 severity  fix                               covered by
======  ===========================================  ========  ================================  ===========================
R2-1    Tiles A and B share a metadata word that is  high      A write-back of a word whose      directed run, fetch in
        not cached. B's miss fetches it, A's                   fetch is under way is held and    flight against a neighbour
        eviction then writes A's new bits to the L2,           merged after the fill. Every      write-back; protocol model
        and the fetch returns A's old bits into the            access to a region waits behind
        cache.                                                 an incomplete write to it.
R2-2    A block in a reused slot is covered only by  high      An ABSENT block is refilled       directed run, whole-word
        whole-word stores to half its words, so no             before the buffer drains into     stores to half a block in a
        word triggers a refill, and the other half             it unless all 128 bytes are       reused slot
        keeps the previous tile's pixels.                      written.
R2-3    Metadata lines fetched under the old         high      A flush invalidates every         directed run, META_BASE
        META_BASE still hit after a flush and a                metadata line after the           changed after a flush
        new META_BASE.                                         write-back.
R2-4    A new CLEAR_COLOR changes the pixels of      medium    The interface states that one     interface document
        surfaces cleared earlier, since fast-clear             colour applies to every           (Registers); no test, the
        metadata holds no colour.                              fast-clear block and software     outcome is by definition
                                                               must resolve them first.
R2-5    Partial stores to words 0, 2, 4 and 6 all    high      Bank select ``word[0] ^           workload, alternate-word
        land in bank 0 and need 8 accesses a block,            word[1]``, with the drain's       phase (store rate 1.0)
        halving the store rate.                                reads and writes overlapped
                                                               over both banks.
R2-6    Evicting ahead leaves seven usable tiles, so  high      Clean the LRU tile in the         directed run, eight tiles
        eight tiles in rotation miss on every                  background and keep it open.      in rotation hit after
        change of tile.                                        Release a slot only when a miss   warm-up
                                                               needs it and it is clean.
======  ===========================================  ========  ================================  ===========================
