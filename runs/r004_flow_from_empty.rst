r004: both levels placed from an empty build folder
===================================================

``make ci-flow`` took both levels from an empty build folder through
placement, the partition's views, the floorplan checks and the early
sign-off in 3 minutes 46 seconds, most of it in the two early sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - synthesized cells
     - 33,238
     - 15,027 (partitions as blocks)
   * - registers
     - 4,343
     - 5,380
   * - placed WNS / TNS at SS, ideal clocks
     - +16.9 ps / 0
     - +7.5 ps / 0
   * - scan chains
     - 4 x 1,085
     - 1,300, 1,301, 1,300, 1,301
   * - floorplan check
     - pass
     - one miss, chain length
   * - early sign-off
     - PARTIAL, 5 of 5 pass
     - PARTIAL, 5 of 5 pass

Before the interpolator, FIR and modulator were reworked the partition had
placed at -67.3 ps (TNS -730 ps). The phase select and one interpolator bit
that drove 32 partial-product bits through 210 to 240 ps of buffers were the
causes; the fix is described in the commit that closed it. The top's worst
path before a setup repair step was added was an idle scan output of
``u_ch7`` carried 300 um past the notch (-119.5 ps). The top's chains are
20% longer than the partition's (finding R11), listed as open.
