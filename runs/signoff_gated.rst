Sign-off of the rebuild of commit ec24a59
=========================================

``signoff run signoff/marimba_htll.toml -j 6`` judged the final database of the rebuild (runs/route_gated.rst) twice: once as the flow left it, in a copy outside the repository, and once after the ECO stage, from the repository itself.

Before the ECO stage
--------------------

This run had no lock to compare, since the copy stood outside the repository.

.. code-block:: text

   PASS  size, structure, placement, grid, design, equiv, crossings, macros, lvs, parasitics,
         corners, power, coverage, bench, exceptions, clocks, constrained, sdc, gatesim, drc
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row marimba_htll:electrical:slew/*: remove the row
   FAIL  slack        35 of 39 items passed
           fail setup/func/SS: -0.02593 ns (at least 0), u_rx_checker.port_data[68]$_DFF_P_/QN to u_rx_checker.current_first[23]$_DFFE_PP_/D; 13 of 22288 endpoints miss, by 0.1804 ns in all
           fail hold/func/FF: -0.000667 ns (at least 0), hub_release_channel[1] to u_rx_store.u_buffers.release_channel[1]$_DFF_P_/D; 1 of 22285 endpoints miss
           fail hold/shift/TT: -0.004367 ns (at least 0), scan_in[15] to u_ring_node.in_data[0]$_DFF_P_/SI; 1 of 22281 endpoints miss
           fail hold/shift/FF: -0.005782 ns (at least 0), scan_in[15] to u_ring_node.in_data[0]$_DFF_P_/SI; 2 of 22281 endpoints miss
   OPEN  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 2 (the stacked retry SRAMs)
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 4.131 % (at most 3), 28.9 mV at clkbuf_5_2__f_clk_store (147.906, 47.79)
           fail drop/VSS: 5.0641 % (at most 3), 35.4 mV at u_rx_store.u_buffers.u_rx_data_2.u_macro (142.001, 28.464)
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught

The slew margin of commit ec24a59 cleared every slew pin at every corner. Setup missed on 13 endpoints in the receive checker by up to 25.9 ps at SS, on weak drivers of long routed nets. Hold missed on one hub input at FF by 0.7 ps in function, and on chain 15's scan input in shift by 5.8 ps. The ECO stage was run for those.

After the ECO stage
-------------------

This run ran from the repository (``--record``, 6 jobs, 101 minutes) on the database that the ECO stage wrote, with the pending list of commit da32f11, which still held the slew row. It wrote runs/signoff.csv, which is committed as that command wrote it.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, equiv, crossings, lvs, parasitics, corners,
         coverage, bench, power, macros, exceptions, constrained, clocks, sdc, gatesim, drc, rtl, goals
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row marimba_htll:electrical:slew/*: remove the row
   OPEN  slack        37 of 39 items passed
           fail hold/func/FF: -0.001817 ns (at least 0), u_rx_store.u_buffers.data_write_pair[94]$_DFF_P_/QN to u_rx_store.u_buffers.u_rx_data_3.u_macro/wdata_in[30]; 1 of 22285 endpoints miss
           fail hold/shift/FF: -0.001817 ns (at least 0), the same path; 1 of 22281 endpoints miss
   OPEN  routing      5 of 6 items passed (the two M4 markers at the stacked retry SRAMs)
   OPEN  ir           0 of 2 items passed (28.9 mV on VDD, 35.4 mV on VSS)
   OPEN  mutants      1 of 2 items passed (25 of 30)
   figures: synth_cells=84163 die_area_um2=33626 core_area_um2=32822 cell_area_um2=11898 wire_length_um=6.1644e+05
            power_mw=171.78 period_ns=0.909 setup_slack_ns=0.015989 hold_slack_ns=-0.001817
   SIGNOFF FAIL marimba_htll (not signed off): 23 passed; failed: electrical; open: mutants, routing, ir, slack

Setup now passes in both modes at every corner, and so do the hold paths that failed before. The slew row has since been removed from the pending list, which leaves electrical with nothing to fail. One new hold endpoint misses by 1.8 ps at FF, at a receive SRAM's write data pin, through a buffer that the ECO stage's slew repair added after its hold cells were chosen (runs/route_gated.rst).

After a second ECO pass
-----------------------

``signoff run --only slack,electrical,routing`` (6 jobs) on the copy that the second, hand-run ECO pass wrote (runs/route_gated.rst):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 497 s
   FAIL  slack        39 of 40 items passed, 499 s
           fail pending/hold/*: nothing fails under the pending row marimba_htll:slack:hold/*: remove the row
   OPEN  routing      5 of 6 items passed, 1328 s
           fail rules/Metal_Spacing/M4: 2 (the stacked retry SRAMs)
   figures: wire_length_um=6.1652e+05 period_ns=0.909 setup_slack_ns=0.016013 hold_slack_ns=0.010252

Setup and hold pass in both modes at every corner there, with 16.0 ps and 10.3 ps to spare, and the routing check finds only the two macro markers. The pending hold row stays, because it describes the database that ``make signoff`` gives with one ECO pass, and that database was not rebuilt with commit 0f9ec37's order.
