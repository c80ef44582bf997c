Macro clock pins on the tree
============================

The first clock tree left the nine SRAM clock pins to the nearest leaf nets.
Three macros (both bin memories and tree memory 2) landed on one leaf, which
also clocked the ``trig_data`` registers.

.. code-block:: text

   registers     190 to 299 ps (SS, derated)
   trig_data     290 to 299 ps, 26 ps from the mean arrival (window 30 ps)
   macros        299 to 352 ps, tree memory 2 over the 350 ps cap

The 25 fF pins and 61 um of wire slowed that leaf by about 50 ps, and the tree
memories had no ungated leaf nearer than 31 to 68 um. Leaving the macros to
the tree builder made the whole tree 50 ps later instead. Each macro now has
its own BUFx8 at its clock pin, fed from a strong ungated net one level above
the leaves, one macro to a net, and the tree is built with a skew bound of
40 ps so that repair does not move the port registers.

.. list-table::
   :header-rows: 1

   * - variant (placement estimates, SS)
     - registers
     - port registers from the mean
     - macros
   * - macros on the nearest leaf
     - 190 to 299
     - +26
     - 299 to 352
   * - macros left to the tree builder
     - 257 to 317
     - +4.6
     - 263 to 311
   * - own buffer, strong feed, one macro a feed, skew bound 40
     - 194 to 263
     - -14.2
     - 203 to 272

The routed design then read 187 to 248 ps at the registers and 264 ps at most
at a tree memory (SS), and 155 ps at FF.
