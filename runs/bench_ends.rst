Main testbench at every PACKET_ENDS setting
===========================================

The main testbench now takes ``PACKET_ENDS`` as a parameter of its top module (``-GPACKET_ENDS=N`` at build time) and passes it to the design, the far-end model and both hub models. At 1 its PHY monitors read the link as the interface page defines it ("Link words at one packet end"): a nop's length includes the extra dwords given by bits 29:28, and fill is recognized only as ``5A5A5A5F`` where a unit would start after an end, running to lane 3. The receive watch stops where the receiver must take a bad packet (a second end in a word, broken fill, a nop with bits 29:28 of 3, fill at lane 0).

Every word that the PHY takes from either end is checked at 1 against the placement rules:

- at most one end per word,
- fill only directly after an end, in every lane to lane 3, and only ahead of a packet of 2 or 3 dwords with its CRC that would otherwise end beside that end,
- nops of 4 dwords or of the shortest length for their lane (2 at lanes 0 and 3, 4 at lane 1, 3 at lane 2), with bits 31:30 zero, bits 31:12 of the first extra dword zero and the second extra dword zero.

The line rate keeps the workload's definition. A word counts as full when all four dwords belong to sequenced packets or to nops that carry a new ack count or a freed count. Fill counts as empty. The news of a lengthened nop includes bits 3:2 of its freed counts in the first extra dword, so a word that ends in the nop dword of such a nop is counted once the next word has been seen.

New runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - What it checks
   * - ``+test=workload +packet_bytes=N``
     - 1 (N from 16 to 64 in steps of 4)
     - posted and non-posted writes and read responses of N bytes offered in both directions, ``FIGURE line_rate_pct`` at least 99, ``FIGURE ack_latency_cycles`` with the design idle at most 11, ``FIGURE ack_latency_busy_cycles`` under N-byte traffic printed only, since the probe may meet a long packet
   * - ``+test=fill_errors``
     - 1
     - with 8-byte packets each way, a single-bit error on every bit of the command after a fill and of a fill dword, in each direction (128 errors), each followed by a link fall and a replay, and at the end nothing lost or delivered twice, ``CRC_ERRORS`` and ``RETRAINS`` as counted
   * - ``+test=idle_even``
     - every setting
     - a lap of 300 packets, then 12 lone packets with an even sequence number and the hub idle, each acknowledged at the design's port before its odd partner is offered, every second one corrupted and replayed first (exactly one bad packet and one replay each), then 64-byte writes with acks held until at least 1,800 dwords are outstanding and a replay
   * - ``+test=beat_cut``
     - every setting
     - with the far hub's commands held, 1 or 2 lead packets on each channel and then 4-byte commands up to 6 more than the channel's command credits, so that the last credit falls inside a beat of ``PACKET_ENDS`` packets, and every command credit (96, 96, 64) must be used

The 8-byte ``workload`` still runs at 1. It prints its line rate without the 99% bound, which at 1 holds from 16-byte packets only (plan, "Size"), and it drops the two-commands-a-cycle share, since the far end sends at most one packet a word. ``deadlock`` at 1 expects no word with a posted and a non-posted command.

No existing run does exactly what row 20 of the design review asks. ``init_order`` (1 and 3 fences) and the last part of ``crc_errors`` (40 short packets a round) stop their hub with packets outstanding, which can leave an even packet without a partner. In both the far end ignores the packets until the error, and the error is injected into the next word taken, which is a nop, because the design is idle by then. The lone packet is never corrupted itself, and its ack comes only after the replay. ``retry_room`` corrupts a nop after the design has stalled, and ``random`` corrupts words under load. ``idle_even`` was written for the row.

The new runs are not in the bench list of design.json, because the plan keeps the main testbench to twelve runs, so ``signoff``'s bench, coverage and mutants do not see them.

Running it
----------

``make bench-ends`` runs ``scripts/bench_ends.sh``. For each setting in ``BENCH_ENDS`` (1 2 3 4 unless given) it builds the main testbench with Verilator at 4 threads, runs the bench list of design.json, ``idle_even`` and ``beat_cut``, and at 1 also the size sweep and ``fill_errors``. It prints a table of run, result, line rate and ack latency into build/bench_ends/, and fails if a build fails or a run does not print ``BENCH PASS``. ``BENCH_ENDS_NEAR=model`` builds the testbench with a second far-end model in the design's place (``NEAR_MODEL``), which checks the testbench at a setting that the RTL does not implement.

Most of a build is one C++ file of the testbench's tests. Optimized it took 7 minutes 25 s, at ``-O0`` about 2 minutes, so the script compiles at ``-O0`` and the runs take about three times longer. At 2 the 12 logs of the bench list from commits 7c4f087 and 5bb19a5, built this way, are identical to those of commit 7a7c263 built optimized, before any of these changes (Verilator's closing report lines left out).

Results
-------

``make bench-ends`` on commit 5bb19a5, with the design in place, took 29 minutes and ended ``BENCH ENDS FAIL 34 of 70 runs (design at PACKET_ENDS 1 2 3 4)``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Runs
     - Passed
     - Failed
     - Line rate, ack latency (``workload``)
   * - 1
     - 28
     - 0
     - all
     - none printed
   * - 2
     - 14
     - 13
     - ``beat_cut``
     - 100.00%, 9 cycles
   * - 3
     - 14
     - 10
     - ``retry_room``, ``retrain_credits``, ``init_order``, ``beat_cut``
     - 100.00%, 9 cycles
   * - 4
     - 14
     - 13
     - ``beat_cut``
     - 100.00%, 9 cycles

The same target on commit 7c4f087, before ``beat_cut`` existed, gave the same results for every other run.

At 1 every run fails from its first words, because the RTL still frames as at 2. 27 runs stop first on the lines below, and ``init_order`` first on ``the far end sent no init nop while the design was held``::

   CHECK FAILED 25025: near end sent a nop of 2 dwords at lane 2 (00000040)
   CHECK FAILED 25025: near end sent 2 packet ends in word ba50872100000040ba50872100000040

At 3 three runs fail on the design. The hub model gives up to three ends a beat at 3 and four at 4, and the arbiter's room rule multiplies by ``PACKET_ENDS``, so 3 builds different transmit timing from 2 and 4:

.. code-block:: text

   retry_room       CHECK FAILED 18501665: channel 1 sent 0 of 750 packets while all three were busy, below 25%
   retrain_credits  CHECK FAILED 796705: hub 0: buffer 0 of channel 0 given again while the hub holds it
                    CHECK FAILED 894075: far end holds 27 data credits of channel 0 while the design holds at least 6 of 32
   init_order       CHECK FAILED 1664845: the design used 63 of 64 response command credits
                    CHECK FAILED 17041115: no initialization after an ack count outside the window (1 sent, 5000 cycles)

With paced acks the shares were 408, 0 and 342 packets at 3, against 250, 250 and 250 at 2. In ``init_order`` the hub offers 70 target-done packets against 64 response credits, which at 3 are 21 beats of three packets and one over. The port trace (``+trace_from=1800 +trace_to=1804``) shows the response stream ready with no beat offered, so the design had taken every beat, yet it sent 63 packets and never the one that the last credit allows. It looks as if a beat of three packets is not cut at the credit limit, which the next section confirms.

To see whether these depend on the random stream, ``retrain_credits``, ``init_order`` and ``retry_room`` were run again with ``+seed=2``, 3 and 4 on the builds of each setting:

.. list-table::
   :header-rows: 1

   * - Setting
     - Passed
     - Failures
   * - 2
     - 9 of 9
     -
   * - 3
     - 0 of 9
     - ``credits lost across the one-cycle link drop: 32, 96 and 63 used, expected 32, 96 and 64``, ``the design used 63 of 64 response command credits``, one channel with no packets in ``retry_room``
   * - 4
     - 8 of 9
     - ``init_order +seed=2``: ``no initialization after an ack count outside the window (1 sent, 5000 cycles)``

The misses at 3 repeat with every seed. The one at 4 is the second of the ``init_order`` failures at 3.

Beats cut at the credit limit
.............................

The trace above led to ``beat_cut``, which fails at every setting above 1 (``make bench-ends BENCH_ENDS="3 2 4"`` on commit f091a89 and the full target on commit 5bb19a5 agree):

.. list-table::
   :header-rows: 1

   * - Setting
     - Command credits used after a lead of 1 (posted, non-posted, response)
     - After a lead of 2
   * - 2
     - 95, 95, 63
     - 96, 96, 64
   * - 3
     - 94, 94, 64
     - 95, 95, 62
   * - 4
     - 93, 93, 61
     - 94, 94, 62

Every count is the largest whole number of beats that the credits allow, so the design holds a beat until all its packets have credit (``credit_ok`` in ``htll_tx_arbiter`` compares the credits with every command of the head beat). Up to ``PACKET_ENDS`` - 1 credits of a channel then stay unused while the far hub holds its commands. The interface page picks a channel "per packet" among those with "the credit to send it" and speaks of "a beat cut at a credit limit", so we take this as a miss of the design at every setting. The existing runs at 2 never end a credit run inside a beat, because ``retrain_credits`` and ``init_order`` fill 96 and 64 slots with beats of two. At 3 the same rule gives the 63 of 64 response credits of ``init_order`` and of ``retrain_credits`` with seeds 2 to 4. Either the arbiter must send the packets that have credit, or the interface must say that a beat waits for credit for all its packets.

Testbench fault in retrain_credits
..................................

With the default seed ``retrain_credits`` at 3 also read the data of a posted write two dwords off after a retrain (``read word 0 dword 2 of code 101100 serial 331 ... is 83168df2``, the value expected at dword 0) and saw buffer 0 given while the hub held it. A probe showed that when the run releases posted buffer 0 with the link down, the hub already has a release of that buffer queued. The block freed the buffer on the first release and gave it to a new packet, and the hub's queued release then freed it under the hub. At 2 the timing never met this, so the failure is a fault of the testbench.

Commit 585ff0c made that release drop the hub's own queued release and reads of the buffer. ``make bench-ends BENCH_ENDS="3 2"`` on it ended ``BENCH ENDS FAIL 5 of 28 runs``, with ``retrain_credits`` at 3 failing on the credit limit alone (``32, 96 and 63 used, expected 32, 96 and 64``, seeds 1 to 4) and the 12 logs at 2 unchanged, and the model passed 42 of 42 runs at 1 and 2. At 4, however, ``retrain_credits`` stopped on ``Null pointer dereferenced`` in the hub model, because a read already issued for the dropped job had no packet left to compare with. A guard that skips such reads let ``retrain_credits`` pass at 4 and fail at 3 on the credit limit alone, but changed the timing of 8 of the 12 runs at 2 (all still passing) for a reason not yet found, so it was not committed. Commit 164ecc2 reverts 585ff0c, the testbench is again as on commit a957374, and the fault remains.

The starved channel of ``retry_room`` at 3 and ``init_order +seed=2`` at 4 (no initialization after an ack count outside the window) are not traced to the design or the testbench. These and the credit limit stay listed as misses.

With the far-end model in the design's place, ``make bench-ends BENCH_ENDS_NEAR=model BENCH_ENDS="1 2"`` on commit f091a89 passed all 42 runs, 28 at 1 and 14 at 2. At 1 that covers the whole bench list, ``idle_even``, ``beat_cut``, ``fill_errors`` (0 of 128 errors without a retrain and a replay) and the sweep below. The model takes credit per packet, so ``beat_cut`` used every credit at both settings. The same runs on commit 4037cd4, before ``beat_cut``, gave the same figures. The model in the design's place sent no fill in the sweep. The far end sent 21 or 22 words with fill a run, and its only packets shorter than 16 bytes there are the 22 ack-latency probes, which are 8-byte fences.

.. list-table::
   :header-rows: 1

   * - Packet (bytes)
     - 16
     - 20
     - 24
     - 28
     - 32
     - 36
     - 40
     - 44
     - 48
     - 52
     - 56
     - 60
     - 64
   * - ``line_rate_pct``
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
     - 100.00
   * - Ack latency idle, busy (cycles)
     - 2, 3
     - 2, 3
     - 2, 3
     - 1, 3
     - 2, 4
     - 1, 4
     - 2, 4
     - 2, 4
     - 2, 5
     - 2, 4
     - 2, 6
     - 2, 4
     - 2, 5
   * - Lengthened nops sent by the model in the design's place
     - 3150
     - 2983
     - 2099
     - 2267
     - 2305
     - 1491
     - 1416
     - 1695
     - 1663
     - 1075
     - 1185
     - 1465
     - 1441

These figures check the testbench, not the design. The model places a nop for news whenever it has news and packets wait, where the block sends at most one every three words, and its ack path is a few cycles long. Two runs needed changes to run against the model. In ``init_order`` the model in the design's place would report the far end's deliberate stale ack count as a broken rule, so its peer checks are off while that count is in flight. In ``deadlock`` at 1 no word can hold two commands, which is now what the run expects there.

Checks seen to fail
-------------------

Each patch was applied to a copy of commit c68b38d.

.. list-table::
   :header-rows: 1

   * - Patch (tests/cases/)
     - Build
     - Result
   * - ``reference_fill_by_code.patch`` (fill taken by its code)
     - model at 1
     - ``fill_errors`` fails: 52 of 128 errors without a retrain and a replay, first ``bit 6 of fill 5a5a5a5f toward the far end: 0 link falls, 0 packets replayed``
   * - ``reference_fill_ahead_of_long.patch`` (fill ahead of packets of up to 6 dwords)
     - model at 1
     - ``workload +packet_bytes=20`` fails: ``near end sent fill from lane 1 ahead of 7080018c, which needed none``, line rate 81.71%
   * - ``retry_replay_stale_row.patch`` (replay fetch reads the SRAM row while its even entry is held)
     - design at 2
     - ``idle_even`` stops in round 1, the first corrupted lone packet, on the retry buffer's assertion ``replay_written_words``. With the assertions off (``+verilator+noassert``) the scoreboard fails in the same round: ``hub 1 took command 0000000030000bf3 on channel 2 that was never issued or was already taken``, a read response of the previous lap replayed in place of a 68-byte non-posted write

Not run or not checked
----------------------

- No run passes on the design at 1, since the RTL at 1 is not written, and every figure of the design at 1 waits for it. The figures at 1 above come from the far-end model, whose framer is not the block's, so they check the testbench, not the line rate of the design.
- ``fill_errors`` needs fill from the design. If the block's nops for news fill most gaps behind 8-byte packets, an error kind may not be found within 4,000 cycles, and the run then fails with ``no word of kind 6 found``.
- The transmit check cannot tell a nop that completes a word from a nop placed for news, so it accepts 4 dwords or the shortest length at any lane.
- As at 2, the line rate does not count the init and disconnect bits of a nop as news.
- ``retrain_credits`` releases posted buffer 0 while the link is down even when the hub has its own release of that buffer queued. Where the block gives the buffer to a new packet in between, as at 3 with the default seed, the hub reads and releases a buffer it no longer owns.
- The starved channel of ``retry_room`` at 3 and the ``init_order +seed=2`` miss at 4 are not traced to the design or the testbench.
- Only the ``-O0`` builds of the script were run at 1, 3 and 4.
- ``signoff`` was not run. design.json is unchanged, so its bench list, coverage and mutants are as before and do not include the new runs.

The design at 1
---------------

``make bench-ends BENCH_ENDS=1`` on commit b0425e5, the first with the RTL at 1 and this testbench together, passed 25 of 28 runs (``BENCH ENDS FAIL 3 of 28 runs (design at PACKET_ENDS 1)``, Verilator at ``-O0``, 4 jobs).

.. list-table::
   :header-rows: 1

   * - Run at 1
     - Result
     - ``line_rate_pct``
     - Ack latency (cycles)
   * - ``workload +packet_bytes=N``, N from 16 to 64 in 4-byte steps (13 runs)
     - pass
     - 100.00 at every size
     - 8
   * - ``workload`` (8-byte packets)
     - pass, no bound at 1
     - 33.36
     - 8
   * - ``crc_errors``, ``wrap``, ``retry_room``, ``core_reset``, ``ring``, ``park``, ``deadlock``, ``random +seed=5``, ``park_retrain``, ``idle_even``, ``beat_cut``
     - pass
     - 
     - 
   * - ``retrain_credits``
     - fail: ``the one-cycle link drop did not happen``
     - 
     - 
   * - ``init_order``
     - fail: ``no nop with ack count 67 reached the design``
     - 
     - 
   * - ``fill_errors``
     - fail: ``no word of kind 6 found toward the near end``
     - 
     - 

The three misses stand as listed misses and are not traced yet. ``retrain_credits`` at 1 meets the word that the block's registered port still holds when a one-cycle drop ends: at 2 that word begins with a whole nop, at 1 an idle stream does not return to lane 0, so the far end sees a word that starts inside a nop and retrains. The back-to-back bench's PHY takes no word of a side in its first two cycles of link up for this reason, and the main bench's PHY does not yet. ``fill_errors`` needs fill from the design, which here fills the gaps with nops, as the item above warned. Because of these misses, and those at 2, 3 and 4 in the first run above (``beat_cut`` at 2 to 4, three runs at 3), ``make bench-ends`` fails and is not part of ``make ci``.

Beats cut at the credit limit, fixed
------------------------------------

Commit 77f7d7e changes ``htll_tx_arbiter`` and ``htll_tx_channel`` so that a head beat whose packets do not all have credit is cut after its first packet. That packet leaves as a beat of its own and takes its credit, and the rest of the beat stays as the head with its command, data-command and end counts reduced (units page, "Transmit path"). Lanes after a beat's last end are empty, so a beat falls into at most ``PACKET_ENDS`` parts. Each queued beat is now counted at one retry word per part, and a head that leaves whole gives the words of the parts it was not cut into back. At 1 and 2 a beat still needs two free words, as before, although at 2 a queued beat of two whole packets is now counted at two words instead of one until it leaves. At 3 and 4 a beat needs three and four words.

The bench list of design.json with ``beat_cut`` and ``idle_even`` was run on builds of commit 77f7d7e at every setting (the script's Verilator command at ``-O0``, 3 threads, runs 3 at a time):

Misses at 1 traced
------------------

We traced the three misses of the design at 1 and the double release in ``retrain_credits``. All four are faults of the testbench, and commit 8c151ca changes the testbench to follow the interface page. The new PHY timing then showed what lies behind the ``init_order`` misses at 3 and 4, a fault of the design, described below. No RTL was changed.

``retrain_credits`` at 1. The port trace of the one-cycle drop (``+trace_from=2868 +trace_to=2886`` on commit f3bfa35) shows the design's idle stream at 1. Each word holds the CRC of the nop before it at lane 0 and a 4-dword nop from lane 1, so no word starts a unit at lane 0. The link was low in cycle 2875 alone, and the PHY took the word that the port still held in cycles 2876 and 2877. The far end read its lane 0 as an unknown code and retrained, so the run saw two falls of the link:

.. code-block:: text

   TRACE 2876 ... link 1 tx 11 00000000000000002000dc00fc613eb0 ...
   TRACE 2879 ... link 1 tx 01 00000000000000002000dc00fc613eb0 ... retrain 01
   PHY 2620345: link down (retrain 0 1)

The interface page ("PHY receive and control") asks the PHY to hold ``phy_tx_ready`` low in the first cycle after ``phy_link_up`` rises, so that it takes no word in the first two cycles of link up. The main bench's PHY now holds ready low for both ends while the link is down and in its first cycle up, as the back-to-back bench's PHY does.

``init_order`` at 1. The miss is in the ``ack_window`` phase. The monitor that looks for the nop with the forced ack count at the design's receive port began at lane 0 of the first word after it was armed and took every nop as 2 dwords. The far end's idle nops at 1 have 4 dwords and start at lane 1 (``000000000000000020004300b68e3b22``, ack count 67 as forced), so the monitor never found one. It now follows the units from link up, with lengthened nops, fill and the CRC over the whole unit, and stops at a bad packet as the receiver does. The check in the same file that no disconnect nop shares a word with a sequenced packet read the link the same way, so at 1 it stopped at the first fill and misread lengthened nops. It now follows the same units. At 2 both monitors see the format as before.

``fill_errors`` at 1. The failing direction is toward the design. All 64 errors toward the far end found their fill and ended in a retrain and a replay. Toward the design the far-end model sent no packet at all, only a lengthened nop with news in every word (``000000000000000020018d0084dfe394``). Its nops for news had no spacing (``nop_spacing`` 0), and at 1 such a nop takes the end of its word, so with a new ack count in every word the model never sent its packets and never needed fill. The interface page allows one nop for news in three words while packets wait ("Line rate at one packet end"). The workload runs already give the model that spacing, and ``fill_errors`` now does too.

Release in ``retrain_credits``. The run was meant to release a posted buffer while the link was down. It began to wait for the fall only after ``inject`` had returned, 40 cycles after the corrupted nop, when the link was already up again. The wait therefore ran out after 200 cycles and buffer 0 was released with the link up, whether or not the hub held it (the second corruption follows the first by 581 cycles at 1, 2 and 3, 40 + 200 + 40 + 300, and by 385 cycles on commit 8c151ca). At 3 the hub also had its own release of that buffer queued. The run now corrupts the nop itself and waits for the fall. While the link is down it moves the hub model's oldest queued release of a posted buffer to the front (``release_queued``), so the buffer has been read in full and is released once. No read job is dropped, unlike in commit 585ff0c, where a read still in flight for a dropped job crashed the run at 4. The run fails if no posted release is queued while the link is down.

Results
.......

``make bench-ends`` was run through a copy of the script that builds with 3 threads, otherwise unchanged (Verilator at ``-O0``). Setting 4 was not run on commit f3bfa35, and its row gives commit 5bb19a5 from the first table.

.. list-table::
   :header-rows: 1

   * - Setting
     - Runs
     - Failed
     - ``beat_cut``, credits used after a lead of 1 and 2
   * - 1
     - 28 (with the size sweep and ``fill_errors``)
     - ``retrain_credits``, ``init_order``, ``fill_errors``, as before
     - 96, 96, 64 both times
   * - 2
     - 14
     - none
     - 96, 96, 64 both times
   * - 3
     - 14
     - ``retry_room`` (channel 1 sent 0 of 748 packets), ``retrain_credits`` (the double release of the testbench)
     - 96, 96, 64 both times
   * - 4
     - 14
     - none
     - 96, 96, 64 both times

At 2 the workload still gives a line rate of 100.00% and an ack latency of 9 cycles. At 3 ``init_order`` now passes, since its 63 of 64 response credits were the same limit.

``tests/cases/arbiter_cut_without_credit.patch`` lets the arbiter cut any head of two packets whether or not the first has credit. On a build at 2 ``beat_cut`` fails on the assertion ``cut_overdraw`` (``Assertion failed in marimba_htll_tb.dut.u_tx_arbiter.cut_overdraw``), and with ``+verilator+noassert`` on the far-end model (``packet on channel 1 beyond the advertised credit``).

Two nops in one word
--------------------

The receive path takes a word that ends two good nops as one ack update. Commit 94f0e54 passes the earlier count to the window check as well, and the pair is taken only if the earlier count lies in the window and the later one is at or after it. No run at 2 had put a stale count in the first nop of a word, so we added a directed phase, ``test_ack_pair`` (tb/htll_tb_ack_pair.svh), which runs after ``test_ack_window`` in both ``init_order`` and ``ack_window``. At 1 no word ends two nops, and the phase is skipped.

An idle far end fills every word with two nops. The far-end model's ``pair_acks`` knob sets the counts of the two nops in its next such word, and the words after carry the reported count, as with ``far_reports``. A monitor at the design's receive port finds that exact word (nop, CRC, nop, CRC with the given counts). Each rejected round holds five fences outstanding at the design with the far end ignoring them, and reuses the forced-ack monitor of ``ack_window`` for the retrain bound of 11 cycles, ``phy_tx_valid`` low and ``phy_park`` low. It then checks ``STATUS`` 0x55, one link fall, initialization at both ends, no packet sent again, ``STATUS`` 0x14, and the counter steps RETRAINS 1, INIT_DROPPED 5, TX_PACKETS 5 and 0 for the other five counters up to REPLAYED. The accepted rounds have the far end receive the five fences while it reports the count held, and they check for 33 cycles after the word that ``phy_retrain``, ``phy_park`` and a link fall stay absent. Afterwards only TX_PACKETS may have moved, by 5.

     - Commit f3bfa35
     - Commit 8c151ca
   * - 1
     - 28
     - 25 pass, ``retrain_credits``, ``init_order`` and ``fill_errors`` fail
     - 28 pass
   * - 2
     - 14
     - 13 pass, ``beat_cut`` fails
     - 13 pass, ``beat_cut`` fails
   * - 3
     - 14
     - 10 pass, ``retry_room``, ``retrain_credits``, ``init_order`` and ``beat_cut`` fail
     - 10 pass, the same four fail
   * - 4
     - 14
     - 13 pass, ``beat_cut`` fails (commit 5bb19a5)
     - 13 pass, ``beat_cut`` fails

At 1 ``line_rate_pct`` is still 100.00 at every size from 16 to 64 bytes with an ack latency of 8 cycles, and 33.36 with 8-byte packets. ``fill_errors`` ends ``bit errors around fill: 0 of 128 without a retrain and a replay``, and ``init_order`` reads ``ack count 73 outside the window: phy_retrain 9 cycles after the nop``. At 3 ``retrain_credits`` now fails on the credit limit alone (first line before, then after):

.. code-block:: text

   CHECK FAILED 791245: hub 0: read word 0 dword 0 of code 101100 serial 331 first e60052ec is 081ddeeb, expected 83168df2
   CHECK FAILED 3845205: credits lost across the one-cycle link drop: 32, 96 and 63 used, expected 32, 96 and 64

``retrain_credits`` with ``+seed=2``, 3 and 4 passes at 1, 2 and 4, and at 3 fails on the same credit line with each seed. ``init_order`` and ``fill_errors`` with ``+seed=2`` and 3 pass at 1. ``retry_room`` at 3 now starves channel 0 instead of channel 1, and ``init_order`` at 3 fails on ``the design used 63 of 64 response command credits`` only. Of the 12 logs at 2, those of ``workload``, ``wrap``, ``ring`` and ``deadlock`` are the same as on commit f3bfa35 and the other 8 differ, since no word is taken in the first two cycles of a link-up period.

Ack count of the first of two nops in a word
............................................

``init_order +seed=3`` at 2 passed on commit f3bfa35 and fails on commit 8c151ca with ``no initialization after an ack count outside the window (1 sent, 5000 cycles)``, as ``init_order`` at 3 and ``+seed=2`` at 4 did before. At 4 ``+seed=2`` and 3 now fail this way. The far end sends one nop whose count is one below the count of its previous nop. The port trace of the run at 2 (``+trace_from=13770 +trace_to=13776``) shows both nops ending in one word:

.. code-block:: text

   cycle 13773  0565f300fc497ffff574576ab6566699   lane 3: nop with ack count 243
   cycle 13774  0400b894d2352ab60102f200fe2679f8   lane 0: its CRC, lanes 1 and 2: nop with ack count 242

The receive checker reports one ack count a word, that of the last acked nop. A ``$display`` in a scratch copy of the retry buffer showed the counts applied as 237, 242 and 244. The count 243 is never seen, and 242 is checked against the oldest unacknowledged number 237 and accepted. Taken one after the other, as the interface page describes them ("Sequencing and acknowledgement"), 243 would have acknowledged up to 242 and 242 would have been outside the window. At 4 with ``+seed=2`` the stale nop is the first of the pair (ack counts 224, then 226 in the same word). At 1 a word holds one end, so the case cannot arise there. We take this as a miss of the design at 2 to 4. The bench list at 2 does not meet it with its seeds.

A proposed change, kept outside the repository, has the checker report the count of the earlier of two acked nops as well, the reinit pass it with the ack, and the retry buffer accept the word only if the earlier count is in the window and the later one lies at or after it, one more 8-bit compare. With it, ``init_order`` with ``+seed=2``, 3 and 4 passes at 2 and 4, and at 3 fails on the credit limit alone. It passes 28 of 28 runs at 1 and fails only ``beat_cut`` at 2 and 4, and the logs at 1, 2 and 4 with the default seeds are the same as without it.

Checks seen to fail
...................

Each patch was applied to a scratch copy of commit 8c151ca and built at 1, or at 2 where marked.

.. list-table::
   :header-rows: 1

   * - Round
     - Earlier count
     - Later count
     - Words after
     - Expected
   * - 1
     - oldest - 1
     - oldest + 2
     - oldest
     - initialization, all 5 entries dropped
   * - 2
     - oldest + 8 (3 past the next number)
     - oldest + 2
     - oldest
     - initialization, all 5 entries dropped
   * - 3
     - oldest - 1
     - oldest
     - oldest + 2
     - initialization, all 5 entries dropped
   * - 4
     - oldest + 1
     - oldest + 3
     - oldest + 3
     - acknowledged, no retrain
   * - 5
     - oldest (now + 3)
     - next number (+ 5)
     - next number
     - acknowledged, no retrain

At the end the phase runs mixed traffic both ways and checks full credit at the far end, 15 fences of the design lost and none of the far end, and ``TX_PACKETS``.

Runs on commit 131cf66, built by the cut build script (Verilator at ``-O0``, 3 threads):

.. list-table::
   :header-rows: 1

   * - Setting
     - Runs
     - Result
   * - 2
     - the 12 of the design.json bench list, ``init_order +seed=2`` and ``+seed=3``, ``ack_window``
     - 11 of the list pass. ``init_order`` at seeds 1, 2 and 3 and ``ack_window`` fail on round 3 only
   * - 3
     - ``init_order`` at seeds 1, 2 and 3, ``ack_window``
     - round 3 fails, everything else passes
   * - 4
     - ``init_order`` at seeds 1, 2 and 3, ``ack_window``
     - round 3 fails, everything else passes

At every setting each rejected round ends in ``phy_retrain`` 9 cycles after the word, with 8 words offered before it. ``init_order +seed=2`` at 4, the run that first showed the fault, now passes everything before the phase.

Round 3 is a listed miss of the design, and it does not involve the pair itself:

.. code-block:: text

   ack counts 255 outside and 0 inside the window in one word: phy_retrain 9 cycles after it, 8 words offered before it
   CHECK FAILED 41751000: INIT_DROPPED grew by 3 after ack counts 255 and 0 in one word, 2 after it, expected 5

At the receive port of the design (``ack_window`` at 2, on a build of the same commit with a trace added) the word of nops 255 and 0 is sampled at edge 14136, words whose nops carry 2 follow at edges 14138 and 14139, and ``phy_retrain`` rises at edge 14145. The init flag rises three cycles after the checker reports the nop (``ack_valid``, then ``ack_window_error``, then the flag), so nops reported in the next two cycles are still applied, and the count 2 releases two entries before the initialization drops the rest. The interface page (section "Initialization") says that a block whose init flag is set ignores the ack counts of received nops until an init nop arrives, so every entry should be dropped. Rounds 1 and 2 pass with INIT_DROPPED 5, so the later count of oldest + 2 in the word itself released nothing, and the word with two nops is handled as the page says. A trial change to the retry buffer, which takes no count after one outside the window until the first init nop clears the buffer, passed all 14 runs at 2 and is not committed. If a delay of the ignore rule is to be allowed instead, the interface page must give it, and round 3 changes then.

``tests/cases/ack_pair_first_unchecked.patch`` undoes the check of the earlier count in ``htll_retry_buffer``. On a build at 2 ``init_order`` fails from round 1 on. Rounds 1 and 2 take the later count, release two entries and retrain only when the following words fall outside the moved window (INIT_DROPPED 3). Round 3 takes the word with no retrain at all:

.. code-block:: text

   CHECK FAILED 37871000: INIT_DROPPED grew by 3 after ack counts 168 and 171 in one word, 169 after it, expected 5
   CHECK FAILED 40505465: phy_retrain still low 12 cycles after a nop with an ack count outside the window
   CHECK FAILED 40741000: register 0008 reads 00000014, expected 00000055
   CHECK FAILED 42378245: 0 link falls after ack counts 255 and 0 in one word, 2 after it, expected 1

Not run: the phase at 1, where it is skipped, the ``NEAR_MODEL`` build, seeds above 3, the patch at 3 and 4, the list of design.json at 3 and 4, and ``signoff``. design.json is unchanged. ``init_order`` now takes about 49,000 cycles of its 60,000-cycle watchdog.

   * - Patch (tests/cases/)
     - Run
     - Result
   * - ``ack_window_accepts_all.patch``
     - ``ack_window``
     - ``phy_retrain still low 12 cycles after a nop with an ack count outside the window`` at 1, and at 2 with the same ``BENCH FAIL 754845`` as in "Mutant survivors" ("Ack window phase")
   * - ``framer_idle_queue_unmarked.patch``
     - ``ack_window``, ``init_order``
     - ``the design sent a disconnect nop in a word with a sequenced packet (000000002000f280cdbc05d0eb4f70bc)``, 9 times in each run at 1. With the testbench of commit f3bfa35 both runs report none and fail first on ``no nop with ack count ... reached the design``. At 2 ``ack_window`` gives the same ``BENCH FAIL 4551365`` on the same word as in "Mutant survivors" ("Ack window phase")
   * - ``retrain_credits_no_posted_buffer.patch`` (the far hub sends no packet with data)
     - ``retrain_credits``
     - ``no posted buffer to release while the link was down``
   * - ``rx_fill_by_code.patch`` (the receiver takes fill by its code alone)
     - ``fill_errors``
     - 26 of 128 errors without a retrain and a replay, first ``bit 6 of fill 5a5a5a5f toward the near end: 0 link falls, 0 packets replayed``

Not run or not checked
......................

- ``signoff`` was not run. Its bench list, coverage and mutants use this testbench at 2, whose timing after every link up has changed, so the coverage and the mutant score may move.
- The ack miss of the design stands. The proposed change was run only in a scratch copy, with the script's lists at 1 to 4 and the ``init_order`` seeds, and was not synthesized or timed.
- ``retry_room`` at 3 and the credit limit of ``beat_cut`` are unchanged misses.
- The README and the design review still give the old readings of these misses.
- Only the ``-O0`` builds of the script were run.

Counts after one outside the window
-----------------------------------

The retry buffer now holds off every ack count after one outside the window until the initialization clears it (``window_failed`` in ``htll_retry_buffer``), as the interface page's rule on the init flag requires, so round 3 of the ack pair phase drops all five entries. ``make bench-ends BENCH_ENDS_JOBS=5`` on the commit of that change, with the testbench fixes at 1 and the ack pair phase merged, passed every run in about 14 minutes beside a sign-off run::

   BENCH ENDS PASS 70 runs (design at PACKET_ENDS 1 2 3 4)

That covers the bench list, ``idle_even`` and ``beat_cut`` at 1 to 4, and at 1 the size sweep from 16 to 64 bytes (``line_rate_pct`` 100.00 at every size) and ``fill_errors``. ``make ci`` now runs ``make bench-ends`` as a fourth part with 4 jobs.
