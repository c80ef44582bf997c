Six-lane trial placement and freeze
===================================

The six-lane derivative was taken through global routing before its outline
and RTL were frozen, to decide whether the tree-word broadcast needs the
reserved copy register (design review row D3). The netlist is the released RTL
with ``KAMPALA_LANES=6`` (57,719 cells after synthesis, 15,374 flops swapped to
scan). The floorplan stage sized the core at 52% after the scan swap and 1.5:1
with the released scripts: 228.528 x 153.360 um, 10,362.6 um2 of cells and
7,858.5 um2 of macros, 51.99%. Slack is from the flow's timer after global
routing and its repair, with the 75 ps setup margin, at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - worst S2 end (ps)
     - edges over capacity
     - SLVT
   * - four lanes, released (run 18)
     - +92.8
     - +10.0
     -
     - 2
     - 1.6%
   * - A: six lanes, tree channels 12.96 um
     - +90.7
     - +10.0
     - +88.4
     - 5
     - 1.7%
   * - B: six lanes, tree channels 15.12 um
     - +93.0
     - +10.0
     - +97.9
     - 2
     - 2.3%

Every edge over the adjusted capacity had free tracks, so neither run had
overflow. The worst path of run A was the broadcast itself: a tree-word flop
in the pin channel of tree memory 0 through the feature-index decode (a
``BUFx5`` driving 35 loads), the 16:1 feature select and the compare into
``g_lane[2].u_lane.decisions[8]``, 836 ps of data path. The tree-word flops
are clocked 49 ps after the lane flops, because they sit behind the tree word's
clock gate at the far end of the tree.

.. code-block:: text

   u_tree_memory.g_word[0].slice[99]$_DFF_P_/QN (SDFHx1)      405.20
   rebuffer4462/Y (BUFx5_ASAP7_75t_R)   fanout 35          649.32
   _095858_/Y (AO332x1_ASAP7_75t_R)                        1126.00
   u_tree_engine.g_lane[2].u_lane.decisions[8]$_DFF_P_/D   1126.04
   slack (MET)                                               88.44

The placer does not keep the lanes apart. At both lane counts the flops of
every lane spread over the whole middle band under the tree memory (the median
of each lane lies within 14 um of the others), so a tree-word bit reaches its
six node compares within a short distance. No lane fence was set.

Run B gave the extra 7.5 um of core width to the tree memories' pin channels
(15.12 um each, against 12.96 um), so that the register port's zone at the
north-west keeps its released width. The broadcast gained 9.5 ps and the
congestion fell to the released slice's level, so B was kept.

Decision
--------

The broadcast copy register is not needed. The worst broadcast end has 97.9 ps
of slack at SS after global routing, above the 75 ps margin that repair keeps
for the memories' typical-only view, and the score stays in the fifth cycle
after the tree address. The derivative's RTL is frozen at the lane define
alone, and its outline with it: core 228.528 x 153.360 um (1.49:1), die
232.848 x 157.680 um (36,715.5 um2), 51.99% at the floorplan after the scan
swap, tree channels 15.12 um. Both stand in ``flow/kampala_bdt_6lanes.tcl`` and
in the floorplan check.

Broadcast congestion
--------------------

Signal wire in the box from the west edge of the first tree channel to the
east edge of the last tree memory, and from 55 um to the top of the core, on
the routed final layouts (``scripts/route_usage.py``). The grid's straps are
not counted, and the macros block M1 to M4 over part of the box, so the
lower layers' use is an underestimate there.

.. list-table::
   :header-rows: 1

   * - layer
     - four lanes
     - six lanes
   * - M2
     - 8.8%
     - 9.6%
   * - M3
     - 14.2%
     - 15.0%
   * - M4
     - 21.1%
     - 23.3%
   * - M5
     - 15.0%
     - 14.9%
   * - M6
     - 33.2%
     - 35.4%
   * - M7
     - 8.1%
     - 9.1%

M6, the only horizontal layer over the tree memories, carries most of the
broadcast at both lane counts, and six lanes add about two points of use
there and on M4.
