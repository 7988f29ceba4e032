Release 1.2, first release run
==============================

`make signoff SIGNOFF_FLAGS=--release` was started once on a fresh clone of commit `1745286`, placed where
sign-off finds the locked limits' source, with an empty build folder (linked to a new folder under /var/cache),
an empty HOME and eight flow threads, at 07:10:23. It was the first run of the bypass stages through make, of
the fifth sign-off branch, of the kit-update ECO after its scripts were shared with the bypass ECO, and of both
ECOs on a top whose upper clock nets are routed first.

Four of the five configurations passed with the release bars, and every own check of those four passed. The
bypass ECO stopped in its first round, inside the antenna passes, so the bypass configuration was never judged
and release 1.2 was not made. Release 1.1 stays the signed-off release.

The run
-------

Stage ends, from the stamps that each stage leaves. The partition and the top ran on eight threads, and the
partition's kit-update ECO on four beside the top's flow. Mutant draws and two CI runs shared the machine
(load 10 to 15 on 15 cores), so the stages took longer than in the release 1.1 run.

=========================  =========  ==========  ================================================================
Stage                      xeng_part  xeng_top    Note
=========================  =========  ==========  ================================================================
Synthesis to placement     07:17      08:17       the top's floorplan waits for the partition's timing views
Clock tree and repair      07:18      08:25       top: -0.03 ns setup after repair
Global route               07:20      08:29       top: -0.01 ns setup, no overflow, 232 upper clock nets first
Detailed route             07:50      09:01
ECO                        08:00      09:21
Final, GDS, timing views   08:10      09:29
Kit-update ECO             09:02      11:01       top: three rounds, see below
Kit-update final, views    09:08      11:13
Bypass ECO                            stopped     round 1 stopped at 12:01 in its second antenna pass
=========================  =========  ==========  ================================================================

Sign-off, with the release bars
-------------------------------

======================  ====================  ====================  ====================  ====================
Figure                  xeng_part             xeng_part, kit        xeng_top              xeng_top, kit
======================  ====================  ====================  ====================  ====================
Verdict                 SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31      SIGNOFF PASS, 32
Setup / hold            +0.166 / +0.027 ns    +0.052 / +0.056 ns    +0.071 / +0.043 ns    +0.163 / +0.043 ns
Power (typical)         53.4 mW               54.7 mW               255.8 mW              261.7 mW
Static IR drop          0.11% (1.34 mV)       0.11% (1.34 mV)       0.12% (1.47 mV)       0.13% (1.51 mV)
Wire length             1,577,767 um          1,583,515 um          2,249,652 um          2,254,636 um
Cell area               588,147 um2           598,489 um2           435,175 um2           440,043 um2
======================  ====================  ====================  ====================  ====================

Every group passed in the four configurations, lock and record included, with the groups not applicable as in
release 1.1. The partition's flow and its kit-update ECO did not change since release 1.1, and all 20 recorded
figures of both partition configurations equal the committed rows of runs/signoff.csv. The top's new route
moved its figures within record's tolerance. The rows of the two top configurations were then written again
from this run's build by `signoff run CONFIG --record --only` with the groups bench, size, placement, routing,
power, parasitics, slack, exceptions, constrained and clocks, each in a clone of its own with an output folder of
its own (10 groups passed in each).

Own checks
----------

=============================  =============================================  =============================================
Check                          Frozen                                         After the kit-update ECO
=============================  =============================================  =============================================
Floorplan, final layouts       every item at both levels                      every item at both levels; 3 of 3 and 11 of
                                                                              11 macros as frozen; self-test fails a
                                                                              macro moved by 10 nm
Banned cells                                                                  none of the 5 in the partition's 242,566
                                                                              or the top's 613,643 instances or their
                                                                              netlists; self-test fails the frozen
                                                                              partition on sg13g2_buf_1
Scan shift                     partition 4 chains (1,002/1,002/1,002/1,000),  the same chains at both levels
                               top 20 chains (928/925/925/124 and the 16
                               partition chains)
Four-state reset               RTL of both levels and both final netlists     both final netlists
Idle power                     4.4% (11.5 of 263.7 mW)                        4.3% (11.7 of 270.6 mW)
Flat timing, partition         func/slow +0.437 ns, fast hold +0.026 ns       func/slow +0.052 ns, fast hold +0.056 ns
Flat timing, both levels       func/slow +0.249 ns, fast hold +0.040 ns;      func/slow +0.052 ns, fast hold +0.043 ns;
                               shift/slow +1.917 ns                           shift/slow +2.251 ns
Clock tree, partition          insertion 2.743 ns, skew 0.256 ns, hold        insertion 2.868 ns, skew 0.345 ns, hold
                               buffers 0.25%                                  buffers 0.29%
Clock tree, top                clk 3.748 ns, skew 0.611 ns; pclk 0.815 ns,    clk 3.930 ns, skew 0.693 ns; pclk 0.875 ns,
                               skew 0.187 ns; top hold buffers 1.94%          skew 0.207 ns; top hold buffers 2.01%
Antennas, stricter count       partition 0, top 0 markers in 31 rules         partition 0, top 0 markers in 31 rules
Derived views                                                                 kit-views-test passes, its self-test finds
                                                                              a fault in each of the kit's 7 files
=============================  =============================================  =============================================

Each self-test saw its check fail on its bad input.

The kit-update ECO on the new top
---------------------------------

The top's kit-update ECO took three rounds, where release 1.1 took one. The first round repaired with the first
margins. The second round's extraction read a slew miss of 10 ps on an SRAM input, so the round verdict asked for
another repair, and the third round's extraction and flat timing found nothing:

::

    u_blank/u_tracker/u_macro/B_DIN[9]      0.60    0.60   -0.01 (VIOLATED)
    kit_round_2.timing: setup 0.1631 hold 0.0382 violators 1
    kit_round_3.timing: setup 0.1631 hold 0.0425 violators 0
    kit_round_3.verdict: clean, score 0.0075

Flat timing of round 2 read +0.052 ns of setup inside u_part2 and +0.038 ns of hold at the crossings. Sign-off
of the kit-updated top then read +0.163 / +0.043 ns, against +0.161 / +0.036 ns in release 1.1.

The bypass ECO stopped
----------------------

The first bypass round made the logic change (42 cells added, 117 nets to route again), routed it with 0
violations, and ran its antenna passes. The first pass placed 20 diodes, 15 of them beside gates far from their
driver. In the second pass, after the router had mended the first pass's nets, another gate stood over the
ratio of 150, and the session stopped:

::

    bypass_1_antenna: 22 gates over a ratio of 150.0 without their driver, 15 diodes and 0 buffers placed
    eco: antenna pass 1, 20 diodes and 0 buffers added
    [INFO GRT-0012] Found 0 antenna violations.
    Error: bypass_eco.tcl, 116 invalid command name "NULL"

Every pass of the antenna mending gave its cells the same name prefix, so the second pass named its first diode
beside a far gate `bypass_1_antenna_far_1_diode`, which the first pass had already taken. odb::dbInst_create
returns NULL for a name in use, and the next call on it stopped the session. No earlier run met this: in every
stage of this run and of release 1.1, the later passes found only gates that get no diode (clock nets), so they
created no cell.

Fix: from the second pass on, the prefix carries the pass number (flow/route_steps.tcl, mend_antennas), and
place_diode and split_loads stop with an error that names the cell if a name is taken. The first pass keeps
its names, so the frozen flow and the kit-update ECO place the same cells as before.

The bypass round was then run again by hand with the fix, from this run's extraction of the kit-updated top and
with this run's equivalence reference, in a folder of its own, and the later steps of eco/bypass.mk followed by
hand (round verdicts, final stage and GDS; the timing views were not written):

::

    bypass: 42 cells new or changed, 117 nets to route again
    eco: antenna pass 1, 20 diodes and 0 buffers added
    bypass_1_antenna_2: 9 gates over a ratio of 150.0 without their driver, 2 diodes and 0 buffers placed
    eco: antenna pass 2, 2 diodes and 0 buffers added
    bypass_1_antenna_3: 7 gates over a ratio of 150.0 without their driver, 0 diodes and 0 buffers placed
    round_verdict: setup 0.163 ns, hold 0.041 ns, 0 violations; flat setup 0.163 ns, hold 0.041 ns; clean

Flat timing of the result read +0.052 ns of setup at slow (inside a partition, as after the kit update) and
+0.045 ns of hold at fast. `signoff run signoff/xeng_top_bypass.toml --only frozen,goals,equiv,placement,slack`
on it passed equiv, placement, slack (+0.163 / +0.045 ns) and frozen, and the five goals of the ECO: 42 cells
added, 0 moved, removed or resized, and 183 nets routed again (at most 250). The goals group itself failed on
the locked goal lane_cycles_per_vector, which needs the bench group that the run left out. Sign-off's other
groups, the own checks and the stricter antenna check were not run on this result.

The release run ended at 13:04:40 with exit status 2, from the fifth branch alone. The rest of the bypass ECO
(round verdicts, final, GDS, views), its sign-off with the release bars and its own checks did not run in it.

Clock nets in their range
-------------------------

`flow/clock_layers.tcl` on this run's final databases, in um:

=======================  =========  =========  =========  =========  ==========  ===============================
Top                      Metal2     Metal3     Metal4     Metal5     TopMetal1   Nets over 20 um below Metal4
=======================  =========  =========  =========  =========  ==========  ===============================
Release 1.1, frozen      27,103     21,387     36,760     28,573     746         21 (20 to 54 um)
This run, frozen         26,653     20,716     37,398     29,274     742         1 (partition_clock14684, 42 um)
This run, kit update     26,366     20,830     37,591     29,274     742         1 (partition_clock14684, 39 um)
=======================  =========  =========  =========  =========  ==========  ===============================

The 232 clock nets that drive no register are now routed first on Metal4 to TopMetal1, and one is left with
42 um at its pins, the same net and length as in the trial from release 1.1's tree (run record Top clock nets
below their layer range). The top's ECO route moved it down after the global route. The row clock-layers of
signoff/pending stays, with this figure; the three attempts that the record lists are the allowance.

Worst paths
-----------

Five worst setup paths at slow and hold paths at fast, func mode, from sign-off's timing reports of this run
(register names without the cell suffix). The partition configurations repeat release 1.1's paths and slacks.

================================  ========  =================================================================
Configuration, check              Slack     Path
================================  ========  =================================================================
xeng_top, setup                   +0.071    dump_ready to u_dump/dump_data[11]
                                  +0.075    dump_ready to u_dump/dump_data[6]
                                  +0.082    dump_ready to u_dump/dump_data[21]
                                  +0.085    dump_ready to u_dump/dump_data[10]
                                  +0.086    dump_ready to u_dump/dump_data[9]
xeng_top, hold                    +0.043    u_config/staged_median_step[4] to u_blank/mad_step_held[0]
                                  +0.044    u_config/staged_mad_step[7] to u_blank/threshold_held[2]
                                  +0.047    u_config/mad_step[5] to u_blank/mad_step_held[3]
                                  +0.050    u_config/mad_step[6] to u_blank/mad_step_held[4]
                                  +0.050    u_blank/product_high3[44] to u_spine/spine_data[148]
xeng_top after ECO, setup         +0.163    u_dump/part_ready[1] to u_dump/integration[15]
                                  +0.294    u_dump/part_ready[1] to u_dump/integration[14]
                                  +0.328    u_dump/dump_data[114] to u_dump/integration_gray[15]
                                  +0.356    dump_ready to u_dump/dump_data[11]
                                  +0.357    dump_ready to u_dump/dump_data[6]
xeng_top after ECO, hold          +0.043    u_blank/product_high3[44] to u_spine/spine_data[148]
                                  +0.044    u_blank/product_high3[46] to u_spine/selected[107]
                                  +0.044    u_config/staged_median_step[4] to u_blank/mad_step_held[0]
                                  +0.045    u_config/staged_mad_step[7] to u_blank/threshold_held[2]
                                  +0.049    u_config/mad_step[6] to u_blank/mad_step_held[4]
================================  ========  =================================================================

What failed or was not checked
------------------------------

- The bypass ECO stopped in round 1, so xeng_top_bypass has no sign-off with the release bars, no own checks and
  no worst paths from this run. Its last judged figures are the candidate's (run record Bypass ECO, candidate
  build).
- The fix was run by hand through the bypass rounds, final stage and GDS, and judged by five sign-off groups
  only; it has not run through the make stages and the fifth branch.
- One top clock net keeps 42 um below its layer range (signoff/pending, clock-layers).
- The bench commits made after `1745286` (tests for surviving mutants, run records Held bank length, a survivor
  of the second mutant draw, and Survivors of the second bypass draw) were not part of this run. They change no
  RTL and no layout.
