Kampala-BDT hand-off views
==========================

The slice goes to chip integration as a hard block named ``kampala_bdt``,
which is also the name of its LEF macro and its Liberty cell. ``make
handoff`` writes the views below from the final routed database into
``build/kampala_bdt/handoff/`` and then checks each of them against the
handed-off netlist.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - file
     - content
     - how it is made
   * - ``kampala_bdt.gds``
     - layout on M1 to M7, with the kit's cell layouts as instances
     - copy of the final GDS, which has passed the layer check
   * - ``kampala_bdt.lef``
     - abstract: outline, signal pins, the M7 straps as ``VDD`` and
       ``VSS`` pins, and obstructions
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``kampala_bdt.v``
     - final netlist with the scan chains stitched, without tap, fill and
       decap cells
     - copy of the netlist that the finish stage writes with the database
   * - ``kampala_bdt_SS.lib``
     - timing model at SS, 0.63 V, 100 C
     - ``write_timing_model`` in a session with only the SS libraries and
       the SS parasitics loaded
   * - ``kampala_bdt_TT.lib``
     - timing model at TT, 0.70 V, 25 C
     - as for SS, with the TT libraries
   * - ``kampala_bdt_FF.lib``
     - timing model at FF, 0.77 V, 0 C
     - as for SS, with the FF libraries
   * - ``kampala_bdt_SS.spef``, ``kampala_bdt_FF.spef``
     - extracted parasitics for flat timing of the chip
     - ``extract_parasitics`` with the kit's extraction rules, in the
       session of that corner
   * - ``func.sdc``, ``shift.sdc``
     - the constraints that the block was closed with
     - copies of the constraint files

Both constraint files source the sign-off command's ``sdc.tcl``, which sets
the port delays against the mean clock arrival at the port registers, so
the chip's timing sessions need that file at the same path.

Abstract
--------

The ``VDD`` and ``VSS`` pins are the 0.544 um M7 straps of the grid, 38 ``VDD``
and 39 ``VSS``, running over the full height of the block. The chip grid feeds them at
their north and south ends. Every layer that the block uses, from M1 to M7
and the Vt implant layers, is obstructed over the whole outline. Nothing of
the chip is routed across a slice, because the slices abut and the grid
already takes its share of M5 to M7. Signal pins lie on M4 and M5, on the
edges given in the Kampala-BDT specification, section Floorplan.

Timing views
------------

Each Liberty view is written in a session with only its own corner loaded,
so that no view can take the delays of another. The constraints for the
views are ``func.sdc`` without its ``set_driving_cell`` line, so that no arc
can hold the delay of a port driver. With the present tools a view written
from the full ``func.sdc`` came out the same.

The clock-to-output arcs hold the block's own clock tree, and the model
gives that tree as clock tree path arcs on ``clk_core`` and ``clk_reg``. The
chip must therefore time the block with propagated clocks. With an ideal
clock the timer takes the insertion off the arcs again, and ``trig_valid``
at SS then reads 148 ps in place of 366 ps.

The input setup and hold checks, the minimum period and the pulse widths of
the views include the block's 5% derates. The clock-to-output arcs do not,
and take the chip's own derate on cell delays.

The views model functional mode only. ``scan_en`` and ``scan_mode`` are
held at 0 there and have no arc. The link bits that the block ties low
(output bits 57 to 30) or never reads (input bits 57 to 30, 24 to 22 and 3
to 0) have no arc either. Shift mode has no view, and the netlist, the SPEF
and ``shift.sdc`` serve to time it flat.

The model writer leaves out exceptions given with ``-to``, which here are
the clock-crossing bounds of the register port, and warns that a view can
then be tighter than the block.

Parasitics
----------

The kit has one set of extraction rules, so the SS and FF files hold the
same resistance and capacitance. Each is extracted in the session of its
corner on four threads, and the two files can differ in the numbering of a
few internal nodes and in the last digit of a few coupling capacitances.
A net with a driver and no load has no wire and does not appear.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - check
     - tool
     - passes when
   * - abstract
     - place-and-route tool
     - the LEF reads with the derived technology LEF, its signal pins match
       the netlist's ports by name and direction, ``VDD`` and ``VSS`` have
       M7 straps over the full height and no other shape, and every routing
       layer from M1 to M7 is obstructed
   * - views, at each corner
     - OpenROAD's ``sta``
     - the netlist links with that corner's cell libraries, and the
       Liberty view has every port of it with the same direction. At SS and
       FF, every net with a load is fully annotated by the SPEF
   * - clock
     - OpenROAD's ``sta``
     - in a frame that holds the block, with a propagated clock and 10 fF on
       ``trig_valid``, the latest and the earliest clock-to-output of
       ``trig_valid`` both fall from SS to TT to FF

The last run took the routed database of commit 340fb22, which passed the
whole sign-off run. The whole target took 71 s on eight threads.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - check
     - result
   * - abstract
     - 451 signal pins, 38 ``VDD`` and 39 ``VSS`` straps, 225.396 by
       153.360 um
   * - views SS
     - 451 ports, every net with a load annotated, 28 nets without load
   * - views TT
     - 451 ports
   * - views FF
     - 451 ports, every net with a load annotated, 28 nets without load
   * - clock
     - ``trig_valid`` latest 497.5, 346.2 and 261.6 ps, earliest 455.1,
       321.5 and 245.6 ps at SS, TT and FF
