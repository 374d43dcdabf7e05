First ECO on a routed database
==============================

We ran the ECO stage (``make eco``) on a copy of the final database of the rebuild of commit 126867f (runs/route_full.rst), on 4 threads, while the next rebuild was running. The script was that of commit e247c70 with two differences: its slew loop still took the pins one at a time, so the two buffers it added were upsized once more when the next pin of the same net came up, and its first extraction was read from an earlier attempt on the same database, which had stopped on a script error after extracting. Sign-off had failed that database on one hold path (scan_in[8] to the first flop of chain 8, -7.6 ps at SS) and on 25 slew pins at SS (runs/signoff_full.rst).

Cause
-----

The flow repairs hold at the tree stage and at global route, against estimated wires and against the port delays that the SDC gave when it was read after the tree. Sign-off reads the SDC afresh over the extracted routed wires, so the port delays follow the routed clock arrivals. The scan inputs have a minimum input delay of 0 about the mean arrival, and their first flops sit on the gated trees, which arrive later than the mean. A few picoseconds of difference in the trees were enough. The slew pins are the loads of placement buffers with 55 to 141 pins, which the flow repaired to exactly the limit at global route.

What the stage did
------------------

.. code-block:: text

   eco: before
   worst slack max 19.88
   worst slack min -6.67
   eco: 4 endpoints under 10.0 ps of hold slack, 60 pins over 304.0 ps of slew
   eco: 3 signal nets at the router's last markers
   eco: round 1, eco_hold_018842 before u_rx_checker.port_data[7]$_DFF_P_/SI at -6.7 ps of hold and 493.4 ps of setup slack
   eco: round 2, eco_hold_418846 before u_rx_checker.port_data[7]$_DFF_P_/SI at -1.7 ps of hold and 473.8 ps of setup slack
   eco: round 3, eco_hold_518847 before u_rx_checker.port_data[7]$_DFF_P_/SI at 9.6 ps of hold and 446.3 ps of setup slack
   eco: place11786 from BUFx10_ASAP7_75t_L to BUFx12f_ASAP7_75t_L for _087170_/A1 at 340.6 ps
   eco: eco_slew_018848 after u_nop_builder.nop_crc\[30\]$_SDFF_PP0_ for _135113_/A at 320.1 ps
   eco: 23 nets routed again
   [INFO DRT-0199]   Number of violations = 270.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 2.
   eco: after
   worst slack max 20.11
   worst slack min 6.72
   eco: 1 endpoints under 10.0 ps of hold slack, 54 pins over 304.0 ps of slew after the ECO

Six delay cells went in (three in series before the scan_in[8] flop), three placement buffers were upsized, and two buffers were added behind CRC flops with wide fanout. The new cells moved at most 2.6 um in legalization, with every other cell locked. Detailed routing took 61 minutes on 4 threads, 19 of them for pin access over the whole design, and the router's iterations after the third were short.

.. list-table::
   :header-rows: 1

   * - Figure, flow's own view (slow and fast corners in one session)
     - Before
     - After
   * - Setup WNS
     - +19.88 ps
     - +20.11 ps
   * - Hold WNS
     - -6.67 ps
     - +6.72 ps
   * - Pins over 304 ps of slew (95% of the limit)
     - 60
     - 54
   * - Router markers
     - 3
     - 2

The M3 marker at the scan-enable leaf net went away with its new wires. The two M4 markers at ``u_retry_data_1`` and ``u_retry_data_3`` stayed where they were. Each retry column stacks two macros with no gap (``u_retry_data_1`` from y = 65.04 to 107.04 um, ``u_retry_data_0`` from 107.04 to 149.04 um), and the read data pin 0 of the upper macro leaves on M4 within spacing of the lower macro's M4 obstruction. No routing can mend that. The columns need a gap, which is a floorplan change that no run has tried yet.

The slew figure after the ECO counts pins over 95% of the limit, and the new wires of the changed nets were extracted only at the end, so one round did not bring every pin under that target. How many are over the limit itself is in the sign-off excerpt below.

Sign-off of the result
----------------------

``signoff run --only slack,electrical,routing`` on the database that the stage wrote (3 jobs):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 819 s
           fail pending/slew/*: nothing fails under the pending row marimba_htll:electrical:slew/*: remove the row
   OPEN  slack        37 of 39 items passed, 822 s
           fail hold/shift/TT: -0.0044 ns (at least 0), scan_in[15] to u_ring_node.in_data[0]$_DFF_P_/SI; 1 of 22276 endpoints miss
           fail hold/shift/FF: -0.005874 ns (at least 0), scan_in[15] to u_ring_node.in_data[0]$_DFF_P_/SI; 1 of 22276 endpoints miss

Every slew pin is under the limit at every corner, and function has no hold miss left at any corner. The electrical check fails only because its pending row has nothing left to cover. One hold miss is new: in shift, chain 15's input port is timed on ``ring_clk`` about that clock's mean arrival, which the stage did not look at, since it read the functional SDC only. The stage now looks at hold in both modes, each with its own SDC as sign-off reads it.

The routing check of the same run failed badly, where the earlier routed run had shown only the two M4 markers:

.. code-block:: text

   OPEN  routing      5 of 15 items passed, 1897 s
           fail rules/Corner_Spacing/M2: 45 ...  M3: 45 ...  M4: 64 ...  M5: 5
           fail rules/Metal_Spacing/M4: 2 (the two retry SRAM markers)
           fail rules/Min_Area/M2: 23503 ...  M3: 1842 ...  M4: 1445
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage had extracted the whole design before its edits, in the same session that later wrote the database, and the extraction drops the router's min-area patches from every wire. The database it wrote therefore had none. Since then the first extraction runs in a session of its own (``flow/eco_shift.tcl``, which also reads the shift SDC), the ECO session only reads that SPEF, and the final extraction comes after the database is written. This ECO result was not used further.
