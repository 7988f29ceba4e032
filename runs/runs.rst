Runs
====

One line a run that decided something. WNS and TNS are setup at the slow corner (1.08 V, 125 C) with 5% OCV and
the clock uncertainty, from the flow's own timing on placement parasitics and ideal clocks, so hold is not yet
meaningful and is left out until the clock tree exists. Overflow and DRC count need routing and are not yet
measured. Areas are standard cells and macros in um2.

=======================  ==================  ==============  ========  =======  ======  ========  =====  =========
Run                      Level, variant      Stage reached   WNS (ns)  TNS      Hold    Overflow  DRC    Area
=======================  ==================  ==============  ========  =======  ======  ========  =====  =========
lane count, 8 lanes      xeng_part, lanes8   synthesis       n/a       n/a      n/a     n/a       n/a    960,496
lane count, 6 lanes      xeng_part, lanes6   synthesis       n/a       n/a      n/a     n/a       n/a    924,571
first placement          xeng_part, base     detailed place  +0.04     0.00     n/a     n/a       n/a    1,008,748
placement at 1.6:1       xeng_part, base     detailed place  +0.22     0.00     n/a     n/a       n/a    1,005,070
top placement at 1.6:1   xeng_top, base      detailed place  +0.14     0.00     n/a     n/a       n/a    n/a
=======================  ==================  ==============  ========  =======  ======  ========  =====  =========

Records: lane_count.rst (the two synthesis runs), placement.rst (the three placements). The pictures
xeng_part_placed.png and xeng_top_placed.png are drawn by `make pictures` (flow/layout_picture.py) from the last
two placements.
