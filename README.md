# Hokiva-XENG

Hokiva-XENG is the X-engine correlator core of a radio-array correlator ASIC on IHP SG13G2 at 117.5 MHz. It takes
4-bit complex samples with 4-bit weights of 32 inputs and three 1.6 MHz channels on a 48-bit valid/ready stream,
zeroes the weight of samples whose power strays from a running median, accumulates weighted visibilities, weight
sums and counts of all input pairs over a programmable integration, and streams the totals out on a 128-bit
valid/ready dump port. An APB3 slave on its own clock sets it up. The block has two levels: `xeng_part`, hardened
once and placed four times, holds the lanes and the accumulator macros, and `xeng_top` holds input, blanking,
corner turn, scheduler, spine, dump merge and control. It uses 19 SRAM macros.

![xeng_top after detailed routing](runs/xeng_top_routed.png)

The specification is in doc/: the plan (doc/plan.rst), the interface (doc/interface.rst) and the design review
table (doc/design_review.rst).

## Status

The partition `xeng_part` is signed off: `signoff run signoff/xeng_part.toml` gives SIGNOFF PASS on its routed,
extracted and streamed layout (runs/partition_signoff.rst, figures recorded in runs/signoff.csv). The top
`xeng_top` is not signed off. It now goes to GDS, with its views, and `signoff run signoff/xeng_top.toml` has been
run on it whole (runs/top_route_signoff.rst); with its misses listed it ends SIGNOFF OPEN. Its misses, each with
its figure and cause, stand in signoff/pending: 665 router markers and the shorts among them, all over one
corner-turn macro where nets between the pair channel and the gap below the tracker cross it on TopMetal1, and
what follows from them (DRC, LVS shorts, two antenna nets, setup -1.33 ns and slew on two detoured nets); hold at
the sample inputs (-0.15 ns at fast); one clock pin's slew; scan chain 3 ending on a synchronizer's first stage;
and a gate-level simulation of the final netlist that fails with one start-up seed. The kit-update ECO is not
started.

RTL freeze: the RTL is frozen at commit `b2b8321`, its last change, which none of the layout runs has called
into question. From here an RTL change needs a reason from a report, a review or a failing test. The measured
outlines, for the limits:

| Level | Outline (um) | Area (um2) |
|---|---|---|
| xeng_part | 3,144.00 x 612.36 | 1,925,259.84 |
| xeng_top (die) | 4,367.10 x 2,729.44 (1.60:1) | 11,919,737.42 |

Figures come from the runs named in the table, on the partition's database after its ECO (flow through
flow/eco.tcl, commit `a07c56f`), the top's floorplan of commit `297ba13`, and the top's tree and routing
scripts of commit `559fafa` (runs/top_route_signoff.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes per partition | 6 or 8, nearest 15,000 instances | 6 (25,316 cells less buffers; 27,760 at 8) | runs/lane_count.rst |
| Throughput, vector_cycles x lanes | at most 144 | 24 x 6 = 144 | `make bench-top`, test=workload |
| One-block-set integrations | paced by the dump port | 1,728 cycles a block-set | `make bench-top`, test=lengths |
| Testbench on RTL, both levels | every run passes | 12 of 12 pass | `make bench` |
| Line and branch coverage | 90% each | top 100% and 99.6%, partition 100% and 98.9% | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 90%; top 26 of 30, 18 of 20 | `make mutants-part`, `make mutants-top` |
| Partition sign-off, both modes | SIGNOFF PASS | PASS, 28 checks | runs/partition_signoff.rst |
| Partition setup / hold, sign-off | at least 0 | +0.152 ns (func, slow) / +0.019 ns (fast) | runs/partition_signoff.rst |
| Partition static IR drop | 0.5% of the 2% | 0.11% (1.33 mV) | runs/partition_signoff.rst |
| Partition DRC, LVS, antennas | clean | 0 markers, pass, 0 | runs/partition_signoff.rst |
| Partition flat timing, own script | no negative slack | func/slow +0.343, fast hold +0.028; shift +4.371 / +0.028 | `make flat-timing-part` |
| Partition insertion and skew, own script | insertion at most 5.1 ns | 2.739 ns (4.5 ns budget), skew 0.170 ns | `make clock-tree-part` |
| Hold buffers, own script | under 10% of cell area | partition 202, 0.31% | `make clock-tree-part` |
| Scan shift, own script | every chain shifts | partition 4 chains of 1,002/1,002/1,002/1,000 | `make scan-shift-part` |
| Four-state reset, own script | no control output unknown after reset | pass: RTL of both levels, partition netlist, top synthesized netlist | `make reset-x` |
| Idle standard-cell power, own script | at most 15% of full load | 3.1%, on the top's synthesized netlist without its tree or parasitics (estimate); on the final netlist the check fails to read its activity (listed miss) | `make idle-power` |
| Die aspect | 1.6:1 | 4,367.10 x 2,729.44 um, 1.600 | `make check-top` |
| Partition starting utilization | 52% | 52.2% | `make check-part` |
| Partition channels | at most 40 um | 39.84 um | `make check-top` |
| Top clock tree, own script | insertion at most 4.5 ns (5.1 ns with the partition), SRAM lead 1.0 ns | clk 3.860 ns, skew 0.723 ns; pclk 0.665 ns; SRAM lead 1.20 to 1.32 ns (tree stage) | `make clock-tree` |
| Hold buffers at the top, own script | under 10% of cell area | 935, 1.97%; 0.57% over the chip | `make clock-tree` |
| Top global route | no overflow | 0 overflow, setup +0.05 ns, hold +0.04 ns | runs/top_route_signoff.rst |
| Top detailed route | no marker | 665 markers over one corner-turn macro (listed miss) | runs/top_route_signoff.rst |
| Top sign-off, both modes | SIGNOFF PASS | SIGNOFF OPEN: 21 groups pass; gatesim, crossings, routing, antenna, DRC, LVS shorts, slack, clocks and electrical open, every miss in signoff/pending | runs/top_route_signoff.rst |
| Top power and static IR drop, sign-off | IR drop 0.5% of the 2% | 256.8 mW (221.8 mW macros, partitions included), 0.20% (2.41 mV) | runs/top_route_signoff.rst |
| Top setup / hold, sign-off | at least 0 | -1.326 ns (func, slow, 4 endpoints) / -0.152 ns (fast, 99 endpoints) | runs/top_route_signoff.rst |
| Flat timing across both levels, own script | no negative slack | func/slow setup -0.724 ns, fast hold -0.163 ns, slow hold -0.023 ns | `make flat-timing` |
| Scan shift at the top, own script | every chain shifts | 4 top chains of 927/926/925/124 and the 16 partition chains pass | `make scan-shift-top` |
| Clock-path slew | only where the SDC limits it | does not apply: no SDC sets set_max_transition -clock_path | `make clock-tree-part`, `make clock-tree` |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It checks that LANES accepts only 6 and 8, runs the reference model's self-checks, runs
`signoff run --only lock,design,bench,coverage` and the mutants at both levels, takes the partition through synthesis and
global placement (the stages stop on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), synthesizes the top, runs `signoff run --early` on both levels, and holds the
placed partition to the floorplan and scan targets with flow/check_floorplan.tcl.

Flow targets, each a hashed stage that runs again only when its inputs' contents change:
`make place-part`, `cts-part`, `grt-part`, `route-part`, `eco-part`, `final-part`, `gds-part`, `abstract-part`
for the partition and `place-top`, `cts-top`, `grt-top`, `route-top`, `final-top`, `gds-top`, `abstract-top` for
the top. `make views` writes the hand-off views of both levels to build/views/ (GDS, abstract LEF, Liberty for
each corner from a session of its own, netlist, SPEF, and the SDC of each mode written out resolved).

`make signoff` rebuilds both levels to GDS with their views, runs `signoff run` on each level, and runs the
project's own checks, each of which has a self-test that must see it fail on a bad input it derives: the final
floorplan check (`check-final`), scan shift (`scan-shift-part`, `scan-shift-top`), four-state reset (`reset-x`),
idle power (`idle-power`), flat timing across the hierarchy (`flat-timing-part`, `flat-timing`) and the clock
tree with hold-buffer area (`clock-tree-part`, `clock-tree`). It runs outside CI and takes hours.

Tools: the project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the IHP SG13G2 kit ($PDK_ROOT/ihp-sg13g2). build/ holds every result and is not part of the repository.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model, its self-checks and the generator of tests/cases/model |
| constraints/ | one SDC a level, modes func and shift |
| flow/ | ORFS synthesis settings and the own OpenROAD stages, by level |
| designs/, signoff/ | the sign-off configuration of each level and the locked limits; signoff/pending lists the misses once a level's sign-off run has any |
| runs/ | the run table, run records and layout pictures |
| checks/ | the project's own sign-off scripts (scan shift, four-state reset, idle power, flat timing, clock tree) |
| tests/ | the LANES check and the cases of the project's own checks |

## Open items

Every sign-off and own-check miss of the top stands in signoff/pending with its figure and cause. Beyond them:

- The crossings over corner-turn macro g_macro[1] need a floorplan or placement change: placement spreads the
  blanking and input logic over the pair channel and the gap on both sides of that macro. Reserving routing over
  the macros made global routing overflow at the stack's west edge (runs/top_route_signoff.rst). The setup and
  slew misses on the detoured nets then need a resizing ECO on a clean route.
- Hold at the sample inputs needs repair against sign-off's parasitics (a scripted ECO on the routed database, as
  at the partition).
- Scan chain 3 must end away from a synchronizer's first stage. The own floorplan check passed that chain
  (`scan/synchronizers` counts only what a first stage drives besides its second stage, not scan_out ports), so
  that check has a known gap; the sign-off crossings check found it.
- The final netlist's gate-level simulation fails with start-up seed 1 (assertion hold_bank_free in a partition's
  pre-accumulator at 4 us) while the synthesized netlist passes with the same seed and equivalence passes; the
  cause is not yet found.
- Legalization after the top's tree moves the free registers' root buffer by 1.3 mm (runs/top_route_signoff.rst).
- `make signoff` has not been run as one command: its parts (views, the partition's sign-off of the last pass,
  the top's sign-off and the own checks) were run one by one in this pass, on stages that the stamps kept.
- The idle-power check cannot read the final netlist's activity, so its figure is still the synthesized-netlist
  estimate.
- The partition's SRAM clock lead is 1.23 ns at slow between nominal arrivals, and 0.98 ns with the 5% derate on
  both branches; hold at every macro input is met in every mode and corner.
- The kit's extra DRC rules are left out at both levels, as at a release of a block over 10,000 cells.
- flow/xeng_part/cts.tcl and flow/xeng_top/cts.tcl share their fanout-splitting part, and the top's repair step
  after the tree is the partition's script. Moving the shared part out reruns the partition's stages.
- Placement repair leaves sg13g2_buf_1 in data paths at both levels, which the kit-update ECO must swap.
- Six top-level mutants survive within the bar. Four change only clock-gate enables or the gates' test enable,
  which no functional test sees; one removes the reset of a pipeline flag that the minimum reset length flushes
  anyway; one moves a hold decision by a cycle at a block-set edge, which only shortens a needless hold.
- The kit-update ECO.
