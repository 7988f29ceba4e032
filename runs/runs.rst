Runs
====

One line a run that decided something. WNS and TNS are setup at the slow corner (1.08 V, 125 C) with 5% OCV and
the clock uncertainty, from the flow's own timing. The placement rows use placement parasitics and ideal clocks,
so their hold is left out. From the clock tree on, clocks are propagated and hold is the worst of the slow and fast
corners, on placement parasitics for the clock tree and on the router's estimate for global routing. Overflow is
counted from global routing on, and the DRC count is the detailed router's. Areas are standard cells and macros in
um2.

=========================  ==================  ==============  ========  =======  ======  ========  =====  =========
Run                        Level, variant      Stage reached   WNS (ns)  TNS      Hold    Overflow  DRC    Area
=========================  ==================  ==============  ========  =======  ======  ========  =====  =========
lane count, 8 lanes        xeng_part, lanes8   synthesis       n/a       n/a      n/a     n/a       n/a    960,496
lane count, 6 lanes        xeng_part, lanes6   synthesis       n/a       n/a      n/a     n/a       n/a    924,571
first placement            xeng_part, base     detailed place  +0.04     0.00     n/a     n/a       n/a    1,008,748
placement at 1.6:1         xeng_part, base     detailed place  +0.22     0.00     n/a     n/a       n/a    1,005,070
top placement at 1.6:1     xeng_top, base      detailed place  +0.14     0.00     n/a     n/a       n/a    n/a
partition clock tree       xeng_part, base     clock tree      +0.05     0.00     +0.04   n/a       n/a    1,039,444
partition global route     xeng_part, base     global route    +0.01     0.00     +0.05   0         n/a    1,039,573
partition detailed route   xeng_part, base     detailed route  n/a       n/a      n/a     0         0      n/a
partition extracted        xeng_part, base     final           +0.33     0.00     +0.03   0         0      1,039,584
partition sign-off 1       xeng_part, base     sign-off        n/a       n/a      n/a     0         0      n/a
partition slew ECO         xeng_part, base     sign-off        +0.152    0.00     +0.019  0         0      1,039,723
top, 20 um bands           xeng_top, base      global route    n/a       n/a      n/a     11,406    n/a    n/a
top, 80 um bands           xeng_top, base      global route    n/a       n/a      n/a     743       n/a    n/a
top, tracker flush left    xeng_top, base      global route    n/a       n/a      n/a     406       n/a    n/a
top, sample pins at gap    xeng_top, base      global route    -0.84     -0.84    -0.01   0         n/a    n/a
top detailed route         xeng_top, base      stopped         n/a       n/a      n/a     0         146    n/a
top tree, enables mended   xeng_top, base      clock tree      -0.31     -2.03    +0.04   n/a       n/a    n/a
top global route, Metal4   xeng_top, base      global route    +0.05     0.00     +0.04   0         n/a    n/a
top detailed route, 8 it.  xeng_top, base      detailed route  n/a       n/a      n/a     0         665    n/a
top extracted              xeng_top, base      final           -0.72     -1.85    -0.12   0         665    8,805,649
top sign-off 1             xeng_top, base      sign-off        -1.326    n/a      -0.152  0         103    n/a
partition sign-off 3       xeng_part, base     sign-off        +0.152    0.00     +0.019  0         0      n/a
top placement, 360 um gap  xeng_top, base      detailed place  -0.36     -4.49    n/a     n/a       n/a    8,756,405
top tree, 360 um gap       xeng_top, base      clock tree      +0.03     0.00     +0.04   n/a       n/a    8,802,193
top global route, 360 um   xeng_top, base      global route    +0.03     0.00     -0.01   0         n/a    8,810,453
top detailed route, 360    xeng_top, base      detailed route  n/a       n/a      n/a     0         0      n/a
top extracted, no ECO      xeng_top, base      final           +0.27     0.00     -0.06   0         0      8,810,567
top sign-off 2, stopped    xeng_top, base      sign-off        n/a       n/a      -0.055  0         n/a    n/a
top ECO, extracted         xeng_top, base      final           +0.26     0.00     +0.04   0         0      8,812,913
top sign-off 3             xeng_top, base      sign-off        +0.062    n/a      +0.048  0         0      n/a
partition, make signoff    xeng_part, base     sign-off        +0.152    n/a      +0.019  0         0      n/a
top, make signoff          xeng_top, base      sign-off        +0.062    n/a      +0.048  0         0      n/a
partition tree, rerun      xeng_part, base     clock tree      +0.05     0.00     +0.04   n/a       n/a    n/a
partition GR, diodes       xeng_part, base     global route    +0.05     0.00     +0.05   0         n/a    n/a
partition final, rerun     xeng_part, base     final           +0.18     0.00     +0.02   0         0      n/a
partition sign-off 4       xeng_part, base     sign-off        +0.181    n/a      +0.018  0         0      n/a
top tree, leaves mended    xeng_top, base      clock tree      -0.56     -7.95    +0.04   n/a       n/a    n/a
top GR, diodes             xeng_top, base      global route    +0.02     0.00     +0.02   0         n/a    n/a
top final, rerun           xeng_top, base      final           +0.05     0.00     +0.05   0         0      n/a
top sign-off 4             xeng_top, base      sign-off        +0.039    n/a      +0.050  0         0      n/a
kit ECO, partition         xeng_part, kit      sign-off        +0.058    n/a      +0.032  0         0      n/a
kit ECO, top               xeng_top, kit       final           +0.13     0.00     +0.04   0         n/a    n/a
top GR, scan_en split      xeng_top, base      global route    +0.03     0.00     +0.04   0         n/a    n/a
kit ECO top, --record      xeng_top, kit       sign-off        +0.134    n/a      +0.042  0         0      n/a
release, partition         xeng_part, base     sign-off        +0.181    n/a      +0.018  0         0      n/a
release, partition kit     xeng_part, kit      sign-off        +0.058    n/a      +0.032  0         0      n/a
release 1, top             xeng_top, base      sign-off        +0.108    n/a      +0.042  0         0      n/a
release 2, top final       xeng_top, base      final           +0.10     0.00     +0.05   0         0      n/a
release 2, top             xeng_top, base      sign-off        +0.109    n/a      +0.045  0         0      n/a
antenna ECO, test bed      xeng_top, base      antenna ECO     n/a       n/a      n/a     0         0      n/a
1.0 first, partition       xeng_part, base     sign-off        +0.181    n/a      +0.018  0         0      n/a
1.0 first, partition kit   xeng_part, kit      sign-off        +0.058    n/a      +0.032  0         0      n/a
1.0 first, top final       xeng_top, base      final           +0.10     0.00     +0.05   0         0      n/a
1.0 first, top             xeng_top, base      sign-off        +0.108    n/a      +0.045  0         0      n/a
1.0 first, top kit final   xeng_top, kit       stopped         -0.08     -0.08    +0.04   0         n/a    n/a
release 1.0, partition     xeng_part, base     sign-off        +0.181    n/a      +0.018  0         0      n/a
release 1.0, part. kit     xeng_part, kit      sign-off        +0.058    n/a      +0.032  0         0      n/a
release 1.0, top final     xeng_top, base      final           +0.10     0.00     +0.05   0         0      n/a
release 1.0, top           xeng_top, base      sign-off        +0.108    n/a      +0.045  0         0      n/a
release 1.0, top kit fin.  xeng_top, kit       final           +0.03     0.00     +0.03   0         0      n/a
release 1.0, top kit       xeng_top, kit       sign-off        +0.027    n/a      +0.035  0         0      n/a
1.1 cand., top GR          xeng_top, base      global route    +0.01     0.00     +0.03   0         n/a    n/a
1.1 cand., partition       xeng_part, base     sign-off        +0.205    n/a      +0.028  0         0      n/a
1.1 cand., top             xeng_top, base      sign-off        +0.036    n/a      +0.042  0         0      n/a
1.1 cand., part. kit       xeng_part, kit      sign-off        +0.028    n/a      +0.037  0         0      n/a
1.1 cand., top kit         xeng_top, kit       sign-off        +0.211    n/a      +0.061  0         0      n/a
1.1 second, top tree       xeng_top, base      tree            -0.03     n/a      +0.04   n/a       n/a    n/a
1.1 second, top GR         xeng_top, base      global route    -0.01     0.00     +0.04   0         n/a    n/a
1.1 second, partition      xeng_part, base     sign-off        +0.166    n/a      +0.027  0         0      n/a
1.1 second, top            xeng_top, base      sign-off        +0.073    n/a      +0.045  0         0      n/a
1.1 second, part. kit      xeng_part, kit      sign-off        +0.052    n/a      +0.056  0         0      n/a
1.1 second, top kit        xeng_top, kit       sign-off        +0.142    n/a      +0.036  0         0      n/a
1.1 release, top tree      xeng_top, base      clock tree      -0.03     -0.04    +0.04   n/a       n/a    n/a
1.1 release, top GR        xeng_top, base      global route    -0.01     -0.01    +0.04   0         n/a    n/a
release 1.1, partition     xeng_part, base     sign-off        +0.166    n/a      +0.027  0         0      n/a
release 1.1, part. kit     xeng_part, kit      sign-off        +0.052    n/a      +0.056  0         0      n/a
release 1.1, top           xeng_top, base      sign-off        +0.073    n/a      +0.045  0         0      n/a
release 1.1, top kit       xeng_top, kit       sign-off        +0.161    n/a      +0.036  0         0      n/a
clock layers, attempt 3    xeng_top, base      final           +0.07     0.00     +0.04   0         0      n/a
bypass, first edit         xeng_top, bypass    ECO round 2     +0.161    n/a      +0.036  n/a       0      n/a
bypass, second edit        xeng_top, bypass    sign-off        n/a       n/a      n/a     n/a       0      n/a
bypass candidate           xeng_top, bypass    sign-off        +0.161    n/a      +0.038  n/a       0      440,941
1.2 first, top tree        xeng_top, base      clock tree      -0.03     -0.04    +0.04   n/a       n/a    n/a
1.2 first, top GR          xeng_top, base      global route    -0.01     -0.01    +0.04   0         n/a    n/a
1.2 first, partition       xeng_part, base     sign-off        +0.166    n/a      +0.027  0         0      n/a
1.2 first, part. kit       xeng_part, kit      sign-off        +0.052    n/a      +0.056  0         0      n/a
1.2 first, top             xeng_top, base      sign-off        +0.071    n/a      +0.043  0         0      n/a
1.2 first, top kit         xeng_top, kit       sign-off        +0.163    n/a      +0.043  0         0      n/a
1.2 first, bypass          xeng_top, bypass    stopped         n/a       n/a      n/a     n/a       n/a    n/a
1.2 first, bypass fixed    xeng_top, bypass    sign-off        +0.163    n/a      +0.045  n/a       0      441,017
repaired, top GR           xeng_top, base      global route    +0.07     0.00     +0.04   0         n/a    n/a
repaired, top final        xeng_top, base      final           +0.12     0.00     +0.05   0         0      n/a
repaired, partition        xeng_part, base     sign-off        +0.166    n/a      +0.027  0         0      n/a
repaired, part. kit        xeng_part, kit      sign-off        +0.052    n/a      +0.056  0         0      n/a
repaired, top, first       xeng_top, base      sign-off        +0.198    n/a      +0.046  0         0      n/a
repaired, top              xeng_top, base      sign-off        +0.198    n/a      +0.046  0         0      n/a
repaired, top kit          xeng_top, kit       sign-off        +0.216    n/a      +0.047  0         0      n/a
repaired, bypass, first    xeng_top, bypass    stopped         n/a       n/a      n/a     n/a       n/a    n/a
repaired, bypass, second   xeng_top, bypass    ECO round 3     +0.103    n/a      +0.045  n/a       n/a    n/a
repaired, bypass, third    xeng_top, bypass    ECO round 2     +0.104    n/a      +0.045  n/a       n/a    n/a
loaded mask, partition     xeng_part, base     sign-off        +0.166    n/a      +0.027  0         0      n/a
loaded mask, part. kit     xeng_part, kit      sign-off        +0.052    n/a      +0.056  0         0      n/a
loaded mask, top route     xeng_top, base      stopped         n/a       n/a      n/a     0         n/a    n/a
loaded mask, top GR        xeng_top, base      global route    +0.11     0.00     +0.04   0         n/a    n/a
loaded mask, top final     xeng_top, base      final           +0.06     0.00     +0.05   0         0      n/a
loaded mask, top           xeng_top, base      sign-off        +0.058    n/a      +0.048  0         0      n/a
loaded mask, top kit       xeng_top, kit       sign-off        +0.352    n/a      +0.042  0         0      n/a
loaded mask, bypass 1      xeng_top, bypass    stopped         n/a       n/a      n/a     n/a       n/a    n/a
loaded mask, bypass        xeng_top, bypass    sign-off        +0.351    n/a      +0.042  n/a       0      439,667
=========================  ==================  ==============  ========  =======  ======  ========  =====  =========

The sign-off rows give sign-off's own worst slacks over both modes and the three corners, with its max-RC
extraction; the top's sign-off row counts the DRC deck's markers. The top's global-route rows give the overflow after three or ten congestion iterations, judged
before each full run.

Records: lane_count.rst (the two synthesis runs), placement.rst (the three placements), clock_tree.rst (the
partition's clock tree and its macro clock lead), routing.rst (the partition's global and detailed routing),
partition_signoff.rst (extraction, the ECO and both sign-off runs), top_floorplan_routing.rst (the top's tree and
the floorplans that its global route called for), top_route_signoff.rst (the top's tree again, its routing, GDS and
first sign-off run), top_closure.rst (the floorplan for the corner-turn crossings, the top's ECO and its second
sign-off, with the partition's sign-off 3 on the new testbench), full_signoff.rst (one `make signoff` from a clean
checkout, and the stricter antenna count), closure_rerun.rst (the fixes of the signed-off layouts' findings and the
rerun of both levels), kit_update_eco.rst (the kit update's derived views and ECO), release_run.rst (the whole
`make signoff` from a fresh clone), release_1_0_first.rst (the antenna ECO stage, tried in the earlier clone, the
first uninterrupted `make signoff` with the release bars, whose kit-update top stopped, and the trials of its
fixes), release_1_0.rst (the run that gave release 1.0), release_1_1.rst (the first candidate run of the release
1.1 flow), release_1_1_second.rst (the second candidate build, with the views' derated checks, the diodes beside
far gates and the open net in extraction), release_1_1_release.rst (the run that gave release 1.1),
clock_layers.rst (three attempts at the top's clock nets below their layer range), bypass_candidate.rst (the bypass
ECO built and judged on release 1.1's kit-updated top), length_mutant.rst (the test for a surviving mutant of the
input unit's held bank length) and seed2_survivors.rst (the other survivors of the second bypass draw, and the
bypass bench's test of a bypass committed apart from THRESHOLD), release_1_2_first.rst (the first release run of
1.2, whose bypass ECO stopped on a taken cell name, and the fix), rtl_defects_tests.rst (the tests of the two
repaired defects of the top's RTL, a restart by sample_first while CTRL.enable is clear and INTEGRATION torn by
rst_n, on the defective and the repaired RTL), top_mended_layout.rst (the top laid out again from the repaired
RTL, with the kit-update and bypass ECOs on it, and their sign-off) and top_loaded_mask_layout.rst (the second
layout of the repaired top, with INTEGRATION masked by the loaded flag, the diode-name crash of its detailed route,
the ECOs and their sign-off). history.rst holds the project's history up to
release 1.0: the RTL freeze, the release 1.0 run and its antenna ECO stage, the weaknesses that release 1.1
addresses and the mutants that survived.

The pictures xeng_part_placed.png and xeng_top_placed.png are drawn by `make pictures` (flow/layout_picture.py)
from the last placement of each level, and xeng_top_routed.png by `make pictures-final` from the top's final
database of the first release 1.0 run, which drew the same picture, byte for byte, as the earlier release run's.
The release 1.0 run's final DEF of the top is that run's. xeng_top_final.png, which the README shows, is drawn by
`make pictures-gds` (flow/gds_picture.py) from the top's final GDS of the second layout of the repaired RTL
(top_loaded_mask_layout.rst).
