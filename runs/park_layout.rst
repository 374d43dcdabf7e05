Layout of the park return
=========================

The return to state 4 on a fall of ``hub_stop_req`` (commit d24bf0e, park_stop_fall.rst) adds one flip-flop and one OR term to the reinit controller. The database of the lane mend's layout was no longer on the machine, so we laid the block out again from synthesis rather than by an ECO: ``make finish FLOW_CORES=12`` on a clean checkout of commit d24bf0e, then ``make eco FLOW_CORES=14`` of the same commit. The core clock stays at 909 ps and the hub ports at their 450 ps budget. CI of commit 3b2a5e9 shared the machine with the run from global route to the middle of detailed routing.

Flow
----

Figures are the flow's own view, with ``scan_en`` left free, so it also times the scan enable into the ``SE`` pins, which sign-off's function mode holds at 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Worst endpoint and note
   * - Synthesis
     - -
     - -
     - -
     - 91,430 cells
   * - Floorplan, ideal clocks
     - +120.0
     - 0
     - -
     -
   * - Detailed placement
     - -144.8
     - -0.99
     - -
     - ``u_rx_store.clock_enable`` from ``hub_release_valid``
   * - Clock tree, after its repair
     - -4.73
     - -
     - +13.8
     - 6,824 hold buffers
   * - Global route, after its repair
     - -15.43
     - -2.70
     - +15.0
     - ``u_ring_node.in_data[58]/SE`` from ``scan_en``; the worst function path -13.46 ps; 0 overflow
   * - Detailed route
     - -
     - -
     - -
     - 0 violations after 49 minutes
   * - Final report, before the ECO stage
     - -16.01
     - -0.04
     - +7.52
     - ``u_tx_framer.queue[81]`` from ``queue_count[0]``; 6 setup endpoints, 5 slew pins
   * - ECO stage
     - +5.54
     - 0
     - +10.39
     - final report +5.41 ps, no setup, hold, slew or capacitance violation

The worst path after placement started at ``hub_release_valid``, which arrives at 450 ps, and reached the store's clock-gate enable through an inverter, two AND5, an AND4, an inverter, AO21, AO221 and OR3. Synthesis does not see the port's late arrival and built the OR of the enable's terms as a chain with the port at its head. The tree stage's repair took it off the worst list. At global route the worst endpoint was a scan enable pin of the ring node, a path that sign-off does not time in either mode, and the worst function path (``u_rx_store.u_buffers.release_channel[1]`` to ``buffers_free[17]``) missed by 13.5 ps with the launch on the port-register tree 43 ps after the capture on ``clk_store``. We routed it, since routed and extracted delays had come out 3 to 20 ps better than the global route's on the earlier layouts, and the ECO stage's setup repair could take the rest.

The flow took 1 hour 41 minutes to the final database, 49 minutes of it in detailed routing, and the final report took 7 minutes. The ECO stage (35 minutes) read the extracted database at setup -16.01 ps and hold +7.52 ps in function (-4.61 ps in shift). Its setup repair swapped the Vt of 16 cells and resized 3, which brought setup to +10.26 ps. It split the loads of one BUFx24 with 152 loads, resized one buffer and added one for slew, and put in delay cells for hold at two shift endpoints and nine function endpoints, then routed 1,841 nets again. It ended at setup +5.54 ps and hold +10.39 ps, and the second pass found nothing to change. The router's own checker then found 428 markers on 163 signal nets, and after routing those again 180 markers on 59 nets.

Sign-off of the ECO result
--------------------------

``signoff run signoff/marimba_htll.toml --out build/signoff/full -j 10 --record`` ran from a checkout of commit 44eb6b3 on this database, beside ``make -f checks.mk checks CHECK_THREADS=4``, ``make views`` and ``make views-check``, and took 48 minutes::

   FAIL  ir           1 of 2 items passed, 1796 s
           fail drop/VSS: 3.027 % (at most 3), 21.2 mV at clkbuf_3_0_0_clk_store (142.344, 62.1)
   OPEN  mutants      1 of 2 items passed, 1820 s
   figures: ... synth_cells=91417 ... wire_length_um=6.4318e+05 power_mw=118.06 ... setup_slack_ns=0.005409 hold_slack_ns=0.009861 ...
   SIGNOFF FAIL marimba_htll (not signed off): 26 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, slack, electrical, drc, lvs, routing, gatesim, equiv, bench and coverage among them. The project's checks all passed (``CHECKS PASS scan-flush gds-layers grid clock-report idle-power``), idle power among them at 5.8% of full load, and ``make views-check`` printed ``VIEWS CHECK PASS``.

The VSS drop is a broad bowl rather than a point. Binned by 10 um, it is above 20 mV from x = 120 to 160 um and y = 40 to 100 um, between the two rows of receive SRAM pairs, and above 21 mV over x = 134 to 147 um and y = 44 to 73 um, where the current travels furthest from the edge pins. The earlier layout of the port fixes read 20.7 mV at the same grid, so the grid had 0.3 mV of margin and this placement used it up. ``make eco-straps`` (commit fa2f3ae, ``flow/eco_straps.tcl``) therefore adds a VSS strap on M7 in each of the two grid gaps nearest the peak, at x = 138.080 and 144.080 um, 0.544 um wide and 0.956 um from the straps beside it. Each strap has a via to each of the 20 M6 VSS straps and a pin at both ends like the other straps. The M7 supply share rises to 24.67% of the tracks, under the 25% limit, which leaves no room for a third.

``make eco-straps FLOW_CORES=8`` of commit fa2f3ae ran on a copy of the ECO stage's result and took 26 minutes::

   [INFO FLW-0972] eco straps: VSS strap on M7 at x 138.080 um with 20 vias to M6
   [INFO FLW-0972] eco straps: VSS strap on M7 at x 144.080 um with 20 vias to M6
   [INFO FLW-0986] eco markers: 233 markers, 85 signal nets at them
   [INFO FLW-0988] eco markers: after routing again 174 markers, 55 signal nets at them

The final report then read setup +5.36 ps with no setup, hold, slew or capacitance violation in the flow's view.

Sign-off of the layout of record
--------------------------------

``signoff run signoff/marimba_htll.toml --out build/signoff/full -j 10 --record`` ran from a checkout of commit fa2f3ae on the result of ``make eco-straps``, beside ``make -f checks.mk checks CHECK_THREADS=3``, ``make views FLOW_CORES=3`` and ``make views-check VIEWS_CHECK_CORES=3``, and for its last part beside CI of the same commit::

   PASS  ir           2 of 2 items passed, 1914 s
   OPEN  mutants      1 of 2 items passed, 1778 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   figures: ... synth_cells=91417 ... wire_length_um=6.4319e+05 power_mw=118.06 ... setup_slack_ns=0.005357 hold_slack_ns=0.010458 ...
   SIGNOFF OPEN marimba_htll (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 50 minutes. Every check passed except mutants, whose row in ``signoff/pending`` stands: 24 of 30 drawn mutants caught, 26 needed, the same six survivors as in CI of commit 3b2a5e9. The static drop is 18.3 mV (2.62%) on VDD and 20.0 mV (2.85%) on VSS, against 18.3 mV and 21.2 mV without the two straps. Setup is +5.4 ps and hold +10.5 ps in both modes at every corner, with the hub ports at their 450 ps budget. The rtl check passed with the note that 1 of 35,498 compare points (``u_tx_framer.d_select[2]``) rests on 20,000 random cycles rather than a proof. The run wrote its 20 figures to ``runs/signoff.csv``. ``stop_fall_sweep`` printed ``stop fall sweep: 19 tries from -8 to +10, 13 with a disconnect nop at the port, 5 back to state 4 without one, 14 retrained`` and ``BENCH PASS`` in its coverage and mutant runs of the second bench. The faults are planted only by a release run, and no release run was made.

The project's checks on the same database::

   SCAN FLUSH PASS 16 chains, 5102 shift edges each
   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 29503518 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.67% of 3466 tracks (855.0 tracks taken, 76 wires), limit 25%
   GRID pass SLVT 13.18% of 96699 logic cells (12745 SLVT, 19693 LVT, 64261 RVT), 7.72% of all 359834 cells, limit 35%
   CLOCK pass north edge (hub_*, clk): 706 registers, arrival 280.6 to 323.8 ps, mean 303.1 ps; spread about the group mean 22.6 ps, about the clk mean 25.4 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, arrival 284.8 to 312.4 ps, mean 299.0 ps; spread about the group mean 14.2 ps, about the clk mean 14.1 ps; limit 45.5 ps
   POWER pass idle standard-cell power 2.474 mW is 5.8% of 42.400 mW at full load, limit 15%
   CHECKS PASS scan-flush gds-layers grid clock-report idle-power
   VIEWS CHECK PASS

Idle power is measured on this layout, as it was not on the lane mend's. The script now builds its netlist bench at -O0 (commit cb3b51d). At Verilator's default optimization gcc had not compiled the netlist's evaluation function within the 40-minute limit, while the unoptimized build of a placed netlist took 12 minutes 46 seconds on 2 threads. All five checks took 18 minutes at ``CHECK_THREADS=4`` on the ECO stage's result, beside its sign-off run. ``make views-check`` passed all 15 of its lines on views written from this database.

Not run
-------

- No release run (``signoff run --release``) and none of the faults it plants.
- The layout picture runs/layout.png was drawn from the ECO stage's result before the straps were added. The straps and the rerouted wires are not drawn, since the picture hides the grid and the wires, and the cells are the same.
- The flow was not run again from synthesis with the straps step, so ``make signoff`` of the final commit, which runs ``make eco-straps`` after the ECO stage, has not been run as one target. The layout of record is the sequence of the three runs above.
- ``flow/eco_straps.tcl`` places its straps at fixed x positions taken from this layout's drop map. Another placement may put the peak elsewhere.
