Flow RC values against sign-off's extraction
============================================

The flow's stages estimate wire parasitics from a set of per-layer and
per-cut values, and repair, the tree builder and global routing all time
with them. Until now they came from the platform's RC script, which gives
Via1 to Via4 2 ohm a cut. Sign-off extracts the routed layout afresh and
sees 20 ohm there, so the flow timed every via at a tenth of what sign-off
charges for it. Both levels now read ``flow/sdt_head/rc.tcl`` instead, with
the values that sign-off's extraction uses.

Sign-off's values
-----------------

We read them off a ``--only slack`` run of the routed partition and off
``signoff help``:

* The extraction script of each corner sets the cut resistance on the
  database before it extracts, in ohm::

      set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]

  These are the technology LEF's values. ``signoff help timing`` says of the
  corners "Via resistance is as for ir", and ``signoff help layout`` says
  under ir "Resistances are the kit's, whatever set_layer_rc said".
* The same script extracts with the kit's OpenRCX pattern rules, whose
  content equals the platform's ``rcx_patterns.rules``::

      [INFO RCX-0435] Reading extraction model file .../openrcx/IHP_rcx_patterns.rules ...
      [INFO RCX-0045] Extract 33480 nets, 234026 rsegs, 234026 caps, 292096 ccs

  Their wire resistance at minimum width is 0.6875 ohm/um on Metal1 and
  0.44 ohm/um on Metal2 to Metal5, which is the kit's nominal sheet
  resistance (0.110 and 0.088 ohm a square). The platform's script gives 8.5
  and 0.6 to 2.5 ohm/um, values fitted to whole designs.
* The corners differ by capacitance alone. The three parasitic files carry
  ``*C_UNIT 1.12 PF`` (slow), ``*C_UNIT 1 PF`` (typical) and
  ``*C_UNIT 0.88 PF`` (fast), each with ``*R_UNIT 1 OHM``.

Note that ``set_layer_rc -via`` also writes the cut resistance into the
database, so the flow's own extraction (``6_final.spef``, the views) took
2 ohm too. Its net resistance was 0.17 times sign-off's (median over the
33,416 nets).

Change
------

``rc.tcl`` gives the cuts the LEF's 20, 4.0 and 2.2 ohm and Metal1 to Metal5
the rules' resistance. Capacitance per um stays the platform's fitted value,
since the rules give none without neighbours, and so do the ``set_wire_rc``
values for placement. Both ``config.mk`` files point ``LAYER_PARASITICS_FILE``
(the variable the stages read) and ``SET_RC_TCL`` at it, and both levels'
``timing.tcl`` source it.

We checked each choice against sign-off's typical extraction of the
partition as routed from main, net by net, with the estimate taken from the
stored global routes:

.. list-table:: Estimated over extracted, all nets
   :header-rows: 1

   * - RC values
     - Signal R, total
     - Signal R, median
     - Clock R, total
     - Signal C, total
     - Clock C, total
   * - platform
     - 0.48
     - 0.38
     - 0.42
     - 0.98
     - 1.12
   * - platform wires, LEF cuts
     - 1.39
     - 1.33
     - 1.27
     - 0.98
     - 1.12
   * - rules wires, LEF cuts (``rc.tcl``)
     - 1.14
     - 1.01
     - 1.07
     - 0.98
     - 1.12

The platform's wire values with the LEF's cuts appear to count the vias
twice. At placement, with the same ``set_wire_rc``, signal resistance moves
from 0.67 to 1.04 times sign-off's in total.

One path, flow against sign-off
-------------------------------

The worst setup path of sign-off's func mode at the slow corner runs from
the deficit SRAM's read port through one buffer
(``u_deficit_integrator.g_memory[0].u_deficit.u_macro/B_DOUT[1]``, then
``rebuffer7240``, to ``rd_data_q[1]``). Sign-off's report gives::

    2.0584 ^ u_deficit_integrator.g_memory[0].u_deficit.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
    9.1492   data arrival time
    0.9988   slack (MET)

We timed the same path through the same pins on the routed database, with
the func mode's constraints, the slow libraries and propagated clocks, once
with each RC script. Net delay is the sum of the wire delays on the data
path. Sign-off's report leaves out input pins, so its net delay comes from
our timer on sign-off's parasitic file, which gives the path 13 ps later
than sign-off (9.1619 ns).

.. list-table:: Path to rd_data_q[1], func, slow (ns)
   :header-rows: 1

   * - Parasitics
     - Launch clock
     - Arrival
     - Slack
     - Net delay
   * - flow, platform RC, global route
     - 1.953
     - 9.057
     - 0.992
     - 0.0044
   * - flow, ``rc.tcl``, global route
     - 1.991
     - 9.095
     - 0.993
     - 0.0044
   * - flow, platform RC, placement
     - 2.064
     - 9.217
     - 0.956
     - 0.0100
   * - flow, ``rc.tcl``, placement
     - 2.290
     - 9.443
     - 0.963
     - 0.0112
   * - flow extraction, platform cuts
     - 1.967
     - 9.064
     - 0.990
     - 0.0018
   * - flow extraction, LEF cuts
     - 2.018
     - 9.117
     - 0.989
     - 0.0041
   * - sign-off
     - 2.058
     - 9.149
     - 0.999
     - 0.0042

This path is mostly the SRAM's 6.96 ns access, so its two nets show little.
The clock that reaches it shows more: at global route the launch latency is
105 ps short of sign-off's with the platform's values and 67 ps short with
ours. A long path of 40 short nets in the resampler
(``u_resampler.next_phase[0]`` to ``next_sum[31]``, sign-off slack
1.151 ns) shows the wires:

.. list-table:: Path to next_sum[31], func, slow (ns)
   :header-rows: 1

   * - Parasitics
     - Launch clock
     - Arrival
     - Slack
     - Net delay
   * - flow, platform RC, global route
     - 2.071
     - 8.932
     - 1.128
     - 0.0068
   * - flow, ``rc.tcl``, global route
     - 2.101
     - 8.971
     - 1.125
     - 0.0209
   * - flow extraction, platform cuts
     - 2.066
     - 8.932
     - 1.114
     - 0.0031
   * - flow extraction, LEF cuts
     - 2.110
     - 8.967
     - 1.127
     - 0.0178
   * - sign-off parasitics, our timer
     - 2.149
     - 8.981
     - 1.151
     - 0.0180

Sign-off's slack for this end is 1.151156 ns (``sta.tsv``). The net delays
at global route now come within 3 ps of sign-off's, where they were a third
of them.

Two differences remain:

* The placement estimate puts the clock 230 ps late with ``rc.tcl``, against
  6 ps with the platform's values. Its clock nets' capacitance rises to 1.42
  times sign-off's, from 1.26, although no capacitance value changed. That
  estimate prices clock trunks by the layers it expects them on. The routed
  clock nets lie 72% on Metal4 and Metal5, which had the lowest resistance
  in the platform's values and now tie with Metal2 and Metal3. We did not
  find out which layers the estimate now takes. Launch and capture move
  together, so the slack of either path moves by 15 ps at most.
* The flow times the slow corner at typical capacitance, and sign-off at
  1.12 times that. Scaling every capacitance by 1.12 brought the launch
  clock of the SRAM path to within 8 ps of sign-off's, but put the resampler
  path 140 ps late, so ``rc.tcl`` keeps one set for all corners.

The partition relaid
--------------------

We laid the partition out again with ``rc.tcl`` (variant ``rc``, same
netlist) and ran sign-off's slack on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform RC
     - ``rc.tcl``
   * - Flow setup slack after global route (ns)
     - 0.991
     - 1.015
   * - Flow setup slack, final (ns)
     - 0.990
     - 1.019
   * - Flow hold slack, final (ns)
     - 0.064
     - 0.067
   * - Standard cells
     - 33,615
     - 33,505
   * - Standard-cell area (um2)
     - 678,529
     - 679,246
   * - Sign-off setup slack (ns)
     - 0.999
     - 1.009
   * - Sign-off hold slack (ns)
     - 0.048
     - 0.047

What was not run
----------------

* The top with ``rc.tcl``. It reads the same file, but no top was laid out
  or timed with it here.
* The whole sign-off of either layout. Only ``--only slack`` ran.
* A fit of the capacitance values to sign-off's extraction. They stay the
  platform's.
* Hold paths and the fast corner. Only setup paths at the slow corner were
  compared.
* Detailed placement still sources the platform's RC script itself, so that
  step's own report uses the old values. Every later stage reads ``rc.tcl``
  again.
