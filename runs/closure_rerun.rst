Closure rerun
=============

A read of the signed-off layouts of commit `5065889` found seven things to fix before the kit-update ECO starts
from them. Every fix went into one rerun of both levels from the floorplan on, stage by stage at eight flow
threads in the project's own build folder, on the flow of the commit that carries this record. Synthesis gave the
same netlists as before at both levels (compared with cmp). Partition stages took 6 minutes to the tree and 30
from global route to its timing views, the top's 56 minutes from synthesis to views.

Antennas under the stricter diode count
---------------------------------------

The kit's antenna deck, with a diode counted only where it joins the net below the gate's metal, marked six
gates in the partition and four more at the top (ratios 200.5 to 225.8 against 200). All six partition markers
sat on tie nets of accumulator SRAM inputs, with 165 to 330 um of Metal4 from ties that placement had left up to
390 um away. The SRAM pin names in the earlier record were only the nearest labels. An SRAM input brings 0.2 um2
of gate and up to 16.4 um2 of the macro's own Metal2, which leaves about 118 um of wire before the ratio reaches
200.

The fix is a step of both route scripts before global routing (flow/route_steps.tcl). Tied SRAM inputs of each
value share one tie cell in the row beside each 20 um of pin edge, at most eight pins a tie. Every other SRAM
input on a net that spans more than 60 um gets an sg13g2_antennanp beside its pin, unless its net already has
the kit's fanout limit of eight loads. At the top every gate on a net into a partition that stands more than
60 um from its driver gets a diode too, beside the diodes at the partition pins.

==============================  ===================  ===================
Level                           before               after
==============================  ===================  ===================
xeng_part ties at SRAM pins     771                  210
xeng_part SRAM input diodes     0                    96
xeng_top ties at SRAM pins      1,494                271
xeng_top SRAM input diodes      0                    466
xeng_top partition-net diodes   (pins only)          1,027
Stricter deck, xeng_part        6 gates, 225.8 max   0 markers (1,018 s)
Stricter deck, xeng_top         10 gates, 225.8 max  1 gate, 370.6
==============================  ===================  ===================

The deck is now an own check of `make signoff` (`make antenna-part`, `make antenna-top`): checks/antenna derives
the stricter copy from the installed kit's deck at run time, fails unless each of its four edits applies exactly
once, and reports every gate over 200. On the layouts of commit `5065889` it failed both levels with the ten
gates of the hand run (partition 1,156 s, top 3,171 s on one thread). Its self-test builds three small layouts
from the kit's cells and must see a bare 250 um Metal1 wire on an inverter fail at 311.0, the same wire with a
diode joined on Metal1 pass, and the diode joined only through Metal2 fail, which the kit's own deck passes.
KLayout runs the deck's long steps on one thread whatever it is given.

On this run's top the deck marks one new gate at 370.6 (3,105 s): hold buffer u_part2.hold19306 inside the
partition, behind its scan_en pin. The top's scan_en net to that partition already carries seven spine SCE pins
and the partition pin, the kit's fanout limit of eight, so the route step placed no diode on it, and the
partition's abstract has no antenna values for the router to see. signoff/pending lists it. The fix is to split
such a net before the diodes go in, or to let the diode stand as a ninth load, and it needs the top's stages from
global route again.

The top's clock tree
--------------------

33 top registers stood more than 250 um from their clock buffer, the farthest 883 um. The tree builder clusters
sinks only on nets of more than 200 of them, and splits smaller nets (the free registers' 134 and pclk's 124)
into halves of equal count, so isolated registers hung on taps placed for the rest: the reset synchronizers and
APB registers near the south edge on taps 450 to 600 um north, the spine's capture registers in the SRAM
channels and its hold-return registers beside the partition pins. The builder's own output already held all 33,
so placement was not the cause.

The top's tree script now moves each leaf buffer among its registers, then gives each register still more than
150 um away the nearest leaf of its clock with room, or a new buf_16 beside it fed from the net above its old
buffer, so that its depth stays the same. In this run it moved 13 leaf buffers and 15 registers and added 9
buffers. The flow's ECO no longer moves registers.

====================================================  ============  ============
Figure (own measurement on the final database)        before        after
====================================================  ============  ============
registers over 250 um from their clock buffer         31            0
farthest register from its buffer                     883 um        148 um
====================================================  ============  ============

Partition SRAM clock lead
-------------------------

The clock lead read 0.98 ns at slow with the 5% derate on both branches, under the plan's 1.0 ns. The plan's 1.0 ns
had the derate of the two branches (about 0.25 ns) already in it, so the derated reading counted it twice. Hold
was measured at every timed SRAM input of the signed-off partition of commit `5065889`, 159 inputs in each of
func and shift at slow and fast: the worst was +0.523 ns at slow and +0.251 ns at fast, at the weight SRAM's
B_DIN[18]. The plan now derives 0.8 ns on derated arrivals (Hokiva-XENG plan, section Timing budget), which the
0.98 ns meets. The tree was left as it was. The remaining 765 SRAM inputs (BIST, delay and unused port inputs)
have no timing path and were not measured.

The flow's slew against sign-off's
----------------------------------

The flow's final report showed A_DIN[22] of corner-turn macro g_macro[2] at 0.40 ns against 0.38 at fast, which
sign-off did not. Both extract with the same rules, but sign-off scales every capacitance by 1.12 at slow and 0.88
at fast, and the flow read the nominal SPEF at both corners. The flow also read its constraints before the SPEF,
so the port budgets that count from the mean clock arrival were set without parasitics, and read the SPEF with /
as divider, which left the nets of a cloned cell with a / in its own name without parasitics. flow/load.tcl now
writes one scaled copy a corner with | as divider, and the final stage and the top's ECO read them before the
constraints. On the layouts of commit `5065889` that took the pin to 0.3547 ns (sign-off 0.3547) and both
levels' setup and hold to within 0.5 ps of sign-off's.

The pin's net is 0.27 pF round its macro from a buf_8, and repair_design judged it on estimated wires. The
top's ECO now sizes up the driver of any SRAM input above 90% of its slew limit on the extracted parasitics. In
this run no SRAM input was above 90%, so it changed nothing.

Scan stitching without names
----------------------------

Scan stitching found a synchronizer's first stage by the instance name u_sync. It now finds it by its
connections: data from a register of another clock or from a port that the flop's own clock does not time, or a
tied data input reset straight from a port (flow/load.tcl). The set it finds equals the old one on every placed
database of both levels (1 in the partition, 22 at the top), and the chains came out the same. The floorplan
check uses the same rule, and at the top also requires one first stage in each synchronizer wrapper (22 of 22).
Its self-test still fails the case that moves a first stage to a chain's end.

Shared script code
------------------

The floorplan scripts' netlist loading is now a procedure of flow/load.tcl, the rail and SRAM-strap part of both
grid scripts is flow/grid.tcl, the tree scripts' fanout split and distance procedure are flow/tree.tcl, the
repair step after the tree that both levels run is flow/cts_repair.tcl, and the routing layers, detailed route
with antenna repair and SRAM-driver sizing of both routes and ECOs are flow/route_steps.tcl. The top's ECO takes
wires off in one loop. Floorplan, grid and placement databases of both levels were byte for byte the same as
before these moves. The partition's tree differs from the old one in one net name (clock_split_wire).

Margin ahead of the kit update
------------------------------

The layouts of commit `5065889` were timed with the kit update's derived extraction rules and the kit's cell
Liberty, no ECO (`make kit-time-frozen`), with sign-off's corners:

=========================  ==================  ==================  ==================
Level, mode, corner        setup, kit/derived  hold, kit/derived   slew violators
=========================  ==================  ==================  ==================
xeng_part func slow        +0.152 / -0.192     +0.145 / +0.166     0 / 0
xeng_part func fast        +3.276 / +3.205     +0.019 / +0.028     0 / 0
xeng_top func slow         +0.062 / -0.385     +0.166 / +0.174     0 / 3
xeng_top func fast         +2.792 / +2.733     +0.048 / +0.043     0 / 1
flat func slow             +0.062 / -0.385     +0.166 / +0.174     0 / 3
flat func fast             +2.792 / +2.733     +0.019 / +0.016     0 / 1
=========================  ==================  ==================  ==================

Shift mode and the typical corner kept positive slack. The failing paths (14 endpoints in the partition, 27 at the
top) run through the preaccumulator ring and the dump merge's integration count, and resizing closes them: the
ECO on this run's partition met setup without moving a frozen cell (see below). The frozen flow therefore keeps
its repair margins.

Results
-------

`signoff run` on this run's layouts (figures from sign-off):

=====================================  ==================  ==================  ==================
Figure                                 xeng_part before    xeng_part after     xeng_top after
=====================================  ==================  ==================  ==================
Setup slack, func, slow                +0.152 ns           +0.181 ns           +0.039 ns
Hold slack, fast                       +0.019 ns           +0.018 ns           +0.050 ns
Power (typical)                        53.5 mW             53.5 mW             257.3 mW
Static IR drop                         0.11%               0.11%               0.14%
Wire length                            1.696 m             1.575 m             2.325 m
DRC, LVS, antenna (OpenROAD)           0, pass, 0          0, pass, 0          0, pass, 0
=====================================  ==================  ==================  ==================

The top before this run had +0.062 ns setup, +0.048 ns hold, 2.525 m of wire and 0.16% drop. Its setup is 23 ps
thinner now.

=====================================  ==================================  ==================================
Own check                              before (commit `56a4030` run)       after
=====================================  ==================================  ==================================
Flat timing, both levels               +0.265 / +0.013 ns (fast hold)      +0.225 / +0.036 ns
Top clock tree, clk                    3.721 ns, skew 0.586 ns             3.724 ns, skew 0.584 ns
Top clock tree, pclk                   0.739 ns, skew 0.066 ns             0.683 ns, skew 0.087 ns
Hold buffers at the top                1,023, 2.12%                        1,079, 2.26%
Partition flat timing                  +0.343 / +0.028 ns                  +0.466 / +0.027 ns
Partition clock tree                   2.739 ns, skew 0.170 ns             2.737 ns, skew 0.183 ns
Idle power                             4.3% (11.4 of 265.8 mW)             4.3% (11.4 of 265.4 mW)
Floorplan check, final layouts         33 and 55 passed                    33 and 56 passed
Scan shift                             pass                                pass, same chain lengths
=====================================  ==================================  ==================================

The top's skew figure is the partitions' latest register against the top's earliest, which the tree fix does
not touch.

What failed on the way
----------------------

The first sign-off runs of both levels failed only their record check: the partition's wire length fell by 7%
and the top's by 8%, and the top's exceptions covered 858 endpoints against 846. The extra twelve are in shift
mode, where the reset ports' maximum delay and hold false path reach six more scan inputs each through the reset
to output arcs of flops whose chain order changed with the new placement; the exceptions themselves are
unchanged. Both levels were recorded again with `--record` on those checks. The partition's second whole run
then gave SIGNOFF PASS, 30 groups, with the same figures. The top's levels check had failed with it, because it
reads the partition's verdict; the top's second whole run ran beside the ECO's runs at a load of about 30 and
was stopped unfinished for time, so the top has no SIGNOFF PASS on these layouts yet.

The top's tree stage read -0.56 ns setup after its repair, where the last run read +0.03; global route repaired
it to +0.02 ns with no overflow, and the ECO and final stage ended at +0.05 / +0.05 ns. The new leaf buffers
moved the APB registers' taps, and an earlier trial of the tree fix saw pclk's register spread rise from 0.07 to
0.25 ns after routing; in this run the clock-tree check reads a pclk skew of 0.087 ns.

The top's own checks first ran beside three sign-off runs and the ECO, at a load of about 30 on 15 cores, and the
idle-power check's power analysis timed out (15 minutes). It failed, as a check that cannot run must, and passed
when run again alone.
