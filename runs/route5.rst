Scan chains by region and slices held to their channels
========================================================

Route-3's overflow lies over the middle macro column, on gcells with no capacity, and comes from nets that
join the two inner lane channels (``grt_trials.rst``). Two sources of such nets were taken up: the scan
links, which the flow stitched along bands that run across the whole die, and the cells of the east slices
that global placement draws into the west channel. Each change ran from the floorplan in a scratch worktree
of 4b0429b, with the synthesis of the base, to global route. Setup is at ss_100C_1v60 and hold at
ff_n40C_1v95, with the flow's SDC and estimated parasitics. Paths through an SRAM rest on its typical-only
Liberty and are estimates.

Scan chains by region (grt-29)
------------------------------

The flow stitched each chain along a serpentine of 50 um bands across the full width of the die, right after
global placement. Within a band the order jumps from the west lane channel to the east one over a middle
macro, and from the pin channels into a lane channel over an outer macro. On route-3's placed database the
clk chains hold 35 links that cross a macro whichever way they turn, and 25 that join the two sides of the
middle column.

In grt-29 the die is cut into five parts at the edges of the macro columns. The order runs down the outer
west channel, up the west part, down the row channels over the middle column, up the east part and down the
outer east channel, and within each part the bands alternate east and west, counting only the bands that
hold flops. The chains are also stitched later, once the read capture registers sit in their bands, so
that the order sees where each flop ends. On the same route-3 positions this order leaves 2 links that
cross a macro and none that joins the two sides, and the clk links shorten from 122.5 mm to 102.6 mm.
The floorplan check passes on grt-29's placed database (8 chains, 744 flops on each clk chain and 668 on
the hclk one), and ``tests/scan_shift.py`` passes on its netlist after the tree (5,876 flops in 8 chains).

=======================================  ==========  ==========
                                         route-3     grt-29
=======================================  ==========  ==========
setup WNS after the tree                 +0.064 ns   -0.161 ns
hold WNS after the tree (fast)           +0.051 ns   +0.051 ns
overflow                                 6,059       5,243
overflow met1 / met2 / met3 / met4       3,332 /     2,778 /
                                         1,544 /     1,441 /
                                         997 / 186   830 / 194
units over the macros                    4,606       4,018
units in the channels                    1,353       1,138
global-route demand                      358,274     350,864
setup WNS / TNS after global route       -0.960 ns / -1.670 ns /
                                         -20.6 ns    -20.3 ns
hold WNS after global route (fast)       -0.023 ns   +0.001 ns
=======================================  ==========  ==========

Over the middle column the zero-capacity overflow fell from 4,144 to 3,597 units, and the channel overflow
there from 1,061 to 844.

East slices held to their channels (grt-30 to grt-32)
-----------------------------------------------------

After the timing-driven global placement of route-3, 2,253 cells of slices lie beyond the middle column from
the channel that their bank's write corner faces: about 330 in each of slices 0 to 3 and 6 (their row tests
and broadcast registers), lane 3 of slice 5 (422 cells) and 98 cells of slice 4. Each trial moved these
cells across, apart from the drivers of a bank's port-1 address and select, and then placed them in one of
three ways. All three carry grt-29's scan order.

* Grt-30 put each moved cell in the middle of its target channel at its own height and left the spreading to
  legalization.
* Grt-31 shifted each cell by the distance between the two channels and ran a second global placement from
  there (``-skip_initial_place``). An incremental placement (``-incremental``) does nothing here, since
  every cell is placed (GPL-0156).
* Grt-32 shifted the cells in the same way and held them fixed (FIRM) during the second placement, so that
  the others made room around them.

=======================================  ==========  ==========  ==========  ==========
                                         grt-29      grt-30      grt-31      grt-32
=======================================  ==========  ==========  ==========  ==========
repair buffers after placement           223         767         313         347
HPWL added by legalization               4%          16%         4%          4%
overflow                                 5,243       248,554     10,039      17,762
setup WNS after global route             -1.670 ns   -24.565 ns  -2.560 ns   -1.492 ns
hold WNS after global route (fast)       +0.001 ns   -0.145 ns   -0.097 ns   +0.028 ns
=======================================  ==========  ==========  ==========  ==========

In grt-31 the second placement drew the cells back: slices 0 to 3 and 6 again had 315 to 335 cells west of
the middle column. In grt-32 slices 0 to 3 stayed east, but 1,657 of slice 6's 2,480 cells went west,
so that bank 6's write bus crossed the middle column instead. The placed cell area per region explains it.
In grt-29 the east channel beside the top macro row holds 56,522 um2 and the west one 60,192 um2, and
in grt-32 57,056 and 59,069 um2. The five east slices (about 23,500 um2 each) and the readout
(52,479 um2) do not fit in the east channel at the placement density, while the west channel holds three
slices, the register bank (51,726 um2) and the mask unit (50,058 um2). Placement balances the two channels
by putting about a seventh of every east slice in the west channel.

Write corners spread over the junctions (grt-33)
------------------------------------------------

In route-3 the write corners of banks 0, 1, 3 and 6 meet where the pin channel between rows 1 and 2 joins the
east lane channel, and the six read bands of rows 0 and 1 all lie in the pin channel between them. Grt-33
turned the row-1 banks so that they write at their south corners and read on their north edge (bank 7 and
bank 3 MY, bank 1 R0) and made the two pin channels 43 and 42 um deep instead of 55 and 30, so that each
holds three read bands and each east junction two write corners. The grid check passed at those depths.
Everything else is grt-29's flow, run at one thread.

=======================================  ==========  ==========
                                         grt-29      grt-33
=======================================  ==========  ==========
setup WNS after the tree                 -0.161 ns   -3.043 ns
slew violations after the tree           86          180
overflow                                 5,243       8,015
units over the macros (middle column)    4,018       6,238
                                         (3,597)     (4,059)
units over the west column's macros      380         1,943
setup WNS after global route             -1.670 ns   -4.430 ns
hold WNS after global route (fast)       +0.001 ns   -0.078 ns
=======================================  ==========  ==========

The overflow moved onto the mask RAM and bank 7, where the west lanes now run between a read band in the
upper pin channel and a write corner in the lower one, and over bank 3. Grt-33 is dropped.

Route-5
-------

Route-5 is grt-29's database through antenna repair and nine rounds of detailed routing at 14 threads
(``ROUTE_ITERATIONS=8``, 1 h 10 min for the stage) and the finish stage, which starts from the detailed
route as in the release run. The router's count fell faster than route-3's from round 2 on:

=======  ==========  ==========
round    route-3     route-5
=======  ==========  ==========
0        65,961      64,024
1        44,419      41,028
2        40,204      38,629
3        16,038      14,891
4        9,930       8,293
5        8,140       5,875
6        6,959       4,909
7        6,108       4,245
8        5,493       3,772
=======  ==========  ==========

``signoff run signoff/gladstone_pme.toml --only routing,slack,clocks -j 13`` on route-5's database, beside
the release run's whole sign-off run of route-3:

=======================================  ====================  ====================
sign-off                                 route-3 (release)     route-5
=======================================  ====================  ====================
router rule violations                   5,329                 3,623
met1 / met2 / met3 / met4 shorts         2,115 / 1,258 /       1,494 / 747 /
                                         529 / not kept        331 / 165
setup WNS, func, ss_100C_1v60            -2.949 ns, 46         -2.531 ns, 43
                                         endpoints             endpoints
hold WNS, func                           -0.015 ns at          -0.003 ns at
                                         ff_n40C_1v95, 9       tt_025C_1v80, 1
                                         endpoints             endpoint; ss and ff
                                                               pass
clk port-register skew, func, ss         0.513 ns              0.515 ns
clock-pin slew, tt_025C_1v80             170.75 ps on 14 pins  174.54 ps on 5 pins
=======================================  ====================  ====================

The worst setup path is route-3's, from slice 1's sweep factor to lane 2 of that slice::

    -2.5311 g_slice[1].u_slice/sweep_decay[0]_reg/Q -> g_slice[1].u_slice/g_lane[2].u_lane/result[2]_reg/D

The one hold miss is a scan link into slice 6 (``u_regs/u_core/cfg_ratio[5]_reg`` to
``g_slice[6].u_slice/g_lane[2].u_lane/captured[0]_reg/SCD``), by 3.4 ps at tt_025C_1v80. Of the 3,623
violations, 2,124 lie over the middle column (x = 869 to 1,546 um), 1,351 of them at the height of bank 6,
where wires cross the macro, and most of the rest along the pin channels and the north strip beside it.

Whole sign-off of route-5
-------------------------

With route-5's views in place, ``signoff run signoff/gladstone_pme.toml -j 2`` in the worktree at dd4bb78
gave SIGNOFF FAIL (not signed off), 58 min::

    SIGNOFF FAIL gladstone_pme (not signed off): 23 passed; failed: record; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, levels, faults

Rebuilt passes on the new views, and record failed on the release's figures in ``signoff.csv``::

    fail setup_slack_ns: -2.5311, recorded as -2.949 (within 0.267)
    fail wire_length_um: 2.513e+06, recorded as 2.5732e+06 (within 5.15e+04)
    fail excepted_endpoints: 5412, recorded as 5372 (within 0.02)

``signoff run --only routing,slack,exceptions,constrained --record -j 2`` then wrote route-5's figures
to ``signoff.csv``. Beside the release run's whole sign-off of route-3:

=======================================  ====================  ====================
whole sign-off                           route-3 (release)     route-5
=======================================  ====================  ====================
antenna                                  203 nets              193 nets
DRC rules failing, m1.2 / m2.2           9 of 12, 2,015 / 571  9 of 12, 867 / 532
LVS shorts                               91                    82
wire touching an SRAM's inner metal      11,610 places         4,805 places
slew over 0.75 ns, ss_100C_1v60          3,622 pins            3,392 pins
capacitance over the limit, ss           33 pins               36 pins
static IR drop, worst rail               0.43% (estimate)      0.44% (estimate)
power                                    182.1 mW (estimate)   181.7 mW (estimate)
clk insertion, routed-stage check        3.529 ns at most      3.672 ns at most
=======================================  ====================  ====================

The three pins more over their capacitance limit are two of bank 0's ``dout1`` bits (up to 179.9 fF
against 27.56), which reach their capture registers round the violations, and one lane gate; the worst
antenna ratio at a cell is on the same net, bank 0's ``dout1[6]``, at 8,350 against 400 on met3.
``make checks`` on route-5 passes (scan shift through 5,876 flops in 8 chains, the four-state run, the
mutant proofs and the routed-stage check), with the two open items of the release: 361 drivers without
full parasitics and clk insertion at 3.672 ns at most.

The ECO on route-5
------------------

``make eco THREADS=14 ROUTE_ITERATIONS=8`` ran on route-5's final database from 03:53 UTC. Its first part
did what it did on route-3: 67 display pins and their port buffers moved, 75 cells added, 69 resized and 66
moved, 281 nets to reroute, and every moved port within the ECO's budgets after global route (acquisition
inputs +1.820 ns, ``acq_ready`` +4.631 ns, ``disp_ready`` +0.398 ns, display outputs +3.671 ns at
ss_100C_1v60). Its detailed route of the whole database then stopped twice on a pin that the ECO had not
touched::

    [ERROR DRT-1231] Pin g_slice\[2\].u_slice/sweep_decay\[2\]_reg/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_regs/u_core/cfg_min_records\[4\]_reg/RESET_B does not have access point

the first in round 0, the second in round 7 of the rerun, after 37,141, 35,582, 34,658, 31,890, 30,039,
28,613 and 27,607 violations. Each rerun takes the named net's wires off and routes again in the same
session, and the third route began at 49,045 violations, since the router keeps its state, as in the
release run (``release.rst``). It was stopped in its round 3 at 05:39 UTC, after 44,532 and 44,220, since
it could not end near the release's ECO and leave time for the ECO's views and sign-off. The ECO revision
therefore stays the release's, and the fix named there, a rerun in a session of its own, is still to be
made.

Base views and their port timing
--------------------------------

``make views REVISION=base`` with ``OPEN_DRIVERS=361`` built every view of route-5's database (one thread);
each Liberty log says ``TRIAL ONLY, 361 drivers without full parasitics``, the same count as the release
database's. The LEF and the three Liberty files were copied to ``views/base`` by ``make views-copy
REVISION=base ACCEPT_OPEN=1``, and the whole sign-off run below passes rebuilt on them.

The port timing was compared at the release's seven ports, as in ``release.rst``, with an own OpenSTA
session (not part of the flow) on the views' netlist, their SPEF of each corner and the ``func`` SDC with
propagated clocks. The STA figure is the setup requirement at an input port (the period less the
uncertainty, the slack and the port's arrival) and the data arrival at an output port from the launching
edge. The Liberty's is the larger of rise and fall, interpolated at 10 fF for outputs.

================  ==============  ==============  ==============  ==============
port              figure          ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
                                  Liberty / STA   Liberty / STA   Liberty / STA
================  ==============  ==============  ==============  ==============
acq_valid         setup           1.059 / 0.997   0.369 / 0.326   0.197 / 0.167
disp_ready        setup           2.639 / 2.680   1.092 / 1.106   0.557 / 0.556
ahb_haddr[3]      setup           5.414 / 5.719   2.580 / 2.731   1.470 / 1.570
acq_ready         clk to out      4.167 / 4.783   2.269 / 2.601   1.472 / 1.687
disp_valid        clk to out      4.392 / 5.017   2.436 / 2.775   1.556 / 1.777
ahb_hreadyout     clk to out      3.636 / 3.999   2.006 / 2.204   1.287 / 1.413
ahb_hrdata[3]     clk to out      4.150 / 4.539   2.231 / 2.441   1.409 / 1.542
================  ==============  ==============  ==============  ==============

The clock-to-output arcs are 0.13 to 0.63 ns shorter than the STA figures, the ``hclk`` input setup arc
0.10 to 0.31 ns shorter, and the two ``clk`` input setup arcs lie within 0.062 ns of them. The same session without the SDC's derates and without its driving cell on the
inputs, as the views are written, gives every setup figure of the Liberty to the picosecond and
clock-to-output within 0.036 ns of it at every corner, so the difference is again the 5% derate and the
``sky130_fd_sc_hd__buf_2`` that the SDC puts on every input, ``clk`` and ``hclk`` among them. The seven
paths pass no SRAM.

Rebuild from a clean clone
--------------------------

``make final THREADS=14`` in a clean clone of cd4a01f, whose only flow change from route-5's worktree is the
``global_connect`` that the placement gate needs, gave the same tree summary and the same global-route table
as route-5, and the same router counts in all nine rounds, from 64,024 to 3,772. Its final summary and its final DEF
equal route-5's to the byte, so the committed views of route-5 are those that ``make`` builds.

Rebuild on a new machine
------------------------

On 2026-12-22 the build cache was empty on a new machine of the same kind. ``make final THREADS=14`` in the
main checkout at 4657e18 (the flow of cd4a01f) ran from 14:41 to 15:32 UTC: the same global-route table
(5,243 units of overflow) and the same router counts in all nine rounds (64,024 to 3,772). The base views
that ``OPEN_DRIVERS=361 make views-lef views-lib`` then wrote equal the committed ``views/base`` to the byte.

The whole sign-off run on that database, ``make signoff-run SIGNOFF_JOBS=2`` (``signoff run
signoff/gladstone_pme.toml -j 2``, 40 min, beside the ECO's 14-thread route), gives::

    SIGNOFF OPEN gladstone_pme (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, levels, faults

Its figures are route-5's: 3,623 router violations, setup -2.531 ns at ss_100C_1v60, hold -0.003 ns at
tt_025C_1v80, port skew 0.515 ns, clock-pin slew 174.54 ps, IR drop 7.85 mV (0.44%, estimate). Record now
passes (22 of 22), since ``runs/signoff.csv`` holds route-5's figures. ``make checks`` after it: 0 failed
(scan shift, the four-state run, the mutant proofs and the routed-stage check).

Where route-5's violations lie
------------------------------

Sign-off's list of route-5's 3,623 routing violations (``signoff run --only routing`` on 4657e18's rebuild),
counted by the macro column and channel that each lies in, from north to south:

============  ========  ========  ========  ========  ========
band          column 0  west      column 1  east      column 2
                        channel             channel
============  ========  ========  ========  ========  ========
north strip   253       256       861       0         0
macro row 2   163       339       1,046     57        0
rows 1-2      1         0         223       32        0
macro row 1   0         62        152       119       0
rows 0-1      0         0         0         0         0
macro row 0   0         0         59        0         0
south         0         0         0         0         0
============  ========  ========  ========  ========  ========

Close to nine in ten (3,142) lie in the north-west half of the field: over bank 6 and the mask RAM, in
the west channel beside them, and in the north strip west of the east channel. The north strip over
column 2 holds the readout at 62 to 68% of the strip's area in every 200 um of its length, as dense as the
rest of the strip (47 to 66%), and has none. Of the 6.3 mm of wire laid over bank 6, 3.9 mm belong to nets
of slice 0's and slice 1's lanes whose cells placement put in the west channel, several of them running
straight across the macro (683 um). The north strip over columns 0 and 1 holds the register bank, the mask
unit, the scheduler and ingest. Of its 1,370 violations west of the east channel, 1,029 name a net of the
mask counters or the register bank (``u_mask/u_count``, ``u_regs``, ``cfg_*``, ``cnt_*``).

The routed wiring that runs east-west within the middle column's width, taken from route-5's final DEF,
against the tracks of each channel:

=======================  ==========  ==============  ==============
channel over column 1    height      met1 used       met3 used
=======================  ==========  ==============  ==============
north strip              130.5 um    114 mm (43%)    96 mm (74%)
pin channel rows 1-2     32.0 um     53 mm (82%)     22 mm (67%)
pin channel rows 0-1     52.7 um     67 mm (63%)     41 mm (77%)
south channel            25.9 um     23 mm (44%)     9 mm (35%)
=======================  ==========  ==============  ==============

The pin channel between rows 0 and 1 carries as much per track and has no violation, so the load of a
channel alone does not decide where they fall. Only 199 nets of the routed database have pins on both
sides of the middle column, since repair buffers split the long ones.

A wider east channel (grt-34)
-----------------------------

Route-5's placement leaves 334 to 376 cells of each east slice (0 to 3 and 6) in the west channel, among
them their broadcast registers, whose outputs then cross the middle column to the lanes. Grt-34 gave the
east channel the room for them: the inner channels 140 and 188 um wide instead of 164 each
(``column_channels`` 20, 140, 188, 20), the middle column 24 um further west, and everything else route-5's
flow, from the floorplan at 14 threads in a scratch worktree of defb4d1.

=======================================  ==========  ==========
                                         route-5     grt-34
=======================================  ==========  ==========
cells of slices 0 to 3 in the west       334 to 362  198 to 221
setup WNS after the tree                 -0.161 ns   -1.535 ns
slew violations after the tree           86          140
overflow                                 5,243       9,106
over bank 6 / bank 3                     2,164 /     3,421 /
                                         1,079       2,128
over the mask RAM                        307         833
wirelength at global route               3.22 m      3.43 m
setup WNS after global route             -1.670 ns   -2.515 ns
hold WNS after global route (fast)       +0.001 ns   -0.173 ns
=======================================  ==========  ==========

The overflow over each macro adds up the congestion report's gcells there (the report's gcells add up to
5,156 units on route-5 and 8,981 on grt-34). The east slices kept more of their cells, but the overflow over the middle column's
banks and the mask RAM grew, and the wires grew by a sixteenth. Grt-34 is dropped.

Outcome
-------

The scan order of grt-29 goes into the flow (``flow/scan.tcl``, ``flow/place.tcl``), and route-5 replaces
route-3 as the base database, with its views committed, and the ECO made from it is eco-6
(``eco5.rst``). Holding the slices to their channels is dropped: with 20 lanes east of the
middle column and 12 west of it, the east channel cannot hold them all, and placement balances the two
channels by putting part of every east slice in the west one. The overflow of route-5 (5,243 units) still
stops routing from closing, and what remains follows from the crossing wiring over the middle column
(``grt_trials.rst``). A wider east channel (grt-34) keeps more of the east slices there but lays
more wiring over the middle column's banks. Close to nine in ten of route-5's violations lie in the north-west
half of the field, where the north strip holds the register bank, the mask unit, the scheduler and ingest.
