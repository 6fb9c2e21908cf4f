Runs
====

Each run below decided something in the layout flow. The RTL column gives
the slice netlist's cell count after synthesis, and, from ``pass-1`` on,
the checksum of the RTL sources (the MD5 of the sorted list of their MD5
sums), because the RTL was still being finished while these ran. Timing is
in ps at SS for setup and FF for hold, with 5% OCV and the uncertainties in.
Placement and clock tree figures are estimates from placement, route
figures are after extraction. Figures at the top rest on the slice's
timing views, and every path that touches an SRAM rests on its typical
view, so both are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - ``place-repair``
     - slice
     - 50,337 cells
     - placement
     - +78.8
     - 0
     - n/a
     - n/a
     - n/a
     - 43.2% before repair
   * - ``place-repair``
     - top
     - 27,635 cells
     - placement
     - -30.9
     - -86.3
     - n/a
     - n/a
     - n/a
     - 60,913 cells
   * - ``top-port-bounds``
     - top
     - 27,715 cells
     - placement
     - +65.9
     - 0
     - n/a
     - n/a
     - n/a
     - 60,865 cells
   * - ``slice-cts-hold``
     - slice
     - 50,557 cells
     - clock tree
     - +9.3
     - 0
     - +8.4
     - n/a
     - n/a
     - 54.9% after the tree
   * - ``slice-route-edge``, first route
     - slice
     - 50,557 cells
     - detailed route
     - n/a
     - n/a
     - n/a
     - 0
     - 55
     - n/a
   * - ``pass-1``
     - slice
     - 50,302 cells, ``7ce2d992``
     - GDS and views
     - +11.9
     - 0
     - +6.5
     - 0
     - 0
     - 55.5%, 60,925 cells
   * - ``pass-1``, sign-off
     - slice
     - 50,302 cells, ``7ce2d992``
     - sign-off, FAIL
     - +18.6
     - 0
     - +6.1
     - n/a
     - 0 beyond stock
     - 10,171 um2 of cells
   * - ``pass-1``, first try
     - top
     - 27,641 cells, ``7ce2d992``
     - global route
     - -95.9 after the tree
     - -2,988.7
     - +8.0
     - 1,879 gcells
     - n/a
     - 55,564 cells of its own
   * - ``pass-1``, second try
     - top
     - 27,641 cells, ``7ce2d992``
     - detailed route, stopped
     - -68.5 on global routes
     - -529.2
     - +6.7
     - 0
     - 589 pins without access
     - 60,350 cells of its own
   * - ``pass-2``
     - slice
     - 50,302 cells, ``7ce2d992``
     - GDS and views
     - +17.5
     - 0
     - +8.0
     - 0
     - 0
     - 55.9%, 60,908 cells
   * - ``pass-2``
     - top
     - 27,641 cells, ``7ce2d992``
     - GDS
     - +8.0
     - 0
     - +11.7
     - 0
     - 0
     - 70,603 cells of its own
   * - ``pass-3``
     - slice
     - 51,540 cells, ``5b8f514a``
     - GDS and views
     - +10.7
     - 0
     - +9.0
     - 0
     - 0
     - 56.4%, 62,130 cells
   * - ``pass-3``
     - top
     - 27,641 cells, ``5b8f514a``
     - GDS
     - +7.4
     - 0
     - +10.0
     - 0
     - 0
     - 60,347 cells of its own
   * - ``pass-4``
     - slice
     - 51,540 cells, ``5b8f514a``
     - sign-off, FAIL
     - +6.0
     - 0
     - +11.6
     - 0
     - 0 beyond stock
     - 10,425 um2 of cells, 63,048 cells
   * - ``pass-4``
     - top
     - 27,641 cells, ``5b8f514a``
     - sign-off, FAIL
     - -14.1
     - -41.4
     - -520.6 in shift
     - 0
     - 0 beyond stock
     - 10,263 um2 of cells, 73,028 cells
   * - ``pass-5``
     - top
     - 27,641 cells, ``5b8f514a``
     - GDS, taken back
     - -29.3
     - -1,243.2
     - +9.0
     - 0
     - n/a
     - 91,797 cells of its own
   * - ``pass-6``
     - top
     - 27,641 cells, ``5b8f514a``
     - GDS
     - +39.9
     - 0
     - +9.1
     - 0
     - n/a
     - 73,764 cells of its own
   * - ``pass-5``, sign-off
     - slice
     - 50,909 cells, final RTL
     - sign-off, FAIL (mutants, gatesim open)
     - +29.5
     - 0
     - +8.8
     - 0
     - 0 beyond stock
     - 10,274 um2 of cells

   * - ``pass-7``, sign-off
     - slice
     - 50,909 cells, ``0abc9aac`` (frozen)
     - sign-off, PASS
     - +10.2
     - 0
     - +7.8
     - 0
     - 0 beyond stock
     - 10,235 um2 of cells, 43.0% placed
   * - ``pass-7``, sign-off
     - top
     - 27,641 cells, ``0abc9aac`` (frozen)
     - sign-off, FAIL (shift hold at 4 gate enables)
     - +5.0
     - 0
     - +6.3 in func, -322 in shift
     - 0
     - 0 beyond stock
     - 27,652 cells after synthesis, 66,626 placed
   * - ``pass-8``, sign-off
     - slice
     - 50,905 cells, ``0abc9aac`` (frozen)
     - sign-off, PASS
     - +10.2
     - 0
     - +7.8
     - 0
     - 0 beyond stock
     - 10,235 um2 of cells, 43.0% placed
   * - ``pass-8``, sign-off
     - top
     - 27,644 cells, ``0abc9aac`` (frozen)
     - sign-off, PASS
     - +5.0
     - 0
     - +6.3
     - 0
     - 0 beyond stock
     - 27,644 cells after synthesis, 66,626 placed
   * - ``stress-alternate``, frozen
     - slice
     - 50,909 cells (frozen)
     - placement
     - +71.8
     - 0
     - n/a
     - n/a
     - n/a
     - 43.0% before repair
   * - ``stress-alternate``, first attempt
     - slice
     - 53,992 cells
     - placement
     - +64.6
     - 0
     - n/a
     - n/a
     - n/a
     - 45.1% before repair
   * - ``stress-alternate``, second attempt
     - slice
     - 52,128 cells
     - placement
     - +56.4
     - 0
     - n/a
     - n/a
     - n/a
     - 43.5% before repair
   * - ``stress-alternate``, kept
     - slice
     - 50,664 cells
     - placement
     - +66.8
     - 0
     - n/a
     - n/a
     - n/a
     - 43.2% before repair
   * - ``pixels-8``
     - slice
     - 51,540 cells, ``dcc46acf`` (8 pixels a cycle)
     - placement
     - +67.5
     - 0
     - n/a
     - n/a
     - n/a
     - 9,419 um2 of cells, 43.4% placed
   * - ``growth-latency``
     - top
     - 27,644 cells, ``0abc9aac`` (frozen)
     - sign-off slack check, FAIL
     - -10.2
     - -30.1
     - +8.9
     - 0
     - 0 (router)
     - 63,965 cells routed
   * - ``growth-delay-buffer``
     - top
     - 27,644 cells, ``0abc9aac`` (frozen)
     - sign-off slack check, FAIL
     - -24.7
     - -63.3
     - +6.7
     - 0
     - 0 (router)
     - 63,352 cells routed
   * - ``growth-global-hold``
     - top
     - 27,644 cells, ``0abc9aac`` (frozen)
     - sign-off slack check, PASS
     - +1.5
     - 0
     - +12.2
     - 0
     - 0 (router)
     - 62,204 cells routed
   * - ``growth-latency-global-hold``
     - top
     - 27,644 cells, ``0abc9aac`` (frozen)
     - routed, flow extraction
     - +3.0
     - 0
     - +10.2
     - 0
     - 0 (router)
     - 59,158 cells routed
   * - ``growth-delay-buffer-global-hold``
     - top
     - 27,644 cells, ``0abc9aac`` (frozen)
     - sign-off slack check, FAIL
     - -20.1
     - -51.7
     - +5.1
     - 0
     - 0 (router)
     - 57,297 cells routed

Records
-------
   * - ``pass-9``, revision A
     - slice
     - 51,100 cells, ``90435c39``
     - sign-off, clocks FAIL
     - +28.7
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 43.4% before repair
   * - ``pass-9``, revision B
     - slice
     - 53,156 cells, ``90435c39`` and patch
     - sign-off, slack PASS
     - +22.7
     - 0
     - +11.2
     - 0
     - 0 (router)
     - 44.2% before repair
   * - ``pass-9``, revision A
     - top
     - 27,644 cells, ``90435c39``
     - sign-off slack check
     - +2.6
     - 0
     - +4.3
     - 0
     - 0 (router)
     - 65,948 cells routed
   * - ``pass-10``, revision A
     - slice
     - 51,096 cells, ``90435c39``
     - sign-off, PASS
     - +0.2
     - 0
     - +11.8
     - 0
     - 0 (router)
     - 43.4% before repair
   * - ``pass-10``, revision B
     - slice
     - 53,152 cells, ``90435c39`` and patch
     - sign-off, PASS
     - +22.7
     - 0
     - +11.2
     - 0
     - 0 (router)
     - 44.2% before repair
   * - ``pass-10``, revision A
     - top
     - 27,644 cells, ``90435c39``
     - sign-off, FAIL (port skew 46.7 ps)
     - +9.8
     - 0
     - +2.4
     - 0
     - 0 (router)
     - 64,126 cells placed
   * - ``pass-11``, revision A
     - slice
     - 51,096 cells, ``90435c39``
     - sign-off, PASS; release PASS
     - +0.2
     - 0
     - +11.8
     - 0
     - 0 (router)
     - 43.4% before repair
   * - ``pass-11``, revision B
     - slice
     - 53,152 cells, ``90435c39`` and patch
     - sign-off, PASS; release PASS
     - +22.7
     - 0
     - +11.2
     - 0
     - 0 (router)
     - 44.2% before repair
   * - ``pass-11``, revision A
     - top
     - 27,644 cells, ``90435c39``
     - sign-off, FAIL (stale pending row only; port skew 29.2 ps)
     - +9.8
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 64,121 cells placed
   * - ``pass-11``, revision B
     - top
     - 27,644 cells, ``90435c39`` and patch
     - sign-off, PASS
     - +6.2
     - 0
     - +3.2
     - 0
     - 0 (router)
     - 65,594 cells placed
   * - ``release-1.0``, revision A
     - top
     - ``pass-11``'s build
     - release, PASS
     - +9.8
     - 0
     - +3.3
     - 0
     - 0 (router)
     - 64,121 cells placed
   * - ``release-1.0``, revision B
     - top
     - ``pass-11``'s build
     - release, PASS
     - +6.2
     - 0
     - +3.2
     - 0
     - 0 (router)
     - 65,594 cells placed
   * - ``top-side-pins``, ``place_pin``
     - top
     - release 1.0's netlist
     - GDS, another layout
     - +8.3 (ECO estimate)
     - 0
     - +3.4 (ECO estimate)
     - 0
     - 0 (router)
     - 61,392 cells placed
   * - ``top-side-pins``, shapes in the database
     - top
     - release 1.0's netlist
     - GDS, equal to release 1.0's
     - +7.0 (ECO estimate)
     - 0
     - +4.2 (ECO estimate)
     - 0
     - 0 (router)
     - 64,121 cells placed
   * - ``fast-clear-eco``, first layout
     - slice
     - 54,782 cells, ``90435c39`` and both patches
     - sign-off ``slack,electrical``, FAIL (port buffers)
     - +35.8
     - 0
     - +9.0
     - 0
     - n/a
     - 45.4% before repair
   * - ``fast-clear-eco``, revision B
     - slice
     - 54,782 cells, ``90435c39`` and both patches
     - sign-off, FAIL (frozen without its start file, record against 1.0)
     - +42.5
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 45.7% before repair
   * - ``fast-clear-eco``, revision B
     - top
     - 27,644 cells, ``90435c39`` and both patches
     - sign-off, FAIL (levels, on the slice's verdict)
     - +18.5
     - 0
     - +3.2
     - 0
     - 0 (router)
     - 67,355 cells placed
   * - ``release-1.1``, revision A
     - slice
     - 51,096 cells, ``90435c39``
     - sign-off, SIGNOFF PASS
     - +0.2
     - 0
     - +11.8
     - 0
     - 0 (router)
     - 43.4% before repair
   * - ``release-1.1``, revision B
     - slice
     - 54,778 cells, ``90435c39`` and both patches
     - sign-off, SIGNOFF PASS
     - +42.5
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 45.7% before repair
   * - ``release-1.1``, revision A
     - top
     - 27,644 cells, ``90435c39``
     - sign-off, SIGNOFF PASS
     - +9.8
     - 0
     - +4.2
     - 0
     - 0 (router)
     - 64,121 cells placed
   * - ``release-1.1``, revision B
     - top
     - 27,644 cells, ``90435c39`` and both patches
     - sign-off, SIGNOFF PASS
     - +18.5
     - 0
     - +3.2
     - 0
     - 0 (router)
     - 67,355 cells placed

   * - ``revision-a1-eco``, revision A1
     - slice
     - 50,668 cells, ``90435c39`` and revision A1's patches
     - routed, sign-off slack and electrical pass
     - +30.7
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 43.7% before repair
   * - ``revision-a1-eco``, revision A1, new run
     - top
     - ``90435c39`` and revision A1's patches
     - routed, sign-off clocks FAIL, port skew 50.2 ps
     - +9.2
     - 0
     - +4.5
     - 0
     - 0 (router)
     - not kept
   * - ``revision-a1-eco``, revision A1, cell ECO
     - top
     - ``90435c39`` and revision A1's patches
     - routed, sign-off timing, clocks, logic and routing checks pass
     - +6.2
     - 0
     - +3.0
     - 0
     - 0 (router)
     - 842 cells added by the ECO and its repair
   * - ``revision-a1-signoff``, revision A1
     - slice
     - 50,664 cells, ``90435c39`` and revision A1's patches
     - sign-off, SIGNOFF PASS
     - +30.7
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 43.7% before repair
   * - ``revision-a1-signoff``, revision B
     - slice
     - 54,778 cells, ``90435c39`` and revision B's patches
     - sign-off, SIGNOFF PASS
     - +42.5
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 45.7% before repair
   * - ``revision-a1-signoff``, revision A1
     - top
     - 27,635 cells, ``90435c39`` and revision A1's patches
     - sign-off, SIGNOFF PASS
     - +6.2
     - 0
     - +3.0
     - 0
     - 0 (router)
     - cell ECO on revision A's top
   * - ``revision-a1-signoff``, revision B
     - top
     - 27,635 cells, ``90435c39`` and revision B's patches
     - sign-off, SIGNOFF PASS
     - +13.3
     - 0
     - +3.1
     - 0
     - 0 (router)
     - ECO on revision A1's top

   * - ``revision-a1-rerun``, revision A1
     - slice
     - 50,664 cells, ``90435c39`` and revision A1's patches
     - sign-off, SIGNOFF PASS
     - +30.7
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 43.7% before repair
   * - ``revision-a1-rerun``, revision B
     - slice
     - 54,778 cells, ``90435c39`` and revision B's patches
     - sign-off, SIGNOFF PASS
     - +42.5
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 45.7% before repair
   * - ``revision-a1-rerun``, revision A1
     - top
     - 27,635 cells, ``90435c39`` and revision A1's patches
     - sign-off, SIGNOFF PASS, inside the one command
     - +6.2
     - 0
     - +3.0
     - 0
     - 0 (router)
     - cell ECO on revision A's top; revision B's top not run

   * - ``revision-a1-two-part``, first part, revision A1
     - slice
     - 50,664 cells, ``90435c39`` and revision A1's patches
     - sign-off, SIGNOFF PASS
     - +30.7
     - 0
     - +6.8
     - 0
     - 0 (router)
     - 43.7% before repair
   * - ``revision-a1-two-part``, first part, revision B
     - slice
     - 54,778 cells, ``90435c39`` and revision B's patches
     - sign-off, SIGNOFF PASS
     - +42.5
     - 0
     - +7.3
     - 0
     - 0 (router)
     - 45.7% before repair
   * - ``revision-a1-two-part``, first part, revision A1
     - top
     - 27,635 cells, ``90435c39`` and revision A1's patches
     - sign-off, SIGNOFF PASS, inside the one command
     - +6.2
     - 0
     - +3.0
     - 0
     - 0 (router)
     - cell ECO on revision A's top; revision B's top in the second part,
       not yet run

.. toctree::
   :maxdepth: 1

   place-repair
   top-port-bounds
   slice-cts-hold
   slice-route-edge
   top-route-spine
   pass-1
   pass-2
   pass-3
   top-scan-order
   pass-4
   pass-5
   pass-7
   pass-8
   flat-timing
   scan-shift
   stress-alternate
   growth
   pass-9
   pass-10
   pass-11
   release-1.0
   top-side-pins
   fast-clear-eco
   release-1.1
   revision-a1-eco
   revision-a1-signoff
   revision-a1-rerun
   revision-a1-two-part
