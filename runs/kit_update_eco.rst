Kit-update ECO
==============

The kit update bans the three delay cells, sg13g2_buf_1 and sg13g2_inv_1 (the kit has no separate clock
buffer, and our trees use sg13g2_buf_2 and larger), and raises the capacitance of Metal1 to Metal5 by 12%.
Each level is closed again by ECO on its final database of the closure rerun (runs/closure_rerun.rst),
partition first, and the top's ECO times the partition by the partition ECO's views. The runs below were made
stage by stage in the project's build folder on the commit that carries this record, four threads each.

These runs came before the ECO's later rounds and its antenna split; the ECO of release 1.0, with its cells,
rounds, antenna passes and sign-off at both levels, is in run record Release 1.0 run.

Derived views
-------------

`make kit-views` derives from the platform files that the flow and sign-off read: Liberty of the three corners
and the cell LEF without the five banned cells (79 of 84 cells kept), the OpenRCX rules with every coupling and
fringe capacitance of Metal1 to Metal5 times 1.12 (1,001 table rows; spacing, resistance and the TopMetal tables
unchanged), and the layer RC of the estimates with Metal1 to Metal5 capacitance times 1.12. `make
kit-views-test` holds the derived files to the kit's, cell for cell and entry for entry, and its self-test must
see it fail on the kit's own files, which it does in each of the seven files. Both take seconds and run in CI.

Sign-off extracts once with the rules and scales every capacitance by 1.12 at slow and 0.88 at fast, and does so
only for a rules file named IHP_rcx_patterns.rules, so the ECO's configurations name the derived rules under that
name. The ECO writes its own slow and fast SPEF copies the same way.

The ECO stage
-------------

eco/kit_eco.tcl runs two rounds, each with an extraction in a session of its own and a repair session. A round
swaps the banned cells (buf_1 to buf_2, inv_1 to inv_2, a delay cell to buf_2) straight after reading the
database, loads the derived Liberty and rules, sizes up long SRAM-input drivers as the frozen flow's ECO does,
gives every pin over its slew limit on the extracted wires a stronger driver, and repairs design rules, setup
(sizing only) and hold (buffers of drive 2 and more). Unchanged cells stay locked while the new and resized ones
are legalized, and only their nets are routed again, followed by antenna repair. eco/kit_final.tcl stops on any
banned cell or any slew, capacitance or fanout violation left, and writes the netlist and the SPEF of each corner.

=======================================  ========================  ========================
Figure                                   xeng_part                 xeng_top
=======================================  ========================  ========================
Banned cells swapped                     2,983 buf_1, 2,521 inv_1  1,434 buf_1, 996 inv_1
Delay cells in the start database        0                         0
Cells added                              2 buf_2                   11 buf_2, 1 buf_8
Pins over their slew limit, extracted    0                         1 (u_spine, an o21ai_1 on 418 um)
Nets routed again, rounds 1 and 2        8,603 and 33              3,776 and 206
Flow setup before repair, round 1        -0.05 ns                  -0.26 ns
Flow setup / hold, final                 +0.06 / +0.05 ns          +0.13 / +0.04 ns
Sign-off setup / hold                    +0.058 / +0.032 ns        not run to the end
Sign-off power (typical)                 54.7 mW                   not run to the end
Run time (4 threads)                     48 min                    36 min
=======================================  ========================  ========================

The frozen group of sign-off compares each ECO layout with its signed-off start on ports, pins, pin order, outline
and logic; it passed at the partition. The top's sign-off run was stopped unfinished to free the machine for
the frozen levels' runs.

The own checks of the frozen design ran on the ECO results too (eco/kit_checks.mk):

==========================================  ==========================================================
Check                                       Result
==========================================  ==========================================================
kit-views-test, with its self-test          pass; the kit's own files fail
kit-banned, with its self-test              pass at both levels; the frozen partition fails on buf_1
kit-check-final, with its self-test         pass at both levels, every macro as in the frozen database
kit-scan-shift-part                         4 chains of 1,002/1,002/1,002/1,000
kit-flat-timing-part                        func/slow +0.058 ns, fast hold +0.032 ns
kit-flat-timing                             func/slow +0.058 ns, fast hold +0.042 ns; shift +2.462 /
                                            +0.042 ns
kit-clock-tree-part                         insertion 2.864 ns, skew 0.235 ns, hold buffers 0.31%
kit-antenna-part                            0 markers (1,619 s)
kit-clock-tree, kit-scan-shift-top,         not run to the end: stopped to free the machine
kit-reset-x, kit-idle-power,
kit-antenna-top
==========================================  ==========================================================

What failed on the way
----------------------

The stage was written and tried on the layouts of commit `5065889` first. There the partition's ECO gave SIGNOFF
PASS at +0.049 / +0.041 ns, and the top's sign-off failed on slew: a spine gate's 418 um net at 2.60 ns against
2.507 and a corner-turn SRAM data input at 0.392 against 0.38 ns at fast, both of which repair_design, judging
estimated wires, had left. The stage now sizes drivers on the extracted slews, and the frozen flow's final stage
and ECO read sign-off's scaled extraction (runs/closure_rerun.rst).

- swapMaster crashed OpenROAD once a Liberty without the banned cells, the constraints or the incremental global
  route was loaded, so the swaps come first, on the bare database.
- Setup repair in the second round stopped with RSZ-0074 while rebuffering a net that the first round had
  changed, so setup is repaired by sizing only.
- Pins that repair_timing swapped keep their cell's master, and were not routed again at first; connections are
  now compared as well as masters.
- Sign-off's size and equivalence groups failed on the banned cells of the synthesized netlist, so the ECO writes
  a copy with the same swaps, and the frozen group counted 9,619 logic changes until the banned cells got a
  Liberty of their own as an extra library. Sign-off then no longer flags a banned cell by itself, which the
  ECO's final stage and `make kit-banned` do.
- The partition ECO's first sign-off run passed every group but its record check, which had no row for it.
  Run again whole with `--record`, it gave SIGNOFF PASS, 30 groups, at +0.058 / +0.032 ns.

Not run: `make signoff` whole with the ECO branches, and the release runs.
