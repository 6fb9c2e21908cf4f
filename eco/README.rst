Revisions A1 and B
==================

Revision A's RTL and scripts are frozen, so that make rebuilds its
databases. Revision A1 and revision B are ECOs on those databases. Their
RTL changes are patches, which make applies in order to a copy of ``rtl/``
(Veldt-LSU specification, Revision A1 and Revision B).

=========================  ==========  ========================================
patch                      revisions   contents
=========================  ==========  ========================================
``revision_a1.patch``      A1          a load behind a head that waits no
                                       longer counted as arriving, in revision
                                       A's slice, and the slice's protocol
                                       checks
``revision_b.patch``       B           the minimum base: encoder, packer,
                                       unpacker, decoder, the slice's copy of
                                       CTRL.MIN_BASE, and the codec unit bench
``fast_clear.patch``       B           stores into fast-clear blocks, on the
                                       copy that ``revision_b.patch`` leaves
``revb_assertions.patch``  B           the slice's protocol checks, on the
                                       copy that ``fast_clear.patch`` leaves
``port_resets.patch``      A1, B       the top: the register port's request
                                       fields are not loaded in reset, and
                                       every core port closes in the first
                                       cycle of the synchronized reset
=========================  ==========  ========================================

Revision A1 is ``rtl/`` with ``revision_a1.patch`` and then
``port_resets.patch``, in ``build/a1``. Revision B is ``rtl/`` with
``revision_b.patch``, ``fast_clear.patch``, ``revb_assertions.patch`` and
then ``port_resets.patch``, in ``build/revb``. Revision B's top is
therefore revision A1's.

``revision_a1.patch`` changes ``lsu_slice.sv``: the term that tells the
picks a load is about to enter the lookup stage counts a load held in the
input's spare register only while the head goes ahead, as
``fast_clear.patch`` does in revision B. It and ``revb_assertions.patch``
also put back the protocol checks of ``block_packer.sv`` (capture starts
only when ready, capture beats come only while expected),
``block_unpacker.sv`` (sectors arrive only while expected) and
``response_queue.sv`` (no fourth entry is offered). Each check is armed
once its ``rst_n`` has been seen low and then high at a clock edge, by an
``initial`` block that synthesis leaves out, so the netlists do not
change.

``port_resets.patch`` changes these files:

============================  =====================================================
file                          change
============================  =====================================================
``reg_port.sv``               the request fields' clock gate is no longer held
                              open by the register reset
``core_ingress.sv``           the port's ready and the skid buffer's input valid
                              gated by the synchronized reset
============================  =====================================================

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

``make a1-rtl`` and ``make revb-rtl`` copy ``rtl/`` and
``tests/unit/codec_tb.sv`` to ``build/a1`` and ``build/revb``, apply the
revision's patches there in order with ``patch -p1 --fuzz=0``, and write
the file lists ``lsu_slice.f`` and ``veldt_lsu.f`` beside them. A copy is
made again when one of its patches or any file of ``rtl/`` changes. A hunk
whose context has changed fails the target instead of landing elsewhere.

======================  =======================================================
target                  what it does
======================  =======================================================
``a1-rtl``              revision A1's copy and its file lists
``a1-lint``             revision A's lint on revision A1's copy
``a1-fourstate``        the four-state reset runs on revision A1's copy
``a1-bench``            the sign-off bench check of both revision A1
                        configurations
``revb-rtl``            revision B's copy and its file lists
``revb-lint``           revision A's lint on revision B's copy
``revb-codec``          the patched codec unit bench at 4 pixels a cycle, on
                        eight seeds
``revb-codec-bad``      the same bench on a copy whose tie takes the minimum
                        base (``tests/cases/revb_codec_bad.patch``), which
                        must fail
``revb-bench``          the sign-off bench check of both revision B
                        configurations
``copy-designs``        ``designs/*_a1.json`` and ``designs/*_revb.json``, by
                        ``scripts/design_json_copies.py`` from revision A's
                        descriptions, with the files of the copies and
                        revision B's bench compiled with ``REVISION_B``
======================  =======================================================

The synthesis of the patched slices, their layouts and the timing reports
of the encoder paths are make targets of the tools' own include
(``tools/``). ``signoff/*_a1.toml`` and ``signoff/*_revb.toml`` judge the
patched copies, so ``make a1-rtl revb-rtl copy-designs`` must run before
them.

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
bench of both revision B configurations. ``revision_a1.patch`` and
``port_resets.patch`` are made in the same way, tree ``a`` being ``rtl/``
for the first and the copy that ``make a1-rtl`` leaves without the second
for the second.
