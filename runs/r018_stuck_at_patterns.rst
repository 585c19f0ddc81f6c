r018: stuck-at patterns for release 1.2, release 1.3
====================================================

.. note::

   Later finding (r019): the generator of this run kept the setup's word in
   the alignment arrays' entries after the load, because its analysis of
   the shift missed the latches behind clock gates. A fault that keeps an
   entry closed, such as its gate pin stuck at 0, was counted as detected on
   that word, which the faulty device never takes, so the coverage figures
   below are overstated. The corrected generator (914c876) gives, on this
   run's netlists, 98.11% for the whole block, 98.29% over the eight
   partitions and 95.37% for the top's own logic; r019 holds release 1.3's
   figures.

Release 1.2's scan description, scan shift and capture simulations and
MBIST replay passed, but a tester had only the scan description and one
hand-built pattern, and no fault coverage figure existed. Release 1.3 adds
the project's own pattern generator (``atpg/``), the patterns for release
1.2's routed netlists in STIL, their fault report and their checks. The
RTL, constraints, layouts and sign-off runs of release 1.2 stay as they are.

The generator
-------------

``atpg/circuit.py`` reads the routed top and the partition netlist, flattens
the eight partitions, and builds a node graph from the kit's Liberty
functions with a buffer node on every cell input pin, so that each pin is a
fault site of its own. The core (``atpg/engine``, C++17, built with
``-O2``) simulates a capture exactly as the cells act: flops with their
scan multiplexer, the latches, the clock gates' enable latches, the
asynchronous pins and the macros, phase by phase. It fault-simulates 64
patterns at a time, runs random patterns, templates of several pulses
(two-pulse, alignment latch write and read, macro write, read and observe,
reset captures) and a PODEM search on the single-capture frame, proves
cells with tied input pins redundant locally, and compacts. The seed and
thread count are fixed; the same seed gives the same files at 1, 3, 4, 5
and 8 threads.

Three results of the first runs changed the flow before this record:

- About 7% of the top's own faults (the buffers in front of the code
  ports) are seen only at primary outputs, so the patterns strobe the
  outputs before the last capture edge. With the next change, the top's
  own test coverage went from 86.5% to 95.5%.
- Most aborted searches sat on cells whose inputs synthesis tied to one
  net (``A2`` and ``A3`` of an ``AO32``); a proof over the cell's inputs
  made 74,728 of them redundant and cut the top's aborts from 13,873 to
  1,476.
- The protocol's reset between patterns, with four edges of each clock,
  left no trace of a broken reset gate, because the later edges reset the
  faulty flop too. A capture that holds ``core_rst_n`` (or ``presetn``)
  low through one edge of its clock, under the tester's rule for resets in
  test mode, detects the reset paths. Without reset patterns the
  partition's own run reaches 96.56% test coverage, with them 98.28%.

The exhaustive self-test on ``tests/cases/atpg_small`` then found two
classification errors, fixed in f652162: a fault equivalent to a tied fault
took its class head's search result (and a tied head made untied members
tied), and a clock gate's scan enable stuck at 0 in front of scan flops was
not counted with the chain test.

The run
-------

In a clean clone of 7f1dacd, on a copy of r017's build folder (release
1.1's layouts of 8ec72ba), ``make signoff-eco SIGNOFF_RUN_FLAGS=--release``
rebuilt release 1.2's ECO stages, because the ECO's source copy holds
``tests/`` and the new tests changed its stamp. It then signed off both ECO
configurations and ran ``make check-eco`` and ``make atpg``. The steps of
``make check-atpg`` and ``make check-models-eco`` ran as described below.

Both ECO sign-off runs passed with the release bars::

   SIGNOFF PASS rfdac_channel_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record checks passed 20 of 20 and 21 of 21, so every recorded figure is
that of r015; the top's frozen check kept 26 of 26 items and its goals 9 of
9. The partition's ``lock`` was not applicable, because the folder of
locked limits that sign-off compares was not beside that clone when the run
started; ``signoff run --only lock`` on the same configuration, given its
own output folder, then passed 1 of 1.

The rebuilt ECO layouts are byte for byte those of r017:

.. list-table:: SHA-256 of release 1.2's layouts (first 16 digits)
   :header-rows: 1

   * - file
     - digest
   * - ``eco/rfdac_channel/eco/rfdac_channel.def``
     - 276e2508e7fdd5c7
   * - ``eco/rfdac_channel/eco/rfdac_channel.gds``
     - e11c185e260ff8a6
   * - ``eco/rfdac_top/eco/rfdac_top.gds``
     - ef6e786ab35e207e

``make check-eco`` then passed every check on the rebuilt layouts (scan
shift, scan description, scan capture, MBIST, four-state, equivalence, flat
timing with the 768 code registers within 10.1 ps of their mean at SS and
7.1 ps at FF, and IR drop), with the figures of r017.

The sign-off runs shared the machine with CI and took about 100 minutes,
so the steps of ``make check-atpg`` were run beside them, as the commands of
its recipe, in the same clone and on the same layouts, with the scan
description written by the same script from the same files. ``make
signoff-eco`` was stopped when it reached ``make check-atpg``, after its own
``make atpg``. Both generations of the top's
patterns, make's and the one beside it, gave the same pattern file, fault
list and STIL file, byte for byte but for the header lines that name their
input paths. ``make check-models-eco`` then ran on its own in the same
clone and build (7 minutes): it wrote release 1.2's hand-off views with
``make handoff-eco``, which now adds the STIL file, the fault report and the
scan description in ``build/eco/handoff/test``, and compared every model
with flat timing, loosest 0.9 ps (``u_ch0/cfg_rdata[26]``) as in r017.

Coverage
--------

.. list-table:: Faults by class, uncollapsed (r018)
   :header-rows: 1

   * - group
     - faults
     - DT
     - DC
     - TI
     - UU
     - RE
     - TK
     - MS
     - BL
     - AB
     - test coverage
     - fault coverage
   * - whole block
     - 2,370,264
     - 1,861,306
     - 389,275
     - 424
     - 72
     - 76,740
     - 4,444
     - 24,968
     - 11,666
     - 1,369
     - 98.15%
     - 94.95%
   * - partition u_ch0
     - 277,584
     - 217,998
     - 46,452
     - 23
     - 9
     - 8,516
     - 0
     - 3,121
     - 1,321
     - 144
     - 98.30%
     - 95.27%
   * - top's own logic
     - 149,592
     - 117,477
     - 17,659
     - 240
     - 0
     - 8,612
     - 4,444
     - 0
     - 1,092
     - 68
     - 96.02%
     - 90.34%

.. list-table:: Faults by class, after equivalence collapsing (r018)
   :header-rows: 1

   * - group
     - faults
     - DT
     - DC
     - TI
     - UU
     - RE
     - TK
     - MS
     - BL
     - AB
     - test coverage
     - fault coverage
   * - whole block
     - 1,690,948
     - 1,320,487
     - 260,734
     - 327
     - 40
     - 76,690
     - 3,301
     - 19,048
     - 9,320
     - 1,001
     - 97.98%
     - 93.51%
   * - partition u_ch0
     - 199,398
     - 156,225
     - 31,100
     - 14
     - 5
     - 8,510
     - 0
     - 2,381
     - 1,050
     - 113
     - 98.14%
     - 93.95%
   * - top's own logic
     - 95,764
     - 70,780
     - 11,934
     - 215
     - 0
     - 8,610
     - 3,301
     - 0
     - 914
     - 10
     - 95.14%
     - 86.37%

The other seven partitions have the same counts within 30 faults, and each
is at 98.28% to 98.30% test coverage (98.29% over the eight). DT counts the
capture patterns' detections, DC the chain test's. The classes are those
of the fault report (``atpg/README.rst``).

.. list-table:: Undetected faults by module, the largest (r018, uncollapsed)
   :header-rows: 1

   * - module
     - RE
     - TK
     - MS
     - BL
     - AB
   * - ``u_chN.u_cfir`` (each)
     - 6,501
     - 0
     - 0
     - 146
     - 79 to 110
   * - ``u_chN.u_lut`` (each)
     - 368
     - 0
     - 1,774
     - 722
     - 32
   * - ``u_chN.u_regs`` (each)
     - 576
     - 0
     - 704
     - 365 or 366
     - 12
   * - ``u_tap``
     - 338
     - 4,397
     - 0
     - 3
     - 0
   * - ``u_channel_map``
     - 2,546
     - 0
     - 0
     - 10
     - 0
   * - ``u_alignN`` (each)
     - 586 to 644
     - 0
     - 0
     - 98 to 113
     - 0

The redundant faults in ``u_cfir`` and ``u_channel_map`` sit on cells whose
inputs synthesis tied to one net; the ``u_lut`` and ``u_regs`` classes are
the macros' write and read paths (section Scan of the integration notes).

.. list-table:: Patterns (r018)
   :header-rows: 1

   * - kind
     - count
   * - single capture on ``core_clk``
     - 1,641
   * - single capture on ``pclk``
     - 68
   * - two pulses (multi-capture), ``core_clk`` and ``pclk``
     - 424 and 3
   * - macro write, read and observe, three pulses on ``core_clk``
     - 197
   * - reset captures: ``core_rst_n``, ``presetn``, the protocol's full reset
     - 82, 6 and 1
   * - all
     - 2,422

The unloads have 88,109,938 bits, of which 978,776 (1.1%) are masked, and
the output strobes 1,957,387 bits, of which 12,619 are masked. With the
setup and the chain test the STIL file has 2,638,413 tester cycles,
2,632,464 of them shift cycles: 26.4 ms at 100 MHz. The generator's core
took 55 s on 8 threads (peak 1.5 GB); with the circuit file and the STIL
file, with the core compiled, the top's generation took 3.2 minutes.

Checks
------

The checks that ``make check-atpg`` runs, on the top's patterns, with their
results; every one passed. They ran as the commands of the make recipe, in
the clone and build of the run above (see The run).

.. list-table:: Checks of the patterns (r018)
   :header-rows: 1

   * - check
     - result
   * - self-test on ``tests/cases/atpg_small`` (190 faults decided
       exhaustively: 148 detectable by capture, 23 by the chain test alone,
       7 tied, 6 unused, 4 redundant, 2 blocked)
     - 0 disagreements; every DT fault shown by its pattern and cell in the
       reference's simulation
   * - the self-test on five damaged results (a DT made RE, a DT made BL, a
       wrong first cell, a flipped unload bit, a fault dropped)
     - each caught
   * - every pattern forced into the flops on the routed netlists, 4 jobs of
       2 simulator threads
     - 2,422 patterns, 87,131,162 flop values and 1,944,768 output strobes
       compared (978,776 and 12,619 masked), 0 mismatches, 30.4 minutes
   * - 32 patterns shifted through the ports from the test setup on (the
       first pattern and one of every capture and reset procedure among them)
     - 1,212,475 strobes, 0 mismatches, every reset edge within the tester's
       rule
   * - the same two simulations on damaged copies of the STIL file (an
       unload bit, an output bit, a reset step, a release step that pulses a
       clock), and malformed files that the reader must refuse
     - 25 of 25: each damaged copy fails at the changed pattern, a changed
       bit at that flop or port alone; the reader refuses every malformed
       file
   * - ten DT faults drawn at seed 1, planted in netlist copies, each
       simulated on its first detecting pattern
     - 10 of 10 fail at that pattern, with the predicted flop among the
       mismatches (1 to 14 flops)
   * - one RE fault (``u_ch6._61034_/A3`` stuck at 1) planted, every pattern
     - 2,422 patterns, 0 mismatches (30.6 minutes)

The partition's own run in CI (366 patterns, 98.28% test coverage, every
pattern forced with no mismatch) passed the same checks, with the
planted-fault check also run on wrong plants (every detected site planted
at its other value), which all failed as they must.

Test points that were fault-simulated
--------------------------------------

Two test points were fault-simulated on patched copies of the circuit
(``atpg/run_atpg.py --patch``), with the same templates, seed and search:

.. list-table:: Coverage with test points (uncollapsed faults)
   :header-rows: 1

   * - patch
     - scan flops added
     - whole block
     - partition u_ch0
     - top's own logic
   * - none (the release)
     - 0
     - 98.15%
     - 98.30%
     - 96.02%
   * - the TAP's flops in a chain, ``tck`` as a capture clock
     - 160
     - 98.34%
     - 98.30%
     - 99.13%
   * - a registered bypass of each macro in test mode
     - 2,112
     - 99.60%
     - 99.83%
     - 96.02%

Neither is part of the release: a design change comes in a later release,
after its review. For the top's blocked class, a run with eight times as
many alignment patterns (2,048 in each of two templates) left it at 1,088
faults, so more patterns of the same kind do not close it.

What was not done
-----------------

- ``make signoff SIGNOFF_RUN_FLAGS=--release`` from an empty build folder
  on one commit, with the four sign-off configurations and every project
  check, was not run on release 1.3's commit. Release 1.1's layouts come
  from r017's build of 8ec72ba, whose scripts are unchanged since; release
  1.2's were rebuilt in this run.
- The TAP's faults are not tested: the generator simulates no pattern with
  ``tck`` pulsing.
- The chain test is not fault-simulated, and the self-test shows that a
  0011 flush can miss a scan enable stuck at 0.
- No test point was fault-simulated for the top's blocked class (1,092
  faults, 0.73% of its own).
- The lockup latches at the end of each partition chain are not traced by
  the chain test's implication, so their clock pin faults count as blocked
  or aborted (about 40 faults).
