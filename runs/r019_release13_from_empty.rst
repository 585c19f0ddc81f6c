r019: release 1.3 from an empty build, with the generator's shift analysis corrected
====================================================================================

r018 gave release 1.3's stuck-at patterns on release 1.2's layouts, but not
from an empty build folder. Before that run was repeated, a study of the
top's blocked faults found a fault in the generator that overstated r018's
coverage. Commit 914c876 corrects it, and this run builds releases 1.1, 1.2
and 1.3 from an empty build folder with one ``make signoff
SIGNOFF_RUN_FLAGS=--release`` on that commit.

The generator's fault and its correction
----------------------------------------

The generator finds the state elements that the shift clocks by evaluating
one low and one high phase with the shift values. It evaluated the high
phase with the latches as the setup had left them, not as the low phase
had, so a latch behind a clock gate, whose enable latch the scan enable
opens in the low phase, did not count as clocked: 374 latches and 32,069
flops counted, against 4,470 and 36,421. The 4,096 entries of the alignment
arrays therefore kept the word that the setup's reset wrote into them, and
the faulty machine, which is not simulated in the setup, kept it too. A
fault that keeps an entry closed (the latch's gate pin, the gated clock
buffers or the clock gate's output stuck at 0) was counted as detected on
that word, which the faulty device never takes. Commit 914c876 evaluates the
high phase with the latches of the low phase.

Two more changes came with it, each fault-simulated on r018's circuit:

- The load now keeps the value of a latch that the shift values alone fix
  (``--shift-latches 1``, the default): a clock gate's enable latch, whose
  ``SE`` pin the scan enable holds at 1 in every shift cycle, keeps the gate
  open in the load's high phase, so the entries take the word that the
  shift writes, as in the device. A fault that would change that latch's
  value in the shift starts the faulty machine with it at X.
- A latch whose own gate pin is stuck at its closing value holds one
  unknown value for good. It counts as detected when the patterns find it
  with the latch starting at 0 and also at 1 (4,132 collapsed classes at the
  top, the entries' gate pins).

.. list-table:: Test coverage on r018's circuit, uncollapsed faults
   :header-rows: 1

   * - generator
     - whole block
     - the eight partitions
     - top's own logic
   * - r018's (7f1dacd)
     - 98.15%
     - 98.29%
     - 96.02%
   * - shift analysis corrected, latches X after the load
     - 97.58%
     - 98.29%
     - 86.81%
   * - and the load keeping the latches that the shift values fix
     - 97.93%
     - 98.29%
     - 92.46%
   * - and the shut-latch rule (914c876, release 1.3)
     - 98.11%
     - 98.29%
     - 95.37%

The two middle rows come from working copies of the engine on the way from
1e61580 to 914c876, which were not committed as such (914c876 with
``--shift-latches 0`` keeps the shut-latch rule). The partitions' figures
stay, since their latches are the clock gates'
enable latches and lockup latches. The engine tests (``atpg/engine/tests``)
gained cases for each change, and each was run against the engine without
the change: two latches behind a gate that the setup clears, with the gate's
net stuck at 0, are not DT (the previous engine made them DT); a gate enable
stuck closed in the shift leaves the latch unknown (DT without the faulty
machine's X); one latch's gate pin stuck shut is DT when read as 0 and as 1.
``make check-atpg-partition`` on the corrected generator, in the CI clone's
build, gave 366 patterns and 98.29% and passed every check.

The run
-------

In a clean clone of 914c876 with an empty build folder and an empty home
folder, ``make signoff SIGNOFF_RUN_FLAGS=--release`` on 15 cores took
186 minutes, 34 of them beside a CI run of 0c4072e and about 40 beside
the generator studies below. It built release 1.1 at both levels, signed it
off, ran every project check and the hand-off, built release 1.2 with
``make eco``, and ran ``make signoff-eco``, which now ends with ``make
atpg``, ``make check-atpg`` and ``make check-models-eco``::

   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rfdac_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-atpg: top: every check passed
   signoff-eco: every step passed
   signoff: every step passed

The record checks passed 20 of 20, 21 of 21, 20 of 20 and 21 of 21, so
every recorded figure is that of r014 and r015; the top ECO run's frozen
check kept 26 of 26 items and its goals 9 of 9. Every project check of
releases 1.1 and 1.2 passed with the figures of r017 (flat timing with the
768 code registers within 10.1 ps of their mean at SS and 7.1 ps at FF),
and ``make check-models-eco`` compared release 1.2's models with flat
timing with no miss. ``make handoff-eco`` put the STIL file, the fault
report and the scan description into ``build/eco/handoff/test``.

.. list-table:: SHA-256 of the layouts and netlists (first 16 digits), equal to r017's and r018's
   :header-rows: 1

   * - file
     - digest
   * - ``rfdac_channel/route/rfdac_channel.def`` (1.1)
     - 5bd73251bffe1970
   * - ``rfdac_top/route/rfdac_top.def`` (1.1, and 1.2's copy)
     - 56da0d8c7dd6cc01
   * - ``eco/rfdac_channel/eco/rfdac_channel.def`` (1.2)
     - 276e2508e7fdd5c7
   * - ``eco/rfdac_channel/eco/rfdac_channel.gds`` (1.2)
     - e11c185e260ff8a6
   * - ``eco/rfdac_top/eco/rfdac_top.gds`` (1.2)
     - ef6e786ab35e207e
   * - ``eco/rfdac_top/eco/rfdac_top.v`` (1.2, the patterns' top netlist)
     - 3637da1e9a47ff85
   * - ``eco/rfdac_channel/eco/rfdac_channel.v`` (1.2, the patterns' partition netlist)
     - e02b45986e9665da

Coverage
--------

.. list-table:: Faults by class, uncollapsed (r019)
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
     - 1,860,431
     - 389,275
     - 424
     - 72
     - 76,740
     - 4,444
     - 24,968
     - 12,555
     - 1,355
     - 98.11%
     - 94.91%
   * - partition u_ch0
     - 277,584
     - 218,002
     - 46,452
     - 23
     - 9
     - 8,516
     - 0
     - 3,121
     - 1,321
     - 140
     - 98.30%
     - 95.27%
   * - top's own logic
     - 149,592
     - 116,567
     - 17,659
     - 240
     - 0
     - 8,612
     - 4,444
     - 0
     - 1,981
     - 89
     - 95.37%
     - 89.73%

.. list-table:: Faults by class, after equivalence collapsing (r019)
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
     - 1,320,206
     - 260,734
     - 327
     - 40
     - 76,690
     - 3,301
     - 19,048
     - 9,631
     - 971
     - 97.96%
     - 93.49%
   * - partition u_ch0
     - 199,398
     - 156,229
     - 31,100
     - 14
     - 5
     - 8,510
     - 0
     - 2,381
     - 1,050
     - 109
     - 98.15%
     - 93.95%
   * - top's own logic
     - 95,764
     - 70,464
     - 11,934
     - 215
     - 0
     - 8,610
     - 3,301
     - 0
     - 1,225
     - 15
     - 94.78%
     - 86.04%

The other seven partitions have the same counts within 30 faults, and each
is at 98.29% to 98.30% test coverage (98.29% over the eight, 95.26% fault
coverage, 98.14% over collapsed faults). DT counts the capture patterns'
detections, 4,132 collapsed classes of them by the shut-latch rule (the
alignment entries' gate pins), DC the chain test's. The classes are those
of the fault report (``atpg/README.rst``).

.. list-table:: Undetected faults by module, the largest (r019, uncollapsed)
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
     - 79 to 108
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
   * - ``u_alignN`` (each)
     - 586 to 644
     - 0
     - 0
     - 195 to 229
     - 0 to 24
   * - ``u_channel_map``
     - 2,546
     - 0
     - 0
     - 10
     - 0
   * - the reset synchronizers of the top
     - 0
     - 47
     - 0
     - 156
     - 0

.. list-table:: Patterns (r019)
   :header-rows: 1

   * - kind
     - count
   * - single capture on ``core_clk``
     - 1,652
   * - single capture on ``pclk``
     - 67
   * - two pulses (multi-capture), ``core_clk`` and ``pclk``
     - 239 and 3
   * - macro write, read and observe, three pulses on ``core_clk``
     - 175
   * - reset captures: ``core_rst_n``, ``presetn``, the protocol's full reset
     - 82, 6 and 1
   * - all
     - 2,225

The unloads have 80,943,275 bits, of which 583,504 (0.7%) are masked, and
the output strobes 1,792,104 bits, of which 10,208 are masked; the entries
that the shift writes are now known, so fewer bits are masked than in r018
(978,776). With the setup and the chain test the STIL file has 2,423,848
tester cycles, 2,418,522 of them shift cycles (2,227 loads of 1,086
cycles): 24.2 ms at 100 MHz. The generator's core took 56 s on 8 threads
(peak 1.5 GB), and the top's generation 2.8 minutes with the circuit file
and the STIL file. The pattern file and the fault list are those of the
study run on r017's netlists at 4 threads, byte for byte but for the
header lines that name their input paths.

Checks
------

.. list-table:: Checks of the patterns (r019)
   :header-rows: 1

   * - check
     - result
   * - self-test on ``tests/cases/atpg_small`` (190 faults decided
       exhaustively)
     - 0 disagreements; the five damaged results each caught
   * - every pattern forced into the flops on the routed netlists, 4 jobs of
       2 simulator threads
     - 2,225 patterns, 80,359,771 flop values and 1,781,896 output strobes
       compared (583,504 and 10,208 masked), 0 mismatches, 24 minutes
   * - 32 patterns shifted through the ports from the test setup on (the
       first pattern and one of every capture and reset procedure among them)
     - 1,215,698 strobes, 0 mismatches, every reset edge within the tester's
       rule
   * - the same two simulations on damaged copies of the STIL file, and
       malformed files that the reader must refuse
     - 25 of 25 fail where they must
   * - ten DT faults drawn at seed 1, planted in netlist copies, each
       simulated on its first detecting pattern
     - 10 of 10 fail at that pattern, with the predicted flop among the
       mismatches (1 to 4 flops); none of the ten is credited by the
       shut-latch rule
   * - one RE fault (``u_ch6._61034_/A3`` stuck at 1) planted, every pattern
     - 2,225 patterns, 0 mismatches (28 minutes, beside the forced-load
       simulation)

The forced-load simulation is where the corrected load model meets the
kit's cell models: the alignment entries' words that the generator now
predicts after the load (the word of the last shift cycle) match in every
pattern.

Test points and generator studies
---------------------------------

Every figure below is the generator of 914c876 (61a6613 for
``--shut-groups 1``) on release 1.2's netlists of r017's build, which are
byte for byte those of this run (``rfdac_top.v`` 3637da1e9a47ff85 and
``rfdac_channel.v`` e02b45986e9665da, the first 16 digits of SHA-256), with the templates, seed and
search of the release and 4 threads, the test points added to patched
copies of the circuit (``atpg/run_atpg.py --patch``; ``make atpg-study``).
None is part of the release.

.. list-table:: Test coverage with test points and generator options (uncollapsed faults)
   :header-rows: 1

   * - study
     - scan flops added
     - whole block
     - the eight partitions
     - top's own logic
   * - none (release 1.3)
     - 0
     - 98.11%
     - 98.29%
     - 95.37%
   * - ``--shut-groups 1``
     - 0
     - 98.17%
     - 98.29%
     - 96.26%
   * - ``tck-scan``: the TAP's flops in a chain, ``tck`` a capture clock
     - 160
     - 98.30%
     - 98.29%
     - 98.48%
   * - ``tck-scan`` with ``--shut-groups 1``
     - 160
     - 98.36%
     - 98.29%
     - 99.37%
   * - ``align-gates``: a control and an observation flop per channel at the
       alignment entries' clock gates
     - 16
     - 98.12%
     - 98.29%
     - 95.51%
   * - ``align-gates`` with ``--shut-groups 1``
     - 16
     - 98.17%
     - 98.29%
     - 96.40%
   * - ``macro-bypass``: a registered bypass of each macro in test mode
     - 2,112
     - 99.56%
     - 99.83%
     - 95.37%
   * - all three
     - 2,288
     - 99.76%
     - 99.83%
     - 98.61%
   * - all three with ``--shut-groups 1``
     - 2,288
     - 99.81%
     - 99.83%
     - 99.49%

The ``align-gates`` test point ORs a scan flop of each channel into the
scan enable at the sixteen entry gates' ``SE`` pins, so that a capture can
open the gates, and captures the parity of their functional enables in a
second scan flop, so that a reset capture sees an enable that stays low
while the reset clears the entries. It detects the entry gates' ``SE`` pins
stuck at 0 and most of the enables' reset terms stuck at 0 (197 faults).

What was not done, and weaknesses
---------------------------------

- The top's own logic stays below 98% (95.37%). The TAP's faults are not
  tested, since the generator simulates no pattern with ``tck`` pulsing; a
  TAP test point gives 98.48% on a patched copy, and a fault-simulated TAP
  pattern through the test setup, which needs no design change, is not
  written. The whole block meets 98% by 0.11 points.
- Faults that hold several latches shut are credited only by the study
  option ``--shut-groups 1``, not in the release's figures.
- The shift is not fault-simulated and the patterns are independent of
  each other, so a scan enable pin stuck at 0 at an alignment entry's clock
  gate, which leaves the entry with its previous word through a load, is
  never detected; only the ``align-gates`` test point reaches some of
  them.
- The chain test is counted by implication, not simulated; the self-test
  shows that a 0011 flush can miss a scan enable stuck at 0 for some held
  input values. The lockup latches at the end of each partition chain are
  left out of the implication (about 40 clock pin faults).
- A fault credited by the shut-latch rule is detected by the pattern set as
  a whole; its own first failing pattern on a device depends on the value
  that the latch holds, and the fault report names the later of the two.
- The test-point figures come from patched copies of the generator's
  circuit, not from changed netlists, and no simulation checks their
  patterns.
