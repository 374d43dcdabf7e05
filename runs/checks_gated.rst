Own checks and views of the rebuild of commit ec24a59
=====================================================

The project's own checks (``make -f checks.mk``, one target each, 2 threads) and ``make views`` ran from the repository at commit da32f11 on the final database of the rebuild after its ECO stage (runs/route_gated.rst).

Scan flush
----------

.. code-block:: text

   SCAN pass every one of 10658 scan flops is on exactly one chain
   SCAN pass chain 14 on clk, length 686 (netlist 686), non-inverting (netlist non-inverting), 0 of 4185 bits wrong
   SCAN pass chain 15 on ring_clk, length 326 (netlist 326), non-inverting (netlist non-inverting), 0 of 4545 bits wrong
   SCAN FLUSH PASS 16 chains, 4871 shift edges each

GDS layers, grid and Vt
-----------------------

.. code-block:: text

   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 29102725 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 13.09% of 90260 logic cells (11817 SLVT, 18676 LVT, 59767 RVT), 6.82% of all 376202 cells, limit 35%

Clocks
------

.. code-block:: text

   CLOCK propagated clocks, slow corner, parasitics extracted (6_final.spef)
   CLOCK clk: 10334 registers, insertion delay 264.7 to 321.9 ps (mean 293.4), skew 57.2 ps, 13 macros at 306.7 to 327.5 ps
   CLOCK ring_clk: 328 registers, insertion delay 107.0 to 112.9 ps (mean 109.9), skew 5.9 ps
   CLOCK pass north edge (hub_*, clk): 704 registers, arrival 264.7 to 321.9 ps, mean 295.9 ps; spread about the group mean 31.2 ps, about the clk mean 28.7 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, arrival 279.8 to 308.2 ps, mean 291.6 ps; spread about the group mean 16.6 ps, about the clk mean 14.8 ps; limit 45.5 ps

The north-edge spread grew from 16.1 ps in the rebuild of commit 126867f to 31.2 ps. The park gates put the hub port registers on more than one tree, which may explain it, but the arrivals per tree were not read.

Hand-off views
--------------

``make views`` wrote all eight files into build/views/, each timing view in a session with only its own corner loaded:

.. code-block:: text

   views: slow corner
   worst slack max 15.99
   worst slack min 15.28
   views: fast corner
   worst slack max 185.01
   worst slack min -1.82

The fast view carries the one hold endpoint that the ECO stage left (runs/route_gated.rst).

Static drop with the specification's SRAM powers
------------------------------------------------

``make -f checks.mk ir-drop`` (8 threads) read the full-load dump of the idle-power run (runs/idle_power.rst):

.. code-block:: text

   IR power: standard cells 40.5 mW from the full-load dump, SRAMs 67.0 mW
   IR pass VDD worst drop 19.26 mV (2.75% of 0.70 V), limit 21.0 mV, at FILLER_263_2430 (132.3270, 72.0900)
   IR FAIL VSS worst drop 21.53 mV (3.08% of 0.70 V), limit 21.0 mV, at clkbuf_1_1__f_clk (134.1900, 71.8200)

VSS misses by 0.5 mV, at a buffer of the clock root at (134.2, 71.8) um, east of the die centre. The same script on the rebuild of commit 126867f read 18.33 and 21.11 mV, and with every SRAM power doubled, as a bad input, 26.45 and 32.77 mV, both failing. The M5 straps are the remedy that the floorplan study found (runs/ir_grid.rst); no routed run has them yet.
