PACKET_ENDS = 1 in the RTL
==========================

The framer and the receive checker now build the link format at one packet end per word (doc/units.rst, "One packet end per word"). The change sits in generate blocks and in conditions on the parameter, and no unit gains a port. The nop builder, the retry buffer, the arbiter and the top level are unchanged. The RTL is that of commit fbba078, on top of commit 3bb85ca.

Netlist at 2
------------

We ran the flow's synthesis at 2 with four threads (``make synth FLOW_CORES=4``) on commit 3bb85ca and on the changed RTL. The netlists are not identical and their cell counts differ. Synthesis repeats exactly for one source, but Yosys maps the same logic differently once source lines move. The RTL of commit 3bb85ca with blank lines added to the package and the framer, and nothing else, gave 84,175 cells. The first cut of the change, with the same line moves in the package, gave the same netlist as the blank lines, up to its ``src`` attributes.

.. list-table::
   :header-rows: 1

   * - RTL at 2
     - Cells
     - Area (um2, macros included)
     - Flops
   * - commit 3bb85ca
     - 84,519
     - 15,660.3
     - 10,663
   * - commit 3bb85ca, run again
     - 84,519 (same netlist, byte for byte)
     - 15,660.3
     - 10,663
   * - commit 3bb85ca with blank lines only
     - 84,175
     - 15,636.6
     - 10,663
   * - commit fbba078
     - 84,609
     - 15,656.5
     - 10,663

So we proved the two netlists equivalent. ``scripts/netlist_cec.sh`` cuts every flop, clock gate and macro of each netlist into ports named after its instance, builds a miter in Yosys and hands it to ABC's ``&cec``. Both netlists hold the same 10,663 flops by name, so the ports match one for one.

.. code-block:: text

   scripts/netlist_cec.sh base.v fbba078.v   CEC pass Networks are equivalent.  Time =     2.52 sec
   same, one AND2 changed to OR2 in fbba078  Networks are NOT EQUIVALENT.  Time =     0.04 sec

The synthesis of commit e6830a2, whose RTL is that of fbba078, gave the same netlist as fbba078 byte for byte. The physical-design run of commit 3bb85ca therefore holds the logic of commit fbba078 at 2, but a rebuild from fbba078 would place another netlist. The same holds for any later edit of these files, comments included.

Netlist at 1, 3 and 4
---------------------

Each setting was synthesized with the flow's synthesis and the parameter passed to the top (``VERILOG_TOP_PARAMS="PACKET_ENDS 1" make synth FLOW_CORES=4 FLOW_VARIANT=p1``). All three elaborate without a warning in the canonicalize and synthesis logs, as at 2.

.. list-table::
   :header-rows: 1

   * - PACKET_ENDS
     - Cells
     - Area (um2, macros included)
     - Flops
     - Against 2
   * - 1
     - 86,508
     - 15,882.5
     - 10,649
     - other logic
   * - 2
     - 84,609
     - 15,656.5
     - 10,663
     -
   * - 3
     - 84,477
     - 15,656.1
     - 10,663
     - not equivalent
   * - 4
     - 84,541
     - 15,625.3
     - 10,663
     - not equivalent

3 and 4 hold the flops of 2 by name but differ from it and from each other, as review row 26 expects: the arbiter's room check reserves ``PACKET_ENDS`` sequence numbers per ready channel. No timing has been run at 1.

Bench
-----

At 2 the main bench was built with Verilator 5.046 (``--binary --timing --assert``, four threads or fewer) from design.json's files, and all 12 runs of its plusargs pass. The workload prints ``line_rate_pct`` 100.00 and ``ack_latency_cycles`` 9.

The project's bench cannot run at 1 yet, because its PHY monitors take fill for an unknown code and every nop for 2 dwords. We ran a scratch copy outside the repository with ``PACKET_ENDS`` set to 1, the parameter passed to the design, and the monitors told to skip fill after an end and to read the nop length from bits 29:28. The far-end model is the project's, so it checks every word the design sends: at most one end, fill only where allowed, and nops of 4 dwords or of the shortest length for their lane. It found no violation in any run.

.. list-table::
   :header-rows: 1

   * - Run at 1 (scratch bench)
     - Result
     - Failed checks
   * - ``+test=crc_errors``, ``+test=random +seed=5``, ``+test=park``
     - pass
     -
   * - ``+test=wrap``, ``retry_room``, ``core_reset``, ``ring``, ``init_order``, ``park_retrain``
     - pass
     -
   * - ``+test=workload``
     - fail
     - the hub never takes two commands in one cycle, and ``line_rate_pct`` reads 33.36 with the bench's 8-byte packets (review row 23)
   * - ``+test=deadlock``
     - fail
     - no word holds a posted and a non-posted command
   * - ``+test=retrain_credits``
     - fail
     - the design sends a word that starts inside a nop after a one-cycle link drop

The workload and deadlock checks need two ends in one word and belong to 2. The retrain_credits failure is a gap in the format at 1. A one-cycle drop of ``phy_link_up`` lets the PHY take one or two words that the design put at its port before it saw the drop, because the ports are registered. At 2 an idle word holds whole nops, so such a word starts a nop at lane 0. At 1 an idle stream at a start lane above 0 never returns to lane 0, since every nop from lane k > 0 ends in the next word, so the stale word starts inside a nop. The far end takes it as a bad packet and retrains, and during the test's 40 cycles of short drops the retrains repeat. The credits come back in full afterwards (32, 96 and 64). The format would need either fill ahead of a nop to realign an idle stream, or a PHY that drops what it takes in the first cycle after link up.

Line rate at 1
..............

The bench has no packet size argument, so the scratch copy gained a sweep run. It offers packets of one size on all three channels at both ends, with the far end's nops for news at most every three words as in the workload, lets each size settle for 600 cycles and then counts the design's words for 2,200 cycles as the workload does. Sizes are without the CRC.

.. list-table::
   :header-rows: 1

   * - Packet (bytes)
     - ``line_rate_pct``
     - Packets a word
     - Nops a word
   * - 12
     - 100.00
     - 0.67
     - 0.33
   * - 16
     - 100.00
     - 0.67
     - 0.33
   * - 20
     - 100.00
     - 0.41
     - 0.40
   * - 24
     - 100.00
     - 0.50
     - 0.25
   * - 28
     - 100.00
     - 0.34
     - 0.33
   * - 32
     - 100.00
     - 0.33
     - 0.33
   * - 36 to 64
     - 100.00
     - 0.20 to 0.29
     - 0.20 to 0.29
   * - 68
     - 99.88
     - 0.20
     - 0.18

No fill was sent at any size, and every word held at most one end. Nops for news go in every three words here, so the packet rates are below the steady state of the interface page's table, which has no nop for news, and were not compared with it. Without the far end's spacing the far-end model sends a nop in every word, its packets stall for lack of news from the design, and 20 bytes read 80.12.

Merge with main
...............

Main has moved on to commit 5da4e25, which changes ``htll_reinit`` (commit cd8c44c). The merge with commit 207bc1c has no conflict in rtl/. Its netlist at 2 (84,055 cells) and that of 5da4e25 (84,269 cells) are equivalent by ``scripts/netlist_cec.sh`` in 2.0 s. The main bench at 2 has not been run on the merge. The scratch bench at 1 on the merged RTL passes crc_errors, park and random with seed 5, and workload fails as above. retrain_credits now fails only because the link fell twice: the stale word still makes the far end retrain once, and the four-cycle transmit flush of cd8c44c stops the repeats.

Not run or unchecked
--------------------

- The project's bench at 1, which waits for its monitors to learn the format. Every figure at 1 above comes from the scratch copy.
- The tests of review rows 20 to 29 at 1, except that park and crc_errors pass.
- Timing at 1, and so the framer's insertion stage and the delineation loop (rows 29 and the units page).
- The assertion ``one_end_per_word`` in the framer, which was not written.
