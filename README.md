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

The figures below come from the release 1.0 run (runs/release_1_0.rst): one uninterrupted
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit `8bc0a9f`, with an empty build folder, an empty
HOME and eight flow threads, from 18:54 to 21:44. Each of its sign-off runs used the release bars
(`signoff run --release`, nothing may be open), and the lock group compared the locked limits.

- xeng_part: SIGNOFF PASS with the release bars (30 groups), setup +0.181 ns, hold +0.018 ns.
- xeng_top: SIGNOFF PASS with the release bars (31 groups), setup +0.108 ns, hold +0.045 ns, 257.3 mW.
- xeng_part after the kit-update ECO: SIGNOFF PASS with the release bars (31 groups), setup +0.058 ns, hold
  +0.032 ns.
- xeng_top after the kit-update ECO: not judged. The ECO's final stage stopped on one fanout violation (a net
  that OpenROAD's antenna repair had given four diodes, ten loads against 8), and its flow timing read setup
  -0.08 ns at slow on one dump path, after the second round's rerouting. `make signoff` therefore ended with
  exit status 2.
- Own checks: every own check of the frozen design passes with its self-test, the stricter antenna check at both
  levels included (0 markers on the whole top, with the antenna ECO now a stage of the top's chain), and so do
  the partition's kit-update checks. The kit-update top's checks did not run.

The frozen design is thus signed off at both levels from one `make signoff` on a clean clone. Release 1.0 is not
declared, since the kit-update top has no sign-off. The kit-update ECO now runs up to four rounds, each later one
repairing only where the extraction of the last result shows a miss, and takes out any new antenna diode that
would take its net over 8 loads (runs/release_1_0.rst). Trials on the run's database cleared the timing and
fanout misses, and sign-off of the last one still fails one antenna gate (319.59 on a net at the fanout limit),
which the ECO does not yet mend.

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
| Top sign-off, both modes | SIGNOFF PASS | PASS with the release bars, 31 groups | not judged: the ECO's final stage stopped on a fanout violation (setup -0.08 ns in its flow timing); PASS, 31 groups, on the ECO of the top before the scan_en fix (`--record` run) | release 1.0 run |
| Top setup / hold, sign-off | at least 0 | +0.108 ns (func, slow) / +0.045 ns (fast) | +0.134 / +0.042 ns (`--record` run) | release 1.0 run |
| Top power and static IR drop, sign-off | IR drop 0.5% of the 2% | 257.3 mW (221.5 mW macros, partitions included), 0.13% (1.61 mV) | 263.0 mW (226.4 mW macros), 0.14% (1.68 mV) (`--record` run) | release 1.0 run |
| Top DRC, LVS, antennas, sign-off | clean | 0 markers, pass, 0 | 0 markers, pass, 0 (`--record` run) | release 1.0 run |
| Banned cells left | none | not applicable (the frozen partition holds buf_1, which the check's self-test uses) | 2,428 swapped at the top (1,432 buf_1, 996 inv_1) and 5,504 in the partition (2,983 buf_1, 2,521 inv_1); the check itself (kit-banned) did not run in the release 1.0 run | `make kit-banned` |
| Antennas, stricter diode count, own script | no gate over 200 | partition 0; top 0 markers in 31 rules, after the antenna ECO stage (the release run's two gates, 322.5 and 200.4, cleared) | partition 0; top not run | `make antenna-part`, `make antenna-top`, `kit-` twins |
| Partition flat timing, own script | no negative slack | func/slow +0.466, fast hold +0.027; shift +4.430 / +0.027 | func/slow +0.058, fast hold +0.032; shift +4.510 / +0.032 | `make flat-timing-part` |
| Flat timing across both levels, own script | no negative slack | func/slow +0.282, fast hold +0.037; shift +2.536 / +0.037 | not run | `make flat-timing` |
| Partition insertion and skew, own script | insertion at most 5.1 ns | 2.737 ns (4.5 ns budget), skew 0.183 ns | 2.864 ns, skew 0.235 ns | `make clock-tree-part` |
| Top clock tree, own script | insertion at most 4.5 ns (5.1 ns with the partition) | clk 3.701 ns, skew 0.587 ns; pclk 0.722 ns, skew 0.065 ns | not run | `make clock-tree` |
| Hold buffers, own script | under 10% of cell area | partition 202, 0.31%; top 919, 1.93%; 0.57% over the chip | partition 203, 0.31%; top not run | `make clock-tree-part`, `make clock-tree` |
| Scan shift, own script | every chain shifts | partition 4 chains of 1,002/1,002/1,002/1,000; top 4 chains of 928/925/925/124 and the 16 partition chains | partition 4 chains; top not run | `make scan-shift-part`, `make scan-shift-top` |
| Four-state reset, own script | no control output unknown after reset | pass: RTL of both levels, both final netlists | not run | `make reset-x` |
| Idle standard-cell power, own script | at most 15% of full load | 4.3% (11.4 of 265.4 mW), final netlists and SPEFs of both levels, every cell output annotated | not run | `make idle-power` |
| Floorplan check, final layouts | as planned; after the ECO, every macro and pin as frozen | partition 33 of 33, top 56 of 56 | not run | `make check-final` |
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
1.0 run the partition was built in 32 minutes and the top after it in 57, all three sign-off verdicts and the
frozen own checks came within 2 h 40 min of the start, and the top's kit-update ECO, on eight threads, ended at
2 h 50 min (runs/release_1_0.rst). `make signoff SIGNOFF_FLAGS=--release` gives each sign-off run the release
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

The frozen design passes sign-off with the release bars and every own check at both levels from one `make
signoff` on a clean clone (runs/release_1_0.rst). Release 1.0 is not declared: the kit-update top was not
judged.

What is left:

- The kit-update top. In the release 1.0 run its final stage stopped on a net with ten loads, four of them
  antenna diodes that OpenROAD's repair_antennas had added over three passes without clearing the net, and its
  flow timing read setup -0.08 ns at slow on u_part0's dump_data[98] to u_dump/integration[15] after the second
  round's rerouting. The ECO now runs up to four rounds, each later one timing the last result on its own
  extraction and repairing only where it misses (eco/eco.mk). A new diode that would take its net over 8 loads
  is taken out again and the gate beside it is split off the net at its pin by a sg13g2_buf_8, whose input gate
  area (0.7254 um2) is over three times a scan flip-flop input's (0.2262 um2); every antenna pass is routed
  (eco/kit_eco.tcl). Tried by hand on the run's round-2 database, round 3 repaired and round 4 found it clean
  (setup +0.019 ns, hold +0.040 ns, no violation); sign-off's routing, parasitics, slack and electrical groups
  passed and antenna failed one spine gate on net15838 (319.59 against 200), whose diode had been taken out.
  The split pass, run on that trial's round-3 database, put one buffer at that gate, and OpenROAD's antenna
  check then found no violation. The next `make signoff SIGNOFF_FLAGS=--release` on a clean clone decides the
  kit-update top and release 1.0; the pending row was taken out for it, since the release bars allow nothing
  open, and goes back with its figures if the top misses.
- Repeated script code, left since moving it reruns both levels' flows from the floorplan and both ECOs, which
  the release 1.0 run did not have time for (the `duplicates` tool lists each pair):
  eco/kit_load.tcl repeats flow/load.tcl's constraint reading, library loop and SPEF divider rewrite;
  eco/kit_final.tcl repeats flow/final.tcl's net renaming; flow/route_steps.tcl's two SRAM-driver sizing
  procedures walk the SRAM inputs with the same loop; the global route steps of flow/xeng_part/route.tcl and
  flow/xeng_top/route.tcl repeat their repair, incremental route and antenna lines; the partition's ECO
  (flow/eco.tcl) keeps its own legalization of resized buffers; eco/eco.mk writes the partition's and the top's
  kit-update stage rules out twice; checks/clock_tree/verdict.tcl and checks/flat_timing/verdict.tcl read their
  sessions' results with the same loop. The route step's split_at_pin and the legalization and unrouting of
  changed cells of the top's ECO, the antenna ECO and the kit-update ECO are in flow/eco_steps.tcl.
- The kit-update top's record row in runs/signoff.csv comes from its `--record` run on the ECO of the top's
  final database before the scan_en fix (SIGNOFF PASS, 31 groups). No later run judged the kit-update top, so
  whether its figures stay within 2% of that row is not known.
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
