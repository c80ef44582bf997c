Power grid and static drop
==========================

The first whole sign-off run failed the static drop on VDD:

.. code-block:: text

   fail drop/VDD: 3.7669 % (at most 3), 26.4 mV at u_ring_accumulator.g_bank[1].u_sram.u_macro (219.056, 130.368)
   Total power : 5.21e-02 W   Average IR drop : 1.17e-02 V   Worstcase IR drop : 2.64e-02 V

Every memory touches the north or south core edge, a few microns from the
feeds at the ends of the M7 straps. The drop map showed the memory current
running down the M7 straps to the first inner M6 strap, up to 10 um from the
edge, and only then across to the M5 straps over the memory, which loaded the
whole column below. The 8.36 um bin memories also met a single M5 strap of
each net across their M4 supply bars.

The grid now has a wide M6 pair along the north and south core edges, which
joins the strap ends and hands the memory current to the M5 straps at once,
and the narrow memories get M5 straps of their own at 2.7 um pitch. The M7
pitch went from 5.12 to 5.76 um so that the pattern ends on VSS at both core
edges. The power figure now comes from the traffic part of the workload run,
after the memories are loaded, as the specification asks.

.. list-table::
   :header-rows: 1

   * - grid
     - power at TT
     - VDD drop
     - VSS drop
   * - first grid, whole workload run
     - 52.1 mW
     - 3.77% (26.4 mV)
     - 2.85% (19.9 mV)
   * - edge pairs and memory straps, traffic window
     - 59.0 mW
     - 2.13% (14.9 mV)
     - 1.97% (13.8 mV)

Setup slack at SS in the flow's timer fell from +56.6 to +26.8 ps. The worst
path is the lanes' sum adder, with short wires, and the new layout read +27.9 ps
at global route against +6.2 ps for the old one: above the 10 ps setup margin,
so the repair did no setup work, where the old layout was repaired up to +56.6
ps. A scratch run with a 40 ps margin reached +81.0 ps with the same grid. The
grid now takes 19.0% of the M5 to M7 tracks, counted from its shapes (19.3%
before). The drop figures
rest on the memories' typical-only views and the 1.5 mW per memory of the
specification, so they are estimates.
