Top clock nets below their layer range
======================================

In the release 1.1 run, 21 top clock nets that drive no register kept 20 to 54 um of wire on Metal2 and Metal3
where the router reached their pins (flow/clock_layers.tcl on the final top). Three attempts were made on that
run's top databases, each judged on the detailed route and, where it got that far, on the top's final database.

Cause
-----

The global-route guides were right: in 5_1_route.guide the 217 upper clock nets have Metal2 and Metal3 only in
the GCells that hold their pins, and Metal4 and up in between. The detailed router left them. In the final
routing, two pins of an upper net were joined on Metal2 or Metal3 in 25 of 61 pin pairs whose GCells touch or
stand one apart, and in 1 of 289 pairs further apart. Wire outside a guide costs the router only as much again
as its length, less than the vias up to Metal4 and back, so it goes up only where at least two GCells lie between
the pins. Guide editing cannot hide the lower layers near pins, since guides cover whole GCells and the router
adds guide layers at pins that it finds uncovered.

Attempts
--------

1. Tree buffers spaced apart before global route, at most 40 um, until two GCells lay between any two pins of an
   upper net. After detailed routing 11 nets were over 20 um, the worst 99 um (a 93 um Metal2 run on a two-pin
   branch that had no low wire before), setup at global route was 15 ps worse, and the antenna repair after the
   route crashed once (signal 11 in the diode placement). Not taken.
2. The failing nets' wires taken off after the main route and routed again with Metal4 as the lowest layer of
   the session (detailed_route -bottom_routing_layer is refused as deprecated, DRT-0509, so set_routing_layers
   set it). The first pass routed only those nets, but the repair passes also ripped up signal nets beside the
   new via stacks, which could then not use Metal2 or Metal3; the run still had 9 violations after 17 minutes
   and was stopped. Not taken.
3. The upper clock nets routed on their own at the end of the global-route stage, on Metal4 to TopMetal1, with
   every other net held as a special net without guides and given its guides back afterwards
   (route_upper_clock_nets in flow/route_steps.tcl). The detailed route keeps these wires and routes the rest
   around them.

Attempt 3 on the release 1.1 run's top, in a trial run of the stages alone:

==========================  ====================  ========================  =====================
Figure                      Release 1.1           Attempt 3, detailed       Attempt 3, final
==========================  ====================  ========================  =====================
Nets over 20 um             21                    0                         1
Worst below Metal4          54 um                 13 um                     42 um
Setup WNS                   +0.078 ns (final)     +0.071 ns                 +0.071 ns
Hold WNS                    +0.045 ns (final)     -0.005 ns (the ECO        +0.043 ns
                                                  repairs it)
DRC markers                 0                     0                         0
clk arrival, slow, max      3.720 ns              n/a                       3.742 ns
==========================  ====================  ========================  =====================

The one net left, partition_clock14684, came back on 39.6 um of Metal3 when the top's ECO route ripped up part
of it while repairing markers nearby; the router cannot hold one net's wires in place. The kit-update and bypass
ECOs route with the same router and can do the same near their changes. Setup lost 7 ps and the latest register
clock arrival moved 22 ps later.

Attempt 3 is taken into the top's global-route stage (flow/xeng_top/route.tcl), as the best of the three. A run
of the patched stage from the release 1.1 tree stage to the final top, in a clone of its own, gave the same as
the trial: 232 upper clock nets routed first with 26,064 nets held, global route at -0.01 / +0.04 ns, a detailed
route with 0 violations, the final top at +0.07 / +0.04 ns, and one net over 20 um:

::

    clock_layers: 1 nets that drive no register with more than 20 um below Metal4
    clock_layers: partition_clock14684                           42 um

The item therefore stays open in signoff/pending with that figure. The kit-update and bypass ECOs on the new top
have not been run yet; they may move more upper clock wire down where their routes rip it up.

Two clock nets have no wire (u_dump_gate/net14662 and u_pack_gate/delaynet_2_clk, GRT-0239) and were left out
of the per-net report without a word. The check now lists clock nets without a wire; on the trial's final top
it lists these two, each with a single pin.
