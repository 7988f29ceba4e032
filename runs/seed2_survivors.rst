Survivors of the second bypass draw
===================================

The second mutant draw of the bypass configuration (`signoff run signoff/xeng_top_bypass.toml --only mutants
--seed 2`) passed its bars at commit f99920a but kept five survivors:

::

    survivor 12 (all): .../rtl/xeng_config.sv:78: u_config.staged_median_step[6] inverted (Yosys's $dff, pin Q,
    bit 6 of 8)
    survivor 20 (all): .../rtl/xeng_corner_turn.sv:21: u_corner_turn.g_macro[4].u_sram.a_enable stuck at 1
    survivor 22 (all): .../rtl/xeng_top.sv:221: input_busy inverted in 'arrived | input_busy', in the logic of
    blank_enable
    survivor 27 (all): .../rtl/xeng_dump.sv:107: u_dump.turn[1] stuck at 1 in 'turn + 2'(offset)', in the logic
    of u_dump.choice (Yosys's $add, pin A, bit 1 of 2)
    survivor 100 (control): .../rtl/xeng_dump.sv:105: '!found && eligible[2'(turn + 2'(offset))]' inverted in
    'if (!found && eligible[2'(turn + 2'(offset))]) begin', in the logic of u_dump.found

We worked out from the interface what each change does at the ports. One of them, 22, can be seen and now has a
test. The other four change nothing that the interface fixes, and the reasoning is given below in place of a
test. We also added the test that the bypass bench lacked for a bypass committed apart from THRESHOLD.

Survivor 22, clock enable of the input and blanking
---------------------------------------------------

blank_enable gates the clock of the input unit's position and skid buffer and of the blanking unit. With input_busy
inverted, the gate is off in a cycle where the skid buffer holds a word, no word arrives and blanking is idle. The
skid buffer fills only while blanking refuses a word, and with blanking otherwise idle that is the cycle of a
tracker write-back, five cycles after a word of sample time 0 is issued. If the stream has left exactly that gap
and then stops, the word stays in the buffer until the next word arrives. The two words then leave the buffer one
per cycle, and sample_ready falls for one cycle while they do.

At the ports this is a fall of sample_ready in sample time 1, long after the last write-back. The interface lets
sample_ready fall only in reset, before the configuration is loaded, with both banks full, during the write-backs
of sample time 0 and around word 383 (Hokiva-XENG interface, section Sample stream). No run checked this. A lost
cycle of sample_ready changes no total, and the runs judge totals, the dump port and the rate of whole
block-sets, never sample_ready inside a block-set.

The alignment run has a new phase (pause_after_write_back in tb/xeng_tb.sv). It holds the stream at word 23,
sends word 23 alone and word 24 five cycles later, pauses for 24 cycles, and then offers every word with
sample_valid high. The bench checks that word 24 went five cycles after word 23, and that words 25 to 48 then
transfer in 24 consecutive cycles. A copy of the patched RTL with the mutation made by hand fails the run:

::

    ERROR 162438.880 ns: after a pause in sample time 1, words 25 to 48 took 25 cycles, not 24
    BENCH FAIL: 1 errors

Survivor 12, staged median step
-------------------------------

staged_median_step is a $dff whose D input is `capture ? held_median_step : staged_median_step`. The mutation
inverts bit 6 at Q, and the hold path reads Q as well, so between captures bit 6 toggles in every clk cycle.
Let edge 0 be the edge that loads the staging register. capturing is then high for four cycles, wait_count counts 0
to 3, and commit is high only in the cycle after edge 3, so median_step loads at edge 4. The bit that the commit
reads is inverted after edge 0, true after edge 1, inverted after edge 2 and true after edge 3, and the committed
value is always the written one.

No other logic reads staged_median_step. capture is blocked while capturing or acknowledge is high, so a commit
always comes exactly four edges after its own capture. A core reset clears capturing and wait_count, and the next
commit again follows a fresh capture. u_config runs on the ungated clk, so the count of toggles never slips. The
mutant therefore changes no output in any cycle. Sign-off's proof did not decide it on the whole top.

Survivor 100, round robin of the dump merge, offset 1
-----------------------------------------------------

In the netlist the inverted term reaches only found, and choice keeps the original term. With turn t and the set
of partitions that offer a beat of the integration being dumped (eligible), the mutant differs as follows:

- eligible[t] high: no difference;
- eligible[t] and eligible[t+1] low: the mutant grants t, which offers nothing, and moves turn on, where the
  original grants t+2 or t+3 if they offer and otherwise nothing;
- eligible[t] low and eligible[t+1] high: the mutant grants t+2 or t+3 if they offer and otherwise nothing, and
  keeps turn. If only t+1 offers, the merge stops for as long as that lasts.

The four partitions take the same beats, so their readers and queues move in step and differ only by the merge's
grants. A probe copy of the patched RTL counted the cycles where room was given, the partition at turn offered
nothing and another partition offered a beat that was not transferring in that cycle. The count was 0 in every one
of the 12 runs of the bypass bench, and no cycle had a finished partition offering a beat while none was eligible.
So the third case did not arise, as the partitions' symmetry predicts. The second arises only while no partition
offers (between dumps) and in the cycle where the last beat of an integration transfers, since its partition still
shows that beat. The mutant's grant is then lost, or, in the cycle where the queues first show a beat, it lets that
beat through one cycle earlier than the original. What differs at the ports is which partition's beats lead a dump
and a dump that may start a cycle earlier. The interface leaves both free: the order inside an integration is free,
and no latency to the dump port is given (Hokiva-XENG interface, sections Correlation, integration and dump and
Shared resources). No test can fail this mutant without fixing a latency that the interface does not state.

A second probe copy takes the mutation on a plusarg and prints the time and tag of each integration's first and
last beat. With the mutation every run of the bypass bench passed, and in the workload run each integration
after the first starts and ends one cycle earlier (9 ns in the probe's whole nanoseconds) and begins with
another partition's beat:

::

    original   PORT first 35006000 tag 00010000    PORT last 49703000 tag 00010a7f
    mutant 100 PORT first 34997000 tag 0001018c    PORT last 49694000 tag 00010aff

Survivor 27, round robin of the dump merge, offset 3
----------------------------------------------------

The mutation makes choice {1, turn[0]} + 3 in the last step of the search, in place of turn + 3. It differs
only for turn 0 and 1, and only when the search reaches offset 3, that is when the partition just before turn is
the only one that offers. By the probe above this happens only in the cycle where that partition's last beat of
the integration transfers. The original then grants the same partition again, which has nothing left of that
integration, and the mutant grants the partition two places further on, which offers nothing either. Both grants
are lost. The mutant leaves turn at another value, so the next dump starts with another partition, and the order
inside an integration is free. The probe copy with this mutation passed every run of the bypass bench, with the
same beat times as the original and another first beat:

::

    original   PORT first 35006000 tag 00010000    PORT last 49703000 tag 00010a7f
    mutant 27  PORT first 35006000 tag 00010108    PORT last 49703000 tag 00010b7f

Survivor 20, write enable of corner-turn macro 4
------------------------------------------------

Port A of the corner turn only writes (a_write is tied to 1), so A_REN is always 0 and A_DOUT has no load. With
a_enable held at 1, macro 4 is written in every cycle. In a cycle where the packer writes no quarter that falls in
the macro's bits (quarters 0 and 1, and every idle cycle), that macro's bit mask is all zero, so the write changes
no bit. Port B reads the same array, so no total and no other output changes. The cost is power.

In those cycles write_address holds whatever the packer last loaded, which can be the line that port B reads in
the same cycle. The kit's model then returns the stored word. Whether the macro also does this when the other
port writes the same address with an all-zero mask is a property of the macro that the bench cannot check.

Bypass committed apart from THRESHOLD
-------------------------------------

The bypass bench changed bypass alone, so a core that took bypass on its own path, for example straight from the
CTRL register through a synchronizer, passed it. The bypass run now ends with four rounds of bypass_with_threshold
(in eco/bypass.patch). Each round starts from an idle core with integrations of one block-set, holds word 0, and
writes MAD_STEP with its own value to start a transfer. It then writes THRESHOLD and CTRL, which the next transfer
carries together, and lets word 0 go 4 to 16 cycles after the last write. Bypass is set with THRESHOLD 0x40 and
cleared with THRESHOLD 0x10, and the field whose early arrival still gives an allowed image is written first:
CTRL when bypass is set, THRESHOLD when it is cleared. Bypass 1 makes the threshold irrelevant, so no write order
and no transfer boundary can give the block-set bypass 0 with threshold 0x40, and the model does not offer it. A
core whose bypass runs ahead of the transfer when cleared, or behind it when set, gives exactly that image.

A copy of the patched RTL whose bypass crosses as a plain synchronized level passed every phase of the bypass run
before the new one, and failed the new one. With word 0 let go 0 to 12 cycles after the write, the first round
that cleared bypass passed, because word 0 reached blanking before the level had crossed, and the second failed.
We moved the window to 4 to 16 cycles, and the copy then failed in the first round that clears bypass:

::

    beat {integration 23, channel 0, i 8, j 8}: got real 9948 imag 0 weight 1098 count 12
    expected real 12276 imag 0 weight 1462 count 16 (bypass 1, threshold 20, median step 02, MAD step 02)
    expected real 12276 imag 0 weight 1462 count 16 (bypass 1, threshold 10, median step 02, MAD step 02)
    expected real 3700 imag 0 weight 370 count 4 (bypass 0, threshold 10, median step 02, MAD step 02)
    ERROR 455680.715 ns: dump beat {integration 23, channel 0, i 8, j 8} has the wrong totals

Results
-------

=================================  ====================================  ====================================
Check                              Before                                After
=================================  ====================================  ====================================
bypass, seed 2, all                26 of 30 (12, 20, 22, 27)             27 of 30 (12, 20, 27)
bypass, seed 2, control            19 of 20 (100)                        19 of 20 (100)
top frozen draw, all               26 of 30 (13, 18, 26, 28)             26 of 30 (the same)
top frozen draw, control           18 of 20 (93, 99)                     18 of 20 (the same)
alignment run, simulated time      158 us                                187 us
bypass run, simulated time         451 us                                528 us
top bench runs, wall time          24.0 s                                25.3 s
bypass bench runs, wall time       39.4 s                                37.1 s and 44.6 s
=================================  ====================================  ====================================

The seed-2 draw took 816 s with three threads on the final bench (900 s with the first window of the bypass
phase, 842 s before), and the frozen draw 790 s (750 s before). The bench times are the sums of the runs' wall
times in `make bench-top` and `make bench-bypass`, read on a shared machine under a load of 7 to 13. The bypass
bench was run twice, before and after the window change. `make bench-top` and `make bench-bypass` pass with
coverage unchanged: lines 100% (642 of 642 and 652 of 652), branches 99.6% (255 of 256). `make bypass-source`
applies the patch with no offset.

What failed or went unchecked
-----------------------------

- In the first `make bench-bypass` the runs took 44.6 s together, and sign-off noted that this is over its 40 s.
  The new phases add 29 us and 77 us of simulated time, about 0.3 s. The rest is the machine's load (the lengths
  run alone took 7.5, 9.8 and 8.3 s in the three runs), so the bypass bench stays close to the limit.
- The new bypass phase sees a bypass that is early when cleared or late when set, and only within the 4 to 16
  cycles after the last write in which word 0 is let go. A bypass that is early when set or late when cleared
  gives an image equal to an allowed one, since bypass 1 makes the threshold irrelevant, and cannot be seen. A
  bypass committed a whole transfer late is caught by the checks that follow each handshake trial.
- The probes of survivors 27 and 100 were scratch copies with extra prints, not part of the bench.
- Survivor 20's write with an all-zero mask at the address that port B reads is not checked against the macro's
  datasheet.
