r009: the top's whole sign-off run
===================================

``signoff run signoff/rfdac_top.toml --record`` on the routed top of commit
2985278, with the partition of r008, took 55 minutes with eight cores and
ended in SIGNOFF OPEN: 28 checks passed, ``placement`` is open on a fault of
the check itself, and ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and
``record`` had nothing to judge. The levels check read r008's PASS on the
same GDS and RTL.

::

   OPEN  placement    3 of 4 items passed
           error legal: check_placement gave no verdict
   PASS  slack        78 of 78 items passed
           pass setup/func/SS 0 ns, u_align0.write_data_q[0] to u_align0.g_entry[0].u_entry.g_bit[0].u_latch/D
           pass hold/func/SS 0.034979 ns
   PASS  clocks       port_skew/func/SS/core_clk 0.041732 ns (at most 0.04521), scan_lockup_32_1/CLK
   PASS  ir           drop/VDD 1.4387 % (at most 2), drop/VSS 1.0746 % (at most 2)
   PASS  power        total 182.7 mW on the run test=workload, mode func, corner TT
   PASS  mutants      29 of 30 caught; control 20 of 20 caught
   PASS  coverage     lines 99.364 % (781 of 786), branches 99.18 % (363 of 366)
   PASS  levels       rfdac_channel build/signoff/rfdac_channel/report.json says PASS
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN rfdac_top (not signed off): 28 passed; open: placement

The legality step of the placement check stops with a vector range error
(index 619 of 228). The top's rows stop under the partitions, between y = 2.7
and 166.3 um, and the step indexes rows as if they were contiguous: in a
scratch copy with rows added across that gap it reports nothing. The miss is
listed in signoff/pending with a ``tool:`` reason, and ``make
check-placement-top`` stands in for it (131,072 row cells on rows, on the
site grid, with no overlap and none under a partition).

The setup item reads 0 because the alignment latches borrow. The flow's own
figure for the flip-flops and ports is +39.9 ps at SS. Hold is the thinnest
margin at +3.9 ps over all modes and corners, and the core_clk port
registers lie 41.7 ps from their mean against 45.2 ps, at the lockup latch
that ends chain 0. The DRC deck ran on 336 of the die's 1,679 windows, as the
check samples a die of this size.

.. list-table:: The project's own checks on the same layout
   :header-rows: 1

   * - check
     - result
   * - ``make check-flat-timing``
     - passes in every mode at SS and FF; code registers within 6.0 ps of
       their mean (436.5 ps at SS)
   * - ``make check-ir``
     - worst total 1.516% (VDD, MBIST on all macros, 1.218% top and 0.298%
       partition) and 1.106% on VSS, against 3% at 1.25 times the load
   * - ``make check-mbist``
     - all 64 fail bits 0; with bit 3 of u_ch5's ``u_ram_a1`` stuck, fail
       bit 41 alone
   * - ``make equivalence``
     - both routed netlists proved equal to their RTL
   * - ``make check-scan``, ``check-fourstate``, ``check-floorplan``
     - pass; top chains of 412 to 413 flops against the partition's 1,085
