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

![Top level as placed](runs/rfdac_top_place.png)

The design is **not signed off**. Both levels are synthesized at full size,
placed, clocked and routed with no router violation. The partition's first
whole sign-off run passes every check but static IR drop and the run record;
the top's slack check still fails on contradictory crossing constraints, and
the top's scan chains are longer than the partition's.

## Targets and measured results

| target | limit | measured | commit, run |
|---|---|---|---|
| core clock at SS, partition | 904.2 ps | setup +38.5 ps, hold +15.9 ps, all modes and corners | 5c94c93, r007 |
| core clock at SS, top | 904.2 ps | core_clk +18.2 ps routed; -135 ps on crossing bounds (constraint conflict, open) | bbc1ed9, r005 |
| code pairs per cycle | at least 1.0 | 1.0 at both levels | c17e853, benches |
| latency | at most 24 cycles, equal on all channels | 19 cycles, spread 0 | c17e853, top bench |
| partition cells | about 33,500 (TAPS 1 to 4) | 33,238 at TAPS 4 | 0bc28ad, r001 and r004 |
| top cells | about 30,000 | 15,027; nothing was added to reach a size | 0bc28ad, r004 |
| partition utilization | 63% | 59% routed ((cell + macro area) / core) | 5c94c93, r007 |
| channels between partitions | at most 10 um | 8.0 to 8.4 um | 0bc28ad, r004 |
| SLVT share | at most 28% of cells | 2.0% partition, 12.5% top | bbc1ed9, r005 |
| scan chains | 4 per partition within 2%, 4 at the top none longer | partition 4 x 1,085; top 1,300 to 1,301 (not met, finding R11) | 0bc28ad, r004 |
| static IR drop | 0.4% in a partition, 2.0% at the top | partition 0.49% VDD, 0.42% VSS (not met); top not run | 5c94c93, r007 |
| March C- through the TAP | passes on the final netlists | passes on the RTL; netlist run not made | c17e853, top bench |
| sign-off | SIGNOFF PASS at both levels | partition: 28 checks pass, ir and record fail; top: not run whole | 5c94c93, r007 |

Open items stand in `signoff/pending` with their figures. The top's whole
sign-off run, flat timing across the levels, the IR check at 1.25 times the
heavier load, and the MBIST simulation on the netlists have not been run.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the tools
named in `tools/README.rst`, the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`), Python 3 with NumPy, Verilator and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, both levels from synthesis through routing with the floorplan checks, `signoff run --early` on each placed level and the route check, `signoff run --only lock,design,bench,mutants` at both levels, the scan shift and four-state checks |
| `make place-top` | synthesis and placement of both levels |
| `make route-channel route-top gds-channel gds-top` | clock trees, routing and GDS |
| `make pictures` | layout pictures of the placed levels |
| `make check-scan check-fourstate` | the project's own scan shift and reset simulations |

Build outputs go to `build/`. The tools and which one runs each step are
described in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: every port and register, and the outcome wherever requests meet.
- `doc/design_review.rst`: the review table and the tests or runs that cover each finding.
- `runs/index.rst`: the table of runs and a record of each run that decided something.
