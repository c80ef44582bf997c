Sustained rate of the workload
==============================

The workload run printed 62.78 M hits/s at four lanes, above the 62.5 M hits/s
that four lanes can score (four hits every 64 cycles). Its window ran from the
end word of event 2 to the end word of event 9 and counted every hit of events
3 to 9. The end word of event 2 leaves after that event's readout, by which time
the first passes of event 3 had already been scored, so the count held hits
from before the window.

The figure is now taken between two pass ends. ``HITS_SCORED`` moves only when
a pass ends, so the bench polls it over the register port through the traffic
and takes a change of the count as a pass end. A read is performed in the cycle
after the third or the fourth ``clk_core`` edge that follows the ``clk_reg``
edge at which the request passes to the core, as the Kampala-BDT interface
states in Register port. A change between two reads therefore places the last
pass end before the second read between those two windows, about 100 cycles
apart, and the hits counted between two such pass ends are exactly the
difference of the two counts. The rate divides the count by the middle of the
possible spans, and its error is the difference to the rate over the shortest
span. The workload grew from 10 to 24 events of 90 to 110 hits, and the window
leaves out the first two events, while the lanes fill, and the last two, while
they drain. The bench fails a window shorter than 200 passes, a rate above the
lanes' ideal plus the error, and a rate below 90% of the ideal. It prints the
window's ends as ``rate_from_ns`` and ``rate_to_ns``, and the power and IR
analyses take their activity from that window.

.. code-block:: text

   1996 hits between two pass ends 31800 to 32000 cycles apart, 392 reads of HITS_SCORED in 39100 cycles
   FIGURE mhits_per_s 62.57
   FIGURE mhits_per_s_error 0.20
   FIGURE pass_fill 1.0011
   FIGURE rate_from_ns 243947
   FIGURE rate_to_ns 275847

The 1,996 hits are 499 full passes, and 499 x 64 = 31,936 cycles lies within
the measured span, so every lane slot of the window was filled. Pass fill is
hits scored over the lane slots offered (``LANES`` every 64 cycles). Its
estimate lies above 1 by less than its error of 0.003.

.. list-table::
   :header-rows: 1

   * - method
     - events
     - hits counted
     - cycles
     - M hits/s
     - pass fill
   * - end word of event 2 to end word of event 9
     - 10
     - 703
     - 11,198
     - 62.78
     - 1.004
   * - two pass ends found from ``HITS_SCORED``, events 2 to 21
     - 24
     - 1,996
     - 31,800 to 32,000
     - 62.57 +- 0.20
     - 1.0011 +- 0.003

The rate per lane is 15.64 M hits/s. The rate was measured with the workload's
mix only, at one seed and on the RTL. Traffic with many empty events, whose end
tokens take lane slots, scores fewer hits a pass and was not measured.

Events held and IDLE
--------------------

The bench run ``held+idle`` checks two more figures of the specification. Four
floods of empty events behind a stalled output, stalled at successive end
words, held 28, 27, 30 and 29 events. The third stall met a pass boundary at the
head of the vote queue and held the bound of 30 for 1,362 cycles with
``hit_ready`` at 0. Every end word then left once and in order.

A ``STATUS`` read was timed against the edge at which the last end word leaves
(Q), from two cycles before to three after, with ``RUN`` cleared behind one
empty event. ``IDLE`` read 0 up to a read performed after edge Q or Q + 1, and
1 from a read performed after edge Q + 1 or Q + 2. In the simulation every read
is performed after the earlier edge, so ``IDLE`` rose at the first edge after Q,
within the specified three.

.. code-block:: text

   held round 2: stall after 130 end words, 30 events held at most, 1362 cycles at 30 with hit_ready 0
   STATUS read sampled 0 to 1 cycles after the last end word left: 00000000
   STATUS read sampled 1 to 2 cycles after the last end word left: 00000002
   STATUS read sampled 3 to 4 cycles after the last end word left: 00000002

Checks on bad inputs
--------------------

Each new check was seen to fail once on an RTL patch kept in ``tests/cases``.
The three patches were applied together to a copy of the sources, built with the
bench in Verilator and run as ``workload`` and ``held+idle``. Each check failed
on its own patch, and the workload also failed its ``HITS_SCORED`` count.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - bench result
   * - ``scored_twice.patch``
     - ``HITS_SCORED`` counts every hit twice
     - workload fails: 125.28 +- 0.79 M hits/s above the 62.50 of 4 lanes
   * - ``short_intake_fifo.patch``
     - ``hit_ready`` leaves one FIFO entry unused
     - held fails: at most 29 events held, bound 30
   * - ``late_idle.patch``
     - ``IDLE`` three cycles later
     - idle fails: ``STATUS`` reads 0 in the cycle after the third edge after Q

The patches are not run by ``make``. In sign-off the bench took 108 s with its
build, and its five runs about 34 s together, 0.5 s of them for ``held+idle``,
which loads no trees and no map because empty events read neither.
