Partition clock tree at 8.51 ns
===============================

The partition's clock tree was built on the detailed placement with `make cts-part`, eight threads, FLOW_VARIANT
base. The root clock gate (u_clock_gate) feeds 3,895 registers and the three accumulator macros, and 111 input
registers stay on the free clock. The macros' six clock pins (A_CLK and B_CLK) must lead the registers that
drive them by at least 1.0 ns at the slow corner, with 5% derate on both branches, and insertion must stay within
3.0 ns (plan, section Clock tree, gating and test). Figures are the flow's own, on placement parasitics, each
corner measured in a session of its own.

Macro clock lead
----------------

The first trees were built with the platform's clock wire model, the tree builder's clustering of eight sinks and
the macros on a buffer chain of their own from the gate. Buffers every 100 um gave a tree 16 to 17 levels deep
and 3.54 ns of insertion. At 300 um insertion fell to 2.73 ns, but the macros led their registers by 0.37 ns
only:

.. code-block:: text

   registers: 1st percentile 2.270, late max 2.733
     u_acc.u_weight.u_macro/A_CLK late 2.009 early 1.818
     903 registers driving SRAM inputs: early min 2.377
     u_clock_gate.u_cell/CLK late 1.017

Cause: the clock pin is at the west edge, the gate ends up 1,600 um east of it and the farthest macro pin
2,450 um, so the macros need about as much wire as the registers beside them. The clock lead came only from the tree's
clustering levels. Holding the gate at the pin did not help (insertion 3.17 ns, clock lead 0.18 ns), because the
gate's output then drove the whole trunk.

Fix, in flow/xeng_part/cts.tcl:

- Clock nets are routed on Metal4 and Metal5 and the tree is timed with Metal4's wire model, with buffers
  600 um apart on the trunk. Insertion fell to 2.35 ns.
- A buf_16 beside the gate drives a buf_16 under each macro's clock pins, with no level of the register tree in
  between.
- Five sg13g2_buf_4 stand at the root of both register trees, gated and free, which keeps them balanced and
  delays the registers by 0.6 ns.
- The tree builder left nine buffers driving 16 others, against Liberty's fanout limit of 8. Each is split
  between two buf_16 of eight loads.
- Hold is repaired with 40 ps of margin, with the delay cells, sg13g2_buf_1 and sg13g2_inv_1 set dont_use.

=================================================  ==================  ==================  ==================
Figure (slow corner unless stated)                 300 um tree         Metal4, 600 um      Final
=================================================  ==================  ==================  ==================
insertion, registers, late max (ns)                2.73                2.35                2.95
insertion at fast, late max (ns)                   1.53                1.13                1.33
register clock arrival, 1st percentile (ns)        2.27                1.77                2.41
macro clock pins, late (ns)                        1.71 - 2.01         1.54 - 1.69         1.50 - 1.55
clock lead, imag / real / weight macro (ns)        0.52 / 0.67 / 0.37  0.46 / 0.47 / 0.32  1.07 / 1.10 / 1.06
clock lead at fast, imag / real / weight (ns)      n/a                 0.18 / 0.20 / 0.12  0.44 / 0.47 / 0.42
register clock pin slew, max, slow / fast (ns)     n/a                 n/a                 0.080 / 0.048
=================================================  ==================  ==================  ==================

The clock lead is the earliest arrival (0.95 derate) at the registers that drive each macro's inputs, 379 registers
each, less the latest arrival (1.05 derate) at its clock pins. The macro clock pins see a slew of 45 ps at the
slow corner.

Timing repair
-------------

The constraints are read again with the tree in place in a second session (flow/xeng_part/cts_repair.tcl),
because reading them again in the session that built the tree crashed OpenSTA with signal 11 in
delaysInvalidFromFanin. Setup needed no repair. Hold failed on 167 endpoints, mostly scan inputs (SCD), and was
repaired with buffers of drive 2 and up:

.. code-block:: text

   [INFO RSZ-0046] Found 167 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 202 hold buffers.
   cts: 202 hold buffers, 1833 um2, 0.31% of 587494 um2 of standard cells

==========================================  ================  ================
Figure                                      Before repair     After repair
==========================================  ================  ================
setup WNS / TNS, slow (ns)                  +0.05 / 0         +0.05 / 0
setup WNS, fast (ns)                        +3.02             n/a
hold WNS, worst corner (ns)                 -0.10             +0.04
hold buffers, share of cell area            n/a               202, 0.31%
clock buffers                               n/a               725, 32,331 um2
cell area with macros (um2)                 n/a               1,039,444
==========================================  ================  ================

The hold margin of 40 ps holds at both corners. The worst hold paths left are the spine inputs into beat_data
at the fast corner (+0.05 ns at global route). Macro input hold is met with the clock lead alone. The worst check at a
macro pin after repair is u_acc.total_weight[5] into u_weight B_DIN[5] at the fast corner, +0.22 ns.

Unchecked
---------

- The cost of keeping delay cells, sg13g2_buf_1 and sg13g2_inv_1 out of hold repair was not measured against a
  run that allows them. With 202 buffers at 0.31% of the cell area it is small in any case.
- The figures rest on placement parasitics with Metal4's wire model. They hold only if the clock nets stay on
  Metal4 and Metal5 after detailed routing. Insertion at global route is 2.73 ns at slow and 1.24 ns at fast.
- Insertion uses 2.95 of the 3.0 ns budget. The kit update's 12% more capacitance on Metal1 to Metal5 will take
  it over unless the ECO shortens the root chain by one buffer, which costs about 0.1 ns of clock lead.
- Placement left sg13g2_buf_1 cells in data paths (for example fanout15696 on the weighted_start fanout). They
  are outside the tree and its repair, and the ECO must swap them.
- Sign-off's clock-pin slew limit of 150 ps at the typical corner was not measured. The flow's worst is 80 ps at
  the slow corner.
