Project checks on the rebuild of commit 8751455
===============================================

The project's own checks ran from the repository on the database that the ECO stage wrote (runs/route_gap.rst), with build/flow linked to that rebuild. The first pass ran ``make -f checks.mk NAME CHECK_THREADS=2`` for each check; ``scan-flush`` and ``idle-power`` had not ended when the session stopped, and ``ir-drop`` read a stale dump. The second pass, in a later session on the same database, ran ``scan-flush``, ``idle-power`` and then ``ir-drop`` with ``CHECK_THREADS=4``, and ``make views``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``gds-layers``
     - pass, 0 shapes on V7, M8, V8 or M9 of 29,289,400
   * - ``grid``
     - pass, M6 18.94%, M7 24.03%, SLVT 13.09% of 90,333 logic cells
   * - ``clock-report``
     - pass, north edge 29.1 ps about the clk mean, south 15.5 ps (limit 45.5 ps); clk insertion 266.4 to 310.7 ps, skew 44.3 ps; ring_clk skew 4.7 ps
   * - ``scan-flush``
     - pass, every one of 10,658 scan flops on exactly one chain, each of the 16 chains flushed with 0 bits wrong (second pass, below)
   * - ``idle-power``
     - pass, idle standard-cell power 1.993 mW is 4.9% of 40.900 mW at full load (second pass)
   * - ``ir-drop``
     - first pass: no valid result, see below; second pass: pass, 17.14 mV on VDD, 19.50 mV on VSS (limit 21.0 mV)

.. code-block:: text

   CLOCK clk: 10334 registers, insertion delay 266.4 to 310.7 ps (mean 295.5), skew 44.3 ps, 13 macros at 306.7 to 327.4 ps
   CLOCK pass north edge (hub_*, clk): 704 registers, arrival 266.4 to 310.6 ps, mean 299.1 ps; spread about the group mean 32.7 ps, about the clk mean 29.1 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, arrival 280.0 to 308.8 ps, mean 294.6 ps; spread about the group mean 14.6 ps, about the clk mean 15.5 ps; limit 45.5 ps
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 13.09% of 90333 logic cells (11821 SLVT, 18630 LVT, 59882 RVT), 6.84% of all 375546 cells, limit 35%

Static drop
-----------

``ir-drop`` was started before ``idle-power``, so it read the full-load dump that ``idle-power`` had left from the database of commit ec24a59, and it printed a pass (17.09 mV on VDD, 19.47 mV on VSS). That figure does not count. The dump's activity belongs to another netlist, where the new cells of this rebuild have no names to match. The script took the dump without any test of where it came from. Since then ``idle_power.sh`` writes the checksum of its database next to the dump, and ``ir_drop.sh`` fails on a dump of another database, or on one without a checksum:

.. code-block:: text

   IR FAIL the full-load dump in .../build/checks/power is from another database (run scripts/idle_power.sh on this one first)
   IR FAIL missing .../build/checks/power/database (run scripts/idle_power.sh on the same database first)

The last valid figures are 19.26 mV on VDD and 21.53 mV on VSS on the 5.4 um M5 pitch of commit ec24a59 (runs/checks_gated.rst), so this check stays open in ``signoff/pending``. The floorplan estimate of commit 8751455 reads 12.4 mV on VDD and 15.3 mV on VSS (doc/floorplan.rst).

Second pass
-----------

``idle-power`` ran the workload bench on the final netlist, dumped both windows and wrote the database's checksum beside the dump; ``ir-drop`` then took that dump.

.. code-block:: text

   POWER windows: full load 337.2 to 3067.2 ns, parked 4548.6 to 6368.6 ns
   POWER load: annotated 325603 of 325603 pins from the dump (100.0%)
   POWER load: cells_mw 40.900000
   POWER load: macro_mw 63.800000
   POWER idle: cells_mw 1.993000
   POWER idle: macro_mw 1.700000
   POWER pass idle standard-cell power 1.993 mW is 4.9% of 40.900 mW at full load, limit 15%
   IR power: standard cells 40.5 mW from the full-load dump, SRAMs 67.0 mW
   IR pass VDD worst drop 17.14 mV (2.45% of 0.70 V), limit 21.0 mV, at clkbuf_4_4_0_clk_rx (132.5160, 71.0100)
   IR pass VSS worst drop 19.50 mV (2.79% of 0.70 V), limit 21.0 mV, at clkbuf_1_1__f_clk (138.2400, 70.7400)
   SCAN pass every one of 10658 scan flops is on exactly one chain
   SCAN pass chain 0 on clk, length 689 (netlist 689), inverting (netlist inverting), 0 of 4182 bits wrong
   SCAN pass chain 14 on clk, length 686 (netlist 686), non-inverting (netlist non-inverting), 0 of 4185 bits wrong
   SCAN pass chain 15 on ring_clk, length 326 (netlist 326), non-inverting (netlist non-inverting), 0 of 4545 bits wrong
   SCAN FLUSH PASS 16 chains, 4871 shift edges each

(Chains 1 to 13 print the same line as chain 0.) The denser M5 grid of this rebuild took the drop on VSS from 21.53 mV on commit ec24a59 (runs/checks_gated.rst) to 19.50 mV, now within the limit. The ``ir-drop`` figures use the specification's SRAM powers (67 mW) only; signoff's own ir check adds the fakeram Liberty power on top and reads higher (runs/signoff_gap.rst).

``make views`` wrote all eight hand-off files from the same database, each timing view in a session with its own corner alone (the log's lines, one line a corner here):

.. code-block:: text

   views: slow corner   worst slack max 16.11   worst slack min 11.50   tns max 0.00
   views: fast corner   worst slack max 180.35  worst slack min 7.70    tns max 0.00
