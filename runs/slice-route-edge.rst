Slice routing at its edges
==========================

The first detailed route of the slice left 55 violations and did not
close, and extraction then refused the layout:

.. code-block:: text

   [WARNING DRT-9910] 55 violations are left after 7 rounds; this layout does not close.
   violation type: Short   srcs: net:req_data[28] net:VSS   bbox = (38.7840, 0.0000) - (38.8080, 0.0840) on Layer M5
   [ERROR RCX-0577] 15 faults of the layout; no parasitics are kept.

Diagnosis
---------

53 of the 55 lay on the spine edge. The pins are placed in the floorplan,
before the power grid, and the M5 straps and their via stacks to the lowest
rail ran down to the edge, across some of them. The other two lay where a
bank and the array on it abut: the bank's clock pin is its top pin, and a
wire to it came within a spacing of the array.

Setup repair on the global routes also took back all its changes, because
the worst path (into ``u_bank1.u_ram/wd_in[93]`` through its hold buffers)
could not gain, and left -35 ps on the global routes, which extraction then
read as +4 ps.

When the top was first routed with the slice, 589 of the slice's 1,012
pins had no access point. Every one was an M3 pin. The slice's rails and
via stacks reached 23 nm past its spine edge, so its abstract blocked every
layer down to -0.023 um, and an M3 pin 0.037 um long had no free edge.

Fix
---

* First the pins were kept 0.2 um clear of every M5 strap pair. This was
  replaced by rows that stop one row (0.27 um) short of the top and bottom
  edges, so no rail, strap or via stack reaches an edge. The memories still
  stand on the spine edge, placed in the database because the macro placer
  refuses a place outside the rows.
* Each array stands 1.152 um (24 M4 track pitches) above its bank. A gap
  of 1.08 um, off the M4 tracks, had left 257 memory pins without access.
* The routed slice is repaired on extracted wires (``repair_routed_timing``)
  with 5 ps margins before fill.

Results
-------

Setup is the SS figure after extraction. Hold is the FF figure with the
ports' drivers.

================================  ======  =============  =============  ==========
figure                            first   pins clear of  gap, routed    rows inset
                                  route   the straps     repair         (run2)
================================  ======  =============  =============  ==========
router violations                 55      2              0              0
setup at SS (ps)                  n/a     +4.0           +11.9          +17.5
hold at FF (ps)                   n/a     not read       +6.6           +8.0
slice pins without access at top  n/a     n/a            589            0
================================  ======  =============  =============  ==========

The run in the third column is the slice of ``pass-1``. The view sessions
of the first passes read hold without the ports' drivers, which made an
input path look 7 ps worse (-0.7 ps). The view script now reads the whole
constraints again before it reports.
