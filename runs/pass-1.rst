First pass
==========

``pass-1`` took both levels from a copy of the RTL (checksum ``7ce2d992``,
50,302 slice cells and 27,641 top cells after synthesis) through the whole
flow: placement with repair, clock tree, global and detailed routing,
repair on extracted wires, fill, the GDS merge and the slice's views.

Slice
-----

=======================  ==========  ==========  ============  ==========
stage                    setup (ps)  hold (ps)   SLVT          cells
=======================  ==========  ==========  ============  ==========
placement                +61.9       n/a         11.7%         54,800
clock tree               +4.4        +8.0        7.6%          59,703
global route             -0.7        +10.4       10.3%         60,925
routed, repaired         +13.0       +6.5        10.3%         60,925
final, extracted         +11.9       n/a         10.3%         60,925
=======================  ==========  ==========  ============  ==========

Global routing had no overflow (139 gcell edges over the adjusted capacity,
all with free tracks), and the detailed route closed with no violation.

The sign-off run of this slice passed lock, size, placement, structure,
design, grid, lvs, equiv, crossings, parasitics, corners, slack (36 items,
every mode and corner), macros, rtl, exceptions, clocks, constrained, sdc
and routing. It failed these:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 159 ports meet logic with no buffer or pad between: cfg_valid, l2_rd_rsp_valid, l2_wr_done_valid, req_block[0], req_block[1] and 154 more
   ERROR power        0 of 1 items passed
         error run: the workload test=workload fails on the final netlist: BENCH FAIL 1886 errors, first at cycle 1647, workload, alternate words: alternate-word stores at 0.664 a cycle, below 1.0
   ERROR ir           0 of 1 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  bench        0 of 5 items passed
   FAIL  gatesim      0 of 10 items passed
         fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 1891 errors, first at cycle 0, workload, start: core0_rsp_valid is 1 while rst_n is low
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for lsu_slice_run1: run once with --record, and commit it

Its figures were a setup slack of +18.6 ps and a hold slack of +6.1 ps
over every mode and corner, 10,171 um2 of cells, and no DRC marker beyond
the 32,913 in the 11 rules that stock blocks break too, on 56 of the die's
276 windows.

The bench fails on the RTL itself, in every run, so power, the IR drop,
coverage, gate simulation and mutants could not judge the layout. The
record check needs a row in ``runs/signoff.csv`` from a run with
``--record`` of the configuration that is signed off. The
missing port buffers are the layout's: repair had buffered 853 of the
1,012 ports for their own sake and left the rest. The placement stages
now run ``buffer_ports`` on every input and output, with the case analysis
on ``scan_en`` lifted, ahead of the electrical repair.

Top
---

The top's first global route overflowed (``top-route-spine``), and its
second try stopped in the detailed router with 589 slice pins out of reach
(``slice-route-edge``). Both were fixed in ``pass-2``.
