Mutant survivors
================

``signoff run signoff/marimba_htll.toml --only mutants -j 4`` (signoff 1.6d) on the RTL and bench of commit 9198fc8, which are those of commit 47d0617, caught 25 of the 30 mutants drawn over all modules, where 26 are needed, and 20 of 20 in control logic. It took 664 s. The draw and its five survivors are the same as in the CI runs since commit 47d0617.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 664 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design is too large

The command sets aside a survivor whose only change is a clock gate's test pin rising, or reads of a kit-named RAM that no output uses, and draws another in its place. Two of the five survivors are of these kinds (18 and 23), but that analysis did not run on this design, as the note says. The command therefore cannot judge them here, and the pending row says so with a ``tool:`` reason. The other three are logic that no input of the block reaches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen at a port
   * - 10
     - ``nop_applied`` stuck at 1 in the ``replay_start`` term (htll_reinit.sv:320)
     - never, the term is redundant
   * - 14
     - step 118 of ``crc32_shift``, bit 14 of the feedback term into row 21 stuck at 0, in the framer's lane-2 start state
     - never, the step is not selected for any input
   * - 18
     - test enable of ``u_clock_gate_rx`` stuck at 1
     - not with the far side in protocol; a test-pin change, which the command sets aside
   * - 22
     - input dwords of the realignment stream not marked as packet dwords (htll_tx_framer.sv:338), which only ``framer_idle`` reads
     - not with the far side in protocol
   * - 23
     - chip enable of the retry index SRAM stuck high (htll_retry_buffer.sv:165)
     - never, the extra reads are not used; idle RAM reads, which the command sets aside

Output traces
-------------

To see whether any survivor shows at a port at all under the bench's stimulus, and not only whether a run fails, the bench of that mutants run was built again from its own command line (``mutants/bench0/build.log.cmd``) with one more file. It binds a module into ``marimba_htll`` that writes every output port of the block at each rising edge of ``clk``:

.. code-block:: systemverilog

   module trace_dump (input logic clk, input logic [1023:0] outputs);
     integer fd;
     string name;
     initial begin
       if (!$value$plusargs("trace_file=%s", name)) name = "trace.txt";
       fd = $fopen(name, "w");
     end
     always @(posedge clk) $fwrite(fd, "%0t %h\n", $time, outputs);
   endmodule

   bind marimba_htll trace_dump u_trace_dump (
     .clk     (clk),
     .outputs ({hub_tx_posted_ready, hub_tx_nonposted_ready, hub_tx_response_ready, hub_rx_command_valid,
                hub_rx_command_data, hub_rx_command_channel, hub_rx_command_buffer, hub_rx_read_data,
                hub_rx_read_data_valid, hub_stop_ack, hub_core_ready, phy_tx_valid, phy_tx_data,
                phy_retrain, phy_park, ring_out_valid, ring_out_data, scan_out})
   );

All 12 bench runs ran with no mutant and with each survivor on (``+signoff_mutant=N``), with the run's own seed options, and the trace files were compared byte for byte. The unmutated runs wrote 117,892 lines in all.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Runs with an output trace equal to the unmutated run
   * - 10, 14, 18, 22, 23
     - 12 of 12 each
   * - 6 (caught, for comparison)
     - ``test=park`` differs and fails: ``BENCH FAIL 2320955: link not parked after 2000 cycles (far state 6)``

So no survivor moves any output in any core clock cycle of the bench. The trace module and the runs were not kept in the project, since they reuse the command's own build. This is evidence under the bench's stimulus, not a proof.

CRC start state of lane 2
-------------------------

The framer computes ``start_state(run_length)`` for each lane, and synthesis unrolls ``crc32_shift`` there into 128 bit steps, each behind a mux on ``step < 32 * dwords``. Mutant 14 sits in step 118, which is used only for a run of 4 dwords. A run that ends at lane 2 has ``run_length = 3 - run_start``, so it is 0 to 3 dwords for every value of the 2-bit ``run_start``. The mux select ``118 < 32 * run_length[2]`` is then low for every input, and the changed term never reaches ``run_fixed[2]``. No packet length or lane alignment can catch it.

We checked this with the change made by hand in a scratch copy, which is not kept:

- A copy of ``crc32_shift`` with the change gives the same start state as the package function for all four values of ``run_start`` at lane 2. At 4 dwords it gives ``1344a4aa`` in place of ``1344b4aa`` (bit 12).
- The scratch RTL with the change in the lane-2 start state passed all 12 bench runs.
- The same change moved to the lane-3 start state, where a packet that starts at lane 0 makes a 4-dword run, failed 11 of the 12 runs. For example ``test=wrap`` gave ``BENCH FAIL 29548155: 696 packets from the design and 0 from the far end not delivered after 30000 cycles (far state 0)``, and only ``test=workload``, whose packets are all one dword long, passed.

Other survivors
---------------

- **Replay start term (10).** ``state_next`` becomes ``STATE_REPLAY`` from ``STATE_WAIT`` only through the branch that tests ``nop_applied && rx_nop_ack_valid``, and no other assignment gives that state. The condition ``state == STATE_WAIT && state_next == STATE_REPLAY`` in ``replay_start`` therefore already implies ``nop_applied``, so the stuck input changes nothing.
- **Receive clock gate test pin (18).** ``rx_clock_enable`` is low only in park, where ``rx_enable`` has been low since the drain, which is 15 cycles long. With the gate held open the checker keeps taking clocks in park, but every valid flag, ``dropping``, the ack count and the delineation state are cleared or held by ``rx_enable``. Only unqualified data registers follow ``phy_rx_data``, and the store and reinit controller read those only under their valid flags. After park ``rx_enable`` rises at least five cycles after the gate opens, which refreshes the data registers before any of them is read.
- **Framer idle (22).** ``queue_packet`` is read only by ``framer_idle``, which goes into ``tx_idle`` together with ``outstanding == 0``. A packet dword in the realignment queue belongs to a packet that the retry buffer has already numbered, and the far side cannot acknowledge it before its CRC dword leaves the queue. ``outstanding`` is therefore never 0 while the queue holds a packet dword. Only a far side that acknowledges packets not yet sent, which the interface does not allow, could make the disconnect nop start a cycle early.
- **Idle index SRAM reads (23).** ``write`` and ``address`` are unchanged, so the macro only reads in cycles with no access. The index read data is used only in the cycle after a fetch or release read (``fetch_pending``, ``release_pending``). At that edge the macro still returns the data of that read, so the extra reads only cost power.

None of these arguments is a proof. The bar of 26 cannot be reached with this draw by a better bench, and the design is not changed to remove a survivor.

The RTL of commit 4b5e9ee, before the park gates of commit 47d0617, drew the same five changes as survivors, numbered 10, 13, 18, 23 and 24 there, and also caught 25 of 30.

Longer time-outs
----------------

To see whether the proofs were cut by their time-out, ``signoff run signoff/marimba_htll.toml --only mutants -j 6`` ran on the RTL and bench of commit b8239fe with ``patience = 4`` added to the configuration, which multiplies every tool's time-out by four. It took 531 s and gave the same verdict, the same five changes as survivors (numbered 10, 14, 18, 22 and 23 in that draw) and the same note:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivors were not tried for differences that no output uses: the design is too large

The cut is therefore the design's size, not the time allowed, and the setting was not kept.

With the back-to-back testbench
-------------------------------

``signoff run signoff/marimba_htll.toml --only design,bench,coverage,mutants -j 6`` on the RTL of commit d56c91e with both testbenches (the back-to-back one as an extra bench) took 694 s and drew the same 30 changes. It again caught 25 and left the same five survivors. Mutant 29 (``spare_last[1]`` stuck at 1 in the retry buffer's replay output) is now caught only by the back-to-back run ``pair_errors``. The main testbench's ``park_retrain`` caught it before, and after the far-side model's park drain moved that run by a few cycles it no longer does, so the main testbench alone catches 24 of 30 (80%), which is the figure a release would count. This was not answered with a better main-testbench run in this change.

Short pieces replayed behind a held output
------------------------------------------

Mutant 29 changes only a piece that the retry buffer parks in its spare register, which happens when a new piece is emitted while the replay beat is held. Its effect shows only for pieces of one or two dwords. The 8-in-11 ready pattern leaves the framer enough slack, so a replay rarely holds its beat there. The ``crc_errors`` run therefore ends with a replay of short packets in which the PHY model holds ready low for 2 to 8 cycles after every 6 to 14 cycles. The far end ignores 40 packets of 1, 2, 5, 6, 9 or 10 dwords before their CRC, a word toward it is corrupted, and every one of the packets is replayed, in four rounds with and without packed hub beats. ``REPLAYED`` must grow by the 160 packets offered. The run grows from 8540 to 12419 cycles, and the other eleven runs are unchanged.

With mutant 29 on, the run fails in the first round:

.. code-block:: text

   BENCH FAIL 7997535: near end sent unknown code 110001 at lane 2 of 0830337bb6f82c317ff4ccf9c002a942

``signoff run signoff/marimba_htll.toml --only design,bench,coverage,mutants -j 4`` on the bench of commit 93bbcb8 passed design, bench and coverage, and drew the same 30 changes. It caught 25, left the same five survivors, and named ``crc_errors`` as the run that catches mutant 29. Every catching run is now a main-testbench run, so the main testbench alone catches 25 of 30 (83.3%). The control draw caught 20 of 20. The six back-to-back runs passed on the unmutated design.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 632 s
   PASS  coverage     3 of 3 items passed, 678 s
   OPEN  mutants      1 of 2 items passed, 1003 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Retry with signoff 1.6d
-----------------------

``signoff run signoff/marimba_htll.toml --only mutants -j 6`` ran again on commit b7986c0 with signoff 1.6d. It took 657 s, drew the same 30 changes and gave the same verdict, with the size note unchanged:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 657 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design is too large
         note: control: 100.0% by the design's own bench alone, which is what binds at a release

The pending row stays as it was.

Ack window phase
----------------

The main testbench has a new phase, ``ack_window`` (tb/htll_tb_ack_window.svh), which runs at the end of ``init_order`` and also alone as ``+test=ack_window``. It does not have a run of its own in design.json, because the design check allows at most 12 runs. A trial design.json with a 13th entry failed it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 17 s
         fail bench/runs: 13 runs (at most 12)

The phase has two parts.

- **Ack count past the next sequence number.** The far end ignores five fences, so they stay outstanding at the design, and its nops then report an ack count three past the design's next sequence number. From the edge that samples the nop's CRC dword the bench checks every edge until the link falls: ``phy_retrain`` must rise within 11 cycles (the ack path's budget, since the interface page gives no figure), and ``phy_retrain`` stays high while ``phy_tx_valid``, ``phy_park`` and ``hub_stop_ack`` stay low. The PHY model keeps the link up for 600 cycles of the request, so ``STATUS`` can be read in state 5 and must read ``0x55`` (init flag set). After the single link fall both ends must initialize, and the design must send no sequenced packet until new ones are offered. It then must read ``STATUS`` ``0x14``. Across the event ``INIT_DROPPED`` must grow by 5, ``RETRAINS`` by 1 and ``TX_PACKETS`` by 5, while ``CRC_ERRORS``, ``RELEASE_DROPPED``, ``RX_OVERFLOW``, ``RX_PACKETS`` and ``REPLAYED`` must not change. The far end must drop nothing. Mixed traffic in both directions follows, and exactly the five held fences may be lost. The scoreboard checks that every other packet arrives once and in order, and the far end must hold full credit afterwards.
- **Ack of a packet still in the framer.** The far end stops first. The design's PHY holds ready low, its hub gives one packet and then raises ``hub_stop_req``, and the far end's nops then acknowledge that packet before it has left the design. That count lies inside the window, because the packet took its sequence number when the hub gave it (``TX_PACKETS``), so the design releases it and must still send it once. The PHY then takes one word every nine cycles. A packet of 4, 8, 12 or 16 dwords ends at lane 3, so its last beat gives five dwords with the CRC and one of them waits in the framer after the acknowledgement. Each of the eight rounds must end with both ends parked, the packet received, no link fall and ``STATUS`` ``0x37``, and the resume must replay nothing.

A new check runs in every run of the main testbench. No word that the PHY takes from the design may carry both a disconnect nop and a dword of a sequenced packet. This rests on ``tx_idle`` as the units page defines it (the framer holds no packet dword), not on the interface page, which gives no timing for the first disconnect nop.

An out-of-window ack cannot reach the framer-idle logic. The window error leaves the oldest sequence number as it is, and the retrain turns the framer off, which empties its queue. Only an accepted ack of a packet that has its number but is not yet sent makes ``outstanding`` zero while a packet dword waits, and that is the second part.

Results on the tree of commit cdb2fbc, with the bench built by hand (``verilator --binary --timing --timescale 1ns/1ps`` with the files and include folders of design.json's bench and design and the models in models/, top ``marimba_htll_tb``, ``-j 4 --build-jobs 4``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=ack_window``
     - ``+test=init_order``
   * - unchanged
     - BENCH PASS, ``phy_retrain`` 9 cycles after the nop
     - BENCH PASS, 38,814 cycles (30,486 before)
   * - tests/cases/framer_idle_queue_unmarked.patch
     - ``BENCH FAIL 4551365: the design sent a disconnect nop in a word with a sequenced packet (00005080a0a14797000050802b1e20c3)``, in all eight rounds
     - ``BENCH FAIL 32221735: the design sent a disconnect nop in a word with a sequenced packet (00004580ba4c260c00004580e456f28a)``
   * - tests/cases/ack_window_accepts_all.patch
     - ``BENCH FAIL 754845: phy_retrain still low 12 cycles after a nop with an ack count outside the window``
     - fails first in the older stale-ack phase with ``no initialization after an ack count outside the window (1 sent, 5000 cycles)``, then in the new phase, and stops on the retry buffer's ``release_order`` assertion

The first patch clears the packet mark of every dword that enters the realignment queue from the packing stage. The second makes the retry buffer accept every ack count. Both were applied to scratch copies outside the repository.

``signoff run signoff/marimba_htll.toml --only design,bench,coverage -j 4 --out build/function`` on the same tree passed all three checks: all 12 runs pass, and coverage reads lines 98.927% and branches 97.308% with both testbenches (98.8% and 96.9% with the main testbench alone).

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 312 s

Mutants with the ack window phase
---------------------------------

``signoff run signoff/marimba_htll.toml --only mutants -j 4 --out build/mutants`` on the tree of commit cdb2fbc took 614 s. It drew the same 30 changes and again caught 25 of 30 (83.3%, at least 85% needed), with the same five survivors. The control draw caught 20 of 20.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 614 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design is too large

The new phase does not catch mutant 22, because the drawn change is narrower than the hand patch above and than the description in the first table. The command's mutated netlist shows it. The mutant clears only ``stream_packet[6]`` in the branch that takes dword 6 of the stream from the packing stage (the mux whose select is ``6 < queue_count``). With mutant 22 on (``+signoff_mutant=22``), the command's own bench build printed the same trace of the design's link and hub transmit ports (``+trace_from=0 +trace_to=9000``) for ``+test=ack_window`` as with no mutant, in every cycle, and ``init_order`` passed.

What remains of each survivor:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change as drawn
     - Why no input reaches it
   * - 10
     - ``nop_applied`` stuck at 1 in ``replay_start`` (htll_reinit.sv:331)
     - ``state_next`` is ``STATE_REPLAY`` in a cycle with ``state == STATE_WAIT`` only through the branch that tests ``nop_applied && rx_nop_ack_valid``, which also needs the registered link-up, no fault, no init reply and ``hub_core_ready``. The term is therefore implied for every value of the inputs and registers. A Yosys ``equiv_make`` and ``equiv_simple`` run of the module against a copy with the change (``equiv_status -assert``) proved the two equal. The same run failed, as it should, with ``state == STATE_WAIT`` taken out of the term instead.
   * - 14
     - bit 14 of row 21 of the feedback term stuck at 0 in step 118 of ``crc32_shift``, in lane 2's start state
     - The command's mutated netlist selects step 118 with ``118 < 32 * run_length``, where lane 2's ``run_length`` is the 3-bit ``2 - run_start + 1`` of the 2-bit ``run_start``. The four values of ``run_start`` give 3, 2, 1 and 0, so the select is low for every input. Replayed packets pass the same packing stage, and bit errors on the link do not reach the transmit CRC. An equivalence run of the whole framer in Yosys did not finish in 15 minutes and proves nothing.
   * - 18
     - test enable of ``u_clock_gate_rx`` stuck at 1
     - a clock gate's test pin, which the command sets aside when its analysis can run; it does not run at this size
   * - 22
     - ``stream_packet[6]`` low when dword 6 comes from the packing stage (htll_tx_framer.sv:340)
     - The packing stage gives input only with ``queue_count`` below 4. Its dwords are an optional urgent nop of two dwords and then the item, whose every dword is a packet dword. If dword 6 is an item dword, dword 5 is one too and keeps its mark. After an emit the two sit in ``queue[1]`` and ``queue[2]``, and the next emit takes both, so ``queue_packet`` is never zero while the unmarked dword waits. ``queue_packet`` is read only by ``framer_idle``.
   * - 23
     - chip enable of the retry index SRAM stuck high
     - idle RAM reads, which the command sets aside when its analysis can run; it does not run at this size

So 10, 14 and 22 change no output under any input, 18 and 23 are of the kinds that the command sets aside, and the bar of 26 cannot be met with this draw by a better bench. The argument for 22 and 14 is a reading of the RTL and the netlist, not a machine proof.
