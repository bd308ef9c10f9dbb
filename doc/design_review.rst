Shimla-SDT design review
========================

The plan was reviewed before design work by working concrete cases through
it. R1 to R15 are the findings of that review. R16 to R20 were found later, in
a further reading of the plan. E1 to E5 are the findings of a review of the
revision 2 change request (a metal-only ECO of the top), made before its
mapping onto the spares; they are in the second table. B1 to B3, in the
third table, were found in the bench before it was frozen for the power and
area release, and P1 to P7, in the fourth, in a review of that release's
plan. S1 to S5, in the fifth, were found in a review of the 135 MHz grade's
plan, and F1 to F5, in the sixth, in release 1.3's RTL. Every fix below is in the plan (Shimla-SDT plan) and, where it shows
at the ports, in the interface specification (Shimla-SDT interface). No
requirement was eased.

The last column names the bench run or the check that covers each case. The
twelve bench runs pass in the simulator on the RTL of the commit that the README
names. The checks that need a routed layout (flat timing, IR, the scan shift
simulation, the netlist BIST and TAP simulation) ran on the routed layouts
of both levels; the README gives their figures and the runs that made them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - A 64-nozzle band crosses its threshold in one line, 64 events in 32
       cycles. A small FIFO drops some, yet their hysteresis bits are written
       as set, so those nozzles stay silent for the whole streak.
     - A hysteresis bit is written as set only when the FIFO accepted the
       event, so a dropped event fires again in the next line. The FIFO takes
       two events a cycle.
     - bench run streak with ``evt_ready`` throttled, checking that
       every nozzle of the band is reported within the plan's bound and that
       the drop count equals the model's
   * - R2
     - serious
     - At a scale near 0.97 the nozzles cover about 994 beats but the
       resampler needs 1,024 cycles, so it lags about 30 beats by the line's
       end and an 18-beat window has already lost those residuals.
     - A fixed 18-beat delay followed by a tap window sized from the stated
       scale and wander range (see R17 for the size).
     - bench run range, checking the outputs against the
       model and a line time of at most 1,088 cycles
   * - R3
     - serious
     - A mark in mid-zone is resampled before its update lands, because the
       accumulator reloads phase only at the zone's start, and a new scale then
       applies to half a zone.
     - The mark of zone z is printed by nozzle 32z. The update must reach the
       zone registers by the end of cycle 16 (15 with TAPS 2), and the reload
       takes the tracker's result on the same edge.
     - bench run marks, with the assertion for every mark and every nozzle
       of the zone checked against the model, for both signs of the sub-pixel
       offset and both pixel parities
   * - R4
     - serious
     - ``rst_n`` low alone leaves an AHB read waiting for an acknowledge that
       never comes. ``hresetn`` pulsed during a write clears the held address
       and data while the request is still in the synchronizer, so 0 is
       written to address 0.
     - ERROR while the core is in reset. Held address and data are not reset.
       A new request starts only when request and acknowledge are both low.
     - bench runs reset_core and reset_fabric, each reset alone in mid-traffic
       with an access in the first cycle after it ends
   * - R5
     - serious
     - BIST started from the TAP in mid-line raises ``*_BIST_EN`` while
       ``*_MEN`` is active, which the macro's datasheet forbids, and the head
       then reads March data as its tables.
     - BIST starts only when every head is drained and the queue is empty,
       else it reports refused. The wrappers keep ``*_MEN`` low a cycle on
       each side of a ``*_BIST_EN`` change. Host memory access during BIST
       gets ERROR, and the host reloads the tables afterwards.
     - bench run bist, with a mid-line request refused and traffic
       unharmed, and a request after a stop run to the end with each memory
       reported; the BIST and TAP simulation on the final netlist
   * - R6
     - serious
     - In scan shift a scanned reset synchronizer drives 0 and clears its
       whole level, and the BIST enables, held in scanned flops, toggle.
     - With ``test_mode`` at 1 each reset synchronizer passes its port
       straight through. The wrappers force ``*_BIST_EN`` to 0, and ``*_MEN``
       to 0 while ``scan_en`` is 1. The TAP is held in reset and not scanned.
     - scan shift simulation through every chain on the netlist, and the
       four-state simulation showing no control output unknown after reset
   * - R7
     - serious
     - The host stops a head in mid-line and writes a deficit word about 10
       cycles later, while the window, resampler and write-back still run.
       The two-port macro has no conflict handling, and the zone SRAM has no
       free slot.
     - Heads start and stop at line boundaries and report drained after the
       last write-back. A memory access before that gets ERROR.
     - bench run stop, which stops a head in mid-line and accesses a
       memory at once (ERROR, no change) and after drained (done), with tables
       and counters checked against the model
   * - R8
     - serious
     - TopMetal2 cannot carry both rails north to south. A VDD strap reaches
       the next only by crossing VSS, and the grid generator draws TopMetal2
       only east to west. Most straps are then unfed, or the current runs
       through the partitions' Metal5 where neither level's IR run sees it.
     - Each rail's taps are joined by a margin bus (VDD on TopMetal2, VSS on
       TopMetal1) outside the partitions. TopMetal2 straps are drawn by script
       directly above the partitions' TopMetal1 straps of the same net. Taps
       are three a rail on each of the north and south edges.
     - sign-off grid and IR at both levels, with exactly the tap points as
       the top's sources; our CI layout check of tap count and positions
   * - R9
     - minor
     - The single-port queue does one access a cycle, so with a backlog it
       passes half an event a cycle.
     - The bound is stated as one a cycle when empty and half with a backlog.
       The
       seventeen macros are fixed, so there is no second queue macro, and R1
       makes an overflow recoverable.
     - bench run streak, checking that order is kept and that no event
       is lost beyond the counted drops
   * - R10
     - minor
     - The 596 x 119 um queue fits the top's column only turned a quarter,
       and the orientation check has to know which way.
     - Turned a quarter against the partitions' side, pins facing east. With
       the macro's pins on its south edge that is R90.
     - our CI floorplan check of the queue's orientation
   * - R11
     - minor
     - A TAP with only IDCODE, BYPASS and private instructions is not IEEE
       1149.1 compliant, because SAMPLE/PRELOAD and EXTEST are mandatory.
     - The mandatory instructions are decoded, and the chip's boundary
       register is reached through the ``bsr_`` ports.
     - bench run tap with IDCODE, BYPASS, SAMPLE/PRELOAD and EXTEST; the
       TAP simulation on the final netlist
   * - R12
     - minor
     - The pixel path has about 2.2 ns inside the block, not 2.8, once the
       scan flop's setup (about 0.35 ns) and OCV come off the 2.79 ns.
     - The partition's budgets are derived with setup, OCV and both levels'
       port buffers: 6.0 ns on the pixel ports, 4.5 ns on the ports that face
       the top's flops.
     - sign-off timing of the port budgets at both levels, and our flat timing
       script across the hierarchy
   * - R13
     - minor
     - The tracker's zone SRAM write in cycle 14 falls on a resampler slot in
       half the cases.
     - The write waits in a register for the next even cycle. The resampler
       already holds the value.
     - bench run marks, with cycle 0 on both slot parities
   * - R14
     - minor
     - Slow-corner SRAM read access is 5.2 to 6.6 ns, which leaves about
       1.5 ns after a read.
     - Every SRAM output is registered beside its macro with no logic in
       front of the register.
     - sign-off timing of every SRAM read path at the slow corner after
       placement and routing
   * - R15
     - rejected
     - The ``cells`` settings (32,000 and 26,000) read as too loose, and
       raising ``TAPS`` towards the estimate as logic added for size.
     - No change. ``cells`` is a ceiling at twice the estimate because
       synthesis settings move the count by half. ``TAPS`` stays within the
       accepted 2 to 6 and every tap sharpens the filter. Buffers and ties
       are not counted.
     - the first synthesis run record, with the cell count and the ``TAPS``
       choice
   * - R16
     - serious
     - After a reset of ``hclk`` alone, the first AHB-Lite access can be
       completed by the acknowledge of the transfer that was in flight.
     - The core side raises a busy level when it takes a request and clears
       it after it has seen the request low and lowered its acknowledge. The
       port starts a request only when its synchronized busy and acknowledge
       are both low.
     - bench run reset_fabric, with ``hresetn`` in mid-transfer and an access in
       the first cycle after its release
   * - R17
     - serious
     - Stalled beats cannot use the line gap, because the receiver keeps its
       64 idle cycles after the last accepted beat. A nozzle pitch below one
       pixel that fills the window therefore stretches the line beyond 1,088
       cycles.
     - The residual window is sized for the whole lag, so ``pix_ready``
       stays at 1 over the supported range: 18 beats of fixed delay and a
       43-beat tap window, which covers the worst case at any ``TAPS`` from
       2 to 6.
     - bench run range, checking that ``pix_ready`` never falls and a
       line takes at most 1,088 cycles
   * - R18
     - serious
     - When ``pix_valid`` pauses after a mark, the resampler's zone read can
       be in flight as the tracker's update lands, and it then loads the old
       phase.
     - The update's zone is compared with the read in flight, and on a match
       the update replaces the returning SRAM data.
     - bench run marks, with ``pix_valid`` pauses after marks
   * - R19
     - serious
     - A core reset loses the queued events, but their nozzles' hysteresis
       bits stay set in the SRAM, so those nozzles never report again.
     - Each head reads every hysteresis bit as clear in its first processed
       line after ``rst_n`` (STATUS.FRESH).
     - bench run reset_core, with ``rst_n`` while events are queued and
       those nozzles reported again
   * - R20
     - serious
     - The host can start a head while BIST runs on its memories.
     - Setting RUN while BIST is busy gets ERROR, BIST wins when both come in
       one cycle, and a pending host request to set RUN counts as not
       drained, so BIST is refused meanwhile.
     - bench run bist, with RUN written during BIST; bench run bist_race,
       which moves a RUN write in 10 ns steps across the BIST start in seven
       series, so that it meets the start cycle and the cycles before it
       where its request is still pending, and checks both outcomes. The
       bench does not record which of these cycles each trial met.

Revision 2 ECO
--------------

In release 1.1 the bench runs named here were those of the revision 2 bench
(``eco/rev2/tb.patch`` at the tag ``v1.1``). Main's bench carries them, and
the last column names the revision 3 bench runs where they changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - serious
     - A QUEUE_FULL in GLOBAL_STATUS that clears on read is lost in normal
       use: software that polls GLOBAL_STATUS for drained heads or BIST done
       clears it before the code that looks for it reads it.
     - Only an explicit action clears the bit: a write of 1 to bit 9 of
       GLOBAL_STATUS. The port serves that global write alone; every other
       global write still gets ERROR.
     - bench run merge: polls and writes with bit 9 = 0 leave the bit set, a
       clear while the queue is full leaves it set, a clear with room clears
       it, and a clear placed in the last cycle at 256 before a chosen event
       transfer leaves it set while one a cycle later clears it; bench run
       regs: OKAY for a GLOBAL_STATUS write, ERROR for the other global words
   * - E2
     - serious
     - The cheapest mapping takes four nor gates from four groups 80 to 360 um
       from the host path; the top's own check then fails on untied spare
       inputs, and 354 of 628 flops lose their group within 150 um.
     - A group counts while its unused cells still hold a tied flop, buffer
       and gate, and the cells are taken so that every flop keeps such a group
       within 150 um: group 8, whose flops all have another group, gives its
       flop and three gates, and five groups give two gates each. The layout
       check reads the list of used spares, with a bad case.
     - release 1.1 (tag ``v1.1``): ``make check-layout-eco`` (10 groups,
       0.99%, farthest flop 143.4 um) and ``make check-layout-eco-bad``
       (fails without the list, and with group 0's last gate taken); the
       ECO's sign-off run. Revision 3 is laid out again and uses no spare.
   * - E3
     - minor
     - The spare flop, reset only by the core reset, runs free during shift
       and is off every chain, so capture reads an unknown into the read
       data.
     - In release 1.1 the flop is held in reset while ``test_mode`` is 1
       (its reset is the core reset AND NOT ``test_mode``), as the TAP's
       flops off the chains are. In revision 3 the top is laid out again and
       the flop is an ordinary scan flop on one of the top's chains, reset by
       the core reset alone.
     - release 1.1 (tag ``v1.1``): ``make check-dft-eco`` and
       ``make check-dft-eco-bad``. Revision 3: ``make check-dft`` shifts
       every chain of the routed top, this flop's included, and runs the
       four-state reset check; bench run merge checks that ``test_mode``
       leaves the held bit set
   * - E4
     - minor
     - A read in the cycle in which the queue first holds 256 shows level 256
       with QUEUE_FULL 0, because the flop sets one cycle later.
     - The bit reads as the held bit OR (queue level = 256).
     - bench run merge: back-to-back reads during the first fill, and reads
       placed at chosen ``clk`` offsets from the probe line's beat 0 until a
       read that saw 256 has one at most a period earlier that saw 255; the
       run fails if no read meets that cycle
   * - E5
     - minor
     - With ``evt_ready`` high the queue is bypassed, and two heads raising
       wide bands drop events at their FIFOs while QUEUE_FULL stays 0.
     - The specification says that QUEUE_FULL reports back-pressure only and
       that DROP_COUNT alone reports lost events.
     - interface specification, section Revision 2; bench run merge: drops
       with ``evt_ready`` high and QUEUE_FULL at 0

Bench before the freeze
-----------------------

These findings concern the bench, not the design. Each was found in the top's
bench of revision 2 and is covered in main's bench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - B1
     - serious
     - The workload run's guard (every head reports an event and misses a
       mark) failed with ``+seed=2``: head 1's random band never crossed its
       threshold in 12 lines, in the model as in the RTL. The power figures
       are taken from this run, so its stimulus must not depend on a seed.
     - Each head's first band is placed on labels no lower than its depth
       plus the noise, with the depth computed from the head's DEFICIT_ON,
       LEAK and the resampling weights as the smallest that must cross
       within the 12 lines (90, and 100 for head 1). Each head leaves one
       zone mark unprinted, at a random zone from 2 to 61, with no peak in
       that zone's capture window, so the zone must count a miss. Line rate,
       random labels and combs are as before.
     - bench run workload, which fails if a head reports no event or misses
       fewer marks than lines; seeds 1 to 8 each passed once
       (``runs/bench_baseline.rst``)
   * - B2
     - moderate
     - Two QUEUE_FULL cases (E4's read in the first cycle at 256, and a
       clear in a cycle in which the queue is full) were met by sweeps that
       were likely but not certain to hit their cycle, and the clear sweep
       could not fail on a design in which a clear beats a full queue.
     - The reads and clears are placed on chosen ``hclk`` edges at measured
       ``clk`` offsets. A read counts as meeting the first cycle at 256 only
       when a read at most one period earlier saw 255. The clear is aimed at
       the last cycle at 256 before a released transfer, where a clear that
       wins would show, and a clear one period later must clear the bit.
     - bench run merge, which prints the step that met each case and fails
       if none met it
   * - B3
     - minor
     - Partition control mutant 106 (the zone tracker's ready register
       left out of its busy term) survives the top's bench. DRAINED could
       rise while a last comb peak is still being decided.
     - A line with every zone mark left out ends in peaks beyond zone 63's
       capture window, and a BIST start is swept one ``clk`` cycle a
       trial from before the line's last beat across the rise of DRAINED, with MISS_COUNT and MARK_COUNT read
       while BIST runs. With the mutant, the start is accepted five cycles
       earlier than in the design, but with the same counts: only a peak
       that no zone accepts can be left in the ready register, and it
       changes MISS_COUNT alone before any access reaches the head. The
       specification does not give DRAINED's cycle, so the mutant stays a
       survivor (README, Known weaknesses).
     - bench run marks (``late_peak_checks``), which fails if the starts do
       not straddle the rise of DRAINED or if the counts lag


Power and area release
----------------------

P1 to P7 were found in a review of the plan's power and area recovery for
release 1.2 (Shimla-SDT plan, section Release 1.2), made with the
requirements, the plan and revision 3's power baseline before the work
began.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - P1
     - serious
     - A clock gate as the leaf driver of 8 scan flops over three rows
       (about 90 um of wire, 37 fF) gives about 0.16 ns of clock-pin slew at
       typical from ``sg13g2_slgcp_1``, the one gate that scan can open,
       against the sign-off's 150 ps, and its delay moves by 0.09 ns between
       4 and 8 flops.
     - Synthesis gives a gate four to seven registers. The tree script
       moves each gate to the middle of its registers and lets it drive them
       directly only under 34 fF of estimated load, else through one buffer;
       ungated registers get a leaf buffer for up to seven flops.
     - sign-off's clocks and electrical checks at every corner; the worst
       clock-pin slew and the gates' fanout in ``runs/clock_tree.rst`` and
       ``runs/power_recovery.rst``
   * - P2
     - serious
     - The tree's cell count left out the gates; with them and one stage
       after each gate, the 1.6 ns insertion margin is mostly used.
     - Buffers and inverters are counted apart from the gates, and the
       insertion aim includes the stage after the gate.
     - ``make baseline`` on the final layout: tree cells by master, levels,
       insertion and spread at slow (``runs/power_recovery.rst``)
   * - P3
     - serious
     - The window's saving was overstated: the view region holds 20 beats,
       so 360 of its 1,152 flops keep shifting, and no budget by group
       showed where the power aim came from.
     - 2.5 mW carried for the window and a budget by group (clock network
       6.5, registers 8.5, gates 0.6, logic 0.7, SRAMs 3.42 mW).
     - ``make baseline`` after the change, group against budget
       (``runs/power_recovery.rst``)
   * - P4
     - serious
     - The frozen bench can't tell a one-beat from a two-beat pop at the
       ports (partition mutant 24 survives), so a window rebuilt with a
       single ring read would pass it.
     - An assertion in the window: after a pop of two the held view equals
       the old one moved by two (and by one after a pop of one).
     - bench runs with the assertion live, seen to fail once on a broken
       ring read; the bench and mutant runs of both levels on the changed
       RTL before any layout (``runs/window_ring.rst``)
   * - P5
     - minor
     - Utilization at the old outline after the change was given as 46.6%;
       it is near 49%, which would have sized the top's first floorplan
       about 5% short.
     - Figure corrected, and the outline derived again from a routed
       layout of the recovered netlist.
     - ``make check-layout-head`` on the new outline
       (``runs/outline_1.2.rst``)
   * - P6
     - minor
     - The flow's 2 ohm a via cut comes from its RC script, the technology
       LEF gives 20 ohm for Via1 to Via4, and the plan named the wrong value
       to copy.
     - The flow takes the values that the sign-off's extraction uses.
     - one path's delay before and after, flow against sign-off
       (``runs/flow_rc.rst``)
   * - P7
     - minor
     - The plan called the beats kept in place "older" (the oldest sit at
       the head, in the view region) and gave five or six levels of branching
       where four reach every sink.
     - Wording corrected.
     - none needed

135 MHz speed grade
-------------------

S1 to S5 were found in a review of the plan's 135 MHz speed grade for
release 1.3 (Shimla-SDT plan, section Speed grade 135 MHz, release 1.3),
made with the requirements, the plan, the locked limits and the sign-off
command's help on timing, projects and levels, with release 1.2's records
and RTL for figures.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - serious
     - The locked ``clk`` entry (8.695 ns, func, capture and mbist) binds
       first, and ``period_ns`` is the main mode's first clock only. A grade
       configuration whose capture or mbist constraints still said 8.695 ns
       would pass the sdc check, time those modes at 8.695 ns, and pass a
       goal of ``period_ns`` at most 7.407 on func alone.
     - Every mode's constraints take the core period from
       ``CORE_PERIOD_NS`` alone (``flow/constraints/common/core_period.sdc``)
       and stop when it is unset; both configurations of each level set it
       in all four modes.
     - the grade's whole runs, each mode's timing at slow and fast at
       7.407 ns; the bad case ``tests/cases/period_unset_sdt_head_g135.toml``
       stops with SIGNOFF FAIL (``runs/speed_grade.rst``, The period
       variable)
   * - S2
     - serious
     - The top's modes and partition entry sat in the file that both top
       configurations share, and the entry read the 115 MHz partition run:
       the grade's top would count the partitions' 115 MHz power, feed
       115 MHz currents to IR and pass its levels check on the 115 MHz
       verdict.
     - The modes and the ``sdt_head`` entry moved into
       ``signoff/shimla_sdt.toml`` and ``signoff/shimla_sdt_g135.toml``; the
       grade's entry reads ``build/signoff/sdt_head-g135/report.json``.
     - ``shimla_sdt-g135``'s whole run, whose power, ir and levels items
       name the partition's grade run (``runs/speed_grade.rst``)
   * - S3
     - minor
     - The utilisation window was converted to cell area alone (9,700 um²);
       ``make check-layout-head`` counts cells and macros against the core,
       so 52.5% leaves about 16,000 um².
     - Headroom taken as about 16,000 um².
     - ``make check-layout-head`` on the grade's layout
       (``runs/speed_grade.rst``, Cells, area and utilisation)
   * - S4
     - minor
     - The plan expected mbist to miss behind a compare after the 6.9 ns
       access; the wrappers register the macro output and the compares read
       that register, so no compare follows the access.
     - No RTL change; mbist timed with the func read paths.
     - the grade's mbist mode at slow and fast, which gives the func
       figures (``runs/speed_grade.rst``)
   * - S5
     - minor
     - The skew was given as the macros 0.3 to 0.5 ns ahead of their
       capture registers, a move of 0.55 to 0.75 ns from release 1.2's
       offset, twice what the read path needs; enable setup is up to
       0.97 ns, and the zone memory needs no skew.
     - A move of about 0.35 to 0.45 ns on the deficit and density macros
       alone; the macro input paths at risk listed before the tree changed.
     - the SRAM read and input paths before and after, at slow and fast
       (``runs/speed_grade.rst``, Memory reads and inputs)

Release 1.3 RTL
---------------

F1 to F5 were found in release 1.3's RTL, against the interface
specification, by simulation at the ports and by reading the RTL for the
crossings of ``rst_n``. Release 1.4 repairs them on new layouts of both
levels.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - F1
     - serious
     - A run of peaks on every second pixel inside the supported range: the
       tracker took a peak after a decision only with all four cached zones
       ready, so it took every other peak, updates came late and
       ``pix_ready`` fell.
     - The tracker needs only the two zones that the next mark compares and
       caches six, and steps over pairs of zones that every later mark must
       miss while no mark waits, in every line.
     - ``sdt_head_zone_tb`` peak_run, peak_run_missing, comb_mid_line,
       dense_missing, late_peaks; the tracker's ``update_deadline`` assertion in every
       bench run
   * - F2
     - serious
     - A zone table outside the supported range (a zone left of pixel 0, a
       negative scale, a zone 36 pixels or more ahead of the next, a zone
       drifted by the tracker's own rules) stopped the head until ``rst_n``.
     - The resampler releases beats past the next zone while its pending
       pair is beyond the view, serves a pair behind the window head from
       the head, and holds the scale between 0 and 2.
     - ``sdt_head_zone_tb`` off_range_left, off_range_reverse,
       off_range_ahead, off_range_drift
   * - F3
     - serious
     - BIST set done and the result 32 cycles before it cleared busy, so a
       status read showed busy and done together and a memory access
       issued once done read 1 got ERROR.
     - Done and the result are set in the cycle in which busy clears.
     - ``shimla_sdt_bist_tb`` bist_done; ``make check-bist-rtl``
   * - F4
     - serious
     - The ``rst_n`` pin cleared the AHB-Lite port's core-state
       synchronizer, whose output fed the state machine directly, so an
       assertion near an ``hclk`` edge could hang the fabric.
     - ``sdt_sync_clear``: the pin clears the first stage alone, and the
       state machine reads the second.
     - the top's sign-off crossings check, with entries for the new chain
       and none for the old path
   * - F5
     - serious
     - Registers cleared by the asynchronous core reset steered SRAM enables,
       addresses and data through logic, so a macro could see its address
       move as its enable fell and write an unrelated word.
     - Those registers take ``rst_n`` through ``sdt_reset_clocked``, two
       more ``clk`` flops, at each level, and the rest of the core takes
       ``rst_n`` held until those flops have it, so that a short pulse
       resets both together.
     - ``make check-sram-reset`` on both levels' netlists, and its bad case;
       ``shimla_sdt_lines_tb`` edge_cut and short_cut
