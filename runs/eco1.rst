ECO 1: bin limit per event
==========================

ECO 1 was made on the final layouts of ``kampala_bdt`` and
``kampala_bdt_6lanes`` as they rebuild from this checkout (synthesized
netlists ``0421565...`` and ``104890b...``, final DEFs ``0975f48...`` and
``2ee8488...``, those of release 1.1). The method is described in the
Kampala-BDT specification, section ECO 1. This record gives the targets and
their derivation, the runs that led to the method, and the figures of the
ECO levels against their base levels.

Targets
-------

The targets on cells and nets were derived from the patch's netlist before
the first sign-off run of an ECO level, and stand in each ECO level's
sign-off configuration as goals. The patched RTL, synthesized by the
released script, has 50,652 cells against the released 50,611 (11 more
flops), and the layout tool's first take-over of that netlist, on the
four-lane layout with the base scan given to it, named 119 cells to come, 10
to go and 218 nets with other pins.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - figure
     - goal
     - derivation
   * - cells added
     - at most 500
     - The new logic: 11 flops, about 60 cells of the readout's gating, flag and end-word logic, 10 inverters for the limit and about 65 gates of the register block. One buffer on each of the start nets that gain loads (up to about 220, the nets with other pins). One repair buffer or hold buffer on about a third of the new nets. Together about 430, with room for the six-lane netlist.
   * - cells removed
     - at most 50
     - The released gates whose function the patch changes: the register read data of bits 9:0, the readout's push logic where the netlist built it apart from the sends, and the queue's bit 15. The first take-over removed 10.
   * - cells resized
     - at most 80
     - Only start cells on paths under the setup margin change flavor, at most 40 in each of two passes.
   * - cells moved
     - 0
     - Every start cell is locked.
   * - nets rerouted
     - at most 1000
     - The nets whose pins change (218 in the first take-over, about 400 with the new logic's own nets), the nets of repaired cells, and the held neighbours that the router moves to make way, estimated at as many again.

The goals were met at the first sign-off run of each ECO level (tables
below), so none was reset.

Runs
----

The figures of this section are the flow's own timing at SS with its own
extraction, at four lanes unless six are named. The released layout reads
+101.1 ps there.

**The patched netlist alone.** Given the synthesized patched netlist as it
is, the layout tool took 14,478 flops for changed, since that netlist has no
scan, and removed 2,101 hold buffers and 484 other buffers whose nets lost
their scan loads. The reference netlist given to it since then carries the
base layout's scan flops and chain order (``scripts/eco_scan_target.py``), and
the take-over changed 119 cells and no flop's kind. After routing and repair
of the new cells alone, with every start cell held, the worst path was
+21.7 ps. It ran from ``u_register_port.access_address[7]`` through the
register read data, whose address decode net (``_063256_``, an ``AND4x1``)
had gained new loads up to 20.2 fF and a slew of 253 ps. The memory
read-data paths stood at +24.9 ps (``bin_count[8]``, +101.1 before) and
+35.6 ps (``fifo_count[1]``, +110.1): the take-over had cut in behind the
read data's compare with a buffer, two inverters and copies of the released
``AO221`` and full adder, four stages where the released path had none.

**Loads kept off start nets.** A start net that gains loads of the new logic
drives them through a buffer of its own where it has less than 200 ps of
setup slack, which brought the register read data back to +105.3 ps. The
memory paths stayed near +25 ps, as their cause was the structure behind the
compare.

**The sends cut in by function.** The nets that carry the over-threshold
tests of the read data were found by evaluating the released netlist at
random values (``scripts/eco_find_nets.py``), and the gating, synthesized by
itself, took over all their loads before the take-over. The released adders
and queue logic then stayed as they were, the take-over changed only the
register block (16 register inputs), and the memory path gained one gate
(``AND3x4``, 28.9 ps): +73.2 ps. The limit flops, first placed at the centre of
the register block, had raised the latest clock arrival from 250.5 to
262.6 ps through a long leaf wire; placed among the flops of their clock
gate, they left it at 250.7 ps. With the last flavor swaps the level reached
+76.9 ps.

**Six lanes, and the flag and end word.** At six lanes the take-over still
cloned part of the readout, because that netlist builds the second push
(both bins over the threshold) apart from the two tests, and it took the
level to +18.3 ps and, with the flag and end-word bit by the take-over too,
to -124.6 ps at one point. The random evaluation at 1,024 values had also
matched a net that carries the lower test only where a rare mark condition
is 0 (``_055872_``, an OR with ``_054730_``), and moved its loads; at 8,192
values it no longer matches. The readout's new logic now includes the flag,
the end-word bit and both pushes, and the cut list names all of them, with
8,192 values and the marks drawn mostly clear. The limit comes from an
inverter at each flop, after the take-over had tapped the gating's own
inverted limit at the far side of the core for the register read data. The
gating module was first synthesized with its register inputs at 100 ps,
which gave a ripple compare of eight full adders behind a 160 ps wire
(-548.5 ps); at 500 ps it is built for the wire.

**Flavor swaps.** The repair's own threshold swap found no step worth its
cost at +71.9 ps (``RSZ-9933``). The stage therefore swaps the slowest start
cell of the worst path to its SLVT flavor, up to 40 at a time, and routes the
nets of the swapped cells again. Three cells were swapped at four lanes and
none at six.

.. list-table::
   :header-rows: 1

   * - run
     - four lanes
     - six lanes
   * - base level
     - +101.1
     - +85.5
   * - patched netlist taken over alone, start nets isolated
     - +24.9
     -
   * - sends cut in by function
     - +76.9
     - +18.3
   * - readout logic cut in whole, flavor swaps (the ECO levels)
     - +76.7
     - +83.9

Sign-off
--------

The whole sign-off run with ``--record`` on each ECO level's final layout
ended ``SIGNOFF PASS``, and every own check passed on it (report excerpts
``runs/signoff_report_eco1.txt`` and ``runs/signoff_report_6lanes_eco1.txt``,
own checks ``runs/own_checks_eco1.txt`` and ``runs/own_checks_6lanes_eco1.txt``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 258 s
           note: placement: frozen.except allows 12 changes
           note: clock_tree: frozen.except allows 11 changes
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS kampala_bdt_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kampala_bdt_6lanes_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - ``kampala_bdt``
     - ``kampala_bdt_eco1``
     - ``kampala_bdt_6lanes``
     - ``kampala_bdt_6lanes_eco1``
   * - setup, func, SS
     - +102.6 ps
     - +80.2 ps
     - +92.1 ps
     - +91.4 ps
   * - hold, func, FF
     - +5.1 ps
     - +5.1 ps
     - +8.4 ps
     - +8.5 ps
   * - setup, shift, SS
     - +786.6 ps
     - +787.6 ps
     - +667.7 ps
     - +667.1 ps
   * - clock insertion, ``clk_core``, SS and FF (clock check)
     - 259.8, 153.5 ps
     - 259.9, 153.6 ps
     - 259.8, 156.3 ps
     - 258.9, 155.8 ps
   * - clock skew, port registers
     - 19.0, 7.2 ps
     - 20.1, 8.6 ps
     - 31.7, 7.2 ps
     - 33.1, 7.1 ps
   * - link paths, outputs and inputs at SS (link check)
     - 203.4, 185.0 ps
     - 203.3, 185.0 ps
     - 220.1, 200.3 ps
     - 219.9, 200.3 ps
   * - SLVT share (SLVT check)
     - 1.55%
     - 1.75%
     - 1.81%
     - 2.01%
   * - static drop, ``VDD`` and ``VSS``
     - 2.04%, 1.94%
     - 2.05%, 1.94%
     - 2.07%, 2.14%
     - 2.07%, 2.11%
   * - power at the workload
     - 59.4 mW
     - 59.4 mW
     - 60.9 mW
     - 60.9 mW
   * - cell area
     - 10,268.8 um2
     - 10,308.0 um2
     - 11,468 um2
     - 11,498.9 um2
   * - placed cells (logic)
     - 60,083 (50,478)
     - 60,467 (50,531)
     - 68,378 (57,586)
     - 68,657 (57,461)
   * - cells added, removed, resized, moved
     -
     - 396, 12, 3, 0
     -
     - 313, 34, 0, 0
   * - nets rerouted
     -
     - 915
     -
     - 679
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The base levels' figures are those of their recorded runs 20 and 26. DRC
passed on sign-off's draw of 74 windows at both ECO levels, with no marker
outside the rules that stock blocks also break; four more draws of each passed
too, and the five draws held 293 of the 396 new cells at four lanes and 289 of
the 313 at six (``runs/drc_seeds.rst``). The scan shift ran through every chain of both ECO
netlists, and the four-state reset check passed on the patched RTL.

Worst paths
-----------

The 20 worst endpoints of each mode, setup at SS and hold at FF, were read on
both layouts with the sign-off run's parasitics (``make worst-paths``), and
each ECO endpoint matched with its slack in the base layout. At four lanes
the setup list is the readout's memory read-data paths alone, as in the
base, and each lost some of its surplus but keeps the 75 ps margin:

.. list-table::
   :header-rows: 1

   * - endpoint, func, SS, from bin memory 1's read data
     - base
     - ECO 1
   * - ``bin_count[9]``
     - +105.7
     - +80.5
   * - ``fifo_count[1]``
     - +112.5
     - +86.9
   * - ``fifo[47]`` (bit 15 of queue entry 1)
     - +131.9
     - +91.5
   * - ``bin_count[8]``
     - +103.3
     - +93.1
   * - ``fifo_count[2]``
     - +125.3
     - +93.3
   * - ``fifo[79]`` (bit 15 of entry 2)
     - +152.0
     - +95.8

The queue's bit 15 lost most (up to 56 ps on ``fifo[79]``), because the end
word's flag now passes one more gate in front of those four flops. The 20
worst hold endpoints at FF are the same in both layouts within 0.2 ps (scan
inputs at ``scan_in[0]`` +5.2 ps, ``trig_ready`` into ``event_done`` +6.9 ps,
hit and link input registers +7.3 to +8.2 ps). In shift mode the worst setup
paths are the register port's at +787.6 ps, as in the base (+786.6), and the
hold list equals the functional one.

At six lanes the worst setup endpoint is the vote's write data into bin
memory 1 (+90.3 ps, +90.9 in the base), which ECO 1 does not touch. The
readout's memory paths come next and keep the margin: ``bin_count[9]`` +94.5
(base +131.2), ``fifo[15]`` +96.8 (+167.4), ``fifo[47]`` +106.4 (+181.5),
``fifo[111]`` +110.5 (+170.0), ``fifo_count[1]`` +120.3 (+136.4). The lane and
counter paths among the 20 are within 0.5 ps of the base. The hold lists at FF
agree within 0.4 ps (worst +8.5 ps, a lane's scan input), and the shift mode's
worst setup path is the register port's at +667.1 ps (+667.7).

Cells and nets
--------------

The cells that each ECO level added, by what made them, from the
comparison of its final DEF with its start (``make picture``, which writes
``reports/eco1_changes.txt`` and ``reports/eco1_cells.txt``):

.. list-table::
   :header-rows: 1

   * - cells added
     - four lanes
     - six lanes
   * - new flops (``BIN_LIMIT``, ``truncated``)
     - 11
     - 11
   * - readout logic, synthesized by itself
     - 57
     - 57
   * - inverters of the limit at its flops
     - 10
     - 10
   * - register block logic taken over from the reference netlist
     - 54
     - 54
   * - buffers between start nets and new loads
     - 68
     - 58
   * - repair buffers and hold buffers of new nets
     - 196
     - 121
   * - inverters for a net of opposite polarity
     - 0
     - 2
   * - in all (sign-off's ``cells_added``)
     - 396
     - 313

The cells removed are the released gates that the new logic replaced: at four
lanes ten gates of the register read data and two gates of the readout that
the cut left driving nothing (12), at six lanes the register read data, the
readout's pushes and the buffers behind them (34). Three start cells took the
SLVT flavor at four lanes (``_054509_``, ``_054523_``, ``_054525_``, on the
``bin_count`` path) and none at six. No start cell moved.

Every net whose pins changed was routed anew: at four lanes 391 new nets and
199 start nets with other pins, at six lanes 306 and 162. The router moved the
wires of 319 and 184 held nets. The list gives each such net with the centre
of its changed wires and the new cell nearest to it: 276 of the 319 at four
lanes and 113 of the 184 at six lie within 5 um of a new cell, and the rest
lie along the new wires of touched nets (at most 24.4 and 50.5 um from a new
cell). Each was moved to make way for a new cell's pins or a touched net's
wires, as the router may move a loaded wire; none changed its pins. Sign-off
counted 915 and 679 nets rerouted in all, within the goal of 1,000.

What failed or was left
-----------------------

* The first sign-off runs of both ECO levels failed the lock check, because
  the locked limits of ``kampala_bdt_6lanes`` had gained the die-area goal;
  the lock was copied in before the recorded runs.
* The router moved held nets next to the new cells, as it may to make way.
  The list of ``scripts/eco_route_changes.py`` (``reports/eco1_changes.txt``)
  gives each with the new cell nearest to its changed wires.
* The cut nets rest on random evaluation, and a rare condition can hide a
  difference (as ``_055872_`` did at 1,024 values). The sign-off equivalence
  proof of the final netlist against the patched RTL is what shows the cut.
