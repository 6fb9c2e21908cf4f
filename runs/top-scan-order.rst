Top scan order against the RTL
==============================

The top's sign-off run of ``pass-3`` failed equivalence and the RTL check
at the slices' first scan inputs:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed
         fail macros: 8 of 4008 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], u_slice6/scan_in[0], u_slice5/scan_in[0], u_slice4/scan_in[0], u_slice3/scan_in[0] and 3 more
   FAIL  rtl          5 of 6 items passed
         fail macros: 8 of 4008 macro inputs differ from the RTL: u_slice7/scan_in[0], ...

Diagnosis
---------

The RTL feeds ``u_slice<k>.scan_in[0]`` from ``scan_in[k]`` and joins the
slice's four chains in order, and the layout had put the top's own segment
between the two. A slice pin is compared as a macro input, and
``[[inserted]]`` takes only ports, so the layout must leave every slice pin
where the RTL puts it.

Fix
---

Each top chain now runs through its slice's chains first and then through
the top's segment, which ends in the scan output's port buffer. Each chain
starts behind its scan input's port buffer. A check of ``equiv``, ``rtl``,
``crossings`` and ``structure`` on the new layout then showed two more
faults:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[3], scan_out[7]
   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to u_slice7.scan_in[0] (clk)

The first stitch had moved ``scan_out[3]`` and ``scan_out[7]`` to other
nets, and the nets that they left kept the ports' names, which the netlist
reads as the ports. Such a net is now renamed after stitching. The second
needs a ``[[crossing]]`` entry (scheme ``static``, modes ``func``), because
in ``func`` the scan inputs are bounded and not timed against ``clk``, and
now reach a slice pin directly.

=====================  ======================  ======================
check                  segment first           slice first
=====================  ======================  ======================
equiv                  FAIL, 8 macro inputs    PASS
rtl                    FAIL, 8 macro inputs    PASS
=====================  ======================  ======================
