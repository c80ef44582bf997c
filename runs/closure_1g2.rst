Closure of the speed grade
==========================

The speed grade was taken from its frozen RTL and outline (run E of the
trial placement) to GDS at 832 ps, at eight threads, and signed off with its
own configuration, which includes the locked limits of
``kampala_bdt_6lanes_1g2``. The flow keeps 75 ps of setup margin on the paths
into and out of the memories, 20 ps on every other path, 10 ps of hold margin
and 25 ps at the memory inputs.

Stopped run (run 41)
--------------------

The first whole sign-off run on the layout of run 40 was stopped after seven
minutes, when the power and drop checks could not start:

.. code-block:: text

   ERROR power        0 of 1 items passed, 424 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.832, ...

The configuration named the workload ``test=workload`` as at the six-lane
level, while every bench run of the speed grade carries ``+period_ns=0.832``.
It now names ``+test=workload +period_ns=0.832``, so the power analysis runs
the workload at the grade's own clock. Nothing else was changed.

First record run (run 42) and the slot's pins
---------------------------------------------

The whole sign-off run with ``--record`` on the same layout ended
``SIGNOFF PASS`` in 46 minutes at ``-j 12``, beside other runs, and every own
check passed on it (setup +52.1 ps at SS, hold +7.6 ps at FF, 71.1 mW, drop
2.53% on ``VDD`` and 2.56% on ``VSS``). A reading of its pins against the
six-lane slice's then showed that the grade did not fit the slot: the link
pins, ``clk_core`` and the scan pins matched, but the pin placer had put 161
hit, trigger, register-port, ``clk_reg``, reset and ``scan_en`` pins in
another order within the same edge zones, because its assignment follows the
netlist. The chip's wires to those pins would have had to change. No check had
compared the pins with the slot.

The six-lane slice's pins are now a table, ``flow/kampala_bdt_6lanes_pins.txt``,
written by ``scripts/pin_table.py`` from its floorplan (``make
LEVEL=kampala_bdt_6lanes pin-table``), and the speed grade's floorplan places
every pin from it after the pin placer. The floorplan check holds every pin to
the table (``slot pins``), and fails on a copy with one pin moved
(``tests/cases/moved_slot_pin.py``).

The same reading found that the repair's larger derate on the memories' read
was computed on the 240 ps timed read, while the derate multiplies the view's
218 ps, so the paths out of the memories were repaired to 70 ps instead of
75 ps. The setting now holds the view's read. Sign-off had read 110.4 ps on
those paths in run 42, so no path was under the margin.

The layout was made again with both changes (run 43): all 451 pins lie on the
layer, place and shape of the six-lane slice's, and the flow's timer gave
+28.3 ps of setup at SS, +10.0 ps of hold at FF and 2.3% SLVT.

Record run (run 44)
-------------------

The whole sign-off run with ``--record`` on the layout of run 43 ended
``SIGNOFF PASS``, and every own check passed on it
(``runs/signoff_report_6lanes_1g2.txt``, ``runs/own_checks_6lanes_1g2.txt``).
A first start of this run was ended after nine minutes by the machine running
out of memory beside two release runs, and was started again.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 561 s
   PASS  drc          3 of 3 items passed, 2251 s
   PASS  power        4 of 4 items passed, 2651 s
   SIGNOFF PASS kampala_bdt_6lanes_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - speed grade, 832 ps (run 44)
     - six lanes with ECO 1, 1.0 GHz
   * - setup, func, SS / TT / FF
     - +48.9 / +148.7 / +192.3 ps
     - +91.4 / - / +342.2 ps
   * - hold, func, FF / TT / SS
     - +8.5 / +17.0 / +27.5 ps
     - +8.5 / - / +27.6 ps
   * - setup and hold, shift
     - +597.4 ps at SS, +8.5 ps at FF
     - +667.1 ps at SS, +8.5 ps at FF
   * - memory paths, setup at SS (own check)
     - +101.1 ps out of a memory, +134.2 ps into one
     - +90.3 ps
   * - memory inputs, hold at FF (own check)
     - +23.2 ps
     - +16.8 ps
   * - ``clk_core`` insertion (own check)
     - 252.3 ps at SS, 150.0 ps at FF
     - 258.9 ps at SS, 155.8 ps at FF
   * - port registers from the mean arrival
     - 18.7 ps at SS (sign-off allows 41.6 ps)
     - 7.1 ps
   * - link paths at SS (own check)
     - outputs 203.4 ps, inputs 201.3 ps
     - outputs 219.9 ps, inputs 200.3 ps
   * - SLVT share
     - 2.27% (1,600 of 70,606)
     - 2.01%
   * - power at the workload
     - 70.9 mW
     - 60.9 mW
   * - static drop ``VDD`` / ``VSS``
     - 2.62% / 2.64%
     - 2.07% / 2.11%
   * - throughput
     - 112.84 +- 0.65 M hits/s (18.81 a lane)
     - 93.68 +- 0.44 M hits/s
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 and 18 of 20 caught
     - the same
   * - cell area
     - 11,701 um2
     - 11,499 um2

The drop rose from about 2.1% to 2.6% with the clock, near the plan's
estimate. The worst points are a ``clk_core`` leaf buffer (``VDD``, 18.3 mV)
and a tree-word flop (``VSS``, 18.5 mV) between the tree memories and the
lanes, so the grid keeps the six-lane pitch and strap widths (18.9% of the M5
to M7 tracks) and the feeds at the strap ends. Sign-off holds the port
registers to 5% of the period, 41.6 ps; the 18.7 ps (``u_hit_intake.pin_data[8]``,
early) are also within the 30 ps that the port-register distances of the
specification count.

Sign-off's draw found no judged DRC marker. Its stock markers fell in 15
rules, against 13 at the six-lane level: ``LIG.LISD.S.7`` (558 markers) and
``V1.S.4`` (8) are new, both rules that sign-off counts as broken by stock
blocks too. Their cause was not traced.

Worst paths
-----------

The 20 worst endpoints of each mode, setup at SS and hold at FF, were read on
the final layout with the sign-off run's parasitics (``make worst-paths``) and
set beside those of the six-lane ECO level at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - check
     - worst, 832 ps
     - the 20 worst endpoints at 832 ps
     - at 1.0 GHz (six lanes with ECO 1)
   * - setup, func, SS
     - +48.1 ps
     - the output queue's read pointer and count from ``trig_ready`` (+48.1, +55.9, +58.4), lane accumulators from ``restart`` (from +49.1), lane node compares from the features and the broadcast (from +49.7), the vote's marked flag (+54.1), the builder's event scan (+54.9), ``hit_ready`` (+59.1); no memory end
     - bin memory 1 write data (+90.3), then the readout from bin memory read data into ``bin_count`` and the output queue (+94.5 to +121.7) and the hit counters
   * - hold, func and shift, FF
     - +8.5 ps
     - scan inputs of halo, counter, queue and lane flops, and the shadow-to-active feature transfer (+8.8 to +9.5); no memory input
     - scan inputs of builder, halo, queue and lane flops (+8.7 to +9.4)
   * - setup, shift, SS
     - +597.4 ps
     - the register port's crossing into ``clk_core``, now bounded by 832 ps
     - the same crossing, bounded by 1000 ps (+667.1)

At 832 ps the memory paths are no longer among the worst, because they keep
the 75 ps margin while every other path was repaired to 20 ps.

Release bars (run 46)
---------------------

The speed grade alone was then built and signed off from a fresh clone of
commit dd82286 with an empty build folder, by
``make signoff SIGNOFF_FLAGS=--release CHAINS=kampala_bdt_6lanes_1g2``. The
flow gave the synthesized netlist and final DEF of run 43 bit for bit
(``971a0e1...``, ``f9ae725...``), and the run ended ``SIGNOFF PASS`` with
sign-off's release bars and its record check, and every own check passed, in
3,691 s:

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the same clone, moved to commit 67427db (which changes the hand-off's
constraint check and documents only), ``make handoff
CHAINS=kampala_bdt_6lanes_1g2`` built and checked every view of the grade in
1,136 s, each of its 17 checks and the layer check passing. In the working
build, ``make LEVEL=kampala_bdt_6lanes handoff`` passed again with the changed
hand-off scripts, so the released levels' plain constraints now set
``core_period`` to 1000 where they named the number before.

This is not release 1.3, which needs all five levels from one clone. A run of
the four released levels from a fresh clone of c5ee1ab (run 45) rebuilt both
base layouts with their hashes and passed every check that had ended before
it was stopped, because the five levels' release could not end within the
time that was left.

CI
--

CI ran in a fresh clone of commit 06aba98 with an empty build folder and an
empty ``HOME``, at low priority beside the record run and the DRC draws, with
five threads for each of the three chains: 34 steps passed and none failed,
in 2,923 s. The chains took 2,919 s (four lanes and its ECO level), 2,438 s
(six lanes and its ECO level) and 1,861 s (the speed grade). The longest steps
were the released slice's function step with coverage and mutants (1,870 s),
the speed grade's function step (1,080 s), the six-lane one (863 s) and the
early checks on each laid-out level (617 to 663 s). CI leaves out the layouts
after detailed placement, the ECO stages, coverage and mutants but at the
released slice, the whole sign-off and the hand-off. It is over the 20-minute
aim.

Unchecked
---------

The memories have typical-only views, so every slack, power and drop figure
that involves them is an estimate. Sign-off's DRC draws 77 of the 384
windows; the further draws are recorded in ``runs/drc_seeds.rst``.
