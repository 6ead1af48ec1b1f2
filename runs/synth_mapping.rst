Synthesis mapping for delay
===========================

The first netlist of the full RTL (commit cb473d3, QUEUE_DEPTH 4) was mapped by
ABC's default script, an area flow, with yosys's ripple-carry adders. Timed at
SS after gain buffering of the high-fanout nets, with ideal clocks and no wire
load, its worst core_clk path was 565 ps short of the 943 ps period. The adder
in the seeded hash sat behind the elastic buffer's read data as a chain of
MAJx2 cells, and the same cone fed the error counters of the register block.

::

   Startpoint: g_lane[1].u_rx.u_buffer.u_regfile
   Endpoint: u_registers.counter[1][10]$_SDFFCE_PN0P_
        239.8  239.8 v g_lane[1].u_rx.u_buffer.u_regfile/rdata_out[20] (fakeregfile_64x64)
         54.7  418.1 v _32839_/Y (MAJx2_ASAP7_75t_R)
         48.9  467.1 v _32840_/Y (MAJx2_ASAP7_75t_R)
         ...
              1451.9   data arrival time
              -564.5   slack (VIOLATED)

Synthesis now maps carries with the platform's Kogge-Stone map and runs ABC
with a delay-oriented script (``flow/abc.script``: ``dch``, ``map -B 0.9``,
then buffering and sizing). Both runs below use the same RTL and the same
timing script (``make synth-timing``).

.. list-table::
   :header-rows: 1

   * - mapping
     - standard cells
     - cell area (um2)
     - SLVT share
     - worst core_clk slack
     - front end slack
   * - area script, ripple carry
     - 24,050
     - 3,852.8
     - 5.5%
     - -564.5 ps
     - -424.7 ps
   * - delay script, Kogge-Stone
     - 28,304
     - 4,160.1
     - 13.0%
     - -105.2 ps
     - +10.8 ps

The cost is 18% more cells and 8% more area. The paths that remained
(error counters at -105 ps, the allocator to the SRAM pins at -3 ps) were
fixed in the RTL by registering the counter events and the bank grants. At
commit 843f44d the worst core_clk slack is +108 ps at depth 4.

The forwarded transmit outputs (txN_data, txN_valid, txN_ctl, txN_pause) show
-94 ps in every run and are left out of the table. With ideal clocks the
generated clock tx_fclkN has no branch delay, so these outputs can only be
judged after clock tree synthesis. Hold, wire load and clock skew were not
checked at this stage.
