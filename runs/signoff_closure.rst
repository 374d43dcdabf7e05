Closure run of the reinit fix
=============================

``make signoff FLOW_CORES=11 SIGNOFF_CORES=8`` ran in a fresh clone of commit 544ab34 with an empty build folder, beside the usual checkout so that ``lock`` could compare the locked files. Its RTL is that of commit cd8c44c, which keeps the transmit side's four-cycle flush after every fall of ``phy_link_up`` and turns the receiver on from the cycle after link up (runs/pair_bench.rst), under the limits of commit 370d2cb (SRAM power given as additions to Liberty, die area goal). An earlier attempt on commit 34880fb was stopped in detailed routing, because the back-to-back bench showed that commit's first fix to be wrong, and its router had also been killed for memory while other jobs ran.

The RTL at ``PACKET_ENDS`` = 2 of the later commit 1fa97e5, which adds the logic at 1, synthesizes to 84,055 cells against this run's 84,269. The two netlists are not the same text, but ``scripts/netlist_cec.sh`` on this run's ``1_2_yosys.v`` and that of ``make synth FLOW_CORES=4`` of commit 1fa97e5 printed ``CEC pass Networks are equivalent``. A clean ``make signoff`` of the final commit has not been made.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 7 min
     - 84,269 cells
   * - Floorplan to detailed placement
     - 16 min
     - frozen outline, 223.992 x 150.120 um
   * - Clock tree
     - 6 min
     -
   * - Global route
     - 10 min
     - no overflow, worst setup slack +1.18 ps, no negative slack
   * - Detailed route
     - 33 min
     -
   * - ECO
     - 30 min
     - first try stopped on DRT-1231, second try routed clean
   * - Report and GDS
     - 7 min
     -

From synthesis to the final GDS the flow took 1 hour 51 minutes, against 3 hours 9 minutes for the run of commit 7e2a0d3, which shared the machine with more jobs. The ECO stage's fallback for split wires was used for the first time in a full run: the first routing try stopped with ``[ERROR DRT-1231] Pin u_tx_framer.e_item\[159\]$_DFFE_PP_/SE does not have access point``, the stage added the pin's net (``scan_en_tree_0_12``) to its list, and the second try from the same database routed clean.

.. code-block:: text

   [INFO FLW-0990] eco: 41 endpoints under 10.0 ps of hold slack in function and 2 in shift, 64 pins over 304.0 ps of slew
   [INFO FLW-0997] eco: 4006 nets routed again, with those of 2658 cells near changed ones and 1 split on a pin
   [INFO FLW-0998] eco: after the ECO 4 endpoints under 10.0 ps and 0 under 0 ps of hold slack in function, 46 pins over 304.0 ps and 14 over 320.0 ps of slew

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 358 s
           fail slew/func/FF: 14 pins over; worst _083458_/A 0.3223 ns (at most 0.32), _083600_/A 0.3223 ns (at most 0.32)
           fail slew/shift/FF: 14 pins over; worst _083458_/A 0.3223 ns (at most 0.32), _083600_/A 0.3223 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 364 s
   ERROR mutants      0 of 1 items passed, 1134 s
           error run: the bench does not build: %Error: tb/marimba_htll_pair_tb.sv:254:41: Can't find definition of 'u_tx_arbiter' in dotted scope/variable: 'dut.u_tx_arbiter'
   ERROR power        0 of 1 items passed, 1151 s
           error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1151 s
           error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

Setup slack is +10.5 ps (function, SS) and hold slack +9.9 ps (function, FF), in both modes at every corner. Lock, size, placement, structure, grid, design, crossings, equiv, parasitics, corners, coverage (lines 98.7% and branches 96.8% by the main testbench alone), lvs, macros, bench, clocks, constrained, exceptions, sdc, gatesim (24 of 24), drc and routing passed.

- **Slew at FF.** All 14 pins are loads of one net, ``net12355``, driven by ``place12357``, a BUFx24 (the largest buffer) with 122 loads. The worst is 2.3 ps over the 320 ps limit. The net was under the limit before the ECO stage routed 4,006 nets again. The stage's slew repair upsizes a buffer driver or puts a buffer after a cell, so it has no step for a largest buffer. The fix, to split such a net's loads in the ECO stage or to cap fanout at placement, is not yet made, and the item is a pending row.
- **Power and IR drop.** The locked limits give ``macro_mw`` of 0 for ``fakeram7_256x32`` and ``fakeregfile_128x64``, whose Liberty power already reaches the specification's 3 and 5 mW. ``signoff`` stops on a value that is not above zero, so neither check ran. Both stay in ``signoff/pending`` with a ``tool:`` reason, and the project's own drop script stands in (below).
- **Mutants.** The back-to-back bench of this commit read the stream queue's room inside each block for its open-stream check, and the mutant runs use a flattened netlist. Commit c92b816 takes that out of the bench (runs/pair_bench.rst). The mutants figure of the pending row comes from the function runs listed there.

Project checks
--------------

``make -f checks.mk checks`` ran beside the sign-off run and passed:

.. code-block:: text

   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 11.27% of 90800 logic cells (10229 SLVT, 18572 LVT, 61999 RVT), 6.16% of all 366497 cells, limit 35%
   CLOCK clk: 10335 registers, insertion delay 267.0 to 316.7 ps (mean 296.2), skew 49.7 ps, 13 macros at 305.9 to 322.2 ps
   CLOCK pass north edge (hub_*, clk): 704 registers, arrival 267.0 to 313.0 ps, mean 298.7 ps; spread about the group mean 31.7 ps, about the clk mean 29.2 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, arrival 281.1 to 313.2 ps, mean 293.1 ps; spread about the group mean 20.0 ps, about the clk mean 17.0 ps; limit 45.5 ps
   POWER pass idle standard-cell power 1.995 mW is 4.8% of 41.300 mW at full load, limit 15%
   IR pass VDD worst drop 16.88 mV (2.41% of 0.70 V), limit 21.0 mV, at clkbuf_4_6_0_clk_rx (141.2100, 67.7700)
   IR pass VSS worst drop 19.57 mV (2.80% of 0.70 V), limit 21.0 mV, at hold15492 (134.8650, 74.5200)
   CHECKS PASS scan-flush gds-layers grid clock-report idle-power ir-drop

The flow's own final report also prints an IR figure (``Worstcase IR drop: 7.53e-02 V``). It comes from the platform's default analysis, which feeds the grid differently from the project's script, and it is not a sign-off figure.

The layout picture runs/layout.png and the grid picture runs/layout_grid.png were drawn from this run's ``6_final.odb`` with ``make picture`` and ``make picture-grid``.
