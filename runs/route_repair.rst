Route repair on route-5 (route-5r)
==================================

Route-5 left four timing misses in sign-off beside its routing: setup at ss_100C_1v60 (-2.531 ns on 43
endpoints), hold at tt_025C_1v80 (-0.003 ns on one scan link), the clk port registers' spread (0.515 ns
against 0.5) and clock-pin slew at tt_025C_1v80 (174.54 ps against 150 on 5 pins). Each has a single cause
that can be changed on the routed database without touching the placement around it, so the route-repair
stage (``flow/route_repair.tcl``), which the build had left out since ``held_route.rst``, was rewritten
around those causes and put back in front of the finish stage (``FINISH_FROM=5_2_repair``) in b2fac28.

The stage reads route-5's database and its extraction, makes its changes in the order below, legalizes only
the cells that changed and lists every net whose pins changed. The held route (``flow/held_route.py``) then
routes those nets alone against every other wire. The whole stage and the finish ran in 9 min at 14
threads, and a rerun after the stage's steps were moved into shared procs gave the same final DEF and
extraction to the byte.

Early port registers
--------------------

Nine of the acquisition column-base registers (``u_ingest/beat_base``) hang on two port leaves of the tree,
``clk_port_leaf_2`` and ``clk_port_leaf_3``, each a clkbuf_16 driving three to six registers. They arrive
0.49 to 0.50 ns ahead of the mean at the slow corner in the flow's timing (2.489 ns against 2.987 ns), and
0.515 ns ahead in sign-off. Changing the two leaves' drivers was measured in a session of its own on route-5:

==================  ==========================  ==========================
leaf driver         offset from the mean, slow  slew at the registers, slow
==================  ==========================  ==========================
clkbuf_16           -0.498 / -0.493 ns          0.057 / 0.064 ns
clkdlybuf4s18_2     -0.377 / -0.351 ns          0.103 / 0.141 ns
clkdlybuf4s25_2     -0.221 / -0.192 ns          0.115 / 0.155 ns
clkdlybuf4s25_1     -0.181 / -0.125 ns          0.206 / 0.287 ns
==================  ==========================  ==========================

The stage swaps every port leaf whose registers lie more than 0.45 ns ahead for a clkdlybuf4s25_2. A third
leaf, ``clk_port_leaf_1``, is 0.445 ns ahead and stays. Its registers include one 190 um away, where a
clkdlybuf4s25_1 gave 0.89 ns of slew. The delayed registers capture 0.1 ns later at the fast corner, so the
hold cells below come after this change.

Slow clock leaves
-----------------

The 5 pins over the slew limit are slice 5's gather registers on ``slice_clk_45``, driven by a clone of the
slice's clock gate that placement left at x = 864 um, 140 to 180 um from them. The flow's timing gives
0.292 ns of slew there.

* The first trial moved the clone to the middle of its registers. Legalization found no free site in the
  pin channel beside them and put it back 7 um from where it was, and its rerouted net came out longer:
  191.25 ps at tt_025C_1v80 in sign-off.
* The stage now moves the registers instead. Every clone of a slice's gate shares its clock, enable and
  test enable, and clone 41 of slice 5 sits 32 um from the five registers on average, the nearest. They
  move to its net, and clone 45 is removed. Sign-off's equivalence check passes on the result.

Setup and hold
--------------

Setup is repaired as in eco-8 (``eco5.rst``): the cells of every path with less than 0.2 ns at the slow
corner (336 cells) may be sized up, by sizing alone, while route-5's extraction is still annotated. Every
other cell is dont_touch. 51 cells were sized, and the flow's worst slack went from -2.452 to -0.697 ns
before the reroute.

Hold comes last. Each clk input with less than 0.2 ns of hold at the fast corner gets a delay cell after its
port buffer, as in eco-7 (26 inputs, among them those of the delayed registers), and ``repair_timing -hold
-hold_margin 0.05`` adds 15 delay cells at the scan links. The flow's fast corner is more pessimistic on these
links than sign-off's typical one: route-5's miss read -0.099 ns there against -0.003 ns in sign-off.

In all, 41 cells were added (all dlygate4sd3_1), 53 resized (51 by sizing and the two leaves) and one
removed, and 227 nets listed for the held route, which released 314 held nets over the changed cells and
took 5 unrouted ones with them. Its 546 nets ended round 20 with 197 violations in the router's count
(4,755 after round 0).

Results
-------

``signoff run signoff/gladstone_pme.toml --only routing,slack,clocks,electrical,equiv -j 12`` on the finished
database, beside route-5's whole sign-off run:

=======================================  ====================  ====================
sign-off                                 route-5               route-5r
=======================================  ====================  ====================
setup WNS, func, ss_100C_1v60            -2.531 ns, 43         -2.094 ns, 29
                                         endpoints             endpoints
setup TNS                                -31.6 ns              -20.3 ns
hold                                     -0.003 ns at tt       passes at every
                                                               corner
clk port-register spread, func, ss       0.515 ns              passes
clock-pin slew, tt_025C_1v80             174.54 ps on 5 pins   passes
router rule violations                   3,623                 3,618
slew over 0.75 ns, ss / tt / ff          3,392 / 176 / 5       3,444 / 178 / 5
capacitance over the limit, ss           36 pins               36 pins
equivalence                              pass                  pass
=======================================  ====================  ====================

The flow's own timing after the finish stage gives -1.906 ns of setup (TNS -16.0 ns) and +0.051 ns of hold
at the fast corner. The worst setup path is route-5's, slice 1's sweep factor into lane 2's results. Its
sized cells kept their gain, but the rerouted nets around them went round the held wires: the a2111oi_1 in
lane 2 now drives 19 fF with 1.67 ns of slew. As in eco-8, the reroute gives back more than half of what the
sizing gained.

The whole sign-off run (``make signoff-run SIGNOFF_JOBS=10``, 12 min) gives SIGNOFF OPEN with 25 checks
passing, clocks among them: routing, antenna (194 nets), drc (9 rules, m1.2 876), lvs (95 shorts) and
electrical stay open beside setup. ``make checks`` passes, with the routed-stage check's two open items as on
route-5. 
A second sizing round was tried in a scratch worktree (repair-2): the stage run again on route-5r's own
database and extraction, at 4 threads. No leaf was slow or early any more, and it sized 19 cells of the
251 in scope (the flow's worst slack from -1.906 to -1.646 ns before the reroute), added one delay cell at a
clk input and listed 54 nets. After their held route the flow read -2.124 ns (TNS -19.2 ns), worse than
before the round, and it was dropped. Each reroute of the worst paths' nets in the held field costs more
than the sizing gains, so setup stays open with route-5r's figure.

Eco-9
-----

``make eco THREADS=14`` then made the ECO from route-5r with eco-8's flow, whose sizing and clk-input steps
it now shares with the route-repair stage (``flow/repair.tcl``). The finish stage of the ECO stopped once,
since it read the default ``FINISH_FROM`` of the base, which is now 5_2_repair::

    [ERROR ORD-0007] build/eco/5_2_repair.odb does not exist.

``flow/eco.mk`` now names 5_route for the ECO's finish. After the move to shared procs, ``make eco``
rebuilt eco-9 with the same final DEF to the byte (56 min beside the trial below). The ECO's own sizing found less to do on the sized
base (251 cells in scope, the flow's worst slack from -1.906 to -1.646 ns), and 14 clk inputs still had less
than 0.2 ns of hold. Whole sign-off runs of both revisions, beside eco-8 on route-5:

=======================================  ====================  ====================  ====================
whole sign-off                           route-5r              eco-8 (route-5)       eco-9 (route-5r)
=======================================  ====================  ====================  ====================
verdict                                  OPEN, 25 passing      OPEN, 25 passing      OPEN, 26 passing
setup WNS, func, ss_100C_1v60            -2.094 ns, 29         -1.839 ns, 29         -2.210 ns, 27
hold WNS                                 +0.052 ns             +0.007 ns             +0.075 ns
clocks                                   pass                  spread 0.525 ns and   pass
                                                               slew 174.54 ps open
router rule violations                   3,618                 10,538                10,984
antenna                                  194 nets              219 nets              216 nets
LVS shorts                               95                    85                    84
wire touching an SRAM's inner metal      4,805 places          12,728 places         13,826 places
slew over 0.75 ns, ss_100C_1v60          3,444 pins            3,533 pins            3,611 pins
cells added, resized, moved              41 added, 53          115, 121, 158         89, 89, 136 (0.72%)
                                         resized, one removed
=======================================  ====================  ====================  ====================

Routed port slacks of eco-9 at ss_100C_1v60 on the flow's extraction, against the ECO's budgets: acquisition
inputs +1.356 ns, ``acq_ready`` +4.530 ns, ``disp_ready`` +0.155 ns and display outputs +2.936 ns, with
+0.317 ns of hold at the clk inputs at the fast corner. On the base database against the same budgets they
are +1.626, +4.684, +0.827 and +3.892 ns. ``make REVISION=eco checks`` passes, with the base's two open items
(361 drivers without full parasitics, clk insertion 3.676 ns at most).

The ECO's setup is worse than eco-8's, since the base's sizing has already taken the gain that the ECO's
sizing made on route-5, and the ECO's own reroute around the moved display nets costs the same paths again.

Views
-----

``make views REVISION=base`` and ``REVISION=eco`` (the LEF and Liberty views with ``OPEN_DRIVERS=361``) wrote
the views now in ``views/``; every Liberty log says ``TRIAL ONLY, 361 drivers without full parasitics``. The
port timing was compared at the seven ports of ``route5.rst`` with an own OpenSTA session on each revision's
netlist and SPEF views, one corner at a time. Without the SDC's derates and input driver, as the views are
written, the Liberty agrees with that timing within 0.036 ns on the base and 0.044 ns on the ECO. With them,
at ss_100C_1v60:

================  ==============  ====================  ====================
port              figure          route-5r              eco-9
                                  Liberty / STA         Liberty / STA
================  ==============  ====================  ====================
acq_valid         setup           1.076 / 0.985         1.165 / 1.082
disp_ready        setup           2.639 / 2.653         3.352 / 3.413
ahb_haddr[3]      setup           5.448 / 5.713         5.671 / 5.951
acq_ready         clk to out      4.188 / 4.805         4.308 / 4.924
disp_valid        clk to out      4.393 / 5.018         5.472 / 6.136
ahb_hreadyout     clk to out      3.639 / 4.002         3.728 / 4.096
ahb_hrdata[3]     clk to out      4.156 / 4.546         4.229 / 4.622
================  ==============  ====================  ====================

The clock-to-output arcs are 0.13 to 0.63 ns (base) and 0.13 to 0.66 ns (ECO) shorter than the STA figures
across the three corners, as before. Figures on paths through an SRAM are estimates.
