First release 1.0 run
=====================

This run did not give release 1.0: the kit-update top stopped at its final stage. Run record Release 1.0 run
holds the run on commit `7b2f8f9` that did.

`make signoff SIGNOFF_FLAGS=--release` was run once, uninterrupted, on a fresh clone of commit `8bc0a9f`, placed
where sign-off finds the locked limits' source so that its lock group compares them, with an empty build folder,
an empty HOME and eight flow threads. It started at 18:53:50. `SIGNOFF_FLAGS=--release` gives each of the four `signoff run` calls the release
bars, under which nothing may be open; the build and every own check are those of a plain `make signoff`.

Before the run: the antenna ECO as a stage
------------------------------------------

The release run (run record Release run) left two gates over the stricter antenna count at the top, 322.5 at
u_part2's input buffer of scan_in[1] and 200.4 at the spine repair buffer u_spine/wire12693, which a trial ECO
cleared. The trial became the stage `antenna-eco-top` between the top's ECO and its final stage (commit
`9406a69`):

- flow/xeng_top/antenna_eco.tcl mends the gates listed in flow/xeng_top/antenna_gates.txt. The list is generated
  by flow/xeng_top/antenna_gates.py from the stricter check's report; `make antenna-gates-top` takes the ECO
  database through the final stage, GDS and the check in a folder of its own and writes the list. The committed
  list was written by the script from the release run's report on the top of commit `8413ced`.
- The list names the SHA-256 of the ECO database that it was made from, and the stage stops on any other, on a
  line that it cannot read (FLW-0208) and on a gate that the database lacks (FLW-0207). `make
  antenna-eco-selftest`, a top own check of `make signoff`, runs the stage on three altered copies of the list
  and must see each stop with its code.
- flow/eco_steps.tcl now holds the route step's split_at_pin and the legalization and unrouting of changed cells,
  which the top's ECO, the antenna ECO and the kit-update ECO had each written out.
- The kit-update ECO of the top runs on eight threads (the partition's stays on four, beside the top's flow); in
  the release run it took 2 h 26 min on four, with three antenna passes of a detailed route each per round.

These were tried in the release run's clone with the new scripts copied in, on its databases:

==========================================  ==============================================================
Step                                        Result
==========================================  ==============================================================
Top global route (route.tcl on eco_steps)   database byte for byte the release run's
Top ECO (eco.tcl on eco_steps)              database bytes differ; DEF byte for byte the release run's
Antenna ECO stage                           4 cells, 3 nets routed again, 0 markers, OpenROAD antenna 0;
                                            DEF byte for byte the trial's, on whose GDS the stricter check
                                            found no marker
antenna-eco-selftest                        stale list FLW-0209, unreadable line FLW-0208, missing gate
                                            FLW-0207: PASS
==========================================  ==============================================================

The second ECO run wrote a database whose bytes differ from the first's while its DEF, which holds every cell,
pin, net and wire, is the same. The file hash would have stopped the stage, so commit `8bc0a9f` makes the list
name the SHA-256 of the database's DEF, written by the stage. A first clean clone, started on `9406a69` at 18:34,
was stopped at 18:53 for this, in the partition's global route; the run below started afresh.

The run
-------

Stage ends, from the stamps that each stage leaves (the partition's and the top's flows on eight threads, the
partition's kit-update ECO on four beside the top's flow, the top's kit-update ECO on eight):

=========================  =========  ==========  ==================================================================
Stage                      xeng_part  xeng_top    Note
=========================  =========  ==========  ==================================================================
Synthesis to grid          18:54      19:26       the top's floorplan waits for the partition's timing views
Global, detailed place     18:58      19:30
Clock tree and repair      18:59      19:36
Global route               19:00      19:41
Detailed route             19:17      20:02
ECO                        19:24      20:17
Antenna ECO                           20:20       4 cells, 3 nets routed again
Final, GDS, timing views   19:26      20:22
Kit-update ECO, two        20:04      21:43       top: 2,428 banned cells swapped, round 1 with three antenna
rounds                                            passes on one net, round 2 ended with 0 antenna violations
=========================  =========  ==========  ==================================================================

The partition's final database is byte for byte the one in the project's build folder and in the earlier release
run, and so are the top's global and detailed route databases of the earlier release run. The top's ECO database
gave the DEF that the gate list names, and the antenna stage ran.

Sign-off, with the release bars
-------------------------------

======================  ====================  ====================  ====================  ====================
Figure                  xeng_part             xeng_part, kit        xeng_top              xeng_top, kit
======================  ====================  ====================  ====================  ====================
Verdict                 SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31      not run: the
Setup / hold            +0.181 / +0.018 ns    +0.058 / +0.032 ns    +0.108 / +0.045 ns    final stage
Power (typical)         53.5 mW               54.7 mW               257.3 mW (221.5 mW    stopped (below)
                                                                    macros)
Static IR drop          0.11% (1.33 mV)       0.11% (1.34 mV)       0.13% (1.61 mV)       
Wire length             1,575,403 um          1,580,354 um          2,322,760 um          
======================  ====================  ====================  ====================  ====================

Every group passed in each of the three configurations judged, lock included; not applicable: rebuilt (no committed view is listed),
faults (none listed), frozen for the frozen designs and levels for the partition. Record passed in each, against
runs/signoff.csv as committed. The top's mutants: 26 of 30 and 18 of 20 caught, the survivors those that the
README lists.

Own checks, each with its self-test where it has one:

==========================  ===========================================  ===========================================
Check                       Frozen                                       After the kit-update ECO
==========================  ===========================================  ===========================================
Floorplan, final layouts    partition 33 of 33, top 56 of 56             top: not run (below)
Scan shift                  partition 4 chains of 1,002/1,002/1,002/     partition 4 chains; top not run
                            1,000; top 20 chains (928/925/925/124 and
                            the 16 partition chains)
Four-state reset            RTL of both levels and both final netlists   not run
Idle power                  4.3% (11.4 of 265.4 mW), every cell output   not run
                            annotated
Flat timing, partition      func/slow +0.466 ns, fast hold +0.027 ns     func/slow +0.058 ns, fast hold +0.032 ns
Flat timing, both levels    func/slow +0.282 ns, fast hold +0.037 ns;    not run
                            shift +2.536 / +0.037 ns
Clock tree, partition       insertion 2.737 ns, skew 0.183 ns, hold      insertion 2.864 ns, skew 0.235 ns, hold
                            buffers 0.31%                                buffers 0.31%
Clock tree, top             clk 3.701 ns, skew 0.587 ns; pclk 0.722 ns,  not run
                            skew 0.065 ns; hold buffers 1.93%
Antennas, stricter count    partition 0 (886 s); top 0 markers in 31     partition 0 (906 s); top not run
                            rules (2,528 s)
Antenna ECO stage           stops on a stale, an unreadable and a wrong
                            gate list
Derived views, banned                                                    kit-views-test passes, its self-test sees
cells                                                                    a fault in each of the kit's 7 files;
                                                                         kit-banned not run
==========================  ===========================================  ===========================================

The top's kit-update ECO
------------------------

The top's kit-update stage ran its two rounds (2,428 banned cells swapped, 29 sg13g2_buf_2 added in round 1, 13
in round 2) and its final stage then stopped with FLW-0204, one fanout violation left, so the kit-update top had
no GDS, views, sign-off or own checks in this run, and `make signoff` ended with exit status 2 at 21:44. Read from
the final stage's database afterwards:

- Fanout: net15825, driven by fanout15829 (a sg13g2_buf_2 that round 2's repair put in to split a fanout
  violation), had ten loads against the limit of 8: six spine gates and four sg13g2_antennanp, ANTENNA_27 to
  ANTENNA_33. OpenROAD's repair_antennas had put one on the same spine net in each antenna pass (three passes
  in each round, as in the earlier release run, the net near u_spine/half_latest[131]), none clearing it, and it
  counts no load limit.
- Setup: -0.08 ns at slow on u_part0's dump_data[98] to u_dump/integration[15]. Round 2 had timed this path at
  +0.03 ns on its extraction and, with a pin swap on the path, at +0.052 ns after repair on estimated wires; the
  rerouting of the changed nets took it to -0.08 ns, which no later round looked at.

The fix (commit after `8bc0a9f`, listed in the README) makes the kit-update ECO run up to four rounds, each later
round first timing the last result on its own extraction and repairing only if it misses, takes out a new
antenna diode that would take its net over 8 loads, and ends the antenna passes at the first that adds no diode.

Trial of the fix on the run's kit-update top
---------------------------------------------

The new rounds were tried by hand after the run, in a scratch folder, on the top's round-2 database of the run,
with the fix's first version (which ended the antenna passes before routing when a pass kept no diode):

- Round 3's extraction gave the verdict "repair": setup -0.077 ns, hold +0.040 ns, one slew, capacitance or
  fanout violation. The repair added one sg13g2_buf_2 and changed 11 cells, 29 nets were routed again, and the
  one antenna pass took out the diode that repair_antennas put on net15838 (it would have made 9 loads).
- Round 4's extraction gave "clean": setup +0.019 ns, hold +0.040 ns, no violation. The final stage then
  passed its checks, with setup +0.02 ns and hold +0.04 ns in its report.
- That database was taken through the final stage, GDS and views in the run's clone (its kit-update stamps
  written by hand, since the stage's scripts had changed), and `signoff run` judged it (no release bars). It
  failed two groups on one net: routing (opens: net15838, ANTENNA_29/A does not reach u_spine/_3968_/A) and
  parasitics (net15838 without parasitics). Slack, electrical, corners, frozen, grid, antenna, power, IR drop,
  gatesim and the rest that had ended passed; the stricter antenna check found no marker.
- Cause: net15838 had no wire in round 3's database. repair_antennas takes up the wires of the nets that it
  works on, and the pass whose one diode was taken out ended the loop before the route. The antenna passes now
  route after every pass and end after the first that keeps no diode.

The corrected version was tried the same way on the same round-2 database: round 3 repaired (the same 11 cells,
29 nets, and the same diode taken out of net15838), round 4 found it clean (setup +0.019 ns, hold +0.040 ns, no
violation), and net15838 was routed. `signoff run --only routing,parasitics,slack,electrical,antenna` on its final
database passed routing, parasitics, slack and electrical, and failed antenna: net15838 on Metal2 at
u_spine/half_latest[132]'s SCD pin, ratio 319.59 against 200. That gate is the one that repair_antennas could not
clear in any pass of the run, and its net is at the fanout limit, so the diode that it needs cannot go on it.
Trial of the split pass
-----------------------

A diode on the short net of a buffer beside the gate, as the frozen route step does for a partition's input
pins, would not serve here: the buffer's output diffusion already protects the gate on its short net, and the long
wire then ends at the buffer's own input. The antenna passes of eco/kit_eco.tcl (commit `7b2f8f9`) therefore take
out a new diode that would take its net over 8 loads, as before, and split the gate beside it, the net's input
nearest to the diode, off the net at its pin with a sg13g2_buf_8 (split_at_pin). The long wire then ends at the
buffer's input, whose gate area in the kit's LEF is 0.7254 um2 against the 0.2262 um2 of the flip-flop's SCD, so
its ratio there falls to under a third; the net keeps its load count, and the buffer is the only cell that the
legalizer moves. A gate that is itself such a buffer is not split again, and the passes end at one that adds
neither a diode nor a buffer.

It was tried on the corrected trial's round-3 database above, in a scratch folder, by running the antenna passes
of the new eco/kit_eco.tcl alone on it (the other scripts as committed):

- Pass 1: OpenROAD's check found net15838 (u_spine/half_latest[132] SCD); repair_antennas put ANTENNA_34 on it,
  which would have made 9 loads; the pass took it out, split the SCD pin off with kit_3_antenna_split_0 (moved
  4.5 um by the legalizer), and routed the two nets. Pass 2's check found no violation; the detailed route's DRC
  report was empty.
- Round 4's extraction of that database gave "clean": setup +0.019 ns, hold +0.040 ns, no slew, capacitance or
  fanout violation. The final stage (eco/kit_final.tcl, four threads) found no banned cell and passed its checks.
- Its final database, copied into the first run's clone, was judged by `signoff run
  signoff/xeng_top_kit_update.toml --only routing,parasitics,slack,electrical,antenna` (no release bars): all five
  groups passed, setup +0.019 ns and hold +0.040 ns, wire length 2,326,700 um. The antenna group notes that the
  partition's inputs have no ANTENNAGATEAREA in its LEF, as in every top run; the stricter own check was not run on
  this trial.

This is a hand trial on a scratch copy, not a run of `make`: the next release run rebuilds both kit-update ECOs
with the committed scripts.
