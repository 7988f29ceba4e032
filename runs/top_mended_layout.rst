Top laid out again from the mended RTL
======================================

Two defects of the top's RTL were repaired in commit `4f467b1`: a block-set restarted by sample_first while
CTRL.enable was 0 ran on to its end, and a reset of the core could tear the Gray integration number on its way to
pclk, so that INTEGRATION read a count that never existed. The tests that show both are in the run record Tests
for two repaired defects of the top RTL. The partition's RTL did not change. This record covers the new layout of
the top from that RTL, the kit-update ECO and the bypass ECO on it, and their sign-off.

The floorplan check's miss and the bypass configuration left open here were closed by the second layout of the
repaired top, which masks INTEGRATION with the loaded flag (run record Top laid out again with the loaded-flag
mask).

We chose a new run of the top from its RTL over a functional ECO on the signed-off databases. The repair adds 19
flip-flops and a few gates in the input unit and the APB slave, and the frozen flow rebuilds the top in about
75 minutes, against a hand-written patch on three databases. The kit-update ECO and the bypass ECO then ran on the
new top as they run in every build.

The run
-------

One build in a clean build folder (linked to a new folder under /var/cache), eight flow threads, the commits of
this work checked out. The partition's stages and both partition sign-off branches ran first as one make
(`signoff-part-branch signoff-kit-part-branch`). The top's flow started once the partition's timing views were
written, and its sign-off branch once its own views were. The top's kit-update ECO followed the top's views, and
the kit-updated top's sign-off branch waited until the partition branches had ended, since both rewrite the
derived kit views. The bypass ECO followed the kit-update ECO. The five branches of `make signoff` therefore ran
as four make invocations on one build, without the release bars.

=========================  =========  ==========  ================================================================
Stage                      xeng_part  xeng_top    Note
=========================  =========  ==========  ================================================================
Synthesis to placement     19:19      20:10       the top's floorplan waited for the partition's timing views
Clock tree and repair      19:20      20:18
Global route               19:22      20:24       top: +0.07 ns setup, +0.04 ns hold
Detailed route             19:48      20:57
ECO                        19:58      21:17
Final, GDS, timing views   20:04      21:22       top final: +0.12 ns setup, +0.05 ns hold
Kit-update ECO             21:08      22:31       top: three rounds, see below
Kit-update final, views    21:12      22:35
Bypass ECO                            00:45       stopped twice, see below; the third attempt converged
=========================  =========  ==========  ================================================================

The partition's sign-off figures equal its committed rows of runs/signoff.csv, written from release 1.1's flow,
and both partition configurations passed their record groups unchanged.

First sign-off of the top
-------------------------

The first `signoff run signoff/xeng_top.toml` on the new top failed two of its 34 groups:

::

    crossings unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.u_sync.q (clk) to
        u_apb.u_sync_core_reset.stage1 (pclk)
    crossings synchroniser/u_apb.request: u_core_reset.u_sync.stage2: matches no crossing that an earlier
        entry has not taken
    record excepted_endpoints: 904, recorded as 866 (within 0.02)

The crossing list had named the core reset's source register as the RTL names it, where sign-off names the
synchronizer's output. The entry now reads `u_core_reset.u_sync.q`, and `signoff run --only crossings` passed its
6 items. The new INTEGRATION stage and the core-reset synchronizer add 38 endpoints under the clk-to-pclk bounds,
so the top's row took 904 from `signoff run signoff/xeng_top.toml --record --only exceptions`. The other figures
of the top stayed within record's tolerance. The top's sign-off was then run again whole.

Sign-off
--------

The second run of the top's sign-off passed, as did the kit-updated top's, whose record row had taken the new
figures first (`--record --only size,routing,slack,exceptions`, in an output folder of its own):

::

    SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS xeng_top_kit_update: 32 passed; not applicable: rebuilt, faults

======================  ====================  ====================  ====================  ====================
Figure                  xeng_part             xeng_part, kit        xeng_top              xeng_top, kit
======================  ====================  ====================  ====================  ====================
Verdict                 SIGNOFF PASS, 30      SIGNOFF PASS, 31      SIGNOFF PASS, 31      SIGNOFF PASS, 32
Setup / hold            +0.166 / +0.027 ns    +0.052 / +0.056 ns    +0.198 / +0.046 ns    +0.216 / +0.047 ns
Power (typical)         53.4 mW               54.7 mW               255.8 mW              261.6 mW
Static IR drop          0.11% (1.34 mV)       0.11% (1.34 mV)       0.13% (1.60 mV)       0.14% (1.65 mV)
Wire length             1,577,767 um          1,583,515 um          2,252,235 um          2,259,409 um
Cell area               588,147 um2           598,489 um2           436,516 um2           441,649 um2
======================  ====================  ====================  ====================  ====================

Against the first release run of 1.2 (with the release bars), the top's setup rose from +0.071 to +0.198 ns and
its hold from +0.043 to +0.046 ns; after the kit update, from +0.163 / +0.043 to +0.216 / +0.047 ns. Power and
area moved by under 0.5%. The kit-updated top's ECO added 71 cells, resized 2,419, moved 1,031 and routed 3,903
nets again, which its frozen group allows.

Own checks
----------

=============================  =============================================  =============================================
Check                          Frozen                                         After the kit-update ECO
=============================  =============================================  =============================================
Floorplan, final layouts       FAIL at the top on scan/wrappers, every other  FAIL at the top on scan/wrappers, every other
                               item passes at both levels                     item passes, every macro and pin as frozen
Banned cells                                                                  none of the 5 in the partition's 242,566 or
                                                                              the top's 613,328 instances
Scan shift                     partition 4 chains (1,002/1,002/1,002/1,000),  the same chains at both levels
                               top 20 chains (929/926/924/142 and the 16
                               partition chains)
Four-state reset               RTL of both levels and both final netlists     both final netlists
Idle power                     4.4% (11.6 of 263.6 mW)                        4.4% (11.9 of 270.5 mW)
Flat timing, partition         func/slow +0.437 ns, fast hold +0.026 ns       func/slow +0.052 ns, fast hold +0.056 ns
Flat timing, both levels       func/slow +0.373 ns, fast hold +0.040 ns;      func/slow +0.052 ns, fast hold +0.047 ns;
                               shift/slow +2.645 ns, 1 unconstrained          shift/slow +2.758 ns, 1 unconstrained
Clock tree, partition          insertion 2.743 ns, skew 0.256 ns              insertion 2.868 ns, skew 0.345 ns
Clock tree, top                clk 3.752 ns, skew 0.635 ns; pclk 0.847 ns,    clk 3.936 ns, skew 0.727 ns; pclk 0.915 ns,
                               skew 0.202 ns; top hold buffers 2.08%          skew 0.228 ns; top hold buffers 2.20%
Antennas, stricter count       partition 0, top 0 markers in 31 rules         partition 0, top 0 markers in 31 rules
INTEGRATION around rst_n       pass, 96 reads in 12 trials
Derived views                                                                 kit-views-test passes
=============================  =============================================  =============================================

Each self-test saw its check fail on its bad input. The floorplan check fails at both tops on one item:

::

    FAIL scan/wrappers: 23 synchronizer wrappers, 22 first stages, 1 wrappers without exactly one
        {xeng_sync$xeng_top.u_apb.u_sync_core_reset (0)}

The first-stage search that the scan stitcher and this check share takes a flop as a first stage where its D
comes from a register of another clock. The new synchronizer's D comes from the core reset, which leaves its
synchronizer through the scan-mode bypass mux and the reset buffer tree, so the search finds no register
behind it. The stitcher therefore placed the first stage on the chain as an ordinary flop: its output drives,
besides the second stage, a buffer to the scan input of another flop, which a synchronizer's first stage must
not. Only the wrapper count at the top shows it. The same input is the one unconstrained endpoint of flat timing
in shift mode, where the bypass mux passes rst_n straight to it:

::

    Warning: There is 1 unconstrained endpoint.
      u_apb/u_sync_core_reset/stage1$_DFF_PN0_/D

Sign-off's crossings check passed this synchronizer in functional mode and does not search shift mode. The row
core-reset-sync of signoff/pending holds the miss. STATUS.loaded already crosses to pclk through a
synchronizer whose first stage the search finds, and it falls with the same core reset and rises only after the
first commit, when the count is still 0, so masking INTEGRATION with it would need no synchronizer of its own.
That is an RTL change of the top and needs its layout again.

The kit-update ECO on the new top
---------------------------------

The top's kit-update ECO took three rounds, as in the first release run of 1.2. The second round's extraction
read a setup miss of 21 ps at the top, so the verdict asked for another repair, and the third round's extraction
and flat timing found nothing:

::

    kit_round_2.timing: setup -0.0208 hold 0.0443 violators 0
    kit_round_3.timing: setup 0.1065 hold 0.0443 violators 0
    kit_round_3.verdict: clean, score 0.0093

The bypass ECO on the new top
-----------------------------

The first bypass round stopped in the logic change:

::

    [ERROR FLW-0301] bypass: threshold_held[0] is not loaded by a mux from the committed THRESHOLD

eco/bypass_edit.tcl took the select of the block-set hold from the mux that loads threshold_held[0] from the
committed THRESHOLD. The repaired top's synthesis maps that bit, and every bit of MEDIAN_STEP and MAD_STEP, to
an and-or gate (sg13g2_a21oi_1) with the select on a fanout buffer, and only six of the eight THRESHOLD bits to a
mux. The edit now takes the select from the first THRESHOLD bit whose mux takes the committed bit on A0, and stops
as before if none does. Run alone on the kit-updated top, the edit added its 42 cells, and the ECO was started
again.

The second attempt passed the edit, but its rounds did not converge. The second and third rounds' extraction read
the same fanout miss, which no repair round could mend, with +0.104 / +0.045 ns:

::

    u_blank/fanout10524/X                     8      9        (VIOLATED)
    kit_round_3.timing: setup 0.1034 hold 0.0448 violators 1

The edit had hung the new block-set hold's select on a fanout buffer that already drove 8 start cells, with the
warning that no net of that root within 150 um had room. Repair cannot buffer a net whose other loads are start
cells. The edit now walks up the buffer tree that feeds the full net and takes the first net with room, and warns
as before only where none has. Run alone on the kit-updated top, the edit then added its 42 cells with no warning
and left no buffer-driven net over 8 loads. The second attempt was stopped in its third round's repair and the ECO
started a third time with both fixes.

In the third attempt the edit added its 42 cells without the warning, and the second round's extraction and flat
timing found nothing to repair:

::

    kit_round_2.timing: setup 0.1041 hold 0.0447 violators 0
    kit_round_2.verdict: clean, score 0.0097

Flat timing of that result read +0.052 ns of setup at slow (inside a partition, as after the kit update) and
+0.047 ns of hold at fast. The final stage was running when this record was written, and the bypass
configuration's sign-off and own checks had not started.

Clock nets in their range
-------------------------

`flow/clock_layers.tcl` on the final databases, in um:

=======================  =========  =========  =========  =========  ==========  ===============================
Top                      Metal2     Metal3     Metal4     Metal5     TopMetal1   Nets over 20 um below Metal4
=======================  =========  =========  =========  =========  ==========  ===============================
First release run, 1.2   26,653     20,716     37,398     29,274     742         1 (42 um)
This run, frozen         26,960     20,481     36,750     31,064     394         5 (28 to 65 um)
This run, kit update     26,791     20,650     36,806     31,021     394         6 (28 to 65 um)
=======================  =========  =========  =========  =========  ==========  ===============================

The nets are clknet_5_27_0_sched_clk (65 um), clknet_5_18_0_sched_clk (53 um), clknet_5_1_0_sched_clk (40 um),
partition_clock14746 (30 um) and clock_split_wire14738 (28 um), and after the kit update also
clknet_3_4__leaf_clonenet_1_dump_clk (50 um). The first release run of 1.2 left one net, so the upper nets'
routing order does not hold them on every placement. The row clock-layers of signoff/pending stays, with this
figure. The frozen and kit-updated databases of this run also list two clock nets of one pin without a wire,
behind the dump and pack clock gates.

What failed or was not checked
------------------------------

- The five sign-off branches ran as four make invocations on one build, not as one `make signoff`, and without
  the release bars. No release run was made on these commits.
- The first sign-off of the top failed on the crossing name and the record row, as above. Both were mended in
  the configuration and the record, and the top's sign-off ran again whole.
- The final floorplan check fails at the frozen and kit-updated tops (scan/wrappers), as above.
- The bypass configuration was not judged on this layout. Its ECO stopped twice on netlist shapes that the new
  synthesis made, both now handled by the edit. The third attempt converged in two rounds, but its sign-off and
  own checks had not started when this record was written. The bypass bench, coverage, mutants and INTEGRATION check ran on the patched sources (run record
  Tests for two repaired defects of the top RTL).
- The build began at commit `24d9dcf`. The later commits changed no input of the partition's or the frozen and
  kit-update tops' stages, whose stamps hash their inputs' contents: they added the tests, the crossing name,
  the record rows and the two fixes of the bypass edit.
- No worst-path table was drawn from this run.
