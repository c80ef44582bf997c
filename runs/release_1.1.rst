Release 1.1
===========

Release 1.1 is commit b821bc8, tagged ``v1.1``. It holds both sign-off levels:
the released four-lane slice ``kampala_bdt``, unchanged in netlist and layout
since 1.0, and its six-lane derivative ``kampala_bdt_6lanes``. Both were built
and signed off from a fresh clone with an empty build folder, with sign-off's
release bars, and the hand-off was built on that build:

.. code-block:: text

   git clone REPOSITORY kampala_bdt
   cd kampala_bdt
   git checkout b821bc8
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release
   make handoff

The clone stood beside the locked limits, so the lock check compared them at
both levels. ``make signoff`` (each level in turn: the flow from the RTL, the
whole sign-off run with ``-j 8``, then every own check) ended with exit code 0
in 6,527 s. The released slice's hand-off was built on four threads while the
derivative was signed off (1,112 s, exit code 0), and ``make handoff`` then
built the derivative's and found the released slice's up to date
(1,005 s, exit code 0). The run took place between 16:18 and 18:24 UTC on
2026-12-20.

The flow rebuilt the released slice bit for bit: the synthesized netlist
(``0421565...``) and ``final.def`` (``0975f48...``) have the hashes of release
1.0. The derivative's ``final.def`` (``2ee8488...``) is the layout of its
recorded run 26. Sign-off's record check found every recorded figure of both
levels within its tolerance of ``runs/signoff.csv``, in fact equal to it.

Verdicts
--------

The verdict lines follow without their notes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 145 s
   PASS  crossings    5 of 5 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 257 s
   PASS  electrical   13 of 13 items passed, 556 s
   PASS  parasitics   3 of 3 items passed, 560 s
   PASS  corners      11 of 11 items passed, 561 s
   PASS  slack        36 of 36 items passed, 562 s
   PASS  rtl          6 of 6 items passed, 672 s
   PASS  coverage     3 of 3 items passed, 675 s
   PASS  bench        9 of 9 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 1267 s
   PASS  constrained  19 of 19 items passed, 1267 s
   PASS  clocks       16 of 16 items passed, 1267 s
   PASS  sdc          21 of 21 items passed, 1268 s
   PASS  routing      6 of 6 items passed, 1487 s
   PASS  macros       19 of 19 items passed, 2348 s
   PASS  drc          3 of 3 items passed, 2371 s
   PASS  gatesim      10 of 10 items passed, 2524 s
   PASS  mutants      2 of 2 items passed, 2670 s
   PASS  power        4 of 4 items passed, 2753 s
   PASS  ir           2 of 2 items passed, 2882 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  crossings    5 of 5 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 264 s
   PASS  coverage     3 of 3 items passed, 496 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  parasitics   3 of 3 items passed, 722 s
   PASS  electrical   13 of 13 items passed, 722 s
   PASS  slack        36 of 36 items passed, 725 s
   PASS  corners      11 of 11 items passed, 725 s
   PASS  rtl          6 of 6 items passed, 897 s
   PASS  bench        9 of 9 items passed, 964 s
   PASS  exceptions   3 of 3 items passed, 1575 s
   PASS  constrained  19 of 19 items passed, 1576 s
   PASS  clocks       16 of 16 items passed, 1576 s
   PASS  sdc          21 of 21 items passed, 1577 s
   PASS  routing      6 of 6 items passed, 1690 s
   PASS  macros       19 of 19 items passed, 2553 s
   PASS  drc          3 of 3 items passed, 2618 s
   PASS  mutants      2 of 2 items passed, 2982 s
   PASS  power        4 of 4 items passed, 3034 s
   PASS  gatesim      10 of 10 items passed, 3062 s
   PASS  ir           2 of 2 items passed, 3283 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures against the record
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - four lanes, record and release
     - six lanes, record and release
   * - setup slack, func SS (ns)
     - 0.1026
     - 0.0921
   * - hold slack, func FF (ns)
     - 0.005144
     - 0.008449
   * - cell area (um2)
     - 10,268.8
     - 11,468.3
   * - die area (um2)
     - 34,566.7
     - 36,715.5
   * - power at the workload (mW)
     - 59.386
     - 60.889
   * - wire length (um)
     - 543,070
     - 659,052
   * - synthesized cells
     - 50,611
     - 57,710
   * - throughput (M hits/s), per lane
     - 62.57, 15.643
     - 93.68, 15.613
   * - pass fill
     - 1.0011
     - 0.9992
   * - bench cycles (workload)
     - 280,673
     - 267,873
   * - timed endpoints, exceptions, excepted endpoints
     - 61,524, 13, 340
     - 65,120, 13, 340

Own checks
----------

Every own check passed at both levels: floorplan, SLVT, clock insertion, link
paths, layers, reset and scan shift. The lines that carry figures:

.. code-block:: text

   kampala_bdt
   slvt_share_pct 1.55 (limit 25)
   clock_insertion_ps SS clk_core max 259.8, FF max 153.5
   link check passed at SS: worst output 203.4 ps and input 185.0 ps from the mean arrival of 219.7 ps, within 350 ps
   link check passed at FF: worst output 97.4 ps and input 89.9 ps from the mean arrival of 129.9 ps, within 350 ps
   kampala_bdt_6lanes
   slvt_share_pct 1.81 (limit 25)
   clock_insertion_ps SS clk_core max 259.8, FF max 156.3
   link check passed at SS: worst output 220.1 ps and input 200.3 ps from the mean arrival of 220.2 ps, within 350 ps
   link check passed at FF: worst output 102.3 ps and input 97.4 ps from the mean arrival of 129.8 ps, within 350 ps

Hand-off checks
---------------

Every hand-off check passed at both levels (18 check lines at each level). The
drop reports read ``VDD 2.04% (14.3 mV), VSS 1.94% (13.6 mV)`` for the released
slice and ``VDD 2.07% (14.5 mV), VSS 2.14% (15.0 mV)`` for the derivative.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 1df24d5 (the release plus records), with
an empty ``HOME`` and a copy of the lock beside it, ended ``16 passed, 0
failed``. It took about 24 minutes while the release run's sign-off shared the
machine: the released slice's function step (with mutants) took 576 s, each
level's early check about 300 s, and the derivative's function step 131 s.
