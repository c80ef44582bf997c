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

Stock markers of the speed grade
--------------------------------

The speed grade's release run (run 47, 77 windows and 111,743 stock markers,
as in run 44) has markers of two stock classes that the six-lane level's run
does not have. Each of them lies inside a kit cell of a spare group, a tie or
the flop, at the same spot of the cell in every instance, so the cause is the
cells' own layout and not their placement, abutment or wiring. The markers
were read from the run's report databases (``drc/window*.lyrdb``) and placed
on the die's 24 by 16 grid of windows of 9.70 by 9.86 um, by column and row
from the lower left, and on the final DEF's instances.

.. list-table::
   :header-rows: 1
   :widths: 16 38 10 36

   * - rule
     - rule text, and what the deck measures
     - markers
     - where
   * - ``LIG.LISD.S.7``
     - corner to corner, LIG to LISD not on the same net, 15 nm. The deck
       measures a Euclidean separation of any LIG and LISD edges and tests no
       net.
     - 558
     - 140 ``TIELOx1_ASAP7_75t_L`` spare ties, four in each (one tie across a
       window edge has two)
   * - ``V1.S.4``
     - corner to corner, a V1 with a 5 nm M2 end-cap to one without, 27 nm.
       The deck measures a Euclidean separation of V1 edges on such an
       end-cap from V1 edges on none.
     - 8
     - the 8 spare flops (``DFFHQNx1_ASAP7_75t_L``) in the drawn windows, one
       in each

The tie cell has two gate contacts (LIG, 54 nm long) whose edges face the
source and drain contacts (LISD) above and below them at 14 nm, over 12 nm of
common span. ``LIG.LISD.S.6`` accepts 14 nm. ``LIG.LISD.S.7`` is named as a
corner rule, but the deck checks it in the Euclidean metric, which also
catches facing edges, so each tie gives four markers. The flop holds two V1 of
its own on its inner M2 (at 0.142 to 0.160 by 0.144 to 0.162 um and at 0.180
to 0.198 by 0.180 to 0.198 um in cell coordinates), whose nearest corners are
20 by 18 nm apart, 26.9 nm.

Every marker of both rules falls on the same spot in cell coordinates once
the orientation is undone, in all four orientations and beside any neighbor
(other ties, spare cells, fill, and RVT and LVT logic). To confirm it, the
run's deck was run on one core on a GDS that holds one instance each of
``TIELOx1``, ``TIEHIx1``, ``DFFHQNx1`` and ``INVx1`` of each flavor (L, R
and SL), taken from the kit's cell GDS:

.. code-block:: text

   klayout -b -r build/signoff/kampala_bdt_6lanes_1g2/drc/deck.drc \
     -rd in_gds=lone_cells.gds -rd report_file=lone_cells.lyrdb \
     -rd top_cell=kampala_bdt -rd threads=1

It gave four ``LIG.LISD.S.7`` markers in each tie cell and one ``V1.S.4``
marker in each flop, of every flavor, and none in the inverters, so the flavor
plays no part. Each tie also holds one ``V0.S.1`` marker (140 of that class's
253 in the run, the other 113 on ``ICGx1`` clock gates), a class that the
six-lane level has too. Note that the layout's logic is mostly RVT (58,993
RVT, 10,013 LVT and 1,600 SLVT instances, fill and taps left out). The
floorplan stage swaps 50,137 cells to LVT, but ``4_place.def`` holds 50,515
RVT cells again.

The markers come from the ten drawn windows that hold spare cells, 2.6% of the
die. Ten of the 21 spare groups reach into the draw, and a window that holds a
whole group shows its 21 ties (84 markers).

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 20 12 12

   * - window
     - clip
     - spare group
     - ``LIG.LISD.S.7``
     - ``V1.S.4``
     - total
   * - 5,6
     - ``window11``
     - ``r1c1``
     - 84
     - 1
     - 85
   * - 5,9
     - ``window0``
     - ``r2c1``
     - 64
     - 1
     - 65
   * - 5,13
     - ``window60``
     - ``r3c1``
     - 84
     - 1
     - 85
   * - 9,2
     - ``window64``
     - ``r0c2``
     - 44
     - 1
     - 45
   * - 15,10
     - ``window56``
     - ``r2c4``
     - 16
     - 1
     - 17
   * - 19,2
     - ``window61``
     - ``r0c5``
     - 46
     - 0 (flop across the west edge)
     - 46
   * - 19,9
     - ``window66``
     - ``r2c5``
     - 40
     - 1
     - 41
   * - 22,2
     - ``window58``
     - ``r0c6``
     - 84
     - 1
     - 85
   * - 22,6
     - ``window32``
     - ``r1c6``
     - 84
     - 1
     - 85
   * - 22,10
     - ``window65``
     - ``r2c6``
     - 12
     - 0 (flop outside)
     - 12
   * - 10 of 384
     -
     - 10 of 21
     - 558
     - 8
     - 566

Some of the markers in ``drc/violations.txt`` and the instances that hold them:

.. code-block:: text

   LIG.LISD.S.7 51.1865 98.064 51.2095 98.078     spare_r2c1_nand2_A_tie        TIELOx1_ASAP7_75t_L  S
   LIG.LISD.S.7 53.1845 97.821 53.2075 97.835     spare_r2c1_aoi22_A1_tie       TIELOx1_ASAP7_75t_L  FN
   LIG.LISD.S.7 56.4665 98.482 56.4895 98.496     spare_r2c1_multiplexer_B2_tie TIELOx1_ASAP7_75t_L  N
   V1.S.4 57.184 98.09975 57.204 98.11825         spare_r2c1_flop               DFFHQNx1_ASAP7_75t_L FS
   V1.S.4 219.778 60.10175 219.798 60.12025       spare_r1c6_flop               DFFHQNx1_ASAP7_75t_L N
   V1.S.4 90.34 26.81975 90.36 26.83825           spare_r0c2_flop               DFFHQNx1_ASAP7_75t_L FS

The six-lane level's run drew 68 of the same 77 windows, the ten above among
them, and found neither class. That level has no spare cells, its flops are
all scan flops (``SDFHx1`` to ``SDFHx4``), and its only tie cells are 57
``TIELOx1`` on logic nets, in windows 0,10, 0,11, 11,8, 23,10 and 23,11, none
of which its draw reached. The speed grade's own 57 logic ties also lie
outside its draw. Any draw that reaches a tie cell will show the class, at any
level. The base level's seeds 11, 12 and 14 above did show it, but the
outputs of those runs are not kept, so their cells were not traced. Derived
from the counts per cell and not run, the whole die of the speed grade would
give 1,992 ``LIG.LISD.S.7`` markers (441 spare and 57 logic ties) and 21
``V1.S.4`` markers.

No fault of the flow causes these markers. The cells are the kit's, placed
whole, and both rules are in sign-off's list of rules that stock blocks break.
Their number follows from the spare groups as designed (a tie of its own for
each of a group's 21 inputs), and nothing needs to change at the next layout.
Counted on the same grid, the draw holds 191 of the 630 spare cells and ties
wholly inside its windows. The section above gives 118 for run 44's draw,
which the 140 marked ties alone exceed.

A metal-only change moves no cell, so ECO 2 keeps the eight flop markers
wherever their windows are drawn, and the 558 tie markers too. In this draw no
``V1.S.4`` marker lies on a routed V1, so any change of the count in the same
windows comes from ECO 2's own vias. ``scripts/drc_window_markers.py`` counts
one rule's markers in each window of one or more sign-off DRC folders. It
finds the window of each clip on the die's grid, counts the markers that touch
the window, and fails unless its totals of the rule and of ``V0.S.1`` equal
those in the run's ``violations.txt``, or if a log lacks the deck's last line.
Given several runs it lists the windows that all of them drew, or those named
with ``--window``, and fails if a run did not draw one of those. On the
speed grade's run it took 8 s:

.. code-block:: text

   $ $PYTHON_EXE scripts/drc_window_markers.py build/signoff/kampala_bdt_6lanes_1g2/drc \
       --def build/kampala_bdt_6lanes_1g2/final.def
   die 232.848 x 157.680 um, 24 x 16 windows of 9.70 x 9.86 um; rule V1.S.4
   run 0: build/signoff/kampala_bdt_6lanes_1g2/drc: 77 windows drawn, 8 markers in them
   window   box (um)                              run 0
     5,6      48.51   59.13   58.21   68.98         1
     5,9      48.51   88.70   58.21   98.55         1
     5,13     48.51  128.12   58.21  137.97         1
     9,2      87.32   19.71   97.02   29.57         1
    15,10    145.53   98.55  155.23  108.41         1
    19,9     184.34   88.70  194.04   98.55         1
    22,2     213.44   19.71  223.15   29.57         1
    22,6     213.44   59.13  223.15   68.98         1
   total in 77 windows (20.1% of the die):       8

For ECO 2 the speed grade's folder and ECO 2's are given together, with the
same DEF for the die. The draw can move with the wiring, so the count is
compared on the windows that both runs drew, and the table names the rest.
The ECO 1 levels' runs drew the same windows as their base levels' (all 74 at
the four-lane level, 76 of 77 at the six-lane level). The script was seen to
fail, with exit code 1, on a copy of the run with one ``V1.S.4`` item taken
out of ``window0.lyrdb`` (7 counted against 8 listed), on one with a window's
log cut short, and when asked for window 0,0, which the run did not draw.

Not checked: the 307 windows that the draw did not reach, which hold the other
11 spare groups, and the speed grade's draws with seeds 11 to 14, whose
outputs are not kept.

Layouts of run 50
-----------------

Run 50 laid out every level again for the register port's mend, so the draws
above no longer apply to the released layouts. On those layouts (the ones that
runs 52 to 54 signed off, same hashes) the check was run four more times at
each of the six levels with seeds 11 to 14 (run 55), as above, each with its
own output folder, five runs at a time on three cores each. The four-lane
pair's default draw was run again in the same way, since its run 52 folders
were lost with that machine. Its markers equal those of run 52 (100,584 and
101,046). The six-lane levels' default draws are those of runs 53 and 54.

Every draw passed with no judged marker. Each window was placed on the die's
grid (23 by 16 at four lanes, 24 by 16 at six) by the centre of the common
extent of its M6 and M7 shapes, which the clip keeps whole where they cross
the window. The common extent of all layers, used above, is empty for a window
over a macro. The new cells of an ECO level are the instances of its final
DEF that its base level's final DEF does not hold, fill and taps left out.
The spare cells are the instances named ``spare_*`` with their ties.

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 14 30

   * - level
     - windows a draw
     - stock markers a draw
     - five draws cover
     - new or spare cells inside the five
   * - ``kampala_bdt``
     - 74 of 368
     - 100,223 to 102,504, 13 rules
     - 186 (51%)
     -
   * - ``kampala_bdt_eco1``
     - 74 of 368
     - 100,454 to 102,676, 14 rules
     - 186 (51%)
     - 216 of 251 new
   * - ``kampala_bdt_6lanes``
     - 77 of 384
     - 111,070 to 113,980, 13 or 14 rules
     - 203 (53%)
     -
   * - ``kampala_bdt_6lanes_eco1``
     - 77 of 384
     - 111,351 to 114,381, 13 or 14 rules
     - 204 (53%)
     - 132 of 193 new
   * - ``kampala_bdt_6lanes_1g2``
     - 77 of 384
     - 112,166 to 112,914, 15 rules
     - 197 (51%)
     - 480 of 630 spare
   * - ``kampala_bdt_6lanes_1g2_eco2``
     - 77 of 384
     - 109,768 to 113,995, 15 rules
     - 201 (52%)
     - 515 of 630 spare

At the six-lane slice and its ECO level, seeds 11, 13 and 14 drew no
``LIG.LISD.S.7`` marker, which the default draw and seed 12 hold. Every other
draw of a level lists the rules of its default draw. The runs took 1,479 to
2,012 s each. Not checked: the windows that no draw reached (182 at four lanes,
180 to 187 at six), where the new and spare cells that no draw reached were
checked only by the router's own rule check at the finish stage, whose report
is empty at every level.
