Hokiva-XENG interface
=====================

The X-engine takes blanked-and-weighted 4-bit complex samples of 32 inputs and three channels on a 48-bit
valid/ready stream, and returns weighted visibilities of every input pair on a 128-bit valid/ready dump stream.
An APB3 slave on its own clock sets it up. This note gives what is seen at the ports and registers of `xeng_top`
and of the partition `xeng_part`, fully enough to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk
     - in
     - Core clock, 117.5 MHz (8.51 ns). Every port but the APB ports is timed to it.
   * - rst_n
     - in
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - pclk
     - in
     - APB clock, 50 MHz, asynchronous to clk.
   * - presetn
     - in
     - APB reset, active low. Asserted asynchronously, released through a synchronizer.

Each reset must be held low for at least 2 pclk cycles plus 3 clk cycles (65.6 ns in functional mode), so that
both domains see it. Either reset can be asserted at any time, alone or with the other.

A reset of the core domain alone (rst_n):

- drops sample_ready, dump_valid and dump_last at once and discards every sample, partial bank, partial
  integration and dump beat not yet transferred;
- clears the integration number to 0 and the tracker state to its start state (below);
- clears the core's copy of the configuration. After release the core takes a fresh copy of all APB registers
  over the configuration handshake before sample_ready can rise. The APB registers keep their values.

A reset of the APB domain alone (presetn):

- returns every APB register to its reset value and holds apb_pready low until the slave is out of reset;
- abandons any configuration transfer in flight. The core keeps the configuration that it last committed and
  never commits a partial one (see Configuration handshake);
- after release, the reset values are sent to the core as a normal transfer, so that the core's copy again equals
  the registers. Since CTRL.enable resets to 0, the core then stops taking samples at the next block-set boundary.

Sample stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - sample_data[47:0]
     - in
     - Four inputs of one channel at one sample time
   * - sample_valid
     - in
     - A word is offered
   * - sample_first
     - in
     - The word is word 0 of a block-set
   * - sample_ready
     - out
     - Registered. A word transfers at a clk edge where sample_valid and sample_ready are both high

Input n of a word (n = 0 to 3) sits at bits [12n+11:12n] as {weight[3:0], imaginary[3:0], real[3:0]}. Real and
imaginary are two's complement (-8 to 7), the weight is unsigned (0 to 15).

A block-set is 384 words in this order: for sample time s = 0 to 15, for channel c = 0 to 2, for word k = 0 to 7.
Word k carries inputs 4k to 4k+3. sample_first is high on word 0 (s = 0, c = 0, k = 0) and on no other word.

Word position and alignment:

- After every release of rst_n the core discards transferred words until one has sample_first high. That word is
  word 0 of the first block-set. Words discarded here never reach the blanking unit and step no tracker.
- A word with sample_first high at any position other than 0 discards the partial block-set. The word becomes
  word 0 of a new one. The discarded words never reach the correlator, and the integration carries on as if they
  had not been sent. They have passed the blanking unit before the discard is known, so those of sample time 0
  have stepped their trackers.
- A word 0 without sample_first (a missing flag) is taken as word 0. Position counting alone decides.
- Clearing CTRL.enable stops the transfer of words at the next block-set boundary (sample_ready stays low at
  word 0). Setting it lets transfers start again. A block-set restarted by sample_first while CTRL.enable is 0
  takes the flagged word and at most one more, then sample_ready stays low until CTRL.enable is set.

sample_ready is low in the following cases and in no other:

- in reset, and after release until the tracker start state has been written and the core holds a
  configuration;
- at word 0, and around word 383 when the next block-set could start, while the committed CTRL.enable is 0 or
  both corner-turn banks are full;
- after a block-set restarted by sample_first while CTRL.enable is 0 (above);
- for a cycle now and then during sample time 0, whose tracker write-back takes the macro's ports. These dips are
  over before word 41 of the block-set.

There is no limit on how long sample_valid may stay high or low. sample_valid may fall before its word has
transferred, and sample_data and sample_first are ignored while sample_valid is low.

Blanking
--------

Each input of each channel has a tracker state: a median M and a median absolute deviation D of sample power,
both 8-bit unsigned with one fraction bit (0 to 127.5). Below, P, M, D are integers in half units, so 0 to 255.

- Power: P = min(2 (re^2 + im^2), 255). A sample of (-8, -8) has re^2 + im^2 = 128 and P = 255.
- Blanking: a sample whose weight is not 0 is blanked when 16 abs(P - M) > T x D, where T is THRESHOLD
  (unsigned 4.4, 0 to 15.9375) read as an integer 0 to 255. A blanked sample keeps real and imaginary and gets
  weight 0. The decision uses the state as stored before this sample's step.
- Step: on sample time 0 of every block-set, each input with a weight not 0 (blanked or not) steps its state once,
  from the stored values M and D:

  - M' = M + min(S_m, P - M) if P > M, M - min(S_m, M - P) if P < M, else M.
  - E = abs(P - M) (with the old M). D' = D + min(S_d, E - D) if E > D, D - min(S_d, D - E) if E < D, else D.

  S_m is MEDIAN_STEP and S_d is MAD_STEP, both unsigned with one fraction bit, read as integers 0 to 255. Both
  results lie between the old value and the target, so they stay within 0 to 255 without wrapping.
- A zero-weight sample passes unchanged and never steps its state.
- Start state, written after every release of rst_n before sample_ready rises: M = 0 and D = 255 for all 96
  states. With D = 255 and T of 16 (1.0) or more nothing is blanked until D has stepped down, which takes about
  (255 - abs(P - M)) / S_d block-sets. M reaches a steady power P in about P / S_m block-sets.
- THRESHOLD, MEDIAN_STEP and MAD_STEP are taken at word 0 of a block-set and hold for the whole block-set.

Correlation, integration and dump
---------------------------------

For every channel c, and every pair (i, j) with i and j from 0 to 31 covered by a tile (below), an integration
of N block-sets accumulates, over its 16 N sample times t, with w' the weight after blanking:

.. list-table::
   :header-rows: 1

   * - Total
     - Sum over t
     - Width
   * - real
     - w'_i w'_j (re_i re_j + im_i im_j)
     - 32-bit signed
   * - imaginary
     - w'_i w'_j (im_i re_j - re_i im_j)
     - 32-bit signed
   * - weight sum
     - w'_i w'_j
     - 20-bit unsigned
   * - count
     - 1 where w'_i w'_j > 0
     - 12-bit unsigned

The real and imaginary parts are those of x_i conj(x_j). Inputs are grouped in eight groups of four; tile (a, b),
a <= b, covers i = 4a + r and j = 4b + q for r, q = 0 to 3. The 36 tiles give 576 pairs a channel. Diagonal tiles
(a = b) give both (i, j) and (j, i), and (i, i).

N is the LENGTH in force when word 0 of an integration's first block-set is transferred at the sample port,
and it holds for the whole integration. A write in mid-integration takes effect at the next integration.
Integrations follow each other without a gap, and the first one after reset starts with the
first complete block-set. Integration numbers count from 0 after every release of rst_n and wrap at 65,536.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - dump_data[127:0]
     - out
     - One total
   * - dump_valid
     - out
     - Registered. A beat transfers at a clk edge where dump_valid and dump_ready are both high
   * - dump_last
     - out
     - High with the last beat of an integration
   * - dump_ready
     - in
     - The receiver takes a beat. May change in any cycle

.. list-table:: Dump beat
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - real
   * - [63:32]
     - imaginary
   * - [75:64]
     - count
   * - [95:76]
     - weight sum
   * - [100:96]
     - j
   * - [105:101]
     - i
   * - [107:106]
     - channel
   * - [111:108]
     - 0
   * - [127:112]
     - integration number

An integration gives 1,728 beats, one for each channel and pair of the 36 tiles. All of them are sent before any
beat of the next integration, and dump_last is high on the last one. The order inside an integration is free.
Once dump_valid is high, dump_valid, dump_data and dump_last hold until the beat transfers.

Throughput: with dump_ready always high, sample_valid always high and integrations of 2 block-sets or more, the
core takes one block-set every 48 x 144 / LANES cycles (864 cycles at 8 lanes, 1,152 at 6). Integrations of one
block-set are paced by the dump port at 1,728 cycles a block-set. Otherwise only dump_ready low slows the core.

APB registers
-------------

APB3 on pclk: apb_paddr[11:0], apb_psel, apb_penable, apb_pwrite, apb_pwdata[31:0] in; apb_prdata[31:0],
apb_pready, apb_pslverr out. apb_pready is low while the slave is in reset and high otherwise, so transfers take
no wait state. apb_prdata and apb_pslverr are valid in the access phase where apb_pready is high.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x004
     - LENGTH
     - RW
     - 16
     - [7:0] integration length in block-sets, 1 to 255
   * - 0x008
     - THRESHOLD
     - RW
     - 0x40
     - [7:0] blanking threshold, unsigned 4.4 (0x40 is 4.0)
   * - 0x00C
     - MEDIAN_STEP
     - RW
     - 0x02
     - [7:0] median step, unsigned 7.1 (0x02 is 1.0)
   * - 0x010
     - MAD_STEP
     - RW
     - 0x01
     - [7:0] MAD step, unsigned 7.1 (0x01 is 0.5)
   * - 0x014
     - LANES
     - RO
     - LANES
     - [7:0] lanes per partition (6 or 8)
   * - 0x018
     - STATUS
     - RO
     - 0
     - [0] busy: a written value has not reached the core yet. [1] loaded: the core holds a configuration
   * - 0x01C
     - INTEGRATION
     - RO
     - 0
     - [15:0] integrations whose last beat has been sent since rst_n was released

Writes take bits [7:0] (CTRL bit 0) and ignore the rest. Reads return the fields with zeros above. These end with
apb_pslverr high and change nothing: a write of 0 to LENGTH, a write to a read-only register, and any access to
an address not in the table (reads then return 0). paddr[1:0] must be 0.

STATUS.busy is set by any accepted write to a read-write register, by release of presetn, and by rst_n. From the
assertion of rst_n, after the crossing lag below, STATUS.busy reads 1 and STATUS.loaded 0 until the core has
committed a fresh copy after release. STATUS.busy clears once the core has committed the current values.

STATUS.loaded and INTEGRATION cross from clk. Counted from the clk edge at which the core's value changes to the
pclk edge that completes the read, STATUS.loaded lags the core by up to 4 pclk cycles and INTEGRATION by up to 5.
INTEGRATION reads 0 while the pclk side sees STATUS.loaded at 0, which rst_n clears together with the count, so a
read around an assertion of rst_n returns the old count or 0. In numbers: apb_pready is sampled high at the fourth
rising pclk edge after presetn is released, so an access can complete at that edge. STATUS.loaded reads 0 in the
first access after a minimum-length rst_n pulse. Although the core keeps its configuration and count through
presetn, STATUS.loaded and INTEGRATION can read 0 in a read that completes up to 140 ns after presetn is released.

Configuration handshake
-----------------------

The APB registers reach the core by a four-phase handshake. pclk raises a request with a held copy of all fields,
which does not change while the request is up. The core synchronizes the request, captures the held copy into a
staging register, and commits it four clk cycles later, but only if the synchronized request is still up and
presetn, brought into clk as a synchronized level, is still released. It then raises its acknowledge. A capture
that fails the test is dropped and no acknowledge is raised. pclk drops the request on the synchronized
acknowledge, the core drops the acknowledge on the dropped request, and pclk starts no new request until it has
seen the acknowledge low. The core therefore keeps either its old configuration or the complete new one, whatever
cycle a reset of either domain falls in. With both clocks running and no reset asserted, STATUS.busy clears
within 1 us of the write or reset release that set it.

A committed value takes effect as follows: CTRL.enable at the next block-set boundary of the input,
THRESHOLD, MEDIAN_STEP and MAD_STEP at the next block-set that starts in the blanking unit, and LENGTH at the next
integration's first block-set. Software that needs a value in force for a given block-set writes it, waits for
STATUS.busy to read 0, and only then sends that block-set.

Shared resources
----------------

Where two requests can meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - Corner-turn banks
     - The packer writing one bank, the scheduler reading the other
     - Never the same bank. The packer starts a bank only when the scheduler has finished reading it, and
       sample_ready stays low at word 0 until then
   * - Tracker macro
     - The read of one word's two tracker words, the write-back of an earlier word of sample time 0
     - Never the same address on both ports in one cycle. A read waits while a write-back holds the ports, which
       shows as sample_ready low for a cycle
   * - Accumulator macros, port A
     - The read of the read-modify-write, a dump read
     - The read-modify-write always wins and the dump reader takes the free cycles. The dump reader never reads a
       word that a write of the same block-set has yet to make, and a first-block write never overwrites a total
       not yet read (spine_hold)
   * - Accumulator macros, port B
     - Writes only
     - One write a cycle, no conflict
   * - Dump merge
     - Four partitions offering beats
     - Round robin among the partitions that offer a beat of the integration being dumped. The order of beats
       inside an integration is therefore free. A partition that has sent its last total waits until all four have
   * - APB registers and the handshake
     - An APB write while a configuration transfer is in flight
     - The register takes the write at once and reads back the new value. The transfer in flight carries the
       values held when it started, STATUS.busy stays 1, and a new transfer with the new values follows
   * - APB and presetn
     - An APB access while presetn is asserted
     - apb_pready is low, so the access waits and completes after release. A read returns the value after
       reset, and a write takes effect

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - scan_en
     - in
     - Shift enable, 1 in shift mode, 0 in functional mode
   * - scan_mode
     - in
     - Test mode: bypasses the reset synchronizers and forces every clock gate on. 0 in functional mode
   * - scan_in[19:0]
     - in
     - Chain inputs: bits 0 to 2 top chains on clk, bit 3 top chain on pclk, bits 4+4p to 7+4p partition p
   * - scan_out[19:0]
     - out
     - Chain outputs, numbered as scan_in

Both are held at 0 in functional mode. In shift mode both clocks run at 25 MHz.

Bypass revision
---------------

The bypass revision of `xeng_top` adds one control bit, CTRL.bypass, with which an observation is correlated
without blanking while the trackers keep stepping, so that blanking can be switched on again without a new
warm-up. Every port, every other register and every rule above hold unchanged in the bypass revision. The
revision is made by an ECO on the layout after the kit update, and its views are delivered beside that layout's.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable, [1] bypass

A CTRL write takes bits [1:0] and ignores the rest, and a CTRL read returns both bits with zeros above. The
error cases of the APB registers are unchanged.

Software tells the revisions apart by writing 3 to CTRL and reading it back: the revision without bypass
returns 1, the bypass revision returns 3. A write of 2 reads back 0 and 2 respectively, and leaves enable at 0
on both.

bypass reaches the core over the configuration handshake like every other field: it is held, staged and
committed with them, so the core takes either the old or the complete new configuration whatever cycle a
reset falls in, and STATUS.busy keeps its meaning.

The committed bypass is taken at word 0 of a block-set in the blanking unit, at the same point as THRESHOLD,
and holds for the whole block-set. Each word is blanked or passed by the bypass of its own block-set, also
when the next block-set's word 0 follows word 383 in the next cycle. While bypass is in force for a block-set:

- no sample is blanked, so every weight leaves the blanking unit as it arrived (w' = w);
- the trackers step exactly as with bypass 0, from the same P, M, D, S_m and S_d and on the same samples, since
  a step depends on the arriving weight and never on the blanking decision.

Tracker states are therefore at every point equal to those of a run with the same samples and configuration
in which bypass was never set. The totals of an integration hold the unblanked samples of exactly those of its
block-sets that ran with bypass in force, and are blanked as usual in the others. In particular, the totals of
every integration whose first block-set is the one where bypass returns to 0, or a later one, equal those of
the run that never set bypass. An integration that spans a bypassed block-set differs from that run.

Resets:

- presetn alone returns CTRL to 0 (enable 0, bypass 0). The core keeps its committed bypass until the fresh copy
  that follows the release is committed, and then has bypass 0.
- rst_n alone clears the core's committed bypass to 0, as for every other field. The core then has bypass 0
  until it has reloaded the configuration over the handshake, and from then the register's value. CTRL keeps
  its value.
- Both together leave the register and the core with bypass 0.

Partition ports
---------------

`xeng_part` is placed four times (u_part0 to u_part3) and takes the same beats in each copy.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - clk, rst_n
     - in
     - Core clock and core reset (re-synchronized inside)
   * - spine_data[95:0]
     - in
     - [47:0] the row group's four inputs (input r at [12r+11:12r]), [95:48] the column group's four inputs, each
       {weight, imaginary, real} after blanking
   * - spine_valid
     - in
     - A beat is present
   * - spine_channel[1:0], spine_slot[3:0], spine_sample[3:0]
     - in
     - The beat's channel, slot (0 to 8) and sample time (0 to 15)
   * - spine_first, spine_last
     - in
     - The beat belongs to the first, or the last, block-set of an integration
   * - spine_hold
     - out
     - Registered. The scheduler must stop issuing beats
   * - dump_data[127:0]
     - out
     - A total: bits [95:0] as the top's dump beat, bits [127:96] = {22 zeros, channel[1:0], slot[3:0], product[3:0]}
   * - dump_valid
     - out
     - Registered. A beat transfers where dump_valid and dump_ready are both high
   * - dump_ready
     - in
     - The merge takes a beat
   * - scan_en, scan_mode, scan_in[3:0], scan_out[3:0]
     - in/out
     - As at the top, four chains

Beats come in the order channel, slot, sample (9 slots x 16 samples x 3 channels = 432 a block-set), without
gaps other than those the scheduler's pacing and holds make. A beat carries 16 products; product q = 4r + c pairs
row input r with column input c. Slot k of partition p is tile (p, p + k) for k <= 7 - p and tile (7 - p, k - 1)
otherwise.

The scheduler issues a beat in a cycle where fewer than LANES products would remain in a model of the partition's
operand window, which gains 16 products a beat and loses LANES a cycle while it holds at least LANES. The window
therefore never holds more than two beats. It stops issuing in the cycle after it sees spine_hold, which reaches
it through two return registers, so that at most 8 beats reach a partition after it raises spine_hold.
spine_hold resets low, and no beat reaches a partition in the first 3 cycles after rst_n is released at its pin.
A partition emits the totals of an integration in address order (channel, slot, product), and the merge
recognises the last by its tag (channel 2, slot 8, product 15).
