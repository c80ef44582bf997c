Final layout and sign-off
=========================

Run 18 is the layout that the closure changes give together: the port
registers in strips at their pins and the new repair margins (runs 16 and 17),
the threshold writes refused unless the slice is idle (design review row R13,
commit 68eaede), the stage check at every stage from placement to the finish,
and the reset constraints rewritten to describe the three-stage synchronizers
as built. The RTL change added two address compares to ``core_registers``; the
rewritten constraints changed comments only, and the netlist and layout of a
later build with them were identical. The stage check passed at every stage,
with the 70 unread link-input bits set apart at the finish by their having no
load:

.. code-block:: text

   check endpoints: passed, 71 input ports without a load, 70 of them listed by check_setup and set apart
   stage checks passed

Run 19 is the whole sign-off on run 18. Every check passed except ``record``,
which failed because the figures had moved from the recorded run 15 (setup at
SS +102.6 ps against +35.5, and four new bench figures). Run 20 is the same
sign-off with ``--record``, which wrote ``runs/signoff.csv``
(``runs/signoff_report.txt``). The worst hold path at FF is now a scan input
into the first flop of its chain, where the flow's own extraction read 10.1
ps and sign-off reads 5.1 ps. Hold repair in the flow works to a 10 ps margin
on its own parasitics, so short port paths keep about 5 ps less at sign-off.
It was left, since it is met.

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk_core)
   Endpoint: u_neighbor_map.map_cfg_rdata[15]$_DFFE_PP_
                                           0.0051   slack (MET)
   Startpoint: trig_ready (input port clocked by clk_core)
   Endpoint: u_ring_accumulator.event_done$_SDFF_PP0_
                                           0.0068   slack (MET)

Figures are sign-off's unless marked. The bench figures come from the
workload run, whose window is now the steady state between two pass ends
(``throughput.rst``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 15 (340fb22)
     - run 20
   * - setup, func SS / TT / FF (ps)
     - +35.5 / +234.4 / +304.3
     - +102.6 / +267.6 / +323.4
   * - hold, func SS / TT / FF (ps)
     - +31.3 / +16.1 / +7.1
     - +28.2 / +14.3 / +5.1
   * - setup, shift SS (ps)
     - +776.9
     - +786.6
   * - clock skew, port-register skew (ps)
     - 22.2, 14.7
     - 19.0, 7.2
   * - mean clock arrival at SS (ps)
     - 227.4
     - 219.8
   * - placed cells, cell area (um2)
     - 59,841, 10,262
     - 60,083, 10,268.8
   * - power at the workload (mW), IR drop (worst rail)
     - 59.2, 2.14%
     - 59.4, 2.04%
   * - throughput (M hits/s)
     - 62.78 (window across event ends)
     - 62.57 +- 0.20 (whole passes)
   * - ``trig_valid`` clock-to-output in the SS view (ps, hand-off check)
     - 497.5
     - 381.5

Not run on these layouts: sign-off's drc beyond its own draw of windows is in
``drc_seeds.rst``; the release run is in ``release_1.0.rst``.
