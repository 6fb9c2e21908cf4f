Revision B patch
================

These runs decided where revision B's base choice sits in the encoder, and
measured its patch on the frozen RTL.

Encoder paths in revision A
---------------------------

``make revb-encoder-paths`` timed revision A's routed slice (frozen RTL,
the database that make rebuilds) at SS with its extracted parasitics. The
figures are before the sign-off's 5% OCV, which takes about 40 ps more from
a path of this length.

==========================================  ==================================  =========
from                                        to                                  slack
==========================================  ==================================  =========
encoder spread registers                    packed register                     +50.2 ps
encoder spread registers                    pack header (widths, code)          +226.5 ps
capture register                            packed register                     +90.4 ps
bank read data                              encoder spread registers            +44.3 ps
==========================================  ==================================  =========

The worst path runs from ``spread[1]`` through the width encoder, the plane
offset adders and the placement multiplexers to ``g_pack_word[3].word[5]``::

    u_packer.u_encoder.spread[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     350.8
    _059449_/SN (FAx1_ASAP7_75t_SL)                                  557.5
    _059486_/Y (INVx6_ASAP7_75t_L)                                   795.0
    u_packer.g_pack_word[3].word[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1058.5
                                                     slack (MET)      50.2

The minimum width needs an 8-bit subtraction, its bit length, a 4-bit
compare and a multiplexer in front of the offset adders, about 200 ps,
which neither the load path nor the bank-to-encoder path can take. The
choice therefore gets a pack cycle of its own, and the minimum and maximum
are tracked from a registered copy of each group (Veldt-LSU specification,
Revision B).

Synthesis of the patched slice
------------------------------

``make revb-slice-synth`` synthesized the patched copy (commit ``4d8a78f``)
with revision A's script and constraints. Revision A's figures are from the
same script on the frozen RTL:

============================  ===========  ===========  =============
figure                        revision A   revision B   patch
============================  ===========  ===========  =============
cells, with the four SRAMs    50,909       51,829       +920 (+1.8%)
registers                     13,797       14,003       +206
clock gates                   644          648          +4
standard-cell area (um2)      8,250.0      8,416.7      +166.7 (+2.0%)
============================  ===========  ===========  =============

Sign-off's ``size`` check, run with ``--only size`` on a scratch copy of
``signoff/lsu_slice_revb.toml`` that names this netlist, passed with
``synth_cells=51825`` against the ceiling of 100,000 (revision A: 50,905).

The synthesis log's layout estimate misses the clock by 27 ps (revision A:
23 ps), on the path from the response queue to ``rsp_valid``, which the
patch does not touch. ``make revb-synth-paths`` timed the encoder and packer
groups on both netlists with ideal clocks and no wires (slack in ps):

=============================  ===========  ===========
path                           revision A   revision B
=============================  ===========  ===========
spread to packed register      +75.3        none
capture to packed register     +196.9       +625.3
group register to trackers     none         +96.8
trackers to choice registers   none         +97.4
header to packed register      +178.1       +207.1
packed to packed register      +242.1       +267.2
unpacker, worst into slots     +24.0        +29.1
=============================  ===========  ===========

The path that limited revision A's encoder is gone, and the new paths start
and end at registers with about 97 ps. These figures come before layout,
so the ECO's own placed and routed timing still has to show the setup at
SS with OCV on them.

Checks of the patched RTL
-------------------------

``make revb-lint`` reports the same two warnings as revision A's lint
(``beat_last`` left open at the packer, ``scan_in`` unused in the RTL of the
slice) and nothing new.

``make revb-codec`` passed on seeds 1 to 8, with 138 to 159 blocks a seed
taking a minimum base, every block start 8.00 cycles apart at full rate
with MIN_BASE set, clear and mixed, and the packer's latency 15 cycles from
the first group to the first beat (revision A: 13). Each of six faults put
into a copy of the patched RTL made it fail: a tie that takes the minimum,
fields of a minimum base sign-extended, the running minimum dropped, the
minimum width one bit short, MIN_BASE forced on, and a raw block's bytes
reordered wrongly. Revision A's own codec bench failed at both pixel rates
before this work, since its inputs changed after the falling edge at which
the clock-gate model takes its enable. It now drives them after the rising
edge and passes at 4 and 8 pixels a cycle (commit ``a792171``).

The sign-off bench on the patched copy, with the top-level testbench of
this branch, which still selects revision B with ``+revision_b``:

=====================================  ======================  ===================
configuration                          runs                    result
=====================================  ======================  ===================
top, revision B expected               8 runs, 12 items        PASS, encode_cycles
                                                               8, load hit 7
slice, revision B expected             8 runs, 11 items        PASS, encode_cycles
                                                               8, load hit 7
top, revision A expected               8 runs, 12 items        11 of 12; see below
=====================================  ======================  ===================

Each row is ``signoff run --only lock,design,bench`` of a scratch copy of
``signoff/*_revb.toml`` (lock not applicable, design passed). The
reference model is not patched, and its self-test passed with 7,076 checks
and none failed.

With revision B expected, the written blocks of every run matched the
model's revision B encoding bit for bit (1,188 blocks), and the codec run
set and cleared MIN_BASE. With revision A expected and the patched RTL,
seven runs, which never set MIN_BASE, matched revision A's encoding bit for
bit (999 blocks). The codec run failed as it must in its phase ``codec,
encode with MIN_BASE``, where revision A's decoder rejects the base select
bits (``block 00001c4a1 holds an undecodable header under code 1``). The
workload run does not set MIN_BASE in this testbench, so the encode rate
with the bit set was measured by the codec unit bench and by the run with
revision B's own cases below. The revision A row is also what
``signoff/*_revb.toml`` gives as committed, because this branch's testbench
does not yet read the ``REVISION_B`` define.

Sign-off's coverage check on the top with revision B expected passed with
99.9% of lines (1,460 of 1,462) and 99.7% of branches (571 of 573). The
two lines and two branches that no run reaches are in ``meta_cache`` and
``refill_sequencer``, which the patch does not change, so every line and
branch of the patch is reached.

Sign-off's mutant check on the slice with revision B expected passed with
29 of 30 general mutants and 20 of 20 in control logic caught (revision A's
slice: 29 and 20). Five of them fell on lines that the patch adds or
changes, and each was caught: the decoder's unsigned extension stuck at 1,
the running minimum never updated, the raw decision inverted, a base select
bit inverted and a source byte of the in-place planes stuck. The survivor
is in ``store_merge``, which the patch does not change::

    store_merge.sv:219: 'store_present || (store_absent && !fill_start)'
    stuck at 1 in the logic of u_lookup.store_through

``make revb-fourstate`` ran the four-state reset runs (``core_reset`` and
``register_reset``, in the simulator, with revision B expected) on the
patched copy. Both passed, so the registers that the patch adds without a
reset leave no control output unknown. ``make revb-codec-bad`` showed the
codec bench failing on a copy whose tie takes the minimum base.

Revision B's own cases of the top-level testbench, compiled with
``REVISION_B`` (the workload with MIN_BASE set and narrowed four-sector
blocks, and the registers run's MIN_BASE cases), were not yet in this
branch. A bench run of a working copy of them on the patched copy passed
every run but tiles, with ``encode_cycles`` 8.000 under MIN_BASE and the
bit set and cleared four times in mid-traffic in the registers run. Tiles
failed on its case for ordering rule 8 (``slice 4 writes 1 metadata words
though every block of tile 00007804 kept its code``), and revision A's
frozen RTL fails the same case in the same way with that bench, so the
failure is revision A's known departure from rule 8 and not the patch's.

Not run
-------

Revision B has no layout yet, so neither the placed and routed setup on
its encoder paths, nor its utilization in the frozen outline, nor the
comparison of the two slice abstracts exists. Gate simulation of revision
B was not run.
