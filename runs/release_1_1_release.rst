Release 1.1, release run
========================

`make signoff SIGNOFF_FLAGS=--release` was run once, uninterrupted, on a fresh clone of commit `4c7a3da`, placed
where sign-off finds the locked limits' source so that its lock group compares them, with an empty build folder
(linked to a new folder under /var/cache), an empty HOME and eight flow threads. It started at 19:42 and ended
at 23:06:47 with exit status 0. The release bars applied to each of the four `signoff run` calls. This run
gives release 1.1. Run records Release 1.1 run (the first candidate) and Release 1.1, second candidate build hold
the causes of the release 1.0 weaknesses and the fixes that this flow carries, and the trials of them.

What changed since the second candidate build
---------------------------------------------

Only commit `ff31faf`, which mends open loads in extraction (flow/open_nets.tcl) in the top's ECO and in each
kit-update round, and the docs. The partition's flow did not change: its final netlist is byte for byte that of
the second candidate build, and every sign-off figure of the frozen partition and of the partition after its
kit-update ECO is the same to the last digit. In the top's ECO the step moved one load, u_corner_turn/g_macro[3]
A_BIST_DIN[0] on sram_tie_net_184, to a tie cell of its own; neither kit-update ECO found an open load.

The run
-------

Stage ends, from the stamps that each stage leaves (the partition's and the top's flows and the top's kit-update
ECO on eight threads, the partition's kit-update ECO on four beside the top's flow); the whole run took 3 h 25 min:

=========================  =========  ==========  ==================================================================
Stage                      xeng_part  xeng_top    Note
=========================  =========  ==========  ==================================================================
Synthesis to placement     19:46      20:24       the top's floorplan waits for the partition's timing views
Clock tree and repair      19:48      20:29       top: -0.03 ns setup after repair
Global route               19:49      20:30       top: -0.01 ns setup, no overflow
Detailed route             20:06      20:50
ECO                        20:12      21:06       top: 156 cells new or resized, 1 open load moved
Final, GDS, timing views   20:20      21:11
Kit-update ECO             20:48      21:48       each: one repair round, and round 2's extraction judged it clean
Kit-update final, views    20:53      21:55
Sign-off verdict           20:39      21:46       kit-update: partition 21:14, top 22:39; own checks ended 23:06
=========================  =========  ==========  ==================================================================

Sign-off, with the release bars
-------------------------------

======================  ====================  ====================  ====================  ====================
Figure                  xeng_part             xeng_part, kit        xeng_top              xeng_top, kit
======================  ====================  ====================  ====================  ====================
Verdict                 SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31      SIGNOFF PASS, 32
Setup / hold            +0.166 / +0.027 ns    +0.052 / +0.056 ns    +0.073 / +0.045 ns    +0.161 / +0.036 ns
Power (typical)         53.4 mW               54.7 mW               255.8 mW (221.4 mW    261.7 mW (226.4 mW
                                                                    macros)               macros)
Static IR drop          0.11% (1.34 mV)       0.11% (1.34 mV)       0.12% (1.46 mV)       0.13% (1.51 mV)
Wire length             1,577,767 um          1,583,515 um          2,249,852 um          2,254,314 um
Cell area               588,147 um2           598,489 um2           435,137 um2           439,945 um2
======================  ====================  ====================  ====================  ====================

Every group passed in each configuration, lock and record included. Not applicable: rebuilt (no committed view
is listed) and faults (none listed) in all four, frozen for the two frozen configurations, and levels for the two
partition configurations. Record compared each configuration with the rows of runs/signoff.csv at `4c7a3da`,
written from the second candidate build; the partition's figures are the same to the last digit, and the top's
within the 2% tolerance (the kit-update top's setup +0.161 against +0.142 ns, inside 2% of the 8.51 ns period).
The worst setup in every configuration is func at slow, the worst hold func at fast. Shift mode: partition setup
+4.190 ns, top +1.579 ns, kit-update top +2.258 ns; hold as in func.

After the run, `signoff run CONFIG --record` (no release bars, since the two do not combine) was run once for each
configuration on this run's build, each in a clone of its own with an output folder of its own, and wrote the
rows of runs/signoff.csv that are now committed; every row comes from this run's databases. Each gave SIGNOFF
PASS with record not applicable (29, 30, 30 and 31 groups). The partition's rows came out byte for byte as
before; of the top's, setup, hold, cell area and wire length moved within their tolerance, and the kit-update
top's setup from +0.142 to +0.161 ns.

The kit-update ECO
------------------

======================================  ===================================  ===================================
Figure                                  xeng_part                            xeng_top
======================================  ===================================  ===================================
Banned cells swapped                    2,983 buf_1, 2,521 inv_1             1,437 buf_1, 996 inv_1
Timing before repair                    -0.04 / +0.02 ns (own extraction)    +0.21 / +0.00 ns (own extraction)
Round 1                                 setup margin 0.100 ns, hold 0.060    setup margin 0.100 ns, hold 0.040
                                        ns; 31 sg13g2_buf_2; 7 diodes        ns; 41 sg13g2_buf_2; 4 diodes
                                        beside far gates; 0 open loads       beside far gates; 0 open loads
Round 2's verdict                       clean, score 0.0016 ns: +0.0516 /    clean, score 0.0007 ns: flat setup
                                        +0.0561 ns                           +0.052 ns (inside u_part1), crossing
                                                                             paths hold +0.036 ns
Final database                          round 1                              round 1
Sign-off setup / hold                   +0.052 / +0.056 ns                   +0.161 / +0.036 ns
======================================  ===================================  ===================================


Own checks
----------

Every own check passed, and each self-test saw its check fail on its bad input. Figures from this run's log:

==========================  ===========================================  ===========================================
Check                       Frozen                                       After the kit-update ECO
==========================  ===========================================  ===========================================
Floorplan, final layouts    every item at both levels                    every item at both levels; 3 of 3 and 11
                                                                         of 11 macros as frozen; self-test fails a
                                                                         macro moved by 10 nm
Banned cells                                                             none of the 5 in the partition's 242,566
                                                                         or the top's 613,672 instances or their
                                                                         netlists; self-test fails the frozen
                                                                         partition on sg13g2_buf_1
Scan shift                  partition 4 chains of 1,002/1,002/1,002/     the same chains at both levels
                            1,000; top 20 chains (928/925/925/124 and
                            the 16 partition chains)
Four-state reset            RTL of both levels and both final netlists   both final netlists
Idle power                  4.4% (11.5 of 263.7 mW), every cell output   4.3% (11.7 of 270.6 mW), every cell output
                            annotated                                    annotated
Flat timing, partition      func/slow +0.437 ns, fast hold +0.026 ns     func/slow +0.052 ns, fast hold +0.056 ns
Flat timing, both levels    func/slow +0.251 ns, fast hold +0.039 ns;    func/slow +0.052 ns, fast hold +0.036 ns;
                            shift/slow +1.878 ns                         shift/slow +2.258 ns
Clock tree, partition       insertion 2.743 ns, skew 0.256 ns, hold      insertion 2.868 ns, skew 0.345 ns, hold
                            buffers 0.25%                                buffers 0.29%
Clock tree, top             clk 3.739 ns, skew 0.595 ns; pclk 0.812 ns,  clk 3.920 ns, skew 0.673 ns; pclk 0.871 ns,
                            skew 0.186 ns; top hold buffers 1.93%,       skew 0.205 ns; top hold buffers 1.99%,
                            chip 0.51%                                   chip 0.55%
Antennas, stricter count    partition 0, top 0 markers in 31 rules       partition 0, top 0 markers in 31 rules
Derived views                                                            kit-views-test passes, its self-test finds
                                                                         a fault in each of the kit's 7 files
==========================  ===========================================  ===========================================

The flat timing check across both levels reads the top's and the four partitions' netlists and SPEFs of this
run; its worst setup after the ECO is inside u_part1 (g_lane[2].u_lane.weighted_start to u_preacc.ring[1][321],
as in the partition's own sign-off), and its worst hold crosses nothing (u_dump/integration_gray[15] to
u_sched/length_held[5] SCD).

Clock wire of the final top by layer, from `make clock-layers-top` on this run's database, in um: Metal2 27,103,
Metal3 21,387, Metal4 36,760, Metal5 28,573, TopMetal1 746, over 721 clock nets. 21 nets that drive no register
keep 20 to 54 um on Metal2 and Metal3 where the router reaches their pins (clknet_5_2_0_sched_clk 54 um,
clknet_5_26_0_sched_clk 53 um, clock_split_wire14676 51 um, and 18 more of 20 to 42 um). The other nets
that drive no register keep under 20 um below Metal4, which the report does not count against the range. Nets
that reach a register, clock gate or macro clock pin share the signal layers by design, and most of the Metal2
and Metal3 clock wire is theirs.

The tree stage of the top read -0.03 ns of setup after its repair, and global route -0.01 ns (0.02 ns apart).

runs/xeng_top_final.png was drawn by `make pictures-gds` from this run's final GDS of the top.

Worst paths
-----------

Five worst setup paths at slow and hold paths at fast, func mode, from sign-off's timing reports of this run
(register names without the cell suffix):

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
xeng_top, setup                   +0.073    dump_ready to u_dump/dump_data[11]
                                  +0.084    dump_ready to u_dump/dump_data[6]
                                  +0.092    dump_ready to u_dump/dump_data[21]
                                  +0.093    dump_ready to u_dump/dump_data[9]
                                  +0.095    dump_ready to u_dump/dump_data[10]
xeng_top, hold                    +0.045    u_config/staged_length[3] to u_input/bank_length[3]
                                  +0.045    u_config/threshold[7] to u_blank/threshold_held[5]
                                  +0.046    u_config/mad_step[6] to u_blank/mad_step_held[4]
                                  +0.046    u_config/mad_step[5] to u_blank/mad_step_held[3]
                                  +0.049    u_input/port_data[43] to u_input/entry[1][37]
xeng_top after ECO, setup         +0.161    u_dump/part_ready[1] to u_dump/integration[15]
                                  +0.296    u_dump/part_ready[1] to u_dump/integration[14]
                                  +0.328    u_dump/dump_data[114] to u_dump/integration_gray[14]
                                  +0.357    dump_ready to u_dump/dump_data[11]
                                  +0.360    u_dump/dump_data[114] to u_dump/integration_gray[15]
xeng_top after ECO, hold          +0.036    u_dump/integration_gray[15] to u_sched/length_held[5]
                                  +0.041    u_dump/integration_gray[6] to u_spine/selected[3]
                                  +0.041    u_dump/integration_gray[10] to u_spine/spine_data[93]
                                  +0.041    u_blank/product_high3[23] to u_spine/valid[1]
                                  +0.042    u_dump/integration_gray[13] to u_spine/selected[93]
================================  ========  =================================================================

Release 1.0 against release 1.1
-------------------------------

Where a cell holds two figures, the first is the frozen design's and the second the one after the kit-update ECO.
Release 1.0 figures come from run record Release 1.0 run.

==================================  ===================================  ===================================
Target (limit)                      Release 1.0                          Release 1.1
==================================  ===================================  ===================================
Lanes, throughput, block-set        6 lanes, 24 x 6 = 144, 1,728         the same RTL and figures
(144 at most)                       cycles
Coverage, lines and branches        top 100% and 99.6%, partition 100%   the same
(90% each)                          and 98.9%
Mutants (85% of 30, 70% of 20)      partition 96.7% and 95%, top 86.7%   the same
                                    and 90%
Partition sign-off                  PASS, 30 groups; PASS, 31 groups     PASS, 30 groups; PASS, 31 groups
Partition setup / hold (>= 0)       +0.181 / +0.018; +0.058 / +0.032 ns  +0.166 / +0.027; +0.052 / +0.056 ns
Partition power, IR drop (0.5%)     53.5 mW, 0.11%; 54.7 mW, 0.11%       53.4 mW, 0.11%; 54.7 mW, 0.11%
Top sign-off                        PASS, 31 groups; PASS, 32 groups     PASS, 31 groups; PASS, 32 groups
Top setup / hold (>= 0)             +0.108 / +0.045; +0.027 / +0.035 ns  +0.073 / +0.045; +0.161 / +0.036 ns
Top power, IR drop (1.5%)           257.3 mW, 0.13%; 263.1 mW, 0.14%     255.8 mW, 0.12%; 261.7 mW, 0.13%
DRC, LVS, antennas, both levels     0 markers, pass, 0; the same         0 markers, pass, 0; the same
Stricter antenna count              0 at both levels, the top only       0 at both levels; the same
(no gate over 200)                  after its antenna ECO stage; the
                                    same
Partition flat timing               +0.466 / +0.027; +0.058 / +0.032 ns  +0.437 / +0.026; +0.052 / +0.056 ns
Flat timing, both levels            +0.282 / +0.037; +0.001 / +0.035 ns  +0.251 / +0.039; +0.052 / +0.036 ns
Partition insertion, skew (5.1 ns)  2.737, 0.183; 2.864, 0.235 ns        2.743, 0.256; 2.868, 0.345 ns
Top insertion, skew (4.5 ns)        3.701, 0.587; 3.862, 0.653 ns        3.739, 0.595; 3.920, 0.673 ns
Hold buffers, chip (10%)            0.57%; 0.57%                         0.51%; 0.55%
Top tree stage against global       -0.56 against +0.03 ns               -0.03 against -0.01 ns
route (0.1 ns)
Top clock wire below its range      155 nets over 20 um below Metal5,    21 nets with 20 to 54 um at their
                                    up to 1,474 um                       pins, below Metal4
Scan shift                          20 chains; the same                  20 chains; the same
Four-state reset                    pass; pass                           pass; pass
Idle power (15% of full load)       4.3%; 4.3%                           4.4%; 4.3%
Floorplan check, final layouts      every item; the same                 every item; the same
Die aspect, channels, utilization   1.600, 39.90 um, 52.2%               unchanged
==================================  ===================================  ===================================

Aims of release 1.1
-------------------

- Antennas without a gate list: closed. The stricter antenna check has no marker at either level, frozen and
  after the kit-update ECO; flow/xeng_top/antenna_gates.txt, its stage, generator and self-test are gone. Causes
  and fixes: a top wire ending at a partition input (a diode at every partition input port), OpenROAD's repair
  without margin for the deck's count (a 30% ratio margin at global route, after detailed route and in the
  ECO), nets at the fanout limit of 8 (a buffer before the diode pass), and gates far from their driver, whose
  diffusion the deck counts only on the layers through which it joins (a diode beside every gate over a ratio
  of 150 without its driver). Run records Release 1.1 run and Release 1.1, second candidate build.
- Timing margin after the kit update: closed. Flat setup at slow across both levels is +0.251 ns frozen and
  +0.052 ns after the ECO in func, +1.878 and +2.258 ns in shift; flat hold at fast +0.039 and +0.036 ns. The
  26 ps between the views and flat timing came from the views' clock-to-output arcs at a clock slew that the top
  does not give, and from input checks written without the derates; the views now carry both, and the ECO's
  verdict times the top flat on the partitions' netlists and SPEFs.
- The top's clock wiring: the wire model is closed (the tree stage is within 0.02 ns of global route), the layer
  range is open: 21 nets keep 20 to 54 um below Metal4 at their pins (signoff/pending, clock-layers).
- Scripts: the repeated pieces that release 1.0 listed as open items are shared (run record Release 1.1 run,
  Scripts). `duplicates` over the repository at `4c7a3da` lists these pairs in flow/, eco/ and checks/, each
  left for the reason given: the two tree scripts' shared opening; the two floorplan scripts' pin and layer
  commands on different values; the two levels' stage rules in flow/flow.mk and their ORFS configurations, which
  the tool marks as boilerplate; the reset testbenches' port lists and clock checkers; two loops of
  eco/derive_views.py that filter Liberty and LEF, and two of checks/idle_power/liberty_models.py; and the
  view-writing lines of flow/abstract.tcl and eco/kit_abstract.tcl, which open different databases through
  different loaders, where sharing them would change a file that the frozen views hash. The tie cell that
  flow/open_nets.tcl creates repeats, in fewer than six lines, the one of the SRAM input protection in
  flow/route_steps.tcl.
- Documents: README, design review rows 27 to 34, integration notes and runs/signoff.csv are brought to this
  run.

What would be tried next
------------------------

- Partition: after the kit update the lanes' weighted_start flags to the preaccumulator stay the worst setup
  paths (+0.052 ns, the same path in flat timing across both levels). In the first candidate such a path ran
  through repeaters on a long wire and then a chain of nand2_1 to nand4_1 gates, of which nand3 and nand4 have no
  larger drive in the kit. A copy of the flag register beside the preaccumulator would take the long wire off
  the chain; it is an RTL change, which this release does not make.
- Top, frozen: the dump_ready input to the 128 dump_data enables (+0.073 ns), whose port budget leaves 3.8 ns of
  the period outside the block. A buffer tree placed beside u_dump before global route would shorten them.
- Top, after the kit update: u_dump/part_ready[1] to u_dump/integration[15] (+0.161 ns) and, for hold, the
  integration_gray register to u_sched and u_spine (+0.036 ns, flat and in sign-off); a hold margin of 0.05 ns
  in the top's kit-update rounds would cost some of the setup margin above.
- Clock nets below their range: the 21 nets join tree buffers that stand close together. clknet_5_2_0_sched_clk,
  for one, drives seven sg13g2_buf_16 leaf buffers within 90 by 76 um of its own buffer, and clknet_0_dump_clk
  four within 16 by 65 um (read from this run's final database), so the router joins neighbouring pins on
  Metal2 and Metal3 without rising to Metal4. Global-route guides without the lower layers for these nets, or
  the tree's upper buffers spread by at least a few gcells, would be tried first.
- Open nets in a partition: its ECO reads no extraction, so an open net there would reach sign-off; the
  extraction of the partition's ECO result would find it.

What failed or was not checked
------------------------------

- 21 top clock nets below their layer range at their pins (signoff/pending, clock-layers).
- The partition's ECO has no open-net step.
- The stricter antenna check fails every marker and does not apply the sign-off command's allowance up to 220;
  in the top's ECO and in its kit-update ECO 7 gates stay over a ratio of 150 in OpenROAD's count without a
  diode (in the second candidate build these were gates on clock nets, which get none); the stricter check
  passed them.
- Flat margins after the kit update are within 2 ps of their aims (+0.052 against 0.05 ns, +0.036 against
  0.035 ns).
