Design Review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each row gives
the failing case, its severity, the fix now in Design Specification or
Interface (or the reason for none), and the project's own test or run that
covers it. DR13 follows from the allocator change, DR14 to DR16 are faults
that Interface settles beyond the plan, and DR17 to DR19 come from the
derivations in Design Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - One-pass round-robin allocation of three sources to four banks loses
       matches. With each bank's pointer on source 0 and source 0 holding
       work for all four banks, only one grant is made. A cycle model of
       evenly hashed saturated traffic gave 2.17 to 2.63 accesses per cycle
       at QUEUE_DEPTH 4, below 2.7.
     - serious
     - A maximal matching each cycle, now by the rotating sequential
       rule of DR13.
     - testbench run workload (accesses_per_kcycle ≥ 2700) at QUEUE_DEPTH 4
       and at the chosen depth
   * - DR2
     - A 40-bit Feistel hash with a shard compare on fewer than 30 bits maps
       two addresses onto one bank row, so a write to one silently
       overwrites the other. Comparing all 30 bits leaves each shard 1,024
       of 2^40 addresses, and a memory striped over a few shards gets
       wrong-shard errors on almost every access.
     - serious
     - A shard map with one window (base, S, shard number) and a seeded
       bijection on the 10 + S index bits, split into shard, bank and row.
       Bits above the window must equal the base.
     - shard_hash unit test over all indices, hash check in the protocol
       models, testbench run shard_fill
   * - DR3
     - Measured from the lane pins, the 48-cycle one-bank bound fails. The
       elastic buffer fills to about 48 beats and drains at one in three
       cycles, so a read waits about 144 cycles before the core sees it.
     - serious
     - Both latency bounds count from the core side (the accepting edge or
       the pointer edge). The lane crossing is bounded separately, at 4
       cycles.
     - testbench run one_bank
   * - DR4
     - The nine-cycle table ignored the synchronous read of the 1R1W
       macros. Counted from the core side, an uncontended lane read reached
       the port in cycle 10.
     - serious
     - Stages recounted with a head bypass from the crossbar register to
       the output register. An uncontended reply takes 6 cycles, with 3 in
       reserve.
     - testbench run idle (idle_reply_cycles ≤ 9), pipeline model (the
       bypass never overtakes an older reply)
   * - DR5
     - During a lane reset the core still counts 64 free entries, so pause
       stays low. A header sent on the first lane edge after rx_lrst0_n rises
       is discarded by the write side, still in synchronous reset, and gets
       no reply.
     - serious
     - Pause is high while either side of the lane is in reset and falls
       only after the core has seen both sides out of reset. The sender
       starts only after pause falls.
     - testbench runs reset_lane0, reset_lane1 and reset_core (pause high
       throughout, a request on the first cycle that pause allows)
   * - DR6
     - After a reset that discards lane requests, the requester cannot tell
       which were lost, and each later reply is matched to the wrong
       request.
     - serious
     - One reset marker follows the replies of all requests that had left
       the buffer (lane reset), or is the first beat (core reset). Requests
       with no reply before the marker are lost.
     - testbench runs reset_lane0, reset_lane1 and reset_core, message model
   * - DR7
     - A sticky overflow flag cannot be cleared by the core, so a second
       overflow leaves no trace.
     - minor
     - A Gray drop counter in the lane domain, synchronized into the core
       and read as LANEn_DROPS.
     - testbench run errors
   * - DR8
     - Writing HASH_SEED while a write and a read of one address are in
       flight steers them to different rows, and the read returns a word
       that the write never touched.
     - minor
     - The shard map and the seed can be written only while all sources are
       disabled and the unit is idle. Other writes are ignored and set
       CONFIG_IGNORED, and contents are undefined after a change.
     - testbench run registers
   * - DR9
     - The locked cells figure (92,000) is twice the 46,000-instance
       estimate, so the size check admits a design twice the intended size.
     - minor
     - No change. The locked figure is a ceiling on the synthesized netlist,
       set at twice the estimate because synthesis settings alone move the
       count by half. The size is held by the placed instance count and the
       QUEUE_DEPTH rule.
     - cell counts of the synthesis and placement runs in runs/
   * - DR10
     - A core tree with 80 ps of skew can still put the transmit flops 48 ps
       after the mean of the port registers, outside sign-off's 30 ps band.
     - minor
     - All core_clk port registers arrive within ±25 ps of one target at
       each corner, balanced by the flow (see DR19).
     - sign-off clocks check, core clock report
   * - DR11
     - An RVT core tree from the east edge to the west corners was estimated
       at about 375 ps of insertion, over 350.
     - minor
     - LVT clock buffers, routed on M5 and M6 with the wire RC of M5.
     - core clock report of the first clock tree run
   * - DR12
     - Setting QUEUE_DEPTH after the core is sized moves the starting
       utilization to 48% (depth 2) or 57% (depth 6).
     - minor
     - QUEUE_DEPTH is fixed from the first synthesis, and the core is sized
       from that synthesis.
     - CI floorplan check (utilization within one point of 52%)
   * - DR13
     - The 3 by 4 wavefront runs as 4 by 4 with an empty row, its priority
       diagonal rotating over four diagonals. When all sources load bank 0,
       the cycle in which the priority cell of that column is the empty row
       hands the bank to the next row, so one source wins it in half the
       cycles and the others in a quarter. A lane with a quarter share is
       bounded at about 62 cycles under one-bank load.
     - serious
     - The sources take banks one after another in an order that rotates
       every cycle, each taking its first free requested bank from its
       pointer. The matching is maximal, and a shared bank goes to each
       source once in three cycles.
     - bank_allocator unit test, testbench run one_bank, pipeline model
   * - DR14
     - A write still on the link when a lane reset begins reaches the pins
       after the write side leaves reset, is written into the emptied
       buffer and is performed after the marker, although the requester
       retired it at the marker.
     - serious
     - The write side takes beats only after an accept handshake raised 16
       cycles after the core sees both sides out of reset. Beats that arrive
       from the start of the reset until then are discarded.
     - testbench runs reset_lane0, reset_lane1 and reset_core (nothing of an
       old request after the marker), message model
   * - DR15
     - If pause falls as soon as both sides are out of reset while the
       marker still waits behind older replies, the sender starts new
       requests. At the marker the requester retires each request without
       a reply, the new ones included, and their replies are then taken for
       other requests.
     - serious
     - Pause is held until the marker has been sent.
     - testbench runs reset_lane0, reset_lane1 and reset_core (pause high
       until after the marker), message model
   * - DR16
     - A lane reset between a write's header and its data beat leaves the
       header in the front end. The first header after the reset then gives
       the old write a FRAMING reply after the marker, which the requester
       cannot match, and counts against the new traffic.
     - serious
     - The front end discards the half request at the lane reset without a
       reply, and the requester retires it at the marker.
     - testbench runs reset_lane0 and reset_lane1 with the reset between the
       two beats of a write, message model
   * - DR17
     - Pause raised when the buffer has fewer free entries than the round
       trip needs lets it fill to about 57 beats. Under one-bank load a lane
       read then has about 60 older requests at its pointer edge and waits
       about 200 cycles.
     - serious
     - Pause at 4 beats, counted over all beats that the core sees and the
       front end has not taken, with only the hash register between the
       count and the queue. The bound is 44, and 47 at the 4-cycle crossing
       allowance. Counting the register file alone would give 50.
     - testbench run one_bank (lane replies ≤ 52 from the pins)
   * - DR18
     - QUEUE_DEPTH 5 or 6, allowed for sizing, adds 3 cycles per entry to
       the lane's one-bank bound, which becomes 50 or 53 at the crossing
       allowance.
     - serious
     - QUEUE_DEPTH is limited to 2, 3 or 4.
     - testbench run one_bank at the chosen depth, synthesis run
   * - DR19
     - Port registers within ±25 ps of a target can still be 50 ps apart.
       With most at −25 ps and one at +25 ps, that one lies about 50 ps from
       the mean, outside the 30 ps band.
     - minor
     - The flow balances the port-register groups about their common mean,
       and the clock report checks each register's distance from the mean.
     - sign-off clocks check, core clock report

Release 1.2 change
------------------

The change of release 1.2 (an error counter keeps an event that comes in the
cycle of its clear, and the drop counters saturate) was reviewed against
Interface and against the routed block of release 1.1 that it patches. Each
row gives the case, its severity, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR20
     - A write that clears an error counter in the cycle in which that
       counter counts an event loses the event, and a monitor that reads
       and clears the counters undercounts without a sign of it.
     - serious
     - The counter is cleared and the event counts after the clear, so it
       reads 1. The counter clock gate already opens on an event or a
       clear, so no gate changes.
     - testbench cases clear_event_local (local ADDRESS_ERRORS and
       HEADER_ERRORS) and clear_event_lane (FRAMING_ERRORS of both lanes),
       each failing on release 1.1 in make bench_faults
   * - DR21
     - The same clear with the counter at 0xFFFF. A saturated counter
       holds, so a clear-and-event path that reused the saturation term
       would leave 0 or 0xFFFF.
     - serious
     - The clear takes priority over saturation, and the event then counts
       from 0.
     - clear_event_local and clear_event_lane from 0xFFFF, reached by
       65,535 real bad requests or stray beats
   * - DR22
     - LANE0_DROPS and LANE1_DROPS wrap at 16 bits, so 65,536 drops read
       as none.
     - serious
     - Each drop counter stops at 0xFFFF. A lane reset still clears it.
     - testbench case drops_saturate (65,664 drops into each disabled lane,
       0xFFFF read, then 0 after a lane reset), failing on release 1.1 in
       make bench_faults
   * - DR23
     - A drop count crosses to core_clk in Gray code. A saturating counter
       whose Gray register took another value than the Gray code of its
       binary count would break the one-bit-a-step rule.
     - minor
     - The Gray register loads under the same enable as the binary count,
       so it stops at the Gray code of 0xFFFF.
     - sign-off crossings check (synchroniser scheme on drop_count_gray),
       drops_saturate read through the register port
   * - DR24
     - A late change made as an ECO on the routed block can move or resize
       released cells, disturb the clock tree or change what the top
       integrates.
     - serious
     - The ECO copies only the changed next-state cones, places them in
       fill beside their registers with every other cell locked, and
       repairs only the new nets. A second round restores the block's worst
       setup at SS to that of the start by changes of flavor in place.
     - sign-off frozen check (ports, pins, pin order, outline, clock tree,
       placement), equiv against the new synthesis, rtl against the new
       RTL, views_check
