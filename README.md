# Hokiva-XENG

Hokiva-XENG is the X-engine correlator core of a radio-array correlator ASIC on IHP SG13G2 at 117.5 MHz. It takes
4-bit complex samples with 4-bit weights of 32 inputs and three 1.6 MHz channels on a 48-bit valid/ready stream,
zeroes the weight of samples whose power strays from a running median, accumulates weighted visibilities, weight
sums and counts of all input pairs over a programmable integration, and streams the totals out on a 128-bit
valid/ready dump port. An APB3 slave on its own clock sets it up. The block has two levels: `xeng_part`, hardened
once and placed four times, holds the lanes and the accumulator macros, and `xeng_top` holds input, blanking,
corner turn, scheduler, spine, dump merge and control. It uses 19 SRAM macros.

![xeng_top after detailed placement](runs/xeng_top_placed.png)

The specification is in doc/: the plan (doc/plan.rst), the interface (doc/interface.rst) and the design review
table (doc/design_review.rst).

## Status

Figures come from commit `be1113e` and the runs named in the table, with records in runs/. The RTL is unchanged since `b2b8321` and the stages through detailed placement since `79eab71`. Both levels are placed;
the partition also has its clock tree and a detailed route. The design is not signed off: the top's clock tree and
routing, GDS, the full sign-off and the kit-update ECO are not done yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lanes per partition | 6 or 8, nearest 15,000 instances | 6 (25,316 cells less buffers; 27,760 at 8) | runs/lane_count.rst |
| Throughput, vector_cycles x lanes | at most 144 | 24 x 6 = 144 | `make bench-top`, test=workload |
| One-block-set integrations | paced by the dump port | 1,728 cycles a block-set | `make bench-top`, test=lengths |
| Testbench on RTL, both levels | every run passes, under 40 s | 12 of 12 pass, 37 s | `make bench` |
| Line and branch coverage | 90% each | top 100% and 99.6%, partition 100% and 98.9% | `make bench` |
| Mutants, xeng_part | 85% of 30, 70% of 20 control | passes | `make mutants-part` |
| Mutants, xeng_top | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 | `make mutants-top` |
| Core clock, slow corner, placed | WNS at least -0.43 ns at 8.51 ns | partition +0.22 ns, top +0.14 ns | runs/placement.rst |
| Die aspect | 1.6:1 | 4,164.00 x 2,609.44 um, 1.60 | runs/placement.rst |
| Partition starting utilization | 52% | 52.2% (3,144.00 x 612.36 um) | `make check-part` |
| Partition channels | at most 40 um | 39.84 um | `make check-top` |
| Scan chains | 4 a partition, 4 at top | 4 of 1,000 to 1,002 flops; top 3 on clk, 1 on pclk | `make check-part`, `make check-top` |
| Setup uncertainty, derates, port budgets | as locked | signoff --early passes both levels | `make early` |
| Partition clock insertion, slow | at most 3.0 ns in the partition (5.1 ns cap overall) | 2.95 ns, flow estimate, partition only | runs/clock_tree.rst |
| SRAM clock lead over its registers | at least 1.0 ns slow | 1.06 to 1.10 ns slow, 0.42 to 0.47 ns fast | runs/clock_tree.rst |
| Hold buffers | under 10% of cell area | 202 buffers, 0.31%, partition only | runs/clock_tree.rst |
| Partition routing | no overflow, no DRC | 0 overflow, 0 router markers, 0 antenna violations; sign-off decks not run | runs/routing.rst |
| Top clock tree and routing, IR, idle power, DRC and LVS decks | see plan | not done yet | none |

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It checks that LANES accepts only 6 and 8, runs the reference model's self-checks, runs
`signoff run --only lock,design,bench,coverage` and the mutants at both levels, takes the partition through synthesis and
global placement (the stages stop on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), synthesizes the top, runs `signoff run --early` on both levels, and holds the
placed partition to the floorplan and scan targets with flow/check_floorplan.tcl.

Other targets: `make place-part`, `make place-top` (both levels through detailed placement, with the partition's
abstract), `make cts-part`, `make grt-part`, `make route-part` (the partition's clock tree, global and detailed
routing), `make check-part`, `make check-top`, `make pictures`, `make bench`, `make mutants-top`.

Tools: the project needs the installed `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator, KLayout, Python 3 with NumPy, and
the IHP SG13G2 kit ($PDK_ROOT/ihp-sg13g2). build/ holds every result and is not part of the repository.

## Layout

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model, its self-checks and the generator of tests/cases/model |
| constraints/ | one SDC a level, modes func and shift |
| flow/ | ORFS synthesis settings and the own OpenROAD stages, by level |
| designs/, signoff/ | the sign-off configuration of each level, the locked limits and the pending list |
| runs/ | the run table, run records and layout pictures |
| tests/ | the LANES check and the cases of the project's own checks |

## Open items

- The top's clock tree and routing, post-route extraction and timing of the partition, GDS at both levels, and
  the hand-off views.
- The full sign-off in both modes, and the project's own scripts for flat timing, scan shift, four-state
  simulation, insertion and skew, hold-buffer area, idle power, die and channel checks.
- Six top-level mutants survive within the bar. Four change only clock-gate enables or the gates' test enable,
  which no functional test sees; one removes the reset of a pipeline flag that the minimum reset length flushes
  anyway; one moves a hold decision by a cycle at a block-set edge, which only shortens a needless hold.
- The kit-update ECO.
