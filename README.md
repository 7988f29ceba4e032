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

Both levels were rebuilt from the floorplan on with the closure fixes of the run record Closure rerun
(runs/closure_rerun.rst): diodes and nearby ties at SRAM pins and on nets into the partitions, registers of the
top's tree kept near their leaf buffers, flow timing read on sign-off's scaled extraction, scan stitching that
finds synchronizers by their connections, and shared script code. The figures below come from that run, stage by
stage in the project's build folder on the flow of commit `52203b1`, unless the table names another run. The first
whole `signoff run` of each level on these layouts passed every group but its record check, since the wire length
fell by 7% (partition) and 8% (top) and the top's exceptions reached 858 endpoints in place of 846
(runs/closure_rerun.rst), and the top's levels check, which reads the partition's verdict. Both were recorded again
with `--record` (runs/signoff.csv). The partition's second whole run gave SIGNOFF PASS (30 groups). The top's
second run was stopped unfinished for time, so the top has no SIGNOFF PASS on these layouts yet. The stricter
antenna check passes the partition and fails one gate at the top, which signoff/pending lists.

The kit-update ECO runs on each level's final database of the closure rerun (eco/, `make kit-eco-part`, `make
kit-eco-top`). Both levels' ECOs ran to their final stage with no banned cell and no slew, capacitance or fanout
violation left. The partition's ECO sign-off passed every group but its record check, which had no row for it, and
its run with `--record` then gave SIGNOFF PASS (30 groups). The top's ECO sign-off and part of its own checks were
stopped unfinished to free the machine.

`make signoff` has not yet been run whole on this commit. It now runs four branches side by side (both levels,
frozen and after the ECO); the last whole run was on commit `56a4030` (runs/full_signoff.rst), before the closure
fixes.

RTL freeze: the RTL was frozen at commit `b2b8321`. One change followed, for a reason from a report: the top's
sign-off crossings check failed scan chain 3, which ended on a synchronizer's first stage because four synchronizer
instances of the APB and configuration blocks did not carry the name u_sync that the scan stitching looked for
(runs/top_route_signoff.rst). Commit `4359f2a` renames them; it changes no logic. Two comments of the APB and
configuration blocks that still said the stitching reads those names were corrected in commit `52203b1`; synthesis
gave the same netlists. From here an RTL change needs a reason from a report, a review or a failing test. The
measured outlines are within the die-area goals of the limits (1,926,000 and 11,920,000 um2):

| Level | Outline (um) | Area (um2) |
|---|---|---|
| xeng_part | 3,144.00 x 612.36 | 1,925,259.84 |
| xeng_top (die) | 4,367.10 x 2,729.44 (1.60:1) | 11,919,737.42 |

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes per partition | 6 or 8, nearest 15,000 instances | 6 (25,316 cells less buffers; 27,760 at 8) | runs/lane_count.rst |
| Throughput, vector_cycles x lanes | at most 144 | 24 x 6 = 144 | `make bench-top`, test=workload |
| One-block-set integrations | paced by the dump port | 1,728 cycles a block-set | `make bench-top`, test=lengths |
| Testbench on RTL, both levels | every run passes | 12 of 12 pass | `make bench` |
| Line and branch coverage | 90% each | top 100% and 99.6%, partition 100% and 98.9% | `make bench` |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; top 26 of 30, 18 of 20 | `make mutants-part`, `make mutants-top` |
| Partition sign-off, both modes | SIGNOFF PASS | PASS, 30 groups (second run, after recording the 7% shorter wire length) | runs/closure_rerun.rst |
| Partition setup / hold, sign-off | at least 0 | +0.181 ns (func, slow) / +0.018 ns (fast) | runs/closure_rerun.rst |
| Partition static IR drop | 0.5% of the 2% | 0.11% (1.33 mV) | runs/closure_rerun.rst |
| Partition DRC, LVS, antennas | clean | 0 markers, pass, 0 | runs/closure_rerun.rst |
| Antennas, stricter diode count, own script | no gate over 200 | partition 0 markers; top 1 gate at 370.6, listed in signoff/pending | `make antenna-part`, `make antenna-top` |
| Partition flat timing, own script | no negative slack | func/slow +0.466, fast hold +0.027; shift +4.430 / +0.027 | `make flat-timing-part` |
| Partition insertion and skew, own script | insertion at most 5.1 ns | 2.737 ns (4.5 ns budget), skew 0.183 ns | `make clock-tree-part` |
| Hold buffers, own script | under 10% of cell area | partition 202, 0.31% | `make clock-tree-part` |
| Scan shift, own script | every chain shifts | partition 4 chains of 1,002/1,002/1,002/1,000 | `make scan-shift-part` |
| Four-state reset, own script | no control output unknown after reset | pass: RTL of both levels, both final netlists | `make reset-x` |
| Idle standard-cell power, own script | at most 15% of full load | 4.3% (11.4 of 265.4 mW), final netlists and SPEFs of both levels, every cell output annotated; run again alone after a time-out under load | `make idle-power` |
| Die aspect | 1.6:1 | 4,367.10 x 2,729.44 um, 1.600 | `make check-top` |
| Partition starting utilization | 52% | 52.2% | `make check-part` |
| Partition channels | at most 40 um | 39.90 um | `make check-top` |
| Top clock tree, own script | insertion at most 4.5 ns (5.1 ns with the partition) | clk 3.724 ns, skew 0.584 ns; pclk 0.683 ns, skew 0.087 ns; SRAM lead 1.30 ns (tree stage) | `make clock-tree` |
| Top registers far from their clock buffer | none over 250 um | 0, farthest 148 um (before: 31, 883 um) | runs/closure_rerun.rst |
| Partition SRAM clock lead | 0.8 ns on derated arrivals | 0.98 ns; hold at SRAM inputs +0.523 ns slow, +0.251 ns fast (commit `5065889` layout) | runs/closure_rerun.rst |
| Hold buffers at the top, own script | under 10% of cell area | 1,079, 2.26%; 0.62% over the chip | `make clock-tree` |
| Top global route | no overflow | 0 overflow, setup +0.02 ns, hold +0.02 ns | runs/closure_rerun.rst |
| Top detailed route | no marker | 0 markers, 0 antenna nets | runs/closure_rerun.rst |
| Top sign-off, both modes | SIGNOFF PASS | every group passed but record (wire length, exception endpoints 858 against 846) and levels; recorded again, second run unfinished | runs/closure_rerun.rst |
| Top power and static IR drop, sign-off | IR drop 0.5% of the 2% | 257.3 mW (221.5 mW macros, partitions included), 0.14% (1.65 mV) | runs/closure_rerun.rst |
| Top setup / hold, sign-off | at least 0 | +0.039 ns (func, slow) / +0.050 ns (fast) | runs/closure_rerun.rst |
| Top DRC, LVS, antennas, sign-off | clean | 0 markers, pass, 0 | runs/closure_rerun.rst |
| Flat timing across both levels, own script | no negative slack | func/slow setup +0.225 ns, fast hold +0.036 ns; shift +2.425 / +0.036 ns | `make flat-timing` |
| Scan shift at the top, own script | every chain shifts | 4 top chains of 928/925/925/124 and the 16 partition chains pass | `make scan-shift-top` |
| Clock-path slew | only where the SDC limits it | does not apply: no SDC sets set_max_transition -clock_path | `make clock-tree-part`, `make clock-tree` |

After the kit-update ECO (run record Kit-update ECO, runs/kit_update_eco.rst):

| Target | Limit | xeng_part | xeng_top | Run |
|---|---|---|---|---|
| Banned cells left | none | 0 (2,983 buf_1 and 2,521 inv_1 swapped) | 0 (1,434 buf_1 and 996 inv_1 swapped) | `make kit-banned` |
| Sign-off, derived Liberty and rules | SIGNOFF PASS | PASS, 30 groups (run with `--record`) | not run to the end | runs/kit_update_eco.rst |
| Setup / hold, sign-off | at least 0 | +0.058 ns / +0.032 ns | flow +0.13 ns / +0.04 ns; sign-off not run to the end | runs/kit_update_eco.rst |
| Power, sign-off | | 54.7 mW | not measured | runs/kit_update_eco.rst |
| Flat timing, own script | no negative slack | func/slow +0.058, fast hold +0.032 | func/slow +0.058, fast hold +0.042; shift +2.462 / +0.042 (both levels) | `make kit-flat-timing-part`, `make kit-flat-timing` |
| Insertion and skew, own script | insertion at most 5.1 ns | 2.864 ns, skew 0.235 ns, hold buffers 0.31% | not run (stopped) | `make kit-clock-tree-part`, `make kit-clock-tree` |
| Scan shift, own script | every chain shifts | 4 chains pass | not run (stopped) | `make kit-scan-shift-part`, `make kit-scan-shift-top` |
| Antennas, stricter count, own script | no gate over 200 | 0 markers | not run (stopped) | `make kit-antenna-part`, `make kit-antenna-top` |
| Idle power, four-state reset, floorplan | as frozen | floorplan check passes at both levels, every macro as frozen; idle power and four-state reset not run | | `make kit-idle-power`, `make kit-reset-x`, `make kit-check-final` |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It checks that LANES accepts only 6 and 8, runs the reference model's self-checks, runs
`signoff run --only lock,design,bench,coverage` and the mutants at both levels, takes the partition through synthesis and
global placement (the stages stop on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), synthesizes the top, runs `signoff run --early` on both levels, holds the
placed partition to the floorplan and scan targets with flow/check_floorplan.tcl, and holds the kit update's
derived views to the kit's (`kit-views-test`, with its self-test).

Flow targets, each a hashed stage that runs again only when its inputs' contents change:
`make place-part`, `cts-part`, `grt-part`, `route-part`, `eco-part`, `final-part`, `gds-part`, `abstract-part`
for the partition and `place-top`, `cts-top`, `grt-top`, `route-top`, `eco-top`, `final-top`, `gds-top`,
`abstract-top` for the top. The kit-update ECO has `make kit-views` (the derived Liberty, LEF, extraction rules
and wire models in build/kit_update), `kit-eco-part` and `kit-eco-top`, and `make kit-time-frozen` times the
frozen layouts on the derived rules. `make views` writes the hand-off views of both levels, frozen to
build/views/LEVEL and after the ECO to build/views/kit_update/LEVEL (GDS, abstract LEF, Liberty for each corner
from a session of its own, netlist, SPEF for each corner, and the SDC of each mode written out resolved).

`make signoff` rebuilds both levels to GDS with their views, frozen and after the ECO, runs `signoff run` on the
four configurations (signoff/xeng_part.toml, signoff/xeng_top.toml and their _kit_update twins), and runs the
project's own checks, each of which has a self-test that must see it fail on a bad input it derives: the final
floorplan check (`check-final`), scan shift (`scan-shift-part`, `scan-shift-top`), four-state reset (`reset-x`),
idle power (`idle-power`), flat timing across the hierarchy (`flat-timing-part`, `flat-timing`), the clock
tree with hold-buffer area (`clock-tree-part`, `clock-tree`) and the kit's antenna deck with the stricter diode
count (`antenna-part`, `antenna-top`). The same checks run on the ECO's results as `kit-*` targets
(eco/kit_checks.mk), with `kit-banned`, which fails on any banned cell in an ECO database or netlist and is seen
to fail on the frozen partition. The four branches run side by side. The last whole run, on commit `56a4030`
before the ECO existed, took about three hours on eight threads (runs/full_signoff.rst).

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
| eco/ | the kit update: derived views and their test, the ECO stages and the own checks on their results |
| designs/, signoff/ | the sign-off configuration of each level and the locked limits; signoff/pending lists the misses once a level's sign-off run has any |
| runs/ | the run table, run records and layout pictures |
| checks/ | the project's own sign-off scripts (scan shift, four-state reset, idle power, flat timing, clock tree, antennas, banned cells) |
| tests/ | the LANES check and the cases of the project's own checks |

## Open items

The top has no SIGNOFF PASS on the layouts of this landing yet: its first whole run failed only the record and
levels checks, the figures were recorded again, and its second run was stopped unfinished for time. The partition
and the partition's ECO give SIGNOFF PASS; the top's ECO sign-off was not run to the end. signoff/pending lists the
top's stricter-antenna miss.

What is left:

- `make signoff` has not run whole on this commit, and the release runs (`signoff run --release`) have not been
  run. The four sign-off configurations were run one by one on stage-by-stage results.
- The top's setup slack at sign-off fell from +0.062 to +0.039 ns with the rerun. Flat fast-corner hold across
  both levels is +0.036 ns (it was +0.013 ns before the rerun).
- The top's repair step after the tree (flow/cts_repair.tcl) times clock wires with Metal4's model while the
  top's tree is built and routed on Metal5 and TopMetal1. The tree stage read -0.56 ns setup after repair, which
  global route repaired.
- The global router put some top clock nets on Metal3 and Metal4 despite their Metal5 to TopMetal1 range (seen on
  clknet_0_clk, 1,627 um).
- The new leaf buffers moved the APB registers' taps south. A trial of the tree fix saw pclk's register spread
  rise from 0.07 to 0.25 ns after routing; in this run the clock-tree check reads a pclk skew of 0.087 ns.
- The stricter antenna check fails one gate at the top at 370.6 against 200, a hold buffer inside u_part2 behind
  its scan_en pin, whose top net has the fanout limit of eight loads and so got no diode (signoff/pending, run
  record Closure rerun). The fix reruns the top from global route.
- 154 SRAM input pins at the top are on nets that already have eight loads and get no diode, since a diode counts
  as a load against the kit's fanout limit. The stricter deck judges them.
- The antenna check fails every marker; it does not apply the closing notes' allowance of ratios up to 220. The
  deck flags ratios of 200 and more. Two inputs of one instance with equal ratios count as one gate.
- Scan stitching and the floorplan check share one procedure for finding synchronizer first stages, so the check
  is not independent of the stitcher. A synchronizer behind logic would be missed; the top's wrapper count would
  then fail.
- The floorplan check on the ECO reads the kit's Liberty, not the derived one; it judges no timing figure.
  Scan shift and four-state reset simulate the kit's Verilog models, which still hold the banned cells; the
  banned-cell check covers them.
- The partition's floorplan keeps the platform's TopMetal1 tracks (2.28 um). Its signals stay on Metal5 and
  below, so they route on no TopMetal1 track, and its DRC is clean.
- The kit's extra DRC rules are left out at both levels, as at a release of a block over 10,000 cells.
- The hand-off Liberty views carry no pg_pin, and their area is the cells' and macros', not the outline's.
- The top's clock buffers take most of its own idle standard-cell power, well within the 15% target.
- Six top-level mutants and two of the partition survive within the bar. Each was simulated in the backpressure,
  resets, bursty, lengths, workload and alignment runs with the ports' transfers and ready and valid edges
  printed cycle by cycle, and none changed them. Four top mutants hold a clock-gate enable or a gate's test
  enable on, which costs only power. One removes the reset of lane_end, which three edges of the clock that runs
  in reset clear. One lets the spine hold be judged a cycle early, which by our reading of the hold rule raises
  no hold that the design would not raise. In the partition, the reset synchronizer's first stage stuck at 1
  releases the partition a clock before the top, before any beat can arrive, and the queue's outstanding-read
  term of the clock enable is covered by other terms in every state that these runs reached. The resets runs
  compare the ports cycle for cycle after three core resets, which assumes that the ports' timing does not
  depend on sample data; that holds in every run so far.
