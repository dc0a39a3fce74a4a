Route-6s: wires inside the SRAMs
================================

The kit's KLayout deck, run on route-6r's GDS cut round the SRAMs with pin shapes counted as metal, finds
faults that sign-off's drc does not show, since that check takes the kit's macros as black boxes. Route-6r
was rebuilt for this record with ``make final THREADS=14`` in a scratch worktree of e12d550, and its flow
figures equal route-6r's (setup +0.051 ns, fast hold +0.053 ns).

Cause
-----

At (1274.865, 1207.508) um, inside bank 6's SRAM, a router via1 (VIA_M1M2_PR) overlaps one of the macro's
own via1 cuts, and the two merge into one cut that is not a rectangle (via.1a)::

    VIA_M1M2_PR                    (1274.815, 1207.435; 1274.965, 1207.585)
    sky130_fd_bd_sram cell via1    (1274.765, 1207.430; 1274.915, 1207.580)

At (1551.530, 749.635) um, inside bank 3's SRAM, a router via3 stands 0.16 um from a via3 of the macro's
supply ring (via3.2). Both wires belong to nets that the detailed route leaves across an SRAM's
obstructions, which cover met1 and met2 over the whole macro and most of met3 and met4. The global route
still sends some nets across, as part of its 5,495 units of overflow, and the router's unresolved
violations then lie inside the macro, where the GDS joins the wire to the macro's inner metal. The same
joining counts the macro's met1 into a net's antenna area: ``g_slice[3].u_slice/net13539``, which crosses
bank 3's SRAM from ``place13539`` to ``place13538``, is one of the 67 nets across an SRAM in route-6r.

Every input pin of the run-time SRAM LEF (59 pins) has an ANTENNAGATEAREA of 0.06, and every
signal input of the kit's cell LEF has its own, so check_antennas sees each gate. What it does not see is
the macro's metal that the GDS adds to a net through such a fault.

Fix
---

``flow/held_route.py`` now also releases every held net with a shape closer to an SRAM obstruction, on
the same layer, than that layer's spacing, and routes it again with the listed nets. The route-repair
stage and the ECO both use it. In route-6s's route-repair stage it released 65 nets, and after its
20 rounds 55 of the routed nets still crossed an SRAM: the checkpoint's global routes, which the held
route keeps, still run across the macros, and no layer from met1 to met4 is free there.

``make checks`` now runs ``macro-drc`` (``scripts/macro_drc.py``), which runs the kit's deck (back end and
grid) on the final GDS cut to the nine SRAM outlines and 2 um round them, with pin and fill shapes counted
as metal, and counts the markers inside the outlines. Markers on the cut's edge lie outside them. On
route-6r it finds both of the faults above at the places given, so it fails there.

Results
-------

Route-6s is route-6r's detailed route (the same database, since every stage before the route-repair
stage is unchanged) through the new route-repair stage, built with ``make final THREADS=14``.

==========================================  ============  ============
                                            route-6r      route-6s
==========================================  ============  ============
nets across an SRAM obstruction             67            55
shapes in them, met1 / met2 / met3 / met4   796 / 710 /   813 / 717 /
                                            328 / 168     168 / 34
macro-drc markers inside the outlines       2,313         2,060
via.1a, non-rectangular via1 cut            1             4
via.1a_a, via1 narrower than 0.15 um        0             7
via.2, via1 spacing                         27            26
via3.2, via3 spacing                        1             0
m1.2, met1 spacing                          1,440         1,198
m2.2, met2 spacing                          502           575
m3.2 / m4.2, met3 / met4 spacing            118 / 83      86 / 9
setup WNS, flow extraction                  +0.051 ns     +0.043 ns
hold WNS, fast corner, flow extraction      +0.053 ns     +0.059 ns
==========================================  ============  ============

The faults named above are gone, and ``net13539`` no longer crosses an SRAM, but new via1 faults stand at
(1246.888, 1062.605), (1138.485, 1157.940), (541.247, 1256.110) and (1186.985, 1280.535) um. The markers
follow the nets that cross, and their number follows the overflow that the plan's floorplan leaves over
the middle column, which stays open under the rule of three attempts (``route6.rst``, ``route5.rst``).
macro-drc therefore fails on route-6s and is listed in ``signoff/pending``.

Not measured: the antenna ratio on the GDS with the macros' metal and gates, which no check of the project
computes. Sign-off's antenna check (check_antennas on the routed wires) is in the sign-off table below.

Sign-off
--------

Route-6s's whole run is ``make signoff-run SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` (19 min), and eco-11's,
made by ``make eco THREADS=10`` from route-6s, is ``make eco-signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` (15 min). Both give SIGNOFF OPEN (not signed off). Route-6r's and eco-10's figures
are from ``route6.rst``; macro-drc was not run on eco-10, whose database was not built again.

==========================================  ============  ============  ============  ============
                                            route-6r      route-6s      eco-10        eco-11
==========================================  ============  ============  ============  ============
checks passing                              24            24            24            25
setup WNS, ss_100C_1v60                     -0.209 ns     -0.213 ns     +0.029 ns     +0.031 ns
hold WNS, ff_n40C_1v95                      +0.066 ns     +0.049 ns     +0.064 ns     +0.051 ns
clk port spread in shift (1.2 ns)           1.193 ns      1.190 ns      1.204 ns      1.202 ns
router violations in sign-off's count       3,975         3,211         8,840         8,535
antenna nets                                531           539           513           521
DRC rules failing                           11 of 14      10 of 13      15 of 18      13 of 16
LVS shorts                                  58            58            70            67
places where a wire touches SRAM metal      9,782         9,317         19,489        19,468
macro-drc markers inside the outlines       2,313         2,060         not run       4,616
nets across an SRAM obstruction             67            55            not counted   82
==========================================  ============  ============  ============  ============

The ECO's held route releases the base's 55 nets across an SRAM with its own 281 and the 481 over its
changed cells, and 82 of the 817 cross an SRAM after its 20 rounds. Its macro-drc markers include via.1a at
6 places. The ``shift`` clk spread stays open on eco-11 by 2 ps.
Neither ``g_slice[3].u_slice/net13539`` nor ``u_regs/hold_threshold[6]``, the two nets whose antenna area
took in the macros' metal on the earlier GDS, crosses an SRAM on route-6s or eco-11; their ratios on the GDS
were not measured.
