Release 1.1 run
===============

This is the record of the first candidate run. Its misses were fixed at their causes and a second candidate
build followed (run record Release 1.1, second candidate build).

`make signoff SIGNOFF_FLAGS=--release` was started once on a fresh clone of commit `c1f0913`, the release 1.1
flow, placed where sign-off finds the locked limits' source, with an empty build folder (linked to a new folder
under /var/cache), an empty HOME and eight flow threads, at 09:24:17. It is a candidate run, not the release:
runs/signoff.csv at that commit still held the figures of the release 1.0 layouts, so sign-off's record group
failed wherever the new layouts moved a figure by more than 2%, and the top's levels group failed with the
partition's verdict. Every other group of both frozen levels passed. The rows of runs/signoff.csv were then
written again by `signoff run ... --record` on this run's build, one configuration at a time, and release 1.1
is due from one run of the commit that carries them.

What changed since release 1.0
------------------------------

The RTL, the outline, the pins and the macros are those of release 1.0. The flow changed in four places, each
for a weakness of the release 1.0 hand-off.

Antennas
~~~~~~~~

Release 1.0 cleared the stricter antenna check at the top only through a separate ECO stage, which mended gates
named in a committed list written from one build's report and keyed to one DEF. The gates it named had three
causes:

- A top wire of any length ends at a partition input buffer, which the partition cannot see when it is hardened
  (322.5 at u_part2's input buffer behind scan_in[1]). Each partition now puts a diode on the net of every input
  port that is not a clock, beside the load nearest to the port (117 diodes).
- OpenROAD's repair judges the ratio without counting a diode only from the layer where it joins, as the kit's
  deck does, so a gate that its check passed read 200.4 in the deck (u_spine/wire12693). `repair_antennas` now
  keeps a 30% ratio margin at global route, once more after detailed route, and in the kit-update ECO's passes.
- A net at the kit's fanout limit of 8 cannot take a diode, since a diode counts as a load; 154 SRAM inputs at
  the top had none. Before the diode pass, such a net now gets room: the gate and the load nearest to it move
  behind a sg13g2_buf_4 beside the gate, and the diode goes on the long net at the buffer's input. On the release
  1.0 tree this took 86 buffers beside SRAM inputs and 11 on partition nets at the top, and none in the partition.

A diode that `repair_antennas` puts on a full net is still taken out again and its gate split off by a
sg13g2_buf_8, since the router's repair knows no load limit; one procedure now does this at global route, after
detailed route and in the ECO. The antenna ECO stage, its list, its generator and its self-test are gone.

In the candidate run the diode passes and repairs placed:

=====================================  ================  ================
Diodes and buffers                     xeng_part         xeng_top
=====================================  ================  ================
Diodes at input ports                  117               in the partitions
Diodes on partition nets, top          not applicable    662
Diodes beside SRAM inputs              96                564
Buffers making room for a diode        0                 95
repair_antennas at global route        5                 20
repair_antennas after detailed route   1                 27
repair_antennas in the top's ECO       not applicable    1
=====================================  ================  ================

No diode overloaded a net, so no gate was split off, and the top's kit-update rounds placed no diode.

The stricter antenna check found no marker in the partition, frozen and after its ECO. At the frozen top it
marked one gate, u_spine/selected[265] D at 202.0 (rule Ant.b_Metal4), the end of a two-pin net from
u_spine/_4772_ (sg13g2_nand2b_1) 257 um away whose long run is on Metal4. OpenROAD's check reads a cumulative
ratio of 228 on Metal4 there and allows 15,172, since it counts the driver's diffusion on that layer; the kit's
deck counts the diffusion only from the layer where it joins and allows 200. No margin on OpenROAD's ratio reaches
such a net, and the diode passes cover only SRAM inputs, partition nets and input ports. Release 1.0 mended a
gate of the same kind (u_spine/wire12693, 472 um from its driver) in its antenna ECO stage. Two ways are left:
a diode beside every gate that stands far from its driver (4,914 loads lie more than 150 um from their driver at
the top, 3,448 in the partition), or a mending stage that reads the stricter check's report made in the same
build. Neither has been run.

Timing after the kit update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 left +0.001 ns of flat setup at slow in func after the kit-update ECO, where sign-off, with the
partitions timed by their Liberty views, read +0.027 ns. The worst flat path started inside partition 0 at
u_part0/u_dump_queue.dump_data[98], left it through its output buffer output15066 and port dump_data[98], and
ended at u_dump/integration[15] at the top, through a sg13g2_nand2_1 (u_dump/_2768_) driving 127 fF at 1.18 ns of
slew and three sg13g2_nand4_1 with 0.4 to 1.2 ns of slew.

The 26 ps were in the partition's clock-to-output arc. Its Liberty view has arcs indexed by output load only, and
they were written with an ideal edge at the clk pin, since the constraints' driving cell is left out when the
view is written. At the top the partition's clk pin sees 0.059 ns of slew at slow, which slows the first clock
buffers inside the partition. The arc from clk to dump_data[98] read 3.330 ns in sign-off, flat timing about
3.356 ns over the same stretch. The views are now written with the slew that the top's partition clock leaves
give the pin at each corner (0.060, 0.035 and 0.022 ns at slow, typical and fast), which moves that arc by 35 ps
on the release 1.0 partition, and the frozen views now read the extraction scaled per corner, as sign-off and
the kit-update views do.

The ECO also judges what flat timing judges. Each round after the first times the last result on its own
extraction and, at the top, runs the flat timing sessions on the round's netlist and SPEF with the partition's ECO
netlist and SPEF. eco/round_verdict.tcl repairs again while flat setup is under 0.05 ns or flat hold under
0.035 ns at the top (setup under 0.05 ns on the partition's own timing), with margins that cover the target and
the difference between the two timings. The first round repairs setup with a 0.1 ns margin and may buffer, as
sizing alone stopped at +0.045 ns on the release 1.0 database (two gates resized).

In the candidate run the partition's kit-update ECO went through all four rounds. Round 1 swapped 5,504 banned
cells and repaired to +0.099 ns on its own timing; the extraction of its result read +0.034 ns, and rounds 2 to 4
started from +0.034, +0.020 and +0.031 ns. From round 2 on, the repair only swapped pins and sized, and what it
read on its own timing as +0.08 to +0.10 ns was gone again on the next extraction: a pin swap leaves the swapped
nets without their extracted parasitics, and the repair then times them on estimates. The final stage took round
4, the last that repaired, at +0.03 ns. The worst paths start at g_lane[0].u_lane.weighted_start, a lane's start
flag that fans out to its preaccumulator's ring and hold registers (u_preacc.ring[1][321], u_preacc.hold[0][35]).
The partition after its ECO signed off at +0.028 ns of setup and +0.037 ns of hold (release 1.0: +0.058 and
+0.032 ns), and its flat check reads the same +0.028 ns.

At the top, round 1 repaired to +0.125 ns on the top's own timing. Flat timing of its result read +0.028 ns, on a
path inside partition 0 (g_lane[2].u_lane.weighted_start to u_preacc.ring[1][321]), and +0.013 ns of hold at
fast, from the top's scan_in[4] port to u_part0/g_lane[2].u_lane.weighted_imag[6] SCD. The verdict cannot tell
such paths from the top's: it asked rounds 2 to 4 for setup margins of 0.167, 0.2 and 0.2 ns and hold margins of
0.074, 0.099 and 0.099 ns, which the top's own timing already met at +0.125 and +0.179 ns, and the rounds sized
and buffered the top for nothing that flat timing could see. Paths inside a partition are the partition ECO's, so
the verdict must leave them out. Round 4's result, which the final stage took, reads +0.21 ns of setup and
+0.08 ns of hold on the top's own timing; the four rounds added 308 sg13g2_buf_2 and one sg13g2_buf_8 and
placed no antenna diode. Flat timing of rounds 2 to 4 stayed at +0.028 ns of setup and +0.013 ns of hold.

Frozen, flat timing across both levels reads +0.214 ns of setup (release 1.0: +0.282 ns) and +0.012 ns of hold at
fast (+0.037 ns). The worst hold path is the one above, from scan_in[4] into partition 0, where the top's
sign-off, timing the partition by its views, reads at least +0.042 ns, and the top's ECO rounds, repairing hold
with a 0.1 ns margin on the views, did not touch it. So the views read that hold some 0.09 ns or more above flat
timing. A likely cause, not yet checked: the constraints derate late cells and wires by 1.05 and early ones by
0.95, and at the top the derate applies to the view's clock-to-output arcs as to any cell, but not to its setup and
hold checks at the inputs, which carry the partition's internal clock latency of about 2.6 ns without it.

Clock wiring
~~~~~~~~~~~~

The top's tree was built with Metal5's wire model, repaired with Metal4's and routed on a Metal5 to TopMetal1
range, which the global router left on 155 clock nets (clknet_0_clk, u_corner_turn/sram_clock14715 and the
partition trunk among them, up to 1.5 mm each on Metal4). The router holds a clock net to the clock range only
when none of its loads is a register, gate or macro clock pin, and its extra iterations against overflow take
nets out of their range. The partitions' abstracts block TopMetal1 over the whole stack and the strips beside it
hold the grid's TopMetal1 straps, so TopMetal1, then the clock's one vertical layer, overflowed and the trunks
went down to Metal4. The top's clock range now starts at Metal4, and each level has one clock wire model from the
layers that its clock nets take (partition Metal4 and Metal5, top Metal5 and Metal4), set at tree build, at the
repair after the tree and at routing. A global-route trial on the release 1.0 tree with these rules put
clknet_0_clk on Metal4 and Metal5, with Metal2 and Metal3 only at its three pins, with no overflow.

Clock wire on each layer of the final databases (`make clock-layers-top`, `make clock-layers-part`), in um:

===========  ===============  ===============  ===============
Layer        xeng_top, 1.0    xeng_top, 1.1    xeng_part, 1.1
===========  ===============  ===============  ===============
Metal2       26,820           25,994           1,189
Metal3       21,846           20,834           1,628
Metal4       23,856           39,157           4,740
Metal5       34,679           30,864           7,593
TopMetal1    16,866           864              0
===========  ===============  ===============  ===============

Of the top's 788 clock nets, 28 that drive no register, gate or macro clock pin have 20 to 56 um on Metal2 and
Metal3, where the detailed router reaches their pins (clock_root_wire14743 56 um, clock_split_wire14718 54 um);
in release 1.0, 43 such nets had more than 20 um below Metal4 and 155 more than 20 um below Metal5, up to
1,474 um. In the partition 10 nets have 20 to 54 um there. The clock nets with a register, gate or macro clock
pin among their loads share the signal layers by the router's rule.

The top's tree stage read -0.24 ns of setup after its repair, and global route +0.01 ns (release 1.0: -0.56 and
+0.03 ns); the partition's read +0.06 and +0.05 ns. The top's remaining 0.25 ns are not the clock's: the tree
stage's worst path is the dump_ready input to u_dump/integration_gray[12], through a sg13g2_buf_16 that drives
a long wire with 1.58 ns of delay on placement parasitics. The repair after the tree runs no repair_design, and
the global route step's repair_design mends that wire.

Scripts
~~~~~~~

flow/common.tcl holds what the frozen flow and the kit-update ECO both load (libraries, constraints, SPEF copies,
the final database and its reports, the cells left out). flow/route_steps.tcl holds the global-route step of both
levels, the SRAM-input walk, splitting loads off a net, the nearest input of a net, legalizing changed cells (now
also for the partition's ECO) and antenna repair within the fanout limit. eco/eco.mk writes the level rules of the
kit-update ECO from one template, and the flat timing and clock tree verdicts share their session loop. Comments
give reasons instead of run history. On copies of the release 1.0 databases the moved code gave byte-identical
final databases, netlists, views and reports.

`duplicates` over flow/, eco/ and checks/ still lists these pairs, each left for the reason given:

- The two tree scripts open the placed database with the same wire model and cells before building different
  trees.
- The partition's and the top's stage rules in flow/flow.mk, and the two ORFS configurations, name each level's
  own scripts, logs and settings; ORFS reads one configuration a design.
- The two floorplan scripts set pins and layers with the same commands on different values.
- The two reset testbenches share their port lists and clock generators; each keeps its generator so that the
  top's two clocks keep their order.
- Parser functions of eco/derive_views.py and checks/idle_power/liberty_models.py match in shape only.

The run
-------

Stage ends, from the stamps that each stage leaves (the partition's and the top's flows on eight threads, the
partition's kit-update ECO on four beside the top's flow, the top's on eight):

======================================  =====
Stage                                   End
======================================  =====
xeng_part global route                  09:33
xeng_part detailed route                09:50
xeng_part final, GDS and views          09:58
xeng_top tree                           10:07
xeng_top global route                   10:08
xeng_top detailed route                 10:34
xeng_top ECO                            10:57
xeng_top final, GDS and views           10:59
xeng_part kit-update ECO, four rounds   11:31
xeng_part kit-update final and views    11:34
xeng_top kit-update ECO, round 1        11:54
xeng_top kit-update ECO, rounds 2 to 4  12:15, 12:33, 12:50
xeng_top kit-update final and views     12:52
xeng_top kit-update sign-off            13:36
======================================  =====

Sign-off, with the release bars, ended at 10:20 (partition), 11:45 (top), 11:59 (partition after the ECO) and
13:36 (top after the ECO):

- xeng_part: every group passed but record, whose excepted_endpoints read 164 against the 160 of the release 1.0
  row. `signoff run signoff/xeng_part.toml --record` on the same build then gave SIGNOFF PASS (29 passed).
- xeng_top: every group passed but record (cell area 429,227 against 438,007 um2, wire length 2,266,653 against
  2,324,950 um, excepted endpoints 854 against 858) and levels, which read the partition's FAIL. The `--record`
  run gave SIGNOFF PASS (30 passed), its levels group reading the partition's record run.
- xeng_part after the kit-update ECO: every group passed but record (excepted_endpoints 164 against 160). The
  `--record` run gave SIGNOFF PASS (30 passed).
- xeng_top after the kit-update ECO: every group passed but record (setup slack +0.211 against +0.027 ns, wire
  length 2,273,739 against 2,325,884 um, excepted endpoints 854 against 858) and levels, with setup +0.211 ns,
  hold +0.061 ns, 262.9 mW and 0.16% of IR drop. The `--record` run gave SIGNOFF PASS (31 passed).

Own checks, frozen: scan shift (the partition's 4 chains of 1,002/1,002/1,002/1,000 and the top's 20), four-state
reset, idle power (4.3%, 11.5 of 265.0 mW), the floorplan check, flat timing of the partition (+0.473 / +0.013 ns)
and across both levels (+0.214 / +0.012 ns), the clock trees (partition 2.735 ns, skew 0.248 ns; top 3.771 ns,
skew 0.554 ns, pclk 0.834 ns) and every self-test passed. The stricter antenna check passed the partition and
failed the top on the one gate above. After the partition's ECO its scan shift, flat timing (+0.028 / +0.037 ns),
clock tree (2.859 ns, skew 0.335 ns), stricter antenna check (0 markers) and the derived views' test passed.
After the top's ECO the stricter antenna check failed on the same gate at 202.0; its flat timing, clock tree,
scan shift, reset, idle power and banned-cell checks had not ended when this record was written.

Worst paths
-----------

The five worst paths of each configuration in func mode, from sign-off's reports (slack in ns). Shift mode's worst
setup paths are the reset recoveries, with more than 2.7 ns at the top and 4.28 ns in the partition, and its
worst hold paths are the same as func's.

xeng_part, func, setup at slow::

    +0.2047  g_lane[0].u_lane.weighted_start$_DFF_P_ -> u_preacc.hold[0][35]$_DFFE_PP_
    +0.2048  u_acc.capture_first$_DFF_P_ -> u_acc.total_imag[29]$_DFF_P_
    +0.2132  g_lane[0].u_lane.weighted_start$_DFF_P_ -> u_preacc.ring[1][149]$_DFFE_PP_
    +0.2314  u_acc.capture_first$_DFF_P_ -> u_acc.total_imag[30]$_DFF_P_
    +0.2454  g_lane[0].u_lane.weighted_start$_DFF_P_ -> u_preacc.hold[1][36]$_DFFE_PP_

xeng_part, func, hold at fast::

    +0.0279  scan_in[1] -> g_lane[2].u_lane.product_real[8]$_DFF_P_
    +0.0280  beat_data[71]$_DFF_P_ -> u_window.base[0]$_DFFE_PN1P_
    +0.0293  beat_data[71]$_DFF_P_ -> u_window.slot_data[0][71]$_DFFE_PP_
    +0.0348  beat_data[40]$_DFF_P_ -> u_window.slot_data[1][40]$_DFFE_PP_
    +0.0362  beat_data[28]$_DFF_P_ -> u_window.slot_data[1][28]$_DFFE_PP_

xeng_top, func, setup at slow::

    +0.0361  dump_ready -> u_dump/dump_data[41]$_DFFE_PP_
    +0.0419  dump_ready -> u_dump/dump_data[44]$_DFFE_PP_
    +0.0452  dump_ready -> u_dump/dump_data[53]$_DFFE_PP_
    +0.0455  dump_ready -> u_dump/dump_data[30]$_DFFE_PP_
    +0.0489  dump_ready -> u_dump/dump_data[9]$_DFFE_PP_

xeng_top, func, hold at fast::

    +0.0418  u_dump/integration_gray[1]$_DFFE_PN0P_ -> u_spine/selected[73]$_DFF_P_
    +0.0421  u_blank/median2[4]$_DFF_P_ -> u_input/port_data[39]$_DFF_P_
    +0.0422  sample_data[13] -> u_input/port_data[13]$_DFF_P_
    +0.0444  sample_data[2] -> u_input/port_data[2]$_DFF_P_
    +0.0447  u_blank/product_high3[38]$_DFF_P_ -> u_spine/spine_data[163]$_DFF_P_

xeng_part after the kit-update ECO, func, setup at slow::

    +0.0281  g_lane[2].u_lane.weighted_start$_DFF_P_ -> u_preacc.ring[1][321]$_DFFE_PP_
    +0.0601  g_lane[2].u_lane.weighted_start$_DFF_P_ -> u_preacc.hold[3][36]$_DFFE_PP_
    +0.0734  g_lane[0].u_lane.weighted_start$_DFF_P_ -> u_preacc.ring[1][206]$_DFFE_PP_
    +0.0736  g_lane[0].u_lane.weighted_start$_DFF_P_ -> u_preacc.ring[1][149]$_DFFE_PP_
    +0.0741  g_lane[0].u_lane.weighted_start$_DFF_P_ -> u_preacc.hold[0][35]$_DFFE_PP_

xeng_part after the kit-update ECO, func, hold at fast::

    +0.0373  beat_data[91]$_DFF_P_ -> u_window.slot_data[0][72]$_DFFE_PP_
    +0.0390  beat_data[63]$_DFF_P_ -> u_window.slot_data[0][63]$_DFFE_PP_
    +0.0411  beat_data[32]$_DFF_P_ -> u_window.slot_data[0][32]$_DFFE_PP_
    +0.0411  beat_data[81]$_DFF_P_ -> g_lane[4].u_lane.row_operand[10]$_DFF_P_
    +0.0412  beat_data[95]$_DFF_P_ -> u_window.slot_data[1][64]$_DFFE_PP_

xeng_top after the kit-update ECO, func, setup at slow::

    +0.2113  u_dump/part_ready[0]$_DFF_PN0_ -> u_dump/integration[15]$_DFF_PN0_
    +0.3144  u_dump/part_ready[0]$_DFF_PN0_ -> u_dump/integration[14]$_DFF_PN0_
    +0.3297  u_dump/dump_data[112]$_DFFE_PP_ -> u_dump/integration_gray[13]$_DFFE_PN0P_
    +0.3757  u_dump/dump_data[112]$_DFFE_PP_ -> u_dump/integration_gray[15]$_DFFE_PN0P_
    +0.4150  u_dump/part_ready[0]$_DFF_PN0_ -> u_dump/integration[13]$_DFF_PN0_

xeng_top after the kit-update ECO, func, hold at fast::

    +0.0611  sample_data[1] -> u_input/port_data[1]$_DFF_P_
    +0.0655  scan_in[4] -> u_part0
    +0.0722  sample_data[45] -> u_input/port_data[45]$_DFF_P_
    +0.0744  sample_data[47] -> u_input/port_data[47]$_DFF_P_
    +0.0746  sample_data[36] -> u_input/port_data[36]$_DFF_P_

Sign-off reads the scan_in[4] path into partition 0 at +0.0655 ns on the partition's view, where flat timing of
the round 4 start read +0.013 ns.

Release 1.0 against the candidate run
-------------------------------------

Where a cell holds two figures, the first is the frozen design's and the second the one after the kit-update
ECO. The README's targets table gives the same figures.

.. list-table::
   :header-rows: 1
   :widths: 22 20 29 29

   * - Target
     - Limit
     - Release 1.0
     - Release 1.1 candidate
   * - Lanes per partition
     - 6 or 8, nearest 15,000 instances
     - 6 (25,316 cells less buffers, 27,760 at 8)
     - same RTL
   * - Throughput, vector_cycles x lanes
     - at most 144
     - 24 x 6 = 144
     - 24 x 6 = 144
   * - One-block-set integrations
     - paced by the dump port
     - 1,728 cycles a block-set
     - 1,728 cycles
   * - Line and branch coverage
     - 90% each
     - top 100% and 99.6%, partition 100% and 98.9%
     - the same
   * - Mutants
     - 85% of 30, 70% of 20 control
     - partition 96.7% and 95%, top 26 of 30 and 18 of 20
     - the same
   * - Partition sign-off, both modes
     - SIGNOFF PASS
     - PASS, 30 groups; PASS, 31 groups
     - every group but record; after `--record` PASS, 29 groups; kit-update after `--record` PASS, 30 groups
   * - Partition setup / hold
     - at least 0
     - +0.181 / +0.018 ns; +0.058 / +0.032 ns
     - +0.205 / +0.028 ns; +0.028 / +0.037 ns
   * - Partition power, static IR drop
     - IR drop 0.5% of the 2%
     - 53.5 mW, 0.11%; 54.7 mW, 0.11%
     - 53.4 mW, 0.11%; 54.6 mW, 0.11%
   * - Partition DRC, LVS, antennas
     - clean
     - 0 markers, pass, 0; the same
     - the same
   * - Top sign-off, both modes
     - SIGNOFF PASS
     - PASS, 31 groups; PASS, 32 groups
     - every group but record and levels; after `--record` PASS, 30 groups; kit-update every group but record and levels; after `--record` PASS, 31 groups
   * - Top setup / hold
     - at least 0
     - +0.108 / +0.045 ns; +0.027 / +0.035 ns
     - +0.036 / +0.042 ns; +0.211 / +0.061 ns
   * - Top power, static IR drop
     - IR drop 1.5% of the 2%
     - 257.3 mW, 0.13%; 263.1 mW, 0.14%
     - 257.0 mW (221.3 mW macros), 0.17%; 262.9 mW, 0.16%
   * - Top DRC, LVS, antennas
     - clean
     - 0 markers, pass, 0; the same
     - 0 markers, pass, 0; the same
   * - Antennas, stricter diode count
     - no gate over 200
     - 0 at both levels, top after the antenna ECO stage; the same
     - partition 0, top 1 gate at 202.0; the same
   * - Partition flat timing, setup / hold
     - no negative slack
     - +0.466 / +0.027 ns; +0.058 / +0.032 ns
     - +0.473 / +0.013 ns; +0.028 / +0.037 ns
   * - Flat timing across both levels
     - no negative slack
     - +0.282 / +0.037 ns; +0.001 / +0.035 ns
     - +0.214 / +0.012 ns; not finished at this writing
   * - Partition insertion and skew
     - insertion at most 5.1 ns
     - 2.737 ns, 0.183 ns; 2.864 ns, 0.235 ns
     - 2.735 ns, 0.248 ns; 2.859 ns, 0.335 ns
   * - Top clock tree, clk
     - insertion at most 4.5 ns (5.1 ns with the partition)
     - 3.701 ns, skew 0.587 ns; 3.862 ns, skew 0.653 ns
     - 3.771 ns, skew 0.554 ns; not finished at this writing
   * - Hold buffers, chip
     - under 10% of cell area
     - 0.57%; 0.57%
     - 0.31%; not finished at this writing
   * - Top clock wire below Metal4
     - clock range Metal4 to TopMetal1
     - 155 nets over 20 um below the then Metal5 range, up to 1,474 um
     - 28 nets with 20 to 56 um at their pins
   * - Scan shift
     - every chain shifts
     - 20 chains; the same
     - 20 chains; the partition's 4, the top's not finished at this writing
   * - Four-state reset
     - no control output unknown after reset
     - pass; pass
     - pass; not finished at this writing
   * - Idle standard-cell power
     - at most 15% of full load
     - 4.3%; 4.3%
     - 4.3% (11.5 of 265.0 mW); not finished at this writing
   * - Floorplan check, final layouts
     - as planned; after the ECO, every macro and pin as frozen
     - every item at both levels; the same
     - every item at both levels; not finished at this writing
   * - Die aspect, channels, starting utilization
     - 1.6:1, at most 40 um, 52%
     - 1.600, 39.90 um, 52.2%
     - unchanged
   * - Clock-path slew
     - only where the SDC limits it
     - does not apply
     - does not apply

What would be tried next
------------------------

- Partition: the worst setup paths run from a lane's weighted_start flag to its preaccumulator's ring and hold
  registers. After the kit update, later ECO rounds only size and swap pins, and the gains that they read on
  estimated parasitics of the swapped nets are gone on the next extraction. Next would be buffering that flag's
  fanout on a fresh global route of the changed nets, and the final stage taking the round with the best
  extracted timing. Its worst hold paths are its scan_in[1] input and the beat_data registers into u_window.
- Top: the worst setup paths are the dump_ready input (3.8 ns of its period are outside the block) to the 128
  dump_data enables; a buffer tree placed beside u_dump before global route would shorten them. The worst hold
  paths at fast start at scan_in[4] and enter partition 0, where the views and flat timing disagree.
- Antennas: a diode beside the gates far from their driver, or a mending stage that reads the stricter check's
  report of the same build.

What failed or was not checked
------------------------------

- Sign-off's record group, at every configuration, on the stale rows; the top's levels group with it.
- The stricter antenna check at the top (one gate, 202.0).
- Flat setup of at least 0.05 ns after the ECO (partition +0.028 ns) and flat hold at fast no lower than release
  1.0's (+0.012 against +0.037 ns).
- The tree stage within 0.1 ns of global route at the top (0.25 ns).
- The kit-update top's own checks other than the antenna check had not ended when this record was written,
  and the run's exit status was not yet known.

