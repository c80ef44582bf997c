Throughput of the six-lane derivative
=====================================

The testbench was run unchanged on the six-lane RTL, where it reads six lanes
from ``CONFIG`` and sets its bound of events held to 36. Every test passed in
the simulator and in sign-off, and the workload measured 93.68 +- 0.44 M hits/s,
above the goal of 93.0. The commands were these:

.. code-block:: text

   make LEVEL=kampala_bdt_6lanes sim THREADS=4
   signoff run signoff/kampala_bdt_6lanes.toml -j 4 --only design,bench --out build/signoff/k6_bench
   signoff run signoff/kampala_bdt_6lanes.toml -j 4 --only coverage,mutants --out build/signoff/k6_mutants

Workload
--------

The window held 331 full passes, and 331 x 64 = 21,184 cycles lies within the
measured span, so every lane slot of the window was filled. The rate per lane is
15.61 M hits/s.

.. code-block:: text

   1986 hits between two pass ends 21100 to 21300 cycles apart, 264 reads of HITS_SCORED in 26300 cycles
   FIGURE mhits_per_s 93.68
   FIGURE mhits_per_s_error 0.44
   FIGURE pass_fill 0.9992
   rate 93.68 +- 0.44 M hits/s, 99.9% of the 93.75 M hits/s of 6 lanes

.. list-table::
   :header-rows: 1

   * - lanes
     - hits counted
     - cycles
     - M hits/s
     - pass fill
     - goal
   * - 4 (release 1.0)
     - 1,996
     - 31,800 to 32,000
     - 62.57 +- 0.20
     - 1.0011
     - 62.0
   * - 6
     - 1,986
     - 21,100 to 21,300
     - 93.68 +- 0.44
     - 0.9992
     - 93.0

Bench runs
----------

``make sim`` ran the twelve tests one at a time in 13 s, and each ended with
``BENCH PASS``. Cycles count the whole run, including the loads of the trees
and the map.

.. list-table::
   :header-rows: 1

   * - test
     - events held at most
     - cycles
     - other figures
   * - workload
     - 3
     - 267,873
     - 93.68 +- 0.44 M hits/s, pass fill 0.9992
   * - reset
     - 3
     - 258,173
     -
   * - registers
     - 4
     - 236,673
     -
   * - backpressure
     - 5
     - 207,213
     -
   * - burst
     - 3
     - 204,363
     -
   * - edges
     - 14
     - 652,243
     -
   * - neighbors
     - 6
     - 208,763
     -
   * - stop
     - 3
     - 233,433
     -
   * - stall
     - 27
     - 209,093
     - 27 and 25 events held in the two stalls
   * - held
     - 36
     - 14,423
     - 36 held for 1,358 cycles with ``hit_ready`` at 0
   * - idle
     - 1
     - 2,593
     - ``IDLE`` read 1 from the read sampled 1 to 2 cycles after the last end word
   * - crossing
     - 0
     - 218,303
     - 16 map commits performed, 6 of them unacknowledged, 0 dropped

The ``held`` run floods the slice with empty events behind a stalled output,
stalled after successive end words, six times at six lanes. The fifth stall met
a pass boundary at the head of the vote queue and held the bound of 36. The
scoreboard checks every trigger word in order against the model, so every end
word left once and in order, and all 432 events ended with ``EVENTS_DONE``
equal to the count.

.. code-block:: text

   held round 0: stall after 8 end words, 34 events held at most, 0 cycles at 36 with hit_ready 0
   held round 1: stall after 81 end words, 33 events held at most, 0 cycles at 36 with hit_ready 0
   held round 2: stall after 154 end words, 32 events held at most, 0 cycles at 36 with hit_ready 0
   held round 3: stall after 227 end words, 31 events held at most, 0 cycles at 36 with hit_ready 0
   held round 4: stall after 300 end words, 36 events held at most, 1358 cycles at 36 with hit_ready 0
   held round 5: stall after 373 end words, 35 events held at most, 0 cycles at 36 with hit_ready 0
   events held at most 36, bound 36
   traffic: 432 events ended, 0 hits accepted, 0 dropped, 0 bin words

Sign-off
--------

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        9 of 9 items passed, 140 s
           note: the runs took 52 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 753 s

Lines (845) and branches (364) were all covered. The mutants check caught 29 of
the 30 counted over all modules and 18 of the 20 in control logic. One more
mutant of each draw was replaced, one proved equivalent and one set aside as a
change of a memory's idle pins. The three survivors are those of the default
draw at four lanes, with the same numbers and places (run record Surviving
mutants), so there is no new survivor to answer with a test.

.. code-block:: text

   18,all,survived,,rtl/sram_256x32.sv:10: u_ring_accumulator.g_bank[0].u_sram.write stuck at 1 at pin we_in of u_ring_accumulator.g_bank[0].u_sram.u_macro
   91,control,survived,,"rtl/neighbor_map.sv:37: '~read_enable' stuck at 1 in 'pending & ~read_enable', in the logic of u_neighbor_map.perform"
   106,control,survived,,"rtl/register_port.sv:142: u_register_port.access_busy stuck at 0 in 'access_busy & ~request_seen', in the logic of u_register_port.withdrawn"

The five sign-off runs took 52 s together (edges, neighbors and random 20.5 s
alone), so gatesim and mutants run slower than sign-off suggests.

Short and empty events
----------------------

The specification derives the rate at six lanes for short and empty events
(Ring accumulator and readout, Throughput at six lanes). No run of the testbench
measures it. Only the workload measures a rate and a pass fill, and its events
have 90 to 110 hits. The runs with short events (``backpressure``, ``stall``,
``random``, the second part of ``neighbors``, ``held`` and ``idle``) mix them
with output stalls, slow neighbors or pauses of ``RUN`` and print no rate.

To check the derivation, a copy of the testbench with one more test was run
outside the testbench and outside sign-off, and then set aside. The test sends a
stream that repeats one pattern of events, with neighbors that send no edge
hits and release at once and ``trig_ready`` high, takes the rate between two
pass ends as the workload does, and counts from the lanes and the vote queue
the cycles that each pass waited at its boundary. The first and last twelve
events were left out of the window. Every run passed its checks.

.. list-table::
   :header-rows: 1

   * - stream, every hit votes
     - bins sent
     - lane slots a pass
     - M hits/s
     - derived
   * - events of 9 hits
     - none, or every bin
     - 5.98
     - 93.77 +- 0.56
     - 93.75
   * - 9 hits, empty, in turn, random wires (28 to 36 words)
     - none
     - 5.98
     - 67.46 +- 0.37
     - 68
   * - the same
     - every bin
     - 5.98
     - 60.05 +- 0.29
     - 61
   * - 9 hits, empty, in turn, adjacent wires of one layer (20 words)
     - none
     - 5.64
     - 75.09 +- 0.46
     - 78
   * - the same
     - every bin
     - 5.73
     - 69.72 +- 0.40
     - 69
   * - 9 hits, empty, 9 hits, random wires
     - none
     - 5.98
     - 77.58 +- 0.37
     - 78
   * - 9 hits, empty, 9 hits, adjacent wires
     - none
     - 5.78
     - 84.26 +- 0.43
     - 85
   * - events of 1 hit, random layers
     - none, or every bin
     - 3.83
     - 60.08 +- 0.25
     - 60
   * - events of 1 hit, layers 0 to 11
     - none
     - 5.32
     - 83.20 +- 0.48
     - 85
   * - events of 1 hit, layers 0 to 4
     - none
     - 5.98
     - 93.85 +- 0.61
     - 93.75

In the streams of nine hits and an empty event, a pass that holds the end of
E and the first hits of E+2 waits for the readout of E. Here the readout of
event 54 took 50 cycles and the queue needed 40 + 50 = 90 cycles. The pass
that started with this load had itself started 13 cycles late, so the queue had
63 cycles instead of 58, and the pass after it started 27 cycles late. Readouts of these events took 44 to
56 cycles with no bin sent, as the specification gives for 28 to 36 words.

.. code-block:: text

   trace: cycle 248725 queue load, read_next 54, lanes 54h 54h 54h 54hL 55tL 56h
   trace: cycle 248758 end mark of event 54
   trace: cycle 248808 readout end of event 54
   trace: cycle 248815 queue done, 90 cycles from load
   trace: cycle 248816 pass start

The events of one hit lost no cycle to the vote queue. Their passes started with
3.83 of the six slots filled, because the feature builder releases an event's
buffers only when it hands the event's hit to a lane. The trace of all 1,500
events showed two cycles from a hand-over to the start of the event two later
at the intake, a scan of L + 2 cycles for a hit on layer L, and ten cycles from
the end of the scan to the hand-over, 16.7 cycles an event in all. Hits on
layers 0 to 4 kept six lanes busy.

With 45% of hits voting and 40% of bins sent, as in the workload, the stream of
nine hits and an empty event measured 83.40 M hits/s against the 84.4 that its
lane slots allow, and 83.06 with ``trig_ready`` high 90% of the time.

Not measured
------------

No run of the testbench measures a rate with short or empty events, so the
specification's figures for them rest on the derivation and on the runs of the
copy above, which is not kept. Such a run would need a new test in the
testbench. The neighbors of the copy answer at once, and neighbor slices with
their own events and build times can only lower these rates. Every rate is from
the RTL at one seed. Gatesim, equivalence and the layout checks were not run for
this record.
