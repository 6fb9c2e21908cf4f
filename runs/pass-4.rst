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

Top sign-off
------------

The top's run was stopped twice by the machine running out of memory while
another sign-off ran beside it (the checker's own process held 12 GB), and
ran whole the third time.

.. code-block:: text

   SIGNOFF FAIL veldt_lsu_run4 (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, power, ir, slack, electrical, levels, goals, record
   figures: synth_cells=27633 die_area_um2=2.884e+05 core_area_um2=82576 cell_area_um2=10263 wire_length_um=2.3302e+06 period_ns=0.909 setup_slack_ns=-0.014053 hold_slack_ns=-0.52055

It passed lock, size, structure, design, rtl, equiv, crossings (with the
entries listed in ``top-scan-order`` and for the register port), placement,
grid, lvs, macros, parasitics, corners, constrained, clocks, exceptions,
sdc, routing and drc (no marker beyond the 262,693 in the 14 rules that
stock blocks break too, on 589 of 2,944 windows). The layout's own
failures were these:

.. code-block:: text

   fail slew/func/SS: 40 pins over; worst rebuffer113/A 0.3578 ns (at most 0.32), u_req_column1.g_side[0].u_buffer.spare_data[62]$_DFF_P_/SE 0.3578 ns (at most 0.32)
   fail setup/func/SS: -0.014053 ns (at least 0), core3_req_addr[11] to u_ingress3.u_buffer.main_data[186]$_DFF_P_/D; 8 of 21739 endpoints miss, by 0.0414 ns in all
   fail hold/shift/SS: -0.52055 ns (at least 0), u_reg_port.reg_rdata[15]$_DFF_P_/QN to u_reg_port.read_value[13]$_DFF_P_/SI; 143 of 21737 endpoints miss, by 64.27 ns in all

* The slew misses lie on the scan enable's tree, 40 pins at SS. Repair
  leaves the tree alone while case analysis holds ``scan_en``, so after
  placement nothing mends it. Releasing it for a ``repair_design`` with a
  slew margin on the global routes (``pass-5`` of the top) put the margin on
  every net, added 19,367 buffers and left setup at -29 ps, and was taken
  back.
* The setup misses are 8 input paths from ``core3_req_addr`` that the
  routed repair had read at +7.5 ps. The top's routed setup margin is now
  25 ps.
* The shift hold misses are links between ``reg_clk`` and ``clk`` flops of
  the register port. The two clocks run from one source in ``shift``, but
  ``reg_clk``'s tree is 90 ps long and ``clk``'s 600 ps, so a link from a
  ``reg_clk`` flop to a ``clk`` flop misses hold by up to 520 ps. The chains
  now take each clock's flops together, ``clk`` first, so that a chain
  changes clock once and from the later clock to the earlier.

``levels`` fails because the slice's own run failed, ``goals`` because the
bench printed no figure, and power, IR, bench, coverage, mutants and
gatesim for the bench's failures on the RTL.
