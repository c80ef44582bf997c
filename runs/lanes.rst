Lane count from the first placements
====================================

The first synthesis of the full RTL at the planned six lanes gave 57,483 cells,
15,401 of them registers, against about 48,000 planned. Both lane counts were
then taken through detailed placement with the same scripts at 1.0 GHz, SS,
four threads. Placed cells are counted as sign-off counts them, without taps,
fill and macros.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - placed cells
     - taps
     - WNS at SS after placement
   * - 6
     - 57,361
     - 62,941
     - 4,341
     - 0 ps
   * - 4
     - 50,584
     - 54,985
     - 4,207
     - 0 ps

Four lanes come nearest 48,000 and still give 62.5 M hits/s, the low end of the
accepted range. The extra size is in two units that the plan sized by their
flops alone: the halo store's read port (about 5,000 cells for a random read of
6,144 flops) and the ring accumulator's search of the written-word flops
(about 5,900 cells). Function was not cut, and the specification's planned size
moved to about 55,000 instances.
