Second design review: link pins, RUN and events held
====================================================

Three cases from a second reading of the plan (design review rows R10 to R12)
were worked through on the design as built.

Events without votes behind a stalled output (R10) already stop the intake,
because an empty event is dispatched as an end token and waits in the vote
queue under the E-2 rule like a vote. The new ``+test=stall`` holds
``trig_ready`` low for 4,000 and 3,000 cycles behind floods of empty and
vote-less events, across the event-number wrap. The slice stopped taking
events at 23 held, below the bound of 30 now stated in the specification,
and every end word came out once and in order. With ``RUN`` at 1, as in this
test, the intake behaves as it did before the ``RUN`` change below, so the
result holds for the earlier design too.

The link pins (R11) were placed by two edge regions with no bit order. The new
link pin pair check of ``scripts/check_floorplan.py`` failed the earlier
layout with 130 faults. The pins are now placed bit by bit in the band
between the neighbor map and the bin memories, and the check passes.

``RUN`` (R12) stopped the builder and the passes but not the intake, and
``ENGINE_IDLE`` ignored events in the hit map. ``RUN`` now stops only the
intake at an event boundary, and the new ``IDLE`` needs every event taken to
have left on ``trig_*``. ``+test=stop`` covers it.

The RTL change added 32 um2 of cells (an event count, a boundary flop, two
pipeline valid flops fewer). The floorplan sized the core from the netlist at
every run, so the die grew from 225.396 to 225.828 um wide. This was seen in
the abstract's size after a first partial sign-off had passed on that layout.
The outline is fixed at the RTL freeze, so the floorplan now takes the frozen
core from the settings, and the floorplan check fails on any other core. It
failed on the widened build:

.. code-block:: text

   FAIL frozen outline: core 221.508 x 149.040 um, frozen 221.076 x 149.040 um, settings 221.076 x 149.04
   PASS frozen outline: core 221.076 x 149.040 um, frozen 221.076 x 149.040 um, settings 221.076 x 149.04

.. list-table::
   :header-rows: 1

   * - layout
     - utilization
     - setup at SS (flow)
     - hold at FF (flow)
     - sign-off setup, hold
   * - run 11, before this change
     - 52.01%
     - +26.8 ps
     - +10.1 ps
     - +31.6, +8.7 ps
   * - run 12, paired pins and ``RUN`` change, die widened
     - 52.01%
     - +57.6 ps
     - +10.1 ps
     - +65.9, +5.6 ps (partial run)
   * - run 14, frozen outline
     - 52.11%
     - +31.0 ps
     - +10.1 ps
     - +35.5, +7.1 ps (``SIGNOFF PASS``)

The worst setup path of the sign-off run now goes from the read data of bin
memory 1 to the output queue's count (+35.5 ps, an estimate, since the memories
have typical-only views), and the worst hold path into the write data of a tree
memory (+7.1 ps at FF). The paired pins also move the link registers' wires, and the worst link path at placement lost up to
58 ps but kept more than 250 ps of slack. The pipeline model now holds ``RUN``
and ``IDLE``, with ``RUN`` free in every cycle, and was rerun. It found no error
in 1,197,080 states in 118 s on two threads, and the slice could always stop and
drain.
