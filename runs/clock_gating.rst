Clock gating at its cause
=========================

Release 1.0's partition netlist had 43 clock gates for 1,596 register bits,
35 of them instantiated in the RTL (the event FIFO and the pixel input) and
8 inferred for 44 bits, while 3,273 bits held their value through an enable
multiplexer. The units synthesized alone, or the whole partition synthesized
with the units' constraints (``flow/constraints/units/unit.sdc``), got 579
inferred gates. The top had 3 gates for 15 bits.

Cause
-----

Synthesis keeps an enable as a multiplexer when the register's clear is not
timed to its clock, and a clear reached by a path with a timing exception
counts as untimed. Every register's clear is the reset synchronizer's
output, ``test_mode ? rst_n : stage2``, so the two exceptions on its inputs
in the partition's flow constraints each stop the inference for the whole
partition:

- ``set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.35`` in
  ``ports.sdc``, the asynchronous bound of the reset;
- ``set_max_delay 40.0 -from [get_ports test_mode]`` in ``flow.sdc``, which
  relaxed test_mode to the shift period for repair.

The ``set_false_path -hold`` lines on both ports do no harm. The synthesis
log reports the cause in its gating line (``SEQ-011``): "8 clock gates for
44 bits ... 81 with a late or untimed enable".

We found the lines by synthesizing the partition from the same RTL with one
constraint changed at a time (cells and area by the synthesis estimate):

.. list-table::
   :header-rows: 1

   * - Constraints
     - Inferred gates
     - Bits behind them
     - Cells
     - Area um2
   * - ``flow.sdc`` of release 1.0 and revision 3
     - 8
     - 44
     - 31,337
     - 983,332
   * - ``unit.sdc``
     - 579
     - 3,331
     - 26,263
     - 947,544
   * - ``unit.sdc`` and the rst_n bound
     - 8
     - 44
     - 31,690
     - 988,071
   * - ``unit.sdc`` and the 40 ns test_mode bound
     - 8
     - 44
     - 31,578
     - 985,627
   * - ``flow.sdc`` without the test_mode bound
     - 8
     - 44
     - 31,114
     - 981,863
   * - ``flow.sdc`` without the rst_n bound (rst_n untimed)
     - 8
     - 44
     - 30,909
     - 980,368
   * - ``flow.sdc``, rst_n bound only to the synchronizer
     - 8
     - 44
     - 31,114
     - 981,863
   * - ``flow.sdc``, test_mode held at 0 by case analysis
     - 8
     - 44
     - 31,308
     - 983,975
   * - ``flow.sdc`` without both, rst_n timed as a port
     - 579
     - 3,331
     - 26,312
     - 947,448

Naming rst_n as the reset input in the synthesis script did not help while
either bound stood. Leaving rst_n with no input delay at all made the clear
untimed too, so the reset has to be timed as a port.

Fix
---

The flow's constraints (``flow.sdc``, which synthesis and layout read) now
state both paths as timed ports:

- rst_n has an input delay of 4.35 ns against the mean clock arrival, half
  the period, the same bound as before, and no hold check;
- test_mode keeps its port budget of 4.5 ns from ``ports.sdc`` (the
  sign-off's port table gives the same) and loses only its hold check.

The sign-off modes still bound rst_n as an asynchronous input, as the
sign-off's rules for asynchronous inputs ask, so that bound moved to
``reset.sdc``, which the four mode files read. The top had the same cause
(its rst_n, hresetn and trst_n bounds and its 40 ns test_mode bound) and
the same fix, with ``resets.sdc`` for the modes.

Synthesis then splits a set of registers with one enable into gates of at
most six bits by default, which left three gates of two and three bits. We
set the split to four to seven bits, so every inferred gate serves at least
four registers and drives them directly with about 30 fF of load.

Result
------

Synthesis of the partition (same RTL as revision 3):

==========================  ===========  =======
Figure                      Revision 3   Now
==========================  ===========  =======
Clock gates                 43           562
Inferred gates              8            527
Bits behind a gate          1,596        4,899
Cells                       31,337       26,186
Area, um2                   983,332      945,739
Estimated slack, ns         +0.03        +0.05
==========================  ===========  =======

At the top: 48 gates for 275 of 629 bits, 2,235 cells (2,665 before).

On a first layout of this netlist at the revision 3 outline with the stock
tree builder (trial L1 in ``runs.csv``), ``make baseline`` found 4,899 bits
(74.7%) behind a gate, 62 (0.9%) behind a multiplexer and no group of 32
bits or more behind a multiplexer alone; the partition took 18.39 mW at
typical on the workload (28.17 mW in the baseline), and the sign-off's
power check gave 22.87 mW (39.15 mW). The stock tree grew to 2,248 buffers
and inverters in 23 levels on the gated netlist, which the designed tree
replaces (``runs/clock_tree.rst``).

Not checked here: the gate count at the top with the partition's new
timing view, which the top's synthesis reads (``runs/power_recovery.rst``
has the final figures).
