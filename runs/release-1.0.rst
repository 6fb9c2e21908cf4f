Release 1.0
===========

``release-1.0`` ends the whole run of the eleventh pass (run record
Eleventh pass): the sign-off command with its release bars (``--release``)
at both levels of both revisions, on that run's build. Release 1.0 is
commit ``f5095ad`` on main.

What the runs read
------------------

The whole ``make signoff`` run was made from a clean clone of commit
``52cf89d`` with ``build/`` a fresh link and ``SIGNOFF_RECORD=1``. Before
revision B's top was judged, the clone took commit ``e49be98``, which
empties ``signoff/pending`` and changes nothing else, and the run's record
was written into the clone's ``runs/signoff.csv``. Commit ``96865f9``
commits that record and documents; its RTL, constraints, flow, scripts,
configurations and pending list are those that every run below read.
Each sign-off report lists the SHA-256 of every file it read: for the
four runs of the whole run and the four release runs, every listed file
outside ``build/`` equals its copy at ``96865f9`` (41 files at revision
A's levels, 12 at revision B's, read with ``git show``). The files under
``build/`` are the whole run's, from ``52cf89d``, whose design and flow
files are the same as at ``96865f9``. Commit ``f5095ad`` adds to
``96865f9`` the hand-off target's fix and this release's documents, which
no sign-off run reads; the same comparison against ``f5095ad`` finds every
listed file equal too.

The release runs
----------------

Each release run writes to a folder of its own
(``build/signoff/NAME_release``), as ``make signoff-release`` does, on
ten cores at the tops and six at the slices. The slices' runs went beside
the tops' runs of the whole run (run record Eleventh pass). The tops' runs
went one after the other (memory), in this pass:

=====================  ==============  ========  ==============================
level                  verdict         time      checks
=====================  ==============  ========  ==============================
``lsu_slice``          SIGNOFF PASS    3,106 s   29 passed
``lsu_slice_revb``     SIGNOFF PASS    3,056 s   30 passed
``veldt_lsu``          SIGNOFF PASS    7,115 s   30 passed
``veldt_lsu_revb``     SIGNOFF PASS    7,458 s   31 passed
=====================  ==============  ========  ==============================

.. code-block:: text

   SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lsu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS veldt_lsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS veldt_lsu_revb: 31 passed; not applicable: antenna, rebuilt, faults

A release run makes every check of a plain run and adds the ``record``
check, which compares the main figures with ``runs/signoff.csv``, and an
open item fails it. Revision A's top therefore passes here every check
that failed in the whole run, whose only miss was the stale pending row
(run record Eleventh pass): its clocks check passed 16 of 16 items, the
port-register skew at SS 29.2 ps against the bound of 45.45 ps
(``u_l2_arbiter.write_done_valid[0]`` at 594.1 ps against a mean of
623.3 ps, none of 2,764 port registers over). Its figures equal the whole
run's, since the layout is the same:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3377 s
   PASS  clocks       16 of 16 items passed, 6130 s
   PASS  drc          3 of 3 items passed, 4577 s
   PASS  lvs          7 of 7 items passed, 2831 s
   PASS  ir           2 of 2 items passed, 6489 s
   PASS  routing      6 of 6 items passed, 7099 s
   PASS  record       20 of 20 items passed, 0 s

=======================================  ===============  ===============
figure, revision A's top                 value            limit
=======================================  ===============  ===============
setup at SS, func                        +9.8 ps          0
output setup at SS, func                 +79.2 ps         0
hold at SS, TT, FF, both modes           +3.3, +6.5,      0
                                         +4.2 ps
port-register skew at SS, ``clk``        29.2 ps          45.45 ps
IR drop, VSS                             0.86%            2.0%
power on the workload                    296.2 mW         reported
placed cells                             64,121           reported
router violations, DRC                   0, 0             0
=======================================  ===============  ===============

Revision B's top passes the same way, its figures equal to its whole
run's (run record Eleventh pass). It passes one check more than revision
A's top, ``frozen``, which holds it to revision A's outline, pins, pin
order and what its top keeps:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 502 s
   PASS  slack        36 of 36 items passed, 4209 s
   PASS  clocks       16 of 16 items passed, 6254 s
   PASS  drc          3 of 3 items passed, 3582 s
   PASS  lvs          7 of 7 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 7145 s
   PASS  routing      6 of 6 items passed, 7436 s
   PASS  record       20 of 20 items passed, 0 s

=======================================  ===============  ===============
figure, revision B's top                 value            limit
=======================================  ===============  ===============
setup at SS, func                        +6.2 ps          0
hold at SS, TT, FF, both modes           +19.8, +12.0,    0
                                         +3.2 ps
port-register skew at SS, ``clk``        29.2 ps          45.45 ps
IR drop                                  0.86%            2.0%
power on the workload                    296.3 mW         reported
placed cells                             65,594           reported
router violations, DRC                   0, 0             0
=======================================  ===============  ===============

Revision B's top ran beside the hand-off build below, on ten cores, the
build on four threads a stage.

Rebuilt from a clean checkout
-----------------------------

``make handoff`` ran in a clean clone of ``96865f9`` with a fresh build
folder and four threads a stage, beside revision B's release run. It
rebuilds every level of both revisions to GDS, the tops' routed ECO
included, and then writes the hand-off views. The first attempt stopped
at revision A's top view at SS: the top's timing views read the top's own
extraction, ``6_final.spef``, which the hand-off target did not list as a
prerequisite since the routed ECO began to write it after
``6_final.odb`` (``cannot read build/veldt_lsu/6_final.spef``, after
978 s). With the prerequisite added (the tools commit ahead of this
record), the same command completed in 964 s more and wrote the 12 views
of each revision and level into ``build/handoff/`` with their checksums
(``files.md5``).

That second build's layouts equal the whole run's, which the sign-off
runs above judged:

=================================  ====================================
file, each of the four levels      against the whole run's build
=================================  ====================================
``final.gds``                      same apart from the dates in its
                                   headers (``scripts/gds_compare.py``)
``6_final.def`` (slices),          same bytes
``6_final.odb`` (tops)
``6_final.spef`` (tops)            same apart from its ``*DATE`` line
timing views and LEF of the        same bytes
slices
=================================  ====================================

The sign-off command itself was not run again on the second build.

CI
--

CI (``.ci/run`` in a fresh clone with an empty HOME) passed 14 of 14 steps
at ``f5095ad`` and at ``ea0ab43`` on main, side by side, in about 22
minutes each.

Whole run from a clean checkout of ``4cc3a0b``
----------------------------------------------

A later whole ``make signoff`` from a clean checkout of ``4cc3a0b`` (main
after the release, with the design, constraints and flow of ``f5095ad``),
``build/`` a fresh link, on a machine of 15 cores and 47 GB, took about
4 hours and ended ``21 passed, 2 failed``:

=======================  ====================================================
step                     result
=======================  ====================================================
revision A's slice       SIGNOFF PASS, 28 checks, 2,108 s; setup +0.248 ps,
                         hold +11.849 ps, 36.41 mW, as at 1.0
revision A's top         SIGNOFF PASS, 29 checks, 6,517 s; setup +9.766 ps,
                         hold +3.26 ps, 296.22 mW, as at 1.0
revision B's slice       ended after 394 s: the out-of-memory killer took
                         the sign-off command's Python process (7.3 GB)
                         while revision A's slice run, the top's layout and
                         three bench compiles of about 3.7 GB each went
                         side by side
revision B's top         SIGNOFF FAIL: ``power``, ``ir`` and ``levels`` could
                         not read revision B's slice report, and ``record``
                         failed on the unmeasured ``power_mw``; every other
                         check passed (setup +6.166 ps, hold +3.177 ps)
layouts and the own      all 19 PASS, the stress run and the abstract
checks                   comparison included
=======================  ====================================================

The design therefore rebuilds to release 1.0's figures, and revision A's
top passes inside the one command. The command as scheduled did not fit
the machine's memory: the Eleventh pass's whole run had passed by the
timing of its steps alone: the machine's used memory, logged every
30 s beside that run (the log is not kept), reached 38.6 GB with both
slice runs and the top's layout side by side, and 45 GB with revision A's
top run alone, in its ir and routing checks. ``make signoff``
now runs the two slices' sign-off runs one after the other, the first
beside the layouts and the second beside the own checks, and each top
alone; it writes each step's time and peak memory (the sum of the
proportional set sizes of the step's processes, ``scripts/peak_memory.py``)
into its result, and it marks a top whose slice run failed as not run
instead of spending two hours on a run that must fail. That schedule has
not yet been run whole.

What stays open
---------------

* Revision A's top gave SIGNOFF FAIL inside the whole ``make signoff`` run,
  on the stale pending row alone; its SIGNOFF PASS comes from the sign-off
  command run again with the release bars on the same build, not from
  that one command.
* The weaknesses of run record Eleventh pass stand: the slices' timing
  views come from the place-and-route tool's own extraction and may be a
  few ps optimistic, and the routed ECO's margins rest on trials.
* ``make handoff`` was not run by the whole run and failed at ``96865f9``
  as described above; CI does not run it.
* The whole ``make signoff`` as scheduled at 1.0 did not fit a machine of
  47 GB (above); its new schedule is untried whole.
