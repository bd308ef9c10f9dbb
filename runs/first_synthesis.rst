First synthesis of sdt_head
===========================

We synthesized the partition once for every accepted resampler tap count, to
set ``TAPS`` where it brings ``sdt_head`` nearest the planned 16,000 cells.
Each run reads a copy of the package with only ``TAPS`` changed, written into
``build/first_synthesis/tapsN/``. The package in ``rtl/`` was not touched.

.. code-block:: sh

   make first-synthesis

The runs used the cells' slow Liberty (1.08 V, 125 C) and the SRAMs' slow
views, the technology LEF for wires, the flow constraints of the partition at
8.695 ns, registers kept by name and value, and clock gating on
``sg13g2_slgcp_1``. The RTL was the working tree on top of commit 57ebf4b,
with the units not yet committed (content hash 1841d12f1331 over the files of
``designs/sdt_head.json``).

Results
-------

Cells are counted as logic cells, buffers and ties aside, as the sign-off
counts them. Flops and clock gates are among them. Area is that of all cells,
the four SRAMs included (431,509 um² of it).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Logic cells
     - Flops
     - Buffers
     - Over 16,000
     - Cell area (um²)
     - Area without SRAMs (um²)
   * - 2
     - 27,951
     - 6,091
     - 2,349
     - +11,951
     - 957,628
     - 526,118
   * - 3
     - 29,561
     - 6,162
     - 2,206
     - +13,561
     - 973,846
     - 542,337
   * - 4
     - 30,610
     - 6,234
     - 2,417
     - +14,610
     - 989,035
     - 557,526
   * - 5
     - 31,808
     - 6,306
     - 2,303
     - +15,808
     - 1,001,941
     - 570,432
   * - 6
     - 32,901
     - 6,378
     - 2,284
     - +16,901
     - 1,014,612
     - 583,103

Each tap adds about 1,200 logic cells and 72 flops. ``TAPS`` = 2 brings the
partition nearest 16,000, at 27,951 logic cells, so that is the choice. It is
set in ``sdt_pkg`` by the RTL's owner. The planned 4 gives 30,610.

Every count is far above the estimate. The tap count moves the partition by
only 4,950 cells over its whole range, while the rest of the design is some
25,000. Synthesized alone, with port budgets of half a period, the units at
``TAPS`` = 4 came to these logic cells:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flops
   * - ``sdt_zone_tracker``
     - 7,185
     - 1,853
   * - ``sdt_resampler``
     - 6,717
     - 778
   * - ``sdt_residual_window``
     - 6,111
     - 1,130
   * - ``sdt_event_out``
     - 2,956
     - 1,540
   * - ``sdt_deficit_integrator``
     - 1,276
     - 276
   * - ``sdt_head_regs``
     - 981
     - 295
   * - ``sdt_comb_finder``
     - 928
     - 227
   * - ``sdt_front_end``
     - 319
     - 94
   * - ``sdt_pixel_in``
     - 74
     - 37

The specification's ``cells`` setting of 32,000 is a ceiling at twice the
estimate, and the sign-off's size check allows 1.5 times that, so every tap
count passes it. Two other figures follow from these counts and need the
floorplan's attention:

- The 16 scan chains hold at most 6,400 flops. ``TAPS`` = 2 leaves 309 flops
  of room, ``TAPS`` = 6 only 22.
- The standard cells alone cover 526,000 um² at ``TAPS`` = 2. With the SRAMs'
  431,509 um², the planned 1,450 x 1,000 um outline is 66% full before scan
  cells, the clock tree and repair, against a target of 52%.

Timing at 8.695 ns
------------------

By the synthesis estimate of the layout (wires, clock tree and port buffers),
every run met the clock, with 0.16 to 0.26 ns to spare. Timed with ideal
clocks and wires by fan-out alone, before any repair, the worst slack was
-0.69 ns (TNS -13.9 ns) at ``TAPS`` = 2 and -0.79 ns (TNS -14.7 ns) at 4.
The latest paths at ``TAPS`` = 4, from ``build/first_synthesis/taps4/paths.txt``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Logic
   * - ``u_resampler.win_pop[0]``
     - -0.79
     - tap window pop, decided from the nozzle position (36 cells from ``position0[20]``)
   * - ``u_comb_finder.remainder5[3]``
     - -0.52
     - a step of the sub-pixel division
   * - ``u_resampler.position1[27]``
     - -0.50
     - the nozzle position accumulator, which must close in one cycle
   * - ``u_zone_tracker.decide_high[3]``
     - -0.42
     - the mark's error against the predicted positions and the capture window

At ``TAPS`` = 2 the comb finder's division leads (``fall2[8]`` and
``remainder5``, -0.69 ns). The position accumulator is a fixed one-cycle loop
by requirement, so it is the path to watch through placement.

Since then
----------

The package now sets ``TAPS`` = 2. A build of the committed units later the
same day, with the tap window grown to 43 beats, came to 28,951 logic cells
and 6,423 flops. That is more than 16 chains of 400 can hold, and the scan
stitching in placement stops on it (``6455 flops on clk do not fit 16 chains
of 400``). Either the partition gets a seventeenth chain or it sheds some 60
flops.

What was not checked
--------------------

Hold was not timed, and no layout was made of the ``TAPS`` variants. The
counts moved by 1 to 2% between two builds of the same day as the units
changed, so they rank the tap counts but do not fix the partition's final
size.
