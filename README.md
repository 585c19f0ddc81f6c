# Marcy-RFDAC

Marcy-RFDAC is the noise-shaped IQ code generator for the eight RF-DACs of a
massive-MIMO transmitter, in ASAP7 at 1,105.92 MHz. Each of its eight channel
partitions (`rfdac_channel`) interpolates 16-bit I and Q samples by three,
corrects them in a complex FIR, requantizes each rail to a signed 6-bit code in
a fifth-order error-feedback modulator, rotates each magnitude across 31 unary
cells, and looks up two 16-bit trim words in a double-buffered table of four
256x32 macros per bank. The top (`rfdac_top`) holds the sample inputs, an 8x8
channel map, alignment delays of 0 to 15 samples, an APB3 register bank, an
IEEE 1149.1 TAP and a March C- MBIST controller for all 64 macros.

![Top level as routed](runs/rfdac_top_small.png)

## Release 1.1

Release 1.1 is commit 8a90f8f, built from the committed scripts with the
RTL unchanged since its freeze (run record r014). It times `scan_en` in
capture at both levels, holds the timing models to flat timing, adds the
top's models of the test modes, writes the hand-off SDCs with plain
figures, and follows the tester's rule for resets in test mode in the scan
capture run. In a clean clone of 8a90f8f with an empty build folder, `make
signoff SIGNOFF_RUN_FLAGS=--release` rebuilt both levels to GDS and gave

    SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every check of the project's own passed, `make check-models` among
them. `make handoff` then built and checked the hand-off views. The
sign-off figures that the release bars compare were recorded by the same
`make signoff` with `--record` on its parent 418527a, from an empty build
folder too, since sign-off refuses both flags in one run.

## Release 1.2

Release 1.2 adds a per-channel output mute for transmit blanking, as a
functional ECO on release 1.1's routed partition (run record r015). The
partition's outline, pins, macros and placed cells and the top's own
netlist and layout stay as in release 1.1.

| change from 1.1 | what it gives |
|---|---|
| partition register CONTROL at 0x003, bit 0 `MUTE`, R/W, reset 0 by the core reset, written through CFG_DATA (broadcast reaches all eight partitions on one cycle) | the output register loads 0 in all 96 code bits from edge E+2 after a write that takes effect at E+1, for setting and clearing alike; the data path runs on, so the first code after the clear is the unmuted one; latency stays 19 cycles |
| 120 cells added to the partition, 106 swept from the old cones, none moved or resized, 246 nets routed again | timing, clock insertion delay (204.9 ps at SS) and utilization (63%) as in release 1.1 |
| the new scan flop in chain 1 of every partition | 8 of the top's 36 chains have 1,086 flops and no longer invert; use release 1.2's scan description |

The release's RTL, model and bench changes are the patches in `eco/`,
applied by `make eco-source` to a copy, so `rtl/`, `model/` and `tb/` stay
those of release 1.1. Release 1.4's change to the top is in the same
patches. From a clean checkout of this commit:

- both layouts: `make signoff` builds release 1.1, signs it off and runs
  its checks, and then builds the ECO layouts, which are release 1.4's
  (release 1.2's partition and release 1.4's top), from its routed
  databases and signs them off too;
- release 1.1 alone: the single stages below, `make signoff-channel
  signoff-top` for its sign-off runs and `make handoff` for its views;
- the ECO layouts alone, once release 1.1's exist: `make eco`, then `make
  signoff-eco` for both ECO sign-off runs, the project's checks on the ECO
  layouts (`make check-eco`), the patterns and the models against flat
  timing (`make check-models-eco`), and `make handoff-eco` for their views.

Release 1.2 alone, with the top as released, is built from its commit
10109b9 (run record r015).

CI builds the ECO stage of both levels from the release 1.1 layouts that
it routes and holds it to the route checks (`make ci-eco`); the ECO's
sign-off runs and checks are in `make signoff` only. CI runs its function checks
beside the routing and netlist checks and passed on f2e0bb2 in 31.0
minutes (37.5 minutes on 694881f, with the run of r016 sharing the
machine, 36 minutes on 8ec72ba beside the run of r017, and 40 minutes on 7f1dacd,
with release 1.3's generator tests and the partition's patterns and their
checks, beside the run of r018, 31 minutes on 059e89f alone, and 34
minutes on 0c4072e, with the corrected generator, beside the run of r019,
and 28 minutes on 10d5de9 alone, and 30 minutes on caf450e, with release
1.4's top ECO and `make eco-bench-negative`, beside the run of r020, and 29
minutes on 031b5c5 alone).

On the layouts that `make eco` built from release 1.1's release build
(scripts of 27bfe3a), both ECO configurations give, with the release bars,

    SIGNOFF PASS rfdac_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rfdac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

with `frozen` passing at both levels (at the top with every item since
8ec72ba, r017), and `make check-eco` (scan shift,
scan description, scan capture, MBIST, four-state, equivalence, flat
timing and IR on the ECO layouts) and `make handoff-eco` pass. Release 1.2
is commit 10109b9 with the records that follow it.

Both releases were then built from an empty build folder in one run
(r016): in a clean clone of b1a0057, `make signoff
SIGNOFF_RUN_FLAGS=--release` gave SIGNOFF PASS in all four configurations
with the figures above, every check of the project's own passed at both
releases, `make check-models-eco` among them (no release 1.2 model looser
than flat timing by more than 0.94 ps), and every layout and hand-off view
came out byte for byte as in r014 and r015.

Since 8ec72ba the top's frozen check starts from release 1.1's routed DEF,
read into the database format that sign-off reads, and keeps every item,
the wires of M1 to M9 among them (r017). On a replaced machine with empty
tool caches, `make signoff SIGNOFF_RUN_FLAGS=--release` in a clean clone
of 8ec72ba then gave SIGNOFF PASS in all four configurations again, with
every recorded figure equal (r017, 159 minutes).

## Release 1.3

Release 1.3 adds stuck-at scan patterns for release 1.2's layouts, whose
RTL, constraints, layouts and sign-off runs stay as they are. The project's
own pattern generator (`atpg/`, with its core in C++) reads the routed
netlists of the top and its eight partitions flat with release 1.2's scan
description, and writes 2,225 patterns for the top's 36 chains in STIL,
with a fault report. `make atpg` builds them, `make check-atpg` simulates
every pattern on the routed netlists with its load forced into the flops
and a sample of 32 shifted through the ports, plants faults in copies of
the netlists and runs the generator's self-test, and `make handoff-eco`
adds the STIL file and the fault report to release 1.2's views. `make
signoff` runs both after release 1.2's checks.

| figure | whole block | the eight partitions | top's own logic |
|---|---|---|---|
| faults (uncollapsed) | 2,370,264 | 2,220,672 | 149,592 |
| test coverage | 98.11% | 98.29% (each 98.29% to 98.30%) | 95.37% |
| fault coverage | 94.91% | 95.26% | 89.73% |
| test coverage, collapsed faults | 97.96% | 98.14% | 94.78% |

The top's own logic misses 98% because the TAP (4,444 faults) stands
still in every pattern, and 1,981 faults at the alignment arrays and the
reset synchronizers stay blocked; the integration notes (section Scan,
Stuck-at patterns) give the classes and the fixes that were
fault-simulated. Release 1.3 is commit 914c876, built with releases 1.1 and
1.2 from an empty build folder by one `make signoff
SIGNOFF_RUN_FLAGS=--release` (run record r019), with the records that
follow it. The commits after it add the generator's study option
`--shut-groups`, off by default (with it off the release's pattern file
and fault list come out unchanged), `make atpg-study` and documents. Its
first patterns (r018, on 7f1dacd) overstated the coverage
(98.15%, 98.29% and 96.02%): the generator counted faults that keep an
alignment entry closed as detected on a word that the faulty device never
takes; r019 gives the correction.

## Release 1.4

Release 1.4 has the APB bank answer, in reset, a CFG_DATA access that is
waiting on the core side, so that a host that `presetn` does not reset,
which holds its transfer until `apb_pready` as APB3 requires, is answered.
It is a functional ECO on release 1.1's routed top beside release 1.2's on
the partition, with the stuck-at patterns for its layouts (run record r020
gives the fault that it mends).

| change from 1.3 | what it gives |
|---|---|
| in reset the bank answers every access cycle that is not already completing (`pready` and `pslverr` load `psel & ~(penable & pready)`) | a CFG_DATA access that is waiting when `presetn` reaches the bank ends with `pslverr` and `apb_prdata` 0 one `pclk` cycle later, at the fourth or fifth `pclk` edge after `presetn` falls, with no effect in the bank; the core side completes it whole or drops it whole and never replays it (interface, sections Resets at the ports and Requests that meet) |
| top bench run `+test=reset_apb_held`: a host that `presetn` does not reset holds a CFG_DATA read and a write through `presetn` in each access cycle while they wait | passes on release 1.4; `make eco-bench-negative` runs it on release 1.1's bank, where it must fail on the open transfer (30 errors), in CI and in `make signoff` |
| 9 cells added to the top, 10 swept from the old cones of the two registers, none moved or resized, 44 nets routed again (sign-off's frozen figures) | the top's clock tree, placement, ports, pins, outline and M8 and M9 wires as in release 1.1; hold +7.1 ps at FF (sign-off), setup +56.9 ps at flip-flops (flow) |
| the stuck-at patterns generated again on the new top netlist | 2,226 patterns; test coverage 98.11% for the whole block, 98.29% for the partitions and 95.37% for the top's own logic, as in release 1.3; every pattern forced on the routed netlists and 32 shifted through the ports with no mismatch |

The change, with its bench run, is in the patches of `eco/`, which `make
eco-source` applies to a copy, so `rtl/`, `model/` and `tb/` stay those of
release 1.1. `make eco` now synthesizes the patched top too, copies its
changed cones into release 1.1's routed top (`flow/eco/top_patch.tcl`, with
the edit steps that the partition's ECO shares in `flow/eco/edit.tcl`) and
repairs it with every released cell held (`flow/eco/top_repair.tcl`).
`flow/eco/top.tcl`, which timed the unchanged top on the ECO partition's
views, is no longer run; it runs at commit 21ffc3d. Release 1.4 is commit
caf450e. One `make signoff SIGNOFF_RUN_FLAGS=--release` in a clean clone of
it, from an empty build folder, built release 1.1 and on it the ECO layouts
of release 1.4 with their patterns, and signed off all four configurations
(run record r020). Releases 1.2 and 1.3 are commits 10109b9 and 914c876
(run records r015 and r019).

Release 1.0 is commit cb24749 (run record r012) and still builds from
that commit.

| change from 1.0 | what it gives |
|---|---|
| capture mode times `scan_en` (4 ns on `core_clk`, and on `pclk` at the top); `test_mode` stays a static mode pin | the scan enable tree is timed at both levels and across them (`make report-scan-enable`, flat timing) |
| the partition's views keep `scan_en` free; reset checks count no clock latency, cover the stopped bypass paths and both edges (`flow/top/reset_arcs.py`) | the top is timed into the partitions as flat timing times it; the 500 ps reset bound of the top's layout stages is gone |
| the top models' input hold checks allow for the driver's lumped load (`flow/top/driver_arcs.py`) | no model is looser than flat timing by more than 0.9 ps |
| top models of shift, capture and mbist at SS and FF | timing views for the chip's scan and MBIST timing |
| hand-off SDCs per mode at SS and FF with plain figures | read back without the sign-off helper, equal to the project's SDC at every port within 1 ps |
| `make check-models` | every model compared pin by pin with flat timing |
| the tester's rule for resets in test mode, simulated once | the reset bypass is kept out of every clocked path |
| the configuration path's witness on fixed clocks, by bounded model checking | decides in about 15 s of its 180 s limit, idle or loaded |
| the top laid out again on the new views | hold +6.2 ps (was +5.4 ps in 1.0), port-register skew 14.5 ps |

**RTL freeze** is at commit cbff323. From then on an RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock at SS, partition | 904.2 ps | setup +38.6 ps, hold +25.3 ps, all modes and corners (sign-off) | 8a90f8f, r014 |
| core clock at SS, top | 904.2 ps | setup 0 at the borrowing alignment latches, up to 154.4 ps borrowed and +212.0 ps on the paths from the latches (`make report-latches`); hold +6.2 ps (sign-off); +56.8 ps at flip-flops and ports (flow); release 1.4 hold +7.1 ps (sign-off), +56.9 ps at flip-flops and ports (flow) | 8a90f8f, r014; caf450e, r020 |
| flat timing across the levels | no negative slack, code registers within 30 ps | passes in every mode at SS and FF; the 768 code registers within 10.0 ps of their mean; release 1.4's layouts pass too | 8a90f8f, r014; caf450e, r020 |
| `scan_en` in capture | 4 ns budget | at least +3,769.4 ps setup and +21.4 ps hold at every scan flop, clock gate and partition pin across the levels, slew 206.0 ps | 8a90f8f, r014 |
| timing models against flat timing | at most 5 ps looser | at most 0.9 ps looser (partition view), 0.3 ps (top models), in every mode at SS and FF; release 1.2's models the same (0.94 and 0.32 ps), and release 1.4's (0.9 and 0.3 ps) | 8a90f8f, r014; b1a0057, r016; caf450e, r020 |
| hand-off SDCs against the project's | 1 ps at every port | 0.002 ps | 8a90f8f, r014 |
| port-register skew, top | 45.2 ps (sign-off), 30 ps (specification) | 14.5 ps (sign-off) | 8a90f8f, r014 |
| code pairs per cycle | at least 1.0 | 1.0 at both levels | 8a90f8f, r014 |
| latency | at most 24 cycles, equal on all channels | 19 cycles, spread 0 | 8a90f8f, r014 |
| partition outline | at most 13,100 um2 (goal) | 81.270 x 160.380 um, 13,034 um2 | 8a90f8f, r014 |
| top outline | at most 161,000 um2 bounding box (goal) | 717.336 x 223.276 um, 160,164 um2 | 8a90f8f, r014 |
| partition utilization | 63% | 63.0% as routed (floorplan check) | 8a90f8f, r014 |
| channels between partitions | at most 10 um | 8.154 um | cb24749, r012 |
| partition cells | about 33,500 (TAPS 1 to 4) | 33,230 at TAPS 4 (sign-off's count; synthesis counts 33,238) | 8a90f8f, r014 |
| top cells | about 30,000 | 13,144 (sign-off's count), of them 4,096 alignment latches, 13,126 in release 1.4's patched synthesis; nothing was added to reach a size | 8a90f8f, r014; caf450e, r020 |
| SLVT share | at most 28% of cells | 1.8% partition, 13.0% top, of logic cells | cb24749, r012 |
| scan chains | 4 per partition within 2%, 4 at the top none longer | partition 4 x 1,085; top 412 to 413 | 8a90f8f, r014 |
| static IR drop, sign-off | 0.4% in a partition, 2.0% at the top | partition 0.166%; top 1.321% (worst rail) | 8a90f8f, r014 |
| static IR drop at 1.25 x heavier load | 3% per rail | 1.487% VDD, 1.180% VSS (MBIST on all macros, the heavier load) | 8a90f8f, r014 |
| power (TT, workload) | none | partition 21.9 mW, top 184.7 mW with its eight partitions | 8a90f8f, r014 |
| March C- through the TAP | passes on the final netlists | all 64 pass from the SVF file; a stuck bit fails its macro alone | 8a90f8f, r014 |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.4% and 99.2%, no exclusions | cb24749, r012 |
| mutants | 85% of 30, 70% of 20 in control | partition 30 and 20 caught; top 29 and 20 (mutant 21 survives; the invariants that make it act as the design are proved), the same on release 1.4's RTL | cb24749, r012; caf450e, r020 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with the release bars, in release 1.1 and in release 1.2; the releases rebuilt from an empty build folder by one `make signoff` with the same figures, with release 1.3's patterns and checks; release 1.4 with release 1.1 from an empty build folder, both ECO configurations passing | 8a90f8f, r014; 10109b9, r015; b1a0057, r016; 8ec72ba, r017; 914c876, r019; caf450e, r020 |
| stuck-at test coverage, whole block | at least 98% | 98.11% (94.91% fault coverage; 97.96% over collapsed faults), in release 1.3 and in release 1.4 | 914c876, r019; caf450e, r020 |
| stuck-at test coverage, partitions | at least 98% | 98.29% over the eight, each 98.29% to 98.30% (95.26% fault coverage; 98.14% over collapsed faults), in release 1.3 and in release 1.4 | 914c876, r019; caf450e, r020 |
| stuck-at test coverage, top's own logic | at least 98% | 95.37% (89.73% fault coverage) in release 1.3 and in release 1.4; missed, the TAP's 4,444 faults are not tested and 1,993 are blocked (1,981 in release 1.3) | 914c876, r019; caf450e, r020 |
| stuck-at patterns on the routed netlists | no mismatch, masked bits aside | every pattern forced and 32 shifted through the ports: no mismatch, in release 1.3 and in release 1.4 | 914c876, r019; caf450e, r020 |
| release 1.2 ECO | at most 332 cells added to the partition, none moved, the top's netlist unchanged | 120 added, 106 swept, none moved or resized (10109b9, r015); at the top every frozen item unchanged against release 1.1's routed layout, the wires of M1 to M9 among them, 0 cells added, removed, resized or moved and 0 nets rerouted (sign-off) | 10109b9, r015; 8ec72ba, r017 |
| release 1.4 ECO | at most 9 cells added to the top and 10 removed, none moved or resized | 9 added, 10 swept, none moved or resized, 44 nets rerouted; placement, clock tree, ports, pins, pin order, outline and the M8 and M9 wires unchanged against release 1.1 (sign-off's frozen check) | caf450e, r020 |

## What stays open

`signoff/pending` lists nothing. These misses and weaknesses are known and
stay listed (the integration notes, section What is open, give them to the
integrator):

- The bypass paths of the reset synchronizers are timed in no mode. The
  tester's rule for resets in test mode keeps them out of every clocked
  path, and the 2 ns that the rule allows the bypass is derived from the
  func bounds, not timed. The simulations run without cell delays: the scan
  capture run follows the rule for `core_rst_n` with `core_clk`, and the
  stuck-at patterns' serial run for all three resets through the test setup
  (r019).
- The configuration path's witness runs on one clock pattern of the
  interface (`pclk` at its fastest); the proofs cover every phase.
- Sign-off's DRC runs its deck on a sample of windows that it chooses: 36
  of the partition's 153 and 332 of the top's 1,656 (r013, the same in r014).
- Sign-off refuses `--record` with `--release` in one run, so the figures
  that the release run compares were recorded by a `make signoff` of its
  own, from an empty build on the parent commit (r014).
- CI runs the ECO stage of both levels but not the ECO's sign-off runs or
  checks, which `make signoff` runs.
- The top's hold margin is +6.2 ps in sign-off in release 1.1 and +7.1 ps
  in release 1.4, the thinnest over all modes and corners (r014, r020).
- The stuck-at test coverage of the top's own logic is 95.37% against
  98% (r019, and r020 in release 1.4): `tck` stands still in every pattern, so the TAP's 4,444
  faults stay undetected. Taking the TAP's flops into a chain with `tck` as
  a capture clock raised it to 98.48% on a patched copy of release 1.2's
  netlist; a
  fault-simulated TAP pattern through the test setup would do it without a
  design change, and the generator does not simulate one yet. The top's
  1,981 blocked faults (1.3%) mostly hold an alignment entry shut or act
  only in the shift; crediting a fault that holds several latches shut when
  the patterns see one of them at 0 and at 1 (`--shut-groups 1`, a study
  option) and a 16-flop test point at the entry gates take the top to
  96.40%, and with the TAP's test point to 99.37% (studies on release
  1.2's netlists, r019). The whole block meets 98% by 0.11 points. In
  release 1.4 the top keeps 95.37%, with 1,993 blocked faults (r020).
- The stuck-at patterns include 89 reset patterns that hold `core_rst_n`
  or `presetn` low through a capture, under the tester's rule for resets in
  test mode; without them the partition's own run reaches 96.56% instead
  of 98.28%.
- The chain test's faults (389,275 in the block) count as detected by
  implication and are not fault-simulated. The self-test's exhaustive
  analysis found that a 0011 flush can miss a scan enable pin stuck at 0
  for some held input values, so that part of the implication is not a
  proof. The shift is not fault-simulated, so a scan enable pin stuck at 0
  at an alignment entry's clock gate, which leaves the entry with its old
  word through a load, is never detected. The alignment latches' contents
  are unknown to the generator's search, so their faults are found by
  simulated patterns only. The lockup latches that end the partitions'
  chains are left out of the chain test's implication, so their clock pin
  faults (about 40) count as blocked or aborted. No transition-fault
  patterns exist, since capture runs at 100 MHz.
- Top mutant 21 (the bridge's `outstanding_q` set when no command is taken)
  survives the benches; `make check-bridge-mutant` proves the three
  invariants under which it acts as the design, and the last step from them
  is an argument beside the proof (run record r010).
- `core_rst_n` must span at least three `pclk` rising edges as well as 128
  cycles (interface, section Resets at the ports); `make check-bridge-mutant`
  proves that bound and fails at two edges.
- The top has 13,144 cells against a planned ~30,000; nothing was added
  to reach a size. The macro's timing view is typical only, and the MBIST
  load of 1.2 mW a macro is an estimate.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, a C++17 compiler (g++) for the pattern generator's core, the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`), Python 3 with NumPy, Verilator and KLayout.
The tools and which one runs each step are described in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, both levels from synthesis through routing, the post-route ECO and GDS, with the floorplan checks (the partition's utilization as routed among them) and the route checks, `signoff run --early` on each placed level, `signoff run --only lock,design,bench,coverage,mutants` at both levels, scan shift and capture, four-state, equivalence, MBIST on the routed netlists, the top's placement check, the configuration path proofs, the hand-off views with their checks, the ECO layouts of both levels with their route checks and the held-access run on release 1.1's bank (`make eco-bench-negative`), and release 1.3's pattern generator: its tests and self-test, one partition's patterns and their simulation on the routed netlist |
| `make signoff` | both levels to GDS, the whole sign-off run at the partition and then the top, and every check of the project's own, then release 1.2's ECO on those layouts with `make signoff-eco`; it runs outside CI |
| `make route-channel route-top gds-channel gds-top` | clock trees, routing, the post-route ECO and GDS |
| `make handoff` | the hand-off views in `build/handoff`, each read back and compared with the routed layout: the merged GDS, the LEF abstract, Liberty models at SS, TT and FF and models of the shift, capture and mbist modes at SS and FF (`make check-models` compares each with flat timing), netlists with and without physical cells, SPEF, the SDC of each mode, the code pin order, and the partition's views; `make check-handoff-negative` shows the checks failing on damaged copies |
| `make scan-description check-scan-capture` | the 36 scan chains as the top's ports see them, and a two-capture pattern that sees a stuck alignment latch at a `scan_out` |
| `make mbist-svf check-mbist` | the SVF file of a March C- run through the TAP, replayed on the routed netlists with and without a stuck bit |
| `make check-flat-timing` | flat timing of the routed top with its eight partitions |
| `make check-ir` | static IR drop at 1.25 times each load, after both whole sign-off runs |
| `make report-latches` | the time that the alignment latches borrow, and the slack of the paths from them |
| `make check-scan check-fourstate equivalence` | the project's own simulations and proofs |
| `make check-bridge-mutant` | the proofs on the configuration path: the invariants under which top mutant 21 acts as the design, and the core reset's bound of three `pclk` edges |
| `make pictures pictures-routed` | layout pictures of the placed and routed levels |
| `make atpg check-atpg` | the stuck-at patterns of the ECO layouts (release 1.4's since caf450e, release 1.2's in release 1.3): the whole block in STIL with the fault report (`build/atpg/top`), and their checks on the routed netlists; `make atpg-partition check-atpg-partition` does the same for one partition through its own four chains, as CI does |
| `make atpg-study` | a coverage study of the top's patterns on a patched copy of the circuit, with the test points that `ATPG_STUDY_PATCH` names and the generator options of `ATPG_STUDY_OPTIONS` (`--shut-groups 1`); its patterns are not the release's and no simulation checks them |
| `make eco` | releases 1.2 and 1.4: the functional ECOs on release 1.1's routed partition and top, the partition's views, and the top timed on them with its GDS merged |
| `make signoff-eco` | releases 1.2 to 1.4: both ECO sign-off runs, `make eco-bench-negative` (the held-access run on release 1.1's bank must fail), the project's checks on the ECO layouts (`make check-eco`), the stuck-at patterns and their checks, and the models against flat timing (`make check-models-eco`, which builds `make handoff-eco` first) |

Build outputs go to `build/`. Nothing in it is committed.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet.
- `doc/integration.rst`: the integration notes, with the views, the pin order, the clocks, resets, power and constraints, and the scan and MBIST descriptions.
- `doc/design_review.rst`: the review table and the tests or runs that cover each finding.
- `runs/index.rst`: the table of runs and a record of each run that decided something.
