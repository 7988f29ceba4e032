Tests for two repaired defects of the top RTL
==============================================

Commits 4f467b1 and ac216cd repair two defects of the top's RTL at aef0be8: a block-set restarted by
sample_first ran on while CTRL.enable was 0, and INTEGRATION could read a count that never existed when rst_n
cleared the Gray count inside a pclk setup window. The bench had no test that could show either. We wrote a test
for each from the interface, saw each fail on aef0be8's RTL and pass on the repair, frozen and in the bypass
revision.

Restart by sample_first while CTRL.enable is clear
--------------------------------------------------

A word with sample_first at a position other than 0 discards the partial block-set and becomes word 0 of a new
one, and clearing CTRL.enable stops transfers at the next block-set boundary (Hokiva-XENG interface, section
Sample stream). A restart starts a new block-set and is therefore such a boundary. Because sample_ready is
registered, the flagged word and the one in flight can still transfer. In aef0be8 the input unit checked enable
only where the next word could start a block-set (at word 0, or at word 383 with a word in flight). A restart
moves the position to word 1 first, and the rest of the block-set went in, was correlated and was dumped with
enable at 0. The repair holds sample_ready low after a restart until enable is 1 (restart_held in the input
unit).

The bench's model now allows the flagged word while enable is clear. The monitor then counts clk edges: at the
first edge after the flagged word sample_ready may still be high, and from the second on it must stay low until
a CTRL write may have set enable. The trials are a phase of the alignment run (restart_trial in tb/xeng_tb.sv),
since the bench already has the twelve runs that sign-off allows and the alignment run already tests
sample_first. LENGTH is 1. Each trial takes words 0 to n - 1 of a block-set with zero weights at sample time 0, so
that the discarded words step no tracker, clears CTRL.enable and waits for STATUS.busy to read 0. It then offers a
new block-set, holds for 3,000 cycles, writes CTRL.enable = 1 and checks the integration's totals:

- n = 287 at full rate;
- n in sample time 0 (1 to 23), with sample_valid high 95% of the time;
- n = 383, with bursts and gaps;
- n random, with a second flagged word right behind the first, so that the restart repeats while held;
- n random, with another block-set offered in place of the held one after 1,500 cycles, which restarts it again
  once enable is set;
- n random with enable left at 1, where the restarted block-set must take its other 383 words within 407 cycles,
  which allows one cycle of sample_ready low for each of the 24 words of sample time 0. The repair takes exactly
  407.

On aef0be8 each of the five trials with enable clear fails, at LANES 6 in the bench and at LANES 8 by hand:

::

    ERROR 189828.315 ns: sample_ready is high 2 cycles after a restart by sample_first while CTRL.enable is clear
    ...
    ERROR 301692.265 ns: sample_ready is high 2 cycles after a restart by sample_first while CTRL.enable is clear
    5 restarts waited for CTRL.enable
    BENCH FAIL: 5 errors

INTEGRATION torn by rst_n
-------------------------

INTEGRATION counts the integrations sent since rst_n was released and lags the core by a few pclk cycles
(Hokiva-XENG interface, section APB registers), so around rst_n a read gives the old count or 0. In aef0be8 rst_n
clears u_dump.integration_gray on all bits at once, and u_apb synchronizes the 16 bits one by one. If rst_n
falls in the setup window of a pclk edge E, some first stages keep their old bit, and 10 integrations (Gray 1111)
with bits 3 and 0 kept read as 14. The repair adds a third stage and reads 0 while the synchronized loaded flag
(u_apb.u_sync_loaded, STATUS.loaded) is low. rst_n clears u_config.loaded with the count, so that level is low
by the time a torn count reaches the third stage, and loaded rises again only after a commit, while the count is
still 0.

The first form of the repair (4f467b1) masked the count with a new two-stage synchronizer of the core reset
(u_apb.u_sync_core_reset). Its input came from the core reset tree behind the scan bypass, so the floorplan
check's search for first stages missed it, the scan stitcher chained its first stage into another flop's scan
input, and `make check-final` failed on scan/wrappers (run record Top laid out again from the mended RTL). ac216cd
replaces that synchronizer with the loaded flag's, which the design already had.

A zero-delay simulation clears every stage alike, so the bench holds chosen first stages at their old value for
edge E: rst_n falls 0.4 ns before E, the stages are forced from 0.2 ns before E to 0.2 ns after and then released.
Twelve trials dump 2, 3, 5 or 10 integrations of one block-set, keep Gray bits 1001, 0110, 0010, 0101, all or
none, seven of them also keep the first stage of u_sync_loaded, and read INTEGRATION back to back, so that reads
complete at every second pclk edge, from E - 2 or E - 3 to E + 12 or E + 11. Every read must give the old count or
0, the first the old count and the last 0.

The design's bench may not reach inside the design, so the trials run in a bench of their own
(tb/xeng_integration_tb.sv). We first added it to both top configurations as an extra bench of sign-off, which
counts for coverage and mutants. Coverage passed, but sign-off's mutants build every bench on a flattened netlist
without these names, and the check stopped:

::

    ERROR mutants      0 of 1 items passed, 65 s
            error run: the bench does not build: %Error: tb/xeng_integration_tb.sv:170:19: Can't find definition
            of 'u_apb' in dotted scope/variable: 'dut.u_apb'

It is now an own check. `make integration-reset` builds the bench with Verilator on the RTL, the kit's SRAM
models and the clock-gate model that checks/idle_power/liberty_models.py writes from the cells' Liberty, and
`make integration-reset-selftest` runs it on a copy of xeng_apb.sv that decodes INTEGRATION from the Gray
synchronizers without the third stage and the mask, which must fail. `make integration-reset-bypass` runs it on
the patched RTL and bench. The three targets run in `make ci` and among the own checks of `make signoff`.

On aef0be8 the bench of ac216cd fails:

::

    ERROR 303786.708 ns: INTEGRATION reads 14 at pclk edge E+3, after 10 integrations (Gray bits 1001 kept)
    ERROR 607066.708 ns: INTEGRATION reads 14 at pclk edge E+3, after 10 integrations (Gray bits 1001 kept with
    the loaded flag)
    ERROR 910346.708 ns: INTEGRATION reads 4 at pclk edge E+3, after 10 integrations (Gray bits 0110 kept)
    ERROR 1095986.708 ns: INTEGRATION reads 3 at pclk edge E+3, after 2 integrations (Gray bits 0010 kept)
    ERROR 1208006.708 ns: INTEGRATION reads 6 at pclk edge E+3, after 5 integrations (Gray bits 0101 kept with
    the loaded flag)
    FAIL integration_reset: 5 errors, first: INTEGRATION reads 14 at pclk edge E+3, after 10 integrations (Gray
    bits 1001 kept)

The reference model takes transferred words and holds no register, so neither repair changes it, and `make
model-test` passes unchanged.

Faults in the repaired lines
----------------------------

The default mutant draw of the top puts no mutant in the repaired lines. We made four faults there by hand, each
in a copy of the repaired RTL, and ran the test that covers it once (the restart faults on 4f467b1, the
INTEGRATION faults on ac216cd):

==============================================================  ==================================================
Copy                                                            Result
==============================================================  ==================================================
restart_held_next = ~enable & restart (the hold not kept)       alignment run: sample_ready high 3 or 4 cycles
                                                                after each held restart, 5 errors
restart_held_next = restart_held | restart (enable not read)    alignment run stopped by its watchdog at 3 ms:
                                                                a restart with enable set is held too, so an
                                                                earlier phase of the run already stalls
INTEGRATION from gray_held alone, without loaded_seen           integration-reset: reads 14, 4, 3 and 6 at E+4,
                                                                5 errors
INTEGRATION from gray_seen, with loaded_seen                    integration-reset: reads 14 and 6 at E+3, 2
                                                                errors, only in trials that keep the loaded
                                                                flag's first stage
==============================================================  ==================================================

The bypass revision's draw holds one mutant of these lines, 109 (control), restart_held stuck at 1. It holds
sample_ready low for good, and the bench catches it.

Results
-------

===================================================  ==========================  ==========================
Check                                                aef0be8                     4f467b1 and this work
===================================================  ==========================  ==========================
alignment run, LANES 6 (`make bench-top`)            FAIL, 5 errors              PASS, 447 us (187 us before)
alignment run, LANES 8 (by hand)                     FAIL, 5 errors              PASS, 420 us
INTEGRATION check (`make integration-reset`)         FAIL, 5 errors              PASS, 96 reads in 12 trials
`make bench-top`                                     not run                     PASS, 12 runs
coverage, lines / branches                           not run                     100% (652 of 652) / 99.6%
                                                                                 (259 of 260), as before
`make mutants-top`, all / control                    not run                     26 of 30 / 18 of 20, as
                                                                                 before
`make bench-bypass`                                  not run                     PASS, 12 runs, 100% (662 of
                                                                                 662) / 99.6% (259 of 260)
`make mutants-bypass`, all / control                 not run                     26 of 30 / 18 of 20
`make integration-reset-bypass`                      not run                     PASS
`make integration-reset-selftest`                    not run                     PASS (the copy reads 14)
`make model-test`                                    not run                     PASS
===================================================  ==========================  ==========================

The runs of the top's bench took 21.1 s of processor time together against 18.7 s before. The alignment run
grew from 0.42 s to 0.77 s, and the rest is the load of the machine, which ran a layout build at the same time.
The runs of the bypass bench took 38.0 s, close to sign-off's aim of 40 s. eco/bypass.patch was written
again with `make bypass-diff`, and `make bypass-source` applies it without offset or fuzz, also to the repaired
rtl/xeng_apb.sv. The top's mutants kept the survivors of the draw before this work (13, 18, 26 and 28, and the
control mutants 93 and 99), and the bypass revision's draw left the same six changes (control 92 and 98 there).
Both mutant draws were run again on the final bench, with the same figures and survivors. `make model-test` ran
17 tests and the bypass revision's model 20, all passing.

On ac216cd the sign-off runs of the second layout gave the top the same bench, coverage and mutant figures, frozen
and after the kit update: 16 of 16 bench items, lines 100% and branches 99.6%, mutants 26 of 30 and 18 of 20
control. `make integration-reset` and its bypass twin passed with 96 reads in 12 trials, and the self-test read 14
on its copy without the mask.

Commands
--------

On the repair, from the clone's root: `make bench-top`, `make mutants-top`, `make bypass-source` (then
`make bypass-diff` and `make bypass-source` again), `make bench-bypass`, `make mutants-bypass`, `make
integration-reset`, `make integration-reset-selftest`, `make integration-reset-bypass` and `make model-test`,
sign-off with two jobs for the benches and four for the mutants. patch keeps a .orig copy of each file where a
hunk needed an offset, and `make bypass-diff` would take those copies into the patch as new files, so we removed
them from build/bypass/source first.

On aef0be8, rtl/ was taken with `git show aef0be8:rtl/FILE` into build/defective/rtl. The alignment run was built
there with the Verilator command of sign-off's bench build (build/checks/xeng_top.bench/bench/build.log.cmd) and
its SRAM models, and run as `bench +verilator+seed+1 +test=alignment +seed=9 +period_ns=8.51`. The INTEGRATION
run was `checks/integration_reset/integration_reset.sh WORK BENCH_COPY FILES...`, with the copy made by `sed
'/u_sync_core_reset/d' tb/xeng_integration_tb.sv` at 4f467b1; at ac216cd the bench runs on aef0be8 unchanged,
since u_sync_loaded is there too. The LANES 8 copies of both revisions took rtl/xeng_pkg.sv
through the sed of tests/check_lanes.sh. The faults of the table above were made the same way, one line each.

What failed or went unchecked
-----------------------------

- Neither test is a new entry of the bench's plusargs in designs/xeng_top.json. The bench has the twelve runs that
  sign-off allows, and the INTEGRATION trials reach inside the design, which no sign-off bench may do.
- The INTEGRATION check runs on the RTL only. Sign-off's mutants do not count it, and a drawn mutant that shows
  only under a held first stage (the mask left out of the decode, say) would survive the bench: without
  metastability it only makes INTEGRATION read 0 one pclk cycle later, which the interface allows.
- The alignment trials ran on netlists only in sign-off's gatesim of the second layout, at ac216cd: test=alignment
  passed on the top's synthesized and final netlists, frozen and after the kit update (run record Top laid out
  again with the loaded-flag mask).
- The 407-cycle bound reads "falls for a cycle now and then during the 24 words of sample time 0" as at most once
  a word.
- The LANES 8 run was one run of the alignment run by hand, with a copy of rtl/xeng_pkg.sv made as
  tests/check_lanes.sh makes it.
