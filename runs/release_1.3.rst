Release 1.3
===========

Release 1.3 is the commit tagged ``v1.3``. The sign-off run and the hand-off
were made from a fresh clone of commit 893c38a, and the tagged commit adds
only this record, the runs table and the README to it. It holds five sign-off levels:
the four of release 1.2 (``kampala_bdt``, ``kampala_bdt_6lanes``,
``kampala_bdt_eco1``, ``kampala_bdt_6lanes_eco1``), unchanged in netlist and
layout, and the speed grade ``kampala_bdt_6lanes_1g2``, the six-lane slice
with ECO 1's function laid out anew for ``clk_core`` at 832 ps. All five were
built and signed off from one fresh clone with an empty build folder, with
sign-off's release bars, and the hand-off was built on that build:

.. code-block:: text

   git clone REPOSITORY kampala_bdt
   cd kampala_bdt
   git checkout 893c38a
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release
   make handoff

The clone stood beside the locked limits, so the lock check compared them at
every level. ``make signoff`` ran two chains side by side: the four-lane level
and then its ECO level, and the speed grade, then the six-lane level and then
its ECO level. Each level ran the flow from the RTL (for an ECO level, the
patch, its synthesis and the ECO stages on the base level's final layout; for
the speed grade, both patches and its own layout), the whole sign-off run with
``-j 8`` and every own check. It ended with exit code 0 in 15,661 s, between
09:39 and 14:00 UTC on 2026-12-21. Each level's hand-off was built with
``make LEVEL=... handoff`` as soon as its sign-off had ended, beside the
sign-off runs still going, and ``make handoff`` then found all five up to date
(exit code 0 in 10 s).

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict (UTC)
     - hand-off, exit code and seconds
   * - ``kampala_bdt``
     - 10:51
     - 0, 1,569
   * - ``kampala_bdt_6lanes_1g2``
     - 11:04
     - 0, 2,103
   * - ``kampala_bdt_eco1``
     - 12:07
     - 0, 2,015
   * - ``kampala_bdt_6lanes``
     - 12:27
     - 0, 2,315
   * - ``kampala_bdt_6lanes_eco1``
     - 13:59
     - 0, 1,871

Two chains, not three: a first release run from a clone of commit 65eecf7
started the three chains of CI side by side, and three whole sign-off runs
ran the machine out of memory, which killed the six-lane level's run.
Commit 893c38a gives sign-off and the hand-off two chains, with the speed
grade ahead of the six-lane pair, and keeps three for CI. The machine of that
first run was then replaced before it ended, so none of its results stand
here. In this run the memory in use, sampled every 30 s, peaked at 36.6 GiB of
the machine's 47 GiB.

The flow rebuilt every level bit for bit:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized netlist
     - ``final.def``
     - as in
   * - ``kampala_bdt``
     - ``0421565...``
     - ``0975f48...``
     - release 1.1
   * - ``kampala_bdt_eco1``
     - ``a82999d...``
     - ``0ad9c64...``
     - release 1.2 (run 33)
   * - ``kampala_bdt_6lanes_1g2``
     - ``971a0e1...``
     - ``f9ae725...``
     - run 44
   * - ``kampala_bdt_6lanes``
     - ``104890b...``
     - ``2ee8488...``
     - release 1.1
   * - ``kampala_bdt_6lanes_eco1``
     - ``b6d1d75...``
     - ``da39480...``
     - release 1.2 (run 34)

Sign-off's record check found every recorded figure of every level within its
tolerance of ``runs/signoff.csv``, in fact equal to it at the file's
rounding.

Verdicts
--------

The verdict lines follow without their notes.

``kampala_bdt``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 543 s
   PASS  equiv        6 of 6 items passed, 613 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  parasitics   3 of 3 items passed, 626 s
   PASS  slack        36 of 36 items passed, 636 s
   PASS  corners      11 of 11 items passed, 636 s
   PASS  crossings    5 of 5 items passed, 714 s
   PASS  rtl          6 of 6 items passed, 1719 s
   PASS  exceptions   3 of 3 items passed, 2072 s
   PASS  constrained  19 of 19 items passed, 2073 s
   PASS  clocks       16 of 16 items passed, 2073 s
   PASS  sdc          21 of 21 items passed, 2074 s
   PASS  bench        9 of 9 items passed, 2395 s
   PASS  routing      6 of 6 items passed, 2796 s
   PASS  coverage     3 of 3 items passed, 3027 s
   PASS  macros       19 of 19 items passed, 3238 s
   PASS  power        4 of 4 items passed, 3449 s
   PASS  gatesim      10 of 10 items passed, 3664 s
   PASS  drc          3 of 3 items passed, 3824 s
   PASS  ir           2 of 2 items passed, 3826 s
   PASS  mutants      2 of 2 items passed, 4077 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``kampala_bdt_eco1``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  frozen       7 of 7 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 401 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  electrical   13 of 13 items passed, 492 s
   PASS  slack        36 of 36 items passed, 507 s
   PASS  corners      11 of 11 items passed, 512 s
   PASS  rtl          6 of 6 items passed, 567 s
   PASS  lvs          7 of 7 items passed, 584 s
   PASS  crossings    5 of 5 items passed, 592 s
   PASS  coverage     3 of 3 items passed, 956 s
   PASS  bench        9 of 9 items passed, 1504 s
   PASS  exceptions   3 of 3 items passed, 2434 s
   PASS  clocks       16 of 16 items passed, 2436 s
   PASS  constrained  19 of 19 items passed, 2436 s
   PASS  sdc          21 of 21 items passed, 2437 s
   PASS  routing      6 of 6 items passed, 2524 s
   PASS  macros       19 of 19 items passed, 3371 s
   PASS  power        4 of 4 items passed, 3597 s
   PASS  drc          3 of 3 items passed, 3729 s
   PASS  ir           2 of 2 items passed, 3873 s
   PASS  mutants      2 of 2 items passed, 4071 s
   PASS  gatesim      10 of 10 items passed, 4098 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``kampala_bdt_6lanes_1g2``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  crossings    5 of 5 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 711 s
   PASS  equiv        6 of 6 items passed, 882 s
   PASS  bench        9 of 9 items passed, 1006 s
   PASS  electrical   13 of 13 items passed, 1056 s
   PASS  parasitics   3 of 3 items passed, 1068 s
   PASS  slack        36 of 36 items passed, 1073 s
   PASS  corners      11 of 11 items passed, 1073 s
   PASS  rtl          6 of 6 items passed, 1129 s
   PASS  coverage     3 of 3 items passed, 1282 s
   PASS  exceptions   3 of 3 items passed, 2608 s
   PASS  constrained  19 of 19 items passed, 2609 s
   PASS  clocks       16 of 16 items passed, 2609 s
   PASS  sdc          21 of 21 items passed, 2610 s
   PASS  routing      6 of 6 items passed, 3992 s
   PASS  macros       19 of 19 items passed, 4169 s
   PASS  drc          3 of 3 items passed, 4178 s
   PASS  gatesim      10 of 10 items passed, 4387 s
   PASS  power        4 of 4 items passed, 4427 s
   PASS  mutants      2 of 2 items passed, 4525 s
   PASS  ir           2 of 2 items passed, 4803 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``kampala_bdt_6lanes``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 81 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  lvs          7 of 7 items passed, 552 s
   PASS  crossings    5 of 5 items passed, 573 s
   PASS  coverage     3 of 3 items passed, 676 s
   PASS  electrical   13 of 13 items passed, 1438 s
   PASS  parasitics   3 of 3 items passed, 1444 s
   PASS  slack        36 of 36 items passed, 1450 s
   PASS  corners      11 of 11 items passed, 1450 s
   PASS  bench        9 of 9 items passed, 1506 s
   PASS  rtl          6 of 6 items passed, 1508 s
   PASS  routing      6 of 6 items passed, 1853 s
   PASS  exceptions   3 of 3 items passed, 2842 s
   PASS  constrained  19 of 19 items passed, 2844 s
   PASS  clocks       16 of 16 items passed, 2845 s
   PASS  sdc          21 of 21 items passed, 2846 s
   PASS  macros       19 of 19 items passed, 3244 s
   PASS  power        4 of 4 items passed, 3408 s
   PASS  gatesim      10 of 10 items passed, 4126 s
   PASS  ir           2 of 2 items passed, 4218 s
   PASS  drc          3 of 3 items passed, 4259 s
   PASS  mutants      2 of 2 items passed, 4562 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``kampala_bdt_6lanes_eco1``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 131 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  size         2 of 2 items passed, 159 s
   PASS  design       14 of 14 items passed, 165 s
   PASS  structure    7 of 7 items passed, 196 s
   PASS  frozen       7 of 7 items passed, 653 s
   PASS  parasitics   3 of 3 items passed, 776 s
   PASS  equiv        6 of 6 items passed, 776 s
   PASS  electrical   13 of 13 items passed, 776 s
   PASS  slack        36 of 36 items passed, 791 s
   PASS  corners      11 of 11 items passed, 795 s
   PASS  lvs          7 of 7 items passed, 877 s
   PASS  crossings    5 of 5 items passed, 926 s
   PASS  bench        9 of 9 items passed, 2196 s
   PASS  exceptions   3 of 3 items passed, 2351 s
   PASS  constrained  19 of 19 items passed, 2351 s
   PASS  clocks       16 of 16 items passed, 2352 s
   PASS  sdc          21 of 21 items passed, 2352 s
   PASS  rtl          6 of 6 items passed, 2661 s
   PASS  macros       19 of 19 items passed, 3292 s
   PASS  coverage     3 of 3 items passed, 3371 s
   PASS  gatesim      10 of 10 items passed, 3578 s
   PASS  routing      6 of 6 items passed, 3820 s
   PASS  drc          3 of 3 items passed, 4200 s
   PASS  power        4 of 4 items passed, 4391 s
   PASS  mutants      2 of 2 items passed, 4426 s
   PASS  ir           2 of 2 items passed, 4849 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures against the record
--------------------------

Each figure is that of the record and of this release, which were equal.

.. list-table::
   :header-rows: 1

   * - level
     - setup, func SS (ps)
     - hold, func FF (ps)
     - power (mW)
     - wire length (um)
     - synthesized cells
     - M hits/s, per lane
   * - ``kampala_bdt``
     - +102.6
     - +5.1
     - 59.4
     - 543,070
     - 50,611
     - 62.57, 15.64
   * - ``kampala_bdt_eco1``
     - +80.2
     - +5.1
     - 59.4
     - 549,531
     - 50,652
     - 62.57, 15.64
   * - ``kampala_bdt_6lanes_1g2``
     - +48.9
     - +8.5
     - 70.9
     - 720,546
     - 58,535
     - 112.84, 18.81
   * - ``kampala_bdt_6lanes``
     - +92.1
     - +8.4
     - 60.9
     - 659,052
     - 57,710
     - 93.68, 15.61
   * - ``kampala_bdt_6lanes_eco1``
     - +91.4
     - +8.5
     - 60.9
     - 665,483
     - 57,601
     - 93.68, 15.61

Own checks
----------

Every own check passed at every level: floorplan (with the spare groups at
the speed grade), SLVT, clock insertion, memory margin, link paths, layers,
reset and scan shift. The lines that carry figures:

.. code-block:: text

   kampala_bdt
   slvt_share_pct 1.55 (limit 25)
   clock_insertion_ps SS clk_core max 259.8 min 227.6 mean 238.7 early 192.9 (14385 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 153.5 min 133.4 mean 140.3 early 112.6 (14385 register and 9 macro clock pins)
   link check passed at SS: worst output 203.4 ps and input 185.0 ps from the mean arrival of 219.7 ps, within 350 ps
   link check passed at FF: worst output 97.4 ps and input 89.9 ps from the mean arrival of 129.9 ps, within 350 ps
   kampala_bdt_eco1
   slvt_share_pct 1.75 (limit 25)
   clock_insertion_ps SS clk_core max 259.9 min 227.7 mean 238.8 early 192.9 (14396 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 153.6 min 133.4 mean 140.3 early 112.6 (14396 register and 9 macro clock pins)
   link check passed at SS: worst output 203.3 ps and input 185.0 ps from the mean arrival of 219.8 ps, within 350 ps
   link check passed at FF: worst output 97.4 ps and input 89.9 ps from the mean arrival of 129.9 ps, within 350 ps
   kampala_bdt_6lanes_1g2
   slvt_share_pct 2.27 (limit 25)
   clock_insertion_ps SS clk_core max 252.3 min 214.4 mean 234.6 early 179.5 (15292 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 150.0 min 125.8 mean 138.3 early 107.2 (15292 register and 9 macro clock pins)
   link check passed at SS: worst output 203.4 ps and input 201.3 ps from the mean arrival of 215.6 ps, within 350 ps
   link check passed at FF: worst output 95.3 ps and input 97.2 ps from the mean arrival of 128.0 ps, within 350 ps
   kampala_bdt_6lanes
   slvt_share_pct 1.81 (limit 25)
   clock_insertion_ps SS clk_core max 259.8 min 222.0 mean 239.4 early 186.0 (15281 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 156.3 min 128.3 mean 140.3 early 109.1 (15281 register and 9 macro clock pins)
   link check passed at SS: worst output 220.1 ps and input 200.3 ps from the mean arrival of 220.2 ps, within 350 ps
   link check passed at FF: worst output 102.3 ps and input 97.4 ps from the mean arrival of 129.8 ps, within 350 ps
   kampala_bdt_6lanes_eco1
   slvt_share_pct 2.01 (limit 25)
   clock_insertion_ps SS clk_core max 258.9 min 220.9 mean 238.5 early 185.0 (15292 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 155.8 min 127.7 mean 139.9 early 108.6 (15292 register and 9 macro clock pins)
   link check passed at SS: worst output 219.9 ps and input 200.3 ps from the mean arrival of 219.3 ps, within 350 ps
   link check passed at FF: worst output 102.3 ps and input 97.4 ps from the mean arrival of 129.4 ps, within 350 ps

Hand-off checks
---------------

Every hand-off check passed at every level: 17 check lines and the layer
check at each. The drop reports and the clock-to-output of ``trig_valid``:

.. list-table::
   :header-rows: 1

   * - level
     - static drop
     - ``trig_valid`` clock-to-output SS, TT, FF (ps)
   * - ``kampala_bdt``
     - VDD 2.04% (14.3 mV), VSS 1.94% (13.6 mV)
     - 381.5, 270.6, 208.5
   * - ``kampala_bdt_eco1``
     - VDD 2.05% (14.3 mV), VSS 1.94% (13.6 mV)
     - 381.6, 270.6, 208.6
   * - ``kampala_bdt_6lanes_1g2``
     - VDD 2.62% (18.3 mV), VSS 2.64% (18.5 mV)
     - 361.7, 258.5, 201.1
   * - ``kampala_bdt_6lanes``
     - VDD 2.07% (14.5 mV), VSS 2.14% (15.0 mV)
     - 418.8, 295.7, 227.2
   * - ``kampala_bdt_6lanes_eco1``
     - VDD 2.07% (14.5 mV), VSS 2.11% (14.7 mV)
     - 419.2, 296.1, 227.5

``make handoff-doc`` at each level wrote the tables of the integration and
hand-off notes again, equal to the committed ones but for the commit that
they name.

Continuous integration
----------------------

Commit 893c38a leaves the CI steps as they were at commit 65eecf7 and
changes only the chains of sign-off and the hand-off. CI of 65eecf7 passed in
1,463 s; its step times were not kept. The step times on record are those of
a fresh-clone run of commit 06aba98 (``runs/closure_1g2.rst``, CI), which
passed 34 steps in 2,923 s at low priority beside other runs, with its longest
steps the released slice's function step with coverage and mutants (1,870 s),
the speed grade's function step (1,080 s), the six-lane one (863 s) and the
early checks on each laid-out level (617 to 663 s). CI is over its 20-minute aim. It leaves
out the layouts after detailed placement, the ECO stages, coverage and mutants
but at the released slice, the whole sign-off and the hand-off, which
``make signoff`` and ``make handoff`` run, as in this record.
