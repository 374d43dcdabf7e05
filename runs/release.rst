Release 1.0
===========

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
