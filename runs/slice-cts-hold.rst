Slice clock tree and hold
=========================

The first clock tree of the slice was built with its skew bounded to 30 ps,
the memories' clock pins hung on the nearest leaf, and hold repaired at FF
with a margin of 20 ps. Hold repair stopped at its buffer limit.

.. code-block:: text

   [INFO RSZ-0046] Found 14663 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11810 hold buffers.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 11810 buffers

and the memories came out clocked 170 ps after their registers:

.. code-block:: text

     377.9 source latency u_meta.u_meta_data.u_ram/clk ^
    -207.6 target latency u_meta.line[59]$_DFFE_PP_/CLK ^

Diagnosis
---------

Of the endpoints that missed an 8 ps margin, 3,813 were scan inputs, 792
flop data inputs and 155 memory inputs. The chains had been stitched by
location before the tree, so most neighbours in a chain sat on different
leaves, and a link with 20 ps of skew between leaves needs padding. A
margin of 20 ps put nearly every link under it. The memory's 25 fF clock pin
slowed the leaf it hung on.

Fix
---

* The hold margin is 8 ps, which covers the 4 to 6 ps by which hold inside
  a block reads worse in flat timing.
* After the tree the chains are stitched again over the same strips, with
  the flops of one leaf next to each other and the leaves in a serpentine
  of their centres.
* Each memory takes a BUFx4 of its own beside its clock pin, on the net
  that drives the nearest leaf buffer.
* A tighter skew bound (15 ps against 30 ps) was also tried and changed
  nothing: the scan inputs under an 8 ps margin went from 3,813 to 4,124.

Results
-------

=====================================  ===============  ===========
figure                                 before           after
=====================================  ===============  ===========
scan inputs under 8 ps hold at FF      3,813            120
flop data inputs under 8 ps            792              707
hold buffers                           11,810 (limit)   3,022
setup after repair (SS, placement)     0.0 ps           +9.3 ps
hold after repair (FF, placement)      +2.5 ps          +8.4 ps
=====================================  ===============  ===========
