Back-to-back testbench
======================

Until now each end of the link was tested only against the testbench's far-side reference model. The back-to-back testbench (``marimba_htll_pair_tb``) links two copies of the RTL, ``dut`` and ``peer``, through a PHY model with 2 to 8 cycles of latency each way, ready patterns of 8 in 11, always, random (60 to 95%) and bursts with gaps of up to 6 cycles, the link rule of the interface page (down on both sides while either holds ``phy_retrain``) and single-bit errors injected into words in flight. A hub model at each end scoreboards every packet end to end, and checks at the wires follow each transmitter's sequence numbers, credits, acks, replays and park exchange. Its six runs take about 3.5 s together and run in ``signoff`` as an extra bench, so coverage and mutants count them.

Two park faults
---------------

On the RTL of commit 47d0617 four runs passed and two failed. A sweep of 65 runs over seeds 2 to 9 and 21 and every ready pattern failed 9 times, all on these two faults.

.. list-table::
   :header-rows: 1

   * - Run
     - Result on commit 47d0617
   * - ``+test=pair_park``
     - ``BENCH FAIL 2613975: peer raised hub_stop_ack with a disconnect nop sent 0 and a good one received 1 in this link-up period``
   * - ``+test=pair_park_open``
     - ``BENCH FAIL 3264625: not parked 3000 cycles after the hub of dut stopped with a packet partly transferred (hub_stop_ack 00)``

- **Disconnect nop withdrawn.** The reinit controller counted a disconnect nop as sent when its word left the framer for the PHY port, and the drain for park turns the transmitter off. With the PHY not ready for three or more cycles in a row, which the interface allows, the word was withdrawn before the PHY took it. The block then parked while the far end never received a disconnect nop and stayed in state 6 for good. The testbench's 8-in-11 pattern never holds ready low for two cycles in a row, so the other benches never met this.
- **Stop inside a packet.** ``hub_stop_req`` turned every hub stream's ready off, so a packet that the hub had begun could not end. The arbiter kept it at its head, ``tx_idle`` never rose, no disconnect nop was sent and the block never parked.

Fix
---

Commit d56c91e changes both. The reinit controller starts the drain only once the port has been free since the disconnect nop left the framer, so the PHY has taken its word. A hub stream whose last taken beat left a packet open stays ready under a stop request, in every other cycle because the end bits of a beat are seen only a cycle after it is taken, until the packet's last beat. The interface page states both rules, and the drain of 15 cycles with ``phy_tx_valid`` low in state 6. Both testbenches were then brought to that text, and a park run with a stop raised inside a packet on every channel was added to the main bench.

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL of commit 47d0617
     - RTL of commit d56c91e, testbenches of this commit
   * - Main testbench, 12 runs
     - 12 pass
     - 12 pass, workload figures unchanged (line rate 100%, ack latency 9 cycles, 7,682 cycles)
   * - Back-to-back testbench, 6 runs
     - 4 pass, ``pair_park`` and ``pair_park_open`` fail
     - 6 pass

Ten of the main testbench's twelve logs were identical to those before the change. ``park`` differs by its new sequences, and ``park_retrain`` by a few cycles, because the far-side model now drains before it parks.

Checks seen to fail
-------------------

The patch tests/cases/pair_replay_off_by_one.patch starts a replay one sequence number late. With it ``pair_errors`` fails (``BENCH FAIL 500045: dut sent 00000000e0003dfc as sequence number 245, which was first sent as 804b198ff1003cec``), and the three park runs stop on the RTL's own retry buffer assertion. Five more changes were tried in scratch copies of the RTL, which were not kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Main testbench
     - Back-to-back testbench
   * - Ready high in two cycles in a row under stop
     - fails in ``park``
     - fails in ``pair_park_open``
   * - Ready under stop with no packet open
     - fails in ``workload``, ``park``, ``park_retrain``
     - fails in the three park runs
   * - Disconnect nop counted as sent when it leaves the framer (the old rule)
     - fails in ``park``
     - fails in ``pair_park``
   * - Drain of 14 cycles
     - fails in ``workload``, ``park``, ``park_retrain``
     - fails in the three park runs
   * - Open stream offered only every fourth cycle
     - fails in ``park``
     - passes

Gaps
----

- The back-to-back testbench does not check that an open stream is ready in every other cycle, since retry room is not certain in its runs. The main testbench checks it in its park run only.
- The block takes most of an open packet in the two cycles before it sees the stop request, so few beats are taken under stop: 5 in the main testbench's park run and 2 per side in ``pair_park_open``.
- The drain's start is inferred from the wires: the 15 cycles are shorter than two ring cycles, so the state register cannot be read during it.
- Ack latency, line rate, an ack count outside the window, retrains by ``CONTROL``, one-cycle link drops and ``phy_link_up`` skewed between the two ends are not exercised by the back-to-back testbench.
