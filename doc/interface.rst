Shimla-SDT interface
====================

Shimla-SDT finds print streaks for a four-head printbar. Each head's camera
stream enters its own copy of the partition ``sdt_head``. The top level
``shimla_sdt`` merges the four event streams into one queue and carries the
AHB-Lite register port, memory BIST and the JTAG TAP. This note gives what is
seen at the ports and registers, and the arithmetic that decides every event,
fully enough to build a reference model and a testbench from it.

All numbers are decimal unless written as hexadecimal (``0x``). A signed value
is two's complement. ``>>>`` is an arithmetic shift right (rounding towards
minus infinity), ``>>`` a logical one. Sums of 32-bit quantities wrap modulo
2^32 unless a width is given.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset (active low)
     - Logic
   * - ``clk``
     - 115 MHz
     - ``rst_n``
     - both partitions' pipelines, host fan-out, event merge, memory BIST
   * - ``hclk``
     - 100 MHz
     - ``hresetn``
     - AHB-Lite slave side of the register port
   * - ``tck``
     - 20 MHz
     - ``trst_n``
     - TAP controller

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released synchronously by a two-stage synchronizer of its
own domain. Each level (the top and every partition) synchronizes ``rst_n``
itself, so two heads may leave reset one ``clk`` cycle apart. The top waits
four ``clk`` cycles after its own release before it sends a host request to
any head.

While ``test_mode`` is 1 every reset synchronizer passes its port straight
through, the TAP is held in Test-Logic-Reset, and the memories are kept out of
BIST.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - What it keeps
   * - ``rst_n``
     - Clears every head's pipeline, event FIFO, registers and counters, the
       event queue's pointers and output register, the host fan-out and the
       BIST controller. ``pix*_ready`` and ``evt_valid`` are 0 from the
       assertion until the release. Events waiting in a head FIFO or the
       queue are lost. An AHB transfer in flight, and every transfer that
       starts while the core is in reset, ends with ERROR. A transfer is in
       flight from its address phase to its response. The port answers ERROR
       to a transfer in flight within five ``hclk`` cycles of ``rst_n``
       falling, and every transfer gets ERROR until the port has seen the
       core's release, two ``clk`` edges and then two ``hclk`` edges after
       ``rst_n`` rises. A BIST start requested through the TAP while
       ``rst_n`` is low is taken once the core has left reset.
     - SRAM contents. A head memory write that ``rst_n`` cuts leaves its word
       old or new. After the release, the first processed line of each
       head reads every hysteresis bit as clear, so that a nozzle whose event
       was lost raises it again.
   * - ``hresetn``
     - Clears the AHB-Lite slave. ``ahb_hreadyout`` is 1 and ``ahb_hresp``
       is 0 during reset.
     - A request that the core has already taken is completed there exactly
       once; its response is discarded. After the release the port starts no
       request until its synchronized copies of the core's acknowledge and
       busy levels are both low.
   * - ``trst_n``
     - Puts the TAP into Test-Logic-Reset with IDCODE selected.
     - A running BIST goes on; its result stays readable.

No port accepts a transfer while the logic behind it is in reset: ``pix*_ready``
is 0, ``evt_valid`` is 0, and an AHB-Lite transfer to any address gets ERROR
while the core is in reset.

The AHB-Lite slave leaves reset two ``hclk`` edges after ``hresetn`` rises,
like every master and slave of the fabric, whose resets pass through
synchronizers of the same length. The first transfer can therefore be
presented in the first cycle after the slave's own release. A transfer
presented in the two cycles before it meets a slave that is still in reset
(``ahb_hreadyout`` 1, ``ahb_hresp`` 0) and is not performed.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``pixH_data``
     - in
     - 16
     - clk
     - head H's pixels (H = 0 to 3): ``[7:0]`` pixel 2b, ``[15:8]`` pixel 2b+1
   * - ``pixH_last``
     - in
     - 1
     - clk
     - marks the line's last beat (beat 1023)
   * - ``pixH_valid``, ``pixH_ready``
     - in, out
     - 1
     - clk
     - a beat moves when both are 1; ``pixH_ready`` comes from a flop
   * - ``evt_data``
     - out
     - 48
     - clk
     - ``[47:46]`` head number, ``[45:0]`` the head's event
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - clk
     - an event moves when both are 1; ``evt_data`` holds while ``evt_valid``
       waits
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - fabric clock and reset
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - clk, hclk
     - scan chains: bits 18H to 18H+17 belong to head H, then three chains
       on ``clk`` and one on ``hclk`` for the top's own flops
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - tck
     - JTAG
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck
     - JTAG data out, changed on the falling edge; enable high in Shift-IR
       and Shift-DR
   * - ``bsr_select``, ``bsr_capture``, ``bsr_shift``, ``bsr_update``,
       ``bsr_mode``
     - out
     - 1
     - tck
     - control of the chip's boundary-scan register in the pad ring
   * - ``bsr_tdo``
     - in
     - 1
     - tck
     - serial return of the boundary-scan register

Partition ports
---------------

``sdt_head`` has the head's share of the ports above, with the event 46 bits
wide, and these ports towards the top. All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_req``
     - in
     - 1
     - one-cycle request strobe; the fields below are valid with it
   * - ``host_write``, ``host_addr``, ``host_wdata``
     - in
     - 1, 11, 32
     - write (1) or read, word address in the head, write data
   * - ``host_ack``
     - out
     - 1
     - one-cycle completion strobe, at least one cycle after ``host_req``
   * - ``host_err``, ``host_rdata``
     - out
     - 1, 32
     - valid with ``host_ack``; read data is 0 on an error and on a write
   * - ``mbist_en``
     - in
     - 1
     - BIST owns the head's memories
   * - ``mbist_clear``
     - in
     - 1
     - one-cycle strobe that clears the head's fail bits
   * - ``mbist_cmd``, ``mbist_addr``, ``mbist_data``
     - in
     - 2, 9, 1
     - registered BIST command: idle, write or read; word address; the
       background bit, repeated over every data bit
   * - ``mbist_fail``
     - out
     - 4
     - sticky fail bits: density, zone, deficit 0, deficit 1
   * - ``mbist_drained``
     - out
     - 1
     - the head is drained (see Head control)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - test controls and the head's own scan chains

At most one host request is outstanding to each head. The fan-out issues the
next only after the acknowledge of the last.

Pixel stream and line framing
-----------------------------

A line is 2,048 pixels, sent as 1,024 beats of two 8-bit pixels. Pixel 2b is in
``[7:0]`` of beat b and pixel 2b+1 in ``[15:8]``. The receiver leaves at least
64 idle cycles after each line, so a line arrives every 1,088 cycles at full
rate. Each head counts accepted beats from 0 after reset and wraps after 1,023,
so a line is always exactly 1,024 beats. ``pix_last`` is checked against that
count: a beat whose ``pix_last`` differs from (count = 1023) sets the sticky
FRAMING bit, and changes nothing else.

Throughout its supported range (see Zone tracking), a head keeps ``pix_ready``
at 1 whenever it is out of reset, so a receiver that sends each line's beats
back to back followed by 64 idle cycles moves one line every 1,088 cycles.
``pix_ready`` falls only when the tap window is full, which the specification's
range never reaches.

Head control
------------

CTRL.RUN starts and stops the head at line boundaries. A line is processed if
RUN is 1 when its beat 0 is accepted; otherwise the line's beats are accepted
and discarded. Clearing RUN lets the line in progress finish. The head is
drained when RUN is 0, no beat of a processed line is left in the pipeline,
the last deficit write-back has landed and the event FIFO is empty.
``mbist_drained`` and STATUS.DRAINED show it.

Writing RUN = 1 while memory BIST is busy, or in the cycle in which BIST
starts, is answered with ERROR and leaves RUN at 0: BIST wins. A host request
to set RUN that the fan-out holds counts as not drained, so BIST is refused
while one is pending.

Host access to the memories (zone, density and deficit words) is performed
only while the head is drained and BIST is idle. Any other memory access gets
ERROR, returns 0 and changes nothing. The configuration registers (offsets 2
to 7) follow the same rule. CTRL, STATUS and the counters can be accessed at
any time.

Head registers
~~~~~~~~~~~~~~

Word offsets from the head's base. Unlisted offsets below 0x080 and the words
0x100 to 0x1FF answer ERROR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - ``[0]`` RUN
     - R/W
     - 0
     - process lines from the next line boundary
   * - 0x01
     - STATUS
     - ``[0]`` RUNNING, ``[1]`` DRAINED, ``[2]`` FRAMING, ``[3]`` FRESH
     - R, FRAMING write 1 to clear
     - 0, 1, 0, 1
     - RUNNING: RUN is 1 or a processed line is in the pipeline; FRESH:
       the next processed line ignores the stored hysteresis bits
   * - 0x02
     - COMB_THRESHOLD
     - ``[7:0]``
     - R/W when drained
     - 96
     - least residual of a comb peak
   * - 0x03
     - CAPTURE_WINDOW
     - ``[7:0]``
     - R/W when drained
     - 128
     - capture window in 1/64 pixel
   * - 0x04
     - LOOP_GAIN
     - ``[3:0]`` KP, ``[11:8]`` KI
     - R/W when drained
     - KP 2, KI 4
     - loop filter shifts
   * - 0x05
     - DEFICIT_ON
     - ``[14:0]``
     - R/W when drained
     - 1024
     - leaky sum at which a nozzle raises its event
   * - 0x06
     - DEFICIT_OFF
     - ``[14:0]``
     - R/W when drained
     - 512
     - leaky sum below which the hysteresis bit clears
   * - 0x07
     - LEAK
     - ``[3:0]``
     - R/W when drained
     - 4
     - leak shift of the deficit sum
   * - 0x08
     - LINE_COUNT
     - ``[19:0]``
     - R
     - 0
     - processed lines whose last write-back has landed; inside the supported
       range a processed line is counted within 80 cycles of its last beat
   * - 0x09
     - EVENT_COUNT
     - ``[31:0]``
     - R
     - 0
     - events accepted by the event FIFO
   * - 0x0A
     - DROP_COUNT
     - ``[31:0]``
     - R
     - 0
     - events dropped at a full event FIFO
   * - 0x0B
     - MARK_COUNT
     - ``[31:0]``
     - R
     - 0
     - comb marks accepted by the zone tracker
   * - 0x0C
     - MISS_COUNT
     - ``[31:0]``
     - R
     - 0
     - zones whose mark was counted missed

Unused bits read 0 and ignore writes. A write to STATUS clears FRAMING where
its bit 2 is 1 and changes nothing else. A write to a counter gets ERROR. Counters wrap and are cleared only by
``rst_n``. FRESH is set by ``rst_n`` and cleared when the first processed line
after it begins.

Head memories
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word offset
     - Memory
     - Content
   * - 0x080 + 2z, 0x081 + 2z
     - zone state, 64x64
     - phase(z) and scale(z) of zone z (z = 0 to 63), signed, 16 fraction
       bits (1.0 pixel is 0x0001_0000)
   * - 0x200 + w
     - expected density, 512x32
     - expected density of pixels 4w to 4w+3, one byte each, pixel 4w in
       ``[7:0]``
   * - 0x400 + k
     - deficit state, two 512x32
     - nozzle 2k in ``[15:0]`` and 2k+1 in ``[31:16]``; each half is the
       hysteresis bit in ``[15]`` and the leaky sum in ``[14:0]``; word k is
       held in deficit SRAM k mod 2 at address k >> 1

The host loads the density and zone tables and clears the deficit words before
it sets RUN. Nothing clears them at reset.

Detection arithmetic
--------------------

For every line inside the supported range, every step below is exact. The
reference model and the RTL must give the same bits.

Residuals
~~~~~~~~~

For pixel x (0 to 2047) with measured value p(x) and expected density e(x),
the residual is r(x) = p(x) − e(x), a 9-bit signed value.

Comb peaks
~~~~~~~~~~

Pixel i with 1 ≤ i ≤ 2046 is a peak when r(i) ≥ COMB_THRESHOLD, r(i) > r(i−1)
and r(i) ≥ r(i+1). At most one pixel of two neighbours can be a peak. With
a = r(i) − r(i−1) and b = r(i) − r(i+1), the sub-pixel offset in 1/64 pixel is

    q = sign(a − b) · floor(32 · abs(a − b) / (a + b)),

so −32 ≤ q ≤ 32. The mark's measured position, in 1/64 pixel, is
m = 64 · i + q.

The mark's last pixel is i + 1. The cycle in which its residual leaves the
front end is cycle 0 of the mark.

Zone tracking
~~~~~~~~~~~~~

Zone z (0 to 63) holds nozzles 32z to 32z+31 and its state is phase(z) and
scale(z), each a signed 32-bit value with 16 fraction bits. Nozzle n of zone z
lies at pixel position

    pos(n) = phase(z) + (n − 32z) · scale(z)    (modulo 2^32),

and the comb mark of zone z is printed by nozzle 32z, so its expected position
is phase(z).

At the start of each processed line the tracker's zone counter c is 0 and no
zone has been accepted. Peaks are taken in pixel order. For a peak at m, with
M = m · 1024 (16 fraction bits) and W = CAPTURE_WINDOW · 1024:

    e0 = M − phase(c),    e1 = M − phase(c+1)    (32 bits, signed)

1. If c = 64, the peak is ignored.
2. If abs(e0) ≤ W, zone c is accepted with error e = e0, and c becomes c + 1.
3. Otherwise, if c ≤ 62 and abs(e1) ≤ W, zone c is counted missed, zone c+1 is
   accepted with e = e1, and c becomes c + 2.
4. Otherwise, if e0 < −W, the peak is ignored.
5. Otherwise, if c = 63 or e1 > W, zones c and c+1 (only c when c = 63) are
   counted missed, the peak is ignored, and c becomes min(c + 2, 64).
6. Otherwise the peak lies between the two expected marks and is ignored.

When zone z is accepted with error e, its state becomes

    phase'(z) = phase(z) + (e >>> KP)
    scale'(z) = scale(z) + (g >>> (5 + KI))

where g = e − e_prev if the zone accepted last in this line is z − 1 with
error e_prev, and g = 0 otherwise. The new state is used for every nozzle of
zone z from this line on, including this line.

The supported range is a scale between 0.96875 and 1.03125 pixel per nozzle
with every nozzle within 8 pixels of n · s for one such scale s. Inside it
the head meets the line period and never lowers ``pix_ready``. A line is
inside the range when the zone states at its start and after its own updates
all are. Outside it ``pix_ready`` may fall and the resampled values need not
follow Resampling, but every line is taken whole. The tracker's own rules can
take a zone out of the range, for example a peak inside the capture window of
a zone whose mark is missing. With TAPS 2,
CAPTURE_WINDOW above 224 is outside the supported range, because a mark that
far from its expected place leaves too few cycles before the zone's first
nozzle.

Resampling
~~~~~~~~~~

For nozzle n at position p = pos(n), let i = p >>> 16 (the pixel at or before
it) and f = p[15:11] (the phase, 0 to 31). The nozzle's resampled residual is

    y = Σ_{k=0}^{TAPS−1} C[f][k] · r(i − floor((TAPS−1)/2) + k)

with r(x) = 0 for x < 0 or x > 2047, and

    v(n) = clamp((y + 64) >>> 7, −256, 255).

The delivered build has TAPS 2.
C is the generated coefficient table in ``sdt_coef_pkg``: signed 9-bit
coefficients with 128 for 1.0, each phase summing to 128. With TAPS 2 the
kernel is linear interpolation, otherwise Lanczos with a = TAPS/2. Each
coefficient is 128 times the kernel at the tap's distance from the nozzle,
rounded half away from zero, and the largest coefficient of a phase (the
lowest k on a tie) takes up the difference to 128.

Deficit and hysteresis
~~~~~~~~~~~~~~~~~~~~~~

Each nozzle keeps a 15-bit leaky sum S and a hysteresis bit H. For each
processed line, with d(n) = −v(n):

    S' = clamp(S − (S >> LEAK) + d, 0, 32767)

H is read as 0 in the first processed line after ``rst_n`` (STATUS.FRESH).
Then:

* If S' ≥ DEFICIT_ON and H = 0, the nozzle raises an event. If the event FIFO
  accepts it, H' = 1; if it is dropped, H' = 0 and DROP_COUNT increments.
* Otherwise, if H = 1 and S' < DEFICIT_OFF, H' = 0.
* Otherwise H' = H.

{H', S'} is written back. A dropped event therefore leaves H clear, and the
nozzle raises its event again in the next line in which S' ≥ DEFICIT_ON.

Events
~~~~~~

A head's event is 46 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[45:26]``
     - line number: the number of lines the head processed before this
       one, modulo 2^20
   * - ``[25:15]``
     - nozzle n
   * - ``[14:0]``
     - S' of that line

A head processes nozzles in ascending order, two a cycle. Its event FIFO holds
32 events and takes two a cycle. An event is accepted when an entry is free
at the start of its cycle; an event leaving in the same cycle frees no entry
for it. An event that the FIFO accepts in cycle t can leave it in cycle t + 3
at the earliest, if the merge serves that head then. When both nozzles of a
pair raise events and only one entry is free,
the lower nozzle's is accepted and the other dropped.
A head's events leave in the order they were raised.

Event merge and queue
~~~~~~~~~~~~~~~~~~~~~

The merge takes one event a cycle from the heads in round-robin order,
starting after the head served last, and prefixes the head number. Events keep
their order per head. The 256x48 queue has one port: with the queue empty an
event passes straight to the two-entry output register at one a cycle; once a
backlog has formed, the queue passes half an event a cycle. When the queue is
full, the merge takes nothing and the heads' FIFOs fill. No event is lost
after a head's FIFO accepted it, except by ``rst_n``.

Shared resources
----------------

Where two requests can meet on one memory or register, the outcome is fixed
as below. None of these is visible at the ports except through the rules of
Head control, and the outputs never depend on which request came first.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - head memories, configuration registers
     - host access and the pipeline
     - the host access is performed only while the head is drained, else
       ERROR with no change
   * - head memories
     - host access and BIST
     - ERROR while BIST is busy or starting; BIST never sees host data
   * - CTRL.RUN
     - host RUN = 1 and a BIST start in the same cycle
     - BIST starts, the write gets ERROR and RUN stays 0
   * - zone SRAM
     - the tracker's write-back and the resampler's zone fetch
     - time-sliced: the tracker owns even cycles and the resampler odd ones;
       a write-back waits in its register for an even cycle, and a fetch of
       the same zone in flight takes the tracker's new state instead of the
       SRAM's old one
   * - deficit SRAMs
     - read of pair k on port B and write-back of pair k on port A
     - pair k sits in SRAM k mod 2, so each SRAM sees one read and one write
       every second cycle, and a word is written back before the pipeline
       reads it again in the next line
   * - event FIFO
     - two events in one cycle, and a pop
     - see Events: an event needs an entry free at the start of its cycle,
       and the lower nozzle wins the last entry
   * - event queue
     - a push from the merge and a pop to the output register
     - one access a cycle: with the queue empty an event bypasses it, and
       with a backlog pushes and pops alternate
   * - hysteresis bit
     - an event raised and the FIFO full
     - the bit is written as clear and DROP_COUNT counts the event, which is
       raised again in the next line with S' at or above DEFICIT_ON

AHB-Lite port
-------------

The port is an AHB-Lite slave on ``hclk``. A transfer is taken when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. Only word transfers
(``ahb_hsize`` = 2) at word-aligned addresses are served; any other size or
alignment gets ERROR. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst
is served as single transfers. IDLE and BUSY get a zero-wait OKAY.

Every served transfer crosses to ``clk`` by a four-phase request and
acknowledge handshake with held address and data, so the port adds wait
states. The held address and data are not reset. The core side raises a busy
level when it takes a request, and clears it after it has seen the request
low and lowered acknowledge. The port starts a request only when its
synchronized copies of acknowledge and busy are both low, which after
``hresetn`` also waits out the synchronizer. ERROR takes the usual two cycles
(``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then both 1).

Address map (byte addresses):

.. list-table::
   :header-rows: 1

   * - Address
     - Register or area
   * - 0x0000
     - CHIP_ID, read only, 0x5344_5401
   * - 0x0004
     - GLOBAL_STATUS, read only: ``[3:0]`` heads drained, ``[4]`` queue
       empty: no event in the merge's input register, the queue SRAM or the
       output register, ``[5]`` BIST busy, ``[6]`` BIST done, ``[7]`` BIST pass, ``[8]`` BIST
       refused, ``[24:16]`` queue level, the events held in the queue SRAM (0 to 256;
       the merge's input and output registers are not counted)
   * - 0x0008
     - BIST_FAIL, read only: ``[16:0]`` one fail bit per memory
   * - 0x8000 + 0x2000·H + 4·w
     - head H, word w (see Head registers and Head memories)

Other addresses get ERROR. Writes to read-only registers get ERROR.

Memory BIST
-----------

BIST runs March C− with solid backgrounds over word addresses 0 to 511, on
all 17 memories at once:

    ⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)

A memory ignores the addresses beyond its depth. A deficit SRAM is written on
port A and read on port B. Memory i fails when any read differs from the
background in any bit. Memories are numbered 4H + {0 density, 1 zone,
2 deficit 0, 3 deficit 1} for head H, and 16 for the queue. BIST leaves every
memory holding zeros, so the host reloads the tables afterwards.

BIST starts only when every head is drained, the queue (with the merge's
input and output registers) is empty and no request to a head is pending in
the host fan-out (global registers do not count).
Otherwise the start is refused and reported. A start request while BIST is
busy is ignored. While BIST is busy, or in the cycle in which it starts, the
host fan-out answers ERROR itself to memory accesses, configuration register
writes and RUN = 1 writes of every head.

Status: an accepted start clears done, pass, refused and the fail bits and
sets busy; the end of the run clears busy and sets done and the result in the
same cycle. A refused
request sets refused. Pass and the fail bits read 0 unless done is 1. A
``rst_n`` in mid-run stops BIST and clears its status.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0000
     - EXTEST
     - boundary-scan register, ``bsr_mode`` = 1
   * - 0b0001
     - SAMPLE/PRELOAD
     - boundary-scan register, ``bsr_mode`` = 0
   * - 0b0010
     - IDCODE
     - 32 bits, 0x105D_7001
   * - 0b1000
     - MBIST_CTRL
     - 1 bit, captures 0; Update-DR with 1 requests a BIST start
   * - 0b1001
     - MBIST_STATUS
     - 21 bits captured in Capture-DR: ``[0]`` busy, ``[1]`` done,
       ``[2]`` pass, ``[3]`` refused, ``[20:4]`` fail bits; while BIST is
       busy the captured bits may lag the controller by a few ``tck``
       cycles, and once done reads 1 they are final
   * - 0b1111 and the rest
     - BYPASS
     - 1 bit, captures 0

With EXTEST or SAMPLE/PRELOAD selected, ``bsr_select`` is 1, and
``bsr_capture``, ``bsr_shift`` and ``bsr_update`` are 1 while the controller is
in Capture-DR, Shift-DR and Update-DR, and 0 whenever ``bsr_select`` is 0.
``tdo`` then returns ``bsr_tdo``.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 115 MHz, ``hclk`` 100 MHz, ``tck`` 20 MHz
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``hclk`` at 25 MHz from the tester
   * - ``capture``
     - 1
     - 0
     - functional frequencies
   * - ``mbist``
     - 0
     - 0
     - BIST started from the TAP, ``clk`` at 115 MHz

In ``shift`` and ``capture`` every reset synchronizer passes its port
straight through, the TAP is in Test-Logic-Reset, the SRAM wrappers hold
``*_BIST_EN`` at 0, and ``*_MEN`` is 0 while ``scan_en`` is 1.

Revision 2
----------

Revision 2 (release 1.1) is a metal-only change of the top level. The
partitions are those of revision 1. Everything above except the items listed
under Revision 4 holds for revision 2, with the changes of this section.

Identification
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 1
     - Revision 2
   * - CHIP_ID (byte address 0x0000)
     - 0x5344_5401
     - 0x5344_5402
   * - TAP IDCODE
     - 0x105D_7001
     - 0x205D_7001 (version field ``[31:28]`` = 2)

QUEUE_FULL
~~~~~~~~~~

GLOBAL_STATUS bit 9 is QUEUE_FULL, a sticky back-pressure flag. A held bit is
set at the end of every ``clk`` cycle in which the queue SRAM holds 256
events, and the register reads the held bit OR (queue level = 256). A read
in the first cycle in which the queue holds 256 therefore returns 1, although
the held bit is set only at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - Action
     - Effect on QUEUE_FULL
   * - read of GLOBAL_STATUS
     - none; polling never clears it
   * - write to GLOBAL_STATUS with bit 9 = 1
     - clears the held bit, unless the queue holds 256 in the cycle of the
       clear, in which case the bit stays set
   * - write to GLOBAL_STATUS with bit 9 = 0
     - none
   * - ``rst_n``
     - clears the held bit
   * - ``hresetn``, ``trst_n``
     - none

A write to GLOBAL_STATUS gets OKAY and changes nothing but the held bit.
Every other global write still gets ERROR, as do global addresses outside
0x0000 to 0x0008. The read data returned with the write's response is of no
meaning.

The held bit changes only on the core side of the register port, when the
core takes the write from the ``clk`` synchronizer. A clearing write that the
core side has taken is carried out even when ``hresetn`` then cuts off the
transfer on the AHB side: the bit is cleared as the table says, and the
response is lost. A write that ``hresetn`` cuts off before the core side has
taken it changes nothing. Software that resets the bus in the middle of a
clear reads GLOBAL_STATUS again to learn the outcome.

While ``test_mode`` is 1 the held bit is kept clear, so GLOBAL_STATUS bit 9
then reads (queue level = 256). Revision 3 drops this rule.

QUEUE_FULL reports back-pressure only. The queue fills only while
``evt_ready`` is held low for long enough. With ``evt_ready`` high the queue
is bypassed, and heads can still drop events at their FIFOs (for example two
heads raising wide bands at once) while QUEUE_FULL stays 0. DROP_COUNT alone
reports lost events.

Revision 3
----------

Revision 3 is a new mask set on every layer, laid out from the RTL. Its
function is that of revision 2, with one difference in test mode: the
QUEUE_FULL held bit is an ordinary scan flop reset by ``rst_n`` alone, so
``test_mode`` no longer clears it. With ``scan_en`` at 0 it keeps its value
while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 2
     - Revision 3
   * - CHIP_ID (byte address 0x0000)
     - 0x5344_5402
     - 0x5344_5403
   * - TAP IDCODE
     - 0x205D_7001
     - 0x305D_7001 (version field ``[31:28]`` = 3)

Revision 4
----------

Revision 4 (release 1.4) is a new mask set on every layer, laid out from the
RTL. It is revision 3 with the changes below, which the sections before
Revision 2 already state:

* Inside the supported range a head keeps ``pix_ready`` at 1 for any
  pixels, a peak on every second pixel included. Revision 3 lowered it under
  runs of peaks.
* Outside the supported range every line is taken whole. Revision 3 could
  stop a head until ``rst_n``.
* The end of a BIST run clears busy and sets done and the result in one
  cycle. Revision 3 set done and the result 32 cycles before busy cleared.
* Around ``rst_n`` the AHB-Lite port answers as Reset of one domain alone
  states. In revision 3 an ``rst_n`` assertion near an ``hclk`` edge could
  hang the port.
* A head memory write that ``rst_n`` cuts leaves its word old or new. In
  revision 3 it could write another word.

CHIP_ID and IDCODE keep revision 3's values, so software cannot tell
revision 4 from revision 3.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision 3
     - Revision 4
   * - CHIP_ID (byte address 0x0000)
     - 0x5344_5403
     - 0x5344_5403
   * - TAP IDCODE
     - 0x305D_7001
     - 0x305D_7001 (version field ``[31:28]`` = 3)
