Port registers at their pins
============================

On the layout of run 14 the port registers lay where global placement had put
them. The link registers sat up to 166 um from their pins, the west link's
outputs in the middle of the core, and ``trig_valid`` sat 40 um below its pin,
at the mouth of the bin-memory channel. Each of them reached its pin through a
chain of x1 and x2 inverters that repair had left, because the constraints' 620
ps link budget showed slack to spare. Sign-off passed, but the worst link output
path took 398 ps from the mean clock arrival, 48 ps more than the 350 ps that
the neighbor slice assumes. The flow's timer shows one of these paths on the
same layout:

.. code-block:: text

   u_west_link.sent_word[24]$_DFFE_PP_/CLK   239.3
   u_west_link.sent_word[24]$_DFFE_PP_/QN    331.0   SDFHx1, 1.3 fF
   _052100_/Y                                433.2   INVx1, 12.9 fF, slew 199.4
   rebuffer2569/Y                            546.1   INVx1
   rebuffer2570/Y                            635.8   INVx2
   west_out_data[24] (out)                   644.4   slack 202.7 against 620 ps

The specification now derives how far a port register may sit from its pin
(Timing, Port register distance): 65 um for the links, 125 um for the hit input
and 155 um for the trigger output. The floorplan puts the registers that the
ports feed or drive, found by connectivity, into strips 10.8 um deep along the
core edge at their pins, and the floorplan check holds the placed design to the
figures. On run 14 that check fails with 53 link registers beyond 65 um.

Run 16 places them within 25 um. The clock-to-output of the views now varies by
54 ps across the link outputs at SS, where it varied by 247 ps, and every link
path fits the neighbor's 350 ps with at least 150 ps to spare. Slack is
sign-off's (func), and the view figures are read at 20 ps clock and data
transitions and the port's own load, the worst of rise and fall.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - run 14
     - run 16
   * - largest distance from the pin after detailed placement: links, hit input, trigger output (um)
     - 166.0, 58.8, 40.0
     - 24.9, 13.7, 14.2
   * - link outputs, worst setup slack at SS, path from the mean (ps)
     - +222.2, 398
     - +431.7, 188
   * - link inputs, worst setup slack at SS, path from the mean (ps)
     - +347.9, 272
     - +421.4, 199
   * - link outputs, worst hold slack at FF (ps)
     - +48.9
     - +48.1
   * - link inputs, worst hold slack at FF (ps)
     - +14.7
     - +14.3
   * - port-register skew, sign-off ``port_skew_ns`` (ps)
     - 14.7
     - 8.1
   * - clock skew and mean arrival at SS, sign-off (ps)
     - 22.2, 227.4
     - 16.1, 215.8
   * - port registers against the mean, flow's final summary, SS and FF (ps)
     - +14.9, +8.9
     - +9.0, +6.0
   * - ``trig_valid`` clock-to-output, SS, TT, FF (ps)
     - 501.2, 350.3, 265.3
     - 356.7, 254.1, 196.6
   * - ``hit_ready`` clock-to-output, SS, TT, FF (ps)
     - 477.4, 337.0, 258.0
     - 393.8, 279.4, 214.4
   * - link outputs clock-to-output, SS (ps)
     - 352.0 to 598.9
     - 332.1 to 385.7
   * - link outputs clock-to-output, TT (ps)
     - 253.9 to 422.4
     - 237.6 to 272.3
   * - link outputs clock-to-output, FF (ps)
     - 198.2 to 323.1
     - 183.8 to 208.3
   * - link inputs setup, SS (ps)
     - -76.5 to 15.9
     - -33.3 to -17.5
   * - link inputs setup, TT (ps)
     - -67.0 to -8.6
     - -40.2 to -30.3
   * - link inputs setup, FF (ps)
     - -60.9 to -19.2
     - -38.2 to -30.8

Setup in the views is negative because the clock reaches the registers 190 to
250 ps after the clock pin at SS, and a link input reaches its register through the
port buffer and three hold buffers in about 145 ps at SS. The hit registers
moved into the bank channel under the hit pins, and ``hit_ready`` still drives
the intake's own logic through a buffer, which keeps its clock-to-output 37 ps
above ``trig_valid``'s at SS.

The views come from ``make handoff`` on each layout. The register port is not
held to a distance, since no placement inside the block can use up its 4 ns,
and the scan ports are left out of the check. ``scan_out[16]`` ends its chain
on the core reset synchronizer, 159 um from its pin, which the 10 ns of
``clk_reg`` allows in both modes.
