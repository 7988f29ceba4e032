Top laid out again with the loaded-flag mask
============================================

The first layout of the repaired top RTL (run record Top laid out again from the mended RTL) failed the final
floorplan check at the frozen and kit-updated tops: the core-reset synchronizer that masked INTEGRATION took its
input from the reset tree behind the scan bypass, so the scan stitcher chained its first stage like any other
flop. Commit `ac216cd` masks INTEGRATION with the synchronized STATUS.loaded level instead and drops that
synchronizer (run record Tests for two repaired defects of the top RTL). The partition's RTL did not change. This
record covers the second layout of the top from the repaired RTL, the kit-update and bypass ECOs on it, and their
sign-off.

The run
-------

One build in the build folder of the first layout (a folder under /var/cache), eight flow threads, on commits
`ac216cd` to `c832d86`. The stages of the partition and its kit update found their stamps and did not run again.

1. `make signoff` started at 01:06. Both partition branches passed, sign-off and own checks, by 01:52. The top's
   detailed-route stage stopped on a segmentation fault at 01:51, which ended the top's three branches.
2. Commit `f06b824` mended the cause (below). `make -k -j 3 --output-sync=recurse signoff-top-branch
   signoff-kit-top-branch signoff-bypass-branch` started again from the top's global-route stage, whose inputs had
   changed.
3. The bypass ECO's first round stopped in the logic change on a third netlist shape (below), mended in
   `c832d86`. The bypass ECO then ran as `make -o kit-views -o kit-banned-libs views-bypass`, beside the
   kit-updated top's sign-off, so that the derived kit views that this sign-off was reading were not written again.
   The bypass configuration's sign-off (`signoff run signoff/xeng_top_bypass.toml -j 4`, then `-j 8` for its
   second run), record and stricter antenna check were started by hand, and its own checks one by one with the
   same two targets held old, beside its sign-off.

The five branches of `make signoff` therefore ran as four invocations on one build, without the release bars.

=========================  ==========  ====================================================================
Stage                      xeng_top    Note
=========================  ==========  ====================================================================
Synthesis to placement     01:12
Clock tree and repair      01:17
Global route               02:03       +0.11 ns setup, +0.04 ns hold, no overflow (second run of the stage)
Detailed route             02:24       0 violations
ECO                        02:40       from +0.06 / -0.01 ns to +0.06 / +0.05 ns
Final, GDS, timing views   02:45
Kit-update ECO             03:17       two rounds
Kit-update final, views    03:23
Bypass ECO                 04:14       two rounds, started at 03:35
Bypass final, views        04:19
=========================  ==========  ====================================================================

A crash in the top's detailed-route stage
-----------------------------------------

::

    [INFO GRT-0012] Found 11 antenna violations.
    Signal 11 received
    Stack trace:
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

repair_antennas names its diodes ANTENNA_<n>. At the start of a session it counts n up from 1 to the first name not
taken and goes on from there one by one, and a diode whose name is already taken is not made, so the next call
reads the box of no cell. At global route, repair_antennas_within_fanout had taken ANTENNA_20 off again, since it
took its net to 9 loads, and ANTENNA_21 to ANTENNA_36 stood behind that gap. The detailed-route session made
ANTENNA_20 and then found ANTENNA_21 taken. flow/xeng_top/diode_names.tcl now renames the highest-numbered diodes
into any gap, before each repair_antennas and before the top's global-route, route and ECO stages write their
databases. In this run it renamed ANTENNA_36 to ANTENNA_20 at global route, and ANTENNA_49 to ANTENNA_45 at
detailed route, where the repair took ANTENNA_45 off a net of 9 loads. The partition's stages and the kit-update
and bypass ECOs do not read the file, since a change of their inputs would rebuild the signed-off partition and
its kit update. Their ECO rounds took no diode off in this run (kit_1_antenna: 4 diodes placed, 4 kept;
bypass_1_antenna: 29 placed, 29 kept).

The bypass ECO on the new top
-----------------------------

The first round stopped in the logic change:

::

    [ERROR FLW-0301] bypass: held_enable is not loaded by a mux from CTRL.enable

This synthesis maps the load of held_enable to an o21ai of the inverted CTRL.enable, the hold's select and a
nand2 of the select and held_enable, which gives CTRL.enable for a select of 0 and held_enable for 1, as the mux
did. eco/bypass_edit.tcl now takes the select from either shape (hold_select), checks the inverter, the nand's
inputs and that both copies of the select come from one root through buffers only, and stops as before on any
other shape. Run alone on the kit-updated top, the edit added its 42 cells and hung the new mux on a copy of the
select with 7 loads. In the ECO the second round's extraction and flat timing found nothing to repair:

::

    kit_round_2.timing: setup 0.2103 hold 0.0411 violators 0
    kit_round_2.verdict: clean, score 0.0061

Sign-off
--------

::

    SIGNOFF PASS xeng_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xeng_part_kit_update: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xeng_top_kit_update: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS xeng_top_bypass: 32 passed; not applicable: rebuilt, faults

The record rows of the three tops took the new layout's figures while their sign-off ran (`signoff run ...
--record --only size,routing,slack,exceptions`, each in an output folder of its own). Removing the core-reset
synchronizer leaves 908 endpoints under the clk-to-pclk bounds at the frozen top, against 904 in the first layout.
The first run of the bypass configuration's sign-off still failed one group, record: its row of runs/signoff.csv
had no lane_cycles_per_vector, the bench goal that the other top rows hold. `signoff run
signoff/xeng_top_bypass.toml --record --only bench,goals` wrote it (144), and the sign-off ran again whole.

======================  ====================  ====================  ====================  ====================
Figure                  xeng_top              xeng_top, kit         xeng_top, bypass      first layout, top
======================  ====================  ====================  ====================  ====================
Verdict                 SIGNOFF PASS, 31      SIGNOFF PASS, 32      SIGNOFF PASS, 32      SIGNOFF PASS, 31
Setup / hold            +0.058 / +0.048 ns    +0.352 / +0.042 ns    +0.351 / +0.042 ns    +0.198 / +0.046 ns
Power (typical)         255.6 mW              261.5 mW              261.5 mW              255.8 mW
Static IR drop          0.13% (1.62 mV)       0.17% (2.05 mV)       0.17% (2.05 mV)       0.13% (1.60 mV)
Wire length             2,219,058 um          2,223,257 um          2,239,659 um          2,252,235 um
Cell area               434,084 um2           438,649 um2           439,667 um2           436,516 um2
======================  ====================  ====================  ====================  ====================

The partitions' figures are those of the first layout (the same databases): +0.166 / +0.027 ns frozen and +0.052 /
+0.056 ns after the kit update. The kit-updated top's ECO added 17 cells, resized 2,419, moved 971 and routed 3,720
nets again; the bypass ECO added 42 cells and routed 170 nets again, and moved or resized no start cell. Both are
within their frozen groups.

Own checks
----------

=============================  ==========================================  ==========================================
Check                          Frozen                                      After the kit-update ECO
=============================  ==========================================  ==========================================
Floorplan, final layouts       every item at both levels (33 and 56)       every item at both levels (37 and 68),
                                                                           every macro and pin as frozen
Banned cells                                                               none of the 5 in the partition's 242,566 or
                                                                           the top's 613,930 instances
Scan shift                     top 20 chains (929/926/924/140 and the      the same chains at both levels
                               16 partition chains)
Four-state reset               RTL of both levels and both final netlists  both final netlists
Idle power                     4.3% (11.4 of 263.4 mW)                     4.3% (11.6 of 270.3 mW)
Flat timing, both levels       func/slow +0.239 ns, fast hold +0.038 ns;   func/slow +0.052 ns, fast hold +0.042 ns;
                               shift 0 unconstrained                       shift 0 unconstrained
Clock tree, top                clk 3.727 ns, skew 0.637 ns; pclk 0.729     clk 3.906 ns, skew 0.729 ns; pclk 0.789
                               ns, skew 0.083 ns; top hold buffers 1.96%   ns, skew 0.099 ns; top hold buffers 1.98%
Antennas, stricter count       top 0 markers in 31 rules                   top 0 markers in 31 rules
INTEGRATION around rst_n       pass, 96 reads in 12 trials
=============================  ==========================================  ==========================================

The partition's own checks passed in step 1 of this build, frozen and after the kit update, with the figures of
the first layout. Each self-test saw its check fail on its bad input. The floorplan check passes scan/wrappers at
the top with 22 synchronizer wrappers and 22 first stages, and flat timing in shift mode has no unconstrained
endpoint: both misses of the first layout are gone.

After the bypass ECO every own check passed: the floorplan check (68 items, every macro and pin as frozen, chains
of 932, 927, 924 and 142 flops), banned cells (none of the 5 in 613,727 instances, none in the equivalence
reference), scan shift (20 chains), four-state reset (patched RTL and the final netlists), idle power 4.3% (11.6 of
270.3 mW), flat timing (func/slow +0.052 ns, fast hold +0.042 ns, 0 unconstrained in shift), clock tree (clk 3.906
ns, skew 0.727 ns; pclk 0.789 ns; top hold buffers 1.97%), the stricter antenna count (0 markers) and INTEGRATION
around rst_n on the patched RTL (96 reads in 12 trials). They ran one by one as `make -o kit-views -o
kit-banned-libs CHECK`, beside the bypass sign-off, so that the derived kit views were not written again while it
read them.

Clock nets in their range
-------------------------

`make clock-layers-top` on the frozen top's final database lists one net that drives no register with more than
20 um below Metal4: clknet_5_30_0_sched_clk, 70 um. The kit-updated and bypass tops keep the same net at 70 um and no other. The row clock-layers of signoff/pending
stays open. The check also lists three clock nets of one pin without a wire, behind the sched, dump and pack clock
gates.

What failed or was not checked
------------------------------

- The five sign-off branches ran as four make invocations on one build, not as one `make signoff`, and without
  the release bars. No release run was made on these commits.
- The top's detailed route crashed once and the bypass edit stopped once, as above; both are mended and the
  stages ran again.
- The partition's stages and the kit-update and bypass ECOs do not rename diodes. A round of either ECO that took a
  diode off would leave a gap for the next round's repair_antennas.
- No worst-path table was drawn from this run.
