# Hokiva-XENG

Hokiva-XENG is the X-engine correlator core of a radio-array correlator ASIC on IHP SG13G2 at 117.5 MHz. It takes
4-bit complex samples with 4-bit weights of 32 inputs and three 1.6 MHz channels on a 48-bit valid/ready stream,
zeroes the weight of samples whose power strays from a running median, accumulates weighted visibilities, weight
sums and counts of all input pairs over a programmable integration, and streams the totals out on a 128-bit
valid/ready dump port. An APB3 slave on its own clock sets it up. The block has two levels: `xeng_part`, hardened
once and placed four times, holds the lanes and the accumulator macros, and `xeng_top` holds input, blanking,
corner turn, scheduler, spine, dump merge and control. It uses 19 SRAM macros.

![xeng_top, drawn from its final GDS](runs/xeng_top_final.png)

*The top's final GDS from the layout of the repaired RTL (runs/top_loaded_mask_layout.rst), drawn by `make
pictures-gds`: the top's cells in orange, the four partitions' cells in green, the SRAMs in blue.*

The specification is in doc/: the plan (doc/plan.rst), the interface (doc/interface.rst), the integration notes
(doc/integration.rst) and the design review table (doc/design_review.rst).

## Release

Release 1.1, commit `4c7a3da`, is the signed-off release: one `make signoff SIGNOFF_FLAGS=--release` on a fresh
clone with an empty build folder and HOME gave SIGNOFF PASS in all four configurations, and every own check
passed, frozen and after the kit-update ECO (runs/release_1_1_release.rst). It keeps the RTL, outline, pins and
macros of release 1.0 (commit `7b2f8f9`, runs/release_1_0.rst).

Since release 1.1 the top has gained the bypass revision, CTRL bit 1 with which an observation is correlated
without blanking while the trackers keep stepping (Hokiva-XENG interface, section Bypass revision), as a
functional ECO on the kit-updated top. Its RTL also carries two repairs: a block-set restarted by sample_first
while CTRL.enable is 0 now waits for enable, and INTEGRATION reads 0 while the synchronized STATUS.loaded level is
low, which the same reset clears, so that a reset can no longer tear the count (runs/rtl_defects_tests.rst). The
partition is unchanged.

The top was laid out again from the repaired RTL, and the kit-update and bypass ECOs ran on it, in one build of
commits `ac216cd` to `c832d86` (runs/top_loaded_mask_layout.rst). Sign-off passed every configuration: the
partition frozen and after the kit update (30 and 31 groups), the repaired top frozen (31), after the kit update
(32) and after the bypass ECO (32, on its second run, once its record row held the bench goal), and every own
check passed, frozen and after each ECO. The five branches of `make signoff` ran as four make invocations on one
build, without the release bars, after a crash of the top's detailed route and a stop of the bypass edit had been
mended. Release 1.2 has not been made.

signoff/pending holds a row for each open item, with its figure and cause. Every run is listed in runs/runs.rst,
and runs/history.rst tells the project's history up to release 1.0.

## Targets

Where a cell holds two figures, the first is the frozen design's and the second the one after the kit-update ECO.
Release 1.1's figures come from its release run (runs/release_1_1_release.rst), the others from the layout of
the repaired RTL (runs/top_loaded_mask_layout.rst). The partition is the same layout in both.

| Target | Limit | Release 1.1 | Repaired top | Repaired top, bypass | Check |
|---|---|---|---|---|---|
| Lanes per partition | 6 or 8, nearest 15,000 instances | 6 (25,316 cells less buffers, 27,760 at 8) | same partition RTL | the bypass patch | runs/lane_count.rst |
| Throughput, vector_cycles x lanes | at most 144 | 24 x 6 = 144 | 24 x 6 = 144 | 24 x 6 = 144 (bench of the patched sources) | `make bench-top`, test=workload |
| One-block-set integrations | paced by the dump port | 1,728 cycles a block-set | 1,728 cycles | 1,728 cycles | `make bench-top`, test=lengths |
| Line and branch coverage | 90% each | top 100% and 99.6%, partition 100% and 98.9% | the same | 100% and 99.6% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%, top 26 of 30 and 18 of 20 | the same | 26 of 30 and 18 of 20 | sign-off mutants |
| Partition sign-off, both modes | SIGNOFF PASS | PASS, 30 groups; PASS, 31 groups | the same | the kit-update partition | `make signoff` |
| Partition setup / hold | at least 0 | +0.166 / +0.027 ns; +0.052 / +0.056 ns | the same | the same | sign-off |
| Partition power, static IR drop | IR drop 0.5% of the 2% | 53.4 mW, 0.11%; 54.7 mW, 0.11% | the same | the same | sign-off |
| Partition DRC, LVS, antennas | clean | 0 markers, pass, 0; the same | the same | the same | sign-off |
| Top sign-off, both modes | SIGNOFF PASS | PASS, 31 groups; PASS, 32 groups | PASS, 31 groups; PASS, 32 groups | PASS, 32 groups | `make signoff` |
| Top setup / hold | at least 0 | +0.073 / +0.045 ns; +0.161 / +0.036 ns | +0.058 / +0.048 ns; +0.352 / +0.042 ns | +0.351 / +0.042 ns | sign-off |
| Top power, static IR drop | IR drop 1.5% of the 2% | 255.8 mW, 0.12%; 261.7 mW, 0.13% | 255.6 mW, 0.13%; 261.5 mW, 0.17% | 261.5 mW, 0.17% | sign-off |
| Top DRC, LVS, antennas | clean | 0 markers, pass, 0; the same | 0 markers, pass, 0; the same | 0 markers, pass, 0 | sign-off |
| Antennas, stricter diode count | no gate over 200 | 0 at both levels; the same | 0 at both levels; the same | 0 at the top | `make antenna-part`, `make antenna-top`, `kit-` twins |
| Partition flat timing, setup / hold | no negative slack | +0.437 / +0.026 ns; +0.052 / +0.056 ns | the same | the kit-update partition | `make flat-timing-part` |
| Flat timing across both levels | no negative slack | +0.251 / +0.039 ns; +0.052 / +0.036 ns | +0.239 / +0.038 ns; +0.052 / +0.042 ns | +0.052 / +0.042 ns | `make flat-timing` |
| Partition insertion and skew | insertion at most 5.1 ns | 2.743 ns, 0.256 ns; 2.868 ns, 0.345 ns | the same | the kit-update partition | `make clock-tree-part` |
| Top clock tree, clk | insertion at most 4.5 ns (5.1 ns with the partition) | 3.739 ns, skew 0.595 ns; 3.920 ns, skew 0.673 ns | 3.727 ns, skew 0.637 ns; 3.906 ns, skew 0.729 ns | 3.906 ns, skew 0.727 ns | `make clock-tree` |
| Hold buffers, chip | under 10% of cell area | 0.51%; 0.55% | 0.52%; 0.55% | 0.55% | `make clock-tree-part`, `make clock-tree` |
| Top clock wire below its range | clock range Metal4 to TopMetal1 | 21 nets with 20 to 54 um at their pins (open) | 1 net, 70 um; the same after the kit update (open) | the same net, 70 um (open) | `make clock-layers-top` |
| Scan shift | every chain shifts | 20 chains; the same | 20 chains; the same | 20 chains | `make scan-shift-part`, `make scan-shift-top` |
| Four-state reset | no control output unknown after reset | pass; pass | pass; pass | pass, patched RTL and final netlist | `make reset-x` |
| INTEGRATION around rst_n | the old count or 0 | not checked (the tear was in the RTL) | pass, 96 reads in 12 trials | pass on the patched RTL | `make integration-reset` |
| Idle standard-cell power | at most 15% of full load | 4.4% (11.5 of 263.7 mW); 4.3% (11.7 of 270.6 mW) | 4.3% (11.4 of 263.4 mW); 4.3% (11.6 of 270.3 mW) | 4.3% (11.6 of 270.3 mW) | `make idle-power` |
| Floorplan check, final layouts | as planned; after the ECO, every macro and pin as frozen | every item at both levels; the same | every item at both levels; the same, every macro and pin as frozen | every item, every macro and pin as frozen | `make check-final` |
| Die aspect, channels, starting utilization | 1.6:1, at most 40 um, 52% | 1.600, 39.90 um, 52.2% | unchanged | unchanged | `make check-top`, `make check-part` |
| Clock-path slew | only where the SDC limits it | does not apply | does not apply | does not apply | constraints/ |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It checks that LANES accepts only 6 and 8, runs the reference model's self-checks, holds the kit update's
derived views to the kit's (`kit-views-test`, with its self-test), and reads INTEGRATION around rst_n with first
stages of its synchronizers held (`integration-reset`, with its self-test). It then runs `signoff run --only
lock,design,bench,coverage` and the mutants at both levels and on the bypass revision's patched sources, beside
the flow. The flow takes the partition through
synthesis and global placement, whose stages stop on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply, and synthesizes the top. Last, `signoff run --early` judges both levels,
and flow/check_floorplan.tcl holds the placed partition to the floorplan and scan targets.

`make signoff` rebuilds both levels to GDS with their hand-off views, frozen and after the kit-update ECO, and
the top after the bypass ECO, and judges them. Five branches run side by side:

- The partition: `signoff run signoff/xeng_part.toml`, scan shift, flat timing, clock tree and the stricter
  antenna check.
- The top: `signoff run signoff/xeng_top.toml`, the final floorplan check, scan shift, four-state reset, idle
  power, flat timing across both levels, clock tree, INTEGRATION around rst_n and the stricter antenna check.
- The partition after the kit-update ECO: its own sign-off configuration, the derived views' test and the same
  own checks as `kit-*` targets (eco/kit_checks.mk).
- The top after the kit-update ECO: its own sign-off configuration, the `kit-*` checks and `kit-banned`, which
  fails on any banned cell in an ECO database or netlist.
- The top after the bypass ECO: signoff/xeng_top_bypass.toml and the same checks as `bypass-*` targets
  (eco/bypass.mk), the four-state reset also on the patched RTL, INTEGRATION around rst_n on the patched RTL,
  and `bypass-banned` also on the equivalence reference.

Each own check has a self-test that must see it fail on a bad input that it derives. `make signoff
SIGNOFF_FLAGS=--release` gives each sign-off run the release bars. With eight flow threads the release 1.1 run
took 3 h 25 min: the partition's views after 38 minutes, the top's after 1 h 29 min, the kit-update top's after
2 h 13 min, and the sign-off runs and own checks to the end (runs/release_1_1_release.rst).

The flow stages are `make place-part`, `cts-part`, `grt-part`, `route-part`, `eco-part`, `final-part`,
`gds-part` and `abstract-part`, and the same with `-top` for the top. Each is hashed and runs again only when its
inputs' contents change. The kit-update ECO has `make kit-views`, `kit-eco-part` and `kit-eco-top`, and `make
kit-time-frozen` times the frozen layouts on the derived rules. The bypass ECO has `make bypass-source` (the
patched copy of rtl/, tb/ and model/ in build/bypass/source), `bench-bypass`, `mutants-bypass`, `bypass-synth`
(its equivalence reference), `bypass-eco` (ECO rounds, final, GDS and timing views in build/bypass/xeng_top),
`views-bypass` and `bypass-checks`; `make bypass-diff` writes eco/bypass.patch again from an edited copy. `make
views` writes the hand-off views of both levels (GDS, abstract LEF, Liberty, netlist, SPEF and SDC) to
build/views. `make clock-layers-top` reports the top's clock wire by layer and the clock nets that leave their
layer range, and `make pictures-gds` draws the picture above.

Tools: the project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and the IHP SG13G2 kit ($PDK_ROOT/ihp-sg13g2). build/ holds every result and is not part of the
repository.

## Layout

| Path | Contents |
|---|---|
| rtl/, tb/ | SystemVerilog, one module per file, the self-checking top-level testbench and the bench of the INTEGRATION check |
| model/ | the Python reference model and its self-checks |
| constraints/ | one SDC a level, modes func and shift |
| flow/ | synthesis settings and the OpenROAD stages, by level |
| eco/ | the kit update's derived views, ECO stages and checks, and the bypass ECO's patch, script and checks |
| designs/, signoff/ | the sign-off configurations, the locked limits and signoff/pending, a row for each miss |
| checks/ | the project's own sign-off scripts |
| tests/ | the LANES check and the cases of the own checks |
| runs/ | the run table (runs/runs.rst), run records, project history and layout pictures |

## Open items

signoff/pending holds each open item with its figure and cause, and the run records list what was not checked.

- Release 1.2 has not been made: no release run has been made on these commits.
- Top clock nets below their layer range: 1 net keeps 70 um on Metal2 and Metal3 at the repaired frozen top, and
  the same net after the kit-update and bypass ECOs. The top route routes the upper clock nets first, but that does
  not hold them on every placement (runs/top_loaded_mask_layout.rst; three attempts in runs/clock_layers.rst).
- The partition's stages and the kit-update and bypass ECOs do not rename the diodes that repair_antennas names,
  as the top's stages now do: an ECO round that takes a diode off again leaves a gap that stops the next round's
  repair_antennas on a segmentation fault (runs/top_loaded_mask_layout.rst).
- The bypass bench cannot see the core's bypass between a reset and the reload of the configuration, since
  sample_ready stays low then. It sees a bypass committed apart from the other fields only where bypass clears
  early or sets late, within 4 to 16 cycles of the write (runs/seed2_survivors.rst).
- The second bypass mutant draw (seed 2) keeps survivors 12, 20, 27 and 100. None changes what the interface
  fixes at the ports: 12 and 20 change no output, and 27 and 100 change only which partition leads a dump and,
  for 100, a dump one cycle earlier (runs/seed2_survivors.rst).
- The INTEGRATION check holds synchronizer stages inside the design, so it runs on the RTL as an own check.
  Sign-off's mutants do not count it, and it has not run on a netlist (runs/rtl_defects_tests.rst).
- tb/xeng_integration_tb.sv repeats the port list and `xeng_top` instance of tb/xeng_tb.sv and
  checks/reset_x/xeng_top_reset_tb.sv, and the APB access and error helpers of tb/xeng_tb.sv. One include file
  for the three benches would change tb/xeng_tb.sv and with it eco/bypass.patch and the bench and mutant runs, and
  has not been made.
- A partition's ECO reads no extraction and has no step for loads that extraction leaves open.
- The floorplan check shares its synchronizer search with the scan stitcher. At the top its count of
  synchronizer wrappers catches a first stage that both miss, but the partition's flat netlist has no wrappers to
  count. On the ECO it reads the kit's Liberty. Scan shift and four-state reset simulate the
  kit's cell models, banned cells included; the banned-cell check finds none of those in the ECO netlists.
- The hand-off Liberty views have no pg_pin, and their area is the cells' and macros'. The kit's extra DRC
  rules are left out at both levels.
- The stricter antenna check fails every marker, without sign-off's allowance up to 220. Diodes beside far
  gates follow OpenROAD's ratio without the driver.
- Mutants that survive within the bar: 4 of 30 and 2 of 20 control at the top, 1 and 1 in the partition
  (runs/history.rst).
