Top clock tree, floorplan for routing and global route
=====================================================

The top was taken from its placement through the clock tree (`make cts-top`, flow/xeng_top/cts.tcl) and global
routing (`make grt-top`, flow/xeng_top/route.tcl), eight threads, FLOW_VARIANT base. Congestion was judged with
global routes of three congestion iterations on the placed and on the clocked database, before each full run.

Clock tree
----------

The tree script's own lines, from the floorplan before the sample pins moved (the last run gave a lead of 1.20
to 1.32 ns):

.. code-block:: text

   cts: 219 SRAM outputs buffered beside their macros
   cts: 4 partition clock pins and 14 SRAM clock pins taken off their nets
   cts: partition pins at 1.11 ns, register target 3.16 ns
   cts: free registers behind 4 delay stages, 134 sinks at 3.16 ns
   cts: u_blank_gate/u_cell with 4 stages ahead and 6 below, 915 sinks at 3.11 ns, SRAM lead 1.20 ns
   cts: u_dump_gate/u_cell with 9 stages ahead and 0 below, 423 sinks at 3.16 ns, SRAM lead inf ns
   cts: u_pack_gate/u_cell with 3 stages ahead and 9 below, 61 sinks at 3.19 ns, SRAM lead 1.26 ns
   cts: u_sched_gate/u_cell with 10 stages ahead and 0 below, 1358 sinks at 3.16 ns, SRAM lead inf ns

The first version put the unit gates on the root and all delay stages below them. The gates were then clocked
about 2.9 ns before the registers that enable them, and the dump gate's enable missed setup by 0.39 ns after
repair. With the stages moved ahead of the gates, except those that hold the SRAM lead, the same repair ended at
+0.02 ns. The placed corner-turn outputs drove up to 460 um of wire against their 60 fF limit (4 capacitance and
34 slew misses after placement), which the buffers beside the macros remove.

Global route
------------

=====================================  =================  ====================  =====================
Floorplan                              Overflow, placed   Overflow, with tree   Where
=====================================  =================  ====================  =====================
20 um bands, strips 900 and 120 um     n/a                11,406 (3 iter.)      dump merge, column
                                                                                beside corner turn
80 um bands, strips 1,000 and 223 um   16 (3 iter.)       743 (3 iter.)         below the tracker
tracker flush left, 160 um gaps        48 (3 iter.)       490 (3 iter.)         TopMetal1, west edge
same, tree rules off but the trunk's   n/a                334 (3 iter.)         13 gcells, west edge
same, with the full route stage        n/a                406 (10 iter.)        13 gcells, in front of
                                                                                the sample pins
sample pins facing the gap             n/a                0 (10 iter.)          none
=====================================  =================  ====================  =====================

- With 20 um bands the 1.6:1 outline left 1,020 um for both strips. The corner-turn macros are 702.83 um wide, so
  the scheduler and spine had a 140 um column, and the dump merge 120 um. The full run did 50 extra iterations
  without clearing the overflow and was stopped. The bands of 80 um widen the die to 4,367.10 x 2,729.44 um.
- The tracker at x = 150 narrowed the logic column to 127 um at mid-height, and its 150 signal pins faced a
  60 um gap. It now stands flush with the stack, and the gaps are 160 um.
- Clock nets use Metal5 and TopMetal1 only, so TopMetal1 is their one vertical layer. Allowing Metal4 or Metal3
  for clocks moved the overflow to Metal5 (450 and 457). The tree builder's non-default rules stay on the
  partition trunk alone (99 nets freed).
- On global-route parasitics the clock root drove the branches to the unit gates alone, and the first delay
  stage of the scheduler's chain saw 2.86 ns of wire (root net 1.14 pF). Repair at global route stopped making
  progress on the resulting -2.96 ns. Each root branch now gets buf_16 repeaters every 600 um.
- The last overflow was in the 20 um between the west die edge and the tracker's keep-out, where the sample
  pins stood in front of the macro. The pins now face the 160 um gap below the tracker.
- With the default congestion iterations the router restarted its extra iterations for over 35 minutes. With
  ten, the same clocked database (one floorplan earlier) ended with no overflow.

Global route on the final floorplan
-----------------------------------

With the sample pins facing the gap the stage routed with no overflow on any layer, repaired hold with 143
buffers and found no antenna violation. One setup miss is left:

.. code-block:: text

   Metal4          846521        107209           12.66%             0 /  0 /  0
   TopMetal1       166804         15160            9.09%             0 /  0 /  0
   final |  3 | 11 | 2 | 0 | 1 | +0.0% | -0.851 | -258.4 | -0.9 | 1 | clone_1_u_dump_gate/u_cell/GATE
   worst slack max -0.84, worst slack min -0.01

The tree builder cloned the dump merge's clock gate (the log of the tree stage names clonenet_1_dump_clk), and
the clone stands far from the end of its enable's buffer chain: its enable crosses 1.64 ns of wire on one
buffer. The next pass (runs/top_route_signoff.rst) takes each gate's enable from the net along that chain whose
driver lies nearest to it.

Detailed route
--------------

The detailed route from this database was stopped unfinished when the pass ended, after 22 iterations on eight
threads. The router's markers fell from 8,876 to 146:

.. code-block:: text

   8876 1995 1819 908 788 721 690 615 564 513 449 403 354 300 254 208 130 347 195 173 147 146

At the fifth iteration the markers were 464 shorts, 212 metal spacing and 44 cut spacing, nearly all at
x = 200 to 600 um and y = 1,000 to 1,200 um: the corner-turn pair channel and the gap below the tracker, where
corner-turn nets short to VDD. The top's extraction, GDS and sign-off were not run in this pass.
