Release 1.0
===========

The release figures come from one ``make signoff FLOW_CORES=10 SIGNOFF_CORES=5`` on a clean checkout of commit b59f69f, with the RTL of commit cd8c44c and the PACKET_ENDS = 1 logic of commit 1fa97e5 and the ECO stage's second pass. The release commit differs from b59f69f only in the views scripts and their ``make views`` recipe, the ``[[fault]]`` entries with their cases and ``scripts/spoil_db.sh``, ``runs/signoff.csv`` and the documents. No file that synthesis, the flow, the ECO stage or the project's checks read has changed.

Closure run
-----------

The flow reached the routed database in 1 hour 12 minutes and the final database after the ECO stage in 1 hour 38 minutes. The sign-off run and ``make -f checks.mk checks`` then took 68 minutes side by side, 2 hours 46 minutes in all, with a second flow run on the machine for the last 80 minutes.

.. code-block:: text

   [INFO FLW-0990] eco: 23 endpoints under 10.0 ps of hold slack in function and 9 in shift, 57 pins over 304.0 ps of slew
   [INFO FLW-0987] eco: setup repair swapped the Vt of 85 cells and resized 0
   [INFO FLW-0997] eco: 1486 nets routed again, with those of 925 cells near changed ones and 1 split on a pin
   [INFO FLW-0998] eco: after the ECO 0 endpoints under 10.0 ps and 0 under 0 ps of hold slack in function, 45 pins over 304.0 ps and 0 over 320.0 ps of slew
   [INFO FLW-0980] eco: pass 2
   [INFO FLW-0990] eco: 0 endpoints under 0.0 ps of hold slack in function and 0 in shift, 0 pins over 320.0 ps of slew
   [INFO FLW-0992] eco: nothing to change

The first ECO try routed clean. The second pass found nothing over a limit, so the largest-buffer twin did not fire in this run.

.. list-table::
   :header-rows: 1

   * - Figure (flow's view, both corners)
     - Global route
     - Before the ECO stage, extracted
     - After the ECO stage
   * - Setup WNS (ps)
     - -2.13
     - -23.50
     - +15.12
   * - Hold WNS (ps)
     - -
     - +2.94
     - +10.35

Sign-off ended SIGNOFF FAIL with 25 checks passed, mutants, power and ir open on their pending rows, and record failed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1132 s
   PASS  slack        39 of 39 items passed, 1134 s
   PASS  drc          3 of 3 items passed, 2502 s
   OPEN  mutants      1 of 2 items passed, 2689 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       19 of 21 items passed, 0 s
           fail wire_length_um: 6.2007e+05, recorded as 6.3331e+05 (within 1.27e+04)
           fail measured: 1 recorded figures were not measured: power_mw [open: tool: ...]
   SIGNOFF FAIL marimba_htll (not signed off): 25 passed; failed: record; open: mutants, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

The wire length is 2.1% under the figure of the run of commit 7e2a0d3, outside the 2% that record allows. ``signoff run --only routing --record`` on the same build renewed it in ``runs/signoff.csv`` (620,068 um). The measured item stays open on its ``tool:`` row, because the power check cannot run.

.. list-table::
   :header-rows: 1

   * - Item (signoff)
     - Figure
   * - Setup, function, SS
     - +15.1 ps, ``head_last[0]`` of channel 2 to ``head_data[17]`` of channel 1 in the transmit arbiter
   * - Hold, function and shift, FF
     - +10.4 ps, ``index_queue_data[92]`` to the retry index SRAM's ``wd_in[4]``
   * - Shift setup, SS
     - +704 ps
   * - Slew, FF
     - worst 319.5 ps of 320 at ``_096065_/B``
   * - Capacitance, FF
     - worst 14.58 fF of 23.04
   * - Coverage
     - lines 98.66%, branches 96.99%
   * - Bench
     - 16 of 16 items, line rate 100%, ack latency 9 cycles
   * - Gate-level simulation
     - 24 of 24 (synthesized and final netlists, 12 runs each)
   * - Equivalence
     - final netlist to synthesized netlist, and to the RTL, all outputs and registers proved
   * - Size
     - 84,042 cells after synthesis, 76,156 without buffers and ties, 95,909 instances in the final database with taps, 53.2% utilization
   * - Wire length
     - 620,068 um

The project's checks all passed:

.. code-block:: text

   SCAN FLUSH PASS 16 chains, 4871 shift edges each
   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 29362281 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 13.71% of 90668 logic cells (12427 SLVT, 18795 LVT, 59446 RVT), 7.20% of all 378107 cells, limit 35%
   CLOCK pass north edge (hub_*, clk): 704 registers, arrival 280.6 to 317.3 ps, mean 301.8 ps; spread about the group mean 21.3 ps, about the clk mean 20.2 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, arrival 286.8 to 313.8 ps, mean 296.2 ps; spread about the group mean 17.6 ps, about the clk mean 16.7 ps; limit 45.5 ps
   POWER pass idle standard-cell power 2.040 mW is 5.0% of 41.100 mW at full load, limit 15%
   IR pass VDD worst drop 16.79 mV (2.40% of 0.70 V), limit 21.0 mV, at clkbuf_3_0_0_clk_store (131.9220, 74.2500)
   IR pass VSS worst drop 19.22 mV (2.75% of 0.70 V), limit 21.0 mV, at clkbuf_leaf_54_clk_rx (137.9700, 70.2000)
   CHECKS PASS scan-flush gds-layers grid clock-report idle-power ir-drop

The hand-off views of this database pass ``make views-check`` (runs/views_check.rst, "On the release database"). The layout pictures runs/layout.png and runs/layout_grid.png are drawn from its final database.

Faults of the project's own checks
----------------------------------

The bad inputs of tests/cases/ are entered as ``[[fault]]`` entries of ``signoff/marimba_htll.toml`` with ``release = true``, so that ``signoff run --release`` plants each one in a copy of the project and its build and sees the item fail again. Before the release run, every entry was tried with ``signoff run --only faults`` from a scratch checkout of the same entries without the release flag, on the build of the clean run of commit 544ab34, at 2 jobs beside other runs. Each was caught:

.. list-table::
   :header-rows: 1

   * - Entry
     - Planted fault
     - Fails
     - Seen in
   * - ``tests/cases/reinit_late_receiver.patch``
     - receiver off for the flush after link down
     - ``bench`` (``retrain_credits``)
     - first try, 558 s for all nine entries
   * - ``tests/cases/retry_replay_stale_row.patch``
     - replay reads a stale index row
     - ``bench`` (``idle_even``)
     - first try
   * - ``tests/cases/pair_replay_off_by_one.patch``
     - replay starts one sequence number late
     - ``bench`` (back-to-back runs)
     - first try
   * - ``grid_doubled_straps``
     - twin M7 straps and every RVT cell as SLVT
     - ``make -f checks.mk grid``, ``GRID FAIL``
     - first try
   * - ``gds_m8_strap``
     - a GDS with an M8 strap in place of the final one
     - ``make -f checks.mk gds-layers``, ``GDS FAIL``
     - first try
   * - ``tests/cases/fourstate_no_state_reset.patch``
     - link state register without reset
     - ``make fourstate``, ``FOURSTATE FAIL``
     - second try, 2,430 s with the idle power case
   * - ``idle_gates_open``
     - both clock gates' test enables tied high
     - ``make -f checks.mk idle-power``, ``POWER FAIL``
     - second try
   * - ``clock_late_phy_clock``
     - eight more clock buffers in front of PHY output registers
     - ``make -f checks.mk clock-report``, ``CLOCK FAIL``
     - third try, 509 s for two entries
   * - ``scan_enable_tied_low``
     - chain 5's first flop with its scan enable tied low
     - ``make -f checks.mk scan-flush``, ``SCAN FLUSH FAIL``
     - third try

The first two tries found faults in the entries, not in the checks:

- A fault's copy of the build lacks files over 1 MB that the run does not read, among them the platform copy's Liberty files, while the copy's digest still says that the platform is current. The database checks therefore failed on the clean copy too (``CLOCK FAIL no AO LVT slow Liberty``). The entries now remove the digest and set the platform copy up anew.
- The old four-state case, ``tests/cases/fourstate_no_park_reset.patch``, no longer fails. Since the park fix the park output register is loaded from the next state in every cycle, so it is known one cycle after reset even without a reset value. The new case takes the reset from the state register. The old patch is kept as it was.
- ``tests/cases/clock_report_late_phy_clock.tcl`` traces timing paths and needs Liberty, which ``scripts/spoil_db.sh`` now loads, and ``tests/cases/scan_flush_enable_tied_low.tcl`` now follows ``scan_in[5]`` through its port buffer to the first flop of the chain.

Not entered:

- ``ack_window_accepts_all``, ``framer_idle_queue_unmarked``, ``pair_no_reload_at_link_up`` and ``pair_open_stream_every_third``. Each bench fault runs the whole bench again (about 13 minutes), and the three entered cover the main bench's retrain and replay checks and the back-to-back bench. Their failing runs are recorded in runs/mutant_survivors.rst and runs/pair_bench.rst.
- The static drop's bad input (every SRAM power doubled) is a second argument of ``scripts/ir_drop.sh``, not a change of the database, and the drop reads the full-load dump that the idle power run leaves, so the entry would repeat the idle power run.
- The views check cases (``tests/cases/views_spoil.tcl``, ``tests/cases/views_pin_order_unparsed.cfg``), since ``make views`` and ``make views-check`` together take about 20 minutes and the views are not part of the sign-off run (runs/views_check.rst).
- The floorplan check case (``tests/cases/check_floorplan_rotated_macro.tcl``), which reads the placed database, and the Murphi rule variants (``tests/cases/model_rule_variants.txt``), which need the ``rumur`` package.
- The reference model patches for the link format at ``PACKET_ENDS`` = 1, which belong to ``make bench-ends`` and not to the sign-off bench.

Second clean run
----------------

A second ``make signoff FLOW_CORES=10 SIGNOFF_CORES=5`` ran on a clean checkout of commit 6382dc8, whose synthesis, flow, ECO and check files are those of commit b59f69f and of the release commit. It started 74 minutes after the first, shared the machine with it and with the release run, and took 3 hours 4 minutes. Its ECO stage printed the same lines as the first run's, and its sign-off ended the same way, SIGNOFF FAIL on the record's wire length against the old ``runs/signoff.csv`` of that commit, with mutants, power and ir open. The project's checks printed the same lines.

We compared the two runs' ``report.json``: the verdicts, every check's status and item text, and every one of the 93 figures are equal, except the build folder's path in four item texts and the time of the RTL simulation (4.0 s against 3.5 s). The README's figures therefore hold for both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (b59f69f)
     - Second run (6382dc8)
   * - Setup slack, function, SS
     - 15.118 ps
     - 15.118 ps
   * - Hold slack, FF
     - 10.352 ps
     - 10.352 ps
   * - Cells after synthesis
     - 84,042
     - 84,042
   * - Placed cells (signoff)
     - 91,199
     - 91,199
   * - Cell area
     - 11,923.1 um2
     - 11,923.1 um2
   * - Coverage, lines and branches
     - 98.66%, 96.99%
     - 98.66%, 96.99%
   * - Static drop, VDD and VSS (own check)
     - 16.79 mV, 19.22 mV
     - 16.79 mV, 19.22 mV

Release run
-----------

``signoff run signoff/marimba_htll.toml --release -j 8`` ran from a checkout of the release files on the build of the first clean run. Its first try was stopped by the kernel's out-of-memory killer 73 minutes in (``Out of memory: Killed process 9540 (python3)``, 14.1 GB resident), while the second clean run's sign-off and the fault copies shared the machine's 47 GB. By then 25 checks had passed, mutants had failed on its 25 of 30 (the release bars allow no open row), power and ir had stopped on the SRAM power of 0 mW as in the other runs, and seven of the nine faults had made their checks fail again (the three bench faults, the four-state run, grid, GDS layers and clock report), while scan flush and idle power were still running on their clean copies. The try gave no verdict.

A second try with 12 jobs on the quiet machine started at the same files. After 48 minutes every check had run: 25 passed as in the clean run, mutants failed on its 25 of 30, and power and ir stopped on the SRAM power of 0 mW. Eight of the nine faults had made their checks fail again (the three bench faults, ``FOURSTATE FAIL 58 unknown control outputs``, ``GRID FAIL M7 supply share 48.04%``, ``GDS FAIL 75/0 V7: 2 shapes``, ``CLOCK FAIL north edge ... arrival 280.6 to 470.8 ps`` and ``SCAN FAIL chain 5``), and idle power was still on its clean copy. We stopped the try there, before its end, so it also gave no verdict. With mutants failing and the three ``tool:`` rows open, the release verdict cannot be a pass, and a full release run is still to be made on a machine with nothing else running.

A third try, ``signoff run signoff/marimba_htll.toml --release --out build/signoff/release3 -j 10``, ran to its end from a checkout of commit f3bfa35 (the release files with later records only) on the same build. It shared the machine with bench runs and, from its 18th minute, with a flow run. It took 95 minutes, 61 of them in the faults, and ended::

   PASS  faults       9 of 9 items passed, 3661 s
   FAIL  record       20 of 21 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw [open: tool: ...]
   SIGNOFF FAIL marimba_htll (not signed off): 26 passed; failed: mutants, power, ir, record; not applicable: frozen, antenna, rebuilt, levels

Every check except those of the four open rows passed, with the figures of the clean run (setup +15.1 ps, hold +10.4 ps, 84,042 synthesized cells, wire length 620,070 um), and all nine faults made their checks fail again, idle power among them (``POWER FAIL idle standard-cell power 29.121 mW is 70.9% of 41.100 mW at full load``). This is the release verdict of the release build: SIGNOFF FAIL on mutants (25 of 30), power and ir (the locked SRAM power of 0 mW that ``signoff`` 1.6d refuses), and the record's power figure for the same reason.
