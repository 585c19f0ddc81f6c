r020: release 1.4, the APB bank's answer in reset as a functional ECO on the routed top
========================================================================================

Release 1.3's APB bank answered only a setup cycle while in reset: its
reset branch loaded ``pready`` and ``pslverr`` with ``setup`` and cleared
``waiting``. A CFG_DATA access that was already in its access phase, waiting
on the core side, when ``presetn`` reached the bank then matched none of
``setup``, ``complete`` and ``waiting``, so ``pready`` never rose. A host that
``presetn`` does not reset must hold such a transfer until ``pready`` (APB3
has no abort), so it waited for ever. Release 1.4 (commit caf450e) has the
bank answer, while in reset, every access cycle that is not already
completing: ``pready`` and ``pslverr`` load ``psel & ~(penable & pready)``.
This run builds release 1.1 and the ECO layouts of releases 1.2 and 1.4,
with the stuck-at patterns, from an empty build folder with one ``make
signoff SIGNOFF_RUN_FLAGS=--release`` on that commit.

The bench run
-------------

The top bench's APB master takes ``hold_in_reset``: at 1 it is a host that
``presetn`` does not reset, and it holds every transfer until ``pready``.
The new run ``+test=reset_apb_held`` makes a CFG_DATA read of channel 3's
INFO (CFG_ADDR 0x0000_3002) and then a coefficient write, with ``presetn``
falling in access cycle 1, 2, 3 and so on while the access still waits, and
held low for six ``pclk`` cycles. It requires the transfer to end within
five ``pclk`` edges of the fall, before ``presetn`` rises: with ``pslverr``
and ``prdata`` 0, or normally where its answer came in the three edges before
the reset reaches the bank. After the release STATUS must read last_error 0
and CFG_ADDR 0, and on the core side a write must read old or new, and a
later write must not be overwritten by a replay.

.. list-table:: ``+test=reset_apb_held`` on the patched RTL
   :header-rows: 1

   * - access cycle of the fall
     - read of INFO
     - coefficient write
   * - 1 to 5
     - ended with ``pslverr`` at the fourth ``pclk`` edge after the fall
     - the same; every write landed in the core
   * - 6
     - ended normally at the third edge
     - the same
   * - 7
     - ended normally at the second edge
     - the same
   * - 8
     - the access no longer waited (completed before)
     - the same

The run passes on release 1.4's RTL (0 errors) and fails on release 1.1's
bank with 30 errors: each of the ten trials with the fall in access cycles
1 to 5 reports that the transfer was still open six ``pclk`` edges after
``presetn`` fell, that the access never completed and that the host timed
out; the four trials in access cycles 6 and 7 end normally before the reset
reaches the bank, as on release 1.4. ``make eco-bench-negative`` builds
that copy and requires the failure on the open transfer; it runs in CI and
in ``make signoff``. Run by hand on a copy holding release 1.4's bank
instead, its recipe found the run passing and failed. The other runs of the
top bench (``+test=reset_apb`` among them) keep the master sharing
``presetn``.

The functional ECO
------------------

The patched top is synthesized as the released one, with the partition a
black box timed by the placed partition's slow view (13,134 cells against
13,152). ``flow/eco/cones.py`` simulates both netlists side by side (six
rounds of 65,536 patterns) and finds exactly two changed ends,
``u_apb_regs.pready/D`` and ``u_apb_regs.pslverr/D``; of the 54 nets in
their new cones, 42 equal nets of the routed top, and the patch holds 9 new
gates and 14 gates found in the layout. ``flow/eco/top_patch.tcl`` applies
it to release 1.1's routed top with the edit steps that the partition's ECO
uses (``flow/eco/edit.tcl``, factored out of ``flow/eco/channel.tcl``; the
partition's ECO came out byte for byte as in r019)::

   eco: 2 register inputs joined to 9 new gates
   eco: 10 dead gates swept
   eco: 31 nets routed again
   eco: 106001 of 106016 fill cells kept in place
   route: 0 violations left by the router
   route: 0 antenna violations after detailed routing
   eco: 9 cells added, 10 removed, 0 resized, 0 moved, 31 nets routed again
   eco: nothing to repair, the routed layout is kept unchanged

The swept gates are the two registers' old cones, three hold buffers among
them. Every released cell was locked while the new cells were placed, and
the patch adds no register, so the clock tree and the scan chains are
unchanged (the stage compares the chain file byte for byte).

.. list-table:: Top, flow figures before and after the ECO (ps)
   :header-rows: 1

   * - mode and corner
     - setup at flip-flops and ports, released
     - after
     - hold, released
     - after
   * - func SS
     - +56.8
     - +56.9
     - +37.0
     - +37.0
   * - func FF
     - +170.4
     - +170.4
     - +12.4
     - +12.4
   * - shift and capture SS
     - +408.4
     - +408.4
     - +37.0
     - +37.0
   * - shift and capture FF
     - +636.6
     - +636.6
     - +12.4
     - +12.4

Sign-off
--------

In a clean clone of caf450e with an empty build folder and an empty home
folder, ``make signoff SIGNOFF_RUN_FLAGS=--release`` gave, with the release
bars::

   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rfdac_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

with the record checks at 20 of 20, 21 of 21, 20 of 20 and 21 of 21: every
recorded figure of ``runs/signoff.csv`` lies within its bar, so the file
stays as recorded. The top's configuration takes the patched synthesis, and
its figures that the ECO moved are within 2% of the recorded ones:

.. list-table:: rfdac_top_eco, sign-off figures
   :header-rows: 1

   * - figure
     - recorded (10109b9, release 1.2)
     - this run (release 1.4)
   * - ``synth_cells``
     - 13,144
     - 13,126
   * - ``hold_slack_ns``
     - 0.00622
     - 0.007082
   * - ``setup_slack_ns``
     - 0
     - 0
   * - ``wire_length_um``
     - 310,502
     - 310,845
   * - ``cell_area_um2``
     - 3,166.72
     - 3,166.66
   * - ``power_mw``
     - 184.732
     - 184.733

The frozen check passed 10 of 10 items against release 1.1's routed top:
ports, pins, pin order, outline, placement (no released cell moved; the 10
swept gates are excepted) and clock tree kept, and the wires and vias of M8
and M9 unchanged. Its figures are ``cells_added`` 9, ``cells_removed`` 10,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 44, each within
its goal. The ``equiv`` check proved the routed netlist equal to the patched
synthesis and ``rtl`` to the patched RTL. The top's mutants check caught 29
of 30 and 20 of 20 in control; the survivor is mutant 21 of the bridge, as
before, which ``make check-bridge-mutant`` covers. The bench ran 17 items in
Verilator, ``+test=reset_apb_held`` among them. Port-register skew stayed
14.5 ps and the worst static IR drop 1.321%.

Checks of the project's own
---------------------------

Every step of ``make signoff`` passed: the released checks on release
1.1, then ``make eco-bench-negative``, ``make check-eco``, ``make atpg``,
``make check-atpg`` and ``make check-models-eco``. ``make check-eco`` ran on
release 1.4's layouts:

- scan shift through all 36 chains of the routed netlists, and the scan
  description, which equals release 1.2's but for the line that names the
  top's netlist;
- scan capture with the patched RTL's reset, every simulation passing;
- March C- from the SVF file through the TAP on the routed netlists, all 64
  macros passing and the stuck bit failing its macro alone;
- the four-state simulation from an unknown state with every patched top
  file;
- equivalence of both routed netlists with the patched RTL (``rfdac_top``
  in 6 s);
- flat timing of the routed top with its eight partitions: no negative
  slack in any mode at SS and FF, the 768 code registers within 10.0 ps of
  their mean at SS and 7.1 ps at FF, hold +13.3 ps in the top at FF and
  +26.1 ps inside the partitions;
- IR drop at 1.25 times the heavier load, every rail within 3%;
- the configuration path's proofs on the patched RTL (``make
  check-eco-bridge-mutant``): the invariants and ``reset_3_pclk`` proved,
  the control, ``reset_2_pclk`` and the witness failing as they must.

Stuck-at patterns
-----------------

``make atpg`` generated the patterns for release 1.4's routed netlists in
2.7 minutes (the generator's core 51 s on 8 threads, peak 1.5 GB). The
pattern file and the fault list equal, but for the header lines that name
their input paths, those of a run of the same files in the working build
before the release commit.

.. list-table:: Test coverage, uncollapsed faults
   :header-rows: 1

   * - group
     - faults
     - detected
     - test coverage
     - fault coverage
     - collapsed test coverage
     - release 1.3 (r019)
   * - whole block
     - 2,370,266
     - 2,249,709
     - 98.11%
     - 94.91%
     - 97.96%
     - 98.11%
   * - the eight partitions
     - 2,220,672
     - 2,115,480
     - 98.29%
     - 95.26%
     - 98.14%
     - 98.29%
   * - top's own logic
     - 149,594
     - 134,229
     - 95.37%
     - 89.73%
     - 94.77%
     - 95.37%

The top has two faults more than in release 1.3 (the ECO's cells against the
swept ones) and three more detected. Its undetected faults: 4,444 in the
``tck`` domain (the TAP), 1,993 blocked (1,981 in r019; 1,733 of them at the
alignment arrays, against 1,721), 80 aborted (89) and 240 tied or unused.
The partitions' figures are those of r019, fault for fault.

There are 2,226 patterns: 1,651 single captures on ``core_clk``, 70 on
``pclk``, 242 with two pulses (3 on ``pclk``), 175 macro patterns and 88
reset patterns. The unloads have 80,979,654 bits, 583,430 of them masked,
and the output strobes 1,793,782, 10,208 masked. With the setup and the
chain test the STIL file has 2,424,933 tester cycles, 2,419,608 of them
shift cycles (2,228 loads of 1,086 cycles), 24.2 ms at 100 MHz.

``make check-atpg`` passed every check on release 1.4's routed netlists:

- forced load: all 2,226 patterns, 80,396,224 flop values compared (583,430
  masked) and 1,783,574 output strobes (10,208 masked), 0 mismatches;
- serial: 32 patterns shifted through the top's ports from the test setup
  on, 1,215,580 strobes, 0 scan-out and 0 output mismatches;
- 25 of 25 negative runs failing as they must;
- 10 planted detected faults each failing at the predicted pattern and
  flop, and the planted redundant fault passing all 2,226 patterns;
- the generator's self-test on the small circuit with 0 disagreements, and
  each planted disagreement found.

Hand-off views
--------------

``make handoff`` wrote release 1.1's views and ``make handoff-eco`` release
1.4's, each read back and checked, and ``make check-models-eco`` held
release 1.4's models to flat timing: no pin is more than 0.9 ps looser in
the partition's views and 0.3 ps in the top's models, 0 misses. Against
release 1.1's views in the same build, release 1.4's LEF abstracts of both
levels and ``pin_order.csv`` are equal byte for byte; the top's netlists,
SPEF, merged GDS and timing models change with the ECO, the partition's
netlist, SPEF and models with release 1.2's ECO, and the hand-off SDC files
with the clock arrivals, which move the port budgets by at most 1.0 ps. The
test folder holds the release 1.4 STIL file (203 MB), the fault report and
the scan description.

Outputs
-------

Every layout is reproducible: release 1.1's layouts and the partition's ECO
equal r019's, and the top's ECO equals that of a run of the same files in
the working build before the release commit. First 16 digits of SHA-256:

.. list-table::
   :header-rows: 1

   * - file in ``build/``
     - SHA-256
   * - ``rfdac_channel/route/rfdac_channel.def`` (1.1)
     - 5bd73251bffe1970
   * - ``rfdac_top/route/rfdac_top.def`` (1.1)
     - 56da0d8c7dd6cc01
   * - ``eco/rfdac_channel/eco/rfdac_channel.def`` (1.2 and 1.4)
     - 276e2508e7fdd5c7
   * - ``eco/rfdac_channel/eco/rfdac_channel.v``
     - e02b45986e9665da
   * - ``eco/rfdac_top/eco/rfdac_top.def`` (1.4)
     - 1bb0878265dc26ed
   * - ``eco/rfdac_top/eco/rfdac_top.v`` (1.4, the patterns' top netlist)
     - 596eb2b63574a9f2
   * - ``eco/rfdac_top/eco/rfdac_top.gds`` (1.4)
     - 88da703b0623d78f

The run took 196 minutes on 15 cores, about 60 of them beside the working
build's checks and 30 beside a CI run of caf450e (``.ci/run`` in a clean
clone with an empty home folder), which passed in 30 minutes. The top's two
whole sign-off runs took most of it, their DRC and mutants checks about an
hour each.
