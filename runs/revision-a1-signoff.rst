Revision A1 sign-off
====================

``revision-a1-signoff`` is the whole ``make signoff`` run on revisions A1
and B, with the three mends of run record Revision A1 ECO: revision A's
layouts rebuilt from the frozen RTL, revision A1's and revision B's ECOs
on them, the sign-off command at all four levels and the project's own
checks. It was made from a clean clone of commit ``351b52d`` with
``build/`` a fresh link, ``SIGNOFF_RECORD=1`` and nothing else changed.
The run's record and this document were committed after it.

The run
-------

The run started at 07:35:13 on a machine of 15 cores and 47 GB, as
``make signoff`` schedules it. Every layout and every check below the tops
ran in that one command. The two tops' sign-off steps did not:

* ``make signoff`` at ``351b52d`` does not build revision A1's top netlist,
  ``build/a1/veldt_lsu/synth.v``, which both tops' sign-off configurations
  read for their ``size`` and ``equiv`` checks and from which no ECO is
  built. Revision A1's top sign-off run reported the missing file at
  once (``ERROR size``, ``ERROR equiv``), and the run was stopped four
  minutes into that step.
* In the same clone, the committed rule ``make build/a1/veldt_lsu/synth.v``
  then built the netlist in 4 s. It is the same bytes as the netlist that
  the level-by-level runs of Revision A1 ECO read (SHA-256
  ``98f76c78...``).
* The two tops' sign-off steps then ran with the functions and commands of
  ``scripts/signoff_all.sh`` at ``351b52d``, one after the other, from
  09:57.

Commit ``f2b3b5c`` makes ``a1-top-final`` and ``revb-top-final`` build that
netlist, so that ``make signoff`` builds it. A whole ``make signoff`` run
of that commit has not been made.

=================================  ==========  ========  ===========  ============
step                               started     time      peak memory  result
=================================  ==========  ========  ===========  ============
revision A's slice to GDS          07:35:14    246 s     1.8 GB       PASS
revision A1's slice ECO            07:39:20    178 s     1.8 GB       PASS
design descriptions of the copies  07:42:18    1 s       unmeasured   PASS
revision A1's slice, sign-off      07:42:19    3,373 s   22.4 GB      SIGNOFF PASS
revision A's top to GDS            07:42:19    862 s     4.6 GB       PASS
slice and top feed points          07:56:41    5 s       0.0 GB       PASS, both
                                                                      unchanged
revision A1's top ECO              07:56:46    524 s     3.1 GB       PASS
revision B's slice ECO             08:05:30    190 s     1.8 GB       PASS
revision B's top ECO               08:08:40    544 s     4.2 GB       PASS
revision B's slice, sign-off       08:38:32    4,252 s   23.0 GB      SIGNOFF PASS
own checks, 13 steps, to 09:52:17  08:38:32    4,425 s   3.5 GB       11 PASS,
                                                         (stress)     2 OPEN
revision A1's top, sign-off        09:57:32    8,422 s   29.0 GB      SIGNOFF PASS
revision B's top, sign-off         12:17:54    8,221 s   30.9 GB      SIGNOFF PASS
=================================  ==========  ========  ===========  ============

The peaks are the sums of the proportional set sizes of each step's
processes. The tops took 8,422 s and 8,221 s, against 6,621 s and 5,899 s
at release 1.1, and the run ended at 14:34:55. Of the 26 steps, 24 passed
and the two open steps stand in ``signoff/pending``, so the count is ``24
passed, 2 open, 0 failed`` and ``make signoff`` cannot pass: the design is
not signed off as a whole while those two misses stand.

.. code-block:: text

   SIGNOFF PASS lsu_slice_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lsu_slice_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS veldt_lsu_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS veldt_lsu_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Each run wrote its figures to the clone's ``runs/signoff.csv``, which is
committed with this record, so its ``record`` check compared nothing.
Revision B's slice wrote the same figures as at release 1.1.
The routed pictures ``lsu_slice_a1_final.png`` and
``veldt_lsu_a1_final.png`` in ``runs/`` are drawn from this run's
layouts. The
clone lay outside the project's folder, where no locked limits stand
beside it, so the ``lock`` check had nothing to compare with at any level.
The limits files have not changed since ``351b52d``, and the lock check
passed at all four levels on main beside the locked limits (``--only
lock``, at commit ``e07d06b``).

Each sign-off report lists the SHA-256 of every file that its run read.
Every listed file outside ``build/`` equals its copy at ``351b52d`` (12
files at each level, read with ``git show``).

The own checks
--------------

=============================  =========  ===========================================
step                           result     what it showed
=============================  =========  ===========================================
floorplan, revision A1         PASS       0 failed at the placed and routed slice and
                                          the routed top; utilization 43.7%
flat timing, revision A1       PASS       between registers: SS setup +13.0 ps, hold
                                          +3.4 ps; FF hold +1.4 ps
scan shift, revision A1        PASS       eight top chains of 14,913 or 14,914 flops
                                          shifted and compared
four-state, revision A1        PASS       core_reset, register_reset
stress                         PASS       the streams' bounds, 2 passed
stress, random masks           OPEN       0.968 to 0.985 stores a cycle on seeds 1
                                          to 8 of both revisions, against 1.0
stress, load cost              OPEN       1.906 to 2.031 cycles a load, 2.031 on
                                          seed 4 of both revisions, against 2.0
floorplan, revision B          PASS       0 failed; utilization 45.7%, reported
flat timing, revision B        PASS       between registers: SS setup +20.1 ps, hold
                                          +23.0 ps; FF hold +2.3 ps
scan shift, revision B         PASS       eight top chains of 15,275 or 15,276 flops
                                          shifted and compared
four-state, revision B         PASS       core_reset, register_reset
abstracts, pin for pin         PASS       no pin difference between revision A1's
                                          and revision B's slice views
the comparison on bad input    PASS       fails on a moved and on a renamed pin
=============================  =========  ===========================================

At ``351b52d`` the stress script labels revision A1's copy ``a``, and
``make revb-fourstate`` passes a plusarg that the bench does not read, so
its two runs judged revision B's RTL with revision A's expectations. Both
are mended after the run (commits ``4d4111d`` and ``e07d06b``), and the
mended ``make revb-fourstate`` passes both runs with the bench compiled
for revision B.

.. code-block:: text

   revision a: FIGURE store_rate_alternate_streams 1.050
   revision a: FIGURE store_rate_alternate_streams_bursts 1.000
   revision a: FIGURE store_rate_streams_after_clear_bursts 0.236
   revision a: FIGURE store_rate_clear_then_draw 0.131
   revision b: FIGURE store_rate_alternate_streams 1.050
   revision b: FIGURE store_rate_alternate_streams_bursts 1.000
   revision b: FIGURE store_rate_streams_after_clear 1.028
   revision b: FIGURE store_rate_streams_after_clear_bursts 1.000
   revision b: FIGURE store_rate_clear_then_draw 0.213
   revision b: FIGURE store_rate_whole_odd_words_after_clear_bursts 0.762
   revision b: FIGURE store_rate_mixed_streams_bursts 0.722
   2 passed, 0 failed

Before and after
----------------

Release 1.1's figures are those of its whole run (run record Release
1.1), revision A's in the first column against revision A1's.

========================================  ==============  ==============  ==============  ==============
figure                                    A, release 1.1  A1, this run    B, release 1.1  B, this run
========================================  ==============  ==============  ==============  ==============
slice cells after synthesis               51,096          50,664          54,778          54,778
slice utilization at placement            43.4%           43.7%           45.7%           45.7%
slice setup at SS, both modes             +0.2 ps         +30.7 ps        +42.5 ps        +42.5 ps
slice hold, worst (FF)                    +11.8 ps        +6.8 ps         +7.3 ps         +7.3 ps
slice port-register skew at SS            29.7 ps         25.9 ps         36.6 ps         36.6 ps
slice power on the workload               36.4 mW         36.5 mW         36.7 mW         36.7 mW
slice IR drop                             0.74%           0.74%           0.74%           0.74%
slice mutants (general, control)          29/30, 20/20    29/30, 20/20    28/30, 20/20    29/30, 20/20
top cells after synthesis                 27,644          27,635          27,644          27,635
top setup at SS, func                     +9.8 ps         +6.2 ps         +18.5 ps        +13.3 ps
top hold, SS, TT, FF                      +3.3, +6.5,     +3.3, +6.5,     +22.8, +12.2,   +22.9, +14.5,
                                          +4.2 ps         +3.0 ps         +3.2 ps         +3.1 ps
top port-register skew at SS              29.2 ps         29.3 ps         29.2 ps         29.4 ps
top power on the workload                 296.2 mW        297.2 mW        298.4 mW        298.4 mW
top IR drop                               0.86%           0.86%           0.87%           0.87%
top mutants (general, control)            28/30, 16/20    28/30, 17/20    28/30, 15/20    28/30, 18/20
========================================  ==============  ==============  ==============  ==============

Revision A1's top survivors are mutants 8, 18, 91, 98 and 101, revision
A's survivors under the same numbers, each the same expression in the same
slice. Veldt-LSU verification (Results) gives for each why no check at the
ports can fail on it. The mends change none of the lines that those
arguments rest on; for mutant 101, read again on revision A1's register
port, the configuration bus still holds the CTRL address through
``rst_n``, since no access is taken while it is low. Revision B's top survivors are
9, 18, 91 and 97, the same four of revision A's under revision B's
numbers (Veldt-LSU verification, Results); its mutant 100 is caught. Revision B's slice is the same layout as at release 1.1, and its
figures are the same but for the mutants: mutant 17 is caught now, and mutant 20
survives at both slices. Mutant 20 lets a whole word go straight into its
bank also while its block is in FILL and in a cycle in which a refill
starts; Veldt-LSU verification (Results) gives why no legal input makes
that write wrong and no check at the ports can fail on it.

What stays open
---------------

* ``make signoff`` at ``351b52d`` did not build revision A1's top netlist;
  the tops' sign-off steps ran after it was built by its committed rule,
  outside the one command (above). The make rules are mended in
  ``f2b3b5c``, which has not run whole.
* The two stress misses stand open in ``signoff/pending`` with their
  causes: the random-mask store rate (0.968 to 0.985 stores a cycle) and
  the load cost in interleaved streams (2.031 cycles a load on seed 4).
  ``make signoff`` therefore does not pass, and no release is made.
* The ``lock`` check compared nothing in this run (above).
* The bench's runs took 46 s at the slices, over the 40 s above which the
  sign-off command notes that its gate-level and mutation checks grow slow.
* The sign-off command's release bars (``make signoff-release``) were not
  run on this build.
* The slices' timing views come from the place-and-route tool's own
  extraction and may be a few ps optimistic, and figures through the
  SRAMs rest on their typical-only views.
