r015: release 1.2, the output mute as a functional ECO
=====================================================

Release 1.2 adds the partition register CONTROL (word address 0x003, bit 0
``MUTE``) and gates the output register's 96 inputs with it, as a
functional ECO on release 1.1's routed partition (r014). The RTL, model and
bench changes are the patches in ``eco/``. ``make eco`` ran on the build of
release 1.1's release run (8a90f8f), with the scripts of 27bfe3a.

The stage
---------

The patched partition was synthesized with the released script and
settings (33,255 cells against 33,238). ``flow/eco/cones.py`` simulated the
released and the patched netlist side by side with six rounds of 65,536
random patterns and found 98 register inputs whose function changed (the 96
output registers, ``answer_data_q[0]`` and ``answer_error_q``) and the new
register ``u_regs.mute_q``. Their cones were copied into the routed
partition, reusing the existing nets of equal function, and the released
gates that then drove nothing were swept.

::

   eco: new register u_regs.mute_q$_DFFE_PP_ as SDFHx1_ASAP7_75t_R
   eco: 99 register inputs joined to 111 new gates
   eco: 106 dead gates swept
   eco: u_regs.mute_q$_DFFE_PP_ clocked from clknet_leaf_14_core_clk beside u_output.code_i_unary\[0\]$_DFF_P_
   eco: u_regs.mute_q$_DFFE_PP_ stitched after u_output.code_i_unary\[0\]$_DFF_P_ in chain 1
   eco: eco_net_eco_gate_2_Y drives 96 loads through 8 buffers
   eco: 120 cells added, 106 removed, 0 resized, 0 moved, 246 nets routed again
   eco: nothing to repair, the routed layout is kept unchanged

Every released cell was locked while the new cells were placed. The new
flop joined an existing leaf net of the clock tree, so the tree gained a
sink and no cell. The detailed route left no violation and no antenna
violation, and 38,768 of the 38,914 fill cells kept their places.

.. figure:: rfdac_channel_eco.png

   The routed partition of release 1.2, with the 120 new cells marked in red
   (``make picture-eco``). Most lie along the output registers at the south
   edge, the rest beside the register block.

Figures before and after
------------------------

.. list-table:: Partition, flow figures at the end of the ECO stage (ps)
   :header-rows: 1

   * - mode and corner
     - setup, 1.1
     - setup, 1.2
     - hold, 1.1
     - hold, 1.2
   * - func at SS
     - 32.8
     - 32.8
     - 62.3
     - 62.3
   * - func at FF
     - 219.2
     - 219.2
     - 25.1
     - 25.1
   * - shift at SS
     - 361.3
     - 361.3
     - 62.3
     - 62.3
   * - shift at FF
     - 417.1
     - 417.1
     - 25.1
     - 25.1
   * - capture at SS
     - 361.3
     - 361.3
     - 52.8
     - 52.8
   * - capture at FF
     - 417.1
     - 417.1
     - 25.1
     - 25.1

.. list-table:: Partition clock and area
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - mean ``core_clk`` latency at the registers, SS
     - 204.9 ps (4,343 registers)
     - 204.9 ps (4,344 registers)
   * - mean ``core_clk`` latency at the registers, FF
     - 126.6 ps
     - 126.6 ps
   * - register skew, SS and FF
     - 7.4 ps, 5.7 ps
     - 7.2 ps, 5.8 ps
   * - standard cell area and utilization, routed
     - 7,889 um2, 63%
     - 7,891 um2, 63%

The clock insertion delay did not move, which answers the suspicion O2 of
the design review. The code registers' clock window in flat timing moved by
less than 0.1 ps (farthest register 10.1 ps from the mean at SS, 7.1 ps at
FF, against 10.0 and 7.0 ps in r014). The top keeps its database: its DEF
is a byte copy of release 1.1's (the ECO stage compares them), and the
top's report on the new partition views gives the figures of r014.

Sign-off
--------

Each level has its own configuration (``signoff/rfdac_channel_eco.toml``,
``signoff/rfdac_top_eco.toml``) with the same locked limits, a ``[frozen]``
table against release 1.1's routed database of that level, and the ECO's
goals. The runs were made with ``--record`` and then with the release bars
on the same layouts (``runs/signoff.csv`` of 10109b9 holds the recorded
figures).

::

   SIGNOFF PASS rfdac_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rfdac_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   release bars:
   SIGNOFF PASS rfdac_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rfdac_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

At the partition, ``frozen`` keeps ports, pins, pin order, outline,
placement and the clock tree (7 of 7 items). Its ``except`` list names the
new register, which the clock tree gains as a sink, and the 106 swept gates
of the old cones, which placement counts as removed. The netlist, logic
and base layers are not kept, since the copied cones change them. The goals
hold: 120 cells added (at most 332), none moved. Sign-off counts 354 nets
rerouted, against the stage's 246, since it also counts the nets whose
wires the router moved.

At the top, sign-off refuses a start that equals the final layout, and the
top's DEF is release 1.1's unchanged. The start is therefore release 1.1's
routed netlist, and ``frozen`` keeps ports, netlist, logic and the clock
tree (4 of 4 items), with 0 cells added, removed or resized. Placement,
pins, pin order and outline need a DEF as start and are left out, with that
reason in the configuration. The ECO stage compares the DEF with release
1.1's byte for byte instead, and fails on a difference (seen once on a copy
with one cell moved by 54 nm).

.. list-table:: Sign-off figures, release 1.1 (r014) and 1.2
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - partition setup, hold (every mode and corner)
     - +38.6 ps, +25.3 ps
     - +38.5 ps, +25.1 ps
   * - partition clock insertion, SS
     - 204.6 ps
     - 204.6 ps
   * - partition power (TT, workload), IR drop
     - 21.9 mW, 0.166%
     - 21.9 mW, 0.166%
   * - partition cells in the synthesized netlist (sign-off's count)
     - 33,230
     - 33,247
   * - top setup, hold
     - 0 at the latches, +6.2 ps
     - 0 at the latches, +6.2 ps
   * - top port-register skew, power, IR drop
     - 14.5 ps, 184.7 mW, 1.321%
     - 14.5 ps, 184.7 mW, 1.321%

The mutant run of the ECO partition drew four mutants of the new logic
(the CONTROL decode in the accepted term, a code bit's gate stuck, a sign
gate inverted, the ``~MUTE`` term stuck at 0), and the benches caught each
of them.

Project checks on the ECO layouts
---------------------------------

``make check-eco`` runs the released checks on the ECO files. The last
whole run, after the ECO sign-off runs, ended with every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, every chain
     - pass; chains 1, 5, 9, 13, 17, 21, 25 and 29 are 1,086 flops and
       non-inverting, the other 24 partition chains 1,085 and inverting, the
       top's own 412 to 413
   * - scan description
     - rebuilt from the ECO netlists and the new chain file; 36,379 scan
       flops and 38 lockup latches
   * - scan capture
     - 59 passed; the reset state is as predicted at all 36,266 ``core_clk``
       flops, ``u_regs.mute_q`` among them
   * - MBIST from the SVF file
     - 1,110 passed; the stuck run reports its macro alone
   * - four-state
     - pass, RTL and netlists of both levels
   * - equivalence
     - the ECO partition equals the patched RTL, the top equals its RTL with
       the partition as a black box
   * - flat timing
     - passes in every mode at SS and FF; code registers within 10.1 ps of
       their mean
   * - IR at 1.25 times the heavier load
     - pass; 1.487% VDD and 1.180% VSS at 1.25 times the heavier load
       (MBIST on all macros), as in release 1.1

The first ECO build left the hold buffer after the nearest chain member
driving no load, since the new flop took that member's output. Flat timing
found the buffer without parasitics in every copy. The flop now takes over
the next member's scan net, buffer included. The chain file's header was
written with braces, which the scan description could not read. Both were
fixed in 27bfe3a before the runs above.

Hand-off views
--------------

``make handoff-eco`` wrote release 1.2's views to ``build/eco/handoff`` and
read every one back (layout, both netlists, GDS, and each mode's SDC within
1 ps of the project's at every port). Against release 1.1's, these files
changed: the partition's netlist, SPEF and Liberty views at SS, TT and FF,
the top's merged GDS, and the top's timing models of every mode and corner
(the partition's views are inside them). The LEF abstracts of both levels,
the top's netlists, SPEF and SDC files and the code pin order are
unchanged, byte for byte. The scan description changed as section Scan of
the integration notes gives.

What was not run
----------------

The release 1.2 benches ran on the patched RTL (``make eco-bench-channel
eco-bench-top``, every run passed) and in sign-off's bench, gatesim and
mutants. ``make check-models`` was not run on release 1.2's models.
