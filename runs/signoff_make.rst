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

``signoff run signoff/marimba_htll.toml --out build/signoff/full -j 8`` started on the final database at 21:47. Its checks, in the order they ended (notes left out):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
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
   PASS  rtl          7 of 7 items passed, 3858 s
           note: not a full proof: 1 of 34031 compare points rest on 20000 random cycles (u_tx_framer.d_select[2])
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   figures: bench_line_rate_pct=100 bench_ack_latency_cycles=9 ... synth_cells=84163 die_area_um2=33626
            core_area_um2=32822 cell_area_um2=11904 wire_length_um=6.1715e+05 power_mw=171.86 period_ns=0.909
            setup_slack_ns=0.015116 hold_slack_ns=0.0077 timed_endpoints=45557 exceptions=15 excepted_endpoints=364
   SIGNOFF OPEN marimba_htll (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna,
            rebuilt, levels, faults

``lock`` passed at the start (2 of 2 items). The run ended at 22:52, after 65 minutes, most of it in ``rtl``; ``make signoff`` then returned 0, since both open items stand in ``signoff/pending`` and the project checks passed. The block is not signed off: the two open items are the drop, where the limit counts the SRAM power twice (``signoff/pending``), and the mutant score of 25 of 30 against 26 (runs/mutant_survivors.rst). Setup (+15.1 ps) and hold (+7.7 ps) pass in both modes at every corner; routing, the kit's DRC deck and LVS pass on the final database and GDS; ``rtl`` and ``equiv`` match the final netlist to the RTL and to the synthesized netlist, with one compare point on random cycles as in earlier runs; ``goals`` passes with the bench's line rate of 100%; ``record`` finds the main figures within 2% of runs/signoff.csv, so the file was not recorded again.

From the start of synthesis at 17:42 to the end of the sign-off run at 22:52, ``make signoff`` took 5 hours 10 minutes.
