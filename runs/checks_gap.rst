Project checks on the rebuild of commit 8751455
===============================================

The project's own checks ran with ``make -f checks.mk NAME CHECK_THREADS=2`` from the repository on the database that the ECO stage wrote (runs/route_gap.rst), with build/flow linked to that rebuild.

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
     - chains traced, every one of 10,658 scan flops on exactly one chain; the flush simulation had not ended when this record was written
   * - ``idle-power``
     - had not ended when this record was written
   * - ``ir-drop``
     - no valid result, see below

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
