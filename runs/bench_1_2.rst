Release 1.2 bench cases
=======================

Release 1.2 keeps an event that counts in the cycle of its counter's clear,
so the counter reads 1, and saturates LANE0_DROPS and LANE1_DROPS at 0xFFFF.
The bench gained three cases for these behaviours (commit 1043f70), and the
model's drop count now saturates. The cases and their patches are described
in Test Plan, Counter cases of release 1.2.

Faulty copies
-------------

Run bench_faults-1043f70 is ``make bench_faults`` on commit 1043f70. It took
35 minutes on 4 threads, nearly all of it in the seven builds. All six cases
passed on the RTL, and five ended in BENCH FAIL with their own message on
their faulty copies. The target then stopped on drops_saturate, whose
message did not match.

.. list-table::
   :header-rows: 1

   * - case
     - on the RTL
     - on the copy of release 1.1
   * - bypass_overtake, late_allowance, marker_in_reset
     - pass
     - fail with their messages, as before
   * - clear_event_local
     - pass, events count 3 edges after the accepting edge, 131,637 cycles
     - fail, both counters read 0000 after the aimed clear, from 0000 and
       from ffff
   * - clear_event_lane
     - pass, 13 clears a lane, 5 in the event's cycle, 131,930 cycles
     - fail, every clear in the event's cycle reads 0000
   * - drops_saturate
     - pass, both counters read ffff, then 0 after the reset, then 3
     - fail, but with the wrong count in its message

A few lines from the logs::

   clear_event_local: local ADDRESS_ERRORS reads 0000 after a clear in the cycle of its event, from ffff, expected 0001
   clear_event_lane: lane 0 FRAMING_ERRORS reads 0000 after a clear in the cycle of its event, from 0000, expected 0001
   drops_saturate: LANE0_DROPS reads 0080 after 65636 drops, expected ffff

The drop case sends its stray beats 32 at a time, so 65,664 beats were
dropped and not the 65,636 that its message named. Release 1.1 read 0x80,
which is 65,664 modulo 65,536, and the expected message failed to match.
The case now sends 65,664 beats and names that number, and the fault message
of bench.mk reads 0080. That change was not run.

In every calibration the lane event came 5 core edges after the first core
edge that followed the beat, on both lanes and over 131,930 cycles of drift
at 100 ppm, so every clear aimed at the event hit it. The case has not yet
been seen to miss and recover from a miss.

Other runs
----------

Run model-770aedc is ``make model`` on commit 770aedc (the models are the
same in 1043f70). rumur 2025.02.02 came from Debian's packages. All four
models passed: hash 349,616 states in 44 s, lane 983 states, message
5,689,031 states in 132 s, pipeline 126,016 states in 18 s.

Sign-off function checks
------------------------

Run ci-03fb21e is .ci/run on a clean clone of commit 03fb21e, which holds
the bench after the drop count fix. Its sign-off checks of lock, design,
bench, coverage and mutants all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ci-03fb21e
   * - accesses per 1,000 cycles, evenly hashed
     - 2,869
     - 2,869
   * - one bank, local and lane reply (cycles)
     - 22, 42
     - 22, 42
   * - uncontended reply (cycles)
     - 6
     - 6
   * - lines, branches
     - 100%, 100%
     - 100%, 100%
   * - mutants of the whole design, caught
     - 30 of 30
     - 30 of 30 (one by a hang, two equivalent)
   * - control mutants, caught
     - 18 of 20
     - 18 of 20 (two by a hang, one set aside)

The two control mutants that survive are those of release 1.1: the fill
index compare of the last local reply entry stuck at 1
(rtl/local_port.sv:116) and lane 1's reset term of pause stuck at 0
(rtl/rx_lane_read.sv:184). Neither has a better test yet.

After the drop count fix, ``make bench_fault_drops_saturate`` failed the
copy of release 1.1 with its message (LANE0_DROPS reads 0080 after 65664
drops, expected ffff), and ``make bench_on_rtl`` passed all six cases on the
RTL of commit 03fb21e.

Run bench_faults-37cc14d is ``make bench_faults`` on commit 37cc14d, which
holds the bench of release 1.2, in one run. It took 37 minutes on 4 threads.
All six cases passed on the RTL, and each ended in BENCH FAIL with its own
message on its faulty copy, so the target passed::

   bench_faults: each case passes on the RTL and fails on its faulty copy with the expected message
   BENCH FAIL at 224.424 ns: clear_event_local: local ADDRESS_ERRORS reads 0000 after a clear in the cycle of its event, from 0000, expected 0001
   BENCH FAIL at 120.694 ns: clear_event_lane: lane 0 FRAMING_ERRORS reads 0000 after a clear in the cycle of its event, from 0000, expected 0001
   BENCH FAIL at 62104.084 ns: drops_saturate: LANE0_DROPS reads 0080 after 65664 drops, expected ffff

On the RTL, clear_event_lane again aimed 13 clears a lane, of which 5 came
in the event's cycle, with the event 5 core edges after the beat every time.

Not run
-------

* Seeds other than 1.
