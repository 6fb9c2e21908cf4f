Revision B
==========

Revision B adds the per-channel minimum base (Veldt-LSU specification,
Revision B) as an ECO on the frozen design. Its RTL and codec unit bench
changes are one patch, ``revision_b.patch``, which make applies to a copy,
so that ``rtl/`` stays frozen and revision A's layout can still be rebuilt.
Nothing changes at the top, and the slice keeps its pins.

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

Applying the patch
------------------

``make revb-rtl`` copies ``rtl/`` and ``tests/unit/codec_tb.sv`` to
``build/revb``, applies the patch there with ``patch -p1 --fuzz=0``, and
writes the file lists ``build/revb/lsu_slice.f`` and
``build/revb/veldt_lsu.f``. A hunk whose context has changed fails the
target instead of landing elsewhere.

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

Making the patch
----------------

The patch is generated from two scratch trees, one with the branch's files
as they are and one with the edits:

.. code-block:: sh

   mkdir -p build/revb/scratch/a/tests/unit
   cp -r rtl build/revb/scratch/a/rtl
   cp tests/unit/codec_tb.sv build/revb/scratch/a/tests/unit/
   cp -r build/revb/scratch/a build/revb/scratch/b
   # edit the files under build/revb/scratch/b
   cd build/revb/scratch && git diff --no-index --no-prefix a b > ../../../eco/revision_b.patch

``git diff`` exits with 1 when the trees differ. To refresh the patch on a
changed ``rtl/``, make tree ``a`` from the new files, apply the patch to a
copy of it as tree ``b`` (``patch -p1 -d b < eco/revision_b.patch``),
settle any rejected hunk by hand, and generate the patch again. Then run
``make revb-lint revb-codec revb-designs`` and the bench of both
revision B configurations.
