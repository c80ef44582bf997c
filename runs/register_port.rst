Register port: held access and reset acknowledge
================================================

Two faults of ``rtl/register_port.sv`` were seen through the ports of
``kampala_bdt_eco1`` and ``kampala_bdt_6lanes_1g2_eco2`` in directed
simulations. No ECO patch touches the file, so every level carried both.

The first made the core perform an access that the host never made. The pin
registers of ``reg_write``, ``reg_addr`` and ``reg_wdata`` were reloaded at
every ``clk_reg`` edge, and the core copied them when it started an access on
the synchronized request. ``request_level`` rises one edge after the sample of
``reg_req`` that it rests on, when the pin registers already hold the next
sample. A register reset that the host shares drops ``reg_req`` there, and the
core, which still saw the request for two or three of its cycles, copied the
free bus. With a write of ``BIN_THRESHOLD`` on the free bus, the register read
0x5A5A after the reset. The crossing entry and the constraint comment had
called these registers held.

The second left ``reg_ack`` at its power-up value in the first cycle of the
register reset, because the edge where the reset takes effect cleared it only
in the ``port_done`` branch.

Mend
----

Commit 5207311 loads ``write_held``, ``address_held`` and ``write_data_held``
from the pin registers at the edge that raises ``request_level`` and keeps
them until a later request is taken. The core copies the held registers, and
only they cross into ``clk_core``. ``reg_ack`` is forced to 0 whenever
``reg_reset_next`` is 1. The change adds 49 flops on ``clk_reg``, whose scan
chain grows from 93 to 142 flops.

Testbench
---------

``tests/kampala_port_tb.sv`` (commit f992179) drives the top through its
ports in a four-state simulation, and ``make check-port`` runs it at the
level's core clock and at 8 ns, the slowest core clock that the interface
allows. It checks that ``reg_ack`` is 0 from the third ``clk_reg`` edge of the
power-up reset, and sweeps a shared register reset from 0.87 cycles before
the first sample of a ``HIT_THRESHOLD`` read to 8.43 cycles after it, in
tenths of a cycle, at four ``clk_core`` phases where the clocks drift, with
``rst_reg_n`` low for 2.0 and 3.5 cycles and across exactly five edges. After
each trial every register must read as before.

.. list-table::
   :header-rows: 1

   * - register port
     - 1.0 ns
     - 8.0 ns
     - 0.832 ns
   * - released (e841337)
     - fails: power-up and 27 trials
     - fails: power-up and 288 trials
     - fails: power-up and 108 trials
   * - mended (5207311)
     - passes, 282 trials
     - passes, 1,128 trials
     - passes, 1,128 trials

On the released port every sweep failure is ``BIN_THRESHOLD after the reset
reads 00005a5a``, for a reset from 0.87 to 0.07 cycles before the sample at
1.0 GHz and 832 ps, and up to 1.93 cycles after it at 8 ns. The two patches
``tests/cases/port_idle_bus_taken.patch`` and ``port_ack_in_reset.patch`` each
undo one mend, and ``make bench-bad`` sees the testbench fail on each with its
own case. The released testbench and the four-state reset check pass on the
mended RTL at every level.

Layouts
-------

The mend adds flops, so no level could take it in metal. Every level was laid
out again from its sources (run 50). ECO 2's level, which had been made in
metal alone on the speed grade's layout, is now laid out anew with the speed
grade's settings, pin table and spare groups (commit 0b339b2). Its metal-only
stages stay in the tree outside the build and run at commit 5dd3aa1.

ECO 1's netlist stage then failed on the new four-lane layout with ``no net of
its own carries over_low in true polarity``. Synthesis of the mended RTL had
left both over-threshold functions only in complement, behind an inverter.
Commit defd70b takes the readout's input from the complement net through an
inverter of its own at that net's driver, which stays on the net while the
net's other loads move to the inverted send. The six-lane base needed no such
inverter. Each ECO level's frozen table now lists the cells that its netlist
report gives as removed, 43 and 26.

Flow timer figures of the final layouts (setup at SS, hold at FF), the six-lane
pair's with the repeater of the sign-off section below:

.. list-table::
   :header-rows: 1

   * - level
     - synthesized netlist, ``final.def``
     - setup (ps)
     - hold (ps)
     - utilization at the floorplan
   * - ``kampala_bdt``
     - ``6c40c91``, ``43e4abe``
     - +86.9
     - +10.1
     - 52.14%
   * - ``kampala_bdt_eco1``
     - ``1336ca1``, ``05051c0``
     - +76.0
     - +10.1
     - base's
   * - ``kampala_bdt_6lanes``
     - ``07ff1c3``, ``4002bca``
     - +109.8
     - +10.1
     - 52.03%
   * - ``kampala_bdt_6lanes_eco1``
     - ``0c1034e``, ``d83aae0``
     - +76.0
     - +10.1
     - base's
   * - ``kampala_bdt_6lanes_1g2``
     - ``ed96422``, ``2b401aa``
     - +39.7
     - +10.1
     - 52.33%
   * - ``kampala_bdt_6lanes_1g2_eco2``
     - ``a336e26``, ``d3a63bb``
     - +44.0
     - +10.1
     - 52.25%

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on the six layouts in two chains
side by side in a working build (run 51). The four-lane slice, its ECO level
and the speed grade passed at once. The six-lane slice failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 439 s
           fail slew/func/SS: 1 pins over; worst u_core_registers.u_dropped_gate.u_cell/SE 0.3211 ns (at most 0.32)

The pin is the test enable of the drop counter's clock gate, at the end of a
``scan_en`` branch that runs 115 um from its driver past 19 scan flops near
the driver. Both extractions give the net about the same resistance and
capacitance (4.3 kOhm, 32 to 35 fF), but the flow's timer read 136 ps of slew
at the pin, so neither the flow's repair nor a tighter slew limit in the
routed-database stage could see it. Commit 08de9c3 gives that stage a list of
repeaters for the level (``flow/kampala_bdt_6lanes_repeaters.txt``): the pin
gets a ``BUFx4_ASAP7_75t_R`` of its own halfway along the line from its
driver, placed and routed incrementally. The level's ECO level was rebuilt on
the new layout with the same 26 cells removed. The other levels have no list;
their stage ran again on the changed script, and the four-lane slice and the
speed grade rebuilt with the same ``final.def`` as their sign-off runs
(``43e4abe``, ``2b401aa``). The six-lane sign-off run on the new layout then
passed electrical with a worst slew of 309.3 ps at SS.

The six-lane pair's layouts of commit 08de9c3 were signed off with
``--record`` in the same way, and ``runs/signoff.csv`` took their figures at
commit 7e5cb88; the logs of those two runs were lost with their machine.
Release 1.4 then built all six levels from a fresh clone of commit 7e5cb88
with the release bars (run 52, ``runs/release_1.4.rst``): the hashes above,
``SIGNOFF PASS`` at every level with every recorded figure within its
tolerance, and every own check and hand-off check passed. The recorded
figures:

.. list-table::
   :header-rows: 1

   * - level
     - setup, func SS (ps)
     - hold, func FF (ps)
     - power (mW)
     - cell area (um2)
   * - ``kampala_bdt``
     - +98.2
     - +8.8
     - 59.06
     - 10,285.6
   * - ``kampala_bdt_eco1``
     - +82.4
     - +8.8
     - 59.08
     - 10,306.2
   * - ``kampala_bdt_6lanes``
     - +116.3
     - +8.8
     - 61.86
     - 11,661.1
   * - ``kampala_bdt_6lanes_eco1``
     - +96.4
     - +8.8
     - 61.88
     - 11,679.3
   * - ``kampala_bdt_6lanes_1g2``
     - +44.3
     - +9.2
     - 71.07
     - 11,644.0
   * - ``kampala_bdt_6lanes_1g2_eco2``
     - +51.2
     - +8.9
     - 70.77
     - 11,637.8
