Fourth pass
===========

``pass-4`` ran the RTL of ``pass-3`` (``5b8f514a``) with the top's chains
through the slices first (``top-scan-order``) and port buffers kept when
the chains are stitched again. It is the pass that was signed off at both
levels.

=======================  ===============  ===============
figure                   slice            top
=======================  ===============  ===============
setup at placement       +69.3            +2.2
setup after the tree     -2.1             -65.9
setup on global routes   -35.1            -140.3
setup, routed, repaired  +9.5             +8.0
setup, final (SS)        +12.0            +7.5
hold, routed (FF)        +11.7            +9.0
global route overflow    0                0
router violations        0                0
SLVT                     7.7%             5.7%
cells                    63,048           73,028 of its own
=======================  ===============  ===============

Both levels passed the floorplan check on their final DEF, but for the
slice's utilization (44.4% before repair, against 43% within one point),
which the RTL's growth since the outline was set moved.

Slice sign-off
--------------

.. code-block:: text

   SIGNOFF FAIL lsu_slice_run4 (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir, record
   figures: synth_cells=51536 die_area_um2=24880 core_area_um2=24761 cell_area_um2=10425 wire_length_um=6.3284e+05 period_ns=0.909 setup_slack_ns=0.006001 hold_slack_ns=0.011605

Every layout and timing check passed: placement, structure, grid, lvs,
rtl, equiv, crossings, macros, parasitics, electrical (the port buffers
are in), slack in both modes at every corner, corners, routing, drc (no
marker beyond the 31,891 in the 12 rules that stock blocks break too, on
56 of 276 windows), exceptions, constrained, clocks and sdc. The failures
are the bench's, which fails on the RTL in all five runs:

.. code-block:: text

   FAIL  bench        0 of 5 items passed
         fail run/test=workload: BENCH FAIL 8 errors, first at cycle 1082, workload, new tiles: L2: metadata read of slice 0 at 000000080, outside its metadata words
   ERROR power        0 of 1 items passed
         error run: the workload test=workload fails on the final netlist: BENCH FAIL 8 errors, first at cycle 1082

so power and the static IR drop of the slice, fed at the top's M7
crossings, were not measured. ``record`` needs ``runs/signoff.csv``.
