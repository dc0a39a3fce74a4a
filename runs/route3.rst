Third routing attempt
=====================

Route-2 left 9,372 units of global-route overflow, nearly all in and over the middle column. The guides of
its global route (5_1_grt) give the horizontal load a gcell in each channel segment, in router tracks, where
about 20 are free outside the macros at the adjustments of 0.3, 0.2, 0.1 and 0.1:

==================  =========  ======  ========  ======  =========
segment (route-2)   column 0   west    column 1  east    column 2
==================  =========  ======  ========  ======  =========
north strip         16.3       19.4    21.2      14.1    13.8
channel rows 1-2    12.4       9.8     22.9      9.8     11.2
channel rows 0-1    14.8       8.9     21.1      9.7     13.3
south channel       7.2        8.2     21.8      7.4     6.8
==================  =========  ======  ========  ======  =========

The middle column is full in every segment, and the outer columns are half used. Of the load in the
channel between rows 1 and 2 over the middle column, 9,349 of 10,638 gcell tracks belong to nets with pins
on both sides of the column, and the largest group of them (22 nets, 2,043 tracks) joins slice 6's lanes to
its own registers. The placement of route-2 shows why: global placement put slice 6's lanes in the east
channel, while bank 6 (R0) had its write corner on the west.

======  ================================================
slice   cells of each lane, by channel (route-2, after the tree)
======  ================================================
0 to 2  east 407 to 444, west 22 to 58
3       east 134 to 432, column 2 up to 347, west 48 to 53
4, 5, 7 west 206 to 489, one lane of 5 with 335 in the east
6       east 389 to 421, west 79 to 86
======  ================================================

Slice regions (grt-15)
----------------------

The first change held each slice (its lanes and registers) to a region of the channel its bank's write
corner faces, every region with the same area of rows, during global placement only. The lanes then sat
where they were meant to, but the slice registers that drive each bank's port-1 address and take its read
data, which route-2 placed by the far corner of the bank, were drawn into the channels. Repair after
placement found 1,410 slew violations and added 1,387 buffers (279 and 325 in route-2), legalization could not
place 32 of them in the read bands (DPL-0036 at the default displacement), and global route ended far
worse::

    met1            212744        221547          104.14%             9 /  2 / 66259
    met2            208430        191924           92.08%             1 / 13 / 47899
    Total           715798        599078           83.69%            16 / 22 / 130664

The wiring grew from 3.40 m to 5.18 m, and the row channels of the outer columns filled (24 to 25 tracks a
gcell against 7 to 15), with overflow spread over every macro (``slice_regions_grt.png``). The regions were
dropped, as the unit regions of grt-r3 had been (``place_regions.rst``).

A read band for the mask RAM's port 0
-------------------------------------

The mask RAM's ``dout0`` (the register bank's readback) drives up to 96 fF against 27.56 fF in route-2,
since its loads sit in the north strip and the pins face the 30 um channel between rows 1 and 2, where the
rows are cut. A band of rows along those pins was tried in two depths. Both stopped the grid check:

* 16 um: no met4 strap in the channel reaches a ground strap on met5, and 165 taps had no ground
  (``[ERROR PSM-0069] Check connectivity failed on vssd1``).
* 28 um, the whole channel between the halos: the met4 straps then run from 916.3 um to 935.9 um and
  overlap the ground strap on met5 at 915.8 to 917.4 um by 0.2 to 1.2 um, too little for a via
  (``[WARNING PSM-0038] Unconnected shape on net vssd1 ... layer: met4``).

The band is not in the flow, and the capacitance of ``dout0`` stays open. A band there needs a ground strap
on met5 inside the channel, which moves every strap of the grid.

Bank 6 facing east (grt-16)
---------------------------

Bank 6 turned to MY puts its write corner on the east, beside the lanes that placement gives it, and keeps
its read bus on the north edge. The east channel then holds the lanes of five banks and the west one three.
Everything else is the flow of route-2. Grt-16 ran at 7 threads.

======================================  ============  ============
                                        route-2       grt-16
======================================  ============  ============
overflow (met1 / met2 / met3 / met4)    9,372         6,059
                                        (5,618 /      (3,332 /
                                        1,588 /       1,544 /
                                        1,956 / 210)  997 / 186)
router demand                           52.0%         50.1%
setup WNS after the tree, ss            -1.430 ns     +0.064 ns
hold WNS after the tree, ff             +0.046 ns     +0.051 ns
slew violations after the tree          109           37
utilization after the tree              44.2%         44.0%
setup / hold after global route         not taken     -0.960 ns /
                                                      -0.023 ns
clk mean latency after global route     not taken     2.905 ns
======================================  ============  ============

Setup and hold use the flow's SDC and estimated parasitics. Paths through an SRAM rest on its typical-only
Liberty and are estimates.

The load over the middle column fell little (20.0 to 21.7 tracks a gcell against 21.1 to 22.9), and what
overflows sits in the north strip over the middle column and at the east end of the channel between rows 1
and 2, where banks 3 and 6 now both have their write corners (``route3_grt.png``). Since no floorplan of
the three so far has cleared the middle column, and grt-16 is the best, it went on to detailed routing as
route-3 without a zero overflow.

Route-3
-------

Route-3 is grt-16's database through the detail stage at 14 threads with ``ROUTE_ITERATIONS=8`` (1 h 41 min
with the antenna repair), run by hand from 5_1_grt because the flow's comment had changed since grt-16.
Antenna repair with diodes ran its three rounds (962, 692, 275, 201, 107 and 88 violations in the router's
counts). The detailed router converged faster than in route-2:

=====  =========  =========
round  route-2    route-3
=====  =========  =========
0      79,961     65,961
1      54,410     44,419
2      52,247     40,204
3      24,799     16,038
4      16,911     9,930
5      13,034     8,140
6      11,178     6,959
7      10,059     6,108
8      8,623      5,493
=====  =========  =========

With the flow's extraction after detailed routing, setup is -2.838 ns at ss_100C_1v60 (route-2: -8.798 ns),
hold -0.095 ns at ff_n40C_1v95 (-0.270 ns), 3,325 slew violations (3,971), 203 antenna nets, and
utilization 45.2%.

The route-repair stage then ran on route-3 at 14 threads with ``ROUTE_ITERATIONS=3``. Repair fixed 514
slew, 11 fanout and 33 capacitance violations with 285 buffers and 301 resized cells, setup on 24
endpoints (+0.018 ns after repair, on extracted parasitics and estimates for the new nets) and hold with 14
buffers (+0.021 ns): 303 cells added, 373 resized or moved, 1,462 nets to route again. Its detailed route
met DRT-1010 in every run, each time on other nets, and the stage stopped after its eighth run (79, 51,
24, 15, 9, 5 and 4 nets lost their wires after the first seven; 54 min in all). A first attempt with a
limit of three runs had stopped the same way. The finish stage and the sign-off run therefore took route-3
from 5_route without the repair, as for route-2.

Route repair on route-2
-----------------------

The route-repair stage (``flow/route_repair.tcl``) ran for the first time on route-2's routed database, as a
test at 4 to 5 threads with ``ROUTE_ITERATIONS=3``. It needed three fixes:

* Legalization around the locked unchanged cells failed for 32 new buffers at the default displacement
  (DPL-0036). Legalization now may move a cell 1,500 sites and 300 rows, and falls back to freeing every
  cell. With the larger displacement the locked legalization passed: 369 cells added, 500 resized or moved.
* The incremental global route ran rip-up rounds over the congested database and was still in them when
  the test was stopped. It now allows congestion and runs none, as the ECO does.
* The detailed router stopped on wires that it wrote itself, at macro pins and in the outer channel::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(25.3, 122.61) end=(22.54, 122.74), layer met3 on net g_slice\[4\].u_slice/u_sram/net13583

  on 91 nets that the repair had not touched. The stage now reads the router's messages, takes the wires
  off the nets named there and routes again (89 nets on route-2). Nets whose pins changed without a cell
  moving (removed buffers, swapped pins) are now also routed again.

Before the reroute, repair found 627 slew, 7 fanout and 44 capacitance violations on the flow's
extraction, and left 43 setup endpoints; hold repair inserted 63 buffers (-0.270 ns to +0.021 ns, on
extracted parasitics of the routed nets and estimates of the new ones). The test was stopped once the
rerun had started, to free the cores for route-3, so the stage has still not run to its end.

ECO on route-2 (eco-2)
----------------------

The ECO script ran on route-2's final database at 3 threads with ``ROUTE_ITERATIONS=2``, after two fixes.
Repair estimated parasitics from global routes, whose tree for ``u_readout/net12207`` missed one of 18 pins
(RSZ-0074): it now estimates from placement. Buffering ahead of a dont_touch antenna diode stopped it
(RSZ-3006): the other loads of a net in the repair scope are now left free.

==========================  ============  ============  ============
port group, slack at ss     base          after global  after detailed
                                          route         route
==========================  ============  ============  ============
acquisition inputs          +0.907 ns     +1.455 ns     +0.642 ns
``acq_ready``               +4.754 ns     +4.111 ns     +4.664 ns
``disp_ready``              +1.269 ns     +0.736 ns     +0.370 ns
display outputs             +3.592 ns     +3.034 ns     +2.931 ns
==========================  ============  ============  ============

Slacks are against the ECO's budgets, with the flow's SDC and extraction. The ECO moved 67 pins, added 70
cells, resized 66 and moved 66 (202 of the base's cells), and rerouted 269 nets, in 57 min 34 s. The router
counted 32,467 violations after round 2 on a base that already had 8,623, so the run shows the script's
figures, not a clean layout.

ECO on route-3 (eco-3)
----------------------

On route-3's final database (at 8 threads, then 12) the ECO moved the 67 pins, added 73 cells, resized 67
and moved 66, and rerouted 273 nets. Slack after its global route, against the ECO's budgets: acquisition
inputs +1.854 ns, ``acq_ready`` +4.472 ns, ``disp_ready`` +0.255 ns, display outputs +3.512 ns (base:
+1.802, +4.425, +0.907 and +3.571 ns). Its first detailed route stopped on a pin that it found no access
point for, on a net that the ECO had not touched::

    [ERROR DRT-1231] Pin u_hits/pair_counts\[17\]_reg/RESET_B does not have access point

The ECO and the route-repair stage now share one procedure that takes the wires off the nets named in
DRT-1010 and DRT-1231 and routes again. On eco-3 it took the one net's wires off, and the second route ran
its three rounds (38,066 violations counted after round 2, on a base with 5,493). Routed slack with the flow's
extraction: acquisition inputs +1.762 ns, ``acq_ready`` +4.394 ns, ``disp_ready`` -0.088 ns (a miss, on
the path from the moved pin to ``u_readout/fifo_count[4]_reg``) and display outputs +3.044 ns.

