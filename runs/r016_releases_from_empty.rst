r016: releases 1.1 and 1.2 from an empty build on one commit
============================================================

``make signoff`` now ends with release 1.2's ECO and its sign-off
(``make signoff-eco``), since the requirements give ``make signoff`` as the
rebuild of every level from a clean checkout, ECOs included. The run was
made once in a clean clone of b1a0057 with an empty build folder and
``SIGNOFF_RUN_FLAGS=--release`` on 15 cores, and took 148 minutes. It built
both levels of release 1.1 to GDS, signed them off, ran every project check
and the hand-off, then built release 1.2 from those routed databases with
``make eco``, signed off both ECO configurations and ran the checks on the
ECO layouts.

Sign-off
--------

::

   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rfdac_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-eco: every step passed
   signoff: every step passed

Each run's record check compared its figures with ``runs/signoff.csv``
(20 of 20, 21 of 21, 20 of 20 and 21 of 21 passed). ``frozen`` passed at
the partition (7 of 7 items, with the 106 swept gates and the new clock
sink under ``except``) and at the top (4 of 4). The ECO stage gave the
figures of r015::

   eco: new register u_regs.mute_q$_DFFE_PP_ as SDFHx1_ASAP7_75t_R
   eco: 106 dead gates swept
   eco: u_regs.mute_q$_DFFE_PP_ stitched after u_output.code_i_unary\[0\]$_DFF_P_ in chain 1
   eco: 120 cells added, 106 removed, 0 resized, 0 moved, 246 nets routed again

The routed DEF and GDS of both levels of both releases, the partition's
views of both releases and every file of both hand-off folders (47 each)
are byte for byte those of the builds of r014 and r015. Only the views'
logs differ.

Project checks
--------------

Every check of release 1.1 passed, as in r014 (flat timing with the code
registers within 10.0 ps of their mean at SS and 7.0 ps at FF, IR 1.487%
VDD and 1.180% VSS at 1.25 times the heavier load, the models against flat
timing). ``make check-eco`` passed on the ECO layouts (scan shift with
chains 1, 5, ..., 29 of 1,086 non-inverting flops, the scan capture run's
59 items, MBIST, four-state, equivalence, flat timing, IR).

``make check-models-eco`` is new. It runs the released comparison on
release 1.2's views, through the same links as ``make handoff-eco``.

.. list-table:: Loosest pin against flat timing, every mode at SS and FF (ps)
   :header-rows: 1

   * - model
     - pins compared
     - release 1.1
     - release 1.2
   * - partition view
     - 15,456
     - 0.94 (``u_ch0/cfg_rdata[26]``, func at SS)
     - 0.94 (the same pin)
   * - top models
     - 9,512
     - 0.32 (``scan_in[28]``, func at SS)
     - 0.32 (the same pin)

CI
--

CI now builds release 1.2 from the release 1.1 layouts that it routes
(``make ci-eco``: the ECO stage and the released route checks on its logs).
A clean clone of 694881f with an empty home folder passed ``.ci/run`` in
37.5 minutes, while this run shared the machine, and a clean clone of
f2e0bb2 passed in 31.0 minutes on its own. The ECO stage takes about 4
minutes of it.

The route check that CI applies had skipped the hold item of every timing
scene whose setup figure is joined by the flip-flops' own figure, which is
every scene of the top, so the top's routed hold was never judged there.
It is judged now (hold +37.0 ps at SS and +12.4 ps at FF in the top's
flow), and ``tests/route/test_check_route.py`` shows the check failing on
ten damaged logs, the top's hold miss among them, which the old script
passed.

What was not run
----------------

The top's ``[frozen]`` table still keeps ports, netlist, logic and the
clock tree only. Both other starts were tried again with signoff 1.6d on
the r015 build: release 1.1's DEF is refused as the final layout itself
(``frozen.start is the final layout itself``), and release 1.1's routed
database cannot be read by sign-off's reader (``incompatible database
schema revision 0.139 > 0.129``). The ECO stage's byte comparison of the
top's DEF stands in, as in r015.
