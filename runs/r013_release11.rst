r013: release 1.1 candidate, scan_en timed and the models held to flat timing
==============================================================================

In a clean clone of 56f0f4b with an empty build folder, ``make signoff
SIGNOFF_RUN_FLAGS='--release --record'`` rebuilt both levels from synthesis
to GDS and ran every check of the project's own, in 17 minutes on a
15-core machine. Its two sign-off steps stopped at once, since sign-off
refuses to record figures in a run with the release bars
(``SIGNOFF ERROR: CI and releases compare figures with the record``).
The whole sign-off runs were then made on that build with ``--record``, and
their figures are ``runs/signoff.csv`` of ff61b03. On the same build the
whole runs were then repeated with the release bars on fc956bb, and both
passed, the check ``record`` among them. The scan capture run failed on a
clock inverter in a chain (fixed in 3fd6e62) and passed on the same build
with the fix, and the IR check, which reads both whole runs, passed after
them. ``make check-models`` failed, as below. Every other step passed:
the floorplan and route checks, placement, scan shift, four-state, MBIST,
flat timing, equivalence, the proofs on the configuration path, the
hand-off views with their checks, and the scan enable report.

::

   SIGNOFF PASS rfdac_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfdac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   release bars, fc956bb:
   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       21 of 21 items passed, 0 s
   ir_drop: PASS, every rail within 3% at 1.25 times the heavier load
   capture: 59 passed, 0 failed
   check_handoff_sdc: PASS, all 8 files within 1 ps of the project's at every port
   models: FAIL, 48 misses

The recording runs took 501 s (partition) and 4,166 s (top, beside a CI
run), the release runs 562 s and 2,698 s.
The layouts are the same, bit for bit, as those of the working build on
which the tables below were measured (equal DEF files).

scan_en in capture
------------------

Capture no longer holds ``scan_en`` by case analysis. It has 4.5 ns of its
10 ns period at the partition's port and 4 ns at the top's, on ``core_clk``
and, at the top, on ``pclk`` too. The partition's layout stages now repair
in capture as well, and its views keep ``scan_en`` free, so that the top
times the enable into each partition. ``make report-scan-enable`` times each
level alone, and flat timing times the enable across the hierarchy.

.. list-table:: Worst slack of the scan enable tree in capture, ps
   :header-rows: 1

   * - timing
     - corner
     - scan flops, setup
     - scan flops, hold
     - clock gates, setup
     - clock gates, hold
     - partition pins, setup and hold
     - worst slew
   * - partition alone
     - SS
     - 4,422.3
     - 55.3
     - 4,613.9
     - 210.4
     - none
     - 176.9
   * - partition alone
     - FF
     - 4,949.3
     - 29.3
     - 5,037.5
     - 112.4
     - none
     - 86.1
   * - top, partitions as views
     - SS
     - 4,470.2
     - 88.0
     - 4,821.1
     - 431.2
     - 3,521.6 and 628.0
     - 177.2
   * - top, partitions as views
     - FF
     - 5,203.1
     - 25.2
     - 5,395.0
     - 210.3
     - 4,741.7 and 300.5
     - 130.9
   * - flat
     - SS
     - 3,523.6
     - 86.2
     - 3,715.1
     - 429.5
     - none
     - 177.2
   * - flat
     - FF
     - 4,742.6
     - 29.8
     - 4,833.0
     - 215.0
     - none
     - 130.9

Flat timing reaches 36,371 scan flops and 336 clock gates. The partition's
enable runs through a chain of eleven buffers and inverters (about 950 ps at
SS) that the repair built for slew, so its setup margin is large and its
hold margin is set by the first flops on the chain. Sign-off's crossings
(16 of 16), constrained (33 of 33) and sdc checks pass at both levels with
the enable free.

Timing models against flat timing
---------------------------------

``make check-models`` times the top three ways in every mode: with the
partition's views, flat with every partition's netlist and parasitics, and
each top model in a wrapper with the top's ports, all with the same
constraints. It compares the worst setup slack at SS and hold slack at FF
through every pin. The whole tables are ``r013_models_before.rst`` (release
1.0's layout and views) and ``r013_models.rst`` (this build), both written
by ``scripts/check_models.py``.

.. list-table:: Loosest pin against flat timing, ps (a model may be at most 5 ps looser)
   :header-rows: 1

   * - model
     - mode and corner
     - release 1.0
     - release 1.1 candidate
   * - partition view
     - func and mbist at SS
     - 267.2 (``core_rst_n``, 8 pins)
     - 10.1 (``u_ch7/core_rst_n``; 8.7 at ``u_ch6``)
   * - partition view
     - capture at SS and FF
     - ``scan_en`` timed only flat (8 pins)
     - 0.7
   * - partition view
     - every other
     - 0.8
     - 0.7
   * - top model
     - func and mbist at SS
     - 440.9 (``presetn``), 413.7 (``core_rst_n``), 116.4 (``trst_n``)
     - 0.3
   * - top model
     - capture at SS
     - 962.1 (``scan_en``)
     - 0.3
   * - top model
     - every mode at FF
     - 6.9 (7 ports)
     - 7.9 (11 ports, ``apb_pwdata[13]`` the worst)

The reset checks had two causes. A model's check at a reset pin counted the
block's own clock latency (166 ps in the partition at SS, 407 to 416 ps at
the top), while the constraints bound each reset with ``set_max_delay
-ignore_clock_latency``. It also left out the paths that case analysis stops
at the synchronizers' test bypass (108 ps into the partition's), which flat
timing bounds too and which r011 missed by 79.1 ps. ``flow/top/block_views.tcl``
now measures both over the tables' slews and ``flow/top/reset_arcs.py``
raises the checks by them. The top's reset pins are now tighter than flat
timing, by up to 163.7 ps at ``core_rst_n``. The 500 ps bound that the
top's layout stages put on the reset into the partitions is removed, and
flat timing passes without it.

Two misses remain, and the check fails on them:

- ``core_rst_n`` of ``u_ch6`` and ``u_ch7`` is 8.7 and 10.1 ps looser at SS.
  The top drives those pins with a slew of about 166 ps. The cause is not
  found.
- At FF the top's models are 5.2 to 7.9 ps looser in hold at 11 input ports.
  The model lumps each port's net into one pin capacitance (18 fF at
  ``apb_pwdata[3]``), so the input driver is slower into it than into the
  routed net (21.7 against 12.4 ps), and the data arrives later than in the
  layout.

The check is therefore in ``make signoff`` and not in CI. It failed as it
must on a damaged model (the slow model's setup at ``tap_tms`` 10 ps
smaller), which ``make check-handoff-negative`` keeps.

Plain hand-off SDCs
-------------------

The hand-off SDCs are written per mode at SS and FF
(``flow/handoff/plain_sdc.tcl``), each budget as a figure against its
clock's edge at the port: the late arrival at the helper's reference
register for a maximum and the early one for a minimum. Read back in
sessions that cannot reach the sign-off helper, they equal the project's
SDC at every port within 0.002 ps in all eight files (1 ps allowed). The
reference pins get no pessimism removal on port paths, so the plain
figures need none either. A copy with the samples' input delay 5 ps larger
fails the comparison.

Resets in test mode
-------------------

The integration notes give the tester's rule: every clock of a reset's
domain stands still, low, from one tester period before each reset edge to
one after it, while ``test_mode`` is 1. ``make check-scan-capture`` follows
it once: between two patterns ``core_rst_n`` falls, ``core_clk`` pulses four
times with ``scan_en`` low, and the reset rises. The next load shifts out
all 36,258 ``core_clk`` scan flops at the reset values that a cycle
simulation of the RTL predicts, and the following pattern captures as
without the reset. A netlist copy with one flop that ignores the reset fails.

Proof time
----------

The witness of the configuration path searched by PDR with both clocks free
and took 34 to 122 s, and found no trace within its 180 s beside a sign-off
run. Its trace must be at least 552 steps deep (256 steps of core reset and
about 13 ``pclk`` periods), and with both clocks free the search also chose
their phase at every step. It now holds the clocks to one pattern of the
interface and searches by bounded model checking to 800 steps, adding
assumptions only, so it cannot pass wrongly.

.. list-table:: Run time of each formal job, s
   :header-rows: 1

   * - job
     - limit
     - run 1, idle
     - run 2, idle
     - run 3, beside a sign-off run
     - run 4, beside a sign-off run
     - run 5, one core
   * - witness
     - 180
     - 16
     - 14
     - 16
     - 16
     - 37
   * - invariants
     - 180
     - 48
     - 43
     - 74
     - 53
     - 122
   * - reset_3_pclk
     - 120
     - 17
     - 23
     - 16
     - 21
     - 44
   * - reset_2_pclk
     - 240
     - 33
     - 31
     - 37
     - 36
     - 116
   * - control
     - 120
     - 9
     - 10
     - 8
     - 8
     - 26

The invariants proof keeps the smallest margin (122 s of 180 s on one core).
In the run of ``make signoff`` every job passed, the witness in 15 s and
the invariants proof in 71 s.

Figures that moved
------------------

.. list-table:: Figures of release 1.0 (r012) that moved in r013
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 candidate
   * - partition setup, sign-off
     - +29.0 ps
     - +38.6 ps
   * - partition hold, sign-off
     - +25.1 ps
     - +25.3 ps
   * - partition timed endpoints, exceptions
     - 36,762 and 15
     - 41,127 and 14 (``scan_en`` free in capture)
   * - partition cell area, wire length
     - 5,013.6 um2, 147,637 um
     - 4,996.1 um2, 146,689 um
   * - partition power (TT)
     - 21.8 mW
     - 21.9 mW
   * - partition utilization as routed
     - 63.2%
     - 63.0%
   * - top hold, sign-off
     - +5.4 ps
     - +5.9 ps
   * - top setup at flip-flops and ports, flow
     - +53.8 ps
     - +48.2 ps
   * - latches' borrowing at SS, slack after them
     - 151.2 ps, +257.6 ps
     - 142.6 ps, +215.0 ps
   * - top port-register skew, sign-off
     - 13.0 ps
     - 19.1 ps
   * - code registers from their mean, flat
     - 7.4 ps
     - 9.7 ps
   * - top IR drop, sign-off (VDD, VSS)
     - 1.318%, 1.026%
     - 1.321%, 1.028%
   * - partition IR drop, sign-off (VDD, VSS)
     - 0.167%, 0.167%
     - 0.165%, 0.166%
   * - IR drop at 1.25 x the heavier load
     - 1.494%, 1.112%
     - 1.487%, 1.120%
   * - top power (TT)
     - 184.6 mW
     - 184.8 mW
   * - reset into ``u_ch7``, flat timing at SS
     - +437.2 ps with the 500 ps layout bound
     - passes without the bound
   * - witness of the configuration path
     - 34 to 122 s, once no verdict in 180 s
     - 14 to 16 s (37 s on one core)

The integration notes' other figures that name r012 (clock arrivals, pin
places, chain lengths) were not measured again here.

What was not checked
--------------------

Sign-off's DRC ran its deck on 36 of the partition's 153 windows and 332
of the top's 1,656, as it chooses them. The bypass paths of the reset
synchronizers are still timed in no mode, and the scan capture run does not
simulate the ``pclk`` and ``tck`` parts of the tester's rule.
