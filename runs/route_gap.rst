Rebuild of commit 8751455 (retry column gap, denser M5)
=======================================================

Every routed run of the frozen RTL had kept two M4 spacing markers where the two retry SRAMs of a column abut, and the project's drop script missed VSS by 0.5 mV (runs/route_gated.rst, runs/checks_gated.rst). Commit 8751455 stands the rows of each retry column 1.92 um apart and puts the M5 straps on a 4.32 um pitch in place of 5.4 um. This rebuild took that commit from the floorplan to GDS with ``make finish FLOW_TIMEOUT=6h`` on a clean clone (8 threads), and then ran the ECO stage.

Synthesis was not run again. Its inputs (RTL, synthesis settings, ABC script and platform set-up) are the same in content as in the rebuild of commit ec24a59, so its results were copied from that run and the flow started at the floorplan. ``make signoff`` runs synthesis too.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Floorplan
     - 4 min
     - 1.2 GB
     - core 221.832 x 147.960 um, retry rows at y = 107.04 and 63.12 um; floorplan drop estimate 12.4 mV VDD, 15.3 mV VSS
   * - Global placement, chains stitched
     - 14 min
     - 2.0 GB
     - 16 chains, 32 scan port buffers, 87 crossing endpoints kept off chain ends
   * - Resizing and detailed placement
     - 10 min
     - 1.6 GB
     - scan-enable tree of 546 buffers, scan_mode behind 4 repeaters
   * - Clock tree and repair
     - 14 min
     - 2.2 GB
     - +0.12 ps setup, +13.40 ps hold, 6,374 hold buffers
   * - Global route and repair
     - 27 min
     - 3.5 GB
     - no overflow, -12.4 ps setup (201 endpoints, TNS -1.47 ns), 342 more hold buffers
   * - Detailed route
     - 94 min
     - 26.2 GB
     - no marker after 54 iterations
   * - Finish
     - 10 min
     - 3.9 GB
     - +7.43 ps setup, hold met, no slew, capacitance or fanout violation, in the flow's own report

The floorplan check passes on the placed database with the rule for the gap (commit 114ee27).

Global route
------------

The denser M5 straps took 7% of the M5 resource and 6% of M3, whose tracks the via stacks under the straps block. Usage stayed under 51% on every layer.

.. code-block:: text

   M2    510781   246090   48.18%   0 / 0 / 0
   M3    647144   329688   50.95%   0 / 0 / 0
   M4    739933   205778   27.81%   0 / 0 / 0
   M5    600542   160865   26.79%   0 / 0 / 0
   M6    522376    84886   16.25%   0 / 0 / 0
   M7    497276    29721    5.98%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 777994 um

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39080.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 530.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 3.       (30th to 34th iteration)
   [INFO DRT-0199]   Number of violations = 1.       (35th to 52nd, 7 twice)
   [INFO DRT-0199]   Number of violations = 0.       (53rd iteration)
   Total wire length = 616992 um.

The M4 markers at the retry SRAMs did not appear. The last marker, from the 35th iteration on, was M3 spacing between a scan-enable leaf net and VSS, and the router cleared it in its last iteration. Detailed routing took 17 minutes less than in the rebuild of commit ec24a59.

ECO stage
---------

The stage's own views before any change (commit aa40af1 onwards, same figures in every try):

.. code-block:: text

   eco: before
   worst slack max 7.48
   worst slack min 1.52
   eco: 32 endpoints under 10.0 ps of hold slack in function and 5 in shift, 0 pins over 304.0 ps of slew
   eco: 0 signal nets at the router's last markers
   eco: setup repair swapped the Vt of 1 cells and resized 0
   worst slack max 13.73
   eco: 4 delay cells up to eco_hold_919073 before u_ring_node.in_data[0]$_DFF_P_/SI at -5.1 ps of hold slack in shift

Detailed routing of the ECO stopped three times before it ran through:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets routed again
     - Result
   * - 1, commit 8751455, the changed cells' nets only
     - 75
     - DRT-1231 on ``u_nop_builder.nop_crc[8]`` pin SE, 10 minutes into routing
   * - 2, commit b20aabf, the same session routed again after the stop
     - all
     - the router had taken up every wire before it stopped, so the retry was a full detailed route (39,100 markers in its first iteration); stopped by hand
   * - 3, commit aa40af1, cells within 0.5 um in the same row and the stopped pin's net
     - 180
     - DRT-1231 on ``u_retry_buffer.replay_beat_last[1]`` pin SE
   * - 4, commit 2c7adb1, cells within 2 um and both stopped pins' nets
     - 1,331 (of 793 cells)
     - routed clean in 23 minutes

Both stopped pins are scan-enable pins of untouched flops near new delay cells, on leaf nets of the scan-enable tree. Routing such a net anew got past the first of them. The fourth try ran ``flow/eco.tcl`` and ``do-6_report do-gds`` by hand on the database that the finish stage wrote, with 6_eco_unroute.txt as the earlier tries had left it (the two scan-enable leaf nets), which is the retry that ``make eco`` of commit 2c7adb1 makes. The shift hold list of the first try's ``flow/eco_shift.tcl`` session was used, since its database was the same.

The fourth try put in 42 delay cells, 32 for functional endpoints in one round and 10 for the five shift endpoints, and swapped the Vt of one cell for setup.

.. code-block:: text

   eco: 1331 nets routed again, with those of 793 cells near changed ones
   [INFO DRT-0199]   Number of violations = 5100.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 807.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.      (6th iteration)
   eco: after
   worst slack max 15.12
   worst slack min 7.70
   eco: after the ECO 6 endpoints under 10.0 ps and 0 under 0 ps of hold slack in function, 0 pins over 304.0 ps and 0 over 320.0 ps of slew

.. list-table::
   :header-rows: 1

   * - Figure, the stage's own view
     - Before
     - After
   * - Setup WNS
     - +7.48 ps
     - +15.12 ps
   * - Hold WNS, function
     - +1.52 ps
     - +7.70 ps
   * - Hold WNS, shift
     - -5.07 ps
     - not timed again in the stage
   * - Router markers
     - 0
     - 0

What this record does not cover: the shift hold figure after the stage and every check of the final database are signoff's (runs/signoff_gap.rst).
