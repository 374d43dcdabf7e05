Sign-off of the rebuild of commit 126867f
=========================================

``signoff run signoff/marimba_htll.toml --out build/signoff/full -j 6 --record`` ran on the final database of runs/route_full.rst (after ``flow/eco_port_nets.tcl``), with the bench of commit 1834ee8, and ``make -f checks.mk checks CHECK_THREADS=2`` ran beside it. The checks below are those that had ended when this record was written; the others were still running and are listed as not judged.

Sign-off checks
---------------

.. code-block:: text

   PASS  size         2 of 2 items passed, 87 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  grid         7 of 7 items passed, 160 s
   PASS  crossings    7 of 7 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  lvs          7 of 7 items passed, 977 s
   PASS  bench        16 of 16 items passed, 1124 s

``equiv`` compares the final netlist with the synthesized one register by register and passed in five minutes, so the scan insertion, the tree and the repairs changed no function. ``lvs`` passed on the streamed GDS.

Project checks
--------------

.. code-block:: text

   SCAN pass every one of 10656 scan flops is on exactly one chain
   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 28982626 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.04% of 3465 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 15.88% of 90366 logic cells (14346 SLVT, 18858 LVT, 57162 RVT), 8.48% of all 369063 cells, limit 35%
   CLOCK clk: 10332 registers, insertion delay 253.7 to 294.8 ps (mean 272.6), skew 41.1 ps, 13 macros at 284.5 to 313.3 ps
   CLOCK pass north edge (hub_*, clk): 702 registers ... spread about the group mean 16.1 ps ... limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers ... spread about the group mean 17.8 ps ... limit 45.5 ps
   CLOCK pass east edge (ring_*, ring_clk): 328 registers ... spread about the group mean 3.2 ps ... limit 500.0 ps

Timing and electrical
---------------------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1220 s
   FAIL  electrical   7 of 14 items passed, 1221 s
         fail pending/port_buffers: nothing fails under the pending row ...: remove the row
         fail slew/func/SS: 25 pins over; worst _087170_/A1 0.328 ns (at most 0.32), _087179_/A1 0.3279 ns (at most 0.32)
         fail slew/func/FF: 27 pins over; worst _087170_/A1 0.3407 ns (at most 0.32), _087179_/A1 0.3406 ns (at most 0.32)
   FAIL  slack        33 of 40 items passed, 1226 s
         fail hold/func/SS: -0.007629 ns (at least 0), scan_in[8] to u_rx_checker.port_data[7]$_DFF_P_/SI; 1 of 22280 endpoints miss
         fail hold/func/FF: -0.005932 ns (at least 0), scan_in[8] to u_rx_checker.port_data[7]$_DFF_P_/SI; 1 of 22280 endpoints miss
         fail pending/*setup/shift/*: nothing fails under the pending row ...: remove the row
   PASS  corners      11 of 11 items passed, 1228 s

The scan port buffers and the shift SDC of commit 126867f cleared chain 15's port items and the clock gates' test-pin slews of the earlier routed run, so those pending rows were removed. Setup passes in both modes at every corner. Two new misses remain: one hold endpoint, scan_in[8] through its port buffer to the first flop of chain 8, which the port buffer made faster after the flow's hold repair had seen the path, and 25 pins over the slew limit by up to 8 ps at SS (21 ps at FF) on nets that were not read yet.

Layout and power
----------------

.. code-block:: text

   PASS  macros       15 of 15 items passed, 1534 s
   PASS  power        4 of 4 items passed, 1942 s

Later in the same run:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2411 s
   PASS  constrained  19 of 19 items passed, 2411 s
   PASS  sdc          23 of 23 items passed, 2413 s

Not judged when this record was written: drc, routing, ir, gatesim, rtl, exceptions, goals and record, which were still running. runs/signoff.csv is therefore not committed from this run.

The project's idle-power check on this database was still building its netlist bench when this record was written, and the static drop check (``scripts/ir_drop.sh``), which follows it, had not run.
