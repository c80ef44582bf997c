Kampala-BDT integration notes
=============================

The chip holds eight copies of the slice in a row, abutted west to east. Each
slice's west link faces the east link of its western neighbor, the hit input
comes from the south, and the trigger output and register port leave to the
north. The views that integration reads, and how each is made and checked, are
listed in the Kampala-BDT hand-off views.

The slice is built at six sign-off levels from the same RTL. The released
slice (``kampala_bdt``) has four score lanes. Its six-lane derivative
(``kampala_bdt_6lanes``) scores six hits every 64 cycles (93.75 M hits/s) and
has an outline of its own. These are the two base levels. ECO 1 is made on the
final layout of each, as ``kampala_bdt_eco1`` and ``kampala_bdt_6lanes_eco1``
(section ECO 1). The speed grade ``kampala_bdt_6lanes_1g2`` is the six-lane
slice laid out anew for ``clk_core`` at 832 ps, with the function of ECO 1 and
the six-lane derivative's pins (section Speed grade). ECO 2
(``kampala_bdt_6lanes_1g2_eco2``) is the speed grade with the neighbor-off
bits, laid out anew in the speed grade's slot (section ECO 2). All six
levels are signed off, each with SIGNOFF PASS and every check of the project
passing.

Every level is a hard block named ``kampala_bdt`` with the same ports, pin
edges, link pairing and resets, so what this note says without naming a level
holds for all of them. The tables give each level's own figures, and the
sections ECO 1, Speed grade and ECO 2 give what differs at those levels. The
eight copies in a chip must all be of one level. The released slice's outline
differs in height from the six-lane one, so their link pins do not lie level
with each other, and the levels differ in register map or clock period.

The figures in the tables come from each level's hand-off build and are written
by ``make handoff-doc`` into ``integration_figures.inc`` (released slice) and
``integration_figures_6lanes.inc`` (derivative), which are committed with their
generator (``scripts/handoff_tables.py``).

.. include:: integration_figures.inc
   :start-line: 0
   :end-before: .. pins-begin

.. include:: integration_figures_6lanes.inc
   :start-line: 0
   :end-before: .. pins-begin

Outline and abutment
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - released slice
     - six-lane derivative
   * - score lanes
     - 4
     - 6
   * - outline
     - rectangle of |die|, fixed at RTL freeze
     - rectangle of |die_6lanes|, fixed with the derivative's RTL

At both levels the block uses M1 to M7 for signals and supplies and has no
shape on V7, M8, V8 or M9. Every layer from M1 to M7 is obstructed over the
whole outline, so nothing of the chip is routed across a slice.

The slices abut with no channel, the east edge of one slice on the west edge of
the next, so each east link pin touches the west link pin of the slice to its
east and the pair joins without a chip wire. Every copy is placed in R0,
because a mirrored copy would turn its links the wrong way.

Pins
----

Every signal pin is a rectangle at the die edge. The tables give the range of
the pin centres along the edge, measured from the south-west corner.

.. rubric:: Released slice

.. include:: integration_figures.inc
   :start-after: .. pins-begin
   :end-before: .. pins-end

.. rubric:: Six-lane derivative

.. include:: integration_figures_6lanes.inc
   :start-after: .. pins-begin
   :end-before: .. pins-end

The link pins pair across the abutment. Pin i of a west bus lies level with pin
i of the matching east bus, on the same layer, at the height of bit 0 plus i
times the pitch.

.. rubric:: Released slice

.. include:: integration_figures.inc
   :start-after: .. pairs-begin
   :end-before: .. pairs-end

.. rubric:: Six-lane derivative

.. include:: integration_figures_6lanes.inc
   :start-after: .. pairs-begin
   :end-before: .. pairs-end

Every port is registered at the pin, with a buffer between the pin and its
register, and no port reaches another in the same cycle.

Clocks
------

``clk_core`` (1.0 GHz) and ``clk_reg`` (100 MHz) are asynchronous. Every port
budget of the block counts from the mean clock arrival at its registers. The
tables give that mean and the block's own tree in functional mode, with a
``BUFx4_ASAP7_75t_L`` driving the clock pin as in the block's constraints. The
reference register is the one that lies nearest the mean at every corner, and
the plain constraints of the hand-off count each port delay from its early
arrival (``-min``) or late arrival (``-max``).

.. rubric:: Released slice

.. include:: integration_figures.inc
   :start-after: .. clock-begin
   :end-before: .. clock-end

.. rubric:: Six-lane derivative

.. include:: integration_figures_6lanes.inc
   :start-after: .. clock-begin
   :end-before: .. clock-end

The eight copies are identical, so balancing them means delivering ``clk_core``
to their eight clock pins with equal arrival. The chip counts each slice as a
sink with 350 ps of insertion, the cap of the specification, and pads its own
tree by the difference between 350 ps and the insertion in the table of its
level. ``clk_reg`` has no budget across slices.

The link budgets assume that both neighbors clock their port registers at the
same mean arrival. Each side times its link paths from its own mean arrival,
with minimum delays of 0 ps and maximum delays of 350 ps, so the skew that the
chip may leave between the ``clk_core`` pins of two neighbors depends on which
of them is later. A receiver whose clock arrives later than its sender's meets
hold while the skew stays within the sender's worst link-output hold slack
plus the receiver's worst link-input hold slack at FF, over both directions of
the link. Each slack already has the constraints' 10 ps of hold uncertainty
taken off. A receiver whose clock arrives earlier meets setup while the skew
stays within the period less both 350 ps budgets and 30 ps of setup
uncertainty. The chip must hold every two neighbors' clock pins within both
figures of its level:

.. list-table::
   :header-rows: 1

   * - level
     - receiver later (ps)
     - receiver earlier (ps)
     - link hold slacks at FF, output and input, west and east side (ps)
   * - ``kampala_bdt``
     - 61.4
     - 270
     - west +43.4 and +23.5, east +37.9 and +25.5
   * - ``kampala_bdt_eco1``
     - 61.5
     - 270
     - west +43.3 and +23.5, east +38.0 and +26.1
   * - ``kampala_bdt_6lanes``
     - 68.1
     - 270
     - west +39.6 and +34.7, east +33.4 and +28.7
   * - ``kampala_bdt_6lanes_eco1``
     - 67.4
     - 270
     - west +39.1 and +34.4, east +33.0 and +28.3
   * - ``kampala_bdt_6lanes_1g2``
     - 62.3
     - 102
     - west +38.3 and +22.0, east +41.0 and +24.0
   * - ``kampala_bdt_6lanes_1g2_eco2``
     - 58.6
     - 102
     - west +37.1 and +24.3, east +34.3 and +23.6

The slacks come from ``make link-hold`` on each level's final layout with the
parasitics of its sign-off run (run 51 of the runs table, run 53 for the
six-lane slice and its ECO level). The wire
across the abutment takes its delay out of the receiver-earlier figure and adds
it to the receiver-later one.

The Liberty views carry the block's own tree in their clock-to-output arcs, so
the chip must time them with propagated clocks at the block's clock pins. With
an ideal clock the timer takes the insertion off those arcs again.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay, functional mode
     - driver and load
   * - ``west_*``, ``east_*``
     - 350 ps
     - ``BUFx4_ASAP7_75t_L``, 4 fF
   * - ``hit_*``
     - 500 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``trig_*``
     - 450 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``reg_*``
     - 4 ns on ``clk_reg``
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``scan_in``, ``scan_out``
     - 500 ps on the clock of the chain
     - ``BUFx4_ASAP7_75t_L``, 10 fF

Minimum delays are 0 ps. In shift mode both clocks run at 100 MHz and the
functional ports keep their functional budgets.

Power
-----

The block's supply pins are its M7 straps, ``VDD`` and ``VSS`` alternating
across the width, each running from the south to the north edge. The chip grid
must join every strap at both ends, which are the block's feed points. The
block's drop was analyzed with ideal supplies at those points, at the typical
corner, with the sustained workload's activity and 1.5 mW added for each SRAM
macro. The total power at the workload is |power| for the released slice and
|power_6lanes| for the derivative.

.. rubric:: Released slice

.. include:: integration_figures.inc
   :start-after: .. power-begin
   :end-before: .. power-end

.. rubric:: Six-lane derivative

.. include:: integration_figures_6lanes.inc
   :start-after: .. power-begin
   :end-before: .. power-end

The drops of the block and of the chip grid up to the strap ends add, and the
specification allows 3% of the supply per rail for both together. The chip's
grid must therefore keep its own drop at each strap end within the part of the
budget that the table of the level leaves.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect when applied alone
   * - ``rst_core_n``
     - Every control register, counter, FIFO, credit and event number of the
       core returns to its reset value, and words held in the slice are lost.
       The memories and the staging registers of the tree memory and the
       neighbor map keep their contents. ``hit_ready``, ``trig_valid`` and both
       link valids are 0, and link words that arrive are dropped. ``reg_ack``
       is 0 from the third ``clk_reg`` edge after the reset takes effect, or
       the fourth where the synchronizer of the core's reset state resolves a
       cycle late, until the core is out of reset, and a pending request is
       performed once after the reset.
   * - ``rst_reg_n``
     - The register side returns to idle with ``reg_ack`` low. The core and all
       traffic go on.

Both resets are asynchronous and active low, and each acts three edges of its
own clock after it is asserted. The eight slices share one ``rst_core_n``. Each
slice synchronizes it on its own, so neighbors can leave reset one cycle apart,
and no link word leaves a slice in the first two cycles after its reset ends. A
core reset of one slice alone is not supported, because its neighbors would
keep the credits and halo contents of the old events. ``rst_reg_n`` may be
applied to any slice alone, held low for at least the width that the interface
gives. That width and the outcomes at the pins, including the first cycle after
each reset, are given in the Resets section of the Kampala-BDT interface.

Starting, stopping and loading
------------------------------

After a core reset ``RUN`` is 0 and a slice takes no hits. Trees, the neighbor
map and the ring table are loaded over the register port, and the slice then
starts when ``CONTROL`` is written with ``RUN`` = 1. Memory contents survive
both resets, so a reset alone needs only the thresholds and ``RUN`` again.

A slice finishes an event only after both neighbors have sent their end marks
for it, and it loads memories and takes threshold writes only while ``IDLE`` is
1. A reload of trees, maps or thresholds while hits flow is therefore done for
all eight slices together:

#. Hold the hit source of every slice after the same event.
#. Write ``CONTROL`` = 0 in every slice.
#. Read ``STATUS`` in every slice until ``IDLE`` is 1. The trigger output must
   keep taking words meanwhile.
#. Load the memories and write the thresholds, and clear ``ACCESS_ERROR`` if
   it is set.
#. Write ``CONTROL`` = 1 in every slice and release the hit source.

The source must be held, because ``RUN`` cannot stop the slices after one
event. ``RUN`` takes effect in a slice about 40 ``clk_core`` cycles after its
write starts, and writes to separate slices lie at least that far apart, so
with the source running one slice can take an event more than its neighbor.
That slice never becomes idle, which shows as ``IDLE`` staying 0 with its
trigger output drained. Setting ``RUN`` again lets every slice take further
events, where the same race recurs, so only a core reset of all slices clears
it, and the events held are then lost.

The register map, the access rules and the order of accesses that meet on one
register are given in the Registers section of the Kampala-BDT interface.

Scan
----

Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` and never mixes clocks.
The released slice has |scan_flops| scan flops and the derivative
|scan_flops_6lanes|, in 17 chains at both levels.

.. rubric:: Released slice

.. include:: integration_figures.inc
   :start-after: .. scan-begin
   :end-before: .. scan-end

.. rubric:: Six-lane derivative

.. include:: integration_figures_6lanes.inc
   :start-after: .. scan-begin
   :end-before: .. scan-end

``scan_en`` and ``scan_mode`` are 1 in shift mode and 0 in functional mode, and
both clocks run at 100 MHz in shift. ``scan_en`` selects the scan input of
every flop and opens every clock gate, and is buffered inside the block.
``scan_mode`` is read nowhere in the block and is kept as a strap for the
chip's test controller. Every scan flop stores its data inverted (the library's
scan flop has only QN), so a chain of odd length inverts what it shifts.

ECO 1
-----

ECO 1 adds the per-event bin limit (``BIN_LIMIT`` at 0x0009) and the
``truncated`` flag in bit 15 of the end word, as the Kampala-BDT interface
gives them under Trigger word and Registers. It is made on the final layout
of each level, as ``kampala_bdt_eco1`` on the released slice and
``kampala_bdt_6lanes_eco1`` on the derivative. Only the views of these two
levels carry it. The views of ``kampala_bdt`` and ``kampala_bdt_6lanes`` stay as
released, where 0x0009 reads 0 and bit 15 of the end word is 0.

An ECO level keeps its base level's outline, pins, pin order, macros, grid,
supply feeds, clock tree and every start cell in place, so it drops into the
same floorplan and the same abutment, and everything this note says of its
base level holds, with the differences below.

.. list-table::
   :header-rows: 1

   * - item
     - ECO 1 levels
   * - register map
     - ``BIN_LIMIT`` at 0x0009 (RW, bits 9:0, reset 0x200), written only while ``IDLE`` is 1, like the thresholds
   * - end word
     - bits 9:0 give the bin words sent, bit 15 is ``truncated``
   * - software
     - write ``BIN_LIMIT`` in step 4 of the reload above, in every slice; the reset value 512 sends every bin, as the base levels do
   * - scan
     - eleven more scan flops, one on each of eleven ``clk_core`` chains, so the chains differ by one flop at most (tables below)
   * - power and drop
     - from each ECO level's own sign-off run (tables below), within 0.1 mW and 0.04 points of drop of its base level

.. include:: integration_figures_eco1.inc
   :start-line: 0
   :end-before: .. pins-begin

.. include:: integration_figures_6lanes_eco1.inc
   :start-line: 0
   :end-before: .. pins-begin

.. rubric:: Scan chains of ``kampala_bdt_eco1``

.. include:: integration_figures_eco1.inc
   :start-after: .. scan-begin
   :end-before: .. scan-end

.. rubric:: Scan chains of ``kampala_bdt_6lanes_eco1``

.. include:: integration_figures_6lanes_eco1.inc
   :start-after: .. scan-begin
   :end-before: .. scan-end

The total power at the workload is |power_eco1| for ``kampala_bdt_eco1`` and
|power_6lanes_eco1| for ``kampala_bdt_6lanes_eco1``, with the drops below.

.. rubric:: Power of ``kampala_bdt_eco1``

.. include:: integration_figures_eco1.inc
   :start-after: .. power-begin
   :end-before: .. power-end

.. rubric:: Power of ``kampala_bdt_6lanes_eco1``

.. include:: integration_figures_6lanes_eco1.inc
   :start-after: .. power-begin
   :end-before: .. power-end

Speed grade
-----------

``kampala_bdt_6lanes_1g2`` is the six-lane slice laid out anew for ``clk_core``
at 832 ps (1.202 GHz), which raises the rate to six hits every 64 cycles at
112.7 M hits/s. It has the register map and end word of the ECO 1 levels
(``BIN_LIMIT`` at 0x0009, ``truncated`` in bit 15 of the end word), so the
software steps of section ECO 1 apply to it. What this note says of the
six-lane derivative holds for the speed grade, with the differences below.

.. list-table::
   :header-rows: 1

   * - item
     - speed grade
   * - ``clk_core``
     - 832 ps (1.202 GHz) in functional mode, 100 MHz in shift
   * - outline, macros and grid
     - those of the six-lane derivative, die 232.848 x 157.680 um
   * - pins
     - all 451 on the layer, place and shape of the six-lane derivative's
   * - port budgets
     - the same times as at 1.0 GHz (table Port budgets)
   * - skew between neighbors
     - table of the Clocks section: 102 ps with the receiver earlier, against 270 ps at 1.0 GHz
   * - register map and end word
     - those of the ECO 1 levels
   * - scan
     - 15,434 scan flops in 17 chains: 16 on ``clk_core`` with 955 or 956 flops, and 142 on ``clk_reg``
   * - spare cells
     - 21 groups of nine cells, named ``spare_r{row}c{column}_*``, off the scan chains

The figures of this section come from the speed grade's final layout, its
sign-off run and the project's clock and link checks on it.

With every pin where the derivative has it, the speed grade takes the
derivative's slot in the chip, and the chip's wires to that slot stay as they
are.

Two neighbors close their link in one period of 832 ps. Each slice keeps its
own link paths within the 350 ps that its neighbor assumes, so with 30 ps of
uncertainty 832 - 350 - 350 - 30 = 102 ps remain for the skew between the
``clk_core`` pins of two neighbors and the wire across the abutment where the
receiver is the earlier of the two. The later-receiver figure comes from the
link hold slacks (table of the Clocks section). The block's own
link paths measured 193.4 ps (output) and 181.1 ps (input) at SS, but the
chip can count only on the 350 ps of each side. It still counts each slice as
a sink with 350 ps of insertion and pads its own tree by the difference
between 350 ps and the insertion below.

.. rubric:: Clocks of ``kampala_bdt_6lanes_1g2``

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, latest sink (ps)
     - skew (ps)
     - mean arrival at the port registers (ps)
   * - ``clk_core``
     - SS
     - 252.3
     - 37.9
     - 215.6
   * - ``clk_core``
     - FF
     - 150.0
     - 24.2
     - 128.0
   * - ``clk_reg``
     - SS
     - 124.4
     - 3.7
     - 112.4
   * - ``clk_reg``
     - FF
     - 75.8
     - 4.7
     - 67.1

At TT the mean arrival is 159.1 ps for ``clk_core`` and 83.3 ps for
``clk_reg``. Every port register lies within 18.7 ps of the mean at every
corner.

The total power at the workload, with ``clk_core`` at 832 ps, is 70.9 mW, with
the drops below.

.. rubric:: Power of ``kampala_bdt_6lanes_1g2``

.. list-table::
   :header-rows: 1

   * - rail
     - current at the workload (mA)
     - static drop
     - share of the 3% budget
     - worst point
   * - VDD
     - 101.4
     - 18.3 mV (2.62%)
     - 87%
     - ``clkbuf_leaf_172_clk_core`` at (146.232, 84.51) um
   * - VSS
     - 101.4
     - 18.5 mV (2.64%)
     - 88%
     - ``u_tree_engine.leaf_delayed[375]$_DFF_P_`` at (156.87, 98.82) um

The chip grid's own drop at the strap ends must therefore stay within 2.7 mV
on ``VDD`` and 2.5 mV on ``VSS`` at this level.

The spare cells are fixed, have every input tied low through a tie cell of
their own and leave their outputs open. They serve later changes in metal
alone, which leave the base layers of the block as they are.

ECO 2
-----

``kampala_bdt_6lanes_1g2_eco2`` is the speed grade with two more bits in
``CONTROL``, ``WEST_OFF`` (bit 1) and ``EAST_OFF`` (bit 2). While one is set,
the slice treats the neighbor on that side as absent, so a slice on a test
board, or beside a slice that is stopped or missing, can run. The bits and
their outcomes are given in the Kampala-BDT interface under Registers,
Neighbor-off bits. The level is laid out anew with the speed grade's
settings, die, pin table, macro places and spare groups, and its sign-off holds
its ports, pins, pin order and outline to the speed grade's final layout, so
it takes the same slot in the chip. What this note says of the speed grade
holds for it, with the differences below.

.. list-table::
   :header-rows: 1

   * - item
     - ECO 2
   * - register map
     - ``CONTROL`` bit 1 ``WEST_OFF`` and bit 2 ``EAST_OFF``, reset 0, set only while ``IDLE`` is 1 and cleared only by the core reset. Bits 31:3 stay reserved
   * - scan
     - two more scan flops than the speed grade, the off bits, on the ``clk_core`` chains. The ``clk_reg`` chain has the speed grade's length
   * - spare cells
     - the speed grade's 21 groups, all unused and tied as at the speed grade
   * - rate, latency and events held
     - those of the speed grade, with a side off or not

An off side acts as a neighbor that returns every credit and end mark at once,
so it never slows the slice. The features on that side's edge wires read as
zero, as beside a neighbor with no edge hits, so hits near that edge are scored
without the neighbor's wires.

The host sets the off bits once, after the chip's core reset and before it sets
``RUN`` at any slice:

#. Apply the shared core reset. Every off bit is then 0, and ``IDLE`` is 1 in
   every slice.
#. In each slice that is to run beside an absent neighbor, write ``CONTROL``
   with ``WEST_OFF``, ``EAST_OFF`` or both set and ``RUN`` = 0, and read it
   back.
#. Load the memories and thresholds and set ``RUN`` in every slice, as in
   section Starting, stopping and loading.

The order matters because edge hits that a neighbor sent before the bit was
set stay in the halo buffer and are used as features of their event.

A slice with an off bit set sends nothing on that side. The facing bits of two
slices that both run must therefore be set together. A running neighbor whose
facing bit is left clear receives no credit and no end mark and stops, as
beside a missing slice. It never scores with wrong halo entries, but it never
becomes idle either, and only a core reset of all slices ends that state. A
neighbor that does not run needs nothing, and only the live slice's facing bit
is set.

A written 0 leaves a set bit set, so the later writes of ``CONTROL`` in the
reload of section Starting, stopping and loading keep the bits. Those writes
must leave bits 2:1 at 0 unless they are meant to set a bit, since a bit set
by mistake stays set until the next core reset. A write while ``IDLE`` is 0 leaves the bits unchanged and
does not set ``ACCESS_ERROR``, so the read back of step 2 is the only sign
that a write came too late. A register-domain reset keeps the bits. A neighbor
that is to take part again needs the shared core reset, after which every slice
sets its bits anew.

The level has a clock tree of its own, so its clock, power and drop figures
come from its own layout and sign-off run.

Estimates
---------

These figures rest on models that a chip-level run must replace, at both
levels.

.. list-table::
   :header-rows: 1

   * - figure
     - why it is an estimate
     - chip-level run that redoes it
   * - macro paths in the timing reports and Liberty views
     - the SRAM timing views are typical only, so they are derated by 10% and
       not scaled by corner
     - flat timing with the memories' corner views, if they become available
   * - power and static drop
     - the SRAM power is Liberty's typical figure plus the 1.5 mW allowance of
       the specification, and the supplies are ideal at the strap ends
     - chip drop analysis with the bumps and the chip grid, and the block's
       current map
   * - clock arrivals and skew between slices
     - the block's tree is timed from its own pin with a ``BUFx4_ASAP7_75t_L``
       driver
     - chip clock tree timing with the real driver at each clock pin
   * - link paths across the abutment
     - each slice is closed against the 350 ps budget alone
     - flat timing of two abutted slices, with both SPEF files
