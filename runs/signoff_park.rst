``make signoff`` of the park fix
================================

``make signoff FLOW_CORES=11 SIGNOFF_CORES=8`` ran in a fresh clone of commit 7e2a0d3, beside the repository's usual checkout so that ``lock`` had the locked files to compare, with an empty build folder. Commit 7e2a0d3 carries the park fix of commit d56c91e (runs/pair_bench.rst) and keeps the frozen core outline. At the end of the clock tree stage the clone was fast-forwarded to commit 301215e, which changes only the ECO script (runs/eco_pin_access.rst), a Makefile comment and documents, so the ECO stage ran with the fix for split wires. The sign-off run judged commit 301215e, whose testbench is that of commit d56c91e; the back-to-back testbench came later (runs/pair_bench.rst) and was not part of this run's gate-level simulations. Other jobs shared the machine for parts of the run: an ECO trial at 4 threads, testbench builds and two sign-off runs of the function checks.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 11 threads
     - Result
   * - Synthesis
     - 14 min
     - 84,312 cells, 15,765 um2 with macros (48.03% of the frozen core)
   * - Floorplan
     - 4 min
     - core 221.832 x 147.960 um, die 223.992 x 150.120 um, as frozen
   * - Global placement, chains stitched
     - 15 min
     - 16 chains
   * - Resizing and detailed placement
     - 8 min
     - not read for this record
   * - Clock tree and repair
     - 10 min
     - -231 ps setup in the stage's own report, not read further; met after the global route repair
   * - Global route and repair
     - 19 min
     - no overflow, -0.04 ps setup, TNS -0.07 ns
   * - Detailed route
     - 69 min
     - no marker
   * - Finish
     - 10 min
     - +11.99 ps setup, in the flow's own report

ECO stage
---------

The first try routed clean, so the retry list was never used. No kept wire was split on a pin in this database, so the new check added no net.

.. code-block:: text

   eco: before    worst slack max 7.49    worst slack min 2.50
   [INFO FLW-0990] eco: 30 endpoints under 10.0 ps of hold slack in function and 11 in shift, 13 pins over 304.0 ps of slew
   [INFO FLW-0997] eco: 1929 nets routed again, with those of 1156 cells near changed ones and 0 split on a pin
   eco: after     worst slack max 10.07   worst slack min 9.39
   [INFO FLW-0998] eco: after the ECO 2 endpoints under 10.0 ps and 0 under 0 ps of hold slack in function, 0 pins over 304.0 ps and 0 over 320.0 ps of slew

The shift session took 4 minutes, the routing try 26 minutes and the report and GDS 10 minutes. From synthesis to the final GDS the flow took 3 hours 9 minutes, and the whole target 4 hours 16 minutes.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 551 s
   PASS  rtl          7 of 7 items passed, 3662 s
           note: not a full proof: 1 of 34034 compare points rest on 20000 random cycles (u_tx_framer.d_select[2])
   OPEN  ir           0 of 2 items passed, 1996 s
           fail drop/VDD: 3.6814 % (at most 3), 25.8 mV at clkbuf_sram_8 (157.788, 43.47)
           fail drop/VSS: 4.4961 % (at most 3), 31.5 mV at u_rx_store.u_buffers.u_rx_data_3.u_macro (150.361, 28.464)
   OPEN  mutants      1 of 2 items passed, 2212 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN marimba_htll (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack is +9.9 ps (function, SS) and hold slack +9.4 ps (FF), in both modes at every corner. Among the other checks that passed are lock, design, bench, coverage, gatesim, size, equiv, crossings, routing, drc, lvs, power (171.7 mW) and record. The drop is that of earlier rebuilds, and both open items stand in ``signoff/pending``.

Project checks
--------------

``make -f checks.mk checks`` ran beside the sign-off run and passed (``CHECKS PASS scan-flush gds-layers grid clock-report idle-power ir-drop``):

.. code-block:: text

   SCAN FLUSH PASS 16 chains, 4871 shift edges each
   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 29411157 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 11.73% of 90671 logic cells (10633 SLVT, 18305 LVT, 61733 RVT), 6.03% of all 381068 cells, limit 35%
   CLOCK pass north edge (hub_*, clk): 704 registers, arrival 279.2 to 316.4 ps, mean 301.1 ps; spread about the group mean 21.9 ps, about the clk mean 18.8 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, arrival 287.6 to 316.1 ps, mean 297.8 ps; spread about the group mean 18.2 ps, about the clk mean 18.0 ps; limit 45.5 ps
   POWER pass idle standard-cell power 1.977 mW is 4.8% of 40.800 mW at full load, limit 15%
   IR pass VDD worst drop 17.01 mV (2.43% of 0.70 V), limit 21.0 mV, at clkbuf_4_7_0_clk_rx (149.2020, 72.0900)
   IR pass VSS worst drop 19.33 mV (2.76% of 0.70 V), limit 21.0 mV, at FILLER_261_2465 (134.2440, 71.8200)

Hand-off views
--------------

``make views`` ran on this database in a later session, from a checkout of commit 99c9c63, whose Makefile and flow scripts are those of the run. It took 6 minutes and wrote all eight files, each timing view in an OpenROAD session of its own with only its corner's libraries loaded (the log's lines):

.. code-block:: text

   views: slow corner   worst slack max 11.99   worst slack min 20.72   tns max 0.00
   views: fast corner   worst slack max 160.57  worst slack min 9.39    tns max 0.00

The two timing models differ as they should: the first entry of ``phy_tx_valid``'s rising clock-to-output table reads 419.6 ps in the slow view and 249.9 ps in the fast one. The views were not loaded into a top-level session.

Clock tree stage
----------------

The tree stage's report (``4_cts_final.rpt``) gives a worst setup slack of -231 ps, led by ``phy_rx_data[29]`` into ``u_rx_checker.port_data[29]`` at -337 ps. The flow writes that report before our post-tree hook, so it times the port budgets against the clock before the tree. The stage's log shows the rest:

.. code-block:: text

   worst slack max -147.67          after the tree, SDC sourced again
   worst slack min -42.54
   cts: after repair
   worst slack max 1.78
   worst slack min 13.93
   tns max 0.00

Setup repair took 38 s and hold repair 159 s. The report's figure is therefore not the state that global routing started from.

Not checked here
----------------

``signoff run signoff/marimba_htll.toml --only gatesim -j 4`` on this database with the configuration of commit 3d58028, which adds the back-to-back testbench as an extra bench, passed 24 of 24 items in 413 s, the same items as without it: the gate-level simulations run the main testbench only, so the back-to-back runs have not been made on a netlist. After the main testbench's ``crc_errors`` run gained its replay of short packets with ready held low in bursts (commit 93bbcb8), ``signoff run signoff/marimba_htll.toml --only gatesim -j 4`` on this database with the configuration of commit 0528e49 passed 24 of 24 items again, in 538 s.
