``make signoff`` from a clean checkout of commit 0d47ed1
========================================================

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit 0d47ed1 with an empty build folder, from synthesis on (8 threads, as flow/config.mk pins). Its inputs are those of commit 8751455 in content, apart from the ECO stage's script (commit 2c7adb1) and the project checks' scripts (commit 77bfea4).

It rebuilt the block to GDS, and stopped in the ECO stage: the stage's first routing try and its one retry both ended with DRT-1231, on two different pins. Commit 7b942f3 gives the stage three tries. Its third try then ran by hand in the same build folder with the command that the loop of commit 7b942f3 makes (``run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_3``, then ``do-6_report do-gds``), on the list of stopped nets that the first two tries had written.

Flow
----

Every figure equals that of the rebuild of commit 8751455 (runs/route_gap.rst), whose synthesis had been copied from an earlier run: at a fixed thread count the flow repeats exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis
     - 15 min
     - 2.2 GB
     - 84,176 cells
   * - Floorplan
     - 4 min
     - 1.2 GB
     - core 221.832 x 147.960 um, 10,658 flip-flops swapped to their scan twins
   * - Global placement, chains stitched
     - 14 min
     - 2.0 GB
     - 16 chains, 32 scan port buffers, 87 crossing endpoints kept off chain ends
   * - Resizing and detailed placement
     - 9 min
     - 1.6 GB
     - not read for this record
   * - Clock tree and repair
     - 10 min
     - 2.2 GB
     - +0.12 ps setup, +13.40 ps hold, 6,374 hold buffers
   * - Global route and repair
     - 24 min
     - 3.5 GB
     - no overflow, -12.37 ps setup, TNS -1.47 ns, 342 more hold buffers
   * - Detailed route
     - 102 min
     - 26.2 GB
     - no marker after 54 iterations
   * - Finish
     - 13 min
     - 3.9 GB
     - +7.43 ps setup, TNS 0, in the flow's own report

ECO stage
---------

Each try starts from the database that the finish stage wrote, and their views before the change agree: +7.48 ps of setup, +1.52 ps of hold in function, -5.07 ps in shift; 32 functional and 5 shift endpoints under 10 ps of hold slack; one Vt swap for setup; 42 delay cells.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets routed again
     - Result
   * - 1 (``make eco`` of commit 0d47ed1)
     - 1,329, those of 793 cells within 2 um of a changed one
     - DRT-1231 on ``u_nop_builder.nop_crc[8]`` pin SE; its net ``scan_en_tree_0_67`` listed
   * - 2 (its retry)
     - 1,330
     - DRT-1231 on ``u_retry_buffer.replay_beat_last[1]`` pin SE; its net ``scan_en_tree_0_124`` listed; ``make signoff`` stopped here
   * - 3 (the third try of commit 7b942f3, by hand)
     - 1,331
     - routed clean in 22 minutes

These are the two pins that stopped the tries of the earlier rebuild, in the same order, and the third try here is the fourth try there, with the same result:

.. code-block:: text

   eco: 1331 nets routed again, with those of 793 cells near changed ones
   [INFO DRT-0199]   Number of violations = 5100.   (0th iteration)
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

Sign-off of the final database
------------------------------

``signoff run signoff/marimba_htll.toml --only lock,gatesim,size,equiv,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record --out build/signoff/post -j 8`` ran in the clone, brought to commit 7b942f3 (which changes no flow input), on the database of the third ECO try. It left out ``rtl``, which alone takes about 85 minutes and passed on the database before the ECO stage (runs/signoff_gap.rst), and the function checks ``design``, ``bench``, ``coverage`` and ``mutants``, which need only the sources and ran in CI of commit b8239fe. The clone lies outside the repository's usual place, so ``lock`` had no locked files to compare there and was not applicable.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  placement    4 of 4 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    7 of 7 items passed, 150 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  parasitics   3 of 3 items passed, 637 s
   PASS  electrical   13 of 13 items passed, 637 s
   PASS  slack        39 of 39 items passed, 640 s
   PASS  corners      11 of 11 items passed, 640 s
   PASS  power        4 of 4 items passed, 1265 s
   PASS  gatesim      24 of 24 items passed, 1339 s
   PASS  macros       15 of 15 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1964 s
   PASS  exceptions   3 of 3 items passed, 1970 s
   PASS  clocks       16 of 16 items passed, 1970 s
   PASS  constrained  19 of 19 items passed, 1971 s
   PASS  sdc          23 of 23 items passed, 1973 s
   PASS  routing      6 of 6 items passed, 1986 s
   OPEN  ir           0 of 2 items passed, 2036 s
           fail drop/VDD: 3.6767 % (at most 3), 25.7 mV at u_rx_store.u_buffers.u_rx_data_3.u_macro (150.361, 28.848)
           fail drop/VSS: 4.5069 % (at most 3), 31.5 mV at u_rx_store.u_buffers.u_rx_data_3.u_macro (150.361, 28.464)
   ERROR goals        0 of 1 items passed, 0 s
           error bench_line_rate_pct: this run measured no figure bench_line_rate_pct; ...
   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=84163 die_area_um2=33626 core_area_um2=32822 cell_area_um2=11904 wire_length_um=6.1715e+05
            power_mw=171.86 period_ns=0.909 setup_slack_ns=0.015116 hold_slack_ns=0.0077 timed_endpoints=45557
   SIGNOFF FAIL marimba_htll (not signed off): 21 passed; failed: goals; open: ir; not applicable: lock, frozen,
            antenna, rebuilt, levels, faults; not run: design, bench, coverage, mutants, rtl

The run took 34 minutes. Setup and hold pass in both modes at every corner (+15.1 ps, +7.7 ps), with no pending row for them; routing, the kit's DRC deck and LVS pass on the database and GDS after the ECO stage; the record check finds the main figures within 2% of runs/signoff.csv. Signoff's drop is the figure of the pending row, as before the ECO stage. The ``goals`` error comes from the selection of this run: the line-rate figure is printed by the bench's workload run, which ``--only`` left out. It does not judge the design; the goal passed in the full run before the ECO stage (runs/signoff_gap.rst), but it has not been judged on this database.

Project checks
--------------

``make -f checks.mk checks CHECK_THREADS=4`` ran in the clone on the same database, beside the sign-off run:

.. code-block:: text

   SCAN pass every one of 10658 scan flops is on exactly one chain
   SCAN FLUSH PASS 16 chains, 4871 shift edges each
   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 29289400 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 13.09% of 90333 logic cells (11821 SLVT, 18630 LVT, 59882 RVT), 6.84% of all 375546 cells, limit 35%
   CLOCK pass north edge (hub_*, clk): 704 registers, ... spread ... about the clk mean 29.1 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, ... spread ... about the clk mean 15.5 ps; limit 45.5 ps
   CLOCK pass east edge (ring_*, ring_clk): 328 registers, ... about the ring_clk mean 2.4 ps; limit 500.0 ps
   POWER pass idle standard-cell power 1.993 mW is 4.9% of 40.900 mW at full load, limit 15%
   IR pass VDD worst drop 17.14 mV (2.45% of 0.70 V), limit 21.0 mV, at clkbuf_4_4_0_clk_rx (132.5160, 71.0100)
   IR pass VSS worst drop 19.50 mV (2.79% of 0.70 V), limit 21.0 mV, at clkbuf_1_1__f_clk (138.2400, 70.7400)
   CHECKS PASS scan-flush gds-layers grid clock-report idle-power ir-drop

Every figure equals that of the second pass on the rebuild of commit 8751455 (runs/checks_gap.rst).
