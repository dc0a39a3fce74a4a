Global-route trials after route-3
=================================

Route-3 (grt-16) left 6,059 units of global-route overflow, in the north strip over the middle column and
at the east end of the channel between rows 1 and 2. Three changes aimed at the strip and at the lanes'
placement were taken to global route, each in a scratch worktree of 6a6131f with the synthesis of the
base, at 5 to 7 threads, and the last of them on to detailed routing. Nothing else in the flow changed. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, with the flow's SDC and
estimated parasitics. Paths through an SRAM rest on its typical-only Liberty and are estimates.

Bank 6 reading south
--------------------

``floorplan_redesign.rst`` left one change unrun: bank 6 turned so that its read bus faces the channel
between rows 1 and 2 instead of the north strip, which would take its 32 captured bits out of the strip.
In R180 the write corner stays on the east, beside the lanes of slice 6, and ``dout1`` lies on the south
edge. With the row channels of route-3 (shares 20, 55, 30 and 125) the read band in the 30 um channel
stopped the grid check, as the band at the mask RAM's ``dout0`` had::

    [ERROR PSM-0069] Check connectivity failed on vssd1.

Two shares that widen that channel ran to global route:

=======================================  ==========  ===============  ===============
                                         grt-16      grt-17           grt-18
=======================================  ==========  ===============  ===============
bank 6                                   MY          R180             R180
row channel shares, south to north       20/55/30/   20/55/45/110     20/45/45/120
                                         125
overflow                                 6,059       14,274           7,901
overflow met1 / met2 / met3 / met4       3,332 /     5,858 / 5,900 /  4,192 / 1,918 /
                                         1,544 /     1,885 / 631      1,513 / 278
                                         997 / 186
wirelength at global route               3.28 m      3.56 m           3.45 m
setup WNS after the tree                 +0.064 ns   -13.482 ns       -4.102 ns
setup WNS after global route             -0.960 ns   -20.714 ns       -6.199 ns
hold WNS after global route              -0.023 ns   +0.041 ns        +0.058 ns
=======================================  ==========  ===============  ===============

Both were worse. Their worst paths end in lane 3 of slice 7, whose own nets had up to 3.3 ns of slew
after the tree in grt-17::

    -20.714 g_slice[7].u_slice/sweep_decay[0]_reg -> g_slice[7].u_slice/g_lane[3].u_lane/result[6]_reg

The placed databases of these two trials were not kept, so where that lane lay was not measured.

The north strip as routing space
--------------------------------

The rows of the north strip over the middle column were cut above bank 6's read band, as the row channels
are, so that met1 there carries wires instead of rails and pin access. Grt-19 cut the whole strip above the
band (41 rows, 1,376.1 to 1,485.1 um) and grt-20 its lower half (21 rows, 1,376.1 to 1,430.6 um).

=======================================  ==========  ===============  ===============
                                         grt-16      grt-19           grt-20
=======================================  ==========  ===============  ===============
rows cut in the strip                    none        41               21
utilization after the tree               44.0%       45.8%            44.8%
overflow                                 6,059       73,616           44,783
wirelength at global route               3.28 m      4.61 m           4.01 m
setup WNS after the tree                 +0.064 ns   -21.347 ns       -17.113 ns
setup WNS after global route             -0.960 ns   -34.942 ns       -31.620 ns
=======================================  ==========  ===============  ===============

The cells that the strip held had to go elsewhere, and the placer put lanes of slice 7 into bank 7's read
band. Lane 2 of slice 7 had its median cell at (443, 481) um in grt-20, in that band, against
(761, 571) um in route-3, in the west lane channel::

    -17.113 g_slice[7].u_slice/g_lane[2].u_lane/captured[6]_reg -> g_slice[7].u_slice/g_lane[2].u_lane/result[1]_reg

Read bands held back from global placement (grt-21)
---------------------------------------------------

The read bands below the north strip are short pieces of row, 16 um deep, beside each ``dout1`` bus. Global
placement uses them like any other row, and in route-3 it put two lanes there: lane 2 of slice 1 had its
median cell at (2,002, 481) um in bank 1's band, and lane 3 of slice 7 at (593, 487) um in bank 7's, against
medians inside the lane channels for the other 30 lanes. Route-3's worst routed paths end in lane 2 of slice 1,
and so do those of the repair trial in ``held_route.rst``. The trials above also drew lanes of
slice 7 into bank 7's band.

Grt-21 takes the 18 band rows out of the database for global placement and puts them back before the
capture registers are placed, so that only those registers use them: in the trial's ``flow/place.tcl`` the
row pieces below the north strip that lie within a macro's width are destroyed before the first global
placement and made again, with the same site, origin and orientation, after the timing-driven one.
Everything else is route-3's flow. The two lanes then lie in their channels, with medians at (1,603, 721)
um and (752, 552) um. The overflow map (``grt21_grt.png``, drawn by ``scripts/placement_map.py`` as
``route3_grt.png`` was) has the shape of route-3's.

=======================================  ==========  ===============
                                         grt-16      grt-21
=======================================  ==========  ===============
setup WNS after the tree                 +0.064 ns   +0.350 ns
slew violations after the tree           37          15
overflow                                 6,059       6,026
overflow met1 / met2 / met3 / met4       3,332 /     3,002 / 1,689 /
                                         1,544 /     1,055 / 280
                                         997 / 186
wirelength at global route               3.28 m      3.26 m
setup WNS / TNS after global route       -0.960 ns / -0.810 ns /
                                         -20.6 ns    -5.9 ns
hold WNS after global route              -0.023 ns   -0.020 ns
=======================================  ==========  ===============

The worst paths after global route now end in lane 3 of slice 5, whose median cell lies in the east channel
at (1,610, 73) um while the slice's other lanes lie in the west one, beside bank 5's write corner (as in
route-3)::

    -0.810 g_slice[5].u_slice/sweep_decay[2]_reg -> g_slice[5].u_slice/g_lane[3].u_lane/result[7]_reg

Grt-21 went on through antenna repair and nine rounds of detailed routing at 14 threads (route-4, 1 h 38 min
for the router, with the other stages of route-3's flow) and the finish stage. The router's count fell more
slowly than route-3's and ended higher: 72,636, 47,533, 44,742, 20,302, 13,182, 10,186, 8,545, 7,744 and
6,658, against 5,493. ``signoff run signoff/gladstone_pme.toml --only routing,slack,clocks -j 14`` on
route-4's database, beside the release run's whole sign-off run of route-3:

=======================================  ====================  ====================
sign-off                                 route-3 (release)     route-4
=======================================  ====================  ====================
router rule violations                   5,329                 6,423
setup WNS, func, ss_100C_1v60            -2.949 ns, 46         -0.748 ns, 33
                                         endpoints             endpoints
hold WNS, func                           -0.015 ns at          -0.185 ns at
                                         ff_n40C_1v95; ss and  ss_100C_1v60, -0.142
                                         tt pass               at tt, -0.082 at ff
clk port-register skew, func, ss         0.513 ns              0.893 ns
clock-pin slew, tt_025C_1v80             170.75 ps (fails)     passes
=======================================  ====================  ====================

The worst setup path is slice 5's lane 3 (-0.748 ns), as at global route. The worst hold miss is a scan path in the mask
unit (``u_mask/mask_rdata[20]_reg`` to ``mask_rdata[17]_reg/SCD``): the launching register hangs on the
tree's south branch, clocked at 1.77 ns, and the capturing one on the north branch at 3.23 ns, whose root
and branch buffers drive 391 fF and 333 fF of routed wire. The clk tree's mean latency at ss rose from
2.874 ns to 3.190 ns in the flow's extraction, and hclk's from 2.092 ns to 2.542 ns. Antenna repair left 249 nets
(route-3: 203 in the flow's check).

Outcome
-------

None of the five trials is taken up, and route-3 stays the base floorplan and flow. Grt-17 to grt-20 lost
their timing in lanes of slice 7 that placement spread out, in grt-20 along bank 7's read band. Holding the
read bands back from global placement (route-4) fixed the worst setup paths of route-3, but its detailed
route ended with 1,094 more violations in sign-off's count, and its clock tree came out 0.32 ns later on
the mean, with hold broken at every corner and the port-register skew at 0.893 ns. Since routing is the check that every other open item follows from, the
change stays out of the flow until a floorplan leaves the router room for it. With the route-repair stage
on top (route-4r in ``held_route.rst``) hold passes at every corner and setup misses by 0.130 ns on one
SRAM path (an estimate), at 6,452 violations; the port-register skew stays at 0.892 ns.

Where route-3's overflow lies
-----------------------------

The congestion report of route-3's global route (``5_1_congestion.rpt``) lists 5,131 gcells with 5,959
units of overflow. Of these, 4,606 units lie on gcells with no capacity at all, over the macros, where each
wire counts one unit for each gcell that it crosses::

    capacity:0 usage:1 overflow:1
    bbox = (1014.3000, 1145.4000) - (1021.2000, 1152.3000)

They come from 281 nets. The channels themselves overflow by 1,353 units, 443 of them in the north strip
over the middle column. 209 nets have pins on both sides of the middle column (west of x = 869 um and
east of x = 1,546 um), and 78 of them make 3,495 of the units over the macros. Most of those 78 run between
the two inner lane channels at the height of the top macro row (y = 950 to 1,250 um), straight over bank 6.

Those nets belong to the lanes east of the middle column. Each of the 20 lanes of slices 0 to 3 and 6 has 38
to 86 cells west of the middle column (1,129 cells in all), and no lane of slices 4, 5 and 7 has a cell east
of it. In lane 0 of slice 0 they are the region test: the interval compares, ``region_read``,
``region_calc`` and ``region_hits``, placed in the west lane channel beside the mask unit and the register
bank, which source the intervals and the span. The lane's own datapath stays in the east channel, so each of
these lanes carries three to four nets across the field::

    g_slice[0].u_slice/g_lane[0].u_lane/region_calc[0]_reg   sky130_fd_sc_hd__sdfxtp_1  (828, 1199) um
    g_slice[0].u_slice/g_lane[0].u_lane/_791_                sky130_fd_sc_hd__and2_0    (831, 1172) um

Moving the region test to its lane would not remove the crossing, since its inputs (the slice's interval and
span registers, about 50 bits) would then cross instead of its three or four outputs.

More rip-up rounds (grt-22, grt-23)
-----------------------------------

The global route stops after five rip-up rounds (``-congestion_iterations 5``). Grt-22 and grt-23 gave it
the router's default 50, on the trees of route-3 and route-4, at 7 threads, from a scratch copy of the
flow of 5d7210d. The extra rounds moved more wiring over the macros and made every figure worse:

=======================================  ==========  ==========  ==========
                                         route-3     grt-22      grt-23
=======================================  ==========  ==========  ==========
tree                                     route-3     route-3     route-4
rip-up rounds                            5           50          50
overflow                                 6,059       8,488       7,805
overflow met1 / met2 / met3 / met4       3,332 /     4,358 /     3,167 /
                                         1,544 /     3,179 /     3,407 /
                                         997 / 186   749 / 202   861 / 370
units over the macros                    4,606       7,674       6,889
wirelength at global route               3.28 m      3.83 m      3.81 m
setup WNS after global route             -0.960 ns   -1.819 ns   -2.001 ns
hold WNS after global route (fast)       -0.023 ns   -0.670 ns   -0.617 ns
clk mean latency at ss (estimate)        2.905 ns    3.519 ns    3.713 ns
global route run time                    39 s        16 min      17 min
=======================================  ==========  ==========  ==========

Routability-driven placement (grt-24, grt-25)
---------------------------------------------

``global_placement -routability_driven`` inflates cells where its congestion estimate overflows. Grt-24
added it to the timing-driven placement of 5d7210d, and grt-25 to grt-21's (read bands held back), each at
5 threads. The estimate counted 70% of its tiles overflowed and reverted to its snapshot at every
iteration::

    [INFO GPL-0042] Number of overflowed tiles: 52832 (69.68%)
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

A third run with the global router's estimate (``-routability_use_grt``) raised the target density to 0.87
and then stopped in legalization during the timing-driven repair (signal 8 in
``dpl::Opendp::pointOffMacro``). Neither finished run helps:

=======================================  ==========  ==========  ==========
                                         route-3     grt-24      grt-25
=======================================  ==========  ==========  ==========
read bands held back                     no          no          yes
setup WNS after the tree                 +0.064 ns   -1.644 ns   +0.404 ns
overflow                                 6,059       8,927       8,299
overflow met1 / met2 / met3 / met4       3,332 /     3,081 /     2,840 /
                                         1,544 /     3,591 /     3,620 /
                                         997 / 186   1,351 / 904 1,314 / 525
units over the macros                    4,606       7,140       6,488
wirelength at global route               3.28 m      3.47 m      3.43 m
setup WNS after global route             -0.960 ns   -2.305 ns   -1.952 ns
=======================================  ==========  ==========  ==========

The north strip held to a lower density (grt-26)
------------------------------------------------

Route-3's router left 2,250 of its 5,493 violations in the north strip between x = 500 and 1,500 um, most
of them met1 shorts and spacing at the pins of the register bank, the mask unit and the ingest. Grt-26
takes grt-21's flow and adds a partial placement blockage of 75% over the north strip above the middle
column during global placement, so that the strip's cells there fill about 45% of it instead of the
target's 58 to 63%. The strip's cell area over the middle column fell from 52,117 um2 (63.5%) in route-3 to
40,083 um2 (48.9%), and setup after the tree was +0.124 ns. The cells it pushed out went west along the
strip and into the channel beside the mask RAM, and the wiring followed them over the mask RAM:

=======================================  ==========  ==========
                                         route-3     grt-26
=======================================  ==========  ==========
overflow                                 6,059       13,521
overflow met1 / met2 / met3 / met4       3,332 /     4,957 /
                                         1,544 /     5,882 /
                                         997 / 186   1,808 / 874
units over the macros                    4,606       10,995
wirelength at global route               3.28 m      3.45 m
setup WNS after global route             -0.960 ns   -0.709 ns
=======================================  ==========  ==========

Its worst gcells lie over the mask RAM (818 units of vertical overflow between x = 0 and 250 um and
y = 1,200 and 1,350 um) and in the strip above it (519 units between x = 500 and 750 um), where route-3 had
few.

Outcome of grt-22 to grt-26
---------------------------

None of these five is taken up. Each moved the overflow elsewhere rather than removing it: the wiring that
the middle column cannot carry ends over a macro whichever way the cells are spread, and more rip-up rounds
only laid more of it there.

More rounds of detailed routing (route-3, rounds 9 and on)
----------------------------------------------------------

The build stops the detailed router after round 8 (``ROUTE_ITERATIONS=8``), when route-3's count was still
falling by about a tenth a round. Route-3's global route was routed again at 14 threads with
``ROUTE_ITERATIONS=16`` in a scratch copy of the flow of 5d7210d. Rounds 0 to 8 gave route-3's counts
exactly (65,961 to 5,493), so the router repeats itself at a fixed thread count. Round 9 ended at 4,779, 13%
fewer, but took 30 min against 11 to 12 for rounds 6 to 8, most of it on one thread while one region was
rerouted::

    Completing 50% with 5292 violations.
        elapsed time = 00:05:08, memory = 5018.42 (MB).
    Completing 60% with 4867 violations.
        elapsed time = 00:17:14, memory = 4344.71 (MB).
    [INFO DRT-0199]   Number of violations = 4779.
    [INFO DRT-0267] cpu time = 01:38:47, elapsed time = 00:30:27

The run was stopped in round 10, since the seven rounds left would have run past the session, and the
database of a detailed route is written only at its end. At that rate, rounds 9 to 16 would take some four
hours and, falling by a tenth a round, end near 2,500 violations: more rounds shorten the list but do not
close routing.

Half the tracks of met1 and met2 for global routing (grt-27)
------------------------------------------------------------

Route-3's router left 4,334 of its 5,493 violations on met1 and met2, while global routing had used 43% of
met3 and 38% of met4. Grt-27 holds back more of the lower layers in global routing (adjustments of 0.6, 0.45,
0.2 and 0.15 on met1 to met4, against 0.3, 0.2, 0.1 and 0.1), so that more wiring would go up, on route-3's
tree at 14 threads, and went on into detailed routing. With less room on met1 and met2 the global router
laid more of the crossing wiring over the macros instead, and the detailed router started from a worse
position and stayed there:

=======================================  ====================  ====================
                                         route-3               grt-27
=======================================  ====================  ====================
overflow                                 6,059                 36,870
overflow met1 / met2 / met3 / met4       3,332 / 1,544 /       19,395 / 8,842 /
                                         997 / 186             6,901 / 1,732
units over the macros                    4,606                 18,974
wirelength at global route               3.28 m                3.42 m
setup WNS after global route             -0.960 ns             -1.169 ns
router count after rounds 0 to 3         65,961, 44,419,       84,276, 53,982,
                                         40,204, 16,038        51,660, 35,030
=======================================  ====================  ====================

The run was stopped after round 3, at more than twice route-3's count. The adjustments stay at 0.3, 0.2,
0.1 and 0.1.

The mask RAM in the north-east corner (grt-28)
----------------------------------------------

Since the region test follows the mask unit, grt-28 swapped the mask RAM and bank 0: the mask RAM in the
north-east corner in R0 (its write corner facing the east lane channel), bank 0 in the north-west corner in
MY (its lanes in the west channel), so that 16 lanes sit on each side. It ran from the floorplan at 14
threads in a scratch worktree of 9477b7d and was worse on every figure:

=======================================  ==========  ==========
                                         route-3     grt-28
=======================================  ==========  ==========
setup WNS after the tree                 +0.064 ns   -8.580 ns
slew violations after the tree           37          649
overflow                                 6,059       19,594
overflow met1 / met2 / met3 / met4       3,332 /     10,492 /
                                         1,544 /     5,320 /
                                         997 / 186   3,424 / 358
units over the macros                    4,606       14,977
wirelength at global route               3.28 m      3.79 m
setup WNS after global route             -0.960 ns   -14.667 ns
=======================================  ==========  ==========

Its worst paths end in lane 3 of slice 1, which placement spread towards the mask unit::

    -8.580 g_slice[1].u_slice/g_lane[3].u_lane/captured[7]_reg -> g_slice[1].u_slice/g_lane[3].u_lane/result[5]_reg

Bank 0 in the west also splits the readout's first pair (slices 0 and 1) across the middle column. The
mask RAM stays in the north-west corner.
