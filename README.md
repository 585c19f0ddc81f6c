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

![Top level as routed](runs/rfdac_top_route.png)

The design is **not signed off**. The partition's whole sign-off run gives
SIGNOFF PASS (r008). The top's gives SIGNOFF OPEN (r009): every check passes
but the legality step of the placement check, which stops with an error of
its own on the top's rows, so the project's `make check-placement-top` stands
in for it and the miss stays listed in `signoff/pending` with a `tool:`
reason. `make signoff` from an empty build folder with signoff 1.6d (r010, on
commit fcc6de6) gave the same verdicts and figures at both levels, and the
same fault of the placement check. The project's own checks (flat timing, IR drop at 1.25 times the
heavier load, MBIST on the routed netlists, scan shift, four-state,
equivalence) pass on the same layout.

**RTL freeze** is at commit cbff323. From then on an RTL change needs a reason
from a report, a review or a failing test, given in its commit message.

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock at SS, partition | 904.2 ps | setup +33.3 ps, hold +18.1 ps, all modes and corners | 470c1e9, r008 |
| core clock at SS, top | 904.2 ps | sign-off slack passes in every mode and corner; +39.9 ps at flip-flops and ports (flow), hold +3.9 ps | 2985278, r009 |
| flat timing across the levels | no negative slack, code registers within 30 ps | passes in every mode at SS and FF; within 6.0 ps of their mean | cbff323, r009 |
| code pairs per cycle | at least 1.0 | 1.0 at both levels | 2985278, r008 and r009 |
| latency | at most 24 cycles, equal on all channels | 19 cycles, spread 0 | 2985278, r009 |
| partition cells | about 33,500 (TAPS 1 to 4) | 33,230 at TAPS 4 | 470c1e9, r008 |
| top cells | about 30,000 | 13,175, of them 4,096 alignment latches; nothing was added to reach a size | cbff323, r009 |
| partition utilization | 63% | 58.7% as placed, 64.5% with growth (floorplan check) | cbff323, ci-flow |
| channels between partitions | at most 10 um | 8.046 um widest | cbff323, ci-flow |
| SLVT share | at most 28% of cells | 1.9% partition, 13.8% top, of logic cells | cbff323, ci-route |
| scan chains | 4 per partition within 2%, 4 at the top none longer | partition 4 x 1,085; top 412 to 413 | cbff323, ci-flow |
| static IR drop, sign-off | 0.4% in a partition, 2.0% at the top | partition 0.188% VDD, 0.183% VSS; top 1.439% VDD, 1.075% VSS | r008, r009 |
| static IR drop at 1.25 x heavier load | 3% per rail | 1.516% VDD, 1.106% VSS (MBIST on all macros) | 2985278, r009 |
| March C- through the TAP | passes on the final netlists | all 64 pass; a stuck bit fails its macro alone | 2985278, r009 |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.4% and 99.2%, no exclusions | r008, r009 |
| mutants | 85% of 30, 70% of 20 in control | partition 30 and 20 caught; top 29 and 20 (mutant 21 survives; the invariants that make it act as the design are proved) | r008, r009, r010 |
| sign-off | SIGNOFF PASS at both levels | partition PASS; top OPEN (placement, tool fault) | r008, r009, r010 |

Open items stand in `signoff/pending` with their figures. Besides the
placement check, the locked limits give cell counts twice the requirements'
planned sizes, which cannot be mended here. Known weaknesses: single-capture
scan patterns cannot test the alignment arrays' read select or most
per-entry faults; the reset paths through the synchronizers' bypass are not
timed in any mode, since the tester holds the resets off during scan
patterns; the top's hold margin is 3.9 ps and its core_clk port registers
lie 41.7 ps from their mean against 45.2 ps; top mutant 21 (the bridge's
`outstanding_q` set when no command is taken) survives the benches;
`make check-bridge-mutant` proves, in the interface's clocks and reset
lengths, the three invariants of the design under which the mutant acts as
the design, and the last step from them is an argument written beside the
proof, not a proof (run record r010, section The surviving mutant); the
interface's promise that a CFG_DATA access meeting `core_rst_n` is never
executed after the release rests on `pclk` being fast enough: with
`core_rst_n` spanning only three `pclk` cycles it fails, at the specified
11 or 12 `core_clk` cycles a `pclk` cycle it holds, and the bound between was
not determined.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`), Python 3 with NumPy, Verilator and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, both levels from synthesis through routing and GDS with the floorplan and route checks, `signoff run --early` on each placed level, `signoff run --only lock,design,bench,coverage,mutants` at both levels, scan shift, four-state, equivalence, MBIST on the routed netlists, the top's placement check and the proof on top mutant 21 |
| `make signoff` | both levels to GDS, the whole sign-off run at the partition and then the top, and every check of the project's own; it runs outside CI |
| `make route-channel route-top gds-channel gds-top` | clock trees, routing and GDS |
| `make check-flat-timing` | flat timing of the routed top with its eight partitions |
| `make check-ir` | static IR drop at 1.25 times each load, after both whole sign-off runs |
| `make check-mbist check-scan check-fourstate equivalence` | the project's own simulations and proofs |
| `make check-bridge-mutant` | the proof of the invariants under which top mutant 21 acts as the design, in the interface's use (in CI) |
| `make pictures pictures-routed` | layout pictures of the placed and routed levels |

Build outputs go to `build/`. The tools and which one runs each step are
described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the tests or runs that cover each finding.
- `runs/index.rst`: the table of runs and a record of each run that decided something.
