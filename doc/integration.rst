Kampala-BDT integration notes
=============================

The chip holds eight copies of the slice in a row, abutted west to east. Each
slice's west link faces its western neighbor's east link, the hit input comes
from the south, and the trigger output and register port leave to the north.
The views that integration reads are listed in the Kampala-BDT hand-off views
document.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 225.396 x 153.360 um
   * - routing and supply layers
     - M1 to M7, nothing on V7 or above
   * - west edge
     - ``west_*`` link pins, M4, from 88.380 to 106.956 um
   * - east edge
     - ``east_*`` link pins, M4, at the heights of the west pins
   * - south edge
     - ``hit_*``, ``clk_core``, ``rst_core_n``, ``scan_*``
   * - north edge
     - ``trig_*``, ``reg_*``, ``clk_reg``, ``rst_reg_n``

Every port is registered at the pin, with a buffer between the pin and its
register, and no port reaches another in the same cycle.

Link abutment
-------------

The slices abut with no channel, and each east link pin touches the west link
pin of the slice to its east. Both pins of a pair lie at the same height, on
M4, and are 0.084 x 0.024 um rectangles at the die edge, centred on an M4
track. Pin i of a bus lies at the height of bit 0 plus i times the pitch.

.. list-table::
   :header-rows: 1

   * - west pin
     - east pin
     - layer
     - y of bit 0
     - pitch
   * - ``west_in_data[i]``
     - ``east_out_data[i]``
     - M4
     - 88.380 um
     - 0.288 um
   * - ``west_out_data[i]``
     - ``east_in_data[i]``
     - M4
     - 88.524 um
     - 0.288 um
   * - ``west_in_valid``
     - ``east_out_valid``
     - M4
     - 106.812 um
     -
   * - ``west_out_valid``
     - ``east_in_valid``
     - M4
     - 106.956 um
     -

Clocks
------

``clk_core`` (1.0 GHz) and ``clk_reg`` (100 MHz) are asynchronous. The block's
port budgets count from the mean arrival of its clock at the port registers,
so the chip must deliver ``clk_core`` to all eight slices with the same
insertion, at most 350 ps including the block's own tree, and the neighbor
links then see the 350 ps budget on both sides.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers (sign-off, layout of 340fb22)
     - latest sink (own clock check)
   * - ``clk_core``
     - SS
     - 227.4 ps
     - 276.7 ps
   * - ``clk_core``
     - TT
     - 171.8 ps
     -
   * - ``clk_core``
     - FF
     - 140.7 ps
     - 170.3 ps
   * - ``clk_reg``
     - SS
     - 67.2 ps
     -

The Liberty views carry the block's own tree in their arcs, so the chip must
time them with a propagated clock at the block's clock pin.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay, functional mode
     - driver and load
   * - ``west_*``, ``east_*``
     - 350 ps
     - BUFx4, 4 fF
   * - ``hit_*``
     - 500 ps
     - BUFx4, 10 fF
   * - ``trig_*``
     - 450 ps
     - BUFx4, 10 fF
   * - ``reg_*``
     - 4 ns on ``clk_reg``
     - BUFx4, 10 fF

Minimum delays are 0 ps. In shift mode both clocks run at 100 MHz.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS alternating across the
width, each running from the south to the north edge. The chip grid must join
every strap at both ends. The block was analyzed with ideal supplies at those
points, and its own static drop at the sustained workload's activity is
2.13% (VDD) and 1.97% (VSS) of the supply at 59.0 mW, an estimate on the memories' typical views. The chip's grid drop adds to it, so the chip has the
rest of the 3% budget for its own share.

Resets
------

The eight slices share one ``rst_core_n``. Each slice synchronizes it on its
own, so two neighbors can leave reset one cycle apart, and no link word leaves
a slice in the first two cycles after its reset ends. A reset of one slice
alone is not supported, because its neighbors would keep credits and halo
contents of the old events. ``rst_reg_n`` may be applied alone.

Starting, stopping and loading
------------------------------

After a core reset ``RUN`` is 0 and a slice takes no hits. Trees, the neighbor
map and the ring table are loaded over the register port, and the slice then
starts when ``CONTROL`` is written with ``RUN`` = 1. Memory contents survive
both resets, so a reset alone needs only the thresholds and ``RUN`` again.

A slice finishes an event only after both neighbors have sent their end marks
for it, and it loads memories only while ``IDLE`` is 1. A reload of trees or
maps while hits flow is therefore done for all eight slices together:

#. Hold the hit source between two events, for every slice.
#. Write ``CONTROL`` = 0 in every slice.
#. Read ``STATUS`` in every slice until ``IDLE`` is 1. The trigger output must
   keep taking words meanwhile.
#. Load the memories and clear ``ACCESS_ERROR`` if it is set.
#. Write ``CONTROL`` = 1 in every slice and release the hit source.

If the source cannot be held, ``RUN`` cleared while it runs stops each slice at
its own next event boundary, and a slice that took one event more than a
neighbor never becomes idle. Such a slice can be told by ``IDLE`` staying 0
with its trigger output drained. Setting ``RUN`` again in all slices lets the
event finish, and a core reset of all slices clears it.

Scan
----

There are 16 chains on ``clk_core`` (898 or 899 flops each) and one on
``clk_reg`` (93 flops), from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop
stores its data inverted (the library's scan flop has only QN), so a chain of
odd length inverts what it shifts. ``scan_en`` and ``scan_mode`` are 1 in
shift mode, where both clocks run at 100 MHz. ``scan_en`` is buffered inside
the block. Chain lengths and ends are in ``build/kampala_bdt/reports/scan_chains.rpt``.
