Release 1.1
===========

``release-1.1`` is the whole ``make signoff`` run that signs off release
1.1: revision B with its second patch, ``eco/fast_clear.patch``, which
takes partial stores into fast-cleared tiles at one store a cycle without
a refill (Veldt-LSU specification, Stores into fast-clear blocks), and
revision A as released at 1.0. Release 1.1 is commit ``294ba95`` on
main, which this run built and judged. The run's record and this
document were committed after it.

The run
-------

The run was made from a clean clone of commit ``294ba95`` with ``build/``
a fresh link, ``SIGNOFF_RECORD=1`` and nothing else changed, started at
12:26 on a machine of 15 cores and 47 GB, as ``make signoff`` schedules
it: revision A's slice to GDS, its sign-off run beside the layouts of the
top and of revision B's slice and top, revision B's slice sign-off run
beside the own checks, and each top's sign-off run alone. It took
5 hours 9 minutes and ended ``23 passed, 0 failed``:

=================================  ==========  ========  ===========  ============
step                               started     time      peak memory  result
=================================  ==========  ========  ===========  ============
revision A's slice to GDS          12:26:32    225 s     1.7 GB       PASS
revision A's slice, sign-off       12:30:17    2,732 s   24.9 GB      SIGNOFF PASS
revision A's top to GDS            12:30:17    867 s     4.7 GB       PASS
slice and top feed points          12:44:44    3 s       0.0 GB       PASS, both
                                                                      unchanged
revision B's slice ECO             12:44:47    181 s     1.8 GB       PASS
revision B's top ECO               12:47:48    474 s     4.2 GB       PASS
revision B's slice, sign-off       13:15:49    3,078 s   24.9 GB      SIGNOFF PASS
own checks, 13 steps, to 13:36:19  13:15:49    1,230 s   2.9 GB       all PASS
                                                         (stress)
revision A's top, sign-off         14:07:07    6,621 s   28.1 GB      SIGNOFF PASS
revision B's top, sign-off         15:57:28    5,899 s   29.8 GB      SIGNOFF PASS
=================================  ==========  ========  ===========  ============

The peaks are the sums of the proportional set sizes of each step's
processes. The machine's used memory, logged every 30 s from 13:43 on,
peaked at 33.9 GB, in revision A's top run.

.. code-block:: text

   SIGNOFF PASS lsu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsu_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS veldt_lsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS veldt_lsu_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Each run wrote its figures to the clone's ``runs/signoff.csv``, so its
``record`` check compared nothing. The clone lay outside the project's
folder, where no locked limits stand beside it, so the ``lock`` check had
nothing to compare with at any level. The limits files have not changed
since ``294ba95``, and the lock check passed at all four levels on main
beside the locked limits (commit ``c832a95``, ``--only lock``).

Each sign-off report lists the SHA-256 of every file that its run read.
Every listed file outside ``build/`` equals its copy at ``294ba95`` (41
files at revision A's levels, 12 at revision B's, read with ``git show``).

The stress run, among the own checks, held revision B to the
specification's bound on the cleared-tile streams:

.. code-block:: text

   revision a: FIGURE store_rate_streams_after_clear_bursts 0.236
   revision a: FIGURE store_rate_clear_then_draw 0.131
   revision b: FIGURE store_rate_streams_after_clear 1.028
   revision b: FIGURE store_rate_streams_after_clear_bursts 1.000
   revision b: FIGURE store_rate_clear_then_draw 0.213
   2 passed, 0 failed

Before and after
----------------

Release 1.0's figures are those of its whole run and release runs (run
record Release 1.0); the rates before are ``make stress`` on release 1.0's
revision B with the cleared-tile phase as resized (run record Fast-clear
ECO). Revision A's figures equal release 1.0's in every row.

========================================  ===============  ===============
figure, revision B                        release 1.0      release 1.1
========================================  ===============  ===============
cleared-tile streams over whole bursts    0.236            1.000
(bound 1.0)
cleared-tile streams at the ports         0.264            1.028
clear-then-draw, 16 tiles a core          0.130            0.213
(at most 0.5)
resident interleaved streams over whole   1.000            1.000
bursts, at the ports                      1.050            1.050
slice cells after synthesis               53,152           54,778
slice registers                           14,012           14,168
slice utilization at placement            44.2%            45.7%
slice cells placed                        n/a              67,475
slice setup at SS, both modes             +22.7 ps         +42.5 ps
slice hold, worst (FF)                    +11.2 ps         +7.3 ps
slice port-register skew at SS            8.9 ps           36.6 ps
slice power on the workload               36.4 mW          36.7 mW
slice IR drop                             0.74%            0.74%
top setup at SS, func                     +6.2 ps          +18.5 ps
top hold, worst (FF)                      +3.2 ps          +3.2 ps
top port-register skew at SS              29.2 ps          29.2 ps
top power on the workload                 296.3 mW         298.4 mW
top IR drop                               0.86%            0.87%
top cells placed                          65,594           67,355
mutants, slice (general, control)         29/30, 20/20     28/30, 20/20
mutants, top (general, control)           28/30, 16/20     28/30, 15/20
========================================  ===============  ===============

The cleared-tile rate before is that of the phase as resized to FC-3's
window, on release 1.0's revision B (0.236 over whole bursts); the
phase as it stood at 1.0 gave 0.264 at the ports. Every figure of revision
A's two levels equals release 1.0's: slice setup +0.2 ps and hold +11.8
ps, top setup +9.8 ps and hold +3.3 ps, 36.4 mW and 296.2 mW, 64,121 cells
placed at the top, and the same mutation figures.

Revision B's top caught one control mutant fewer than at 1.0: two of its
survivors, 103 and 104, sit in the patch's lines of the fast-clear path in
slices 2 and 5, where the bench sent no partial stores at rate.

What the patch costs
--------------------

The patch adds 1,626 cells after synthesis (+3.1%), 156 registers and
244 um2 of cell area. Revision B places at 45.7% of the slice's core less
memories, against 44.2% at 1.0, inside revision A's frozen outline, pins,
memories and grid, which the ``frozen`` check holds at both levels.

Hand-off
--------

``make handoff`` ran in a second clean clone of ``294ba95`` with a fresh
build folder, beside the whole run's slice sign-off run (about 29 minutes, peak
4.7 GB). It rebuilt every level of both revisions to GDS and wrote the 12
hand-off files of each revision and level with their checksums. Its
layouts equal the whole run's: the slices' ``6_final.def``, netlists,
LEFs and timing views and the tops' ``6_final.odb``, ``6_final.def`` and
netlists have the same bytes, the tops' SPEF differs only in its date, and
``scripts/gds_compare.py`` finds each of the four GDS files the same apart
from dates. The hand-off views therefore belong to the signed-off
layouts.

CI
--

CI (``.ci/run`` in a fresh clone with an empty HOME, nothing else on the
machine) passed 14 of 14 steps in 1,047 s at commit ``e8465a4``, main
after the release with the bench's later cases, in the three groups of
commit ``c832a95``. The last group, the slice's and revision B's function
checks, took 1,047 s, revision B's bench 741 s of it.

What stays open
---------------

* Revision A's cleared-tile rate stays a weakness of revision A: 0.236
  stores a cycle over whole bursts, 0.261 at the ports and 0.131 for
  clear-then-draw, since it refills every block of a cleared tile, one at
  a time in a slice.
* Clear-then-draw runs at 0.213 on revision B, under the bound of 0.5 and
  under the specification's estimate of 0.33. The cause, the wait for each
  missed CLEAR's metadata write-back, is inferred from the figure.
* The whole run's mutation checks left survivors: mutants 17 and 20 at
  revision B's slice, whose aimed tests did not reach them, mutant 20 at
  revision A's slice, and at the tops the ones that Veldt-LSU verification
  lists, 103 and 104 in revision B's fast-clear path among them. Cases
  that catch 17, 100, 103 and 104 were added on main after the release,
  and mutant 20 was found to be reached by no legal input. The bench
  with all of them has not been through a mutation check.
* Two stream patterns into cleared tiles, found after the run, fall short
  of one store a cycle on revision B, which the banks allow for both:
  whole-word stores into the odd words (0.762) and streams that mix
  cleared and resident tiles (0.722 at the lowest), reported by the
  stress run on main after the release (Veldt-LSU specification, Stores
  into fast-clear blocks). The specification sets them no limit, and the
  causes are written down there as open items.
* The ``lock`` check compared nothing in this run (above).
* A livelock that revision B's patch removes, a load behind a waiting head
  cancelling the picks' writes, may exist in revision A's frozen RTL; 79
  random seeds on revision A did not reproduce it.
* The slices' timing views come from the place-and-route tool's own
  extraction and may be a few ps optimistic, every corner's SPEF in the
  hand-off is a copy of the one extraction, the routed ECO's margins rest
  on trials, and figures through the SRAMs rest on their typical-only
  views.
* The sign-off command's release bars (``make signoff-release``) were not
  run on this build; with the pending list empty they differ from the
  plain run by the ``record`` check alone.
