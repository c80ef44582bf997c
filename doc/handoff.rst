Kampala-BDT hand-off views
==========================

The slice goes to chip integration as a hard block named ``kampala_bdt``, which
is also the name of its LEF macro and its Liberty cell. It is built at six
sign-off levels: the released four-lane slice (``kampala_bdt``), its six-lane
derivative (``kampala_bdt_6lanes``), ECO 1 made on the layout of each
(``kampala_bdt_eco1`` and ``kampala_bdt_6lanes_eco1``), which adds the
per-event bin limit, the speed grade (``kampala_bdt_6lanes_1g2``), the
six-lane slice with ECO 1 laid out anew at 832 ps in the six-lane slot, and
ECO 2 (``kampala_bdt_6lanes_1g2_eco2``), the speed grade with the
neighbor-off bits, laid out anew in the same slot. Each level has its own hand-off with the
same views under the same file names, in ``build/NAME/handoff/``. A chip takes
the views of one level only, because the macro, the cell and the Liberty
libraries have the same names at all six. Only the views of the ECO levels and
the speed grade carry ECO 1, and only ECO 2's carry the off bits.

``make LEVEL=NAME handoff`` writes the views below for one level from its final
routed database and checks each of them. ``make handoff`` does this for every
level in two chains side by side, the four-lane pair and the speed grade
followed by the six-lane pair (a base level always ahead of its ECO level),
and fails if any fails. The hand-off reads the level's final
layout and the derived kit as they stand and never rebuilds them, so the layout
must be built first. Every file in the hand-off folder can be read without the
sign-off command and without this repository. The static drop is taken from a
sign-off run of the same level, named by ``SIGNOFF_OUT`` (by default
``build/signoff/NAME``, where ``make signoff`` writes). A run named on the
command line must come with ``LEVEL``, since the other level would then be
given the same run and fail.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - file
     - content
     - how it is made
     - check
   * - ``kampala_bdt.gds``
     - layout on M1 to M7, with the kit's cell layouts as instances
     - copy of the final GDS
     - layers
   * - ``layer_check.txt``
     - output of the layer check on ``kampala_bdt.gds``
     - ``scripts/check_layers.py``
     - the check itself, which fails on any shape on V7, M8, V8 or M9
   * - ``kampala_bdt.lef``
     - abstract: outline, signal pins, the M7 straps as ``VDD`` and ``VSS``
       pins, and obstructions
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - abstract
   * - ``kampala_bdt.v``
     - final netlist with the scan chains stitched, without tap, fill and
       decap cells
     - copy of the netlist that the finish stage writes with the database
     - abstract, views
   * - ``kampala_bdt_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - ``write_timing_model`` in a session with only that corner's libraries
       and parasitics loaded
     - views, clock
   * - ``kampala_bdt_SS.spef``, ``kampala_bdt_FF.spef``
     - extracted parasitics for flat timing of the chip
     - ``extract_parasitics`` with the kit's extraction rules, in the session
       of that corner
     - views
   * - ``func_SS.sdc``, ``func_TT.sdc``, ``func_FF.sdc`` and the same three
       of ``shift``
     - plain constraints of each mode, with the port delays of that corner
     - ``flow/handoff_constraints.tcl``
     - constraints
   * - ``timing_func_SS.rpt``, ``timing_func_FF.rpt`` and the same two of
       ``shift``
     - setup and hold summary by path group, and the worst paths in full
     - ``flow/handoff_timing.tcl`` with the plain constraints, the netlist, the
       SPEF and the corner's libraries
     - constraints, report
   * - ``ir_drop.rpt``, ``ir_drop.png``
     - static drop per rail, its worst point, the feed points, the workload
       window, the memory power and a drop map
     - ``scripts/handoff_ir.py`` from the sign-off run's power and ir output
     - ir
   * - ``derive_stack.py``, ``stack.diff``
     - the script that derives the seven-metal set-up from the kit, and its
       diff against the kit's files
     - copies of ``flow/kit/derive_stack.py`` and of the diff that it writes
     - stack

Constraints
-----------

The block's own constraints (``constraints/func.sdc`` and ``shift.sdc``) take
their port delays from ``at_mean_arrival``, a procedure of the sign-off
command's ``sdc.tcl``, which counts every budget from the mean clock arrival at
the registers of the layout in hand. The procedure picks the register whose
arrival lies nearest that mean at every corner and gives it as a reference pin,
and the timer then adds that register's late arrival to a ``-max`` delay and
its early arrival to a ``-min`` delay, on inputs and outputs alike. The plain
files hold the sum as a number, with ``-clock`` alone, so that the chip's timer
needs neither the procedure nor the block's clock tree to read them.

``flow/handoff_constraints.tcl`` reads the mode's constraints with the
procedure in a timer session that holds the handed-off netlist, the SPEF and
the libraries of one corner. It measures the reference register's arrivals,
copies the file command by command, leaves out ``sdc.tcl`` and its calls,
propagates the clocks unconditionally, and writes each port delay as budget
plus arrival. The header of each file names the reference registers and their
arrivals. The same session records every port's setup and hold slack. The
figures hold only for the layout that they were measured on, so the files must
be written again whenever the layout changes, which ``make handoff`` does from
the database.

The session is OpenROAD's, with the LEF views loaded, because the procedure
leaves the macros out of the mean only where it finds them in the database, as
it does in sign-off. In a bare ``sta`` session the macros count, and on the
layout of commit 879df24 it then picked another reference register at SS, which
moved every ``clk_core`` port delay by 1.3 ps.

In shift mode the open timer passes no clock edge through a clock gate whose
test enable is held at 1, so the registers behind the gates launch and capture
nothing there, and only sign-off times them. The check sets apart, by tracing
the netlist, each unconstrained endpoint and untimed scan port whose own
register or driving register sits behind such a gate (the gate's test enable
traced back to a port held at 1), and the data pins of scan flops whose scan
enable is held at 1, which capture nothing in that mode. It counts each group,
and any other unconstrained endpoint fails it.

The TT files serve the TT Liberty view. Their parasitics come from the same
extraction rules and stay in the work folder.

Timing reports
--------------

Each report is written in the session that checks the plain constraints, at SS
and FF for both modes. The summary has one row for each path group that the
timer forms (one for each capturing clock, and ``path_delay`` for the
``set_max_delay`` bounds of the crossings and resets) and a row for all of
them, with the setup WNS and TNS, the worst hold slack, the hold TNS and the
number of violating endpoints of each. The worst two paths of every group for
setup and for hold follow in full, with the clock paths expanded, and then, for
each group, the worst setup and hold path that starts at an input port and the
worst that ends at an output port. Paths through the SRAM macros rest on their
typical-only views and are estimates. In shift mode the reports cover only the
registers that the open timer clocks, and the registers behind the clock gates
(set apart in the constraints check) are timed by sign-off alone.

Static drop
-----------

The drop figures are taken from the ``power`` and ``ir`` checks of a sign-off
run on the same layout, and ``scripts/handoff_ir.py`` writes them out with the
run's figures. The script fails unless the run's record names the same level
and gives the final DEF with the same hash as the build's. That run analyzes
each rail with ideal supplies at the south and north ends of every M7 strap
(the ``[power]`` sources of the level's sign-off configuration, which the
script checks against the grid's own list of feeds), at the typical corner,
with the activity of the sustained workload's traffic window and 1.5 mW added
to each SRAM macro, as the specification sets. The drop map shows the worst
node in each square micron, for ``VDD`` and ``VSS``. The power and drop rest on
the memories' typical-only views and are estimates.

The target fails when ``SIGNOFF_OUT`` holds no finished ``power`` and ``ir``
check. A run of only those two checks took 26 minutes on two threads for the
released slice's layout of commit 879df24::

   signoff run signoff/NAME.toml -j 2 -D kit=build/kit \
     -D results=build/NAME --only power,ir --out DIR
   make LEVEL=NAME handoff SIGNOFF_OUT=DIR

Abstract
--------

The ``VDD`` and ``VSS`` pins are the 0.544 um M7 straps of the grid, running
over the full height of the block. The chip grid feeds them at their north and
south ends. Every layer that the block uses, from M1 to M7 and the Vt implant
layers, is obstructed over the whole outline. Nothing of the chip is routed
across a slice, because the slices abut and the grid already takes its share of
M5 to M7. Signal pins lie on M4 and M5, on the edges given in the Kampala-BDT
specification, section Floorplan.

Timing views
------------

Each Liberty view is written in a session with only its own corner loaded, so
that no view can take the delays of another. The constraints for the views are
``func.sdc`` without its ``set_driving_cell`` line, so that no arc can hold the
delay of a port driver.

The clock-to-output arcs hold the block's own clock tree, and the model gives
that tree as clock tree path arcs on ``clk_core`` and ``clk_reg``. The chip
must therefore time the block with propagated clocks. With an ideal clock the
timer takes the insertion off the arcs again.

Arcs that pass through the SRAM macros rest on their typical-only views and are
estimates. The input setup and hold checks, the minimum period and the pulse
widths of the views include the block's 5% derates. The clock-to-output arcs do
not, and take the chip's own derate on cell delays.

The views model functional mode only. ``scan_en`` and ``scan_mode`` are held at
0 there and have no arc. The link bits that the block ties low (output bits 57
to 30) or never reads (input bits 57 to 30, 24 to 22 and 3 to 0) have no arc
either. Shift mode has no view, and the netlist, the SPEF and the plain
``shift`` constraints serve to time it flat.

The model writer leaves out exceptions given with ``-to``, which here are the
clock-crossing bounds of the register port, and warns that a view can then be
tighter than the block.

Parasitics
----------

The kit has one set of extraction rules, so the SS and FF files hold the same
resistance and capacitance. Each is extracted in the session of its corner, and
the two files can differ in the numbering of a few internal nodes and in the
last digit of a few coupling capacitances. A net with a driver and no load has
no wire and does not appear.

Stack derivation
----------------

``derive_stack.py`` writes the seven-metal technology LEF, track script and RC
script from the kit's files by removing lines, and ``stack.diff`` is its diff
against the installed kit. The stack check reads the diff line by line, fails
on any added or unreadable line and on hunk counts that do not add up, and
rebuilds each derived file from the kit's file less the removed lines.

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
   * - constraints, for each mode and corner
     - OpenROAD
     - the plain file reads with the netlist, the corner's libraries and
       parasitics, every object query in it matches, ``check_setup`` finds
       nothing but the endpoints set apart below, and every path exception
       covers a timed path between its own points. Every port is timed on
       setup, except clock sources, ports held by case analysis, and the
       link data inputs whose net has no load and link data outputs driven by
       a tie cell, which are set apart by query (any other port like them
       fails the check). The setup and
       hold slack of every timed port equals its slack under the mode's own
       constraints within 1 ps, which holds only if each plain port delay
       equals what ``at_mean_arrival`` gives on the same database
   * - report
     - ``scripts/check_handoff_report.py``
     - the timing report has all five sections, a readable summary with a row
       for all groups, and complete paths from an input port and to an output
       port
   * - ir
     - ``scripts/check_handoff_report.py``
     - the drop report has a drop line for both rails, source points for both,
       the activity window, the memory power and an existing drop map
   * - stack
     - ``scripts/check_handoff_stack.py``
     - every line of ``stack.diff`` is a header, a hunk header, a context
       line or a removal, and the kit's files less the removed lines are the
       derived files
   * - layers
     - ``scripts/check_layers.py``
     - ``kampala_bdt.gds`` has no shape on V7, M8, V8 or M9

``make handoff-bad`` shows each new check failing on its bad input, at each
level in turn:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - bad input in ``tests/cases``
     - check and expected failure
   * - ``handoff_unconstrained_port.py``
     - writes the plain SS constraints without the input delay of
       ``trig_ready``; the constraints check must find it not timed
   * - ``handoff_timing_no_hold.rpt``
     - a timing report without its hold section; the report check must fail
   * - ``handoff_ir_no_window.rpt``
     - a drop report without the activity window; the ir check must fail
   * - ``stack_added_line.diff``
     - a stack diff that changes a via resistance; the stack check must find
       the added line

Results
-------

The results below come from each level's hand-off build and are written by
``make handoff-doc`` into ``handoff_results.inc`` (released slice) and
``handoff_results_6lanes.inc`` (derivative), ``handoff_results_eco1.inc``
and ``handoff_results_6lanes_eco1.inc`` (ECO levels) and
``handoff_results_6lanes_1g2.inc`` (speed grade) and
``handoff_results_6lanes_1g2_eco2.inc`` (ECO 2), with the run's commit. In the
release run of 1.0, ``make handoff`` took 924 seconds on eight threads from an
empty hand-off folder, most of it in the twelve sessions of the constraints. On
four threads, while a sign-off run shared the machine, the released slice's
hand-off took 1,092 seconds and ``make handoff-bad`` 57 seconds, and the
derivative's 1,156 and 71 seconds.

Released slice
~~~~~~~~~~~~~~

The drop figures came from a |ir_source|.

.. include:: handoff_results.inc

Six-lane derivative
~~~~~~~~~~~~~~~~~~~

The drop figures came from a |ir_source_6lanes|. The ir check of the hand-off
reads the report for completeness only, and sign-off's own ir check holds the
drop to its limit. That run's power and ir checks passed; it failed on one
gate-level run's time-out alone, and the layout's release run passed every
check.

.. include:: handoff_results_6lanes.inc

ECO 1 on the released slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop figures came from a |ir_source_eco1|.

.. include:: handoff_results_eco1.inc

ECO 1 on the six-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop figures came from a |ir_source_6lanes_eco1|.

.. include:: handoff_results_6lanes_eco1.inc

Speed grade
~~~~~~~~~~~

The drop figures came from a |ir_source_6lanes_1g2|. The views carry the
grade's clock of 832 ps, and its plain constraints set ``core_period`` to 832.

.. include:: handoff_results_6lanes_1g2.inc

ECO 2
~~~~~

The drop figures came from a |ir_source_6lanes_1g2_eco2|. The views carry the
speed grade's clock of 832 ps, and its plain constraints set ``core_period``
to 832.

.. include:: handoff_results_6lanes_1g2_eco2.inc
