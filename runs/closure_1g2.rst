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

Record run (run 42)
-------------------

The whole sign-off run with ``--record`` on the same layout ended
``SIGNOFF PASS`` in 46 minutes at ``-j 12``, beside other runs, and every own
check passed on it (``runs/signoff_report_6lanes_1g2.txt``,
``runs/own_checks_6lanes_1g2.txt``).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 430 s
   PASS  drc          3 of 3 items passed, 2008 s
   PASS  power        4 of 4 items passed, 2413 s
   PASS  ir           2 of 2 items passed, 2728 s
   SIGNOFF PASS kampala_bdt_6lanes_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - figure
     - speed grade, 832 ps
     - six lanes with ECO 1, 1.0 GHz
   * - setup, func, SS / TT / FF
     - +52.1 / +153.6 / +199.7 ps
     - +91.4 / - / +342.2 ps
   * - hold, func, FF / TT / SS
     - +7.6 / +15.9 / +29.5 ps
     - +8.5 / - / +27.6 ps
   * - setup and hold, shift
     - +554.3 ps at SS, +7.6 ps at FF
     - +667.1 ps at SS, +8.5 ps at FF
   * - memory paths, setup at SS (own check)
     - +110.4 ps out of a memory, +133.8 ps into one
     - +90.3 ps
   * - memory inputs, hold at FF (own check)
     - +22.2 ps
     - +16.8 ps
   * - ``clk_core`` insertion (own check)
     - 265.6 ps at SS, 158.5 ps at FF
     - 258.9 ps at SS, 155.8 ps at FF
   * - port registers from the mean arrival
     - 11.5 ps at SS
     - 7.1 ps
   * - link paths at SS (own check)
     - outputs 223.9 ps, inputs 187.1 ps
     - outputs 219.9 ps, inputs 200.3 ps
   * - SLVT share
     - 4.33% (3,098 of 71,592)
     - 2.01%
   * - power at the workload
     - 71.1 mW
     - 60.9 mW
   * - static drop ``VDD`` / ``VSS``
     - 2.53% / 2.56%
     - 2.07% / 2.11%
   * - throughput
     - 112.84 +- 0.65 M hits/s (18.81 a lane)
     - 93.68 +- 0.44 M hits/s
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 and 18 of 20 caught
     - the same
   * - cell area
     - 11,780 um2
     - 11,499 um2

The drop rose from about 2.1% to 2.5% with the clock, as the plan estimated.
The worst ``VDD`` and ``VSS`` points are clock leaf buffers between the tree
memories (17.7 and 17.9 mV), so the grid keeps the six-lane pitch and strap
widths (18.9% of the M5 to M7 tracks) and the feeds at the strap ends. The
port-register skew is held by sign-off to 5% of the period, 41.6 ps; the 11.5
ps are also within the 30 ps that the specification keeps.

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
     - +51.4 ps
     - the feature builder's event scan from ``pending`` (+51.4 to +58.4), the readout's scan address from the marks (+55.9), lane node compares of the broadcast (from +63.2) and lane accumulators (from +63.7), ``fifo_count`` from ``trig_ready`` (+65.6), the vote's marked flag (+66.8); no memory end
     - bin memory 1 write data (+90.3), then the readout from bin memory read data into ``bin_count`` and the output queue (+94.5 to +121.7) and the hit counters
   * - hold, func and shift, FF
     - +7.5 ps
     - scan inputs of halo, intake, lane feature and queue flops, and two tree-word to leaf-score transfers (+9.4, +9.6); no memory input
     - scan inputs of builder, halo, queue and lane flops (+8.7 to +9.4)
   * - setup, shift, SS
     - +554.2 ps
     - the register port's crossing into ``clk_core``, now bounded by 832 ps
     - the same crossing, bounded by 1000 ps (+667.1)

At 832 ps the memory paths are no longer among the worst, because they keep
the 75 ps margin while every other path was repaired to 20 ps. The shift
mode's crossing lost exactly the 168 ps by which its bound moved with the core
period.

Unchecked
---------

The memories have typical-only views, so every slack, power and drop figure
that involves them is an estimate. Sign-off's DRC draws 77 of the 384
windows; four more draws are recorded in ``runs/drc_seeds.rst``.
