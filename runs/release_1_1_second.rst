Release 1.1, second candidate build
===================================

The first candidate run (run record Release 1.1 run) left four misses: one antenna gate at the top, +0.028 ns
of setup in the partition after the kit-update ECO, +0.012 ns of flat hold at fast across both levels, and a
tree stage 0.25 ns under global route at the top. Commit `9cbe0ee` changed the flow at the cause of each, and
`make signoff SIGNOFF_FLAGS=--release` was run once on a fresh clone of it, placed beside the locked limits'
source, with an empty build folder and HOME and eight flow threads, from 14:39. Sign-off's record group still
compared with the rows of the first candidate, so this build is a candidate as well. Its rows were recorded by
`signoff run ... --record` into runs/signoff.csv, one configuration at a time, while the build went on. The
top's sign-off then found one open net, which commit `ff31faf` mends. That commit has been run on this build
from the top's ECO to its GDS, not through the kit-update ECO.

Causes and fixes
----------------

Views without derates
~~~~~~~~~~~~~~~~~~~~~

The partition's hold at scan_in[4] read +0.0655 ns through its Liberty view and +0.012 ns in flat timing. We
timed the path inside the partition alone at fast and compared it with the view. The view's hold constraint for
scan_in[0], falling, is 0.88909 ns, which is exactly the capture clock latency (1.0955 ns), the library hold
(-0.0913 ns) and the data delay (0.1152 ns) without the constraints' derates. With them, the same check is
0.9496 ns. write_timing_model sets the derates aside, so every setup and hold constraint at the partition's
inputs read 5% of the internal latency and data delay short, while the top's derate still applies to the views'
clock-to-output arcs as to any cell. flow/view_checks.tcl measures each constraint again after the model is
written, with the derates in force, from the same terms as the model (data delay from the port, capture latency
and library margin at every path end), and writes it over the model's value. With the derates removed the
measurement reproduces the model within 0.00001 ns at every corner, which the script checks each time. All 466
constraints of each view changed, hold by 0.05 to 0.08 ns at fast and setup by up to 0.34 ns at slow (scan_en).
The top's floorplan now hashes the partition's views, so new views rebuild the top.

With the new views the top's tree stage ended with 634 hold buffers (1.35% of the top's cell area), and the
final top holds 924 (1.93%, 0.51% of the chip's). Flat hold at fast across both levels rose from +0.012 to
+0.039 ns.

Antennas
~~~~~~~~

The kit's deck, counted strictly, credits a driver's diffusion only on the layers through which the driver
already joins the gate. OpenROAD credits it on every layer, and so allowed u_spine/selected[265] D a ratio of
15,172 where the deck allowed 200. Every gate on a signal net without a diode whose cumulative Metal1 to Metal5
ratio, as OpenROAD counts it, exceeds 150 now gets a diode beside it (protect_far_gates in
flow/route_steps.tcl), whatever its driver, at global route, after detailed route and in the kit-update ECO.
The procedure reads OpenROAD's verbose antenna report of the same session; it took 29 s on the first
candidate's routed top.

========================================  ===========  ===========
Diodes beside gates far from the driver   xeng_part    xeng_top
========================================  ===========  ===========
Global route                              660          1,323
After detailed route                      15           22
Frozen ECO                                0            0
Kit-update ECO                            7            3
========================================  ===========  ===========

Clock nets are left out, so that no buffer goes into the tree to make room; 7 clock nets of the top read over
150 in OpenROAD's count after the ECO and have no diode. The stricter antenna check then found no marker at
either level, frozen and after the kit-update ECO.

Margins
~~~~~~~

Flat timing reads the partition's scan hops 10 to 15 ps under the partition's own sign-off (beat_data[71] to
u_window.base[0] SCD: +0.013 ns in the partition's flat check and +0.017 ns across both levels, against
+0.028 ns in sign-off). The partition now repairs hold at global route with 70 ps to spare instead of 40, and its
kit-update ECO aims at 50 ps of hold on its own timing. Its worst internal hold path rose to +0.050 ns.

The kit-update ECO may buffer in every round (sizing alone if RSZ-0074 stops it), judges the fourth round's
result in a fifth extraction, and takes the round whose result scored best on its verdict. The top's verdict
reads flat timing of the paths that cross the partition boundary, which every flat timing session now reports
apart (crossing_setup_wns and crossing_hold_wns in result.txt), so a partition-internal path no longer drives
the top's margins. Both ECOs ended after one round: the partition at +0.0516 / +0.0561 ns, the top with flat
timing of +0.052 ns of setup (inside partition 1, as the partition's own) and +0.036 ns of hold.

Tree stage
~~~~~~~~~~

The repair after the tree (flow/cts_repair.tcl) now runs repair_design ahead of timing repair. It buffered 19
nets for slew at the top, and the tree stage read -0.03 ns against -0.01 ns at global route (first candidate:
-0.24 and +0.01 ns).

Open net
~~~~~~~~

The top's sign-off failed its parasitics group on sram_tie_net_184: the router joined the wire to A_BIST_DIN[0]
of u_corner_turn/g_macro[3] to the middle of another Metal2 segment of the net, and OpenRCX left that SRAM input
on a node of its own. The flow's own extraction of the routed top shows the same open, and the top's flat
timing and clock-tree checks failed on it as an unannotated net. LVS passed, so the layout is joined; the fault
is in the extracted network. We routed the net again in a trial, then again with its tie cell moved two sites:
both gave the same route and the same open. Commit `ff31faf` gives every load that report_parasitic_annotation
lists under a partly annotated driver a net of its own (a new tie cell, or a buffer for any other driver), in
the top's ECO and in each kit-update round. On this build's routed top a trial left no partly annotated net,
after an incremental route with 0 violations. `make final-top gds-top` of `ff31faf` on this build then ran the
top's ECO again (156 cells new or resized, one open load moved to a tie cell of its own), and `signoff run
signoff/xeng_top.toml --only parasitics,routing` on its result passed both groups, with 2.2499e6 um of wire
against 2.2498e6 um in the recorded row. `--only slack,electrical,antenna` passed too, at +0.0735 / +0.0445 ns
(recorded: +0.0735 / +0.0445 ns). A partition has no such step, since its ECO reads no extraction.

The run
-------

==========================================  =====
Stage                                       End
==========================================  =====
xeng_part global route                      14:46
xeng_part detailed route                    15:04
xeng_part final, GDS and views              15:21
xeng_top tree                               15:34
xeng_top global route                       15:37
xeng_top detailed route                     16:08
xeng_top ECO                                16:27
xeng_top final, GDS and views               16:32
xeng_part kit-update ECO, one round         16:08
xeng_part kit-update final and views        16:13
xeng_top kit-update ECO, one round          17:17
xeng_top kit-update final and views         17:23
==========================================  =====

Writing the partition's views now takes about 3 minutes a corner, of which the derated measurement takes about
45 s.

Sign-off, with the release bars:

- xeng_part: every group passed but record, whose rows were the first candidate's. Setup +0.166 ns, hold
  +0.027 ns (scan_in[1], an input under its port budget), 53.4 mW. The `--record` run gave SIGNOFF PASS, 29
  groups.
- xeng_top: 28 groups passed; parasitics failed on the open net above, record on the old rows and levels with
  the partition's record. Setup +0.073 ns, hold +0.045 ns, 255.8 mW. Its `--record` run failed parasitics only.
- xeng_part after the kit-update ECO: every group passed but record. Setup +0.052 ns, hold +0.056 ns, 54.7 mW.
  The `--record` run gave SIGNOFF PASS, 30 groups.
- xeng_top after the kit-update ECO: 29 groups passed; parasitics failed on the same net, which the ECO did not
  touch, with record and levels. Setup +0.142 ns, hold +0.036 ns, 261.7 mW. Its `--record` run failed
  parasitics only.

Own checks:

- Partition, frozen: scan shift (4 chains), flat timing (+0.437 / +0.026 ns), clock tree (2.743 ns, skew 0.256
  ns), the stricter antenna check (0 markers) and the self-tests passed.
- Partition after the ECO: the derived views' test, scan shift, flat timing (+0.052 / +0.056 ns), clock tree
  (2.868 ns, skew 0.345 ns) and the stricter antenna check (0 markers) passed.
- Top, frozen: the stricter antenna check (0 markers), scan shift (20 chains), four-state reset, idle power
  (4.4%) and their self-tests passed. Flat timing across both levels read +0.251 ns of setup and +0.039 ns of
  hold, and the clock tree 3.739 ns of insertion and 0.595 ns of skew (hold buffers 0.51% of the chip's cell
  area), but both checks failed on the one unannotated net.
- Top after the ECO: the stricter antenna check (0 markers), the banned-cell check, the floorplan check against
  the frozen layout, scan shift, four-state reset, idle power (4.3%) and the self-tests passed. Flat timing read
  +0.052 / +0.036 ns and the clock tree 3.920 ns of insertion and 0.673 ns of skew (hold buffers 0.55% of the
  chip), and both failed on the unannotated net.

Clock wire of the final top by layer (`flow/clock_layers.tcl`), in um: Metal2 27,103, Metal3 21,387, Metal4
36,760, Metal5 28,573, TopMetal1 746. 21 nets that drive no register keep 20 to 54 um on Metal2 and Metal3 where
the router reaches their pins (first candidate: 28 nets, 20 to 56 um).

Worst paths
-----------

Five worst setup paths at slow and hold paths at fast, func mode, from sign-off's reports:

================================  ========  =================================================================
Configuration, check              Slack     Path
================================  ========  =================================================================
xeng_part, setup                  +0.166    g_lane[0].u_lane.weighted_start to u_preacc.hold[0][35]
                                  +0.175    g_lane[0].u_lane.weighted_start to u_preacc.ring[1][149]
                                  +0.203    u_acc.capture_first to u_acc.total_imag[30]
                                  +0.205    u_acc.capture_first to u_acc.total_imag[29]
                                  +0.232    g_lane[0].u_lane.weighted_start to u_preacc.ring[1][206]
xeng_part, hold                   +0.027    scan_in[1] to g_lane[2].u_lane.product_real[8]
                                  +0.045    scan_in[0] to g_lane[2].u_lane.weighted_imag[6]
                                  +0.050    beat_data[55] to u_window.slot_data[1][55]
                                  +0.051    beat_data[55] to u_window.slot_data[0][55]
                                  +0.055    beat_data[71] to u_window.base[0]
xeng_part after ECO, setup        +0.052    g_lane[2].u_lane.weighted_start to u_preacc.ring[1][321]
                                  +0.061    g_lane[0].u_lane.weighted_start to u_preacc.ring[1][206]
                                  +0.081    g_lane[2].u_lane.weighted_start to u_preacc.ring[1][320]
                                  +0.083    g_lane[2].u_lane.weighted_start to u_preacc.hold[3][36]
                                  +0.091    g_lane[2].u_lane.weighted_start to u_preacc.hold[3][35]
xeng_part after ECO, hold         +0.056    beat_data[52] to u_window.slot_data[0][52]
                                  +0.057    dump_ready to u_dump_queue.dump_valid
                                  +0.058    beat_data[52] to u_window.slot_data[1][52]
                                  +0.061    beat_data[15] to u_window.slot_data[0][15]
                                  +0.061    beat_data[45] to u_window.slot_data[0][45]
xeng_top, setup                   +0.074    dump_ready to u_dump/dump_data[11]
                                  +0.084    dump_ready to u_dump/dump_data[6]
                                  +0.092    dump_ready to u_dump/dump_data[21]
                                  +0.093    dump_ready to u_dump/dump_data[9]
                                  +0.095    dump_ready to u_dump/dump_data[10]
xeng_top, hold                    +0.045    u_config/staged_length[3] to u_input/bank_length[3]
                                  +0.045    u_config/threshold[7] to u_blank/threshold_held[5]
                                  +0.046    u_config/mad_step[6] to u_blank/mad_step_held[4]
                                  +0.046    u_config/mad_step[5] to u_blank/mad_step_held[3]
                                  +0.049    u_input/port_data[43] to u_input/entry[1][37]
xeng_top after ECO, setup         +0.142    u_dump/part_ready[1] to u_dump/integration[15]
                                  +0.275    u_dump/part_ready[1] to u_dump/integration[14]
                                  +0.317    u_dump/dump_data[114] to u_dump/integration_gray[14]
                                  +0.350    u_dump/dump_data[114] to u_dump/integration_gray[15]
                                  +0.367    dump_ready to u_dump/dump_data[11]
xeng_top after ECO, hold          +0.036    u_dump/integration_gray[15] to u_sched/length_held[5]
                                  +0.041    u_dump/integration_gray[6] to u_spine/selected[3]
                                  +0.041    u_dump/integration_gray[10] to u_spine/spine_data[93]
                                  +0.042    u_blank/product_high3[23] to u_spine/valid[1]
                                  +0.043    u_dump/integration_gray[13] to u_spine/selected[93]
================================  ========  =================================================================

What would be tried next
------------------------

- Partition: after the kit update the lanes' weighted_start flags to the preaccumulator stay the worst setup
  paths (+0.052 ns). In the first candidate such a path ran through repeaters on a long wire and then a chain of
  nand2_1 to nand4_1 gates, of which nand3 and nand4 have no larger drive in the kit. A copy of the flag
  register beside the preaccumulator would take the long wire off the chain.
- Top: the dump_ready input to the 128 dump_data enables (+0.074 ns), whose budget leaves 3.8 ns of the period
  outside the block. A buffer tree placed beside u_dump before global route would shorten them.
- Open nets in a partition: its ECO reads no extraction, so an open net there would reach sign-off.

What failed or was not checked
------------------------------

- Sign-off's record group, at every configuration, on the first candidate's rows, and the top's levels group.
- The top's parasitics group, flat timing and clock-tree checks, on the open net that `ff31faf` mends. That
  commit has been run from the top's ECO to its GDS, where parasitics, routing, slack, electrical and antenna
  passed; the kit-update ECO with it, the other groups and the own checks have not been run.
- 21 top clock nets below their range at their pins.
