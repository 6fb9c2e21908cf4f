Fifth pass
==========

``pass-5`` took the slice of the final RTL (``PIXELS_PER_CYCLE`` = 4,
50,909 cells after synthesis, 61,258 placed) through the whole flow and the
whole sign-off run, recorded with ``--record`` in ``runs/signoff.csv``. The
top was not run again.

.. code-block:: text

   SIGNOFF FAIL lsu_slice (not signed off): 22 passed; failed: coverage, mutants, power, ir, record; open: gatesim
   figures: ... synth_cells=50905 cell_area_um2=10274 power_mw=36.496 period_ns=0.909 setup_slack_ns=0.029477 hold_slack_ns=0.008776

Every layout, timing and deck check passed: lock, size, structure,
placement, grid, crossings, design, lvs, equiv, rtl, electrical,
parasitics, corners, slack (36 items, both modes, every corner), macros,
bench, routing, drc, exceptions, constrained, clocks and sdc. Coverage,
power, the IR drop and the record passed too, and failed only because their
pending rows from the fourth pass had not been removed, which they now are.

=========================  ===========  ===========
figure                     pass-4       pass-5
=========================  ===========  ===========
setup slack, sign-off      +6.0 ps      +29.5 ps
hold slack, sign-off       +11.6 ps     +8.8 ps
clock skew                 n/a          29.2 ps
power (workload)           not run      36.5 mW
static IR drop             not run      0.56%
router violations          0            0
=========================  ===========  ===========

Two checks are open. The mutation check drew from the slice's modules
alone and caught 25 of 30 (85% needed), where the top's draw over the same
RTL catches 27 of 30. Gate-level runs failed from three of four random
starts:

.. code-block:: text

   fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL 8 errors, first at cycle 1, workload, start: core 0 gets a response with tag 57, which no load holds

The bench took a response in the first cycle of reset, before the reset had
reached the response register, which from a random start holds anything.
The bench now takes nothing while the reset pin is low. The gate-level runs
have not been repeated with it.

The IR drop was judged with every M6 pin shape of the slice fed, not only
at the top's M7 crossings, so it does not yet show the drop along M6
between crossings.
