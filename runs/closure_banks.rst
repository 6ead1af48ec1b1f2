Bank clocks and the ECO stage
=============================

The third whole run (signoff-633661b) missed setup at SS in func by 9.5 ps on
the write data of banks 0, 1 and 2. ``make bank_report`` on that database,
with sign-off's extracted parasitics, gives the bank clocks against the mean
core_clk register arrival and the worst path into each pin class of each
bank. The setup figures are at SS and the hold figures at FF. Cells counts the
HB delay cells on the worst path.

::

   bank   clock ps pins       setup ps  cells    hold ps  cells  worst hold from
   0         +19.1 wd_in          -9.5      3        9.0      0  g_source[2].g_queue[0].u_queue.g_entry[0].value[27]
   1          +5.9 wd_in          -6.1      3        4.5      0  g_source[2].g_queue[1].u_queue.g_entry[2].value[62]
   2         +12.9 wd_in          -2.5      3        7.5      0  g_source[1].g_queue[2].u_queue.g_entry[2].value[52]
   3          +2.1 wd_in          57.3      2        3.9      0  g_source[0].g_queue[3].u_queue.g_entry[1].value[6]

The clock column is the SS figure. The paths that bound hold start at the queue
entry registers, which sit behind their clock gates and arrive about 20 ps
before the mean at FF, and end at a bank clock that arrived 4 to 12 ps after
it. Hold repair met the macro's 50 ps hold with HB4 cells at the outputs of
the shared AO221 mux stages, so the same cells sat on the setup path from the
queue's read select, three of them (about 400 ps at SS) on the worst one:

::

   place3586/Y (BUFx5_ASAP7_75t_L)           93.77   572.43
   _44040_/Y (OAI22x1_ASAP7_75t_R)           72.38   644.82
   hold7572/Y (HB4xp67_ASAP7_75t_R)         114.58   759.39
   _44041_/Y (AO221x1_ASAP7_75t_R)           55.13   814.52
   hold7573/Y (HB4xp67_ASAP7_75t_R)         107.91   922.43
   _44045_/Y (AO221x1_ASAP7_75t_SL)          41.94   964.37
   hold7574/Y (HB4xp67_ASAP7_75t_R)         179.85  1144.22
   g_bank[0].u_bank.u_bank.u_sram/wd_in[39]          1147.14
                                           -9.52   slack (VIOLATED)

The read path from each bank had over 390 ps of setup slack at SS, and the
tree's earliest register arrived 34 ps before the mean. A bank clock moved
ahead of the mean therefore buys its hold from the tree (one picosecond of
clock for one of hold, where a delay cell costs about three at SS for one at
FF), and takes that time from a read path that has room, without widening the
skew as long as it stays after the earliest register.

Fix
---

The tree stage now feeds each bank clock buffer from one or two levels above
its nearest leaf and picks the size (BUFx4 to BUFx16f) whose arrival at SS on
placement estimates lies nearest the register mean plus BANK_CLOCK_OFFSET_PS,
and never before the earliest register. Margins of every repair step are flow
settings with their reasons (flow/config.mk), and ``make eco`` repairs slew,
setup and hold once more on the extracted routes before fill.

First run, offset -25 ps
------------------------

With the target at -25 ps (bounded by the earliest register plus 3 ps), the
routed bank clocks came 34 to 41 ps before the mean at SS, about 20 ps further
ahead than the placement estimate put them. No hold cell is left on any bank
input's worst path.

::

   bank   clock ps pins       setup ps  cells    hold ps  cells  worst hold from
   0         -34.4 wd_in         141.4      0       10.5      0  g_source[0].g_queue[0].u_queue.g_entry[0].value[9]
   1         -35.0 wd_in         164.8      0       10.8      0  g_source[0].g_queue[1].u_queue.g_entry[0].value[20]
   2         -35.0 wd_in         134.7      2       10.8      0  g_source[2].g_queue[2].u_queue.g_entry[2].value[63]
   3         -40.9 wd_in         102.2      2        8.6      0  g_source[2].g_queue[3].u_queue.g_entry[1].value[36]

Sign-off's timing checks (``signoff run --only timing``) passed with setup
+19.7 ps at SS on register paths, +3.6 ps on the transmit outputs and hold
+4.7 ps at FF. The ECO stage found five hold endpoints on scan inputs and
inserted four cells. The clock report, though, read a core skew of 78.7 ps
against 80: bank 3, at 239.5 ps, had become the earliest sink, 6.6 ps ahead of
the earliest register.

Second run, offset -10 ps
-------------------------

The target moved to -10 ps, which on the routed block put the bank clocks 29
to 34 ps before the mean at SS, next to the earliest register (248.4 ps), and
the core skew came back to 71.2 ps. Bank 3's write data keeps the thinnest
hold at FF, 7.3 ps, with no delay cell on the path.

::

   bank   clock ps pins       setup ps  cells    hold ps  cells  worst hold from
   0         -32.9 wd_in          53.2      2       10.5      0  g_source[0].g_queue[0].u_queue.g_entry[0].value[6]
   1         -34.3 wd_in         163.7      0       10.6      0  g_source[0].g_queue[1].u_queue.g_entry[1].value[17]
   2         -33.9 wd_in         143.2      2       11.7      0  g_source[1].g_queue[2].u_queue.g_entry[0].value[38]
   3         -29.2 wd_in         127.2      2        7.3      0  g_source[2].g_queue[3].u_queue.g_entry[0].value[46]

The ECO stage read 29.6 ps of setup at SS and 1.8 ps of hold at FF on the
extracted routes, 8 ps less hold than the global route estimate, and put in
three hold cells. Its first detailed route stopped on a pin without an access
point beside one of them:

::

   [ERROR DRT-1231] Pin g_source\[0\].g_queue\[1\].u_queue.g_entry\[1\].value\[71\]$_DFF_P_/SE does not have access point

The stage now removes the wires of that instance's nets and routes again, up
to four times. The second attempt routed with no violation. The transmit
window stays the thinnest margin: the last branch buffer's size was tried
from BUFx2 to BUFx6f on placement estimates, and BUFx4, the size before, was
best, while routing widened the data's spread at SS by about 6 ps on both
sides.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS, registers (ps)
     - setup SS, transmit (ps)
     - hold FF, func / shift (ps)
     - core skew SS (ps)
     - port band SS (ps)
     - bank write setup SS, worst (ps)
   * - signoff-633661b
     - -9.5
     - +3.2
     - +0.3 / +0.3
     - 73.2
     - -26.8 to +19.7
     - -9.5
   * - first, offset -25
     - +19.7
     - +3.6
     - +5.3 / +4.7
     - 78.7
     - -27.4 to +19.4
     - +102.2
   * - second, offset -10 (flow 7cb1493)
     - +25.8
     - +2.8
     - +5.1 / +4.7
     - 71.2
     - -26.4 to +18.3
     - +53.2

The figures of the first two runs come from ``signoff run --only timing``
and the project's clock and bank reports on each run's database. The
extracted hold at FF stays at about 5 ps because the ECO stage repairs to its
5 ps margin and no further, and the thinnest shift-mode hold (+4.7 ps) is on
a receive capture flop, rx0_data[58], whose delay cell the tree stage sizes
for the lane's spread.
