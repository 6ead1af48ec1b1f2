Interface
=========

The unit `dmu` serves one shard of the emulated memories to three sources:
receive lane 0, receive lane 1 and the local port. Every request gets exactly
one reply, and each source gets its replies in the order of its requests. The
unit also carries the 256-bit design-signal bus through two register stages,
and holds its configuration behind a register port. This document is the
reference for everything that can be seen at the ports. Times are in cycles
of core_clk unless a lane clock is named.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - rx_lclk0, rx_lclk1
     - in
     - 1
     -
     - west
     - forwarded receive clock of lane N
   * - rx_lrst0_n, rx_lrst1_n
     - in
     - 1
     - asynchronous
     - west
     - reset of lane N, active low
   * - rx0_data, rx1_data
     - in
     - 64
     - rx_lclkN
     - west
     - receive beat
   * - rx0_valid, rx1_valid
     - in
     - 1
     - rx_lclkN
     - west
     - a beat is on rxN_data
   * - rx0_ctl, rx1_ctl
     - in
     - 1
     - rx_lclkN
     - west
     - the beat is a request header
   * - tx_fclk0, tx_fclk1
     - out
     - 1
     -
     - west
     - forwarded transmit clock, core_clk divided by one
   * - tx0_data, tx1_data
     - out
     - 64
     - tx_fclkN
     - west
     - reply beat
   * - tx0_valid, tx1_valid
     - out
     - 1
     - tx_fclkN
     - west
     - a reply beat is on txN_data
   * - tx0_ctl, tx1_ctl
     - out
     - 1
     - tx_fclkN
     - west
     - the reply beat is a status word
   * - tx0_pause, tx1_pause
     - out
     - 1
     - tx_fclkN
     - west
     - the sender of lane N must stop
   * - core_clk
     - in
     - 1
     -
     - east
     - core clock, 943 ps
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - east
     - core reset, active low
   * - lp_req_valid, lp_req_ready
     - in, out
     - 1
     - core_clk
     - east
     - local request handshake
   * - lp_req_data
     - in
     - 108
     - core_clk
     - east
     - local request
   * - lp_rsp_valid, lp_rsp_ready
     - out, in
     - 1
     - core_clk
     - east
     - local reply handshake
   * - lp_rsp_data
     - out
     - 72
     - core_clk
     - east
     - local reply
   * - reg_req, reg_write
     - in
     - 1
     - core_clk
     - east
     - register access request and direction
   * - reg_addr
     - in
     - 12
     - core_clk
     - east
     - register byte address
   * - reg_wdata
     - in
     - 32
     - core_clk
     - east
     - register write data
   * - reg_ack
     - out
     - 1
     - core_clk
     - east
     - register access done
   * - reg_rdata
     - out
     - 32
     - core_clk
     - east
     - register read data, valid with reg_ack
   * - bus_in
     - in
     - 256
     - core_clk
     - north
     - design-signal bus from the north neighbor
   * - bus_out
     - out
     - 256
     - core_clk
     - south
     - design-signal bus to the south neighbor
   * - scan_en
     - in
     - 1
     - core_clk
     - east
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 10
     - chain's clock
     - east
     - scan chains 0 to 9

Every synchronous port is sampled or launched on the rising edge of its clock.

Addresses and the shard map
---------------------------

A request names a 64-bit word by a 40-bit word address. The shard map has one
window of 2^(10+S) words, where S is SHARD_BITS (0 to 6). Let n = 10 + S.

* The window holds the addresses whose bits [39:n] equal SHARD_BASE bits
  [29:S]. Any other address gets a window-miss reply.
* The index x is address bits [n-1:0]. It is hashed by the seeded bijection
  below into h, also n bits wide.
* h bits [1:0] select the bank, h bits [9:2] the row in that bank, and
  h bits [n-1:10] are the shard bits. When S is not 0 and the shard bits
  differ from SHARD_ID bits [S-1:0], the request gets a shard-miss reply.

The hash, with mask = 2^n - 1 and all values unsigned:

.. list-table::
   :header-rows: 1

   * - step
     - operation
   * - 1
     - x1 = (x XOR HASH_SEED[15:0]) AND mask
   * - 2
     - x2 = (x1 + HASH_SEED[31:16]) AND mask
   * - 3
     - x3 = (x2 XOR (x2 << 6)) AND mask
   * - 4
     - h = x3 XOR (x3 >> 5)

Each step is a bijection on n-bit words, so h is one, for every seed and every
S. The 1,024 addresses of the window whose shard bits equal SHARD_ID therefore
map onto the 1,024 words of the four banks (256 rows each), one to one. When
SHARD_BASE, SHARD_CONFIG or HASH_SEED changes, the word that an address
reaches changes, and the contents seen through the map are undefined until
they are written again.

A request that gets an error reply does not touch the memory.

Receive lanes
-------------

Lane N carries 64-bit beats on rx_lclkN. A beat is taken at a rising edge at
which rxN_valid is high. rxN_ctl high marks a header, and rxN_ctl low a data
beat. A read is one header. A write is a header followed by one data beat,
which need not be in the next cycle. The front end reads a write's header
from the elastic buffer only once the beat after it is in the buffer too, so
a write whose data beat has not come waits in the buffer, and a write whose
header was read never waits on its sender.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - opcode: 1 read, 2 write
   * - [59:20]
     - word address
   * - [19:0]
     - reserved, must be 0

A header with any other opcode, or with a reserved bit set, is a bad header
and gets a bad-header reply. Only a header whose opcode is write takes the
next beat as its data. Framing errors are handled as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - data beat where a header is expected
     - The beat is discarded without a reply, and FRAMING_ERRORS of the lane
       counts it.
   * - header where the data beat of a write is expected
     - The write gets a framing reply and is not performed, FRAMING_ERRORS
       counts it, and the new beat is taken as a header.
   * - write with a reserved bit set
     - The data beat is taken, and the write gets a bad-header reply and is
       not performed.

Each lane writes its beats into an elastic buffer of 64 beats. The crossing
latency of a beat, from the rx_lclkN edge that takes it at the pins to the
core_clk edge at which the synchronized write pointer first shows it (the
pointer edge), is at most 4 core cycles. A beat that arrives while the buffer
holds 64 beats is dropped and counted in LANEn_DROPS. A beat counts until the
front end takes it. The write side sees a taken beat two to three lane cycles
late through its synchronizer, so while the front end takes beats, a beat can
be dropped with slightly fewer than 64 waiting. Beats that arrive while
the lane does not accept them (during and after a reset, below) are discarded
without being counted.

Flow control
~~~~~~~~~~~~

txN_pause is high while any of these holds:

* either side of lane N is in reset, as the core sees it,
* fewer than 16 cycles have passed since the core saw both sides out of
  reset, or the lane's write side has not yet confirmed that it accepts beats,
* the reset marker that follows a reset has not yet been sent on txN,
* LANE0_EN (lane 0) or LANE1_EN (lane 1) in CONTROL is 0,
* the lane holds 4 beats or more that the front end has not taken, counted
  from the synchronized write pointer and including any beat already read
  from the buffer into the lane's output registers.

The sender must obey pause. The sender sees, at each tx_fclkN rising edge,
the value that the rising edge before it launched. The edge that launches
txN_pause high is followed
by a first tx_fclkN rising edge at which the sender can sample it high. After
that edge at most 2 beats may reach the rxN pins, within the 2 rx_lclkN cycles
that follow it, and no beat may follow them until txN_pause is low again. The sender may start again at the first
tx_fclkN edge at which it sees txN_pause low. A sender that obeys this rule
never fills the buffer, so no beat of it is ever dropped.

Transmit lanes
--------------

Every reply on lane N is one beat on tx_fclkN, launched by a rising edge of
tx_fclkN with txN_valid high. Every bit changes within 60 ps of that edge at
the pins, so the receiver samples with its own delayed clock (a falling edge
of tx_fclkN samples the middle of the beat). txN_ctl low means read data on
txN_data. txN_ctl high means a status word, whose bits [3:0] hold the code
below and whose other bits are 0. Transmit lanes are never back-pressured,
and lane replies carry no tag. txN_data and txN_ctl are 0 while txN_valid is
low.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0x1
     - WRITE_ACK
     - the write is done
   * - 0x2
     - WINDOW_MISS
     - the address lies outside the window
   * - 0x3
     - SHARD_MISS
     - the address lies in the window but in another shard
   * - 0x4
     - BAD_HEADER
     - unknown opcode, or a reserved bit set
   * - 0x5
     - FRAMING
     - a header came where a write's data beat was expected
   * - 0xF
     - RESET_MARKER
     - sent once after a reset, below

Where several errors apply, FRAMING wins over BAD_HEADER, BAD_HEADER over
WINDOW_MISS, and WINDOW_MISS over SHARD_MISS.

Local port
----------

A local request is taken at a rising edge of core_clk at which lp_req_valid
and lp_req_ready are both high (the accepting edge). lp_req_ready does not
depend on lp_req_valid in the same cycle.

.. list-table:: Local request, lp_req_data
   :header-rows: 1

   * - bits
     - field
   * - [107:104]
     - opcode: 1 read, 2 write
   * - [103:64]
     - word address
   * - [63:0]
     - write data, ignored by a read

.. list-table:: Local reply, lp_rsp_data
   :header-rows: 1

   * - bits
     - field
   * - [71:66]
     - slot tag
   * - [65:64]
     - status: 0 read data, 1 write acknowledgement, 2 window or shard miss,
       3 bad header
   * - [63:0]
     - read data for status 0, otherwise the status word of the same reply
       on a lane

A reply is taken at a rising edge at which lp_rsp_valid and lp_rsp_ready are
both high. While lp_rsp_valid is high and lp_rsp_ready is low, the reply and
its valid stay unchanged. The slot tag counts the local requests taken since
the core reset, modulo 64, so the first request after a reset has tag 0.

Replies and latency
-------------------

Every request gets exactly one reply on its own source, and the replies of a
source leave in the order of its requests. Requests of one source to one word
are performed in request order. Requests of different sources to one word are
performed in the order in which they win the bank, which is free. A read
returns the data of the last write to that word performed before it.

The latency of a local request is the number of core_clk rising edges after
the accepting edge up to and including the first edge at which lp_rsp_valid
is high with its reply. Uncontended, with lp_rsp_ready high, it is 6. A lane
request is counted from the pointer edge of its last beat (the data beat of a
write) to the tx_fclkN edge that launches
its reply, and uncontended that is 6 as well. No reply exceeds 9 cycles when
the banks and the reply port are free, and none exceeds 48 cycles when all
three sources load one bank and obey flow control. From the lane pins the
bounds are 4 cycles longer. A request is uncontended when no older request of
any source waits for its bank, and none of its own source waits in the front
end or the reply port. A local port streaming alone at one request per cycle
gets 6 on every reply.

Each source can hold 64 requests without a reply. A source at that limit, or
whose next request targets a full bank queue, waits: a lane stops reading its
elastic buffer, and the local port holds lp_req_ready low. While
lp_rsp_ready is low the local replies wait, and the local port stops taking
requests once 64 are without a reply.

Register port
-------------

The requester raises reg_req with reg_write, reg_addr and reg_wdata, and holds
them until it samples reg_ack high. It then lowers reg_req for at least one
cycle. The unit takes the access at the first rising edge at which reg_req is
high, and raises reg_ack for exactly one cycle, in the second cycle after that
edge, with reg_rdata valid for a read. A write takes effect at the edge that
raises reg_ack. reg_addr bits [1:0] are ignored. Addresses that are not listed
read 0 and ignore writes. reg_rdata is 0 while reg_ack is low.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x444D5501
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0x7
     - [0] LANE0_EN, [1] LANE1_EN, [2] LOCAL_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0xD
     - [0] IDLE, [1] CONFIG_IGNORED (write 1 to clear), [2] LANE0_PAUSE,
       [3] LANE1_PAUSE
   * - 0x010
     - SHARD_BASE
     - RW, guarded
     - 0
     - [29:0] address bits [39:10] of the window
   * - 0x014
     - SHARD_CONFIG
     - RW, guarded
     - 0
     - [2:0] SHARD_BITS (0 to 6), [13:8] SHARD_ID
   * - 0x018
     - HASH_SEED
     - RW, guarded
     - 0
     - [31:0] seed
   * - 0x020
     - LANE0_DROPS
     - RO
     - 0
     - [15:0] beats dropped at a full buffer, saturating
   * - 0x024
     - LANE1_DROPS
     - RO
     - 0
     - as LANE0_DROPS
   * - 0x030, 0x034, 0x038
     - ADDRESS_ERRORS lane 0, lane 1, local
     - RW, any write clears
     - 0
     - [15:0] window and shard misses, saturating
   * - 0x040, 0x044, 0x048
     - HEADER_ERRORS lane 0, lane 1, local
     - RW, any write clears
     - 0
     - [15:0] bad headers, saturating
   * - 0x050, 0x054
     - FRAMING_ERRORS lane 0, lane 1
     - RW, any write clears
     - 0
     - [15:0] framing errors of both kinds, saturating

Each error reply counts once, in the counter of its status code (FRAMING in
FRAMING_ERRORS, BAD_HEADER in HEADER_ERRORS, WINDOW_MISS and SHARD_MISS in
ADDRESS_ERRORS), and a discarded stray data beat counts in FRAMING_ERRORS.

Unlisted bits read 0. The pause bits read 1 after a core reset until each
lane's pause falls. IDLE is 1 when no request is inside the unit between
the front end and the reply ports: beats waiting in an elastic buffer do not
count, and neither does a write whose data beat has not come, since its
header waits in the buffer (Receive lanes). One local reply waiting in the
reply register for lp_rsp_ready does not count. Further waiting replies do.
LANEn_DROPS is counted in the lane's clock and read through a synchronizer,
so it can lag the pins by a few cycles. A lane reset clears it.

Every counter saturates: at 0xFFFF it counts no further and keeps 0xFFFF
until it is cleared (by a write for the error counters, by a lane reset for
LANEn_DROPS). LANEn_DROPS crosses to core_clk in Gray code, which still
changes one bit a step, and stops at the Gray code of 0xFFFF. A write that
clears an error counter in the cycle in which that counter counts an event
loses no event: the counter is cleared and the event counts after the clear,
so the counter reads 1, from any value, 0xFFFF too. In the edge numbering of
Design Specification, Request pipeline, a window, shard or header error
counts at edge 4, and a framing error or a stray data beat at edge 3. Each is
later by the cycles that the request or beat waits before it is decoded.

A write to a guarded register takes effect only when CONTROL[2:0] is 0 and
IDLE is 1 at the edge that performs it. Any other write to a guarded register,
and a write of 7 to SHARD_BITS, is ignored and sets CONFIG_IGNORED. To change
the map: clear CONTROL, read STATUS until IDLE is 1, write the guarded
registers, and set CONTROL again. A request is checked and hashed under the
map in force when the front end reads its header, so a write whose header
waited in the buffer across the change is performed at the word that the new
map gives its address, or gets the error reply that the new map gives it.

Disabling a source stops it from taking new requests after the edge that
performs the CONTROL write. A local request or lane header taken at that edge
still completes. A lane then reads no further header from its elastic buffer
(a header is read at the edge at which the front end takes it, and the data
beat of a write whose header was read is still taken), and txN_pause is high
from the second tx_fclkN edge after that edge. The local port holds
lp_req_ready low. Requests already taken complete.

Register accesses during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - guarded write while a source is enabled or a request is inside
     - ignored, CONFIG_IGNORED set
   * - counter clear while its counter counts an event in the same cycle
     - the counter is cleared and the event counts after the clear: it reads
       1, also when it held 0xFFFF
   * - CONTROL write that disables a source while its request is being
       taken
     - a request taken at or before the write's edge completes, none after it

Resets
------

Each of core_rst_n, rx_lrst0_n and rx_lrst1_n is asynchronous and must be held
low for at least 8 cycles of every clock of the unit, with every clock
running. No port takes a transfer while the logic behind it is in reset.
rx_lclkN may stop, and start again at any phase, only while no reset is
asserted and its sender sends nothing.

Core reset
~~~~~~~~~~

* Every core register returns to its reset value, and the contents of the
  banks are kept. Every request inside the unit is lost without a reply. A
  lost write may or may not have been performed.
* Both lanes' write sides are held in reset, so both elastic buffers are
  emptied.
* Both transmit lanes are idle with txN_pause high, lp_req_ready and
  lp_rsp_valid are low, and reg_ack is low, from the fourth core_clk edge
  after core_rst_n falls until the reset ends.
* After the reset, each transmit lane sends the reset marker as its first
  beat. txN_pause then falls under the rules of flow control.
* The local requester shares core_rst_n. Every local request without a
  reply when core_rst_n falls is lost, and so is a request taken in the
  edges before the port goes quiet. The requester retires them all.
* The local port takes requests again within 4 cycles of core_rst_n rising,
  and the register port too. The first local tag is 0.

Lane reset
~~~~~~~~~~

* The lane's elastic buffer is emptied and the beats in it are discarded.
  A write whose header was read but whose data beat was not is discarded
  without a reply.
* Requests that had left the buffer whole are performed and replied to on
  txN, in order. Then one reset marker is sent.
* txN_pause rises within 4 cycles of rx_lrstN_n falling and falls under the
  rules of flow control, so never before the marker has been sent.
* LANEn_DROPS is cleared. The other lane, the local port, the register port
  and the bus are not affected.

The marker is launched only after the core sees both sides of the lane out
of reset. A requester retires, at the marker, every request of that lane that
has no reply before it. Beats that reach the pins between the start of a reset and
16 cycles after the core sees both sides out of reset are discarded, so a
request still on the link when the reset began can never be performed after
the marker. Resets that overlap, or that the core sees before the marker of an
earlier one was sent, yield one marker.

Design-signal bus
-----------------

bus_out equals bus_in delayed by exactly two core_clk cycles. The stages have
no reset and are not affected by any reset, as long as core_clk runs.

Scan
----

In the functional mode scan_en is 0. With scan_en at 1, every flip-flop of
chain N shifts from scan_in[N] towards scan_out[N] on the chain's clock:
chain 0 on rx_lclk0, chain 1 on rx_lclk1, chains 2 to 9 on core_clk. Before
scan insertion, scan_out is 0.
