First whole sign-off run
========================

The first whole run of ``signoff run signoff/kampala_bdt.toml`` took 40 minutes
at ``-j 6`` on the third routed layout (the RTL before the reset synchronizer
change). It ended ``SIGNOFF FAIL`` with 22 checks passed, among them slack,
clocks, gatesim, drc, lvs, equiv and rtl, and these failures:

.. code-block:: text

   FAIL  structure    fail constant_output: 56 constant outputs not listed ... east_out_data[30] ...
                      fail unread_input: 71 unread inputs not listed ... east_in_data[0] ...
   FAIL  crossings    fail reset/rst_core_n: stage 1 of 2 (u_core_reset_sync.first_stage) must feed
                      one flip-flop of its own clock and nothing else, and feeds ... u_hit_intake.hit_ready
                      fail qualified/*: u_east_link.received takes east_in_valid with no select ...
   ERROR routing      error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   ERROR mutants      with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: trig_ready
   FAIL  ir           fail drop/VDD: 3.7669 % (at most 3), 26.4 mV at u_ring_accumulator.g_bank[1].u_sram.u_macro
   ERROR record       runs/signoff.csv has no row for kampala_bdt

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - check
     - cause
     - fix
   * - structure
     - reserved link bits are constant 0 and unused input bits are not read, as the link format says
     - listed under ``[[allow]]`` with the format's reason
   * - crossings, reset
     - the first synchronizer stage also fed the pin masks through ``reset_next``
     - a reset register after the two-flop synchronizer, masks from its output
   * - crossings, qualified
     - the crossing entries named every input (``from = ["*"]``), so the ports counted as asynchronous
     - entries name the register port's registers only
   * - routing
     - V9 and the pad layer were left in the derived LEF with no vias
     - removed by the stack derivation
   * - mutants
     - the mutation simulator shifts the builder's variable part-select wrongly
     - one constant part-select a quarter
   * - electrical
     - ``trig_ready`` reached the output register's enable with no buffer
     - every switching port buffered
   * - ir
     - 52.1 mW at TT, drop concentrated at the north-east bin memory
     - grid change, see the power grid record
   * - record
     - no recorded figures yet
     - ``--record`` on the next whole run
