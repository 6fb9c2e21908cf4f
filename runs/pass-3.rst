Third pass
==========

``pass-3`` ran a newer copy of the RTL (checksum ``5b8f514a``, 51,540
slice cells) with a buffer on every port of both levels (``buffer_ports``,
with the case analysis on ``scan_en`` lifted). The slice grew by 1,238
cells, and its utilization before repair rose to 44.4%, outside the
specification's 43% within one point in the same outline. The floorplan
check fails on it until the outline is derived again at RTL freeze.

=======================  ===============  ===============
figure                   slice            top
=======================  ===============  ===============
setup at placement       +67.5            +8.2
setup after the tree     +8.1             -52.6
setup on global routes   -45.1            -145.8
setup, routed, repaired  +18.5            +7.4
setup, final (SS)        +10.7            +7.4
hold, final (FF)         +9.0             +10.0
global route overflow    0                0
router violations        0                0
SLVT                     8.5%             6.2%
cells                    62,130           60,347 of its own
=======================  ===============  ===============
