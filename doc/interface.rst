Kampala-BDT interface
=====================

The block is one sector slice of the trigger: 24 layers by 32 wires. Wire 0 lies at the west edge of the slice and wire 31 at the east edge. Hits enter from the south, edge hits are exchanged with the two neighbor slices over the west and east links, and ring bins over threshold leave on the trigger output at the north. Trees, the neighbor map, the ring table and the thresholds are loaded over the register port.

Every port is registered at the pin. No input reaches an output in the same cycle.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     -
     - register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - async
     - register-domain reset, active low
   * - ``hit_valid``
     - in
     - core
     - a hit word is offered
   * - ``hit_data[31:0]``
     - in
     - core
     - hit word
   * - ``hit_ready``
     - out
     - core
     - the slice takes the word at the next edge
   * - ``trig_valid``
     - out
     - core
     - a trigger word is offered
   * - ``trig_data[31:0]``
     - out
     - core
     - trigger word
   * - ``trig_ready``
     - in
     - core
     - the receiver takes the word at the next edge
   * - ``west_in_valid``, ``east_in_valid``
     - in
     - core
     - a link word arrives from the neighbor
   * - ``west_in_data[63:0]``, ``east_in_data[63:0]``
     - in
     - core
     - link word from the neighbor
   * - ``west_out_valid``, ``east_out_valid``
     - out
     - core
     - a link word is sent to the neighbor
   * - ``west_out_data[63:0]``, ``east_out_data[63:0]``
     - out
     - core
     - link word to the neighbor
   * - ``reg_req``
     - in
     - reg
     - access request, four-phase
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - reg
     - word address
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - write data
   * - ``reg_ack``
     - out
     - reg
     - the access is done
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     -
     - test-mode strap, 1 in shift mode. The block reads it nowhere, because every reset is synchronous and its synchronizer flops lie on the chains
   * - ``scan_in[16:0]``
     - in
     -
     - chain inputs (0 to 15 on ``clk_core``, 16 on ``clk_reg``)
   * - ``scan_out[16:0]``
     - out
     -
     - chain outputs

``scan_en`` and ``scan_mode`` must be 0 in functional mode.

The speed grade ``kampala_bdt_6lanes_1g2`` runs ``clk_core`` at 832 ps (1.202 GHz) and has the register map and trigger word of the ECO 1 levels, with ``BIN_LIMIT`` and the ``truncated`` flag. What this document states for the ECO 1 levels holds for it too.

ECO 2 (``kampala_bdt_6lanes_1g2_eco2``) is the speed grade with two more bits in ``CONTROL``, ``WEST_OFF`` and ``EAST_OFF``, with which the slice treats the neighbor on that side as absent (Registers, Neighbor-off bits). Everything else that this document states for the speed grade holds for it.

Streams
-------

``hit_*`` and ``trig_*`` are valid/ready streams. A word is transferred at a rising edge of ``clk_core`` where valid and ready are both 1. The sender holds the word and valid until it is transferred. ``hit_ready`` does not depend on ``hit_valid`` or ``hit_data``, and ``trig_valid`` does not depend on ``trig_ready`` in the same cycle. ``trig_ready`` drives only the load enable of the output register at the pins, because a registered ready could not tell the block in time whether the word was taken.

Hit word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - ``event_end``: last word of the event
   * - 30
     - ``marker_only``: the word carries no hit
   * - 29:25
     - ``layer``
   * - 24:20
     - ``wire``
   * - 19:12
     - ``charge``
   * - 11:0
     - ``drift``

Events are numbered from 0 after a core reset, in the order of their ``event_end`` words, and the event number wraps at 64. An event's parity is bit 0 of its number. An empty event is one word with ``event_end`` and ``marker_only`` set. A ``marker_only`` word without ``event_end`` is taken and ignored, and is counted neither as accepted nor as dropped.

A hit on layer 24 to 31 is dropped and counted in ``HITS_DROPPED``. A second hit on the same layer and wire in one event is dropped and counted too, and the first is kept. A dropped word that has ``event_end`` set still ends its event. Every other hit is counted in ``HITS_ACCEPTED``.

The slice stores for each hit its charge and ``drift[11:4]``. ``drift[3:0]`` is not used.

Trigger word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - bin word (bit 31 = 0)
     - end word (bit 31 = 1)
   * - 31
     - 0
     - 1
   * - 30:25
     - event number
     - event number
   * - 24:23
     - class
     - 0
   * - 22:16
     - phi
     - 0
   * - 15:0
     - bin value
     - number of bin words sent for the event (bits 9:0); at the ECO 1 levels bit 15 is ``truncated``; other bits 0

Events leave in event order. Each event sends its bin words in ascending order of ``{class, phi}``, and then exactly one end word. An event with no bin over threshold sends its end word alone.

At the ECO 1 levels (``kampala_bdt_eco1`` and ``kampala_bdt_6lanes_eco1``) an event sends only the first ``BIN_LIMIT`` of its bins over threshold, in the same order, and then its end word. When the limit falls between the two bins of one memory word, the lower bin is sent and the upper one is withheld. A limit of 0 sends the end word alone. Bits 9:0 of the end word count the bin words sent, and bit 15 (``truncated``) is 1 when at least one bin of the event over threshold was not sent. The readout still reads and clears every written word of the event, so the next event of the same parity starts from empty bins, and the readout time, the vote queue and the bound on events held are those of the base level. The base levels ``kampala_bdt`` and ``kampala_bdt_6lanes`` have no limit and send bit 15 as 0.

The slice holds at most 18 + 3 ``LANES`` events (30 at four lanes, 36 at six), counted from the transfer of an event's ``event_end`` word on ``hit_*`` to the transfer of its end word on ``trig_*``. An event without votes, empty or with no hit over ``HIT_THRESHOLD``, takes a lane slot and waits in the vote queue like any other. While the trigger output stalls, the slice therefore takes events only until its buffers ahead of the readout are full, and then holds ``hit_ready`` at 0. No end word is lost, and the event numbers of the events held are all different.

Links
-----

A link word is sent in one cycle with ``*_out_valid`` high. There is no ready: a receiver takes every word. The flags are independent and may stand together in one word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - ``hit``: bits 31:0 carry an edge hit
   * - 62
     - parity of the event that the edge hit belongs to
   * - 61
     - ``end``: every edge hit of the sender's event of the parity in bit 60 has been sent
   * - 60
     - end parity
   * - 59
     - ``release``: the sender has finished with its halo buffer of the parity in bit 58, and returns the credit for it
   * - 58
     - release parity
   * - 57:32
     - 0
   * - 31:0
     - the hit word with ``event_end`` and ``marker_only`` cleared

A slice sends hits on wires 0 to 3 west and hits on wires 28 to 31 east, in the cycle order in which it writes them into its hit map. An accepted hit is sent only once. Where one word carries a hit and an end flag, the hit belongs before the end. A slice sends ``end`` for an event on both links once the event's ``event_end`` word has been processed, and ``release`` on both links once its builder has handed the event's last item to a lane (the last hit, or the end token of an empty event).

The halo buffer keeps the neighbors' edge wires: from the west neighbor its wires 28 to 31 as wires -4 to -1, and from the east neighbor its wires 0 to 3 as wires 32 to 35. Each slice holds one credit for each parity from each neighbor, and all four are held after a core reset. A slice starts to write an event of parity p only when it holds both neighbors' credits for p and its own builder has released its buffers of parity p, and starting the event spends both credits. A release word from a neighbor returns its credit. An event becomes ready for scoring once its ``event_end`` word has been processed and both neighbors' ``end`` for its parity have arrived. At ECO 2 a side whose off bit is set is treated as absent (Registers, Neighbor-off bits). Link words that the pin registers sample while the core is in reset are dropped. The eight slices of a chip share one core reset, so their credits start together. Each slice synchronizes that reset on its own, so neighbors can leave reset one cycle apart, and no link word leaves a slice in the first two cycles after its core reset ends.

Scoring
-------

Features
~~~~~~~~

The builder takes the hits of a ready event in order of layer and then wire, both ascending. For a hit on layer L and wire w it reads neighbor-map row ``{L, w[4:2]}``, whose 128 bits hold 16 descriptors (descriptor i in bits 8i+7 to 8i), and ring-table row ``192 + L``. Descriptor i gives feature i.

.. list-table::
   :header-rows: 1

   * - descriptor bits
     - field
   * - 1:0
     - layer offset: 00 is 0, 01 is +1, 11 is -1, 10 gives a feature of 0
   * - 5:2
     - wire offset, signed, -4 to +4; other values give a feature of 0
   * - 6
     - 0 selects the charge, 1 selects ``drift[11:4]``
   * - 7
     - ignored

The feature is the selected field of the hit of the same event on layer ``L + layer offset`` and wire ``w + wire offset``. Wires -4 to -1 and 32 to 35 come from the halo buffer. The feature is 0 where that layer lies outside 0 to 23 or no hit of the event stands on that wire. At ECO 2 the halo buffer of a side that is off takes no new hit (Registers, Neighbor-off bits).

Trees
~~~~~

The 64 trees are evaluated in order for every hit. A tree word has 768 bits. Node n (0 to 30) sits in bits 12n+11 to 12n, as ``{threshold[7:0], feature[3:0]}``. Leaf j (0 to 31) is a signed 12-bit score in bits 372+12j+11 to 372+12j. Bits 767 to 756 are not used. Starting at node 0, a node whose selected feature is greater than its threshold (both unsigned) passes to node 2n+2, otherwise to node 2n+1. After five nodes the hit reaches node 31+j and takes leaf j. The hit's score is the 18-bit signed sum of its 64 leaf scores.

Votes and bins
~~~~~~~~~~~~~~

A hit whose score is greater than ``HIT_THRESHOLD`` (signed) votes ``v = min(score - HIT_THRESHOLD, 65535)`` into four bins, one per class c, at ``phi = (w + offset[c]) mod 128``. ``offset[c]`` is bits 8c+6 to 8c of the hit's ring-table row. Each event has 512 bins (4 classes by 128 phi), all 0 at its start. A vote sets the bin to ``min(bin + v, 65535)``, so the order of votes never changes a result. A bin is sent when its value is greater than ``BIN_THRESHOLD``.

Throughput
~~~~~~~~~~

``LANES`` hits are scored together in a pass of 64 cycles, so the sustained rate is ``LANES`` hits per 64 cycles (62.5 M hits/s at the released slice's four lanes and 93.75 M hits/s at the derivative's six, at 1.0 GHz). Short and empty events can lower it (Kampala-BDT specification, Throughput at six lanes). Intake takes up to one hit per cycle into an 8-entry FIFO.

Registers
---------

Addresses are word addresses. Every access is 32 bits. Reserved bits read 0 and writes to them are ignored. At ECO 2 bits 2:1 of ``CONTROL`` are not reserved. An address that is not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 12 44

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``RUN``: the intake starts new events while 1. At ECO 2 only, bit 1 ``WEST_OFF`` and bit 2 ``EAST_OFF`` (Neighbor-off bits)
   * - 0x0001
     - ``STATUS``
     - see text
     - 0x2
     - bit 0 ``ACCESS_ERROR`` (write 1 to clear), bit 1 ``IDLE`` (read only)
   * - 0x0002
     - ``HIT_THRESHOLD``
     - RW
     - 0
     - bits 17:0, signed score threshold
   * - 0x0003
     - ``BIN_THRESHOLD``
     - RW
     - 0
     - bits 15:0, bin threshold
   * - 0x0004
     - ``HITS_ACCEPTED``
     - RO
     - 0
     - hits written into the hit map, 32 bits, wrapping
   * - 0x0005
     - ``HITS_DROPPED``
     - RO
     - 0
     - hits dropped on layers 24 to 31 or as a second hit on a wire, 32 bits, wrapping
   * - 0x0006
     - ``HITS_SCORED``
     - RO
     - 0
     - hits whose 64 trees are summed, 32 bits, wrapping. The hits of a pass are counted together when the pass ends
   * - 0x0007
     - ``EVENTS_DONE``
     - RO
     - 0
     - end words transferred on ``trig_*``, 32 bits, wrapping
   * - 0x0008
     - ``CONFIG``
     - RO
     - ``LANES``
     - bits 3:0, number of lanes
   * - 0x0009
     - ``BIN_LIMIT``
     - RW
     - 0x200
     - ECO 1 levels only: bits 9:0, the most bin words that one event sends. A value above 512 acts as 512. At the base levels 0x0009 is not listed
   * - 0x1000 + 32t + k
     - tree memory
     - RW
     -
     - tree t (0 to 63), word k (0 to 23) holds tree-word bits 32k+31 to 32k
   * - 0x2000 + 4r + k
     - neighbor map
     - RW
     -
     - row r (0 to 255), word k (0 to 3) holds row bits 32k+31 to 32k

Words 24 to 31 of a tree are not mapped. They read 0, ignore writes and never set ``ACCESS_ERROR``, also while ``IDLE`` is 0. Rows 0 to 191 hold the descriptors of layers 0 to 23, and row 192 + L holds the ring offsets of layer L. Rows 216 to 255 are free.

The memories have no write mask. A tree word is stored as three rows of 256 bits (words 0 to 7, 8 to 15 and 16 to 23) and a map row as 128 bits. A write goes into a staging register, and the write of the last word of a row (k = 7, 15 or 23 for trees, k = 3 for the map) stores the whole staged row. Write every word of a row, the last one last. A read returns the stored row's word, not the staged one.

``RUN`` acts on the intake alone, and only between events. While it is 1 the intake takes up to one word a cycle. From the acknowledge of the write that clears it, the intake starts no new event. It takes the remaining words of an event that it has started, at most one every two cycles, up to and including the ``event_end`` word, and then holds ``hit_ready`` at 0 until ``RUN`` is set again. Setting ``RUN`` again inside such an event restores one word a cycle. Every event taken is scored and read out whatever the value of ``RUN``. After a core reset ``RUN`` is 0, so ``hit_ready`` stays 0 until the first write that sets it. ``hit_ready`` rises before the acknowledge of every write that sets ``RUN`` while ``IDLE`` is 1. An event starts with the first word taken after the ``event_end`` word of the event before, a ``marker_only`` word included.

``IDLE`` is 1 while ``RUN`` is 0, the intake stands between events with ``hit_ready`` at 0, and every event taken has transferred its end word on ``trig_*``. It follows these conditions within three ``clk_core`` cycles. When the last of them comes true at a rising edge of ``clk_core``, a read of ``STATUS`` performed in the cycle after the third edge that follows, or in any later cycle, returns ``IDLE`` = 1. The hit map, the builder, the lanes, the vote queue, the bin memories and the output queue are then empty. An access to the tree memory or the neighbor map while ``IDLE`` is 0 is not performed. It sets ``ACCESS_ERROR``, it is acknowledged, and a read returns 0. A write to ``HIT_THRESHOLD`` or ``BIN_THRESHOLD``, or at the ECO 1 levels to ``BIN_LIMIT``, while ``IDLE`` is 0 is refused in the same way and leaves the register unchanged, while reads are performed at any time. Every event is therefore scored with one set of trees, one neighbor map, one pair of thresholds and one limit.

``HITS_ACCEPTED`` and ``HITS_DROPPED`` count a hit when the intake writes it into the hit map or drops it, behind the FIFO, so a hit that waits in the FIFO is counted later. ``EVENTS_DONE`` includes an end word from the second ``clk_core`` cycle after the edge that transfers it. Every counter is exact once ``IDLE`` is 1.

An event taken by this slice is scored only once both neighbors have sent their ``end`` for it, or at ECO 2 once the neighbor that is not off has. A slice whose neighbor has stopped before that event does not become ``IDLE`` until the neighbor takes the event too. The slices of a chip must therefore be stopped after the same event, as the Kampala-BDT integration notes describe.

Neighbor-off bits
~~~~~~~~~~~~~~~~~

At ECO 2 (``kampala_bdt_6lanes_1g2_eco2``) bits 2:1 of ``CONTROL`` are no longer reserved, and writes to them are no longer ignored. Bits 31:3 stay reserved. At the other levels bits 2:1 are reserved like the rest.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - bit
     - name
     - reset
     - function
   * - 1
     - ``WEST_OFF``
     - 0
     - the slice treats its west neighbor as absent while 1
   * - 2
     - ``EAST_OFF``
     - 0
     - the slice treats its east neighbor as absent while 1

A write of ``CONTROL`` while ``IDLE`` is 1 sets each off bit whose written bit is 1, and a written 0 leaves a set bit set. A write of ``CONTROL`` while ``IDLE`` is 0 writes ``RUN`` alone and leaves both off bits unchanged, without setting ``ACCESS_ERROR``. Only a core reset clears the off bits. A register-domain reset leaves them as they are. Reads of ``CONTROL`` return them in bits 2:1 at any time.

While the off bit of a side is 1, the slice acts as follows on that side:

* Link words from that side are not taken. They write no halo entry, return no credit and bring no end mark.
* The slice holds that side's credits for both parities and takes that side's end mark of every event as arrived.
* The slice sends no link word to that side, and that side's ``*_out_valid`` stays 0.

The write that sets an off bit takes effect at the edge that ends its access cycle. A link word that the pin register of that side samples at that edge or later is not taken, and that side's ``*_out_valid`` is 0 from the next edge on.

The halo buffer of an off side then takes no new hit, and the features on that side's edge wires (-4 to -1 on the west, 32 to 35 on the east) read as zero, as beside a neighbor that sends no edge hits. Edge hits taken before the bit was set stay in the halo buffer of their parity until the builder releases that parity, and they are used as features of the event scored from that buffer. The off bits are therefore set after the core reset and before ``RUN`` is set at any slice.

A neighbor whose facing bit is clear receives nothing from a slice that has it set, so it stops as beside a missing slice and never scores with overwritten halo entries. The facing bits of two running neighbors are set together, as the Kampala-BDT integration notes describe.

An off side acts as a neighbor that returns every credit and end mark at once. The rate and the latency are those of the speed grade, and the slice still holds at most 18 + 3 ``LANES`` events (36).

Register port
~~~~~~~~~~~~~

The port is four-phase on ``clk_reg``. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and it holds them while ``reg_req`` is high. The block performs the access once and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. ``reg_rdata`` is 0 after a write.

The block registers ``reg_req`` at the pins and passes the request to ``clk_core`` at the second rising edge of ``clk_reg`` at which ``reg_req`` is high. At that edge it also keeps ``reg_write``, ``reg_addr`` and ``reg_wdata`` as the pin registers sampled them together with ``reg_req``, and the core performs the access from this copy. The request reaches the core through a two-flop synchronizer, so the access is performed in the ``clk_core`` cycle after the third rising edge of ``clk_core`` that follows that ``clk_reg`` edge, or after the fourth where the synchronizer resolves a cycle late. A register read returns the value that the register holds in that cycle, and a register write takes effect at the edge that ends it. Outside resets, the cycle in which an access is performed is therefore known to within one ``clk_core`` cycle from the edges of the two clocks.

The crossing assumes that ``clk_core`` is much faster than ``clk_reg``. The outcomes stated here, those across a reset of either domain included, hold for a ``clk_core`` period of at most 8 ns at 100 MHz on ``clk_reg``.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asynchronous inputs, active low, and each is taken through a two-flop synchronizer and a reset register, so a reset acts three edges after it is asserted and ends three edges after it is released.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset alone
     - Every counter, FIFO, credit, event number and control register of the core returns to its reset value, and all hit, vote and trigger words held in the slice are lost. At the ECO 1 levels ``BIN_LIMIT`` returns to 0x200 and the ``truncated`` flag of the event in readout is cleared, so an end word cut off by the reset is never sent. At ECO 2 ``WEST_OFF`` and ``EAST_OFF`` return to 0. ``hit_ready``, ``trig_valid`` and both link valids are 0 from the first edge of the synchronized reset until it ends. The memories keep their contents, and so do the staging registers of the tree memory and the neighbor map. A row whose first words were written before a core reset and the rest after it stores all of them. The core's reset state reaches ``clk_reg`` through a two-flop synchronizer. From the third ``clk_reg`` edge after the core reset takes effect, or the fourth where that synchronizer resolves a cycle late, until the core is out of reset, ``reg_ack`` is 0 and a pending request is held. An access acknowledged at an earlier edge after the core reset took effect was performed before the reset, and the core may perform it again after the reset. A request that is pending across the core reset is performed once after it, on the registers as reset, even if the core had already performed it before the reset. If the host still holds ``reg_req`` after the acknowledge and the core reset lasts at least one ``clk_reg`` period, ``reg_ack`` falls at that edge and stays 0 until ``reg_req`` falls, and an access acknowledged before the core reset took effect is not performed again.
   * - register reset alone
     - The register side returns to idle, and ``reg_ack`` is 0 in every cycle of the register reset, the first one included. The core and its registers keep running, and at ECO 2 the off bits keep their values. A request that is still unacknowledged when the reset takes effect is either not performed or performed once, with the ``reg_write``, ``reg_addr`` and ``reg_wdata`` sampled with its ``reg_req``, never with what the bus carried after ``reg_req`` fell. Its acknowledge is not seen.
   * - both
     - Both of the above.

No stream transfer is accepted while the logic behind it is in reset. After a core reset ``RUN`` is 0, so no hit is taken until ``RUN`` is set. A link word that the pin registers sample at the edge where the core reset ends is taken. In the first ``clk_reg`` cycle after the register reset ends, a request is taken, unless the acknowledge of an access cut by the reset has not yet fallen.

``rst_reg_n`` is held low across at least five rising edges of ``clk_reg``. A host withdraws a request only by a register reset. It lowers ``reg_req`` while ``rst_reg_n`` is low and raises its next request after ``rst_reg_n`` has risen, because until the register reset takes effect the acknowledge of the cut access can still reach ``reg_ack``. The minimum follows from the crossing at a ``clk_core`` period of 8 ns, with every synchronizer resolving a cycle late:

* The reset synchronizer delays both ends of the reset alike, so the register reset lasts at least five ``clk_reg`` cycles, and the request level of a cut request stays low for that long before a new request can be taken.
* The core can still finish the cut access and raise its acknowledge until its two-flop synchronizer shows the level low, at the third ``clk_core`` edge after the level fell, and the acknowledge falls at the next edge, 4 x 8 = 32 ns after the level fell.
* The register side takes a new request once its own two-flop synchronizer shows the acknowledge low, and it takes an acknowledge only when two samples in a row show it. The last sample that shows it can come one ``clk_reg`` period after it fell, so it must have fallen one period before the reset ends.

The reset must therefore last 32 + 10 = 42 ns, and five cycles of 10 ns cover it. With a shorter reset or a slower core clock the acknowledge of the cut access can be taken for the next request's, which then returns the cut access's read data, or 0 where the cut access was a write.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - builder reads and intake writes on one hit-map bank
     - The builder reads first. The intake waits, and the FIFO and ``hit_ready`` absorb the wait.
   * - two hits of one event in one hit-map word
     - The second is written by read-modify-write, and both are kept.
   * - second hit on the same wire in one event
     - Dropped and counted. The first stays.
   * - hit of the next event of the same parity while the builder still reads that parity
     - The intake waits until the builder has released the buffer and both credits are back.
   * - tree or map access, or threshold or limit write, while ``IDLE`` is 0
     - Not performed, ``ACCESS_ERROR`` set, acknowledged. The hit threshold is otherwise read at every pass start, and the bin threshold and ``BIN_LIMIT`` at every readout word.
   * - votes of event E and readout of E-2 on one bin memory
     - The votes wait until the readout of E-2 has ended. The votes of E+1 go to the other bin memory and do not wait.
   * - write of ``CONTROL`` with bit 1 or 2 set while ``IDLE`` is 0, at ECO 2
     - ``RUN`` is written. The off bits are unchanged and ``ACCESS_ERROR`` is not set.
   * - ``RUN`` cleared inside an event
     - The intake takes the rest of the event, at most one word every two cycles. That event and all events before it are scored and read out, and ``IDLE`` rises after the last end word.
   * - ``RUN`` cleared while the trigger output stalls
     - The events taken wait for the output. ``IDLE`` stays 0 until their end words are transferred.
   * - register access across a reset
     - As in Resets above. ``reg_ack`` is 0 during a register reset, and during a core reset from the ``clk_reg`` edge given there. An access cut by a register reset is performed once or not at all and is not acknowledged. An access that meets a core reset can be performed both before and after it, and is acknowledged once.
