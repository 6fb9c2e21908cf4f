Top global route in the spine
=============================

The top's first global route overflowed in 1,879 gcells, 1,870 of them
horizontal, and the stage stopped there.

.. code-block:: text

   [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to (464.6, 314.0) um: 3315 nets must cross its edge, and at these settings the router counts 3406 tracks across it.
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
---------

Over the slices the top owns only M7, which runs north and south, so every
horizontal wire of the top runs in the 90 um spine on M2, M4 and M6. The
congestion map put the overflow in x from 350 to 500 um, across the whole
spine height, where the keep-out takes M1 to M4 for 20 um and the buses of
the L2 arbiter meet. With a quarter of the tracks held back, 3,315 nets
had 3,406 tracks at the centre line, and fewer beside the keep-out. That is
more than the 2,300 wires that the plan counted at the densest cut.

With a tenth held back, 23 gcells were left, all but one of them single
north and south port nets at the die's edges, with no capacity at all. The
floorplan script took the M7 strap offset for the strap's edge where it is
its centre, so these pins stood 0.16 to 0.23 um from a strap, inside the
0.2 um clearance.

Fix
---

* The top's global routes keep a tenth of each layer free, the slice's a
  quarter. The top's wires are mostly long straight buses.
* The north and south pins keep their 0.2 um from the straps' real edges.

Results
-------

=========================  ================  ================  ==========
figure                     adjustment 0.25   adjustment 0.10   pins fixed
=========================  ================  ================  ==========
overflowing gcells         1,879             23                0
tracks at the centre line  3,406             4,034             n/a
router violations          n/a               n/a               0
=========================  ================  ================  ==========

The spine has about 3% of headroom over the centre line at this
adjustment. A larger crossbar or more repair buffers in the spine will need
a taller spine or fewer wires across its centre.
