r010: make signoff from an empty build folder
=============================================

``make signoff`` on commit fcc6de6, on a replaced machine with an empty build
folder and signoff 1.6d, took 69 minutes with eight cores: both levels from
synthesis to GDS, the whole sign-off run at the partition and then at the top,
and every check of the project's own. Every step that the target runs passed,
and both levels gave the same figures as r008 and r009, to the last digit
that the reports print.

::

   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rfdac_top (not signed off): 29 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults

   OPEN  placement    3 of 4 items passed, 30 s
           error legal: check_placement gave no verdict
   PASS  slack        78 of 78 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 21 (all): rtl/rfdac_cfg_bridge.v:150: u_cfg_bridge.cmd_valid
           inverted in 'outstanding_q <= 1'b1;', in the logic of u_cfg_bridge.outstanding_q
   PASS  record       21 of 21 items passed

The partition's figures: setup +33.3 ps, hold +18.1 ps, 21.6 mW, 33,230
cells. The top's: setup 0 at the borrowing latches, hold +3.9 ps, 182.7 mW,
13,167 cells counted by sign-off (13,175 in synthesis, which counts the eight
partitions too). The record check compared them with ``runs/signoff.csv``.

The placement check again
-------------------------

The legality step of the top's placement check still stops, now with
``vector::_M_range_check: __n (which is 620) >= this->size() (which is
228)``. The top has 226 rows: the partitions stand from y = 3.24 to 165.78 um,
and no row lies between y = 2.43 and 166.32 um, since the floorplan drops the
row pieces in the channels and beside the row of partitions (specification,
section Placement). In a scratch copy of the routed top, 5,454 row pieces
added in the nine gaps beside and between the partitions, with no cell on
them, made the same step report nothing. That is not taken into the design:
rows in the channels would take taps and fill, and the plan keeps the
channels free of cells. The miss stays in signoff/pending with its ``tool:``
reason, and ``make check-placement-top`` stands in for it.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - pass; partition chains 4 x 1,085; top chains 412 to 413, one clock
       change and two lockups in chains 0 and 1
   * - ``make ci-route``
     - 0 router violations and 0 antenna violations at both levels; SLVT
       1.9% and 13.8%; partition setup +28.8 ps and hold +20.2 ps (flow);
       top +39.9 ps at flip-flops and ports
   * - ``make check-placement-top``
     - pass
   * - ``make check-scan``
     - every chain of both placed netlists shifts 1,149 bits with no
       mismatch
   * - ``make check-fourstate``
     - every control output and listed state is known after reset, in RTL
       and netlist, at both levels
   * - ``make check-mbist``
     - all 64 fail bits 0; with bit 3 of u_ch5's ``u_ram_a1`` stuck, fail
       bit 41 alone
   * - ``make check-flat-timing``
     - passes in every mode at SS and FF; 768 code registers within 6.0 ps
       of their mean (436.5 ps at SS, 281.0 ps at FF)
   * - ``make equivalence``
     - both routed netlists proved equal to their RTL
   * - ``make check-ir``
     - every rail within 3% at 1.25 times the heavier load (1.516% VDD,
       1.106% VSS, as in r009)

The surviving mutant
--------------------

Mutant 21 sets ``outstanding_q`` in the bridge's core half in every cycle
with no command, in place of the cycle of a command, and keeps the
acknowledge's own condition. It changes what the bridge does only if an
answer comes with no command outstanding, if a command meets an answer in
one cycle, or if a command is taken in the first cycle after the core half
leaves reset. ``make check-bridge-mutant`` (tests/formal) proves by PDR,
with two copies of the top's configuration path (reset synchronizers, APB
bank, bridge and master) in the interface's clocks and reset lengths, that
none of the three happens, and the argument in the miter's header takes the
mutant from there to the design's acknowledge on every cycle. A witness job
shows a CFG_DATA access served after a second ``presetn`` in the same
environment, and a control job without the reset lengths fails, with a
trace in which a reset of the core half shorter than the interface allows
leaves an answer with no command outstanding. The direct proof that both
copies' outputs agree (CHECK 1 of the miter, and CHECK 2 without the
invariants) ran for about 20 minutes in each form without a verdict before it
was stopped, and is not part of the check. By the proof and that argument the
mutant is equivalent in the interface's use, and a bench could kill it only
by breaking the interface.

::

   formal: PASS invariants: PASS as expected, 34 s
   formal: PASS witness: FAIL as expected, trace of 685 steps, 60 s
   formal: PASS control: FAIL as expected, trace of 247 steps, 7 s
   formal: MISS slow_pclk: FAIL, trace of 633 steps, 213 s: listed weakness, design review row P1
   formal: PASS

These lines come from ``make check-bridge-mutant`` at the commit that added
the job ``slow_pclk``; the trace lengths vary from run to run, since the
prover's time limits decide which trace it finds first. That job keeps the
weakness that the probe found before the miter bounded ``pclk`` (design
review, row P1): with ``core_rst_n`` low for 128 ``core_clk`` edges
but only three ``pclk`` edges, a CFG_DATA access that starts in the first
``pclk`` cycles of the reset, while the APB half still reads the core side
as ready, reaches the core side twice after the release. The interface says
such an access is never executed after the release. At the specified clocks
128 ``core_clk`` cycles span 11 or 12 ``pclk`` cycles, where the proof
holds; the slowest ``pclk`` at which it still holds was not determined.
