Route-6: the mask-test fix in the layout
========================================

The region test now works from the counters and configuration held at each record's end, and the request
sequence registers its configuration and command pulses at one edge (b94a73f). The netlist gained about 120
flops in the mask counters and lost a state in the register bank's core. Shift mode checks removal and
recovery from both reset ports since aa25635. Everything below ran from an empty build folder at 14 threads.

Grt-35: the earlier flow on the new netlist
-------------------------------------------

The flow of 3d75b87 on the new RTL spread lane 3 of slice 7 along bank 7's read band and into the west outer
channel, from x = 14 to 594 um, and filled bank 5's band with slice logic. Its worst path after the tree ran
from the slice's sweep factor through 17.4 ns of logic, with 1.27 ns of slew on one of its nets::

    g_slice[7].u_slice/sweep_decay[4]_reg -> g_slice[7].u_slice/g_lane[3].u_lane/result[7]_reg   -4.980 slack (VIOLATED)

The antenna repair of the detail stage then could not legalize a capture register of slice 5 in its full
band (DPL-0036), and the stage stopped.

Read bands held back with soft blockages
----------------------------------------

Grt-21 and route-4 had held the bands back by destroying their rows for global placement. Route-4 routed
worse than route-3 and was left out of the flow. On the new netlist the flow without it does not reach
routing, so ``flow/place.tcl`` now puts a soft blockage over each of the 18 band rows for the timing-driven
placement and removes them afterwards (7566bc7). Soft blockages bind the global placer and not
legalization, so the capture registers still move into the bands as before.

=========================================  ============  ============
                                           grt-35        route-6
=========================================  ============  ============
setup WNS after the tree (flow SDC)        -4.980 ns     +0.221 ns
slew misses after the tree                 224           3
setup WNS after global route               -8.196 ns     -1.001 ns
hold WNS after global route (fast)         -0.046 ns     -0.100 ns
overflow after global route                5,704         5,495
overflow met1 / met2 / met3 / met4         2,787 / 1,732 2,352 / 1,928
                                           / 960 / 225   / 774 / 441
=========================================  ============  ============

Antenna repair
--------------

With diodes, the reroute after 3,132 diodes stopped on a readout net::

    [ERROR GRT-0183] Net u_readout/net13999: heap underflow during 3D maze routing.

This is the global router's fault that ``route_first_pass.rst`` met on route-1. The detail stage now runs
again with jumpers alone when its log shows GRT-0183 (3d605c9). The jumpers fixed 252 of 901 violations
(376 jumpers on 291 nets), and 649 went on to detailed routing. The router's count fell from 44,651 after
the first round to 3,849 after the ninth (route-5: 64,024 to 3,772).

Route repair
------------

The stage runs as on route-5r, with three changes:

* one dlygate4sd3_1 after each reset port buffer, for removal in shift. On the global route, hresetn
  missed removal by 0.58 ns at the slow corner and 0.17 ns at the fast one at its synchronizer flops.
  With the delay cell the same session read +0.49 and +0.22 ns;
* the early port registers include those of the scan ports. On route-6r's first pass, sign-off's clocks
  check failed on the head of chain 0 (``u_mask/u_count/sweep_sum[14]_reg``, 0.615 ns ahead of the mean).
  It sat alone on a clone of the mask counters' clock gate, so a clkdlybuf4s25_2 now goes in front of its
  clock pin where the leaf is a gate;
* the sizing margin is 0.45 ns instead of 0.2. With 0.2 the flow read +0.033 ns after the reroute and
  sign-off -0.205 ns on two endpoints.

======================================  ==============  ==============
                                        first pass      route-6r
======================================  ==============  ==============
sizing scope                            345 cells       435 cells
cells added / resized or moved          38 / 22         39 / 38
nets routed again                       135             167
setup WNS, flow, before the reroute     +0.084 ns       +0.047 ns
setup WNS, flow, final                  +0.033 ns       +0.051 ns
hold WNS, flow, final (fast)            +0.028 ns       +0.053 ns
======================================  ==============  ==============

The first pass's whole sign-off was stopped after 25 of its checks, when the stage changed. Its open
figures were: setup -0.205 ns on 2 endpoints, hold passing, clocks failing on the port spread, 529 antenna
nets, 2,497 slew pins at ss_100C_1v60, 57 LVS shorts and 9,769 macro-edge places.

Sign-off of route-6r
--------------------

``make signoff-run SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` (19 min, beside the ECO's route) gives SIGNOFF
OPEN (not signed off): 24 checks pass, clocks among them, and routing, antenna, drc, lvs, slack and
electrical are open in ``signoff/pending``. The run wrote ``runs/signoff.csv``, so record did not apply to
it. ``make checks``: 0 failed.

=========================================  ===================  ===================
                                           route-5r             route-6r
=========================================  ===================  ===================
setup WNS, func, ss_100C_1v60              -2.094 ns, 29        -0.209 ns, 1
hold WNS (ff_n40C_1v95)                    +0.052 ns            +0.066 ns
clk port-register spread, func             0.487 ns             0.453 ns
clk port-register spread, shift            not timed            1.193 ns (1.2)
reset removal in shift, worst              not timed            +0.366 ns (hresetn, ff)
routing violations (sign-off)              3,618                3,975
antenna nets                               194                  531
slew pins over, ss_100C_1v60               3,444                2,531
LVS shorts / macro-edge places             95 / 4,805           58 / 9,782
DRC rules failing                          9 of 12              11 of 14
clk insertion, most / mean (checks)        3.672 / 3.059 ns     3.767 / 3.062 ns
routed utilization                         45.1%                43.9%
=========================================  ===================  ===================

The one setup miss is slice 5's sweep factor into lane 0's result. The shift spread of the clk port registers
passes by 7 ps: in shift the reset synchronizer's flops count as port registers of rst_n, and
``u_core_reset/stage_2_reg`` is clocked 1.193 ns before the mean at ss_100C_1v60. The antenna count is
the price of the jumpers-only repair.

ECO of route-6r (eco-10)
------------------------

``make eco THREADS=14`` on route-6r first delayed ``acq_valid`` for hold: the setup repair had sized its
port buffer up, its hold fell below the 0.2 ns margin, and the delay cell went in front of every load of the
port buffer. The routed input then missed its ECO budget::

    eco: routed   acq_inputs    slack  -0.702 ns  acq_valid to u_ingest/beat[0][62]_reg/D

``flow/eco.tcl`` now puts the delay only in front of the loads that lie on a hold path below 0.2 ns and
whose setup path through the load has 1.6 ns of room (a dlygate4sd3_1 takes about 1.4 ns at the slow
corner). The rerun still delayed part of ``acq_valid``'s loads, those with setup room:

=========================  ============  ============
routed port slack (flow)   eco-10a       eco-10
=========================  ============  ============
acq_inputs                 -0.702 ns     +0.640 ns
acq_ready                  +5.269 ns     +5.235 ns
disp_ready                 +0.134 ns     +0.156 ns
disp_outputs               +3.262 ns     +3.390 ns
clk_hold                   +0.527 ns     +0.368 ns
=========================  ============  ============

Eco-10 changes 272 cells (0.69%). Its whole ECO sign-off (``make eco-signoff SIGNOFF_JOBS=10``, 13 min)
gives SIGNOFF FAIL: setup passes (+0.029 ns), so the ECO's pending setup row had nothing under it and was
removed; the ``shift`` spread of the ``clk`` port registers is 1.204 ns against 1.2 (the base: 1.193 ns),
on ``u_core_reset/stage_2_reg``, a port register of ``rst_n`` in ``shift`` that the route-repair stage does
not treat as one; and record held figures of eco-9. Routing has 8,840 violations in sign-off's count, 513
antenna nets, 15 of 18 DRC rules fail, and LVS finds 70 shorts and 19,489 macro-edge places. The spread now
has a pending row. Adding the reset ports to the route-repair stage's early port registers would delay
that leaf; it needs a new base, ECO and both sign-offs, and was not run.

Not checked
-----------

The soft blockages were judged at global route and by the routed result of one netlist. Whether route-3's
or route-5's netlist would now route better with them was not run.

The record-end order trials in ``test=ratio_compare`` have known limits. Case C relies on one request
carrying both the MIN_RECORDS write and the COMMAND. PIX_HITS is only held to a range when the request comes
first, since its counts arrive column by column. The spacing D moves in steps of the hclk edges, each D is
tried once at one seed, and the monitor's exact flag checks are relaxed from the request until its snapshot
gives the order.
