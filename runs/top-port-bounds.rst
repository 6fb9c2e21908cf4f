Top port bounds
===============

After placement repair the top missed on three kinds of path.

.. code-block:: text

   scan_out[0] (output)                  909.00  939.95  -30.95 (VIOLATED)
   core0_req_ready (output)              559.00  564.48   -5.48 (VIOLATED)
   u_l2_arbiter.u_write.credits[4]$_DFF_P_/D  855.27  871.44  -16.17 (VIOLATED)

``scan_out[0]`` is driven by slice 0's last chain, 900 um west of the scan
pins, through 24 buffers. In ``func`` the scan pins carry nothing and were
bounded by one ``clk`` period, which a chain of the west slices cannot
meet once the slice's own tree is in its view. ``core0_req_ready`` was
timed from ``rst_n``: the top gates every handshake output with the reset
pin, so that a port refuses transfers from the first moment of a reset,
and that path had only 559 ps under the general bound from ``rst_n``.

Fix
---

In ``func`` the scan pins are bounded by one shift period (10 ns), the
period at which they carry data. The paths from ``rst_n`` to the handshake
outputs keep one period inside the block on top of their port's budget
(1,259 ps for the core ports and 1,359 ps for the L2 channels), as
``reg_ack`` already did from ``reg_rst_n``. Both are written up in Veldt-LSU
constraints (Exceptions).

Results
-------

==============================  ===========  ==========
figure                          before       after
==============================  ===========  ==========
WNS at placement (top)          -30.9 ps     +65.9 ps
TNS at placement (top)          -86.3 ps     0
SLVT                            4.5%         4.8%
==============================  ===========  ==========

The credit counter path met in the same run, at +66 ps.
