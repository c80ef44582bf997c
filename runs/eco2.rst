ECO 2: neighbor-off bits in metal
=================================

ECO 2 was made on the final layout of ``kampala_bdt_6lanes_1g2`` as it
rebuilds from this checkout (synthesized netlist ``971a0e1...``, final DEF
``f9ae725...``, those of release 1.3). The function and the cells taken are
described in the Kampala-BDT specification, section ECO 2: neighbor off. This
record gives the method, the targets and their derivation, the trial layouts
that led to the edit list, and the figures of the level against the speed
grade.

Method
------

The change is the edit list ``eco/eco2_edits.txt``: each line disconnects a
pin from its net or connects it to a net, and new nets are named ``eco2_*``.
Only spare cells are connected, and the only start cells whose pins change
are those at the cut points. The stages run from the speed grade's final DEF:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - cut (``scripts/eco2_cut.py``)
     - applies the edit list, and cuts each pin that leaves its net off the
       net's wiring at the pin's via stack, on V1 to M4 only. A spare input's
       tie net loses its wire, and the tie cell stays. It writes the patched
       layout and a scratch layout in which each new connection is a net of
       its own, joined to the nearest held wire of its net (on M2 to M4, at
       least 0.2 um long) by a port drawn on that wire. A clock pin joins an
       M4 wire above an existing sink of its leaf.
   * - route (``flow/eco2_route.tcl``)
     - checks the patched layout and puts back wiring that a cut left too
       short for the rules, turns every held wire into a special wire of its
       net, and routes only the new connections with M4 as the top layer.
   * - splice (``scripts/eco2_splice.py``)
     - adds the routed wiring to the nets that it joins.
   * - finish (``flow/eco2_finish.tcl``)
     - runs the router's rule check and the wiring check on the spliced
       layout, stops on any violation, and writes the final views.
   * - check (``scripts/eco2_check.py``)
     - compares the final DEF with the start: cells, places, ports, supply
       wiring and every net that the edit list does not name must be
       unchanged, every pin of a touched net joined, and no held wire of a
       touched net moved.

Every held wire stays where it was, the touched nets' too. Four ways of
holding wires were tried on a trial edit list before this one. With the held
wiring as the routed net's own metal, the router still routed pin to pin and
left 98 markers against the held net's other pins. Routing the held net
itself with its wiring as its own special wire rerouted every pin of those
nets. Held nets kept as normal wires and limited to M2 to M4 let a clock join
land on M5 through a new V4 via. Held wiring treated as another net's
obstacle, with the joins as ports on it, left false markers only in the
scratch layout, and none after the splice, so it was kept. Joins that end on
a pin whose via the held wiring already uses had no access point
(``DRT-0073``), so joins land on held wires, and the stage takes a few
minutes.

Targets
-------

The targets stand in the level's sign-off configuration as goals. The cell
goals follow from the method. The bound on nets rerouted counts the nets that
the edit list names, since no other net may change.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - figure
     - goal
     - derivation
   * - cells added, removed, resized, moved
     - 0 each
     - A metal-only change: spare cells are connected, no cell is placed.
   * - nets rerouted
     - at most 200
     - The final edit list names 50 new nets, 111 tie nets whose spare input
       is cut, and 39 nets of the speed grade that gain or lose a pin.

The bound was derived from each version of the edit list before that version
was routed, and the route changed exactly the nets named. The first list (41
cells) gave 167, and the list grew to 50 cells while the trial layouts below
closed timing, so the bound grew with it to 200. No route reset it.

Trial layouts
-------------

Each trial ran the stages on a version of the edit list and timed the result
in the flow's own timing with its own extraction, at SS, setup with 30 ps of
uncertainty. The speed grade reads +28.3 ps there on a lane path that the
change does not touch.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - trial
     - edit list
     - worst setup at SS
   * - 1
     - off bits beside the settings leaf; the input valid gated at each link's
       pins, before the long wire to the halo logic
     - -262.0 ps, 750 halo enables from the west and east off bits, whose
       signals went out to the pins and back
   * - 2
     - input valid gated at each side's halo write enable, after the OR of
       valid, hit and reset
     - -189.0 ps, read data bit 2 (an OR after its AO32 and a long read term
       from the east bit); -26.3 ps on the east halo, the east bit's output
       loaded by its chain neighbor 35 um away
   * - 3
     - bit 2's AO32 replaced; the east chain taken from a buffered copy;
       repeaters about every 33 um
     - -6.6 ps, read data bit 2, its read select loading the CONTROL decode
   * - 4 to 9
     - read selects from the inverted decode and then from one local copy of
       it; read terms relayed through group r2c1
     - -75.4 to -7.3 ps, each time on the read data of bit 0 or 2 or on the
       east halo, as each long wire moved
   * - 10
     - the east read term from a copy of its own, off the trunk toward the
       halo
     - +28.3 ps, the speed grade's own lane path; +35.3 ps on the worst path
       through the change (east halo)

The final list is trial 10. Each trial took about two minutes. Gate
simulation of the edited netlists with the speed grade's bench (``neighbors``,
``edges``, ``stop`` and ``reset``, with the off bits clear) passed at trials 1,
2 and 10. The off bits themselves are simulated on the final netlist by
sign-off's gate simulation with the patched bench.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - ECO 2
   * - spare cells taken
     - 50 of 189, from 12 of 21 groups
   * - nets changed
     - 200: 50 new, 127 cut (111 ties), 33 joined
   * - held nets moved on V1 to M4
     - 0
   * - wiring added
     - V1 172, M2 329, V2 452, M3 748, V3 958, M4 503 (elements)
   * - wiring removed
     - V1 236, M2 167, V2 91, M3 48, V3 4, M4 2 (elements)
   * - router rule check, wiring check
     - 0 violations, 0 faults
   * - clock joins
     - ``spare_r2c2_flop`` and ``spare_r2c3_flop`` on ``clknet_leaf_0__016552_``
       at its M4 segment above ``hit_threshold[12]``, 9.2 and 26.0 um
   * - scan chains
     - chains 6 and 10 from 955 to 956 flops, the others as before

Sign-off (run 49)
-----------------

``make LEVEL=kampala_bdt_6lanes_1g2_eco2 signoff SIGNOFF_FLAGS=--record`` on
the layout of trial 10 (final DEF as built by commit 4276dad) ended
``SIGNOFF PASS`` with 29 checks passed, and every own check passed, in 5,270 s
(``runs/signoff_report_6lanes_1g2_eco2.txt``,
``runs/own_checks_6lanes_1g2_eco2.txt``):

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 672 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS kampala_bdt_6lanes_1g2_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - speed grade
     - ECO 2
   * - setup, func, SS and FF
     - +48.9 ps, +192.3 ps
     - +49.0 ps, +192.4 ps
   * - hold, func and shift, FF and SS
     - +8.5 ps, +27.5 ps
     - +5.7 ps, +18.6 ps
   * - setup, shift, SS
     - +597.4 ps
     - +595.6 ps
   * - clock insertion, SS and FF
     - 252.3 ps, 150.0 ps
     - 256.4 ps, 150.0 ps
   * - clock skew (sign-off), port registers (sign-off; own check at SS and FF)
     - 34.2 ps, 18.7 ps; 20.2 and 10.5 ps
     - 40.3 ps, 18.7 ps; 20.3 and 10.5 ps
   * - link paths at SS (west out and in, east out and in)
     - 203.4, 201.3 ps
     - 203.4, 201.3, 180.1, 187.5 ps
   * - memory margins at SS (out of, into) and hold into them at FF
     - +101.1, +134.2, +23.2 ps
     - +101.0, +133.5, +23.2 ps
   * - power, drop VDD and VSS
     - 70.9 mW, 2.62%, 2.64%
     - 71.0 mW, 2.62%, 2.64%
   * - throughput
     - 112.84 +- 0.65 M hits/s
     - 112.84 +- 0.65 M hits/s; 112.54 with the east side off (``+test=off_workload``)
   * - coverage, mutants
     - 100% of lines and branches, 29 of 30 and 18 of 20
     - 100% of lines and branches, 29 of 30 and 18 of 20
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 200 (goals 0 and 200)
   * - DRC stock markers in sign-off's draw
     - 111,743
     - 111,757

The hold of the functional and shift modes fell from +8.5 to +5.7 ps on one
path, the scan link from ``run`` (leaf 1 of the settings clock) to
``access_error`` (leaf 0). The two new flops and their joins load leaf 0, whose
eleven sinks now arrive 12.8 to 13.1 ps later at SS and 5.8 to 6.1 ps later at
FF (``scripts/leaf_arrivals.tcl`` with the sign-off parasitics of both levels).
No port register is on that leaf, and the own clock check reads the port
registers at 20.3 ps at SS and 10.5 ps at FF from the mean, against 20.2 and
10.5 at the speed grade. The insertion rose from 252.3 to 256.4 ps at SS by the
new flops themselves (``spare_r2c3_flop`` at 256.4 ps).

Paths through the change
------------------------

``make eco2-paths`` reads the worst path through the output of each of the 50
taken cells with the sign-off parasitics. The worst of them:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - check
     - worst
     - path
   * - setup, func, SS
     - +64.8 ps
     - ``access_address[15]`` through the CONTROL decode, the read data's new AO22 (``spare_r3c1_multiplexer``) into ``access_read_data[2]``
   * - setup, func, SS
     - +67.0 ps
     - ``EAST_OFF`` through its trunk and the east halo OR into ``halo_row[57]``'s clock gate enable
   * - hold, func, FF
     - +12.8 ps
     - ``access_write_data[1]`` through the set logic into ``spare_r2c2_flop``
   * - hold, shift, FF
     - +34.3 ps
     - ``bin_threshold[1]`` through the scan multiplexer into ``spare_r2c2_flop``
   * - setup, shift, SS
     - +9,232.8 ps
     - the read data path at 10 ns

The capture select (``spare_r1c3_nor2``) and the five cells behind it have no
timed path in shift mode, where ``scan_en`` is held at 1.

Worst paths beside the speed grade's
------------------------------------

``make worst-paths`` at both levels with their sign-off parasitics: the 20
worst endpoints of each mode are the speed grade's, within 0.5 ps, with these
exceptions.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - check
     - new among the 20 worst at ECO 2
     - moved
   * - setup, func, SS
     - ``access_read_data[12]`` (+54.2 ps), which shares the CONTROL decode's inverted output with the new read select; ``decisions[14]`` of lane 5 (+58.5 ps)
     - the builder's event scan, +54.9 to +52.6 ps
   * - hold, func and shift, FF
     - ``access_error`` scan input (+5.7 ps), as above
     -
   * - setup, shift, SS
     - ``reg_rdata[2]`` (+595.5 ps), the crossing from ``access_read_data[2]``
     -

DRC
---

Sign-off's draw (77 windows, 20.1% of the die) and the draws of seeds 11 to
14 passed, each with its own output folder (``--only drc --seed N -j 2``,
about 65 minutes each beside the sign-off run and the hand-off).
``scripts/eco2_drawn.py`` counts the change's 3,162 new wire and via elements
inside each draw's windows, and the ``V1.S.4`` markers are counted in each
run's ``violations.txt``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - draw
     - new elements inside its windows
     - ``V1.S.4`` markers
   * - sign-off's
     - 782 (396 vias, 386 wires)
     - 8, in the same 77 windows as the speed grade's 8, at the same places
   * - seed 11
     - 966 (481 vias, 485 wires)
     - 4
   * - seed 12
     - 1,008 (496 vias, 512 wires)
     - 7
   * - seed 13
     - 1,237 (605 vias, 632 wires)
     - 4
   * - seed 14
     - 1,193 (591 vias, 602 wires)
     - 6

In sign-off's draw, ``scripts/drc_window_markers.py`` places the 8 markers in
the same windows as the speed grade's 8, each inside a spare flop (the DRC
record, Stock markers of the speed grade), so the change's 172 new V1 vias add
none there. The seeds' draws were not made at the speed grade, so they have no
count to compare with, and the script could not place seed 14's windows (two of
its clips fall on one cell of its grid). No marker outside the stock rules was
found in any draw.

Masks
-----

``scripts/mask_list.py`` compared the level's GDS with the speed grade's layer
by layer (6 min 51 s): V1, M2, V2, M3, V3 and M4 differ (324, 1,184, 507,
2,223, 962 and 1,463 polygons of difference), and every other layer, the base
layers and M1 among them, is the same. A copy of the speed grade's GDS with
one M5 rectangle added (``tests/cases/mask_m5_shape.py``, a case of
``make handoff-bad`` at this level) fails it on M5. Sign-off's
frozen check holds V4 to M7 and the base layers. It counts each V1 via's
landing pad on a cell pin as an M1 change, 185 such changes here, although
the pads lie inside the pins' own M1, so M1 is held by the mask list and not
by the frozen check.

Not done
--------

The union of the windows that the five draws reach was not computed. The
level's hand-off was built and checked in the working build after run 49
(every check passed, the mask list among them), and ``make handoff-bad`` at
this level failed each check on its bad input, the mask list on M5. The
whole ``make ci`` of four chains was not run; the level's own CI steps passed
in the working build.
