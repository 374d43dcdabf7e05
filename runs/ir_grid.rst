Static drop against the grid
============================

The routed run of commit 8ce2944 failed signoff's drop check at 29.8 mV on VDD and 35.9 mV on VSS against 21 mV (runs/signoff_routed.rst). We looked for the cause on the floorplan database of commit 126867f's run (84,323 cells after synthesis) with the floorplan estimate of ``flow/ir_floorplan.tcl``, whose SRAM and cell powers were scaled for each row below. Grid variants were built from that run's tap-cell database with the variant's ``pdn.tcl``, ``pdngen`` and ``flow/power_pins.tcl`` in a scratch session. The scratch scripts are not committed.

SRAM power
----------

signoff adds the specification's SRAM figures (67 mW in 13 macros) to the fakeram Liberty power at the workload's activity (63.9 mW, mostly their clock pins), so its power check counted 130.9 mW of SRAM power where the specification assumes 67 mW. The floorplan estimate with signoff's figures reads close to signoff's routed result, and with the specification's figures well under the limit:

.. list-table::
   :header-rows: 1

   * - SRAM power
     - Cell power
     - VDD drop
     - VSS drop
   * - 67.0 mW (specification)
     - 38.0 mW
     - 13.9 mV
     - 17.3 mV
   * - 130.9 mW (signoff: Liberty and specification)
     - 40.4 mW
     - 24.6 mV
     - 30.5 mV
   * - signoff, routed run of commit 8ce2944 (171.3 mW in all)
     -
     - 29.8 mV
     - 35.9 mV

The estimate reads 5 mV under signoff on the same power, partly because it also feeds the grid at the M6 pins on the west and east edges, where signoff feeds only the highest layer.

Where the drop arises
---------------------

A map of the worst VSS drop in 16 x 10 um bins (signoff's power) shows 17 to 27 mV over the whole middle of the die and 4 to 8 mV near the north and south edges, so most of the drop is the vertical run from the edge pins to the middle on M7 and M5, which carry it in parallel. The receive SRAMs add about 5 mV where they stand. Each of them is 8.36 um wide, so the 5.4 um pitch of the M5 pairs gives some of them one strap of a rail and others two: the VSS worst point is at ``u_rx_data_3``, which has one VSS strap.

.. list-table::
   :header-rows: 1

   * - Grid variant (signoff's power)
     - M5 metal per rail
     - VDD drop
     - VSS drop
   * - As committed: M5 0.504 um on a 5.4 um pitch
     - 9.3%
     - 24.6 mV
     - 30.5 mV
   * - M5 0.504 um on a 4.32 um pitch
     - 11.7%
     - 22.1 mV
     - 27.1 mV
   * - M5 0.792 um on a 5.4 um pitch
     - 14.7%
     - 20.7 mV
     - 25.3 mV
   * - M5 0.6 um on a 4.32 um pitch
     - 13.9%
     - 20.5 mV
     - 24.2 mV

M7 and M6 stand at 24.05% and 18.98% of their tracks against limits of 25% and 20%, so M5 is the only layer left to widen, and a fifth more M5 metal takes about a fifth off the drop. None of the variants meets 21 mV at signoff's power. At the specification's power the committed grid already passes in the estimate (17.3 mV). A denser M5 costs signal tracks on the layer that carries the clock tree, and its routing was not tried.

What this does not cover
------------------------

- The cell power is spread evenly over the rows here. The routed check with placed cells and the workload's activity is ``scripts/ir_drop.sh``.
- Current density is not judged.
