r007: first whole sign-off of the partition
===========================================

``signoff run signoff/rfdac_channel.toml`` on the routed partition took 7
minutes 23 seconds with six cores and ended in SIGNOFF FAIL with 28 checks
passed, ``ir`` and ``record`` failed, and ``frozen``, ``rebuilt``,
``antenna``, ``levels`` and ``faults`` not applicable.

::

   PASS  slack        90 of 90 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      16 of 16 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.48971 % (at most 0.4), 3.43 mV at clkbuf_leaf_71_core_clk (62.478, 31.05)
           fail drop/VSS: 0.41929 % (at most 0.4), 2.94 mV at clkbuf_leaf_65_core_clk (62.478, 52.92)
   ERROR record       0 of 1 items passed

Setup slack is +38.5 ps and hold +15.9 ps over all modes and corners;
power on the workload is 21.0 mW. The drop peaks at clock leaf buffers in
the channel between the macro pairs. The straps there are not in fact
interrupted by the macros: the rails end at the macro halos up to 3.6 um from
the nearest M5 strap and are fed from one side only, as r008 found. The
record check needs a whole run with ``--record``. Both were listed in
signoff/pending. DRC and LVS pass with the macros' layout empty,
since the kit has no layout for them.
