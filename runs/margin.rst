Repair margins on the memory paths
==================================

Sign-off on run 14 passed with +35.5 ps of setup at SS and +7.1 ps of hold at
FF, and both worst paths touched a memory whose timing view is typical only. The
20 worst setup paths at SS (func) lay between +35.5 and +70.0 ps. The four worst
started at the read data of bin memory 1, and the rest ran from the tree word to
the lane decisions, into the lane sums, in the builder and in the ring's readout
search. The 20 worst hold paths at FF all but one ended at the write data of the
tree memories, between +7.1 and +9.0 ps. In shift mode the hold paths were the
same, and setup had 777 ps or more.

.. code-block:: text

   setup  func SS  +35.5  u_ring_accumulator.g_bank[1].u_sram.u_macro/rd_out[17]
                          -> u_ring_accumulator.fifo_count[2]$_SDFF_PP0_/D
   hold   func FF   +7.1  u_tree_memory.g_staging[2].word[7]$_DFF_P_/QN
                          -> u_tree_memory.g_macro[2].u_sram.u_macro/wd_in[71]

A memory read of 218 ps that slowed from TT to SS as much as the cells (a factor
of 1.43) would take 72 ps more than the derated 240 ps that is timed. In
sign-off's figures of run 14, a setup margin of 75 ps reached 32 endpoints at
SS, and a hold margin of 20 ps reached 381 memory inputs but 8,342 endpoints in
all. Setup repair therefore got a margin of 75 ps, and hold repair a margin of
20 ps at the memory inputs alone, given as extra hold uncertainty at the memory
clock pins during the repair. The specification gives the reasons (Timing,
Repair margins).

Run 16 also placed the port registers at their pins (port_registers.rst), so the
figures below show both changes. Slack is sign-off's, and area, instances and
SLVT share are the flow's final report. The hold buffers, the LVT count and the
power come from a session of the timer on the final database, with
``report_power`` at TT on its extracted parasitics and the timer's default
activity.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - run 14
     - run 16
   * - setup, func SS / TT / FF (ps)
     - +35.5 / +234.4 / +304.3
     - +109.9 / +269.8 / +329.9
   * - hold, func SS / TT / FF (ps)
     - +31.3 / +16.1 / +7.1
     - +30.5 / +18.7 / +8.5
   * - setup, shift SS / TT / FF (ps)
     - +776.9 / +844.3 / +881.9
     - +770.3 / +850.8 / +892.7
   * - hold, shift SS / TT / FF (ps)
     - +31.3 / +16.1 / +7.1
     - +30.5 / +18.7 / +8.5
   * - setup from a memory's read data, func SS (ps)
     - +35.5
     - +111.1
   * - hold at a memory input, func FF (ps)
     - +7.1
     - +17.6
   * - memory inputs under 20 ps of hold at FF
     - 381
     - 14
   * - cell area without macros (um2)
     - 10,381
     - 10,354
   * - instances without taps and fill
     - 59,841
     - 59,669
   * - SLVT share
     - 797 (1.3%)
     - 809 (1.4%)
   * - LVT instances
     - 3,565
     - 4,743
   * - hold buffers
     - 3,608
     - 4,013
   * - power at TT, default activity (mW)
     - 67.25
     - 66.49

At the tree stage the setup repair found 249 endpoints under the margin in its
estimate and closed them with resizing and Vt swaps, for 0.2% less area. The
hold buffers rose by 405 (11%), and the LVT instances by 1,178, most of them Vt
swaps from RVT. The worst hold at FF is now a register end held to the global 10
ps margin (+8.5 ps), and the memory inputs keep at least +17.6 ps. The memory
figures remain estimates until the memories have views for SS and FF. Power was
not measured with the workload's activity, and IR drop was not run on this
layout.
