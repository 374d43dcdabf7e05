Whole rebuild of commit 126867f
===============================

``make signoff`` ran on a clean clone of the repository, 8 threads for the flow (``NUM_CORES``), from synthesis to GDS. It started at commit abea3ee. While synthesis ran, commit 126867f (scan port buffers, scan_mode repeaters, chain 15's shift ports on ring_clk) was pulled into the clone, before the floorplan stage read any of its files, so the layout is that commit's. Later commits up to ec98f10 were pulled during detailed routing; they change the bench, records and the project's own checks, and a flow option that is off by default.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis
     - 18 min
     - 2.2 GB
     - 84,323 cells, 15,642 um2
   * - Floorplan
     - 3 min
     - 1.2 GB
     - die 223.94 x 150.12 um, 10,656 flops swapped to scan flops
   * - Global placement, chains stitched
     - 14 min
     - 2.0 GB
     - 16 chains (clk 10,330 flops, ring_clk 326), 32 scan port buffers
   * - Resizing and detailed placement
     - 11 min
     - 1.6 GB
     - scan-enable tree of 546 buffers, scan_mode behind 3 repeaters; WNS 0 (worst +41.2 ps)
   * - Clock tree and repair
     - 13 min
     - 2.1 GB
     - +1.97 ps setup, +14.61 ps hold, 6,416 hold buffers
   * - Global route and repair
     - 24 min
     - 3.3 GB
     - no overflow, WNS 0 (worst +0.69 ps), no hold violation, 17,429 um2 (53%)

Clock tree
----------

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"   Sinks 6920   Leaf buffers 582   Path depth 5 - 6
   [INFO CTS-0098] Clock net "clk_tx"     Sinks 2718   Leaf buffers 244   Path depth 4 - 5
   [INFO CTS-0098] Clock net "clk_rx"     Sinks 1523   Leaf buffers 136   Path depth 3 - 4
   [INFO CTS-0098] Clock net "ring_clk"   Sinks 349    Leaf buffers 23    Path depth 2 - 3
   cts: after repair
   worst slack max 1.97
   worst slack min 14.61

The tree took 6,416 hold buffers against 4,080 in the routed run of commit 8ce2944. That run's global placement had been made before ``flow/wire_rc.tcl`` was set, so the two placements differ.

Global route
------------

.. code-block:: text

   M2    510920   247047   48.35%   0 / 0 / 0
   M3    687539   342863   49.87%   0 / 0 / 0
   M4    745988   208631   27.97%   0 / 0 / 0
   M5    646270   156687   24.24%   0 / 0 / 0
   M6    522376    84904   16.25%   0 / 0 / 0
   M7    497276    22287    4.48%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 780388 um

Detailed route
--------------

The first detailed route of this run reached the 53rd iteration with 3 markers when ``make signoff`` stopped it: the Makefile had expanded the flow command, with the default 3-hour limit, before the target set its own 5 hours. Commit cd9de9c fixes that. The stage was run again from the global-route database with ``make finish`` on the same 8 threads, and the sign-off run and the project's checks were then started by hand with the recipe's commands, ``signoff`` on 6 jobs with ``--record``.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36497.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 7024.
   [INFO DRT-0199]   Number of violations = 29.      (5th iteration)
   [INFO DRT-0199]   Number of violations = 3.       (64th iteration)
   Total wire length = 619288 um.
   5_2_route    6556 s    26395 MB

The three markers are M3 spacing between a leaf net of the scan-enable tree and VSS, and M4 spacing at the pins of ``u_retry_data_1`` and ``u_retry_data_3`` next to the read data of the SRAM beside each. The second pair is the one the routed run of commit 8ce2944 kept, so it comes from the columns' 10 um channel and the mirrored pins, not from chance.

Finish
------

.. code-block:: text

   finish report_wns   wns max 0.00     worst slack max 19.88
   finish report_tns   tns max 0.00
   hold violation count 1   (scan_in[8] to a flop's SI, with scan_en free in the flow)
   Design area 17429 um^2 53% utilization.

Port net names
--------------

The scan port buffers of commit 126867f moved each scan input and scan_mode onto a new net and left the port's name on the buffered net, so the written netlist drove input ports and the idle-power check's Verilator build stopped on 17 of them. Commit a1dac72 keeps each port on its own net in new runs, and ``flow/eco_port_nets.tcl`` swapped the 17 names back on this run's final database before sign-off (wires and connectivity unchanged). ``6_final.spef`` beside it still has the old names on those 17 nets.
