Release 1.0
===========

Release 1.0 is commit a07392d, tagged ``v1.0``. It was built and signed off
from a fresh clone with an empty build folder, with sign-off's release bars,
and the hand-off was built on that build:

.. code-block:: text

   git clone REPOSITORY kampala_bdt
   cd kampala_bdt
   git checkout a07392d
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` (the flow from the RTL, the whole sign-off run with ``-j 8``,
then every own check) ended with exit code 0 in 2,407 s, and ``make handoff``
with exit code 0 in 924 s, between 10:34 and 11:30 UTC on 2026-12-20. The flow
rebuilt the layout of the recorded run 20 bit for bit: the synthesized netlist
and ``final.def`` have the same hashes. Sign-off's record check found every one
of the 28 recorded figures within its tolerance of ``runs/signoff.csv``, in
fact equal to it. The verdict lines follow, without their notes, and with the
lock line shortened:

.. code-block:: text

   signoff 1.6d: kampala_bdt (block, asap7); logs in build/signoff/kampala_bdt
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 586 s
   PASS  electrical   13 of 13 items passed, 586 s
   PASS  slack        36 of 36 items passed, 588 s
   PASS  corners      11 of 11 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 657 s
   PASS  crossings    5 of 5 items passed, 674 s
   PASS  bench        9 of 9 items passed, 731 s
   PASS  exceptions   3 of 3 items passed, 1165 s
   PASS  constrained  19 of 19 items passed, 1166 s
   PASS  clocks       16 of 16 items passed, 1166 s
   PASS  sdc          21 of 21 items passed, 1166 s
   PASS  macros       19 of 19 items passed, 1568 s
   PASS  drc          3 of 3 items passed, 1892 s
   PASS  routing      6 of 6 items passed, 1930 s
   PASS  power        4 of 4 items passed, 2093 s
   PASS  gatesim      10 of 10 items passed, 2128 s
   PASS  ir           2 of 2 items passed, 2201 s
   PASS  mutants      2 of 2 items passed, 2246 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS kampala_bdt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone that has no locked limits beside
it. The recorded run 20 compared ``signoff/kampala_bdt.limits.toml`` with the
lock and passed (2 of 2 items), and the released commit changes neither.

Figures against the record
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - record (run 20)
     - release
   * - setup slack, func SS (ns)
     - 0.1026
     - 0.1026
   * - hold slack, func FF (ns)
     - 0.005144
     - 0.005144
   * - cell area (um2)
     - 10,268.8
     - 10,268.8
   * - die area (um2)
     - 34,566.7
     - 34,566.7
   * - power at the workload (mW)
     - 59.386
     - 59.386
   * - wire length (um)
     - 543,070
     - 543,070
   * - synthesized cells
     - 50,611
     - 50,611
   * - throughput (M hits/s), per lane
     - 62.57, 15.643
     - 62.57, 15.643
   * - pass fill
     - 1.0011
     - 1.0011
   * - bench cycles (workload)
     - 280,673
     - 280,673
   * - timed endpoints, exceptions, excepted endpoints
     - 61,524, 13, 340
     - 61,524, 13, 340

Own checks
----------

.. code-block:: text

   links: 134 port registers, 13.0 um from their pins at the median, 23.1 um at most (west_out_valid), limit 65 um
   hit input: 34 port registers, 9.4 um from their pins at the median, 14.1 um at most (hit_data[24]), limit 125 um
   trigger output: 33 port registers, 12.7 um from their pins at the median, 14.4 um at most (trig_data[16]), limit 155 um
   floorplan check passed
   slvt_share_pct 1.55 (limit 25)
   SLVT check passed
   clock_insertion_ps SS clk_core max 259.8 min 227.6 mean 238.7 early 192.9 (14385 register and 9 macro clock pins)
   clock_insertion_ps SS clk_core macros max 259.8 min 242.0
   clock_skew_ps SS clk_core 32.1
   clock check passed at SS: clk_core insertion within 350 ps
   clock_insertion_ps FF clk_core max 153.5 min 133.4 mean 140.3 early 112.6 (14385 register and 9 macro clock pins)
   clock_insertion_ps FF clk_core macros max 153.5 min 141.7
   clock_skew_ps FF clk_core 20.2
   clock check passed at FF: clk_core insertion within 350 ps
   layer check passed: build/kampala_bdt/final.gds (kampala_bdt) has no shape on V7 M8 V8 M9
   RESET CHECK PASS
   SCAN CHECK PASS

Hand-off checks
---------------

.. code-block:: text

   check abstract: passed, 451 signal pins match the netlist's ports, 38 VDD and 39 VSS straps on M7, obstructions on M1 to M7, size 225.396 by 153.360 um
   check clock: passed, trig_valid clock-to-output SS 381.5, TT 270.6, FF 208.5
   check views SS: passed, 451 ports in kampala_bdt_SS.lib, every net with a load annotated by kampala_bdt_SS.spef (23 nets without load have no wire)
   check views TT: passed, 451 ports in kampala_bdt_TT.lib
   check views FF: passed, 451 ports in kampala_bdt_FF.lib, every net with a load annotated by kampala_bdt_FF.spef (23 nets without load have no wire)
   check constraints func SS: passed, 43 object queries match, 6 path exceptions cover timed paths, 321 ports timed as under constraints/func.sdc (largest slack gap 0.001 ps), 70 unread link inputs and 56 tied link outputs set apart
   check report timing_func_SS.rpt: passed, setup WNS 101.2 ps, TNS 0.0 ps, 0 violating ends; hold worst 29.7 ps, 0 violating ends; groups clk_core clk_reg path_delay
   check constraints func TT: passed, 43 object queries match, 6 path exceptions cover timed paths, 321 ports timed as under constraints/func.sdc (largest slack gap 0.001 ps), 70 unread link inputs and 56 tied link outputs set apart
   check constraints func FF: passed, 43 object queries match, 6 path exceptions cover timed paths, 321 ports timed as under constraints/func.sdc (largest slack gap 0.001 ps), 70 unread link inputs and 56 tied link outputs set apart
   check report timing_func_FF.rpt: passed, setup WNS 322.5 ps, TNS 0.0 ps, 0 violating ends; hold worst 7.7 ps, 0 violating ends; groups clk_core clk_reg path_delay
   check constraints shift SS: passed, 38 object queries match, 4 path exceptions cover timed paths, 297 ports timed as under constraints/shift.sdc (largest slack gap 0.002 ps), 70 unread link inputs and 56 tied link outputs set apart, 11375 endpoints and 22 scan ports behind held clock gates and 142 data pins of scan flops with scan enable held set apart
   check report timing_shift_SS.rpt: passed, setup WNS 784.0 ps, TNS 0.0 ps, 0 violating ends; hold worst 33.3 ps, 0 violating ends; groups clk_core clk_reg path_delay
   check constraints shift TT: passed, 38 object queries match, 4 path exceptions cover timed paths, 297 ports timed as under constraints/shift.sdc (largest slack gap 0.002 ps), 70 unread link inputs and 56 tied link outputs set apart, 11375 endpoints and 22 scan ports behind held clock gates and 142 data pins of scan flops with scan enable held set apart
   check constraints shift FF: passed, 38 object queries match, 4 path exceptions cover timed paths, 297 ports timed as under constraints/shift.sdc (largest slack gap 0.001 ps), 70 unread link inputs and 56 tied link outputs set apart, 11375 endpoints and 22 scan ports behind held clock gates and 142 data pins of scan flops with scan enable held set apart
   check report timing_shift_FF.rpt: passed, setup WNS 898.2 ps, TNS 0.0 ps, 0 violating ends; hold worst 8.8 ps, 0 violating ends; groups clk_core clk_reg path_delay
   check report ir_drop.rpt: passed, VDD 2.04% (14.3 mV), VSS 1.94% (13.6 mV), 154 source points
   check stack diff: passed, lines removed and none added (asap7_tech_m7.lef 123 of 861, make_tracks.tcl 3 of 18, setRC.tcl 2 of 20), layers removed: M8 M9 Pad V7 V8 V9
   layer check passed: handoff/kampala_bdt.gds (kampala_bdt) has no shape on V7 M8 V8 M9

Review of the bench's and the deck's reach
------------------------------------------

After the release run, sign-off's mutants and drc checks were run once more on
the release build, each with another seed and its own output folder:

.. code-block:: text

   signoff run signoff/kampala_bdt.toml --only mutants --seed 31 -j 4 ... --out review_mutants    576 s, PASS
   signoff run signoff/kampala_bdt.toml --only drc --seed 32 -j 3 ... --out review_drc            1227 s, PASS

The drc draw found no judged marker (100,325 markers in the 13 stock rules) and
brought the windows covered by all six draws to 192 of 368
(``drc_seeds.rst``). The mutants draw met its bars but left four survivors,
listed with what each changes in ``mutants.rst`` (Draw of seed 31): a halo
charge bit of one row and wire (2), one halo clock gate clocked on the inverted
clock (5), the builder's guard of the missing layer above layer 23 (93), and the
halo store's read enable (106). Mutant 2 shows at the trigger output whenever a
tree decides on that bit, which the random trees of the bench had not done.
Mutants 5, 93 and 106 were worked through by hand and change no port.

The release goes on without a killing test for mutant 2: the test that kills
it was written after the release run and is not part of 1.0 (``mutants.rst``).
Released 1.0 is therefore signed off, with the reach of its bench short of
this one review draw.
