r014: release 1.1, the models within 5 ps of flat timing
========================================================

Run record r013 left one check failing, ``make check-models``, with the
partition's view up to 10.1 ps and the top's models up to 7.9 ps looser than
flat timing. Both causes are found and fixed in the models' generation
(c108a06). The fix changed the partition's views, which the top's layout
stages read, so the top was laid out again and the sign-off figures were
recorded again.

Runs
----

The release was built twice from an empty build folder, each time in a
clean clone with ``make signoff``, which rebuilds both levels from synthesis
to GDS, runs both whole sign-off runs and then every check of the
project's own:

1. On 418527a with ``SIGNOFF_RUN_FLAGS=--record``, since sign-off refuses
   the record and the release bars in one run. Every step passed in 4,471 s
   on 15 cores, most of it in the top's sign-off run, with other runs beside
   it. Its figures are ``runs/signoff.csv`` of 8a90f8f.
2. On 8a90f8f with ``SIGNOFF_RUN_FLAGS=--release``, followed by ``make
   handoff check-handoff-negative pictures-routed``. Every step passed in
   4,662 s, the hand-off steps in 98 s more. Both levels' DEF files and the
   top's GDS equal those of the first run, byte for byte.

::

   release run, 8a90f8f:
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   models: PASS
   signoff: every step passed
   check_handoff_negative: PASS, the checks failed on all 7 damaged views

The first run's lines:

::

   SIGNOFF PASS rfdac_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfdac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   models: PASS
   ir_drop: PASS, every rail within 3% at 1.25 times the heavier load
   signoff: every step passed

The partition is the same as in r013 to the last figure. The top moved, as
below.

The falling reset edge
----------------------

Flat timing's worst path through ``u_ch7/core_rst_n`` is the falling edge
of the reset through the synchronizer's test bypass (an AO21 input), which
the reset's ``set_max_delay`` bounds in both edges::

   590.69 v u_ch7/input1548/Y (BUFx2_ASAP7_75t_R)
   646.08 v u_ch7/rebuffer1190/Y (BUFx2_ASAP7_75t_R)
   650.02 v u_ch7/_33669_/A2 (AO21x1_ASAP7_75t_SL)
   904.20   max_delay
   254.18   slack (MET)

The view's check at ``core_rst_n`` had a rising table only, since the model
writer saw the recovery checks of the synchronizer, which the releasing edge
alone meets. The falling edge through the bypass was therefore not checked
at the top, and the view's slack was that of the rising edge (264.3 ps).
``flow/top/reset_arcs.py`` now adds a falling table that holds the stopped
paths, measured over the data slew, wherever a reset pin reaches stopped
ends. At ``u_ch7/core_rst_n`` the view is now 2.2 ps tighter than flat
timing.

The input drivers
-----------------

A model gives each input one pin capacitance, the whole routed net (21.6 fF
at ``apb_pwdata[13]``). Into that capacitance the constraints' driving
cell (BUFx2) takes 25.6 ps at FF on a falling edge, against 14.4 ps into the
routed net, whose resistance shields part of it. The model therefore gave the data a later
arrival, and more hold slack, than the layout has. ``flow/top/block_views.tcl``
now measures, for every timed input of the top, the driving cell's delay
into the routed net and into the lumped capacitance (by a pi model of that
capacitance alone), rising and falling, and ``flow/top/driver_arcs.py``
raises the input's hold checks by the difference, 0.2 to 9.1 ps at FF. Setup is
left as it is, where the later arrival only makes the model tighter.

Model comparison
----------------

The whole tables are ``r014_models.rst`` (this run), ``r013_models.rst``
(r013) and ``r013_models_before.rst`` (release 1.0).

.. list-table:: Loosest pin against flat timing, ps (a model may be at most 5 ps looser)
   :header-rows: 1

   * - model
     - mode and corner
     - release 1.0
     - r013
     - r014
   * - partition view
     - func and mbist at SS
     - 267.2 (``core_rst_n``)
     - 10.1 (``u_ch7/core_rst_n``)
     - 0.9 (``u_ch0/cfg_rdata[26]``); ``core_rst_n`` 2.2 tighter
   * - partition view
     - every other
     - 0.8
     - 0.7
     - 0.9
   * - top model
     - every mode at SS
     - 962.1 (``scan_en``, capture)
     - 0.3
     - 0.3
   * - top model
     - every mode at FF
     - 6.9 (7 ports)
     - 7.9 (11 ports, ``apb_pwdata[13]``)
     - 0.3 (``scan_out[25]``); ``apb_pwdata[13]`` 1.1 tighter

Figures that moved
------------------

The partition's layout is unchanged from r013. The top was laid out again
on the new views, with the same logic cells (13,106) and 2.5% shorter
wires.

.. list-table:: Top figures, sign-off unless marked
   :header-rows: 1

   * - figure
     - release 1.0 (r012)
     - r013
     - release 1.1 (r014)
   * - hold slack, worst over modes and corners
     - +5.4 ps
     - +5.9 ps
     - +6.2 ps
   * - setup at flip-flops and ports, SS (flow)
     - +53.8 ps
     - +48.2 ps
     - +56.8 ps
   * - alignment latches, largest borrow at SS
     - 151.2 ps
     - 142.6 ps
     - 154.4 ps
   * - setup of the paths from the latches, SS
     - +257.6 ps
     - +215.0 ps
     - +212.0 ps
   * - port-register skew
     - 9.7 ps
     - 19.1 ps
     - 14.5 ps
   * - cell area
     - not recorded
     - 3,182.43 um2
     - 3,166.72 um2
   * - wire length
     - 317,209 um
     - 318,409 um
     - 310,502 um
   * - power (TT, workload)
     - 184.6 mW
     - 184.8 mW
     - 184.7 mW
   * - static IR drop, worst rail
     - 1.318%
     - 1.321%
     - 1.321%
   * - IR drop at 1.25 times the heavier load
     - 1.494% VDD, 1.112% VSS
     - 1.487% VDD, 1.120% VSS
     - 1.487% VDD, 1.180% VSS
   * - code registers from their mean, flat timing
     - 7.4 ps
     - 9.7 ps
     - 10.0 ps

The scan enable in capture, timed as r013 describes, has at least +3,769.4
ps of setup and +21.4 ps of hold at every scan flop, clock gate and
partition pin across the levels (the top's own flops at FF give the hold
figure), and its worst slew is 206.0 ps, at the top's input buffer at SS.

What was not run
----------------

Sign-off's DRC again checked a sample of windows that it chose. The
``pclk`` and ``tck`` parts of the tester's reset rule are still not
simulated (README, What stays open).
