xtc_top ECO on the routed top, first run (not finished)
=======================================================

``make top-final NUM_CORES=10`` at ff4d1f3 with ``flow/xtc_top/names.tcl``
(see ``xtc_top_route_3``), on the routed top of ``xtc_top_route_3``.
``eco_extract.tcl`` renamed the names SPEF cannot carry, wrote the renamed
database and extracted it (68,658 nets) in a session of its own;
``eco.tcl`` read that SPEF for both corners.

Timing on the routed top
------------------------

In the flow's mode (one SDC, ``scan_en`` free), read by ``eco.tcl`` before
any repair:

.. code-block:: text

   eco.tcl: setup at slow, routed
   m_cmp_tdata[11] (output)             1424.84 1505.26  -80.42 (VIOLATED)
   u_issue/_7772__split17/ENA (ICGx1_ASAP7_75t_R) 1587.34 1661.42  -74.07 (VIOLATED)
   u_state_skid/u_buffer/entries[2][271]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1664.59 1738.01  -73.42 (VIOLATED)
   eco.tcl: hold at slow, routed
   u_issue/port_record[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  912.83  867.01  -45.83 (VIOLATED)
   u_issue/held_record[313]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  882.03  849.14  -32.89 (VIOLATED)
   eco.tcl: hold at fast, routed
   u_status/frames[23]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)  746.26  650.72  -95.54 (VIOLATED)
   u_status/frames[14]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)  743.27  674.88  -68.39 (VIOLATED)
   worst slack max -80.4
   worst slack min -95.5
   tns max -3021.5

At global route, with the sign-off SDC, the top had read -66.9 ps setup and
-17.7 ps hold (``xtc_top_grt_5``). The routed wires cost about 14 ps of
setup on the same port paths, and hold moved most at the fast corner, on
``u_status``'s scan and scan-enable pins, whose clocks come late off the
register tree's long last-level nets.

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 514 slew violations.
   [INFO RSZ-0038] Inserted 143 buffers in 514 nets.
   [INFO RSZ-0094] Found 94 endpoints with setup violations.
   [INFO RSZ-0051] Resized 96 instances: 33 up, 0 up match, 0 down, 63 VT
   [INFO RSZ-0046] Found 1781 endpoints with hold violations.
       final |       0 |    2224 |            0 |    +0.2% | -84.679 | -114.588 | u_status/frames[23]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 2224 hold buffers.
   eco.tcl: repairs took 93 s
   eco.tcl: 5091 cells added or resized
   eco.tcl: unrouted 9920 nets of changed cells and 5 nets at markers

Setup repair reports +0.7 ps only on the new nets' wire-load estimate; hold
repair stopped at -84.7 ps on ``u_status/frames[23]``'s scan input.

Route, and why the run stopped
------------------------------

The detailed route of the 9,920 unrouted nets among the kept wires passed
over the whole die as the flow's first iteration does, and no faster:

.. code-block:: text

       Completing 10% with 1633 violations.
       elapsed time = 00:05:37, memory = 27206.39 (MB).
       Completing 20% with 2512 violations.
       elapsed time = 00:09:47, memory = 26846.40 (MB).

At about 27 GB it could not run beside the top's whole sign-off run, which
was started then and given the memory; the kernel ended the ECO (exit 137)
after about ten minutes of routing. No ECO database exists, so the top's
sign-off run judged the flow's own routed top (``xtc_top_signoff_1``).

What the next run needs
-----------------------

About an hour of detailed route alone, with the machine to itself; and a
hold repair that can reach ``u_status``, whose misses come from the clock
tree rather than from the data paths.
