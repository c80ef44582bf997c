Kampala-BDT specification
=========================

Kampala-BDT is one sector slice of a drift-chamber trigger. It reads 24 layers
by 32 wires, scores every hit with an ensemble of 64 boosted decision trees and
votes the scores of good hits into helix-ring candidate bins. Eight slices side
by side cover the chamber, and each exchanges its edge wires with the slice to
the west and to the east. The block is built flat on ASAP7 with the metal stack
cut at M7 and runs at 1.0 GHz. It holds nine SRAM macros and about 55,000 cell
instances. The top module and the sign-off level are both ``kampala_bdt``. A
six-lane derivative is built from the same RTL as a second sign-off level,
``kampala_bdt_6lanes`` (section Six-lane derivative). ECO 1, a per-event limit
on the bin words sent, is made on the final layout of each as the levels
``kampala_bdt_eco1`` and ``kampala_bdt_6lanes_eco1`` (section ECO 1: bin limit
per event). ECO 2, a bit for each side that makes the slice treat that
neighbor as absent, is the level ``kampala_bdt_6lanes_1g2_eco2``, laid out
anew in the slot of the speed grade ``kampala_bdt_6lanes_1g2`` (sections Speed
grade and ECO 2: neighbor off).

The ports, registers, word formats and the outcome of every request that can
meet another are defined in the Kampala-BDT interface. This document describes
how the slice produces that behaviour and how it is laid out.

Units and data flow
-------------------

A hit enters from the south, is written into the hit map of its event and, if it
lies on an edge wire, is sent to the neighbor on that side. Once an event is
complete in this slice and both neighbors have sent their edge hits for it, the
feature builder gathers 16 features for each hit and hands it to a free lane.
The tree engine passes all 64 trees through the lanes, and the ring accumulator
votes the score of every hit over the hit threshold into the bins of its event,
then sends the bins over the bin threshold north on the trigger output.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - unit
     - function
     - storage
   * - ``hit_intake``
     - hit port, 8-entry FIFO, event numbering, drops, hit-map writes, edge hits and end marks to the links
     - 8 x 32 flops
   * - ``hit_map``
     - three banks (bank = layer mod 3), double-buffered by event parity, occupancy flops
     - 3 x ``fakeram7_128x64``, 2 x 768 flops
   * - ``neighbor_link``
     - one for each side: pin registers, credits for the neighbor's halo buffers, end marks received
     - flops
   * - ``halo_store``
     - the neighbors' four edge wires on every layer, both sides, double-buffered
     - 6,144 flops
   * - ``feature_builder``
     - takes ready events in order, reads the window, builds features and ring phi, dispatches to the lanes
     - window registers
   * - ``neighbor_map``
     - feature descriptors of every wire group, and the ring table
     - 1 x ``fakeram_256x128``
   * - ``tree_memory``
     - 64 tree words of 768 bits, staging register for loads
     - 3 x ``fakeram7_64x256``
   * - ``tree_engine``
     - tree address sequencer, tree word, shadow and active lane slots
     - 768 + 384 flops, 2 x 128 flops a lane
   * - ``score_lane``
     - one for each of ``LANES``: 31 node compares, path and leaf select, accumulation
     - 31 decisions, 19-bit sum that starts at minus the hit threshold
   * - ``ring_accumulator``
     - vote queue, read-modify-write of the bins, readout, trigger port
     - 2 x ``fakeram7_256x32``, 2 x 256 written-word flops
   * - ``register_port``
     - four-phase port on ``clk_reg``, handshake into ``clk_core``
     - pin registers, held write flag, address and write data, read data
   * - ``core_registers``
     - control, thresholds, counters and the memory configuration ports on ``clk_core``
     - flops

Every macro sits behind a wrapper (``sram_128x64``, ``sram_256x128``,
``sram_64x256``, ``sram_256x32``), and so do the clock gate (``clock_gate``, an
``ICGx1_ASAP7_75t_L``), the two-flop synchronizer (``sync_cell``) and the reset
synchronizer (``reset_sync``). The package ``kampala_pkg`` holds ``LANES`` and
the field positions.

Hit map
~~~~~~~

The hit map keeps 16 bits for every wire (the charge and ``drift[11:4]``), four
wires to a 64-bit word, wire k of a group in bits 16k+15 to 16k. Layer L is kept
in bank L mod 3 at word ``{parity, L/3, wire/4}``, so the layers L-1, L and L+1
of a hit always lie in three different banks and are read together. Two sets of
768 occupancy flops, one for each parity, mark the wires that hold a hit of the
event. A buffer is emptied by clearing its occupancy flops in one cycle, so the
macros are never cleared.

A hit whose 64-bit word holds no other hit of the event is written blind in one
cycle. Only a second hit in the same word needs a read-modify-write. Builder
reads have priority on the banks, and the FIFO and ``hit_ready`` absorb the
cycles that the intake loses to them and to its own read-modify-writes, so the
intake takes one hit per cycle at its peak and keeps up with scoring on average.
The drops of the interface (layers 24 to 31, a second hit on a wire) are decided
from the layer field and the occupancy flops before any write.

Event buffers and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Every event uses one buffer of each kind for its parity: the hit-map buffer and
occupancy flops of this slice, and the halo buffers into which both neighbors
write their edge hits. The same parity is used again two events later, so the
buffers form an ordering protocol between three slices and within the slice. Its
rules, which the protocol models check, are these:

* The intake starts an event of parity p only when its own builder has
  released parity p and it holds the credit for parity p from both neighbors.
  Starting the event spends both credits. An empty event follows the same rule,
  because the neighbors' edge hits of that event still land in this slice's
  halo buffers.
* The intake sends every edge hit of the event before the event's end mark on
  the same link. A hit and an end mark may share one link word.
* An event is ready once its ``event_end`` word has been processed and the end
  marks of its parity have arrived from both neighbors. The builder takes ready
  events in event order.
* When the builder has handed the last item of an event to a lane, it clears
  the occupancy flops and the halo valid bits of that parity and the two end
  marks received, marks the parity released and sends a release of that parity
  on both links, all in the same cycle.
* A release from a neighbor returns that neighbor's credit. Every slice holds
  all four credits after a core reset.

A neighbor can therefore be at most two events ahead of this slice's builder,
and a halo buffer is never written while the builder reads it. The halo store
holds wires -4 to -1 from the west neighbor and 32 to 35 from the east neighbor,
for every layer and both parities, with a valid bit for each wire.

Feature builder
~~~~~~~~~~~~~~~

For a hit on layer L and wire group g the builder reads groups g-1 to g+1 of the
three banks in three cycles, which gives a window of three layers by twelve
wires. Wires outside the slice come from the halo store, and missing layers and
empty wires read as zero. In the same cycles it reads neighbor-map row ``{L,
w[4:2]}`` for the 16 descriptors and ring-table row 192 + L for the four ring
offsets. The feature and descriptor formats are those of the Kampala-BDT
interface. The builder dispatches the 16 features, the event number, a last flag
and the four phi values to a free shadow slot of the tree engine. An empty event
is dispatched as an end token, which takes a lane slot and produces no vote. To
keep every lane busy the builder must average better than one hit every 64 /
``LANES`` cycles, that is one in eight at eight lanes.

Trees and the tree engine
-------------------------

The tree format follows Section III (Algorithm Realization) of
Machine-Learning-Based Readout Channels for Multiple-Actuator Data Storage
Systems. Every tree is a complete binary tree of depth 5, and all trees share
one structure, so no structure memory is needed. Node 0 is the root, the
children of node n are 2n+1 and 2n+2, nodes 31 to 62 are the leaves, and a node
passes the hit right when the selected feature is greater than its threshold. A
hit's score is the sum of its 64 leaf scores. The layout of the 768-bit tree
word is given in the Kampala-BDT interface. Macro m of the tree memory holds
bits 256m+255 to 256m.

Each lane holds one hit while all 64 trees pass, one tree every cycle, so a pass
lasts 64 cycles and scores ``LANES`` hits. Every lane compares all 31 nodes at
once, and the path through the tree then selects one of the 32 leaves.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - stage
     - work
     - registers
   * - S0
     - tree address counter
     - 6 bits, valid, first and last of pass
   * - S1
     - macro read, tree word registered at the macro pins
     - 756 (bits 767 to 756 are not stored), valid
   * - S2
     - in every lane, 31 feature selects (16:1 of 8 bits) and compares
     - 31 decisions a lane, leaf scores delayed once (384, one copy for all lanes)
   * - S3
     - path select and 32:1 leaf-score select
     - 12 bits a lane
   * - S4
     - accumulate
     - 19 bits a lane

The score is added in the fifth cycle after its tree address. Each sum starts
at minus ``HIT_THRESHOLD`` and so ends as the score's excess over it, in 19
bits, which leaves the ring accumulator no subtraction. A change of the
threshold acts from the next pass. The requirement
allows six, so one stage is held in reserve for a copy register of the tree word
if the placed broadcast does not meet S2 timing.

A pass starts at a pass boundary when at least one shadow slot is
full, either all ``LANES`` slots are full or no dispatch is offered, and the
vote queue is empty. At the start the shadow slots become the active slots, so a
pass follows the last one without a gap while the builder fills the shadow slots
again. The first and last marks of a pass travel with the tree word, so the
active features change and the sums restart exactly when the first tree of the
new pass reaches each stage. The only hold is at a pass boundary, where the
sequencer waits and sends valid = 0 down the pipeline, so no stall enable fans
out to the lanes. Every lane carries the event number and last flag of its item,
so a pass may hold hits of several events.

Ring accumulator and readout
----------------------------

A hit whose score is greater than the hit threshold votes its excess into four
bins, one for each curvature class, at the phi positions that the builder
computed. The 512 bins of an event are 16-bit and saturating, two to a 32-bit
word of a ``fakeram7_256x32``, word ``{class, phi[6:1]}`` and bin 16 phi[0] + 15
to 16 phi[0]. Each event parity has its own bin memory. A set of 256
written-word flops for each memory marks the words that hold votes of its event,
and a word that is not marked reads as zero, so the memories are never cleared.

When a pass ends, the sums of its lanes become final about six cycles after its
last tree address. They enter the vote queue, one entry for each lane, only when
the queue is empty. Until then they stay in the lanes, and because a pass starts
only while the queue is empty, no later pass can restart the lanes under them.
The queue and the lanes together hold the two passes that can be in flight. An
entry holds the event number, the last flag, the vote value and the four phi
values, and the last flag serves as the event's end mark.

The queue is taken in order, one vote every two cycles (a read and then a write
of the bin memory). An entry without a vote costs one cycle. A vote or end mark
of event E waits while its bin memory still holds event E-2, that is until the
readout of E-2 has sent its end word. An event's memory is closed by its end
mark once the write of its last vote is done, and its readout starts from a
closed memory, in event order. Since the lanes are filled in dispatch order and
the queue in lane order, the queue is in event order, and so the readout order
follows from the queue order as well.

The readout visits only the marked words in ascending order, sends each bin over
the bin threshold and then the event's end word, and clears the marks. An empty
event sends its end word alone. The readout of E runs on its own memory while
the votes of E+1 go to the other, so the full rate holds while each readout
(words visited plus output stalls) fits within the scoring time of the next
event. ``trig_valid`` and ``trig_data`` come from flops at the pins, fed from a
short output queue.

Event numbers are six bits. An event without votes still passes through every
stage as an end token and an end mark, so the E-2 rule holds it back like any
other, and a stalled output stops the intake. The table counts the events that
can stand in the slice at once, from the intake's pin register to the trigger
output register, when every event is empty and the output stalls.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - stage
     - events
   * - pin register and FIFO (``hit_ready`` leaves room for both)
     - 8
   * - decode stage, waiting for a buffer
     - 1
   * - hit map and halo buffers, one event a parity
     - 2
   * - shadow slots
     - ``LANES``
   * - lanes and vote queue, two passes
     - 2 ``LANES``
   * - bin memories, one event each
     - 2
   * - output queue and output register
     - 5

The sum, 18 + 3 ``LANES``, is 30 at four lanes and 42 at eight, below the 64 event numbers, so an event number never meets a live event of the same number
and the E-2 comparison is exact. ``core_registers`` counts the events held
(incremented by an ``event_end`` word at the pins, decremented by an end word
on ``trig_*``) for the ``IDLE`` status, and an assertion holds the count to
this sum. The sum is reached when every stage fills at once. For that the
neighbors must return their credits faster than the lanes take events (one
every 64 / ``LANES`` cycles), so that the builder fills every pass, and the event that waits for E-2 at the head of the vote queue must be the
first of its pass, or the queue holds fewer than ``LANES`` entries. The
bench run ``held+idle`` floods the slice with empty events behind a stalled
output and starts the stall at ``LANES`` successive end words, so that one of
the stalls meets a pass boundary at the head of the queue. At four lanes the
four stalls held 28, 27, 30 and 29 events, with ``hit_ready`` at 0 while 30
were held. The run ``+test=stall``, whose neighbors release each event after a
build time of their own, reached 23.

Throughput
~~~~~~~~~~

A pass scores ``LANES`` hits in 64 cycles. Its votes need 8 x ``LANES`` port
cycles of the bin memories, and the queue is loaded about six cycles after the
pass ends, so a pass follows the last one without a gap while 8 x ``LANES`` + 6
is at most 64. That holds up to seven lanes. At eight lanes each pass waits
about six cycles at its boundary, which gives 8 hits in about 70 cycles (about
114 M hits/s) instead of 8 in 64.

The workload of the testbench measures the sustained rate between two pass ends
at least 200 passes apart in the steady state. It finds them by polling
``HITS_SCORED``, which moves only when a pass ends, and prints the rate with the
error of the method. Each end is known to within one read of the register port
(about 100 cycles), which is about 0.2 M hits/s over 500 passes.

Throughput at six lanes
~~~~~~~~~~~~~~~~~~~~~~~

At six lanes a pass scores six hits in 64 cycles, 93.75 M hits/s. The
sustained workload (events of 90 to 110 hits) measured 93.68 +- 0.44 M hits/s
with a pass fill of 0.9992, above the goal of 93.0. Events that long leave many
passes between the end of an event and the first vote of the event two after
it, and lose nothing to the readout. Short and empty events can
lower the rate in two places, the vote queue and the feature builder. The
testbench does not measure either, and the figures below are derived from the
timing of the RTL with ``trig_ready`` high.

The sums of a pass enter the vote queue five cycles after the next pass has
started, and the pass after that starts 64 cycles later only if the queue is
empty by then. The entries of a pass therefore have 58 cycles. An entry with
four votes takes 8 cycles, 9 if it carries its event's end mark, and an entry
without votes takes 1 cycle. A final entry with votes and no end mark leaves
the queue one cycle early, at its last vote. Six voting hits take 47 to 49 cycles,
which leaves 9 to 11 cycles a pass. Every cycle that a pass's entries need
beyond 58 is a cycle that the pass after the next one waits at its boundary. If
the next pass itself started g cycles late, the entries have 58 + g cycles, at
most 63.

The first vote of event E+2 waits until the readout of E has sent its end word.
That readout starts in the cycle after E's end mark leaves the queue, once the
readout of E-1 has ended, and takes R cycles. It issues a read only while the
output queue can take two bin words from every read in flight, so it visits two
written words every three cycles. For W words visited, R is 3W/2 + 2 (rounded
up) when no bin is sent, about 2W + 1 when every word sends one bin and about
2.5W + 1 when every word sends two. Each cycle in which ``trig_ready`` is low
while a bin word waits adds up to one cycle. An event without votes takes one
cycle.

.. list-table::
   :header-rows: 1

   * - words visited
     - R, no bin sent
     - R, one bin a word
     - R, two bins a word
   * - 4
     - 8
     - 9
     - 11
   * - 20
     - 32
     - 41
     - 51
   * - 36
     - 56
     - 73
     - 91

When the end of E and the first hits of E+2 lie in one pass, with h voting hits
of E+1 between them, the queue needs 40 + R - 8h cycles for that pass, and the
pass after the next one waits R - 18 - 8h cycles at its boundary, or up to two
cycles more when the pass also holds an end mark of E+2. When E's last hit
closes one pass and an empty E+1 and the hits of E+2 open the next, the wait is
about R - 34 cycles. The full rate therefore needs R of at most 18 + 8h.
With an empty E+1 (h = 0) only events that visit at most ten words, with no bin
sent, meet this. Nine hits whose 36 votes fall on 20 words give R = 32 with no
bin sent, or 51 with two bins sent from each word, and the pass after the next
one waits 14 or 33 cycles. Nine hits on random layers and wires visit about 33 words. An event of
nine hits after another of nine hits loses nothing, because the 73 queue cycles
of E+1 cover a readout of up to 73 cycles.

For events of one hit the vote queue loses nothing. Six of them take 54 of the
58 cycles, and a readout of four words (8 or 9 cycles) ends before the 9 queue
cycles of the next event. Their rate is set by the feature builder. It scans an
event's occupancy rows one layer a cycle up to its last occupied layer L, hands
the hit to a lane ten cycles after the scan ends, and only then releases the
event's buffers to the event two after it. That event then starts at the intake
one cycle after the release, is ready three cycles later and is scanned next. Two
events of one hit on layer L therefore take L + 17 cycles, and the scans alone
take L + 3 cycles an event, so an event takes the larger of (L + 17) / 2 and
L + 3 cycles. Six lanes stay busy only with hits on layers 0 to 4. With hits on
random layers an event takes about 16.5 cycles, 3.9 a pass.

The table gives the rate for streams that repeat one pattern, with every hit
voting and ``trig_ready`` high. The rows of 20 words assume hits on layer 0.
Hits on higher layers lengthen the builder's scan and lower those rates, to
about 70 M hits/s for the first row of 20 words with hits on layer 12, against
78, still within the 61 to 78 M hits/s of the rows of 9 hits and an empty
event in turn. The bound is the rate at which the lane slots are filled,
because an empty event takes a slot as its end token.

.. list-table::
   :header-rows: 1

   * - stream
     - words visited an event
     - bins sent
     - bound (M hits/s)
     - rate (M hits/s)
   * - workload, 90 to 110 hits, 45% of hits vote
     -
     - 40% of bins
     - 93.75
     - 93.68 +- 0.44, measured
   * - events of 9 hits
     - up to 36
     - none, or one a word
     - 93.75
     - 93.75
   * - 9 hits, empty, in turn
     - 20
     - none
     - 84.4
     - 78
   * - 9 hits, empty, in turn
     - 20
     - two a word
     - 84.4
     - 69
   * - 9 hits, empty, in turn
     - about 33
     - none
     - 84.4
     - 68
   * - 9 hits, empty, in turn
     - about 33
     - one a word
     - 84.4
     - 61
   * - 9 hits, empty, 9 hits, repeated
     - 20
     - none
     - 88.8
     - 85
   * - 9 hits, empty, 9 hits, repeated
     - about 33
     - none
     - 88.8
     - 78
   * - events of 1 hit, layers 0 to 4
     - 4
     - any
     - 93.75
     - 93.75
   * - events of 1 hit, layers 0 to 11
     - 4
     - any
     - 93.75
     - 85
   * - events of 1 hit, random layers
     - 4
     - any
     - 93.75
     - 60

No run of the testbench measures these streams, because its only rate
measurement is the workload's. A copy of the testbench with such a stream,
run once outside sign-off and not kept, agreed with the figures within 4%
(run record Throughput of the six-lane derivative). Output stalls lengthen the
readouts that send bins and lower the rates with short events further.

Memory loads
------------

``RUN`` stops the intake at the next event boundary and nothing else, so every
event taken is scored and read out. The register port reaches the tree memory
and the neighbor map, and writes the two thresholds, only while the slice is
idle, that is while ``RUN`` is 0, the intake stands between events and the
count of events held is 0. Any other such access is refused with
``ACCESS_ERROR``, also with ``RUN`` at 0 while events are held. An event is
therefore scored with one set of trees, one neighbor map and one pair of
thresholds, although the engine reads the hit threshold at every pass start and
the ring accumulator reads the bin threshold at every readout word. The intake's
pins are registered, so it cannot see in time whether the word taken at an edge
ends its event. With ``RUN`` at 0 inside an event it therefore raises
``hit_ready`` only in a cycle after one in which it was 0. Each 256-bit tree row and each
128-bit map row is assembled from 32-bit writes in a clock-gated staging
register (256 bits in ``tree_memory``, 128 bits in ``neighbor_map``) and stored
by the write of its last word, so the macros need no write mask. A read performs
a macro read and returns the addressed 32 bits. A refused access is
acknowledged like any other, as the interface states, so the port never hangs.

Clocks, resets and modes
------------------------

``clk_core`` (1.0 GHz) clocks every unit except the register side of
``register_port``, which runs on ``clk_reg`` (100 MHz). The two clocks are
asynchronous. The request and acknowledge levels (``request_level``,
``ack_level``) cross through ``sync_cell``, and so does the core's reset state
into ``clk_reg``. The write flag, address and write data cross from registers
of their own, ``write_held``, ``address_held`` and ``write_data_held``. They
are loaded from the pin registers at the ``clk_reg`` edge that raises
``request_level``, from the sample of ``reg_req`` on which the request rests,
and keep their value until a later request is taken. The core copies them when
it starts the access. The pin registers are reloaded at every ``clk_reg`` edge
and do not cross. The core holds the read data from the end of one access to
the end of the next, and ``clk_reg`` takes it only after the synchronized
acknowledge.

``rst_core_n`` and ``rst_reg_n`` are asynchronous inputs, and each passes
through its own ``reset_sync``, so assertion and release are both synchronous to
the domain. No ASAP7 scan flop has an asynchronous reset, so every other flop
has a synchronous reset or none, and datapath registers have none. A
``reset_sync`` is a two-flop synchronizer followed by the reset register, so a
reset acts three edges after it is asserted. The synchronizer's output is the
value that the reset takes at the next edge, and ``hit_ready``, ``trig_valid``,
the link valids and ``reg_ack`` are computed from it. The first stage feeds
nothing but the second, as a synchronizer must. They are plain flops at
the pins and are 0 in every cycle in which the logic behind them is in reset.

Reset of the core alone
  Every control register, counter, FIFO, credit, queue and event number of the
  core returns to its reset value, and every hit, vote and trigger word held in
  the slice is lost. The memories keep their contents, and so do the staging
  registers of the tree memory and the neighbor map, which are datapath
  registers. A row whose first words were written before a core reset and the
  rest after it stores all of them. ``hit_ready``, ``trig_valid`` and both
  link valids are 0, and link words that the pin registers sample during the
  reset are dropped. The core's reset state reaches ``clk_reg`` through a
  ``sync_cell``, so the register side sees it at the third ``clk_reg`` edge
  after the reset takes effect at the earliest. From that edge until the
  synchronized state falls it holds ``reg_ack`` low and takes no new request.
  An acknowledge confirmed at the first or second edge belongs to an access that
  the core performed before the reset. The core detects a request by its
  level, and neither the request's ``sync_cell`` nor the held registers have a
  reset, so a request pending across the reset is performed once after it, on
  the registers as reset, and an access acknowledged at the first or second
  edge is performed again if the core still sees its level after the reset. A
  request acknowledged before the reset took effect has already lowered its
  level, so after a core reset of at least one ``clk_reg`` period it is not
  performed again. If the host still holds it, ``reg_ack`` falls at the edge
  at which the register side sees the reset and stays low until ``reg_req``
  falls, because ``port_done`` follows ``reg_req``.

Reset of the register side alone
  The register side returns to idle. ``reg_ack`` is forced low at the edge at
  which the reset takes effect, from ``reg_reset_next``, so it is 0 in every
  cycle of the reset. The core, its registers and all traffic go on. The reset
  clears ``request_level``, which withdraws a request that has not been
  acknowledged. The core drops such a request if it has not started it, and
  otherwise finishes it without an acknowledge (``withdrawn``) or lowers the
  acknowledge that it has raised. The held registers keep the access as
  sampled with ``reg_req``, so a cut request is performed once or not at all,
  never with what the bus carried after ``reg_req`` fell. After the reset the
  register side takes a new request once the acknowledge that it sees is low.
  The minimum width of ``rst_reg_n`` (Kampala-BDT interface, Resets) keeps
  ``request_level`` low until the core has seen it fall and the acknowledge of
  the cut access has fallen on the register side as well.

No port accepts a transfer while the logic behind it is in reset. The outcomes
at the pins, including the first cycle after each reset, are listed in the
Resets section of the Kampala-BDT interface.

The eight slices share one core reset, but each synchronizes it on its own, so
two neighbors may leave reset one cycle apart. A word sent in that cycle would
be dropped by the neighbor, and the lost end mark would stop both slices. No
link word may therefore leave in the first two cycles after the core reset ends.
The intake meets this by construction, since a hit or end word passes the pin
register, the FIFO and the decode stage before it reaches the link register.

Modes and scan
~~~~~~~~~~~~~~

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0 and
the clocks run at their own rates. In ``shift``, ``scan_en`` and ``scan_mode``
are 1 and both clocks run at 100 MHz. ``scan_mode`` is read nowhere in the
block. All three stages of each reset synchronizer lie on the chains, so capture
controls the resets without a bypass.

Every flop is on a chain. Each plain flop is a ``DFFHQN*`` after synthesis and
is swapped for the ``SDFH*`` of the same drive as the first step of the
floorplan stage, before the core is sized. There are 16 chains on ``clk_core``
and one on ``clk_reg``. They are stitched by location after the first global
placement, never mix clocks and have balanced lengths within each clock. The
scan ports stand in the RTL from the start, with ``scan_out`` tied low until
stitching.

Clock gates (``ICGx1_ASAP7_75t_L`` behind ``clock_gate``, test enable on
``scan_en``) gate the lane shadow features, the tree word, the halo buffers, the
staging registers, the vote queue and the register file.

Floorplan
---------

The outline is a rectangle of 1.5:1, long east-west, sized at 52% utilization
counting the macros and the cell area after the scan swap. The swap adds 0.073
um2 to every flop (``SDFHx1`` against ``DFFHQNx1``), which on about 11,000 flops
moves utilization by about 2.7 points, so it must come before the sizing. The
outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 22 20

   * - memory
     - macro
     - count
     - size (um)
     - area (um2)
   * - tree memory
     - ``fakeram7_64x256``
     - 3
     - 33.25 x 46.80
     - 4,668.3
   * - neighbor map
     - ``fakeram_256x128``
     - 1
     - 16.72 x 84.00
     - 1,404.5
   * - hit map
     - ``fakeram7_128x64``
     - 3
     - 16.72 x 21.60
     - 1,083.5
   * - bin memories
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - 702.2
   * - total
     -
     - 9
     -
     - 7,858.5

With the first estimate of about 8,000 um2 of cells, the core is (7,858 + 8,000)
/ 0.52 = 30,500 um2, about 214 x 143 um. The cells then fill about 35% of the
area that the macros leave, which leaves room for the broadcast and the
buffering it needs. The floorplan stage sizes the core from the measured areas,
on the row and track grids.

Measured size and lane count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LANES`` and the instance count were set from the first synthesis and the
first placements of the full design, which took six and four lanes through
detailed placement with the same scripts. Placed cells leave out taps, fill
and macros.

.. list-table::
   :header-rows: 1

   * - quantity
     - planned
     - 6 lanes
     - 4 lanes
   * - synthesized cells
     -
     - 57,361
     - 50,584
   * - placed cells
     - about 48,000
     - 62,941
     - 54,985
   * - cell area after the scan swap (um2)
     - about 8,000
     -
     - 9,279

Four lanes come nearest the planned count, and ``LANES`` is 4 (62.5 M hits/s).
The planned size is corrected to about 55,000 placed cells rather than cutting
function. The difference lies in two units that the plan sized by their flops
alone: the halo store's read port, about 5,000 cells for a random read of 6,144
flops, and the ring accumulator's search of its 512 written-word flops, about
5,900 cells. With the larger cell area the core at 52% is 221.076 x 149.040 um
(1.48:1), and the die 225.396 x 153.360 um. This outline was fixed at the RTL
freeze, and the floorplan takes it from the settings, so a later RTL change
moves only the utilization (52.11% after the change of ``RUN`` and ``IDLE``,
52.03% after the threshold change of design review row R13, in release 1.0, and
52.14% with the register port's held access registers).

Regions
~~~~~~~

Every macro has its pins on one edge (west in R0). Each is turned R0 or MY to
face the logic it serves, and none is rotated by 90 degrees.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - region
     - content
   * - north band
     - The three tree memories in a row, R0, each with a pin channel on its west
       side that holds its 256-bit slice of the tree word register. The two bin
       memories at the north-east corner face each other across one channel
       that opens south to the ring logic. The register port fills the
       north-west end, about 41 um wide.
   * - middle band
     - The lanes under the tree memories. The tree word runs south from the pin
       channels. No fence keeps the lanes apart, and the placer interleaves
       their flops over the whole band, so that each tree-word bit reaches its
       node compares in every lane within a short distance.
   * - south band
     - The hit-map banks centred on the south edge, the first two facing each
       other across one channel and the third facing its own, with the intake
       and the hit pins at these channels. The builder and the halo store lie
       between the banks and the lanes.
   * - south-west
     - The neighbor map, MY, flush with the south and west edges, pins east
       toward the builder.
   * - west and east edges
     - Link registers at the pins, which lie in the band of both edges
       between the neighbor map and the bin memories.

Along the north edge the two bin memories and their channel take 29.7 um, the
three tree memories with their channels 138.6 um, and the halos between them 4.3
um, which leaves the north-west end to the register port.

Pins
~~~~

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, below the straps of M6 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - edge
     - ports
     - pins
     - free length
   * - north
     - ``trig_*`` (34), ``reg_*`` (83), ``clk_reg``, ``rst_reg_n``
     - 119
     - register-port end and bin-memory channel
   * - south
     - ``hit_*`` (34), ``clk_core``, ``rst_core_n``, ``scan_*`` (36)
     - 72
     - about 197 um east of the neighbor map
   * - west
     - ``west_in_*`` (65), ``west_out_*`` (65)
     - 130
     - 20.88 um between the neighbor map and the bin memories
   * - east
     - ``east_in_*`` (65), ``east_out_*`` (65)
     - 130
     - the same 20.88 um as the west

The eight slices abut with no channel between them, so every link pin must
meet its partner in the next slice at the same height, on the same layer and
with the same shape. Bit i of ``west_in_data`` therefore lies level with bit i
of ``east_out_data`` across the slice, ``west_out_data[i]`` level with
``east_in_data[i]``, and the valids pair the same way. The west edge is free
above the neighbor map and the east edge below the bin memories, so both use
the band between the two macros and their halos, from 87.24 to 108.12 um. Its
435 M4 tracks hold the 130 pins of an edge on every third track (0.144 um),
centred in the band. Inputs and outputs alternate from bit 0 at the south end
up to the valids at the north end, so that the link registers of each side sit
next to their own pins. The pin heights are listed in the Kampala-BDT
integration notes, section Link abutment.

The scan pins go in pairs along the south edge, one pair for each
``clk_core`` chain, so that every chain starts and ends near its own pins.

Tree-word broadcast
~~~~~~~~~~~~~~~~~~~

The tree word has 756 used bits, 372 node bits and 384 leaf bits. Each of them
leaves its pin channel and reaches every lane, so the broadcast has 756 x
``LANES`` lane loads (4,536 at six lanes), and inside a lane each feature-index
bit drives the selects of an 8-bit 16:1 multiplexer. The macros block M1 to M4,
so the word runs south out of the channels and not across the memories. A 12.96
um channel offers about 360 M3, 230 M5 and 150 M7 vertical tracks once the
straps are counted, against the 256 bits of its slice. This bus and the feature
selects behind it set the congestion and the critical paths of the block, which
is why the lanes lie directly under the tree memories and why the reserve stage
exists.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5 and M7 vertical straps and M6 horizontal
straps. The block's supply pins are its M7 straps, fed at their north and south
ends where the chip grid continues. The grid may take at most about 20% of the
M5 to M7 tracks, and no shape may lie on V7, M8, V8 or M9. The macros' supply
bars on M4 are joined to the M5 straps that cross them.

The memories draw about three quarters of the block's current (4.3 mW each at
the typical corner, 1.5 mW of it from the macro allowance), and every one of
them touches the north or south core edge, a few microns from the feeds. A
pair of 0.544 um M6 straps runs along each of these two edges, so that a
memory's current passes from the ends of the M7 straps to the M5 straps over
it at once. The bin memories are 8.36 um wide, less than two M5 pitches, and
carry M5 straps of their own every 2.7 um. Counted over the core from its
shapes, the grid takes 19.0% of the M5 to M7 tracks.

The static drop may be at most 3% of the supply on each rail at the typical
corner, 21 mV of 0.70 V for VDD and for VSS, with the activity of the sustained
workload and 1.5 mW for each macro (13.5 mW in all). The block's share is
counted from the ends of its M7 straps. The drop of the chip grid up to those
ends adds to it and must fit in the chip's own share.

As an estimate, the M5 straps (0.504 um every 6.75 um) and the M7 straps (0.544
um every 5.76 um) in parallel form a vertical sheet of about 2.5 ohm per square
for each net. Fed at both ends over a 147 um by 218 um die with the current
spread evenly, the drop at the middle is about 0.21 ohm times the block current,
so the straps alone reach 21 mV at about 99 mA, or 69 mW. The rails and the via
stacks take their own part, and the figure is checked by the static drop
analysis with the workload's activity.

Timing
------

``clk_core`` has a period of 1,000 ps and ``clk_reg`` of 10 ns, with a setup
uncertainty of 30 ps and a hold uncertainty of 10 ps. Setup and hold must close
in both modes at the slow (SS, 0.63 V, 100 C) and fast corners. Every output
comes from a flop at the pin and every input except ``trig_ready`` goes straight
into one, and no port reaches another combinationally. ``trig_ready`` drives
only the load enable of the trigger output register, because a registered ready
could not tell the block in time whether the word was taken. Port budgets are
counted from the mean clock arrival at the port registers, with minimum delays
of 0 ps, and each port is driven by a ``BUFx4_ASAP7_75t_L`` into 4 fF (links) or
10 fF (others).

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - interface
     - ports
     - outside delay (ps)
     - inside budget (ps)
   * - links
     - ``west_*``, ``east_*``
     - 350
     - 620
   * - hit input
     - ``hit_*``
     - 500
     - 470
   * - trigger output
     - ``trig_*``
     - 450
     - 520
   * - register port
     - ``reg_*`` on ``clk_reg``
     - 4,000
     - 5,970

The inside budget is the period less the outside delay and the uncertainty. For
a pin register it covers only a clock-to-output or a setup time and the wire to
the pin, so those ports have a wide margin. ``trig_ready`` spends its 520 ps on
the load enable of the 33 output flops and the output queue behind them.

The links are stricter than their budget shows. Two abutted slices close only if
one slice's output path and the other's input path, with setup, uncertainty and
the skew between the slices, fit in one period. Each slice therefore keeps its
own link paths within the 350 ps that its neighbor assumes, which leaves 270 ps
for the skew between slices.

The core clock tree has an insertion delay of at most 350 ps at every corner,
because the chip balances all eight slices to that figure and adjacent slices
exchange edge hits on this clock. The cap leaves little room to buffer the link
registers and the hit-map banks, which lie at the edges farthest from the clock
pin. At most 25% of the instances may be SLVT. LVT cells are used first and RVT
cells are allowed.

The sign-off command does not measure every target, so the project's own scripts
measure utilization at the floorplan, the insertion delay at every corner, the
SLVT share, the layer check, the scan chains, and the floorplan and pin-side
targets. The sustained workload of the testbench prints the measured rate and
lane count.

The clock check also holds every ``clk_core`` port register to the offset from
the mean clock arrival that section Port register distance counts, at SS and FF
with the sign-off run's parasitics. A port register is one that an input port
of the links, the hit input or the trigger output reaches through buffers and
inverters alone, or one that reaches such an output port in the same way. Its
offset is its late clock arrival, with the derates of the constraints, less the
mean late arrival over every ``clk_core`` clock pin, the macros' included.
Registers that a port reaches only through logic, such as the trigger queue
behind ``trig_ready``, and the ends of the scan chains are left to sign-off's
clock check and its limit.

Port register distance
~~~~~~~~~~~~~~~~~~~~~~

The chip times the slices against each other through their timing views, so a
port path must fit its budget wherever its register is placed within the
allowed distance of the pin. Counted from the mean clock arrival, the path
consists of the register's offset from that mean, its clock-to-output or setup
time, the cells at the pin and the wire between register and pin. Sign-off's
clock check allows each port register an offset from the mean of up to 5% of
the period (50 ps at 1.0 GHz, 41.6 ps at 832 ps). The derivation counts a
tighter 30 ps, which the own clock check holds at SS and FF at every level.
At SS an
``SDFHx1_ASAP7_75t_R`` takes about 105 ps from clock to ``QN`` and needs up to
45 ps of setup. An output leaves through an inverter or buffer at the pin (about
60 ps into 4 fF and 70 ps into 10 fF), and an input passes its port buffer (32
ps) and, because its minimum delay is 0 ps, about three hold buffers (110 ps at
SS). Where repair sees slack to spare, the wire from a register to its pin is
driven by an x1 cell. That drive alone costs 0.6 ps per um on M4 or M5 (3.1
ps/fF into 0.19 fF/um), and with the wire resistance and the slower edge it
passes on, such a wire costs about 2 ps per um at SS. The link budget is the 350
ps that the neighbor assumes, not the 620 ps of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 20 14 11 11 11 11 11 11

   * - interface
     - path
     - budget (ps)
     - offset (ps)
     - register (ps)
     - pin cells (ps)
     - wire (ps)
     - distance (um)
   * - links
     - output
     - 350
     - 30
     - 105
     - 60
     - 155
     - 77
   * - links
     - input
     - 350
     - 30
     - 45
     - 142
     - 133
     - 66
   * - hit input
     - input
     - 470
     - 30
     - 45
     - 142
     - 253
     - 126
   * - hit input
     - ``hit_ready``
     - 470
     - 30
     - 105
     - 70
     - 265
     - 132
   * - trigger output
     - output
     - 520
     - 30
     - 105
     - 70
     - 315
     - 157

At 1.0 GHz every port register of an interface must therefore lie within 65
um (links), 125 um (hit input) or 155 um (trigger output) of its pin, measured
from the pin to the centre of the register along x and y. The register port
has 4 ns of budget, which no placement within the block can use up, and it has
no such limit. The floorplan check holds the placed design to these figures,
and the speed grade to those derived for 832 ps in section Speed grade.

The floorplan places the port registers by query. Every register that an input
port drives, or that drives an output port, directly or through one buffer or
inverter, joins a region next to the pins of its interface. The region is a
strip 10.8 um deep along the core edge that reaches 5.4 um past the outermost
pins at each end, less the macros and their halos. For the trigger output this
leaves the mouth of the bin-memory channel under the trigger pins, and for the
hit input the part of the bank channel under the hit pins. The regions steer
global placement only and are removed before legalization, like the tree word
channels, so the clock and repair buffers are placed freely. After detailed
placement the registers lie at most 24.9 um (links), 13.7 um (hit input) and
14.2 um (trigger output) from their pins, which leaves 40, 111 and 141 um to the
limits.

Repair margins
~~~~~~~~~~~~~~

The memories have a typical view alone, so every slack on a path that starts or
ends at one is an estimate. The constraints derate the memories by 10% where the
cells get 5%, but the cells slow by a factor of about 1.43 from TT to SS. A bin
memory read of 218 ps that slowed as much would take 312 ps at SS, 72 ps more
than the 240 ps that is timed. Timing repair therefore keeps a setup margin of
75 ps. Without it, the 20 worst setup paths at SS lay between +35 and +70 ps and
the four worst started at bin memory 1, so the margin reaches a few dozen
endpoints, and on the layout it cost no cell area.

Hold at the memory inputs rests on the 50 ps hold time that the view gives for
every corner, and the write data of the tree memories had the least hold slack
at FF. The memory inputs are therefore repaired to a hold margin of 20 ps.
Sign-off's extraction reads up to 5 ps less hold at these pins than the flow's,
and the rest covers a hold time up to 15 ps (30%) longer than the view's. The
other endpoints keep a hold margin of 10 ps, because about 8,300 of them lie
under 20 ps at FF, and a global margin of 20 ps would pad most of them with hold
buffers.

Six-lane derivative
-------------------

The six-lane slice is a second product from the same RTL, at the planned rate
of six hits every 64 cycles (93.75 M hits/s). It has the released slice's top
module, ports, pin edges, link pairing, clocks, modes, port budgets, register
map and resets, and only the lane count, the outline and the tree channels
differ. The four-lane slice stays as released, and the same checkout rebuilds
its synthesized netlist and final DEF with the released hashes.

Build option
~~~~~~~~~~~~

``kampala_pkg`` takes ``LANES`` from the define ``KAMPALA_LANES``, which is 4
unless a design file sets it, and the derivative's own design file sets it to
6. A define is used because the testbench may not override parameters. This
is the only RTL change since the freeze, and it was made for the derivative.
The testbench reads the lane count from ``CONFIG`` and follows it in every
run.

.. list-table::
   :header-rows: 1

   * - item
     - four lanes (released)
     - six lanes
   * - sign-off level and build folder
     - ``kampala_bdt``
     - ``kampala_bdt_6lanes``
   * - design file
     - ``design.json``
     - ``designs/kampala_bdt_6lanes.json``
   * - settings
     - ``flow/settings.tcl``
     - the same, then ``flow/kampala_bdt_6lanes.tcl``
   * - synthesized cells
     - 50,795
     - 57,713
   * - scan flops
     - 14,527
     - 15,423
   * - cell area after the scan swap
     - 9,319.9 um2
     - 10,376.0 um2
   * - core
     - 221.076 x 149.040 um (1.48:1)
     - 228.528 x 153.360 um (1.49:1)
   * - die
     - 225.396 x 153.360 um (34,566.7 um2)
     - 232.848 x 157.680 um (36,715.5 um2)
   * - utilization at the floorplan
     - 52.14%
     - 52.03%
   * - tree memory pin channels
     - 12.96 um
     - 15.12 um
   * - events held at most
     - 18 + 3 x 4 = 30
     - 18 + 3 x 6 = 36
   * - bin memory port per pass
     - 8 x 4 + 6 = 38 of 64 cycles
     - 8 x 6 + 6 = 54 of 64 cycles
   * - throughput goal
     - at least 62.0 M hits/s
     - at least 93.0 M hits/s, 15.5 a lane

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The plan estimated the derivative's cells from the released 9,286 um2 plus
about 1,090 um2 for two lanes, 18,230 um2 with the macros, which gives about
35,060 um2 of core at 52%. The floorplan stage sized the core from the
synthesized six-lane netlist after the scan swap, with the released scripts,
at 228.528 x 153.360 um (35,047 um2). The outline and the RTL were frozen
together after a trial placement, and the floorplan takes the outline from
the derivative's settings.

The bands are those of the released slice. The extra 7.5 um of width goes to
the three tree memories' pin channels, each 15.12 um wide, so that the tree
memories spread with the core and the register port's zone at the north-west
keeps its released width. The bin memories stay at the north-east corner and
the banks on the south edge. The link pins take the same band between the
neighbor map and the bin memories, every fourth M4 track, and the port
registers keep the strips and distances of the released slice.

The reserved broadcast stage was not needed. In the trial placement the
worst tree-word path into a lane's node compares had 97.9 ps of slack at SS
after global routing, above the 75 ps repair margin, so the score is still
added in the fifth cycle after the tree address. The six lanes fan the tree
word out to 4,536 lane loads, and the broadcast raised the use of M6 over the
tree memories and lanes from 33.2% to 35.4% of its tracks (run record Six-lane
trial placement and freeze).

The grid keeps the released pitch, strap widths and feeds at the strap ends,
which the power grid stage finds by query on the wider die. Only the regular
M6 straps start 3.24 um above the core edge, where the released slice starts
them at 5.4 um. On the taller core the released offset puts the last regular
M6 strap where the north edge pair's ``VSS`` strap lies, and the grid
generator then drops that edge strap, which took the derivative's ``VSS`` drop
to 3.04%. The grid stage now fails when an edge pair lacks a strap. At the
workload the derivative draws 60.9 mW (59.4 mW at four lanes), and its static
drop is 2.07% on ``VDD`` and 2.14% on ``VSS``, within the 3% of each rail.
The grid takes 18.9% of the M5 to M7 tracks.

The clock tree of the released flow gives the derivative an insertion delay
of 259.8 ps at SS and 156.3 ps at FF (latest sink tree memory 0), within the
350 ps cap, and its port registers lie within 7.2 ps of the mean arrival.

Events held and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

At most 18 + 3 x 6 = 36 events are held behind a stalled output, still below
the 64 event numbers. The sustained rate and the rate with short and empty
events are given in section Throughput at six lanes.

ECO 1: bin limit per event
--------------------------

An event whose hits are noisy can put all 512 bins over ``BIN_THRESHOLD`` and
then holds the trigger output for 513 words, while the chip merges the
trigger streams of its eight slices behind it. ECO 1 bounds the bin words that
one event sends by the register ``BIN_LIMIT`` and flags an event that it cut
short in bit 15 of its end word (Kampala-BDT interface, Trigger word and
Registers). It is made as a functional ECO on the final layout of each base
level, so the chip can take either without a new floorplan or clock tree.

.. list-table::
   :header-rows: 1

   * - item
     - four lanes
     - six lanes
   * - sign-off level and build folder
     - ``kampala_bdt_eco1``
     - ``kampala_bdt_6lanes_eco1``
   * - start
     - final layout of ``kampala_bdt``
     - final layout of ``kampala_bdt_6lanes``
   * - limits
     - those of ``kampala_bdt``, included unchanged
     - those of ``kampala_bdt_6lanes``, included unchanged
   * - design file
     - ``designs/kampala_bdt_eco1.json``
     - ``designs/kampala_bdt_6lanes_eco1.json``

The base levels' RTL, testbench, scripts and settings stay as released, and
``make`` still rebuilds both base layouts with their released hashes. The RTL
and testbench changes stand as one patch, ``eco/eco1.patch``, which make
applies to a copy of the sources in the ECO level's build folder.

Function
~~~~~~~~

``BIN_LIMIT`` is ten flops in ``core_registers`` behind the settings clock gate,
written like the thresholds and refused unless the slice is idle. The readout
counts the bin words that it sends in ``bin_count``, as before. Two flags are
formed from registers alone: ``bin_count`` below the limit, and ``bin_count``
plus one below the limit. The lower bin of a word is sent when it is over the
threshold and the first flag is set. The upper bin is sent when it is over the
threshold and the first flag is set, or the second where the lower bin is
sent too. The path from the bin memory's read data to the output queue
therefore gains one gate, since the flags are ready early in the cycle. A
limit above 512 needs no clamp, because the count never passes 512.

The flag ``truncated`` is one flop on ``clk_core``, set when a bin over the
threshold is not sent and cleared by the end word and by the core reset. The
end word is written into the output queue entry at the write pointer, and its
bit 15, 0 in the base levels, takes the flag. The readout still reads and
clears every marked word, so its timing, the vote queue and the events held
are those of the base level.

ECO stages
~~~~~~~~~~

The patched RTL is synthesized by the released synthesis script into the
ECO level's reference netlist, which the equivalence checker proves equal to
the patched RTL. The layout is then changed in four stages, each saved and
restarted from the one that changed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - ``eco1_netlist``
     - From the base level's final database, with its fill removed: the eleven new flops, named as in the reference netlist; the readout's new logic cut in at the nets found by function; the register block's changes taken from the reference netlist; buffers that keep the new loads off start nets with little slack; the new flops' clocks, scan enables and chain positions.
   * - ``eco1_place``
     - The start cells are locked and the new cells take free sites near the places that the netlist stage gave them.
   * - ``eco1_route``
     - Only the nets whose pins changed are routed; every other wire is loaded as it stands. Repair rounds size and buffer the new cells with every start cell held, and start cells on paths under the setup margin may take a faster flavor in place.
   * - ``eco1_finish``
     - Fill as at the base level's finish, the checks of the finish stage, the final database, DEF and netlist. The GDS is merged as at the base levels.

The nets at which the readout logic cuts in are given by the function that
each carries in the released RTL (``eco/eco1_cut_nets.txt``): the two
over-threshold tests of the read data, the readout end, the two pushes of the
output queue and the core reset. The netlist of the base layout is evaluated
from the Liberty functions of its cells on 8,192 random values of its
registers and memory outputs, and each net is compared with each function
and its complement. The written-word marks are mostly drawn clear so that the
readout end is seen often. A function may be carried by several nets. The
one that no other of them feeds is the cut, a copy behind a buffer or an
inverter follows its source, and any other copy hands its loads over to the
same replacement. The final equivalence proof, not the random values, is what
shows that the nets were the right ones.

The readout's new logic is ``eco/eco1_readout.sv``, synthesized by itself from
the same libraries and cell choices, with its late inputs (the tests of the
read data and the readout end) given the least logic behind them. Its outputs
take over every load of the cut nets, so the released adders, queue pointers
and data multiplexers of the readout stay in place and take the gated sends.
The limit reaches it through an inverter next to each ``BIN_LIMIT`` flop,
which also serves the register read data. The register block's changes (the
limit's write enable and reset value, the address decode, the read data and
the refusal while busy) are taken over from the reference netlist by the
place-and-route tool, which keeps every cell whose signal its solver proves
unchanged. For that the reference netlist is first given the scan flops and
chain order of the base layout (``scripts/eco_scan_target.py``), so that it
differs from the layout in function alone.

A start net with less than 200 ps of setup slack at SS that gains loads of
the new logic drives them through a buffer of its own, which keeps its load
and its timing. Repair on the routed wires sizes and buffers only new cells,
with the base flow's margins (75 ps of setup, 10 ps of hold and 20 ps of hold
at the memory inputs). A start cell may then take the SLVT flavor of its own
kind in place, on the worst path under the setup margin and at its slowest
stage, 40 at most in each of two passes, and its nets are routed again since
the flavors' pins differ slightly.

Clock and scan
~~~~~~~~~~~~~~

The ten ``BIN_LIMIT`` flops stand among the flops of the settings clock gate
and take its gated clock. ``truncated`` stands among the cells that it reads
and drives, and takes the ``clk_core`` leaf net whose flops lie nearest. The
clock tree gains these eleven sinks, and no clock cell changes or moves.

Every new flop is a scan flop on a ``clk_core`` chain of its own: the
shortest chains first and the nearest of those, between the two flops whose
link passes nearest to it. The scan enable comes from the nearest leaf of its
buffer tree. The ``clk_reg`` chain is left as it is.

.. list-table::
   :header-rows: 1

   * - chains
     - four lanes
     - six lanes
   * - ``clk_core`` chains 0 to 15, base level
     - 899, but chain 7 with 900
     - 955, but chain 7 with 956
   * - ``clk_core`` chains 0 to 15, ECO 1
     - 900, but chains 0, 12, 13 and 14 with 899
     - 956, but chains 0, 1, 13 and 14 with 955
   * - ``clk_reg`` chain 16
     - 142
     - 142

Speed grade
-----------

The speed grade is the six-lane slice laid out anew for a ``clk_core`` period
of 832 ps (1.202 GHz) at SS, so that six hits every 64 cycles give 112.7 M
hits/s, inside the 62 to 125 M hits/s that the requirements accept. It has the
six-lane slice's top module, ports, pin edges, link pairing, modes, port
budgets and resets, and the register map and trigger word of the ECO 1 levels.
Since it is a new layout of the product, it carries the function of ECO 1 and
spare cells for later metal-only changes. The four released levels stay as
released, and the same checkout rebuilds them with their released hashes.

.. list-table::
   :header-rows: 1

   * - item
     - six lanes (released)
     - speed grade
   * - sign-off level and build folder
     - ``kampala_bdt_6lanes``
     - ``kampala_bdt_6lanes_1g2``
   * - design file
     - ``designs/kampala_bdt_6lanes.json``
     - ``designs/kampala_bdt_6lanes_1g2.json``
   * - sources
     - released RTL, ``LANES`` 6
     - released RTL and testbench with ``eco/eco1.patch`` applied to a copy, ``LANES`` 6
   * - settings
     - ``flow/settings.tcl``, then ``flow/kampala_bdt_6lanes.tcl``
     - the same, then ``flow/kampala_bdt_6lanes_1g2.tcl``
   * - limits
     - ``signoff/kampala_bdt_6lanes.limits.toml``
     - ``signoff/kampala_bdt_6lanes_1g2.limits.toml``
   * - ``clk_core`` in ``func``
     - 1000 ps
     - 832 ps, limit 0.8333 ns
   * - synthesized cells
     - 57,713
     - 58,512
   * - scan flops
     - 15,423
     - 15,434
   * - cell area after the scan swap
     - 10,376.0 um2
     - 10,480.5 um2
   * - die
     - 232.848 x 157.680 um (36,715.5 um2)
     - the same, with the same macro places, grid and pins
   * - utilization at the floorplan
     - 52.03%
     - 52.33%
   * - events held at most
     - 18 + 3 x 6 = 36
     - 18 + 3 x 6 = 36
   * - bin memory port per pass
     - 8 x 6 + 6 = 54 of 64 cycles
     - 8 x 6 + 6 = 54 of 64 cycles
   * - throughput goal
     - at least 93.0 M hits/s, 15.5 a lane
     - at least 111.6 M hits/s, 18.6 a lane, exactly 6 lanes
   * - spare cells
     - none
     - 21 groups

The level has no RTL change of its own. Make applies ECO 1's patch to a copy
of the released RTL and testbench in the level's build folder, and after it a
patch ``eco/speed_1g2.patch`` if one exists. None was needed, so latency, the
port cycles of a pass and the events held are those of the six-lane slice. A
change for the speed grade must stand in that patch and not as a define in
the released sources, because a define would change the context lines of
ECO 1's patch and the ECO levels would no longer rebuild.

Clock and constraints
~~~~~~~~~~~~~~~~~~~~~

The period is 832 ps and not the 833.3 ps that the limit allows, because the
testbench makes ``clk_core`` from half periods at a time precision of 1 ps. A
half period of 416.65 ps would round to 417 ps, so the simulated clock would
run at 834 ps while the tests that convert time to cycles count 833.3 ps, and
after the memory loads of ``+test=held+idle+crossing`` (over 100 us) the
expected cycle would be off by about 100. The half period of 416 ps is exact.
Every testbench run and gate simulation of the level passes
``+period_ns=0.832``, from the design file and the make include.

The constraints of both modes take the core period from one variable,
``core_period``, which is ``CORE_PERIOD`` from the environment and 1000 ps when
it is not set. The level's make include and its sign-off configuration set
it to 832. It gives the period of ``clk_core`` and the ``set_max_delay`` bounds
of the register port's crossings, in both directions, and of the reset pins.
The held write flag, address and data are loaded at the ``clk_reg`` edge that
raises the request level, and the core copies them two core periods after that
edge at the earliest, so a bound of one core period leaves them a period of
margin. Uncertainty, derates, the port budgets (absolute times),
``clk_reg`` and the shift mode at 100 MHz are unchanged.

With the variable unset the period is that of the 1.0 GHz levels, whose
constraints are otherwise the same.

Throughput at 832 ps
~~~~~~~~~~~~~~~~~~~~

A pass of 64 cycles takes 53.248 ns at 832 ps, so six lanes score at most 6 x
1000 / (64 x 0.832) = 112.7 M hits/s. The limits ask for at least 111.6 M
hits/s and 18.6 a lane, with exactly six lanes, and the sustained workload
of the testbench measured 112.84 M hits/s (error 0.65) in sign-off's bench
check, 18.8 a lane. Short and empty events lose the cycles derived in section
Throughput at six lanes, since the cycle counts do not change with the clock.

Synthesis and floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The released synthesis script and settings give 58,512 cells and 17,003.4 um2
at 832 ps, against 57,726 cells and 16,907.6 um2 for the same patched RTL at
1.0 GHz. The floorplan is the six-lane slice's: core 228.528 x 153.360 um,
die 232.848 x 157.680 um, the same bands, tree channels, macro places and
grid. With 10,480.5 um2 of cells after the scan swap and 7,858.5 um2 of macros
the utilization is 52.33%, within 52 +- 0.5%, so the outline and the die-area
goal of the limits stand.

The speed grade takes the six-lane slice's slot in the chip, so every pin must
lie where the six-lane slice has it. Left to itself, the pin placer put 161
hit, trigger, register-port, clock, reset and scan pins in another order.
The floorplan therefore places all 451 pins from the six-lane slice's pin
table (``flow/kampala_bdt_6lanes_pins.txt``, the setting ``slot_pins``) after
the pin placer has run, and every pin of the speed grade has the layer, place
and shape of the six-lane slice's. ``make LEVEL=kampala_bdt_6lanes pin-table``
writes the table from the six-lane floorplan.

Timing plan and closure
~~~~~~~~~~~~~~~~~~~~~~~

At 832 ps every path has 168 ps less than at 1.0 GHz, where the six-lane slice
signed off at +92.1 ps with 1.8% SLVT. The paths that bind are the two that
touch the bin memories, because they keep the 75 ps margin of the memories'
typical-only view. The vote's write data into bin memory 1 stood at +90.3 ps
and so needs 168 - 90.3 + 75 = 153 ps. The readout's paths from the bin
memory read data carry ECO 1's send gate and stood at +94.5 ps at the six-lane
ECO level (``bin_count[9]``), so they need about 149 ps. Both contain the
240 ps timed memory read, which no flavor shortens. The lanes' S2 compares and
the broadcast lose the same 168 ps.

The time is found in this order: LVT as the default flavor of the logic, SLVT
on the worst paths, sizing and placement, and only then a register. A trial
placement at 832 ps, with scan flops, clock gates, OCV and uncertainty,
decided the last step before the level's RTL was frozen (run record Speed
grade trial placement). In its run B, with ideal clocks at placement, the
worst path was a lane's S2 compare at -7.9 ps, within 5% of the period, with
the readout from the bin memory read data at +42.1 ps, the broadcast at +22.7
ps and the vote into bin memory 1 at +105.0 ps. After the clock tree and the
repair at global routing every group met its margin. In run E, whose settings
the level keeps, the votes into the bin memories stood at +115.4 and +98.2
ps after global routing, the readouts at +98.2 and +114.9 ps, the broadcast
at +27.2 ps and S2 at +23.5 ps. No broadcast copy register, no register in
the vote loop or the readout, and no new outline was needed.

The changes held in reserve would have cost the following. The broadcast copy
register, the reserved S2 stage, adds one cycle, so the score is added in the
sixth cycle after the tree address, and its 756 scan flops (about 276 um2)
would have put the floorplan at about 52.8% in the fixed die, outside 52 +-
0.5%, so the die would have been sized anew. A register in the vote's
read-modify-write holds the bin memory port three cycles a vote, and a pass
of six voting hits then needs 12 x 6 + 6 = 78 port cycles against 64, unless
the read of one vote overlaps the write of the last, with a bypass where
consecutive votes meet on one word. A register behind the read data in the
readout adds one cycle of latency and needs the output queue to take one more
word in flight.

On the final layout the flow's timer gave +35.8 ps of setup at SS after the
repair at global routing, and the figures below after routing.

.. list-table::
   :header-rows: 1

   * - figure, final flow
     - SS
     - FF
   * - worst setup slack
     - +28.3 ps
     - +189.9 ps
   * - worst hold slack
     - +27.4 ps
     - +10.0 ps
   * - ``clk_core`` insertion, registers
     - 181.8 to 254.4 ps
     - 108.1 to 150.3 ps
   * - ``clk_core`` insertion, macros
     - 194.0 to 252.0 ps
     - 114.2 to 149.5 ps
   * - ``clk_core`` port registers from the mean arrival
     - 18.5 ps at most
     - 9.6 ps at most

Sign-off's slack check, with extracted parasitics and 5% OCV, gave +48.9 ps
of setup at SS and +8.5 ps of hold at FF, and the project's clock check found
the latest ``clk_core`` sink at 252.3 ps at SS and 150.0 ps at FF. Every
insertion lies within the 350 ps cap, which the chip's balancing of the eight
slices needs at every grade.

Flavors
~~~~~~~

The floorplan stage gives every RVT cell its LVT twin after the scan swap
(50,137 cells). The flavors share their footprints, so the area and the
outline do not change. The placer's timing-driven sizing and the later
repairs return cells with slack to RVT, and SLVT is used only by timing
repair. The final netlist holds 10,013 LVT, 58,993 RVT and 1,600 SLVT cells,
so SLVT is 2.3% of the 70,606 instances, below the 10% that this grade plans
for and the 25% of the requirements.

Repair margins at this level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories keep the 75 ps setup margin of section Repair margins, which
stands for their typical-only view, and every other path is repaired to 20
ps. In the trial placement, 75 ps on every path took SLVT to 11.2% of the
instances (run C), against 4.3% with the margin on the memory paths alone
(run E). During setup repair the extra 55 ps is added as setup uncertainty at
the memory clock pins, for the paths into the memories, and as a late derate
of 1.10 + 55/218 on the memories, for the paths out of them. Both are removed
after the repair. The derate's extra share multiplies the 218 ps read of the
memories' view (``memory_read``), so it adds the full 55 ps, and the paths
out of the memories are repaired to 75 ps like those into them.

The memory inputs are repaired to 25 ps of hold at FF, because sign-off's
extraction reads up to 5 ps less than the flow's at these pins and 20 ps must
remain at sign-off. The other endpoints keep 10 ps.

The project's memory margin check (``make check-memory``) reads the final
design with sign-off's parasitics. It holds every path from or to a memory
to 75 ps of setup at SS in ``func`` and every memory input to 20 ps of hold at
FF in both modes. At the released levels, whose flow repairs the memory
inputs to 20 ps, it allows the 5 ps of extraction difference and checks 15 ps.
On the speed grade's final layout it measured 101.1 ps of setup from the
memories and 134.2 ps into them at SS, and 23.2 ps of hold at FF in both
modes. Like every slack of a memory path, these are estimates.

Port registers and links
~~~~~~~~~~~~~~~~~~~~~~~~

The distances of the port registers from their pins follow from the method of
section Port register distance with the budget of 832 ps less the outside
delay and 30 ps of uncertainty. The links keep the 350 ps that the neighbor
assumes, so their distance does not change. Each limit is the shortest
distance of its interface, rounded down to 5 um.

.. list-table::
   :header-rows: 1
   :widths: 20 14 11 11 11 11 11 11

   * - interface
     - path
     - budget (ps)
     - offset (ps)
     - register (ps)
     - pin cells (ps)
     - wire (ps)
     - distance (um)
   * - links
     - output
     - 350
     - 30
     - 105
     - 60
     - 155
     - 77
   * - links
     - input
     - 350
     - 30
     - 45
     - 142
     - 133
     - 66
   * - hit input
     - input
     - 302
     - 30
     - 45
     - 142
     - 85
     - 42
   * - hit input
     - ``hit_ready``
     - 302
     - 30
     - 105
     - 70
     - 97
     - 48
   * - trigger output
     - output
     - 352
     - 30
     - 105
     - 70
     - 147
     - 73

At the speed grade every port register must therefore lie within 65 um
(links), 40 um (hit input) or 70 um (trigger output) of its pin. The placed
registers lie at most 25.2 um, 15.2 um and 17.1 um from their pins.

Sign-off's clock check found every ``clk_core`` port register within 18.7 ps
of the mean arrival at SS, 13.1 ps at TT and 9.8 ps at FF, inside its own
41.6 ps and the 30 ps that the derivation counts.

Two abutted slices close their link when one slice's output path and the
other's input path, with uncertainty and the skew between the slices, fit in
one period. Each slice keeps its link paths within 350 ps (the project's link
check), so 832 - 350 - 350 - 30 = 102 ps remain for the skew between the
clock pins of two slices and the wire across the abutment where the receiver
is the earlier, against 270 ps at 1.0 GHz. Hold sets the figure where the
receiver is the later (Kampala-BDT integration notes, Clocks). The link check
measured 193.4 ps for the worst output path and 181.1 ps for the worst input
path at SS.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, and LVT and SLVT cells leak more. With
the memories at 1.5 mW each (13.5 mW) and the logic's 47.4 mW at 1.0 GHz
raised by a fifth, the workload was estimated at 70 to 72 mW and the drop at
about 2.5% against 3% per rail. Sign-off measured 70.9 mW at TT on the
sustained workload at 832 ps (60.9 mW for the six-lane slice at 1.0 GHz), and
a static drop of 2.62% on ``VDD`` and 2.64% on ``VSS`` (18.3 and 18.5 mV),
within the 3% of each rail. Both figures rest on the memories' typical power
and the 1.5 mW allowance of each, so they are estimates. The grid is that of
the six-lane slice, 18.9% of the M5 to M7 tracks, with the supply feeds at the
strap ends.

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that a later functional change can be made
in metal alone. The core is cut into a grid of regions near ``spare_region``
(35 um) square, here 7 columns by 4 rows of 32.6 x 38.3 um. Every region in
which at least half of the area lies outside the macros and their halos holds
one group. A group is named ``spare_r{row}c{column}`` and holds the cells
below, all LVT. The kit has no multiplexer cell, so an ``AO22x1`` with one of
the group's inverters on its select serves as one.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs tied
   * - ``NAND2x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - 2
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 4
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 4
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 2
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 1
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 4
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - 2 (``D`` and ``CLK``)

Every input sits alone on a ``TIELOx1_ASAP7_75t_L`` of its own, 21 ties a
group, because repair would split a shared tie net into one tie a pin anyway.
The outputs are open. The groups are inserted after global placement at the
free point nearest the region's centre, legalized with the other cells and
then fixed. The flops are not on the scan chains and their clocks are tied
low. No spare cell is marked dont_touch, which would stop the clock tree
builder. The layout stage's own endpoint check sets apart a clock pin driven
by a tie cell and fails on any other unclocked pin, and sign-off's
constrained check passed with the spare clocks tied.

Of the 28 regions, 21 hold a group, with 189 cells and 441 ties in all. Regions
r0c0 and r1c0 (42% free) lie over the neighbor map, and regions r3c2 to r3c6
(0 to 33% free) under the tree and bin memories, so they hold none. The table
gives the point at which each group was inserted, in um from the south-west
corner of the die. Legalization moves the cells of a group apart, and the
floorplan check holds each of them inside its region.

.. list-table::
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - free share
   * - ``spare_r0c1``
     - 51.0
     - 21.0
     - 100%
   * - ``spare_r0c2``
     - 84.0
     - 27.0
     - 62%
   * - ``spare_r0c3``
     - 116.0
     - 27.0
     - 62%
   * - ``spare_r0c4``
     - 149.0
     - 27.0
     - 62%
   * - ``spare_r0c5``
     - 182.0
     - 21.0
     - 100%
   * - ``spare_r0c6``
     - 214.0
     - 21.0
     - 100%
   * - ``spare_r1c1``
     - 51.0
     - 60.0
     - 100%
   * - ``spare_r1c2``
     - 84.0
     - 60.0
     - 100%
   * - ``spare_r1c3``
     - 116.0
     - 60.0
     - 100%
   * - ``spare_r1c4``
     - 149.0
     - 60.0
     - 100%
   * - ``spare_r1c5``
     - 182.0
     - 60.0
     - 100%
   * - ``spare_r1c6``
     - 214.0
     - 60.0
     - 100%
   * - ``spare_r2c0``
     - 18.0
     - 98.0
     - 87%
   * - ``spare_r2c1``
     - 51.0
     - 98.0
     - 98%
   * - ``spare_r2c2``
     - 84.0
     - 98.0
     - 75%
   * - ``spare_r2c3``
     - 116.0
     - 98.0
     - 83%
   * - ``spare_r2c4``
     - 149.0
     - 98.0
     - 83%
   * - ``spare_r2c5``
     - 182.0
     - 98.0
     - 75%
   * - ``spare_r2c6``
     - 214.0
     - 98.0
     - 91%
   * - ``spare_r3c0``
     - 18.0
     - 136.0
     - 100%
   * - ``spare_r3c1``
     - 51.0
     - 136.0
     - 91%

A metal-only change takes a spare cell by cutting its inputs from their ties
and wiring its inputs and output in metal, and the base layers stay as they
are. A spare flop then takes its clock from the nearest ``clk_core`` leaf,
and its tie is cut in metal like the others.

Checks
~~~~~~

Every check of the six-lane slice applies at this level, with the limits of
the speed grade. The floorplan check holds the utilization, macros,
keep-outs, pin sides, link pairs, port registers (65, 40 and 70 um), routing
layers, grid tracks and scan chains (16 of 955 or 956 flops on ``clk_core``
and 93 on ``clk_reg``). Its rule for the slot pins holds every pin to the
layer, place and shape that the six-lane slice's pin table gives. It also
counts the spare groups: one in every region at least half free, each cell
of its planned kind, fixed in its region, every input alone on a tie of its
group, outputs open and off the scan chains. Its bad inputs at this level are
a hit-input register 60 um from its pin, a missing group, an unfixed spare
cell and a pin moved along its edge, and the memory margin check fails on a
slowed net at bin memory 1's read data.

The level's whole sign-off run ended SIGNOFF PASS, and every check of the
project passed on it: floorplan, SLVT share, clock, links, memory margins,
layers, the four-state reset simulation and the scan shift through every
chain.

CI takes the level as a third chain beside the two chains of the base and
ECO levels: the patch, the design and bench checks, the flow through detailed
placement, equivalence, the early checks, the floorplan check, the reset
check and the scan shift.

ECO 2: neighbor off
-------------------

A slice starts an event only while it holds both neighbors' credits, and scores
it only after both neighbors' end marks for it have arrived. Beside a neighbor
that is stopped or missing it therefore stops as well, and with it the ring of
eight slices, so a slice on a test board or beside a sector whose chamber is
switched off cannot run. ECO 2 adds two bits to ``CONTROL``, ``WEST_OFF`` and
``EAST_OFF``, with which the slice treats the neighbor on that side as absent
(Kampala-BDT interface, Neighbor-off bits). The level is laid out anew like
the speed grade, with the same settings, die, pin table, macro places and spare
groups. Its sign-off configuration freezes the ports, pins, pin order and
outline against the speed grade's final layout, so it takes the same slot in
the chip. A change in metal alone with the same function, on the speed grade's
layout of release 1.3, is kept in the tree outside the build and CI
(``eco/eco2_edits.txt``, ``scripts/eco2_*`` and ``flow/eco2_*.tcl``), and runs
at commit 5dd3aa1.

.. list-table::
   :header-rows: 1

   * - item
     - speed grade
     - ECO 2
   * - sign-off level and build folder
     - ``kampala_bdt_6lanes_1g2``
     - ``kampala_bdt_6lanes_1g2_eco2``
   * - start
     - new layout in the six-lane slice's outline
     - new layout in the speed grade's outline, pins and macro places
   * - design file
     - ``designs/kampala_bdt_6lanes_1g2.json``
     - ``designs/kampala_bdt_6lanes_1g2_eco2.json``
   * - sources
     - released RTL and testbench with ``eco/eco1.patch`` applied to a copy
     - the same, then ``eco/eco2.patch``
   * - limits
     - ``signoff/kampala_bdt_6lanes_1g2.limits.toml``
     - the same file, included unchanged
   * - ``clk_core`` in ``func``
     - 832 ps, testbench run with ``+period_ns=0.832``
     - the same
   * - spare cells
     - 21 spare groups of nine cells
     - the same 21 groups, all unused
   * - scan flops
     - 15,385
     - those of the speed grade and the two off bits
   * - events held at most
     - 18 + 3 x 6 = 36
     - 18 + 3 x 6 = 36
   * - throughput goal
     - at least 111.6 M hits/s, 18.6 a lane, exactly 6 lanes
     - the same

Off bits
~~~~~~~~

The off bits are two flops of ``core_registers``, ``west_off`` and
``east_off``, clocked by the settings clock gate like ``RUN`` and the
thresholds. That gate opens in reset and in the cycle of an access, which is
when the bits can change.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - ``west_off`` and ``east_off``
   * - core reset
     - cleared to 0
   * - register-domain reset
     - unchanged, since the register block is on ``clk_core``
   * - write of ``CONTROL`` while ``IDLE`` is 1
     - each bit becomes its old value OR the written bit (bit 1 for ``west_off``, bit 2 for ``east_off``), so a written 1 sets it and a written 0 leaves it as it is
   * - write of ``CONTROL`` while ``IDLE`` is 0
     - unchanged. ``RUN`` is written as at the other levels, and the write is not refused, so ``ACCESS_ERROR`` is not set
   * - read of ``CONTROL``
     - bits 2:0 return ``{east_off, west_off, run}``

An off bit cannot be cleared while the slice runs, because the credits that an
absent neighbor never returned would then be missing. A neighbor that comes
back must start from the chip's shared core reset anyway, since its credits and
event numbers restart there. The bits are set only while the slice is idle, as
the thresholds are written, so every event is scored with one setting. ``IDLE``
is 1 in the first cycle after a core reset, so a request held across the reset
is performed on the cleared bits and sets them as written.

Links with a side off
~~~~~~~~~~~~~~~~~~~~~

Each ``neighbor_link`` takes the off bit of its side on its input ``off``
(``west_off`` for ``u_west_link``, ``east_off`` for ``u_east_link``). The
link changes in three places while the bit is 1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - while ``off`` is 1
   * - received word
     - The registered input valid is gated (``taken = received & ~off``), and ``taken`` stands for ``received`` in the halo write, the credit return and the end mark. A word from that side writes no halo entry and returns no credit or end mark.
   * - credits and end marks
     - The next state of both credit flops and both end-mark flops is ORed with the off bit. The intake holds that side's credits for both parities, since a spend is overridden at the same edge. The builder finds that side's end mark of every event as arrived, and a release that clears the mark has it set again at the same edge.
   * - sent word
     - The next state of ``out_valid`` is gated, so ``out_valid`` stays 0 and no link word leaves on that side. The data registers behind it load as before.

The input registers at the pins, the registers of the sent word and the reset
values (credits 2'b11, end marks 2'b00) are those of the speed grade. In the
link every gate of the change lies behind the input registers or on the next
state of the other registers, so the link pins keep their pin registers, and
the builder's event scan, which reads the end marks on a path with little
slack, gains no gate.

The halo of an off side then takes no new hit, and the features that read that
side's edge wires (-4 to -1 on the west, 32 to 35 on the east) are zero, as
beside a neighbor that sent no edge hits. Edge hits taken before the bit was
set stay in the halo buffer of their parity and are used for their events until
the builder releases that parity. The host therefore sets the off bits after
the core reset and before it sets ``RUN`` at any slice (Kampala-BDT integration
notes, ECO 2).

A slice sends nothing to its off side, because it no longer waits for that
neighbor's credits and could otherwise write edge hits into halo buffers that
the neighbor is still reading. Take slice A with ``EAST_OFF`` set and its east
neighbor B running with ``WEST_OFF`` clear. If A kept sending, it would run
ahead to event n + 2 while B's builder still reads event n, its edge hits of
n + 2 would overwrite B's halo entries of the same parity, and its end mark of
n + 2 would land on the end mark of n that B's release then clears. B would
score n with wrong features and then wait for an end mark that never comes.
With A silent, B receives no credit and no end mark from A, so it stops as
beside a missing slice and never scores with overwritten halo entries. The
two facing bits of a pair of running slices are therefore set together.

An off side acts as a neighbor that returns every credit and end mark at once,
so it never holds the intake or the builder. The rate, the latency and the port
cycles of a pass are those of the speed grade. The bound of 18 + 3 x ``LANES``
events held (36 at six lanes) assumes neighbors that return their credits
faster than the lanes take events, which an off side does at once, so the
bound holds unchanged.

Checks
~~~~~~

The released register test writes ones to the reserved bits of ``CONTROL``,
which would now set both off bits. At this level the test must check the
reserved bits of ``CONTROL`` on bits 31:3 alone, and the off bits are tested in
runs of their own against the model: each side alone and both, beside a silent neighbor, beside a
neighbor that keeps sending hits, end marks and releases, and with one facing
bit of a running pair left clear. The floorplan check holds the level to the
rules of the speed grade, its spare groups included.

Protocol models
---------------

The event buffers and their credits are an ordering protocol between slices and
within the slice, and the slice's pipeline reads that state in one unit and
changes it later in another. Both were checked with explicit-state Murphi models
(Rumur) at the smallest size at which requests collide. The models stand in
``model/``, and ``make model`` builds and runs them outside CI.

Link model
~~~~~~~~~~

Three slices form a ring, the smallest ring in which every slice has two
different neighbors, and the slices are a symmetric type. Each slice has its
intake, its builder, its credits, its end marks received and its halo buffers
for both parities. Every link word may take any number of steps to arrive, and
the words on one link stay in order. A message that a state does not expect is
an error: an edge hit into a halo buffer that the builder holds or that still
holds an event, an edge hit after its end mark, a second end mark of one parity,
and a release for a credit already held. When the builder takes an event, its
halo buffers must hold exactly that event's edge hits. Every slice must be able
to go on scoring from every state.

The link model also checks ECO 2. A slice with a side off drops every word from
that side, sends it none, and holds that side's credits and end marks for both
parities. In one start state a pair of slices has both facing bits set from the
start, and every slice must go on scoring. In another, one slice sets its bit
alone while it is idle, its own last word has arrived and its event number is
1. A shift of all event numbers by one, with the parities swapped, maps the
reachable states onto themselves, so the other event numbers would only repeat
the same cases. The live neighbor must then stop with no halo overwrite, no
wrong or second end mark and no lost edge hit, and only a core reset of the
ring starts it again. The model works on messages, so it leaves out the one
cycle by which the OR on the credit and end-mark registers follows the bit, and
it counts hit words still on the link when the bit is set as arrived. With a
slice that still sends to its off side, the model fails on an edge hit after
the end mark of its event, and without the held credits or the forced end marks
it fails on a deadlock (``make model-bad``).

Pipeline model
~~~~~~~~~~~~~~

One firing of the clock rule is one ``clk_core`` cycle of the slice, with every
register computed from the state before the edge. It holds ``RUN``,
``hit_ready`` and the intake, both hit-map buffers, the builder, the shadow and
active lane slots, the tree sequencer, the sums between the last tree of a pass
and the queue, the vote queue, the read-modify-write port, both bin memories
with their written-word flags, the readout, a two-word output queue, the count
of events held and ``IDLE``. The source, the neighbors' end marks, the vote of
every hit, ``trig_ready``, ``RUN`` and tree or map accesses are chosen freely in
every cycle. The model checks the following:

* No hit-map buffer is written while the builder holds it.
* No vote is written into a memory that another event holds, and no sums are
  restarted before the queue takes them.
* Every bin and end word leaves in event order with the value of exactly that
  event's votes, so no event taken is lost.
* No event starts at the intake in a cycle after one in which ``RUN`` was 0.
* ``IDLE`` is never 1 while an event is open at the intake or held in any stage.
* ``IDLE`` is 1 at the latest three cycles after ``RUN`` is 0, ``hit_ready`` is
  0, the intake is between events and every end word has left, which is the
  bound of the Kampala-BDT interface.
* A tree or map load, which uses its macro two cycles after ``IDLE`` was seen,
  never meets a builder read or a tree read.
* From every state, with ``RUN`` toggling, the slice can still stop and drain
  until ``IDLE`` is 1, so no event taken is left unscored.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 10 16

   * - model
     - size
     - states
     - time
     - result
   * - links
     - 3 slices, 2 parities, event numbers modulo 4, one edge hit each way for every event
     - 263,292
     - 34 s
     - no error, every slice keeps scoring
   * - pipeline
     - 2 lanes, 4 trees a pass, sums 1 cycle after the last tree, 2 bin words, up to 2 hits an event, 3 events between intake and output, ``RUN`` free in every cycle
     - 1,197,080
     - 118 s
     - no error, the slice can always stop and drain

Both ran with two threads. To confirm that the checks bite, the rules were
removed one at a time in copies of the models. The link model then failed on the
intake's own release, on the credits, on the end-mark and halo clearing at
release and on the wait for the neighbors' end marks. The pipeline model failed
on the E-2 wait and on end marks kept past a release. Removing the readout's
check of the event number, or letting an end mark pass a pending write, changed
nothing, because the queue order already ensures both.

The checks of ``RUN`` and ``IDLE`` were confirmed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change in the copy
     - result
   * - ``hit_ready`` follows the boundary at once, so it may rise in the cycle after an ``event_end`` word with ``RUN`` at 0
     - an event starts after ``RUN`` was cleared, in 4 cycles
   * - ``IDLE`` without the count of events held
     - ``IDLE`` is 1 with an event held, in 3 cycles
   * - ``IDLE`` from ``RUN`` and the count alone
     - ``IDLE`` is 1 with an event open at the intake, in 3 cycles
   * - tree and map accesses performed without ``IDLE``
     - a map load meets a builder read, in 5 cycles
   * - ``IDLE`` required in the same cycle as the conditions
     - fails, because the count of events held drops a cycle after the end word
   * - a vote waits for a free bin memory even when its own event holds it
     - the slice can no longer drain

``make model-bad`` applies each of these changes, and those of the E-2 wait and
the end marks, to a copy of the pipeline model and passes only if every copy
fails with its own message.

Decisions and counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of this specification left open where the sums of a finished
pass wait. It had the votes of a finished pass enter a queue of one pass and the
next pass wait at its boundary until they fit. The sums reach the queue a few
cycles after the pass ends (one in the model), so the pass after it can start on
an empty queue while they are still on the way. The counterexample ran as follows, with ``trig_ready`` low
throughout:

#. Event 0 is empty and event 1 has two hits, which vote into both bin words.
   The readout of event 1 sends its two bin words, and its end word has no room.
#. Event 2 is empty and event 3 has two hits. The pass of event 2's end token
   and event 3's first hit ends, and its entries enter the queue. The end mark
   of event 2 closes memory 0, and the vote of event 3 waits for the readout of
   event 1 on memory 1.
#. The pass of event 3's second hit and event 4's end token had started while
   the queue was still empty. It ends, and its two entries meet a queue that
   still holds the vote of event 3. One vote is lost.

The design therefore keeps the sums in the lanes until the queue is empty and
starts a pass only while the queue is empty. The model then found no fault. The
bench run ``+test=backpressure`` drives the same pattern: ``trig_ready`` is held
low while the event two after a large event has its hits in two passes.

The other decisions were these:

* An edge hit is written into the neighbor's halo buffer in the step that
  starts its event, which is the earliest it can arrive. The neighbor can not
  take or release that buffer before the end mark that follows the hit on the
  same link, so a later arrival finds the buffer in the same state.
* Halo valid bits and received end marks are cleared in the cycle that sends
  the release, since a neighbor may answer at once.
* An empty event spends its credits like any other.
* An end mark rides on the queue entry of its event's last item, and an item
  without a vote has an entry of its own. That entry waits for E-2 like a vote.
* A bin memory is closed only after the write of the event's last vote.
* The builder releases its buffers when it hands over the event's last item, not
  when it reads the last hit.
* The model takes a word at the pins and writes it into the hit map in the same
  cycle. ``hit_ready`` is still computed from the boundary before that word, as
  the registered pins force in the design, so the rule that raises it only
  after a cycle at 0 is what keeps the intake from starting an event with
  ``RUN`` at 0.
* A word that the intake takes at an edge is counted in the events held at
  once, so ``IDLE`` needs no term for a word on its way from the pins.
* ``RUN`` may change in any cycle, also while a tree or map load is under way,
  although the register port performs one access at a time. The check of the
  load is therefore stricter than the design needs.
* With ``RUN`` free in every cycle, a state in which only ``RUN`` and
  ``hit_ready`` can change is not a deadlock to the checker. Deadlock is
  therefore checked as a property that must be reachable from every state, a
  drained slice with ``IDLE`` at 1.
* In the model ``IDLE`` rises one cycle after the last end word has left, well
  inside the bound of three cycles.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The link model has no reset and starts all slices in the same step, sends one
edge hit each way for every event, and leaves out the slice pipeline and
``RUN``. A slice that stops one event before its neighbor, and so never becomes
idle, is therefore not modelled, and the Kampala-BDT integration notes rule it
out by stopping all slices after the same event.

The pipeline model leaves the credits and the halo buffers to the link model,
offers a word only when the intake can take it instead of modelling the pin
register, the FIFO and the decode stage, gives every hit one vote instead of
four, sends every written bin instead of comparing with the bin threshold, and
leaves out saturation, reset and every register access except tree and map
loads. The trigger output is a queue of two words. The model reads a hit's
window in one cycle instead of three and shortens the pass and the pipeline,
keeping the latency from the last tree to the sums shorter than a pass as in the
design.

The source may open a new event only while fewer than three events are between
the intake and the output. Without ``RUN`` the model ran with four, and found no
error in 3,888,780 states, and with five it took 565 s for 25,629,092 states.
``RUN`` and ``hit_ready`` multiply the states by more than three, and at four
events the model had not finished after 321 s and 12,010,000 states, so it was
cut to three. The first counterexample under Decisions and counterexamples
needs four events. With a pass start that ignores the queue, the model at three
events finds no error, so that case rests on the bench run
``+test=backpressure`` and on the run at four events without ``RUN``. The model does not check the bound of 18 + 3 ``LANES`` events
held, which is derived under Ring accumulator and readout.
