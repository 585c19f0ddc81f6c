r017: the top's frozen table in full, and both releases from an empty build on a replaced machine
================================================================================================

Release 1.2's top ``[frozen]`` table kept ports, netlist, logic and the
clock tree only (r015, r016): sign-off takes no start that equals the final
layout, and the top's DEF is release 1.1's copied byte for byte, while
sign-off's reader refuses the layout tool's own database (``incompatible
database schema revision 0.139 > 0.129``). Commit 8ec72ba gives the top's
frozen check a start that it reads: ``scripts/def_to_odb.tcl`` reads
release 1.1's routed DEF with the kit's LEF files and release 1.1's
partition abstract in openroad and writes it as a database
(``build/eco/rfdac_top/start/rfdac_top.odb``, 132,532 instances and 22,880
nets). The table now keeps every item, placement, base layers, pins, pin
order and outline among them, with the wires and vias of M1 to M9, and the
goals add no cell moved and no net rerouted. The ECO stage's byte
comparison of the DEF stays.

The machine had been replaced since r016, so the build folder and the
tools' caches were empty.

The run
-------

In a clean clone of 8ec72ba with an empty build folder and an empty home
folder, ``make signoff SIGNOFF_RUN_FLAGS=--release`` on 15 cores took 159
minutes, 36 of them beside a CI run. It built release 1.1 at both levels,
signed it off, ran every project check and the hand-off, then built
release 1.2 with ``make eco`` and ran ``make signoff-eco``::

   SIGNOFF PASS rfdac_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rfdac_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff-eco: every step passed
   signoff: every step passed

The record checks compared each run's figures with ``runs/signoff.csv``:
20 of 20, 21 of 21, 20 of 20 and 21 of 21 passed, so every recorded figure
is that of r014 and r015. The top ECO run's frozen and goals lines::

   PASS  frozen       26 of 26 items passed, 92 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... setup_slack_ns=0 hold_slack_ns=0.00622 ...

with 0 changes in each of ports, netlist, logic, clock_tree, placement,
base_layers, pins, pin_order, outline and the 17 layers, and
cells_added, cells_removed, cells_resized, cells_moved and nets_rerouted
all 0 (``--only frozen`` on the same layout gave the same 26 items).

Project checks
--------------

Every project check passed at both releases, with the figures of r016:
flat timing with the 768 code registers within 10.1 ps of their mean at SS
and 7.1 ps at FF; the formal jobs (witness 552 steps in 13 s of 180 s);
the models against flat timing over 25,160 pins in each release, loosest
0.94 ps (partition view, ``u_ch0/cfg_rdata[26]``, func at SS setup) and
0.32 ps (top model, ``scan_in[28]``, func at SS setup).

Layouts
-------

The routed DEF of both levels of release 1.1, and the DEF and GDS of both
levels of release 1.2, are byte for byte those of a second build made the
same day on this machine in the working tree by ``make eco``:

.. list-table:: SHA-256 of the layouts (first 16 digits)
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

r016's build was lost with the old machine, so these files were not
compared with it byte for byte; the record checks above compare the
figures.

Timing views, one corner a session
----------------------------------

The tool notes now say that a block's views must be written in one session
a corner, since with several corners loaded the fast view gets the slow
clock-to-output and hides hold misses at the top. ``flow/top/block_views.tcl``
already runs once per corner with that corner's Liberty alone (make's
``VIEW_CORNER`` and ``KIT_LIBS``), for the partition's views and the top's
models. In this build the first clock-to-output entry of the partition's
144 outputs reads 234.0 to 436.3 ps in the SS view and 141.1 to 238.0 ps in
the FF view, and the model comparison at FF hold is within 0.4 ps of flat
timing (partition view) and 0.3 ps (top model).

CI
--

A clean clone of 8ec72ba with an empty home folder passed ``.ci/run`` in
36 minutes while this run shared the machine.
