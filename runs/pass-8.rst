Eighth pass
===========

``pass-8`` ran both levels' whole sign-off again on the layouts of the
seventh pass (frozen RTL, checksum ``0abc9aac``; no layout was rebuilt),
after three changes: the shift constraints' exception to the register
port's clock-gate enables, the bench's empty-mask case, and the top's IR
drop fed where the chip's M8 straps cross its M7 straps.

Shift hold at the clock-gate enables
------------------------------------

The seventh pass left four hold misses in ``shift`` at the top, from
``reg_clk`` flops to the ``ENA`` pins of the register port's four ``clk``
clock gates (-322 ps at SS). These are clock-gating checks, whose endpoint
is the ``ENA`` pin itself, so an exception through that pin matched no
path. The shift constraints now name the four pins as ``-to`` points (commit
``7c2ce10``; the reason is in Veldt-LSU constraints, Exceptions). A run of
``signoff run --only slack,exceptions`` on the routed top then passed every
slack item and the exceptions check (16 exceptions, each matching paths):

=====================  ============  ============
figure                 pass-7        pass-8
=====================  ============  ============
shift hold, SS         -322.3 ps     +8.8 ps
shift hold, FF         -218.0 ps     +6.3 ps
func setup, SS         +5.0 ps       +5.0 ps
func hold, worst       +6.3 ps       +6.3 ps
=====================  ============  ============

Empty-mask stores
-----------------

The slice's control mutant 109 (a store with an all-zero mask taken as a
store) survived the seventh pass. The registers run now ends with
empty-mask stores to slice 0 against a resident tile, a cleared tile, an
earlier frame's tile and a closed tile, and checks that they read no
block sector, write no block at the flush, keep every block's metadata
code and leave fast-clear blocks on the new clear colour (Veldt-LSU
verification). The interface now states that such a store makes no L2
request.

Top feed points
---------------

The chip feeds the block from M8 straps at a 20 um pitch, but the top's
sign-off had fed every M7 pin. ``make top-sources`` now writes 1,712 VDD
and 1,605 VSS points where assumed chip straps cross the M7 straps
(Veldt-LSU floorplan, Top power). A run of ``signoff run --only ir`` on the
routed top:

.. code-block:: text

   drop/VDD: 0.80143 % (at most 2), 5.61 mV at u_slice0 (113.184, 272.371)
   drop/VSS: 0.86943 % (at most 2), 6.09 mV at u_slice0 (113.184, 272.019)

against 0.55% and 0.57% with every pin fed. With the slice's own 0.74% the
two levels add to 1.61% of the 3% limit.

Slice sign-off
--------------

The recorded whole run of commit ``dce15e7`` signed the slice off, with the
same figures as the seventh pass but for the mutants:

.. code-block:: text

   SIGNOFF PASS lsu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The one survivor is mutant 20, which no port can show (Veldt-LSU
verification).

Top sign-off
------------

The recorded whole run of commit ``99ef6fe``, with the slice's run above in
place for its levels check, signed the top off:

.. code-block:: text

   SIGNOFF PASS veldt_lsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   levels lsu_slice build/signoff/lsu_slice/report.json says PASS
   slack setup/func/SS 0.005005 ns (at least 0), u_rsp_column3.g_side[1].u_buffer.main_valid$_DFF_P_/QN to u_rsp_column0.g_side[1].u_buffer.u_main_gate.u_icg/ENA
   slack hold/func/SS 0.008765 ns (at least 0), core0_req_data[101] to u_ingress0.u_buffer.spare_data[101]$_DFF_P_/D
   ir drop/VSS 0.86943 % (at most 2), 6.09 mV at u_slice0 (113.184, 272.019)
   power total 299.2 mW on the run test=workload, mode func, corner TT

=====================================  ==================================
item                                   figure
=====================================  ==================================
setup, worst over modes and corners    +5.0 ps (func, SS)
hold, worst                            +6.3 ps (FF)
clock latency and skew, own registers  548 ps, 50.2 ps at SS; port skew
                                       18.0 ps (limit 45.5)
mutants caught, general and control    27 of 30 (90%), 15 of 20 (75%)
coverage, lines and branches           99.9%, 99.6%
IR drop at the chip's M8 crossings     0.87% (6.09 mV), limit 2.0%
power on the workload                  299.2 mW, each slice at its own
                                       run's 36.84 mW
routing                                0 opens, shorts or rule
                                       violations on 72,005 nets
DRC                                    0 beyond the 14 rules that stock
                                       blocks break (274,015 markers, 602
                                       of 3,008 windows)
cells                                  27,644 after synthesis, 66,626
                                       placed; 433,610 over both levels
=====================================  ==================================

What the run leaves out, by its own notes: the top is timed through the
slice's Liberty views, not flat (``make flat-timing`` covers that: +23.1 ps
setup and +8.9 ps hold between registers); the memories have typical
timing views only and no layout, so paths through them, their power and the
IR drop are estimates; there is no LVS deck, so the GDS was traced to the
cells' and the slices' pins without device extraction, and the slices were
not checked inside; the DRC deck ran on 602 of 3,008 windows; one RC set
serves SS and FF; glitch power is not counted. The top's mutant survivors
are the eight of the seventh pass (Veldt-LSU verification).

Both levels of revision A now give SIGNOFF PASS. Revision B is not built.

Bench after the sign-off runs
-----------------------------

After both whole runs, the bench gained the background-cleaning and stall
cases for the top's mutant survivors (commit ``94d133f``; Veldt-LSU
verification). The checks that read the bench were run again on that
commit at both levels (``signoff run --only
bench,coverage,mutants,gatesim,power,goals``), and all passed:

=====================================  ==================  ==================
figure                                 whole runs above    ``94d133f``
=====================================  ==================  ==================
top mutants, general and control       27 of 30, 15 of 20  28 of 30, 17 of 20
slice mutants, general and control     29 of 30, 20 of 20  29 of 30, 20 of 20
top coverage, lines and branches       99.9%, 99.6%        99.9%, 99.6%
top power on the workload              299.2 mW            299.1 mW
slice power on the workload            36.84 mW            36.48 mW
bench figures (store rate, encode,     1.016, 8, 7         1.016, 8, 7
load hit)
=====================================  ==================  ==================

The layouts, constraints and RTL did not change, so the layout and timing
checks of the whole runs stand for this commit; the whole runs themselves
were not repeated on it.

Clean rebuild
-------------

A fresh clone of commit ``94d133f``, with an empty build folder, rebuilt
both levels to GDS with ``make slice-final top-final`` in 606 s. Every
result that sign-off reads matched the signed-off build: the synthesized
netlists, ``final.def`` of both levels, the slice's LEF and its three
Liberty views and the top's SPEF had the same MD5 sums, and
``scripts/gds_compare.py`` found both GDS files the same record by record
apart from their write dates:

.. code-block:: text

   gds_compare: 13696234 and 13696234 records, same apart from dates
   gds_compare: 46048399 and 46048399 records, same apart from dates

The script fails on the slice's GDS against the top's and on a copy of
the slice's GDS with one bit flipped. ``make signoff`` itself, which adds
both sign-off runs and the project's checks to this rebuild, was not run
whole in one command; its sign-off steps are the two whole runs above,
made on the same inputs.
