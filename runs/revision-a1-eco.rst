Revision A1 ECO
===============

``revision-a1-eco`` lays out revision A1, revision A with three mends, and
revision B with the same two mends at the top, as ECOs on revision A's
databases, and judges the new layouts with the sign-off command's timing,
logic and clock checks one level at a time. It is the preview before a
whole ``make signoff`` run and decided how revision A1's top is made.

The mends
---------

==============================  ==========================  =================
fault                           mend                        levels
==============================  ==========================  =================
revision A's slice stops for    a load held behind a head   revision A1's
good when a load waits behind   that waits no longer counts slice
a head that waits for           as arriving, so the picks
cleaning                        write and the encoder can
                                clean
a register write that           the request fields' clock   top of both
``reg_rst_n`` interrupts can    gate is no longer held      revisions
write the master's reset        open by the register reset
values
a core port takes a request in  the port's ready and the    top of both
the first cycle of the          skid buffer's input valid   revisions
synchronized reset and loses it gated by the synchronized
                                reset
==============================  ==========================  =================

The slice's deleted protocol checks are put back, armed once their reset
has been seen low and then high, in revision A1's slice patch and in
revision B's ``eco/revb_assertions.patch``. The slice netlists of both
revisions are the same bytes with and without them.

Revision A1's slice
-------------------

Revision B's slice ECO on revision A1's netlist (50,668 cells, 13,806
registers after synthesis, against revision A's 51,100 and 13,806) places
at 43.7% of the core less memories, against revision A's 43.4%. The
sign-off command's slack and electrical checks on it passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 428 s
   PASS  slack        36 of 36 items passed, 429 s
   figures: period_ns=0.909 setup_slack_ns=0.030695 hold_slack_ns=0.006846

Revision A1's top, a new run
----------------------------

Revision A's top stages, run again on revision A1's top netlist and slice,
closed timing but missed the port-register skew at SS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1446 s
   FAIL  clocks       15 of 16 items passed, 2863 s
           fail port_skew/func/SS/clk: 0.050168 ns (at most 0.04545), u_egress0.u_buffer.main_data[129]$_DFF_P_/CLK at 0.6224, mean 0.5722; 27 of 2765 port registers over
   figures: period_ns=0.909 setup_slack_ns=0.009234 hold_slack_ns=0.004523

The clock gate step had put two buffers ahead of each of egress 0's clock
gates, and the routed ECO's give-back kept both, because their enables
had 14.7 and 5.2 ps of slack against buffer delays of 28.4 and 34.1 ps,
beyond the 10 ps that the setup repair is allowed to win back. In revision
A's own top the same gates had 37.4 and 31.6 ps and gave one buffer back
each. The place of egress 0's enable logic is what differs between the
runs.

Revision A1's top, a cell ECO
-----------------------------

The top is therefore made on revision A's final top, whose port-register
skew was 29.2 ps, by ``flow/eco_ports.tcl``, which adds the mends in
cells and routes only the new nets, and the three rounds of the routed ECO.
The synchronized reset had to reach the four core ports in time for port
paths. Three ways of taking it were tried, each judged by the first ECO
round on the extraction:

=====================================  ===============  ================
reset taken from                       setup at start   after the repair
=====================================  ===============  ================
the reset tree's net beside each port  -148.1 ps        -29.1 ps
one INVx8 on the synchronizer for      -27.3 ps         -27.3 ps
each port
a line of BUFx12f every 120 um from    -27.2 ps         +6.5 ps
the synchronizer, INVx8 beside the
port
=====================================  ===============  ================

The tree's leaves arrive late, and the synchronizer's weak output, loaded
by four inverters, had a slew of 244 ps and drove wires of up to 450 um at
a slew of 449 ps. With the buffer line the rounds end at +6.1 ps of setup
and +3.4 ps of hold in the flow, and the router leaves no violation.
Revision B's top ECO then starts from this top.

The sign-off command's checks on the two tops:

.. code-block:: text

   revision A1
   PASS  structure    6 of 6 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  rtl          6 of 6 items passed, 117 s
   PASS  crossings    7 of 7 items passed, 387 s
   PASS  frozen       5 of 5 items passed, 466 s
   PASS  electrical   13 of 13 items passed, 2591 s
   PASS  slack        36 of 36 items passed, 2593 s

   PASS  clocks       16 of 16 items passed, 4526 s
   figures: wire_length_um=2.397e+06 period_ns=0.909 setup_slack_ns=0.006167 hold_slack_ns=0.003005
   SIGNOFF PARTIAL veldt_lsu_a1 (not signed off): 9 passed

   revision B
   PASS  structure    6 of 6 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  rtl          6 of 6 items passed, 110 s
   PASS  crossings    7 of 7 items passed, 334 s
   PASS  frozen       6 of 6 items passed, 443 s
   PASS  electrical   13 of 13 items passed, 2634 s
   PASS  slack        36 of 36 items passed, 2635 s
   figures: wire_length_um=2.4011e+06 period_ns=0.909 setup_slack_ns=0.013345 hold_slack_ns=0.003135
   SIGNOFF PARTIAL veldt_lsu_revb (not signed off): 9 passed

Both runs also passed ``clocks`` and ``routing``. The worst setup path of
revision A1's top runs from ``core0_req_valid`` to the enable of ingress
0's spare clock gate, through the ECO's AND. The port-register skew at SS
is 29.3 ps at revision A1's top and 29.4 ps at revision B's, against 45.45
ps. The ``rtl`` check proves the ECO's netlist equal to revision A1's RTL,
and ``frozen`` finds revision A's ports, pins, outline and clock tree
unchanged. These are checks of the command one level at a time, run while
other runs shared the machine; DRC, LVS, IR drop, power and the function
checks with mutants and gates were not part of them.

The function checks with mutants and gates, and the top's layout checks,
ran on revision A1 with the bench's three new cases:

.. code-block:: text

   revision A1 slice, --only design,mutants,gatesim
   PASS  gatesim      22 of 22 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 1955 s
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 100 % (at least 70), 20 of 20 caught

   revision A1 top, --only placement,macros,grid,antenna,drc,lvs
   PASS  placement    4 of 4 items passed, 691 s
   PASS  grid         7 of 7 items passed, 845 s
   PASS  lvs          7 of 7 items passed, 1258 s
   PASS  macros       7 of 7 items passed, 1290 s

The project's own checks that ``make signoff`` runs on revision A1 passed
on the same layouts: the placed and routed floorplan checks at both levels
(``make a1-check-floorplan``, 0 failed in each), the four-state reset runs
(``make a1-fourstate``), the pin-for-pin comparison of revision A1's and
revision B's slice abstracts, and flat timing across the hierarchy:

.. code-block:: text

   flat_timing func SS: judged between registers: setup +13.0 ps, hold +3.4 ps
   flat_timing func FF: judged between registers: setup +252.6 ps, hold +1.4 ps
   compare_abstracts: PASS

CI passed 15 of 15 steps at commit ``0de27d8`` in a fresh clone with an
empty HOME. Its top step caught 28 of 30 mutants and 17 of 20 control
mutants at revision A1's top, with 99.868% of lines and 99.657% of branches
covered. It took about 40 minutes, against CI's aim of 20, on a machine
that ran the checks above at the same time; revision B's bench, which ran
after the slice's function checks in one group, then took 1,459 s. With it
split between two groups, CI passed 16 of 16 at ``97946c3`` in the same
way in 28 minutes, beside the top's DRC run. The top's DRC and antenna
checks had not ended when this record was written.

Before and after
----------------

=====================================  =============  =============  =============
figure                                 revision A     revision A1    revision B
                                       (release 1.1)                 (after)
=====================================  =============  =============  =============
slice cells after synthesis            51,096         50,668         54,778
slice setup at SS                      +0.2 ps        +30.7 ps       +42.5 ps (1.1)
slice hold                             +11.8 ps       +6.8 ps        +7.3 ps (1.1)
top setup at SS                        +9.8 ps        +6.2 ps        +13.3 ps
top hold (FF)                          +4.2 ps        +3.0 ps        +3.1 ps
top port-register skew at SS           29.2 ps        29.3 ps        29.4 ps
=====================================  =============  =============  =============

Revision B's slice figures are release 1.1's, since its netlist and layout
inputs are the same. Revision B's top before the change had +18.5 ps of
setup and +3.2 ps of hold at FF.

Not run
-------

The whole ``make signoff`` run on revisions A1 and B, and so the
``levels`` check at the tops, which reads each slice's whole run on this
RTL, have not run. The bench's three new cases, the slice's protocol
checks and the two new stress figures are recorded in Veldt-LSU
verification and the specification.
