Receive lanes and the hub's ready of this cycle
===============================================

A hub whose ``hub_rx_command_ready`` changes from cycle to cycle stopped the receive command lanes. Two hubs that keep the integration notes show it: one that drives readies 101 and 010 in turn, and one with room for one command per channel behind a registered ready, which raises a ready only after a low cycle while its slot is free. With every channel holding commands, almost none was taken in 3,000 cycles, and the far side ran out of credit on all three channels.

Cause and mend
--------------

A lane filled at the end of cycle t is presented in cycle t + 1 and taken there on the hub's ready of cycle t. The fill order and the give-way of the held lanes used the port register, which holds the ready of cycle t - 1. A channel whose ready changed every cycle was therefore put on a lane in the cycles when its ready was low and withdrawn just as its ready came back.

The mend (commit 867a28e) fills the lanes with channels ready in this cycle first, then those ready in the cycle before, and keeps a held lane whose channel is ready in this cycle. The give-way stays on the port register's ready, so every give-way is covered by the clock-enable term of the cycle before and park needs no rule of its own. Two steps on the way did not hold:

- Giving way on this cycle's ready too (commits d592bf4 and 681839e) passed every bench run, but while ``clk_store`` is stopped in park such a give-way falls outside the gate's enable terms. It needed a ``clock_open`` input that held the give-way back, and it gained only one cycle on a give-way.
- Keeping the old fill order and adding only the stay starved the non-posted channel under readies 101 and 010 (``toggling_readies``: 0 commands in 3,000 cycles, the other two channels 1,009 and 1,991). The lanes held posted and response commands that stayed every other cycle, so non-posted never reached a lane. The fill order therefore has to use this cycle's ready.

Tests
-----

``toggling_readies`` runs both hubs for 3,000 cycles each and fails when a channel with commands waiting goes 41 cycles without a take, or takes fewer than 300 commands. The hub model also checks the new rule: a held command whose channel is ready in this cycle must stay, and a command may leave its lane only after a ready in the cycle before its wait.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``toggling_readies``
     - Line printed
   * - before the mend (commit 1d68335), ``PACKET_ENDS`` 1 to 4
     - FAIL at every setting
     - ``readies 101 and 010 in turn: channel 0 had 96 commands waiting and none taken for 41 cycles`` (50 at 1)
   * - old fill order with the stay only (not committed), at 2
     - FAIL
     - ``channel 1 had 96 commands waiting and none taken for 41 cycles``
   * - commit 867a28e, at 2
     - PASS
     - readies in turn: 1,454 to 1,455 commands per channel, longest wait 3 cycles; one-slot hub: 1,074 to 1,088, longest wait 16 cycles

CI of commit 87abbbb (``.ci/run`` on a clean clone, 53 min 6 s) passed: bench 16 of 16 items, coverage 98.6% of lines and 96.4% of branches, and ``make bench-ends`` 98 runs at ``PACKET_ENDS`` 1 to 4, ``toggling_readies`` among them. Its mutant draw caught 23 of 30, one fewer than before the mend. The new survivor is the give-way of lane 1 in one pair of the lane plans, which reaches only the clock-enable term ``hub_busy`` (signoff/pending). On commit 867a28e, built with Verilator at -O0, the 18 runs of the main bench's two lists and the 13 runs of the back-to-back bench pass. ``tests/cases/rx_lane_withdrawn_while_ready.patch`` (a held lane never stays) failed ``wrap``, ``deadlock``, ``random +seed=5``, ``held_channels`` and ``toggling_readies``, each with ``left its lane while its channel's ready was high``. It was removed with the held lanes, and ``tests/cases/rx_lane_channel_not_ready.patch`` is the bad input of the lane check that replaced that rule. A copy that gives way on this cycle's ready as well fails ``deadlock`` and ``random +seed=5`` on the tightened give-way check and passes ``held_channels``.

Weaknesses of the tests:

- The hub model cannot see which channels have commands waiting, so the fill order is not checked. A copy of the lane logic of commit 681839e whose fills prefer channels ready in neither cycle was caught only where a give-way happened (``park``, ``deadlock``, ``held_channels``).
- The give-way check asks only that some channel was ready in the cycle before, not that it had a command waiting, and nothing checks that a give-way happens when it should, apart from the progress bounds of ``held_channels`` and ``toggling_readies``.
- In the one-slot hub, two commands of one channel taken in one cycle fill the slot as one.

Layout
------

The hub's ready now reaches the lane, parked and head registers in the cycle it arrives, 450 ps after the clock by the specification's port budget. Each run of the mend below was a ``make finish FLOW_CORES=12`` on a clean checkout, beside CI or bench runs, and was stopped once its timing had been read and the next change was made. Figures are the flow's worst setup slack in ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Commit
     - Floorplan (ideal clocks)
     - After placement
     - After the tree's repair
     - Worst path
   * - 1d47512, before the mend (runs/port_fixes.rst)
     - +207.0
     - +40.7
     - +1.95
     - not on the hub ports
   * - d592bf4, plan written for the eight ready values
     - -2.3
     - stopped in global placement
     - 
     - ``hub_rx_command_ready[0]`` through 14 cells to ``hub_rx_command_data[126]``; synthesis merged the port into the plan
   * - 681839e, the eight plans kept
     - +8.0
     - -126.7 (TNS -55.0 ns)
     - -90.2 (TNS -29.8 ns)
     - port buffers 145 ps, plan select 118 ps, fanout 76 ps, lane word mux and enable 115 ps; 583 endpoints, all lane, parked, head and clock-enable registers
   * - 867a28e, port decoded once, candidate words formed from flip-flops
     - +8.6
     - -107.7 (TNS -33.4 ns)
     - -60.0 (TNS -17.7 ns)
     - ``hub_rx_command_ready[0]`` to ``hub_rx_command_data[121]``: decode and port buffers 86 ps, then 165 ps in a chain of six gates (OR3, AO31, AO21, OR2, INV, OR4) that synthesis built for the OR of the eight selected plans, fanout 90 ps
   * - 87abbbb, plan selected in two levels
     - +8.1
     - -95.5 (TNS -23.8 ns)
     - -11.5 (TNS -0.31 ns), hold +14.3
     - after the tree ``hub_rx_command_ready[0]`` to ``head_second[1]``; after placement ``hub_rx_command_ready[0]`` to ``hub_rx_command_buffer[7]``: port buffers, decode (AND3) and its buffers, pair select (AND2, AO22) and OR4, three buffers of fanout, then AO221 and OR4 into the register

At 867a28e the port drives only its decode, but the plan terms that select the lane and parked words still reach about 530 registers, and the buffer tree behind each term takes about 90 to 120 ps. Synthesis sees every kept wire as arriving at once, so it built the OR of the eight selected plans as a chain. Commit 87abbbb selects each pair of plans into a kept vector of its own and ORs the four pairs, which bounds that select at two levels of gates. After placement it reads -95.5 ps against -107.7 ps, and the select is now the two levels intended. The clock tree's repair then brings it to -11.5 ps, with a total of -0.31 ns. With global-route parasitics the setup repair of the global route stage ended at -33.2 ps (TNS -2.17 ns, 278 endpoints, worst ``hub_rx_command_data[115]``; its log, ``RSZ-0062 Unable to repair all setup violations``), and the run was left in its hold repair when this was written. What is left is buffering: the port, the eight decode terms and each plan term's fanout to its registers. Should the routed result still miss, the next steps are to take the 384 parked-entry registers off the port's paths, by parking a withdrawn command one cycle later from a copy of the lane, and to give the lane registers the clock skew that the port-register limit allows.
