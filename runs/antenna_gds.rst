Antenna ratios on the GDS
=========================

Sign-off's antenna check runs check_antennas on the routed database. There an SRAM is an abstract with a
gate area of 0.06 um2 on each input pin, and each net is judged on its own wires. The GDS holds more: the
macros' inner metal and gates, and every shape that the router's unresolved violations join to another
net's. ``make checks`` now measures the ratio on the GDS as well (``gds-antenna``).

Measure
-------

``scripts/gds_antenna.py`` reads the final GDS with KLayout's hierarchical net extraction. Pin and fill
shapes count as metal. For each metal from li1 to met5, in the order of manufacture, it joins poly, licon,
li1, mcon and the vias and metals up to that metal into islands. It then takes every island that reaches a
gate (poly over diffusion) and compares the metal's side area (perimeter times the technology LEF's
THICKNESS) over the gate area with that layer's ANTENNADIFFSIDEAREARATIO. The cut on top of the metal is
compared with the cut layer's ANTENNADIFFAREARATIO. A driver's or a diode's diffusion counts only on the
island that it joins at that step. Nets and pins are named from the database's pin shapes
(``scripts/antenna_pins.py``). One revision takes 6 to 10 minutes.

On route-6s the measure agrees with sign-off's check where both see the same metal. The two count the same
ratio on ``g_slice[4].u_slice/hold_word[23]`` at ``_328_/A1`` (10,605.1 here, 10,605.08 in sign-off's
report), and each of the 487 nets that it finds over the limit is among sign-off's 539. Of the 52 others, 34
are nets into the SRAMs, whose real gates are larger than the abstract's 0.06 um2 (``u_mask/u_sram/u_macro/csb0``
at 10,743.73 in sign-off). The other 18 end on standard-cell pins, at 409 to 3,850 in sign-off; why they pass
on the GDS was not traced.

On the databases of e12d550, rebuilt for this record in a scratch worktree (route-6r, and eco-10 by ``make eco
THREADS=14``, 272 changed cells as recorded for eco-10), it finds both nets that check_antennas passes on the
same databases::

    met1  side  536.4  400.0  0.2475  0.0000  132.751  g_slice[3].u_slice/net13539  g_slice[3].u_slice/place13538/A
    met1  side 1472.4  400.0  0.2475  0.0000  364.416  u_regs/hold_threshold[6]     u_regs/u_core/_0796_/A

The columns are layer, kind, ratio, limit, gate area (um2), diffusion area (um2) and side area (um2). The
report that named these nets gave 551 and 1,530. The gap of 3 to 4% was not traced.

=========================================  ==========  ==========  ==========  ==========
                                           route-6r    eco-10      route-6s    eco-11
=========================================  ==========  ==========  ==========  ==========
islands over the limit                     500         459         499         456
nets                                       488         449         487         446
on met1 / met2 / met3 / met4               6 / 31 /    8 / 31 /    5 / 31 /    7 / 32 /
                                           388 / 75    346 / 74    388 / 75    343 / 74
nets that check_antennas passes            1           4           0           3
worst ratio / limit, met3                  6,738/400   6,738/400   6,738/400   6,738/400
check_antennas nets on the same database   531         513         539         521
=========================================  ==========  ==========  ==========  ==========

The worst island in all four is ``net15630`` at ``place13078/A``. No cut layer and no island on li1 or met5
is over its limit. The highest ratio, 10,605, is against a limit of
2,956, since that island holds 0.891 um2 of diffusion.

On eco-11 the three nets that sign-off passes lie in islands that the router's unresolved violations join
across nets. ``u_regs/hold_threshold[6]`` at ``_0796_/A`` reads 3,369 on met1. Its met1 island is one polygon
of 397 x 6.7 um along the north edge of the SRAM at (874.92, 943.56; 1,558.02, 1,360.10), made of the met1
wires of some 30 nets on adjacent tracks, joined by the router's shorts. It holds no metal of the macro, but
650 um of its perimeter lies inside the macro's outline, where met1 is obstructed. One other island holds
pins of ``cfg_decay[6]`` and ``u_mask/u_count/net10717``.

Repair
------

Most of the nets over the limit carry a long met3 or met4 segment that joins a gate before the driver does.
The detail stage repairs antennas on the global routes, and on this database the global router's reroute
after diode insertion stops with GRT-0183, so the stage falls back to jumpers alone, which leave 454 nets
(537 pins) over the limit on the global routes. Three repairs were tried from route-6s's databases, each
built with ``make final THREADS=14`` in a scratch worktree.

* Antenna-1 put diodes in the route-repair stage, after check_antennas on the routed wires: 1,284 diodes
  on 607 pins, up to four a pin. The held route then released 1,752 more nets over the new cells and
  routed 2,496 in all, and its count rose to 8,602 after 20 rounds (route-6s: 2,422 on 432 nets), with 156
  nets across an SRAM and a fast hold of -0.078 ns in the flow. check_antennas found 111 nets, and the GDS
  96 islands on 88 nets: the routes made again were shorter, more than the diodes helped.
* Antenna-2 put the diodes into the detail stage, after the jumpers, on the global routes: 1,180 diodes
  on 537 pins. It was stopped after the router's second round (53,358 and 34,513 violations, against
  44,651 and 27,935 on route-6s), since 836 of the diodes sat on the 209 pins whose ratio four diodes
  cannot bring under the limit (above 2,535 with the margin of 1.3).
* Route-7 is antenna-2 with diodes only on the pins that four or fewer cure: 344 diodes on 328 pins.

The incremental global route that connects the diodes is one call without rip-up rounds, as in the
route-repair stage, and it met no GRT-0183.

=============================================  ============  ============  ============
                                               route-6s      antenna-1     route-7
=============================================  ============  ============  ============
diodes added                                   0             1,284         344
antenna nets after detailed route (flow)       525           525           363
router violations after detailed route         3,849         3,849         4,537
nets routed again by the held route            432           2,496         371
router violations after the held route         2,422         8,602         2,088
nets across an SRAM after it                   55            156           47
setup WNS, flow, ss_100C_1v60                  +0.043 ns     -0.015 ns     +0.175 ns
hold WNS, flow, fast                           +0.059 ns     -0.078 ns     +0.053 ns
check_antennas nets, routed database           539           111           367
GDS islands / nets over the limit              499 / 487     96 / 88       335 / 322
=============================================  ============  ============  ============

Route-7 became the base. Antenna-1's reroute of every net over the limit did more for the ratio than any
diode, but it tripled the routing violations and broke hold, so it was not taken further. A reroute of
the violating nets alone, without diodes and so without the nets over new cells, was not tried.

ECO
---

Eco-12's first pass (eco-12a) kept route-7's hold delay after the ``acq_valid`` port buffer: route-7's
route-repair stage delays two clk inputs for hold, where route-6s's delayed none. Sign-off then read
-0.290 ns on ``acq_valid`` to ``u_ingest/beat[0][62]_reg/D`` against the ECO's budget, 25 endpoints in all,
with the dlygate4sd3_1 at 1.37 ns of it. ``flow/eco.tcl`` now takes the base's delays at the clk inputs out
and puts one back only in front of loads whose setup path has room, as it did for its own. On that pass the
hold step stopped OpenSTA with signal 11 while expanding the points of ``acq_valid``'s hold paths, so it
now judges the port buffer's loads one by one.

Sign-off
--------

Route-7's whole run is ``make signoff-run SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` (19 min beside the ECO's
route), and eco-12's, made by ``make eco THREADS=10`` from route-7, is ``make eco-signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record``. Route-7's gives SIGNOFF OPEN. Eco-12's gives SIGNOFF FAIL, only because the
pending row of the ``shift`` clk spread, which eco-11 missed by 2 ps, was still listed while the check
passed (1.169 ns), so the row is removed. Neither is signed off. The GDS figures come from ``make checks``
and ``make REVISION=eco checks``.

==========================================  ============  ============  ============  ============
                                            route-6s      route-7       eco-11        eco-12
==========================================  ============  ============  ============  ============
checks passing                              24            24            25            25
setup WNS, ss_100C_1v60                     -0.213 ns     -0.088 ns     +0.031 ns     +0.124 ns
hold WNS, ff_n40C_1v95                      +0.049 ns     +0.049 ns     +0.051 ns     +0.043 ns
clk port spread in shift (1.2 ns)           1.190 ns      1.154 ns      1.202 ns      1.169 ns
clk insertion at most (3.5 ns)              3.765 ns      3.696 ns      3.764 ns      3.696 ns
router violations in sign-off's count       3,211         3,824         8,535         9,698
antenna nets, sign-off                      539           367           521           367
GDS islands / nets over the limit           499 / 487     335 / 322     456 / 446     326 / 312
of them passed by sign-off's check          0             4             3             7
DRC rules failing                           10 of 13      10 of 13      13 of 16      9 of 12
LVS shorts                                  58            67            67            81
places where a wire touches SRAM metal      9,317         7,337         19,468        15,024
macro-drc markers inside the outlines       2,060         1,536         4,616         3,773
nets across an SRAM obstruction             55            47            82            77
==========================================  ============  ============  ============  ============

The worst island on route-7 is ``net15630`` at ``place13078/A``, 6,710 against 400 on met3. Of the four
islands that sign-off passes there, one holds pins of ``u_mask/net10920`` and ``u_mask/net12669``, joined
by the router's shorts; the cause of the other three (``u_ingest/_0549_`` and ``u_sched/_0463_`` on met1,
``u_regs/u_fabric/net14148`` on met3) was not traced.
