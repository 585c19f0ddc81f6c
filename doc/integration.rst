Marcy-RFDAC integration notes
=============================

``rfdac_top`` is a routed block of ASAP7 that generates the noise-shaped IQ
codes for the eight RF-DACs of a massive-MIMO transmitter at 1,105.92 MHz. You
place it beside the transmit clock generator, which takes the notch at its
north-east corner and drives ``core_clk`` in at the notch's inner corner, and
above the cell arrays, which take the 768 code pins on its south edge. These
notes tell you what you receive, how to connect it, and how to test it.

Views
-----

``make handoff`` builds every view from the routed top and its partition
into ``build/handoff``, which is not committed, and then reads each view back
(section Checks of the views below). Build it from the same checkout as the
routed layout, so that the views agree with each other.

.. list-table:: Views in build/handoff
   :header-rows: 1
   :widths: 30 36 34

   * - File
     - Contents
     - Written by
   * - ``rfdac_top.gds``
     - the layout of the top with the eight partitions' layouts and the kit's
       cells merged in. The memory macros stay empty, because the kit has no
       layout of them.
     - the GDS merge (``make gds-top``), copied
   * - ``rfdac_top.lef``
     - the abstract: every pin as routed, and every layer in use closed over
       the L-shaped outline, with the notch left open for the clock
       generator
     - the layout tool's abstract writer on the routed database, with each
       closing rectangle split into the two rectangles of the L
   * - ``rfdac_top_ss.lib``, ``rfdac_top_tt.lib``, ``rfdac_top_ff.lib``
     - the timing model of the block at SS (0.63 V, 100 C), TT and FF
     - the timing model writer, one session a corner with that corner's cell
       Liberty and the partition's model of the same corner alone, on the
       extracted wires, from the func constraints without
       ``set_driving_cell``
   * - ``rfdac_top_shift_ss.lib``, ``rfdac_top_shift_ff.lib`` and the same
       pair for ``capture`` and ``mbist``
     - the timing model of the block in each test mode at SS and FF, which
       times ``scan_in``, ``scan_out`` and, in ``capture``, ``scan_en``
     - the timing model writer, as for the func models, from that mode's
       constraints
   * - ``rfdac_top.v``
     - the routed netlist without taps, fill and decap cells and without
       supply connections, for simulation and timing
     - the netlist writer, leaving out every cell that has supply pins only
   * - ``rfdac_top_physical.v``
     - the routed netlist with every cell and the ``VDD`` and ``VSS``
       connections, for LVS and power
     - the netlist writer with the supplies
   * - ``rfdac_top.spef``
     - the parasitics of the top's own nets
     - the route stage's extraction, copied
   * - ``rfdac_top_func_ss.sdc``, ``rfdac_top_func_ff.sdc`` and the same
       pair for ``mbist``, ``shift`` and ``capture``
     - the constraints of each mode at SS and at FF, with every port budget
       as a plain figure against its clock
     - the plain constraint writer, from the mode's file in
       ``constraints/`` on the routed top at that corner
   * - ``pin_order.csv``
     - the 768 code pins from west to east: name, bit, x, y, layer and
       width, in um
     - read from the routed DEF
   * - ``rfdac_channel/rfdac_channel.lef``
     - the partition's abstract, as the top was routed over it
     - ``make channel-views-routed``, copied
   * - ``rfdac_channel/rfdac_channel_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the partition's timing models, which the top's netlist and SPEF need
       for flat timing
     - ``make channel-views-routed``, copied
   * - ``rfdac_channel/rfdac_channel.v``, ``rfdac_channel.spef``
     - the routed partition's netlist and parasitics, for simulation and
       flat timing of the eight copies
     - the partition's route stage, copied

The platform's extraction rules describe one process corner, so the top and
the partition each have one SPEF, and it serves the SS, TT and FF timing
alike. No other extraction corner exists for this kit.

The timing models without a mode in their name describe the func mode. The
case analysis of that mode stays in them, so ``test_mode`` and ``scan_en``
have no arcs and you must hold both at 0 outside scan. The partition's views
are written without the case analysis on ``scan_en``, since the top's capture
mode times it into every partition. Each reset pin's check counts no clock
latency of the block, as the constraints bound the reset without it, and
covers the paths that end at the synchronizers' test bypass. For scan and MBIST,
use the model of that mode, which keeps that mode's case analysis. The model writer leaves out path exceptions that are
given with ``-to``, such as the bounds and false hold paths between the
clocks, so a path that one of them relaxes is timed in the model as an
ordinary path. The model can therefore be tighter than the block.
``make check-models`` holds every model to the layout: each is timed in its
modes against the routed top with its partitions flat, with the same
constraints, and the worst setup slack at SS and hold slack at FF through
each port may be at most 5 ps larger by the model than flat. The check also
fails on a port that is timed in one session only. A model gives each input
its routed net as one pin capacitance, into which your driver is slower than
into the routed net, so the top models' hold checks are raised by that
difference for the constraints' driving cell (BUFx2). In release 1.1 no pin
is more than 0.9 ps looser than flat timing (r014).

The project's own SDC files take each port budget from the sign-off
command's SDC helper, which counts it from the mean clock arrival at the port
registers. The hand-off SDC files hold the helper's result instead, so your
timer needs no helper. Each figure counts from its clock's edge at the port
and includes that corner's clock arrival at the reference register, which a
comment in the file gives. There is therefore one file for each mode and
corner, and each file sets its clocks as propagated. Use the SS files with the
SS models and the FF files with the FF models. No TT file is given, because
sign-off times the modes at SS and FF only.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the partition register CONTROL and its output mute
(interface, section Partition registers) as a functional ECO on release 1.1's routed
partition. ``make handoff-eco`` writes its views into ``build/eco/handoff``
with the same files and the same checks as above. Against release 1.1 these
views change: the partition's netlist, SPEF and timing models at SS, TT and
FF, the top's merged GDS, and the top's timing models of every mode and
corner, which hold the partition's models. The abstracts of both levels,
the top's netlists, SPEF and SDC files and ``pin_order.csv`` are unchanged,
byte for byte. Use release 1.2's scan description (section Scan).
``make check-models-eco`` holds release 1.2's models to flat timing as
``make check-models`` does, and no pin is more than 0.94 ps looser (r016).

Release 1.4
~~~~~~~~~~~

Release 1.4 changes the APB bank's answer in reset (interface, section
Resets at the ports) as a functional ECO on release 1.1's routed top, with
release 1.2's partition, and ``make handoff-eco`` now writes its views into
``build/eco/handoff``. Against release 1.1 these views change: the top's
netlists, SPEF, merged GDS and timing models of every mode and corner, the
partition's netlist, SPEF and models (release 1.2's ECO), and the SDC files,
whose port budgets follow the clock arrivals and move by at most 1.0 ps. The
abstracts of both levels and ``pin_order.csv`` are unchanged, byte for byte.
Use release 1.2's scan description, which release 1.4 keeps (section Scan).
``make check-models-eco`` holds release 1.4's models to flat timing, and no
pin is more than 0.9 ps looser (r020).

Checks of the views
~~~~~~~~~~~~~~~~~~~

After writing the views, ``make handoff`` reads each one back with the open
tools and fails on the first view that does not read or does not match:

- The abstract against the routed DEF: every port's name, direction and use,
  and each pin shape's layer and position. No obstruction may reach into the
  notch.
- ``pin_order.csv`` against the routed DEF, row by row.
- Each netlist, linked over the abstracts, against the routed DEF's ports and
  its count of logic and physical cells.
- Each mode's SDC at each corner, the SPEF and each timing model against the
  netlist without physical cells. A warning while reading, such as an object
  that a constraint names and the netlist lacks, fails the check, and so does
  an SDC that names the sign-off helper. Each model's pins must equal the
  ports, and each partition model's pins those of its abstract.
- The GDS against the routed DEF: one top cell, the die's extent, and a
  partition layout at each partition's place.
- Each SDC against the project's file of its mode, each read in a session of
  its own on the routed top with the partition's model of that corner. The
  worst setup and hold slack at every port must agree within 1 ps, and a port
  that is timed in one session only fails. On the layout of r014 the eight
  files agreed with the project's within 0.002 ps at every port.

``make check-handoff-negative`` runs the same checks on damaged copies and
passes only when each check fails on its damage: the abstract with one pin
moved by a track, the netlist, the SS model and the func constraints with a
port renamed, the func constraints at SS with the samples' input delay 5 ps
larger, and the placed top with two code pins swapped, which the
floorplan check must catch.

Pin order for the cell arrays
-----------------------------

The cell arrays are designed to the block's code pins, so the order of those
pins is part of the block's specification. The router never chooses it. Each
channel's 96 pins stand on the die's south edge directly below the south edge
of its partition, ``u_ch0`` in the west to ``u_ch7`` in the east, in the
order below from west to east.

.. list-table:: Code pins of channel n from west to east
   :header-rows: 1
   :widths: 16 20 34 30

   * - Pins from the west
     - Field
     - Top port bits
     - Order
   * - 1 to 16
     - ``code_trim_i``
     - [16n+15] to [16n]
     - top bit first
   * - 17
     - ``code_i_sign``
     - [n]
     -
   * - 18 to 48
     - ``code_i_unary``
     - [31n+30] to [31n]
     - top bit first
   * - 49 to 79
     - ``code_q_unary``
     - [31n] to [31n+30]
     - bit 0 first
   * - 80
     - ``code_q_sign``
     - [n]
     -
   * - 81 to 96
     - ``code_trim_q``
     - [16n] to [16n+15]
     - bit 0 first

The order mirrors the I and Q halves about the channel's middle, with the
unary codes inside and the trim words outside. Every code pin is on M5,
0.024 um wide and 0.4 um deep from the die's south edge. A channel's pins are
spread evenly from 2 um inside its partition's west edge to 2 um inside its
east edge, so their mean pitch is (W - 4 um) / 95 for a partition W wide,
and each pin lies on the nearest M5 track (a 0.048 um grid), so neighbours
are one of two whole numbers of tracks apart. Every channel repeats the same
pattern at the partition pitch.

With the partition 81.270 um wide (r012) the mean pitch is 0.8135 um, and
neighbours stand 0.768 or 0.816 um apart. The channels repeat at the
partition pitch of 89.424 um.

.. list-table:: First and last code pin of each channel (r012)
   :header-rows: 1
   :widths: 20 40 40

   * - Channel
     - x of ``code_trim_i[16n+15]``, the first pin
     - x of ``code_trim_q[16n+15]``, the last pin
   * - 0
     - 6.732 um
     - 84.012 um
   * - 1
     - 96.156 um
     - 173.436 um
   * - 2
     - 185.580 um
     - 262.860 um
   * - 3
     - 275.004 um
     - 352.284 um
   * - 4
     - 364.428 um
     - 441.708 um
   * - 5
     - 453.852 um
     - 531.132 um
   * - 6
     - 543.276 um
     - 620.556 um
   * - 7
     - 632.700 um
     - 709.980 um

``pin_order.csv`` gives every pin's place as routed, so you can compare it
with the arrays' own pin list. The floorplan check (``make check-floorplan``)
holds the placed code pins to this order in every channel and fails on any
pin out of it.

Clocks
------

The block takes three clocks, each at its own pin, and has no generated
clock. ``core_clk`` runs the data path of every channel, the configuration
master and the MBIST controller. ``pclk`` runs the APB bank and its half of
the configuration bridge, and ``tck`` runs the TAP.

.. list-table:: Clock periods by mode
   :header-rows: 1
   :widths: 14 12 12 12 12 38

   * - Clock
     - func
     - mbist
     - shift
     - capture
     - Pin
   * - ``core_clk``
     - 904.2 ps
     - 904.2 ps
     - 10 ns
     - 10 ns
     - M6, at the notch's inner corner
   * - ``pclk``
     - 10 ns
     - 10 ns
     - 10 ns
     - 10 ns
     - north edge, with the APB pins
   * - ``tck``
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns
     - north edge, with the TAP and test pins

In func and mbist the three clocks are asynchronous to each other, and you
can drive them from unrelated sources. Every signal that passes between them
goes through a synchronizer or a request and acknowledge with held data, and
the constraints bound each such path to one core period (904.2 ps) instead of
timing it against the other clock. In shift and capture you must drive
``core_clk`` and ``pclk`` from the tester with aligned edges, because the
scan chains pass between them and the paths between them are timed as
synchronous. In capture only one of the two pulses in a pattern. ``tck`` is
asynchronous to both and is timed in all four modes, so the TAP works in each
of them. It stands still during scan patterns, since the TAP is in no chain.

Sign-off times every clock with 27 ps of setup and 8 ps of hold uncertainty
and 5% OCV, early and late. The clocks are propagated from the pins, and the
port budgets count from the mean arrival at the port registers (section Port
budgets and loads), so you need the block's insertion delay to time the
chip.

.. list-table:: Clock arrival after routing
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Arrival from the pin
   * - partition clock pins, SS (r012)
     - 250.1 to 258.1 ps
   * - registers inside the partitions, mean at SS (r012)
     - 438.2 ps
   * - the top's ``core_clk`` registers, mean at SS (r012)
     - 453.0 ps
   * - the top's ``pclk`` registers, mean at SS (r012)
     - 462.3 ps
   * - the 768 code output registers, mean (r012)
     - 438.7 ps at SS, 284.4 ps at FF

The block's own tree matches ``pclk`` to ``core_clk`` because the two run as
one clock in shift. ``tck`` has a plain tree. Clock gates inside the block
serve each macro, the alignment entries and the coefficient registers, and
``scan_en`` drives the test enable of every one of them.

Resets
------

The three resets are active low and asynchronous at their pins, and in func
and mbist you can assert and release them at any time. Inside, each reset
reaches every domain that it clears through a synchronizer of its own, with
assertion and release both synchronous to its clock, so a domain needs its
clock running to enter reset, and the TAP takes ``trst_n`` directly.
``core_rst_n`` passes to the partitions unsynchronized, and each partition
synchronizes it itself. The pins have no timing budget. In func and mbist
every path from a reset pin is bounded to one core period (904.2 ps), and in
shift and capture the constraints hold all three at 1.

You must hold each reset for at least its minimum length, so that every
synchronized copy of it has cleared its domain before any copy releases. The
core reset is the longest because its slowest copy is in ``tck``, which
takes four periods (80 ns) to clear. While a domain is in reset its port
accepts nothing.

``core_rst_n`` must also span at least three ``pclk`` rising edges, or a
CFG_DATA access that meets the reset can be carried out after its release
(interface, section Resets at the ports). At 100 MHz the 128 cycles span 11
or 12 edges, and they span three for any ``pclk`` of 27 MHz or faster. If you
run ``pclk`` slower, lengthen the reset to more than three ``pclk`` periods.
``make check-bridge-mutant`` proves the bound (job ``reset_3_pclk``) and shows
the failure at two edges (job ``reset_2_pclk``).

.. list-table:: Resets
   :header-rows: 1
   :widths: 13 17 38 32

   * - Reset
     - Minimum length
     - Clears
     - Leaves unchanged
   * - ``core_rst_n``
     - 128 ``core_clk`` cycles (115.7 ns), three ``pclk`` rising edges and
       four ``tck`` periods
     - the data path of every channel, the map (to identity), the delays (to
       0), the coefficients (to pass-through), the active bank (to A), the
       overload flags, the configuration master, the MBIST controller and its
       fail bits, and both halves of the configuration bridge and of the
       MBIST result crossing. The code outputs are 0.
     - the table contents, the APB registers, the TAP and its copy of the
       MBIST result
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns) and 4 ``core_clk`` cycles
     - the APB bank (CFG_ADDR and last_error to 0) and both halves of the
       configuration bridge. A CFG_DATA access that is waiting ends with
       ``pslverr``. An access that the core side had already taken completes
       there, and its answer is dropped.
     - every core register, the tables, coefficients, map and delays, the
       MBIST controller and the TAP
   * - ``trst_n``
     - 4 ``tck`` cycles (80 ns) and 4 ``core_clk`` cycles, with ``tck``
       running
     - the TAP (Test-Logic-Reset, with IDCODE in the IR), its MBIST start
       request, ``pending`` and its copy of the result. It never starts
       MBIST.
     - everything in ``core_clk`` and ``pclk``. A run in progress goes on,
       and the TAP does not take its result.

.. list-table:: First access after a reset
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Accepted from
   * - samples
     - the sixth ``core_clk`` edge after ``core_rst_n`` rises
   * - APB
     - the fifth ``pclk`` edge after ``presetn`` rises. CFG_DATA waits until
       STATUS bit 0 (core_ready) reads 1, which needs both ``presetn`` and
       ``core_rst_n`` released.
   * - TAP
     - an MBIST start at any Update-DR after ``trst_n`` rises. Hold
       ``tap_tms`` at 1 while ``trst_n`` rises.
   * - MBIST start
     - a start whose synchronized toggle changes at the eighth ``core_clk``
       edge after ``core_rst_n`` or ``trst_n`` rises, or later. An earlier
       start is absorbed without a run.

In shift and capture (``test_mode`` at 1) every reset synchronizer is
bypassed. You then apply the resets only between patterns, as static levels,
and hold all three high during shift and capture. A reset of one cycle clears
every register in test mode, and the minimum lengths do not apply. The
specification derives each length (*Marcy-RFDAC specification*, section
Resets), and the interface gives the outcome of each reset at each port
(*Marcy-RFDAC interface*, section Resets at the ports).

Power
-----

The block has one supply domain with the nets VDD and VSS, and no switched
or retained supply. Its timing is signed off at the slow corner (SS, 0.63 V,
100 C) and the fast corner, and its IR drop is given as a share of the
typical 0.7 V. You feed it from bumps
through its supply pins, which are the M9 straps of its mesh.

Each partition has M1 and M2 rails, pairs of M5 straps at a 2.7 um pitch and
pairs of M6 straps at a 5.4 um pitch, and the M6 straps are its supply pins.
The top reaches its own M1 and M2 rails and the partitions' M6 pins with M7
straps 0.544 um wide at a 5.4 um pitch. Above them M8 and M9 form a mesh of
1.6 um straps at a 10 um pitch, with VDD and VSS half a pitch apart.

The bumps stand on a 50 um array centred on the die, VDD and VSS in a
checkerboard, with 16 um pads. A bump whose pad would reach into the notch or
past the die edge is left out, which leaves 35 VDD and 34 VSS bumps
(r012). The flow writes their positions to
``build/rfdac_top/place/bumps.csv``, and sign-off takes each bump as
pad-sized source points on the M9 straps under it. The top's IR figures rest
on this array, so if your bumps stand elsewhere the drop must be analyzed
again.

The limit is 3% per rail at 1.25 times the heavier of two loads, the full
functional load on all channels or MBIST on all 64 macros. Static drop scales
with current, so at the load's own power the limit is 2.4%, shared between
the levels because their drops add.

.. list-table:: IR drop per rail
   :header-rows: 1
   :widths: 40 16 22 22

   * - Level and load
     - Limit
     - VDD
     - VSS
   * - partition, rails to its M6 pins, workload
     - 0.4% (2.8 mV)
     - 0.167% (r012)
     - 0.167% (r012)
   * - top, bumps to the partitions' M6 pins, workload
     - 2.0% (14.0 mV)
     - 1.318% (r012)
     - 1.026% (r012)
   * - both levels added, 1.25 times the heavier load
     - 3%
     - 1.494% (r012)
     - 1.112% (r012)

The first two rows come from sign-off at each level. The last comes from the
project's IR check (``make check-ir``), for which MBIST on all macros is the
heavier load. Its VDD figure is 1.217% at the top and 0.269% in the
partition. That case takes 1.2 mW for each macro (76.8 mW for all 64), an
estimate. On the workload at the typical corner the top's sign-off gives a
power of 184.6 mW (r012), and the partition's own 21.8 mW (r012). Each
macro's clock is gated with its chip enable, so in functional use a partition
clocks one macro a cycle (9.6 mW for all eight partitions).

Floorplan and the notch
-----------------------

The outline is an L of 717.336 x 223.276 um (r012). The notch for the
transmit clock generator takes its north-east corner, three-eighths of the
width by a fifth of the height. It is 269.002 x 44.656 um and reaches from
x = 448.334 um to the east edge and from y = 178.620 um to the north edge.
The block puts no row, strap, route or bump in the notch, and its core keeps
0.54 um away from the notch's edges, so the generator can take the whole
notch.

``core_clk`` is an M6 pin on the first track above the notch floor, 0.1 um
west of the notch, with its centre 0.301 um from the notch's inner corner at
(448.334, 178.620) um. You drive it from the generator at that corner. The
pin stands off the notch's edge because the router's checker treats the notch
as an obstruction and marks a pin that touches it. Inside, a root buffer
stands beside the pin, and the trunk runs down into the feed strip and west
to the centre of the row of partitions.

The eight partitions, ``u_ch0`` to ``u_ch7`` from west to east, stand in a
row along the south edge at a pitch of 89.424 um from (4.752, 3.240) um, with
plain channels of 8.154 um between them. ``u_ch5`` to ``u_ch7`` lie beneath
the notch. A feed strip of 15 um between the partitions' north edges and the
notch floor carries their wires and alignment output registers. The top's
own logic fills the north-west arm (448.334 x 59.656 um), the feed strip and
the rows south of the partitions, which hold the code-port buffers. Beside
the row of partitions, the west and east margins (3.672 and 4.266 um wide)
hold rows of taps and fill alone under hard placement blockages.

The 768 code pins lie on M5 along the south edge, directly below each
partition's code pins (section Pin order for the cell arrays). The other 427
pins (samples, APB, TAP, scan, ``pclk``, ``tck`` and the resets) lie on the
arm's north edge on M5 and M7 in turn, 0.944 um apart (r012). From west to
east they are grouped as APB, channels 0 to 3, the TAP and test pins, and
channels 4 to 7. The partitions route on M1 to M6 and the top up to M7, while
M8 and M9 carry the supply mesh alone.

Port budgets and loads
----------------------

Each budget is the external delay that sign-off allows your side of a port,
counted from the mean arrival of the port's clock at the block's port
registers (section Clocks). An input may reach its pin up to its input delay
after that edge. An output is valid at its pin from its output delay before
the next edge, which leaves that time to your side. Every minimum delay is 0,
so your side must hold an input until the edge, and an output holds until
the edge.

.. list-table:: Port budgets at the top
   :header-rows: 1
   :widths: 28 12 14 22 24

   * - Ports
     - Clock
     - Modes
     - External delay
     - Left for the block
   * - ``smp_valid``, ``smp_data``
     - ``core_clk``
     - all
     - 480 ps input
     - 424 ps of 904.2 ps
   * - ``code_*``
     - ``core_clk``
     - all
     - 320 ps output
     - 584 ps
   * - ``apb_*``
     - ``pclk``
     - all
     - 4 ns input and output
     - 6 ns of 10 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - all
     - 8 ns (40%) input and output
     - 12 ns, and 2 ns for ``tap_tdo``, which is launched on the falling
       edge
   * - ``scan_in[33:32]``
     - ``pclk``
     - shift, capture
     - 4 ns (40%) input
     - 6 ns
   * - other ``scan_in``, ``scan_out``
     - ``core_clk``
     - shift, capture
     - 4 ns (40%) input and output
     - 6 ns
   * - ``scan_in``
     - as in shift
     - func, mbist
     - 360 ps input
     - the rest of the period
   * - ``scan_out``
     - ``core_clk``
     - func, mbist
     - 50 ps output
     - 854 ps
   * - ``core_rst_n``, ``presetn``, ``trst_n``
     - none
     - all
     - none
     - bounded to 904.2 ps in func and mbist, held at 1 in shift and capture

``scan_in[33:32]`` are timed on ``pclk`` because their chains start in the
APB registers. Nothing samples ``scan_out`` outside shift, and its chains end
in lockup latches, which change half a cycle after the edge, so it has only a
short external delay in func and mbist. ``test_mode`` is held by case
analysis in every mode, as it is set before the first pattern and stays set.
``scan_en`` is held in func, mbist and shift, and timed in capture with its
4 ns on ``core_clk`` and ``pclk``, since it falls after the last shift edge
and rises after the capture edge. Its tree reaches every scan flop and clock
gate with at least +21.4 ps of hold and +3,769.4 ps of setup across the
levels, and a worst slew of 206.0 ps (run record r014).

Sign-off drives every input from a ``BUFx2_ASAP7_75t_R`` and loads every
output with 3 fF, and each ``code_*`` output with 5 fF. If the cell arrays and
the wires to them load a code pin more, the code outputs must be timed again
with your load.

The specification asks that the port registers' clock arrivals lie within
30 ps of their mean. The 768 code output registers lie within 10.0 ps (r014,
flat timing), and the top's 264 ``core_clk`` port registers within 2.4 ps
(r012, flow). Sign-off's own port skew check, which allows 45.2 ps, finds at
most 14.5 ps at the top (r014). The four lockup latches that end the top's
chains act on the falling edge of ``core_clk`` and are matched at that edge.

Constraints by mode
-------------------

You time the block in each mode with the top's constraint file of that mode.
Each file holds the clocks of its mode, the uncertainty and OCV, the drivers
and loads, the port budgets and the exceptions, and sets the mode by case
analysis. Sign-off times all four at the slow and fast corners.

.. list-table:: Constraints by mode
   :header-rows: 1
   :widths: 11 30 59

   * - Mode
     - File
     - Held by case analysis
   * - func
     - ``constraints/rfdac_top_func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
   * - mbist
     - ``constraints/rfdac_top_mbist.sdc``
     - as func, and the MBIST select register ``u_mbist.bist_mode_q`` at 1,
       so that only the MBIST paths into the partitions are timed
   * - shift
     - ``constraints/rfdac_top_shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1, ``core_rst_n``, ``presetn`` and
       ``trst_n`` at 1
   * - capture
     - ``constraints/rfdac_top_capture.sdc``
     - ``test_mode`` 1, ``core_rst_n``, ``presetn`` and ``trst_n`` at 1;
       ``scan_en`` is timed

Each exception has its reason beside it in the file. In func and mbist every
path from a reset pin, and every path between ``pclk`` and ``core_clk``, is
bounded to 904.2 ps without hold checks. In shift and
capture ``pclk`` and ``core_clk`` are timed as synchronous with no exception.
In every mode the paths between ``tck`` and ``core_clk`` are bounded to
904.2 ps without hold checks.

Each file reads the helper ``at_mean_arrival`` from the sign-off
installation (``/opt/signoff/sdc.tcl``), which refers each port delay to the
mean clock arrival at that clock's port registers. Your timing tool needs
that file to read the constraints as they stand. The hand-off SDC files give
the same budgets as plain figures, one file for each mode and corner (section
Views).

The partition has its own four files of the same mode names, with
``core_clk`` alone (``constraints/rfdac_channel_*.sdc``). They are given for
the partition's timing views, which are written from its func file, and for
timing a partition alone. Its mbist file holds the collar's registered MBIST
select at 1, and its shift and capture files hold ``core_rst_n`` at 1. The
partition's ports have 400 ps of external delay in func and mbist, except
``scan_out`` with 150 ps, and 4.5 ns (45%) for the scan ports in shift and
capture. The macro has only a typical timing view, so these files derate it
by 10% early and late, and the slack of the paths through it is an estimate.
Timing the routed top flat with its eight partitions checks these budgets
against the top's wires. It passes in every mode at SS and FF (r014), with
setup across the boundary at SS of +64.3 ps out of the partitions and +69.4
ps into them (``make check-flat-timing``). The partitions' timing views check
``core_rst_n`` without the partition's own clock latency and cover the path
that ends at the reset synchronizer's test bypass, so the top is timed into
the partitions as flat timing times it. The check holds both edges of the
reset, since the bypass passes the falling edge too.

Scan
----

The block has 36 scan chains, each with its own ``scan_in`` and ``scan_out``
bit. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Bits 0 to 31 serve
the partitions, with ``scan_in[4n+3:4n]`` passing through the four chains of
``u_chn``, and bits 32 to 35 serve the top's own flops. Every flop is a scan
flop except the ``tck`` domain, the asynchronous stages of the synchronizers
and the alignment latches, as the specification describes in its section
Test.

.. list-table:: Scan chains at the top's ports (r012)
   :header-rows: 1
   :widths: 16 14 12 18 20 20

   * - Bits
     - Flops
     - Polarity
     - Clocks
     - Lockup latches
     - Flops from
   * - 0 to 31
     - 1,085 each
     - inverting
     - ``core_clk``
     - one at the end of each
     - ``u_ch0`` to ``u_ch7``
   * - 32
     - 412
     - non-inverting
     - 56 ``pclk``, then ``core_clk``
     - at the clock change and at the end
     - top
   * - 33
     - 413
     - inverting
     - 57 ``pclk``, then ``core_clk``
     - at the clock change and at the end
     - top
   * - 34, 35
     - 413 each
     - inverting
     - ``core_clk``
     - one at the end of each
     - top

Release 1.2 adds the ``MUTE`` flop to chain 1 of every partition, so the
chains of bits 1, 5, 9, 13, 17, 21, 25 and 29 hold 1,086 flops and do not
invert, and the longest load takes 1,086 cycles (10.86 us at 100 MHz). Its
scan description is written by ``make check-eco`` from the ECO netlists to
``build/eco/checks/scan/scan_description.txt`` and ``.json``, and a tester
must use that description with release 1.2 (run record r015). Release
1.4 adds no flop and leaves every chain as in release 1.2, so its scan
description is release 1.2's, but for the line that names the top's
netlist (r020).

.. list-table:: Scan chains of release 1.2 where they differ (r015)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Bits
     - Flops
     - Polarity
     - Flops from
   * - 1, 5, 9, 13, 17, 21, 25, 29
     - 1,086 each
     - non-inverting
     - chain 1 of ``u_ch0`` to ``u_ch7``
   * - the other 24 of 0 to 31
     - 1,085 each
     - inverting
     - ``u_ch0`` to ``u_ch7``

In all there are 36,371 scan flops (36,379 in release 1.2) and 38 lockup latches. The scan flop has
only an inverted output, so every flop inverts the bit that it passes on, and
a chain with an odd number of flops inverts from ``scan_in`` to ``scan_out``.
The lockup latches are open while their clock is low. They add half a cycle of
hold margin and no shift cycle.

The full description is written by ``make scan-description`` to
``build/scan/scan_description.txt`` (for readers) and
``build/scan/scan_description.json`` (for pattern tools). For each chain it
gives the ``scan_in`` and ``scan_out`` bits, the clocks, the length, every
flop in shift order from ``scan_in`` with its full hierarchical name, clock
and inversion from ``scan_in``, and every lockup latch with the flop that it
follows. The script traces each chain through the last netlists of both
levels, from the top's ``scan_in`` bit through the buffers, the flops and the
partition's pins to the top's ``scan_out`` bit, and holds the order to the
chain files that the stitch wrote at placement. It fails, and writes nothing,
when a chain file is missing, a chain does not reach its own port, or the
order differs.

Shift and capture
~~~~~~~~~~~~~~~~~

You must drive the scan ports as follows.

.. list-table:: Scan protocol
   :header-rows: 1
   :widths: 18 14 14 54

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - reset between patterns
     - 1
     - 0
     - ``core_rst_n``, ``presetn`` and ``trst_n`` low as static levels, with
       four edges of ``core_clk`` and of ``pclk`` and two of ``tck``, and
       every clock stopped around each reset edge (section Resets in test
       mode below)
   * - shift
     - 1
     - 1
     - ``core_clk`` and ``pclk`` edge-aligned at 100 MHz, resets high, ``tck``
       still
   * - capture
     - 1
     - 0
     - one clock of ``core_clk`` and ``pclk`` pulses at 100 MHz, the other
       stays low, resets high, ``tck`` still

Change ``scan_in`` and ``scan_en`` while both clocks are low, and strobe
``scan_out`` before the rising edge. After the last capture edge, ``scan_out``
already shows the last flop of each chain, so the unload of a chain of L
flops takes L cycles and can overlap the next load. The longest chain sets a
load at 1,085 cycles, 10.85 us at 100 MHz.

In capture only one of ``core_clk`` and ``pclk`` pulses in a pattern. A path
between them is launched by the last shift edge and captured one period
later, and the capture constraints time it so. A pattern may pulse its clock
more than once, at the shift rate, as the alignment pattern below does.

In test mode the reset synchronizers are bypassed, so a reset between patterns
reaches every register directly, and an edge with ``scan_en`` low loads the
synchronous resets. The two ``tck`` edges clear the TAP's flops that have a
synchronous reset, among them the acknowledge of the MBIST result, which a
``core_clk`` synchronizer in chain 33 samples. Without them that flop
unloads unknown. Hold ``trst_n`` high and ``tck`` low during shift and
capture. The TAP then stays in Test-Logic-Reset with IDCODE in its
instruction register, and it is in no chain.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 each reset pin drives, through the bypass of its
synchronizers, the synchronous reset of every flop that it clears and the
enable of every clock gate in front of them. No constraint times these paths,
because shift and capture hold the resets at 1 and func and mbist switch the
bypass off. A reset edge is therefore safe only while the clocks of the flops
that it reaches stand still. The table gives those clocks for each reset.

.. list-table:: Clocks that a reset reaches in test mode
   :header-rows: 1
   :widths: 14 58 28

   * - Reset
     - Flops that it clears
     - Clocks to hold low
   * - ``core_rst_n``
     - every ``core_clk`` flop of the partitions and of the top, the
       ``pclk`` half of the configuration bridge, and the TAP's receiver of
       the MBIST result (``tck``)
     - ``core_clk``, ``pclk``, ``tck``
   * - ``presetn``
     - the APB bank and the ``pclk`` half of the bridge, and the
       ``core_clk`` half of the bridge
     - ``core_clk``, ``pclk``
   * - ``trst_n``
     - the TAP, at once and without a clock edge except for its receiver of
       the MBIST result, and the MBIST controller's start synchronizer and
       start hold (``core_clk``)
     - ``core_clk``, ``tck``

Each reset also clears the asynchronous stages of its own synchronizers at
once, and the plain stages after them sample those stages on the same
clocks.

You must keep these rules for every edge of a reset, falling or rising, while
``test_mode`` is 1:

- Hold every clock of the reset's row at its idle level, which is low, with
  no edge of either direction from one tester period (10 ns) before the reset
  edge until one tester period after it. Holding all three clocks low for
  every reset is the simplest way to meet this.
- Change ``scan_en`` only while the clocks are low, as in shift and capture.
- Pulse the clocks only while the resets stand still. An edge with
  ``scan_en`` low loads the reset values, and an edge with ``scan_en`` high
  shifts the chains instead.

The window covers the clock insertion delay, about 0.5 ns (section Clocks),
and the bypass path itself. The bypass runs along the nets that the func
constraints bound to one core period on each side of each synchronizer's
output multiplexer, so it settles within about 2 ns of the pin. That figure
is derived from those bounds and was not timed on its own. A tester that
changes the resets only in cycles in which it pulses no clock, with one such
cycle on each side, keeps the rule at any shift rate up to 100 MHz.

While a reset is low and its clocks stand still, nothing in the chains
changes, since only the asynchronous stages of the synchronizers and the TAP
act without an edge. A clock edge with ``scan_en`` low then clears the flops
of that clock. With ``core_rst_n`` alone low, one ``core_clk`` edge sets all
but 14 of the ``core_clk`` scan flops to their reset values, and four edges
set every one of them, because the plain stages of the synchronizers and the
MBIST controller's start synchronizer must refill. The start synchronizer
samples the TAP's start request, which stays 0 while ``tck`` stands still
after ``trst_n``. Flops of a clock that does not pulse keep their value.

After the release the design holds the reset values that the interface
gives for each register (*Marcy-RFDAC interface*, section Resets at the
ports), and the load of the next pattern shifts the whole state out at
``scan_out``. You can compare that shift-out as a reset test, with the
inversions of the scan description. The load sets every scan flop again, so
the next pattern captures and unloads as it would without the reset.

``make check-scan-capture`` follows these rules once on the routed netlists.
Its run ``reset`` gives the alignment pattern and unloads it while shifting
in a fill that holds every ``core_clk`` scan flop at the complement of its
reset value. It then stops the clocks for a period, pulls ``core_rst_n`` low,
waits a period, pulses ``core_clk`` four times with ``scan_en`` low, waits a
period and releases the reset, and loads the same pattern again. The reset
values come from a cycle simulation of the RTL with ``test_mode`` at 1,
``core_rst_n`` low and every register unknown at the start, so that a value
that comes out 0 or 1 is set by the reset alone. The run ``reset-missed``
repeats this on a copy of the top netlist in which the flop of
``u_top_regs.map_active[0]`` ignores its functional input, so the reset does
not reach it.

.. list-table:: Reset runs of make check-scan-capture on the routed netlists of r013
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - state shifted out by the second load, run ``reset``
     - 36,258 ``core_clk`` flops at their reset values (479 of them at 1),
       the 113 ``pclk`` flops at the fill, no flop unknown
   * - the same state against the prediction that the reset did not act
     - refuted at all 36,258 ``core_clk`` flops
   * - first and second pattern, run ``reset``
     - as predicted for the sound run, both times
   * - run ``reset-missed``
     - one flop off the prediction, ``u_top_regs.map_active[0]`` at
       ``scan_out[33]`` in unload cycle 162, inverted, holding its fill of 1.
       Both patterns unload as in run ``reset``

The check fails when the RTL's reset leaves a ``core_clk`` scan flop
unknown, when a flop of the shifted-out state differs from the prediction,
or when the copy's missed flop is not the only one seen. Given the copy's
netlist as the sound top, the run ``reset`` fails on that flop. The simulator
runs without cell delays, so the run checks which flops each reset clears and
what the next pattern sees, not the window's margin. The ``pclk`` half of the
rule and ``presetn`` and ``trst_n`` are simulated by the stuck-at patterns'
serial run from the test setup on (section Stuck-at patterns).

Alignment latches
~~~~~~~~~~~~~~~~~

The 4,096 latches of the alignment arrays (``u_align0`` to ``u_align7``, 16
entries of 32 latches each) are in no chain. In shift, ``scan_en`` opens every
entry's clock gate, so every entry follows the write copy
(``write_data_q``). After a load every entry of a channel holds the word W
that was loaded into its write copy. A single capture reads one entry
through the read select into the output register (``out_data``), and it reads
W whichever entry is selected. Single-capture patterns therefore cannot test
the read select, nor the functional enable of each entry's clock gate. They do
see a latch output stuck at the complement of W in the entry that they read.

A pattern with two captures tests both. Load the flops below and pulse
``core_clk`` twice.

.. list-table:: Flops of the two-capture alignment pattern, for channel n
   :header-rows: 1
   :widths: 45 55

   * - Flop
     - Loaded value
   * - ``u_alignn.write_pointer_q``
     - the entry P to write
   * - ``u_alignn.write_data_q``
     - W
   * - ``u_channel_map.out_valid[n]``
     - 1
   * - ``u_channel_map.out_data[32n+31:32n]``
     - D, the complement of W
   * - ``u_top_regs.delay_active[4n+3:4n]``
     - 1
   * - ``u_top_regs.map_active``
     - identity
   * - ``u_chn.u_lut.u_collar.mode_q``
     - 1
   * - every other flop
     - 0

The first capture opens the gate of entry P alone, the write copy takes D, and
entry P takes it in the high phase after the edge. The write pointer steps to
P + 1, and the output register reads entry P - 1, which holds W. The second
capture reads entry P + 1 - 1 = P into the output register, which must then
hold D. The valid that the first capture passes from the sample input is 0,
so the second capture writes nothing. After the unload you expect, for each
channel, D in ``out_data`` and ``write_data_q``, P + 1 in
``write_pointer_q`` and 0 in ``out_valid``. A latch of entry P that is stuck,
or a gate that does not open, leaves W in that bit. Every channel can take the
pattern at once, each with its own P. Repeating it for the 16 entries with D
and with its complement, 32 patterns, covers both stuck values of every latch
output, an entry gate that never opens, and every value of the read
select.

The collar's mode flop at 1 keeps the calibration macros out of the pattern.
In shift every macro's clock gate is open, and the macro reads or writes
whatever the table flops hold in each cycle, so after a load the content of
the macros is unknown and depends on the chain order. With the mode flop at
1 no macro is enabled in the first capture and the LUT's read valid takes 0.
The trim word register (``u_chn.u_lut.trim_word_q``) then loads 0 in both
captures. With the mode flop at 0 the second capture loads the word that the
first capture read from the macro, and on a chain order that left that word
unwritten its 256 flops unload unknown. No unload bit is masked.

``make check-scan-capture`` simulates this pattern on the routed netlists of
both levels with the kit's cell models. It loads the pattern through the scan
description, pulses the captures, unloads, and checks every channel against
the values predicted above, every trim word register at 0 and no flop
unknown. It then plants faults in copies of the top netlist and compares
their unloads with the sound run of the same pattern.
The pattern uses P = 15, 3, 8, 13, 2, 7, 12 and 0 for channels 0 to 7, so
channel 0 also makes the read pointer wrap.

.. list-table:: Capture simulation by make check-scan-capture (r012)
   :header-rows: 1
   :widths: 14 10 38 38

   * - Run
     - Captures
     - Netlist
     - Result
   * - sound
     - 2
     - as routed
     - every channel as predicted (``u_align3`` reads bb9d1403), the 256
       trim word flops at 0, no unknown flop among 36,371, the 113 ``pclk``
       flops keep their load
   * - latch
     - 2
     - ``u_align3`` entry 13 bit 7 latch held at W's bit (1)
     - 1 unload bit differs, at ``scan_out[34]`` in unload cycle 4, inverted
       (``u_align3.out_data[7]``)
   * - gate
     - 2
     - ``u_align6`` entry 12 gate's functional enable held at 0
     - 32 unload bits differ, all at ``scan_out[35]`` (``u_align6.out_data``)
   * - single-sound
     - 1
     - as routed
     - every channel reads W as predicted, the trim word flops at 0
   * - single-latch
     - 1
     - as in latch
     - no unload bit differs
   * - single-gate
     - 1
     - as in gate
     - no unload bit differs

The six simulations took about 10 s in all. The same runs on the placed netlists give
the same results. On the ECO netlists of the new partition outline the runs
give the same results, except that the stuck latch shows at ``scan_out[34]``
in unload cycle 4, inverted. There the two-capture pattern with the mode
flops at 0 left all 256 trim word flops unknown. The check fails when a
prediction is missed, a planted fault is not seen at a ``scan_out`` bit in
the two-capture runs, or a single capture sees one, since that would
contradict the weakness stated above.

This hand-built pattern uses a delay of 1 and reads only the entry that it
writes. The stuck-at patterns below write and read the arrays at random
delays and pointers, and their fault simulation gives the coverage of the
arrays.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

Release 1.3 added a stuck-at pattern set for release 1.2's layouts, and
release 1.4 gives the set for its own layouts, generated by the project's
own pattern generator (``atpg/README.rst``) from the routed netlists of the
top and its eight partitions. ``make handoff-eco`` puts it into the ECO's
hand-off folder, ``build/eco/handoff/test``:

.. list-table:: Test files of release 1.4
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``rfdac_top_stuck_at.stil``
     - the patterns in STIL (IEEE 1450-1999), 220 MB
   * - ``rfdac_top_fault_report.txt``
     - the fault counts by group and class, the coverage, the undetected
       faults by module and every undetected fault
   * - ``scan_description.json`` and ``.txt``
     - the scan description, release 1.2's, which the STIL file's scan
       structures follow

The STIL file holds the 36 chains as scan structures, one tester cycle of
10 ns (inputs change at 0 ns, ``core_clk`` and ``pclk`` pulse high from 5 ns
to 9.5 ns, outputs are strobed at 4 ns), a ``test_setup`` macro, the
procedures and the patterns. In a scan cell list a ``!`` marks an inversion
between the previous element of the chain and that cell. Apply the file as
follows:

1. ``test_setup`` keeps the tester's rule for resets in test mode for all
   three resets (section Resets in test mode): the resets fall with every
   clock still, ``tck`` pulses twice and ``core_clk`` and ``pclk`` four
   times while they are low, and they rise with every clock still.
2. The chain test shifts 0011 through every chain and compares the unload.
3. Each pattern loads its chains with ``load_unload`` (1,086 shift cycles,
   which unload the previous pattern at the same time), then calls one
   capture procedure, and the last ``load_unload`` unloads the last pattern.

.. list-table:: Capture procedures
   :header-rows: 1
   :widths: 26 74

   * - Procedure
     - What it does, after a cycle that lowers ``scan_en`` with the clocks still
   * - ``capture_core_clk_1`` to ``_3``
     - applies the free inputs, then pulses ``core_clk`` once, twice or three
       times; the outputs are strobed in the cycle of the last pulse, before
       its rising edge
   * - ``capture_pclk_1`` and ``_2``
     - the same with ``pclk``
   * - ``reset_1`` to ``reset_3``
     - holds ``core_rst_n`` (1) or ``presetn`` (2) low through one pulse of
       its clock, or applies the protocol's full reset between load and
       unload (3), each reset edge in a cycle of its own with every clock
       still

Every capture keeps the scan protocol: ``test_mode`` at 1, ``scan_en`` at 0,
``tck`` still, and one of ``core_clk`` and ``pclk`` pulsing. In ``reset_1``
and ``reset_2`` a reset is held low through the capture, under the tester's
rule; every other capture has the resets high, and ``reset_3`` is the
protocol's reset between patterns placed between a load and its unload. Without the reset
patterns the partition's own run reached 96.56% test coverage instead of
98.28% (r018's generator).

A scan-out or output bit that the generator cannot predict is an ``X`` and
must not be compared. The unknown values come from the macros, whose
content the shift leaves unknown, the first stages of the synchronizers, and
the flops that they reach. The alignment entries take the word that the
last shift cycle writes, since the scan enable opens their clock gates. Shorter chains are padded with ``X`` at the end
of their scan-out data.

.. list-table:: Pattern set of release 1.4 (r020)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - patterns
     - 2,226: 1,651 single capture on ``core_clk``, 70 on ``pclk``, 242
       with two pulses (3 of them on ``pclk``), 175 macro patterns with
       three pulses, 88 reset patterns
   * - masked unload bits
     - 583,430 of 80,979,654 (0.7%)
   * - masked output bits
     - 10,208 of 1,793,782
   * - tester cycles and test time at 100 MHz
     - 2,424,933 cycles (2,419,608 of them shift cycles), 24.2 ms
   * - generation
     - 51 s for the generator's core on 8 threads (peak 1.5 GB), 2.7 minutes
       with the circuit file and the STIL file

There are no transition-fault (at-speed) patterns, because capture runs at
the tester rate of 100 MHz (specification, section Test). The memories'
at-speed test is the MBIST.

Coverage
^^^^^^^^

The fault list holds a stuck-at 0 and a stuck-at 1 fault on every input and
output pin of every logic and sequential cell of the routed top with its
eight partitions (fill, tap and decap cells have no such pins, and the
macros' arrays are the MBIST's). Test coverage counts the detected faults
over all faults less the tied, unused and redundant ones; fault coverage
counts them over all faults. The figures are for uncollapsed faults; the
fault report also gives them after equivalence collapsing.

.. list-table:: Stuck-at coverage of release 1.4's layouts (r020)
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Group
     - Faults
     - Detected
     - Test coverage
     - Fault coverage
     - Collapsed test coverage
   * - whole block
     - 2,370,266
     - 2,249,709
     - 98.11%
     - 94.91%
     - 97.96%
   * - the eight partitions
     - 2,220,672
     - 2,115,480
     - 98.29%
     - 95.26%
     - 98.14%
   * - the top's own logic
     - 149,594
     - 134,229
     - 95.37%
     - 89.73%
     - 94.77%

The detected faults include those that the chain test detects by
implication (389,275 in the block): the scan inputs, the scan flops'
outputs, the buffers, inverters and lockup latches between them, the scan
flops' clock pins and the clock tree above them, and the scan enable pins of
the scan flops and of the clock gates in front of them stuck at 0. A latch
whose gate pin is stuck shut keeps one unknown value; such a fault counts
as detected when patterns see it with the latch at 0 and at 1 (4,132
collapsed classes, the alignment entries' gate pins). The
redundant faults (76,736) are proved untestable with every
input and state free; most sit on cells whose inputs synthesis tied to one
net, such as ``A2`` and ``A3`` of an ``AO32``.

.. list-table:: Undetected faults of partition u_ch0 and of the top's own logic (r020)
   :header-rows: 1
   :widths: 28 14 14 44

   * - Class
     - Partition
     - Top
     - Where and why
   * - in the macros' shadow
     - 3,121
     - 0
     - the table's write path and the read data paths of ``u_lut`` and
       ``u_regs``, which only a functional write and read of a macro reach
   * - blocked
     - 1,321
     - 1,993
     - no single-capture test exists with the macros unknown (``u_lut``,
       ``u_regs``); at the top, faults that hold alignment entries shut
       or act only in the shift (the arrays' clock gates)
   * - in the ``tck`` domain
     - 0
     - 4,444
     - the TAP, which stands in Test-Logic-Reset in every pattern
   * - aborted
     - 140
     - 80
     - the search gave no verdict within 256 backtracks
   * - tied and unused
     - 32
     - 240
     - held by ``test_mode`` or a tie cell, or driving nothing

The top's own logic misses 98%. Its largest class is the TAP's: ``tck``
stands still in every pattern, so its 4,444 faults (3.0% of the top's)
stay undetected. Taking the TAP's 160 flops into a chain with ``tck`` as a
capture clock (a test point, fault-simulated on a patched copy of release
1.2's netlist, r019) raises the top's test coverage to 98.48% and the
block's to 98.30%. A TAP pattern through the test setup, fault-simulated with ``tck``
pulsing, would test the same faults without a design change; the generator
does not yet simulate one.

The top's blocked faults (1,993, 1.3%) sit mostly at the alignment arrays
(1,733). In release 1.2's layouts (r019: 1,981 blocked, 1,721 of them at the
arrays) about 1,190 hold a 32-bit entry shut (the gated clock buffers,
the clock gates' outputs and clock pins stuck at 0); 128 are the entry
gates' ``SE`` pins and about 90 the buffers of their scan enable stuck at
0, which act only in the shift; 128 are the gates' clock pins stuck at 1;
and 124 the reset terms of the gates' enables, which only a reset capture
reaches while the reset also clears the delay that a read would need. The rest are in the reset synchronizers (156), the MBIST
controller (45) and the configuration bridge (22). Two fixes were
fault-simulated on release 1.2's netlists. Crediting a fault that holds several latches shut when
the patterns see one of them at 0 and at 1 (the generator's
``--shut-groups 1``, not used for the release) takes the class to 789 and
the top to 96.26%; a test point at the entry gates, a scan flop of each
channel ORed into their scan enable and a scan flop that captures the
parity of their enables (16 flops), detects 197 more, and with both the top
reaches 96.40%. With the TAP's test point as well it reaches 99.37%.

The partitions meet the plan, but their largest class, the macros' shadow
(3,121 faults in each, 1.1%), would need a test point: a registered bypass
of each macro in test mode, where a scan flop per read data bit captures the
write data and drives the read data, and one scan flop captures the parity
of the address, enable and write pins (2,112 scan flops in all). On a
patched copy of the netlist it raises each partition to 99.83% and the
block to 99.56%; with the three test points and ``--shut-groups 1`` the
block reaches 99.81% and the top 99.49% (r019, section Test points and
generator studies).

Release 1.3's first patterns (r018) counted faults that keep an alignment
entry closed as detected on the word that the setup wrote, which the faulty
device never takes, and gave 98.15%, 98.29% and 96.02%; the generator was
corrected before this set was made (r019).

Checks of the patterns
^^^^^^^^^^^^^^^^^^^^^^

``make check-atpg`` reads the STIL file back with a reader of its own and
simulates it on the routed netlists with the kit's cell models: every
pattern with its load forced into the flops, comparing every flop and
output bit, and 32 patterns (the first, every capture and reset procedure,
and random ones at a fixed seed) shifted through the top's ports from the
test setup on. The serial run thereby simulates the ``pclk``, ``presetn``
and ``trst_n`` parts of the reset rule. It also plants ten detected faults,
drawn at a fixed seed, and one redundant fault in copies of the netlists:
each detected one must fail the forced-load simulation at the pattern and
flop that the generator names, and the redundant one must pass every
pattern. The generator itself is compared with an exhaustive analysis of a
small circuit (``tests/cases/atpg_small``).

MBIST
-----

The block tests its 64 calibration macros with March C- at core speed. You
start the run and read one pass or fail bit per macro through the TAP, and no
other port takes part. ``make mbist-svf`` writes the whole sequence as an SVF
file, ``build/mbist/rfdac_mbist.svf``, from the TAP's register layouts in
``tests/mbist/write_svf.py``. The file is generated and is not kept in the
repository. ``make check-mbist`` replays this file on the routed netlists of
both levels, so the sequence below is the one that was simulated.

Before you play the file, release ``core_rst_n`` and ``presetn``, hold
``test_mode`` and ``scan_en`` at 0, and run ``core_clk`` at 1,105.92 MHz and
``tck`` at 50 MHz or slower. Make no CFG_DATA access while the start crosses,
because the controller then rejects it. The run leaves every word of both
table banks at 0, so you reload both tables afterwards. The samples may keep
flowing, and the codes carry trim words of 0 during the run.

.. list-table:: Instructions (4-bit IR, captures 0b0001)
   :header-rows: 1
   :widths: 14 20 12 54

   * - IR
     - Instruction
     - DR bits
     - Use
   * - 0b0001
     - IDCODE
     - 32
     - captures 0x1DAC7001. Test-Logic-Reset selects it.
   * - 0b1000
     - MBIST_CTRL
     - 1
     - starts a run at Update-DR when bit 0 is 1
   * - 0b1001
     - MBIST_STATUS
     - 67
     - captures the result of the latest start
   * - 0b1111 and every other code
     - BYPASS
     - 1
     - captures 0

Every register shifts LSB first, and ``tap_tdo`` changes on the falling edge
of ``tck``. In the SVF file the first bit shifted is the least significant
bit of each hexadecimal value.

.. list-table:: MBIST_CTRL
   :header-rows: 1
   :widths: 10 14 14 62

   * - Bit
     - Name
     - Capture
     - Update-DR
   * - 0
     - start
     - 0
     - 1 toggles the start request, clears the TAP's copy of the result
       (done, rejected and fail bits 0) and sets pending. 0 does nothing.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 16 14 70

   * - Bit
     - Name
     - Meaning when 1
   * - 0
     - done
     - the run of the latest start is complete, and bits 66 to 3 are its
       result
   * - 1
     - rejected
     - the latest start was not accepted, because a run or a configuration
       access was in progress. No fail bits are returned.
   * - 2
     - pending
     - the latest start has no result yet
   * - 3 + k (k = 0 to 63)
     - fail k
     - macro k read back a wrong word at least once in the run

Fail bit k belongs to the macro ``u_chN.u_lut.u_ram_BQ``, where k = 8N + 4B
+ Q. N is the channel (0 to 7, west to east), B the bank (0 for bank A, 1 for
bank B), and Q the table quarter (0 to 3, table index bits [9:8]). The table
gives the rule for channel N.

.. list-table:: Result bits of channel N
   :header-rows: 1
   :widths: 26 12 26 16 20

   * - Macro
     - Bank
     - Quarter (table index)
     - Fail bit
     - MBIST_STATUS bit
   * - ``u_chN.u_lut.u_ram_a0``
     - A
     - 0 (0 to 255)
     - 8N
     - 8N + 3
   * - ``u_chN.u_lut.u_ram_a1``
     - A
     - 1 (256 to 511)
     - 8N + 1
     - 8N + 4
   * - ``u_chN.u_lut.u_ram_a2``
     - A
     - 2 (512 to 767)
     - 8N + 2
     - 8N + 5
   * - ``u_chN.u_lut.u_ram_a3``
     - A
     - 3 (768 to 1,023)
     - 8N + 3
     - 8N + 6
   * - ``u_chN.u_lut.u_ram_b0``
     - B
     - 0 (0 to 255)
     - 8N + 4
     - 8N + 7
   * - ``u_chN.u_lut.u_ram_b1``
     - B
     - 1 (256 to 511)
     - 8N + 5
     - 8N + 8
   * - ``u_chN.u_lut.u_ram_b2``
     - B
     - 2 (512 to 767)
     - 8N + 6
     - 8N + 9
   * - ``u_chN.u_lut.u_ram_b3``
     - B
     - 3 (768 to 1,023)
     - 8N + 7
     - 8N + 10

For example, fail bit 41 is channel 5, bank A, quarter 1
(``u_ch5.u_lut.u_ram_a1``), at bit 44 of MBIST_STATUS.

The file runs the steps below. Every scan starts and ends in Run-Test/Idle
(ENDIR IDLE and ENDDR IDLE), and no other device shares the chain (HIR, TIR,
HDR and TDR 0). The file compares every scanned bit, with a full mask.

.. list-table:: TAP sequence of rfdac_mbist.svf
   :header-rows: 1
   :widths: 6 36 34 24

   * - Step
     - SVF statements
     - TAP operations
     - Expected TDO
   * - 1
     - ``TRST ON``, ``RUNTEST RESET 4 TCK``, ``TRST OFF``, ``STATE RESET``,
       ``STATE IDLE``
     - ``trst_n`` low for 4 ``tck`` cycles with TMS 1, five cycles with TMS
       1, then Run-Test/Idle
     - none
   * - 2
     - ``SDR 32``
     - capture and shift IDCODE
     - 1DAC7001
   * - 3
     - ``SIR 4 TDI (9)``, ``SDR 67``
     - load MBIST_STATUS, capture and shift it
     - IR 1, status 00000000000000000
   * - 4
     - ``SIR 4 TDI (8)``, ``SDR 1 TDI (1)``
     - load MBIST_CTRL, shift a 1, and start the run at Update-DR
     - IR 1, DR 0
   * - 5
     - ``RUNTEST IDLE 190 TCK 3.80E-06 SEC``
     - wait 190 ``tck`` periods, and at least 3.8 us, in Run-Test/Idle
     - none
   * - 6
     - ``SIR 4 TDI (9)``, ``SDR 67``
     - load MBIST_STATUS, capture and shift the result
     - IR 1, status 00000000000000001

The whole file takes 417 ``tck`` cycles (8.34 us at 50 MHz). A sound block
returns 00000000000000001 in step 6. The table below gives the other values
that you can read there, and what you do about them.

.. list-table:: Reading the result in step 6
   :header-rows: 1
   :widths: 30 70

   * - MBIST_STATUS (SVF hex)
     - Meaning
   * - 00000000000000001
     - done, every macro passes
   * - bit 3 + k set as well, such as 00000100000000001
     - done, macro k fails (here fail bit 41, ``u_ch5.u_lut.u_ram_a1``)
   * - 00000000000000004
     - pending, the result has not arrived. A core reset absorbed the start
       or cut the run, or ``core_clk`` ran slower than the wait allows. Play
       the file again.
   * - 00000000000000002
     - rejected, a configuration access was in progress. Play the file
       again.

The wait in step 5 is 1.5 times the 126 ``tck`` periods that the
controller's own latencies give: 4 core cycles for the start to cross, 2,568
for the run and 1 to send the result (117 ``tck`` periods), then 9 ``tck``
periods for the result to cross, pass the four-cycle window and be captured.
The SEC figure holds the wait to at least 3.8 us at any ``tck`` rate. If you
run ``core_clk`` slower than 1,105.92 MHz, lengthen the wait in proportion.

.. list-table:: Run time in simulation (r012)
   :header-rows: 1
   :widths: 56 24 20

   * - Interval from the rising ``tck`` edge that leaves the start's
       Update-DR
     - Measured
     - Time
   * - until the controller accepts the start
     - 4 ``core_clk`` cycles
     - 3.6 ns
   * - until done is set and ``bist_mode`` falls (2,560 operations and 8
       cycles to return the last compare)
     - 2,572 ``core_clk`` cycles
     - 2.33 us
   * - until the first Capture-DR that shows done
     - 124 ``tck`` periods
     - 2.48 us
   * - until the Capture-DR of step 6
     - 203 ``tck`` periods
     - 4.06 us

The file's wait of 190 periods is therefore 1.53 times the measured 124.

``make check-mbist`` writes ``rfdac_mbist.svf`` and a second file,
``rfdac_mbist_stuck.svf``, that differs only in expecting fail bit 41 in
step 6. ``tests/mbist/svf_replay.py`` follows the TAP state diagram to turn
every SVF statement into ``tck`` cycles. The bench drives ``trst_n``,
``tap_tms`` and ``tap_tdi`` at each falling edge of ``tck`` and reads
``tap_tdo`` halfway to the rising edge, where it compares every bit that the
file's TDO and MASK give. A run fails on any bit that differs from the file,
an unknown ``tap_tdo`` bit in a scan, a ``tap_tdo`` other than 0 outside
Shift-IR and Shift-DR, or a statement that the player cannot read. The bench
also checks that every partition sees ``bist_mode`` for 2,568 cycles with
2,560 operations at its pins, and that every macro performs 2,560 operations
on consecutive clock edges. The runs are listed below.

.. list-table:: Runs of make check-mbist
   :header-rows: 1
   :widths: 16 22 26 36

   * - Run
     - File
     - Macros
     - Must show
   * - clean
     - ``rfdac_mbist.svf``
     - all sound
     - every scan as the file says
   * - stuck
     - ``rfdac_mbist_stuck.svf``
     - bit 3 of ``u_ch5.u_lut.u_ram_a1`` reads 0
     - every scan as the file says, so fail bit 41 alone
   * - mismatch
     - ``rfdac_mbist_stuck.svf``
     - all sound
     - the last scan differs from the file in MBIST_STATUS bit 44 alone,
       every other scan as the file says
   * - timing 0 to 5
     - steps 1 to 4, then MBIST_STATUS captured every 6 ``tck`` periods,
       from offsets of 0 to 5 periods
     - all sound
     - done from one capture on. The earliest capture that shows it is the
       measured time, and the wait in step 5 must be at least 1.5 times that.

In r012 every run passed, with 1,110 checks in
about 19 seconds. A file with a wrong IDCODE, one whose wait was cut to 100
periods (step 6 then reads 00000000000000004) and the clean file given as
the stuck run's file each made the check fail.

What is open
------------

Both levels pass sign-off with the release bars in release 1.1 (run record
r014) and in release 1.2 (r015), every check of the project's own passes at
both releases, both were rebuilt from an empty build folder in one run
(r016), release 1.3 adds the stuck-at patterns for release 1.2, and all
three were built from an empty build folder in one run (r019). Release 1.4,
the top's functional ECO with its patterns, was built with release 1.1 from
an empty build folder in one run and passes the same (r020), and
``signoff/pending`` lists nothing. The items below are what you should know of.

.. list-table:: Known misses and weaknesses
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Figure and cause
     - Source
   * - the top's hold margin
     - +6.2 ps in sign-off in release 1.1 and +7.1 ps in release 1.4, the
       thinnest margin over all modes and corners
     - r014, r020
   * - stuck-at coverage of the top's own logic
     - 95.37% test coverage against 98%. ``tck`` stands still in every
       pattern, so the TAP's 4,444 faults stay undetected (a TAP test point
       gives 98.48% on release 1.2's netlist); a TAP pattern through the
       test setup is not simulated by the generator. 1,993 faults, most of
       them holding alignment entries shut or acting only in the shift, stay
       blocked. The block meets 98% by 0.11 points.
     - section Scan, r019, r020
   * - chain test and reset patterns
     - The chain test's faults count as detected by implication and are
       not fault-simulated; a 0011 flush can miss a scan enable pin stuck
       at 0 for some held input values (the generator's self-test). The
       reset patterns hold a reset low through one capture under the
       tester's rule; without them a partition reached 96.56% with r018's
       generator. The shift is not fault-simulated: a scan enable pin stuck
       at 0 at a latch's clock gate, which leaves the latch with its old
       word through a load, is never detected.
     - section Scan, r018, r019
   * - reset paths in test mode
     - The reset paths through the synchronizers' bypass are timed in no
       mode. The tester's rule (section Resets in test mode) keeps them out
       of every clocked path; the 2 ns it allows them is derived from the
       func bounds, not timed. The stuck-at patterns' serial run simulates
       the rule for all three resets without cell delays.
     - r013
   * - DRC sampling
     - Sign-off's DRC runs its deck on windows that it chooses: 36 of the
       partition's 153 and 332 of the top's 1,656.
     - r014
   * - top mutant 21
     - It sets the bridge's ``outstanding_q`` when no command is taken, and
       survives the benches (29 of 30 caught). ``make check-bridge-mutant``
       proves the three invariants under which it acts as the design. The
       last step from them is an argument written beside the proof, not a
       proof.
     - r010
   * - the top's size
     - 13,144 cells in sign-off's count (13,152 by synthesis) against the
       planned 30,000, of them 4,096 alignment latches; release 1.4's patched
       synthesis has 13,126 (13,134). Nothing was added to reach a size.
     - r014, r020
   * - estimates
     - The macro has only a typical timing view, so the slack of the paths
       through it is an estimate. The MBIST load takes 1.2 mW for each
       macro, an estimate.
     - r012
