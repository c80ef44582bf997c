DRC beyond the sampled windows
==============================

Sign-off's drc runs the flow's KLayout deck on a draw of 74 of the die's 368
windows (23 by 16 windows of about 9.8 by 9.6 um), and ``--seed`` draws others.
On the final layout (run 18, the layout of the recorded sign-off run 20) the
check was run four more times, each with its own output folder:

.. code-block:: text

   signoff run signoff/kampala_bdt.toml --only drc --seed N -j 3 \
     -D kit=build/kit -D results=build/kampala_bdt --out DIR      (N = 11, 12, 13, 14)

Every draw passed with no marker outside the rules that stock blocks also
break (those are counted but not judged). The windows covered were counted
from the clip of each window's GDS, by the cell of the 23 by 16 grid that its
centre falls in. The draws overlap, partly because some windows are drawn in
every run, so the five draws together covered 179 windows, 49% of the die.
No marker needed a fix.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 36

   * - draw
     - windows
     - judged markers
     - stock markers
     - stock rules with markers
   * - sign-off run 20 (default)
     - 74
     - 0
     - 99,313
     - 13
   * - ``--seed 11``
     - 74
     - 0
     - 99,856
     - 14 (adds LIG.LISD.S.7)
   * - ``--seed 12``
     - 74
     - 0
     - 100,242
     - 14 (adds LIG.LISD.S.7)
   * - ``--seed 13``
     - 74
     - 0
     - 100,788
     - 13
   * - ``--seed 14``
     - 74
     - 0
     - 98,924
     - 14 (adds LIG.LISD.S.7)
   * - all five
     - 179 of 368
     - 0
     -
     -

Each run took about 20 minutes on three cores beside other runs. Not covered:
the other 189 windows; the release run draws one more (``release_1.0.rst``).

Six-lane derivative
-------------------

The derivative's die has 384 windows (24 by 16, about 9.7 by 9.9 um), of which
sign-off draws 77. On its final layout (run 25, the layout of the recorded
sign-off run 26) the check was run four more times in the same way, with
``signoff/kampala_bdt_6lanes.toml``, ``results=build/kampala_bdt_6lanes`` and
seeds 11 to 14, each with its own output folder. Every draw passed with no
judged marker, and the five draws covered 190 windows, 49% of the die, counted
as above on the 24 by 16 grid.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 36

   * - draw
     - windows
     - judged markers
     - stock markers
     - stock rules with markers
   * - sign-off run 26 (default)
     - 77
     - 0
     - 110,879
     - 13
   * - ``--seed 11``
     - 77
     - 0
     - 110,369
     - 13
   * - ``--seed 12``
     - 77
     - 0
     - 107,710
     - 13
   * - ``--seed 13``
     - 77
     - 0
     - 109,512
     - 13
   * - ``--seed 14``
     - 77
     - 0
     - 112,573
     - 13
   * - all five
     - 190 of 384
     - 0
     -
     -

ECO 1 levels
------------

On the final layout of each ECO level (the layouts of runs 33 and 34) the check
was run four more times with seeds 11 to 14, each with its own output folder,
as for the base levels. Every draw passed with no judged marker. The windows
of each draw were found from the clip of its GDS, as the common extent of its
layers, and the new cells of the ECO (``reports/eco1_cells.txt``) were counted
inside them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 36

   * - ``kampala_bdt_eco1``
     - windows
     - judged markers
     - stock markers
     - new cells inside
   * - sign-off run 33 (default)
     - 74
     - 0
     - 99,441
     - 82 of 396
   * - ``--seed 11``
     - 74
     - 0
     - 100,007
     - 105
   * - ``--seed 12``
     - 74
     - 0
     - 100,504
     - 178
   * - ``--seed 13``
     - 74
     - 0
     - 100,834
     - 147
   * - ``--seed 14``
     - 74
     - 0
     - 99,149
     - 250
   * - all five
     - 180 of 368
     - 0
     -
     - 293 of 396

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 36

   * - ``kampala_bdt_6lanes_eco1``
     - windows
     - judged markers
     - stock markers
     - new cells inside
   * - sign-off run 34 (default)
     - 77
     - 0
     - 110,549
     - 53 of 313
   * - ``--seed 11``
     - 77
     - 0
     - 110,660
     - 101
   * - ``--seed 12``
     - 77
     - 0
     - 108,062
     - 145
   * - ``--seed 13``
     - 77
     - 0
     - 109,508
     - 108
   * - ``--seed 14``
     - 77
     - 0
     - 112,972
     - 144
   * - all five
     - 196 of 384
     - 0
     -
     - 289 of 313

The cells that no draw reached were checked only by the router's own rule
check at the finish stage, which found no violation at either level.

Speed grade
-----------

On the speed grade's final layout (run 43, the layout of the recorded sign-off
run 44) the check was run four more times with
``signoff/kampala_bdt_6lanes_1g2.toml``, ``results=build/kampala_bdt_6lanes_1g2``
and seeds 11 to 14, each with its own output folder, on two or three cores
beside other runs. Every draw passed with no judged marker. The windows were
found from the clip of each window's GDS as for the ECO levels, on the 24 by
16 grid of the six-lane die, and the 630 spare cells and their ties
(``reports/spare_cells.txt``) were counted inside them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 16 36

   * - draw
     - windows
     - judged markers
     - stock markers
     - spare cells and ties inside
   * - sign-off run 44 (default)
     - 77
     - 0
     - 111,743
     - 118 of 630
   * - ``--seed 11``
     - 77
     - 0
     - 113,172
     - 62 of 630
   * - ``--seed 12``
     - 77
     - 0
     - 114,422
     - 160 of 630
   * - ``--seed 13``
     - 77
     - 0
     - 116,822
     - 113 of 630
   * - ``--seed 14``
     - 77
     - 0
     - 116,345
     - 113 of 630
   * - all five
     - 195 of 384
     - 0
     -
     - 276 of 630

The stock markers of every draw lie in 15 rules, two more than at the six-lane
level (``LIG.LISD.S.7`` and ``V1.S.4``, see the closure record of the speed
grade). The spare cells that no draw reached were checked only by the router's
own rule check at the finish stage, which found no violation.
