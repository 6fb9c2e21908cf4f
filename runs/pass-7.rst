Seventh pass
============

``pass-7`` took both levels of the frozen RTL (RTL checksum ``0abc9aac``)
through the whole flow in the outline that places the slice at 43%, and
through whole sign-off runs.

Outline
-------

The final RTL placed at 44.0% in the 222.048 um outline of the fourth
pass. The slice was widened to 226.368 um (4,192 sites), where it places at
43.0%, the channel became 10.368 um and the M7 straps a pitch of 8.768 um,
27 to the slice pitch. The die is 936.576 x 314.01 um.

=========================  ==================  ==================
figure                     pass-5              pass-7
=========================  ==================  ==================
slice width                222.048 um          226.368 um
utilization, placement     44.0%               43.0%
slice setup, sign-off      +29.5 ps            +10.2 ps
slice hold at FF           +8.8 ps             +7.8 ps
slice power (workload)     36.5 mW             36.8 mW
slice IR drop              0.56%, every M6     0.74%, at the M7
                           pin fed             crossings
=========================  ==================  ==================

Top closure
-----------

The first top layout in the new outline passed sign-off's slack check in
``func`` at SS but failed these items (``signoff run --only
slack,electrical``):

.. code-block:: text

   fail slew/func/SS: 39 pins over; worst u_egress3.u_buffer.u_main_gate.u_icg/SE 0.374 ns (at most 0.32)
   fail hold/func/FF: -0.000859 ns (at least 0), l2_wr_done_id[3] to u_l2_arbiter.write_done_valid[5]$_SDFF_PP0_/D; 1 of 21692 endpoints miss
   fail hold/shift/SS: -0.42707 ns (at least 0), u_reg_port.request_level$_DFF_P_/QN to u_reg_port.u_request_sync.stage1$_DFF_P_/D; 140 of 21737 endpoints miss

* The slew misses all lie on one branch of the scan enable's tree. Repair
  leaves a net under case analysis alone, so after placement nothing mended
  the tree, and the detailed routes lengthened it. The route stage now
  releases ``scan_en`` at the top.
* The FF hold miss is an input path that the routed repair read 6 ps
  better. The top's routed hold margin is now 10 ps.
* The shift misses are functional paths from ``reg_clk`` to ``clk``
  flops, which capture nothing while ``scan_en`` is 1. In ``shift`` the two
  clocks run from one source and the ``reg_clk`` tree is about 480 ps
  shorter. The shift constraints no longer hold these paths, and the
  floorplan check now fails a chain that links a ``reg_clk`` flop to a
  ``clk`` flop.

Releasing ``scan_en`` left the routed top at -5.1 ps, where the routed
repair stopped a round for too little gain. At the top it now counts any
gain and runs up to six rounds:

=========================  ===========  ===========  ===========
figure (flow's timing)     first        released     more rounds
=========================  ===========  ===========  ===========
setup at SS, routed        +9.4 ps      -5.1 ps      +12.0 ps
hold, routed               +5.6 ps      +10.0 ps     +10.2 ps
=========================  ===========  ===========  ===========

Sign-off's slack and electrical checks then passed every item, with
+5.0 ps of setup and +6.3 ps of hold over both modes and every corner.

Slice sign-off
--------------

A recorded whole run of commit ``dd9ba96`` wrote the slice's figures into
``runs/signoff.csv`` and failed only for a stale pending row: the
gate-level runs, which had failed from random starts in the fifth pass,
passed every run from every start with the bench that takes nothing in
reset. With the row removed, the next whole run signed the slice off:

.. code-block:: text

   SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: bench_store_rate=1.016 bench_store_rate_alternate=1.05 bench_encode_cycles=8 bench_load_hit_cycles=7 synth_cells=50905 die_area_um2=25365 core_area_um2=25242 cell_area_um2=10235 wire_length_um=6.2987e+05 power_mw=36.844 period_ns=0.909 setup_slack_ns=0.010229 hold_slack_ns=0.007765

=====================================  ==================================
item                                   figure
=====================================  ==================================
setup, worst over modes and corners    +10.2 ps (func, SS)
hold, worst                            +7.8 ps (FF)
clock skew, latency                    24.2 ps, 246 ps at SS
mutants caught, general and control    29 of 30 (96.7%), 19 of 20 (95%)
coverage, lines and branches           99.8%, 99.6%
IR drop at the M7 crossings            0.74% (5.2 mV), limit 1.0%
DRC                                    0 beyond the 11 rules that stock
                                       blocks break (30,953 markers, 56
                                       of 276 windows)
=====================================  ==================================

What the run leaves out, by its own notes: the memories have no layout and
typical timing views only, so paths through them, their power and the IR
drop are estimates; ASAP7 has no LVS deck, so the GDS was traced to the
cells' pins without device extraction; the DRC deck ran on 56 of 276
windows; glitch power is not counted. The mutant survivors are 20 (no
effect at the ports, argued in Veldt-LSU verification) and 109 (an
empty-mask store, the next directed test).

Top sign-off
------------

The top's first whole run of the frozen RTL failed crossings: 767
crossings of the register port's handshake and of the scan inputs had no
``[[crossing]]`` entry. With the entries added (commit ``11051a1``), the
whole run passed lock, size, structure, design, equiv, rtl, bench,
gatesim, placement, coverage, mutants, lvs, grid, power, crossings,
macros, parasitics, electrical, corners, drc and ir (0.55% on VDD and 0.57% on
VSS, fed over the 107 M7 pin shapes of each net), and failed slack:

.. code-block:: text

   fail hold/shift/SS: -0.32234 ns (at least 0), u_reg_port.request_write$_DFF_P_/QN to u_reg_port.u_read_value_gate.u_icg/ENA; 4 of 21735 endpoints miss, by 1.066 ns in all
   fail hold/shift/FF: -0.21796 ns (at least 0), u_reg_port.request_write$_DFF_P_/QN to u_reg_port.u_read_value_gate.u_icg/ENA; 4 of 21735 endpoints miss

These are the same functional ``reg_clk`` to ``clk`` paths as before, ending
at the enables of the register port's clock gates, which the exception on
the data pins of ``clk`` registers does not reach. ``scan_en`` holds every
gate open while shifting, so the enables capture nothing. An exception
through the gates' ``ENA`` pins to ``clk`` was tried, and the same run's
exceptions check, which read it, found that it matched no path:

.. code-block:: text

   fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at constraints/veldt_lsu.shift.sdc:65

It was taken back, and the miss stays open. In
``func`` the slack run before this one, on the same layout, gave +5.0 ps
of setup and +6.3 ps of hold over every corner.

The run's clocks, sdc and constrained checks passed. Its routing, levels
and record checks had not ended when this record was written, so the top has
no verdict from it, and no top figures are in ``runs/signoff.csv``.
