Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below was worked
through as a concrete case, and the plan was changed as stated. Rows R1 to R9
come from that review. Row P1 is a counterexample of the protocol models, and
row P2 came from the queue timing worked out for them. Rows R10 to R12 come from
a second reading of the plan against the requirements, made after the first
layout, and were worked through on the design as built. Both are described in
the Kampala-BDT specification (Protocol models and Throughput). Rows R13 to R15
come from a review of the change that rows R10 to R12 made, by a reviewer who
had no part in it, given the requirements, the specification and the change,
who worked its cases through the RTL in a directed simulation of their own.

Tests are named by their ``+test=`` word. Every test runs alone under its own
name, and the sign-off bench runs them in runs that share one memory load, as
listed in the bench section of the project's ``design.json``.

The review also recomputed, and found consistent, the macro area and the core
size, the pin counts of every edge, the 18-bit score, the five-cycle tree
pipeline with its aligned leaf scores, the S1 and S2 timing at the slow corner
and the credit start-up between slices.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - At six lanes, events E0 (57 hits), E1 (empty) and E2 (3 hits) are scored. E2 reaches the lanes in the pass of E0's last hits and votes into bin memory 0 before E0 is read out, so E0's bins carry E2's votes. With ``trig_ready`` low the readout never ends and votes are lost, and E1's end word could leave before E0's bins.
     - high
     - Lanes carry event numbers. A vote of event E waits until the readout of E-2 has ended. Readout runs in event order, and an empty event sends its end word in turn.
     - ``+test=backpressure``
   * - R2
     - The core reset falls one cycle after the core performs a register write and raises its acknowledge. The register side catches the 1 ns pulse about one time in ten, so ``reg_ack`` may rise while the core is in reset, or the access is performed twice, or the port hangs.
     - high
     - The core's reset state is synchronized into ``clk_reg``, and ``reg_ack`` is held at 0 from the third ``clk_reg`` edge after the core reset takes effect, the first edge at which that synchronizer can show it, until the core is out of reset. An acknowledge at the first or second edge belongs to an access performed before the reset, which the core may perform again after it. ``reg_ack`` is 0 in every cycle of a register reset. The register side takes an acknowledge only when two samples in a row show it, the core detects a request by its level, and a pending access is performed once after the reset.
     - ``+test=reset``
   * - R3
     - ``hit_valid`` and a registered ``hit_ready`` are high in cycle n, and the core reset falls within that cycle. The source retires the word at edge n+1, where the intake resets, so the word is taken by logic in reset and lost.
     - medium
     - Reset assertion is synchronous, and the synchronized reset masks ``hit_ready`` and ``trig_valid`` in the same cycle.
     - ``+test=reset``
   * - R4
     - A 32-bit write into a 256-bit tree row needs the other 224 bits, because the macros have no write mask. Writing the 24 words of one tree during scoring leaves about 200 hits scored with a mix of old and new fields.
     - medium
     - Tree and map rows are assembled in a staging register and stored by their last word, only while the slice is idle (row R12). Any other access is not performed, sets ``ACCESS_ERROR`` and is acknowledged.
     - ``+test=registers``
   * - R5
     - A hit on layer 24, wire 9 maps to bank 0 word 0 (layer 0, wires 8 to 11). It overwrites a real hit, has no occupancy flop, and reads the ring table as feature descriptors.
     - medium
     - The intake drops and counts hits on layers 24 to 31.
     - ``+test=edges``
   * - R6
     - Three hits in bank 1 back to back take six cycles by read-modify-write, and with builder reads on all banks one bank takes about 0.36 hits a cycle. A ready that depends on the hit's bank also makes a path from ``hit_data`` to ``hit_ready`` with -30 ps of slack.
     - high
     - An 8-entry FIFO behind a registered ``hit_ready``. A hit is written blind when its word holds no other hit of the event, and by read-modify-write only as a second hit in one word. Builder reads have priority on the banks.
     - ``+test=burst``, and the hit input budget in timing
   * - R7
     - Slice A has 150 hits in event N and both neighbors have 10. The neighbors return credit 0 after about 107 cycles, and A starts writing N+2 into hit-map buffer 0 while its own builder still reads N. N's features are corrupted and N+2's hits are lost when buffer 0 is released.
     - high
     - The intake starts an event of parity p only when its own builder has released parity p and it holds both neighbors' credits for p.
     - ``+test=neighbors``, link model
   * - R8
     - A pass of votes at eight lanes fills the bin-memory port for 64 of 64 cycles. With an unbounded vote queue, the readout of E and the votes of E+2 on the same memory lose votes.
     - high
     - The vote queue holds one pass, and the next pass waits at its boundary. The votes of E+2 wait for the readout of E.
     - ``+test=workload``, ``+test=backpressure``
   * - R9
     - The core was sized on the scan-inserted area, but the scan flops were swapped in after the floorplan. The 0.073 um2 difference on about 11,000 flops moves utilization by 2.7 points.
     - medium
     - The scan swap is the first step of the floorplan stage, and the core is sized on that netlist.
     - floorplan check in CI
   * - P1
     - With the plan's queue of one pass, the votes of a finished pass reach the queue a few cycles after it ends, and the next pass may already have started on an empty queue. Event 1 (two hits, both bin words) holds its readout with ``trig_ready`` low, the vote of event 3 waits behind it, and the pass of event 3's second hit and event 4's end token ends into a queue that still holds that vote. One vote is lost.
     - high
     - The sums of a finished pass stay in the lanes until the queue is empty, and a pass starts only while the queue is empty, so no later pass restarts the lanes under them.
     - pipeline model, ``+test=backpressure``
   * - P2
     - At eight lanes the votes of a pass take 64 port cycles and reach the queue about six cycles after the pass, so each pass waits about six cycles at its boundary: 8 hits in about 70 cycles (114 M hits/s) instead of 8 in 64.
     - low
     - None while ``LANES`` is 7 or less, which keeps the full rate. Eight lanes would need the queue to take a pass while the last entry of the one before is still voting.
     - ``+test=workload`` (rate and lanes)
   * - R10
     - ``trig_ready`` is low during the readout of event 10, and events 11 onward are empty or have no hit over the hit threshold. They bring no votes, so in the plan neither the vote queue nor the pass boundary holds them back, the builder releases their buffers and the intake keeps taking events. Each owes an end word behind event 10, so any finite count of them overflows, end words are lost, and with six-bit event numbers event 74 is taken for event 10.
     - high
     - None needed in the design: an event without votes is dispatched as an end token, takes a lane slot and waits in the vote queue under the E-2 rule, so a stalled output fills the stages and ``hit_ready`` falls. The bound, 18 + 3 ``LANES`` events (30 at four lanes), is now stated in the specification and the interface, counted in ``core_registers`` and held by an assertion.
     - ``+test=held`` (the bound reached), ``+test=stall``, and the events-held check in every run
   * - R11
     - All slices use one layout and abut, so ``east_out_data[i]`` of one slice must meet ``west_in_data[i]`` of the next at the same height, layer and shape. The plan placed the west pins above the neighbor map and gave the east pins no position or bit order, so placed pins meet the wrong bits or none. There is no channel and no layer above M7 to mend it at assembly, and every check of the block passes.
     - high
     - The link pins are placed bit by bit at paired heights in the band that both edges leave free, with one layer and size, and the floorplan check compares every pair.
     - floorplan check in CI, with a bad pin placement among the bad inputs
   * - R12
     - Software clears ``RUN`` in neighbors A and B to load trees. A has taken all of event 10 and B has not started it. Event 10 waits in A for B's end mark while A's tree pipeline is empty. If idle means an empty pipeline, the load goes ahead and event 10 is scored with the new trees. If it means no event taken, every load is refused while B stands. The plan did not say what ``RUN`` stops.
     - medium
     - ``RUN`` = 0 stops only the intake, at the next event boundary, and every event taken is scored and read out. ``IDLE`` (``STATUS`` bit 1) needs ``RUN`` at 0, the intake between events and no event held, and only then are tree and map accesses performed. The integration notes make software stop all slices after the same event.
     - ``+test=stop``, ``+test=idle``, and the pipeline model with ``RUN`` free in every cycle
   * - R13
     - One event of 40 hits is taken and ``RUN`` is cleared, so ``STATUS`` reads 0 (events held). ``HIT_THRESHOLD`` is written to 32 and reaches the core in cycle 630 with no ``ACCESS_ERROR``. Passes 1 to 6 use threshold 0 and passes 7 to 11 use 32, so the bins read 1120 and 832, where one threshold gives 1536 and 1024, or 768 and 512. A ``BIN_THRESHOLD`` write while 128 bins wait at a stalled output lets 14 bin words out and then an end word. The interface stated neither outcome.
     - medium
     - A write to either threshold is refused like a memory access unless ``IDLE`` is 1: not performed, ``ACCESS_ERROR`` set, acknowledged. Reads stay free. Every event is judged with one pair of thresholds.
     - ``+test=stop`` (threshold writes while events are held)
   * - R14
     - ``RUN`` takes effect in the core about 37 cycles before ``reg_ack``, and register writes to separate slices lie at least about 40 cycles apart, so with the hit source running neighbors can stop after events N and N+1. The slice that took N+1 never becomes idle, and setting ``RUN`` again lets every slice take more events, where the same race recurs.
     - low
     - None in the design. The integration notes state that a reload needs every slice's hit source held after the same event, and that a core reset of all slices is the only way out otherwise.
     - none (procedure)
   * - R15
     - The review table named bench runs that no longer exist, so R10 and R12 looked untested, and the specification said that an access is refused while running, where it is refused whenever the slice is not idle.
     - low
     - Both texts corrected.
     - none (text)

Six-lane derivative
-------------------

The six-lane derivative (Kampala-BDT specification, Six-lane derivative) was
reviewed once, before it was built, by one reviewer with no part in it, from
the requirements and the plan alone, across operation, limits and mode changes,
and budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - At six lanes the bin memory port has 10 spare cycles a pass. Event E (9 hits, 36 votes on 20 words), an empty E+1, then E+2: a pass holds E's last three hits and E+2's first three, and E+2's votes wait for E's readout on the same bin memory, so the next pass waits at its boundary. The plan claimed no gap at six lanes.
     - high
     - The claim is limited to long events. The specification derives the rate for short and empty events at six lanes from the RTL and gives it beside the workload's: the example waits 14 cycles (33 when two bins leave each word), and streams of 9-hit and empty events fall to 60 to 78 M hits/s. Events of one hit are limited by the feature builder (about 60 M hits/s on random layers). The workload's long events lose nothing.
     - the workload at six lanes (93.68 +- 0.44 M hits/s, pass fill 0.9992). The short-event rates are derived only: the locked testbench has no run that measures them.
   * - D2
     - With ``trig_ready`` low, events without votes were thought to pass the vote queue freely and exceed the bound of 36.
     - none
     - Already handled by row R10: an empty event is an end token and waits for E-2's readout like a vote, so a stalled output stops the intake. The bound is 18 + 3 x 6 = 36.
     - ``+test=held`` at six lanes, which holds 36 events for 1,358 cycles with ``hit_ready`` low and every end word once and in order
   * - D3
     - The broadcast copy register (about 756 flops) would be added only if placed timing needed it, after the outline was frozen, which moves utilization by 0.6 to 1.3 points.
     - medium
     - A trial placement at six lanes decided the stage first: the broadcast closed with 97.9 ps at SS after global routing, so it was not added. RTL and outline were frozen together.
     - run record Six-lane trial placement and freeze
   * - D4
     - With ``LANES`` defaulting to 6 in ``kampala_pkg``, the released slice would build six lanes in its frozen outline at about 56%.
     - medium
     - The default is 4, and only the derivative's design file sets 6.
     - the released synthesized netlist and final DEF rebuilt with their released hashes
   * - D5
     - The core estimate of 229 x 153 um looked like the first estimate scaled with the macros included, which would give 48.7% utilization.
     - low
     - The estimate's basis is written (released cells plus about 1,090 um2 for two lanes, at 52%), and the floorplan stage sized the real outline: 228.528 x 153.360 um at 51.99%.
     - floorplan check on the derivative

Review of ECO 1
---------------

ECO 1, the per-event bin limit (Kampala-BDT specification, ECO 1: bin limit
per event), was reviewed once, before it was built, by one reviewer with no
part in it, from the requirements, the plan and the released specification,
interface and RTL, across operation, limits and mode changes, and budgets.
The limit's function held in every case tried (limits 0, 1, 512 and above, a
limit inside a word's pair, back-pressure, both resets, writes while busy).
The findings concern the ECO method, the scan and net targets, the testbench
and the CI time.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Copying the whole fan-in cone of ``fifo_count`` brings a second readout search, a second load on every mark flop and on ``trig_ready``, and unrepaired gates for the 128 queue flops. The released slice's worst setup paths ran from bin memory 1's read data to ``fifo_count``. A limit test written as the count plus the lower send, compared with the limit, puts an adder and a compare in series there.
     - high
     - The ECO adds only new logic, cut at nets found by the function that they carry, and the released adders, pointers and multiplexers of the readout take the gated sends. Both limit tests come from registers, so the read-data path gains one gate. Repair sizes only new cells, and start cells may take a faster flavor in place.
     - run record ECO 1 (cells added and removed against the derivation, the worst paths at SS and FF in both modes before and after), [frozen] placement
   * - E2
     - The ten ``BIN_LIMIT`` flops sit together by the register block. Put into the nearest chain, they lengthen one or two chains from 899 to 904 or more, and the floorplan check fails on chains more than two apart. The nearest chain can also be the ``clk_reg`` chain.
     - medium
     - One new flop on each of eleven different ``clk_core`` chains, the shortest first, at the chain's nearest link. The chains then differ by at most one, and the ``clk_reg`` chain is unchanged.
     - floorplan check and the scan shift through every chain on both ECO levels
   * - E3
     - A target for the nets rerouted that is derived from the cones alone can't be met when the router also moves neighbours and clock trunks, and a target can't be loosened later.
     - medium
     - Every other net's wiring is held, and the nets that the router still moved are listed with the new cell nearest to each. The targets were derived from the patch's netlist before the first ECO sign-off run, and the one for nets rerouted is reset once from that run, with its reason.
     - run record ECO 1, [frozen] figures at sign-off
   * - E4
     - The released testbench writes 0xFFFFFFFF to 0x0009 as an unlisted address and expects 0. With ``BIN_LIMIT`` there it reads 0x3FF, so the register test fails on both ECO levels.
     - medium
     - The patch moves that check to 0x000A and adds a check of ``BIN_LIMIT``'s reserved bits. The interface lists 0x0009 as ``BIN_LIMIT`` at the ECO levels.
     - ``+test=registers`` at both ECO levels
   * - E5
     - CI already took about 24 minutes at two levels. Two ECO levels with synthesis, early checks, bench and mutants add about 1,300 s, near 45 minutes in all.
     - low
     - The levels' CI steps run side by side, a base level and its ECO level in turn. For an ECO level CI applies the patch, synthesizes it, proves the netlist equal to the patched RTL, and runs the design and bench checks and the early checks on the netlist. Its mutants run in the whole sign-off run.
     - CI time in the release record

Review of the speed grade
-------------------------

The speed grade, six lanes at 1.2 GHz (Kampala-BDT specification, Speed
grade), was reviewed once, before it was built, by one reviewer with no part
in it, from the requirements, the plan, the released specification, records
and constraints, and the testbench, across operation, limits and mode
changes, and budgets. Each finding was checked against the released
testbench, constraints and records. The review also noted that the
distances of the port registers from their pins must be derived again for 832
ps, which the specification does (40 um for the hit input, 70 um for the
trigger output). These distances count an offset of 30 ps from the mean
clock arrival, tighter than the 5% of the period (41.6 ps) that sign-off's
clock check allows. The review found the throughput goals, the insertion cap,
the SLVT plan, the drop estimate, the cell ceiling, the shift timing and the
released levels' hashes with every new option off consistent.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The testbench makes ``clk_core`` from half periods at a precision of 1 ps. With ``+period_ns=0.8333`` the half period of 416.65 ps rounds to 417 ps, so the simulated clock runs at 834 ps while the idle test converts absolute time to cycles at 833.3 ps. After the memory loads of ``+test=held+idle+crossing`` (over 100 us) the expected cycle is off by about 100, and the testbench and gate simulation fail.
     - high
     - The period is 832 ps in the constraints, the design file and ``+period_ns=0.832``, within the limit of 0.8333 ns, so the half period of 416 ps is exact. The ideal rate is 112.7 M hits/s.
     - every testbench run and gate simulation at the speed grade, all passed at 832 ps, and the throughput goals (112.84 M hits/s, 18.8 a lane)
   * - G2
     - At 832 ps the broadcast, at +97.9 ps after global routing at 1.0 GHz, starts near -70 ps, so the plan kept the reserved copy register. Its 756 scan flops of 0.3645 um2 add 276 um2 and put the floorplan at about 52.8% in the fixed die, outside 52 +- 0.5%.
     - high
     - The copy register is not planned, and S2 closes by flavor and sizing, or else the register goes in and the die is sized anew. The trial placement at 832 ps left S2 at -7.9 ps with ideal clocks, and after the clock tree and the repair at global routing every group met its margin, so no register was added and the floorplan stands at 52.26%.
     - run record Speed grade trial placement, floorplan check at the speed grade (52.26%)
   * - G3
     - The plan counted 75 ps for the vote path and 110 ps for the readout. With the 75 ps memory margin the vote path (+90.3 ps at 1.0 GHz) needs 168 - 90.3 + 75 = 153 ps, and the readout, which carries ECO 1's send gate (+94.5 ps at the six-lane ECO level), needs about 149 ps. Both contain the 240 ps timed memory read.
     - medium
     - Both needs are restated at about 150 ps. Repair adds the memory margin on the paths into and out of the memories and keeps 20 ps elsewhere, and the memory margin check holds every path from or to a memory to 75 ps of setup at SS on sign-off's parasitics.
     - run record Speed grade trial placement, the memory margin check (101.1 ps from and 134.2 ps into the memories at SS), the 20 worst paths at SS and FF in both modes in the speed grade's closure record
   * - G4
     - A register in the vote's read-modify-write makes a vote hold the port three cycles: 12 x 6 + 6 = 78 port cycles a pass against 64, about 111.9 M hits/s on the workload, within the error of the 111.6 goal. A define in ``ring_accumulator.sv`` for such a register would also change context lines of ECO 1's patch, so the ECO levels would no longer rebuild.
     - medium
     - A register in the vote loop must keep two port cycles a vote by overlapping reads and writes, with a bypass where consecutive votes meet on one word, and an RTL change of the speed grade stands as a patch of its own after ECO 1's. None was needed, so the level has no patch of its own and keeps the six-lane slice's latency, 54 port cycles a pass and 36 events held.
     - the four released levels rebuilt with their hashes, the workload's rate at the speed grade (112.84 M hits/s, pass fill 1.0014)
   * - G5
     - The constraints bound the register port's crossings and the reset pins at 1000 ps, one core period at 1.0 GHz. At 832 ps an address bit that settles 950 ps after its ``clk_reg`` edge meets the bound, but the core can read it little more than 832 ps after launch, when the synchronizer's first stage catches the request at the first core edge. The access goes to the wrong register and no check sees it.
     - medium
     - Both bounds take ``core_period``, the variable that sets the clock: 1000 ps unless the level sets ``CORE_PERIOD``, and 832 ps at the speed grade. The released levels rebuilt bit for bit.
     - sign-off's constrained and exceptions checks at the speed grade (bounds of 0.832 ns), ``+test=crossing``

ECO 2
-----

ECO 2, the neighbor-off bits made in metal on the speed grade (Kampala-BDT
specification, ECO 2: neighbor off), was reviewed once, before it was built,
by one reviewer with no part in it, from the requirements, the plan, the
released interface, specification and RTL of the links, intake, halo, builder
and register block, ECO 1's patch and sign-off configurations, across
operation, limits and mode changes, and budgets. The review also found these
consistent: two of the four 955-flop chains take the new flops, so the lengths
stay within 955 and 956; held credits act as a very fast neighbor, so the bound
of 18 + 3 x 6 events held stands; ``IDLE`` is 1 in the first cycle after a
core reset, so a request held across the reset sets the off bits as specified;
and spare groups lie within reach of the link registers. Rows N2 and N3
concern the change in metal alone, which is kept outside the build and CI
(Kampala-BDT specification, ECO 2: neighbor off), and the checks that cover
them run with it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - N1
     - Slice A sets ``EAST_OFF`` while its live east neighbor B leaves ``WEST_OFF`` clear. A no longer waits for B's credits and runs ahead to event n+2 (parity 0) while B's builder still reads n. A's edge hits for n+2 overwrite B's parity-0 halo rows under n, and A's end mark for n+2 lands on B's end mark of n, which B's release then clears, so B scores n with wrong features and later waits for an end mark that never comes.
     - high
     - An off slice sends no link word to that side: the next state of the output valid register is gated too, so the paths from the pins keep their figures. A live neighbor whose facing bit is clear then stops as beside a missing slice. The facing bits of a running pair are set together, as the integration notes state.
     - ``+test=off_pair`` (the neighbor stops after the two events that its credits allow, and nothing is sent to it), the link model's off case (no halo overwrite, no lost or second end mark in 1,747,867 states) and its broken copy that still sends
   * - N2
     - The route of ECO 1 destroys and reroutes every net whose pins change, on M2 to M7 for signals and M4 to M7 for clocks. ECO 2 touches ``clk_core`` leaves, the valid, credit and end-mark nets of both links, and taps on ``scan_en`` and the core reset, so their V4 to M7 wiring would be rewritten, the held masks would change, and every sink of a rerouted leaf would get a new arrival.
     - high
     - Every net keeps its existing wiring, touched nets included. Cuts are made only on V1 to M4 at a pin's via stack, new wiring has M4 as its top layer, and each new flop joins its leaf at an M4 segment above an existing sink. The bound on nets rerouted counts the nets that the edit list names.
     - the ECO stage's own check (no held wire moved, 200 nets changed), sign-off's frozen check with the held masks, the mask list of the hand-off, the clock and port-register checks at this level
   * - N3
     - The speed grade's floorplan check holds every spare cell to inputs tied alone, outputs open and off the chains. At ECO 2 about 40 spare cells break these rules, two flops among them on the chains, so the check fails at this level.
     - medium
     - At this level the check holds the cells that the change took to the specification's table of cells, functions and nets, and the unused ones to the speed grade's rules.
     - the floorplan check at ECO 2 (50 cells taken as listed), its bad input ``eco2_spare_miswired.py``
   * - N4
     - The released register test writes 0xffff_fffe and 0xffff_ffff to ``CONTROL`` while idle to check its reserved bits. With ECO 2 the first write sets both off bits, the reserved-bit check reads 0x6 and fails, and the test runs on with both neighbors ignored until the next core reset.
     - medium
     - The patch keeps the reserved-bit check on bits 31:3 and tests the off bits in runs of their own. The interface states that bits 2:1 of ``CONTROL`` are no longer ignored at ECO 2.
     - ``+test=registers`` and ``+test=off`` on the patched bench
   * - N5
     - The speed grade's CI chain took 1,861 s, 1,080 s of it in its bench step. ECO 2's steps after it would make it the longest chain at about 3,600 s, and in the release ECO 2 behind the speed grade on the chain that set 4 h 21 min would take it to about 5 h 45 min.
     - medium
     - ECO 2's level is now laid out anew, so its CI steps include the flow through detailed placement, and they run after the speed grade's on one chain to keep CI at three chains. That chain is the longest. In ``make signoff`` the level runs on the four-lane chain after ``kampala_bdt_eco1``, and its frozen check waits there under a lock for the speed grade's layout.
     - the CI run of the landing; the next release's record
