r012: release 1.0, make signoff with the release bars from an empty build
=========================================================================

On commit cb24749, in a clean clone with an empty build folder, ``make
signoff SIGNOFF_RUN_FLAGS=--release`` rebuilt both levels from synthesis to
GDS, ran the whole sign-off at the partition and then at the top with the
release bars (nothing may be open), and ran every check of the project's
own. ``make handoff check-handoff-negative report-latches pictures-routed``
followed on the same build. ``make signoff`` took 73 minutes with eight
cores, and every step passed; the hand-off targets took 1.5 minutes.

::

   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  placement    4 of 4 items passed, 32 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   signoff: every step passed

Both report.json files say ``"release": true``.

The layout is the one of r011 after its last two fixes (8542a99 and
47f3337), and the whole runs on it in a build folder of their own gave the
same figures, which ``runs/signoff.csv`` holds; the check ``record`` compared
them here.

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - outline (goal)
     - 81.270 x 160.380 um, 13,034 um2 (13,100)
     - 717.336 x 223.276 um, 160,164 um2 (161,000)
   * - setup, sign-off, SS
     - +29.0 ps
     - 0 at the borrowing latches; +53.8 ps at flip-flops and ports (flow)
   * - hold, sign-off
     - +25.1 ps
     - +5.4 ps
   * - port-register skew, core_clk
     - 3.6 ps
     - 9.7 ps at SS, 13.0 ps at FF
   * - IR drop, sign-off (VDD, VSS)
     - 0.167%, 0.167%
     - 1.318%, 1.026%
   * - power (TT)
     - 21.8 mW
     - 184.6 mW
   * - cells (synthesis)
     - 33,230
     - 13,144
   * - wire length
     - 147,637 um
     - 317,209 um

The alignment latches
---------------------

Sign-off reads a setup slack of 0 at the data pins of the 4,096 alignment
latches, where they borrow. ``make report-latches`` gives::

   latches: ss: 4096 of 4096 latches borrow, up to 151.2 ps, 118.9 ps on average
   latches: ss: worst setup slack of the paths from the latches 257.6 ps, at u_align7.out_data[27]$_DFF_P_/D
   latches: ss: worst hold slack of the paths from the latches 121.0 ps
   latches: ff: 4096 of 4096 latches borrow, up to 93.1 ps, 78.9 ps on average
   latches: ff: worst setup slack of the paths from the latches 508.6 ps, at u_align7.out_data[27]$_DFF_P_/D

so every latch borrows, by at most 151.2 ps at SS, well inside the half
period that a latch may borrow (466.5 ps at SS after its setup, uncertainty
and clock reconvergence), and the paths that continue from the latches to
the output registers keep their own slack.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``, ``check-floorplan-channel-routed``
     - pass; partition 60.2% placed (63.8% with the allowance) and 63.2% as
       routed; channels 8.154 um; margin rows at all 598 row heights beside
       the partitions, with no other cell
   * - ``make ci-route``
     - 0 router violations and 0 antenna violations at both levels; SLVT
       1.8% and 13.0%; both ECO stages found nothing to repair
   * - ``make check-placement-top``
     - pass; 2,376 taps and fill cells on the margin rows
   * - ``make check-scan``
     - all 36 chains of the top, and the partition's 4, shift 1,149 bits
       with no mismatch
   * - ``make check-scan-capture``
     - pass; every channel as predicted; the stuck latch shows at
       ``scan_out[34]`` (unload cycle 4, inverted), the stuck entry gate in
       32 bits at ``scan_out[35]``, and one capture sees neither
   * - ``make check-fourstate``
     - pass
   * - ``make check-mbist``
     - the SVF file replayed: all 64 fail bits 0 and done after 2,568
       cycles of ``bist_mode``; the stuck run reads fail bit 41
       (``u_ch5.u_lut.u_ram_a1``) alone; the stuck run's file on sound
       macros differs in that bit alone; the wait of 190 ``tck`` periods is
       1.53 times the measured 124
   * - ``make check-flat-timing``
     - passes in every mode at SS and FF; 768 code registers within 7.4 ps
       of their mean (438.7 ps at SS, 284.4 ps at FF); +46.6 ps out of and
       +64.2 ps into the partitions at SS
   * - ``make equivalence``
     - both routed netlists proved equal to their RTL (4 s each)
   * - ``make check-ir``
     - every rail within 3% at 1.25 times the heavier load (MBIST on all
       macros): 1.494% VDD (1.217% top, 0.269% partition), 1.112% VSS
   * - ``make check-bridge-mutant``
     - pass: invariants proved, reset_3_pclk proved, witness, control and
       reset_2_pclk fail as they must
   * - ``make handoff``, ``check-handoff-negative``
     - every view read back and matched; each of the five damaged views
       failed its check

What was not run
----------------

Sign-off's DRC deck ran on the windows that it draws with the default seed,
36 of the partition's 153 and 332 of the top's 1,656; the other windows were
not checked in this run. Sign-off times the top by the partition's Liberty
views; the paths inside the partitions are timed flat by the project's own
check only.
