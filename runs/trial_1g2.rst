Speed grade trial placement
===========================

The speed grade was taken through placement and global routing at 832 ps
before its RTL and outline were frozen, to find which of the paths that the
timing plan names bind and what closes them (design review rows G2 and G3).
Every run is the six-lane slice with ECO 1's patch, synthesized by the released
script and settings at 832 ps (58,544 cells, 15,385 flops), in the six-lane die
with its pins and macro places: 10,458.8 um2 of cells after the scan swap and
7,858.5 um2 of macros, 52.26% at the floorplan. Scan flops, clock gates, OCV and
uncertainty are in from the start. Slack is from the flow's timer at SS,
``scripts/trial_paths.tcl`` on the stage database, with placement parasitics
after detailed placement (ideal clocks, before timing repair) and global-route
parasitics after global routing (tree built, after repair). Eight threads.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - path group, worst slack (ps)
     - A placed
     - B placed
     - E placed
     - A routed
     - D routed
     - E routed
   * - vote into bin memory 1
     - +102.8
     - +105.0
     - +104.8
     - +73.4
     - +152.3
     - +115.4
   * - vote into bin memory 0
     - +103.9
     - +105.8
     - +105.8
     - +109.0
     - +149.2
     - +98.2
   * - readout from bin memory 1 read data
     - +39.3
     - +42.1
     - +39.9
     - +81.5
     - +90.1
     - +98.2
   * - readout from bin memory 0 read data
     - +40.3
     - +42.8
     - +40.7
     - +73.4
     - +93.6
     - +114.9
   * - broadcast into S2
     - +29.6
     - +22.7
     - +30.6
     - +91.5
     - +37.9
     - +27.2
   * - S2 from the lane features
     - +8.9
     - -7.9
     - -5.2
     - +91.5
     - +36.6
     - +23.5

The runs differ in one change each:

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 10 10 10

   * - run
     - change
     - setup SS
     - hold FF
     - SLVT
     - stage
   * - A
     - RVT as synthesized, the released margins (75 ps of setup on every path)
     - +76.9
     - +10.0
     - 8.4%
     - global route
   * - B
     - LVT given to every RVT cell after the scan swap
     - +89.5
     - +10.1
     - 8.4%
     - GDS
   * - C
     - B with 21 spare groups after global placement
     - +88.7
     - +10.1
     - 11.2%
     - GDS
   * - D
     - C with the 75 ps kept on the memory paths alone and 20 ps elsewhere
     - +43.6
     - +10.1
     - 3.0%
     - GDS
   * - E
     - D with the memory inputs repaired to 25 ps of hold
     - +41.2
     - +10.0
     - 4.3%
     - GDS

Placed timing was within 5% of the period in every run: the worst placed path
was a lane's S2 compare, a feature flop through the 16:1 feature select and
the compare into ``decisions``, at -7.9 ps in run B (1% of 832 ps) before any
timing repair. The broadcast itself stood at +22.7 ps. After the tree and the
repair on global routes every group met its margin in every run, and no
global-route edge had overflow (at most ten edges over the adjusted capacity,
all with free tracks).

At placement the readout from the bin memories' read data was the group
furthest under its 75 ps margin, at +39.3 to +42.8 ps, and the vote into the
bin memories stood at about +105 ps. Both contain the 240 ps timed memory
read. Repair closed the readout by sizing and flavor on the search and queue
logic behind the read data; no register was needed behind the read data or in
the vote loop, and the ring logic kept the place that the released floorplan
gives it, facing the bin memories across their channel. The clock arrival at
the memories was left to the tree builder: the memories are clocked 209 to
265 ps after the root at SS in run E, against 191 to 254 ps for the flops.

LVT as the flavor given to all logic gained 10.9 ps of worst slack over RVT
after global routing (+87.8 ps in run B against +76.9 ps in run A). The placer's timing-driven sizing and the later repairs
give cells with slack their RVT twin again, so run E ends with 10,776 LVT,
57,718 RVT and 3,098 SLVT cells. With the released 75 ps margin on every path,
repair gave 8,003 cells SLVT in run C, 11.2% of the instances. Runs D and E keep the 75 ps
on the paths into and out of the memories, which rests on their typical-only
view, and 20 ps on the others; SLVT fell to 3.0% and 4.3%, and the memory
paths kept more than the 75 ps.

Decision
--------

The broadcast copy register is not needed, so the score is still added in the
fifth cycle after the tree address, and no register was added to the vote
loop or the readout. The speed grade therefore has no RTL change of its own,
and its utilization at the floorplan (52.26%) stays inside 52 +- 0.5% in the
six-lane die. The RTL (the released sources with ECO 1's patch) and the
outline were frozen together after these runs, with run E's settings in
``flow/kampala_bdt_6lanes_1g2.tcl``: LVT as the logic's flavor, the memory
setup margin of 75 ps beside 20 ps elsewhere, and 25 ps of hold at the memory
inputs.

Run A is from a copy of the flow with the flavor setting left empty, and runs
B and C from the flow before the memory margin split. Run A reached global
routing only. The path groups of run B after global routing and of run C
were not written.
