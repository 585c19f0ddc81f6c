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

## Release 1.0

Release 1.0 is commit cb24749. From a clean clone with an empty build folder,
`make signoff SIGNOFF_RUN_FLAGS=--release` (both levels to GDS, the whole
sign-off run of each level as `signoff run --release`, and every check of the
project's own) and then `make handoff` were run on that commit (run record
r012). The commits after it change only
documents, run records and layout pictures.

Both levels are signed off. The whole sign-off runs, with the release bars,
gave:

    SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

`signoff/pending` lists nothing. Both outline goals are met, and every
check of the project's own passed on the same build: flat timing, IR drop at
1.25 times the heavier load, MBIST replayed from its SVF file on the routed
netlists with the stuck-bit run, scan shift and the two-capture scan run,
four-state, equivalence, the floorplan and placement checks, and the proofs
on the configuration path. `make signoff` took 73 minutes on eight cores.
The hand-off views were built from the same layout (`make handoff`, below).

**RTL freeze** is at commit cbff323. From then on an RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock at SS, partition | 904.2 ps | setup +29.0 ps, hold +25.1 ps, all modes and corners (sign-off) | cb24749, r012 |
| core clock at SS, top | 904.2 ps | setup 0 at the borrowing alignment latches, up to 151.2 ps borrowed and +257.6 ps on the paths from the latches (`make report-latches`); hold +5.4 ps (sign-off); +53.8 ps at flip-flops and ports (flow) | cb24749, r012 |
| flat timing across the levels | no negative slack, code registers within 30 ps | passes in every mode at SS and FF; the 768 code registers within 7.4 ps of their mean | cb24749, r012 |
| port-register skew, top | 45.2 ps (sign-off), 30 ps (specification) | 13.0 ps at FF, 9.7 ps at SS | cb24749, r012 |
| code pairs per cycle | at least 1.0 | 1.0 at both levels | cb24749, r012 |
| latency | at most 24 cycles, equal on all channels | 19 cycles, spread 0 | cb24749, r012 |
| partition outline | at most 13,100 um2 (goal) | 81.270 x 160.380 um, 13,034 um2 | cb24749, r012 |
| top outline | at most 161,000 um2 bounding box (goal) | 717.336 x 223.276 um, 160,164 um2 | cb24749, r012 |
| partition utilization | 63% | 63.2% as routed (floorplan check) | cb24749, r012 |
| channels between partitions | at most 10 um | 8.154 um | cb24749, r012 |
| partition cells | about 33,500 (TAPS 1 to 4) | 33,230 at TAPS 4 | cb24749, r012 |
| top cells | about 30,000 | 13,144, of them 4,096 alignment latches; nothing was added to reach a size | cb24749, r012 |
| SLVT share | at most 28% of cells | 1.8% partition, 13.0% top, of logic cells | cb24749, r012 |
| scan chains | 4 per partition within 2%, 4 at the top none longer | partition 4 x 1,085; top 412 to 413 | cb24749, r012 |
| static IR drop, sign-off | 0.4% in a partition, 2.0% at the top | partition 0.167% VDD, 0.167% VSS; top 1.318% VDD, 1.026% VSS | cb24749, r012 |
| static IR drop at 1.25 x heavier load | 3% per rail | 1.494% VDD, 1.112% VSS (MBIST on all macros, the heavier load) | cb24749, r012 |
| power (TT, workload) | none | partition 21.8 mW, top 184.6 mW with its eight partitions | cb24749, r012 |
| March C- through the TAP | passes on the final netlists | all 64 pass from the SVF file; a stuck bit fails its macro alone | cb24749, r012 |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.4% and 99.2%, no exclusions | cb24749, r012 |
| mutants | 85% of 30, 70% of 20 in control | partition 30 and 20 caught; top 29 and 20 (mutant 21 survives; the invariants that make it act as the design are proved) | cb24749, r012 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, with the release bars | cb24749, r012 |

## What stays open

Nothing is pending. These weaknesses are known and stay listed (the
integration notes, section What is open, give them to the integrator):

- The top's hold margin is +5.4 ps, the thinnest over all modes and corners
  (r012).
- The two-capture scan pattern tests the alignment arrays' read select and
  sees a stuck latch, but runs at a delay of 1 only, does not catch an entry
  gate that opens when it should not, and has no fault coverage figure, since
  the project has no pattern generator.
- The reset paths through the synchronizers' bypass are timed in no mode,
  and `scan_en` and `test_mode` are held by case analysis in every mode, so
  the 4 ns that the interface gives `scan_en` is checked in none.
- The partitions' timing views credit `core_rst_n` with the partition's own
  clock latency. The top's layout stages bound the reset's way to each
  partition to 500 ps, and flat timing checks the whole path (+437.2 ps).
- Top mutant 21 (the bridge's `outstanding_q` set when no command is taken)
  survives the benches; `make check-bridge-mutant` proves the three
  invariants under which it acts as the design, and the last step from them
  is an argument beside the proof (run record r010).
- `core_rst_n` must span at least three `pclk` rising edges as well as 128
  cycles (interface, section Resets at the ports); `make check-bridge-mutant`
  proves that bound and fails at two edges.
- The top has 13,144 cells against a planned ~30,000; nothing was added to
  reach a size. The macro's timing view is typical only, and the MBIST load
  of 1.2 mW a macro is an estimate.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`), Python 3 with NumPy, Verilator and KLayout.
The tools and which one runs each step are described in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, both levels from synthesis through routing, the post-route ECO and GDS, with the floorplan checks (the partition's utilization as routed among them) and the route checks, `signoff run --early` on each placed level, `signoff run --only lock,design,bench,coverage,mutants` at both levels, scan shift and capture, four-state, equivalence, MBIST on the routed netlists, the top's placement check, the configuration path proofs, and the hand-off views with their checks |
| `make signoff` | both levels to GDS, the whole sign-off run at the partition and then the top, and every check of the project's own; it runs outside CI |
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

Build outputs go to `build/`. Nothing in it is committed.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet.
- `doc/integration.rst`: the integration notes, with the views, the pin order, the clocks, resets, power and constraints, and the scan and MBIST descriptions.
- `doc/design_review.rst`: the review table and the tests or runs that cover each finding.
- `runs/index.rst`: the table of runs and a record of each run that decided something.
