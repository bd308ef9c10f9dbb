One fill method for both levels
===============================

Both levels now fill their GDS with ``flow/sdt_head/fill.py``, by the top's
method. Each fill shape, largest first, fills the free space of a layer in
up to four rounds, each left-over part on a grid of its own, and what stays
empty goes on to the next smaller shape. The levels differ in a table at the
head of the script:

.. list-table::
   :header-rows: 1

   * - Setting
     - sdt_head
     - shimla_sdt
   * - Metal fill
     - Metal2 to Metal5
     - Metal1 to Metal5
   * - Fill over blocks
     - Metal5 (over the SRAMs)
     - none (partitions and queue keep their own)
   * - TopMetal2 fill
     - yes, 3.1 um clear of TopMetal1
     - no
   * - Density ceiling
     - 56%
     - none

Clearances, shapes and the Activ fill are the same at both levels. A block
outline now keeps 1.0 um of metal fill away at both levels (the partition
had 0.45 um), and TRANS keeps 1.1 um of Activ fill away (the top had 1.0 um).

Faults found on the way
-----------------------

* The top's script collected the fill from the instances that
  ``fill_region`` placed, one shape each, but ``fill_region`` places rows as
  instance arrays. Only the first shape of each array reached the GDS. On
  the partition that left TopMetal2 with 62 shapes (0.18% of the die) where
  11,193 fit. The script now flattens the fill cell and takes every shape.
* The partition's script passed only the partly filled polygons on to the
  next smaller shape and dropped the ones that a shape could not fill at
  all, so narrow gaps never got the small shapes.
* With every shape that fits, the partition's Metal5 reached 61.3% and the
  kit's density deck failed ``M5.k`` (at most 60% over the chip). The
  partition's fill therefore stops before a round once a layer's drawn
  metal and fill reach 56% of the die. Only Metal5 reaches it.

Partition test
--------------

The test ran on the routed partition from main (``6_final.gds`` and
``6_final.def``, copied), and the kit's deck ran with ``--density_only``.

.. list-table:: Fill as the script reports it, % of the die
   :header-rows: 1

   * - Layer
     - Tiled fill (old)
     - Every shape that fits
     - With the ceiling
   * - Metal2
     - 31.16
     - 33.43
     - 33.43
   * - Metal3
     - 30.01
     - 32.92
     - 32.92
   * - Metal4
     - 37.27
     - 40.08
     - 40.08
   * - Metal5
     - 46.19
     - 52.19
     - 44.17
   * - TopMetal2
     - 31.60
     - 31.60
     - 31.60
   * - Activ
     - 0.66
     - 0.71
     - 0.71

.. list-table:: Global density from the kit's deck, %
   :header-rows: 1

   * - Layer
     - Limits
     - Tiled fill (old)
     - Every shape that fits
     - With the ceiling
   * - Activ
     - 35 to 55
     - 40.33
     - 40.37
     - 40.37
   * - Metal2
     - 35 to 60
     - 43.80
     - 46.07
     - 46.07
   * - Metal3
     - 35 to 60
     - 44.99
     - 47.90
     - 47.90
   * - Metal4
     - 35 to 60
     - 51.06
     - 53.88
     - 53.88
   * - Metal5
     - 35 to 60
     - 55.30
     - 61.30
     - 53.28
   * - TopMetal2
     - 25 to 70
     - 31.60
     - 31.60
     - 31.60
   * - Deck
     -
     - passed
     - failed (M5.k)
     - passed

Metal1 (40.52%), GatPoly (26.64%) and TopMetal1 (26.63%) take no fill and
read the same in every run. The deck's summary for the committed script::

    Metal5     Density % = 53.28%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 31.60%  [Min = 25.00%,  Max = 70.00%]
    ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅
    Total DRC Run time: 521.04 seconds (including execution, analysis, and reporting)

and for every shape that fits, without the ceiling, one marker of ``M5.k``::

    Metal5     Density % = 61.30%  [Min = 35.00%,  Max = 60.00%]
    ❌ --- KLayout DRC Check Failed: Violations were detected in the layout. --- ❌

The 800 um window rules (MFil.h, MFil.k, AFil.g2 and AFil.g3) passed in
both the old and the new fill. The fill now takes 11.5 minutes on one core,
where the tiled fill took about 4. The same method in tiles of 200 um had
not finished after 14 minutes, when the whole-die run without the ceiling
had, so it was left. The deck's filler tables (``metalnfiller``,
``topmetal2filler`` and ``activfiller``, which ran MFil.a2 and MFil.c on
Metal1 to Metal5, TM2Fil.a1 and .c, and AFil.c to .j) passed on the new GDS
in 85 seconds.

Top test
--------

The same script ran on the routed top from main (``6_final.gds``), in
6.7 minutes. The first-shape fault had cut the top's own fill to a sixth
or less of what fits:

.. list-table:: Top's fill, % of the die
   :header-rows: 1

   * - Layer
     - Old script
     - This script
   * - Metal1
     - 0.04
     - 5.60
   * - Metal2
     - 1.77
     - 10.57
   * - Metal3
     - 2.23
     - 11.86
   * - Metal4
     - 1.68
     - 9.08
   * - Metal5
     - 2.06
     - 11.92
   * - Activ
     - 0.05
     - 2.38

The kit's density deck passed on it in 19 minutes (three threads)::

    Metal1     Density % = 43.59%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 57.61%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 52.79%  [Min = 25.00%,  Max = 70.00%]
    ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

Metal2 to Metal4 read 47.31, 49.21 and 52.44%, Activ 39.87%. Note that this
top holds main's partition GDS with the old fill (Metal5 55.30%). The new
partition fill gives Metal5 53.28%, which should lower the top's figure, so
the top needs no ceiling of its own.

The deck's filler tables passed on the filled top in 229 seconds.

What was not run
----------------

* The kit's full DRC deck and sign-off's drc on either filled GDS.
* ``make final-sdt_head`` and ``make gds-top`` with the new script. The
  tests called it as the make rules do, on copies of main's results.
