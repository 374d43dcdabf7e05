Stop request dropped around the first disconnect nop
=====================================================

Once every sent packet is acknowledged under ``hub_stop_req`` the block sends nops with the disconnect bit (state 6). If the request falls before the block parks, the block goes back to state 4 when it has formed no disconnect nop in this link-up period, and otherwise retrains as after a CRC error (interface page, "Park"). A far side that has sent its own disconnect nop parks once it receives ours and then ignores ``phy_rx_*``, while the PHY keeps the link up. No sequenced packet may therefore follow a disconnect nop on the PHY transmit port in one link-up period unless ``phy_retrain`` rises or ``phy_link_up`` falls first.

Cause and mend
--------------

Before commit d24bf0e the return to state 4 read ``disconnect_sent``, which ``tx_nop_sent`` sets two or more cycles after ``nop_disconnect`` marks a nop as it is formed. A fall seen in that gap sent the block back to state 4 with disconnect nops already in the framer, so they left first and the waiting hub packets followed them with the link up and no retrain. Commit d24bf0e counts every formed disconnect nop in the decision (units page, "Nop interface"). ``tests/cases/reinit_return_on_sent.patch`` takes ``htll_reinit.sv`` of that commit back to the old file exactly.

Check and test
--------------

The PHY model's framing of taken words now marks each end's disconnect nop and clears the mark on that end's ``phy_retrain`` or a fall of ``phy_link_up``. A packet that starts while the mark is set fails the run. The check is on in every test of the main bench, for both ends. It reads only the ports, so it runs on a netlist too.

``stop_fall_sweep`` sets the PHY ready in every cycle and runs one try per offset. Each try starts from a fresh link-up period, sends 12 short packets from each end, and raises the stop request 8 cycles later, while the design's packets are still unacknowledged, with 12 more short packets waiting at the hub behind the stop. The far end never stops, so the design stays in state 6 until the request falls. A first try finds the delay from the rise of ``hub_stop_req`` to the first disconnect nop at the port (21 cycles at ``PACKET_ENDS`` 2, 3 and 4, 32 at 1). The sweep then drops the request at offsets -8 to +10 from that cycle, an offset of 0 being the cycle in which the nop is at the port. Between tries the bench forces a link drop and waits until the link is active again. The test fails if the delay moves in a later try, if no packet leaves after a fall, or if the sweep misses either a return to state 4 or a try with a disconnect nop at the port.

Results
-------

Verilator 5.046 at -O0. The old RTL is commit d24bf0e with the patch applied in a scratch copy, which is identical to ``rtl/`` of commit d24bf0e^.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``PACKET_ENDS``
     - ``stop_fall_sweep``
     - Tries
   * - old (d24bf0e^)
     - 1, 2, 3, 4
     - FAIL at each
     - offsets -3, -2 and -1 fail, the other 16 and the first try pass
   * - d24bf0e, bench of commit 09190dc
     - 1, 2, 3, 4
     - PASS at each
     - -8 to -4 back to state 4 with no disconnect nop, -3 to +10 retrain

On the old RTL the three failing tries print, at 2, 3 and 4 (the packet headers differ at 1, the delays do not):

.. code-block:: text

   CHECK FAILED 3466645: near end sent sequenced packet d000273c 6 cycles after a disconnect nop, with no phy_retrain or fall of phy_link_up between
   CHECK FAILED 4012645: near end sent sequenced packet 00002d3c 7 cycles after a disconnect nop, with no phy_retrain or fall of phy_link_up between
   CHECK FAILED 4559555: near end sent sequenced packet 6000333c 8 cycles after a disconnect nop, with no phy_retrain or fall of phy_link_up between
   stop fall sweep: 19 tries from -8 to +10, 14 with a disconnect nop at the port, 5 back to state 4 without one, 11 retrained

At -3 the old RTL has its first disconnect nop at the port 3 cycles after the fall and the PHY takes the first waiting packet 10 cycles after the fall, with ``phy_retrain`` low and the link up. The new RTL retrains from -3 on, and at -3 the formed nop never reaches the port. From 0 on both RTLs retrain, since ``disconnect_sent`` is set by then. With this traffic the gap is 3 cycles wide, and only 3 of the 19 offsets fall in it.

On commit d24bf0e with the bench of commit 09190dc, built at each setting, these also pass: ``park`` and ``park_retrain`` at 1 to 4, and the rest of the list of ``make bench-ends`` (the main bench list, the other later tests, ``idle_even``, ``beat_cut``, and at 1 the size sweep and ``fill_errors``), 102 runs.

With the far-end model in the design's place (``NEAR_MODEL``, at 2), ``stop_fall_sweep`` fails: the model goes back to state 4 on a fall of its stop request unless it is draining or parked, so from offset 0 on every try sends packets after its disconnect nops (first line ``near end sent sequenced packet 00000402 22 cycles after a disconnect nop``, from the first try). ``make bench-ends BENCH_ENDS_NEAR=model`` therefore failed on this test until commit 99b1fa9 (next section). In the same build ``init_order`` and ``rx_overflow_pairs`` fail on the model's own checks (``ack count 87 outside the window 79 to 84``, ``packet on channel 0 beyond the advertised credit``), and the new check did not fire in either. The other 20 runs of that list pass.

Commands
--------

From the clone root, with ``-GPACKET_ENDS=2`` and no define at 2, and ``+define+BENCH_ENDS`` at 1, 3 and 4:

.. code-block:: text

   verilator --binary --timing --assert -j 1 --build-jobs 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module marimba_htll_tb -GPACKET_ENDS=3 +define+BENCH_ENDS \
     -Itb -Mdir build/obj_e3 <design.json files and bench files> models/*.v
   ./build/obj_e3/Vmarimba_htll_tb +test=stop_fall_sweep

The old RTL was built the same way from a copy of ``rtl/`` with ``tail -n +2 tests/cases/reinit_return_on_sent.patch | patch -p1`` applied. ``tail -n +2 tests/cases/reinit_return_on_sent.patch | git apply --check`` passes on commit d24bf0e.

Far-end model at a fall before park
-----------------------------------

The far-end model ``htll_reference`` used to go back to state 4 on a fall of ``hub_stop_req`` unless it was draining or parked. With the model in the design's place, every try of ``stop_fall_sweep`` from offset 0 on therefore sent packets after its disconnect nops without a retrain. Commit 99b1fa9 brings the model in line with the rule. A new flag, ``disconnect_formed``, is set when the model loads a nop with the disconnect bit into a word, whether or not the PHY has taken that word yet. The flag is cleared with ``disconnect_sent`` on a fall of the link and on reset. On the fall of the request the model retrains when the flag is set and goes back to state 4 otherwise. The retrain takes the path the model already used when parked or draining, so the unit being framed and any word not yet taken are dropped and ``phy_retrain`` rises. Parking and the drain both need a sent disconnect nop, so the flag alone decides.

We ran Verilator 5.046 at -O0 with ``-GPACKET_ENDS=2``. The model in the design's place was built as ``scripts/bench_ends.sh`` builds it (``+define+NEAR_MODEL``, the bench files only), once on commit 3b2a5e9 and once on 99b1fa9. The design in its place was built with no define on 99b1fa9.

.. list-table::
   :header-rows: 1

   * - Near end
     - Test
     - 3b2a5e9
     - 99b1fa9
   * - model
     - ``stop_fall_sweep``
     - FAIL
     - PASS
   * - model
     - ``park``, ``park_retrain``
     - PASS
     - PASS
   * - model
     - ``init_order``, ``rx_overflow_pairs``
     - FAIL
     - FAIL, same first failure
   * - design
     - ``park``, ``park_retrain``, ``stop_fall_sweep``, ``retrain_credits``, ``random +seed=5``
     - not run
     - PASS

The model has its first disconnect nop at the port 7 cycles after the rise of the request (21 for the design), so its sweep runs from -6 to +10. Before the change the calibration try and each try from 0 to +10 failed, 12 failures in all:

.. code-block:: text

   CHECK FAILED 190645: near end sent sequenced packet 00000402 22 cycles after a disconnect nop, with no phy_retrain or fall of phy_link_up between
   stop fall sweep: 17 tries from -6 to +10, 11 with a disconnect nop at the port, 6 back to state 4 without one, 0 retrained

After it:

.. code-block:: text

   stop fall at +0 from the first disconnect nop (7 cycles after the rise): disconnect nop +0, phy_retrain +1, first packet taken +33, link falls 1
   stop fall sweep: 17 tries from -6 to +10, 11 with a disconnect nop at the port, 6 back to state 4 without one, 11 retrained
   BENCH PASS

With the design in place the sweep is unchanged (``19 tries from -8 to +10, 13 with a disconnect nop at the port, 5 back to state 4 without one, 14 retrained``).

``init_order`` and ``rx_overflow_pairs`` fail on the model's own checks of the ack window and the credit, before and after, with the same first line:

.. code-block:: text

   BENCH FAIL 28048475: far end model: ack count 87 outside the window 79 to 84
   BENCH FAIL 180635: far end model: packet on channel 0 beyond the advertised credit (code 111100 serial 0 first 9400183c)

Neither is caused by the Park rule. The ``rx_overflow_pairs`` log is the same after the change. In ``init_order`` the 20 failed checks are the same in kind and number. Only their times move after the first early-ack round that does not park (``link not parked after 2000 cycles (far state 6)``). The near hub then drops its request in state 6, and the model now retrains there (``PHY 34203715: link down (retrain 0 1)``), as the rule asks.

These were not run for the model change: the model in the design's place at 1, 3 and 4, the rest of the list of ``make bench-ends BENCH_ENDS_NEAR=model``, the design in place at other settings or on other tests, ``signoff``, and the netlist. The back-to-back bench does not use the model. With the PHY ready in every cycle the model's nop is taken at the end of the cycle in which it is at the port, so the sweep never drops the request between forming and taking. The new branch for a formed nop that has not been taken is therefore not exercised by any run here.

Not run
-------

- The 102 runs above used the list of ``scripts/bench_ends.sh`` with the builds above. CI of commit 3b2a5e9 (``.ci/run`` on a clean clone) then ran the script itself, ``BENCH ENDS PASS 106 runs (design at PACKET_ENDS 1 2 3 4)``, ``stop_fall_sweep`` among them, and its sign-off bench and coverage passed. The new test and check were not run on the gate-level netlist.
- The model in the design's place was built at 2 only.
- The back-to-back bench has no such check and was not run, because its files are unchanged.
- The bad input is not entered as a ``[[fault]]`` in the sign-off file.

Weaknesses
----------

- Only the design's hub drops its request, with the PHY ready in every cycle and one traffic pattern. A return to state 4 that is wrong only under gaps in ``phy_tx_ready`` or with packets of other lengths would need more tries.
- The offsets are planned from the first try, so the test depends on the delay staying the same from try to try. It fails, rather than passing without cover, if the delay moves.
- No test of the main bench drops the far hub's request before park, so the check on the far end has not fired. The far-end model's return is tried only with the model in the design's place.
- The Murphi model of the link messages releases the stop requests only once both ends are parked, so it does not model a fall before park.
