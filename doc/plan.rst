Hokiva-XENG plan
================

Hokiva-XENG is the X-engine of a 16-antenna, dual-polarization solar array correlator. Each chip correlates three
1.6 MHz channels over all 32 inputs. For every input pair and channel it accumulates the weighted visibility, the
weight sum and the count of contributing samples over an integration, and streams the totals out at its end.
Samples whose power strays from a running median are given weight zero first. The port behaviour, formats and
registers are those of the Hokiva-XENG interface, which this plan does not repeat.

We build the core in two levels on IHP SG13G2 at 117.5 MHz:

- `xeng_part` is hardened once and placed four times. Each copy owns nine of the 36 baseline tiles and holds the
  lanes, the pre-accumulators and three 512x32 accumulator macros.
- `xeng_top` holds the input, blanking, packer and corner turn, scheduler, spine, dump merge and APB slave, with
  seven 256x32 macros, and places the four partitions.

Data and rates
--------------

A stream word carries four inputs of one channel at one sample time. A vector is one sample time of one channel
(eight words, 32 inputs), a block is 16 vectors of one channel, and a block-set is the three channels' blocks, 48
vectors or 384 words. A tile (a, b) with a <= b pairs input group a with input group b, four inputs each, and gives
16 products. There are 36 tiles, and each partition owns nine, so one vector costs 144 complex multiply-accumulates
in each partition.

The array delivers 3 x 1.6 M = 4.8 M vectors/s. At 117.5 MHz that is one vector every 24.48 cycles, one block-set
every 1,175 cycles and 0.327 words a cycle. With L lanes a partition finishes a vector in 144 / L cycles:

=====  ===============  ==================  ================  =====================
Lanes  Cycles a vector  Cycles a block-set  Rate              Margin over the array
=====  ===============  ==================  ================  =====================
8      18               864                 6.53 M vectors/s  36%
6      24               1,152               4.90 M vectors/s  2%
=====  ===============  ==================  ================  =====================

Top level
---------

Input and alignment
~~~~~~~~~~~~~~~~~~~

`xeng_input` registers the sample port and keeps the word position (0 to 383) of the block-set being received,
from which sample time, channel and word follow. Because sample_ready is registered, the unit has a two-word skid
buffer, and ready falls one word before the buffer could overflow. A word enters blanking only with its position,
so that every later unit knows where it belongs.

The unit applies the alignment rules of the interface (Hokiva-XENG interface, section Sample stream) to its
position counter. Words dropped while it waits for the first sample_first after rst_n never reach blanking, so they
step no tracker. An unexpected sample_first resets the position to 0, and the partial block-set never completes in
the corner turn. Its words at sample time 0 have already stepped the trackers, and those steps stand. The reference
model and the testbench follow the same rule.

Before word 0 can transfer, the unit checks CTRL.enable and that the packer has a free corner-turn bank, and
sample_ready falls ahead of word 0 until both checks pass. A block-set restarted by sample_first is already past
word 0 when the check could act, so while CTRL.enable is 0 it takes the flagged word and at most one more, then
sample_ready stays low until enable is set. These are the only points where the stream is held for a whole
block-set, and the blanking pipeline behind them never stalls.

Blanking
~~~~~~~~

`xeng_blank` applies the interface's blanking rule to each of the four inputs of a word in parallel. The 96
(input, channel) tracker states live in one 256x32 macro, two states a word, so a stream word reads two macro
words, the even one on port A and the odd one on port B, in the same cycle. Power, the deviation from the median and the
product T x D are formed in the cycle after the read and compared in the next. The weight is cleared on a hit,
and real and imaginary pass unchanged.

On sample time 0 the two stepped words are written back on both ports five cycles after the read, so the 24 words
of sample time 0 pass in bursts of five reads and five writes. Each holds both ports for two cycles, and the input
takes them at one word every two cycles on average. A block-set needs at least 408 cycles at the input, well inside 864. The same tracker word is
next read 24 words later, long after the write.

After each release of rst_n the unit writes the start state (median 0, MAD 127.5) to all 48 words, on both
ports, in 24 cycles, before sample_ready can rise. At the reset steps (median 1.0, MAD 0.5 a block-set) the median
reaches a typical power of 10 in 10 block-sets. The MAD walks down from 127.5 by 0.5 a block-set, so at the reset
threshold of 4.0 strong outliers are blanked only after roughly 200 block-sets (2 ms, a block-set being 10 us of
signal). Software that wants blanking sooner raises MAD_STEP for the first scans.

Packer and corner turn
~~~~~~~~~~~~~~~~~~~~~~

`xeng_pack` writes each blanked word straight into the corner turn on port A. A 192-bit line holds 16 inputs of one
channel and sample time across six 256x32 macros (columns 0 to 5). Word k of a vector goes to half 0 for k < 4 and
half 1 otherwise, at line bits 48 (k mod 4) to 48 (k mod 4) + 47. Every word therefore touches two columns, one
whole and one half, and the bit mask selects its bits. The corner turn holds two banks. The packer fills one while
the scheduler reads the other, and a bank passes to the scheduler when word 383 is written.

Scheduler
~~~~~~~~~

`xeng_sched` reads a full bank on port B as 432 beats in the order channel, slot, sample. A beat is one vector, read
as two lines on consecutive cycles (half 0, then half 1), and gives each partition the two input groups of its
tile in that slot. A beat is issued by the window rule of the interface (Hokiva-XENG interface, section Partition
ports), so at 8 lanes a beat leaves every second cycle and port B reads in every cycle.

The scheduler counts block-sets within the integration. It latches LENGTH (N) at the integration's first
block-set, marks that block-set first, and marks a block-set last when the count is at least N - 1. It frees the
bank after the last beat of the bank has been read.

Spine
~~~~~

`xeng_spine` selects, for each partition, the row group (p or 7 - p) and the column group of its tile in the current
slot, 4 x 96 bits in all, and registers them with the beat control. Tile ownership keeps the row choice to two
groups and the column choice to at most eight. Every partition gets the same register stages:

========  =====================================================
Edge      Register
========  =====================================================
n - 1, n  corner-turn reads of half 0 and half 1 (port B)
n + 1     read capture, in the channels between the macro pairs
n + 2     spine select, in the scheduler column
n + 3     spine stage, midway to the partition
n + 4     partition boundary register
n + 5     operand window
n + 6     lane operand registers
========  =====================================================

The latency is 6 cycles against the limit of 7. The longest spine wire is about 1,000 um, from the scheduler
column at mid-height to the pins of partition 0 or 3, so one stage in the wire keeps each segment far below the
rule of one stage per 1.5 mm. spine_hold from the four partitions passes a register at each partition's end of the spine and is
ORed into a second register next to the scheduler, which issues no beat in a cycle where that register is high.

Dump merge
~~~~~~~~~~

`xeng_dump` takes the four partitions' dump streams round robin, skipping a partition whose queue is empty or has
delivered the last total of the current integration. It adds the partition number, maps {partition, channel,
slot, product} to (i, j) through the slot table below, adds the integration number and drives dump_* through a
two-entry skid buffer, so that one beat a cycle flows against a registered dump_ready. Each partition emits its
totals in address order and ends with tag (channel 2, slot 8, product 15). Once all four have, the merge raises
dump_last with the last beat and increments the integration number.

The slot rule of the interface (Hokiva-XENG interface, section Partition ports) gives these tiles:

=========  =====================================================
Partition  Slots 0 to 8
=========  =====================================================
0          (0,0) (0,1) (0,2) (0,3) (0,4) (0,5) (0,6) (0,7) (7,7)
1          (1,1) (1,2) (1,3) (1,4) (1,5) (1,6) (1,7) (6,6) (6,7)
2          (2,2) (2,3) (2,4) (2,5) (2,6) (2,7) (5,5) (5,6) (5,7)
3          (3,3) (3,4) (3,5) (3,6) (3,7) (4,4) (4,5) (4,6) (4,7)
=========  =====================================================

APB and configuration crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`xeng_apb` is the APB3 slave of the interface on pclk. The configuration (enable, LENGTH, THRESHOLD, MEDIAN_STEP and
MAD_STEP, 33 bits) reaches clk through `xeng_config` by a four-phase handshake:

1. pclk loads a held copy of all fields and raises the request. The held copy does not change while the request is
   up, and presetn clears both.
2. clk synchronizes the request (two stages). On its rising edge the held bus is captured into a staging register.
3. Four clk cycles later the staging register is committed and the acknowledge raised, but only if the
   synchronized request is still up and the synchronized presetn level is still released. Otherwise the capture
   is dropped and no acknowledge is raised.
4. pclk drops the request on the synchronized acknowledge, clk drops the acknowledge when the request has gone,
   and pclk starts no new request until it sees the acknowledge low.

The four-cycle wait is needed because presetn is asserted asynchronously. If it falls just before the capture edge,
the held bits clear unevenly and the staging register can hold a mix of old and cleared bits (a length of 128 seen
as 0, or a new threshold with old steps). A two-stage synchronizer shows the change within three clk edges, so by
the commit edge either the request or the presetn level has fallen. Zero-delay simulation cannot show the tear, so
no test can make this check fail, and it stands on the reasoning above.

The pclk side starts a transfer after any accepted write, after its own reset, and whenever the synchronized
STATUS.loaded level from clk is low, which it is from rst_n until the first commit. STATUS.loaded crosses to pclk
as a level through a two-stage synchronizer. The integration number crosses as a 16-bit Gray code, bit by bit
through two-stage synchronizers and a third register stage. The core reset clears the code on several bits at
once, which the synchronizers can catch torn for a cycle. The same reset clears STATUS.loaded, and INTEGRATION
reads 0 while the synchronized STATUS.loaded level is low. The extra stage keeps the torn cycles behind that low
level, and STATUS.loaded rises again only after the first commit, while the count is still 0.

Partition
---------

Operand window
~~~~~~~~~~~~~~

`xeng_window` holds two beats behind the boundary register. Each cycle it hands L consecutive products of the stream
(channel, slot, sample, product) to the lanes, so a lane cycle may take products from two beats and so straddle a
sample, tile or channel boundary. At 8 lanes a lane cycle starts at product 0 or 8 of a beat. At 6 lanes it starts
at one of eight offsets, which makes the operand select wider.

Lanes
~~~~~

`xeng_lane` forms, in three stages, x_r conj(x_c) (9-bit real and imaginary), w_r w_c (8 bits) and the weighted
product (16-bit real and imaginary), with a count bit that is set when w_r w_c > 0.

Pre-accumulator ring and hold bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`xeng_preacc` keeps 16 pre-accumulators (real and imaginary 20 bits, weight sum 12, count 5), one for each product of
the current tile. The ring rotates by L each cycle and lane i always adds into ring position i, which is fixed
wiring for any L. On sample 0 of a tile the lane loads its accumulator instead of adding. On sample 15 the complete
sum moves to the matching entry of a 16-entry hold bank, together with the tile's channel, slot and first and last
marks.

Accumulator
~~~~~~~~~~~

`xeng_acc` drains the hold bank one entry a cycle into a read-modify-write on the three accumulator macros at one
address:

=====  ===========================================================================
Edge   Step
=====  ===========================================================================
n      read on port A
n + 1  read data captured under each macro
n + 2  sum registered (32-bit real and imaginary, 20-bit weight sum, 12-bit count)
n + 3  write on port B
=====  ===========================================================================

The turnaround is 3 cycles against the limit of 4, and an entry recurs only after a whole block-set, so there is no
bypass. An assertion checks that no address is written while a read of it is in flight. A block-set marked first
writes the partial sum without a read, which clears the integration. Every other block-set, the last included,
writes old plus partial.

The word address is the entry's global index modulo 512. Entry e = channel x 144 + slot x 16 + product of
integration k has global index 432 k + e, so the base of integration k is 432 k modulo 512. The base advances by
432 at each integration's first block-set and is always a multiple of 16, so a tile never wraps. The 80 words
beyond one integration's 432 give the slack that lets the dump trail the next integration (see Schedule and
throughput).

Dump reader and queue
~~~~~~~~~~~~~~~~~~~~~

`xeng_dump_reader` reads the final totals in global order. It reads entry e once the last block-set's write of e
is done, in a cycle that the read-modify-write leaves port A free (16 of every 32 cycles at 8 lanes, every cycle
during a first block-set). The data is captured at the next edge and enters `xeng_dump_queue` one edge later. The
queue holds 8 entries of {tag, weight sum and count, imaginary, real}, where the tag is {channel, slot, product}.
The reader stops while the queue and the reads in flight fill it.

Holds
~~~~~

The partition numbers tiles in one sequence over integrations: tile T = 27 x (integration number) + 9 x channel
+ slot, modulo 64. Since each integration starts 432 words (27 tiles) later in the accumulator, a first-block tile T
overwrites the words of tile T - 32 of an earlier integration. The dump reader's position R is counted in the same
tiles, one tile a 16 totals read. During a first block-set spine_hold rises when the tile of the latest beat
reaches R + 32.

A tile completes only at its sample-15 beat, 15 beats after its first. After spine_hold rises, at most 10 more beats
reach the lanes: 8 through the scheduler's two return registers and the spine, and 2 in the partition's own
pipeline, so the rule keeps 5 beats of margin. At 8 lanes, N = 2 and dump_ready high the slack between the writes
and the reader falls to 5 tiles (80 totals, about 320 cycles of dump-port time) at the end of each first
block-set and never to zero, so no hold is raised. At 6 lanes it falls to 6 tiles.

The hold bank needs no hold. It drains in 16 cycles, and the next tile completes at the earliest 256 / L cycles
later (32 at 8 lanes, 42.7 at 6), also after a hold is released, because the window never passes more than L
products a cycle. An assertion checks that no tile completes while the hold bank still holds entries.

spine_hold resets low. The partition's reset synchronizer releases two cycles after rst_n reaches its pin, and the
top's scheduler issues no beat in the first 3 cycles after that release.

Memories
--------

All 19 macros sit behind `xeng_sram_256x32` and `xeng_sram_512x32`, which tie A_DLY and B_DLY to 1 and the BIST inputs
to 0. Bit masks that a unit does not use are tied to all ones.

.. list-table::
   :header-rows: 1

   * - Macros
     - Count
     - Address
     - Data
     - Port A
     - Port B
   * - Corner turn, columns 0 to 5 (RM_IHPSG13_2P_256x32_c2_bm_bist)
     - 6
     - {bank, channel[1:0], sample[3:0], half}, 192 of 256 words used
     - line bits [32m+31:32m] of column m; input n of the half at line bits [12n+11:12n]
     - packer writes, with bit mask
     - scheduler reads
   * - Tracker (RM_IHPSG13_2P_256x32_c2_bm_bist)
     - 1
     - {channel[1:0], input[4:1]}, 48 of 256 words used
     - [15:0] even input, [31:16] odd input, each {MAD[7:0], median[7:0]}
     - even words, read and write
     - odd words, read and write
   * - Accumulator real, imaginary, weight (RM_IHPSG13_2P_512x32_c2_bm_bist), in each partition
     - 3 x 4
     - (432 k + channel x 144 + slot x 16 + product) mod 512
     - real[31:0]; imaginary[31:0]; {weight sum[19:0], count[11:0]}
     - read-modify-write and dump reads
     - read-modify-write and first-block writes

No macro is read and written at the same address in one cycle. The packer and the scheduler use different banks,
the tracker ports use even and odd words, and the accumulator rules above keep the reads and writes apart.

Schedule and throughput
-----------------------

Block-set
~~~~~~~~~

A block-set is 432 beats of 16 products, 6,912 products a partition. With L lanes it takes 6,912 / L cycles
without gaps, 864 at 8 lanes and 1,152 at 6. Within it a tile (256 products) completes every 32 cycles at 8 lanes,
and each completion holds port A for 16 cycles of read-modify-write (none in a first block-set). Port B of the
corner turn reads two lines a beat, so it is busy in every cycle at 8 lanes and in 75% at 6.

A value of 7 is excluded. 6,912 = 2^8 x 27 is not a multiple of 7 (987 lane cycles leave 3 products), so the last
lane cycle of a bank would need 4 products of the next bank. At the end of a scan that bank never comes, the last
tile never completes and its totals are never dumped. The package therefore fails elaboration for any value of
LANES other than 6 or 8.

Dump timing
~~~~~~~~~~~

An integration gives 1,728 totals, 432 per partition, and the merge takes one beat a cycle, so each partition
gets one entry every four cycles. At 8 lanes and N = 2 an integration lasts 2 x 864 = 1,728 cycles, exactly the
time its dump needs, so the dump port is fully used and the queue must never run dry while a dump is in progress.
The figures below are for that case with dump_ready always high, counted from the start of the last block-set.

- The first tile completes at about cycle 32 and its read-modify-write holds port A to about 47. The reader starts
  there and, at one entry every four cycles, finishes the integration about 1,730 cycles later, some 50 cycles into
  the block-set after next.
- The next integration's first block-set starts at 864, and its tile t writes entries 16 t to 16 t + 15 about
  16 cycles after it completes at 864 + 32 (t + 1). Entry 431 is due about 1,743, and the next tile completes at
  1,760.
- At a fixed base, entry 431 would be read no earlier than about 1,756, after it has been overwritten. With the
  base advancing by 432 modulo 512, entry e of the next integration overwrites old entry e - 80, which was read
  about 320 cycles earlier. W - R peaks at about 430 words, 50 under the hold threshold, so no hold is raised.
- During every 16-cycle read-modify-write burst the reader is stopped while the merge still takes four entries,
  and a read takes two cycles to reach the queue. A 4-entry queue runs dry in every burst, the dump loses cycles,
  the lag grows and the spine stalls on every integration (about 900 instead of 864 cycles a block-set). Counting
  the read latency alone, five entries are the least that keep the port busy. The registered handshake to the
  merge adds to that, and we use 8.

At 6 lanes the same dump takes 1,728 of 2,304 cycles, and the reader is never within 800 cycles of an overwrite.

Throughput
~~~~~~~~~~

With sample_valid and dump_ready always high:

======  ========  ==================  =====================  ===========================================
Lanes   N         Cycles a block-set  vector_cycles x lanes  Limited by
======  ========  ==================  =====================  ===========================================
8       2 to 255  864                 144                    lanes
6       2 to 255  1,152               144                    lanes
8 or 6  1         1,728               288 or 216             dump port, 432 entries a partition at one
                                                             every four cycles
======  ========  ==================  =====================  ===========================================

A one-block-set integration holds the spine through spine_hold until the previous totals have been read. Any other
stall comes from dump_ready low. The workload run (N = 2, dump_ready high, several integrations) reports
vector_cycles, the mean over whole block-sets including those that carry dumps, and lanes, read from the LANES
register, and the goal is vector_cycles x lanes <= 144. At the array's own rate of 1,175 cycles a block-set, a chip
with N = 1 falls behind, so the field integrations use N >= 2.

Lane count
~~~~~~~~~~

LANES is set from the first synthesis of the partition (ORFS synthesis at the slow corner, recorded in the run
record of the lane count). At 8 lanes the partition mapped to 35,606 cells, 27,760 of them not buffers; at 6 lanes
to 32,703 and 25,316. Both are well above the 15,000 estimated, because every register with an enable takes a mux
in this kit, and the dump queue, hold bank and ring are wider than the first inventory. 6 is the value nearer
15,000, so LANES is 6. The core then takes a block-set in 1,152 cycles, against the array's 1,175, a margin of 2%.

Widths
------

=====================================  =========================================  ====================================
Quantity                               Largest magnitude                          Width
=====================================  =========================================  ====================================
x_r conj(x_c), real                    (-8)(-8) + (-8)(-8) = 128                  9 bits signed
x_r conj(x_c), imaginary               64 + 56 = 120                              9 bits signed
w_r w_c                                15 x 15 = 225                              8 bits
weighted product                       225 x 128 = 28,800                         16 bits signed
pre-accumulator, 16 samples            460,800; weight 3,600; count 16            20 bits signed; 12; 5
accumulator, 255 x 16 = 4,080 samples  weight 4,080 x 225 = 918,000; count 4,080  20 bits (1,048,575); 12 bits (4,095)
accumulator, real and imaginary        4,080 x 28,800 = 117,504,000               32 bits signed (28 would do)
=====================================  =========================================  ====================================

The weight sum and the count are what bound LENGTH at 255. A length of 256 would take the count to 4,096, which wraps
to 0, so LENGTH rejects 0 (Hokiva-XENG interface, section APB registers) and an assertion holds the count at or below
4,080.

Clocks, resets and modes
------------------------

=====  ===================================  =====  ======================================================
Clock  Functional                           Shift  Drives
=====  ===================================  =====  ======================================================
clk    8.51 ns (117.5 MHz)                  40 ns  everything but the APB slave
pclk   20 ns (50 MHz), asynchronous to clk  40 ns  APB slave, registers and the pclk half of the crossing
=====  ===================================  =====  ======================================================

Both resets are active low, asserted asynchronously and released through `xeng_reset_sync` in their own domain. The
top's synchronized rst_n drives the partitions' rst_n ports, and each partition synchronizes it again at its clock
pin, so a partition leaves reset two edges after the top. No beat can reach it before a whole bank has been filled.

A reset of one domain alone is handled as the interface states. The minimum length given there lets the
two-stage synchronizers of both domains sample the reset low. The three clk edges matter most, because a commit in
progress must see the synchronized presetn level fall before its fourth cycle.

=====  =======  =========  ==================================================================================
Mode   scan_en  scan_mode  Use
=====  =======  =========  ==================================================================================
func   0        0          normal operation, timed at the functional periods
shift  1        1          scan shift at 25 MHz, with the reset synchronizers bypassed and every clock gate on
=====  =======  =========  ==================================================================================

Timing budget
-------------

All figures are at the slow corner (1.08 V, 125 C) with 5% OCV, 250 ps setup uncertainty on clk and a capture flop
setup of about 0.3 ns. Clock-to-output figures are the Liberty values at a clock slew of about 0.2 ns and a light
load.

=====================================  ====================================  ======================================
Path                                   Derivation (ns)                       Budget
=====================================  ====================================  ======================================
512x32 read to capture register        8.51 - 0.25 - 6.62 x 1.05 - 0.3       1.0 ns of wire, plus the SRAM clock lead
256x32 read to capture register        8.51 - 0.25 - 5.33 x 1.05 - 0.3       2.4 ns, plus the SRAM clock lead
register to SRAM input                 8.51 - 0.25 - 1.0 - 0.4 - 0.5 - 0.25  about 6 ns
SRAM input hold (DIN, BM)              Liberty 1.00 to 1.04 slow             met by the SRAM clock lead
32-bit add, register to register       8.51 - 0.25 - 0.45 - 0.3              about 7.5 ns
sample_* inputs                        8.51 - 3.8 - 0.25                     4.46 ns to the boundary register
dump_* outputs                         8.51 - 3.4 - 0.25                     4.86 ns from the boundary register
apb_*                                  20 - 10 - 0.6                         9.4 ns each way
partition spine_* in, spine_hold out   8.51 - 4.0 outside - 0.25             4.26 ns inside
partition dump_* out, dump_ready in    8.51 - 3.0 outside - 0.25             5.26 ns inside
=====================================  ====================================  ======================================

The read budgets leave no room for logic, so every macro output goes straight into a capture register next to the
macro. Port budgets are taken against the mean clock arrival at the port registers, and every port is registered
at the boundary.

The SRAM clock lead is the earliest arrival at a register that drives an SRAM input, with its 0.95 early derate,
less the latest arrival at the SRAM's clock pins, with its 1.05 late derate. It must cover the SRAM's input hold of
at most 1.04 ns and the 50 ps hold uncertainty, less the launching flop's clock-to-output of about 0.33 ns, so the
lead must be at least 1.04 + 0.05 - 0.33 = 0.76 ns at slow, and we take 0.8 ns as the minimum. The derate is
already in both arrivals and is not counted again. Between nominal arrivals the same minimum reads about 1.0 ns,
since the derate of the two branches is about 0.25 ns on a 3 ns tree. At fast the sum is 0.40 + 0.05 - 0.14 =
0.31 ns. Both branches leave the clock at the partition's root gate, so the timer gives back the derate of the
path up to the gate (0.09 ns at slow, 0.04 ns at fast), which stays as margin.

The exceptions are:

- Every path between clk and pclk, either way, has a maximum delay of 8.0 ns without clock latency and no hold
  check. The constraints form no clock group. The staging register captures two clk edges after the request is
  seen, and the Gray code changes once in at least 864 cycles while it counts, so bus skew below one clk period
  is safe. Its clear by the core reset is kept from the reads as described under APB and configuration
  crossing.
- rst_n and presetn have no input delay. Their wiring is bounded to one clk period and they have no hold relation.

Clock tree and gating
---------------------

The frozen design's insertion budget is 1.5 ns on the top tree to the partition clock pins and 3.0 ns inside the
partition, 4.5 ns against the cap of 5.1 ns. The north-south trunk runs on TopMetal1, which the kit update leaves
unchanged. The 0.6 ns margin covers the update's 12% more capacitance on Metal1 to Metal5 (about 0.15 to 0.2 ns on
the partition tree), and the ECO measures insertion again. Trees use sg13g2_buf_2 and larger only, so the kit
update bans no cell in them.

The SRAM clock pins hang on an early branch that leads their registers by at least 0.8 ns at slow on derated
arrivals. The early
clock also widens the read paths, while register-to-SRAM paths keep about 6 ns after the early clock, the SRAM
setup of up to 0.5 ns and the derate.

Each partition has one root clock gate (`xeng_clock_gate`) at its clock pin. The boundary registers stay on the
ungated clock, and the gate is enabled by the registered spine_valid ORed with busy flags for the window, lanes,
ring, hold bank, accumulator pipeline, unread totals and dump queue. The enable is taken from a register rather than
from the port because the gate sits about 3 ns ahead of the partition's registers, which would leave the port path
about 1.2 ns.

The top gates input and blanking, packer and corner turn, scheduler and spine, and dump merge separately, each
enabled by its registered input valid and its own busy flags. The boundary registers, the APB slave, the
configuration crossing, the reset synchronizers and the enable flags stay ungated.

The top's tree is built from the data flow in this order:

- A buf_16 at the clock port drives three branches: an H trunk to the four partition clock pins, a buf_16 beside
  each unit gate, and the tree of the free registers.
- The H trunk runs up the west strip's east edge, a buf_16 beside each partition pin, one between each pair and
  one at the centre, which two repeaters join to the root. The partition pins see the clock about 1.1 ns after
  the port at slow.
- The partitions' port budgets count from their registers' mean arrival, 2.05 ns after their clock pin at slow.
  The top's registers meet them across the spine and dump ports, so every register tree of the top is delayed
  to the partition pins' arrival plus 2.05 ns, about 3.15 ns, by a chain of buf_4 stages at its root.
- Below a unit gate with SRAMs, stages go between the gate and its registers until the registers lead the SRAMs by
  1.2 ns at slow, and the rest ahead of the gate. The other gates take all their stages ahead, so that the enable
  paths lose little to the late registers.
- The SRAM clock pins hang on a branch from their gate's output, a buf_16 beside the gate and one at each macro.

The partitions' registers then see the clock at about 1.1 + 2.7 = 3.8 ns at slow, and the top's registers at up to
3.9 ns, within the 4.5 ns budget.

In idle (no samples, dumps done, both clocks running) only the top trunk, the partitions' ungated branches and about
750 registers toggle, against some 20,000 at full load. The idle target is 15% of full-load standard-cell power,
measured with the activity of an idle run against that of the workload run.

Scan
----

Scan flops are sg13g2_sdfrbp_1. Each partition has four chains of about 1,050 flops. The top has four chains, 0 to 2
on clk and 3 on pclk, so no chain mixes clocks. Top ports scan_in and scan_out carry the top chains on bits 0 to 3
and partition p on bits 4 + 4p to 7 + 4p. Chains are stitched in placement order and no chain ends on the first stage
of a synchronizer. A pattern shifts in about 42 us at 25 MHz.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

We size the partition from its register inventory at 8 lanes:

=======================================================  =========
Unit                                                     Registers
=======================================================  =========
boundary register (spine data and control)               109
operand window (two beats and pointers)                  226
lanes, 8 x (24 + 26 + 41)                                728
pre-accumulator ring, 16 x 57                            912
hold bank, 16 x 57 and tag                               922
accumulator pipeline (address, partial, read data, sum)  335
dump reader and global indices                           40
dump queue, 8 x 106                                      848
control, holds, reset and gate enable                    80
total                                                    4,200
=======================================================  =========

The 4,200 scan flops take 4,200 x 68.95 = 290,000 um2. The other cells, about 11,000 at about 10 um2, take
110,000 um2, so a partition has about 15,200 instances and 400,000 um2 of standard cells. The three macros add
3 x 150,650 = 451,950 um2. Starting utilization counts standard cells and macros against the core area (the outline
less a 10 um margin), and at 52% the core needs 1,638,000 um2.

The die is fixed by the partitions, the strips and the bands above and below the partition stack:

- height H = 4 h + 3 x 40 (channels) + 2 x 80 (bands);
- width W = 1.6 H = 1,000 (west strip) + w + the east strip;
- (w - 20)(h - 20) = 1,638,000 um2.

The floorplan script sizes the partition from the measured netlist: at 6 lanes it has 510,318 um2 of standard
cells once every flop is counted as its scan flop, so at 52% and 612.36 um of height the partition is
3,144.00 x 612.36 um. The die is then 4,367.10 x 2,729.44 um (1.60:1) and the east strip 223.10 um wide. The
floorplan check script reports the starting utilization of each partition against 52% (within 2 points) and the
die's aspect, and the outline is fixed at RTL freeze.

The first top floorplan had 20 um bands and strips of 900 and 120 um. Its global route overflowed by 11,406
gcells, in the column beside the corner-turn macros and in the dump merge (run record of the top's routing). The
80 um bands widen the die at the same aspect, and the strips with it.

Top
~~~

Partition p (u_part0 to u_part3) sits at x = 1,000 and y = 79.8 + p (h + 40), R0, south to north, with plain
40 um channels between. Spine, clock, reset and scan pins are on its west edge, dump pins on its east edge.

The west strip is 1,000 um wide: a 30 um die edge and margin, a 702.83 um corner-turn macro, its 10 um keep-out and
a column of about 257 um for the scheduler and spine. That column holds about 1,260 registers (read capture, spine
select and spine stage) and their muxes, some 130,000 um2 over about 1,400 um of height. The strip holds, from
south to north:

- APB, configuration crossing, reset synchronizers and clock entry, under the south-edge pins;
- the six corner-turn macros in three facing pairs, an MX macro under an R0 macro, so that their pin edges face a
  100 um logic channel (20 um keep-out on each pin edge and 60 um for capture registers and the packer's write
  path). One pair is below the tracker and two above;
- the tracker macro at mid-height, R0, flush with the stack, so that the logic column keeps its width. The
  sample wires cross it on Metal5 to the input and blanking logic in the column.

The east strip is 223.10 um wide and holds the dump merge next to dump_*, centered on the east edge. At mid-height
about 216 partition dump wires cross each horizontal cut of the strip, against about 850 vertical tracks on Metal2,
Metal4 and TopMetal1.

The sample pins are on the west edge at mid-height and the dump pins centered on the east edge. Clocks, resets, APB
and scan pins are on the south edge within the west strip.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The three accumulator macros stand in a row along the north edge of the core, R0, pins facing south, from x = 700
um. Keep-outs are 20 um on pin edges and 10 um elsewhere, so the row ends at 700 + 3 x 685.49 + 2 x 20 + 10 =
2,806 um, inside the core. The 20 um keep-out under the row leaves a logic band of about 320 um. The window, lanes,
ring and hold bank fill the west part by the spine pins, each macro's adder sits under it, and the dump queue sits
at the east end by the dump pins. Macros keep R0 or MX, since their pins are Metal2 on the bottom edge.

Partition signals are routed on Metal1 to Metal5 and top signals on Metal1 to TopMetal1. TopMetal2 carries power
only.

Power grid
----------

=========  =========================  ==========================================================================
Level      Layer                      Straps
=========  =========================  ==========================================================================
partition  Metal1                     rails, 0.44 um, on every row
partition  Metal5                     2.0 um at 20 um pitch over each macro's 47 um pin band, crossing its
                                      Metal4 supply pins
partition  TopMetal1                  2.2 um at 75.6 um pitch, the partition's supply pins
top        Metal1, Metal5, TopMetal1  as in the partition, over the strips
top        TopMetal2                  8.0 um, VDD and VSS every 40 um over the whole die, joined to the
                                      partitions' TopMetal1 pins
=========  =========================  ==========================================================================

The supply pins of the top are the TopMetal2 straps at the west and east edges. The 2% static IR limit per rail is
shared as 0.5% (6 mV) inside the partition and 1.5% (18 mV) at the top, since the drops add.

We estimate full load at about 200 mW, 170 mA at 1.2 V, from the Liberty access energies of the macros (about 36 pJ a
read and 42 pJ a write on the 512x32) and the register count. Along a TopMetal2 strap fed from both ends the drop is
I R / 8 = (170 mA / 62) x (0.0145 x 3,970 / 8 ohm) / 8, about 2.5 mV or 0.2%. Inside a partition a Metal1 rail
between TopMetal1 straps of one net drops under 0.1 mV even at four times the mean current density. Both shares
therefore hold with a wide margin, and the IR runs measure them.

Kit update
----------

A script derives the updated views from the installed kit into the build tree:

- Liberty and LEF with sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1, sg13g2_buf_1 and
  sg13g2_inv_1 removed from use. The kit has no separate clock buffer, and the trees are built from sg13g2_buf_*;
- extraction rules and layer RC with the capacitance of Metal1 to Metal5 raised by 12%, and TopMetal1 and
  TopMetal2 unchanged.

An ECO stage on each level's signed-off database then swaps or removes the banned cells, extracts again, repairs
setup and hold with allowed cells only, routes incrementally and streams GDS. The outline, pins and macros stay
put, and each level has its own ECO sign-off configuration with the same limits and a [frozen] table. The early
SRAM clock keeps the hold repair small once delay cells are gone.

Blanking bypass
---------------

CTRL.bypass lets an observation be correlated without blanking while the trackers keep stepping (Hokiva-XENG
interface, section Bypass revision). It is added as a functional ECO on the top's final database after the kit
update, so the frozen design and the kit-update ECO stay as they are. The RTL, the reference model and the
testbench change by one patch, eco/bypass.patch, which make applies to a copy of the sources.

In the RTL the bit follows the other configuration fields through the handshake: the APB register bit, its held
copy, a staging bit and the committed bit. The blanking unit holds the committed bit at word 0 of a block-set, on
the same select as THRESHOLD. The hold changes while word 383 of the previous block-set is still two stages from
the weight gate, so each word takes the held bypass at stage 2, where the product with THRESHOLD is formed, and
carries it to the gate of stage 3. A sample is then blanked only when the rule says so and bypass is 0. The
trackers step on the arriving weight, so bypass never reaches them. That makes six flip-flops.

On the database the change is made by eco/bypass_edit.tcl, which finds every object by name or through its pins:

- the six flip-flops, with the names that synthesis gives the patched RTL. Each is a scan flop that follows a flop
  of its own clock on that flop's chain, takes its clock, scan enable and reset nets (or a tie cell where the RTL
  has no reset), and moves to another net of the same root where one has reached the fanout limit of 8;
- a decode of CTRL from the address ports (psel with all twelve address bits low), and a write strobe with
  penable, pwrite and pready;
- one multiplexer a flop, the held copy on held_enable's select and the block-set hold on THRESHOLD's;
- capture and commit formed again from the handshake's flops;
- an AND-OR gate on read data bit 1 and one on each of the 16 weight bits at the gate, which OR in the unblanked
  weight while the carried bypass is set, driven through two buffers for the fanout limit.

Each new cell is put at the mean of the cells that it serves and legalized with every start cell locked. Only the
nets of new cells are routed again, then antennas are mended as in the kit update. Later rounds repair setup and
hold where extraction or flat timing shows a miss, with every start cell and net outside the change marked
dont_touch, so that repair can only size the new cells and add buffers. The patched RTL is synthesized with the
frozen settings and its banned cells are swapped as for the kit update, which gives the equivalence reference.
signoff/xeng_top_bypass.toml judges the result with the top's limits, the kit update's corners and views, and a
[frozen] table that keeps placement, ports, pins, pin order and outline.
