Whole rebuild of commit ec24a59 (park gates)
============================================

This rebuild takes the frozen RTL, with the park gates of commit 47d0617, from synthesis to GDS. It ran with ``make finish FLOW_TIMEOUT=6h`` on a clean clone of commit ec24a59 (8 threads), which is what ``make signoff`` of that commit runs before sign-off. Commit ec24a59 adds a slew margin of 10% to every repair, after the 25 slew pins of the rebuild of commit 126867f. The ECO stage and the sign-off runs came afterwards, from later commits that change only the ECO stage (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis
     - 22 min
     - 2.2 GB
     - 15,645 um2 of cells
   * - Floorplan
     - 5 min
     - 1.2 GB
     - core 221.832 x 147.960 um at 48.00%, die 223.992 x 150.120 um (33,626 um2)
   * - Global placement, chains stitched
     - 22 min
     - 2.0 GB
     - 16 chains (clk 10,332 flops, ring_clk 326), 32 scan port buffers, 87 crossing endpoints kept off chain ends
   * - Resizing and detailed placement
     - 11 min
     - 1.5 GB
     - scan-enable tree of 546 buffers, scan_mode behind 4 repeaters; WNS 0 (worst +37.9 ps)
   * - Clock tree and repair
     - 17 min
     - 2.1 GB
     - +4.76 ps setup, +13.77 ps hold, 6,297 hold buffers
   * - Global route and repair
     - 41 min
     - 3.5 GB
     - no overflow, -12.1 ps setup (352 endpoints), no hold violation, 312 more hold buffers
   * - Detailed route
     - 111 min
     - 27.9 GB
     - 2 markers after 50 iterations
   * - Finish
     - 14 min
     - 3.8 GB
     - -25.9 ps setup (TNS -180 ps), one hold endpoint (-3.8 ps), no slew violation, in the flow's own report

Clock tree
----------

The park gates move most registers behind the three gated trees. Only 583 sinks stay on the free register tree, against 6,920 in the rebuild of commit 126867f.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"    Sinks 583    Path depth 3 - 4
   [INFO CTS-0098] Clock net "clk_tx"      Sinks 6421   Path depth 4 - 5
   [INFO CTS-0098] Clock net "clk_store"   Sinks 2700   Path depth 4 - 5
   [INFO CTS-0098] Clock net "clk_rx"      Sinks 1527   Path depth 3 - 4
   [INFO CTS-0098] Clock net "ring_clk"    Sinks 351    Path depth 2 - 3
   cts: after repair
   worst slack max 4.76
   worst slack min 13.77

Global route
------------

.. code-block:: text

   M2    510606   246960   48.37%   0 / 0 / 0
   M3    687711   342324   49.78%   0 / 0 / 0
   M4    745570   201179   26.98%   0 / 0 / 0
   M5    646794   157763   24.39%   0 / 0 / 0
   M6    522376    84995   16.27%   0 / 0 / 0
   M7    497276    22902    4.61%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 776130 um

Setup repair at global route ended at its iteration limit with -12.1 ps. The worst endpoints were ring-domain flops.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36293.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 472.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 2.       (50th iteration)
   Total wire length = 616410 um.

The two markers are the M4 pair at the stacked retry SRAMs that every routed run has kept (runs/eco_first.rst gives the geometry).

Finish
------

.. code-block:: text

   finish report_wns          wns max -25.93
   finish report_tns          tns max -180.38
   max slew violation count 0
   hold violation count 1     (hub_release_channel[1] to u_rx_store.u_buffers.release_channel[1], -3.84 ps)

The worst setup path runs inside the receive checker, from ``port_data[68]`` to ``current_first[23]``, both on ``clk_rx``. Its scan flop drives 16.5 fF through QN with a 216 ps slew, and the ``INVx1`` after it drives 8.3 fF with a 139 ps slew, so two weak drivers on long routed nets take 260 ps. The flow had seen this path met at global route, where those nets were estimated shorter. The ECO stage was given a setup repair by sizing and Vt moves for it (commit 4c832c4).

ECO stage
---------

The ECO stage ran on the run's final database with the scripts of commit ebf419c (8 threads). Its first session (``flow/eco_shift.tcl``) had run with commit dc1ddd2's scripts, and the ECO session of that commit stopped on a slew pin that was an output port (fixed in ebf419c). The shift list and the extracted SPEF of that first session were reused, since their inputs had not changed.

.. code-block:: text

   eco: shift mode
   worst slack min -5.78
   eco: 4 endpoints under 10 ps of hold slack in shift
   eco: before
   worst slack max -25.93
   worst slack min -0.67
   eco: 20 endpoints under 10.0 ps of hold slack in function and 4 in shift, 7 pins over 304.0 ps of slew
   eco: 2 signal nets at the router's last markers
   [INFO RSZ-0094] Found 15 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   worst slack max 16.06
   eco: 4 delay cells up to eco_hold_719066 before u_ring_node.in_data[0]$_DFF_P_/SI at -5.8 ps of hold slack in shift
   eco: 55 nets routed again
   [INFO DRT-0199]   Number of violations = 286.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 2.     (20th iteration)
   eco: after
   worst slack max 15.99
   worst slack min -1.82
   eco: after the ECO 2 endpoints under 10.0 ps and 1 under 0 ps of hold slack in function, 0 pins over 304.0 ps and 0 over 320.0 ps of slew

One Vt swap on the checker path took setup from -25.9 to +16.0 ps. Hold took 28 delay cells, 20 for functional endpoints in one round and 8 for the four shift endpoints, and two slew drivers were mended. Detailed routing of the 55 changed nets took 24 minutes.

One functional endpoint is still 1.8 ps short after extraction: wdata_in[30] of ``u_rx_data_3``, fed from ``data_write_pair[94]`` through ``_087250_``. The slew repair had put ``eco_slew_019087`` (``BUFx6f``) behind that inverter after the hold cells were chosen, and the stronger driver shortened the path. Commit 0f9ec37 runs the slew repair before hold. No run has tried it yet.

Second ECO pass
---------------

To try the mend of the last hold endpoint, the ECO stage of commit 03b7fc7 (slew repair before hold) ran once more, by hand with ``make eco`` on 6 threads, on a copy of the database that the first pass wrote. ``make signoff`` runs the stage once, so this database is not what a rebuild gives.

.. code-block:: text

   eco: shift mode
   worst slack min 12.58
   eco: 0 endpoints under 10 ps of hold slack in shift
   eco: before
   worst slack max 15.99
   worst slack min -1.82
   eco: 2 endpoints under 10.0 ps of hold slack in function and 0 in shift, 0 pins over 304.0 ps of slew
   eco: round 1, eco_hold_019088 before u_rx_store.u_buffers.u_rx_data_3.u_macro/wdata_in[30] at -1.8 ps of hold and 435.0 ps of setup slack
   eco: round 1, eco_hold_119089 before u_rx_store.u_buffers.u_rx_data_2.u_macro/wdata_in[30] at 5.2 ps of hold and 532.9 ps of setup slack
   eco: 6 nets routed again
   eco: after
   worst slack max 16.01
   worst slack min 10.25
   eco: after the ECO 0 endpoints under 10.0 ps and 0 under 0 ps of hold slack in function, 0 pins over 304.0 ps and 0 over 320.0 ps of slew

Two delay cells closed hold with 10.25 ps to spare in the stage's own view. Detailed routing went from 64 markers after its first iteration down to the two macro markers, in 27 minutes, 13 of them for pin access over the whole design.
