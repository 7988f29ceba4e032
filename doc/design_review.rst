Hokiva-XENG design review
=========================

Rows 1 to 13 are the findings of the design review of the plan, made before any design work from the statement of
work and the plan alone. Rows 14 to 16 come from a second review of the fixed plan, row 17 from the top's first
floorplans, rows 18 to 23 from a read of the signed-off layouts and their reports, rows 24 and 25 from the release
run, row 26 from the release 1.0 run, rows 27 to 31 from the work on release 1.1, and rows 32 to 34 from its first
and second candidate builds. Each row of 27 to 34 names the release 1.1 run where it covers the fix. Rows 35 to 37
come from the review of the blanking bypass, made from the statement of work, the plan, the interface and the RTL
that the change touches. The fixes of rows 1 to 16 and 35 to 37 are in the Hokiva-XENG plan or the Hokiva-XENG
interface.

The last column names the test, check or run record that covers each fix. Where a check was never run, the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The last block-set of an integration read old totals for the dump and wrote nothing back, so all 1,728
       totals had to leave within that block-set. With dump_ready high it took 1,728 cycles instead of 864, and at
       6 lanes the chip fell behind the array for N up to 25. The throughput figure skipped dump block-sets and
       would not have shown it.
     - high
     - The last block-set writes back like any other. A dump reader takes totals on port A in free cycles and the
       dump runs over the next integration's first block-set. vector_cycles is measured over whole block-sets.
     - test=workload (N = 2, vector_cycles x lanes = 144); test=lengths (N = 1 runs at the dump-paced rate)
   * - 2
     - All four partitions see the same beat control, so partitions 1 to 3 tagged their totals with partition 0's
       pairs (pair (12,12) came out as (0,0)).
     - high
     - The partition tags {channel, slot, product}. The merge adds the partition number, maps the tag to (i, j)
       and adds the integration number.
     - test=model (every beat's pair, tag and totals against the reference model, all 576 pairs a channel)
   * - 3
     - With a registered dump_ready and one output register a beat was lost, repeated or sent only every second
       cycle. With a registered sample_ready one or two words after a full bank landed in the bank still being
       read.
     - high
     - Two-entry skid buffer on dump_*. Two-word skid buffer on the sample input, with sample_ready falling while
       the words in flight still have room.
     - test=backpressure (random and every-other-cycle dump_ready); test=bursty
   * - 4
     - The tracker macro was read before it was ever written. Simulation gave X in every total, and silicon
       blanked at random until the states walked in, about 200 block-sets at a step of 0.5.
     - high
     - After every release of rst_n the blanking unit writes the start state (median 0, MAD 127.5) to all 48
       words before sample_ready rises. The warm-up is stated in the plan.
     - test=resets (rst_n in mid-traffic, then the first block-set's blanking against the model); sign-off's
       gate-level group, which runs every test on the synthesized and final netlists from three random starts and
       from all ones (run record Top floorplan for the corner-turn crossings, second route and sign-off)
   * - 5
     - The configuration crossed by a toggle whose ends sat in different reset domains. A reset of one domain left
       the core with defaults or programmed values depending on the parity of earlier commits, and a binary
       integration number synchronized bit by bit tore when it stepped.
     - high
     - Four-phase request and acknowledge, presetn synchronized into clk to block commits, a full reload after
       every rst_n release, the integration number in Gray code and read as 0 while pclk sees STATUS.loaded low,
       and stated minimum reset lengths.
     - test=resets (each reset alone and both, at minimum length, from a random start, access in the first cycle
       after release); test=handshake; `make integration-reset` (first synchronizer stages held at the edge
       where rst_n falls)
   * - 6
     - A length of 0 meant 256 block-sets and the 12-bit count wrapped at 4,096. A length changed from 10 to 4 at
       block-set 6 never matched an equality compare, so a first-block clear overwrote undumped totals.
     - medium
     - A write of 0 returns pslverr and changes nothing. The length is latched at each integration's first
       block-set, the end is taken on count >= N - 1, and an assertion holds the count at or below 4,080.
     - test=lengths (N = 1, 2, 255 with full-scale samples, a length change in mid-integration and inside a
       first block-set, a write of 0)
   * - 7
     - A step of 1.0 took a MAD of 0.5 to -0.5, which wrapped to 127.5, and a median of 127.0 past 127.5 to 0,
       after which every sample was blanked.
     - medium
     - Each state steps by min(step, distance to its target), so it stays between its old value and the target.
     - test=blanking (outliers, full-scale power, largest steps with the MAD near 0)
   * - 8
     - At 7 lanes a block-set's 6,912 products leave 3 for a last lane cycle that needs the next bank, so at the end
       of a scan the last tile never completes and its totals never leave.
     - medium
     - LANES is 6 or 8, and elaboration fails for any other value.
     - make check-lanes (7 is seen to fail, 6 and 8 elaborate)
   * - 9
     - An insertion budget of 2.0 + 3.0 ns left 0.1 ns under the 5.1 ns cap, while the kit update's 12% more
       capacitance on Metal1 to Metal5 adds about 0.15 to 0.2 ns that the ECO cannot take back.
     - high
     - Frozen budget of 4.5 ns (1.5 ns top with the trunk on TopMetal1, 3.0 ns in the partition). The ECO
       measures insertion again.
     - `make clock-tree-part` and `make clock-tree` at the slow corner, and their `kit-` twins after the ECO
       (run record Release 1.0 run: clk 3.701 ns frozen, 3.862 ns after the ECO)
   * - 10
     - An SRAM clock lead of 0.6 to 0.8 ns failed SRAM input hold (1.00 to 1.04 ns slow, 0.39 to 0.40 ns fast) by
       up to 0.3 ns on about 1,300 pins, which the ECO could only fix with two or three buffers each.
     - medium
     - SRAM clock lead of at least 1.0 ns at slow, checked with the derate on both branches. Unused bit masks
       are tied constant.
     - sign-off hold at both corners on every SRAM input pin (run record Closure rerun); the hold-buffer area of
       `make clock-tree-part` and `make clock-tree` (run record Release 1.0 run)
   * - 11
     - A 2,800 x 540 um partition reached 52% only at 22 um2 an instance, while its own flops at 69 um2 took the
       utilization to 54 to 58%.
     - high
     - The partition outline is derived from the register inventory at 52% with the die held at 1.6:1, and set
       again from the measured area at RTL freeze.
     - floorplan check script (starting utilization of the partition at 52%)
   * - 12
     - The accumulator macro row at x = 700 um with the platform's 40 um keep-outs ended 94 um past the partition
       core.
     - medium
     - Keep-outs of 20 um on pin edges and 10 um elsewhere, so the row ends inside the core.
     - floorplan check script (macro legality and keep-outs); `make grt-part`, which stops on any global-route
       overflow (none in any run, run record Partition routing)
   * - 13
     - A 780 um west strip is narrower than a corner-turn macro with its edge margin and keep-outs (17.5 + 40 +
       702.83 + 40 um), and a scheduler and spine column beside the macro stack needed about 3,300 um of height.
     - medium
     - West strip of 900 um, with the scheduler and spine in a column beside the macro pairs and in the channels
       between them.
     - global-route overflow of the top, on which `make grt-top` stops (run record Top clock tree, floorplan for
       routing and global route); floorplan check script. No congestion map was drawn.
   * - 14
     - presetn falling just before the clk edge that samples the held configuration bus clears its bits unevenly,
       so the core can commit a torn value (a length of 128 read as 0). Zero-delay simulation cannot show it.
     - high
     - The bus is captured into a staging register and committed, with the acknowledge, only if four clk cycles
       later the synchronized request is still up and the synchronized presetn is still released. Otherwise the
       capture is dropped.
     - test=handshake (resets in each cycle of a configuration transfer); test=resets. A zero-delay simulation
       cannot tear the bus, so these runs show that a whole configuration is kept under every reset timing, not
       that the four-cycle test catches a torn capture.
   * - 15
     - The effect of sample_first was not defined, so a stream restarted in mid-block-set could stay misaligned
       for good.
     - high
     - After rst_n words are dropped until sample_first. An unexpected sample_first discards the partial
       block-set and restarts at word 0, and the integration carries on without the discarded words. Their
       tracker steps stand.
     - test=alignment (sample_first early, late and missing)
   * - 16
     - At 8 lanes and N = 2 the dump port has no spare cycle. With a fixed accumulator base the reader reached the
       last totals after the next integration had overwritten them, and a 4-entry queue ran dry in every
       read-modify-write burst, so every integration stalled the spine.
     - high
     - The accumulator base advances by 432 modulo 512 at each integration's first block-set, leaving 80 words of
       slack, and the dump queue holds 8 entries.
     - test=workload (N = 2, vector_cycles x lanes = 144); test=backpressure; test=lengths (N = 1)
   * - 17
     - The first top floorplan (20 um bands, strips of 900 and 120 um) overflowed global routing by 11,406 gcells:
       the column beside the 702.83 um corner-turn macros was 140 um wide, the dump merge had 120 um, and the
       tracker's pins and the sample pins faced 60 um and 20 um of room.
     - high
     - Bands of 80 um above and below the partition stack widen the die at 1.6:1 (4,367.10 x 2,729.44 um), the
       west strip is 1,000 um and the east strip 223.10 um, the tracker stands flush with the stack with 160 um
       gaps, and the sample pins face the gap below the tracker.
     - global-route overflow of the top, three congestion iterations on the placed and clocked databases
       (run record of the top's floorplan and routing); floorplan check script (die/aspect)
   * - 18
     - The kit's antenna deck, with a diode counted only where it joins the net below the gate's metal, marked 10
       gates at ratios of 200.5 to 225.8 against 200 on the signed-off GDS. The six in the partition sat on tie
       nets of SRAM BIST and spare inputs with 165 to 330 um of Metal4 from ties placed up to 390 um away, the
       others on corner-turn SRAM inputs and a spine scan input on a net into a partition.
     - high
     - Before global routing, the tied SRAM inputs of each value share a tie cell in the row beside each 20 um of
       pin edge, every SRAM input on a net that spans more than 60 um gets an sg13g2_antennanp beside its pin,
       and at the top every gate on a net into a partition more than 60 um from its driver gets one too. The
       rerun left one gate at the top at 370.6, a hold buffer behind u_part2's scan_en pin, whose top net had the
       fanout limit of 8 loads and so took no diode. A partition input on such a net now gets a buffer beside
       its pin, and the diode goes on the buffer's net to the pin (five nets: four scan_en, one dump_ready).
     - `make antenna-part`, `make antenna-top` (the stricter deck as an own check of `make signoff`, with a
       self-test on a generated wire); run records Closure rerun and Release run
   * - 19
     - 33 top registers stood more than 250 um from their clock buffer (the farthest 883 um), because the tree
       builder clusters only nets of more than 200 sinks and splits smaller ones into halves of equal count.
       The flow's ECO moved those over 500 um to nearer leaves.
     - medium
     - The top's tree script moves each leaf buffer among its registers, and gives a register still more than
       150 um away the nearest leaf of its clock with room, or a new buf_16 at the same depth. The ECO no longer
       moves registers.
     - `make clock-tree`; run record Closure rerun
   * - 20
     - The partition's SRAM clock lead read 0.98 ns with the 5% derate on both branches, under the plan's
       1.0 ns. The plan's 1.0 ns already held the derate, so the derated figure counted it twice.
     - low
     - The plan's derivation now sets 0.8 ns on derated arrivals (1.0 ns between nominal ones). Hold at every
       timed SRAM input was measured at +0.523 ns at slow and +0.251 ns at fast, in both modes.
     - sign-off slack (hold at the SRAM inputs, every mode and corner); run record Closure rerun
   * - 21
     - The flow's final report showed a corner-turn SRAM data input at 0.40 ns against 0.38 at fast, which
       sign-off did not. The flow read the nominal SPEF at every corner where sign-off scales capacitance by
       1.12 at slow and 0.88 at fast, read the SDC before the SPEF, and left a cloned cell with a / in its name
       without parasitics.
     - medium
     - The final stage and the top's ECO read one scaled copy of the extraction a corner, with | as the divider,
       and the constraints after them. The top's ECO sizes up the driver of any SRAM input above 90% of its
       slew limit.
     - final stage report against sign-off's electrical check, both levels; run record Closure rerun
   * - 22
     - Scan stitching found a synchronizer's first stage by the instance name u_sync, so a renamed wrapper put a
       first stage at a chain's end, which the top's crossings check then failed.
     - medium
     - First stages are found by their connections (data from a register of another clock or from a port that
       the flop's clock does not time, or a tied data input reset straight from a port). The floorplan check
       uses the same rule and requires one first stage in each synchronizer wrapper of the top.
     - `make check-floorplan-selftest` (a chain ending at a first stage must fail); sign-off crossings
   * - 23
     - Timed with the kit update's extraction rules and no ECO, the signed-off layouts missed setup at slow by
       0.192 ns in the partition and 0.385 ns at the top, and three top pins broke their slew limit.
     - high
     - The kit-update ECO closes each level on its signed-off database by sizing, buffering and hold buffers of
       drive 2 and more, and sizes up the driver of every pin over its slew limit on extracted wires. No path
       needed a frozen object moved, so the frozen flow keeps its repair margins.
     - `make kit-time-frozen`; `make kit-eco-part` and `make kit-eco-top` with the sign-off of each ECO; run
       record Closure rerun
   * - 24
     - The top's sign-off in the release run failed slew at slow on two pins of one spine net (2.706 ns against
       2.507): an sg13g2_o21ai_1 driving 418 um to a repair buffer. The flow's ECO saw it on the extracted
       wires and repair_design, which judges slew on estimated wires, left it. The kit-update ECO already
       mended such nets; the frozen ECO did not.
     - medium
     - The top's ECO mends every net over its slew limit on the extracted wires before repair (a buffer or
       inverter goes up one drive step, any other driver gets a sg13g2_buf_8 beside it), as the kit-update ECO
       does. Here an sg13g2_buf_8 went in after the o21ai_1.
     - top sign-off, electrical check; run record Release run
   * - 25
     - After the scan_en fix the stricter antenna check marked two new gates at the top in the release run: 322.5
       at u_part2's input buffer of scan_in[1], whose top net runs 390 um to the pin and has its diode 21 um from
       the pin, and 200.4 at a spine repair buffer 472 um from its driver. OpenROAD's antenna check passed both.
     - high
     - Release 1.0 mended both gates after the top's ECO (run record First release 1.0 run). Release 1.1
       prevents them in the frozen flow instead (row 27).
     - `make antenna-top` (0 markers in both release 1.0 runs); run records Release run and Release 1.0 run
   * - 26
     - In the first release 1.0 run the top's kit-update ECO stopped at its final stage on a net with ten loads, four of
       them antenna diodes that OpenROAD's repair_antennas put in over three passes without clearing the net,
       and its flow timing read setup -0.08 ns at slow on a dump path that its second round had judged at
       +0.05 ns on estimated wires before rerouting.
     - high
     - The kit-update ECO runs up to four rounds; each round after the first times the last result on its own
       extraction and repairs only where setup, hold, slew, capacitance or fanout misses. A new diode that takes
       its net over 8 loads is taken out again, and the gate beside it is split off the net at its pin by a
       sg13g2_buf_8, whose input gate area is over three times a flip-flop input's; every antenna pass is routed,
       and the passes end at one that adds neither a diode nor a buffer.
     - `make kit-eco-top`, its final stage's check (FLW-0204) and the kit-update top's sign-off. A trial of
       rounds 3 and 4 on the run's database cleared setup and fanout; its sign-off found an open net, left by
       ending the antenna passes before routing, which is now routed, and then one antenna gate (319.59) on a
       net at the fanout limit. On that trial's round-3 database the split pass put one buffer at the gate and
       OpenROAD's antenna check then found no violation (run record First release 1.0 run). In the release 1.0
       run the top's ECO needed one repair round (round 2's extraction clean, +0.027 / +0.035 ns); its third
       antenna pass split the same SCD pin off its net, and the kit-update top gave SIGNOFF PASS with the release
       bars, the stricter antenna check 0 markers; run record Release 1.0 run
   * - 27
     - In release 1.0 the top's antenna gates were mended after its ECO by a separate stage, from a committed
       gate list keyed to the ECO database's layout, so any earlier change stopped the stage until the list was
       written again. The gates had three causes. A top wire of any length can end at a partition input buffer
       (322.5 at u_part2's input buffer of scan_in[1]). OpenROAD's repair kept no margin for the kit deck's count
       (u_spine/wire12693 at 200.4). Nets at the fanout limit of 8 took no diode (154 SRAM input pins at the top).
     - high
     - The frozen flow prevents them. Each partition puts a diode at every one of its input ports. SRAM inputs
       and gates on partition nets whose net is already at the fanout limit of 8 get a buffer before their diode.
       Antennas are repaired with a 30% ratio margin at global and detailed routing and in the kit-update ECO.
       The gate list and the separate stage are removed.
     - the stricter antenna check, `make antenna-part`, `make antenna-top` and their `kit-` twins. In the first
       candidate run the partition had 0 markers, frozen and after its ECO, and the frozen top one gate at 202.0,
       u_spine/selected[265] D, 257 um of Metal4 from its driver, where OpenROAD counts the driver's diffusion
       and the deck does not. With a diode beside every gate whose cumulative ratio exceeds 150 (protect_far_gates,
       flow/route_steps.tcl), the second candidate build had 0 markers at both levels, frozen and after the ECO
       (run record Release 1.1, second candidate build), and so had the release 1.1 run (run record Release 1.1,
       release run)
   * - 28
     - Flat timing after the kit-update ECO read +0.001 ns where sign-off, with the partitions' Liberty views,
       read +0.027 ns. The worst flat path runs from u_part0/u_dump_queue.dump_data[98], a partition register,
       through the partition's output buffer output15066 to u_dump/integration[15] at the top, through a
       sg13g2_nand2_1 (u_dump/_2768_) that drives 127 fF at 1.18 ns slew. The partition view's clock-to-output
       arc from u_part0/clk to dump_data[98] reads 3.330 ns, and flat timing reads about 26 ps more on the same
       stretch. The ECO's round verdict judged only the top's own extraction with the partitions' views.
     - high
     - The partition's views are written with the clock slew that the top gives its clk pin, since their
       clock-to-output arcs are indexed by load only (35 ps more on that arc). The round verdict
       (eco/round_verdict.tcl) also times the top flat with the partitions' netlists and SPEFs, and the repair
       takes a setup margin that covers the targets plus the difference between its own timing and flat timing.
       Round 1 repairs with a setup margin of 0.1 ns and may buffer.
     - `make kit-flat-timing-part` and `make kit-flat-timing`. In the first candidate run the partition after its
       ECO read +0.028 / +0.037 ns, under the 0.05 ns aim, and the top's verdict counted paths inside the
       partitions, which the top cannot mend. Every round may now buffer, the final stage takes the round that
       scored best, and the top's verdict judges the paths that cross the boundary. In the second candidate
       build both ECOs ended after one round, the partition at +0.052 / +0.056 ns and flat timing across both
       levels at +0.052 / +0.036 ns in the top's verdict. The release 1.1 run gave the same figures, with flat
       shift setup +2.258 ns after the ECO
   * - 29
     - The top's clock tree was timed in its repair after the tree (flow/cts_repair.tcl) with Metal4's wire
       model while it was built with Metal5's. The tree stage read -0.56 ns setup after repair, which global
       route repaired.
     - medium
     - One clock wire model for each level, from the layers that its clock nets are routed on (clock_layers in
       the level's settings: Metal4 and Metal5 in the partition, Metal5 and Metal4 at the top), set at the tree,
       its repair and routing.
     - the top's tree stage: in the first candidate run -0.24 ns after repair against +0.01 ns at global route
       (release 1.0: -0.56 and +0.03 ns), on the dump_ready input's long wire, which only global route's
       repair_design mended. With repair_design in the repair after the tree, the second candidate build and the
       release 1.1 run read -0.03 ns against -0.01 ns
   * - 30
     - Top clock nets ran on Metal3 and Metal4 outside their Metal5 to TopMetal1 range (clknet_0_clk, 1,627 um).
       The partitions' abstracts block TopMetal1 over the whole stack and the strips hold the grid's TopMetal1
       straps, so the global router's extra iterations against overflow took the trunks to Metal4. The router
       holds a net to the clock range only when none of its loads is a register, gate or macro clock pin.
     - medium
     - The top's clock range is Metal4 to TopMetal1, timed with the wire models of Metal5 and Metal4. `make
       clock-layers-top` reports the clock wire on each layer and every clock net that leaves the range.
     - `make clock-layers-top` in the first candidate run: TopMetal1 864 um of clock wire, Metal4 39,157 um; 28
       nets that drive no register keep 20 to 56 um on Metal2 and Metal3 at their pins (release 1.0: 155 nets over
       20 um below Metal5, up to 1,474 um). Second candidate build and release 1.1 run: 21 nets with 20 to 54 um; open
       (signoff/pending, clock-layers)
   * - 31
     - Script code was repeated across flow/, eco/ and checks/ (the kit-update ECO's constraint reading, library
       loop, SPEF divider rewrite and net renaming, the global route steps of both levels, the result loops of
       the clock-tree and flat-timing verdicts), and comments carried the history of runs.
     - medium
     - Shared procedures in flow/common.tcl and flow/route_steps.tcl. Comments say what the code does and why,
       and the history is in runs/.
     - the `duplicates` tool over flow/, eco/ and checks/: the pairs left and their reasons are in run records
       Release 1.1 run and Release 1.1, release run
   * - 32
     - Flat hold at fast across both levels read +0.012 ns on scan_in[4] into u_part0/g_lane[2].u_lane.weighted_imag[6]
       SCD, where the top, timing the partition by its views, read +0.0655 ns. write_timing_model sets the
       constraints' derates aside, so every setup and hold constraint at the partition's inputs read 5% of the
       internal clock latency and data delay short (scan_in[0] hold at fast 0.889 against 0.950 ns). The top's
       derate still applies to the views' clock-to-output arcs, so only the input checks were wrong.
     - high
     - flow/view_checks.tcl measures each input constraint again with the derates, from the model's own terms,
       and writes it over the model's value. Without the derates the measurement must reproduce the model within
       2 ps, or the step stops. The top's floorplan hashes the views.
     - the views of the second candidate build (within 0.00001 ns without derates at every corner, 466
       constraints changed in each view), and flat timing across both levels in that build and in the release
       1.1 run: hold at fast +0.039 ns
   * - 33
     - Flat timing read the partition's scan hops 10 to 15 ps under the partition's own sign-off (beat_data[71] to
       u_window.base[0] SCD: +0.017 ns across both levels against +0.028 ns), so the partition's 40 ps hold
       margin at global route left flat hold under the 0.035 ns aim.
     - medium
     - The partition repairs hold at global route with 70 ps to spare, and its kit-update ECO aims at 50 ps.
     - sign-off of the second candidate build and of the release 1.1 run: the partition's worst internal hold
       path +0.050 ns, after its ECO +0.056 ns
   * - 34
     - The top's sign-off failed its parasitics group on sram_tie_net_184: the router joined the wire to an SRAM
       input to the middle of another Metal2 segment of the net, and OpenRCX left the input on a node of its own.
       LVS passed. Routing the net again, also with its tie cell moved, gave the same route.
     - high
     - flow/open_nets.tcl gives every load that the timer lists under a partly annotated driver a net of its own
       (a new tie cell, or a buffer), in the top's ECO and in each kit-update round, whose verdict counts such
       loads as violations.
     - the second candidate build, run again from the top's ECO to its GDS: one open load moved, sign-off's
       parasitics, routing, slack, electrical and antenna groups passed. In the release 1.1 run the top's ECO
       moved the same load, neither kit-update ECO found one, and the parasitics group passed at the top, frozen
       and after the ECO. A partition's ECO has no such step
   * - 35
     - Bypass 0 for block-set n and 1 for n+1, with word 0 of n+1 accepted the cycle after word 383 of n
       (sample_valid held high). The block-set hold loads while word 0 is in stage 1, and the weight gate of
       stage 3 reads it a cycle later, when word 383 is there, so word 383 (channel 2, sample 15, inputs 28 to 31)
       would leave unblanked. The reverse switch would blank it.
     - high
     - Each word takes the bypass of its own block-set: the held bypass is taken with the word at stage 2, where
       THRESHOLD is taken, and carried with it to the weight gate (bypass3).
     - bench run +test=bypass of the bypass revision (`make bench-bypass`): four pairs of back-to-back
       block-sets switched both ways, word 0 taken the cycle after word 383, word 383 and word 0 full-scale
       outliers whose blanking the bench counts, every total checked against the bench's model. A copy of the
       RTL whose word 383 took the new hold failed this run
   * - 36
     - The first plan promised that every total after bypass returns to 0 equals a run without bypass. An
       integration of 16 block-sets with bypass in block-sets 2 and 3, dumped after bypass has returned to 0,
       still holds their unblanked samples, so a testbench written from that sentence fails on correct RTL.
     - medium
     - The interface states the rule exactly: tracker states equal those of a run without bypass at every point,
       an integration holds the unblanked samples of exactly its bypassed block-sets, and every integration that
       starts at or after the block-set where bypass returns to 0 equals the run without bypass.
     - bench run +test=model of the bypass revision: the model's bypass case (bypass in block-sets 3 to 5 of 8,
       integrations of 2) is run, then run again after rst_n without bypass; the design's integration 3 equals
       the second run and integrations 1 and 2 differ from it. The model's own test also checks tracker states
   * - 37
     - The patched RTL synthesized with the frozen settings holds sg13g2_buf_1 and sg13g2_inv_1, as the frozen
       synthesis did, which made sign-off's size and equivalence groups fail for the kit-update ECO until its
       reference was swapped.
     - medium
     - The patched synthesis passes through the kit update's banned-cell swap before it serves as the bypass
       ECO's equivalence reference.
     - the bypass candidate build (runs/bypass_candidate.rst): sign-off's equivalence group against the swapped
       reference (6 of 6), and `make bypass-banned`, which finds 507 sg13g2_buf_1 and 957 sg13g2_inv_1 in the
       patched synthesis, none in the reference, and none in the ECO's database or netlist
