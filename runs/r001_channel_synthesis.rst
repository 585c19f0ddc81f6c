r001: first synthesis of the partition over TAPS
================================================

The partition was synthesized at TAPS 1 to 4 from a wrapper in the build
folder (``make channel-taps``), with the SS libraries of all three threshold
voltages, so that the RTL keeps its default.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - scan flops
   * - 1
     - 12,853
     - 1,800
   * - 2
     - 19,309
     - 2,562
   * - 3
     - 26,138
     - 3,320
   * - 4
     - 32,783
     - 4,084

TAPS 4 comes nearest the planned 33,500 cells and became the RTL default. The
full-adder and majority cells were kept out of synthesis for this run. With
them allowed the counts were 9,474, 13,916, 18,066 and 22,632, but their
carry chains left the placed partition at -58 ps against -27 ps without them
(TAPS 3, same floorplan), so the larger netlist is the one carried on.

The partition holds 4,084 scan flops at TAPS 4, against the plan's 5,400. The
trial synthesis of the top's own logic gave 15,307 cells and 5,364
registers, of which about 5,190 become scan flops and 4,104 belong to the
alignment buffers. Four top chains would then hold about 1,300 flops each,
longer than a partition's chain of 1,021. This breaks the plan's rule that
no top chain is longer than a partition's (design review finding R11), and
stays open.
