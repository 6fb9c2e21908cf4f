Scan shift
==========

``make scan-shift`` ran the routed netlists ``build/lsu_slice/6_final.v``
(MD5 ``cf80488d``) and ``build/veldt_lsu/6_final.v`` (MD5 ``09481093``),
the top with the slice's netlist in all eight slices. Both were built from
the RTL of commit ``a418b69`` (checksum ``0abc9aac``). Every chain at both
levels shifts the marker and the random burst through with the length and
polarity that the netlist gives, and no output is unknown once the fill
has passed.

.. code-block:: text

   scan_chains: slice: 13797 of 13797 scan flops of its own on 4 chains
   chain 3: netlist 3450 flops not inverting, shifted 3450 cycles not inverting, 3468 bits compared: PASS
   PASS scan shift slice build/lsu_slice/6_final.v
   scan_chains: top chain 3: 14905 flops, 84 inverters, inverting, 0 top flops, u_slice3:0, u_slice3:1, u_slice3:2, u_slice3:3, 1108 top flops
   scan_chains: top: 8857 of 8857 scan flops of its own on 8 chains
   chain 3: netlist 14905 flops inverting, shifted 14905 cycles inverting, 14923 bits compared: PASS
   PASS scan shift top build/veldt_lsu/6_final.v with build/lsu_slice/6_final.v

Chains
------

The length counts scan flops, and at the top it includes the 13,797 flops
of the slice's four chains. Inverters are those in the links, each scan
flop inverting once more.

=====  =====  ======  =========  =============  ========  ======
level  chain  flops   inverters  polarity       shifted   result
=====  =====  ======  =========  =============  ========  ======
slice  0      3,449   4          inverting      3,449     PASS
slice  1      3,449   20         inverting      3,449     PASS
slice  2      3,449   32         inverting      3,449     PASS
slice  3      3,450   28         not inverting  3,450     PASS
top    0      14,904  84         not inverting  14,904    PASS
top    1      14,904  84         not inverting  14,904    PASS
top    2      14,904  84         not inverting  14,904    PASS
top    3      14,905  84         inverting      14,905    PASS
top    4      14,904  84         not inverting  14,904    PASS
top    5      14,904  84         not inverting  14,904    PASS
top    6      14,904  84         not inverting  14,904    PASS
top    7      14,904  84         not inverting  14,904    PASS
=====  =====  ======  =========  =============  ========  ======

Each top chain passes slice ``k``'s chains 0 to 3 first and then 1,107 of
the top's own flops (1,108 on chain 3). This is the order that Veldt-LSU
floorplan (Scan chains) and the record Top scan order against the RTL
give. Veldt-LSU specification (Clocks and modes) had put the top's segment
ahead of the slice, and was corrected after this run.

The bench was developed on the older pair ``build/flow2/run4/lsu_slice``
and ``build/flow2/run6/veldt_lsu``, whose slice has one flop fewer. There
every slice chain had 3,449 flops and inverted, and the top chains had
14,903 flops (14,904 on chain 3). All twelve chains passed there too.

=====================  ================  ================
figure                 older pair        this run
=====================  ================  ================
slice scan flops       13,796            13,797
slice chain lengths    4 x 3,449         3 x 3,449, 3,450
top scan flops         8,857             8,857
top chain lengths      14,903, 14,904    14,904, 14,905
time of both runs      29 s              36 s
=====================  ================  ================

Bad input
---------

``make scan-shift-bad`` on the same slice netlist failed the check on each
of its four faults, as it must:

.. code-block:: text

   scan_bad_netlist: swap: \u_merge.g_entry[3].mask[116]$_DFF_P_ and \u_merge.g_entry[3].mask[84]$_DFF_P_ exchange their scan inputs
   scan_chains: FAIL slice: 13794 of 13797 scan flops lie on the chains
   chain 0: netlist 3449 flops inverting, shifted 3446 cycles not inverting, 3472 bits compared: FAIL length 3446, the netlist gives 3449
   scan_chains: FAIL chain 0 has 0 scan loads behind net _000408_
   chain 0: netlist 3449 flops inverting, shifted 0 cycles unknown, 0 bits compared: FAIL unknown output from cycle 3448
   scan_bad_netlist: enable: \u_merge.g_entry[3].mask[116]$_DFF_P_ has its scan enable tied low
   chain 0: netlist 3449 flops inverting, shifted 1071 cycles not inverting, 5847 bits compared: FAIL unknown output from cycle 3448
   scan_bad_netlist: gate: clock gate \u_merge.g_entry[2].g_byte[25].u_byte_gate.u_icg has its test enable tied low
   chain 1: netlist 3449 flops inverting, shifted 3456 cycles inverting, 3462 bits compared: FAIL unknown output from cycle 3448

The lengths printed for a failing chain are whatever the output showed,
and mean nothing beyond the failure.

Not checked
-----------

The run is at zero delay, so it shows connection and polarity only. Hold
on the shift paths is left to the timing of mode ``shift``. The capture
cycle with ``scan_en`` at 0, a random start state and faults in the top's
netlist were not run. A flop that lies on no chain is found by the trace
alone, because the bench sees the design at its ports only.
