Bench before the freeze
=======================

The next release recovers power and area on both levels, and its power
figures come from the workload run of the top's bench, so the bench was made
the one we want before the release starts. We made the workload's stimulus
reach its cases for any seed, put the two swept QUEUE_FULL cases on known
cycles, and went through every surviving mutant at both levels for a test at
the ports. The mutant counts did not rise: no survivor has a test of
specified behaviour that tells it from the design.

Workload seeds
--------------

Each seed was run once in the simulator on the bench of commit d52ebc1
(``make sim SIM_ARGS="+test=workload +seed=N"``); seed 1 also passes in the
sign-off's bench run. Events, marks and missed marks of heads
0 to 3; no head dropped an event.

.. list-table::
   :header-rows: 1

   * - Seed
     - Head 0
     - Head 1
     - Head 2
     - Head 3
     - Result
   * - 1
     - 53, 715, 52
     - 38, 735, 33
     - 46, 725, 43
     - 35, 730, 38
     - pass
   * - 2
     - 53, 715, 53
     - 35, 735, 31
     - 46, 720, 48
     - 35, 736, 32
     - pass
   * - 3
     - 53, 725, 42
     - 36, 732, 36
     - 47, 726, 41
     - 36, 734, 33
     - pass
   * - 4
     - 53, 725, 43
     - 37, 729, 38
     - 47, 719, 48
     - 36, 727, 41
     - pass
   * - 5
     - 53, 720, 48
     - 36, 726, 42
     - 46, 722, 45
     - 36, 734, 33
     - pass
   * - 6
     - 53, 717, 50
     - 34, 728, 40
     - 46, 722, 46
     - 34, 728, 39
     - pass
   * - 7
     - 53, 726, 42
     - 34, 738, 30
     - 46, 714, 54
     - 42, 731, 36
     - pass
   * - 8
     - 53, 713, 54
     - 37, 737, 31
     - 46, 715, 52
     - 33, 724, 43
     - pass

Before the change, seed 2 failed with "head 1 reported no event". Removing
head 1's bands makes the run fail on that message again, and leaving out the
unprinted mark and the dropout makes heads 1 and 3 fail on missed marks.
Head 1 crosses its threshold exactly at line 12, so it has no line to spare:
a change of DEFICIT_ON or LEAK that needs a deeper band than the labels allow
fails the run with a message that names the depth.

QUEUE_FULL cycles
-----------------

In the sign-off's bench run of the merge test, the read in the first cycle at
256 was met on probe line 5, event 1 (a read 415.91 cycles after beat 0 saw
256 with QUEUE_FULL set, one at 415.05 saw 255), and on three more events.
The clear on the last cycle at 256 was met on probe line 1, event 2 (a clear
at -3.79 cycles kept the bit), and a clear one period later cleared it. A
scratch copy of the host fan-out in which a clear beats a full queue fails
the new bench and passes the old one. The checks rest on a transfer on an
idle port being taken at a fixed point after its address phase, which the
bench cannot see at the ports.

Partition survivors
-------------------

At a release the partition's mutants are judged by the top's bench alone:
26 of 30 and 18 of 20 in control logic (27 of 30 with the partition's own
bench, which catches mutant 3). Each survivor was traced in simulation; none
of the verdicts below is a formal proof.

- 106 (control), the zone tracker's ready register left out of its busy
  term. A line with every zone mark left out, ending in peaks beyond zone 63's
  capture window, leaves its last peak alone in the ready register for up to
  three cycles. With the mutant, a swept BIST start is accepted five cycles
  earlier than in the design (3 refused trials against 8), and MISS_COUNT and
  MARK_COUNT read the same while BIST runs. A mark that a zone accepts holds
  the resampler at that zone's gate, so only a peak that no zone accepts can
  be the last work left, and it changes MISS_COUNT alone, before a host
  request or a BIST start reaches the tracker. What remains is DRAINED rising
  a few cycles early with the same data, and the specification does not give
  that cycle.
- 3, the front end's first-beat term inverted in its busy term. It differs
  only in the cycle of a write that clears RUN, where DRAINED can differ for
  one cycle while the host fan-out still holds that write, so no access or
  BIST start can sample the head then. The partition's bench catches it on
  ``mbist_drained``.
- 10, the clock inverted at the clock gate of the event FIFO's entry 24. The
  entry is written half a cycle early with the same data, since its write
  enable and data come from registers alone, and the FIFO never reads the
  entry that it writes.
- 12, the residual window's busy left out of the pipeline's busy. The window
  holds beats only while the front end holds a processed line or the
  resampler is out of IDLE, so the term adds nothing to DRAINED or RUNNING.
- 24, the resampler never releases two beats in a cycle. It only delays the
  resampler's progress through its offset limit: peak window occupancy and
  the cycles with ``pix_ready`` low were the same with and without the mutant
  in every run, and the line period stays 1,088 cycles.
- 96 (control), the BIST history left out of the head's BIST busy. The top's
  BIST busy stays high 32 cycles longer than the head's history, and the
  host fan-out refuses in that time exactly the requests that the head's
  guard covers.

The top's survivors are in ``runs/top_mutants.rst``.

Figures
-------

On the merged bench, all twelve runs pass, in 11 to 15 s of simulation
(``rtl_simulation_s`` of the sign-off's bench runs on a loaded machine),
with line coverage of 98.8 to 99.3% and branch coverage of 98.0 to 98.9%.
The whole runs in ``runs/signoff.csv`` give the figures of the released bench.
