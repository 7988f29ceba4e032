Held bank length, a survivor of the second mutant draw
======================================================

A second mutant draw of the bypass configuration (`signoff run signoff/xeng_top_bypass.toml --only mutants
--seed 2`) passed its bars but kept control mutant 98 in the input unit:

::

    survivor 98 (control): .../rtl/xeng_input.sv:123: bit 1 of 'bank_length[tag_bank] <= length' stuck at 1
    as the condition of 'bank_length[tag_bank] <= length', in the logic of u_input.bank_length (Yosys's
    $bwmux, pin S, bit 11 of 16)

Cause
-----

The mutated select sits behind the capture enable. At every word 0 that the input unit takes, for either bank,
bit 3 of bank 1's held length is written with the committed LENGTH. The scheduler reads a bank's held length
once, at the first beat of an integration's first block-set. The mutant therefore shows at the ports only when
all of the following hold:

- bank 1 holds the first block-set of an integration that the scheduler has not started;
- LENGTH has been committed with another bit 3 since that block-set's word 0;
- the next block-set's word 0 is taken before the scheduler starts bank 1.

No run met the last two together. Every LENGTH change in the bench was made with the stream stopped between
integrations. Our first test wrote LENGTH inside an integration's first block-set while the other bank was
still being read, and the mutant passed it too: the next word 0 then waits for that bank, and the scheduler
starts bank 1 two cycles after the bank frees, one cycle before the input unit captures the waiting word 0.
A copy of the RTL with bit 3 written in every cycle failed that first test, but that is not the drawn mutant,
which writes only at a word 0. The copy written as the drawn mutant passed it.

Test
----

The lengths run has a new phase (length_in_first_blockset in tb/xeng_tb.sv). From an idle core it sends an
integration whose block-sets follow each other without a gap, and writes LENGTH once the first block-set's
first eight words are in. The bench checks that STATUS.busy reads 0 before that block-set's last word is taken,
and that the second block-set's word 0 is taken within 768 cycles of the first's, so that it did not wait for a
bank. The integration keeps the LENGTH in force at its first word 0 (Hokiva-XENG interface, section
Correlation, integration and dump), which the model already does. The lengths 9, 6 and 9 differ in bits 3 to 0,
and with an odd first length the two changes fall in different banks. The last integration is sent in full, so
that an integration that runs too long still ends and is judged.

In the draw's mutant the integration of length 6, which starts in bank 1 in this run, runs 14 block-sets:

::

    beat {integration 20, channel 0, i 0, j 0}: got real 592816 imag 0 weight 12488 count 137
    expected real 209965 imag 0 weight 4317 count 50
    ERROR 583271.145 ns: dump beat {integration 20, channel 0, i 0, j 0} has the wrong totals

Each of these was run once on a copy and failed as shown:

===========================================================  ==============================================
Copy                                                         lengths run
===========================================================  ==============================================
bank 1, bit 3 taken at every word 0 (the drawn mutant)       wrong totals of integration 20
bank 0, bit 3 taken at every word 0                          beats of integration 19 while none is due
write moved to word 380 of the first block-set               LENGTH committed after the block-set (twice)
stream started before the core is idle                       second block-set waited for a bank
===========================================================  ==============================================

Results
-------

=================================  ===================================  ===================================
Check                              Before                               After
=================================  ===================================  ===================================
bypass, seed 2, all                26 of 30                             26 of 30
bypass, seed 2, control            18 of 20 (survivors 98 and 100)      19 of 20 (survivor 100)
top frozen draw, all               26 of 30                             26 of 30
top frozen draw, control           18 of 20                             18 of 20 (the same survivors)
lengths run, simulated time        2,863.7 us to its last reset         3,117.5 us to its last reset
=================================  ===================================  ===================================

The seed-2 draw took 908 s before and 842 s after, and the frozen draw 747 s before and 750 s after,
each with three threads. `make bench-top` and `make bench-bypass` pass with coverage unchanged (lines 100%,
branches 99.6%). Their runs took 24.0 s and 39.4 s of simulation together. These times were read on a shared
machine under a load of 7 to 10, where the handshake runs of the bypass bench took 6 to 10 s each against 2 to
3 s in the top's bench. The bypass bench is therefore close to the 40 s that sign-off allows on a loaded
machine, and the new phase adds about 8% to the lengths run.

The frozen draw was run with `signoff run signoff/xeng_top.toml --only mutants -j 3`, which is the command of
`make mutants-top` with three threads instead of four.
