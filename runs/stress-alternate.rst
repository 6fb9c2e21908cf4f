Interleaved alternate-word stores
=================================

The stress run ``alternate_streams`` has four cores store one pixel into
words 0, 2, 4 and 6 of successive blocks of their own resident tiles in
slice 0, interleaved core by core, so that four blocks finish within four
cycles of each other. On the frozen RTL it failed:

.. code-block:: text

   FIGURE store_rate_alternate_streams 0.690
   FAIL test=alternate_streams,seed=1: BENCH FAIL 1 errors, first at cycle 1643, alternate streams: interleaved alternate-word stores at 0.690 a cycle, below 1.0

Diagnosis
---------

Each block of the pattern has two partly written words in each bank, so it
needs four accesses of each bank, and four blocks of 16 stores take 16
accesses of each bank: exactly both banks at one store a cycle. The bound
is therefore 1.0, with nothing to spare (Veldt-LSU specification,
Interleaved partial stores). The frozen RTL drains a block only from the one write-back buffer,
which it holds for 4 cycles, while the four blocks must leave their entries
in four consecutive cycles when the next blocks open. Each of the second,
third and fourth stores of the burst waited about 3 cycles for the buffer.
Draining from the buffer alone would need four buffers to hold the rate.

Attempts
--------

1. The open blocks drain into the banks while they stay open, each bank
   through its own 16-way word select and byte merge. The stream reached
   1.050 and the bench passed, but the slice grew by 3,083 cells after
   synthesis and 461 um2 of placed cells, and the floorplan check failed:

   .. code-block:: text

      FAIL utilization: 45.1% against 43% (cells 9796 um2 over 21711 um2 of core less memories)

2. The open blocks drain one word a cycle through the load's bypass select
   and merge, which already reach every open word. A pick reads the word
   and holds the bypass select, and the next cycle writes the merged word
   back. Each bank then alternates between reads and writes, in opposite
   phase, so one pick a cycle still covers both banks. The stream reached
   1.050 and the bench passed at 43.5% utilization.

The second was kept, with three changes found on review of its first
form. A refill pair that is offered holds off new picks, because picks in
every cycle kept ``drain_merging`` high and would have held the pair back
for as long as such a stream ran. A load in the lookup stage holds off
picks, so that a load never waits for the open blocks to drain and the
bypass select never needs two owners. The bank's write data is chosen by
the drain's write rather than by its use of the bank, because the use
includes the pick, and that path from the buffer's mask through the pick
to the banks' write data had come to +32.7 ps after placement:

.. code-block:: text

   u_bank1.u_ram/wd_in[56] (fakeram_256x128)  834.00  801.31   32.69 (MET)

The other files touched are ``lsu_slice`` (the bank's write data, the bank
select of the merge, the new ports) and ``slice_lookup``, which marks a
block DIRTY on an open block's write in the same way as on the buffer's.

Results
-------

Timing is the worst setup slack at SS after placement, from the placement
log. The bench figures are those of ``make bench`` at both levels, which
gave the same figures.

===========================  ========  ========  ========  ========  ===========
figure                       frozen    1         2, first  2, kept   limit
===========================  ========  ========  ========  ========  ===========
stress, stores a cycle       0.690     1.050     1.050     1.050     1.0
``store_rate``               1.016     1.016     1.016     1.016     1.0
``store_rate_alternate``     1.050     1.050     1.050     1.050     1.0
``store_rate_new_tiles``     0.355     0.412     0.375     0.375     none
``encode_cycles``            8         8         8         8         8
``load_hit_cycles``          7         7         7         7         8
cells after synthesis        50,909    53,992    52,128    50,664
cells placed                 56,208    60,526    58,058    56,668
worst slack at SS            +71.8 ps  +64.6 ps  +56.4 ps  +66.8 ps  0
utilization                  43.0%     45.1%     43.5%     43.2%     43% +- 1
===========================  ========  ========  ========  ========  ===========

The frozen column's bench figures are from the slice level's bench check
on the frozen RTL. The worst paths of both builds of the second attempt lie
in the unpacker's landing register, which the change does not touch. In the
kept build the banks' pins keep +84 ps after placement.

The kept RTL also passes ``make fourstate`` and the floorplan check.
Beyond the bench, the run list and 32 further runs (random seeds 2 to 24,
the other runs at seed 5, ``alternate_streams`` at seeds 1 and 2) passed
with counters in a copy of the RTL: 1,745 picks, 26 handed to the buffer,
60 writes in the cycle in which their entry moved, 6 stores to a word in
the cycle of its write and 3 picks cancelled by a CLEAR.

Not checked
-----------

* A CLEAR in the write cycle of an open block's drain never arose in these
  runs.
* The protocol models hold the open blocks without this drain and were not
  run again.
* Clock tree, routing and sign-off were not run on the change, and the top
  was not rebuilt with it.
* Mutation testing was not run on the new logic.

Afterwards
----------

The design review of the open-block drain (rows R3-1 to R3-9) followed this
run. Its cases are now directed runs of the bench: a CLEAR swept over the
drain's write cycle (ordering run), whole words into an ABSENT block (tiles
run), a load two cycles behind a store (workload) and the stress run's rate
over whole bursts, 1.000 from idle and after a load. Only R3-8 was a fault
of the RTL, a load behind a store answering in 8 cycles, and a load that
arrives now cancels a pick's write, so it answers in 7.
