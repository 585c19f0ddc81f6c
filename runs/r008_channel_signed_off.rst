r008: the partition signed off
==============================

``make signoff-channel`` on the routed partition of commit 470c1e9 ended in
SIGNOFF PASS: 29 checks passed, and ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge. The run took 9 minutes with
six cores. Its figures were recorded in ``runs/signoff.csv`` by a run with
``--record`` on the same layout, and this run then matched them.

::

   PASS  slack        90 of 90 items passed
           pass setup/func/SS 0.033335 ns, u_regs.active_q[93] to u_cfir.g_tap[1].u_mult_qi.tree_sum_q[16]
   PASS  ir           2 of 2 items passed
           pass drop/VDD 0.188 % (at most 0.4), 1.32 mV at clkbuf_leaf_58_core_clk (45.252, 3.51)
           pass drop/VSS 0.18286 % (at most 0.4), 1.28 mV at clkbuf_leaf_58_core_clk (45.252, 3.78)
   PASS  power        total 21.62 mW on the run test=workload, mode func, corner TT
   PASS  clocks       port_skew/func/SS/core_clk 0.0054656 ns (at most 0.04521)
   PASS  mutants      30 of 30 caught; control 20 of 20 caught
   PASS  coverage     lines 100 % (325 of 325), branches 100 % (133 of 133)
   SIGNOFF PASS rfdac_channel: 29 passed

Three changes since r007 made the difference. The static drop had peaked at
clock leaf buffers where rails end at a macro halo up to 3.6 um from the
nearest M5 strap. The M5 straps now stand at 2.7 um, and an M5 pair goes just
inside every rail end that lies more than half a pitch from a strap. The
denser grid made the hold repair's estimate of the north edge's input ports
about 11 ps optimistic, so its margin rose from 20 to 30 ps. In scan shift
and capture the tester holds ``core_rst_n`` off, so the partition no longer
takes hold buffers on that pin.

.. list-table::
   :header-rows: 1

   * - figure
     - r007
     - r008
   * - setup slack, all modes and corners
     - +38.5 ps
     - +33.3 ps
   * - hold slack, all modes and corners
     - +15.9 ps
     - +18.1 ps
   * - IR drop VDD / VSS
     - 0.490% / 0.419%
     - 0.188% / 0.183%
   * - power on the workload
     - 21.0 mW
     - 21.6 mW
   * - verdict
     - FAIL (ir, record)
     - PASS

DRC and LVS pass with the macros' layout empty, since the kit has no layout
for them. Sign-off judges the partition alone here; its place in the top is
judged by the top's levels check and by flat timing.
