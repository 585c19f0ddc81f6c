r011: the outline at 63%, the top's margin rows and the ECO stage
==================================================================

The locked limits now hold the outline as goals: at most 13,100 um2 for
``rfdac_channel`` and 161,000 um2 for the bounding box of ``rfdac_top``. The
layout of r008 to r010 missed both (13,368 and 162,770 um2), and its
partition routed at 61.4% against the specification's 63%. This run re-sized
the partition from measured growth, gave the top rows that its placement
check can read, added the post-route ECO stage, and ran the whole sign-off at
both levels on the result (partition layout of 05e740e, top of a24fca1).

Partition
---------

The core had been sized with a growth of 16% from the scan netlist. The
routed partition of r010 holds 4,987.8 um2 of logic against 4,543.7 um2 as
synthesized with the scan swap and lockups, a growth of 9.8%, and its taps
take 0.66% of the core. The floorplan check had measured only the placed
stage (58.7%, 64.5% with the allowance), so nothing caught it. The core is
now sized from those two figures (specification, section Partition size).

.. list-table::
   :header-rows: 1

   * - figure
     - r010
     - r011
   * - outline
     - 82.242 x 162.540 um, 13,368 um2
     - 81.270 x 160.380 um, 13,034 um2
   * - utilization as routed (floorplan check)
     - 61.4%
     - 63.2%
   * - setup, sign-off (func, SS)
     - +33.3 ps
     - +29.0 ps
   * - hold, sign-off
     - +18.1 ps
     - +25.1 ps
   * - power (TT)
     - 21.6 mW
     - 21.8 mW
   * - wire length
     - 144,064 um
     - 147,637 um

The worst setup path is of the same class as in r008, from a coefficient
register of the bank to a Booth multiplier's tree register::

   pass setup/func/SS 0.029045 ns, u_regs.active_q[45] to u_cfir.g_tap[0].u_mult_iq.tree_sum_q[18]

The flow repairs setup with a 10 ps margin, and the coefficient registers
reach all four taps, so their paths land between +25 and +35 ps from one
placement to the next; the 4.3 ps against r008 lies in that spread. The
post-route ECO found nothing to repair (setup +23.1 ps, hold +24.7 ps at FF
in the flow's own timing). The first whole run failed only ``record``, on the
figures that the new outline changes; the run with ``--record`` gave::

   SIGNOFF PASS rfdac_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed floorplan check is now in CI. On the partition of r010 it fails::

   check_floorplan: utilization 61.4% as routed, 61.4% with growth, target 63%
   check_floorplan: MISS check_floorplan/rfdac_channel/utilization: utilization 61.4% with growth is not within 1 points of 63%

Top: the placement check
------------------------

Sign-off's legality step had stopped on the top (vector index 620 of 228),
whose rows stopped beside the partitions. The row pieces in the west and
east margins now stay at every row height, each with its two end taps, under
a hard placement blockage between the taps; the channels still hold no rows.
A first try with the blockage over the taps too stopped placement: the
layout tool's legality check rejects a fixed cell under a blockage
(DPL-9532, 2,392 taps), so the blockage stands between them. Each margin
must carry a VSS and a VDD M7 strap over its rails, or one rail of every
piece would float, so the M7 straps start 0.372 um inside the core and the
margins are 3.672 and 4.266 um wide. The power grid check read every shape
of VDD and VSS connected.

::

   PASS  placement    4 of 4 items passed, 12 s
           note: nothing fails under the pending row rfdac_top:placement in signoff 1.6d: remove the row if its fault is mended

The pending row went, with ``limits/cells``, which the lock no longer
misstates. ``make check-placement-top`` and the floorplan check hold the
margins to taps and fill. Both fail on a copy of the routed top with a clock
buffer moved into the west margin::

   check_floorplan: MISS check_floorplan/rfdac_top/margins: clkbuf_0__06310_ (BUFx12f_ASAP7_75t_L) stands in the west margin
   check_placement: miss: clkbuf_0__06310_ (BUFx12f_ASAP7_75t_L) stands on a row beside a block

The die is 717.336 x 223.276 um (160,165 um2, goal 161,000), with channels
of 8.154 um.

Top: the ECO stage and the whole run
------------------------------------

The routed top had one slew miss in the flow's own timing (rebuffer1843/A,
342 ps against 320 at SS). The ECO stage repaired it with 112 cells added or
resized and 223 nets routed again, and left no miss and no router
violation; setup at SS went from +47.8 to +40.0 ps and hold at FF from +11.6
to +14.3 ps.

The whole sign-off run then failed three checks::

   FAIL  clocks       42 of 44 items passed, 1023 s
           fail port_skew/func/SS/core_clk: 0.046676 ns (at most 0.04521), scan_lockup_32_1/CLK at 0.5002, mean 0.4536; 4 of 268 port registers over
   FAIL  levels       0 of 1 items passed, 0 s
           fail rfdac_channel: build/signoff/rfdac_channel/report.json says FAIL
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 1996, recorded as 1992 (within 0.02)

``levels`` read the partition's first run, which had failed on its record,
and ``record`` the figures that the new layout changes. The skew miss is
the one that r009 had passed by 3.5 ps (41.7 against 45.2 ps). The four
lockup latches that end the top's chains stand at the scan_out pins on the
arm's north edge and hung on a leaf of the centre tap. Sign-off reads them at
the falling edge, on which a latch transparent while the clock is low acts,
and the flow had matched the rising edge. In a session on the routed top the
lockup's clock pin read::

   (core_clk ^) r 421.579:478.684
   (core_clk v) f 923.248:985.481

so the falling edge, less half the period, came about 52 ps after the rising
one: the chain of delay cells passes the falling edge more slowly. The fix
(8542a99) gives the chain-end lockups a tap of their own beside them and
matches every latch of that kind at its falling edge. On the rebuilt top::

   PASS  electrical   25 of 25 items passed, 154 s
   PASS  slack        78 of 78 items passed, 154 s
   PASS  clocks       44 of 44 items passed, 432 s

with the port-register skew at SS 10.4 ps (u_sample_in.valid_q[4]), against
46.7 ps before and 41.7 ps in r009, and hold +7.6 ps (+9.0 ps before the fix,
+3.9 ps in r009). Every other check of the whole run passed, among them
placement, slack (78 items), ir, drc, lvs and goals (both outline goals).

.. list-table::
   :header-rows: 1

   * - figure (top)
     - r009
     - r011, whole run
     - r011, after 8542a99
   * - die (bounding box)
     - 162,770 um2
     - 160,165 um2
     - 160,165 um2
   * - setup at flip-flops and ports, SS (flow)
     - +39.9 ps
     - +40.0 ps
     - +45.9 ps
   * - hold, sign-off
     - +3.9 ps
     - +9.0 ps
     - +7.6 ps
   * - core_clk port-register skew, SS
     - 41.7 ps
     - 46.7 ps
     - 10.4 ps
   * - power (TT)
     - 182.7 mW
     - 184.4 mW
     - not run

Flat timing and the reset
-------------------------

On the top rebuilt with the lockup tap (8542a99), ``make check-flat-timing``
failed in func and mbist at SS::

   flat timing: miss: func at ss: setup -79.1 ps on paths top to partition, 1 failing endpoints, worst core_rst_n to u_ch7/_33669_/A2
   Endpoint: u_ch7/u_rst_sync.async_q[2]$_DFF_PN0_     15.9   slack (MET)
   Endpoint: u_ch6/_33669_/A2 (internal path endpoint)  1.2   slack (MET)

The top brought ``core_rst_n`` to ``u_ch7`` after 813.8 ps through nine
buffers, and sign-off at the top passed it with 225 ps to spare: the
partition's timing view checks the pin against ``core_clk`` with a setup of
about -135 ps, since it counts the partition's own clock latency, which the
bound of one period from the port ignores. The flat view has no such credit.
A first attempt disabled the view's check in the top's constraints and
bounded the way to the partitions' pins directly; sign-off then read those
pins as unconstrained endpoints and the bound as matching no path
(``constrained`` and ``exceptions`` failed), so it was dropped. The layout
stages now read the functional constraints with the way from ``core_rst_n``
to each partition's pin bounded to 500 ps as well (47f3337), and sign-off and
flat timing keep the plain bound.

.. list-table::
   :header-rows: 1

   * - flat timing at SS, func
     - before (8542a99)
     - after (47f3337)
   * - core_rst_n to u_ch7/_33669_/A2
     - -79.1 ps
     - +437.2 ps
   * - core_rst_n to u_ch7's first synchronizer stage
     - +15.9 ps
     - +532.0 ps
   * - setup into the partitions, worst
     - -79.1 ps
     - +64.2 ps
   * - hold at the top, FF (sign-off)
     - +7.6 ps
     - +5.4 ps
