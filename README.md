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

Both levels are signed off. One `make signoff` on a clean clone of commit `56a4030` rebuilt both levels from
the RTL to GDS and hand-off views, and gave SIGNOFF PASS at each level, in both modes and every group, with
every own check and self-test passing (runs/full_signoff.rst). Each database it wrote is byte for byte the one
of the stage-by-stage runs before (runs/partition_signoff.rst, runs/top_closure.rst), so their figures stand.
Both sign-off runs' recorded figures are in runs/signoff.csv. The testbench changed after that run (commit
`344261f`), and its bench, coverage, gate-level and mutant groups were run again at both levels and pass. The
kit-update ECO is not started.

RTL freeze: the RTL was frozen at commit `b2b8321`. One change followed, for a reason from a report: the top's
sign-off crossings check failed scan chain 3, which ended on a synchronizer's first stage because four
synchronizer instances of the APB and configuration blocks did not carry the name u_sync that the scan
stitching looks for (runs/top_route_signoff.rst). Commit `4359f2a` renames them; it changes no logic, and the
RTL is frozen again there. From here an RTL change needs a reason from a report, a review or a failing test.
The measured outlines, for the limits:

| Level | Outline (um) | Area (um2) |
|---|---|---|
| xeng_part | 3,144.00 x 612.36 | 1,925,259.84 |
| xeng_top (die) | 4,367.10 x 2,729.44 (1.60:1) | 11,919,737.42 |

Figures come from the runs named in the table, on the partition's database after its ECO (flow through
flow/eco.tcl, commit `a07c56f`) and on the top's floorplan, tree and routing scripts of commit `879727d` with its
ECO script of commit `1dc4cfe` (runs/top_closure.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes per partition | 6 or 8, nearest 15,000 instances | 6 (25,316 cells less buffers; 27,760 at 8) | runs/lane_count.rst |
| Throughput, vector_cycles x lanes | at most 144 | 24 x 6 = 144 | `make bench-top`, test=workload |
| One-block-set integrations | paced by the dump port | 1,728 cycles a block-set | `make bench-top`, test=lengths |
| Testbench on RTL, both levels | every run passes | 12 of 12 pass | `make bench` |
| Line and branch coverage | 90% each | top 100% and 99.6%, partition 100% and 98.9% | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; top 26 of 30, 18 of 20 (testbench of commit `344261f`) | `make mutants-part`, `make mutants-top` |
| Partition sign-off, both modes | SIGNOFF PASS | PASS, 28 checks; again with this pass's testbench | runs/partition_signoff.rst, runs/top_closure.rst |
| Partition setup / hold, sign-off | at least 0 | +0.152 ns (func, slow) / +0.019 ns (fast) | runs/partition_signoff.rst |
| Partition static IR drop | 0.5% of the 2% | 0.11% (1.33 mV) | runs/partition_signoff.rst |
| Partition DRC, LVS, antennas | clean | 0 markers, pass, 0 | runs/partition_signoff.rst |
| Partition flat timing, own script | no negative slack | func/slow +0.343, fast hold +0.028; shift +4.371 / +0.028 | `make flat-timing-part` |
| Partition insertion and skew, own script | insertion at most 5.1 ns | 2.739 ns (4.5 ns budget), skew 0.170 ns | `make clock-tree-part` |
| Hold buffers, own script | under 10% of cell area | partition 202, 0.31% | `make clock-tree-part` |
| Scan shift, own script | every chain shifts | partition 4 chains of 1,002/1,002/1,002/1,000 | `make scan-shift-part` |
| Four-state reset, own script | no control output unknown after reset | pass: RTL of both levels, both final netlists | `make reset-x` |
| Idle standard-cell power, own script | at most 15% of full load | 4.3% (11.4 of 265.8 mW), final netlists and SPEFs of both levels, every cell output annotated | `make idle-power` |
| Die aspect | 1.6:1 | 4,367.10 x 2,729.44 um, 1.600 | `make check-top` |
| Partition starting utilization | 52% | 52.2% | `make check-part` |
| Partition channels | at most 40 um | 39.90 um | `make check-top` |
| Top clock tree, own script | insertion at most 4.5 ns (5.1 ns with the partition), SRAM lead 1.0 ns | clk 3.721 ns, skew 0.586 ns; pclk 0.739 ns; SRAM lead 1.30 ns (tree stage) | `make clock-tree` |
| Hold buffers at the top, own script | under 10% of cell area | 1,023, 2.12%; 0.60% over the chip | `make clock-tree` |
| Top global route | no overflow | 0 overflow, setup +0.03 ns, hold -0.01 ns | runs/top_closure.rst |
| Top detailed route | no marker | 0 markers, 0 antenna nets; after the ECO 0 and 0 | runs/top_closure.rst |
| Top sign-off, both modes | SIGNOFF PASS | PASS, 30 groups | runs/top_closure.rst |
| Top power and static IR drop, sign-off | IR drop 0.5% of the 2% | 257.5 mW (221.8 mW macros, partitions included), 0.16% (1.93 mV) | runs/top_closure.rst |
| Top setup / hold, sign-off | at least 0 | +0.062 ns (func, slow) / +0.048 ns (fast) | runs/top_closure.rst |
| Top DRC, LVS, antennas, sign-off | clean | 0 markers, pass, 0 | runs/top_closure.rst |
| Flat timing across both levels, own script | no negative slack | func/slow setup +0.265 ns, fast hold +0.013 ns; shift +2.319 / +0.013 ns | `make flat-timing` |
| Scan shift at the top, own script | every chain shifts | 4 top chains of 928/925/925/124 and the 16 partition chains pass | `make scan-shift-top` |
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
for the partition and `place-top`, `cts-top`, `grt-top`, `route-top`, `eco-top`, `final-top`, `gds-top`,
`abstract-top` for the top. `make views` writes the hand-off views of both levels to build/views/ (GDS, abstract LEF, Liberty for
each corner from a session of its own, netlist, SPEF, and the SDC of each mode written out resolved).

`make signoff` rebuilds both levels to GDS with their views, runs `signoff run` on each level, and runs the
project's own checks, each of which has a self-test that must see it fail on a bad input it derives: the final
floorplan check (`check-final`), scan shift (`scan-shift-part`, `scan-shift-top`), four-state reset (`reset-x`),
idle power (`idle-power`), flat timing across the hierarchy (`flat-timing-part`, `flat-timing`) and the clock
tree with hold-buffer area (`clock-tree-part`, `clock-tree`). The partition's sign-off and own checks run beside
the top's flow once the partition's GDS and views exist. It runs outside CI and takes about three hours on
eight threads (runs/full_signoff.rst).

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

Nothing of the sign-off command stands open at either level. What is left:

- The scan stitching finds a synchronizer's first stage by the instance name u_sync. A structural test (a flop
  whose data input comes from another clock) would not depend on names; changing flow/scan_stitch.tcl reruns
  the partition's stages, so it waits for the partition's next run. The floorplan check now takes any first
  stage whose name holds "sync" and counts scan outputs.
- Flat fast-corner hold across both levels is +0.013 ns, thin against the kit update's extra capacitance.
- The tree builder leaves 33 registers of the top more than 250 um from their clock buffer. The ECO moves those
  over 500 um to the nearest leaf net of their clock; two of them are still 385 and 500 um from it, within the
  clock-pin slew limit.
- The flow's own report after the ECO shows A_DIN[22] of g_macro[2] at 0.40 ns against 0.38 at the fast corner,
  which sign-off, on its own extraction, does not report.
- The top's clock buffers take most of its own idle standard-cell power (5.7 mW of the top's share in a
  measurement on the last pass's final netlist), well within the 15% target over the chip.
- The partition's SRAM clock lead is 1.23 ns at slow between nominal arrivals, and 0.98 ns with the 5% derate on
  both branches; hold at every macro input is met in every mode and corner.
- The partition's floorplan keeps the platform's TopMetal1 tracks (2.28 um). Its signals stay on Metal5 and
  below, so they route on no TopMetal1 track, and its DRC is clean.
- The kit's antenna deck, run by hand with a diode counted only where it joins the net below the gate's
  metal (the stricter reading that the sign-off command's closing notes give for this kit), marks 10 gates on
  the top's GDS: six inside the partition's accumulator SRAMs (address, data and tied BIST inputs), three
  inside corner-turn SRAMs g_macro[0], [1] and [5], and the scan input of one spine register. Their cumulative
  ratios are 200.5 to 225.8 against 200, and four are over 220. OpenROAD's antenna check and the sign-off
  command pass them all. A diode beside each of these pins, joined on Metal1, would clear them, and reruns both
  levels from detailed routing (runs/full_signoff.rst).
- The kit's extra DRC rules are left out at both levels, as at a release of a block over 10,000 cells.
- flow/xeng_part/cts.tcl and flow/xeng_top/cts.tcl share their fanout-splitting part, and the top's repair step
  after the tree is the partition's script. Moving the shared part out reruns the partition's stages.
- flow/xeng_top/route.tcl and flow/xeng_top/eco.tcl share their detailed-route and antenna-repair lines. The
  top's ECO also repeats the partition ECO's sizing of long SRAM-input drivers (flow/eco.tcl) and the tree
  script's pin-distance proc (flow/xeng_top/cts.tcl), and it takes off the wires of changed cells' nets and of
  moved clock nets in two loops where one would do. One shared file for these reruns both levels' stages from
  the partition's ECO on, so it waits for the next run of both.
- Placement repair leaves sg13g2_buf_1 in data paths at both levels, which the kit-update ECO must swap.
- Six top-level mutants and two of the partition survive within the bar. Each was simulated in the backpressure,
  resets, bursty, lengths, workload and alignment runs with the ports' transfers and ready and valid edges
  printed cycle by cycle, and none changed them. Four top mutants hold a clock-gate enable or a gate's test
  enable on, which costs only power. One removes the reset of lane_end, which three edges of the clock that runs
  in reset clear. One lets the spine hold be judged a cycle early, which by our reading of the hold rule raises
  no hold that the design would not raise. In the partition, the reset synchronizer's first stage stuck at 1
  releases the partition a clock before the top, before any beat can arrive, and the queue's outstanding-read
  term of the clock enable is covered by other terms in every state that these runs reached. The resets runs
  now compare the ports cycle for cycle after three core resets, which caught a third partition survivor
  (front_first never reset). That comparison assumes that the ports' timing does not depend on sample data,
  which holds in every run so far; a design change that broke it would fail the test without a fault.
- The kit-update ECO.
