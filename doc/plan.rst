Design Specification
====================

The unit ``dmu`` is one flat hard block in ASAP7 that serves one shard of the
emulated memories to three sources at 1.06 GHz (core_clk, 943 ps). The
sources are receive lane 0, receive lane 1 and the local port. A seeded hash
steers each request into a queue of its source for one of four banks, an
allocator grants each bank to at most one source per cycle, and a reorder
buffer per source returns the replies in request order. The block also
carries the 256-bit design-signal bus from its north neighbor to its south
neighbor through two register stages. Everything seen at the ports and in the
registers is specified in Interface. This document gives the structure behind
it, the timing budgets, the floorplan and the clocking.

The block is not partitioned. A partition boundary would cut the lane-to-bank
and bank-to-reply paths that set the cycle budget, and a flat run of about
46,000 instances is short enough for the flow. There is one level with one
sign-off configuration, ``signoff/dmu.toml``, so flat timing across a
hierarchy does not apply.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - count
     - contents
   * - receive lane
     - rx_lane, rx_lane_write, rx_lane_read, regfile_2clk
     - 2
     - capture flops on rx_lclkN at the pins, an elastic buffer of one
       fakeregfile_64x64 written on rx_lclkN and read on core_clk, 7-bit Gray
       write and read pointers through sync_bit, a 64-entry flop array for
       the ctl bit of each beat, a Gray drop counter, the accept handshake
       and pause
   * - request front end
     - front_end, shard_hash
     - 3
     - framing check and a write header taken only with a beat behind it
       (lanes), opcode decode, window and shard check, seeded hash, reorder
       slot allocation, steering into the four bank queues of the source
   * - bank queues
     - bank_queue
     - 12
     - one FIFO of QUEUE_DEPTH entries (row, operation, write data, slot) per
       source and bank, payload registers behind clock_gate
   * - bank allocator
     - bank_allocator
     - 1
     - rotating sequential matching of three sources to four banks
   * - bank
     - bank, sram_bank
     - 4
     - one access per cycle to a fakeram_256x64
   * - reply crossbar
     - reply_crossbar
     - 3
     - picks the granted bank's read data, write acknowledgement or error
       status for its source, crossbar register
   * - reorder buffer
     - reorder_buffer
     - 3
     - 64 slots in a fakeregfile_64x64 on core_clk, valid and status flags in
       flops, one-cycle in-order release, head bypass
   * - transmit lane
     - tx_lane, clock_forward
     - 2
     - output flops and the pause flop at the west edge, forwarded clock
       branch to tx_fclkN
   * - local port
     - local_port
     - 1
     - request register and skid register on lp_req, reply register with
       two skid entries on lp_rsp
   * - register block
     - register_block
     - 1
     - register port, shard map, hash seed, source enables, error and drop
       counters, idle status
   * - bus stages
     - bus_stages
     - 1
     - two 256-bit register stages without reset

The sources are numbered 0 (lane 0), 1 (lane 1) and 2 (local port). Control
flops take a synchronous active-high reset from the reset_sync of its
clock domain, because no ASAP7 scan flop has an asynchronous reset. The bus
stages and wide payload registers have no reset. SRAMs, clock gates,
synchronizers and reset synchronizers are used only through their wrappers
(sram_bank, regfile_2clk, clock_gate, sync_bit, reset_sync). The macro models
are the project's own, since the platform's register-file model has other
ports.

A request that fails its checks (wrong window or shard, bad header, framing)
still passes through the queue of its hashed bank and uses a grant without
touching the SRAM, so its error reply is written in order through the same
reorder buffer port. The allocator grants a source at most one bank per cycle
because each reorder buffer has one write port.

Request pipeline
----------------

Latency is counted from the core side, as Interface defines it in Replies and
latency. For a lane request that is the pointer edge, at which the
synchronized write pointer first shows the request's last beat. For a local
request it is the accepting edge. The table numbers the core_clk edges from
the pointer edge (edge 0), and cycle k follows edge k.

.. list-table::
   :header-rows: 1

   * - cycle
     - lane request
     - local request
   * - 0
     - buffer read issued
     -
   * - 1
     - beat decoded, window and shard checked, index hashed, reorder slot
       allocated, hash register loaded at edge 2
     - the accepting edge (edge 1) has loaded the request register, then the
       same work as a lane
   * - 2
     - written into its bank queue
     - same
   * - 3
     - granted at the queue head, row and data at the SRAM pins
     - same
   * - 4
     - SRAM read data through the crossbar into the crossbar register
     - same
   * - 5
     - written into the reorder buffer, and a reply for the head slot with
       nothing older pending is also loaded into the output register
     - same, into the local reply register
   * - 6
     - reply launched on txN by edge 6
     - lp_rsp_valid high, sampled at edge 7

An uncontended reply therefore takes 6 cycles from either source. The bound
is 9 when the banks and the reply port are free, which leaves 3 cycles in
reserve. A reply that misses the head bypass leaves through the synchronous
read of the reorder buffer and reaches the port at 8. A register added for
timing in the hash or the SRAM read path would cost one cycle each. An
empty-queue bypass from the hash register to the allocator can win one cycle
back if it is ever needed.

In-order release is a one-cycle loop. The head slot's valid flag, the head
increment and the next read address are all computed in one cycle. A slot is
written only after it has been allocated and is released only after its
valid flag is set, so a slot is never read and written in the same cycle. A
source stalls when its reorder buffer holds 64 unreleased slots or when its
target bank queue is full.

One-bank load
~~~~~~~~~~~~~

When all three sources load one bank, the allocator grants that bank to each
source once in three cycles. A request with A older requests of the same
source still waiting for a grant at its pointer edge is granted by cycle
3A + 2 and launched three cycles after its grant, so its latency L is at most
3A + 5.

A local request waits in the local port from its accepting edge. Ahead of it
are at most one request in the local port's other register, one in the hash
register and a full queue, so A = QUEUE_DEPTH + 2, which is 6 at
QUEUE_DEPTH 4. Its accepting edge is edge 1 of the table, which moves its
first chance of a grant one cycle later, and L ≤ 3A + 6 = 24 (18 at
QUEUE_DEPTH 2). This is the figure that the testbench reports as
one_bank_reply_cycles.

A lane request also has ahead of it the beats that the core sees in the
elastic buffer, and their number is set by flow control. The pause count
(PAUSE_LEVEL = 4) covers all beats that the core sees and that the front end
has not yet taken, including beats held in the read side's output and skid
registers. Between that count and a full bank queue, only the hash register
holds a request.

Let c0 be the edge at which the count reaches 4. The pause flop loads at
c0 + 1, and the first tx_fclkN edge at which txN_pause is high is taken as
c0 + 2, which is the later of the two readings of the sender's rule in
Interface, Flow control. Let X be the crossing latency and d the delay from a
core_clk edge at its port to the matching tx_fclkN edge at its pin. The beats
behind the fourth reached the pins within X + 2 + d cycles of it, one per
lane cycle, and the sender may add two more. J = floor(X + 2 + d) + 2 beats
follow the fourth, the last of them J cycles after c0, and in that time the
front end takes at least floor(J/3) beats.

.. list-table::
   :header-rows: 1

   * - term
     - expected, X + d < 4
     - at the crossing allowance, X = 4
   * - beats counted at c0
     - 4
     - 4
   * - beats that follow (J)
     - 7
     - 8
   * - beats taken by the front end meanwhile
     - −2
     - −2
   * - the newest request itself
     - −1
     - −1
   * - older requests in the buffer
     - 8
     - 9
   * - hash register
     - 1
     - 1
   * - bank queue
     - 4
     - 4
   * - A
     - 13
     - 14
   * - bound 3A + 5
     - 44
     - 47
   * - margin to 48
     - 4
     - 1

The crossing below gives X of about 3.0 cycles, and d is about 0.45 cycles
(clock insertion at the transmit flops and the forwarded branch), so the
expected case applies. The bound holds at the crossing allowance of 4 cycles
too, with one cycle to spare. It rests on three conditions, each worth 3
cycles:

* QUEUE_DEPTH is at most 4. At 5 the bound becomes 47 expected and 50 at the
  allowance, and at 6 it becomes 50 and 53. QUEUE_DEPTH is therefore held to
  2, 3 or 4, although 2 to 6 is allowed for sizing.
* Beats held in the read side's output and skid registers count toward pause.
  If only the register file were counted, two more requests would wait
  outside the count and the bound would be 47 expected and 50 at the
  allowance.
* The sender's rule is read with the later edge. Reading it as the edge that
  launches pause lowers J, and the bound, by one beat (3 cycles).

From the lane pins a reply adds the crossing, so the testbench checks lane
replies under one-bank load against 52 cycles from the pins, and expects at
most 47.

Allocator
---------

In each cycle the three sources take banks one after another, in an order
that rotates by one source each cycle. In its turn a source takes the first
bank that is still free and that it has a request for, searching from its
bank pointer, which moves past the bank that it was last granted. A source
left without a grant found no free bank among its requests at its turn, and
banks are only taken later in the cycle, so no source and bank that could be
paired remain unmatched. The result is a maximal matching each cycle.
When all three sources load one bank, the first source in the order takes it,
and each source is first once in three cycles, which gives each one grant
in three. The logic is three 4-bit priority picks in series, each
masked by the banks already taken. The three rotations are built side by side
and the current one is selected last, which keeps the order register off the
chain.

The plan first named a 3 by 4 wavefront allocator with a rotating priority
diagonal. A wavefront array must be square, so it runs as 4 by 4 with an
empty fourth row, and its priority diagonal rotates over four diagonals.
Each column holds one cell of each diagonal. In the cycle in which the
priority diagonal crosses a column at the empty row, the column's token
passes on to the next row. That source wins a contended bank in two cycles
out of four and the other two sources in one each. A lane with a quarter
share is granted once in four cycles, and with the counts above its bound
becomes about 62 cycles, well over 48. Both allocators are maximal, so the
change costs no throughput. It only makes the share of a contended bank fair.

Shard hash
----------

The window, the index x of n = 10 + S bits and the four hash steps are given
in Interface, Addresses and the shard map. Each step is a bijection on n-bit
words:

* XOR with a constant is its own inverse.
* Adding a constant modulo 2^n is undone by subtracting it.
* In y = x XOR (x << 6), masked to n bits, bits [5:0] of y equal those of x,
  and each higher bit is recovered in turn from the bottom as
  x[i] = y[i] XOR x[i−6].
* In h = y XOR (y >> 5), bits [n−1:n−5] of h equal those of y, and each lower
  bit is recovered in turn from the top as y[i] = h[i] XOR y[i+5].

A composition of bijections is a bijection, so h is one for all seeds and
all values of S. The window addresses whose shard bits h[n−1:10] equal SHARD_ID are
the preimage of 2^10 values of h, and h[9:0] maps them one to one onto
the four banks of 256 rows. Each shard therefore holds exactly 1,024 words,
and no two addresses share a word. A unit test of shard_hash checks this over
all indices for S from 0 to 6 and eight seeds, and the protocol models check
it at reduced widths (Protocol Models).

Lane crossing and flow control
------------------------------

Crossing latency
~~~~~~~~~~~~~~~~

A beat is captured at the pins by the rx_lclkN edge t and written into the
buffer at the next lane edge, which also advances the Gray write pointer. Each
pointer bit passes two sync_bit stages on core_clk. With lane insertion I_L,
clock-to-output t_cq and path delay p from the pointer flop to the first
stage, setup t_su and core insertion I_C at the first stage, the first stage
takes the new value no later than the first core edge after t + T + K, where
T is the period and

   K = I_L + t_cq + p + t_su − I_C.

The second stage shows it one period later, so the crossing latency X is less
than 3T + K. The crossing constraint bounds t_cq + p to one period, so X stays
under the 4 cycles of Interface, Receive lanes whenever I_C ≥ I_L + t_su. The
synchronizers sit beside the elastic buffer at the west edge, the far end of
the core tree, where I_C is close to the full core insertion. With
I_L = 150 ps, t_cq ≈ 75 ps and t_su ≈ 50 ps (slow corner Liberty of the scan
flop), p ≈ 50 ps and I_C ≈ 300 ps, K is about 25 ps and X is about 3.0 cycles.
The ±100 ppm offset between the clocks moves a beat by 0.1 ps per cycle and
does not change these counts.

Pause and the round trip
~~~~~~~~~~~~~~~~~~~~~~~~

The pause conditions are listed in Interface, Flow control. The round trip
from the edge at which the count reaches 4 to the last beat that the sender
may still deliver is J cycles, 7 expected and 8 at the allowance. The
threshold of 4 lies well below it on purpose. It is set by the one-bank bound,
where each counted beat costs three cycles, and not by throughput. After
pause falls, a front end that takes a beat per cycle can run out of beats
for about three cycles before new ones arrive. Pause rises only when the
front end has been held up by a full bank queue, and those queued requests
keep the lane's grants going over the gap. The workload run measures the
throughput with this behaviour.

A sender that obeys pause delivers at most J beats after the count reaches 4,
so even with the front end taking nothing, the buffer holds at most
4 + 8 = 12 beats, against 64 entries. No such sender can overflow the buffer,
and 52 entries remain in hand. The write side's full check uses the
synchronized read pointer, which can only lag, so its error is on the safe
side. A beat is dropped and counted in LANEn_DROPS only
when a sender ignores pause.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

The two-flop synchronizers are rated with MTBF = e^(t_r/τ) / (T_0 · f_clk ·
f_data), from Quick Reference (setup and hold formulas), section Core
Formulas. The PDK gives no metastability constants for its flops, so τ and
T_0 below are assumptions.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - τ
     - 15 ps
     - assumed for an LVT scan flop at the slow corner (0.63 V, 100 °C)
   * - T_0
     - 50 ps
     - assumed
   * - t_r
     - 780 ps
     - 943 ps less clock-to-output (about 75 ps) and setup (about 50 ps) at
       the slow corner, 28 ps of setup uncertainty and 10 ps of derate
   * - f_clk
     - 1.06 GHz
     - receiving clock
   * - f_data
     - 1.06 GHz
     - a Gray pointer changes one bit per beat, at most once per cycle

Each pointer word then has an MTBF of 6.8·10^14 s, about 2·10^7 years. A chip
carries eight units with two lanes each and a write and a read pointer per
lane, which gives 32 busy words and about 7·10^5 years for the chip. The drop
counters, the accept handshake and the reset synchronizers change rarely and
add nothing measurable. The margin lies in the exponent. At τ = 17 ps the
chip figure falls to about 1,500 years, and at 20 ps to under two years. A
third stage (STAGES = 3) would add 943 ps of resolution time, but it would
also add a cycle to the crossing and break its 4-cycle bound in Interface, so
the constants must be confirmed at the slow corner before sign-off.

Size
----

The core is a rectangle 1.2 times as high as it is wide, at 52% utilization
by standard cells and macros, so its width is

   W = sqrt((A_cell + A_macro) / 0.52 / 1.2), with H = 1.2 W.

A fakeram_256x64 is 16.72 by 42.00 µm and a fakeregfile_64x64 8.36 by
28.00 µm, which gives A_macro = 4 × 702.24 + 5 × 234.08 = 3,979.36 µm².

.. list-table::
   :header-rows: 1

   * - basis
     - QUEUE_DEPTH
     - A_cell (µm²)
     - A_macro (µm²)
     - W (µm)
     - H (µm)
   * - plan estimate
     - 4
     - 7,500
     - 3,979.36
     - 135.6
     - 162.8
   * - synthesis at RTL freeze
     - 4
     - 4,257.1
     - 3,979.36
     - 114.48
     - 138.24

The flow rounds both sides to 2.16 µm, the common multiple of the 0.27 µm row
and the 0.048 µm M4 pitch, and the die adds 2.16 µm on every side, so the die
is 118.80 by 142.56 µm. The plan's estimate of 7,500 µm² of cells was 76%
above the synthesized area. The synthesized netlist holds 29,143 standard
cells by Yosys's count (29,134 in sign-off's count), and the routed block
36,118 placed standard cells in signoff-7cb1493, against the 46,000 of the
first estimate. No
allowed depth reaches that count (depth 6 would route at about 41,500), and
depths 5 and 6 break the one-bank bound of a lane request (One-bank load), so
QUEUE_DEPTH is 4. The design is neither padded nor cut to reach a size.
QUEUE_DEPTH is fixed from the first synthesis, before the core is
sized, as the value of 2, 3 or 4 whose estimated placed instance count
(standard cells without taps, fill or decaps) comes nearest 46,000. The
synthesized area leaves out the clock tree, hold buffers and timing repair
(Why Synthesis-Stage Timing Is Optimistic, section Missing Physical Effects at
Synthesis), and the 48% left free at the start takes them. SLVT cells are
held to 35% of all cells, and the clock tree uses LVT.

RTL freeze
----------

The RTL is frozen at commit 143a93e with QUEUE_DEPTH 4. The synthesis of that
RTL (``make synth``) gives 29,143 standard cells of 4,257.1 µm² and nine macros
of 3,979.36 µm², which at 52% utilization and H = 1.2 W give the core of
114.48 by 138.24 µm and the die of 118.80 by 142.56 µm in the table above. A
later change of the RTL needs a reason from a report, a design-review finding
or a failing test, named in its commit.

Release 1.1 changes the RTL after the freeze for reasons that workload power
reports give. In run signoff-7cb1493, 7.15 mW of the registers' 8.0 mW went
to the 3,941 flops that no clock gate fed. The last local reply entry, which
loads only on a fill, takes a gated clock whose enable is its former load
condition, with scan_en as the test enable, so it holds the same value in
every cycle. Gates on reply_data and on the front ends' stage payload were
tried and taken out again, because those registers load in about 92% of the
workload's cycles, and in run signoff-2bb2133 the tree buffers of the six
gated branches drew 0.74 mW against 0.82 mW in their 546 flops.

In run power-37e465b the 704 status flops of the reorder buffers drew
0.935 mW and 231 flops of the register block 0.309 mW, at 1.33 µW each,
which is the power of a flop whose clock runs and whose data stays. A reply
or a marker writes one status slot, so each group of eight slots takes a
clock gate whose enable is the group's write condition. In the register
block the error counters, the shard map and hash seed, and the read data
each take one gate, which opens on reset and on a counter event or clear, on
a shard map write, and in the cycle of each access and the one after. The
netlist has 78 clock gates with 5,025 flops behind them and 4,172.1 µm² of
standard cells, and the outline of release 1.0 is kept.

Release 1.2 changes the RTL again for two register behaviours that lost
events which a monitor reading the counters can't see. A write that cleared
an error counter in the cycle in which that counter counted an event lost the
event, and LANE0_DROPS and LANE1_DROPS wrapped at 16 bits, so 65,536 drops
read as none (Interface, Register Map and Register accesses during traffic).
An error counter now takes the event after the clear and reads 1, and a drop
counter stops at 0xFFFF, its Gray code then staying at that of 0xFFFF. The
change is in the register block and the lane write side only, and adds no
port, address, flop or clock gate, so the counter clock gate, which opens on
an event or a clear, serves as before.

Release 1.3 changes the lane front end to take a write header only once the
beat after it is in the elastic buffer (Interface, Receive lanes), so that
the map change of Interface, Register port finishes with every sender that
obeys flow control. Each lane's read side gives the front end one more signal, a beat
behind the offered one, and no flop is added. The held bank, index and status
of a write load with every offered write header, taken or not, so their logic
stays that of release 1.1.

The block of release 1.3, like that of release 1.2, is made as a functional
ECO on the routed database of release 1.1, which ``make start`` builds
again from its commit with that commit's own flow, and it carries both RTL
changes. The new RTL is synthesized by the flow's synthesis script,
and the ECO stage (``make func_eco``) compares that netlist with the routed
one, endpoint by endpoint, and copies only the changed next-state logic into
the routed block. The registers keep their names, the new cells go into the
fill beside the registers that they feed, and no other cell moves. Where the
wires that the router moves beside the changed nets thin the block's worst
setup path below that of release 1.1, a second round gives cells of that
path a faster threshold flavor of the same footprint, which changes no wire.

Floorplan
---------

Requests flow from the west edge and from the east edge to the centre, and
replies flow back out to both edges. The floorplan follows that flow.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - contents
   * - lane pair 0
     - west edge, north half
     - rx0 capture and write cluster, tx0 output flops and forwarded clock
       branch, elastic buffer 0, lane 0 reorder buffer
   * - lane pair 1
     - west edge, south half
     - the same for lane 1, mirrored about the centre line
   * - bank array
     - centre
     - four fakeram_256x64 in 2 by 2, bank queues around the array
   * - centre channel
     - vertical, between the bank columns
     - bus stage 1 one third of the height below the north edge, bus stage
       2 one third above the south edge, allocator, bank input muxes and
       crossbar registers
   * - east side
     - east edge
     - local port, local reorder buffer, register block, core_clk entry

Each lane's capture and transmit flops form a compact strip between its pins
and its macros. In each half, the reorder buffer sits at the outer end beside
the transmit pins, and the two elastic buffers meet at the centre line. The
bank queues sit around the bank array beside the front ends that fill them, so
the long wires from the front ends fall in cycle 2, which has no logic, and
cycle 3 holds only the allocator and the bank input mux.

The centre channel is 23.76 µm wide. Each bus stage has 256 scan flops in a
region as wide as the channel less one 2.16 µm step, about 7 µm high at 60%
density. Placing the stages at one third and two thirds of the height splits
the bus into three segments of about 54 µm. The input segment has
943 − 470 − 28 ps, about 440 ps, less setup. The stage-to-stage segment has a
full period, and the output segment the same 440 ps less clock-to-output.
54 µm of buffered M5 or M7 wire uses a small part of each. The bus runs on M5
and M7, which pass over the macros (they block M1 to M4 only).

Macro pins all lie on the left edge in M4, so each macro's orientation is set
by the side that its logic is on.

.. list-table::
   :header-rows: 1

   * - macro
     - pins face
     - orientation
     - reason
   * - banks, west column
     - east, the channel
     - MY
     - allocator, input muxes and crossbar registers are in the channel
   * - banks, east column
     - west, the channel
     - R0
     - as for the west column
   * - elastic buffers
     - east
     - MY
     - the read data starts the decode and hash cycle, while the write side
       from the capture flops has a whole lane cycle
   * - lane reorder buffers
     - west
     - R0
     - the read data goes straight to the transmit flops
   * - local reorder buffer
     - east
     - MY
     - the read data goes to the local reply register beside the lp_rsp pins

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place and layer
   * - rx0_*, tx0_*, rx_lclk0, rx_lrst0_n, tx_fclk0
     - west
     - north half, M4, each clock in the middle of its data pins
   * - rx1_*, tx1_*, rx_lclk1, rx_lrst1_n, tx_fclk1
     - west
     - south half, M4
   * - lp_*
     - east
     - north half, M4, reply pins nearest the middle
   * - core_clk
     - east
     - middle, M4
   * - reg_*, core_rst_n, scan_*
     - east
     - south half, M4
   * - bus_in
     - north
     - middle third, M5, three tracks apart
   * - bus_out
     - south
     - middle third, M5, each bit below its bus_in bit

The strips between the west and east macros and the core edge, and the gaps
between stacked macros and between the two bank rows, carry partial placement
blockages at 50% density, which keep routes to the macro pins and ports open.
The macros keep a ring free for taps and for the hold buffers that the
fakeram inputs need (about 50 ps at each corner).

The power grid uses M1 and M2 rails along the rows, M5 and M6 straps over the
core and an M7 top grid with the block's supply pins on M7. Over the macros
the M5 straps cross and reach the macros' M4 supply stripes. Vias between M6
and M7 use a cut pitch that meets the V6 spacing rule. The static IR drop is
held to 3% per rail at the M7 pins. Sign-off takes the macro power from the
macros' typical Liberty under the workload run's activity (41.4 mW for the
nine) and adds 2.5 mW for each fakeram_256x64 and 1.5 mW for each
fakeregfile_64x64 (17.5 mW), 58.9 mW in all in signoff-7cb1493, all of it an
estimate. The cell power comes from the same activity. The chip's grid adds its drop
above the block's pins.

Clocking
--------

Core tree
~~~~~~~~~

core_clk enters at the middle of the east edge, and the farthest sinks in the
west corners are about 220 µm of path away (the core width plus half its
height). The tree must keep insertion at or below 350 ps and skew at or below
80 ps. These are separate budgets, and a small skew says nothing about the
latency seen at a boundary (Clock-Tree Synthesis in an ASIC: Construction and
Verification, section Read Latency and Skew Separately). An RVT tree over this
distance was estimated at about 375 ps, so the tree is built from LVT buffers,
which do not count against the SLVT share, and is routed on M5 and M6 with
the wire RC of M5 rather than the platform's default estimate. The bank and
register-file clock pins hang on the register tree and are balanced with the
flops that drive their inputs, not on a separate macro tree, which limits hold
buffering at the macro inputs.

Every core_clk register on a port path (local port, register port, bus stages,
transmit flops) arrives within ±25 ps of one common target at every corner.
The clock report holds the registers on port paths to 30 ps of their mean,
and sign-off to 5% of the period (47 ps), both much tighter than the 80 ps
skew budget of the tree. The east groups sit near
the root and the transmit flops at the far end, so the flow delays the east
groups to the target. Note that ±25 ps of a target keeps each register within
30 ps of the mean only while the mean lies within 5 ps of the target, so the
clock report checks the distance from the mean itself.

Lane trees
~~~~~~~~~~

Each rx_lclkN tree is local to its lane's cluster at the west edge, with
150 ps of insertion and at most 25 ps of skew among the capture flops, the
write-side flops and the elastic buffer's write clock pin.

The receive data is valid at the pins from 380 ps after a lane clock edge to
80 ps after the next, a window of 643 ps. With data delay D from the pin to a
capture flop, clock arrival I_L at the flop, 28 ps of setup and 8 ps of hold
uncertainty (Quick Reference, section Core Formulas):

* setup: 380 + D_max + t_su + 28 ≤ 943 + I_L, so D_max is about 610 ps with
  I_L at its lower end of 125 ps,
* hold: 80 + D_min ≥ I_L + t_h + 8, so D_min must be about 90 ps at the slow
  corner with I_L = 150 ps and t_h ≈ 10 ps, and less at the fast corner.

Hold is fixed by delay cells placed beside each capture flop (Timing
Analysis, section Hold Violation Fixing), with the same chain on each bit,
so that the data-to-clock arrival spread across a lane's capture flops stays
within 50 ps. Of that, 25 ps goes to the tree's skew and 25 ps to the
mismatch of the data paths. Setup keeps about 500 ps after the delay cells.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each tx_fclkN is a branch taken from the core tree beside its lane's transmit
flops, through clock_forward and separate buffers to the pin. Clock and data
share the tree up to that point and then leave by different paths. The offset
of a transmit bit at the pins is

   (I_F + t_cq + t_out) − (I_B + t_branch),

where I_F is the clock arrival at the flop and I_B at the branch point. The
branch is taken at the leaf level of the flops, so I_F − I_B is only the local
skew, and the offset is set by the branch delay t_branch against the flop's
clock-to-output and output path. The branch is sized so that t_branch matches
t_cq + t_out (about 100 ps) at the slow corner. Both sides are built from LVT
cells and scale alike, and the offset must stay within ±60 ps at the slow and
the fast corner. The shared part of the tree cancels in the offset, and timing
removes its pessimism (Timing Analysis, section Common Path Pessimism). Each
corner is judged separately, because a pass at one corner shows nothing about
another (How to Read an STA Report: Checking Setup, Hold and Slack, section
The Result Depends on the Netlist, Constraints and Corners).

Modes and constraints
---------------------

There are two modes. In func, scan_en is held at 0 by case analysis. In
shift, scan_en is held at 1, and core_clk, rx_lclk0 and rx_lclk1 run at 10 ns
(100 MHz), with all ports budgeted at 40% of the period. The flow leaves
scan_en free, so that shift paths get hold repair. Each clock gate is an ICG
whose test enable is scan_en.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - contents
   * - 0
     - rx_lclk0
     - lane 0 write side
   * - 1
     - rx_lclk1
     - lane 1 write side
   * - 2 to 9
     - core_clk
     - core flops, balanced by length

Chains never mix clock domains, so they need no lockup latches. ASAP7 scan
flops have only QN, so a chain of an odd number of flops inverts (chains 0, 1
and 2). Chains are stitched by location after global placement, so that
the flow can time them, and ordered again once the clock tree exists. Each
domain's flops are then taken in a walk of its tree, every branch and every
leaf in order of rising arrival at FF, so that neighbours share a leaf buffer
and each link between two leaves runs from the later flop to the earlier.
The core walk is cut into eight chains of equal length, each given to the
scan ports nearest its flops. No chain ends on the first stage of a
synchronizer, whether that flop samples another clock's register directly or
behind a synchronous reset gate. A scan input that still misses hold gets the
smallest delay cell that covers it, since shift leaves it 10 ns of setup.

The constraints hold these exceptions, each with its reason in the file.

.. list-table::
   :header-rows: 1

   * - exception
     - paths
     - reason
   * - scan_en case analysis, 0 in func and 1 in shift
     - scan muxes, clock gate test enables
     - selects the mode
   * - tx_fclk0 and tx_fclk1 as clocks generated on their output ports,
       core_clk divided by one
     - txN_* outputs
     - the transmit data is timed against the forwarded clock at the pins
   * - multicycle 0 for setup and −1 for hold from core_clk to tx_fclkN
     - txN_* outputs
     - the receiver takes each beat with the forwarded edge that left with
       it, so setup and hold are both checked on that edge (below)
   * - set_max_delay of 943 ps with -ignore_clock_latency, and a hold false
       path, between core_clk and each rx_lclkN in both directions
     - Gray pointers, Gray drop counters, accept request and acknowledgement,
       buffer words and ctl bits read by the core
     - the clocks are asynchronous. Each bit enters a two-flop synchronizer
       or is read only after the synchronized pointer shows it. The bound
       keeps the bits of one Gray word within a period, and hold has no
       meaning between asynchronous clocks.
   * - the same bound from core_rst_n, rx_lrst0_n and rx_lrst1_n
     - reset synchronizer inputs
     - asynchronous inputs that only reset synchronizers sample

The forwarded-clock multicycle follows from the way a beat and its edge
leave the block. Edge N of core_clk reaches the transmit leaf of lane N,
which clocks the lane's 67 transmit flops and its clock_forward buffer alike.
From that leaf the flops launch beat N towards the txN_* pins, and the branch
carries the same edge through clock_forward and its buffers to the tx_fclkN
pin, where the generated clock names it edge N of tx_fclkN. The offset of a
bit at the pins (Clocking, Forwarded clocks) is therefore the same for every
N, and the tree above the leaf drops out of it. The receiver samples beat N
with a delayed copy of edge N (Interface, Transmit lanes), so the ±60 ps of
the Interface bound the offset of each bit from the edge that left with it.

The output delays are −60 ps (max) and +60 ps (min) against tx_fclkN, and
28 ps of setup and 8 ps of hold uncertainty come off the 60 ps. For data
launched by core_clk edge N, with offset o and T = 943 ps, the timer checks
these edges of tx_fclkN.

.. list-table::
   :header-rows: 1

   * - multicycle
     - setup edge
     - setup check
     - hold edge
     - hold check
   * - none
     - N + 1
     - o ≤ T + 32 ps
     - N
     - o ≥ −52 ps
   * - setup 0
     - N
     - o ≤ 32 ps
     - N − 1
     - o ≥ −T − 52 ps
   * - setup 0, hold −1
     - N
     - o ≤ 32 ps
     - N
     - o ≥ −52 ps

The default relation compares beat N with the next edge, which leaves the
late side open by almost a period. Setup 0 moves the setup check to edge N.
The default hold check lies one period before the setup check, so it moves
with it to edge N − 1, and hold −1 brings it back to edge N. Only the last row
bounds the offset on both sides, and it bounds it to the Interface's window
less the uncertainty. signoff-633661b shows both checks on edge N. At SS its
worst output setup slack is +3.2 ps, on tx1_data[4], and its worst output
hold slack +13.2 ps, on tx0_data[51]. The lane report on the same database
puts those bits at +28.9 and −38.7 ps from their edge, which gives
32 − 28.9 = 3.1 ps and −38.7 + 52 = 13.3 ps, within 0.1 ps of sign-off.
The shift constraints have no such exception, and time the transmit outputs
against core_clk with the 40% budget of that mode.

There are no clock groups and no full false paths, which would remove the
bound on the crossings. The derates are 5% early and late on cells and nets,
and 10% on the two macros because their models have only a typical view.
Timing through the macros is therefore an estimate.

Resets
------

Each of core_rst_n, rx_lrst0_n and rx_lrst1_n resets one domain, under the
rules in Interface, Resets. The tables count core_clk edges unless lane edges
are named. A range covers the phase of a synchronizer.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1 to 2 after core_rst_n falls
     - reset_sync raises core_rst
   * - 1 to 2 lane edges after it falls
     - both lane write sides enter reset through a synchronized copy
       of core_rst_n, clear accept and empty their buffers
   * - the edge after core_rst rises
     - every core register takes its reset value. txN_valid falls,
       txN_pause rises, lp_req_ready, lp_rsp_valid and reg_ack are low, and
       all requests inside the unit are lost. The banks keep their contents.
   * - 2 after core_rst_n rises
     - core_rst falls, and the core sees both sides of each lane out of reset
   * - 3
     - lp_req_ready rises, the register port takes an access, and each lane's
       front end allocates the reset marker in slot 0
   * - 4
     - the first local request can be accepted
   * - 4 to 6
     - each transmit lane launches the marker as its first beat
   * - 18
     - 16 cycles have passed, and the accept request is raised
   * - 3 to 4 lane edges later
     - the write side sets accept and takes beats from then on
   * - 2 to 3 edges later
     - the acknowledgement reaches the core
   * - next edge
     - txN_pause falls (about 25 edges after core_rst_n rises), if the lane
       is enabled and its buffer holds fewer than 4 beats

Lane reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1 to 2 after rx_lrstN_n falls
     - the core-side reset_sync raises the lane reset in the core domain
   * - 1 to 2 lane edges after it falls
     - the write side enters reset, clears accept, its write pointer and its
       drop counter, and discards all beats at the pins
   * - next edge
     - the read side empties, and the front end drops any beat that it has
       not allocated, including a taken write header whose data beat it has
       not taken.
       It allocates the marker behind the last allocated request, and the
       pause flop rises, at most 3 edges after rx_lrstN_n falls.
   * - following edges
     - the requests allocated before the reset are performed and their
       replies leave in order. The marker is held when it reaches the head.
   * - 2 after rx_lrstN_n rises
     - the core sees both sides out of reset. The marker is released and
       launched after the last of those replies.
   * - 16 edges later
     - the accept request is raised
   * - 3 to 4 lane edges later
     - the write side sets accept
   * - 2 to 3 edges later
     - the acknowledgement reaches the core
   * - next edge
     - txN_pause falls, if the marker has been sent, the lane is enabled and
       its buffer holds fewer than 4 beats

The sender may start at the first tx_fclkN edge at which it sees txN_pause
low, and its first beat is taken. A request counts as taken once its reorder
slot is allocated, at the edge that loads its hash register, and only such
requests are replied to before the marker. A second reset before the marker
has been sent finds it still allocated and adds no other. Beats that reach
the pins from the start of a reset until accept is set are discarded, which
covers a sender whose link stages still held beats when the reset began.
The other lane, the local port, the register port and the bus carry on.

Verification
------------

The testbench is self-checking and written from Interface, with a reference
model for the scoreboard. Every run checks the bus's two-cycle delay, the
order of each source's replies, one reply per request, the transmit format,
and that no control output is unknown after reset.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - figure and goal
   * - workload
     - all sources saturated with evenly hashed traffic, reads on the lanes
       and a read and write mix on the local port, senders obeying pause
     - accesses_per_kcycle ≥ 2700
   * - one_bank
     - all sources saturated on one bank
     - one_bank_reply_cycles ≤ 48 on the local port, lane replies ≤ 52 from
       the pins
   * - idle
     - single uncontended requests
     - idle_reply_cycles ≤ 9, lane replies ≤ 13 from the pins
   * - errors
     - framing both ways, unknown opcode, reserved bits, window and shard
       misses, the error counters, overflow by a sender that ignores pause
       and LANEn_DROPS
     -
   * - registers
     - handshake, reset values, access types, counter clears, guarded
       writes, a seed write during traffic ignored and flagged, then
       accepted when idle
     -
   * - shard_fill
     - every word of the shard written and read back under two seeds and
       two values of S, out-of-window and other-shard addresses
     -
   * - ppm_fast, ppm_slow
     - lane clocks at +100 and −100 ppm with random phase, mixed traffic
     -
   * - reset_core, reset_lane0, reset_lane1
     - each reset alone in mid-traffic, pause high throughout, the marker's
       place, retired requests, unaffected sources, and an access in the
       first cycle that the port allows afterwards
     -

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - expected here
     - measured
   * - accesses_per_kcycle
     - ≥ 2700
     - maximal matching at QUEUE_DEPTH 4
     - 2869
   * - one_bank_reply_cycles
     - ≤ 48
     - ≤ 24
     - 22
   * - idle_reply_cycles
     - ≤ 9
     - 6
     - 6
   * - lane_one_bank_reply_cycles
     - ≤ 48
     - ≤ 44 (47 at the crossing allowance)
     - 42

The measured figures are those of the testbench in signoff-633661b.

The lane flow control, the reset marker and the ordering through queues,
allocator, bypass and reorder buffers are model-checked, as described in
Protocol Models. The project's own scripts cover what the sign-off command
does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - lane report, per lane at the slow and fast corners
     - receive spread ≤ 50 ps, transmit offset within ±60 ps, lane insertion
       ≤ 150 ps, lane skew ≤ 25 ps
   * - core clock report
     - insertion ≤ 350 ps, skew ≤ 80 ps, port registers within 30 ps of
       their mean
   * - SLVT share
     - ≤ 35% of cells
   * - scan shift simulation
     - each chain shifts a pattern through
   * - four-state reset simulation (Icarus)
     - no control output unknown after reset
   * - floorplan and scan check in CI
     - utilization within one point of 52% at the floorplan, keep-outs, pin
       sides, macro orientations, chains by domain, routing on M1 to M7

The figures of the flow and sign-off runs are recorded in runs/, each under
the name of its run.
