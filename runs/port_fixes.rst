Five port faults and their tests
================================

Five faults were shown at the ports with legal input, each against a rule of the interface page. One change mends all five (commit 76128b9), and a sixth fault that the ring test found on that change is mended in commit 1d47512. Each fault has a test of its own that fails on the RTL before the change (commit ea92811) and passes after it. The tests were written from the interface page and the fault descriptions, apart from the RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test
   * - A receive channel that the hub holds stops the other two: one held channel fills both command lanes, and the far side runs out of the other channels' credit.
     - A command whose channel is not ready stays on its lane, and lane 1 may take a second command of the same channel.
     - A held lane gives way when a ready channel has a command off the lanes. The command goes back to two parked entries of its channel, and lanes fill ready channels first.
     - ``held_channels``
   * - After a drop of ``phy_link_up`` of one cycle, a far word in the cycle after the rise is lost (6 credits of every class at 2, a retrain at 1).
     - The receiver turned on one cycle after the credit cut, which then falls in the first cycle of state 0 with the link already up.
     - The receiver turns on with the cut.
     - ``short_drop``
   * - A ring write that the core performed after a short core reset is answered with status 1.
     - The node starts on its synchronized ``core_alive``, which still shows the core up, and the late low pulse then cut the access.
     - The access waits for the toggles to agree and takes its status from ``response_killed``, with a cut after six ``ring_clk`` cycles of a core held in reset.
     - ``ring_short_reset``
   * - ``RX_OVERFLOW`` counts one for two packets of one word dropped.
     - The store reduced both ends to one event.
     - Both ends are counted.
     - ``rx_overflow_pairs``
   * - A read or release in the last cycle before ``hub_core_ready`` rises is performed.
     - The port registers took the request unqualified, and the qualifier of the next cycle was already high.
     - Each port register takes a request only in a cycle of ``hub_core_ready``.
     - ``hub_before_ready``
   * - A status-1 response to an access that the core's start window took carries the data of the previous access.
     - The node took ``response_data`` whenever the toggles agreed, and that register holds the last access performed.
     - Such an access is answered as a cut one: status 1, a write's own data echoed, read data 0.
     - ``ring_short_reset``

Tests before and after
----------------------

Each test was built with Verilator at -O0 at every ``PACKET_ENDS`` setting, on the RTL of commit ea92811 and on that of commit 76128b9, the ring test again on commit 1d47512.

.. list-table::
   :header-rows: 1

   * - Test
     - Before, at 1 / 2 / 3 / 4
     - After
     - Line printed before
   * - ``held_channels``
     - FAIL / FAIL / FAIL / FAIL
     - PASS at every setting
     - ``the far end sent 0 commands of channel 0 in 2000 cycles with channels 010 held, expected at least 400``
   * - ``short_drop``
     - FAIL / FAIL / FAIL / FAIL
     - PASS at every setting
     - at 1 ``phy_retrain high in 3 cycles``, from 2 ``the design used 90 of 96 credits of class 0``
   * - ``ring_short_reset``
     - FAIL / FAIL / FAIL / FAIL
     - FAIL at every setting on commit 76128b9 (the echo fault above), PASS on commit 1d47512 at 2
     - ``status 1, but SCRATCH reads the written value c0de0009``
   * - ``rx_overflow_pairs``
     - PASS / FAIL / FAIL / FAIL
     - PASS at every setting
     - ``RX_OVERFLOW reads 100, expected 200`` (two fences in each of 100 words)
   * - ``hub_before_ready``
     - FAIL / FAIL / FAIL / FAIL
     - PASS at every setting
     - ``hub_rx_read_data_valid high 3 cycles after a read at offset -1 from the rise of hub_core_ready``

At 1 a word ends one packet, so ``rx_overflow_pairs`` passes before the change too. ``held_channels`` holds each channel, then each pair, for 2,000 cycles with the far side sending about one packet every two cycles on each channel. The ready channels then received about 1,000 commands a window at 2 to 4 and about 720 at 1, where the link is the limit. The hub model counted 650 to 1,400 withdrawals of held commands a window: a held channel's command reaches a lane whenever no ready channel has one waiting, and gives way again in the next cycle.

With the new lane rule, the hub model's check that a command stays on its lane until taken failed in ``wrap``, ``park``, ``deadlock`` and ``random`` at every setting. The check now accepts a change of a held lane when another channel's ready was high and a ready channel's command takes its place.

The sign-off bench allows twelve runs, and the main list had twelve. The five tests therefore run as a second sign-off bench of the same top (``[[extra_bench]]``), and ``make bench-ends`` runs them at every setting. Chaining them into existing runs was tried first. It failed, because the bench's counters and scoreboard carry over a core reset (``RX_PACKETS reads 19181, expected 22430``), and that commit was reverted.

Runs on the final RTL
---------------------

- ``make bench-ends`` on commit 541257b passed 90 of 90 runs at ``PACKET_ENDS`` 1 to 4, the five new tests included. At 2 the workload gave a line rate of 100.00% and ack latency 7 cycles idle, 9 cycles with the near side's packets waiting and the far side idle.
- ``make test`` (``signoff run --only lock,design,bench,coverage,mutants``) on commit aa8d47b: bench 16 of 16 items (the 12 main runs, the clocks, reset and dut), coverage 98.6% of lines and 96.7% of branches over every run of the three benches, which the coverage check needs to pass, mutants 23 of 30 caught (26 needed) and control logic 100%.

Ring node wait count
--------------------

The mutant draw of CI on commit c9b7ff2 left a survivor in the ring node's wait count (bit 1 of the decremented ``settle_count`` stuck at 0 in ``ACCESS_WAIT``), so the count runs 6, 5, 4, 1, 0 and the node cuts an access after four ring cycles of a core seen in reset in place of six. ``ring_short_reset`` used resets of 1, 3 and 12 core cycles only, which never brought the count below 3, and the cut itself was never reached.

The node starts an access only when it saw ``core_alive`` high two ring edges before its toggle moves, and the core performs only a request whose toggle moves after its first edge out of reset; an earlier toggle falls in the start window and leaves the killed flag set. A performed access therefore needs the whole reset and the three-cycle start window inside two ring cycles, and the node then sees the core in reset for at most three cycles of the wait. The early cut of the mutant answers only accesses that the core never performs, about two ring cycles sooner.

The test now adds resets of 48 and 300 core cycles at the same 15 starts, and runs each of them twice, the second after one more ``SCRATCH`` read, because a core reset sets the acknowledge toggle back to 0 and only an access that raises the request toggle waits. Built at -O0 with one thread (commit c22e704):

.. list-table::
   :header-rows: 1

   * - Build
     - Result
     - Wall time
   * - RTL at ``PACKET_ENDS`` 1, 2, 3, 4 and at the defaults without ``BENCH_ENDS``
     - pass, 107 trials, 44 us simulated
     - 39 to 61 s
   * - copy with the wait-count mutant, at 2
     - pass
     - 39 s
   * - copy with ``access_cut`` tied to 0, at 2
     - fail (``ring response 0d00002cc0de005a 31 ring cycles after its request``); the old sweep passed on it
     - 66 s

A sweep of the mutant copy over 1,680 trials (reset lengths 1 to 118 core cycles, starts -40 to +12) passed every trial. Writes that the core performed came only with resets of up to 19 core cycles, which the ring side saw in reset for at most two ring cycles. The survivor stays listed, since this is an argument and a sweep and not a proof.

Known weaknesses of the new tests
---------------------------------

- ``held_channels``: the hub model cannot see whether a ready channel had a command waiting, so a withdrawal that still puts a ready channel's command on a lane passes. The bound of 20 commands every 100 cycles lies well below the 50 offered, and a stall of up to 8 commands at the end of a window passes.
- ``rx_overflow_pairs``: the bench's running credit check is off once the overflow starts, since it counts every acknowledged packet as held by the design. Full credit is checked at the end.
- ``short_drop``: the word in the cycle after the rise is placed by the bench, not sent by the far-end model, and at 2 to 4 it has one layout, so the rounds vary only the PHY phase.
- ``ring_short_reset``: where the reset falls after the request is sampled and ``SCRATCH`` then reads 0, the ports cannot show whether the write came first, so either status is accepted. The exact case of a reset from 230.0 to 230.9 ns with the request sampled at 245 ns was not run. A write that the core performs just before a reset that comes before the node sees its acknowledge is answered with status 1, which the interface page allows for a request in progress when ``rst_n`` falls, but the reset clears ``SCRATCH`` so the test cannot tell that case apart. Several of its checks were never seen to fail (late placed words, status above 1, leftover ring frames).

Bad inputs brought to the current tree
--------------------------------------

Four patches of tests/cases/ no longer applied: ``reinit_late_receiver.patch`` (a release fault) after the receiver change, the two ack window patches after an earlier retry-buffer change, and ``reference_fill_ahead_of_long.patch`` after the far-end model's ``ignore_credit`` setting. Each now makes the same change to the current file, and each was built at -O0 and seen to fail again.

.. list-table::
   :header-rows: 1

   * - Patch
     - Build
     - Result
   * - ``reinit_late_receiver.patch``
     - design at 2
     - ``retrain_credits`` fails (``credits lost across the one-cycle link drop: 26, 90 and 58 used, expected 32, 96 and 64``), and so does ``short_drop`` (``the design used 90 of 96 credits of class 0``)
   * - ``ack_pair_first_unchecked.patch``
     - design at 2
     - ``init_order`` fails (``INIT_DROPPED grew by 3 after ack counts 132 and 135 in one word, 133 after it, expected 5``)
   * - ``ack_window_accepts_all.patch``
     - design at 2
     - ``init_order`` stops on the retry buffer's assertion ``release_order``
   * - ``reference_fill_ahead_of_long.patch``
     - model at 1
     - ``workload +packet_bytes=20`` fails (``near end sent fill from lane 1 ahead of 5080018c, which needed none``), line rate 79.56%

The floorplan check's old window of 48 +- 0.5% failed on the placed database of commit 1d47512 (``FAIL utilization of the synthesized netlist 49.72%, target 48 +- 0.5``), since the fixes add about 4,300 cells to the frozen core. The check now holds the core to the frozen 221.832 x 147.960 um and the netlist to 47.5 to 50% of it, and passes on that database (``check_floorplan: 0 failures in 3_3_place_gp.odb``). ``tests/cases/check_floorplan_short_core.tcl`` writes copies of the placed and synthesized databases of commit 1d47512 with the top row taken out of the core and 600 BUFx24 cells added to the netlist, and ``make check-floorplan CHECK_DB=... CHECK_SYNTH_DB=...`` of commit 63308d4 fails on them with exit status 2::

   FAIL core 221.832 x 147.690 um, not the frozen 221.832 x 147.960 um
   FAIL utilization of the synthesized netlist 50.61%, outside 47.5 to 50
   FAIL u_retry_buffer.u_retry_data_0.u_macro lies outside the core
   FAIL u_retry_buffer.u_retry_data_2.u_macro lies outside the core
   check_floorplan: 4 failures in short.odb

``cut_data_credit`` (non-posted beats cut with all 32 data credits held, then 33 writes offered to the 32 free far buffers) fails at 2, 3 and 4 on a copy of the RTL with the surviving mutant of the cut's data credit planted (``the design sent 0 of 33 writes to 32 free data buffers after the beat write + flush``) and passes on the RTL at 1 to 4. At 1 no beat is cut. The same mutant on the posted or response channel's data credit would survive, since no run sends data packets after such a cut there.

Layout of the port fixes
------------------------

``make finish FLOW_CORES=8`` ran on a clean checkout of commit 1d47512 while CI, bench builds and the first layout (below) shared the machine. Synthesis gave 89,570 cells, 4,309 more than the clean run of commit 94f0e54. The netlist takes 49.72% of the frozen core, and placement 52%. Timing in the flow's view held up against that run: +34.6 ps after detailed placement (+22.3 before), +1.95 ps after the tree and +0.57 ps at global route (+2.4 before), with no global-route overflow and no marker at the end of detailed route. The finish report read -17.15 ps of setup over extracted wires, which the ECO stage mends by Vt moves.

An earlier ``make finish FLOW_CORES=10`` of commit 76128b9, the fixes before the ring echo fix, was stopped in detailed route once the echo fix had started this run. It had reached +36.4 ps after detailed placement and -0.26 ps at global route with no overflow.

``make eco FLOW_CORES=14`` from commit a0a6367 did not finish:

- Pass 1 found 1 functional endpoint under 10 ps of hold slack, 1 in shift (``scan_in[15]`` to ``u_ring_node.in_data[3]``, -3.3 ps) and 4 pins over 304 ps of slew. It swapped the Vt of 22 cells, resized 2, split one buffer of 120 loads and put in 4 delay cells, and routed 792 nets again.
- The first three tries stopped with DRT-1231 on pins that the ECO had not touched (``u_retry_buffer.head_word[6]`` SE, ``u_tx_arbiter.g_channel[2].u_channel.port_data[46]`` SE, ``u_tx_arbiter.left_starts_delay[6]`` SI), each about ten minutes in. Each listed its net for the next try, as the stage is written to do.
- The fourth try was killed by the kernel's out-of-memory killer at 19 GB of resident memory in its first routing iteration, because a sign-off run of the finished database had been started beside it. The fifth try was stopped by hand for lack of time.

ECO stage
---------

Each of the three nets that stopped the router had a wire split into two square-ended pieces on the scan pin, at a gcell index of 5 or 2 modulo 7 (``scan_en_tree_0_83`` at x = 94.620 um, index 166). The router takes its tiles of 7 by 7 gcells at offsets of 0, -2 and -5 gcells in turn, and the stage looked for such splits only at the edges of offset 0. All three tries had stopped in the second or later pass, whose tiles are offset. ``flow/eco.tcl`` now looks at the edges of all three offsets. On the finished database a probe of that test flagged five nets, the three that had stopped the router and two more.

``make eco FLOW_CORES=14`` of commit e2ee447 then ran alone on the finished database and ended with exit status 0 in 47 minutes:

- Pass 1 made the same changes as the stopped tries (Vt of 22 cells swapped, 2 resized, one buffer of 120 loads split, 4 delay cells) and routed 797 nets again, the five split nets among them. It finished on its first try, with setup at +13.28 ps and hold at +10.01 ps in the flow's functional view, no endpoint under 10 ps of hold slack and no pin over 304 ps of slew.
- Pass 2 found nothing to change.
- The closing check (``flow/eco_markers.tcl``) found 398 markers with ``drt::check_drc`` and routed the 163 signal nets at them again, which left 140. The same check on ``5_route.odb`` of ``make finish``, the database that sign-off's drc and routing checks had passed, gives 393 markers of the same four kinds (Lef58EolKeepOut, Metal Spacing, Corner Spacing, Lef58SpacingEndOfLine), so these markers are not sign-off's. The stage does not fail on them, and the sign-off run below judges the result.
- The flow's final report reads a worst setup slack of +12.94 ps and no negative slack.

Sign-off of the ECO result
--------------------------

``signoff run signoff/marimba_htll.toml -j 12 --record`` ran from a checkout of commit 63308d4 on the ECO result, with only two-thread bench builds beside it for its first 35 minutes and CI after that. It took 88 minutes::

   PASS  lvs          7 of 7 items passed, 1073 s
   FAIL  slack        39 of 41 items passed, 945 s
           fail pending/setup/func/SS: nothing fails under the pending row marimba_htll:slack:setup/func/SS: remove the row
           fail pending/hold/shift/*: nothing fails under the pending row marimba_htll:slack:hold/shift/*: remove the row
   PASS  power        4 of 4 items passed, 2024 s
   PASS  gatesim      24 of 24 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 2705 s
   PASS  routing      6 of 6 items passed, 2760 s
   OPEN  mutants      1 of 2 items passed, 3017 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed, 3367 s
   PASS  rtl          7 of 7 items passed, 5252 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL marimba_htll (not signed off): 26 passed; failed: slack; open: mutants

Slack failed only because its two pending rows no longer had a miss under them, and they were taken out of signoff/pending. ``signoff run --only slack -j 4`` of commit fdb305b, with the rows gone, then passed on the same database::

   PASS  slack        39 of 39 items passed, 775 s
   figures: period_ns=0.909 setup_slack_ns=0.012936 hold_slack_ns=0.00995

The worst paths in the reports of the whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO stage
     - After it
     - Path after it
   * - setup, func SS
     - -17.2 ps
     - +12.9 ps
     - ``head_first[0]`` of the arbiter's channel 1 to ``beat_data[121]``
   * - setup, func TT and FF
     - met
     - +132.0 and +194.4 ps
     -
   * - hold, func FF
     - met
     - +10.0 ps
     - ``read_buffer[4]`` to the receive SRAM ``u_rx_data_0``
   * - hold, shift FF
     - -3.1 ps
     - +10.0 ps
     - ``scan_in[8]`` to ``u_rx_checker.port_data[0]``, 10.1 ps

The ir check read the same drop as on the finished database (VDD 17.5 mV worst, 2.51%, VSS 20.7 mV, 2.96%). The power check passed, the instance report sums to 106.2 mW (63.9 mW in the SRAMs), and the record's power figure is 117.9 mW. The drc check ran the kit's deck on 74 of the die's 368 windows, as it draws them.

Sign-off of the finished database
---------------------------------

``signoff run signoff/marimba_htll.toml -j 9`` ran from a checkout of commit a0a6367 on copies of the finished database, its GDS and the synthesized netlist of commit 1d47512, with the project's checks beside it (``make -f checks.mk checks``).

The run took about an hour beside the ECO's tries. Its lines, as far as it had come when the session had to land::

   PASS  lvs          7 of 7 items passed, 1109 s
   FAIL  slack        36 of 39 items passed, 1434 s
           fail setup/func/SS: -0.017154 ns (at least 0), u_tx_arbiter.g_channel[2].u_channel.head_last[0]$_DFFE_PP_/QN to u_tx_arbiter.beat_data[105]$_DFFE_PP_/D; 1 of 23298 endpoints miss
           fail hold/shift/TT: -0.001661 ns (at least 0), scan_in[15] to u_ring_node.in_data[3]$_DFF_P_/SI; 1 of 23291 endpoints miss
           fail hold/shift/FF: -0.00308 ns (at least 0), scan_in[15] to u_ring_node.in_data[3]$_DFF_P_/SI; 1 of 23291 endpoints miss
   PASS  power        4 of 4 items passed, 2918 s
   PASS  gatesim      24 of 24 items passed, 3170 s
   PASS  drc          3 of 3 items passed, 3337 s
   PASS  routing      6 of 6 items passed, 3394 s
   OPEN  mutants      1 of 2 items passed, 3524 s
           fail all: 80 % (at least 85), 24 of 30 caught
   PASS  ir           2 of 2 items passed, 3719 s
           note: static, with ideal supplies: VDD over its 146 pin shapes on M7; VSS over its 146 pin shapes on M7

Every other check that had ended passed: lock, size, placement, structure, design, grid, crossings, equiv, electrical, parasitics, corners, bench, exceptions, clocks, constrained, sdc, coverage and macros. antenna, rebuilt and frozen do not apply. The rtl, record and goals checks had not printed their lines, so the run gave no verdict.

The power and ir checks ran on this design for the first time, with the locked added power of 0.01 mW on the two smaller SRAMs. The ir check passed. Its reports give VDD 17.5 mV worst (2.51% of 0.7 V, average 8.0 mV, ``ir/VDD.log``) and VSS 20.7 mV worst (2.96%, the largest value of ``ir/VSS.voltage.csv``), so VSS meets 3% by 0.3 mV. The grid was not changed. The power check passed, and the instance report of the run sums to 106.2 mW, 63.9 mW of it in the SRAMs.

The routing check found no marker, so the ECO stage's new closing check had nothing to route on this database. The single setup miss and the shift hold miss are the ones that the unfinished ECO stage had found and mended in its first pass.

The project's checks passed except idle power: scan flush of all 16 chains (11,163 flops, no wrong bit), GDS layers (no shape on V7, M8, V8 or M9 of 29,389,323), grid shares (M7 24.03%, M6 18.94%) and SLVT share (13.19% of logic cells), and the clock report (north edge 25.2 ps and south edge 8.2 ps about the clk mean, limit 45.5 ps). The idle power script stopped with ``POWER FAIL verilator build``: its build of the power bench was ended by the script's time-out on the loaded machine, so idle power was not measured on this layout.

Project checks and views of the ECO result
------------------------------------------

``make -f checks.mk checks CHECK_THREADS=6`` of commit 63308d4 ran on the ECO result beside ``make views`` and ``signoff run --only slack``:

.. code-block:: text

   SCAN FLUSH PASS 16 chains, 5109 shift edges each
   GDS pass 0 shapes on V7 (75/*), M8 (80/*), V8 (85/*), M9 (90/*) of 29388649 shapes
   GRID pass M6 supply share 18.94% of 2312 tracks (438.0 tracks taken, 39 wires), limit 20%
   GRID pass M7 supply share 24.03% of 3466 tracks (833.0 tracks taken, 74 wires), limit 25%
   GRID pass SLVT 13.21% of 95685 logic cells (12640 SLVT, 19446 LVT, 63599 RVT), 7.74% of all 358315 cells, limit 35%
   CLOCK pass north edge (hub_*, clk): 704 registers, arrival 298.8 to 341.5 ps, mean 317.9 ps; spread about the group mean 23.6 ps, about the clk mean 25.4 ps; limit 45.5 ps
   CLOCK pass south edge (phy_*, clk): 262 registers, arrival 308.2 to 324.1 ps, mean 316.0 ps; spread about the group mean 8.2 ps, about the clk mean 8.0 ps; limit 45.5 ps
   POWER FAIL verilator build

The idle power script's Verilator build of the power bench on the final netlist was again ended by its 40-minute time-out, while one translation unit of the netlist model (``Vpower_dump_tb___024root__0.o``) was still compiling beside the other runs. ``make -f checks.mk idle-power CHECK_THREADS=8`` then ran alone on the machine and stopped the same way after 40 minutes, so idle power is not measured on this layout. The time-out was not raised.

``make views FLOW_CORES=4`` of commit 63308d4 wrote the eight view files in 30 minutes, and ``make views-check`` then passed all 15 lines (``VIEWS CHECK PASS``): layers up to M7, 1,129 port bits on the edge, span and layer of the pin order, the abstract at 223.992 x 150.120 um, and setup, hold and output tables of both corners within 0.00 ps of the block, with and without the function SDC's OCV.
