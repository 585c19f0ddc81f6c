Runs
====

Every run that decided something has a record beside this table. Figures are
at SS (0.63 V, 100 C) in ``func`` mode unless the record says otherwise. WNS
and TNS at placement use ideal clocks and no timing repair, so they are
estimates until the clock tree and routing exist. Overflow and DRC count are
given only once a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`r001_channel_synthesis`
     - rfdac_channel
     - 37d99d0
     - synthesis, TAPS 1 to 4
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 32,783 cells at TAPS 4
   * - :doc:`r002_channel_place_taps3`
     - rfdac_channel
     - 37d99d0
     - detailed placement, TAPS 3
     - -42.6
     - -208.6
     - +1.8
     - none
     - none
     - 74.196 x 148.5 um core, 59.2% utilization
   * - :doc:`r003_channel_place_taps4`
     - rfdac_channel
     - 34c2ffc
     - detailed placement, TAPS 4
     - -46.3
     - -704
     - not read
     - none
     - none
     - 79.4 x 159.0 um core
   * - :doc:`r004_flow_from_empty`
     - both
     - 0bc28ad
     - detailed placement, both levels
     - +16.9 (partition), +7.5 (top)
     - 0, 0
     - +24.6 (top)
     - none
     - none
     - 33,238 and 15,027 cells
   * - :doc:`r005_routed`
     - both
     - bbc1ed9
     - detailed routing, GDS
     - +33.6 (partition), -135.1 (top, constraint conflict)
     - 0 (partition)
     - +43.2 SS, +17.4 FF (partition)
     - 0 (partition), 29 edges over the reserve (top)
     - 0, 0
     - partition 82.242 x 162.54 um
   * - :doc:`r007_channel_signoff`
     - rfdac_channel
     - 5c94c93
     - whole sign-off run
     - +38.5
     - 0
     - +15.9
     - 0
     - 0
     - die 13,368 um2
   * - :doc:`r008_channel_signed_off`
     - rfdac_channel
     - 470c1e9
     - whole sign-off run, SIGNOFF PASS
     - +33.3
     - 0
     - +18.1
     - 0
     - 0
     - die 13,368 um2
   * - :doc:`r009_top_signoff`
     - rfdac_top
     - 2985278
     - whole sign-off run, SIGNOFF OPEN (placement, tool)
     - 0 at the latches, +39.9 at flip-flops (flow)
     - 0
     - +3.9
     - 0
     - 0
     - die 162,770 um2
   * - :doc:`r010_make_signoff`
     - both
     - fcc6de6
     - make signoff from an empty build; partition PASS, top OPEN (placement, tool)
     - +33.3 (partition); 0 at the latches, +39.9 at flip-flops (top, flow)
     - 0, 0
     - +18.1 (partition), +3.9 (top)
     - 0
     - 0
     - as r008 and r009
   * - :doc:`r011_outline_63`
     - both
     - 05e740e, a24fca1, 8542a99
     - whole sign-off runs on the outline at 63%; partition PASS, top FAIL
       (port-register skew, then mended in 8542a99)
     - +29.0 (partition); 0 at the latches, +40.0 at flip-flops (top, flow)
     - 0, 0
     - +25.1 (partition), +9.0 (top)
     - 0
     - 0
     - dies 13,034 and 160,165 um2
   * - :doc:`r012_release`
     - both
     - cb24749
     - release 1.0: make signoff with the release bars from an empty build;
       SIGNOFF PASS at both levels, every project check passes
     - +29.0 (partition); 0 at the latches, +53.8 at flip-flops (top, flow)
     - 0, 0
     - +25.1 (partition), +5.4 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r013_release11`
     - both
     - 56f0f4b, ff61b03, fc956bb
     - release 1.1 candidate: scan_en timed in capture, reset checks of the
       models raised to flat timing, test-mode models, plain hand-off SDCs;
       SIGNOFF PASS at both levels with the release bars; check-models
       fails (10.1 and 7.9 ps looser)
     - +38.6 (partition); 0 at the latches, +48.2 at flip-flops (top, flow)
     - 0, 0
     - +25.3 (partition), +5.9 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r014_release11`
     - both
     - 418527a, 8a90f8f
     - release 1.1: the falling reset edge in the views and the input
       drivers' lumping in the top models fixed, so every model is within
       0.9 ps of flat timing; the top laid out again; make signoff from an
       empty build with --record, then with --release
     - +38.6 (partition); 0 at the latches, +56.8 at flip-flops (top, flow)
     - 0, 0
     - +25.3 (partition), +6.2 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r015_release12_eco`
     - both
     - 27bfe3a, 10109b9
     - release 1.2: CONTROL and the output mute as a functional ECO on
       release 1.1's routed partition; 120 cells added, none moved; SIGNOFF
       PASS of both ECO configurations, frozen passing
     - +38.5 (partition); 0 at the latches (top)
     - 0, 0
     - +25.1 (partition), +6.2 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r016_releases_from_empty`
     - both
     - b1a0057
     - releases 1.1 and 1.2 from an empty build on one commit: make signoff
       with the ECO included, SIGNOFF PASS of all four configurations with
       the release bars, every project check passed, layouts byte for byte
       those of r014 and r015
     - +38.6 (partition 1.1), +38.5 (1.2); 0 at the latches (top)
     - 0, 0
     - +25.3 (partition 1.1), +25.1 (1.2); +6.2 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r017_frozen_top`
     - both
     - 8ec72ba
     - the top's frozen table in full (start: release 1.1's routed DEF
       read into sign-off's database format, 26 of 26 items); releases 1.1
       and 1.2 from an empty build on a replaced machine, SIGNOFF PASS of
       all four configurations with the release bars, every project check
       passed
     - +38.6 (partition 1.1), +38.5 (1.2); 0 at the latches (top)
     - 0, 0
     - +25.3 (partition 1.1), +25.1 (1.2); +6.2 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r018_stuck_at_patterns`
     - both
     - 7f1dacd
     - release 1.3: stuck-at patterns for release 1.2's layouts, 2,422
       patterns through the 36 chains; test coverage 98.15% (block), 98.29%
       (partitions), 96.02% (top's own logic, missed: the TAP), overstated
       by a generator fault that r019 corrects; every pattern
       simulated on the routed netlists with no mismatch; release 1.2's ECO
       stages rebuilt and both ECO configurations SIGNOFF PASS
     - +38.5 (partition 1.2); 0 at the latches (top)
     - 0, 0
     - +25.1 (partition 1.2); +6.2 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r019_release13_from_empty`
     - both
     - 914c876
     - the generator's shift analysis corrected (r018's coverage was
       overstated); releases 1.1, 1.2 and 1.3 from an empty build, SIGNOFF
       PASS of all four configurations with the release bars, every project
       check passed, ``make atpg`` and ``make check-atpg`` among them; 2,225
       patterns, test coverage 98.11% (block), 98.29% (partitions), 95.37%
       (top's own logic, missed: the TAP and 1,981 blocked); test-point and
       generator studies
     - +38.6 (partition 1.1), +38.5 (1.2); 0 at the latches (top)
     - 0, 0
     - +25.3 (partition 1.1), +25.1 (1.2); +6.2 (top)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
   * - :doc:`r020_release14_apb_reset`
     - both
     - caf450e
     - release 1.4: the APB bank answers in reset an access that waits on
       the core side, as a functional ECO on release 1.1's routed top (9
       cells added, 10 swept, none moved or resized); release 1.1 and the
       ECO layouts from an empty build, SIGNOFF PASS of all four
       configurations with the release bars, every project check passed;
       2,226 patterns, test coverage 98.11% (block), 98.29% (partitions),
       95.37% (top's own logic, missed: the TAP and 1,993 blocked)
     - +38.6 (partition 1.1), +38.5 (1.2); 0 at the latches (top)
     - 0, 0
     - +25.3 (partition 1.1), +25.1 (1.2); +6.2 (top 1.1), +7.1 (top 1.4)
     - 0
     - 0
     - dies 13,034 and 160,164 um2
