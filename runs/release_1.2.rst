Release 1.2
===========

Release 1.2 is commit 45ea3ff, tagged ``v1.2``: the sign-off run was made from
commit e9f1947, and the hand-off from 45ea3ff, which changes only the
hand-off's drop report script (below). It holds four sign-off levels:
the released four-lane slice ``kampala_bdt`` and its six-lane derivative
``kampala_bdt_6lanes``, both unchanged in netlist and layout since 1.1, and
ECO 1 on the layout of each, ``kampala_bdt_eco1`` and
``kampala_bdt_6lanes_eco1``. All four were built and signed off from a fresh
clone with an empty build folder, with sign-off's release bars, and the
hand-off was built on that build:

.. code-block:: text

   git clone REPOSITORY kampala_bdt
   cd kampala_bdt
   git checkout e9f1947
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release
   make handoff

The clone stood beside the locked limits, so the lock check compared them at
every level. ``make signoff`` ran a base level and its ECO level in turn, and
the two such pairs side by side, each with the flow from the RTL (for an ECO
level, the patch, its synthesis and the ECO stages on the base level's final
layout), the whole sign-off run with ``-j 8`` and every own check. It ended
with exit code 0 in 9,855 s. Each base level's hand-off was built on four
threads while its ECO level was signed off (1,619 s and 1,848 s, exit code 0),
and ``make handoff`` then built the ECO levels' hand-off and found the base
levels' up to date. At the ECO levels it failed (exit code 2 after 1,016 s) in
the drop report:

.. code-block:: text

   handoff ir: the run judged build/kampala_bdt/final.def, build/kampala_bdt_eco1/final.def, not this build/kampala_bdt_eco1/final.def

The script required every DEF that the sign-off run read to be the hand-off's
layout, while an ECO level's run also reads its base level's DEF as the start
of its frozen check. Commit 45ea3ff takes the run's entry for the hand-off's
own DEF. ``make handoff`` from that commit, in the same clone and build, then
ended with exit code 0 in 289 s: it found the base levels' hand-off up to
date and finished the ECO levels'. The run took place between 22:55 UTC on
2026-12-20 and 02:03 UTC on 2026-12-21.

The flow rebuilt both base levels bit for bit: the synthesized netlists
(``0421565...``, ``104890b...``) and final DEFs (``0975f48...``, ``2ee8488...``)
have the hashes of release 1.1. The ECO levels' final DEFs (``0ad9c64...``,
``da39480...``) are the layouts of their recorded runs 33 and 34, and their
reference netlists are ``a82999d...`` and ``b6d1d75...``. Sign-off's record
check found every recorded figure of every level within its tolerance of
``runs/signoff.csv``, in fact equal to it.

Verdicts
--------

The verdict lines follow without their notes.

``kampala_bdt``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  crossings    5 of 5 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 554 s
   PASS  coverage     3 of 3 items passed, 1416 s
   PASS  equiv        6 of 6 items passed, 1429 s
   PASS  electrical   13 of 13 items passed, 1664 s
   PASS  parasitics   3 of 3 items passed, 1670 s
   PASS  corners      11 of 11 items passed, 1673 s
   PASS  slack        36 of 36 items passed, 1674 s
   PASS  rtl          6 of 6 items passed, 1686 s
   PASS  exceptions   3 of 3 items passed, 2831 s
   PASS  clocks       16 of 16 items passed, 2832 s
   PASS  constrained  19 of 19 items passed, 2832 s
   PASS  sdc          21 of 21 items passed, 2833 s
   PASS  bench        9 of 9 items passed, 3070 s
   PASS  routing      6 of 6 items passed, 3624 s
   PASS  macros       19 of 19 items passed, 4168 s
   PASS  drc          3 of 3 items passed, 4651 s
   PASS  power        4 of 4 items passed, 4891 s
   PASS  gatesim      10 of 10 items passed, 4975 s
   PASS  mutants      2 of 2 items passed, 5021 s
   PASS  ir           2 of 2 items passed, 5052 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``kampala_bdt_6lanes``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  size         2 of 2 items passed, 87 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  crossings    5 of 5 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 638 s
   PASS  equiv        6 of 6 items passed, 706 s
   PASS  bench        9 of 9 items passed, 1248 s
   PASS  rtl          6 of 6 items passed, 1596 s
   PASS  electrical   13 of 13 items passed, 1790 s
   PASS  parasitics   3 of 3 items passed, 1793 s
   PASS  corners      11 of 11 items passed, 1798 s
   PASS  slack        36 of 36 items passed, 1798 s
   PASS  coverage     3 of 3 items passed, 2027 s
   PASS  macros       19 of 19 items passed, 3207 s
   PASS  exceptions   3 of 3 items passed, 3610 s
   PASS  clocks       16 of 16 items passed, 3611 s
   PASS  constrained  19 of 19 items passed, 3611 s
   PASS  sdc          21 of 21 items passed, 3612 s
   PASS  routing      6 of 6 items passed, 3925 s
   PASS  power        4 of 4 items passed, 4107 s
   PASS  drc          3 of 3 items passed, 4890 s
   PASS  ir           2 of 2 items passed, 5143 s
   PASS  gatesim      10 of 10 items passed, 5182 s
   PASS  mutants      2 of 2 items passed, 5223 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``kampala_bdt_eco1``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  frozen       7 of 7 items passed, 351 s
   PASS  electrical   13 of 13 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  corners      11 of 11 items passed, 509 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  lvs          7 of 7 items passed, 570 s
   PASS  crossings    5 of 5 items passed, 620 s
   PASS  rtl          6 of 6 items passed, 909 s
   PASS  bench        9 of 9 items passed, 1211 s
   PASS  exceptions   3 of 3 items passed, 1713 s
   PASS  constrained  19 of 19 items passed, 1713 s
   PASS  clocks       16 of 16 items passed, 1714 s
   PASS  sdc          21 of 21 items passed, 1714 s
   PASS  coverage     3 of 3 items passed, 2183 s
   PASS  macros       19 of 19 items passed, 3136 s
   PASS  drc          3 of 3 items passed, 3137 s
   PASS  routing      6 of 6 items passed, 3205 s
   PASS  gatesim      10 of 10 items passed, 3245 s
   PASS  mutants      2 of 2 items passed, 3506 s
   PASS  power        4 of 4 items passed, 3573 s
   PASS  ir           2 of 2 items passed, 3738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``kampala_bdt_6lanes_eco1``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 80 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  design       14 of 14 items passed, 233 s
   PASS  frozen       7 of 7 items passed, 434 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  crossings    5 of 5 items passed, 666 s
   PASS  lvs          7 of 7 items passed, 682 s
   PASS  electrical   13 of 13 items passed, 1073 s
   PASS  parasitics   3 of 3 items passed, 1076 s
   PASS  rtl          6 of 6 items passed, 1077 s
   PASS  corners      11 of 11 items passed, 1081 s
   PASS  slack        36 of 36 items passed, 1082 s
   PASS  coverage     3 of 3 items passed, 1240 s
   PASS  exceptions   3 of 3 items passed, 2264 s
   PASS  clocks       16 of 16 items passed, 2265 s
   PASS  constrained  19 of 19 items passed, 2265 s
   PASS  sdc          21 of 21 items passed, 2266 s
   PASS  macros       19 of 19 items passed, 2956 s
   PASS  routing      6 of 6 items passed, 3046 s
   PASS  bench        9 of 9 items passed, 3112 s
   PASS  gatesim      10 of 10 items passed, 3420 s
   PASS  drc          3 of 3 items passed, 3475 s
   PASS  mutants      2 of 2 items passed, 3693 s
   PASS  power        4 of 4 items passed, 3749 s
   PASS  ir           2 of 2 items passed, 4066 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults


Figures of the ECO levels against the record
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``kampala_bdt_eco1``, record and release
     - ``kampala_bdt_6lanes_eco1``, record and release
   * - setup slack, func SS (ns)
     - 0.0802
     - 0.0914
   * - hold slack, func FF (ns)
     - 0.005059
     - 0.008475
   * - cell area (um2)
     - 10,308.0
     - 11,498.9
   * - power at the workload (mW)
     - 59.420
     - 60.915
   * - wire length (um)
     - 549,531
     - 665,483
   * - synthesized cells
     - 50,652
     - 57,601
   * - cells added, removed, resized, moved
     - 396, 12, 3, 0
     - 313, 34, 0, 0
   * - nets rerouted
     - 915
     - 679
   * - throughput (M hits/s), per lane
     - 62.57, 15.643
     - 93.68, 15.613
   * - timed endpoints
     - 61,568
     - 65,164

The base levels' figures are those of release 1.1 (``runs/release_1.1.rst``).

Own checks
----------

Every own check passed at every level: floorplan, SLVT, clock insertion, link
paths, layers, reset and scan shift. The lines that carry figures:

.. code-block:: text

   kampala_bdt
   slvt_share_pct 1.55 (limit 25)
   clock_insertion_ps SS clk_core max 259.8 min 227.6 mean 238.7 early 192.9 (14385 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 153.5 min 133.4 mean 140.3 early 112.6 (14385 register and 9 macro clock pins)
   link check passed at SS: worst output 203.4 ps and input 185.0 ps from the mean arrival of 219.7 ps, within 350 ps
   kampala_bdt_6lanes
   slvt_share_pct 1.81 (limit 25)
   clock_insertion_ps SS clk_core max 259.8 min 222.0 mean 239.4 early 186.0 (15281 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 156.3 min 128.3 mean 140.3 early 109.1 (15281 register and 9 macro clock pins)
   link check passed at SS: worst output 220.1 ps and input 200.3 ps from the mean arrival of 220.2 ps, within 350 ps
   kampala_bdt_eco1
   slvt_share_pct 1.75 (limit 25)
   clock_insertion_ps SS clk_core max 259.9 min 227.7 mean 238.8 early 192.9 (14396 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 153.6 min 133.4 mean 140.3 early 112.6 (14396 register and 9 macro clock pins)
   link check passed at SS: worst output 203.3 ps and input 185.0 ps from the mean arrival of 219.8 ps, within 350 ps
   kampala_bdt_6lanes_eco1
   slvt_share_pct 2.01 (limit 25)
   clock_insertion_ps SS clk_core max 258.9 min 220.9 mean 238.5 early 185.0 (15292 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core max 155.8 min 127.7 mean 139.9 early 108.6 (15292 register and 9 macro clock pins)
   link check passed at SS: worst output 219.9 ps and input 200.3 ps from the mean arrival of 219.3 ps, within 350 ps


Hand-off checks
---------------

Every hand-off check passed at every level (17 check lines and the layer check
at each), from the make handoff of commit 45ea3ff. The drop reports read
``VDD 2.05% (14.3 mV), VSS 1.94% (13.6 mV)`` for ``kampala_bdt_eco1`` and
``VDD 2.07% (14.5 mV), VSS 2.11% (14.7 mV)`` for ``kampala_bdt_6lanes_eco1``,
those of the base levels are as in 1.1, and the ECO levels' ``trig_valid``
clock-to-output at SS is 381.6 and 419.2 ps (base 381.5 and 418.8). The
tables of the integration and hand-off notes were generated from this
hand-off (``make handoff-doc``); the base levels' came out equal to those of
1.1.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit e9f1947, with an empty ``HOME`` and the
lock beside it, ended ``26 passed, 0 failed`` in about 27 minutes, at the
lowest priority while this release run's sign-off shared the machine. The
base levels' steps are those of 1.1. For an ECO level CI applies the patch,
synthesizes it, proves the netlist equal to the patched RTL and runs the
design and bench checks and the early checks on the netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - steps and seconds
     - in all
   * - ``kampala_bdt``, then ``kampala_bdt_eco1``
     - function 877, flow 54, equiv 25, early 359, floorplan 6, reset 0, scan 4; source 0, synth 14, equiv 19, function 177, early 106
     - 1,641 s
   * - ``kampala_bdt_6lanes``, then ``kampala_bdt_6lanes_eco1``
     - function 158, flow 61, equiv 24, early 648, floorplan 7, reset 1, scan 5; source 0, synth 17, equiv 31, function 195, early 145
     - 1,292 s

The two chains ran side by side, so CI took as long as the longer one,
about 27 minutes here against the 20 that it aims at. On an idle machine the
released slice's function step with mutants took 576 s in 1.1. CI leaves out
the ECO levels' layouts, coverage and mutants, the six-lane levels' coverage
and mutants, and the whole sign-off and hand-off, which ``make signoff`` and
``make handoff`` run, as in this record.

An earlier CI run of commit 2bfa4fe printed ``2 passed, 0 failed`` at once,
because the side-by-side recipe waited on a job list that the recipe shell
does not keep, while its chains ran on in the background. Commit e9f1947 waits
on the chains' process numbers, and a failing chain reaches the exit code.
