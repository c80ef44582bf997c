Closure of the six-lane derivative
==================================

The derivative was taken from its frozen RTL and outline to GDS with the
released flow and margins (75 ps of setup margin, 10 ps of hold margin and
20 ps at the memory inputs), at eight threads, and signed off with its own
configuration, which includes the locked limits of ``kampala_bdt_6lanes``.

First sign-off (run 24)
-----------------------

The whole sign-off run on the layout of run 23 passed 27 checks and failed two.
The record check had no rows yet for the level, as expected before a run with
``--record``. The static drop failed on ``VSS``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2817 s
           fail drop/VSS: 3.0376 % (at most 3), 21.3 mV at u_ring_accumulator.g_bank[1].u_sram.u_macro (226.508, 134.304)
   SIGNOFF FAIL kampala_bdt_6lanes (not signed off): 27 passed; failed: ir, record

``VDD`` read 2.12% at 61.1 mW, close to the released slice's 2.04% at 59.4 mW,
while ``VSS`` rose from 1.94% to 3.04%, and every memory on the north edge
had 4 to 10 mV more drop on ``VSS`` than on ``VDD``. The grid stage's DEF
showed why. The released M6 offset, applied to the taller core (153.360 um
against 149.040 um), put the last regular M6 strap (``VDD``, 0.16 um) at
154.448 um, where the north edge pair's ``VSS`` strap lies, and pdngen dropped
the edge strap without an error. The north memories then took their ``VSS``
current down the M7 straps to the first inner M6 strap, which is what the
edge pairs exist to avoid.

The derivative's settings now start the regular M6 straps 3.24 um above the
core edge, which keeps them clear of both edge pairs, and the grid stage fails
when either pair lacks a strap of either net. With the released offset on the
derivative the stage now stops with ``the north edge pair has no VSS strap``.
The released slice's grid is unchanged, bit for bit.

Record run (run 26)
-------------------

The whole sign-off run with ``--record`` on the layout of run 25 ended
``SIGNOFF PASS`` in 52 minutes, and every own check passed on it.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3109 s
   SIGNOFF PASS kampala_bdt_6lanes: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 26
   * - setup, func, SS
     - +102.4 ps
     - +92.1 ps
   * - hold, func, FF
     - +7.2 ps
     - +8.4 ps
   * - static drop ``VDD`` / ``VSS``
     - 2.12% / 3.04%
     - 2.07% / 2.14%
   * - power at the workload
     - 61.1 mW
     - 60.9 mW
   * - cell area
     - 11,502 um2
     - 11,468 um2
   * - grid tracks, M5 to M7
     - 18.8%
     - 18.9%

The own checks on run 26: floorplan (51.99%, link pin pairs, port registers
within 41.9 um of the link pins), SLVT 1.81%, clock insertion 259.8 ps at SS
and 156.3 ps at FF (latest sink tree memory 0), link paths 220.1 ps (output)
and 200.3 ps (input) at SS, layers, reset and scan shift through all 17 chains.

Margins
-------

The 20 worst paths at SS and FF in both modes were read before the released
margins were kept for the derivative.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - check
     - worst
     - the 20 worst endpoints
   * - setup, func, SS
     - +92.1 ps
     - bin memory 1 write data (the only memory end), then eleven lane accumulators (from +116.1), three lane node compares of the broadcast (from +123.0), the hit counters, the bin readout's scan address and counts from bin memory 1's read data
   * - hold, func and shift, FF
     - +8.4 ps
     - scan inputs of lane feature, queue and halo flops and the shadow-to-active feature transfer, all between flops, none at a memory input
   * - hold, func, SS
     - +27.6 ps
     - scan inputs and register-port pins
   * - setup, shift, SS
     - +667.7 ps
     - the register port's crossing into ``clk_core``
   * - setup, func, FF
     - +342.4 ps
     - the trigger output register

The setup margin still covers the one memory end among the 20, and no memory
input is among the worst hold ends, so neither margin was changed.
