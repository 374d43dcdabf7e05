Runs
====

Each row is one flow run on the full RTL, slow corner for setup and fast for hold, with placement parasitics up to the clock tree, global-route parasitics at global route and extracted ones after routing. Stages are ORFS's. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First full RTL
     - 73,730
     - 3_3 global placement, chains stitched
     - -798.9
     - -932.2
     - -15.9
     - -
     - -
     - 11,957
     - place_first.rst, ir_floorplan.rst
   * - Macro snap fix, later RTL
     - 77,174
     - 3_3 global placement, chains stitched, floorplan check clean
     - -671.0
     - -1605.5
     - -15.0
     - -
     - -
     - 11,956
     - place_first.rst, ir_floorplan.rst
   * - Area ABC script, CRC shift as parity (CI, commit 0068677)
     - 78,598
     - 3_3 global placement, chains stitched, floorplan check clean
     - -72.5
     - -113.4
     - -
     - -
     - -
     - -
     - place_ci.rst, synth_abc.rst
   * - Retimed transmit path, GIA mapping script
     - 84,182
     - 3_3 global placement, chains stitched
     - 0.0 (+59.7)
     - 0.0
     - -
     - -
     - -
     - -
     - place_retimed.rst, synth_abc.rst
   * - Retimed transmit path, clock tree (hooks of commit 0131e52)
     - 95,054
     - 4_1 clock tree, repaired
     - +0.9
     - 0.0
     - +11.4
     - -
     - -
     - -
     - route_retimed.rst
   * - Same run, global route
     - 95,551
     - 5_1 global route, repaired
     - -15.0 (scan_en, not timed at sign-off), -9.6 on registers
     - -3.2
     - +13.7
     - 0
     - -
     - 17,394 (53%)
     - route_retimed.rst
   * - Same run, detailed route and finish
     - 95,551
     - 6 final, GDS
     - +0.5 (signoff, func, SS)
     - 0.0
     - +4.8 (signoff, FF)
     - 0
     - 2 router markers
     - 17,394 (53%)
     - route_retimed.rst, signoff_routed.rst
   * - Clock gates from synthesis (not in the flow)
     - 70,264
     - 4_1 clock tree, repaired
     - -104.8
     - -47.2
     - -18.0
     - -
     - -
     - 14,323 (synthesis)
     - idle_power.rst
   * - Whole rebuild of commit 126867f (scan port buffers, scan_mode repeaters), global placement
     - 84,323
     - 3_5 detailed placement, chains stitched
     - 0.0 (+41.2)
     - 0.0
     - -
     - -
     - -
     - -
     - route_full.rst
   * - Same run, clock tree
     - -
     - 4_1 clock tree, repaired
     - +2.0
     - 0.0
     - +14.6
     - -
     - -
     - -
     - route_full.rst
   * - Same run, global route
     - -
     - 5_1 global route, repaired
     - 0.0 (+0.7)
     - 0.0
     - no violation
     - 0
     - -
     - 17,429 (53%)
     - route_full.rst
   * - Same run, detailed route and finish
     - -
     - 6 final, GDS
     - 0.0 (+19.9, flow report); setup met in signoff
     - 0.0
     - -7.6 (signoff, SS, one scan port path)
     - 0
     - 3 router markers
     - 17,429 (53%)
     - route_full.rst, signoff_full.rst
   * - Park gates (commit 47d0617), clock tree, 4 threads
     - 84,176
     - 4_1 clock tree, repaired
     - -5.6
     - -0.48
     - +14.8
     - -
     - -
     - -
     - idle_power.rst
   * - Clock gates from synthesis, level balancing (not in the flow)
     - 70,364
     - 4_1 clock tree, stopped at the hold buffer limit
     - -102.7
     - -2.37
     - -21.1
     - -
     - -
     - 14,339 (synthesis)
     - idle_power.rst

   * - ECO stage on the final database of the 126867f rebuild, 4 threads
     - 91,494 nets
     - 6 final, ECO: 6 delay cells, 3 buffers upsized, 2 added
     - +20.1 (flow's view)
     - 0.0
     - +6.7 (function); -5.9 (signoff, shift, FF)
     - -
     - 2 router markers; signoff's routing check failed on 26,790 min-area markers from patches that the stage's extraction dropped
     - -
     - eco_first.rst
   * - Whole rebuild of commit ec24a59 (park gates, slew margin), detailed placement
     - 86,681
     - 3_5 detailed placement, chains stitched
     - 0.0 (+37.9)
     - 0.0
     - -
     - -
     - -
     - 11,192 (stdcells)
     - route_gated.rst
   * - Same run, clock tree
     - 88,806
     - 4_1 clock tree, repaired
     - +4.8
     - 0.0
     - +13.8
     - -
     - -
     - -
     - route_gated.rst
   * - Same run, global route
     - 95,448
     - 5_1 global route, repaired
     - -12.1
     - -1.81
     - +15.0
     - 0
     - -
     - 17,440 (53%)
     - route_gated.rst
   * - Same run, detailed route and finish
     - 95,448
     - 6 final, GDS
     - -25.9 (signoff, func, SS, 13 endpoints)
     - -0.18
     - -5.8 (signoff, shift, FF); -0.7 (signoff, func, FF)
     - 0
     - 2 router markers
     - 17,440 (53%)
     - route_gated.rst, signoff_gated.rst
   * - Same run, ECO stage
     - -
     - 6 final, ECO: 1 Vt swap, 28 delay cells, 2 slew drivers
     - +16.0 (flow's view)
     - 0.0
     - -1.8 (flow's view, one endpoint)
     - 0
     - 2 router markers
     - -
     - route_gated.rst, signoff_gated.rst
   * - Same run, sign-off after the ECO stage
     - -
     - 6 final, signed off with misses
     - met (signoff, both modes, every corner)
     - 0.0
     - -1.8 (signoff, FF, one SRAM write data pin)
     - 0
     - 2 router markers; kit's DRC deck and LVS pass
     - -
     - signoff_gated.rst, checks_gated.rst
   * - Same run, second ECO pass by hand (commit 03b7fc7's stage)
     - -
     - 6 final, ECO: 2 delay cells
     - +16.0 (flow's view)
     - 0.0
     - +10.3 (flow's view)
     - 0
     - 2 router markers
     - -
     - route_gated.rst
   * - Retry column gap and M5 on a 4.32 um pitch (commit 8751455), clock tree
     - 88,778
     - 4_1 clock tree, repaired
     - +0.1
     - 0.0
     - +13.4
     - -
     - -
     - -
     - route_gap.rst
   * - Same run, global route
     - 95,532
     - 5_1 global route, repaired
     - -12.4
     - -1.47
     - +14.8
     - 0
     - -
     - 17,446 (53%)
     - route_gap.rst
   * - Same run, detailed route and finish
     - 95,532
     - 6 final, GDS
     - met (signoff, both modes, every corner)
     - 0.0
     - -5.1 (signoff, shift, FF, one endpoint); function met
     - 0
     - 0 router markers; signoff's routing, the kit's DRC deck and LVS pass
     - 17,446 (53%)
     - route_gap.rst, signoff_gap.rst
   * - Same run, ECO stage (commit 2c7adb1's stage, fourth try)
     - -
     - 6 final, ECO: 1 Vt swap, delay cells, 1,331 nets routed again
     - +15.1 (flow's view)
     - 0.0
     - +7.7 (flow's view, function)
     - 0
     - 0 router markers
     - -
     - route_gap.rst
   * - Same run, signoff after the ECO stage (slack and electrical only)
     - -
     - 6 final
     - met (signoff, both modes, every corner, +15.1)
     - 0.0
     - met (signoff, +7.7)
     - 0
     - not run
     - -
     - signoff_gap.rst
   * - ``make signoff`` on a clean checkout of commit 0d47ed1, synthesis to finish
     - 95,532
     - 6 final, GDS
     - +7.43 (flow's view)
     - 0.0
     - met in function (flow's view)
     - 0
     - 0 router markers
     - 17,446 (53%)
     - signoff_clean.rst
   * - Same run, ECO stage: tries 1 and 2 of ``make eco``, try 3 of commit 7b942f3 by hand
     - -
     - 6 final, ECO: tries 1 and 2 stopped with DRT-1231, try 3 routed 1,331 nets clean
     - +15.1 (flow's view); met (signoff, both modes, every corner)
     - 0.0
     - +7.7 (flow's view); met (signoff, both modes, every corner)
     - 0
     - 0 router markers; the kit's DRC deck and LVS pass (signoff)
     - -
     - signoff_clean.rst
   * - ``make signoff FLOW_CORES=14`` on a clean checkout of commit faaba57, synthesis to finish
     - 95,532
     - 6 final, GDS
     - +7.43 (flow's view)
     - 0.0
     - met in function (flow's view)
     - 0
     - 0 router markers
     - 17,446 (53%)
     - signoff_make.rst
   * - Same run, ECO stage, three tries of its loop unattended, then signoff of every check (SIGNOFF OPEN: drop and mutants pending)
     - -
     - 6 final, ECO: tries 1 and 2 stopped with DRT-1231, try 3 routed 1,331 nets clean
     - +15.1 (flow's view); met (signoff, both modes, every corner)
     - 0.0
     - +7.7 (flow's view); met (signoff, both modes, every corner)
     - 0
     - 0 router markers; the kit's DRC deck and LVS pass (signoff)
     - -
     - signoff_make.rst
   * - ``make signoff FLOW_CORES=11`` on a clean checkout of commit 7e2a0d3 (park fix), synthesis to finish
     - 91,202 (final, signoff's placement check)
     - 6 final, GDS
     - +11.99 (flow's view)
     - 0.0
     - met in function (flow's view)
     - 0
     - 0 router markers
     - 17,335 (53%)
     - signoff_park.rst
   * - Same run, ECO stage of commit 301215e, first try routed clean, then signoff of every check (SIGNOFF OPEN: drop and mutants pending)
     - -
     - 6 final, ECO: try 1 routed 1,929 nets clean
     - +10.07 (flow's view); +9.9 (signoff, both modes, every corner)
     - 0.0
     - +9.39 (flow's view); +9.4 (signoff, both modes, every corner)
     - 0
     - 0 router markers; the kit's DRC deck and LVS pass (signoff)
     - -
     - signoff_park.rst
   * - ``make signoff FLOW_CORES=11 SIGNOFF_CORES=8`` on a clean checkout of commit 544ab34 (receiver on after a short drop), synthesis to finish
     - 84,269 (synthesis), 91,331 (signoff's placement check)
     - 6 final, GDS
     - +1.18 at global route, +1.13 before the ECO stage (flow's view)
     - 0.0
     - +0.89 before the ECO stage (flow's view)
     - 0
     - 0 router markers
     - 11,932 (53.2%)
     - signoff_closure.rst
   * - Same run, ECO stage, try 1 stopped with DRT-1231, try 2 routed 4,006 nets clean, then signoff of every check (SIGNOFF FAIL: FF slew on one net, power and ir stopped by the 0 mW SRAM figure, mutants bench build, record)
     - -
     - 6 final, ECO
     - +10.51 (flow's view); +10.5 (signoff, both modes, every corner)
     - 0.0
     - +9.57 (flow's view); +9.9 (signoff, both modes, every corner)
     - 0
     - 0 router markers; the kit's DRC deck and LVS pass (signoff)
     - -
     - signoff_closure.rst
   * - ``make signoff FLOW_CORES=10 SIGNOFF_CORES=5`` on a clean checkout of commit b59f69f (the release build), synthesis to finish
     - 84,042 (synthesis), 86,736 placed
     - 6 final, GDS
     - -2.13 at global route, -23.50 extracted before the ECO stage (flow's view)
     - 0.0
     - +2.94 extracted before the ECO stage (flow's view)
     - 0
     - 0 router markers
     - 11,923 (53.2%)
     - release.rst
   * - Same run, ECO stage, first pass routed 1,486 nets clean, second pass found nothing over a limit, then signoff of every check (SIGNOFF FAIL: record's wire length, renewed after; mutants, power and ir open)
     - 95,909 with taps
     - 6 final, ECO
     - +15.12 (flow's view); +15.1 (signoff, both modes, every corner)
     - 0.0
     - +10.35 (flow's view); +10.4 (signoff, both modes, every corner)
     - 0
     - 0 router markers; the kit's DRC deck and LVS pass (signoff)
     - -
     - release.rst
   * - ``make finish FLOW_CORES=10`` on a clean checkout of commit 76128b9 (the port fixes before the ring echo fix), stopped in detailed route once the echo fix had started the next run
     - 89,570 (synthesis)
     - 5_2 detailed route, stopped
     - +36.4 after detailed placement, +4.3 after the tree, -0.26 at global route
     - 0.0
     - +12.8 after the tree
     - 0
     - -
     - 52% placed
     - port_fixes.rst
   * - ``make finish FLOW_CORES=8`` on a clean checkout of commit 1d47512 (the port fixes); ``make eco FLOW_CORES=14`` from commit a0a6367 stopped, then ``make eco FLOW_CORES=14`` from commit e2ee447 finished
     - 89,570 (synthesis)
     - 6 final, ECO
     - +34.6 after detailed placement, +1.95 after the tree, +0.57 at global route, -17.15 extracted before the ECO stage, +13.28 after it (flow's view); +12.9 (signoff, func SS)
     - 0.0
     - +13.65 after the tree, +10.01 after the ECO stage; +10.0 (signoff, FF)
     - 0
     - 0 at the end of detailed route; the kit's DRC deck, routing and LVS pass (signoff)
     - 52% placed, 55% final (flow's report)
     - port_fixes.rst
   * - ``make finish FLOW_CORES=12`` on a clean checkout of commit d592bf4 (lane mend, plan for each ready value), stopped in global placement
     - 90,336 (synthesis)
     - 3_3 global placement, stopped
     - -2.3 at the floorplan (ideal clocks)
     - -
     - -
     - -
     - -
     - -
     - lane_ready.rst
   * - ``make finish FLOW_CORES=12`` on a clean checkout of commit 681839e (the eight plans kept), stopped in global route
     - 90,529 (synthesis)
     - 5_1 global route, stopped
     - +8.0 at the floorplan, -126.7 after placement, -90.2 after the tree
     - -55.0 after placement, -29.8 after the tree
     - +14.7 after the tree
     - -
     - -
     - -
     - lane_ready.rst
   * - ``make finish FLOW_CORES=12`` on a clean checkout of commit 867a28e (port decoded once, lane words formed from flip-flops), stopped in global route
     - 90,015 (synthesis)
     - 5_1 global route, stopped
     - +8.6 at the floorplan, -107.7 after placement, -60.0 after the tree
     - -33.4 after placement, -17.7 after the tree
     - +14.6 after the tree
     - -
     - -
     - -
     - lane_ready.rst
   * - ``make finish FLOW_CORES=12`` on a clean checkout of commit 87abbbb (plan selected in two levels)
     - 90,111 (synthesis)
     - 5_1 global route, setup repair done, hold repair running when recorded
     - +8.1 at the floorplan, -95.5 after placement, -11.5 after the tree, -33.2 after the global route's setup repair
     - -23.8 after placement, -0.31 after the tree, -2.17 at global route
     - +14.3 after the tree
     - -
     - -
     - -
     - lane_ready.rst
   * - ``make finish FLOW_CORES=12`` on a clean checkout of commit 15f1326 (lanes hold only channels ready in the cycle before), stopped in global route
     - 87,736 (synthesis)
     - 5_1 global route, stopped
     - +85.8 at the floorplan, -69.1 after placement, +1.20 after the tree
     - -4.43 after placement, 0.0 after the tree
     - +13.8 after the tree
     - -
     - -
     - -
     - lane_ready.rst
   * - ``make finish FLOW_CORES=12`` on a clean checkout of commit 45b0316 (the port's bits select the lane content in three mux levels), stopped by the flow's three-hour time-out in its final report after writing the final database, a second ``make finish`` for the GDS, then ``make eco FLOW_CORES=14`` of the same commit
     - 91,354 (synthesis)
     - 6 final, ECO
     - +118.7 at the floorplan, +18.3 after placement, +0.73 after the tree, +1.69 after the global route's setup repair, +5.18 extracted before the ECO stage, +17.32 after it (flow's view)
     - 0.0 from placement on
     - +14.5 after the tree, +7.69 extracted before the ECO stage, +10.14 after it
     - 0
     - 1 at the end of detailed route; 134 after the ECO stage's reroute by the router's own checker
     - 53% placed
     - lane_ready.rst
   * - ``make finish FLOW_CORES=12`` on a clean checkout of commit d24bf0e (the park return), ``make eco FLOW_CORES=14`` of the same commit, then ``make eco-straps FLOW_CORES=8`` of commit fa2f3ae (two M7 VSS straps at the peak of the static drop)
     - 91,430 (synthesis)
     - 6 final, ECO, straps
     - +120.0 at the floorplan, -144.8 after placement, -4.73 after the tree, -15.43 after the global route's setup repair (a scan enable path; the worst function path -13.46), -16.01 extracted before the ECO stage, +5.54 after it, +5.36 after the straps (flow's view); sign-off +5.36
     - -0.99 after placement, -2.70 at global route, 0.0 after the ECO stage
     - +13.8 after the tree, +7.52 extracted before the ECO stage, +10.39 after it; sign-off +10.46
     - 0
     - 0 at the end of detailed route; 180 by the router's own checker after the ECO stage's reroute, 174 after the straps
     - 12,581 (sign-off's figure)
     - park_layout.rst
   * - ``make sizes PACKET_ENDS=2`` on the RTL of commit 370d2cb, units kept as modules (not in the flow)
     - 85,471
     - 1 synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,541 (cells), 15,838 with macros
     - unit_sizes.rst

Pictures
--------

``layout_placed.png`` shows the detailed placement (``3_5_place_dp.odb``) of a ``make place`` run of commit 370d2cb at 8 threads, drawn by ``make picture PICTURE_DB=<that database> PICTURE=runs/layout_placed.png`` of commit 913f0cb. Only about 10,700 of the 81,500 placed logic cells carry their unit in their name, the registers and other named cells. The cells that synthesis numbers (``_12345_``) and the flow's buffers take the unit of the nearest named cell or SRAM that they drive, which colours 78,000 of them. Logic that one unit computes for the next is therefore drawn in the next, and the unit edges in the picture are estimates. The transmit arbiter fills the north-west between the retry columns and the receive store, the framer and retry buffer the south-west, the receive store the north-east around its SRAM pairs and the receive checker the south-east near the PHY receive pins. ``layout.png`` is drawn by ``make picture`` of commit 44eb6b3 from the ECO stage's result of the park return, before the two VSS straps were added (park_layout.rst). ``layout_grid.png`` is drawn by ``make picture-grid`` of commit 5e3cfc6 from the final database of the release build, the clean run of commit b59f69f (release.rst).
