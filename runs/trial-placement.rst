Trial placement
===============

The first full netlist (8 lanes, 54,551 cells) was taken through floorplan,
scan swap, chain stitching, bit-slice placement, global and detailed
placement at the SS corner with the func constraints. It decided the outline
and confirmed that the RTL meets 1.0 GHz without further pipelining.

=================================  ===============================
Item                               Result
=================================  ===============================
Die, core                          179.39 x 182.52 um, 175.07 x 178.20 um
Starting utilization               53.0% (8,136 um2 cells, 8,395 um2 macros)
Placed utilization                 57.4%
Placed cells                       58,819 plus 3,954 taps and end caps
Worst setup, SS                    +22 ps, TNS 0
Worst hold, FF, before the tree    -16.6 ps (macro inputs)
Congestion                         119% at the south-east corner of EB0, 3% of the die over 100%
Scan                               12,784 flops, 15 core chains of 848 to 849, one cfg_clk chain of 61
Bit slices                         1,431 registers in 21 slices
=================================  ===============================

The worst path runs through lane 7's magnitude adder into ``lb_wdata_q[31]``,
a slice register that repair cannot resize because it is placed by script.

The floorplan check was seen to fail on a copy of the database in which
``bin_word_q[100]`` was moved up four rows::

   bit 100 at (128.898, 111.780), site (128.898, 110.700)
   bit 101 out of order

Not checked in this run: hold after the tree, routing and static IR drop.
An estimate of the grid outside the flow gave 3.1% on VDD and 3.9% on VSS
near the line-buffer column with about 4.4 mW a macro, against 2 mW in the
specification; the real figure comes from the sign-off run.
