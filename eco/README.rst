Revision B
==========

Revision B adds the per-channel minimum base (Veldt-LSU specification,
Revision B) as an ECO on the frozen design, and from release 1.1 takes
stores into fast-clear blocks without a refill (Veldt-LSU specification,
Stores into fast-clear blocks). Its changes are two patches, which make
applies in order to one copy, so that ``rtl/`` stays frozen and revision
A's layout can still be rebuilt. Nothing changes at the top, and the slice
keeps its pins and memories.

====================  =========================================================
patch                 contents
====================  =========================================================
``revision_b.patch``  the minimum base: encoder, packer, unpacker, decoder,
                      the slice's copy of CTRL.MIN_BASE, and the codec unit
                      bench
``fast_clear.patch``  stores into fast-clear blocks, on the copy that
                      ``revision_b.patch`` leaves
====================  =========================================================

``revision_b.patch`` changes these files:

============================  =====================================================
file                          change
============================  =====================================================
``delta_encoder.sv``          a register that holds each captured group for one
                              cycle, and each channel's minimum and maximum
                              tracked from it, with the unsigned width of their
                              range
``block_packer.sv``           the block's MIN_BASE taken with its first group, a
                              planar copy of all four channels on the load, a
                              choose cycle that registers the widths, bases, base
                              select bits, offsets and code, planes 0 to 3 in
                              place, the base select bits in the header, and a
                              raw block put back into address order at the send
                              queue's input
``block_unpacker.sv``         the base select bits taken with the header
``delta_decoder.sv``          fields of a channel with its base select bit set are
                              extended with zeros
``slice_regs.sv``             the slice's copy of CTRL.MIN_BASE, loaded by every
                              CTRL write on the configuration bus
``lsu_slice.sv``              the copy wired from the registers to the packer
``tests/unit/codec_tb.sv``    MIN_BASE drawn every cycle, the reference encoder's
                              minimum base and decoder's unsigned fields, blocks
                              spread from their minimum, full rate with the bit
                              set and clear, and the packer's latency of 15 cycles
============================  =====================================================

``fast_clear.patch`` changes these files:

============================  =====================================================
file                          change
============================  =====================================================
``slice_lookup.sv``           the block's fast-clear state selected beside its
                              block state, loads of such blocks launched without
                              a refill, a deferred word into a present block
                              marked DIRTY, and a pick's write that leaves an
                              ABSENT block ABSENT
``store_merge.sv``            the fast-clear entry chosen at its opening, the
                              first store to each of its words written over
                              CLEAR_COLOR from a register in the next cycle,
                              picks of such entries with no read, the buffer's
                              drain of such a block with no read or refill and
                              its DIRTY mark with the last word, and CLEAR_COLOR
                              under the bytes of the load's bypass
``lsu_slice.sv``              the deferred word in the banks' priority, CLEAR_COLOR
                              to the store merge, and a load behind a head that
                              waits no longer counted as arriving
============================  =====================================================

Applying the patches
--------------------

``make revb-rtl`` copies ``rtl/`` and ``tests/unit/codec_tb.sv`` to
``build/revb``, applies ``revision_b.patch`` and then ``fast_clear.patch``
there with ``patch -p1 --fuzz=0``, and writes the file lists
``build/revb/lsu_slice.f`` and ``build/revb/veldt_lsu.f``. The copy is
made again when either patch or any file of ``rtl/`` changes. A hunk whose
context has changed fails the target instead of landing elsewhere.

====================  =========================================================
target                what it does
====================  =========================================================
``revb-rtl``          the patched copy and its file lists
``revb-lint``         revision A's lint on the patched copy
``revb-codec``        the patched codec unit bench at 4 pixels a cycle, on
                      eight seeds
``revb-codec-bad``    the same bench on a copy whose tie takes the minimum
                      base (``tests/cases/revb_codec_bad.patch``), which must
                      fail
``revb-bench``        the sign-off bench check of both revision B
                      configurations
``revb-designs``      ``designs/lsu_slice_revb.json`` and
                      ``designs/veldt_lsu_revb.json``, by
                      ``scripts/design_json_revb.py`` from revision A's
                      descriptions, with the files of the patched copy and the
                      bench compiled with ``REVISION_B``
====================  =========================================================

The synthesis of the patched slice and the timing reports of the encoder
paths are make targets of the tools' own include (``tools/``).
``signoff/lsu_slice_revb.toml`` and ``signoff/veldt_lsu_revb.toml`` judge
the patched copy, so ``make revb-rtl`` must run before them.

Making the patches
------------------

Each patch is generated from two scratch trees, one with the files it
applies to and one with the edits. For ``revision_b.patch``, tree ``a``
holds the branch's files as they are:

.. code-block:: sh

   mkdir -p build/revb/scratch/a/tests/unit
   cp -r rtl build/revb/scratch/a/rtl
   cp tests/unit/codec_tb.sv build/revb/scratch/a/tests/unit/
   cp -r build/revb/scratch/a build/revb/scratch/b
   # edit the files under build/revb/scratch/b
   cd build/revb/scratch && git diff --no-index --no-prefix a b > ../../../eco/revision_b.patch

For ``fast_clear.patch``, tree ``a`` is ``rtl/`` with ``revision_b.patch``
applied, which is the copy that ``make revb-rtl`` leaves once the second
patch is taken out:

.. code-block:: sh

   mkdir -p build/revb/scratch_fast_clear/a/tests/unit
   cp -r rtl build/revb/scratch_fast_clear/a/rtl
   cp tests/unit/codec_tb.sv build/revb/scratch_fast_clear/a/tests/unit/
   patch -p1 --fuzz=0 --no-backup-if-mismatch -d build/revb/scratch_fast_clear/a -i $PWD/eco/revision_b.patch
   cp -r build/revb/scratch_fast_clear/a build/revb/scratch_fast_clear/b
   # edit the files under build/revb/scratch_fast_clear/b
   cd build/revb/scratch_fast_clear && git diff --no-index --no-prefix a b > ../../../eco/fast_clear.patch

``git diff`` exits with 1 when the trees differ. To refresh a patch on a
changed ``rtl/``, make its tree ``a`` from the new files, apply the patch
to a copy of it as tree ``b`` (``patch -p1 -d b < eco/revision_b.patch``,
and then ``eco/fast_clear.patch`` for the second), settle any rejected
hunk by hand, and generate the patch again. A change to
``revision_b.patch`` means that ``fast_clear.patch`` is made again on the
new tree ``a``. Then run ``make revb-lint revb-codec revb-designs`` and the
bench of both revision B configurations.
