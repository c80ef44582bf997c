Hold margin and port buffers
============================

The first routed layout met setup by 33 ps at SS and hold by 4.1 ps at FF in
the flow's timer, with 11,009 hold buffers from a 20 ps margin. Most ends under
20 ps were scan SI pins that met hold already, and the repair also padded ends
that met the margin. Sign-off's timing groups then read:

.. code-block:: text

   fail hold/func/FF: -0.000915 ns, u_tree_memory.g_staging[1].word[20]$_DFF_P_/QN
        to u_tree_memory.g_macro[1].u_sram.u_macro/wd_in[52]; 3 of 30586 endpoints miss
   fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_out[0] ...

Sign-off's extraction reads up to 5 ps less hold at the tree memory data pins
than the flow's. The margin went to 10 ps with only missing ends mended, and
every switching port but the clocks got a BUFx4.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - setup SS (sign-off)
     - hold FF (sign-off)
     - port buffers
   * - margin 20 ps
     - 11,009
     - +47.8 ps
     - -0.9 ps
     - fail (13 scan outputs)
   * - margin 10 ps, all ends padded
     - 5,836
     - +51.0 ps
     - +7.8 ps
     - fail (``trig_ready``)
   * - margin 10 ps, missing ends only, every port buffered
     - 3,559
     - +37.5 ps
     - +6.3 ps
     - pass
