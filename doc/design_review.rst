=========================
Marcy-RFDAC design review
=========================

The architecture plan was reviewed before design work by working concrete
cases through it. Each row below is a fault that was shown with a failing
case, with its severity, the fix in the design, and the test or check that
covers it. Rows R1 to R11 and the row O1, a suspicion that was raised but not
shown, come from the review of the first plan. Rows S1 to S5 come from the
review of the changes that followed it. Row P1 comes from the formal probe of
the configuration path behind ``make check-bridge-mutant``. Row E1 and the
suspicion O2 come from the review of release 1.2, the output mute made as a
functional ECO on the routed release 1.1. Their tests ran on the ECO's
layouts of run record r015 and passed. The channel bench and the top bench
exist, and every run named below passes on the RTL. Both levels are routed,
and the partition is signed off (r008). The top's whole sign-off run is r009.
R11 is met by the latch arrays of the alignment stage. Figures marked ci-flow
or ci-route come from the flow from an empty build folder, and make targets
name the project's own checks, as in *Marcy-RFDAC specification*.

A serious fault loses or corrupts data, lets a failing part pass, or makes a
production test unusable. A moderate fault breaks a figure, a budget or the
coverage of a test. The fixes are described in *Marcy-RFDAC specification* and
*Marcy-RFDAC interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After a completed write both bridge toggles are 1. ``core_rst_n``
       alone clears the core half, which then sees a changed request and
       executes the old write again, and a new write can end OKAY before the
       core has taken it, with torn data. ``presetn`` alone fails the same
       way.
     - serious
     - Both halves are reset by either reset, each synchronized into its own
       clock. The APB half answers ``pslverr`` until it has seen both halves
       leave reset.
     - top bench ``test=reset_core`` and ``test=reset_apb`` (pass), sign-off
       crossings at the top (r009)
   * - R2
     - A TAP start written during core reset runs March C- after the
       release, and every later core reset runs it again while samples
       flow, overwriting both table banks.
     - serious
     - The start is a toggled event. The core side follows the toggle
       without starting while in reset, and ``rejected`` reports a start that
       was not accepted.
     - top bench ``test=mbist``, a start during core reset and core resets
       after a run and in mid-run (passes)
   * - R3
     - Registers behind clock gates never saw the reset. After reset the
       alignment buffer replays up to 15 old samples, and unknown power-up
       values can lock the modulator error and the selector pointer. The
       64-cycle minimum was shorter than the 68 cycles of history and
       pipeline.
     - serious
     - Every stateful register has a reset value, every clock gate opens
       during reset, and coefficients reset to pass-through. The 128-cycle
       minimum is derived from the clocks that the reset must clear.
     - channel bench ``test=reset`` and top bench ``test=reset_core``
       (pass), four-state simulation ``make check-fourstate`` (passes)
   * - R4
     - Map and delays sat in ``pclk`` and drove core logic without a
       crossing. A delay step from 7 to 8 can read as 15 or 0 for a cycle,
       and a map change can give a channel another channel's sample and
       valid.
     - serious
     - Map and delays are core registers written through the bridge, with a
       shadow set that APPLY switches for all channels at one edge.
       ``presetn`` leaves them unchanged.
     - top bench ``test=mapdelay`` (passes), sign-off crossings at the top
       (r009)
   * - R5
     - A core reset clears done and the fail bits at once while the ``tck``
       copy of done stays 1 for up to 40 ns, so a Capture-DR can read done
       with a cleared fail bit and log a pass for a failing macro.
     - moderate
     - Done and the fail bits reach ``tck`` as a held copy by request and
       acknowledge, and the TAP's copy changes only on a complete transfer.
     - top bench ``test=mbist_fault`` with core resets across the result
       transfer in 10 trials (passes)
   * - R6
     - The stated latency of 23 cycles did not follow from the plan's own
       stages and counting rule, which give 20, so a bench written from the
       specification would check a wrong figure.
     - moderate
     - The separate feed stage is gone and the count is worked edge by
       edge, 19 cycles at the top and 16 in the partition.
     - channel bench ``test=workload``, ``latency_cycles`` 16 (passes). Top
       bench ``test=workload``, ``latency_cycles`` 19 and
       ``latency_spread_cycles`` 0 (passes).
   * - R7
     - APPLY and SWAP went to one partition per transfer, so channel 7
       changed about 310 core cycles (about 100 samples) after channel 0 and
       the array transmitted with mixed corrections.
     - moderate
     - The master broadcasts them to all eight partitions through registers
       of equal depth, so they act on the same edge everywhere.
     - top bench ``test=mapdelay``, every channel switching on the same
       edge (passes)
   * - R8
     - One ``bist_data`` bit could not carry two data backgrounds, and 10 x
       256 operations counted a single pass.
     - moderate
     - March C- runs with a solid background of one data bit, 2,560
       operations per macro.
     - channel bench ``test=bist`` and ``test=bist_stuck`` and top bench
       ``test=mbist`` and ``test=mbist_fault`` on the RTL (pass).
       ``make check-mbist`` on the routed netlists passes: all 64 fail bits
       0 with sound macros, and fail bit 41 alone with bit 3 of ``u_ch5``'s
       ``u_ram_a1`` stuck.
   * - R9
     - The macro clocks ran freely. The kit's Liberty charges 1.345 pJ per
       clock edge whatever the chip enable, so each macro draws about 3.0 mW
       and all 64 about 190 mW, which breaks the IR split and compares the
       two loads on a wrong basis.
     - serious
     - Each macro clock is gated in its wrapper by the chip enable. Sign-off
       takes the macros' Liberty power, the MBIST case uses 1.2 mW per macro,
       the drop is split 0.4% in a partition and 2.0% at the top, and the
       bumps are pad-sized sources.
     - sign-off power and ir at the partition pass, 0.188% on VDD and
       0.183% on VSS against 0.4% (r008), and at the top in r009.
       ``make check-ir`` at 1.25 times the heavier load, with its totals in
       the README.
   * - R10
     - The partition area left out the scan swap and the 8 to 24% growth
       from clock tree, repair and hold buffers, so utilization would land at
       66 to 73%.
     - moderate
     - The flow sizes the core from the synthesized area after the scan
       swap, with 16% growth, at 63% (80.082 x 160.380 um in ci-flow).
     - floorplan check at placement passes, 58.7% as placed and 64.5% with
       growth (ci-flow). Sign-off reads 61.4% after routing (r008).
   * - R11
     - The top's fixed stages hold about 4,900 scan flops, so its four
       chains could come out longer than a partition's.
     - moderate
     - Met. The alignment history is held in latch arrays outside the
       chains, 16 entries of 32 latches per channel, each entry written
       through its own clock gate from a registered copy that is in a chain.
       The top has 1,651 scan flops in chains of 412, 413, 413 and 413
       against the partition's 1,085 (ci-flow). Single-capture patterns
       cannot test the arrays' read select or most latch and gate faults,
       and in shift all 4,096 latches follow the write copy, which adds
       shift power.
     - floorplan check of the stitched chains ``make check-floorplan``
       (passes), scan shift simulation ``make check-scan`` through all 36
       chains (passes)
   * - O1
     - Raised and not shown. A table write that passes its check just as
       the TAP starts MBIST might be lost without ``pslverr``.
     - not shown
     - The check is made in the partition when the access arrives. MBIST
       starts only when the master is idle and no request reaches it in the
       same cycle, and ``bist_mode`` reaches the partition no later than an
       access issued after the start. A write in the start's cycle therefore
       rejects the start, and a later write ends with ``pslverr``.
     - top bench ``test=mbist``, a table write racing an MBIST start in 44
       trials that reach all three outcomes (passes)
   * - S1
     - ``trst_n`` alone returns ``start_req`` to 0. If it was 1, the core
       side sees a change and runs March C- during traffic, overwriting both
       tables.
     - serious
     - ``trst_n`` is synchronized into ``core_clk``, and the seen copy follows
       the toggle while it is asserted and for three cycles after. The toggle
       synchronizer has three stages, so the reset arrives no later than the
       change.
     - top bench ``test=reset_tap``, idle, after runs and during a run
       (passes)
   * - S2
     - With one selector pointer for both signs, each positive half-wave of
       a sine starts where the last negative half-wave stopped. The mismatch
       error of every half-wave then adds a new term whose sum is not
       bounded, so cell mismatch shows in band at the signal's harmonics
       instead of being shaped.
     - moderate
     - Each rail keeps one pointer for positive and one for negative codes.
     - channel bench ``test=workload`` against the model (passes)
   * - S3
     - The reset synchronizers asserted their outputs at the asynchronous
       instant, so the synchronous reset reached flop inputs untimed. A
       register taking a write, such as the bridge's held data, could take
       the reset in some bits and the new value in others.
     - serious
     - Two plain flops follow the asynchronous stages of every reset
       synchronizer, so assertion and release are both synchronous and
       timed.
     - channel bench ``test=reset``, reset in each cycle around a table
       access, and top bench ``test=reset_core`` and ``test=reset_apb``
       across transfers (pass). Sign-off slack and crossings at the
       partition (r008) and the top (r009).
   * - S4
     - The top's chains pass between ``core_clk`` and ``pclk`` flops, and
       those clocks were declared asynchronous in shift, so the chain
       crossings went untimed and a hold failure at a lockup latch would
       only show on the tester.
     - serious
     - In shift and capture the two clocks come from the tester with aligned
       edges and are timed as one synchronous group. In capture only one of
       them pulses per pattern.
     - sign-off slack in shift and capture passes at the partition (r008)
       and the top (r009), scan shift simulation ``make check-scan`` through
       every chain (passes)
   * - S5
     - After a passing run, a second start left done 1 and the old fail bits
       in the TAP until the new result arrived. A Capture-DR in that window
       read the previous pass for a macro that now fails.
     - serious
     - Update-DR with start clears the TAP's result copy and sets
       ``pending``, and the TAP takes only a result tagged with its latest
       start.
     - top bench ``test=mbist``, a repeated run captured right after its
       start, and ``test=mbist_fault`` (pass)
   * - P1
     - The plan holds ``core_rst_n`` for 128 core cycles, long enough for two
       ``pclk`` periods. The APB half of the bridge clears its request only
       at the third ``pclk`` edge after the reset falls. With ``pclk`` free
       to run slower, a reset of 128 core cycles that spans two ``pclk``
       edges releases the core half first, so a CFG_DATA access that starts
       in the reset's first ``pclk`` cycle, or the completed access before
       it, reaches the core side once or twice after the release, which the
       interface rules out.
     - moderate
     - Settled as a requirement on the integrator, with no RTL change.
       ``core_rst_n`` stays low across at least three ``pclk`` rising edges
       as well as 128 core cycles, which a reset longer than three ``pclk``
       periods meets at any phase. At the specified 10 ns the 128 cycles
       span 11 or 12 edges and are enough for any ``pclk`` of 27 MHz or
       faster.
     - ``make check-bridge-mutant`` with ``pclk`` free to run slower: its
       job ``reset_3_pclk`` proves that no command reaches the core side
       after a release unless an access started after it (passes), and its
       job ``reset_2_pclk`` fails with a trace of such a command, as it must.
   * - E1
     - The mute's new flop joins one scan chain of the partition, and all
       eight partitions are one layout, so 8 of the top's 36 chains grow from
       1,085 to 1,086 flops and no longer invert. Had the ECO left the top's
       scan description alone, the description script would stop on a chain
       that differs from the released chain file, and a tester using the
       release 1.1 description would shift one cycle short and expect the
       wrong polarity on those chains, so every pattern would fail on good
       parts.
     - serious
     - The ECO writes a new chain file for the partition. The top's scan
       description, the scan table of *Marcy-RFDAC integration notes* and
       every chain figure are rebuilt from the ECO netlists.
     - ``make check-scan``, ``make check-scan-capture`` and the hand-off
       checks on the ECO netlists, with the scan description's chain lengths
       and polarities compared with the netlist (release 1.2)
   * - O2
     - Suspected, not shown. The router of an ECO can move the partition's
       clock trunks and so its clock insertion delay, to which the top's tree
       and the code registers' clock window are matched.
     - moderate
     - The ECO keeps the partition's clock tree as released and reroutes
       only the nets that it touches. The record gives the insertion delay
       before and after.
     - The ECO run record (insertion delay at SS and FF before and after),
       ``make check-flat-timing`` on the ECO netlists with the code
       registers' clock window, and the ECO sign-off runs (release 1.2)
