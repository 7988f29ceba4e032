Top clock tree again, routing, GDS and sign-off
===============================================

The top was taken again from its placement (unchanged, floorplan of commit `297ba13`) through the clock tree
(`make cts-top`), global routing (`make grt-top`) and detailed routing (`make route-top`), eight threads,
FLOW_VARIANT base, then through `make final-top gds-top abstract-top` and `signoff run signoff/xeng_top.toml`.

Clock tree
----------

Two faults of the last tree were mended in flow/xeng_top/cts.tcl:

- The tree builder, not placement, had cloned the dump merge's clock gate: its 8 registers stand in the west
  strip, beside the configuration logic that reads the Gray-coded integration number, and its other 414 in the
  east strip beside the dump port. The clone took its enable from the far end of the buffer chain that placement
  had strung to the west strip, so the enable ran across the die and back (5.6 ns, -0.84 ns at global route).
  Each gate now takes its enable from the net along that chain whose driver lies nearest to it: the clone from
  90 um away, the original from 122 um. Buffering the enables again with repair_design was tried first and
  dropped: it added 712 buffers over the whole top.
- The repeaters of the root branches were spaced on the straight line from the root to the far load, so those of
  the branch to the east strip fell inside the partitions. They now follow an L: into the east strip along the
  band below the partitions and then up the strip, in the west strip up the logic column and then across.

The tree script's lines:

.. code-block:: text

   cts: 223 SRAM outputs buffered beside their macros
   cts: partition pins at 1.08 ns, register target 3.13 ns
   cts: free registers behind 6 delay stages, 135 sinks at 3.13 ns
   cts: u_blank_gate/u_cell with 4 stages ahead and 7 below, 920 sinks at 3.10 ns, SRAM lead 1.32 ns
   cts: u_dump_gate/u_cell with 16 stages ahead and 0 below, 8 sinks at 3.13 ns, SRAM lead inf ns
   cts: u_pack_gate/u_cell with 4 stages ahead and 9 below, 61 sinks at 3.17 ns, SRAM lead 1.20 ns
   cts: u_sched_gate/u_cell with 11 stages ahead and 0 below, 1354 sinks at 3.11 ns, SRAM lead inf ns
   cts: clone_1_u_dump_gate/u_cell with 7 stages ahead and 0 below, 414 sinks at 3.07 ns, SRAM lead inf ns
   cts: u_dump_gate/u_cell takes its enable from u_dump_gate/net12594, 122 um away
   cts: clone_1_u_dump_gate/u_cell takes its enable from u_dump_gate/net10687, 90 um away
   cts: 376 hold buffers, 3411 um2, 0.81% of 421534 um2 of standard cells

After the repair step the worst setup slack was -0.31 ns, from the dump_ready port to the Gray-coded
integration number in the west strip (two wire buffers of 1.08 and 1.53 ns on the way), and hold +0.04 ns.
Legalization after the tree still moved one cell by 1,293 um: the tree builder put the root buffer of the free
registers' tree (135 registers in both strips) in the middle of the partition stack, and it went to the band
below, so that its net spans 2.87 mm. The delay stages were counted before that move. This is left as a
weakness; the sign-off timing below includes it.

Global route
------------

Global routing blocks Metal4 over each SRAM (see below) and repairs slew and capacitance as well as timing on the
router's parasitics, since the tree builder's clone hangs at the end of the dump gate's test-enable wire (3.16 ns
slew against 2.51). It ended with no overflow, setup +0.05 ns and hold +0.04 ns after 21 slew buffers and 342
hold buffers, 51 diodes and no antenna violation. Six SRAM input pins were still over their slew limits on the
router's parasitics (worst A_DIN[18] of g_macro[2], 0.55 ns against 0.38).

The first detailed route of the last pass had stopped at 146 markers over the corner-turn macro g_macro[1] (x 360
to 560 um, y 1,000 to 1,135 um). The nets there join logic in the pair channel below that macro with logic in the
gap below the tracker above it: the blanking unit's power sums, corner-turn and input nets and register-tree
leaves. The macro covers only half of Metal4, between its upright supply pins, and the router took those gaps.
With Metal4 blocked over every macro the markers moved to TopMetal1 (252 of 378 at the fifth iteration), whose
tracks stand 2.28 um apart while a wire needs 1.64 um of width and as much spacing. Reserving Metal5 and TopMetal1
over the macros in the global router, so that it would send crossings round the stack, overflowed at the macros'
west edge instead (four threads, judged at global route only):

=======================================  ==========================
Reserve over each SRAM, Metal5 and TM1   Global-route overflow
=======================================  ==========================
none (Metal4 blocked only)               0
0.3                                      533 (524 on TopMetal1)
0.45                                     553 (545 on TopMetal1)
0.6                                      515 (512 on TopMetal1)
=======================================  ==========================

The cause is the floorplan: placement spreads the blanking and input logic over the pair channel and the gap on
both sides of one macro. The route therefore goes on without the reserve. Its markers fell as 8,818, 1,535,
1,176, 432, 382, 378, 359, 340, 323 and 316 over the first ten iterations, the later ones taking 7 to 8 minutes
each, so the route now ends with iteration 8 (-droute_end_iter 8, nine iterations from 0) and what the router leaves is judged by the sign-off decks.

Detailed route and final stage
------------------------------

The route ended after its 9 iterations (0 to 8) with 323 markers. The router then found 27 nets over the
antenna ratio; 32 diodes went in, and the route after them, held to 3 iterations, ended with 665 markers, every
one of them over g_macro[1] (x 0 to 600 um, y 1,000 to 1,200 um): 462 on TopMetal1, 130 on Metal4, 61 on Metal5
and 12 cut markers. Two nets stayed over the antenna ratio. The whole detailed route took 44 minutes.

The final stage (flow/final.tcl, OpenRCX) gave setup -0.72 ns (TNS -1.85 ns) and hold -0.12 ns (TNS -10.78 ns)
with the flow's own timing, on 8,805,649 um2 of cells and macros.

GDS and views
-------------

`make gds-top abstract-top` streamed the top with the partition's GDS and the SRAM's (6_final.gds, 114 MB, the
partition cell placed four times) and wrote the top's LEF and one Liberty view a corner, each in a session of
its own; `make views` then wrote both levels' hand-off views to build/views/ (GDS, LEF, Liberty at slow, typical
and fast, netlist, SPEF, and the resolved SDC of each mode). The picture xeng_top_routed.png (`make pictures-final`) shows the final database: the corner-turn and
tracker macros in the west strip, the four partitions, and the Metal5, TopMetal1 and TopMetal2 shapes.

Sign-off
--------

`signoff run signoff/xeng_top.toml -j 8` ran every group in both modes on the final database and GDS, in 49
minutes. It ended SIGNOFF FAIL: 20 groups passed, and gatesim, structure, crossings, routing, antenna, drc, lvs,
slack, clocks, electrical and record failed. Figures of that run:

=====================================  ==========================================================================
Item                                   Result
=====================================  ==========================================================================
setup, func, slow                      -1.326 ns, 4 endpoints: u_input/count[1] to the tracker's B_MEN, through
                                       an o21ai_1 on 207 fF (2.40 ns) and another on 132 fF (1.64 ns) of wire
                                       detoured round g_macro[1]; +1.821 ns at typical, +2.781 ns at fast
hold                                   -0.152 ns fast (99 endpoints), -0.098 ns typical, -0.038 ns slow: the
                                       sample_data inputs to u_input/port_data
slew                                   9 pins at slow (worst 3.06 ns against 2.51, the same nets), 1 SRAM pin
                                       at typical (0.479 ns against 0.476)
clock-pin slew                         177 ps against 150 at typical on u_spine/hold_returned[3]
routing, DRC                           351 rule markers and 46 shorts in the router's view; 103 deck markers
                                       (TM1.b 93, M5.b 5, TM1.a 2, V4.b 2, TV1.b 1), all over g_macro[1]
LVS                                    6 shorts, same place; opens, ports and devices pass
antenna                                2 nets, ratio 223.02 and 228.13 against 200
crossings                              scan chain 3 ends on u_apb.u_acknowledge_sync.stage1
gatesim                                final netlist, start-up seed 1: assertion hold_bank_free in u_part1 at
                                       4 us in every test; seeds 2 and 3, all-ones and the synthesized netlist
                                       pass; equivalence passes
structure                              APB read bits 31 to 16, write bits 31 to 8 and dump beat bits 111 to 108
                                       not listed under [[allow]]; now listed, as the interface specifies
                                       (`signoff run --only structure` then passed)
power, IR                              256.8 mW (221.8 mW of it the macros, partitions included), 0.20% drop
                                       (2.41 mV); both pass
mutants, bench, coverage, equiv        pass
=====================================  ==========================================================================

Every miss stands in signoff/pending with its figure and cause. With that list and the [[allow]] entries in
place, a second whole run, `signoff run signoff/xeng_top.toml -j 8 --record`, ended SIGNOFF OPEN: 21 groups
passed and gatesim, crossings, routing, antenna, drc, lvs, slack, clocks and electrical are open, every failed
item on the pending list. Its figures are in runs/signoff.csv.

Own checks on the final top
---------------------------

- `make check-final`: 55 items pass at both levels. Its scan/synchronizers item passed chain 3, which the
  sign-off crossings check fails: the own check counts only flops that a first stage drives besides its second
  stage, not a scan_out port. This gap is listed in the README.
- `make scan-shift-top`: PASS, the top's chains of 927, 926, 925 and 124 flops and the 16 partition chains.
- `make flat-timing`: FAIL, func/slow setup -0.724 ns (TNS -1.845 ns), hold -0.163 ns at fast (TNS -5.163 ns)
  and -0.023 ns at slow, in both modes.
- `make clock-tree`: PASS, clk insertion 3.860 ns (4.5 ns budget), skew 0.723 ns, pclk 0.665 ns; 935 hold
  buffers at the top, 1.97% of its cell area (0.57% over the chip).
- `make idle-power`: FAIL, power analysis of the full-load window stopped at the first SAIF net whose flat name
  holds the hierarchy separator. The synthesized-netlist estimate of 3.1% stands until the reader is fed.
