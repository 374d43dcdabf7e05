Idle power
==========

scripts/idle_power.sh runs the unchanged workload bench on the database's own netlist, dumps the full-load window and the parked window that the run prints, and reads each dump into OpenROAD for ``report_power`` at TT. It ran on the post-tree database of the older RTL (commit 0068677's placement with the clock-tree hooks), with every pin annotated.

.. code-block:: text

   full load  338.1 to 3068.1 ns   standard cells 36.80 mW   macros 63.9 mW
   parked    4552.3 to 6372.3 ns   standard cells 16.35 mW   macros 49.0 mW
   POWER FAIL idle 44.4% of full load, limit 15%

In park only the transmit and checker clocks stop, behind the two RTL clock gates (about 3,636 registers). The other 6,382 registers stay on the free clock, and their clock pins with about 7.3 mW of clock tree make most of the parked power. Registers that hold their value behind a load enable still take every clock edge, because the flow maps enables to a mux in front of the flop.

Clock gates from synthesis
--------------------------

We tried Yosys's ``clockgate`` ahead of flop mapping (one ICGx1 for every group of at least eight flops that share an enable, test enable joined to scan_mode in the floorplan step) on the retimed RTL, in a scratch work area. It is not in the committed flow.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - Clock gates
     - WNS, global placement
     - After the tree and repair
   * - enables as muxes (flow of commit 0131e52)
     - 84,182
     - 15,601
     - 2
     - 0 (+59.7 ps)
     - +0.9 ps setup, +11.4 ps hold, 4,080 hold buffers
   * - clock gates from synthesis
     - 70,264
     - 14,323
     - 84
     - 0 (+44.5 ps)
     - -104.8 ps setup, -18.0 ps hold, 14,539 hold buffers

``make check-floorplan`` and ``signoff run --early`` passed on its placement. The tree builder did not balance the 82 new gated branches against the free ones: the worst setup path after repair had 443 ps of source latency against 125 ps at its capture gate (306 ps against 115 ps without the new gates), and repair could not make up for it. The idle power of this database was not measured, because its run was stopped to keep memory for detailed routing. Balancing the gated branches (for example by placing each gate at its registers and building the tree through it) comes before this goes into the flow.

Second try with level balancing
-------------------------------

On the RTL of commit 126867f we synthesised with ``HTLL_CLOCK_GATES=1`` (``flow/synth_clock_gates.tcl``, one ICGx1 for each enable of at least 16 flops, 68 gates besides the RTL's two) and built the tree with ``CTS_ARGS`` adding ``-balance_levels`` to the flow's own arguments, on 4 threads in a scratch work area. Synthesis gave 70,364 cells (14,339 um2) against 84,323 (15,642 um2) with enables as muxes. The tree builder put the new gates on the macro tree of ``clk`` (48 sinks) beside the SRAM clock pins and inserted 51 delay buffers to balance latency, but the gated branches still came out far from the free ones:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 48 sinks.
   worst slack max -274.03            (after the tree, before repair)
   worst slack min -91.01
   final | ... | -102.669 | -2370.5 | ... | u_ring_node.reply_data   (setup repair)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14986 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Hold repair stopped at the buffer limit with -21.1 ps left on a shift path into ``u_nop_builder.filler_crc[30]/SI``, whose chain neighbour sits on another branch. The run ended there, so no idle power was measured. Gates from synthesis stay out of the flow until the tree treats them as part of the register tree; the next step is gating whole units in the RTL, as the transmit and checker gates already are.

Park gates in the RTL
---------------------

Commit 47d0617 moves the transmit arbiter onto ``clk_tx`` and gives the receive store a third clock gate, open outside park and while a hub transfer is in flight (plan, clocks). Only 576 flip-flops stay on the free clock, against 6,475 before. We took that RTL through synthesis, placement and the clock tree with the committed flow on 4 threads in a scratch work area, and ran ``scripts/idle_power.sh`` on the post-tree database.

.. code-block:: text

   [INFO CTS-0098] Clock net "clk_regs"   Sinks 580    Leaf buffers 60
   [INFO CTS-0098] Clock net "clk_tx"     Sinks 6428   Leaf buffers 556
   [INFO CTS-0098] Clock net "clk_store"  Sinks 2709   Leaf buffers 265
   [INFO CTS-0098] Clock net "clk_rx"     Sinks 1524   Leaf buffers 134
   [INFO RSZ-0032] Inserted 6346 hold buffers.
   cts: after repair
   worst slack max -5.63
   worst slack min 14.84
   tns max -477.99

The first ``scripts/idle_power.sh`` run on this database stopped in its Verilator build on 17 input ports driven from inside, the port-net naming fault that commit a1dac72 fixes. It was started again on a copy with ``flow/eco_port_nets.tcl`` applied, and its workload run on the netlist passed (``BENCH PASS``), but the script read only the log's last line, which Verilator's closing report now takes, and so reported ``POWER FAIL workload run on the netlist: 0 failed checks``. The script now looks for the pass line and for any failed check in the whole log. Its power windows were still being dumped when this record was written, so the idle share of the gated RTL is not measured yet. Setup after the tree misses by 5.6 ps at SS on 4 threads, where the committed flow runs 8.

Routed, frozen RTL
------------------

``make -f checks.mk idle-power`` (8 threads) ran on the final database of the rebuild of commit ec24a59 after its ECO stage (runs/route_gated.rst), with extracted parasitics. A first attempt on 2 threads was stopped, since its pinned Verilator build had compiled 17 of 263 files in 24 minutes of its 40-minute limit on a loaded machine.

.. code-block:: text

   POWER pass workload run passes on the netlist
   POWER windows: full load 337.2 to 3067.2 ns, parked 4548.6 to 6368.6 ns
   POWER load: annotated 325454 of 325454 pins from the dump (100.0%)
   POWER load: cells_mw 40.900000
   POWER load: macro_mw 63.800000
   POWER idle: cells_mw 2.030000
   POWER idle: macro_mw 1.700000
   POWER pass idle standard-cell power 2.030 mW is 5.0% of 40.900 mW at full load, limit 15%

.. list-table::
   :header-rows: 1

   * - Database
     - Full load, standard cells
     - Parked, standard cells
     - Share
   * - Post-tree, commit 0068677's RTL (two park gates)
     - 36.80 mW
     - 16.35 mW
     - 44.4%
   * - Routed, frozen RTL of commit 47d0617 (three park gates)
     - 40.90 mW
     - 2.03 mW
     - 5.0%

The target of 15% is met with room, so the RTL freeze stands. The macro figure is what the SRAM Liberty views give, which the check reports but does not count.
