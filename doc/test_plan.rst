Test Plan
=========

The top-level testbench ``tb/dmu_tb.sv`` drives every port of ``dmu`` and
judges every output against the reference model ``model/dmu_model.sv``. Each
run is chosen with ``+test=NAME`` and ends with the line BENCH PASS or BENCH
FAIL. The bench stops after 20 errors, and a watchdog ends a run that has not
finished after 300 us. The runs named in design.json are the bench that
signoff builds with Verilator and runs for the bench, coverage, mutant and
gate-level checks, so the twelve runs that signoff allows are all in use.

The receive senders obey pause as Interface, Flow control states it, and
spend their two allowed beats within the two lane cycles after the first edge
at which they can see pause. The lane clocks start at a random phase against
core_clk. The local requester and the register port follow Interface, Local
port and Register port. Each read is checked against every value that the
writes of all sources can have left in its word at that time.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - check
   * - receive and transmit lanes
     - Each reply matches the oldest open request of its lane, in kind, status
       code and data. txN_data and txN_ctl are 0 while txN_valid is low, and
       no control output is unknown.
   * - pause
     - txN_pause is high from 4 cycles after a reset begins until its
       marker, for 16 cycles after the reset is released, and while the
       lane's enable is 0.
   * - reset marker
     - A marker comes only after a reset, once the core can see the lane out
       of reset. A marker launched during a later reset must leave within 4
       cycles of its start, and that reset then needs a marker of its own. No
       request sent after a reset began is replied to before its marker.
   * - local port
     - Replies carry consecutive slot tags from 0 after a core reset. A held
       reply does not change, lp_req_ready does not follow lp_req_valid in the
       same cycle, and no more than 64 requests are open.
   * - register port
     - reg_ack is high for exactly one cycle, in the second cycle after the
       access is taken, and reg_rdata is 0 while reg_ack is low.
   * - resets
     - No port is active from the fourth edge of a core reset until it ends.
   * - design-signal bus
     - bus_out equals bus_in of two cycles before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks and prints
   * - workload
     - Evenly hashed traffic from all three sources, lane reads and half
       local reads, 6,000 measured cycles.
     - FIGURE accesses_per_kcycle, and the longest lane and local reply.
   * - one_bank
     - All three sources on bank 0 for 5,000 cycles. Each lane is then reset
       behind 4, 5 and 6 queued reads, twice in a row for 5 and 6.
     - No lane reply later than 52 cycles after the pins take its request.
       One marker for two resets, and a read sent when pause falls is
       replied to after the marker. FIGURE one_bank_reply_cycles and
       lane_one_bank_reply_cycles.
   * - idle
     - One request at a time from each source in turn, 120 in all.
     - Local latency exactly 6, lane replies more than 6 and at most 10
       cycles after the pins take the request. FIGURE idle_reply_cycles.
   * - errors
     - Every error kind mixed with good requests, the order in which errors
       apply together, and a sender that ignores pause until the buffer
       drops beats.
     - Status codes, the error counters and their clears, LANEn_DROPS, and
       the pause bits of STATUS.
   * - registers
     - Every register and unlisted addresses, guarded writes with sources
       enabled, disabled and busy, seed writes during traffic, 64 open local
       requests, and enables cleared under load.
     - Reset values, access rules, CONFIG_IGNORED, IDLE timing, and no
       request taken after its source is disabled.
   * - shard_fill
     - Every word of the shard written and read back through all sources, at
       SHARD_BITS 0 and 4, with misses mixed in.
     - The hash maps the shard one to one, and every word reads back.
   * - ppm_fast, ppm_slow
     - Mixed traffic with 5% errors for 20,000 cycles, lane clocks 100 ppm
       fast or slow.
     - The common checks across the drifting crossings.
   * - reset_core
     - A core reset in mid-traffic, one that overlaps a lane reset, and a
       sender 10 cycles behind pause through a core reset.
     - Ports active again within 4 cycles, one marker per lane for the
       overlapping resets, and none of the late sender's beats performed.
   * - reset_lane0, reset_lane1
     - Drops before a reset, three lane resets in mid-traffic with the last
       one repeated at once, a sender 10 cycles behind pause, and a reset
       while a write header waits in the buffer for its data beat.
     - The other sources keep running, each lost write stays unperformed,
       IDLE is 1 while the header waits, LANEn_DROPS is cleared, and the
       other lane sends no marker.
   * - protocol_cases
     - The first three directed protocol cases below, in order, the local
       counter clears from 0, the map change with a held lane write, and
       then the IDLE sweep across a lane write.
     - The figures that each case prints.

Every run also prints its reply counts, how often pause rose and how often the
sender used both allowed beats, and how soon pause rose after a lane reset.

The figures below come from the bench check of run ci-1432f5e, CI on a
clean clone of commit 1432f5e, whose RTL and bench are those of commit
8a50d74. Every run passed. Its simulation times were taken while layout runs
shared the machine. Against run record-1abafd5 of release 1.2, only
protocol_cases changed (4,618 cycles and 1,203 replies there), because it
now also runs the second series of late_allowance, the map change and the
IDLE sweep.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - replies
     - simulation time
     - figure
   * - workload
     - 7,242
     - 20,076
     - 0.213 s
     - 2,869 accesses per 1,000 cycles
   * - one_bank
     - 7,765
     - 7,548
     - 0.190 s
     - 22 (local), 42 (lane)
   * - idle
     - 5,295
     - 120
     - 0.092 s
     - 6
   * - errors
     - 1,886
     - 1,077
     - 0.043 s
     -
   * - registers
     - 3,179
     - 897
     - 0.066 s
     -
   * - shard_fill
     - 2,681
     - 4,224
     - 0.072 s
     -
   * - ppm_fast
     - 20,333
     - 33,313
     - 0.401 s
     -
   * - ppm_slow
     - 20,329
     - 33,327
     - 0.337 s
     -
   * - reset_core
     - 4,894
     - 8,013
     - 0.096 s
     -
   * - reset_lane0
     - 4,757
     - 7,214
     - 0.134 s
     -
   * - reset_lane1
     - 4,833
     - 7,362
     - 0.073 s
     -
   * - protocol_cases
     - 8,499
     - 3,340
     - 0.190 s
     -

The twelve runs took 1.91 s of simulation together in run ci-1432f5e,
and 1.07 s in run bench-c0fc0d2, whose bench check alone took 183 s, nearly
all of it to build the bench.

Directed protocol cases
-----------------------

Each of the first three cases turns one counterexample of Protocol Models,
Counterexamples and testbench cases into a bench sequence. The fourth follows
the map change of Interface, Register port with a lane write held across it,
and the fifth reads IDLE through the life of lane writes. Each can also be
run alone, as ``+test=bypass_overtake``, ``+test=late_allowance``,
``+test=marker_in_reset``, ``+test=map_change_held_write`` or
``+test=idle_held_write``.

Bypass past an older local reply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five words of bank 0 are written first. Three local reads of them go on
consecutive cycles, read B follows 1 to 4 cycles after the third and read C 1
to 4 cycles after B. lp_rsp_ready is low from the first edge at which the
first reply is valid, for 1 to 8 edges. The three leading replies fill the
local reply register and its two skid entries, so B is written to its slot,
and C reaches the crossbar register near the edge at which B is read from its
slot. Each of the 128 combinations must return all five replies in order with
consecutive tags and the written data. The message is ``bypass_overtake:
local replies lost or out of order`` with the spacing and the hold.

Allowance beats at a lane reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first series the sender sends read A 8 cycles before a lane 0 reset of
8 cycles, and a write header at an offset of -7 to +3 cycles from the fall of
rx_lrst0_n. It keeps the write's data beat until the last lane edge of the
allowance. The header thus reaches the pins at every edge up to the last one
before pause and at the first edge of the allowance, and the data beat always
at the last edge of the allowance. After the marker, read Q goes at the first
edge at which pause is low. For each offset, read A must be replied to before
the marker, read Q must get its reply, the write must get none, and
FRAMING_ERRORS of lane 0 must not change. The case also fails when no header
reached the pins at the last edge before pause. The message is
``late_allowance: lane 0 write split by a reset`` with the times of both
beats.

In run bench-c0fc0d2 the header was at the last edge before pause in 1 of
the 11 writes, and the data beat at the last edge of the allowance in all 11.

A second series resets the lane inside a write that the front end has begun.
The front end reads a write's header only once its data beat is in the
buffer and reads the data beat at a later edge. A taken header therefore
waits for its data beat for at least one cycle, and a lane reset that reaches
the core in that cycle must discard the write without a reply. The local
port first writes 24 words. For each of them lane 0 sends a write with its
data beat on the lane edge after the header, and a lane 0 reset of 8 cycles
begins 0.2, 0.5 or 0.8 cycles after the first to the eighth core_clk edge
behind the edge at which the pins take the data beat. After the marker, read
Q of the same word goes at the first edge at which pause is low. For each
write there must be one marker, read Q must get its reply, no FRAMING reply
may come, and FRAMING_ERRORS of lane 0 must not change. The write is either
acknowledged before the marker or gets no reply, and read Q and a local
read-back of the 24 words at the end must show it only where it was
acknowledged.

Because the lane clock has the period of core_clk in this case, each further
edge makes the reset reach the core one cycle later, and the three resets
behind one edge have the same outcome. The writes one edge before the first
acknowledged write are therefore those whose reset reached the core after
the header was read and before the data beat was. The series fails when no
write is acknowledged, when none is lost one edge earlier, or when a write is
lost with its reset at or after the first edge that let one through. The
message is ``late_allowance: lane 0 write split by a reset, reset ... cycles
after the data beat reached the pins`` with what went wrong.

In run bench_faults-8a50d74 (``make bench_faults`` on commit 8a50d74) the
writes of the second series were acknowledged from the third edge on, and
the 3 resets behind the second edge came between the header and the data
beat. Run alone as ``+test=late_allowance`` there, the case took 2,540
cycles and 112 replies, against 844 cycles and 22 replies without the second
series.

Marker timing during a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three sources load bank 0. Each lane is reset for 8 cycles, and 2 cycles
after rx_lrstN_n rises it is reset again for 20 cycles. By then the core has
placed the marker behind the lane's queued reads, and those reads are replied
to during the second reset. A core reset of 8 cycles follows. For each reset
the lane must send exactly one marker, launched after the core can see
rx_lrstN_n or core_rst_n high and more than 2 cycles after the first edge at
which pause is high, and the first request sent when pause falls must get its
reply. The case also fails when no reply came during the second reset, since
the marker would then not have been held. The message is ``marker_in_reset:
txN reset marker launched ... into the second reset`` when the marker leaves
too early.

In run bench-c0fc0d2 each lane replied to 2 reads during the second reset
and sent its marker 23.4 cycles after that reset began. After the core reset
both markers left 4.4 cycles after core_rst_n rose.

Map change with a held lane write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The map is set to SHARD_BITS 0 with a random base and seed, and CONTROL to 7.
Lane 0 sends one write header to an address of the shard and keeps its data
beat back until the map change is over. CONTROL is
cleared 16 cycles after the pins take the header, and STATUS is read until
IDLE is 1, at most 100 times. A new HASH_SEED is then written, which must take
effect with CONFIG_IGNORED left at 0, and CONTROL is set to 7 again.

The held address is chosen so that the old and the new seed place it at
different words. The local port and lane 1 write every other word of the new
shard, the word that the old seed gave the held address among them, and only
then does lane 0 send the data beat. The write must be acknowledged, and all
1,024 words are read back through the three sources. The model decodes the
held write when its data beat reaches the pins, under the new seed, because
the front end reads a write's header only once its data beat is in the buffer.
A write performed at the old word therefore shows in the read of that word.
The error counters must match the model at the end.

The case runs for about 1,400 cycles. The message is
``map_change_held_write: STATUS reads ... after 100 reads, IDLE never 1`` when
the map change does not finish.

IDLE across a lane write
~~~~~~~~~~~~~~~~~~~~~~~~

A lane write is inside the unit from the edge at which the front end takes
its header until the edge that launches its reply. In the edge numbering of
Design Specification, Request pipeline, the header is taken at edge 1. The
front end reads it only once the data beat is in the buffer, which is from
edge 0, and takes the data beat at edge 2, after decoding it in cycle 1. An
uncontended reply is launched by edge 6, so IDLE must be 0 in exactly five
cycles. In the first of them no reorder slot is allocated yet, and only the
front end holds the write.

Interface gives no cycle that a STATUS read samples against the edge that
takes the access, so the read is swept rather than aimed. With CONTROL at 7
and the other sources idle, lane 0 and then lane 1 send writes whose data
beat follows the header on the next lane edge. Each trial is one write and
one STATUS read, taken 1 edge after the write is queued in the first trial
and one edge later in each further trial. Each trial begins 20 cycles after
the previous reply, and each read edge is recorded against the edge that
launched the reply of its trial. The sweep ends at the first read at 1 after
a read at 0, or after 40 trials. Whatever the sampling delay, exactly five
consecutive read edges must read IDLE at 0, with a read at 1 on either side,
on each lane. The message is
``idle_held_write: IDLE is 0 in ... STATUS reads across a lane N write`` with
the edges of the reads at 0.

On the RTL with seed 1 the case took 12 writes on each lane, and on both
lanes the reads taken from 4 edges before the launch edge to the launch edge
itself read IDLE at 0. Run alone it took 929 cycles and 24 replies, and the
protocol_cases run with it took 8,499 cycles and 3,340 replies.

Counter cases of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases are too long for signoff's twelve runs and are run by ``make
bench_faults``, as ``+test=clear_event_local``, ``+test=clear_event_lane`` and
``+test=drops_saturate``. The local clears from 0 also run in protocol_cases.

The local case first finds the edge at which a local error counts, from the
pins alone. It sends one bad request at a chosen accepting edge and reads the
counter at each later edge until the read shows the count, which a read does
in both releases. The clear is then taken one edge earlier, so that it acts
in the cycle in which the counter counts. This is done for ADDRESS_ERRORS
(window misses) and HEADER_ERRORS (bad opcodes) of the local port, from 0,
and again after 65,535 requests of each kind have brought both to 0xFFFF.
Each must read 1. The message is ``clear_event_local: local ADDRESS_ERRORS
reads ... after a clear in the cycle of its event``.

A lane's stray data beat reaches the register block through the write
pointer's synchronizer, so the lane case reads the block's event strobe
(u_registers.counter_event). The bench may not reach inside the design in
signoff's builds, so the reference is compiled only with EVENT_PROBE, which
``make bench_faults`` defines, and the case fails without it. Before each
clear a stray beat measures the event's edge, and a second one is then sent
with a clear aimed one edge early, at the event, or one edge late. The model
counts such beats at their event edge, after a clear of the same edge. Each
lane takes 12 clears from 0 and one from 0xFFFF, reached by 65,535 stray beats
and reached again if the clear missed. Lane 0 runs 100 ppm fast and lane 1
100 ppm slow. The case fails when no clear, or no clear from 0xFFFF, fell in
the cycle of its event.

The drop case disables both lanes, keeps 64 read headers in each buffer, and
sends 65,664 stray beats that are all dropped. LANE0_DROPS and LANE1_DROPS
must read 0xFFFF, then 0 after a lane reset, and 3 after a further 67 beats.
The message is ``drops_saturate: LANEn_DROPS reads ... after 65664 drops``.

Cases on faulty copies
----------------------

``make bench_faults`` builds the bench with Verilator 5.046 and the warnings,
defines and x settings that signoff uses, on a copy of the RTL under
``build/bench_faults/``, first unchanged and then once per fault, with the
patch from ``tests/cases/`` applied. Each case must pass on the unchanged copy.
On its faulty copy it must end in BENCH FAIL with its own message. The target
fails when Verilator is missing, a patch does not apply, a build fails, or a
run crashes or passes the 300 s limit. The rows of bypass_overtake and
marker_in_reset are from ``make bench_faults`` on commit e00eca6, which took
12 minutes, nearly all of it in the four builds. The late_allowance row and
the results of the map change and IDLE cases are from run
bench_faults-8a50d74, ``make bench_faults`` on commit 8a50d74. It built the
bench nine times, unchanged and once for each of the eight cases, and took
82 minutes while layout runs shared the machine. Every case passed on the
unchanged copy and failed on its faulty copy with its own message.

.. list-table::
   :header-rows: 1

   * - case
     - patch
     - fault
     - result
   * - bypass_overtake
     - bypass_overtake.patch
     - The reorder buffer bypass also fires while a slot read is on its way
       out, so C is lost behind B.
     - 12 of 128 combinations fail, those with read C 2 to 4 cycles after B
       and lp_rsp_ready low for one edge less than the two gaps together.
   * - late_allowance
     - late_allowance.patch
     - The front end keeps a write header that waits for its data beat
       through a lane reset, so read Q comes where that data beat is expected
       and the write gets a FRAMING reply.
     - The 3 writes of the second series whose reset came between the header
       and the data beat, 1.75 to 2.35 cycles after the data beat reached the
       pins, fail. Each gets a FRAMING reply after the marker, where read Q's
       reply is due, and FRAMING_ERRORS rises by one each. The 11 writes of
       the first series pass.
   * - marker_in_reset
     - marker_in_reset.patch
     - The reorder buffer releases the marker at its head while the lane is
       in reset.
     - Each lane sends its marker 8.4 and 7.4 cycles into the second reset
       and a second one after it.

The three counter cases have patches that take their behaviour back to
release 1.1 (clear_event_local.patch and clear_event_lane.patch for the clear,
drops_saturate.patch for the wrap). Their results are in Release 1.2 bench
cases, Faulty copies, and run bench_faults-8a50d74 gave the same messages.

The map change case has map_change_held_write.patch, which lets the front end
take a write header with no beat behind it. The held write is then inside the
unit while its data beat is held back, and IDLE stays 0. In run
bench_faults-8a50d74 the case read 0x0000000C in all 100 reads of STATUS. The seed write that followed was ignored and set CONFIG_IGNORED,
which the case reports as its second message.

The IDLE case has idle_held_write.patch, which leaves the front ends' busy
term out of the idle status. The cycle in which a taken write header waits
for its data beat then counts as idle. In run bench_faults-8a50d74 the case
read IDLE at 0 in 4 of the 12 reads on each lane, those taken from 3 edges
before the launch edge to the launch edge itself, and reported both lanes.

Note that the sender's allowance beats reach the pins while the write side is
in reset. This follows from the 8-cycle minimum reset and from pause rising
2.2 to 2.7 cycles after a lane reset begins in run bench-c0fc0d2. A write
header sent at the last edge before pause is therefore discarded by the write
side together with its data beat. The front end never reads a header whose
data beat has not come, and the first series cannot reach the state
that the patch breaks. The second series reaches it, because a taken header
waits only between the reads of its two beats, and one of the eight reset
edges places the reset in that cycle. Loading the bank does not lengthen the
wait, because the front end reads a header only when it has room for a
request, and a write header leaves its hash register empty.

Coverage
--------

Run coverage-e00eca6 is ``signoff run signoff/dmu.toml --only coverage`` on
commit e00eca6. All twelve runs together reached 412 of 412 lines and 204 of
204 branches of the RTL, in 233 s.

Gate level
----------

Run gatesim-e00eca6 is ``signoff run signoff/dmu.toml --only gatesim`` on
commit e00eca6. All twelve runs passed on the synthesized netlist and on the
netlist of the routed database that the flow had last written, each from
three random starts and from all ones, in 478 s. That database is a later one
than that of run signoff-633661b.

Mutants
-------

Run mutants-e00eca6 is ``signoff run signoff/dmu.toml --only mutants`` on
commit e00eca6, with protocol_cases in the bench. It took 303 s and gave the
same result as the whole sign-off run signoff-633661b before it. The benches
caught 30 of 30 mutants of the first draw, with 2 proved equivalent, and 18 of
20 of the control draw, with 1 set aside by signoff's rule for a RAM's idle
pins. The two survivors of the control draw are listed below. No test within the
specification can see either of them, and the RTL keeps both lines as they
are.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason that no test sees it
   * - 100
     - rx_lane_read.sv line 184, lane 1, rst stuck at 0 in
       ``rst || !accept_request``
     - Pause then rises one core_clk edge later at a lane reset, when
       accept_request falls, and so still within 4 cycles of rx_lrst1_n
       falling. The sender's two allowed beats still reach the pins inside
       the 8-cycle minimum reset, where the write side discards them in
       either case. STATUS.LANE1_PAUSE is one cycle late as well, but the
       specification gives that bit no cycle against the reset.
   * - 110
     - rx_lane_write.sv line 88, lane 0, ctl_bits write enable stuck at 1
     - The control bit of the entry at the write pointer is written at every
       lane edge. That entry is free when the buffer is not full, because its
       beat was released 64 writes earlier. When the buffer is full it holds
       the oldest beat that the front end has not taken, which the read side
       has already copied into its output or skid register. The read side
       never reads the control bit of an entry that the synchronized write
       pointer does not show, so no output changes.

Both changes were also made by hand, on both lanes, in copies of the RTL under
``build/bench_faults/``, and the bench was run on each with seed 1. All twelve
runs passed on both copies. With mutant 100, pause rose at most 3.71 cycles
after a lane reset began in run reset_lane1, against 2.71 on the RTL.

The clock gate of the last local reply entry in release 1.1 moves the
control draw. In the mutants check of run function-85edbac the benches caught
30 of 30 mutants of the first draw and 18 of 20 of the control draw. The lane
1 pause mutant above is now number 101, mutant 110 is no longer drawn, and one
new mutant survives.

The clock gates of the reorder buffers' status codes and of the register
block, also in release 1.1, were checked the same way in run
function-status-gates. The benches caught 30 of 30 mutants of the first draw
and 18 of 20 of the control draw, lines and branches stayed at 100%, and the
survivors are again 92 and 101.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reason that no test sees it
   * - 92
     - local_port.sv line 116, ``fill_index == 2'(index)`` stuck at 1 in the
       fill of reply entry 2
     - The gate of the last reply entry then opens on every reply, not only
       on a fill at index 2. Entry 2 is read only when three replies are
       held, and it was then filled by the third of them. A reply written
       there earlier is always overwritten before it is read, and in a cycle
       where entry 1 takes entry 2's value, entry 1 is no longer valid. No
       output changes, but sign-off's proof did not finish within its time,
       so the mutant stays a survivor. It was not made by hand in a copy of
       the RTL.

Mutant 11 of the first draw holds ``!busy[source]`` at 1 in the idle term
of lane 1 (dmu.sv line 401). Because the front end takes a write header only
with its data beat behind it, the cycle in which only the busy term holds a
write is the single cycle between the two beats, and only the IDLE case in
protocol_cases catches it. On commit 8a50d74, ``signoff run
signoff/dmu.toml --only design,bench,mutants`` caught 30 of 30 mutants of the
first draw, with 2 proved equivalent, and 18 of 20 of the control draw, whose
survivors are again 92 and 101. The bench of commit fc17287, without the
case, let mutant 11 survive (29 of 30, run signoff-fc17287).

Changes since release 1.1
-------------------------

Against commit dffe2a4, the model's drop count saturates at 0xFFFF. Its
counter clear needs no change, because an event counted after a clear gives
1. The bench adds the three counter cases, the event probe, a register access
aimed at an edge, and lane clocks that may differ between lanes. Stray beats
of a watched lane count in the model at their event edge.

Against commit 3e5f89e, the bench adds the cases map_change_held_write and
idle_held_write and the second series of late_allowance. The lane reset runs
check that IDLE is 1 while a write header waits in the buffer for its data
beat, where they checked for 0, because Interface now counts such a write
outside the unit. Every other check and case stays.

Not run
-------

* The lane form of the bypass fault, with mixed local and lane traffic on one
  bank, has no directed case. The patch changes the lanes' reorder buffers as
  well, but only the local case is run on it.
* The map change case holds a write on lane 0 only, changes only HASH_SEED,
  and keeps the held address inside the new shard, so the error reply that a
  new map can give a held write is not tried.
* The reset between a taken write header and its data beat is tried on lane
  0 only, with the other sources idle and the lane clock at the period of
  core_clk. The series tells the split writes apart by that fixed phase and
  does not run in the ppm runs.
* The IDLE sweep puts each data beat on the lane edge after its header, with
  the lane clocks at the period of core_clk. A write whose data beat comes
  later has the same five cycles, but is not swept.
* The faulty copies are run with seed 1 only, and the RTL cases under make
  bench_faults likewise. Other seeds of protocol_cases ran only in run
  gatesim-e00eca6.
