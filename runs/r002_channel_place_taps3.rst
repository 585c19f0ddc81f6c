r002: partition placed at TAPS 3
================================

The partition was placed on its designed floorplan (core 74.196 x 148.5 um,
sized from the synthesized area, eight macros as two rows of facing pairs),
with scan flops swapped in after the floorplan and four chains of 830 flops
stitched by placement. Timing was read at SS in ``func`` mode with ideal
clocks and only slew and fanout repair.

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - failing endpoints
     - TNS (ps)
   * - ``u_interp``
     - -42.6
     - 13
     - -186.9
   * - ``u_cfir``
     - -14.3
     - 2
     - -21.7
   * - ``u_dsm``
     - +21.2
     - 0
     - 0

In ``u_interp`` the registered phase fans out to the coefficient selects of
every partial sum and reaches the adder tree through about 110 ps of
buffers. Utilization was 59.2% as placed and 64.5% with the plan's 16%
allowance for the clock tree and repair. SLVT cells were 4.5% of the total.

The two rows of 42 um macros are 84 um tall, more than half of the 148.5 um
core, so the macro block cannot lie wholly in the southern half as the plan
draws it. It stands on the south edge and reaches 91.3 um, and the
floorplan check now asks only that its middle lies in the southern half.
