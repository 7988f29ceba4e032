Partition routing
=================

The partition was routed from its clock tree with `make grt-part` and `make route-part`, eight threads,
FLOW_VARIANT base (flow/xeng_part/route.tcl). Signals use Metal2 to Metal5 and clock nets Metal4 and Metal5. The
global router keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 in reserve for pin access.

Global route
------------

Global routing had no overflow on any layer in the first run, so there was no congestion to explain. Metal2 and
Metal3 stay under half full:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          129347         55941           43.25%             0 /  0 /  0
   Metal3          229081         97467           42.55%             0 /  0 /  0
   Metal4          319348         30154            9.44%             0 /  0 /  0
   Metal5          399233         48793           12.22%             0 /  0 /  0
   Total          1077009        232355           21.57%             0 /  0 /  0

With the router's parasitics, 14 endpoints missed setup by up to 0.27 ns, all on the known fanout of each lane's
weighted_start flag into the pre-accumulator hold bank. Part of it is clock skew, since the lane registers are
clocked about 0.3 ns after the hold bank. One round of repair on global-route parasitics (8 resized cells,
3 buffers), followed by an incremental route, closed it:

.. code-block:: text

   0* ... -0.268 ... 14 | u_preacc.hold\[4\]\[35\]$_DFFE_PP_/D
   final ... 0.013 ...  0 | u_preacc.hold\[2\]\[36\]$_DFFE_PP_/D

Antenna repair found 26 nets over the ratio. Jumpers on 17 nets and 13 sg13g2_antennanp diodes cleared them, and
check_antennas then found no net or pin violation.

=====================================  ===============  ===============
Figure                                 Clock tree       Global route
=====================================  ===============  ===============
setup WNS / TNS, slow (ns)             +0.05 / 0        +0.01 / 0
hold WNS, worst corner (ns)            +0.04            +0.05
insertion, late max, slow / fast (ns)  2.95 / 1.33      2.73 / 1.24
overflow                               n/a              0
antenna violations                     n/a              0
cell area with macros (um2)            1,039,444        1,039,573
=====================================  ===============  ===============

The stage fails on any overflow in either routing pass, after writing its database, so that detailed routing
starts only from a clean global route.

Detailed route
--------------

Filler (sg13g2_fill_2 and sg13g2_fill_1, no decap) is placed before detailed routing, 209,913 instances. The
router converged in eight iterations on eight threads, from Metal2 shorts and spacing mostly:

.. code-block:: text

   0th optimization iteration   6729
   1st optimization iteration   1217
   2nd optimization iteration   1018
   3rd optimization iteration     27
   7th stubborn tiles iteration    0
   Total wire length = 1696292 um.

The antenna check after it found two nets just over the cumulative ratio of 200, which the repair at global
routing had passed:

.. code-block:: text

   Net: net208                                   u_acc.u_imag.u_macro/B_BIST_BM[8]  Metal4  201.23
   Net: g_lane\[2\].u_lane.weighted_real\[15\]  wire19017/A                        Metal3  208.23

Fix: the detailed step checks antennas after routing. Where a net fails, the filler comes out, diodes go in and
the router mends the nets that changed.

In the run with that step, two diodes went in, the router mended the nets in four iterations (32, 5, 2, 0
markers), and check_antennas found no net or pin violation. The stage took 27 minutes with global routing.

======================================  =================  =================
Figure                                  First route        With antenna step
======================================  =================  =================
router markers (DRC)                    0                  0
antenna violations (nets)               2                  0
wire length (um)                        1,696,292          1,696,303
antenna diodes, global / detailed       13 / 0             13 / 2
======================================  =================  =================

Unchecked
---------

- Timing after detailed routing needs extraction, which the flow does not run yet. The figures above are the
  global router's estimate.
- The clock nets' guides keep their wiring on Metal4 and Metal5, with the lower layers at the pins. Whether the
  routed wires do the same was not checked.
- Sign-off was not run on the routed database: its routing check, the KLayout DRC and antenna decks, LVS and IR
  drop are still to come. The DRC count above is the detailed router's own.
- The partition's abstract and timing views still come from the placed database.
