Shimla-SDT integration notes
============================

Shimla-SDT is delivered as one hard block, ``shimla_sdt``, for the chip that
carries the four-head printbar's inspection processor. It holds four copies of
the partition ``sdt_head`` and 17 SRAMs. The die is about 1,780 x 4,200 um,
an estimate until trial synthesis, and the outline is fixed at RTL freeze.

The block routes signals up to TopMetal1 and uses TopMetal2 for its supply
grid. The chip should route nothing over the block on TopMetal2, and lands its
own grid on the block's taps (see Supply taps).

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget, ns
   * - pixels, heads 0 to 3
     - ``pixH_data[15:0]``, ``pixH_last``, ``pixH_valid``, ``pixH_ready``
     - west, each head's beside its own partition, head 0 at the north
     - ``clk``
     - 5.65
   * - events
     - ``evt_data[47:0]``, ``evt_valid``, ``evt_ready``
     - east
     - ``clk``
     - 3.9
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``ahb_*``
     - east
     - ``hclk``
     - 5.0
   * - core clock and reset
     - ``clk``, ``rst_n``
     - east, mid-height
     -
     -
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[75:0]``, ``scan_out[75:0]``,
       ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,
       ``bsr_*``
     - south
     - ``clk``, ``hclk``, ``tck``
     -

The meaning of every port is given in the interface specification (Shimla-SDT
interface, section Top-level ports). Budgets are input and output delays
against the mean clock arrival at the block's registers, with a minimum of 0.
The block's timing assumes that:

* each input is driven by a buffer beside the pin at least as strong as
  ``sg13g2_buf_4``;
* each output drives at most 10 fF, a ``sg13g2_buf_4`` input and about 35 um
  of wire.

The pixel ports leave the block little time (2.27 ns from pin to flop after
setup and OCV), so the receiver's outputs should reach the pins with the
5.65 ns budget and no more wire than these assumptions allow.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset, active low
   * - ``clk``
     - 115 MHz
     - ``rst_n``
   * - ``hclk``
     - 100 MHz
     - ``hresetn``
   * - ``tck``
     - 20 MHz
     - ``trst_n``

The three clocks are asynchronous to each other, and every crossing is
synchronized inside the block. In scan shift the tester drives ``clk`` and
``hclk`` at 25 MHz. Each reset may be asserted at any time, asynchronously,
and its release is synchronized inside the block, so the chip needs no reset
sequencing. A reset of one domain alone does what the interface specification
states (section Reset of one domain alone). No port accepts a transfer while
the logic behind it is in reset.

``test_mode`` and ``scan_en`` are tied to 0 in functional use. The scan chains
hold at most 400 flops each. Bits 18H to 18H+17 belong to head H, bits 72 to 74
to the top's ``clk`` flops and bit 75 to its ``hclk`` flops.

Boundary scan
-------------

The block's ports are not chip pins, so the chip's pad ring carries the
boundary-scan register and the block's TAP controls it over the ``bsr_``
ports. The chip connects:

* its TDI pad to ``tdi`` and to the serial input of the first boundary cell;
* the serial output of the last boundary cell to ``bsr_tdo``;
* ``tdo`` to its TDO pad, with ``tdo_en`` as the pad's output enable (high in
  Shift-IR and Shift-DR, ``tdo`` changes on the falling edge of ``tck``);
* ``tck``, ``tms`` and ``trst_n`` from their pads.

The boundary cells are clocked by ``tck``. While ``bsr_select`` is 1, a cell
captures its pad in Capture-DR (``bsr_capture``), shifts in Shift-DR
(``bsr_shift``) and loads its update stage on the falling edge of ``tck`` in
Update-DR (``bsr_update``). ``bsr_mode`` is 1 in EXTEST, where the update
stages drive the pads, and 0 otherwise. In Test-Logic-Reset IDCODE is
selected, ``bsr_mode`` is 0 and the pads work normally. The chip's BSDL
describes the boundary register. The block's IDCODE is 0x105D_7001.

Supply taps
-----------

One supply, VDD and VSS, at 1.2 V typical (1.08 V slow, 1.32 V fast). The
SRAM array supply is joined to VDD inside the block. The supply enters through
six TopMetal2 taps a rail, three on the north edge and three on the south
edge. On each edge a VDD tap and a VSS tap stand side by side at one sixth,
one half and five sixths of the die width (about 297, 890 and 1,483 um from
the west edge for a 1,780 um die, estimate). The chip's grid lands there.

The block's static drop is at most 1.6% per rail at the power of its workload
simulation, measured from these taps, which is 2% at 1.25 times that power. It
is shared as 0.8% in the block's top grid and 0.8% inside each partition. The
chip's own drop up to the taps comes on top.

Hand-off views
--------------

The Makefile builds these views from a clean checkout once the flow reaches
GDS. None of them is built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - filled layout of ``shimla_sdt`` with the partitions and SRAMs merged
     - not built yet
   * - LEF
     - abstract with pins, TopMetal2 supply taps and obstructions
     - not built yet
   * - Liberty
     - one view per corner: slow 1.08 V 125 C, typical 1.2 V 25 C, fast
       1.32 V, each written in a session of its own so that every corner keeps
       its own clock-to-output
     - not built yet
   * - netlist
     - the final gate-level Verilog, which is also the LVS netlist
     - not built yet
   * - SPEF
     - extracted parasitics per corner
     - not built yet
   * - SDC
     - constraints of the functional mode, with the budgets and clocks above
     - not built yet

The kit's fast Liberty for the standard cells is characterized at −40 C and
its SRAMs' at −55 C. The fast view joins the two as the kit gives them.

The LEF abstract carries no antenna areas for the block's inputs, so the
chip's antenna check cannot see the gates behind them. We plan an antenna
diode beside each input inside the block.
