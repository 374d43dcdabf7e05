Mutant survivors
================

``signoff run signoff/marimba_htll.toml --only mutants -j 4`` on the RTL and bench of commit 4b5e9ee (unchanged at abea3ee) caught 25 of the 30 mutants drawn over all modules, where 26 are needed, and 20 of 20 in control logic. Its proofs were cut on the whole design, so none of the five survivors was tried for an output difference.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 764 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for differences that no output uses: the design is too large

We read each survivor's change in mutants.csv and in the mutated netlist. None of them changes a port while the far side keeps the protocol, so no bench test was added for this draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Seen at a port
   * - 10
     - ``nop_applied`` stuck at 1 in the ``replay_start`` term (htll_reinit.sv:320)
     - never, the term is redundant
   * - 13
     - step 118 of ``crc32_shift``, bit 14 of the feedback term into row 21 stuck at 0, in the framer's lane-2 start state
     - never, the step is not selected for any input
   * - 18
     - test enable of ``u_clock_gate_rx`` stuck at 1
     - not with the far side in protocol
   * - 23
     - input dwords of the realignment stream not marked as packet dwords (htll_tx_framer.sv:338), which only ``framer_idle`` reads
     - not with the far side in protocol
   * - 24
     - chip enable of the retry index SRAM stuck high (htll_retry_buffer.sv:165)
     - never, the extra reads are not used

CRC start state of lane 2
-------------------------

The framer computes ``start_state(run_length)`` for each lane, and synthesis unrolls ``crc32_shift`` there into 128 bit steps, each behind a mux on ``step < 32 * dwords``. Mutant 13 sits in step 118, which is used only for a run of 4 dwords. A run that ends at lane 2 has ``run_length = 3 - run_start``, so it is 0 to 3 dwords for every value of the 2-bit ``run_start``. The mux select ``118 < 32 * run_length[2]`` is then low for every input, and the changed term never reaches ``run_fixed[2]``. No packet length or lane alignment can catch it.

We checked this with the change made by hand in a scratch copy, which is not kept:

- A copy of ``crc32_shift`` with the change gives the same start state as the package function for all four values of ``run_start`` at lane 2. At 4 dwords it gives ``1344a4aa`` in place of ``1344b4aa`` (bit 12).
- The scratch RTL with the change in the lane-2 start state passed all 12 bench runs.
- The same change moved to the lane-3 start state, where a packet that starts at lane 0 makes a 4-dword run, failed 11 of the 12 runs. For example ``test=wrap`` gave ``BENCH FAIL 29548155: 696 packets from the design and 0 from the far end not delivered after 30000 cycles (far state 0)``, and only ``test=workload``, whose packets are all one dword long, passed.

Other survivors
---------------

- **Replay start term (10).** ``state_next`` becomes ``STATE_REPLAY`` from ``STATE_WAIT`` only through the branch that tests ``nop_applied && rx_nop_ack_valid``, and no other assignment gives that state. The condition ``state == STATE_WAIT && state_next == STATE_REPLAY`` in ``replay_start`` therefore already implies ``nop_applied``, so the stuck input changes nothing.
- **Receive clock gate test pin (18).** ``rx_clock_enable`` is low only in park, where ``rx_enable`` has been low since the drain, which is 15 cycles long. With the gate held open the checker keeps taking clocks in park, but every valid flag, ``dropping``, the ack count and the delineation state are cleared or held by ``rx_enable``. Only unqualified data registers follow ``phy_rx_data``, and the store and reinit controller read those only under their valid flags. After park ``rx_enable`` rises at least five cycles after the gate opens, which refreshes the data registers before any of them is read.
- **Framer idle (23).** ``queue_packet`` is read only by ``framer_idle``, which goes into ``tx_idle`` together with ``outstanding == 0``. A packet dword in the realignment queue belongs to a packet that the retry buffer has already numbered, and the far side cannot acknowledge it before its CRC dword leaves the queue. ``outstanding`` is therefore never 0 while the queue holds a packet dword. Only a far side that acknowledges packets not yet sent, which the interface does not allow, could make the disconnect nop start a cycle early.
- **Idle index SRAM reads (24).** ``write`` and ``address`` are unchanged, so the macro only reads in cycles with no access. The index read data is used only in the cycle after a fetch or release read (``fetch_pending``, ``release_pending``). At that edge the macro still returns the data of that read, so the extra reads only cost power.

None of these arguments is a proof. The bar of 26 cannot be reached with this draw by a better bench, and the design is not changed to remove a survivor.

On the RTL of commit 47d0617 (park gates) the CI run drew the same five changes as survivors, numbered 10, 14, 18, 22 and 23 there, and again caught 25 of 30.

Longer time-outs
----------------

To see whether the proofs were cut by their time-out, ``signoff run signoff/marimba_htll.toml --only mutants -j 6`` ran on the RTL and bench of commit b8239fe with ``patience = 4`` added to the configuration, which multiplies every tool's time-out by four. It took 531 s and gave the same verdict, the same five changes as survivors (numbered 10, 14, 18, 22 and 23 in that draw) and the same note:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   note: survivors were not tried for differences that no output uses: the design is too large

The cut is therefore the design's size, not the time allowed, and the setting was not kept.
