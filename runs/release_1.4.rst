Release 1.4
===========

Release 1.4 is the commit tagged ``v1.4``. It holds the six sign-off levels
with the register port's mend (``runs/register_port.rst``), each laid out
again for it: ``kampala_bdt``, ``kampala_bdt_6lanes``, ``kampala_bdt_eco1``,
``kampala_bdt_6lanes_eco1``, the speed grade ``kampala_bdt_6lanes_1g2`` and
ECO 2's level ``kampala_bdt_6lanes_1g2_eco2``, now laid out anew in the speed
grade's slot. The sign-off run was made from a fresh clone of commit 7e5cb88.
The tagged commit adds records and documents to it, and commit e10d76a, which
changes only the time-outs of the six-lane levels' sign-off (run 53 below):

.. code-block:: text

   git clone REPOSITORY kampala_bdt
   cd kampala_bdt
   git checkout 7e5cb88
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release THREADS=8
   make LEVEL=... handoff THREADS=4

Run 52
------

The clone stood beside the locked limits, so the lock check compared them at
every level. ``make signoff`` ran two chains side by side: the four-lane
level, its ECO level and ECO 2's level, and the speed grade, the six-lane
level and its ECO level. ECO 2's level waited under a lock for the speed
grade's layout. Each level ran the flow from the RTL, the whole sign-off run
with the release bars and every own check, the register port testbench at the
level's core clock and at 8 ns among them. It ended with exit code 0 in
15,824 s, between 09:52:57 and 14:16:41 UTC on 2026-12-22. The memory in use
peaked at 36.6 GB (11:45 UTC) of the machine's 47 GB. Each level's hand-off
was then built with ``make LEVEL=... handoff THREADS=4`` on that build.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off verdict (UTC)
     - checks passed
     - hand-off, exit code and seconds
   * - ``kampala_bdt``
     - 11:20
     - 29
     - 0, 2,149
   * - ``kampala_bdt_6lanes_1g2``
     - 11:55
     - 29
     - 0, 2,587
   * - ``kampala_bdt_eco1``
     - 12:39
     - 30
     - 0, 2,037
   * - ``kampala_bdt_6lanes``
     - 13:13
     - 29
     - 0, 2,480
   * - ``kampala_bdt_6lanes_1g2_eco2``
     - not kept
     - 30
     - 0, not kept
   * - ``kampala_bdt_6lanes_eco1``
     - 14:14
     - 30
     - 0, not kept

Every verdict was ``SIGNOFF PASS`` with the record check's 28 items passed,
so every recorded figure lay within its tolerance of ``runs/signoff.csv``,
the six-lane pair's rows of commit 7e5cb88 included, whose first runs' logs
had been lost. The verdict lines and the own checks' lines of each level are
in ``runs/signoff_report*.txt`` and ``runs/own_checks*.txt``. The static drop
of the hand-off was VDD 2.16% and VSS 2.20% at ``kampala_bdt_6lanes_eco1`` and
VDD 2.59% and VSS 2.50% at ECO 2's level.

The machine was replaced after the hand-off, and its build folder, logs and
the hand-off's generated tables went with it. What this record gives of run
52 was taken from its logs before then.

The flow rebuilt the four-lane pair, the speed grade and ECO 2's level bit
for bit with the layouts that run 51 signed off (``runs/register_port.rst``).
The six-lane pair's layouts of commit 08de9c3 left no hashes that outlived
their machine; run 53 below rebuilt the same ones again.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized netlist
     - ``final.def``
   * - ``kampala_bdt``
     - ``6c40c91...``
     - ``43e4abe...``
   * - ``kampala_bdt_eco1``
     - ``1336ca1...``
     - ``05051c0...``
   * - ``kampala_bdt_6lanes``
     - ``07ff1c3...``
     - ``4002bca...``
   * - ``kampala_bdt_6lanes_eco1``
     - ``0c1034e...``
     - ``d83aae0...``
   * - ``kampala_bdt_6lanes_1g2``
     - ``ed96422...``
     - ``2b401aa...``
   * - ``kampala_bdt_6lanes_1g2_eco2``
     - ``a336e26...``
     - ``d3a63bb...``

Run 53
------

Run 53 repeated the sign-off on the replacement machine, from a clean clone
of commit 7e5cb88 with an empty build folder, to make again the hand-off's
tables and the link hold slacks that the first machine took with it. Each
level ran ``make LEVEL=... signoff SIGNOFF_FLAGS=--release THREADS=8``, two
levels side by side, and every layout came out with the hashes of the table
above.

The six-lane slice ended ``SIGNOFF FAIL`` with 28 checks passed, the record
check among them, and every own check passed. Gatesim failed on a time-out
alone:

.. code-block:: text

   FAIL  gatesim      9 of 10 items passed, 4856 s
           fail final/test=edges+neighbors+random,seed=1: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

That test simulates 676 us, and the other gate-level runs of the level went
at 490 to 650 ns/s beside the second sign-off run, so it needs about 17 to 23
minutes against a time-out of 20. ECO 2's level, beside it, timed out on the
same test (its two later tests were then not run) and was stopped before its
end. The same gate-level binary, seed 1, run outside sign-off beside the other runs
ended without an error in 1,032 s. Commit e10d76a sets ``patience = 3`` in
the sign-off configurations of the four six-lane levels, which gives every
tool three times its time-out and changes no check or limit. With it, the
six-lane ECO level and ECO 2's level were signed off again from the same
build at commit e10d76a:

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - seconds with the own checks
     - hand-off, exit code and seconds
   * - ``kampala_bdt_6lanes``
     - 7e5cb88
     - ``SIGNOFF FAIL``, 28 passed, gatesim failed on the time-out
     - 6,308
     - 0, 1,689
   * - ``kampala_bdt_6lanes_eco1``
     - e10d76a
     - ``SIGNOFF PASS``, 30 passed
     - 7,094
     - 0, 1,496
   * - ``kampala_bdt_6lanes_1g2_eco2``
     - e10d76a
     - ``SIGNOFF PASS``, 30 passed
     - 8,189
     - 0, 1,392

Every own check passed at all three, and each record check found the figures
of ``runs/signoff.csv``. Gatesim passed at both ECO levels (10 of 10 and 14 of
14 items). For the figures of the README, the four-lane pair and the speed
grade ran sign-off's placement, size, parasitics, slack, corners, bench and
coverage checks alone, each with its own ``--out`` (``SIGNOFF PARTIAL``, 7
passed at each). ``make link-hold`` gave the link hold slacks of the six-lane
pair and of ECO 2's level (ECO 2's equal to those of run 51), and ``make handoff-doc`` the generated tables of
those three levels; the four-lane pair's and the speed grade's tables, from
the same layouts, stand as regenerated after run 51. The memory in use peaked
at 39.5 GB, with the continuous integration of commit e10d76a running beside
two sign-off runs and a hand-off.

Run 54
------

Run 54 gave the six-lane slice and the speed grade whole sign-off runs with
``patience = 3``, at commit c8e1a50, which differs from commit e10d76a only in
records and documents. Both ran ``make LEVEL=... signoff
SIGNOFF_FLAGS=--release THREADS=8`` side by side on run 53's build, whose
layouts kept the hashes of the table above, so the flow rebuilt nothing but
the speed grade's GDS merge. Both passed, with every own check and each
record check, and the gate-level runs of the 676 us test (666 us at the speed
grade) took longer than the former 20-minute time-out at both levels:

.. code-block:: text

   SIGNOFF PASS kampala_bdt_6lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kampala_bdt_6lanes_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - seconds with the own checks
     - gatesim
     - wall time of the four runs of ``+test=edges+neighbors+random`` (s)
   * - ``kampala_bdt_6lanes``
     - ``SIGNOFF PASS``, 29 passed
     - 5,383
     - 10 of 10
     - 1,283, 1,532, 1,500, 1,482
   * - ``kampala_bdt_6lanes_1g2``
     - ``SIGNOFF PASS``, 29 passed
     - 6,248
     - 10 of 10
     - 1,489, 1,666, 1,522, 1,520

Sign-off's figures equal run 53's: setup +116.3 ps at SS and hold +8.8 ps at
FF at six lanes, +44.3 ps and +9.2 ps at the speed grade, 93.68 and 112.84 M
hits/s. Each make took at most 8.4 GB.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit e10d76a, with an empty build folder
and an empty home folder, passed 48 steps in 3,375 s beside two sign-off runs.
Its longest steps were the released slice's function step with coverage and
mutants (1,814 s) and the early checks of the six-lane slice (1,206 s), the
speed grade (1,104 s) and the four-lane slice (935 s).
