Integration Notes
=================

The unit ``dmu`` is delivered as one flat hard macro in ASAP7, 118.80 µm wide
and 142.56 µm high, with four fakeram_256x64 and five fakeregfile_64x64
macros inside. Signals are routed on M2 to M7 and the supply pins lie on M7,
so M8 and M9 are free over the whole block. The behaviour at the ports is
specified in Interface, and the structure, floorplan and clocking in Design
Specification.

These notes hand off release 1.3, commit c6edf6d. Its figures come from the
run signoff-fc17287, which is ``make signoff`` on commit fc17287 in a clean
checkout. Commit c6edf6d adds only testbench and plan changes to fc17287, so
the block and its views are those of the run, and the clean-checkout run
release-c6edf6d gave the same netlists, DEF and views byte for byte (the
GDS and SPEF apart from their date records). In its build folder
``make start`` built the routed block of release 1.1 from commit dffe2a4,
and ``make func_eco`` patched it with the functional ECO of release 1.3.
``make signoff`` then built the views of the patched block and ran
``signoff run`` and the project's own checks on it. The run ends in SIGNOFF
PASS and signoff/pending is empty, so the block is signed off. The macros
have typical-only timing and power models, so every figure on a path to or
from a macro pin, and the power and IR drop, are estimates.

Changes since release 1.2
-------------------------

Release 1.3 changes the rule by which a lane's front end takes a write, and
nothing else at the pins. The front end takes a write header from the
elastic buffer only once the beat after it is in the buffer too (Interface,
Receive lanes). A write whose data beat the sender holds back therefore
waits in the buffer, where STATUS.IDLE does not count it, and it is checked
and hashed under the map in force when its header is taken (Interface,
Register port). In release 1.2 the front end took the header at once and
held IDLE at 0 until the data beat came, so a map change could not finish
while the pause of a disabled lane held that beat back.

Interface also states, with no change of the design, that a disable acts
after the edge that performs the CONTROL write, when the sender sees pause,
how long a beat counts toward a full buffer, which waiting local replies
count for IDLE, the edge at which each error counts, that a write lost in a
core reset may have been performed, and when rx_lclkN may stop.

The two register behaviours of release 1.2 are kept (Interface, Register
port and Register accesses during traffic). A clear of an ADDRESS_ERRORS,
HEADER_ERRORS or FRAMING_ERRORS counter in the cycle in which that counter
counts an event keeps the event, so the counter reads 1, also from 0xFFFF.
LANE0_DROPS and LANE1_DROPS saturate at 0xFFFF, and a lane reset clears
them.

No port, pin, address, reset value, register timing, clock, crossing or scan
chain changes, and no flop or clock gate is added or removed. The block is a
new functional ECO on the routed block of release 1.1, made from the
synthesis of the release 1.3 RTL, so one patch carries both the counter
changes and the front end's change. It does not contain the patch of
release 1.2. In all, 349 cells were added (345 by the patch and 4 by its
repair), 260 cells that drove nothing any more were removed, and no cell
moved. Six cells of the start, one of them a hold cell, took a faster
threshold flavor of the same footprint in place, and 966 nets were routed
again, the 570 of the patch and the neighbours that the router moved
(runs/eco_1_3.rst).

Every view is written again from the patched block, and the top must take
all of them. The views of signoff-fc17287 were compared file by file with
those of release 1.2, built again from commit 3e5f89e for the comparison.

.. list-table::
   :header-rows: 1

   * - view
     - change
   * - LEF abstract, west-edge pin order, functional SDC
     - none, the files are byte for byte those of release 1.2
   * - shift SDC
     - the reference pin of core_clk, the register clock pin nearest the
       mean arrival, is g_source[1].u_crossbar.reply_data[61] in place of
       g_source[1].u_front_end.stage_valid. The 1,852 lines that name it
       change, and every value stays
   * - Liberty timing models
     - every arc within 1.0 ps of release 1.2, except ten arcs at SS, eight
       at TT and four at FF (below). 19 pin capacitances changed, by at most
       0.31 fF (rx1_data[42])
   * - netlist
     - 4,696,411 bytes against 4,688,716, with 33,185 standard cells against
       33,128 and the same nine macros
   * - SPEF, GDS
     - the cells and wires of the new patch

The Liberty files were compared arc by arc, table by table, for the max and
the min library of each corner. For every pin and check with an arc that
moved by more than 1.0 ps at some corner, the table gives the largest change
over its rise and fall arcs and both libraries. A positive change is a
larger constraint or a later output.

.. list-table:: Liberty arcs that moved by more than 1.0 ps (ps)
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - scan_in[1] setup, against rx_lclk1
     - +6.2
     - +4.5
     - +4.3
   * - scan_in[1] hold, against rx_lclk1
     - −5.9
     - −4.3
     - −3.4
   * - scan_out[1] clock to output, from rx_lclk1
     - −1.9
     - −1.2
     - −0.9
   * - reg_rdata[20] clock to output, from core_clk
     - +1.7
     - +1.1
     - +0.7
   * - reg_rdata[21] clock to output, from core_clk
     - +1.3
     - +0.9
     - +0.6

At every corner the largest change is that of the setup arc of scan_in[1].
The nets on these data paths keep the wiring of release 1.1 in both
releases, but the wires beside them are routed differently by the two
patches. The net from scan_in[1]'s port buffer to the first flop of lane
chain 1 holds 20.7 fF in dmu_SS.spef of signoff-fc17287, as in release 1.1,
against 19.4 fF in that of release 1.2, so its data reaches the flop later.
The output nets of the last flop of lane chain 1 and of
u_registers.reg_rdata[20] and [21] changed by 0.1 to 0.2 fF. The top must
check its setup on scan_in[1], reg_rdata[20] and reg_rdata[21] and its hold
on scan_out[1] again with the new models.

Hand-off views
--------------

``make views`` builds the views below into build/views from the final
database of the block, and ``make views_check`` compares them with the
extracted netlist. Both ran on the patched database in signoff-fc17287.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - rests on
   * - GDS
     - dmu.gds, the routed block, with the standard cells as instances and
       the nine macros as black boxes without layout
     - DRC and LVS of the block, which took the macros as their LEF pins
   * - LEF abstract
     - dmu.lef, the outline, signal pins on M4 and M5, the 11 VDD and 11 VSS
       straps on M7 as supply pins, and M1 to M7 and the threshold-voltage
       layers obstructed over the whole outline
     - the final database
   * - Liberty timing models
     - dmu_SS_max.lib and dmu_SS_min.lib, and the same pair at TT and FF,
       all in the functional mode
     - the extracted parasitics with the cell libraries of one corner per
       session, and the functional constraints without driving cells, port
       delays, loads, derates and forwarded clocks
   * - netlist
     - dmu.v, the final netlist without fill, decap and tap cells
     - the final database
   * - SPEF
     - dmu_SS.spef and dmu_FF.spef
     - one set of extraction rules, which the kit provides for every corner,
       so both files hold the same wire RC
   * - SDC
     - dmu_func.sdc and dmu_shift.sdc
     - the block's constraints, with the references that at_mean_arrival
       finds written out, so that they read in plain OpenSTA without the
       sign-off command's procedures, and in the shift mode scan_en held at
       the scan flops rather than at its port (Unconstrained endpoints)
   * - west-edge pin order
     - dmu_west_pins.txt, every west-edge pin from south to north, with its
       layer and offset
     - generated from the final database, and held by sign-off to the copy
       in the repository

The max library of a corner holds the latest arcs and the min library the
earliest, so the top must read the min libraries for hold. The models
contain no forwarded clocks. A generated clock on an output port would make
that port a clock pin of the model with arcs only to itself, so tx_fclk0 and
tx_fclk1 are deleted before the model is written, and each pin keeps its arc
from core_clk. The top must create both clocks again on the model's
tx_fclk0 and tx_fclk1 pins, generated from core_clk and divided by one, as
the hand-off SDC does on the block's ports.

``make views_check`` times the extracted netlist at each corner and compares
every setup, hold and clock-to-output arc of both libraries with it. It also
compares the pins of the LEF and of every library with the netlist's ports,
and the LEF's supply pins and obstructions with the block.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - TT
     - FF
     - run
   * - arcs compared, per library
     -
     - 3,240
     - 3,240
     - 3,240
     - make views_check in signoff-fc17287
   * - worst arc difference, model against netlist (ps)
     - 5
     - 0.1
     - 0.1
     - 0.1
     - make views_check in signoff-fc17287

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - relation
     - clocks
   * - core_clk
     - east edge, middle
     - 943 ps
     -
     - the core, the bus stages, the local and register ports and the
       transmit flops
   * - rx_lclk0, rx_lclk1
     - west edge, in the middle of the lane's receive pins
     - 943 ps ±100 ppm
     - asynchronous to core_clk and to each other
     - the capture flops and the write side of the lane's elastic buffer
   * - tx_fclk0, tx_fclk1
     - west edge, in the middle of the lane's transmit pins
     - 943 ps
     - generated from core_clk, divided by one
     - output, the timing reference of txN_*

A lane clock crosses into the core only through the Gray pointers and
synchronizers of its elastic buffer, so the chip needs no phase or frequency
relation between the lane clocks and core_clk beyond the ±100 ppm. In the
shift mode all three input clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
     - run
   * - core_clk insertion (ps)
     - 350
     - 332.2
     - 211.8
     - make clock_report in signoff-fc17287
   * - core_clk skew (ps)
     - 80
     - 70.6
     - 61.0
     - make clock_report in signoff-fc17287
   * - core_clk port registers from their mean (ps)
     - ±30
     - −27.5 to +19.0
     - −14.0 to +12.6
     - make clock_report in signoff-fc17287
   * - core_clk mean register arrival, the port reference (ps)
     -
     - 274.8
     - 162.2
     - signoff-fc17287
   * - core_clk slew at TT (ps)
     - 60
     - 53.1
     -
     - signoff-fc17287
   * - lane insertion, lane 0 and lane 1 (ps)
     - 150
     - 114.7 and 120.0
     - 69.7 and 72.7
     - make lane_report in signoff-fc17287
   * - lane skew, lane 0 and lane 1 (ps)
     - 25
     - 20.1 and 19.1
     - 12.9 and 13.1
     - make lane_report in signoff-fc17287

Forwarded clocks
~~~~~~~~~~~~~~~~

Each tx_fclkN is core_clk taken from the clock leaf of the lane's transmit
flops, through clock_forward and a few buffers, to its pin. Every bit of
txN_data, txN_valid, txN_ctl and txN_pause changes within ±60 ps of the
rising edge of tx_fclkN that launched it, at the block's pins. The receiving
side must:

* capture each beat with the tx_fclkN edge that left with it, delayed by
  about half a period (for example its falling edge), and never with the
  next rising edge, at which the following beat changes,
* carry tx_fclkN and the 67 outputs of its lane to the PHY on routes of
  matched delay, because the window holds at the block's pins only and any
  mismatch of the chip's routes adds to it,
* declare tx_fclkN in its constraints as a clock generated on the block's
  output pin from core_clk, divided by one, and check it against the data
  on the launching edge, as the hand-off SDC does (Design Specification,
  Modes and constraints). With the Liberty models that pin is the model's
  tx_fclkN pin.

The forwarded clock runs whenever core_clk runs, during reset and in the
shift mode too. The ±60 ps window holds in the functional mode only, and in
shift the transmit outputs are timed against core_clk. The lane report
measures both directions of each lane.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
     - run
   * - transmit offset, lane 0 (ps)
     - ±60
     - −40.3 to +22.6
     - −24.6 to +13.2
     - make lane_report in signoff-fc17287
   * - transmit offset, lane 1 (ps)
     - ±60
     - −38.4 to +20.3
     - −23.2 to +10.7
     - make lane_report in signoff-fc17287
   * - worst output setup and hold slack, txN_* (ps)
     - 0
     - +9.4 and +11.7
     - +18.8 and +27.4
     - signoff-fc17287
   * - receive spread, lane 0 and lane 1 (ps)
     - 50
     - 28.0 and 31.2
     - 13.6 and 14.4
     - make lane_report in signoff-fc17287
   * - receive setup and hold slack, worst lane (ps)
     - 0
     - +492.4 and +35.6
     - +529.1 and +36.6
     - make lane_report in signoff-fc17287

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - resets
   * - core_rst_n
     - east edge, just south of core_clk
     - every core register, and both lane write sides through a synchronized
       copy
   * - rx_lrst0_n, rx_lrst1_n
     - west edge, beside rx_lclkN
     - the write side of lane N, and the lane's state in the core

Each reset is asynchronous and active low, and enters every domain that it
resets through a synchronizer of two plain flops, which asserts and releases
it on that domain's clock. A reset therefore acts only while the clocks run,
and the control outputs take their reset values some edges after the reset
pin falls. The minimum reset length and those edge counts are given in
Interface, Resets. At power-up all three resets are held low together with
every clock running, which is the case that the four-state simulation
checks.

The resets may be asserted and released in any order, and may overlap.
After a core reset the block comes out in this order:

#. the core leaves reset, and the local port and the register port take
   transfers again,
#. each transmit lane sends the reset marker as its first beat,
#. each lane's write side accepts beats again, after a handshake with the
   core,
#. txN_pause falls, and only then may the lane's sender start.

A lane reset leaves the rest of the block running. Its lane sends the
replies of the requests that it had taken and then the marker, and txN_pause
falls only when the marker has been sent and the write side accepts beats
again. The edge counts of each step are in Design Specification, Resets.
The local requester must share core_rst_n, because every local request
without a reply is lost in a core reset. The bus stages have no reset and
carry on through every reset.

The four-state simulation (``make reset_xsim`` in signoff-fc17287, on the
netlist synthesized from the RTL of release 1.3 and on that RTL) found each
of the nine control outputs known at all 313 checked cycles.

Port budgets
------------

The budgets of the ports on core_clk count from the mean arrival of core_clk
at the block's registers, not from the core_clk pin. The procedure
at_mean_arrival of the sign-off command takes as reference the register
clock pin nearest that mean, and the hand-off SDC has that reference written
out. A chip whose registers next to the block are clocked at the same
arrival has exactly the budget below outside the block. The receive and
transmit budgets count from the lane's clock at the block's pins.

.. list-table:: Functional mode
   :header-rows: 1

   * - interface
     - ports
     - reference
     - input max and min (ps)
     - output max and min (ps)
   * - receive lane N
     - rxN_data, rxN_valid, rxN_ctl
     - rx_lclkN at its pin
     - 380 and 80
     -
   * - transmit lane N
     - txN_data, txN_valid, txN_ctl, txN_pause
     - tx_fclkN at its pin, same edge
     -
     - −60 and +60
   * - local port
     - lp_*
     - core_clk, mean register arrival
     - 380 and 0
     - 380 and 0
   * - register port
     - reg_*
     - core_clk, mean register arrival
     - 470 and 0
     - 470 and 0
   * - bus
     - bus_in, bus_out
     - core_clk, mean register arrival
     - 470 and 0
     - 470 and 0
   * - scan, core chains
     - scan_en, scan_in[9:2], scan_out[9:2]
     - core_clk, mean register arrival
     - 377.2 and 0
     - 377.2 and 0
   * - scan, lane chains
     - scan_in[N], scan_out[N] for N = 0, 1
     - rx_lclkN, mean register arrival
     - 377.2 and 0
     - 377.2 and 0
   * - resets
     - core_rst_n, rx_lrst0_n, rx_lrst1_n
     - none
     - at most 943 inside the block, clock latency ignored, no hold check
     -

scan_en is held at 0 in the functional mode. In the shift mode scan_en is
held at 1, every other port except the resets has 4,000 ps (40% of the
10 ns period) in and out with a minimum of 0, and the resets keep their
943 ps bound. Shift budgets count from the mean register arrival of rx_lclk0
for the lane 0 inputs and scan port 0, of rx_lclk1 for the lane 1 inputs and
scan port 1, and of core_clk for every other port, the transmit outputs
included. Both modes take 28 ps of setup and 8 ps of hold uncertainty, a
BUFx4_ASAP7_75t_R driving every input and 10 fF on every output.

Unconstrained endpoints
-----------------------

OpenSTA's check_setup, run on the netlist with either hand-off SDC, lists
the endpoints below as unconstrained. ``make views`` runs the same check as
it reads each SDC back, and stops on any endpoint outside these two classes.
The counts are those of ``make views`` in signoff-fc17287.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - functional
     - shift
     - reason
   * - forwarded clock outputs
     - tx_fclk0, tx_fclk1
     - 2
     - 2
     - Each port is the source of the generated clock of the same name and
       carries no data, so it has no output delay. The transmit outputs are
       timed against it (Forwarded clocks).
   * - reset synchronizer inputs
     - the D pin of the first flop of u_core_reset, and of
       u_core_rst_in_lane, u_lane_rst_in_core and u_lane_rst_in_lane in
       each lane
     - 7
     - 7
     - The resets are asynchronous, so their ports have no input delay and
       no clocked arrival reaches these pins. set_max_delay bounds every
       path from the reset ports to 943 ps without a hold check (Port
       budgets), and report_checks times these paths against that bound.

For the same reasons check_setup reports the three reset ports as inputs
without an input delay, and tx_fclk0 and tx_fclk1 as outputs without an
output delay.

The block's own shift constraints hold scan_en at 1 at its port. scan_en is
also the test enable of the 78 clock gates (ICGx1_ASAP7_75t_L), whose
Liberty model carries the rising edge from CLK to GCLK only on an arc
without a condition. OpenSTA drops such an arc when another arc between the
same pins is enabled by a constant, as it is with the test enable at 1, so
the 5,025 registers behind the gates (``make power_classes`` in
signoff-fc17287) see only the falling edge of core_clk and launch nothing.
With scan_en held at the port, the shift mode has 5,057 more unconstrained
endpoints, those that these registers drive: 5,020 scan inputs,
scan_out[2], [3], [5], [8] and [9], and the 32 reg_rdata outputs (``make
views_sdc_test``, which holds scan_en at the port of the hand-off shift SDC,
run on the views of signoff-fc17287). The hand-off shift SDC therefore holds
scan_en at 1 at the SE pins of the 7,959 scan flops and leaves the gates'
test enables free. scan_en then has an input delay of 4,000 ps max and 0 min
from the mean register arrival of core_clk, which times it into the gates.
A chip-level shift analysis in OpenSTA that holds scan_en at a port will
lose the same edges, and must hold it at the block's scan flops instead. In
the functional mode scan_en is 0, the gates keep their rising arc, and the
same scan paths are timed for hold.

Design-signal bus
-----------------

bus_out equals bus_in delayed by exactly two core_clk cycles, through two
256-bit register stages that have no reset. The chip counts these two cycles
in its own bus timing. In the shift mode the stage flops are on scan chains,
so bus_out follows the chains and not bus_in. Each bit enters on the north
edge and leaves on the south edge at the same x, and runs straight down the
channel between the bank columns. The stages are fixed arrays in that
channel, so that the input path, the stage-to-stage path and the output path
each cross about a third of the block.

.. list-table::
   :header-rows: 1

   * - stage
     - rows, from the south edge (µm)
     - run
   * - 1
     - 90.99 to 97.74
     - signoff-fc17287
   * - 2
     - 44.82 to 51.57
     - signoff-fc17287

Pins
----

The west edge carries the two lanes on M4. Lane 1 takes the south half and
lane 0 the north half. In each half the transmit pins lie at the outer end
and the receive pins towards the middle, and each lane clock sits in the
middle of its own data pins. Within each group the pins run from south to
north in the order below, about 0.53 µm apart, each 0.2 µm by 0.024 µm.

.. list-table:: West edge, from south to north
   :header-rows: 1

   * - group
     - pins in order
     - centres (µm from the south edge)
   * - transmit lane 1
     - tx1_data[0] to [31], tx_fclk1, tx1_data[32] to [63], tx1_valid,
       tx1_ctl, tx1_pause
     - 0.252 to 35.388, tx_fclk1 at 17.052
   * - receive lane 1
     - rx1_data[0] to [31], rx_lclk1, rx_lrst1_n, rx1_data[32] to [63],
       rx1_valid, rx1_ctl
     - 35.916 to 71.004, rx_lclk1 at 52.668
   * - receive lane 0
     - rx0_data[0] to [31], rx_lclk0, rx_lrst0_n, rx0_data[32] to [63],
       rx0_valid, rx0_ctl
     - 71.532 to 106.668, rx_lclk0 at 88.332
   * - transmit lane 0
     - tx0_data[0] to [31], tx_fclk0, tx0_data[32] to [63], tx0_valid,
       tx0_ctl, tx0_pause
     - 107.196 to 142.284, tx_fclk0 at 123.948

The exact offsets are those of the pin order view. The other edges carry the
following pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
   * - east, south half
     - M4
     - from the south corner, scan_out[0] to [9], scan_in[0] to [9],
       scan_en, reg_rdata, reg_ack, reg_wdata, reg_addr, reg_write, reg_req,
       core_rst_n
   * - east, middle
     - M4
     - core_clk at 71.292 µm
   * - east, north half
     - M4
     - from the middle, lp_rsp_valid, lp_rsp_ready, lp_rsp_data,
       lp_req_valid, lp_req_ready, lp_req_data
   * - north
     - M5
     - bus_in[0] to [255] from west to east, at x = 41.052 + 0.144·i µm
   * - south
     - M5
     - bus_out[0] to [255], each below its bus_in bit

Buses run from their least significant bit. The pin positions are those of
signoff-fc17287, unchanged since release 1.0.

Supply and IR drop
------------------

The block's supply pins are its M7 straps, which run north to south over
the whole core. There are 11 VDD and 11 VSS straps, each 0.544 µm wide, from
y = 2.151 µm to 140.409 µm. The VDD straps lie at x = 5.260 + 10.8·k µm and
the VSS straps at x = 4.588 + 10.8·k µm (left edges, k = 0 to 10). The
chip's grid must connect to every strap.

The static IR drop of the block is measured from these pins with ideal
supplies at 0.70 V. Because the drops of the levels add, the chip's own drop
from its supply down to these pins must stay within the 3% per rail less the
block's share below.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - value
     - run
   * - static IR drop, VDD
     - 3%
     - 1.50% (10.5 mV), at the lane 1 elastic buffer
     - signoff-fc17287
   * - static IR drop, VSS
     - 3%
     - 1.49% (10.4 mV), at the local reorder buffer
     - signoff-fc17287
   * - power of the workload run at TT
     -
     - 74.9 mW, of which 58.9 mW in the macros
     - signoff-fc17287

Sign-off takes the macro power from the macros' typical-only Liberty under
the activity of the workload run (3.0 to 3.1 mW per fakeram_256x64 and 5.8
to 5.9 mW per fakeregfile_64x64) and adds to each instance the
specification's estimate of 2.5 mW and 1.5 mW, about 5.5 mW and 7.3 mW per
macro in all. The IR drop therefore rests on more macro power than either
source gives alone.

Scan chains
-----------

Every flip-flop of the block is on one of ten chains, ordered along the
clock tree after it is built, so the order of the flops in a chain holds for
this database only. A chain never mixes clock domains. Each scan flop drives the
next through its inverting output, so a chain with an odd number of flops
inverts. The scan ports lie on the east edge, and the lane chains shift on
the lane clocks, so in test the chip must drive rx_lclk0 and rx_lclk1 at the
shift rate as well as core_clk. Shift runs at 100 MHz with scan_en at 1.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
     - inverts
   * - 0
     - rx_lclk0
     - scan_in[0], scan_out[0]
     - 195
     - yes
   * - 1
     - rx_lclk1
     - scan_in[1], scan_out[1]
     - 195
     - yes
   * - 2 and 3
     - core_clk
     - scan_in[N], scan_out[N]
     - 946 each
     - no
   * - 4
     - core_clk
     - scan_in[4], scan_out[4]
     - 947
     - yes
   * - 5 to 9
     - core_clk
     - scan_in[N], scan_out[N]
     - 946 each
     - no

The lengths come from ``make scan_shift`` on the patched database in
signoff-fc17287, which shifted 256 bits through each of the ten chains. The
ECO kept every chain and its order as in release 1.1.

What was not run
----------------

* The hand-off views were checked against the block's own netlist only,
  and no chip-level timing run has read the Liberty models or the SDC.
* The duty cycle of tx_fclkN at its pin was not measured, although a
  receiver that samples on the falling edge depends on it.
* DRC ran the rule deck on 36 of the die's 180 windows. Its 15,593 markers
  lie in 14 rules that stock blocks break too and were not judged. The kit
  has no LVS deck, so LVS traced the metal to the cell pins without device
  extraction, and no antenna rules, so antennas were not checked.
* The IR drop is static. No dynamic drop was analysed, and the power leaves
  out glitches, because the activity comes from a simulation without cell
  delays.
* The crossings inside fakeregfile_64x64 are not seen by the crossing
  check, and the shift mode was not searched for crossings.
* The lane and clock reports run at SS and FF only. Sign-off checks the
  transmit window at TT as well.
