Veldt-LSU constraints
=====================

The constraints time the slice and the top in the functional mode ``func``
and the scan shift mode ``shift``. Each level and mode has one SDC file in
``constraints/``, arranged by clock and then by interface. Times are in ps
and loads in fF, the units of the ASAP7 libraries. Every port budget counts
from the mean clock arrival at the registers, through ``at_mean_arrival``
from the SDC procedures that the sign-off command installs.

============================  ======  =====  ================================
file                          level   mode   scan_en
============================  ======  =====  ================================
``lsu_slice.func.sdc``        slice   func   0 by case analysis
``lsu_slice.shift.sdc``       slice   shift  1 by case analysis
``veldt_lsu.func.sdc``        top     func   0 by case analysis
``veldt_lsu.shift.sdc``       top     shift  1 by case analysis
============================  ======  =====  ================================

The layout flow reads the functional file of its level. Once the clock
tree is built it reads the file again with ``clock_tree_built`` set, so
that every port budget counts from the tree's mean arrival from then on.

Clocks
------

=============  =============  ======  =======  ==================  ==========
clock          port           func    shift    uncertainty         levels
=============  =============  ======  =======  ==================  ==========
``clk``        ``clk``        909     10,000   25 setup, 8 hold    both
``reg_clk``    ``reg_clk``    10,000  10,000   25 setup, 8 hold    top
=============  =============  ======  =======  ==================  ==========

In ``func`` the two clocks are asynchronous. In ``shift`` the tester runs
both from one 100 MHz source, so they are timed as one synchronous pair
and a chain may pass from one clock to the other without a lockup latch.

On-chip variation is a derate of 0.95 early and 1.05 late on every cell and
net. The SRAM macros have a typical view only, so their cell delays take
0.90 early and 1.10 late. Timing through them is an estimate.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. The slice's timing views are written from a copy of its constraints
without the driving cell, which would otherwise count into every arc of the
view.

Top port budgets
----------------

=================================  ===========  ==============  ==============
interface                          clock        func in / out   shift in / out
=================================  ===========  ==============  ==============
core requests and responses        ``clk``      350 / 350       4,000 / 4,000
L2 read and write channels         ``clk``      450 / 450       4,000 / 4,000
register port                      ``reg_clk``  4,000 / 4,000   4,000 / 4,000
scan inputs and outputs            ``clk``      bounded         4,000 / 4,000
=================================  ===========  ==============  ==============

Every minimum delay is 0. The scan pins carry nothing in ``func``, so there
they are bounded by one shift period (10 ns), the period at which they
carry data, in place of a budget. A chain of the west slices crosses the
die twice, from the scan pins on the east edge and back, which one ``clk``
period would not cover once the slice's own clock tree is in its view. The
specification's limits give the scan pins a driver and a load in that mode
and no delay.

Slice port budgets
------------------

Every slice input is captured by a register inside the slice, and every
output comes straight from one. The top registers each signal on its side
too, in the column arbiter, the response merge, the L2 arbiter or the
register port. A hop across the slice edge is therefore one clock period
shared between two partitions.

.. list-table::
   :header-rows: 1

   * - part of the hop
     - budget
   * - top register, clock to output
     - top
   * - spine wire, up to one slice width plus half the spine (about 200 um)
     - top
   * - slice pin to the port register through one buffer at most, with its
       setup and the uncertainty
     - slice

The top's share holds the long wire, so it takes 60% of the period, 545 ps.
The slice keeps the other 364 ps, of which 25 ps are uncertainty. Each
slice port therefore has an input or output delay of 545 ps against
``clk`` and a minimum of 0. Outputs are split the same way: the slice's
register and its wire to the pin take 364 ps, and the spine wire and the
top's register take 545 ps. The budget makes the slice keep its port
registers beside its pin edge, and it leaves the top the time that its
spine wires need. The top is timed with the slice's own views, so the
split binds only the slice's layout.

In ``shift`` every slice port has the tester's 4 ns, as at the top. The
slice's sign-off configuration holds these budgets as its own port limits
(545 ps in ``func`` and 4 ns in ``shift``, each with a minimum of 0, driver
``BUFx4_ASAP7_75t_L`` and 5 fF).

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - ``set_case_analysis`` on ``scan_en``
     - each mode times only its own paths
   * - ``set_max_delay -ignore_clock_latency 909`` and ``set_false_path
       -hold`` from ``rst_n`` and ``reg_rst_n``
     - both resets are asynchronous inputs into reset synchronizers, so they
       are bounded by one ``clk`` period (one shift period in ``shift``) and
       have no hold check
   * - ``set_max_delay -ignore_clock_latency 10000`` and ``set_false_path
       -hold`` from ``scan_in`` and to ``scan_out`` at the top, in ``func``
       only
     - the scan pins carry nothing in the functional mode, so they are
       bounded by one shift period and have no hold check
   * - ``set_max_delay -ignore_clock_latency 909`` and ``set_false_path
       -hold`` between ``clk`` and ``reg_clk`` both ways, in ``func`` only
     - the register handshake crosses through two-flop synchronizers, and its
       data stand still for at least two ``clk`` periods before they are
       read, so each crossing is bounded by one ``clk`` period
   * - ``set_false_path -hold`` from ``reg_clk`` to ``clk`` at the top, in
       ``shift`` only
     - while ``scan_en`` is 1 every flop takes its scan input, so a
       functional path captures nothing, and no chain links a ``reg_clk``
       flop to a ``clk`` flop, which the floorplan check holds. The
       ``reg_clk`` tree is about 480 ps shorter, so these paths would
       otherwise miss hold by up to 427 ps. Links from ``clk`` to
       ``reg_clk`` keep their hold check. The exception names the ``clk``
       flops' data pins and, apart, the enables (``ENA``) of the register
       port's four ``clk`` clock gates (``u_clear_color_gate``,
       ``u_meta_base_gate``, ``u_read_value_gate``, ``u_config_gate``),
       whose clock-gating checks end at that pin: each gate's test enable
       takes ``scan_en``, which holds the gate open while shifting, so the
       enable gates no edge. Without it the top missed hold there by 322 ps
       at SS.

The resets and, in ``func``, the scan inputs also carry an input delay of
0. It sets no budget and only gives their bounds a start, because a path
from an input without a delay is not timed at all. No path is declared false
for setup, and no clock group removes a bound.

Flat timing
-----------

Sign-off times the top against the slice's timing views, so it leaves out
the paths inside the slices and cannot show an error in the views. ``make
flat-timing`` times the routed top and its eight routed slices as one
design. The two netlists are linked with the hierarchy kept, the slice's
SPEF is read into each of ``u_slice0`` to ``u_slice7`` by instance path,
and the top's SPEF covers the rest. Four sessions run, one for each mode
at SS and at FF, and each loads the libraries of its corner alone. Each
reads the top's SDC of its mode with propagated clocks, as sign-off does,
and repeats the slice's 10% derate on the memories, which the top's
constraints do not reach.

.. list-table::
   :header-rows: 1

   * - paths
     - sign-off, top
     - flat timing
   * - top register to top register, and the top's ports
     - timed
     - timed
   * - top register to slice register, and back
     - up to the view's arcs at the slice pins
     - through the wires and cells on both sides of the edge
   * - inside a slice
     - not timed (the slice's own run times them against its port budgets)
     - timed, with the top's clock tree ahead of the slice's
   * - reference of the port budgets
     - mean clock arrival at the top's own registers
     - mean clock arrival at every register, the slices' included

The port budgets explain most of the difference between the two runs'
figures. The slices hold about 110,000 of the 119,000 registers, and
their clock arrives earlier than at the top's own registers, by 37 ps at
SS and 22 ps at FF on the routed final RTL. Flat timing therefore reads
output setup and input hold tighter than sign-off's top run by that much,
and input setup and output hold looser. Paths between registers do not
depend on the reference, so flat timing judges those alone and reports the
port paths, which the top's sign-off run judges.

The layout flow extracts the wires once, with the platform's only set of
extraction rules, and writes one SPEF for every corner. The FF run thus
differs from the SS run in its cells alone, and its hold figures leave out
the shorter wire delays of a fast process corner.

A run fails on negative setup or hold slack between registers in either
mode at either corner, on an input file that it cannot read, on a slice instance without
the slice's module, on more than 10 nets that have loads and no
parasitics, and on a constraint that matches nothing. Unused adder
outputs drive nets without loads, which extraction leaves out, so those
nets are not counted. ``make flat-timing-bad`` gives the
check five faulty inputs and passes only if each of them fails: a clock
period of 700 ps, a missing slice SPEF, a slice SPEF cut short, an empty
slice netlist and a constraint on a port that does not exist.

Each session writes ``build/flat_timing/MODE_CORNER.rpt``. It gives the
worst slack of every path, of paths between registers, of paths across
the slice edge, from inputs and to outputs, the total negative slack, and
the worst setup and hold paths, of all paths and of those across the edge.
``FLAT_TOP`` and ``FLAT_BLOCK`` name the folders of other databases.
