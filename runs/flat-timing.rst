Flat timing
===========

``make flat-timing`` timed the routed top of the final RTL with its eight
routed slices as one design, in both modes at SS and FF. It read these
databases:

=========  ========================  ==============================  ===========
level      folder                    netlist (MD5 of ``6_final.v``)  cells
=========  ========================  ==============================  ===========
top        ``build/veldt_lsu``       ``094810937b02``                66,675
slice      ``build/lsu_slice``       ``cf80488d992b``                61,007 each
=========  ========================  ==============================  ===========

Both come from the final RTL (50,909 slice cells after synthesis, as in
the fifth pass), and the top was routed against this slice's views. Each SPEF is one RC
set for every corner, because the flow extracts once with the platform's
only rules file. A session took about 15 s and under 3 GB on 4 threads. Every
net with a load had parasitics, and every constraint matched.

Results
-------

Slack is in ps. Sign-off's figures come from its slack check alone on the
same top (``signoff run --only slack``), which times the slices through
their views.

=============  ==============  ===============  =================  ================
mode, corner   flat setup      flat hold        sign-off setup     sign-off hold
=============  ==============  ===============  =================  ================
func, SS       -46.8 (35)      -29.6 (43)       +2.4               +9.8
func, FF       +194.0          -19.9 (189)      +210.1             -0.9 (1)
shift, SS      +4,813.5        -420.4 (183)     +4,863.2           -427.1 (140)
shift, FF      +5,314.8        -272.6 (329)     +5,337.8           -279.4 (141)
=============  ==============  ===============  =================  ================

The figure in brackets is the number of endpoints that miss. Sign-off's
slack check failed 4 of its 36 items:

.. code-block:: text

   fail hold/func/FF: -0.000859 ns (at least 0), l2_wr_done_id[3] to u_l2_arbiter.write_done_valid[5]$_SDFF_PP0_/D; 1 of 21692 endpoints miss
   fail hold/shift/SS: -0.42707 ns (at least 0), u_reg_port.request_level$_DFF_P_/QN to u_reg_port.u_request_sync.stage1$_DFF_P_/D; 140 of 21737 endpoints miss
   fail hold/shift/TT: -0.33036 ns (at least 0), ... 140 of 21737 endpoints miss
   fail hold/shift/FF: -0.27938 ns (at least 0), ... 141 of 21737 endpoints miss

The flat reports split the worst slack by kind of path:

.. code-block:: text

   func SS               setup    hold      func FF                setup    hold
   every path            -46.8   -29.6      every path            +194.0   -19.9
   between registers     +20.9   +20.5      between registers     +280.1    +6.0
   across the edge       +22.1   +63.7      across the edge       +376.1   +23.4
   from inputs           +63.1   -29.6      from inputs           +245.1   -19.9
   to outputs            -46.8   +67.5      to outputs            +194.0   +39.5

Every path between registers meets in ``func``, inside the slices and
across their edges. Where a path crosses the edge, the views gave nearly
the same slack as the flat netlist:

============================================================  ========  ======
path                                                          sign-off  flat
============================================================  ========  ======
``u_l2_arbiter.read_data[98]`` to slice 3, setup at SS        +20.6     +22.1
``u_l2_arbiter.read_data[64]`` to slice 3, setup at SS        +34.2     +24.8
slice 7 ``rsp_data[61]`` to ``u_rsp_column3``, hold at FF     +25.0     +23.4
slice 0 ``rsp_data[19]`` to ``u_rsp_column0``, hold at FF     +25.0     +26.2
============================================================  ========  ======

Port paths
----------

Every miss in ``func`` is at a port. The port budgets count from the mean
clock arrival at the registers, and in the flat design that mean takes in
the 110,408 slice registers besides the top's 8,779. It lies 37 ps before
the top's own mean at SS (508.0 against 545.0 ps) and 22 ps before it at
FF (307.8 against 330.1 ps). Output setup and input hold therefore read
that much worse than in sign-off. The worst input hold shows it:

.. code-block:: text

   core0_req_data[101] -> u_ingress0.u_buffer.spare_data[101]   SS   sign-off +9.8    flat -29.6
   l2_wr_done_id[3] -> u_l2_arbiter.write_done_valid[5]         FF   sign-off -0.9    flat -19.9

The worst output path (``u_egress0.u_buffer.main_data[117]`` to
``core0_rsp_data[117]``, -46.8 ps) would lie near -10 ps against the top's
mean by that reckoning, while sign-off reads no path at SS below +2.4 ps.
The rest of that difference comes from the reference register, which in
the flat run sits in slice 7 and shares less of the tree with the
launching register.

Which mean a port budget should count from is for the cluster's
integration to settle, because the slices' registers are part of the
block that the cluster clocks. Until then the port misses of the flat run
stand as found, and the one at FF hold (``l2_wr_done_id[3]``, -0.9 ps)
fails sign-off too.

Shift hold
----------

Both runs fail hold in ``shift`` on the same paths, from ``reg_clk``
registers of the register port into ``clk`` registers (the request
synchronizer's first stage and the configuration registers that take the
written data). The worst two at SS in the flat run:

.. code-block:: text

   u_reg_port.request_level -> u_reg_port.u_request_sync.stage1   -420.4   slack (VIOLATED)
   u_reg_port.request_wdata[15] -> u_reg_port.meta_base[15]        -419.8   slack (VIOLATED)

In ``shift`` both clocks come from one source and are timed as one
synchronous pair, and the ``clk`` tree reaches these registers about
480 ps after the ``reg_clk`` tree (555.6 against 71.1 ps at SS). The
functional crossings then get a hold check, which the ``func`` constraints
leave out. The same 140 endpoints fail sign-off's top run, so the cause
lies in the top's constraints or its clock trees and not in the slices. The flat counts are
higher by the input hold misses of the port reference (43 at SS, 189 at
FF).

Earlier databases
-----------------

Before the final RTL was routed, the check was developed on the top of
``build/flow2/run6`` with the slice of ``build/flow2/run4`` (the RTL of
the fourth pass). Its flat figures, against those of the final RTL:

===============================  =================  ============
flat figure (ps)                 run6 top, run4     final RTL
===============================  =================  ============
func SS setup                    +2.2               -46.8
func SS setup between registers  +17.0              +20.9
func SS hold                     +17.9              -29.6
func FF hold                     +9.2               -19.9
func FF hold between registers   +11.6              +6.0
shift SS hold                    -493.1 (140)       -420.4 (183)
shift FF hold                    -317.5 (140)       -272.6 (329)
===============================  =================  ============

On the earlier databases the mean clock arrival over every register lay
48 ps before the top's own at SS, and the ports still met.

Bad inputs
----------

``make flat-timing-bad`` failed the check on each faulty input, on the
final databases:

.. code-block:: text

   flat_timing func SS: setup -255.8 ps (-186.9 across the edge), 45140 of 248258 endpoints miss; ...
   [ERROR STA-1640] cannot read build/hflat/missing.spef: No such file or directory (os error 2)
   flat_timing: 1 constraints in build/hflat/unmatched.sdc match nothing
   flat_timing: 17112 nets have no parasitics, more than 10, for example u_slice0/hold15421/Y ...
   [ERROR ORD-2013] instance u_slice0 LEF master lsu_slice not found.

The first case, a clock period of 700 ps, no longer tells much on these
databases, which fail at 909 ps too. The other four fail before any
timing.

Not checked
-----------

The TT corner was not run, and neither were slew, capacitance and fanout
limits, which sign-off checks at each level. Wires have one RC set at
every corner, so the FF hold figures leave out the faster wires of a fast
process. Sign-off's own extraction gives one RC set too, the same SPEF
for SS, TT and FF.

Second run
----------

After the slice was widened to 43% and the top routed again with scan_en
released in the route stage, a routed hold margin of 10 ps and more rounds
of the routed repair, ``make flat-timing`` judged the paths between
registers alone, and the shift constraints no longer hold the functional
paths from ``reg_clk`` to ``clk`` (Veldt-LSU constraints). All four
sessions passed:

.. code-block:: text

   flat_timing func SS: judged between registers: setup +23.1 ps, hold +20.5 ps
   flat_timing func FF: judged between registers: setup +280.1 ps, hold +8.9 ps
   flat_timing shift SS: judged between registers: setup +9114.1 ps, hold +20.5 ps
   flat_timing shift FF: judged between registers: setup +9371.1 ps, hold +8.9 ps

Across the slice edge the worst was +29.9 ps setup at SS and +24.3 ps hold
at FF. The port paths, reported only, read -8.6 ps setup and -26.5 ps hold
at SS and -12.8 ps hold at FF against the flat mean of the clock arrival.

Third run
---------

After the shift constraints gained the exception to the register port's
``clk`` clock-gate enables (commit ``7c2ce10``), ``make flat-timing`` on
the same databases gave the second run's figures again in all four
sessions. The exception removes clock-gating checks, which the judged
paths between registers do not include.
