Release 1.0 run
===============

``make signoff`` ran once from a clean clone of 6707e22, with ``build/`` a link to an empty cache folder, as::

    make signoff THREADS=14 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

It builds the base revision from the RTL to its GDS, runs the whole ``signoff run --record`` and the project's
checks on it, then makes the ECO revision from the base's routed database, and runs the ECO's whole sign-off
and checks. The clone lay beside the project's other checkouts, so sign-off compared the specification's lock
there. The run started at 02:57 UTC on 2026-12-21; a route-repair trial on another database shared the
machine until 05:43, at 4 threads and the lowest priority.

Stages of the base
------------------

=========================  ==========  =====================================================
stage                      elapsed     result
=========================  ==========  =====================================================
synthesis                  56 s        30,835 cells
floorplan, pins, grid      37 s
global placement           4 min 47 s
detailed placement         1 min 3 s
clock trees and repair     6 min 39 s  setup +0.064 ns, hold +0.051 ns (flow SDC, placement)
global route and antennas  6 min 44 s  overflow 6,059; setup -0.960 ns (estimated)
detailed route, 9 rounds   1 h 59 min  5,493 violations
finish and GDS             4 min 19 s  53,615 cells, 45.2% routed utilization
sign-off run               38 min      SIGNOFF OPEN, 22 checks pass
project checks             5 min       0 failed
=========================  ==========  =====================================================

Global route by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            212643        120618           56.72%             3 /  1 / 3332
    met2            208430        116544           55.92%             1 /  4 / 1544
    met3            182749         79160           43.32%             3 /  0 / 997
    met4            111875         41952           37.50%             1 /  2 / 186
    Total           715697        358274           50.06%             8 /  7 / 6059

Detailed-route violations after each round: 65,961, 44,419, 40,204, 16,038, 9,930, 8,140, 6,959, 6,108 and
5,493. The clock trees, global route, detailed route and sign-off figures are those of route-3 to the last
digit (``route3.rst``): route-3 is the same flow at the same thread count in detailed routing, so the release
database is route-3 rebuilt from committed files. The finish stage starts from the detailed route
(``FINISH_FROM=5_route``), since the route-repair stage has not completed on any routed database (below).

Base sign-off
-------------

``signoff run signoff/gladstone_pme.toml -j 10 --record``: SIGNOFF OPEN (not signed off). 22 checks pass: lock,
design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, sdc, constrained, exceptions and goals. Open, each on its pending row:

============  ==========================================================================================
check         what fails
============  ==========================================================================================
routing       13 of 17 rule classes (the router's 5,329 violations in sign-off's count)
antenna       203 nets, the worst net15175 on met3 at a register-bank gate (ratio 1,453.65, at most 400)
drc           9 of 12 rules
lvs           91 shorts; 11,610 places where a wire touches an SRAM's inner met1
slack         setup -2.949 ns at ss_100C_1v60 in func (46 of 13,061 endpoints, 39.62 ns in all); hold
              -0.015 ns at ff_n40C_1v95 (9 endpoints, ``acq_data[61]`` to its ingest register)
clocks        clk port registers spread 0.513 ns at ss_100C_1v60 in func (at most 0.5); clock-pin slew
              170.75 ps at tt_025C_1v80 on 14 of 5,876 pins (at most 150)
electrical    3,622 slew pins at ss_100C_1v60 (worst 1.687 ns); ``dout0`` of the mask RAM up to 124.3 fF
rebuilt       no LEF or Liberty committed in ``views/base`` when the run started
============  ==========================================================================================

Figures: power 182.1 mW (macros 145.5 mW, an estimate on the SRAM's typical-only model), IR drop 0.437%
(7.87 mV, an estimate), wiring 2.573 m, die 2,428.34 x 1,490.56 um (3.62 mm2, aspect 1.629), clk arrival mean
2.946 ns at ss_100C_1v60, 1.652 ns at tt_025C_1v80, 1.075 ns at ff_n40C_1v95; hclk 2.144, 1.210 and 0.791 ns.
``runs/signoff.csv``, written by this run, equals the one written by route-3's run to the digit.

Project checks on the base (``make checks``): scan shift passes through all 8 chains (5,876 flops) of the routed
netlist; the four-state run passes (3,043 samples, RTL and netlist); the mutant proofs pass; the routed-stage
check has no failure and two open items on their pending rows, 361 drivers without full parasitics and clk
insertion 3.529 ns at most against 3.5 ns (mean 2.943 ns, 5,226 sinks, on the views' ss_100C_1v60 extraction);
hclk 2.203 ns at most.

Base views and their port timing
--------------------------------

``make views REVISION=base`` with ``OPEN_DRIVERS=400`` built every view of the release database after the
run's checks; each Liberty log says ``TRIAL ONLY, 361 drivers without full parasitics``, the nets that the
router leaves open. The LEF and the three Liberty files are committed in ``views/base``, so that the top
has the block's abstract and arcs while routing stays open. They were copied by ``make views-copy
REVISION=base ACCEPT_OPEN=1`` in a scratch clone holding the release's final database and views, where make
rebuilt the views: each rebuilt file equals the release run's to the byte. There, without ``ACCEPT_OPEN``
the copy stops (``is no release view``), and with a Liberty log marked as a placement trial it stops too
(``is a placement trial``). ``signoff run --only rebuilt`` in that clone then passes its four items (it
fails only on the pending row, which is removed). Since the release run, ``make signoff`` builds the LEF
and Liberty views ahead of each sign-off run, with ``OPEN_DRIVERS`` at the release database's 361, so that
sign-off's rebuilt check has them to compare; in the release run it had none, and failed on that.

The port timing was compared at seven ports with an own OpenSTA session (not part of the flow) on the routed
netlist, sign-off's SPEF of each corner and the project's ``func`` SDC. For an input, the figure is the setup
requirement at the port: the period less the uncertainty, the slack and the port's arrival; for an output,
the data arrival at the port from the launching edge, at the SDC's 10 fF load. The Liberty's figure is the
larger of rise and fall, interpolated at 10 fF for outputs.

=============  ==========  =========================  =========================  =========================
port           figure      ss_100C_1v60               tt_025C_1v80               ff_n40C_1v95
                           Liberty / STA              Liberty / STA              Liberty / STA
=============  ==========  =========================  =========================  =========================
acq_valid      setup       1.130 / 1.026              0.437 / 0.374              0.243 / 0.197
disp_ready     setup       2.839 / 2.835              1.231 / 1.215              0.626 / 0.606
ahb_haddr[3]   setup       5.454 / 5.717              2.518 / 2.645              1.450 / 1.530
acq_ready      clk to out  4.184 / 4.806              2.295 / 2.635              1.483 / 1.705
disp_valid     clk to out  4.278 / 4.900              2.351 / 2.689              1.519 / 1.742
ahb_hreadyout  clk to out  3.722 / 4.085              2.045 / 2.242              1.310 / 1.435
ahb_hrdata[3]  clk to out  4.004 / 4.384              2.148 / 2.351              1.372 / 1.502
=============  ==========  =========================  =========================  =========================

The clock-to-output arcs are 0.13 to 0.62 ns shorter than the STA figures, and the ``hclk`` input setup
arcs up to 0.26 ns shorter. The same session at ss_100C_1v60 without the SDC's derates and without its
driving cell on the inputs, as the views are written, gives 1.121, 2.834 and 5.450 ns of setup and 4.162,
4.251, 3.687 and 3.971 ns of clock-to-output: within 0.035 ns of the Liberty at every one of the seven
ports. So the difference is the 5% late derate and the ``sky130_fd_sc_hd__buf_2`` that the SDC puts on
every input, ``clk`` and ``hclk`` among them, which the top applies with its own drivers and derates. The
seven paths run between the ports and their registers and pass no SRAM.

ECO revision
------------

``make eco`` ran from 06:04 to 08:43 on the base's final database, at 14 threads with nine detailed-route
rounds: it moved the 67 display pins to the west end of the north edge, moved their port buffers beside
them, added 74 cells, resized 68 and moved 66 (``make eco-count``: 259 changed cells with their
neighbours' legalization, 0.60% of the base, within 5%), and rerouted 279 nets. Port slack at
ss_100C_1v60 against the ECO's budgets, with the flow's extraction:

==============  ================  ==================  ================
ports           base database     ECO, global route   ECO, routed
==============  ================  ==================  ================
acq inputs      +1.802 ns         +1.854 ns           +1.754 ns
``acq_ready``   +4.425 ns         +4.472 ns           +4.387 ns
``disp_ready``  +0.907 ns         +0.581 ns           +0.250 ns
display outs    +3.571 ns         +3.512 ns           +3.130 ns
==============  ================  ==================  ================

The 0.5 ns repair margin of 6707e22 took ``disp_ready`` from eco-3's -0.088 ns to +0.250 ns after routing.
The first detailed route stopped 70% into its first round on a pin without an access point on a net that
the ECO had not touched::

    [ERROR DRT-1231] Pin u_hits/pair_counts\[17\]_reg/RESET_B does not have access point

as on eco-3. The rerun took that net's wires off and ran in the same session; it began with the first run's
14,438 violations already counted (``Completing 10% with 14438 violations``), so the router keeps its
state between the two calls, and its rounds then ended at 40,235, 38,252, 38,093, 35,135, 33,277, 31,721,
30,547, 29,666 and 29,291 violations, against the base's 5,493. A rerun in a session of its own, or a
route of the changed nets alone against the others held as special wires, is the fix to try next.

ECO sign-off in the release run (``signoff run signoff/gladstone_pme_eco.toml -j 10 --record``, 09:00 to
09:13): SIGNOFF FAIL (not signed off). 23 checks pass: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, frozen (6 of 6: ports, logic, clock tree, pins and outline kept
outside ``disp_*``), placement, macros, grid, power (182.2 mW), ir (0.438%, an estimate), corners,
parasitics, sdc, constrained, exceptions and goals. Sign-off counts 74 cells added, 68 resized and 117
moved, against 43,524 in the base (0.60%). Failed, since 6707e22 had no pending rows for the ECO:

============  ==========================================================================================
check         what fails
============  ==========================================================================================
routing       12,447 violations in sign-off's count (5,329 on the base)
antenna       259 nets (203 on the base)
drc           13 of 16 rules, m1.2 3,358
lvs           109 shorts; 18,395 places where a wire touches an SRAM's inner met1
slack         setup -2.949 ns at ss_100C_1v60 on 51 endpoints (the base's path); hold -0.016 ns at
              ff_n40C_1v95 on 9 endpoints (``acq_data[61]``)
clocks        clk port skew 0.503 ns at ss_100C_1v60 in func; clock-pin slew 170.71 ps on 14 pins
electrical    3,586 slew pins at ss_100C_1v60; ``dout0`` up to 126.3 fF
rebuilt       open: no views committed at 6707e22
============  ==========================================================================================

The ECO's project checks (``make REVISION=eco checks``): scan shift passes on the ECO's routed netlist, the
four-state run and the mutant proofs pass, and the routed-stage check has no failure (pins in the order of
``pins_eco.txt``, utilization 45.4%, hclk insertion 2.234 ns at most) with the base's two open items:
361 drivers without full parasitics and clk insertion 3.530 ns at most (mean 2.954 ns). make signoff ended
at 09:16 with ``signoff: 1 of 5 parts failed``, the ECO's sign-off run.

After the run, the ECO's misses got their pending rows (92ddce0) and the ECO's views were committed
(404fda2). A whole ``signoff run signoff/gladstone_pme_eco.toml -j 14`` on the release run's databases,
from a scratch clone of 92ddce0 beside the project (its build folder linked copies of the release run's,
with the rebuilt ECO views), gives SIGNOFF OPEN (not signed off): 25 checks pass, the 23 above with
rebuilt (4 of 4) and record (22 of 22 figures within 2% of ``runs/signoff.csv``), and routing, antenna,
drc, lvs, slack, clocks and electrical are open on their pending rows, with the same figures (all 107 but the
simulation's run time).

Route repair with more reruns
-----------------------------

Beside the release, the route-repair stage ran once more on route-3's routed database, at 4 threads with
``ROUTE_ITERATIONS=3``, with its rerun procedure allowed twenty runs and stopped when a run names no new net.
Before it, the DEF of the routed database and the DEF after each repair step (``repair_design``, setup repair,
hold repair, and the wires taken off the 1,462 changed nets) were searched for a path segment that is neither
horizontal nor vertical; none has one, so the wires that the router names are not so in the database, and the
router forms them when it loads them. Each run names nets in the first region where it meets one: 79, 51, 24,
15, 9, 5, 4, 2 and 1 nets in the first fifth of the die's first round, then 59 in the next region at the
tenth run, 2 h 38 min in. It was stopped there, since at that rate the stage would take many hours, and the
change was not kept. The finish stage goes on starting from the detailed route.
