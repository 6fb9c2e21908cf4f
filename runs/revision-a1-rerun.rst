Revision A1 rerun
=================

``revision-a1-rerun`` is the second whole ``make signoff`` run on
revisions A1 and B, made to close the gap of run record Revision A1
sign-off: at ``351b52d`` the command did not build revision A1's top
netlist, which both tops' sign-off configurations read. It was made from a
clean clone of commit ``95d008b`` with ``build/`` a fresh link,
``SIGNOFF_RECORD=1`` and nothing else changed. ``95d008b`` holds the make
rules of ``f2b3b5c``, which build that netlist, and a schedule that tried
to let the two tops' sign-off runs share the machine. The run's record and
this document were committed after it.

The run was stopped at 20:25:57, 2 s after revision A1's top step ended and
before revision B's top step began, because that step, about 2 hours 20
minutes alone, would have ended after the time set for committing this
record. So this run judged every level but revision B's top inside the one
command, and its count is 25 steps passed and 2 open, with revision B's top
not run.

The run
-------

The run started at 15:40:27 on a machine of 15 cores and 47 GB.

=================================  ==========  ========  ===========  ============
step                               started     time      peak memory  result
=================================  ==========  ========  ===========  ============
revision A's slice to GDS          15:40:27    222 s     1.7 GB       PASS
revision A1's slice ECO            15:44:09    159 s     1.8 GB       PASS
design descriptions of the copies  15:46:48    1 s       unmeasured   PASS
revision A1's slice, sign-off      15:46:49    3,899 s   23.2 GB      SIGNOFF PASS
revision A's top to GDS            15:46:49    863 s     4.6 GB       PASS
slice and top feed points          16:01:12    4 s       0.0 GB       PASS, both
                                                                      unchanged
revision A1's top ECO              16:01:16    496 s     2.9 GB       PASS
revision B's slice ECO             16:09:32    183 s     1.8 GB       PASS
revision B's top ECO               16:12:35    543 s     4.2 GB       PASS
revision B's slice, sign-off       16:51:48    3,250 s   30.6 GB      SIGNOFF PASS
                                               12 cores
revision A1's top, sign-off        17:45:58    9,597 s   28.8 GB      SIGNOFF PASS
own checks, 13 steps, to 19:45:43  17:45:58    7,185 s   3.9 GB       11 PASS,
                                                                      2 OPEN
revision B's top, sign-off         not run                            stopped
=================================  ==========  ========  ===========  ============

The peaks are the sums of the proportional set sizes of each step's
processes, and ``build/signoff_all/NAME.peak.tsv`` now holds each step's
memory every 5 s.

Revision A1's top ECO built the top netlist inside the command, by the rule
that ``f2b3b5c`` added (``cmp -s build/a1/veldt_lsu/synth/synth.v
build/a1/veldt_lsu/synth.v || cp ...`` in its log). It is the same bytes as
at ``351b52d`` (SHA-256 ``98f76c78...``), and revision A1's top run read it
for its ``size`` and ``equiv`` checks, which passed. So the gap of the
first run is closed for revision A1's top. Revision B's top reads the same
file, but its step did not run.

.. code-block:: text

   SIGNOFF PASS lsu_slice_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsu_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS veldt_lsu_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The schedule
------------

``95d008b`` ran revision B's slice alone on 12 cores, the own checks beside
revision A1's top, and revision B's top once revision A1's had run 65
minutes with 34 GB free, on the reading of the first run that a top's run
keeps the machine busy only in its first hour (its layout windows side by
side) and then runs one tool at a time. The memory series of this run
shows why it cannot serve: from its tenth minute to its end, revision A1's
top run held 17.5 to 28.8 GB, and 20 GB or more in all but 23 of its 1,537
samples, the sign-off command's own process about 20 GB of it (20.2 GB
resident at 19:44). So 34 GB were never free beside it, and revision B's
top could only follow it. Revision
B's slice run alone on 12 cores took 3,250 s at 30.6 GB, against 4,252 s
at 23.0 GB on six beside the own checks; but the own checks beside
revision A1's top took 7,185 s against 4,425 s in the first run (the
three stress steps 2,074, 2,309 and 2,182 s, against 1,184, 1,443 and
1,298), and revision A1's top took 9,597 s against 8,422 s. The
schedule is therefore back to that of ``351b52d`` after this run: the
slices' runs one after the other, beside the layouts and then beside the
own checks, and each top's run alone. The memory series stays.

With both tops alone, a whole run takes about 7 hours on this machine:
about 2 hours 15 minutes below the tops and 2 hours 20 minutes for each
top. Two tops' runs do not fit side by side in its 47 GB, and two slices'
runs were ended by the out-of-memory killer once, so the four sign-off
runs go one after another, and at their shortest measured times (3,373,
3,250, 8,422 and 8,221 s) they alone take 6 hours 28 minutes.

The own checks
--------------

The own checks gave the figures of the first run, step for step:

=============================  =========  ===========================================
step                           result     what it showed
=============================  =========  ===========================================
floorplan, revision A1         PASS       0 failed; utilization 43.7%
flat timing, revision A1       PASS       between registers: SS setup +13.0 ps, hold
                                          +3.4 ps; FF hold +1.4 ps
scan shift, revision A1        PASS       eight top chains shifted and compared
four-state, revision A1        PASS       core_reset, register_reset
stress                         PASS       the streams' bounds, 2 passed
stress, random masks           OPEN       0.968 to 0.985 stores a cycle on seeds 1
                                          to 8 of both revisions, against 1.0
stress, load cost              OPEN       1.906 to 2.031 cycles a load, 2.031 on
                                          seed 4 of both revisions, against 2.0
floorplan, revision B          PASS       0 failed; utilization 45.7%, reported
flat timing, revision B        PASS       between registers: SS setup +20.1 ps, hold
                                          +23.0 ps; FF hold +2.3 ps
scan shift, revision B         PASS       eight top chains shifted and compared
four-state, revision B         PASS       core_reset, register_reset
abstracts, pin for pin         PASS       no pin difference between revision A1's
                                          and revision B's slice views
the comparison on bad input    PASS       fails on a moved and on a renamed pin
=============================  =========  ===========================================

Figures
-------

Both slices wrote the same figures as in the first run: revision A1's
slice +30.7 ps setup at SS, +6.8 ps hold at FF, port-register skew
25.9 ps, 36.54 mW, IR drop 0.74%, mutants 29 of 30 and 20 of 20; revision
B's +42.5 ps, +7.3 ps, 36.6 ps, 36.68 mW, 0.74%, 29 of 30 and 20 of 20.
Revision A1's top wrote the same figures too: +6.2 ps setup at SS, hold
+3.3, +6.5 and +3.0 ps at SS, TT and FF, port-register skew 29.3 ps,
297.2 mW, IR drop 0.86%, mutants 28 of 30 and 17 of 20. The survivors are
the same as in the first run: mutant 20 at both slices, and 8, 18, 91, 98
and 101 at revision A1's top (Veldt-LSU verification, Results).

Each run wrote its figures to the clone's ``runs/signoff.csv``, which
came out the same bytes as the committed file, since every recorded figure
equals the first run's. The bench's simulation time, which is not a
recorded figure, was 47.0 s and 50.5 s at revision A1's and revision B's
slices and 45.7 s at revision A1's top, against 46 s, 46 s and 41.0 s in
the first run, all over the 40 s above which the sign-off command notes
that its gate-level and mutation checks grow slow. The clone lay outside the project's folder,
where no locked limits stand beside it, so the ``lock`` check had nothing
to compare with; on main at ``95d008b`` it passed at all four levels
(``--only lock``). Each sign-off report lists the SHA-256 of every file
that its run read, and every listed file outside ``build/`` equals its
copy at ``95d008b`` (12 files at each level, read with ``git show``).

What stays open
---------------

* Revision B's top has no sign-off run inside one whole ``make signoff``
  command. Its verdict stands from the first run (run record Revision A1
  sign-off), on the same layout and the same netlist, run after the
  command.
* A whole run takes about 7 hours, longer than the time within which a
  session's work must land, so it needs a session that starts it at once
  and lands after it.
* The two stress misses stand open in ``signoff/pending``, so ``make
  signoff`` does not pass, and no release is made.
* The sign-off command's release bars (``make signoff-release``) were not
  run on this build.
