Lane count from the first synthesis
===================================

We synthesized the partition with ORFS (Yosys with read_slang, ABC_AREA = 1, mapped at the slow corner for
8.51 ns) once with LANES = 8 and once with LANES = 6, from the same RTL, to choose the value nearer the 15,000
instances estimated for a partition. The runs were `make synth-part` with FLOW_VARIANT lanes8 and lanes6 and a
copy of the package with the lane count changed.

====================  ==========  ==========
Figure                LANES = 8   LANES = 6
====================  ==========  ==========
cells                 35,606      32,703
buffers (sg13g2_buf)  7,846       7,387
cells less buffers    27,760      25,316
area with macros      960,496     924,571
standard-cell area    508,546     472,621
====================  ==========  ==========

Areas are in um2 and the three 512x32 macros take 451,950 um2. From synth_stat.txt:

.. code-block:: text

   LANES = 8:  35606  9.6E+05 cells   Chip area for module '\xeng_part': 960496.340700
   LANES = 6:  32703  9.25E+05 cells  Chip area for module '\xeng_part': 924570.653700

Both counts are far above the estimate. About 4,080 registers are flops with reset, and every register with an
enable gets a mux2 in front of it, since the kit has no enable flop. The ring, the hold bank and the 8-entry dump
queue account for most of those. 6 lanes is nearer 15,000, so LANES is 6 from here on. The core then sustains a
block-set every 1,152 cycles against the array's 1,175.

The top level, synthesized in the same way with the partition as a black box (FLOW_VARIANT base), mapped to
13,882 cells including buffers and its seven 256x32 macros, against the 12,000 estimated. Its count does not
depend on the lane count. Its standard cells take about 255,000 um2 next to 674,000 um2 of macros.
