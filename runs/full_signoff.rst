Full sign-off run from a clean checkout
=======================================

`make signoff` was run once on a fresh clone of commit `56a4030`, with an empty build folder and an empty HOME,
eight flow threads. It synthesized both levels, took the partition and then the top through every stage to
GDS, wrote the hand-off views, ran `signoff run` on each level and ran every own check with its self-test. The
partition's sign-off and own checks ran beside the top's flow.

Stage times
-----------

==========================  ==========  ==========  =========================================
Stage                       xeng_part   xeng_top    Note
==========================  ==========  ==========  =========================================
Synthesis                   1 min       1 min       both at the start
Floorplan, scan, grid       0.1 min     0.1 min
Global placement            4 min       3 min
Detailed placement          3 min       1.5 min
Clock tree and repair       2 min       6 min
Global route                1.5 min     6 min
Detailed route              27 min      26 min
ECO                         9 min       20 min      the top's in two sessions
Final, GDS, timing views    2 min       2 min
Sign-off                    26 min      34 min      partition with four jobs, beside the top
Own checks                  6 min       36 min      with their self-tests
==========================  ==========  ==========  =========================================

The whole command took 183 minutes and ended with exit status 0.

Results
-------

Every database that the stages wrote is byte for byte the one of the stage-by-stage runs before
(top_closure.rst, partition_signoff.rst): the synthesized netlists, every stage's database from
2_1_floorplan.odb to 6_final.odb at both levels, the final netlists and the Liberty and LEF views. The SPEF
files differ only in their date line. The GDS files differ in some bytes, and KLayout's LayoutDiff finds their
layouts identical.

`signoff run` gave SIGNOFF PASS at both levels: 28 groups for the partition and 30 for the top, both modes, no
group failed and none was left out but those that do not apply (lock, frozen, rebuilt, faults, and at the
partition levels and goals).

=====================================  ==================  ==================
Figure (sign-off)                      xeng_part           xeng_top
=====================================  ==================  ==================
Setup slack, func, slow                +0.152 ns           +0.062 ns
Hold slack, fast, both modes           +0.019 ns           +0.048 ns
DRC markers, LVS, antenna nets         0, pass, 0          0, pass, 0
Power (typical)                        53.5 mW             257.5 mW
Static IR drop                         0.11%               0.16%
Mutants, all and control               96.7%, 90%          86.7%, 90%
Line and branch coverage               100%, 98.9%         100%, 99.6%
=====================================  ==================  ==================

Every own check passed, and every self-test saw its check fail on each bad case:

=======================================  ==========================================================================
Check                                    Result
=======================================  ==========================================================================
Floorplan, final layouts                 partition 33 of 33, top 55 of 55
Scan shift                               partition 4 chains of 1,002/1,002/1,002/1,000; top 20 chains
Four-state reset                         RTL of both levels and both final netlists
Idle power                               4.3% of full load (11.4 of 265.8 mW)
Flat timing, partition                   func/slow setup +0.343 ns, fast hold +0.028 ns
Flat timing, both levels                 func/slow setup +0.265 ns, fast hold +0.013 ns, shift +2.319 / +0.013 ns
Clock tree, partition                    insertion 2.739 ns, skew 0.170 ns, hold buffers 0.31%
Clock tree, top                          clk 3.721 ns, skew 0.586 ns; pclk 0.739 ns
=======================================  ==========================================================================

Misses and what was not run
---------------------------

The first attempt, on commit `d46165c`, started the partition's sign-off and own checks at once, before the
partition had a layout: the rule's prerequisites named the stage stamps' variables, which flow/flow.mk defines
only after the Makefile's rules are read, so they were empty. Every group and check failed on its missing
files, as they must. The run was stopped during the top's global route, the branch was made to wait for
`gds-part` and `abstract-part` by name (commit `56a4030`), and the run above started again from a new clone.

The testbench changed after this run (commit `344261f`, three core resets compared cycle for cycle). Its bench,
coverage, gate-level and mutant groups were run again with `signoff run --only` on the same final netlists at
both levels: bench and gatesim pass (24 of 24 at each level), coverage is unchanged (top 100% and 99.6%,
partition 100% and 98.9%), and the partition's control mutants rose from 90% to 95%.

The kit's antenna deck with the stricter diode count of the sign-off command's closing notes (a diode counts
only where it joins the net below the gate's metal) was run by hand on the final GDS of both levels, which
this run reproduced. It is not part of `make signoff` and has no self-test.

=================================  ======  =============================================================
Gate                               Ratio   Net
=================================  ======  =============================================================
u_part*, u_acc.u_weight SRAM       225.8   near B_ADDR[0]
u_part*, u_acc.u_weight SRAM       208.7   near A_ADDR[3]
u_part*, u_acc.u_imag SRAM         221.3   near B_DIN[6]
u_part*, u_acc.u_imag SRAM         211.7   tied BIST input near B_BIST_DIN[31]
u_part*, u_acc.u_imag SRAM         201.1   tied BIST input near B_BIST_BM[4]
u_part*, u_acc.u_real SRAM         219.6   tied BIST input near A_BIST_DIN[2]
u_corner_turn g_macro[0] SRAM      223.4   an input pin
u_corner_turn g_macro[1] SRAM      223.4   an input pin
u_corner_turn g_macro[5] SRAM      219.8   an input pin
u_spine half_earlier[112]          200.5   scan input SCD
=================================  ======  =============================================================

The limit is 200, and the closing notes let a ratio up to 220 stand, so four gates are over what may stand. The partition's
GDS alone gives the same six (22.5 minutes, four threads); the top's took 55 minutes on three. The pins are
named from the nearest macro input to the marker, so they are approximate. OpenROAD's antenna check and the
sign-off command pass all ten. A diode beside each of these pins, joined on Metal1, would clear them; it
reruns both levels from detailed routing, and is listed for the next run.
