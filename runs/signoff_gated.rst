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

This run ran from the repository (``--record``, 6 jobs) on the database that the ECO stage wrote, with the pending list of commit da32f11, which still held the slew row.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, equiv, crossings, lvs, parasitics, corners
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row marimba_htll:electrical:slew/*: remove the row
   OPEN  slack        37 of 39 items passed
           fail hold/func/FF: -0.001817 ns (at least 0), u_rx_store.u_buffers.data_write_pair[94]$_DFF_P_/QN to u_rx_store.u_buffers.u_rx_data_3.u_macro/wdata_in[30]; 1 of 22285 endpoints miss
           fail hold/shift/FF: -0.001817 ns (at least 0), the same path; 1 of 22281 endpoints miss

Setup now passes in both modes at every corner, and so do the hold paths that failed before. The slew row has since been removed from the pending list. One new hold endpoint misses by 1.8 ps at FF, at a receive SRAM's write data pin, through a buffer that the ECO stage's slew repair added after its hold cells were chosen (runs/route_gated.rst).
