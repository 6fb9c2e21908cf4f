Revisions A1 and B, one run in two parts
========================================

``revision-a1-two-part`` is the third whole ``make signoff`` run on
revisions A1 and B, made so that one run judges all four levels inside the
command although a whole run (about 7 hours on this machine) takes longer
than a session's work may run before it lands. Its first part is a whole
``make signoff`` from a clean clone of commit ``4b97059`` with ``build/`` a
fresh link, ``SIGNOFF_RECORD=1`` and nothing else changed, stopped between
its sign-off steps. Its second part is to be ``SIGNOFF_RECORD=1
SIGNOFF_REUSE=4b97059 make signoff`` in the same clone, brought to a later
commit of main that changes no input of any step. That run makes every
step again as make's content stamps decide, and lets a level's sign-off
run of the first part stand only where ``scripts/signoff_reuse.py`` finds
the command's version, every file that its report lists as read, with its
SHA-256, and its configuration unchanged (commits ``f7f7717`` to
``877180a``). This record holds the first part; the second has not run.

The first part
--------------

The run started at 21:42:05 on a machine of 15 cores and 47 GB, as ``make
signoff`` at ``4b97059`` schedules it.

=================================  ==========  ========  ===========  ============
step                               started     time      peak memory  result
=================================  ==========  ========  ===========  ============
revision A's slice to GDS          21:42:05    259 s     1.8 GB       PASS
revision A1's slice ECO            21:46:24    178 s     1.8 GB       PASS
design descriptions of the copies  21:49:22    2 s       0.0 GB       PASS
revision A1's slice, sign-off      21:49:24    3,579 s   27.7 GB      SIGNOFF PASS
revision A's top to GDS            21:49:24    891 s     4.6 GB       PASS
slice and top feed points          22:04:15    4 s       0.0 GB       PASS, both
                                                                      unchanged
revision A1's top ECO              22:04:19    502 s     2.9 GB       PASS
revision B's slice ECO             22:12:41    206 s     1.7 GB       PASS
revision B's top ECO               22:16:07    599 s     4.1 GB       PASS
revision B's slice, sign-off       22:49:03    5,226 s   22.7 GB      SIGNOFF PASS
own checks, 6 of 13 steps          22:49:03    to        3.9 GB       5 PASS,
                                               23:51:03               1 stopped
revision A1's top, sign-off        00:16:09    9,837 s   28.2 GB      SIGNOFF PASS
revision B's top, sign-off         not run                            stopped
=================================  ==========  ========  ===========  ============

The own checks beside revision B's slice run were stopped at 23:51:03,
during their sixth step, the random-mask stress run: floorplan, flat
timing, scan shift and four-state of revision A1 and the stress run had
passed. At the pace of that step (the stress run took 2,036 s, against
1,184 s at ``351b52d``) the own checks would, by estimate, have held
revision A1's top run back until about 00:45, and it would then have ended too close to the
time set for committing this record. Since the second part makes every own
check again, and no own check's result is carried over, stopping them lost
nothing that counts. Revision A1's top run then began when revision B's
slice run ended, and ran alone.

The run was then stopped at 03:00:06, when revision A1's top step had
written its result and revision B's top step had just begun, because that
step, about 2 hours 20 minutes alone, would have ended after the time set
for committing this record. Revision A1's top run took 9,837 s, against
8,422 s alone at ``351b52d``: its timing checks ended at 5,987 s, against
4,026 s.

.. code-block:: text

   SIGNOFF PASS lsu_slice_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsu_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS veldt_lsu_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every figure that the runs recorded equals that of the earlier runs, so
the clone's ``runs/signoff.csv`` is the same bytes as the committed file.
The only figure that differs is the bench's simulation time, which is not
recorded: 43.0 s and 46.6 s at revision A1's and revision B's slices and
48.7 s at revision A1's top. The surviving mutants are the same: mutant 20
at both slices and 8, 18, 91, 98 and 101 at revision A1's top (Veldt-LSU
verification, Results), with 29 of 30 and 20 of 20 caught at each slice
and 28 of 30 and 17 of 20 at the top. The files that the reports list as
read differ
from those of the rerun of ``95d008b`` only in the GDS files, which carry
the date they were written.

The second part
---------------

``scripts/signoff_reuse.py``, run in the clone on the first part's
reports, lets all three runs stand: both slices (45 files read unchanged
each) and revision A1's top (51), each by version 1.6d with its
configuration as at ``4b97059``. In the second part, revision A's slice and
top, the ECOs and the feed points are expected to be no-ops of make's
content stamps, so that the files that those reports read keep their
SHA-256. ``make -n`` cannot show that, since it takes a netlist target
whose recipe is empty, and which is rewritten only when its contents
change, as remade, and lists every later stage. In the first part itself,
``make slice-sources`` and ``make top-sources``, whose prerequisites are
the slice's views and the top's grid, ran in 2 s each after the layouts,
so the real chains were up to date. The second part's step times will
show it; a layout rebuilt there changes its GDS, whose date is in it, and
the sign-off runs that read it are then made again. The own checks run
again in full beside revision B's slice step, which then ends at once, and revision B's top runs alone: about 1
hour 15 minutes and 2 hours 20 minutes.

What stays open
---------------

* Revision B's top has no sign-off run inside ``make signoff`` until the
  second part runs. Its verdict stands from the run of ``351b52d`` (run
  record Revision A1 sign-off), on the same layout and the same netlist,
  run after the command.
* The run is in two parts: the sign-off runs of the first part stand in
  the second only by the reuse decision, which compares the files that
  each report lists as read, not every file that the command may have
  read outside the project (the kit and the command's own files, covered
  by its version alone).
* The two stress misses stand open in ``signoff/pending``, so ``make
  signoff`` does not pass, and no release is made.
* The sign-off command's release bars (``make signoff-release``) were not
  run on this build.
