``make signoff`` in one go from a clean checkout of commit faaba57
==================================================================

``make signoff FLOW_CORES=14 SIGNOFF_CORES=8`` ran in a fresh clone of commit faaba57, placed beside the repository's usual checkout so that ``lock`` had the locked files to compare, with an empty build folder, from synthesis on: 14 threads in every flow stage, 8 jobs in the sign-off run. Commit faaba57 makes the flow's thread count a make variable, gives the ECO stage up to five tries, and runs the sign-off run and the project checks side by side; every input of the flow and of the checks is that of commit 0d47ed1 in content (runs/signoff_clean.rst), apart from the ECO stage's number of tries. A CI run of the same commit ran beside it at nice 19 for its first hour (17:42 to 18:40), which slowed synthesis to the clock tree by a few minutes.

Flow
----

Every figure below equals that of the rebuild of commit 0d47ed1 on 8 threads: at 14 threads the flow gave the same netlist, the same placement figures, the same 54 router iterations and the same final slack. Only the times differ.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 14 threads
     - Time at 8 threads (commit 0d47ed1)
     - Result
   * - Synthesis
     - 19 min
     - 15 min
     - 84,176 cells
   * - Floorplan
     - 4 min
     - 4 min
     - core 221.832 x 147.960 um, 10,658 flip-flops swapped to their scan twins
   * - Global placement, chains stitched
     - 17 min
     - 14 min
     - 16 chains
   * - Resizing and detailed placement
     - 11 min
     - 9 min
     - not read for this record
   * - Clock tree and repair
     - 14 min
     - 10 min
     - +0.12 ps setup, +13.40 ps hold, 6,374 hold buffers
   * - Global route and repair
     - 28 min
     - 24 min
     - no overflow, -12.37 ps setup, TNS -1.47 ns, 342 more hold buffers
   * - Detailed route
     - 73 min
     - 102 min
     - no marker
   * - Finish
     - 14 min
     - 13 min
     - +7.43 ps setup, in the flow's own report

ECO stage
---------

Each try starts from the database that the finish stage wrote, and their views before the change agree with those of the rebuild of commit 0d47ed1: +7.48 ps of setup, +1.52 ps of hold in function; 32 functional and 5 shift endpoints under 10 ps of hold slack; one Vt swap for setup; the same delay cells. The loop of the ECO stage ran its tries unattended:

.. list-table::
   :header-rows: 1

   * - Try
     - Time
     - Nets routed again
     - Result
   * - 1
     - 13 min
     - 1,329, those of 793 cells within 2 um of a changed one
     - DRT-1231 on ``u_nop_builder.nop_crc[8]`` pin SE; its net listed
   * - 2
     - 13 min
     - 1,330
     - DRT-1231 on ``u_retry_buffer.replay_beat_last[1]`` pin SE; its net listed
   * - 3
     - 25 min
     - 1,331
     - routed clean

These are the pins and the net counts of the rebuild of commit 0d47ed1, whose third try ran by hand. The try's last lines:

.. code-block:: text

   eco: 1331 nets routed again, with those of 793 cells near changed ones
   [INFO DRT-0199]   Number of violations = 5100.
   [INFO DRT-0199]   Number of violations = 807.
   [INFO DRT-0199]   Number of violations = 469.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco: after
   worst slack max 15.12
   worst slack min 7.70
   eco: after the ECO 6 endpoints under 10.0 ps and 0 under 0 ps of hold slack in function, 0 pins over 304.0 ps and 0 over 320.0 ps of slew

The stage then wrote the final report and the GDS again (13 min). From the start of synthesis (17:42) to the final GDS (21:47) the run took 4 hours 5 minutes, against about 5 hours with the third try by hand on 8 threads.

Sign-off run
------------

``signoff run signoff/marimba_htll.toml --out build/signoff/full -j 8`` started on the final database at 21:47. Its checks, in the order they ended:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 75 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 530 s
   PASS  crossings    7 of 7 items passed, 580 s
   PASS  electrical   13 of 13 items passed, 747 s
   PASS  parasitics   3 of 3 items passed, 751 s
   PASS  slack        39 of 39 items passed, 758 s
   PASS  corners      11 of 11 items passed, 762 s
   PASS  bench        16 of 16 items passed, 805 s
   PASS  lvs          7 of 7 items passed, 867 s
   PASS  power        4 of 4 items passed, 1182 s
   PASS  macros       15 of 15 items passed, 1262 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   OPEN  ir           0 of 2 items passed, 1884 s
           fail drop/VDD: 3.6767 % (at most 3), 25.7 mV at u_rx_store.u_buffers.u_rx_data_3.u_macro (150.361, 28.848)
           fail drop/VSS: 4.5069 % (at most 3), 31.5 mV at u_rx_store.u_buffers.u_rx_data_3.u_macro (150.361, 28.464)
   PASS  clocks       16 of 16 items passed, 1900 s
   PASS  exceptions   3 of 3 items passed, 1900 s
   PASS  constrained  19 of 19 items passed, 1901 s
   PASS  sdc          23 of 23 items passed, 1902 s
   PASS  routing      6 of 6 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2057 s
   OPEN  mutants      1 of 2 items passed, 2137 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The ``rtl`` check (85 minutes alone in earlier runs) and the checks that wait for every other (``goals``, ``record``, ``lock``) were still running when this part of the record was written.

Project checks
--------------

``make -f checks.mk checks`` (4 threads) ran from the same make, beside the sign-off run, on the final database, and passed in 38 minutes:

.. code-block:: text

   SCAN pass every one of 10658 scan flops is on exactly one chain
   SCAN FLUSH PASS 16 chains, 4871 shift edges each
   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 29289400 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 13.09% of 90333 logic cells (11821 SLVT, 18630 LVT, 59882 RVT), 6.84% of all 375546 cells, limit 35%
   CLOCK clk: 10334 registers, insertion delay 266.4 to 310.7 ps (mean 295.5), skew 44.3 ps, 13 macros at 306.7 to 327.4 ps
   CLOCK ring_clk: 328 registers, insertion delay 108.6 to 113.3 ps (mean 110.8), skew 4.7 ps
   CLOCK pass north edge (hub_*, clk): 704 registers, ... about the clk mean 29.1 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, ... about the clk mean 15.5 ps; limit 45.5 ps
   CLOCK pass east edge (ring_*, ring_clk): 328 registers, ... about the ring_clk mean 2.4 ps; limit 500.0 ps
   POWER pass idle standard-cell power 1.993 mW is 4.9% of 40.900 mW at full load, limit 15%
   IR pass VDD worst drop 17.14 mV (2.45% of 0.70 V), limit 21.0 mV, at clkbuf_4_4_0_clk_rx (132.5160, 71.0100)
   IR pass VSS worst drop 19.50 mV (2.79% of 0.70 V), limit 21.0 mV, at clkbuf_1_1__f_clk (138.2400, 70.7400)
   CHECKS PASS scan-flush gds-layers grid clock-report idle-power ir-drop

Every figure equals that of the clean rebuild of commit 0d47ed1 (runs/signoff_clean.rst).
