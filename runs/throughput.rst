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

Thresholds and IDLE
-------------------

The block now refuses a write to ``HIT_THRESHOLD`` or ``BIN_THRESHOLD`` while
``IDLE`` is 0, as the Kampala-BDT interface states in Registers. The tests
programmed the thresholds with ``RUN`` at 1 after earlier traffic, so the writes
were refused and ``edges+neighbors+random`` failed at the first event after the
second programming (event 67). The bench now clears ``RUN``, waits for ``IDLE``,
writes both thresholds, reads them back and sets ``RUN`` again. Its model keeps
the pair that the block holds: a write is taken into the model only where the
slice was idle from the request to the acknowledge, and a core reset clears the
pair.

The stop test writes a new pair while three events are held behind a stalled
output with ``RUN`` at 0. The new pair would change the output of all three
events. The writes must set ``ACCESS_ERROR`` and leave both registers unchanged,
and every trigger word of the held events is checked against the old pair. Once
``IDLE`` reads 1 the same writes are performed. A threshold write with ``RUN`` at
1 and no event held is refused as well.

.. code-block:: text

   threshold writes refused with 3 events held, 3 of which the new pair would change
   RUN cleared with the output stalled: IDLE after 5 reads of STATUS, last end word at cycle 324417

Checks on bad inputs
--------------------

Each check above was seen to fail on an RTL patch kept in ``tests/cases``.
``make bench-bad`` applies each patch to a copy of the sources under the build
folder, runs the test named with it in the simulator, and passes only if that
test fails with the message given in the rule. ``make sim`` now also fails a
test whose log lacks ``BENCH PASS``, because the simulator exits 0 on a bench
that reports failed checks.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - test and first message
   * - ``scored_twice.patch``
     - ``HITS_SCORED`` counts every hit twice
     - workload: sustained rate 125.28 +- 0.79 M hits/s is above the 62.50 of 4 lanes
   * - ``short_intake_fifo.patch``
     - ``hit_ready`` leaves one FIFO entry unused
     - held: a stalled output held at most 29 events, the specified bound is 30
   * - ``late_idle.patch``
     - ``IDLE`` three cycles later
     - idle: ``STATUS`` reads 00000000 from the third cycle after the slice went quiet
   * - ``threshold_write_busy.patch``
     - threshold writes performed while ``IDLE`` is 0
     - stop: ``STATUS`` reads 00000000 after a threshold write with events held

With ``threshold_write_busy.patch`` the read-backs show the new pair and the
first held event leaves with other trigger words than the old pair gives. In
sign-off the bench took 129 s with its build, and its five runs 37.6 s together
(``registers+reset+stop`` 11.5 s, ``edges+neighbors+random`` 9.5 s, workload
8.5 s, ``backpressure+burst+stall+random`` 7.7 s, ``held+idle`` 0.4 s).
