Protocol Models
===============

The request protocol of ``dmu`` is checked by four Murphi models in
``model/``, each small enough for Rumur to visit every reachable state. The
message model follows requests, replies, pause, resets and the reset marker
between the senders and the reorder buffers. The pipeline model follows the
allocation and in-order release pipeline cycle by cycle. The lane model
times pause against the elastic buffer, and the hash model checks that the
shard hash is a bijection. Each model scales the unit down to the smallest
size at which requests still collide, and the sections below say what each
one leaves out.

Running the models
------------------

``make model`` runs ``model/run.sh``, which can also be given model files by
name. For each model it generates the verifier with ``rumur --threads 2``,
compiles it with ``gcc -O2 -mcx16`` and runs it under a limit of 300 s
(``MODEL_TIME_LIMIT``). Logs and verifiers go to ``build/model/``. The script
prints one PASS or FAIL line per model and exits non-zero if any model fails
to translate or compile, reports an error, gives no verdict within the limit,
or if rumur, gcc or timeout is missing. The run is not part of CI.

.. list-table:: Results (two threads)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - message.m
     - 5,689,031
     - 25,420,611
     - 97 s
     - no error, liveness holds
   * - pipeline.m
     - 126,016
     - 896,696
     - 14 s
     - no error, liveness holds
   * - lane.m
     - 983
     - 8,382
     - below 1 s
     - no error, bound of 12 beats reached
   * - hash.m
     - 349,616
     - 350,659
     - 35 s
     - no error

Message model
-------------

``model/message.m`` contains lane 0 with its sender, the local port with its
requester, a bank queue per source and bank, the banks, and a reorder buffer
per source. The sender issues reads (one header beat) and writes (a header and
a data beat) and obeys pause as Interface, Flow control states it. Beats that
reach the pins while the write side is in reset or has not set its accept
flag are discarded. The front end allocates a slot when the last beat of a
request is taken, and the bank performs a request in one atomic step that
also fills its slot. Replies leave each reorder buffer in slot order, on the
lane directly and on the local port through the reply register, which the
requester empties when it chooses.

Both resets are split into the steps that the synchronizers separate: the pin
falls, the write side and the core side each enter reset in either order, the
pin rises, each side leaves reset, and the core asks the write side to accept
beats. The reset marker is a slot that is valid at once. It may be placed in
the reorder buffer at any time from the reset's entry on, and it waits at the
head until the lane is out of reset as the core sees it. It is armed at every
reset that the core sees and not armed again while a placed marker has not
been sent. Two resets are allowed in each run, lane or core in any order and
overlap, and a rule that ends the resets early lets the liveness check ask
for progress without them.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - unit
     - model
   * - sources
     - lanes 0 and 1, local port
     - lane 0, local port
   * - banks and words
     - 4 banks of 256 words
     - 2 banks of one word, symmetric
   * - write data
     - 64 bits
     - the writing source's number (0 or 1)
   * - bank queue depth
     - QUEUE_DEPTH
     - 1
   * - reorder buffer
     - 64 slots per source
     - 2 slots per source
   * - requests without a reply
     - 64 per source
     - 2 on the lane, 1 on the local port
   * - elastic buffer
     - 64 beats, pause at 4
     - 3 beats, pause at 1
   * - beats allowed after pause
     - 2
     - 2
   * - resets per run
     - any
     - 2

.. list-table:: Checks
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A slot is allocated only when free and filled only by the request that
       owns it. Every waiting slot is owned by exactly one queue entry, and at
       most one marker is in the reorder buffer.
   * - data
     - A read returns the value of the last write performed on its word. No
       request is performed twice, and a write acknowledgement comes only for
       a performed write.
   * - order
     - Each source's replies match its oldest request. Requests of one source
       to one word are performed in request order. Local slot tags count from
       0 after a core reset.
   * - reset marker
     - A marker follows a reset that the core has seen. Every lane request
       that left the buffer has its reply before the marker, and no request
       older than the marker is allocated or performed after it.
   * - unexpected messages
     - A reply with nothing outstanding, a beat out of frame, a beat dropped
       at a full buffer, or a reply of the wrong kind is an error.
   * - progress
     - From every state, a state is reachable in which no more resets come,
       both requesters have nothing outstanding, the lane is out of pause and
       the core is out of reset. Rumur also reports any state without a
       successor.

The model leaves out lane 1 (it only adds a third queue per bank), the
crossing and synchronizer delays (the lane model covers pause timing),
CONTROL and the register port, error replies (they take the path of a read),
framing errors and drops of a sender that ignores pause, the hash, and the
latency bounds. The local port issues writes only, so that each lane read can
return a word written by either source. With local reads as well the run
grew to 11.9 million states and 220 s, too close to the limit.

The model's front end takes a write header as soon as it heads the buffer.
The front end of release 1.3 takes it only with a beat behind it (Interface,
Receive lanes), which the model does not follow. With that rule in a copy of
message.m, the verifier reported the liveness property violated after 5.3
million states and 123 s: at the model's pause level of one beat, a write
header alone in the buffer holds pause high, so once the sender has spent its
allowed beats it can't send the data beat. In
the unit, pause needs 4 waiting beats, so a lone header leaves it low. A
model of the rule needs a pause level of 2 and a buffer of 4 beats, and was
not run.

Pipeline model
--------------

``model/pipeline.m`` advances every register of the request pipeline at each
core_clk edge, as Design Specification, Request pipeline numbers the cycles.
A request enters in cycle 1, where its slot is allocated, and its hash
register carries the bank and slot. The inputs at each edge are one request
(or none) per source, the lane's reset marker, and lp_rsp_ready.

.. list-table::
   :header-rows: 1

   * - cycle
     - register in the model
   * - 1
     - hash register (bank, slot), reorder buffer count
   * - 2
     - bank queue (slots in order)
   * - 3
     - allocator, one access register per bank at the SRAM pins
   * - 4
     - crossbar register per source
   * - 5
     - valid and marker flags, the macro word, the macro read register, and
       the head bypass
   * - 6
     - output register (txN flops or the local reply register)

The allocator is the rotating sequential rule of Design Specification,
Allocator. In-order release issues a macro read of the head slot when its
valid flag is set and no earlier read still waits for the output register,
and that read frees the slot. The head bypass loads the reply in the crossbar
register straight into the output register when its slot is the head, the
head is not valid, no macro read is on its way out, and the output register
is free or is emptied at that edge. The macro word is tracked as a flag that
a reply sets and a release clears, so a stale word reaching the output is an
error.

.. list-table:: Checks
   :header-rows: 1

   * - property
     - check
   * - order and bypass
     - Each output register load carries the next slot in request order, so
       a bypass that overtakes an older reply fails.
   * - slot access
     - No slot is read and written at the same edge. A reply is written only
       into an allocated slot that is not valid, and no slot is read before
       its reply was written.
   * - grants
     - Each bank is granted to at most one source, each source gets at most
       one bank, and the matching is maximal.
   * - progress
     - From every state, with full reorder buffers, full queues or a held
       reply port, the pipeline can drain.

The model has two sources (lane 0 and the local port), two banks, queues of
depth 2 and reorder buffers of two slots. A run with three sources and queues
of depth 1 did not finish within ten minutes and was cut. The model leaves
out the elastic buffer read of cycle 0 and the second beat of a lane write (a
request enters as one input), error replies, the data itself (slots are
tracked by identity), and the reset that arms the marker.

Lane model
----------

``model/lane.m`` times one lane at each core_clk edge with the figures of
Interface, Flow control: pause at 4 beats, a crossing latency of 1 to 4
cycles per beat, the pause flop, and two beats after the first edge at which
the sender sees pause. The sender sees the pause flop one edge late, which
covers the forwarded clock delay and the later reading of the sender's rule,
and the front end may stop reading at any time. The bound of 12 beats derived
in Design Specification, Pause and the round trip, is reached and never
exceeded, so 52 of the 64 entries are never used.

Hash model
----------

``model/hash.m`` checks the four hash steps of Interface, Addresses and the
shard map, for every S from 0 to 6. At full width (n = 10 + S, shifts 6 and
5) it checks every index under 16 seed pairs built from the values 0x0000,
0xFFFF, 0x5A5A and 0xA5C3 for each half of HASH_SEED. At a scaled width it
checks every index under every seed pair. The scaled index has 3 + S bits (2
bank bits and 1 row bit instead of 2 and 8), and the shifts are 2 and 1
instead of 6 and 5. Each map is checked by marking every image and failing on
a repeat.

Decisions
---------

Interface leaves the following open. The models take the choices below, and
the RTL must keep to them.

.. list-table::
   :header-rows: 1

   * - point
     - choice in the models
   * - time of the two beats allowed after pause
     - They reach the pins before the lane leaves reset as the core sees it,
       which follows from the 8-cycle reset if they come within 2 cycles of
       the first edge at which pause is high.
   * - time of the reset marker
     - It leaves the reorder buffer only when the lane is out of reset as
       the core sees it. It may be allocated earlier.
   * - resets before the marker is sent
     - A reset counts when the core sees it. A reset seen while a marker is
       armed or waiting in the reorder buffer adds no marker. A reset seen
       after the marker has been sent gets its own.
   * - sender at the marker
     - The sender retires every request without a reply and drops the data
       beat of a write whose header it has already sent.
   * - local requester at a core reset
     - It shares core_rst_n. When core_rst_n falls it retires every request
       without a reply, and while core_rst_n is low it holds lp_req_valid
       and lp_rsp_ready low.
   * - bank queue full
     - A queue that is full at an edge takes no entry at that edge, even when
       its head is granted.
   * - freed slot
     - A slot freed at an edge is allocated again at the next edge at the
       earliest.
   * - release after a bypass
     - The head moves by one slot per edge at most, so no macro read is
       issued at the edge of a bypass.
   * - held local reply
     - A macro read waits in the macro read register until the local reply
       register is free, and no further read is issued meanwhile.

Counterexamples and testbench cases
-----------------------------------

The models found no error in the design as specified with the decisions
above. Three counterexamples were found on purpose or while the decisions
were made, and each is kept under ``tests/cases/`` as a patch on its model.
``model/run.sh`` applies a patch to a copy of the model in ``build/model/``,
and ``model/run.sh tests/cases/model_*.patch`` must report FAIL for all three.

Bypass past an older reply
~~~~~~~~~~~~~~~~~~~~~~~~~~

``model_bypass_overtake.patch`` gives the pipeline model with the condition "no
macro read is on its way out" removed from the head bypass. The verifier
reports "reply released out of request order" after 10 edges. The trace
that it prints can differ between runs with two threads, and one of them
follows. Local reads A, B and C to one bank are accepted at edges a, a+3 and
a+5, with the lanes idle. A's reply enters the local reply register at edge a+5, and
lp_rsp_ready is low at edges a+6 to a+9. B's reply cannot bypass, is written
to its slot at a+8 and is read into the macro read register at a+9, which
makes C's slot the head while C's reply sits in the crossbar register. When
lp_rsp_ready rises at a+10, the faulty bypass loads C ahead of B.

Testbench case: issue three local reads to words of one bank, the second
2 to 4 cycles after the first and the third 1 to 3 cycles after the second.
Hold lp_rsp_ready low from the first edge at which A's reply is valid for 1
to 6 edges. Every combination must give the replies in the order A, B, C
with consecutive slot tags and correct data. On a lane the same fault needs
a reply written behind an older one and read in the cycle before the next
reply reaches the crossbar register, which mixed local and lane traffic on
one bank produces.

Allowance beats after the reset window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model_late_grace.patch`` gives the message model in which the sender may spend
its two allowed beats at any time while pause stays high. The verifier
reports "beat out of frame from an obeying sender" after 10 steps. The
sender sends a write header, rx_lrst0_n falls and the write side empties its
buffer, so the header is lost. Both sides leave reset and accept is set, and
pause is still high because the marker has not been sent. The sender, still
within its two beats, sends the write's data beat, which is taken as a data
beat where a header is expected. With a read header in place of the data
beat, the read is performed and replied to before the marker, while the write
before it got nothing, so the requester pairs that reply with the wrong
request. Interface, Flow control limits the number of those beats but not
their time, so the rule should add that they reach the pins within 2 cycles
of the first edge at which txN_pause is high.

Testbench case: during traffic on lane 0, let the sender send a write header
at the last edge before txN_pause rises for a lane reset and its data beat
within 2 cycles after the first edge at which txN_pause is high. No reply
may come for that write, FRAMING_ERRORS of lane 0 must not change, and the
marker must come after the replies of the requests taken before the reset.
The testbench's sender must spend its allowed beats within those 2 cycles.

Marker sent during reset
~~~~~~~~~~~~~~~~~~~~~~~~

``model_marker_in_reset.patch`` gives the message model in which the marker leaves
as soon as it reaches the head, also while the lane is in reset. The verifier
reports "beat out of frame from an obeying sender" after 12 steps.
rx_lrst0_n falls, both sides enter reset, and the marker is allocated and
sent at once. The sender retires its requests and starts a new write with
one of its allowed beats, and the header is discarded because the write side
is in reset. After the reset, accept is set and pause falls, and the sender
sends the data beat, which is taken out of frame. The new write never gets a
reply, and no marker follows to retire it.

Testbench case: for each lane reset and for the core reset, check that the
RESET_MARKER beat is launched only after rx_lrstN_n (or core_rst_n) has
risen and more than 2 cycles after the first edge at which txN_pause is
high, and that a request sent at the first edge at which txN_pause is low
again gets its reply.
