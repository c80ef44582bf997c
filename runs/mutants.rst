Surviving mutants
=================

The mutants check of sign-off caught 29 of the 30 mutants drawn over all
modules and 18 of the 20 drawn in control logic, above its bars of 26 and 14.
Each of the three survivors was worked through against the RTL to see what it
changes at a port or at a macro pin, and then a test was tried.

.. code-block:: text

   18,all,survived,,rtl/sram_256x32.sv:10: u_ring_accumulator.g_bank[0].u_sram.write stuck at 1 at pin we_in of u_ring_accumulator.g_bank[0].u_sram.u_macro
   91,control,survived,,"rtl/neighbor_map.sv:37: '~read_enable' stuck at 1 in 'pending & ~read_enable', in the logic of u_neighbor_map.perform"
   106,control,survived,,"rtl/register_port.sv:142: u_register_port.access_busy stuck at 0 in 'access_busy & ~request_seen', in the logic of u_register_port.withdrawn"

None of the three reaches a port at the specified clocks, so all three still
survive. The bars are met with them.

Bin memory 0 written on every access
------------------------------------

With its write pin stuck at 1, bin memory 0 writes ``merged_word`` on every
access. In the read of a vote the macro still returns the old word, and the
write of the next cycle stores the correct sum over the stray one. In a readout
read the stray sum lands in the word being read, whose written-word mark is
cleared in the same step. An unmarked word reads as zero for the next vote into
it, and the E-2 rule keeps every vote out of a memory while its readout runs.
The mutant therefore changes the macro's write pin and the contents of words
that no output reads, and nothing else.

A monitor at the macro pins was tried. It was bound into ``fakeram7_256x32``
and counted the reads and writes of both bin memories, to be compared with the
reference model: one read and one write for each vote, and one readout read for
each written word. The design check refused the bench, because the bench may not
reach inside the design, and a ``bind`` counts as doing so:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/kampala_memory_monitor.sv:32 bind fakeram7_256x32

Built outside the bench, with the mutated RTL of the mutants check, the monitor
passed on the unmutated design and caught the mutant:

.. code-block:: text

   unmutated   bin memory accesses: 376 and 224 writes, 692 and 416 reads, for 376 and 224 votes into 316 and 192 words
   mutant 18   bin memory accesses: 1068 and 224 writes, 0 and 416 reads, for 376 and 224 votes into 316 and 192 words

The monitor and its test were taken out of the bench again. Sign-off's bench
rules leave no other place to observe the macro pins, so the mutant survives.

Neighbor-map guard
------------------

With ``~read_enable`` stuck at 1, a pending configuration request would be
performed in a cycle where the builder reads, at the builder's address. The
register decode performs a tree or map access only while ``IDLE`` is 1, so
``RUN`` is 0, the intake stands between events and no event is held. The
builder reads the map only for hits of a held event, so ``read_enable`` is 0
whenever a request is pending, and the guard never acts. No port and no macro
pin changes. The mutant is equivalent in the whole design, but the proof of
sign-off takes the neighbor map alone, with its inputs free, and there it is
not. The closest existing test is the registers test, which reads the map while
the events taken before ``RUN`` was cleared are still being scored. Those reads
are refused until ``IDLE`` rises and performed after it.

Register-port withdrawn flag
----------------------------

``withdrawn`` is set when the request level falls while the core still performs
an access, and that access then ends without an acknowledge. With
``access_busy`` stuck at 0 the flag is never set. If a new request rises before
the old access ends, the old ``access_done`` then acknowledges the new request
with the old read data, and the new access is never performed. The request
level has to fall and rise again within one core access for this. A register
reset keeps the level low for at least one ``clk_reg`` cycle (10 ns), and the
longest core access, a tree or map read, takes six ``clk_core`` cycles (6 ns).
At 1.0 GHz the path cannot be reached.

A new test, ``crossing``, cuts a map commit (word 3 of a free row) with a
one-cycle register reset at 16 ``clk_reg`` offsets. The next request, a read of
``BIN_THRESHOLD``, is raised while the register side is still in reset. The test
checks the read data and that the commit is performed once, or not at all
without an acknowledge. At 1.0 GHz it passes with and without the mutant:

.. code-block:: text

   map commits cut by a register reset: 16 performed, 6 of them unacknowledged, 0 dropped
   BENCH PASS

To see where the path becomes reachable, a copy of the test switched
``clk_core`` to a longer period after the memories were loaded (seed 5).

.. list-table::
   :header-rows: 1

   * - ``clk_core`` period
     - unmutated (failing offsets)
     - mutant 106 (failing offsets)
   * - 1, 3, 4, 5, 6, 7 and 8 ns
     - pass
     - pass
   * - 8.5 ns
     - pass
     - 0, 3
   * - 9 ns
     - 3
     - 3
   * - 9.5 ns
     - pass
     - 0, 4
   * - 10 ns
     - 4
     - 0, 4
   * - 11 ns
     - pass
     - 0, 1, 4
   * - 12 ns
     - 5
     - 0, 1, 5
   * - 20 ns
     - 10 to 13
     - 3 to 7, 10 to 13

From about 9 ns on, the unmutated port fails as well. An access that finishes
just before the reset acts raises ``ack_level``, which stays high until the core
sees the request fall. At these periods that takes more than two ``clk_reg``
samples, so the register side takes the stale acknowledge for that of the next
request, which then returns 0. The mutant is caught only where the port already
fails, and so no test at a clock ratio that the port supports catches it. The
slow-clock copy is not part of the bench.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - before, default draw
     - 29 of 30
     - 18 of 20
     - 18, 91, 106
   * - with ``crossing``, default draw
     - 29 of 30
     - 18 of 20
     - 18, 91, 106
   * - with ``crossing``, ``--seed 7``
     - 29 of 30
     - 20 of 20
     - 27

Both runs passed the check. With the new run in place, the mutants of the
default draw are the same, and ``crossing`` passes with each of the three
survivors switched on (``+signoff_mutant=18``, ``91`` and ``106``). In the
draw of seed 7 one mutant survives:

.. code-block:: text

   27,all,survived,,rtl/core_registers.sv:105: u_core_registers.access_done stuck at 1

It belongs to the same crossing as mutant 106. The core then acknowledges an
access in the cycle after ``access_valid``, up to five ``clk_core`` cycles early,
before a memory read has returned its data. The register side takes the
acknowledge only after two ``clk_reg`` samples and loads ``reg_rdata`` then, by
which time the read has finished, so at 1.0 GHz no port changes. A core reset
in that gap clears ``ack_level`` before a second sample can see it, and the
request is performed again after the reset as before. No test was tried for it.

The five bench runs take 38.0 s together (6.6, 5.4, 8.6, 9.9 and 7.5 s, run two
at a time). The ``crossing`` run adds 5.4 s, most of it the shared load of the
trees and map. ``make sim TESTS=crossing`` passes as well.

Open
----

The interface gives ``clk_core`` as 1.0 GHz and ``clk_reg`` as 100 MHz, but
states no lowest ratio between them. The slow-clock copy shows that the
register port's reset outcomes hold only while ``clk_core`` is well above
``clk_reg`` (periods up to 8 ns pass here, 9 ns fails). The gatesim check passed
with the new run (10 of 10 items, every run from all four starts on both
netlists). Coverage was not run.

Draw of seed 31
---------------

A draw with seed 31 met its bars and left four survivors:

.. code-block:: text

   2,all,survived,,"rtl/halo_store.sv:71: u_halo_store.halo_row[44].halo_wire[0].value[13] inverted"
   5,all,survived,,rtl/clock_gate.sv:8: ... clk inverted at pin CLK of u_halo_store.halo_row[67].halo_wire[2].u_gate.u_cell
   93,control,survived,,"rtl/feature_builder.sv:316: 'last_layer & (row_bank[2] == 2'(bank))' stuck at 0, in the logic of u_feature_builder.bank_exists"
   106,control,survived,,"rtl/halo_store.sv:100: u_halo_store.read_enable stuck at 1 in 'read_enable & (read_layer < 5'(LAYERS))', in the logic of u_halo_store.read_row"

Mutant 2 inverts bit 5 of the charge that the west halo holds for wire -4 on
layer 20 in events of odd parity. The edges test fills both halos in an event of
each parity, but with random trees no node decided on that bit for the hits
that read it, so no score changed. The edges test now ends with a halo pass. It
loads 64 trees that each quantize one feature, four trees to a feature with
thresholds two apart, so that a hit scores the sum of its 16 features halved,
and it loads edge-group map rows whose descriptors reach the four halo wires of
the own layer (charge and drift) and of the layers above (charge) and below
(drift). Four events then carry own hits on wires 0 to 3 and 28 to 31 of every
layer and both halos full, two of each parity, with every hit voting and every
bin sent. Any change above bit 0 of a halo field, or of an own field that a hit
at the edges reads, moves a score, and the model checks every trigger word. The
pass restores the random trees and map rows before the neighbors test runs.

Mutant 5 clocks one halo clock gate on the inverted clock. The gate then latches
its enable while ``clk_core`` is high and opens on the falling edge, so the wire
takes the same link value half a cycle early. The halo of a parity is read only
after both neighbors' ``end`` for that parity, and no hit of that parity
arrives again before the release, so no read sees the difference. It cannot
show at a port in functional mode.

Mutant 93 lets a hit on layer 23 read bank 0 for the missing layer above. The
occupancy row for layer 24 is forced to 0, so the data that returns is masked
before it reaches the window, and the halo read of that step is gated on its
own. What remains is one extra builder read of bank 0, which takes the bank
from the intake for a cycle. The interface fixes neither the cycle in which a
hit is written to the hit map nor the delay of the link word that follows, so
this cannot show at a port either.

Mutant 106 keeps the halo read row and the read flag loading on every cycle. A
halo word is loaded into the window only in the cycle after a read that the
builder requested, and in that cycle the row and flag are the same as
unmutated. Out-of-range layers still read as zero. It cannot show at a port.

The halo pass was written after the release run of 1.0 and is not part of that
release. With it, the draw of seed 31 catches mutant 2 (``BENCH FAIL: 16 checks
failed`` in the edges run) and leaves mutants 5, 93 and 106, and the unmutated
bench passes. The edges run now takes about 21 s alone, so the five runs take
about 58 s together on a loaded machine, over the 40 s that sign-off suggests;
gatesim and mutants run slower for it. The pass also moves the random traffic
of the neighbors and random tests that follow it in that run.

.. code-block:: text

   signoff run ... --only mutants --seed 31 -j 5    PASS, 563 s
   survivor 5 (all): ... u_halo_store.halo_row[67].halo_wire[2].u_gate.u_cell
   survivor 93 (control): ... u_feature_builder.bank_exists
   survivor 106 (control): ... u_halo_store.read_row

On the final layout with the halo pass, sign-off's design, bench, coverage,
gatesim and default mutants checks passed (``--only
design,bench,coverage,gatesim,mutants``): the default draw left the same three
survivors as before (18, 91 and 106 of that draw), and gatesim passed every
run from all four starts on both netlists.


Six lanes
---------

The derivative's default draw is the same as the released slice's, because
the draw follows each expression's text and the lane count changes none. At six
lanes it caught 29 of 30 over all modules and 18 of 20 in control logic, in a
run of its own (``--only coverage,mutants``) and again in the recorded whole
run. Mutant 8 was proved to change no output and mutant 103 was set aside as a
change of a memory's idle pins, both redrawn. The survivors are 18, 91 and
106, with the same places and changes as above, and the reasons above hold at
six lanes, so no new test was needed.
