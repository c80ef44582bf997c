Runs
====

Every run below is at 1.0 GHz, and the speed grade's runs (36 on) at 832 ps,
with slack in ps from the flow's own timer at SS (setup) and FF (hold) unless
sign-off is named. Area is the cell area
without macros, from the stage's report. Records of the runs that decided
something are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 8 9 10 8 10 9

   * - run
     - change
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - 1
     - first synthesis, 6 lanes
     - synthesis
     - +2 (estimate)
     - 0
     -
     -
     -
     - 9,033
   * - 2
     - 6 lanes (lanes.rst)
     - detailed placement
     - 0
     - 0
     -
     -
     -
     - 11,005
   * - 3
     - 4 lanes (lanes.rst)
     - detailed placement
     - 0
     - 0
     -
     -
     -
     - 9,851
   * - 4
     - clock tree, macros on the nearest leaf (clock_tree.rst)
     - clock tree
     -
     -
     -
     -
     -
     -
   * - 5
     - macros on their own buffers, hold margin 20 ps (hold.rst)
     - GDS
     - +33.0
     - 0
     - +4.1
     - 0
     - 0
     - 10,284
   * - 6
     - hold margin 10 ps, missing ends only, port buffers (hold.rst)
     - GDS
     - +31.8
     - 0
     - +10.0
     - 0
     - 0
     - 10,311
   * - 7
     - first whole sign-off on run 6 (signoff_first.rst)
     - sign-off
     - +51.0 sign-off
     - 0
     - +7.8 sign-off
     - 0
     - 0
     - 10,313
   * - 8
     - three-stage reset synchronizer, crossing entries, V9 removed
     - GDS
     - +56.6
     - 0
     - +10.1
     - 0
     - 0
     - 10,325
   * - 9
     - whole sign-off on run 8
     - sign-off
     - +63.2 sign-off
     - 0
     - +6.5 sign-off
     - 0
     - 0
     - 10,202
   * - 10
     - M6 edge pairs, memory straps (power_grid.rst)
     - GDS
     - +26.8
     - 0
     - +10.1
     - 0
     - 0
     - 10,344
   * - 11
     - whole sign-off on run 10: SIGNOFF PASS (signoff_report.txt)
     - sign-off
     - +31.6 sign-off
     - 0
     - +8.7 sign-off
     - 0
     - 0
     - 10,221
   * - 12
     - link pins paired, ``RUN`` stops the intake (second_review.rst); die widened by the floorplan's sizing
     - GDS
     - +57.6
     - 0
     - +10.1
     - 0
     - 0
     -
   * - 13
     - sign-off on run 12 without bench, power and IR
     - sign-off
     - +65.9 sign-off
     - 0
     - +5.6 sign-off
     - 0
     - 0
     - 10,191
   * - 14
     - outline frozen in the settings (second_review.rst)
     - GDS
     - +31.0
     - 0
     - +10.1
     - 0
     - 0
     - 10,385
   * - 15
     - whole sign-off on run 14: SIGNOFF PASS (signoff_report.txt)
     - sign-off
     - +35.5 sign-off
     - 0
     - +7.1 sign-off
     - 0
     - 0
     - 10,262
   * - 16
     - port registers in strips at their pins (port_registers.rst), setup margin 75 ps, memory hold margin 20 ps (margin.rst)
     - GDS
     - +98.9
     - 0
     - +10.1
     - 0
     - 0
     - 10,354
   * - 17
     - sign-off on run 16: slack, clocks, electrical and placement
     - sign-off
     - +109.9 sign-off
     - 0
     - +8.5 sign-off
     -
     -
     - 10,231
   * - 18
     - threshold writes refused unless idle (R13), stage check at every stage, reset constraints as built, with runs 16 and 17 (closure.rst)
     - GDS
     - +101.1
     - 0
     - +10.1
     - 0
     - 0
     - 10,269
   * - 19
     - whole sign-off on run 18: all passed but record (closure.rst)
     - sign-off
     - +102.6 sign-off
     - 0
     - +5.1 sign-off
     - 0
     - 0
     - 10,269
   * - 20
     - whole sign-off on run 18 with ``--record``: SIGNOFF PASS (signoff_report.txt); drc on four more draws (drc_seeds.rst)
     - sign-off
     - +102.6 sign-off
     - 0
     - +5.1 sign-off
     - 0
     - 0
     - 10,269

Six-lane derivative
-------------------

The derivative's runs continue the numbering. Slack, hold and area are taken as
in the table above, from the derivative's own build.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 8 9 10 8 10 9

   * - run
     - change
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - 21
     - six lanes, trial at the sized outline, tree channels 12.96 um (trial_6lanes.rst)
     - global route
     - +90.7
     - 0
     - +10.0
     - 0
     -
     - 11,392
   * - 22
     - tree channels 15.12 um, kept (trial_6lanes.rst)
     - global route
     - +93.0
     - 0
     - +10.0
     - 0
     -
     - 11,495
   * - 23
     - RTL and outline frozen (trial_6lanes.rst)
     - GDS
     - +96.6
     - 0
     - +10.1
     - 0
     - 0
     - 11,503
   * - 24
     - whole sign-off on run 23: all passed but ir (VSS 3.04%) and record (closure_6lanes.rst)
     - sign-off
     - +102.4 sign-off
     - 0
     - +7.2 sign-off
     - 0
     - 0
     - 11,502
   * - 25
     - regular M6 straps clear of the north edge pair, which the grid stage now checks (closure_6lanes.rst)
     - GDS
     - +85.5
     - 0
     - +10.1
     - 0
     - 0
     - 11,469
   * - 26
     - whole sign-off on run 25 with ``--record``: SIGNOFF PASS (signoff_report_6lanes.txt); drc on four more draws (drc_seeds.rst)
     - sign-off
     - +92.1 sign-off
     - 0
     - +8.4 sign-off
     - 0
     - 0
     - 11,468
   * - 27
     - release 1.1 from a fresh clone, both levels with ``--release``: SIGNOFF PASS, layout of run 25 (release_1.1.rst)
     - sign-off
     - +92.1 sign-off
     - 0
     - +8.4 sign-off
     - 0
     - 0
     - 11,468
   * - 28
     - ECO 1 at four lanes: the patched netlist taken over by the layout tool alone, start nets with little slack isolated (eco1.rst)
     - route
     - +24.9
     - 0
     - +10.1
     - 0
     - 0
     -
   * - 29
     - ECO 1 at four lanes: the sends cut in at the over-threshold nets found by function (eco1.rst)
     - GDS
     - +76.9
     - 0
     - +10.1
     - 0
     - 0
     -
   * - 30
     - ECO 1 at six lanes with the method of run 29: the second push is built apart from the tests, and the take-over cloned part of the readout (eco1.rst)
     - GDS
     - +18.3
     - 0
     - +10.1
     - 0
     - 0
     -
   * - 31
     - ECO 1, both levels: the readout's flag, end-word bit and pushes in the cut-in logic, 8,192 random values, limit inverters at the flops, flavor swaps (eco1.rst)
     - GDS
     - +76.7 / +83.9
     - 0
     - +10.1 / +10.1
     - 0
     - 0
     - 10,308 / 11,499
   * - 32
     - whole sign-off of both ECO levels on run 31: every check passed but lock (the six-lane limits file was stale) and record (no rows yet) at four lanes; the six-lane run was stopped after timing to start its record run
     - sign-off
     - +80.2 sign-off (four lanes)
     - 0
     - +5.1 sign-off
     - 0
     - 0
     - 10,308
   * - 33
     - whole sign-off of ``kampala_bdt_eco1`` on run 31 with ``--record``: SIGNOFF PASS, 29 passed (eco1.rst, signoff_report_eco1.txt)
     - sign-off
     - +80.2 sign-off
     - 0
     - +5.1 sign-off
     - 0
     - 0
     - 10,308
   * - 34
     - whole sign-off of ``kampala_bdt_6lanes_eco1`` on run 31 with ``--record``: SIGNOFF PASS, 29 passed (eco1.rst, signoff_report_6lanes_eco1.txt)
     - sign-off
     - +91.4 sign-off
     - 0
     - +8.5 sign-off
     - 0
     - 0
     - 11,499
   * - 35
     - release 1.2 from a fresh clone, all four levels with ``--release``: SIGNOFF PASS, the layouts of runs 20, 25 and 31 (release_1.2.rst)
     - sign-off
     - +102.6, +92.1, +80.2, +91.4 sign-off
     - 0
     - +5.1, +8.4, +5.1, +8.5 sign-off
     - 0
     - 0
     - 10,269, 11,468, 10,308, 11,499
   * - 36
     - speed grade, trial A: RVT as synthesized, released margins (trial_1g2.rst)
     - global route
     - +76.9
     - 0
     - +10.0
     - 0
     -
     - 11,876
   * - 37
     - speed grade, trial B: LVT given to all logic after the scan swap (trial_1g2.rst)
     - GDS
     - +89.5
     - 0
     - +10.1
     - 0
     - 0
     -
   * - 38
     - speed grade, trial C: B with 21 spare groups; SLVT 11.2% (trial_1g2.rst)
     - GDS
     - +88.7
     - 0
     - +10.1
     - 0
     - 0
     -
   * - 39
     - speed grade, trial D: C with 75 ps kept on the memory paths alone, 20 ps elsewhere; SLVT 3.0% (trial_1g2.rst)
     - GDS
     - +43.6
     - 0
     - +10.1
     - 0
     - 0
     - 11,879
   * - 40
     - speed grade, E: D with the memory inputs repaired to 25 ps of hold; SLVT 4.3%; RTL and outline frozen (trial_1g2.rst)
     - GDS
     - +41.2
     - 0
     - +10.0
     - 0
     - 0
     - 11,907
   * - 41
     - whole sign-off of ``kampala_bdt_6lanes_1g2`` on run 40, stopped at 424 s: power and ir could not start, since the workload was named without the bench's period (closure_1g2.rst)
     - sign-off
     - +52.1 sign-off
     - 0
     - +7.6 sign-off
     - 0
     -
     - 11,780
   * - 42
     - whole sign-off of ``kampala_bdt_6lanes_1g2`` on run 40 with ``--record``: SIGNOFF PASS, 28 passed, every own check passed; superseded by run 44, because 161 pins lay in another order than the six-lane slot's (closure_1g2.rst)
     - sign-off
     - +52.1 sign-off
     - 0
     - +7.6 sign-off
     - 0
     - 0
     - 11,780
   * - 43
     - speed grade: every pin from the six-lane slice's pin table, the repair derate on the view's 218 ps memory read; SLVT 2.3% (closure_1g2.rst)
     - GDS
     - +28.3
     - 0
     - +10.0
     - 0
     - 0
     - 11,828
   * - 44
     - whole sign-off of ``kampala_bdt_6lanes_1g2`` on run 43 with ``--record``: SIGNOFF PASS, 28 passed, every own check passed (closure_1g2.rst, signoff_report_6lanes_1g2.txt)
     - sign-off
     - +48.9 sign-off
     - 0
     - +8.5 sign-off
     - 0
     - 0
     - 11,701
   * - 45
     - release run of the four released levels from a fresh clone of c5ee1ab, two chains side by side beside the speed grade's runs; both base levels rebuilt with the hashes of release 1.2, and the 21 and 16 checks that had ended passed before the run was stopped after 1.8 h, because the five levels' release could not end in the time left
     - sign-off
     -
     -
     -
     -
     -
     -
   * - 46
     - ``make signoff SIGNOFF_FLAGS=--release`` for the speed grade alone in a fresh clone of dd82286 with an empty build folder: layout rebuilt with the recorded final DEF (``f9ae725...``), SIGNOFF PASS, 29 passed with the record check, every own check passed, 3,691 s (closure_1g2.rst)
     - sign-off
     - +48.9 sign-off
     - 0
     - +8.5 sign-off
     - 0
     - 0
     - 11,701
   * - 47
     - release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` of all five levels from a fresh clone of 893c38a with an empty build folder, two chains side by side; every layout rebuilt with its recorded hashes, SIGNOFF PASS at each level (29 passed at the base levels and the speed grade, 30 at the ECO levels), every own check passed, ``make handoff`` passed at all five (release_1.3.rst)
     - sign-off
     -
     -
     -
     -
     -
     -
   * - 48
     - ECO 2, ten trial layouts of the edit list on the speed grade's final layout in metal alone (cut at pin via stacks, new wiring up to M4, every other wire held), each in about two minutes: the first gated the input valid at the pins and lost 262 ps on the halo enables; the tenth takes 50 spare cells from 12 groups (eco2.rst)
     - ECO route
     - +28.3
     - 0
     - +5.9
     - 0
     - 0
     - 11,701
   * - 49
     - ECO 2 sign-off with ``--record`` on trial 10 (commit 4276dad): SIGNOFF PASS, 29 passed, goals 0 cells added, removed, resized and moved and 200 nets rerouted, frozen V4 to M7 and base layers, every own check passed, 5,270 s; DRC seeds 11 to 14 passed; the hand-off passed every check; the mask list finds only V1 to M4 changed (eco2.rst)
     - sign-off
     - +49.0 sign-off
     - 0
     - +5.7 sign-off
     - 0
     - 0
     - 11,701
   * - 50
     - register port mend (held access registers, ``reg_ack`` forced to 0 in the first cycle of a register reset): all six levels laid out again, ECO 2's level laid out anew in the speed grade's slot; ECO 1's netlist stage failed on the four-lane layout (over-threshold functions only in complement) until it took them through an inverter of its own (register_port.rst)
     - final
     - +86.9 (four lanes), +39.7 (speed grade)
     - 0
     - +10.1
     - 0
     - 0
     - 10,286 (four lanes)
   * - 51
     - sign-off with ``--record`` of the six layouts of run 50, two chains side by side in a working build: the six-lane slice failed electrical on one slew (321.1 ps at SS against 320 ps) until the routed-database stage gave the drop counter's clock gate a repeater; every level then passed, the six-lane pair's logs lost with their machine (register_port.rst)
     - sign-off
     - +98.2 (four lanes) to +44.3 (speed grade) sign-off
     - 0
     - +8.8 sign-off
     - 0
     - 0
     - 10,285.6 (four lanes)
   * - 52
     - release 1.4: ``make signoff SIGNOFF_FLAGS=--release`` of all six levels from a fresh clone of 7e5cb88 with an empty build folder, two chains side by side, 15,824 s; every layout rebuilt, SIGNOFF PASS at each level (29 passed at the base levels and the speed grade, 30 at the ECO levels), every own check passed, ``make handoff`` passed at all six (release_1.4.rst)
     - sign-off
     -
     -
     -
     -
     -
     -
   * - 53
     - repeat of release 1.4's sign-off on a replacement machine from a clean clone of 7e5cb88, a level at a time, two side by side; every layout rebuilt with the same hashes; the six-lane slice failed only gatesim, whose 676 us edge test had no verdict after 20 minutes, and ECO 2's level timed out there too; with ``patience = 3`` (e10d76a) both six-lane ECO levels SIGNOFF PASS with 30 passed; figure runs of the four-lane pair and the speed grade, hand-offs and link hold slacks of the six-lane levels (release_1.4.rst)
     - sign-off
     - +96.4 (six-lane ECO), +51.2 (ECO 2) sign-off
     - 0
     - +8.8 sign-off
     - 0
     - 0
     -
   * - 54
     - whole sign-off runs with ``patience = 3`` of the six-lane slice and the speed grade at c8e1a50 on run 53's layouts, side by side: SIGNOFF PASS at both (29 passed), every own check passed; the 676 us gate-level test took 1,283 to 1,666 s, over the former 20-minute time-out (release_1.4.rst)
     - sign-off
     - +116.3 (six lanes), +44.3 (speed grade) sign-off
     - 0
     - +8.8 (six lanes), +9.2 (speed grade) sign-off
     - 0
     - 0
     -
   * - 55
     - DRC draws with seeds 11 to 14 on the released layouts of all six levels, and the four-lane pair's default draw again, each with its own output folder: every draw passed with no judged marker, the five draws of a level covering 51 to 53% of its die (drc_seeds.rst)
     - DRC
     -
     -
     -
     -
     - 0
     -
