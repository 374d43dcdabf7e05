Sign-off of the rebuild of commit 8751455
=========================================

``signoff run signoff/marimba_htll.toml`` judged the database of the rebuild with the retry column gap and the denser M5 straps (runs/route_gap.rst), once as the flow left it, in full, and once after the ECO stage, for slack and electrical.

Before the ECO stage
--------------------

This run (``--out build/signoff/pre -j 6``, no ``--record``) ran in a clean clone of commit b20aabf next to the repository, so its lock was compared, on a copy of the finish stage's database. The pending list was still that of the rebuild of commit ec24a59.

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, crossings, equiv, lvs, parasitics,
         electrical, corners, power, macros, bench, exceptions, clocks, constrained, sdc,
         coverage, gatesim, drc, rtl, goals, record
   OPEN  slack        37 of 39 items passed, 912 s
           fail hold/shift/TT: -0.003988 ns (at least 0), scan_in[15] to u_ring_node.in_data[0]$_DFF_P_/SI; 1 of 22281 endpoints miss
           fail hold/shift/FF: -0.005086 ns (at least 0), scan_in[15] to u_ring_node.in_data[0]$_DFF_P_/SI; 1 of 22281 endpoints miss
   FAIL  routing      6 of 7 items passed, 2081 s
           fail pending/rules/*: nothing fails under the pending row marimba_htll:routing:rules/*: remove the row
   OPEN  ir           0 of 2 items passed, 2454 s
           fail drop/VDD: 3.6767 % (at most 3), 25.7 mV at u_rx_store.u_buffers.u_rx_data_3.u_macro (150.361, 28.848)
           fail drop/VSS: 4.5069 % (at most 3), 31.5 mV at u_rx_store.u_buffers.u_rx_data_3.u_macro (150.361, 28.464)
   OPEN  mutants      1 of 2 items passed, 3008 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: ... setup_slack_ns=0.007345 hold_slack_ns=-0.005086 timed_endpoints=45557 ...
   SIGNOFF FAIL marimba_htll (not signed off): 25 passed; failed: routing; open: mutants, ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 86 minutes, most of it in the ``rtl`` check (5,132 s), which passed with one compare point resting on random cycles as before. The routing check found no marker, so the gap cleared the two M4 markers of every earlier routed run, and the check failed only on its stale pending row. Setup met in both modes at every corner (+7.3 ps), and function had no hold miss. Electrical passed with no slew pin over the limit. The one shift hold miss is chain 15's scan input, as in the rebuild of commit ec24a59, which the ECO stage mends.

Signoff's drop fell from 28.9 to 25.7 mV on VDD and from 35.4 to 31.5 mV on VSS with the denser M5 straps, and it still counts the fakeram Liberty power on top of the specification's SRAM figures (runs/ir_grid.rst).

.. list-table::
   :header-rows: 1

   * - Figure, signoff before the ECO stage
     - Commit ec24a59
     - Commit 8751455
   * - Worst setup slack, func, SS
     - -25.9 ps (13 endpoints)
     - met
   * - Worst hold slack, func, FF
     - -0.7 ps (1 endpoint)
     - met
   * - Worst hold slack, shift, FF
     - -5.8 ps (2 endpoints)
     - -5.1 ps (1 endpoint)
   * - Routing markers
     - 2 (M4, retry SRAMs)
     - 0
   * - Drop, VDD and VSS
     - 28.9 and 35.4 mV
     - 25.7 and 31.5 mV

After the ECO stage
-------------------

``signoff run --only slack,electrical --out build/signoff/eco -j 4`` ran from the repository at commit 77bfea4 on the database of the ECO stage's fourth try, with the pending list that still held the hold row:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 548 s
   FAIL  slack        39 of 40 items passed, 550 s
           fail pending/hold/*: nothing fails under the pending row marimba_htll:slack:hold/*: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.015116 hold_slack_ns=0.0077

Setup and hold met in both modes at every corner, with +15.1 ps of setup and +7.7 ps of hold, and no slew pin was over the limit. The hold row has been removed. The other checks were not run on this database by the time of this record. ``signoff run --only routing,ir`` had been started on it, and the full run with ``--record`` that ``make signoff`` makes has not been run on it.
