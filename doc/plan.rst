Shimla-SDT plan
===============

Shimla-SDT finds print streaks for a four-head printbar in IHP SG13G2 at
115 MHz. Each head's camera stream enters its own copy of the hardened
partition ``sdt_head``, placed four times as ``u_head0`` (north) to
``u_head3`` (south). A head subtracts the job's expected density from the
pixels, measures where its comb marks land, maps the residuals onto the
2,048-nozzle grid and integrates each nozzle's ink deficit. A nozzle whose
deficit crosses its threshold raises an event. The top level ``shimla_sdt``
merges the four event streams into one queue and carries the AHB-Lite
register port, memory BIST and the JTAG TAP.

What is seen at the ports and registers, and the bit-exact arithmetic, are
given in the interface specification (Shimla-SDT interface). These notes give
the structure behind it, the sizes and margins with their derivation, the
floorplan, clocking and power. Figures that rest on an estimate are marked as
such. They are replaced by measured figures as the runs come in.

Pipeline of one head
--------------------

A line is 2,048 pixels, sent as 1,024 beats of two pixels. The receiver leaves
at least 64 idle cycles after each line, so a head sees one line every 1,088
cycles at full rate. Every stage handles two pixels or two nozzles a cycle,
and the data flows west to east through the partition.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
     - Storage
   * - Pixel input
     - ``sdt_pixel_in``
     - two-entry registered skid buffer at the west edge, ``pix_ready`` from
       a flop
     - flops
   * - Front end
     - ``sdt_front_end``
     - counts beats, reads one density word every second beat (four pixels
       a word), forms 9-bit signed residuals
     - density SRAM, 512x32
   * - Comb peak finder
     - ``sdt_comb_finder``
     - finds the local maximum of positive residuals above the threshold and
       fits a parabola for the sub-pixel offset, with a short divider
     - flops
   * - Zone tracker
     - ``sdt_zone_tracker``
     - assigns peaks to zones in line order within the capture window and
       runs each zone's second-order loop (phase and scale)
     - zone SRAM, 64x64
   * - Residual window
     - ``sdt_residual_window``
     - delays residuals by a fixed 18 beats, then holds the tap window
     - flops
   * - Resampler
     - ``sdt_resampler``
     - nozzle position accumulator and a ``TAPS``-tap polyphase filter over
       32 phases, two nozzles a cycle
     - flops
   * - Deficit integrator
     - ``sdt_deficit_integrator``
     - leaky deficit sum and hysteresis per nozzle, read on port B and
       written back on port A
     - two deficit SRAMs, 512x32 two-port
   * - Event output
     - ``sdt_event_out``
     - event FIFO that takes two events a cycle, drops and counts when full
     - flops
   * - Head registers
     - ``sdt_head_regs``
     - control, thresholds, gains, counters, host access to the memories
     - flops

The resampler places nozzle n of zone z at phase(z) + (n − 32z) · scale(z)
pixels. One accumulator adds 2 · scale each cycle and reloads the zone's phase
at each zone boundary, and this add-and-reload closes in one cycle. The
resampler keeps the current and the next zone's state in registers and reads
the zone SRAM once for each zone.

Each nozzle's deficit state is 16 bits, two nozzles to a word. Nozzle pairs
alternate between the two deficit SRAMs, so each sees one read and one write
every second cycle. Every word is touched once a line, so the read-modify-write
never meets its own write. Every SRAM output is registered beside its macro
with no logic in front of the register (see Memories).

Line timing
~~~~~~~~~~~

At full rate the 1,024 beats of a line leave the front end in 1,024
consecutive cycles, and the receiver's 64 idle cycles follow. The resampler
needs exactly 1,024 cycles for the 2,048 nozzles, whatever the tap count.

A residual becomes usable as a tap 18 cycles after it left the front end,
which is 18 beats at full rate. The resampler starts a line when nozzle 0's
newest tap is 18 beats old, and takes each later pair once the newest tap of
its even nozzle is 18 beats old (the odd nozzle's taps have then arrived).
Pixels before the line count as part of beat 0 and pixels past it as part of
beat 1023. Counting the age in cycles lets the window drain in the line gap,
and a pause of ``pix_valid`` only lets the resampler catch up.

Within the supported range (see Scale, wander and the residual window) the
window never fills, so ``pix_ready`` stays at 1, and the resampler finishes
each line before the next line's first beat. A line therefore takes exactly
the receiver's 1,088 cycles.

The zone update loop
--------------------

The comb mark of zone z is printed by the zone's first nozzle (32z), so the
mark reaches the head ahead of every nozzle of its zone, and nozzle 32z is
always the even nozzle of its pair. Cycle 0 is the cycle in which the residual
of the mark's last pixel (the one after the maximum) leaves the front end. It
enters the comb finder and the residual window in that cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - local maximum and threshold test
   * - 2 to 3
     - parabola numerator and denominator
   * - 4 to 9
     - sub-pixel division, 6-bit fraction
   * - 10
     - measured position, and the predicted position from the tracker's
       registers
   * - 11
     - error and capture-window test
   * - 12 to 13
     - loop filter
   * - 14
     - new phase and scale written into the resampler's zone registers and
       into the tracker's SRAM write register
   * - 15 to 16
     - spare
   * - 17
     - earliest accumulator reload for nozzle 32z
   * - 18
     - earliest tap select for nozzle 32z

The deadline is the end of cycle 16. The residual of the mark's last pixel may
be used from cycle 18 on. With 4 or 6 taps, nozzle 32z's newest tap is at or
after that pixel while the zone's phase lies within half a pixel of the mark,
so nozzle 32z cannot be selected before cycle 18. The accumulator reloads the
phase one cycle before the tap select, in cycle 17, so the zone registers must
hold the new state at the end of cycle 16. With 2 taps the newest tap may be
the pixel before, which can lie in the previous beat, so the deadline is the
end of cycle 15. When the update is written on the same edge as the reload,
the reload takes the tracker's result directly, so no cycle is lost.

While a zone is still being acquired its phase can lie up to the capture
window before the mark. Nozzle 32z's taps are then older, and the deadline
moves one cycle earlier for every two pixels. The update in cycle 14 still
meets it across the widest capture window (CAPTURE_WINDOW 255, 3.98 pixels)
with 4 or 6 taps. With 2 taps it meets it for CAPTURE_WINDOW up to 224
(3.5 pixels), and a wider window would need the update in cycle 13.

The zone SRAM has one port, time-sliced by a free-running slot bit. The
tracker owns even cycles and the resampler odd ones. The tracker's write waits
in its register for the next even cycle (14 or 15). The resampler never needs
that write, because it takes the value into its zone registers in cycle 14.
When the update's zone matches a zone read that the resampler has in flight,
the returning SRAM data is replaced by the update. This matters when
``pix_valid`` pauses after a mark and the resampler's read of the next zone
has started before the update.

The testbench asserts for every mark that the update reaches the zone
registers within 18 cycles of cycle 0, and that every nozzle of the zone in
that line is placed with the new state.

The tracker keeps six zones in flops, ahead of the zone counter, and a mark
is decided against the two that it can meet. A zone counter that lags the
marks would need two zones a cycle from the SRAM under a run of peaks, so
the cache also steps over pairs of zones while no mark waits. A pair goes
once every later mark of the line must lie past both zones: beat b completes
pixels 2b - 1 and 2b, so no later mark lies before the next beat's first
pixel less the capture window. A count of stepped pairs stands for them, and
each later mark misses one pair without a zone read, which is what the rules
give for it.

Scale, wander and the residual window
-------------------------------------

The supported range is a scale s from 0.96875 to 1.03125 pixel per nozzle,
with every nozzle within 8 pixels of n · s for one such s. Inside it the head
keeps ``pix_ready`` at 1 and a line takes 1,088 cycles at both ends.

A stall cannot be hidden in the line gap. The receiver keeps its 64 idle
cycles after the last accepted beat, so any cycle with ``pix_ready`` at 0
lengthens the line. The window must therefore hold the whole lag of the
resampler behind the pixel stream.

The window keeps every beat from the oldest tap still needed up to the newest
beat. Full rate is the worst case, because a pause of ``pix_valid`` lets the
resampler catch up. The cases below take TAPS 4, beat 0 leaving the front end
in cycle 0, a slot counted as free only after the cycle of its last read, and
the wander moving evenly from one end of its range to the other along the
nozzle row.

Small scale, the lag
~~~~~~~~~~~~~~~~~~~~

Take s = 0.96875 with nozzle 0 at +8 pixels and nozzle 2047 at −8 pixels.
The nozzles then cover fewer pixels than the line, so the resampler falls
behind and never waits after its start.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - nozzle 0 at pixel 8.0, newest tap pixel 10
     - beat 5
   * - beat 5 is 18 beats old, pair 0 taken
     - cycle 23
   * - one pair a cycle from then on, pair k taken
     - cycle 23 + k
   * - last beat (1023) leaves the front end, pair taken
     - cycle 1023, pair 1000
   * - nozzle 2000 at 2000 · 0.96875 + 8 − 16 · 2000 / 2047 ≈ 1929.9, oldest
       tap pixel 1928
     - beat 964
   * - beats held, 964 to 1023
     - 60
   * - last pair taken
     - cycle 1046

The lag grows because 2,048 nozzles at 0.96875 cover 64 pixels (32 beats) less
than the line, and the wander from +8 to −8 takes another 16 pixels (8 beats).
These 40 beats come on top of the 18-beat delay and the tap spread of the
first pair (2 beats here). The same case needs 59 beats with TAPS 2 and 61
with TAPS 6.

The wander need not move evenly. With zone 0 at +7.5 pixels and every other
zone at −7.5, or with zones alternating between +7.5 and −7.5, the unit
simulations of the window and resampler held 62 to 63 beats at this scale.
We therefore size the window at 18 + 46 = 64 beats, which covers these
patterns with one beat to spare for every ``TAPS`` from 2 to 6 and keeps the
occupancy count at 7 bits. A window of 18 + 40 beats falls two beats short
even with the even wander above.

The resampler finishes this line in cycle 1046, 42 cycles before the next
line's beat 0 arrives in cycle 1088.

Large scale, the idle stretch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take s = 1.03125 with nozzle 0 at −8 pixels and nozzle 2047 at +8. Each pair
then needs more than one beat, so the resampler catches up with the 18-beat
boundary and waits there.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - nozzle 0 at −8, its taps before the line count as beat 0
     - start in cycle 18
   * - nozzle 1976 at 1976 · 1.03125 − 8 + 16 · 1976 / 2047 ≈ 2045.2, newest
       tap pixel 2047, the first pair whose taps reach the line's end
     - pair 988, beat 1023
   * - beat 1023 is 18 beats old, pair 988 taken
     - cycle 1041
   * - pairs 989 to 1023, whose further taps lie past the line, one a cycle
     - cycle 1076, last pair taken
   * - cycles from start to end, for 1,024 pairs
     - 1,059
   * - idle cycles of the resampler
     - 35, about one in 29
   * - beats held at most
     - 24

Pixels past 2047 are zeros, so the nozzles beyond the line wait only for the
line's last beat. The resampler ends 12 cycles before the next line's beat 0
(11 with TAPS 6, which ends in cycle 1077), and the next line's first pair
cannot be taken before cycle 1106. Nothing of one line waits for the next,
and the line period stays at the receiver's 1,088 cycles.

The bench run range drive both ends of the range with
these wander patterns.

Events
------

A head processes one nozzle pair a cycle, so it can raise two events a cycle.
A band of 64 adjacent nozzles that crosses its threshold in one line gives 64
events in 32 cycles. The event FIFO holds 32 events, takes two a cycle and
gives one a cycle to the merge.

The merge takes one event a cycle from the heads in round-robin order. While
the queue is empty and ``evt_ready`` is 1, an event passes straight to the
queue's two-entry output register at one a cycle. Once a backlog has formed,
the single-port 256x48 queue alternates writes and reads and passes half an
event a cycle.

.. list-table::
   :header-rows: 1

   * - Heads with events
     - Merge share per head, queue empty
     - Share per head, queue backlogged
     - Band that fits the FIFO, events
   * - 1
     - 1
     - 1/2
     - 57 (40 backlogged)
   * - 2
     - 1/2
     - 1/4
     - 40 (35 backlogged)
   * - 4
     - 1/4
     - 1/8
     - 35 (33 backlogged)

During a band the FIFO gains 2 − r events a cycle, where r is the head's
share. The merge takes a head's first event in the third cycle after the one
in which the FIFO accepted it, so the FIFO gains two events a cycle for the
first three cycles and a band of N events fits while
(N − 6) · (1 − r/2) < 26. The table gives the largest band that fits for the
worst phase of the merge's turns. One head alone with the queue empty holds a
band of 57 events and drops 4 of a 64-nozzle band. With four heads banding at
once the FIFO is full after 17 or 18 cycles, so each head accepts 39 of 64
events and drops 25.

Overflow happens only at a head's FIFO, where the event is dropped and
DROP_COUNT counts it. When the queue is full the merge takes nothing, so the
heads' FIFOs fill and then drop. No event is lost after a FIFO has accepted
it, except by ``rst_n``.

A drop is recoverable because the nozzle's hysteresis bit is written as set
only when its event was accepted. A dropped event leaves the bit clear, and
the nozzle raises the event again in the next line in which its sum is still
over DEFICIT_ON. When the queue has 128 entries free, the four FIFOs empty
into it within 256 cycles (128 events at no less than half an event a cycle),
so each line starts with empty FIFOs and accepts at least 32 events of a band
in every head. A band of N nozzles is then reported within ceil(N / 32) lines,
two lines for 64. This holds while the queue has 128 entries free at each line
start, which is the case when ``evt_ready`` is 1 for at least a quarter of
each line period (128 events at half an event a cycle take 256 of its 1,088
cycles). The bench run streak checks the drop count against the model
with ``evt_ready`` throttled.

A core reset loses the events in the FIFOs and the queue. Their nozzles'
hysteresis bits stay set in the SRAM, so each head reads every hysteresis bit
as clear in its first processed line after ``rst_n`` (STATUS.FRESH), and those
nozzles report again.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Work
   * - AHB-Lite port
     - ``sdt_ahb_port``
     - hclk, clk
     - AHB-Lite slave with wait states, request and acknowledge handshake
       into clk with held address and data, global registers
   * - Host fan-out
     - ``sdt_host_fanout``
     - clk
     - registered request and acknowledge bus to each head's ``host_`` port,
       one request outstanding per head
   * - Event merge
     - ``sdt_event_merge``
     - clk
     - round-robin over the heads, head number added, 256x48 queue with a
       two-entry output register
   * - Memory BIST
     - ``sdt_mbist``
     - clk
     - March C− over all 17 SRAMs, a registered command on each head's
       ``mbist_`` port, one fail bit per memory
   * - TAP
     - ``sdt_tap``
     - tck
     - IEEE 1149.1 controller with EXTEST, SAMPLE/PRELOAD, IDCODE, BYPASS and
       the BIST instructions, boundary register reached over ``bsr_*``

A March C− pass is ten operations per address over 512 addresses, 5,120
operations, so BIST takes at least 5,120 cycles (45 us at 115 MHz).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk``
     - 8.695 ns (115 MHz)
     - east edge, mid-height
     - every partition, host fan-out, event merge, BIST
   * - ``hclk``
     - 10 ns (100 MHz)
     - east edge, with AHB-Lite
     - AHB-Lite slave side
   * - ``tck``
     - 50 ns (20 MHz)
     - south edge
     - TAP
   * - ``clk``, ``hclk`` in shift
     - 40 ns (25 MHz)
     - tester
     - scan chains

The three functional clocks are asynchronous to each other. The top builds one
tree for ``clk`` that reaches its own registers and the four partitions' clock
pins, which stand at the same place on each partition's east edge. It allows
for each partition's insertion delay as its timing view gives it, so that the
mean arrival at the partitions' registers lies within about 0.19 ns of the
mean at the top's registers (see Port budgets). The flat timing script checks
this across the hierarchy.

Clock gates are ``sg13g2_slgcp_1``, whose test enable opens them during scan
shift: those of the event FIFO and the pixel input stand in the RTL as
``sdt_clock_gate``, and synthesis puts one on every other set of four to
seven registers that share an enable (Release 1.2 below).

.. list-table::
   :header-rows: 1

   * - Crossing
     - Signals
     - Method
   * - hclk to clk
     - AHB request, held address, write data and direction
     - request through ``sdt_sync``, held fields bounded by set_max_delay
       under one ``clk`` period
   * - clk to hclk
     - acknowledge, busy, read data, error
     - levels through ``sdt_sync``, held read data bounded the same way
   * - clk to hclk
     - core reset state
     - ``sdt_sync_clear``: the ``rst_n`` pin clears its first stage at once,
       ``hresetn`` alone resets the second, which the port's state machine
       reads
   * - tck to clk
     - BIST start request
     - level through ``sdt_sync``
   * - clk to tck
     - BIST busy, done, pass, refused, fail bits
     - status bits through ``sdt_sync``. The fail bits are final before done
       rises and stay unchanged while done crosses.

The core side raises busy when it takes a request and clears it after it has
seen the request low and lowered its acknowledge. The AHB-Lite side starts a
request only when its synchronized acknowledge and busy are both low. After a
reset of ``hclk`` alone this keeps the old transfer's acknowledge from
completing the first new access.

Resets
------

``rst_n``, ``hresetn`` and ``trst_n`` are asserted asynchronously and released
through a two-stage ``sdt_reset_sync`` in their own domain. The registers
that steer an SRAM's enable, address, data or BIST pins through logic take
``rst_n`` from a second copy, ``sdt_reset_clocked``, which passes the
synchronizer's output through two more ``clk`` flops, so that their reset
asserts and releases at clock edges and a write either completes or does
not start. Every other register of the core takes the synchronizer's
output held low until the first of those flops has taken it, so that a
pulse of any width leaves a clock edge at which both are in reset. The
SRAM-steering registers leave reset a cycle after the rest, before any
request can reach them, and ``pix_ready`` stays 0 until then. The AHB-Lite port
sees the core's reset only through the hclk flops of ``sdt_sync_clear``, so
a transfer in flight ends with ERROR within five ``hclk`` cycles of
``rst_n`` falling. The top and each
partition synchronize ``rst_n`` themselves, so heads may leave reset one cycle
apart, and the top waits four cycles after its own release before it sends a
host request. A reset of one domain alone does what the interface
specification states (section Reset of one domain alone). In short:

* ``rst_n`` clears the pipelines, FIFOs, queue pointers, fan-out and BIST,
  holds ``pix*_ready`` and ``evt_valid`` at 0 and makes AHB-Lite transfers
  end with ERROR. SRAM contents stay, and the first processed line reads
  hysteresis as clear.
* ``hresetn`` clears the AHB-Lite slave but not its held address and data,
  and a request that the core has already taken completes there once.
* ``trst_n`` puts the TAP in Test-Logic-Reset, and a running BIST goes on.

The bench runs reset_core, reset_fabric and tap apply each reset alone in
mid-traffic, with an access in the first cycle after the release.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.695 ns, ``hclk`` 10 ns, ``tck`` 50 ns
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``hclk`` 40 ns
   * - ``capture``
     - 1
     - 0
     - functional periods
   * - ``mbist``
     - 0
     - 0
     - ``clk`` 8.695 ns with BIST running, ``tck`` 50 ns

With ``test_mode`` at 1 every reset synchronizer passes its port straight
through, the TAP is held in Test-Logic-Reset and not scanned, and the SRAM
wrappers force ``*_BIST_EN`` to 0. ``*_MEN`` is 0 while ``scan_en`` is 1.

Chains hold at most 400 flops, never mix clocks and never end on a
synchronizer's first stage. A head runs on ``clk`` alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops the chains can hold
     - Flops
   * - ``sdt_head``
     - 18 on ``clk``
     - 7,200
     - 6,495 (trial flow, ``TAPS`` 2), 360 or 361 a chain
   * - ``shimla_sdt`` own
     - 3 on ``clk``, 1 on ``hclk``
     - 1,200 on ``clk``, 400 on ``hclk``
     - 628 at the first synthesis, of which 82 on ``tck`` (not scanned)
   * - top ports
     - 76 (bits 0 to 71 the heads', 72 to 74 top ``clk``, 75 top ``hclk``)
     -
     -

This plan fixes two flop arrays of a head, the residual window of 64 beats
of 18 bits (1,152 flops) and the event FIFO of 32 events of 46 bits (1,472
flops). The chains are balanced to ceil(F / 18) flops, where F is the
flop count of the netlist. The first synthesis gave 6,495 flops once the
window had its 64 beats, more than 16 chains of 400 can hold, so the head has
18 chains, which leaves room for about 700 flops more. A full load at 400
flops takes 16 us at 25 MHz.

Port budgets
------------

Port budgets count from the mean clock arrival at the level's registers. The
top's budgets are the specification's. The partition's are derived from them
so that meeting both levels means meeting the flat path. We use:

* setup uncertainty 0.26 ns at both levels;
* scan flop setup 0.35 ns, from the D input of ``sg13g2_sdfrbpq_1`` at the
  slow corner (1.08 V, 125 C), which reads 0.32 ns rising and 0.34 ns falling
  at the table's fastest edges and 0.33 to 0.34 ns at 0.1 ns data and clock
  slews;
* 5% OCV, late on the data path and early on the capture clock, taken as
  0.05 ns on a clock insertion of about 1 ns (estimate until the tree is
  built);
* port buffers at both levels, ``sg13g2_buf_4`` into about 6 fF at 0.14 ns
  and ``sg13g2_buf_2`` into 15 fF at 0.16 ns (slow corner, 0.05 to 0.1 ns
  input slew).

Pixel port
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.695
   * - input delay at the top pin
     - −5.65
   * - setup uncertainty
     - −0.26
   * - scan flop setup
     - −0.35
   * - early capture clock
     - −0.05
   * - left for the path at 5% late derate, 2.385 / 1.05
     - 2.27

These 2.27 ns cover two port buffers, the wire and the skid buffer's enable,
and we split them at the partition pin:

.. list-table::
   :header-rows: 1

   * - Share
     - ns
     - Content
   * - top, 6.0 − 5.65
     - 0.35
     - top input buffer 0.15 with OCV, wire across the 20 um west gap under
       0.01, and 0.19 for the offset between the two levels' mean clock
       arrivals
   * - partition, (8.695 − 6.0 − 0.26 − 0.35 − 0.05) / 1.05
     - 1.94
     - partition input buffer 0.14, wire 0.02, skid mux 0.21
       (``sg13g2_mux2_1``), so about 1.57 ns stays unused

``pix_ready`` comes from a flop and mirrors this. The partition has
8.695 − 6.0 − 0.26 = 2.435 ns from its clock to its pin, of which the flop
(0.37) and its output buffer (0.16) use about 0.55 ns. The top has the 0.35 ns
between 6.0 and 5.65 for its output buffer and the clock offset. Each pixel
input therefore reaches a flop in its own partition within a few tens of
microns of the die edge.

Other ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input and output delay, ns
     - Left inside the level, ns
   * - ``shimla_sdt``
     - ``pix*``
     - 5.65
     - 2.785 before setup
   * - ``shimla_sdt``
     - ``evt_*``
     - 3.9
     - 4.535 before setup
   * - ``shimla_sdt``
     - ``ahb_*`` (``hclk``)
     - 5.0
     - 4.74 before setup
   * - ``sdt_head``
     - ``pix_data``, ``pix_last``, ``pix_valid``, ``pix_ready``
     - 6.0
     - 2.435 before setup
   * - ``sdt_head``
     - ``evt_*``, ``host_*``, ``mbist_*``
     - 4.5
     - 3.935 before setup
   * - both
     - every budget
     - minimum 0
     -

The partition's east-edge ports face the top's own flops. The top's 4.5 ns on
that side covers its flop (clock to output 0.37 ns, or setup 0.35 ns), the
wire through the column to the farthest head, about 2 mm at about 0.55 ns/mm
with ``sg13g2_buf_4`` repeaters (1.1 ns), and the 0.19 ns clock offset. That
is about 1.7 ns with OCV, and the rest is margin for the column's routing. The
partition keeps 3.935 ns, or 3.37 ns of logic at 5% derate behind an input
port, because its ports are registered near its east edge.

Drivers and loads
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Driver of every input
     - Load on every output
     - Reason
   * - ``shimla_sdt``
     - ``sg13g2_buf_4``
     - 10 fF
     - the chip drives each input from a buffer beside the pin at least as
       strong as ``sg13g2_buf_4``, and each output sees a ``sg13g2_buf_4``
       input (3.5 fF) and about 35 um of wire (0.17 fF/um)
   * - ``sdt_head``
     - ``sg13g2_buf_2``
     - 15 fF
     - the top's buffers near a partition edge are not known when the
       partition closes, so the partition takes a weaker driver than the top
       will use and a load that covers a first buffer (up to 3.5 fF) and
       about 65 um of wire across a channel into the column

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size, um
     - Area, um²
     - Count
     - Slow read access, ns
   * - expected density
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 79,720
     - 1 a head
     - 6.45
   * - zone state
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 50,489
     - 1 a head
     - 5.22
   * - deficit state
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 150,650
     - 2 a head
     - 6.62
   * - event queue
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 70,850
     - 1 at the top
     - 5.32

Macro area is 431,509 um² a head and 70,850 um² at the top, 1,796,887 um² for
all 17. Access times are the datasheets' slow corner (1.08 V, 125 C, rising
output). The worst, 6.62 ns, leaves 8.695 − 6.62 − 0.26 − 0.35 = 1.47 ns, or
about 1.08 ns with OCV on the access and the clock, so each output register
sits beside its macro with nothing in front of it. Every macro has its signal
pins on its south edge and its supply pins (``VDD!``, ``VSS!``, ``VDDARRAY!``)
as upright Metal4 stripes, and blocks Metal1 to Metal4. The wrappers tie
``*_DLY`` to 1 and hold ``*_MEN`` low for a cycle on each side of a
``*_BIST_EN`` change.

Floorplan
---------

Utilization is counted as placed after the clock tree: standard cells
(buffers, clock tree, spares and antenna diodes included, fill and decap not)
and macros over the core area. The partition outline is fixed at RTL freeze
(see RTL freeze below). The sizes in this section are those of release 1.0;
release 1.2 sized the outline again (Release 1.2, Outline), with the same
placement of macros, pins and partitions.

Partition
~~~~~~~~~

The plan's first estimate (1,450 x 1,000 um) rested on 16,000 cells. The first
synthesis gave 28,722 logic cells and 6,495 flops at ``TAPS`` 2 (see the
first synthesis run record), so the outline grew. It was sized twice from
routed layouts. The first, on a core of 3,730 sites (1,790.4 um), took
1,137,893 um2 after the tree (53.4%), which asked for 3,829 sites. On those,
with a diode added beside every input pin, the cells and macros took
1,146,992 um2 (52.4%), since the wider core added buffers and wire. The
frozen outline is sized from that second figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macros, four SRAMs
     - 431,509 um2
   * - cells and macros after the tree, on 3,829 sites
     - 1,146,992 um2
   * - core asked for at 52%
     - 2,205,754 um2
   * - core, 3,860 sites by 315 rows
     - 1,852.8 x 1,190.7 um (2,206,129 um2)
   * - die, one row and ten sites of margin
     - 1,862.4 x 1,198.26 um
   * - cells and macros after the tree, frozen outline
     - 1,145,826 um2
   * - utilization after the tree, frozen outline
     - 51.9%

The two deficit SRAMs sit in the north corners, pins facing south (R0). The
density SRAM sits in the south-west corner beside the pixel input and the
zone SRAM in the south-east corner, both with pins facing north (MX). Every
macro sits flush with the core edge, so no short row forms beside it, and the
gaps between macros are over 100 um wide, so no narrow channel forms. Halos
are 20 um on the pin side and 10 um elsewhere.

The logic band between the density SRAM and the deficit row is about 780 um
tall, and about 905 um above the zone SRAM. The data flows west to east
through it, with the pixel input and front end at the west beside the density
SRAM, the comb finder and zone tracker above the zone SRAM, the window and
resampler in the middle, the deficit integrator under the deficit row, and
the event output and head registers at the east edge. The 19 pixel pins sit
on the west edge inside the band, just north of the density SRAM. The other
186 pins, clock and reset included, sit on the east edge inside the band,
grouped by interface.

Top
~~~

The partitions stand in one column along the west edge, ``u_head0`` at the
north, with channels of five rows (18.9 um) between them. The top's own logic
is a column along the east edge: AHB-Lite and ``clk`` at mid-height, the event
merge and its queue beside the event pins, BIST in the middle, and the TAP and
the scan ports at the south. Every connection between a partition and the top
leaves from the partition's east edge. The figures are from the trial flow,
with the partition's outline above.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - height, 4 × 317 rows + 3 × 5 rows + 2 × 18 rows (supply margins), plus
       the die margin
     - 4,985.82 um
   * - width, 10.08 um die margin + 125 sites (strip) + 1,862.4 um
       (partition) + 521 sites (east column) + 10.08 um die margin
     - 2,192.64 um
   * - channel between partitions
     - 18.9 um
   * - east column
     - 250.08 um
   * - top's own logic cells at the first synthesis
     - about 2,300 (the plan's estimate was 13,000)

The strip west of the column, one strap pitch wide, holds a buffer for each
pixel port and a VDD and a VSS strap of the top's grid.

The column is far wider than its own cells need, because the four heads'
buses turn there and the queue needs its width and halo. It can shrink once
the top's cell count is settled. The queue stands turned a quarter against
the partitions' side of the column, 119 um wide, with its pins facing east
into the column. Its signal pins lie on its south edge, so this is R90
(DEF W). R270 would turn them west, towards the partitions.

The 76 pixel pins stand on the west edge, each head's level with its own
partition's pixel pins. The 50 event pins, the 99 AHB-Lite pins, ``clk`` and
``rst_n`` stand on the east edge, the last two at mid-height. The 166 test
pins stand on the south edge within the column.

Spare groups and decap
~~~~~~~~~~~~~~~~~~~~~~

Spare groups take about 1% of the cell area, with one within 150 um of every
flop. A partition's group is a scan flop, a buffer, four gates and a tie cell
of each kind (127 um²), on sites that the floorplan reserves, so
that 60 groups cover its 6,495 flops. The top's own logic is small and spread
along 3.6 mm of the east column, so its group is lighter: a plain flop, a
buffer, three gates and one tie-low cell (87 um²). Its centres are chosen
from a 10 um grid over the top's flops, each covering the most flops still
without a group within 140 um, which leaves 10 um for legalization. Every
input of a group is tied, and a metal-only change can take any cell up.

Decap fills every row gap that placement leaves, before detailed routing.
Plain fill cells close what is left after routing, since decap beside the
routed wires would break Metal1 spacing. The layout check of our own
(``make check-layout-head``, ``make check-layout-top``) holds the spare share
to 0.75 to 1.25%, every flop within 150 um of a group and no row gap of a
decap cell's width or more without decap.

Power
-----

Partition grid
~~~~~~~~~~~~~~

The partition builds its grid on Metal1, Metal5 and TopMetal1 and routes
signals on Metal1 to Metal5. The widths and pitches below are first sizes,
checked by the first IR runs.

* Metal1 rails on every row boundary, east to west.
* TopMetal1 straps north to south, 8 um wide, VDD and VSS in pairs at a
  60 um pitch, the first VDD strap centred 20 um from the partition's west
  edge and each VSS strap half a pitch east of its VDD strap. These straps are
  the partition's supply pins. The numbers live in one script that both
  levels read, so the top's TopMetal2 straps always stand over them.
* Metal5 straps east to west over each SRAM only, crossing its Metal4 supply
  pins, at a pitch that puts one over every macro's array region, and joined
  to the TopMetal1 straps above.
* Via stacks from the rails to TopMetal1, kept to a few cuts wide to leave
  Metal2 to Metal5 for signals.

Metal5 straps over the logic rows left the grid generator with channels it
could not repair, so Metal5 carries supply over the SRAMs alone and the rails
reach TopMetal1 through via stacks. A cell is then at most 30 um from a strap
of its net. A Metal1 rail (0.31 ohm/um) fed from both ends over 30 um drops
very little, so the partition's drop is set by its via stacks, which the
first IR run will show.

Top grid
~~~~~~~~

The top routes signals up to TopMetal1 and builds its grid on TopMetal2. Its
TopMetal2 can carry only one rail across any line, so the two rails are joined
in the margins on different layers:

* Each rail's taps are joined by an east-west bus in the north and south
  margins, where no partition lies: VDD on TopMetal2, VSS on TopMetal1.
* From the die edge inward a margin holds the tap landings, the VDD bus
  (20 um), and the VSS bus (20 um) next to the partitions. VSS landings drop
  to TopMetal1 at once and pass under the VDD bus.
* Each rail's TopMetal2 straps run north to south from bus to bus, 20 um wide,
  centred directly above the partitions' TopMetal1 straps of the same net and
  joined to them by TopVia2 along the whole overlap. VDD straps end on the VDD
  bus and pass over the VSS bus, and VSS straps end on the VSS bus by TopVia2.
* The grid generator draws TopMetal2 only east to west, its preferred
  direction, so these straps are drawn by script.
* The partition's TopMetal1 pitch and offset are fixed together with the
  top's straps, because the same partition is placed four times at the same x.
  In its own column the top continues the 75.6 um pattern and reaches
  TopMetal2 through via stacks.

The supply comes in through six TopMetal2 taps a rail, three on the north edge
and three on the south edge, where the chip grid lands. Each edge carries a
VDD and a VSS tap side by side at one sixth, one half and five sixths of the
die width, so that each tap feeds about 297 um of bus on either side.

IR budget
~~~~~~~~~

The limit is 2% per rail at 1.25 times the peak workload's power. Drop is
linear in current, so at the power that sign-off simulates it is
2% / 1.25 = 1.6%. The two levels' drops add along the path from a tap to a
cell, so we share it as 0.8% inside a partition and 0.8% in the top's grid.
At the typical corner (1.2 V) that is 9.6 mV a level and 19.2 mV in all.

The top's share is spent mostly along the straps. A strap fed from both buses
and loaded evenly drops its current times R/8 at the middle, where
R = 0.0145 ohm/sq × 4,100 um / 20 um = 2.97 ohm. With 6.0 mV for the straps,
19 straps a rail carry 307 mA, about 77 mA (92 mW) a head. With 3.6 mV for the
buses, the VSS bus on TopMetal1 (0.021 ohm/sq, 20 um) allows 277 mA for the
chip and the VDD bus 401 mA. These are first sizes. The workload's first power
figure decides whether the straps widen (TopMetal2 allows up to 70% density)
or the margins, and with them the die, grow.

The sign-off IR runs use the partitions' TopMetal1 pins as sources at the
partition level, and exactly the twelve tap points at the top. A script of our
own in CI holds the tap count and positions.

Known limits
------------

These were found by unit simulation and by reading the RTL. None changes a
result inside the supported range.

* The deadline argument of the zone loop assumes a steady pixel stream. With
  ``pix_valid`` pauses a mark can lie up to the capture window plus 1.5
  pixels past a nozzle's last tap, so the resampler waits for the tracker's
  progress before it starts a zone. The RTL assertions check the deadline on
  every mark in every bench run.
* While the next zone's state is fetched, the resampler releases window beats
  behind the current pair during the zone's first seven pairs. Outside the
  supported range a next zone that lies behind the released beats reads
  those taps as zeros, and a pending pair beyond the view's reach releases
  beats past the next zone's first tap, so that the line goes on. On such
  tables ``pix_ready`` can stay low for up to about 920 cycles of a line.
* A register on the clocked copy of ``rst_n`` can take its data from one
  that ``rst_n`` clears at once (``valid4`` from ``valid3``, the pixel
  register from the handshake, the queue's input register from the heads'
  ``evt_valid``). If ``rst_n`` falls just before a clock edge, such a
  register can go metastable and reach an SRAM pin within that cycle, with
  a cycle to resolve as at a synchronizer's first stage. The AHB-Lite port's
  second stage likewise samples the first stage's asynchronous clear, so the
  state machine sees the assertion after one flop of resolution.
* The window is a shift register, so about 1,100 flops move on each release.
  A circular buffer with clock-gated entries would draw less power.

RTL freeze
----------

Release 1.0's RTL freeze was declared on the RTL of commit b135cd1, with the
partition outline of 1,862.4 x 1,198.26 um (core 1,852.8 x 1,190.7 um).

Revision 3's RTL freeze, for release 1.2, is declared on the RTL of commit
39c11a9, the ring window, which is the last commit that changes ``rtl/``.
The partition outline is fixed with it at 1,862.4 x 1,145.34 um (core
1,852.8 x 1,137.78 um, 301 rows of 3,860 sites), a die area of 2,133,081
um2, derived under Release 1.2 below. The top's die is 2,192.64 x 4,774.14
um. From freeze on, an RTL change needs a reason from a report, a review or
a failing test, given in its commit message, and line and branch coverage
runs in CI. A layout check of our own holds the routed partition to 51.5 to
52.5% after the tree and fails on a core cut back to a narrower width
(``tests/cases/layout_outline_narrow.tcl``).

Release 1.4 takes revision 4's RTL, that of commit 1db0e29, the last
commit that changes ``rtl/``, with the same outline and die. Its reason is
the five faults F1 to F5 of the design review, each with a failing test or
check before the change.

Sizes against the estimates
---------------------------

The plan's estimates were 16,000 cells a partition, 13,000 for the top's own
logic, 29,000 unique and about 77,000 as placed (four partitions and the top).
At ``TAPS`` 2 the partition's synthesized netlist holds 31,333 cells and the
top's own 2,662. Cells here are counted as the sign-off counts a synthesized
netlist: every standard cell, flops, clock gates, buffers and ties included,
and the SRAMs aside.

The level netlists are flat and keep unit names only on registers. We
therefore synthesized every unit of both levels alone, with the levels' script,
library and settings (registers kept by name and value, clock gates on
``sg13g2_slgcp_1``, 4 threads) and half a clock period at each port
(``make unit-sizes``, about 20 seconds). The same target also splits each
level's own netlist by unit, giving each cell to the units whose registers,
memories or clock gates it feeds. A cell that feeds several units is counted
between units. This split adds up to the level exactly, but it gives the
logic that selects one unit's outputs for another to the unit that reads it.

Flops add up to within 5 of 6,495 in the partition (the level drops four of
the tracker's registers and one of the resampler's) and exactly at the top.
The units alone come to 25,891 cells, 17% under the level, and 1,987 at the
top, 25% under. The difference is clock gating. Alone, the partition's units
gate 3,356 register bits with 585 inferred gates. In the partition only 44
bits get a gate, and every other enable keeps its multiplexer. With gating
turned off in a copy of the script, the units came to 31,910 cells (1.8% over
the partition) and 2,649 at the top (0.5% under).

The gating rests on how ``rst_n`` is constrained. The partition synthesized
whole with the units' constraints gets 579 gates and 26,263 cells. With
``rst_n`` then bounded by a maximum delay instead of an input delay, as the
level's constraints bound it, it is back to 8 gates. Every register's clear
comes through the reset synchronizer's test bypass, and we take it that
synthesis keeps the enable multiplexers behind a clear that it cannot time as
a reset. About 5,000 cells of the partition are these multiplexers. We change
nothing for this here, because the netlist is frozen and signed off with them.

Units of the partition
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Alone, cells
     - Flops
     - In the level, cells
     - Main reason
   * - ``u_zone_tracker``
     -
     - 7,537
     - 1,962
     - 10,885
     - mark queue, zone write queue, zone cache and loop pipeline in flops
   * - ``u_residual_window``
     -
     - 6,689
     - 1,186
     - 6,695
     - 64 beats of two residuals in a shift register
   * - ``u_resampler``
     -
     - 4,550
     - 834
     - 6,321
     - two nozzles a cycle, current and next zone state; in the level also
       the window's tap selection
   * - ``u_event_out``
     -
     - 3,198
     - 1,540
     - 3,136
     - 32 events of 46 bits in flops
   * - ``u_deficit_integrator``
     -
     - 1,361
     - 276
     - 1,261
     - deficit pipeline, BIST compare of both deficit SRAMs
   * - ``u_comb_finder``
     -
     - 1,117
     - 262
     - 1,204
     - six-step sub-pixel division
   * - ``u_regs``
     -
     - 1,025
     - 302
     - 1,154
     - four 32-bit counters, host read and write data
   * - ``u_front_end``
     -
     - 329
     - 94
     - 397
     - beat counter, subtractors, BIST compare of the density SRAM
   * - ``u_pixel_in``
     -
     - 81
     - 37
     - 84
     - two-entry skid buffer
   * - ``u_reset_sync``
     -
     - 4
     - 2
     - 2
     -
   * - between units, at the ports
     -
     -
     -
     - 194
     - inverters and buffers on handshakes and buses that two units read
   * - ``sdt_head``
     - 16,000
     - 25,891
     - 6,495
     - 31,333
     -

The zone tracker is the largest unit. Its 1,962 flops are the 16-entry mark
queue (432), the four-entry queue of zone writes to the single-port SRAM (280),
four cached zone states (256), the two read words and the SRAM's output
register (192), and the loop pipeline with 32-bit phase, scale and gradient
(802). The first synthesis record gives 1,853 flops at ``TAPS`` 4; that build
came before the queues reached their final depth. Each of these flops in the
level also has its enable multiplexer, which is why the tracker takes 10,885
cells there against 7,537 alone.

The residual window holds the 18-beat fixed delay and the 46-beat tap window,
64 beats of 18 bits, so 1,152 of its 1,186 flops are data. The 46 beats
cover the supported scale and wander range with one beat to spare (see Scale,
wander and the residual window). The window is a shift register that moves
by one or two beats, so every entry has a three-way choice in front of it.

Each partition keeps its own 32-entry event FIFO in flops, 1,472 of its 1,540
flops, so the block holds 6,160 flops of event storage before the top's queue.
The depth follows from a 64-nozzle band at two events a cycle (see Events).

Units of the top
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Alone, cells
     - Flops
     - In the level, cells
     - Main reason
   * - ``u_event_merge``
     -
     - 799
     - 230
     - 1,032
     - round robin, queue control and its BIST compare, two-entry output
       register; the queue is an SRAM
   * - ``u_ahb_port``
     -
     - 353
     - 192
     - 666
     - held address and data of the crossing, global registers
   * - ``u_mbist``
     -
     - 274
     - 75
     - 329
     - March C− sequencer only; the comparators are in the units
   * - ``u_tap``
     -
     - 239
     - 80
     - 310
     - 4-bit IR, IDCODE, BIST control and status
   * - ``u_host_fanout``
     -
     - 310
     - 45
     - 285
     - request bus to four heads, read data select
   * - three reset synchronizers
     -
     - 12
     - 6
     - 6
     -
   * - between units, at the ports
     -
     -
     -
     - 34
     -
   * - boundary-scan register
     -
     - 0
     - 0
     - 0
     - the chip's pad ring, reached over ``bsr_*``
   * - ``shimla_sdt`` own
     - 13,000
     - 1,987
     - 628
     - 2,662
     -

The top's own logic is a fifth of its estimate because two functions sit
elsewhere. The boundary-scan register is the chip's pad ring, and the block
only drives its controls. BIST compares each memory's read data beside that
memory: the front end, the zone tracker and the deficit integrator each keep
the fail bit of their own SRAMs, and the event merge that of the queue. The
top's BIST unit only steps through March C− and collects 17 fail bits, so no
read data crosses a partition's edge for BIST.

As placed
~~~~~~~~~

Counted from the routed partition and the routed top, by kind. Cells as placed
are every standard cell but fill and decap: logic, flops, clock gates,
buffers, the clock tree, scan port buffers, spare groups, ties and antenna
diodes. This is also what the utilization counts (see Floorplan). The kit
has no tap cells, since its cells carry their own well ties.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``sdt_head``
     - ``shimla_sdt``
     - Block (4 partitions and the top)
   * - logic
     - 22,093
     - 1,822
     - 90,194
   * - flops
     - 6,495
     - 628
     - 26,608
   * - clock gates
     - 43
     - 3
     - 175
   * - buffers from repair and at ports
     - 6,326
     - 1,859
     - 27,163
   * - clock tree
     - 1,639
     - 326
     - 6,882
   * - scan port buffers
     - 36
     - 0
     - 144
   * - spare groups
     - 480
     - 66
     - 1,986
   * - ties
     - 1,411
     - 156
     - 5,800
   * - antenna diodes
     - 99
     - 841
     - 1,237
   * - **cells as placed**
     - **38,622**
     - **5,701**
     - **160,189**
   * - decap (left out)
     - 77,751
     - 82,361
     - 393,365
   * - fill (left out)
     - 17,038
     - 4,241
     - 72,393
   * - SRAMs
     - 4
     - 1
     - 17

Every flop but the TAP's is a scan flop after the swap, so scan shows here
only as its port buffers. The partition's cells as placed cover 714,317 um²,
the figure that the floorplan's utilization rests on. The top adds buffers on
the heads' buses across its column, and diodes beside the partitions' inputs
and the gates that they drive, so it holds twice its synthesized count as
placed. Logic cells, flops and clock gates alone come to 116,977 in the
block.

Corrected sizes
~~~~~~~~~~~~~~~

We replace the plan's estimates with these figures. No function was added or
removed for them, and ``TAPS`` stays at 2. The specification's limits give
32,000 cells for the partition and 26,000 for the top as the planned sizes
that the sign-off's size check reads, and that check allows 1.5 times them
(buffers and ties aside). The partition's 29,047 such cells are
61% of that bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Corrected
     - Reason
   * - partition, synthesized cells
     - 16,000
     - 31,300
     - the tracker, the window and the event FIFO hold 4,700 flops, and the
       level keeps an enable multiplexer on nearly every register
   * - top's own logic, synthesized cells
     - 13,000
     - 2,700
     - boundary register in the pad ring, BIST compare in the units
   * - unique, synthesized cells
     - 29,000
     - 34,000
     - both of the above
   * - block as placed, cells
     - 77,000
     - 160,000
     - four partitions of 38,622 and the top's 5,701, fill and decap aside
   * - block as placed, logic cells and flops
     -
     - 117,000
     - buffers, clock tree, spares, ties and diodes aside

The estimate of 77,000 was the synthesized estimates multiplied out
(4 × 16,000 + 13,000). Counted that way the design comes to 127,994 cells
(4 × 31,333 + 2,662). Layout then adds 32,000 cells of repair and port
buffers, clock tree, spare groups, ties and diodes.

Release 1.2
-----------

Release 1.2 takes back the power and area that release 1.0's netlist and
clock trees gave away, with revision 3's function, ports and bench. The
bench stands frozen, so each change below was judged by the same workload.

Clock gating
~~~~~~~~~~~~

Release 1.0's partition netlist had 43 gates for 1,596 register bits, while
3,273 bits held through an enable multiplexer. The cause was two bounds in
the flow's constraints: the asynchronous bound on ``rst_n`` and a 40 ns
bound on ``test_mode``. Every register's clear comes through the reset
bypass (``test_mode ? rst_n : stage2``), and synthesis keeps an enable as a
multiplexer when the register's clear lies on a path with an exception. The
flow's constraints now time both as ports (``rst_n`` at half the period
against the clock, ``test_mode`` at its port budget), and the sign-off modes
keep the asynchronous bound. Synthesis gates sets of four to seven bits, and
each gate drives its registers directly (``runs/clock_gating.rst``).

Residual window
~~~~~~~~~~~~~~~

The beat store shifted all 64 entries on each pop. Only the 20 beats at the
head that the view can reach (``win_offset`` up to 15, plus five) still
shift. Younger beats are written once into a ring of 44 slots, each slot
loaded only in its write cycle, and read once through two ring pointers as
they move up into the head region. Every port of the window behaves as
before, cycle for cycle, and an assertion checks that a pop of two (or one)
moves the held view by exactly two (or one) beats, which the bench can't see
at the ports (``runs/window_ring.rst``).

Partition clock tree
~~~~~~~~~~~~~~~~~~~~

The tree is built by our own script ahead of the tree step, which only keeps
it (``flow/sdt_head/clock_tree.tcl``, ``runs/clock_tree.rst``). Every
register and macro clock pin sits eight cells from the ``clk`` pin:

* a trunk buffer beside the pin on the east edge;
* a spine inverter in the middle of the logic band and two half-spine
  inverters, on Metal4 and Metal5;
* ten taps along the middle of the band, 185 um apart;
* three levels of buffers in each tap's column;
* the leaf driver: a clock gate, moved to the middle of its registers, or a
  leaf buffer for up to seven ungated flops.

A gate whose estimated load passes 34 fF drives one buffer and sits a level
higher, and the event FIFO's gates, whose registers spread over the FIFO,
drive a ``sg13g2_buf_16`` and leaf buffers. No net drives more than eight
pins. The script then sizes each level against the arrival at the leaf
drivers. The aims are at most 1,000 buffers and inverters, gates counted
apart, at most 14 levels, 1.6 ns of insertion at slow with the stage after
the gate, and a spread of 0.18 ns.

Top clock
~~~~~~~~~

The partitions' clock pins hang on a trunk of ``sg13g2_buf_16`` of their
own. The top's own registers join the trunk at the buffer nearest them,
behind delay stages chosen by timing so that they see the clock with the
partitions' registers (the pin arrival plus the insertion that the view
gives). The stock tree builder builds the top's own trees below that
(``flow/shimla_sdt/clock_tree.tcl``, ``runs/top_clock.rst``).

Outline
~~~~~~~

A routed layout of the recovered netlist on the old core took 1,093,618 um2
(49.6%). At 52% the core needs 300.3 rows of 1,852.8 um. 300 rows overflowed
on 30 edges at global route and 301 rows on 12, so the core has 301 rows.
The SRAM strips stay on the north and south edges, the pixel pins on the
west edge and every other pin on the east edge (``runs/outline_1.2.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - partition core, 301 rows of 3,860 sites
     - 1,852.8 x 1,137.78 um
   * - partition die
     - 1,862.4 x 1,145.34 um (2,133,081 um2)
   * - top die, 4 x 303 + 3 x 5 + 2 x 18 rows high
     - 2,192.64 x 4,774.14 um
   * - channels between partitions
     - 18.9 um

Flow corrections
~~~~~~~~~~~~~~~~

* The flow reads our RC values (``flow/sdt_head/rc.tcl``): 20 ohm a cut on
  Via1 to Via4, 4.0 and 2.2 ohm on TopVia1 and TopVia2, and the wire
  resistance of the kit's extraction rules, which are the values that the
  sign-off's extraction uses (``runs/flow_rc.rst``).
* Both levels are filled by one script, which places every fill shape that
  fits, largest first, in rounds (``runs/fill.rst``).

Release 1.4
-----------

Release 1.4 is revision 4 on new layouts of both levels, with release
1.3's floorplan, flow and speed grade. The partition's placement also puts
the gate that alone drives an anchored pixel register's data beside the
register, and the top's ECO stage takes hold buffers out of the pixel
inputs in rounds, against a bound that covers flat timing's later budget
reference. The RTL changes mend five faults (design review, F1 to F5):

* The zone tracker takes one mark a cycle, and steps over zones that the
  marks have left behind, in every line.
* The resampler takes every line whole, whatever the zone table.
* BIST sets done and the result with busy's clearing.
* The AHB-Lite port sees the core's reset through ``sdt_sync_clear``.
* The registers that steer an SRAM take the core reset through
  ``sdt_reset_clocked`` (Resets).

The benches are those of release 1.3, with three added beside them,
``sdt_head_zone_tb``, ``shimla_sdt_bist_tb`` and ``shimla_sdt_lines_tb``,
which the sign-off runs with each level's own.

Revisions
---------

Release 1.1 (revision 2) was a metal-only change of the routed 1.0 top: it
added QUEUE_FULL to GLOBAL_STATUS and new identification values by
reconnecting spare cells (Shimla-SDT interface, section Revision 2). Its
patches, mapping and layout stage stand at the tag ``v1.1``.

Revision 3 is the next mask set on every layer, and main holds it. The
revision 2 function is part of the RTL and the bench, and the top is laid
out again from the RTL with the 1.0 floorplan, scripts and settings. We kept
two things from the ECO and changed one:

* The identification values are in ``sdt_rev_pkg``, which only the TAP and
  the global registers import. The partitions' files do not include it, so
  the partition's netlist cannot depend on a revision. With the old constants
  gone from ``sdt_pkg``, synthesis of ``sdt_head`` gives the 1.0 netlist byte
  for byte, and its layout comes out equal to release 1.0's.
* The accepted global write and the QUEUE_FULL logic are those of the ECO.
* The QUEUE_FULL held bit is reset by the core's ``rst_n`` alone. In the ECO
  it was a spare flop on no chain, so ``test_mode`` had to hold it in reset.
  Laid out again, it is an ordinary scan flop on one of the top's chains.
