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

## Release 1.0

Release 1.0 is commit `7b2f8f9`. Its figures come from the release 1.0 run (runs/release_1_0.rst): one
uninterrupted `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of that commit, with an empty build folder,
an empty HOME and eight flow threads, from 00:39 to 04:31, exit status 0. It rebuilt both levels from RTL, the
frozen design and the kit-update ECO, and each of its four sign-off runs used the release bars (`signoff run
--release`, nothing may be open); the lock group compared the locked limits.

- xeng_part: SIGNOFF PASS with the release bars (30 groups), setup +0.181 ns, hold +0.018 ns.
- xeng_top: SIGNOFF PASS with the release bars (31 groups), setup +0.108 ns, hold +0.045 ns, 257.3 mW.
- xeng_part after the kit-update ECO: SIGNOFF PASS with the release bars (31 groups), setup +0.058 ns, hold
  +0.032 ns.
- xeng_top after the kit-update ECO: SIGNOFF PASS with the release bars (32 groups), setup +0.027 ns, hold
  +0.035 ns, 263.1 mW.
- Own checks: every own check passes with its self-test at both levels, frozen and after the ECO: floorplan,
  scan shift, four-state reset, idle power (4.3% frozen and after the ECO), flat timing across both levels
  (+0.282 / +0.037 ns frozen, +0.001 / +0.035 ns after the ECO), clock tree (3.701 and 3.862 ns), the stricter
  antenna check (0 markers on each level, frozen and after the ECO), the antenna ECO stage's self-test, the
  derived views and no banned cell after the ECO.

Later commits change only the docs, the run records and the kit-update top's row of runs/signoff.csv. The first
run with the release bars, on commit `8bc0a9f` (runs/release_1_0_first.rst), gave the same frozen results and the
same partition ECO; its kit-update top stopped at its final stage on a net that repeated antenna diodes had taken
to ten loads, which `7b2f8f9` mends by splitting the gate off the net with a buffer instead.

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

Targets, frozen design and after the kit-update ECO (runs/kit_update_eco.rst), from the release 1.0 run unless the
row names another run:

| Target | Limit | Frozen | After the kit-update ECO | Run |
|---|---|---|---|---|
| Lanes per partition | 6 or 8, nearest 15,000 instances | 6 (25,316 cells less buffers; 27,760 at 8) | same RTL | runs/lane_count.rst |
| Throughput, vector_cycles x lanes | at most 144 | 24 x 6 = 144 | same RTL; bench passes in each ECO sign-off | `make bench-top`, test=workload |
| One-block-set integrations | paced by the dump port | 1,728 cycles a block-set | same | `make bench-top`, test=lengths |
| Testbench on RTL, both levels | every run passes | 12 of 12 pass | same | `make bench` |
| Line and branch coverage | 90% each | top 100% and 99.6%, partition 100% and 98.9% | same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; top 26 of 30, 18 of 20 | same | sign-off mutants |
| Partition sign-off, both modes | SIGNOFF PASS | PASS with the release bars, 30 groups | PASS with the release bars, 31 groups | release 1.0 run |
| Partition setup / hold, sign-off | at least 0 | +0.181 ns (func, slow) / +0.018 ns (fast) | +0.058 / +0.032 ns | release 1.0 run |
| Partition power, static IR drop | IR drop 0.5% of the 2% | 53.5 mW, 0.11% (1.33 mV) | 54.7 mW, 0.11% (1.34 mV) | release 1.0 run |
| Partition DRC, LVS, antennas, sign-off | clean | 0 markers, pass, 0 | 0 markers, pass, 0 | release 1.0 run |
| Top sign-off, both modes | SIGNOFF PASS | PASS with the release bars, 31 groups | PASS with the release bars, 32 groups | release 1.0 run |
| Top setup / hold, sign-off | at least 0 | +0.108 ns (func, slow) / +0.045 ns (fast) | +0.027 ns (func, slow) / +0.035 ns (fast) | release 1.0 run |
| Top power and static IR drop, sign-off | IR drop 0.5% of the 2% | 257.3 mW (221.5 mW macros, partitions included), 0.13% (1.61 mV) | 263.1 mW (226.4 mW macros), 0.14% (1.63 mV) | release 1.0 run |
| Top DRC, LVS, antennas, sign-off | clean | 0 markers, pass, 0 | 0 markers, pass, 0 | release 1.0 run |
| Banned cells left | none | not applicable (the frozen partition holds buf_1, which the check's self-test uses) | none of 5 in any ECO database or netlist; swapped: 1,432 buf_1 and 996 inv_1 at the top, 2,983 buf_1 and 2,521 inv_1 in the partition | `make kit-banned` |
| Antennas, stricter diode count, own script | no gate over 200 | partition 0; top 0 markers in 31 rules, after the antenna ECO stage | partition 0; top 0 markers in 31 rules | `make antenna-part`, `make antenna-top`, `kit-` twins |
| Partition flat timing, own script | no negative slack | func/slow +0.466, fast hold +0.027; shift +4.430 / +0.027 | func/slow +0.058, fast hold +0.032; shift +4.510 / +0.032 | `make flat-timing-part` |
| Flat timing across both levels, own script | no negative slack | func/slow +0.282, fast hold +0.037; shift +2.536 / +0.037 | func/slow +0.001, fast hold +0.035; shift +2.520 / +0.035 | `make flat-timing` |
| Partition insertion and skew, own script | insertion at most 5.1 ns | 2.737 ns (4.5 ns budget), skew 0.183 ns | 2.864 ns, skew 0.235 ns | `make clock-tree-part` |
| Top clock tree, own script | insertion at most 4.5 ns (5.1 ns with the partition) | clk 3.701 ns, skew 0.587 ns; pclk 0.722 ns, skew 0.065 ns | clk 3.862 ns, skew 0.653 ns; pclk 0.760 ns, skew 0.070 ns | `make clock-tree` |
| Hold buffers, own script | under 10% of cell area | partition 202, 0.31%; top 919, 1.93%; 0.57% over the chip | partition 203, 0.31%; top 943, 1.96%; 0.57% over the chip | `make clock-tree-part`, `make clock-tree` |
| Scan shift, own script | every chain shifts | partition 4 chains of 1,002/1,002/1,002/1,000; top 4 chains of 928/925/925/124 and the 16 partition chains | the same chains at both levels | `make scan-shift-part`, `make scan-shift-top` |
| Four-state reset, own script | no control output unknown after reset | pass: RTL of both levels, both final netlists | pass: both final netlists | `make reset-x` |
| Idle standard-cell power, own script | at most 15% of full load | 4.3% (11.4 of 265.4 mW), final netlists and SPEFs of both levels, every cell output annotated | 4.3% (11.6 of 272.3 mW), every cell output annotated | `make idle-power` |
| Floorplan check, final layouts | as planned; after the ECO, every macro and pin as frozen | partition 33 of 33, top 56 of 56 | every item at both levels, 3 of 3 and 11 of 11 macros as frozen; pins, pin order and outline by sign-off's frozen group | `make check-final` |
| Die aspect | 1.6:1 | 4,367.10 x 2,729.44 um, 1.600 | unchanged | `make check-top` |
| Partition starting utilization | 52% | 52.2% | unchanged | `make check-part` |
| Partition channels | at most 40 um | 39.90 um | unchanged | `make check-top` |
| Top registers far from their clock buffer | none over 250 um | 0, farthest 148 um (before: 31, 883 um) | | runs/closure_rerun.rst |
| Partition SRAM clock lead | 0.8 ns on derated arrivals | 0.98 ns; hold at SRAM inputs +0.523 ns slow, +0.251 ns fast (commit `5065889` layout) | | runs/closure_rerun.rst |
| Clock-path slew | only where the SDC limits it | does not apply: no SDC sets set_max_transition -clock_path | same | `make clock-tree-part`, `make clock-tree` |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It checks that LANES accepts only 6 and 8, runs the reference model's self-checks, runs
`signoff run --only lock,design,bench,coverage` and the mutants at both levels, takes the partition through
synthesis and
global placement (the stages stop on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), synthesizes the top, runs `signoff run --early` on both levels, holds the
placed partition to the floorplan and scan targets with flow/check_floorplan.tcl, and holds the kit update's
derived views to the kit's (`kit-views-test`, with its self-test).

Flow targets, each a hashed stage that runs again only when its inputs' contents change:
`make place-part`, `cts-part`, `grt-part`, `route-part`, `eco-part`, `final-part`, `gds-part`, `abstract-part`
for the partition and `place-top`, `cts-top`, `grt-top`, `route-top`, `eco-top`, `final-top`, `gds-top`,
`abstract-top` for the top, whose chain runs `eco-top`, then `antenna-eco-top`, then `final-top`. The antenna
ECO stage mends the gates listed in flow/xeng_top/antenna_gates.txt, which `make antenna-gates-top` writes from
the stricter antenna check's report on the ECO's layout; the list names the SHA-256 of the DEF of the ECO database that it
was made from, and the stage stops on any other (`make antenna-eco-selftest` sees it stop on a stale, an
unreadable and a wrong list). The kit-update ECO has `make kit-views` (the derived Liberty, LEF, extraction rules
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
to fail on the frozen partition, and `antenna-eco-selftest`. The four branches run side by side. In the release
1.0 run the partition was built in 33 minutes and the top after it in 68, the frozen levels' verdicts came at
59 min and 2 h 21 min, the top's kit-update ECO, on eight threads, ended at 2 h 42 min, and the whole run at
3 h 53 min (runs/release_1_0.rst). `make signoff SIGNOFF_FLAGS=--release` gives each sign-off run the release
bars.

Tools: the project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, and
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

Release 1.0 (commit `7b2f8f9`) passes sign-off with the release bars in all four configurations and every own
check, frozen and after the kit-update ECO, from one `make signoff` on a clean clone (runs/release_1_0.rst).
signoff/pending does not exist, since nothing is open against sign-off. What is left are weaknesses:

- Flat timing of the kit-update top across both levels leaves +0.001 ns of setup at slow in func mode (sign-off,
  with the partitions timed by their Liberty views, reads +0.027 ns). The ECO's round verdict judges the top's
  own extraction with the partitions' views and so does not see the 26 ps difference; a later kit change that
  costs a few picoseconds on that path would fail the flat check.
- The kit-update top's antenna passes took 50 of its 62 minutes, three passes of a detailed route each; the
  third pass split one gate (u_spine/half_latest[132] SCD) off its net with a sg13g2_buf_8 because its net was at
  the fanout limit.
- Repeated script code, left since moving it reruns both levels' flows from the floorplan and both ECOs and so
  would leave the release 1.0 figures without the run that made them (the `duplicates` tool lists each pair):
  eco/kit_load.tcl repeats flow/load.tcl's constraint reading, library loop and SPEF divider rewrite;
  eco/kit_final.tcl repeats flow/final.tcl's net renaming; flow/route_steps.tcl's two SRAM-driver sizing
  procedures walk the SRAM inputs with the same loop; the global route steps of flow/xeng_part/route.tcl and
  flow/xeng_top/route.tcl repeat their repair, incremental route and antenna lines; the partition's ECO
  (flow/eco.tcl) keeps its own legalization of resized buffers; eco/eco.mk writes the partition's and the top's
  kit-update stage rules out twice; checks/clock_tree/verdict.tcl and checks/flat_timing/verdict.tcl read their
  sessions' results with the same loop. The route step's split_at_pin and the legalization and unrouting of
  changed cells of the top's ECO, the antenna ECO and the kit-update ECO are in flow/eco_steps.tcl.
- The kit-update top's row in runs/signoff.csv: its slack, power and wire length were renewed from the release 1.0
  run's database by `signoff run signoff/xeng_top_kit_update.toml --only slack,power,ir,routing --record` after
  the run (setup +0.027 ns, hold +0.035 ns, 263.08 mW, 2,325,880 um); its other figures, cell area among them
  (437,993 against the release's 436,786 um2), stay those of the `--record` run on the ECO of the top before the
  scan_en fix, and the release run's record group found every figure within 2% of that row.
- Two comments of eco/kit_eco.tcl (the round verdict and the antenna passes) say "the release 1.0 run" for the run
  that run record First release 1.0 run holds. They stay as written, since the file is an input of the release's
  kit-update stages and a change would rerun both ECOs.
- The antenna ECO stage mends a committed list of gates, which names the DEF of the ECO database that it was
  made from; any change before the stage that moves that DEF stops the stage until `make antenna-gates-top` (about
  an hour) writes the list again.
- Flat fast-corner hold across both levels is +0.037 ns and the partition's sign-off hold +0.018 ns.
- The top's repair step after the tree (flow/cts_repair.tcl) times clock wires with Metal4's model while the
  top's tree is built and routed on Metal5 and TopMetal1. The tree stage read -0.56 ns setup after repair, which
  global route repaired.
- The global router put some top clock nets on Metal3 and Metal4 despite their Metal5 to TopMetal1 range (seen on
  clknet_0_clk, 1,627 um).
- The new leaf buffers moved the APB registers' taps south. A trial of the tree fix saw pclk's register spread
  rise from 0.07 to 0.25 ns after routing; in the release run the clock-tree check reads a pclk skew of 0.065 ns.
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
