Link protocol models
====================

We check the retry-mode link protocol with two small Murphi models, run by rumur.
The message model (``model/link_message.m``) covers the exchange between the two
link ends. The pipeline model (``model/link_pipeline.m``) covers the ack path and
the retry buffer index cycle by cycle. Recovery by replay after a link retrain
follows the scheme described in "RapidIO: An Embedded System Component Network
Architecture", section "Error Recovery", with nops in place of control symbols.

Running
-------

``make model`` (``make -C model``) builds and runs both models, then runs every rule variant
listed in ``tests/cases/model_rule_variants.txt``. Each verifier is generated with
``rumur --threads 4 --pack-state off --deadlock-detection stuck``, compiled with
``gcc -O2 -mcx16`` and cut off after 300 s. Output goes to ``build/model/``.

A model passes only when the verifier prints ``No error found`` and a state count.
A missing tool, a missing state count, a time-out or any error is a failure. A
variant passes only when the verifier fails with the property named in the list.

Message model
-------------

The model has two link ends, each with a transmit side (sequence number, retry
buffer, credits, ``init_tx``) and a receive side (ack count, per-channel command
queues, unadvertised free slots). Each direction of the link is an in-order queue
of words. Packets carry their sequence number only as a ghost field, so the
receiver can flag a gap. The environment can corrupt any word (nops included),
reset either end at any time, and raise and release ``hub_stop_req`` on both hubs.

Sizes used:

===============================  =====
Item                             Value
===============================  =====
Sequence modulus                 4
Retry buffer entries             2
Command slots per channel        1
Words in flight per direction    2
Requests per end                 1
Faults per run                   2
===============================  =====

A fault is a CRC error, a core reset or a stop request. The rule ``end of faults``
sets the budget to zero, so the liveness checks also cover the fault-free
continuation of every reachable state.

Checks:

- ``credit within far free slots``: credits plus packets in flight never exceed
  the far end's free slots.
- ``credits conserved in steady state``: with the link up and no init or retrain
  in progress, credits, packets in flight, freed counts in flight and the far
  end's unadvertised slots add up exactly to its free slots.
- Order and loss: every delivered packet must be the oldest one not yet delivered
  or dropped on its channel, and no packet is delivered twice. Packets are dropped
  only by a core reset or by the retry buffer clear of initialization.
- Sequence: a good packet must carry the receiver's ack count, and must find a
  free slot.
- An ack count outside the window is reported as an error, because no fault in
  the model should reach it.
- Liveness: from every state the outstanding traffic can complete and the link
  can return to service. A stuck state other than an idle, in-service link is a
  deadlock.

Traffic is one non-posted request from each end, answered by a response. The hub
takes a non-posted request only when it holds response credit and has no response
waiting. Data is identified with the packet's channel and tag, so the data check
is the order check.

Left out of the message model:

- Posted traffic and the data credit classes. The posted channel is taken
  unconditionally, like the response channel, so it adds no new behaviour. The
  data classes follow the command classes one for one.
- The data buffer allocated bit and the count of releases of unallocated buffers.
- Sequence numbers beyond the modulus of 4 and the real queue sizes.
- A stop request raised by only one hub. Stop is raised and released on both hubs
  together, and released only when both ends are parked.

Pipeline model
--------------

The ack path follows the timed packet's last word through the five receive stages
(register, delineation, CRC partials, CRC combine, compare with count update), the
nop stage, the insertion stage and the transmit output register. The transmit pipe
advances only in the PHY's ready cycles (8 in 11, not ready at phases 2, 6 and 10).
Every start phase is explored. The check is that a nop carrying the new ack count
leaves the transmit port at most 11 cycles after the last word reached the receive
port.

The retry buffer index has 4 rows of two sequence numbers, a combining register
for the even entry, and one access per cycle. A row write has priority, then a
release read, then a replay read. The framer takes a packet only in a ready cycle
and only while ``outstanding + PACKET_ENDS <= 6``. The checks are that release
never passes the write pointer, that replay starts at the acked sequence number
and reads only written rows, and that the index never sees two accesses in one
cycle.

Left out of the pipeline model:

- Packet length. Each packet is one entry, so the retry word room rule is not
  checked.
- Other PHY not-ready patterns than the one above.
- The receive side of the PHY pattern. Receive words do not stall the pipeline.

Results
-------

The figures below were taken when the models were added, at commit f69caf9. No
run record in runs/ holds them. The models have changed since only in a comment
(commit d6abae0), and no later run is recorded.

=================  ===============  ====================  ==========
Model              States           Rules fired           Time
=================  ===============  ====================  ==========
``link_message``   298,034          1,100,422             15 s
``link_pipeline``  426,440          5,439,320             5 s
=================  ===============  ====================  ==========

Both models report no error. All six rule variants fail with the expected
property. An earlier message model with posted traffic and packed state ran past
300 s (more than 14 million states) and was cut down to the sizes above.

Counterexamples and rule changes
--------------------------------

Each rule change is a constant in the model. The first-written rule is the
``false`` setting and is kept as a variant that must fail.

**Advertisement reload on an init nop** (``RELOAD_AT_INIT_SEND``). Both ends come
out of reset and send init nops carrying all free slots. Each end receives the
other's init nop, clears its credits, applies the freed counts and reloads its own
advertisement. Its next nop advertises every free slot a second time, so the far
end holds twice the real credit. We reload the advertisement when an end sends its
first init nop of a link-up period instead, because that is the nop after which the
far end clears its credits.

**Clearing init_tx before sending an init nop** (``CLEAR_INIT_AFTER_SEND``). End A
is reset and sends an init nop. End B still has ``init_tx`` set from its own
power-on reset but has not sent a nop yet. B receives A's init nop and clears
``init_tx``, so it never sends an init nop. A ignores the ack and freed counts of
every nop from B and never leaves init, which is a deadlock. We clear ``init_tx``
only once the end has both received and sent an init nop in the same link-up.

**Park across a retrain** (``PARK_AGAIN_AFTER_RETRAIN``). Both hubs request stop.
A sends its disconnect nop, receives B's and parks. A's disconnect nop reaches B
with a CRC error, so the link retrains. A stays parked and silent, so B never
hears a nop from A and never parks, which is a deadlock. We clear the parked state
at link down. After link up an end in stop sends disconnect nops again and parks
once it has sent and received one in the new link-up period.

**Nops between a reset and link down** (``QUIET_UNTIL_LINK_DOWN``). After a
power-on init, end A is reset while the link is still up. A sends a new init nop
before the PHY takes the link down. B has already seen an init nop in this link-up,
so it treats the new one as an ordinary nop and adds its freed counts to credits it
already holds. An end with a retrain request pending (after a reset or a CRC error)
now sends nothing until link down.

**Nop priority** (``NOP_PRIORITY``, pipeline). When packet words have priority
over a nop carrying a new ack count, steady packet traffic delays the ack past
11 cycles. The nop builder gives such a nop priority at the insertion stage.

**Lone even entry** (``FLUSH_COMBINING``, pipeline). An even entry with no odd
partner stays in the combining register. After a retrain the replay reads its row,
which was never written. The combining register is written as a half row one
cycle after it is loaded, or at once when replay starts.

Decisions not fixed by the protocol
-----------------------------------

- A core reset leaves ``hub_stop_req`` as it was. The hub is in its own reset
  domain.
- After a core reset the end drops every received word until link down.
- A nop is sent only when it carries something new (first nop of a link-up, a
  changed ack count, freed slots, the init or disconnect bit). Repeated nops with
  no new content change nothing at the receiver.
- A nop that an end ignores during init still counts as the first nop heard.
- A packet sent before a reset and still on the wire can be delivered. It is
  counted as dropped only if the far end discards it.
- An ack count outside the window is treated as a model error, not recovered.
- The hub's non-posted acceptance rule is not needed for deadlock freedom in this
  model. Responses have their own queue and are always taken, so response credit
  always returns.
- In the pipeline model an ack cannot cover an entry in the cycle it is taken,
  because the ack path is at least 8 cycles long.

Open points
-----------

- The minimum ack latency in the pipeline model was not measured, only the bound.
- The message model was not run with two requests per end or two slots per
  channel within the time limit.
- Counterexample traces from a 4-thread verifier can differ between runs. The
  state counts of passing runs do not.
