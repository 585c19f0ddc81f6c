r005: both levels routed
========================

The partition went through the clock tree, repair, routing and fill in
about 40 seconds. Detailed routing fell from 1,491 violations to 0 in five
iterations. The clock reaches the registers at 195 to 203 ps at SS with 8 ps
of skew, and the 233 port registers lie within 5 ps of the mean against the
30 ps window. SLVT is 2.0% of the logic cells.

.. list-table::
   :header-rows: 1

   * - stage (partition)
     - setup WNS SS
     - hold WNS SS
     - hold WNS FF
   * - after the tree, before repair
     - -4.0 ps
     - -31.1 ps
     - -23.6 ps
   * - after repair
     - +28.7 ps
     - +43.0 ps
     - +20.0 ps
   * - routed and extracted
     - +33.6 ps
     - +43.2 ps
     - +17.4 ps

The top's tree runs from a root buffer at the notch corner to the row's
centre and along the feed strip to the eight partition pins, which arrive
within 10.5 ps of each other at SS after routing; the top's registers are
delayed to within 6 ps of the partitions' registers. Detailed routing ended
with no violation. The top's routed timing at SS reads -135.1 ps in
``func`` mode and about -4 ns in the test modes, all on crossing bounds that
contradict the input delays in the constraints (scan inputs into the pclk
synchronizers; resets and scan inputs into tck). core_clk's own worst path
is +18.2 ps in sign-off's slack check. The constraints are the next fix.
Global routing of the top left 29 gcell edges over the router's 20% reserve,
none beyond the real tracks. The top holds 3,498 hold buffers, mostly on the
sample input registers and scan hops.
