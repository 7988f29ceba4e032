Hokiva-XENG integration notes
=============================

`xeng_top` is the X-engine correlator core, one hard block of 4,367.10 x 2,729.44 um on IHP SG13G2 at 117.5 MHz.
These notes are for release 1.1, commit `4c7a3da`, signed off at both levels, frozen and after the kit-update
ECO (run record Release 1.1, release run). The block holds seven SRAM macros and four copies of the partition
`xeng_part`, which hold three more each, 19 in all. The chip gives it two clocks, two active-low resets, a sample
source and a dump sink on clk, an APB3 master on pclk, tester access to 20 scan chains and one 1.2 V supply. The
port behaviour is that of the Hokiva-XENG interface, and these notes add what placing the block needs. Its
sign-off reads setup +0.073 ns and hold +0.045 ns, and its clock-tree check an insertion of 3.739 ns with 0.595
ns of skew on clk.

The figures below come from the release 1.1 run unless another run is named. Release 1.1 keeps the outline,
pins, ports, clocks, scan chains and macros of release 1.0 (see Releases).

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, so chip wires go round the
block. Its signal pins are on three edges:

=============================  ==========  =======  =======================================
Pins                           Edge        Layer    Pin centres (um from the south-west corner)
=============================  ==========  =======  =======================================
sample_*                       west        Metal3   y 1,169.28 to 1,274.28
dump_*                         east        Metal3   y 1,066.38 to 1,339.38
apb_*, scan_*, clocks, resets  south       Metal2   x 162.24 to 839.04
=============================  ==========  =======  =======================================

We took the spans from the abstract LEF of the final top. The top's sign-off measured 255.8 mW at the typical
corner on the sustained workload, 221.4 mW of it in the macros. With no samples and both clocks running the
idle check gives 11.5 mW against 263.7 mW at full load.

Ports and budgets
-----------------

Every input is timed as driven by a sg13g2_buf_4 and every port as loaded with 10 fF. Port budgets are the part
of the period left outside the block. They count from the mean clock arrival at the block's port registers, not
from its clock pin, and every port is registered at the boundary. The figures are those of the level's
constraints and of the top's sign-off configuration. Ports are inputs unless marked (out).

=============  ==========================================  =========  ====================  ==================
Group          Ports                                       Clock      Input delay (ns),     Output delay (ns),
                                                                      max / min             max / min
=============  ==========================================  =========  ====================  ==================
Samples        sample_data[47:0], sample_valid,            clk        3.8 / 0.0             3.4 / 0.0
               sample_first, sample_ready (out)
Dump           dump_ready, dump_data[127:0] (out),         clk        3.8 / 0.0             3.4 / 0.0
               dump_valid (out), dump_last (out)
APB            apb_paddr[11:0], apb_psel, apb_penable,     pclk       10.0 / 0.0            10.0 / 0.0
               apb_pwrite, apb_pwdata[31:0],
               apb_prdata[31:0] (out), apb_pready (out),
               apb_pslverr (out)
Scan chains    scan_in[19:0], scan_out[19:0] (out)         clk, bit   30% of the period,    as the inputs
                                                           3 pclk     2.553 in func (bit 3
                                                                      6.0), 12.0 in shift,
                                                                      min 0.0
Scan controls  scan_en, scan_mode                          clk and    0.0 / 0.0, static
                                                           pclk       while clocks run
Clocks         clk, pclk
Resets         rst_n, presetn                              none       wiring from the pin
                                                                      bounded to 8.0 ns,
                                                                      no hold check
Supplies       VDD, VSS on TopMetal2 (see Supplies)
=============  ==========================================  =========  ====================  ==================

The minimum delays are 0.0 ns, so hold at the port registers assumes that data launched outside changes no
earlier than the mean clock arrival at those registers. Sign-off checks it at the slow, typical and fast corners.
The budgets leave the block 4.46 ns from the sample pins to their boundary register and 4.86 ns from the dump
register to the pins (Hokiva-XENG plan, section Timing budget). Outputs were timed into 10 fF, so we expect a
register or buffer close to each output pin.

Clocks and insertion delay
--------------------------

=====  ==========  =================  ================  ===================  ==============
Clock  Functional  Setup uncertainty  Hold uncertainty  Relation             Shift mode
=====  ==========  =================  ================  ===================  ==============
clk    8.51 ns     0.25 ns            0.05 ns           core clock           40 ns (25 MHz)
pclk   20 ns       0.6 ns             0.05 ns           asynchronous to clk  40 ns (25 MHz)
=====  ==========  =================  ================  ===================  ==============

clk is 117.5 MHz and pclk 50 MHz. Every path between the two clocks goes through a synchronizer or a held bus
and is bounded to 8.0 ns, so the chip needs no phase relation between them. Timing uses 5% OCV derates on cells
and nets.

The specification caps clock insertion at 5.1 ns, and the frozen design's budget is 4.5 ns, 1.5 ns on the top's
tree and 3.0 ns inside a partition (Hokiva-XENG plan, section Clock tree and gating). Measured on the final
databases by the clock-tree checks, with the same figures in func and shift mode:

============================================  ==================  ========
Figure                                        Slow                Fast
============================================  ==================  ========
clk, latest register of either level          3.739 ns            1.767 ns
clk, earliest register, early derate          2.844 ns            1.296 ns
clk skew over both levels                     0.595 ns
pclk, latest register                         0.812 ns            0.386 ns
clk inside a partition from its pin, skew     2.743 ns, 0.256 ns  1.263 ns
============================================  ==================  ========

The figures come from the reports of `make clock-tree` and `make clock-tree-part` in the release 1.1 run.

Since port budgets count from the mean register arrival, the chip's interface registers on clk should be clocked
about as late as the block's own registers. The Liberty views carry the block's minimum and maximum clock-tree
path for each clock, which a chip tree builder can balance against.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own
domain. Each must be held low for at least 2 pclk cycles plus 3 clk cycles, 65.6 ns in functional mode. The order
is free, and either reset can be asserted at any time, alone or with the other (Hokiva-XENG interface, section
Clocks and resets). After release:

- apb_pready is sampled high at the fourth rising pclk edge after presetn is released, so an access can complete
  at that edge, and the APB registers hold their reset values, CTRL.enable among them at 0.
- After rst_n the core writes the tracker start state and takes a fresh copy of the APB registers before
  sample_ready can rise.
- sample_ready rises only once the core holds a configuration with CTRL.enable set. Software writes the
  registers, sets CTRL.enable and waits for STATUS.busy to read 0 before it relies on the values.
- The first word that counts is the first one with sample_first high.

In shift mode scan_mode bypasses the reset synchronizers, and the tester holds both resets high while shifting.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast).
Its pins are the top's TopMetal2 straps: 8.0 um wide, horizontal, VDD and VSS alternating every 20 um, each net on
a 40 um pitch, 67 VDD and 68 VSS straps. They run from x 10.08 um to 4,356.96 um across the whole block, the
partitions included, and the lowest strap (VSS) starts at y 17.34 um. Inside, the straps join the top's TopMetal1
grid and the partitions' TopMetal1 supply pins by vias, and the top's Metal1 rails and the SRAMs' Metal5 straps
join TopMetal1.

TopMetal2 is the kit's top metal, so the chip grid joins the block on TopMetal2 at the west and east ends of the
straps (Hokiva-XENG plan, section Power grid). Chip straps on the same pitch and the same y positions continue the
block's straps end to end. The plan's IR estimate takes each strap as fed from both ends.

The specification's static IR limit is 2% per rail, shared as 0.5% inside the partition and 1.5% at the top.
Sign-off measured 0.122% (1.46 mV) on VDD and 0.120% (1.44 mV) on VSS at the top and 0.112% (1.34 mV) on VSS
and 0.081% (0.97 mV) on VDD in the partition. The drop of the chip's own grid up to
the block's pins adds to these figures.

Scan
----

The block has 20 chains, and no chain mixes clocks. Scan flops are sg13g2_sdfrbp_1 (some sized to _2).

=========================  ========  =====  =====================================
Ports                      Chains    Clock  Length in flops
=========================  ========  =====  =====================================
scan_in/out[0] to [2]      top       clk    928, 925, 925
scan_in/out[3]             top       pclk   124
scan_in/out[4+4p to 7+4p]  u_part p  clk    1,002, 1,002, 1,002, 1,000 in each
=========================  ========  =====  =====================================

The lengths are those of the scan-shift checks on the final layouts of the release 1.1 run. Shift mode holds
scan_en and scan_mode at 1, with both clocks at 25 MHz, so a pattern takes 1,002 shift cycles, about 40 us.
scan_mode also forces every clock gate on. In functional mode both controls must be held at 0. The constraints
have two modes, func and shift, and no separate capture mode.

Hand-off views
--------------

`make views` writes the views of both levels to build/views/xeng_top/ and build/views/xeng_part/, after the GDS and
timing views of both levels, and replaces each level's folder whole.

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - View
     - File
     - Use
   * - GDS
     - xeng_top.gds
     - The whole layout, with the partitions, SRAMs and standard cells merged in, for the chip's stream, DRC and LVS
   * - Abstract LEF
     - xeng_top.lef
     - Outline, pins and obstructions for chip placement, routing and the supply joins
   * - Liberty
     - xeng_top_slow.lib, xeng_top_typ.lib, xeng_top_fast.lib
     - Chip timing at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C (the SRAMs' fast view is at -55 C). Each
       corner is written in a session of its own, since with several loaded the fast view takes the slow
       corner's clock-to-output. The constraints' driving cell is left out, so the chip's driver counts once.
       The setup and hold constraints at the inputs include the block's 5% derates, and the clock-to-output
       arcs take the chip's derate as any cell does
   * - Netlist
     - xeng_top.v
     - Gate-level simulation and flat timing. It instantiates xeng_part four times and the seven SRAMs, and has no
       supply pins
   * - SPEF
     - xeng_top_slow.spef, xeng_top_typ.spef, xeng_top_fast.spef
     - Parasitics of the top's own nets: the nominal extraction, with its capacitance unit scaled by 1.12 at slow
       and 0.88 at fast as sign-off times those corners, and | as hierarchy divider since the flat netlist's
       instance names hold /
   * - SDC
     - xeng_top.func.sdc, xeng_top.shift.sdc
     - The constraints of each mode written out resolved, the port budgets referenced to one register clock pin
       for each clock, for timing the block on its netlist and SPEF

The partition's folder holds the same set for xeng_part. Its GDS is already inside the top's, and its netlist,
SPEF and Liberty are needed only where the chip times or simulates the block from the top's netlist. Every
Liberty view is timed on the extraction scaled as sign-off scales it at that corner (capacitance times 1.12 at
slow and 0.88 at fast). write_timing_model leaves the constraints' derates out, so each setup and hold
constraint at the inputs is measured again with them and written over the model's value (flow/view_checks.tcl).
Without that step the top read hold into the partition some 50 ps better than flat timing over both levels.

Views of the kit update
-----------------------

A late kit update bans every delay cell (sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd3_1) and
sg13g2_buf_1 and sg13g2_inv_1, and raises the capacitance of Metal1 to Metal5 by 12%, with TopMetal1 and
TopMetal2 unchanged (Hokiva-XENG plan, section Kit update). The frozen views do not meet the update. Counted in
their databases by the ECO, the partition holds 2,983 sg13g2_buf_1 and 2,521 sg13g2_inv_1 and the top's own logic
1,437 and 996, with no delay cell at either level.

We close the update by an ECO on each level's signed-off database, the partition first, and the top's ECO reads
the partition's ECO views. Outline, pins and macros stay where they are, so the chip's floorplan, pin access and
supply joins do not change. The ECO writes a second set of the same views with the same file names:

=====================================  ===========================================================
Folder                                 Contents
=====================================  ===========================================================
build/views/kit_update/xeng_top/       GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC
build/views/kit_update/xeng_part/      the same for the partition
=====================================  ===========================================================

Its Liberty views are written one corner a session, as the frozen ones, from the updated cell Liberty and an
extraction with the raised capacitance, which also gives the SPEF. The SDC comes from the same constraint files.
The GDS and netlist change only where the ECO swapped cells or repaired timing, and the LEF keeps the outline and
pins. The chip's own logic must follow the same update.

`make views-kit` writes them, and `make views` writes both sets. The ECO's figures are in the README and in the
run record Release 1.1, release run. The partition's ECO gives SIGNOFF PASS with the release bars, and so does
the top's: setup +0.161 ns, hold +0.036 ns, 261.7 mW, IR drop 0.13%, clock insertion 3.920 ns with 0.673 ns of
skew on clk. Flat timing across both levels after the ECO leaves +0.052 ns of setup at slow in func mode, on a
path inside a partition, and +0.036 ns of hold at fast.

Bypass revision
---------------

The bypass revision adds CTRL bit 1, bypass, with which an observation is correlated without blanking while the
trackers keep stepping (Hokiva-XENG interface, section Bypass revision). It is made by a functional ECO on the
top's layout after the kit update and uses the partition's kit-update views unchanged. Outline, pins, ports,
macros and every cell of the kit-updated top stay where they are; the ECO adds six scan flip-flops and a few dozen
gates, buffers and diodes beside them and routes only their nets again. The chip's floorplan, pin access and
supply joins therefore carry over from the kit-update views.

=====================================  ===========================================================
Folder                                 Contents
=====================================  ===========================================================
build/views/bypass/xeng_top/           GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC
build/views/kit_update/xeng_part/      the partition, the same as for the kit-update top
=====================================  ===========================================================

`make views-bypass` writes them. Chip integration takes either the kit-update views or the bypass views of the
top, never a mix, with the partition's kit-update views in both cases. The two differ only inside the block: the
bypass top's chains 0 and 3 are 4 and 2 flip-flops longer (932 and 126), and its Liberty and SPEF follow the added
cells. Software tells the revisions apart by writing 3 to CTRL and reading it back (1 without bypass, 3 with it).

Open items
----------

Of the README's open items, these matter to an integrator:

- The frozen views contain the cells that the kit update bans; the views of the kit update contain none (see
  Views of the kit update).
- Nothing is open against sign-off at either level, frozen or after the kit-update ECO. The kit's antenna deck
  with a diode counted only where it joins the net below the gate's metal finds no marker on either level's
  GDS, frozen or after the ECO.
- Flat fast-corner hold over both levels is +0.039 ns frozen and +0.036 ns after the kit-update ECO, and the
  partition's sign-off hold +0.027 ns frozen (at scan_in[1], under its port budget).
- 21 top clock nets keep 20 to 54 um of wire below their Metal4 to TopMetal1 range at their pins.
- The kit's extra DRC rules were left out at both levels, as at a release of a block over 10,000 cells.
- The hand-off Liberty views carry no pg_pin, and their area is the cells' and macros', not the outline's.

Releases
--------

Release 1.1 keeps the outline, pins, ports, clocks, scan chains and macros of release 1.0 (commit `7b2f8f9`), so
the chip's floorplan, pin access and supply joins carry over. It changes cells and wires inside the block: each
partition has a diode at every input port and beside gates far from their driver, antennas are repaired with a
margin in both levels' routing and in the kit-update ECO, clock wires are modelled on the layers that they take,
and the partition's Liberty views carry derated input checks and the clock slew that the top gives them. Its
power, IR drop, clock and timing figures therefore differ from release 1.0's, and the views of both levels must
come from the same release.
