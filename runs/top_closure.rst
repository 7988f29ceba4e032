Top floorplan for the corner-turn crossings, second route and sign-off
======================================================================

The top was taken again from synthesis through `make grt-top`, `make route-top` and `make gds-top abstract-top`,
eight threads, FLOW_VARIANT base, with the floorplan, RTL and testbench changes below (commits `4359f2a`,
`4d58c86` and `879727d`) and the ECO stage of commit `1dc4cfe`, and judged with
`signoff run signoff/xeng_top.toml -j 8 --record`.

Floorplan
---------

The last route left 665 markers over corner-turn macro g_macro[1]. Its cause was the gap of 160 um under the
tracker: the tracker's pins and the sample pins face it, and the input and blanking logic (about 115,000 um2)
filled it and spread into the pair channel below g_macro[1]. Some 120 nets then crossed that macro on
TopMetal1, the only upright layer over it once Metal4 was blocked there. The platform's TopMetal1 tracks stand
2.28 um apart, while the layer's width and spacing are 1.64 um each (pitch 3.28 um in the technology LEF), so
the global router saw 44% more of the layer than there is, and wires on neighbouring tracks broke TM1.b.

Three changes went into flow/xeng_top:

- The gap under the tracker is 360 um (`tracker_gap`); the lowest pair moves 200 um down into the band that
  held little more than the configuration logic.
- TopMetal1 tracks are laid on the LEF's 3.28 um pitch.
- Row pieces narrower than 20 um are cut. The 10 um pieces between the core's west edge and each macro's
  keep-out carried VSS rails that no VSS strap crossed, which pdngen reported (PDN-0179) once the tracks moved.

Cell area of the west strip after detailed placement, in thousands of um2:

=========================  =========================  ======================  =================
Floorplan                  Pair channel under gap     Gap under the tracker   Logic column
=========================  =========================  ======================  =================
160 um gap (last pass)     26 (input 10, blanking 8)  52                      196
360 um gap                 3 (corner turn only)       109                     176
=========================  =========================  ======================  =================

Clock tree and global route
---------------------------

The tree script's lines:

.. code-block:: text

   cts: partition pins at 1.08 ns, register target 3.13 ns
   cts: free registers behind 6 delay stages, 135 sinks at 3.13 ns
   cts: u_blank_gate/u_cell with 5 stages ahead and 7 below, 883 sinks at 3.18 ns, SRAM lead 1.30 ns
   cts: u_dump_gate/u_cell with 16 stages ahead and 0 below, 16 sinks at 3.14 ns, SRAM lead inf ns
   cts: u_pack_gate/u_cell with 3 stages ahead and 10 below, 61 sinks at 3.13 ns, SRAM lead 1.30 ns
   cts: u_sched_gate/u_cell with 10 stages ahead and 0 below, 1335 sinks at 3.06 ns, SRAM lead inf ns
   cts: clone_1_u_dump_gate/u_cell with 7 stages ahead and 0 below, 408 sinks at 3.08 ns, SRAM lead inf ns
   cts: 594 hold buffers, 5389 um2, 1.26% of 427288 um2 of standard cells

Repair after the tree ended at setup +0.03 ns and hold +0.04 ns, and legalization moved no cell more than
34 um (the free-register root buffer that moved 1.3 mm last time now stays in place). Global routing ended
with no overflow; Metal5 demand fell from 55,309 to 31,125 and TopMetal1 stood at 8.8% of its true capacity.
After repair on the router's parasitics, 22 diodes and 204 jumpers, setup was +0.03 ns and hold -0.01 ns.

Detailed route
--------------

The route converged in its own iterations: 7,536, 1,043, 652, 1 and 0 markers. The router then found 17 nets
over the antenna ratio, 21 diodes went in, and the route after them ended with 0 markers and no antenna
violation. The whole stage took 31 minutes, against 44 minutes and 665 markers before.

The final stage (OpenRCX) on the routed database gave setup +0.27 ns, hold -0.06 ns at fast (TNS -0.37 ns,
34 endpoints), and one slew miss, A_DIN[22] of g_macro[2] at 0.41 ns against 0.38, on 8,810,567 um2 of cells and
macros.

ECO on the routed database
--------------------------

Two whole sign-off runs were started on the way and stopped once the groups below had reported, since each
change of the ECO would change the layout again:

=================================  ==================================  ===================================
Item                               Routed database, no ECO             ECO with slew and hold repair only
=================================  ==================================  ===================================
setup, routing, antenna,           pass                                pass
crossings, gatesim
hold, fast                         -0.055 ns, 13 endpoints,            pass
                                   u_dump/integration_gray[0] to the
                                   scan input of u_spine/selected[32]
slew at SRAM inputs, slow          4 pins, worst A_DIN[22] of          B_ADDR[0] of g_macro[4] and [5],
                                   g_macro[4] 0.657 ns against 0.595   0.653 ns against 0.595
clock-pin slew, typical            not reached                         290.6 ps against 150 on
                                                                       u_spine/half_latest[164]/CLK
=================================  ==================================  ===================================

The two B_ADDR[0] pins hang on one sg13g2_buf_4 in the pair channel below, over 1.3 mm of wire, and the
register u_spine/half_latest[164] in the top pair channel hung on an upper tree net whose buffer stood 763 um
away.

The new stage flow/xeng_top/eco.tcl (`make eco-top`) works on the routed database in two sessions. The first
extracts the parasitics with OpenRCX and writes them out. The second reads them for both corners and then:

- moves each register whose clock buffer stands more than 500 um away to the nearest leaf net of the same
  clock (7 registers of u_spine, now 121 to 500 um from their buffers);
- sizes up to sg13g2_buf_8 every buffer of drive 4 or less that drives an SRAM input over more than 400 um,
  as the partition's ECO does (88 buffers);
- repairs slew with a 20% margin (4 buffers on 6 nets) and hold with 50 ps to spare (163 hold buffers);
- legalizes only the 255 new or resized cells, with every other cell locked, routes their 502 nets and the
  moved registers' clock nets again (1,341, 258, 218, 4 and 0 markers), and repairs the 3 nets then over the
  antenna ratio with 6 diodes (97, 6, 4 and 0 markers).

Extraction has a session of its own because OpenRCX reorders the stored wires. With extraction in the repair
session, the router refused stored wires at the off-grid pins of the SRAMs, the partitions and the ports as
non-orthogonal (DRT-1010), a few dozen nets at each try, and with those nets' wires taken off it reported
219,607 markers in its first iteration. The routed database read back alone routed with 10 markers in its first
iteration and no such error.

The stage took 26 minutes. The final stage then gave setup +0.26 ns and hold +0.04 ns on 8,812,913 um2 of cells
and macros, with one slew miss at the fast corner in the flow's own view (A_DIN[22] of g_macro[2], 0.40 ns
against 0.38), which sign-off does not report.

Synchronizers and scan chain 3
------------------------------

The stitching script keeps a synchronizer's second stage after its first, and finds first stages by the name
u_sync. Four synchronizers of the APB and configuration blocks were named u_*_sync, so chain 3 ended on one of
them, which sign-off's crossings check failed. They are now named u_sync_acknowledge, u_sync_loaded,
u_sync_request and u_sync_presetn. The floorplan check had passed that chain because it looked for the same
name and did not count a scan output as a load; it now takes any first stage whose name holds "sync" and counts
scan outputs. On the last pass's final top it fails, as it should:

.. code-block:: text

   FAIL scan/chain3/tail: last flop u_apb/u_acknowledge_sync/stage1$_DFF_PN0_
   FAIL scan/synchronizers: 3 of 22 first stages feed more than their second stage

On the new placement chain 3 ends on u_apb/held_median_step[4], and the new case
tests/cases/check_floorplan/synchronizer_tail.tcl makes `make check-floorplan-selftest` see scan/synchronizers
fail.

Gate-level simulation with start-up seed 1
------------------------------------------

The final netlist's bench failed with Verilator seed 1 in every test at the first clock edge (4.0 ns at the
8.0 ns period, 10.0 ns at 20 ns), not at 4 us as recorded before. Registers start from random values, and a
reset synchronizer whose output starts low sees no falling edge on rst_n, so the partition's registers take
their reset only at that first edge, where assertion hold_bank_free already judged their random state. The
testbench now turns the design's assertions on once the start-up reset has been held for 200 ns. The old
netlist's bench, rebuilt with that testbench, passed tests alignment, workload and resets with seed 1 (the
three that were run). The partition's sign-off, whose bench is the same testbench with the top's RTL, was run
again whole and gives SIGNOFF PASS (28 groups, figures in runs/signoff.csv).

Sign-off
--------

`signoff run signoff/xeng_top.toml -j 8 --record` on the final database after the ECO, its GDS and views ended
SIGNOFF PASS: 30 groups passed in both modes, in 44 minutes. signoff/pending then held only the rows of two
own checks, flat timing and idle power; both checks pass now, and the file is removed. The run's figures are
recorded in runs/signoff.csv.

=====================================  ==========================================================================
Item                                   Result
=====================================  ==========================================================================
setup                                  +0.062 ns at func/slow (u_dump/part_ready[1] to u_dump/integration[15]),
                                       +1.837 ns at typical, +2.792 ns at fast; shift +3.730 ns
hold                                   +0.048 ns at fast, +0.087 ns at typical, +0.166 ns at slow, both modes
slew, capacitance, clock-pin slew      pass in every mode and corner
routing, DRC, LVS, antennas            0 router markers; 0 deck markers (590 rules); LVS clean, 613,970
                                       instances, 27,854 nets and 311 ports compared; 0 antenna nets
crossings, structure, equivalence      pass
power, IR                              257.5 mW on test=workload at typical (221.8 mW of it the macros,
                                       partitions included); static drop 0.161% (1.93 mV) on VSS, 0.137% on VDD
gatesim, bench, coverage, mutants      pass (24 gate-level runs on the synthesized and final netlists)
=====================================  ==========================================================================

Sign-off's extraction (the OpenRCX rules with 12% more capacitance at slow) leaves setup 0.2 ns below the
flow's own figure on the same database; the own flat timing below reads +0.265 ns with the nominal rules.

Own checks
----------

Every own check was run on the final layouts of both levels, each with its self-test:

=====================================  ==========================================================================
Check                                  Result
=====================================  ==========================================================================
`make check-final`                     PASS, 33 items on the partition and 55 on the top, among them scan chain 3
                                       ending on u_apb/held_median_step[4]
`make check-floorplan-selftest`        PASS: the rotated macro, the stretched die and the synchronizer on a scan
                                       output each fail
`make scan-shift-part`,                PASS: 4 partition chains, and the top's chains of 928, 925, 925 and 124
`make scan-shift-top`                  flops with the 16 partition chains; self-test PASS
`make reset-x`                         PASS on the RTL of both levels and both final netlists; self-test PASS
`make flat-timing`                     PASS: func/slow setup +0.265 ns, fast hold +0.013 ns; shift +2.319 ns and
                                       +0.013 ns; partition alone +0.343 and +0.028 ns; self-test PASS
`make clock-tree`                      PASS: clk insertion 3.721 ns (4.5 ns budget), skew 0.586 ns, pclk 0.739 ns;
                                       1,023 hold buffers at the top, 2.12% of its cell area (0.60% over the
                                       chip); partition 2.739 ns and 0.31%; self-test PASS
`make idle-power`                      PASS: 11.4 mW idle against 265.8 mW at full load, 4.3%, with every cell
                                       output of both levels annotated; self-test PASS on both bad cases
=====================================  ==========================================================================

The idle-power check reads the final netlist now. OpenSTA's SAIF reader takes no flat name that holds the
hierarchy divider, so the cells with such names get their activity pin by pin, and the check fails if any level
has less than 99% of its cell outputs annotated.
