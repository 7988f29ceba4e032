Release run
===========

`make signoff` was run on a fresh clone of the repository outside the project's folder, with an empty build
folder, an empty HOME and eight flow threads, to give the frozen design and the kit-update ECO their sign-off at
both levels from one command. The clone sat where the locked limits' source is not, so sign-off's lock group had
nothing to compare there (N/A in every configuration); `signoff lock` in the project's folder passes.

Before the run: the scan_en antenna fix
---------------------------------------

The closure rerun left one gate over the stricter antenna count at the top, a hold buffer behind u_part2's scan_en
pin at 370.6. Its top net, seven spine scan-enable pins and the partition pin, had the fanout limit of 8 loads, so
the route step placed no diode on it. The top's route step now gives a partition input on such a net a
sg13g2_buf_2 beside its pin, and the diode goes on the buffer's short net to the pin (commit `c24df68`). Global
route placed it on five nets (the four partitions' scan_en and u_part1's dump_ready) with no overflow, setup
+0.03 ns and hold +0.04 ns, in the project's build folder.

First invocation, commit `c24df68`
----------------------------------

Started at 12:29 on a clone of `c24df68`. Commit `98ed6ef`, which adds only the kit-update top's rows to
runs/signoff.csv (below), was pulled into the clone at 13:22, before any sign-off had started; no stage reads
that file.

=========================  =========  =========  ==========================================================
Stage                      xeng_part  xeng_top   Note
=========================  =========  =========  ==========================================================
Synthesis to grid          1 min      1 min      both at the start
Global placement           3 min      4 min
Detailed placement         2 min      2 min
Clock tree and repair      1 min      7 min
Global route               1 min      6.5 min
Detailed route             22 min     28.5 min
ECO                        10 min     26.5 min   the top's with its extraction session and final stage
Final, GDS, timing views   2.5 min    1.5 min    the top's GDS and views only
Kit-update ECO             54 min                4 threads, beside the top's flow, with its final and views
=========================  =========  =========  ==========================================================

Every partition database and view was byte for byte the one in the project's build folder (global placement,
tree, global route, detailed route, final database, final netlist, LEF and the fast Liberty view were compared).

=====================================  ====================  ====================  ====================
Sign-off (first invocation)            xeng_part             xeng_part, kit        xeng_top
=====================================  ====================  ====================  ====================
Verdict                                SIGNOFF PASS, 29      SIGNOFF PASS, 30      SIGNOFF FAIL
Setup / hold                           +0.181 / +0.018 ns    +0.058 / +0.032 ns    +0.108 / +0.042 ns
Power (typical), IR drop               53.5 mW, 0.11%        54.7 mW, 0.11%        257.3 mW, 0.13%
=====================================  ====================  ====================  ====================

The top failed one group, electrical: slew at slow in both modes on two pins of one spine net, u_spine/_5798_/Y
(an sg13g2_o21ai_1) and the repair buffer u_spine/wire12736 418 um away, 2.706 ns against 2.507. The flow's ECO
had seen them on the extracted wires (2.72 ns) and left them, since repair_design judges slew on estimated wires.
The closure rerun's routing had kept this net under the limit; the kit-update ECO mended such nets already, the
frozen ECO did not. Commit `8413ced` gives the top's ECO the same step (flow/extracted_slew.tcl): it put a
sg13g2_buf_8 after the o21ai_1, and the final stage then reported no slew violation, setup +0.10 ns, hold
+0.05 ns.

The run was stopped at 15:10. The stricter antenna check of the top, started on the final database of this
invocation, was left to finish by itself and its report was read by the check's own report script:

=======  ==============  ===========================  ==========================================================
Ratio    First rule      Gate                         Net
=======  ==============  ===========================  ==========================================================
322.5    Ant.b_Metal4    u_part2.input14850, input A  u_part2 scan_in[1]: a sg13g2_buf_8 390 um south of the pin;
                                                      the pin's diode was legalized 21 um from the pin
200.4    Ant.b_Metal4    u_spine/wire12693, input A   a repair buffer's input, 472 um from the buffer driving it
=======  ==============  ===========================  ==========================================================

The scan_en gate of the closure rerun is no longer marked. Both gates are new with this routing; neither was
marked on the closure rerun's layout. The router's own antenna check passes both nets.

Second invocation, commit `8413ced`
-----------------------------------

`make signoff` was started again in the same clone at 15:10 on `8413ced`. Every stage is stamped with a hash of
its inputs' contents, so the stages up to the top's detailed route and the partition's kit-update ECO kept their
results; the top's ECO and everything after it ran again, as did all four sign-off runs and every own check.

The top's ECO took 20 minutes and its final stage, GDS and views 2 minutes; the kit-update ECO of the top
had not ended at 17:45. Each of its two rounds ran three passes of antenna repair with a detailed route each,
because OpenROAD's check kept marking one net (u_spine/half_latest[131], an sg13g2_inv_2 input); its first round
took 62 minutes, against 36 for the whole ECO in the run record Kit-update ECO.

=====================================  ====================  ====================  ====================
Sign-off (second invocation)           xeng_part             xeng_part, kit        xeng_top
=====================================  ====================  ====================  ====================
Verdict                                SIGNOFF PASS, 29      SIGNOFF PASS, 30      SIGNOFF PASS, 30
Setup, func, slow                      +0.181 ns             +0.058 ns             +0.109 ns
Hold, fast, both modes                 +0.018 ns             +0.032 ns             +0.045 ns
Power (typical)                        53.5 mW               54.7 mW               257.3 mW
Static IR drop                         0.11% (1.33 mV)       0.11% (1.34 mV)       0.13% (1.61 mV)
DRC markers, LVS                       0, pass               0, pass               0, pass
Wire length                            1.575 m               1.580 m               2.323 m
=====================================  ====================  ====================  ====================

The kit-update top: not judged in the release run (see the end of this section).

The group counts leave out the groups that do not apply (lock in the clone, rebuilt and faults everywhere,
frozen for the frozen design, levels for the partition). Record passed in every configuration.

Own checks, each with its self-test where it has one:

==========================  ===========================================  ===========================================
Check                       Frozen                                       After the kit-update ECO
==========================  ===========================================  ===========================================
Floorplan, final layouts    partition 33 of 33, top 56 of 56             not run
Scan shift                  partition 4 chains of 1,002/1,002/1,002/     partition 4 chains; top not run
                            1,000; top 20 chains (928/925/925/124 and
                            the 16 partition chains)
Four-state reset            RTL of both levels and both final netlists   not run
Idle power                  4.3% (11.4 of 265.4 mW), every cell output   not run
                            annotated
Flat timing, partition      func/slow +0.466 ns, fast hold +0.027 ns     func/slow +0.058 ns, fast hold +0.032 ns
Flat timing, both levels    func/slow +0.283 ns, fast hold +0.037 ns;    not run
                            shift +2.536 / +0.037 ns
Clock tree, partition       insertion 2.737 ns, skew 0.183 ns, hold      insertion 2.864 ns, skew 0.235 ns, hold
                            buffers 0.31%                                buffers 0.31%
Clock tree, top             clk 3.702 ns, skew 0.589 ns; pclk 0.722 ns,  not run
                            skew 0.065 ns; hold buffers 1.93%, 0.57%
                            over the chip
Antennas, stricter count    partition 0; top FAIL, two gates (above,     partition 0; top not run
                            the same as in the first invocation)
Derived views, banned cells                                              kit-views-test passes; kit-banned not run
==========================  ===========================================  ===========================================

When this record was written (17:45) the second invocation was still running the top's kit-update ECO, so the
kit-update top's sign-off and own checks of the release run are missing here, and `make signoff` has not given its
exit status. The kit-update top's row in runs/signoff.csv comes from a `--record` run (SIGNOFF PASS, 31 groups,
setup +0.134 ns, hold +0.042 ns, 263.0 mW, IR drop 0.14%) on the ECO of the top's final database before the
scan_en fix, made in the project's build folder at the start of this work; the frozen top of the release run
differs from that one by the scan_en buffers and diodes, the rerouting from global route on, and the slew buffer.

Release probes
--------------

`signoff run --release` was run as a probe on both partition configurations in the project's build folder, whose
partition databases and the partition ECO's are byte for byte those of the release run (compared for the final
databases and netlists of both): xeng_part gave SIGNOFF PASS,
30 groups, and xeng_part_kit_update SIGNOFF PASS, 31 groups, lock included in both. The top's configurations were
not run with `--release`, since an own check fails at the top.

A third antenna fix, tried outside the flow
-------------------------------------------

flow/xeng_top/antenna_eco.tcl reads the check's report and mends each marked gate on a copy of the top's ECO
database: a top gate gets a diode beside its input, and a partition gate, an input buffer of the partition found
by name in the partition's netlist, gets a sg13g2_buf_2 beside the partition pin that feeds it, with a diode on
the buffer's short net to the pin and one beside the buffer's input, so that the long top wire ends at a top
gate. `make antenna-eco-top-trial` runs it, then the final stage and GDS in build/flow/xeng_top/antenna_trial,
and then the check. It was run by hand in a scratch folder on the second invocation's top ECO database with the
same code (the committed file adds comments only), six threads:

=====================================  ==========================================================
Figure                                 Trial
=====================================  ==========================================================
Cells added                            1 sg13g2_buf_2, 3 sg13g2_antennanp
Nets routed again                      3; detailed route ended with 0 markers, OpenROAD antenna 0
Flow timing after the final stage      setup +0.10 ns, hold +0.05 ns, no slew violation
Stricter antenna check                 0 markers in 31 rules, whole top (2,860 s)
Run time                               ECO 8 min, final and GDS 3 min
=====================================  ==========================================================

The trial's layout was not signed off, and the top's chain of stages did not include the step yet; it has since
become the stage `antenna-eco-top` (run record First release 1.0 run).
