Routing and the first whole sign-off runs
=========================================

The block is routed on M2 to M7 with the clock nets on M5 and M6. Global
routing ends with no overflow (25% of the resources used), and detailed
routing converges to no violation in six iterations, about ten minutes on
eight threads. The database, DEF, netlist and SPEF are written by
``make finish``, and the GDS is streamed with the platform's layer map, the
cells kept as instances and the two macros as black boxes. Sign-off is
``make signoff``, which runs ``signoff run signoff/dmu.toml`` into
build/signoff_full.

First run
---------

The first run, on the flow at 6d456f8, failed eleven checks. Three causes
explained all of them.

Scan stitching moved each scan_out port onto its chain but left the tie and
buffer that had held it low on a net that still carried the port's name. The
written netlist merged that net with the port, so scan_out[6] shorted a
constant onto the QN of u_registers.access_data[25]. Equivalence, the RTL
comparison and every gate-level test failed on register bits 5 and 25, and
power and IR drop could not run without the workload.

::

   fail drivers: 10 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   fail registers: 11 of 7959 registers' next states differ from the synthesised netlist
   fail final/test=workload: ... register 010 reads 32721075, expected 30721055 (mask ffffffff)

The functional constraints left scan_en free, so sign-off timed its 40%
input budget into every scan enable pin. The budget counts from the mean
core_clk arrival, and the crossing bound into the lane flops ignores only the
capture latency.

::

   fail setup/func/SS: -0.33152 ns (at least 0), scan_en to g_lane[0].u_rx.u_write.ctl_bits[48]$_DFFE_PP_/SE; 4977 of 24663 endpoints miss

Five registers of one bank queue's payload sat far from their tree buffer
and arrived up to 57 ps after the mean, which broke the port-register band
(47 ps) and the clock slew limit at TT (150 ps at one pin, against 60).

The fixes were the removal of the leftover tie buffers, a BUFx2 on each scan
port that reached a flop directly, scan_en held at 0 in func (the flow frees
it again for shift hold repair), and a step in the tree stage that moves
registers more than 35 ps late to a nearby net whose registers arrive near
the mean.

Second run
----------

The second run, on the flow at 90775d6, passed 25 checks, including
equivalence, the gate-level tests, DRC, LVS, power and IR drop. Three misses
remained.

::

   fail setup/func/SS: -0.014003 ns (at least 0), lp_rsp_ready to u_local.reply_entry[0][12]$_DFFE_PP_/D; 20 of 16654 endpoints miss
   fail slew/func/TT: 70.767 ps (at most 60), g_source[1].g_queue[1].u_queue.g_entry[2].value[78]$_DFF_P_/CLK; 20 of 7959 pins over
   fail slew/func/FF: 17 pins over; worst _40176_/A 0.3292 ns (at most 0.32)

The setup miss was 16 ps that the global route estimate had not shown
(+1.0 ps there). The clock slew came from clock gate leaves of eight
registers spread over the queue's payload. The data slew came from one net
of 91 loads, which read 250 ps on the global route estimate and 329 ps once
extracted. Setup repair at global route now keeps 20 ps of margin and slew
repair 30%, and the tree stage splits each leaf whose slowest clock pin
passes 45 ps on placement estimates.

Third run
---------

The third run is on the RTL frozen at 143a93e and the flow at 633661b, which
also adds the receive delay cells. The database is built by ``make gds``
from synthesis, and the run is recorded in runs/signoff.csv. All checks
but one pass, with the figures below from report.json.

::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.009524 ns (at least 0), g_source[1].g_queue[0].u_queue.read_select[2]$_SDFFE_PN0P_/QN
           to g_bank[0].u_bank.u_bank.u_sram/wd_in[39]; 5 of 16654 endpoints miss, by 0.02121 ns in all
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF FAIL dmu (not signed off): 27 passed; failed: slack

The remaining miss is on the write data of bank 0. Hold repair met the
fakeram's 50 ps hold at FF with three HB4 cells in series on the path, which
cost about 400 ps at SS. The global route estimate read -2.2 ps there and
the extracted routes -9.5 ps. Hold at FF is met by only 0.3 ps. The row
stands in signoff/pending. A hold repair that takes the delay from smaller
cells beside the macro pins, or a setup repair on extracted parasitics after
routing, is the next step.

The project's own checks pass on the same database: the lane report (receive
spread 15.2 and 13.4 ps at SS, transmit offset -38.7 to +28.9 ps, lane
insertion 100 to 112 ps and lane skew 14 to 15 ps), the clock report (core
insertion 314.8 ps and skew 73.2 ps at SS, port registers -26.8 to +19.7 ps
from their mean), the scan shift through all ten chains, the four-state reset
simulation and the SLVT share (9.5%).

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - core skew SS / FF (ps)
     - clock slew TT (ps)
     - failed checks
   * - first
     - -331.5
     - -4.2
     - 85.5 / 72.7
     - 150.4
     - 11
   * - second
     - -14.0
     - +1.1
     - 52.1 / 36.7
     - 70.8
     - 3
   * - third
     - -9.5
     - +0.3
     - 65.6 / 51.6
     - 55.4
     - 1
