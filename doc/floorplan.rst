Floorplan, power grid and clocks
================================

The block is a 3:2 rectangle with its long edges north and south. The transmit path runs down the west half from the hub ports on the north edge to the PHY ports on the south edge, and the receive path runs up the east half. The retry SRAMs stand at the west edge, the receive SRAMs in the east half, and the register ring and scan ports on the east edge. The outline was computed by the flow scripts from the synthesized netlist of the frozen RTL and has been held since. Every other size below follows from the outline by the rules given here.

Outline
-------

The core was sized from the synthesized area of the frozen RTL, macros included, at 48% utilization, and the flow has held that outline since (``HTLL_CORE_SIZE``), so that a later RTL change does not move the die. With the cell and macro area :math:`A`, the core width is :math:`W = \sqrt{1.5 A / 0.48}` and the height :math:`H = W / 1.5`, with the height rounded to whole rows (0.27 um) and the width to whole sites (0.054 um). The core sits 1.08 um (four rows) inside the die on every side.

The outline was set by the floorplan of the rebuild of commit ec24a59, the first of the frozen RTL, at 48.00% (runs/route_gated.rst). That record gives 15,645 um2 after synthesis, with the macros at their Liberty areas (5,297 um2). The floorplan counts the macros at their LEF outlines instead, which gives the area in the table.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized area, cells and macros
     - 15,755 um2 (10,348 um2 of cells, 5,407 um2 of macros)
   * - Core
     - 221.832 x 147.960 um (32,822 um2)
   * - Die
     - 223.992 x 150.120 um (33,626 um2)

Utilization is 48% of the synthesized netlist. Scan flops, port buffers and repair add to it later, and the floorplan check holds only the synthesized figure to 48 +- 0.5%.

Macros
------

All macros are placed by ``flow/floorplan.tcl``, which finds each one by its master and by the unit instance in its name, and fixes it. Orientations are N or mirrored only. Every macro has its M4 pins on one long side, so the orientation sets which way the pins face. Macro origins lie on a 0.048 um grid, so "flush" means within one grid step of the edge, never past it.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - ``u_retry_data_0``, ``_1``
     - first column, flush with the west and north edges, 0 above 1 with a 1.92 um gap
     - mirrored, pins east
   * - ``u_retry_data_2``, ``_3``
     - second column, 10 um east of the first, flush north, 2 above 3 with the same gap
     - mirrored, pins east
   * - ``u_retry_index``
     - flush with the south edge, 10 um east of the second column
     - mirrored, pins east
   * - ``u_rx_command_0``, ``_1``
     - north row, west pair
     - back to back (N, then mirrored)
   * - ``u_rx_data_0``, ``_1``
     - north row, east pair
     - back to back
   * - ``u_rx_data_2``, ``_3``
     - south row, west pair
     - back to back
   * - ``u_rx_data_4``, ``_5``
     - south row, east pair
     - back to back

The retry columns are 85.92 um tall (two macros of 42 um and the gap), so they leave :math:`H - 85.92` = 62.0 um below them, against the 47 um that the plan assumed. The index is 42 um tall and stands beside that space, not under the columns, so the margin stays positive as long as the core is taller than 85.92 um.

The lowest read data pin of a retry SRAM lies 48 nm above its bottom edge. With the two macros of a column abutted, the wire that leaves the upper macro's pin broke M4 spacing to the lower macro's obstruction in every routed run, and no rerouting cleared it. The 1.92 um gap (40 steps of the macro grid) keeps that wire clear, and the halo keeps standard cells out of it.

The 10 um channel between the retry columns takes the east-facing pins of the first column. Each fakeram input needs about five hold buffers at 50 ps of hold, so the channel must hold one column of buffers per pin row. Its rows lose 2 um to the halo on each side, which leaves 6 um of placeable rows.

The receive pairs share the east half, :math:`W/2` wide, with equal channels between the pairs and the half's edges: :math:`(W/2 - 4 \times 8.36) / 3` = 25.8 um, against the 11 um that the plan requires. The north row stands 10.8 um (40 rows) below the north edge and the south row 10.8 um above the south edge, which leaves a band for the hub and PHY port registers. The rows are :math:`H - 2 \times (10.8 + 33.6)` = 59.2 um apart.

Every macro has a 2 um halo, cut from the rows by the tap step, so no standard cell touches a macro.

Pins
----

Signal pins are placed by ``flow/pins.tcl`` from the committed pin order file, ``flow/pin_order.cfg``. Each line gives an edge, a span along it as fractions of the edge, the layers and the ports in order (west to east, or south to north). A bus stands for its bits from bit 0 up. Pins of one span are spread evenly over it and alternate between its layers, each on a track of its layer. A port missing from the file, or listed twice, stops the floorplan.

.. list-table:: Pin order
   :header-rows: 1

   * - Edge and span
     - Layers
     - Ports
   * - North, 0.01 to 0.46
     - M3, M5
     - ``hub_tx_posted_*``, ``hub_tx_nonposted_*``, ``hub_tx_response_*``
   * - North, 0.49 to 0.51
     - M5
     - ``clk``, ``rst_n``
   * - North, 0.54 to 0.99
     - M3, M5
     - ``hub_rx_command_*``, ``hub_rx_read_*``, ``hub_release_*``, ``hub_stop_*``, ``hub_core_ready``
   * - South, 0.02 to 0.48
     - M3, M5
     - ``phy_link_up``, ``phy_retrain``, ``phy_park``, ``phy_tx_*``
   * - South, 0.52 to 0.98
     - M3, M5
     - ``phy_rx_*``
   * - East, 0.04 to 0.30
     - M4
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - East, 0.36 to 0.96
     - M4
     - ``ring_*``

The 402 hub transmit pins share 100.8 um of the north edge (0.45 of the die width), one pin per 0.25 um, or one per 0.50 um on each of M3 and M5.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` and fed from M7 pins at all four edges.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width and pitch (um)
     - Share of tracks
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - rails
   * - M5
     - vertical straps over cells and macros
     - 0.504, a VDD and VSS pair every 4.32
     - 31% (28 of 90 tracks)
   * - M6
     - horizontal straps to the east and west edges
     - 0.544, a pair every 7.56
     - 19% (22.5 of 118 tracks)
   * - M7
     - vertical straps to the north and south edges
     - 0.544, a pair every 6.0, and two more VSS straps at 138.080 and 144.080
     - 24.7% of the block's tracks

A track counts as taken when a minimum-width wire on it would break the spacing to a strap. A 0.544 um strap with its 0.072 um wide-metal spacing on each side and half a wire takes 0.72 um, or 11.25 tracks of 0.064 um. Both rails count. M6 stays under the specification's 20% and M7 under its 25%. ``scripts/check_grid.tcl`` counts the tracks of the whole routed block and reads 18.94% on M6 and 24.67% on M7 on the final database of the park return, 24.03% without the two added straps (runs/park_layout.rst). The two straps are added after the ECO stage by ``make eco-straps``, in the grid gaps nearest the peak of the VSS drop, which they take from 21.2 to 20.0 mV. The M7 share leaves room for no third strap.

The M1 rails are doubled on M2 and join M5 through a via stack (V2 to V4) at every strap crossing.

The SRAM supply pins are M4 rails across the macro width. The core M5 straps pass over the macros, and a macro grid joins them to the M4 rails. The V6 arrays between M6 and M7 are given a cut pitch of 0.078 um, since pdngen's own spacing breaks the 45 nm V6 rule.

The supply pins are M7 shapes: both ends of every M7 strap, each reaching over the first M6 strap of its net, and the whole length of the outermost M7 strap of each net at the west and east edges. The hub joins its own grid there.

Static drop
-----------

``make ir-floorplan`` measures the drop on the floorplan database with ``analyze_power_grid``, with the M7 pins as the only sources. Each SRAM takes the specification's power (6 mW per ``fakeram_256x64``, 3 mW per ``fakeram7_256x32``, 5 mW per ``fakeregfile_128x64``, 67 mW in all). The standard cells take 38 mW in proportion to their area, spread evenly along the rows, since they are not placed yet. The limit is 3% of 0.7 V, 21 mV per rail.

On the floorplan of commit 8751455 the drop is 12.4 mV (1.77%) on VDD and 15.3 mV (2.19%) on VSS, both at ``u_rx_data_3`` (runs/route_gap.rst). An earlier floorplan with M5 pairs every 5.4 um read 15.6 mV and 17.7 mV (runs/ir_floorplan.rst). Each receive SRAM draws 5 mW through the M5 straps over its M4 rails, and those reach M6 only every 7.56 um, so the receive rows are where the margin goes first. The routed drop with placed cells, measured by ``scripts/ir_drop.sh``, came out about 4 mV higher than this estimate on the 5.4 um grid (runs/ir_grid.rst, runs/checks_gated.rst), which is why the M5 pitch was tightened. On the 4.32 um grid the routed drop in the run of commit 544ab34 is 16.9 mV on VDD and 19.6 mV on VSS (runs/signoff_closure.rst), again about 4 mV above the floorplan estimate.

Clocks
------

``clk`` enters at the north centre and ``ring_clk`` on the east edge with the ring ports. The transmit, receive and store clock gates (``htll_clock_gate``, an ``ICGx1`` each) sit in the ``clk`` tree, and ``scan_mode`` holds them open in test.

The trees are built by the flow's tree step with ``BUFx12`` buffers only. In the run of commit 544ab34 the insertion delay of ``clk`` at SS is 267.0 to 316.7 ps over its registers, with a mean of 296.2 ps (runs/signoff_closure.rst).

- The tree for ``clk`` is built from the north centre, with its wires estimated on M5 (``flow/wire_rc.tcl``), since the platform's clock estimate assumes a far more resistive layer.
- The SRAM clock pins are taken off the macro tree that the tree builder would make and hung on the register tree afterwards (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). Each SRAM gets a copy of the leaf buffer nearest its pins, so that the SRAMs are not clocked ahead of the flops around them and hold repair stays small.
- The SDC is read again after the tree, so that the port delays count from the mean clock arrival, and timing is repaired after that: setup first with an iteration limit, then hold with a 15 ps margin.
- The flow writes its own stage report, ``4_cts_final.rpt``, before that hook runs, so it times the port budgets against the clock before the tree and shows a large negative slack that no later stage sees. The state that global routing starts from is in ``4_cts_after_repair.rpt`` in the same reports folder, written by the hook after the repair: worst setup and hold slack, total negative slack at both, clock skew and the worst setup and hold path.
- ``scripts/clock_report.tcl`` reports insertion delay and skew per clock, and the spread of the north and south port registers about the mean arrival, against 5% of the period (45.5 ps).

Routing and ECO
---------------

Signals are routed on M2 to M7 and the clocks on M4 to M7. The global router keeps 45% of M2, 35% of M3 and 25% of the layers above in reserve (``flow/grt_pre.tcl``), because M2 carries every M1 pin access. Only filler cells go in after routing, since decap cells placed then can break spacing to the wires.

The flow repairs against estimated wires and against the port delays of the tree stage, while sign-off reads the SDC afresh over extracted wires. So the routed database goes through an ECO stage, ``make eco`` (``flow/eco.tcl``), which ``make signoff`` runs after the finish stage. A first session extracts the routed database and lists the endpoints under 10 ps of hold slack in shift, with the shift SDC read over the extracted wires. OpenSTA cannot replace an input delay given with a reference pin, and the two modes time chain 15's scan ports on different clocks, so each mode needs a session of its own. The ECO session then reads the same SPEF and the functional SDC, with ``scan_en`` held low as sign-off holds it, and in this order:

- repairs setup with a 10 ps margin by sizing and Vt moves only, so that every net keeps its pins and its extracted wires,
- gives each buffer that drives a pin over 95% of the 0.32 ns slew limit the next stronger buffer, gives a ``BUFx24``, the largest, a twin of the same cell on the same input that takes the loads beyond the middle of the net along its longer side, and puts a ``BUFx6f`` behind any other such driver that has the setup slack for it,
- puts ``HB1xp67`` delay cells in front of each endpoint with less than 10 ps of hold slack, where the endpoint keeps at least 60 ps of setup slack in function. A functional endpoint gets one cell a round, timed again after each, for up to four rounds. A shift endpoint gets one cell for every 5 ps that it lacks, up to four, since it is not timed again in this session,
- routes again the signal nets that the router's last DRC markers name.

Hold comes after the slew repair, because a stronger driver shortens the paths through it. New nets are not extracted within the session, so the hold rounds see them without wire load.

Only the new and resized cells are legalized, with every other cell locked. The changed nets lose their wires and are routed again incrementally, and so do the signal nets of every cell within 2 um of a changed one.

The router's first pass over a routed block works in tiles of 7 by 7 gcells. It makes a pin a terminal of every tile in which a kept wire has a square end on that pin. The routing stage leaves some wires split into two square-ended pieces at a tile edge. Where such an edge crosses the M2 strap of an ``SDFHx1`` scan-enable pin, the tile beyond the edge holds none of the pin's access points, and the router stops with DRT-1231 after it has taken up every wire. The stage therefore routes the nets of such split wires anew as well (runs/eco_pin_access.rst). Should the router still stop on a pin, the stage writes that pin's net to ``6_eco_unroute.txt`` and fails. ``make eco`` then runs it once more with that net routed anew (runs/route_gap.rst), up to five tries. In the run of commit 544ab34 the first try stopped on one scan-enable pin and the second routed clean (runs/signoff_closure.rst).

The database is written before the wires are extracted again for the closing hold and slew counts, because extraction drops the router's min-area patches from every wire.

Routing in the first pass can lengthen the wires of nets it did not change. In the rebuild of commit 544ab34 one net of 122 loads, driven by a ``BUFx24`` from the retry buffer's index queue head, came out 2.3 ps over the slew limit at FF after the ECO had routed 4,006 nets again (runs/signoff_closure.rst). A second pass therefore starts from the first pass's database and extracted wires, with margins of 0, and changes only what is still over a limit. Where the first pass found nothing to change, the second does not run. The router's report comes from inside its tiles and can miss a marker against a fixed supply wire, as it missed an M3 spacing marker between VSS and a scan-enable net in the clean run of commit 94f0e54 (runs/closure_cut.rst). A last session (``flow/eco_markers.tcl``) therefore runs the router's checker afresh on the written database, routes again the signal nets at its markers and checks once more. The final report, the final database and the GDS are then written anew. The second pass was first tested alone, on a copy of the routed database of commit 544ab34. There it gave the ``BUFx24`` a twin that took 61 of its 122 loads, and left no pin over the slew limit (runs/eco_split.rst).

Scan
----

After the floorplan, every ``DFFHQN`` is rebuilt under its own name as its ``SDFH`` scan twin (the flow's own scan replacement crashes on ASAP7). The reset synchronizer flops have an asynchronous reset, have no scan twin and stay out of the chains. After global placement ``flow/scan_stitch.tcl`` stitches 16 chains by location. Each chain holds one clock domain, and the ``ring_clk`` domain takes chain 15 alone. The ``clk`` flops are cut into 15 slabs from west to east, each ordered in a serpentine of 10 um bands. A chain never ends on a flop that takes data from another domain through at most three gates, so ``scan_out`` never starts from a crossing. ``SDFH`` has only QN, so the chains invert from stage to stage.
