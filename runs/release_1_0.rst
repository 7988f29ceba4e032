Release 1.0 run
===============

`make signoff SIGNOFF_FLAGS=--release` was run once, uninterrupted, on a fresh clone of commit `7b2f8f9`, placed
where sign-off finds the locked limits' source so that its lock group compares them, with an empty build folder
(linked to a new folder under /var/cache), an empty HOME and eight flow threads. It started at 00:38:57 and ended
at 04:31 with exit status 0. `SIGNOFF_FLAGS=--release` gives each of the four `signoff run` calls the release
bars, under which nothing may be open; signoff/pending does not exist at that commit. The build and every own
check are those of a plain `make signoff`. Run record First release 1.0 run holds the run on commit `8bc0a9f`,
whose kit-update top stopped at its final stage, and the trials of the fixes that `7b2f8f9` carries.

What changed since the first run
--------------------------------

Only the kit-update ECO's scripts (eco/kit_eco.tcl, eco/kit_final.tcl, eco/kit_load.tcl, eco/eco.mk), the
pending list and the docs; no frozen stage reads them:

- The ECO runs up to four rounds. Each round after the first times the last result on its own extraction and
  repairs only if setup or hold is negative or any slew, capacitance or fanout limit is broken.
- Every antenna pass is routed, and a new diode that would take its net over 8 loads is taken out again, the
  gate beside it being split off the net at its pin by a sg13g2_buf_8.
- A `limit_violators` procedure counts the limit violations for the round verdict and for the final stage.

The run
-------

Stage ends, from the stamps that each stage leaves (the partition's and the top's flows on eight threads, the
partition's kit-update ECO on four beside the top's flow, the top's kit-update ECO on eight):

=========================  =========  ==========  ==================================================================
Stage                      xeng_part  xeng_top    Note
=========================  =========  ==========  ==================================================================
Synthesis to grid          00:39      01:13       the top's floorplan waits for the partition's timing views
Global, detailed place     00:43      01:17
Clock tree and repair      00:44      01:23
Global route               00:45      01:29
Detailed route             01:03      01:56
ECO                        01:11      02:14
Antenna ECO                           02:18       the committed gate list matched the ECO database's DEF
Final, GDS, timing views   01:12      02:20
Kit-update ECO             01:56      03:21       partition: three rounds (below); top: one repair round, and
                                                  round 2's extraction found it clean
Kit-update final, views    01:59      03:24
Sign-off verdict           01:38      03:00       kit-update: partition 02:20, top 04:05
=========================  =========  ==========  ==================================================================

The partition's final database is byte for byte the one of the first release 1.0 run, and so is the top's
detailed route database; the top's final DEF and the partition's kit-update DEF are the same as that run's (the
ODB files differ in bytes).

Sign-off, with the release bars
-------------------------------

======================  ====================  ====================  ====================  ====================
Figure                  xeng_part             xeng_part, kit        xeng_top              xeng_top, kit
======================  ====================  ====================  ====================  ====================
Verdict                 SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31      SIGNOFF PASS, 32
Setup / hold            +0.181 / +0.018 ns    +0.058 / +0.032 ns    +0.108 / +0.045 ns    +0.027 / +0.035 ns
Power (typical)         53.5 mW               54.7 mW               257.3 mW (221.5 mW    263.1 mW (226.4 mW
                                                                    macros)               macros)
Static IR drop          0.11% (1.33 mV)       0.11% (1.34 mV)       0.13% (1.61 mV)       0.14% (1.63 mV)
Wire length             1,575,403 um          1,580,354 um          2,322,760 um          2,325,884 um
Cell area               584,166 um2           594,212 um2           432,070 um2           436,786 um2
======================  ====================  ====================  ====================  ====================

Every group passed in each configuration, lock included. Not applicable: rebuilt (no committed view is listed)
and faults (none listed) in all four, frozen for the two frozen configurations, and levels for the two partition
configurations. The kit-update configurations' frozen group compared each ECO layout with its signed-off start on
ports, pins, pin order, outline and logic, and passed. Record passed in each against runs/signoff.csv as
committed; for the kit-update top that is the row of its `--record` run on the ECO of the top before the scan_en
fix, which the new figures match within 2% (setup +0.027 against +0.134 ns, inside 2% of the 8.51 ns period).
The worst setup of the kit-update top is func at slow, its worst hold func at fast; shift mode has setup +2.755 ns
and hold +0.035 ns.

After the run, `signoff run signoff/xeng_top_kit_update.toml --only slack,power,ir,routing --record` in the
run's clone, with an output folder of its own, renewed the kit-update top's setup, hold, power and wire length
in runs/signoff.csv from the release database (SIGNOFF PARTIAL, as --only gives: four groups passed, record not
compared). The row's other figures stay those of the earlier `--record` run.

The kit-update ECO
------------------

======================================  ===================================  ===================================
Figure                                  xeng_part                            xeng_top
======================================  ===================================  ===================================
Banned cells swapped                    2,983 buf_1, 2,521 inv_1             1,432 buf_1, 996 inv_1
Cells added                             2 sg13g2_buf_2, one a round          29 sg13g2_buf_2 (repair), 3
                                                                             sg13g2_antennanp, 1 sg13g2_buf_8
                                                                             (antenna split)
Rounds                                  round 2's extraction -0.082 ns:      round 1 repaired; round 2's
                                        repair; round 3's extraction         extraction +0.027 / +0.035 ns, no
                                        +0.058 ns: clean                     limit violation: clean
Flow setup before the first repair      -0.05 ns (TNS -0.08 ns)              -0.15 ns (TNS -0.49 ns)
Antenna passes                          none: OpenROAD's check found no      pass 1: 2 diodes; pass 2: 1 diode;
                                        violation after either round's       pass 3: the diode on
                                        route                                u_spine/half_latest[131] would have
                                                                             made 9 loads, so it was taken out
                                                                             and half_latest[132]'s SCD was split
                                                                             off by kit_1_antenna_split_0; the
                                                                             final check found no violation
Run time                                44 min (4 threads)                   62 min (8 threads)
Sign-off setup / hold                   +0.058 / +0.032 ns                   +0.027 / +0.035 ns
Power, IR drop                          54.7 mW (53.5 frozen), 0.11%         263.1 mW (257.3 frozen), 0.14%
======================================  ===================================  ===================================

The gate that the split pass took off its net is the same spine flip-flop input that repair_antennas could not
clear in any pass of the first run and that failed sign-off's antenna group in its trials (319.59).

Own checks
----------

Every own check passed, and each self-test saw its check fail on its bad input. The stricter antenna checks of
both tops ran beside their sign-off runs.

==========================  ===========================================  ===========================================
Check                       Frozen                                       After the kit-update ECO
==========================  ===========================================  ===========================================
Floorplan, final layouts    every item at both levels                    every item at both levels; 3 of 3 and 11
                                                                         of 11 macros as frozen; self-test fails a
                                                                         macro moved by 10 nm
Banned cells                                                             none of the 5 in the partition's 242,873
                                                                         or the top's 613,363 instances or their
                                                                         netlists; self-test fails the frozen
                                                                         partition on sg13g2_buf_1
Scan shift                  partition 4 chains of 1,002/1,002/1,002/     the same chains at both levels
                            1,000; top 20 chains (928/925/925/124 and
                            the 16 partition chains)
Four-state reset            RTL of both levels and both final netlists   both final netlists
Idle power                  4.3% (11.4 of 265.4 mW), every cell output   4.3% (11.6 of 272.3 mW), every cell output
                            annotated                                    annotated
Flat timing, partition      func/slow +0.466 ns, fast hold +0.027 ns     func/slow +0.058 ns, fast hold +0.032 ns
Flat timing, both levels    func/slow +0.282 ns, fast hold +0.037 ns;    func/slow +0.001 ns, fast hold +0.035 ns;
                            shift +2.536 / +0.037 ns                     shift +2.520 / +0.035 ns
Clock tree, partition       insertion 2.737 ns, skew 0.183 ns, hold      insertion 2.864 ns, skew 0.235 ns, hold
                            buffers 0.31%                                buffers 0.31%
Clock tree, top             clk 3.701 ns, skew 0.587 ns; pclk 0.722 ns,  clk 3.862 ns, skew 0.653 ns; pclk 0.760 ns,
                            skew 0.065 ns; top hold buffers 1.93%,       skew 0.070 ns; top hold buffers 1.96%,
                            chip 0.57%                                   chip 0.57%
Antennas, stricter count    partition 0, top 0 markers in 31 rules       partition 0, top 0 markers in 31 rules
Antenna ECO stage           stops on a stale, an unreadable and a wrong
                            gate list
Derived views                                                            kit-views-test passes, its self-test finds
                                                                         a fault in each of the kit's 7 files
==========================  ===========================================  ===========================================

Flat timing of the kit-update top across both levels leaves +0.001 ns of setup at slow in func mode, where
sign-off, which times the partitions by their Liberty views, reads +0.027 ns. It is not negative, so the check
passes, but it is thin; the README lists it.
