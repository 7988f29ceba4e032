Placement of both levels at 8.51 ns
===================================

Both levels were taken through the project's own stages (floorplan, scan replacement, power grid, global placement
with chain stitching, detailed placement with repair) with `make place-top`, eight threads, FLOW_VARIANT base.
Timing is the flow's, at the slow corner with 5% OCV, the locked uncertainty and port budgets, on placement
parasitics with ideal clocks.

First placement
---------------

The first partition floorplan held the plan's height of 570 um and took the width from the measured area at 52%
starting utilization. With 6 lanes that gave 3,384.96 x 570 um, and the top came out 4,404.96 x 2,440 um, which is
1.81:1 against the required 1.6:1. Timing was met:

.. code-block:: text

   Design area 1008748 um^2 55% utilization.
   worst slack max 0.04
   tns max 0.00

Fix: the partition height follows from the same two equations as the width (plan, section Floorplan), so that the
die keeps 1.6:1 at the measured area. The partition is now 612.36 um high.

Placement at 1.6:1
------------------

============================  =====================  =====================
Figure                        First placement        At 1.6:1
============================  =====================  =====================
partition outline (um)        3,384.96 x 570         3,144.00 x 612.36
die (um)                      4,404.96 x 2,440       4,164.00 x 2,609.44
die aspect                    1.81                   1.60
partition start utilization   52.2%                  52.2%
partition WNS / TNS (ns)      +0.04 / 0              +0.22 / 0
top WNS / TNS (ns)            +0.09 / 0              +0.14 / 0
============================  =====================  =====================

The partition's worst paths run from each lane's `weighted_start` flag, which fans out to every pre-accumulator
of the ring and the hold bank:

.. code-block:: text

   0.22 g_lane[0].u_lane.weighted_start -> u_preacc.hold[0][35]
   0.23 g_lane[0].u_lane.weighted_start -> u_preacc.ring[1][149]
   0.28 g_lane[2].u_lane.weighted_start -> u_preacc.hold[3][36]

The top's worst paths start at scan_en, whose budget is 0 ns and which fans out to every scan flop and into the
partitions, and at dump_ready, which enables the 128-bit output register:

.. code-block:: text

   0.14 scan_en (clk) -> u_part3
   0.26 scan_en (pclk) -> u_dump/dump_data[3]
   0.41 dump_ready -> u_dump/dump_data[106]

Both floorplans pass the floorplan check script (33 of 33 items in the partition after global placement, 54 of 54 at
the top). The partition has four chains of 1,000 to 1,002 flops, all 4,006 flops on them.

Not yet measured: hold (no clock tree), global-route overflow and congestion, and the top's 34 slew and 4
capacitance violations that detailed-placement repair left, on long wires out of the corner-turn B_DOUT pins. The
partition abstract the top uses is written from placement parasitics, so the top's figures are estimates.
