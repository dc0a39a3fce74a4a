Eco-5 to eco-8: the ECO on route-5
==================================

Flow change
-----------

``flow/eco.tcl`` now ends at the checkpoint ``5_1_eco`` (pins, repair, global reroute and the list of
changed nets). The detailed route runs in ``flow/eco_route.tcl``, one openroad session an attempt. When the
router stops on a pin without access point (DRT-1231) or on one of its own wires (DRT-1010), the nets that
it names lose their wires, the database goes to ``5_1_eco_retry``, and the session exits with status 3;
``flow/eco.mk`` then starts the next attempt in a new session, up to ``ECO_ROUTE_ATTEMPTS`` (8). In eco-4
the second call of the router in one session began with the first call's violations counted.

Run
---

``make eco THREADS=14`` (``ROUTE_ITERATIONS=8``) on route-5's final database, from 09:17 to 14:04 UTC.

* ``5_1_eco``: the same figures as eco-4: 67 pins moved, 75 cells added, 69 resized, 66 moved, 281 nets
  rerouted; ``disp_ready`` +0.398 ns after global route.
* Attempt 1 stopped in round 0 on ``g_slice\[2\].u_slice/sweep_decay\[2\]_reg/RESET_B`` (net12464). The
  only change within 6 um of that register is the fillers that the ECO removes.
* Attempt 2, in a new session, passed round 0 (23,721) and stopped in round 7 on
  ``u_regs/u_core/cfg_min_records\[4\]_reg/RESET_B`` (net12450), the pin of eco-4's second stop.
* Attempt 3 ran all nine rounds: 23,866 / 22,424 / 21,504 / 18,564 / 16,815 / 15,505 / 14,452 / 13,925 /
  13,136 router violations (the base's route-5 ends at 3,772).

Figures (flow extraction, ss_100C_1v60, the ECO's budgets)::

    eco: routed   acq_inputs    slack   1.574 ns  acq_valid to u_ingest/beat[0][61]_reg/D
    eco: routed   acq_ready     slack   4.573 ns  u_ingest/acq_ready_reg/Q to acq_ready
    eco: routed   disp_ready    slack   0.087 ns  disp_ready to u_readout/fifo_count[4]_reg/D
    eco: routed   disp_outputs  slack   3.250 ns  u_readout/disp_data[41]_reg/Q to disp_data[41]
    eco count: PASS, 264 changed cells, 0.61% of the base, within 5%

The finish stage's summary: setup -2.452 ns at the slow corner, hold -0.091 ns at the fast corner
(flow extraction, not sign-off's), 3,181 slew and 36 capacitance misses, utilization 45.3%.

Rerun on a new machine
----------------------

On 2026-12-22 the build cache was empty on a new machine of the same kind. After the base's rebuild
(``runs/route5.rst``, Rebuild on a new machine), ``make eco THREADS=14`` in the main checkout at 833f58b ran
from 15:32 to 17:34 UTC and repeated eco-5 in every figure above: the same ``5_1_eco`` (1 min), the same
stop of attempt 1 in round 0 on ``sweep_decay\[2\]_reg/RESET_B``, attempt 2 stopping in round 7 on
``cfg_min_records\[4\]_reg/RESET_B`` after 23,721 to 14,187, and attempt 3 running nine rounds from 23,866
to 13,136; the same routed port slacks, finish summary and eco-count (264 cells, 0.61%). Neither pin that
the router stopped on lies at a violation of the base's route: the nearest base violation of net12450 is a
met1 short 70 um from its register, and net12464 has none.

Port slack against the ECO's budgets (func, ss_100C_1v60, flow extraction), from the logs of ``make eco``:
on the base's routed database before the ECO, after the ECO's global route, and after its detailed route.

==============  =========  ==============  ==============
port group      base       global route    routed
==============  =========  ==============  ==============
acq_inputs      +1.641 ns  +1.820 ns       +1.574 ns
acq_ready       +4.720 ns  +4.631 ns       +4.573 ns
disp_ready      +0.824 ns  +0.398 ns       +0.087 ns
disp_outputs    +3.900 ns  +3.671 ns       +3.250 ns
==============  =========  ==============  ==============

Views
-----

``OPEN_DRIVERS=361 make REVISION=eco views-lef views-lib`` wrote the ECO's views (about 2 minutes); each
Liberty log says ``TRIAL ONLY, 361 drivers without full parasitics``, the base's count.
``make REVISION=eco views-copy ACCEPT_OPEN=1`` copied the LEF and the three Liberty files to ``views/eco``,
replacing the release's, and the pending row of the ECO's rebuilt check is removed.

Port timing of the Liberty against the block's own timing, compared as for the base (``route5.rst``) at the
same seven ports, with an own OpenSTA session (not part of the flow) on the views' netlist, their SPEF of
each corner and the ``func`` SDC with ``REVISION=eco`` and propagated clocks. For an input the figure is
the setup requirement at the port (the period less the uncertainty, the slack and the port's arrival); for
an output, the data arrival at the port from the launching edge at the SDC's 10 fF. The Liberty's figure is
the larger of rise and fall, interpolated at 10 fF for outputs.

================  ==============  ==============  ==============  ==============
port              figure          ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
                                  Liberty / STA   Liberty / STA   Liberty / STA
================  ==============  ==============  ==============  ==============
acq_valid         setup           1.108 / 1.022   0.386 / 0.330   0.202 / 0.163
disp_ready        setup           3.357 / 3.417   1.485 / 1.509   0.870 / 0.877
ahb_haddr[3]      setup           5.502 / 5.773   2.605 / 2.739   1.492 / 1.574
acq_ready         clk to out      4.287 / 4.901   2.340 / 2.675   1.507 / 1.723
disp_valid        clk to out      5.354 / 6.014   3.009 / 3.378   1.947 / 2.185
ahb_hreadyout     clk to out      3.716 / 4.083   2.046 / 2.246   1.307 / 1.434
ahb_hrdata[3]     clk to out      4.221 / 4.615   2.264 / 2.475   1.426 / 1.560
================  ==============  ==============  ==============  ==============

The clock-to-output arcs are 0.13 to 0.66 ns shorter than the STA figures, the ``hclk`` input setup arc
0.08 to 0.27 ns shorter, and the two ``clk`` input setup arcs lie within 0.086 ns of them. The same session
without the SDC's derates and without its driving cell on the inputs, as the views are written, gives every
setup figure of the Liberty to the picosecond and clock-to-output within 0.043 ns of it at every corner
(``disp_valid`` at ss_100C_1v60: 5.311 against 5.354), so the difference is again the 5% derate and the
``sky130_fd_sc_hd__buf_2`` on every input. Against the base's views, the moved display group's
``disp_ready`` setup grows from 2.639 to 3.357 ns and ``disp_valid`` clock-to-output from 4.392 to 5.354 ns
at ss_100C_1v60: the wires to the west end of the north edge. The seven paths pass no SRAM.

Sign-off and checks
-------------------

``make eco-signoff SIGNOFF_JOBS=12`` (``signoff run signoff/gladstone_pme_eco.toml -j 12``, 12 min) on the
working tree of 833f58b with the copied views gave SIGNOFF FAIL on record alone, since ``runs/signoff.csv``
held the release ECO's figures (setup -2.949 ns, wirelength 2.674 m, 5,372 excepted endpoints).
``signoff run signoff/gladstone_pme_eco.toml --only routing,slack,exceptions,constrained --record``
renewed them, and the ECO's pending rows now give eco-5's figures. A second whole run, ``make eco-signoff
SIGNOFF_JOBS=12`` on the same tree (12 min), then gave::

    SIGNOFF OPEN gladstone_pme-eco (not signed off): 25 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical; not applicable: levels, faults

Sign-off's figures on eco-5, beside the base's whole run on the same machine (``route5.rst``):

===================================  ==============  ==============  ==========================
figure                               base (route-5)  ECO (eco-5)     ECO of release 1.0
===================================  ==============  ==============  ==========================
router violations                    3,623           12,055          12,447
cells added, resized, moved          \-              75, 69, 120     74, 68, 117
nets rerouted (sign-off's count)     \-              4,705           not in its record
setup WNS, func, ss_100C_1v60        -2.531 ns (43)  -2.531 ns (43)  -2.949 ns (51)
hold WNS                             -0.003 ns (tt)  -0.006 ns (ff)  -0.016 ns (ff)
clk port skew, ss_100C_1v60          0.515 ns        0.524 ns        0.503 ns
clock-pin slew, tt_025C_1v80         174.54 ps       174.54 ps       170.71 ps
antenna nets                         193             241             259
DRC rules failing                    9 of 12         12 of 15        13 of 16
LVS shorts, macro-edge faults        82, 4,805       101, 10,639     109, 18,395
slew over 0.75 ns, ss_100C_1v60      3,392           3,379           3,586
IR drop (estimate, SRAM typical)     7.85 mV         7.86 mV         \-
===================================  ==============  ==============  ==========================

Sign-off counts as rerouted every net whose wires differ from the base's, so a whole-database route gives
4,705 against the 281 that the ECO changed. Frozen passes 6 of 6 (67 pin changes allowed by its
``disp_*`` exception), equiv 6 of 6.

``make REVISION=eco checks`` on eco-5: 0 failed. Scan shift passes through 5,876 flops in 8 chains on the
views' netlist, the four-state run passes (3,043 samples on RTL and netlist), the mutant proofs pass, and
the routed-stage check has no failure (utilization 45.3%, both edges in the order of ``pins_eco.txt``),
with the base's two open items: 361 drivers without full parasitics, and clk insertion 3.674 ns at most
(mean 3.068 ns) against 3.5.

Held route on route-5
---------------------

``make eco ECO_ROUTE=held THREADS=14`` in a scratch worktree of 92da342, with copies of the base's and the
ECO's build folders, routed the ECO's changed nets alone against every other net's wires held as special
wires (``flow/held_route.py``, ``held_route.rst``), from 18:32 to 19:17 UTC: 557 nets over changed cells
released, 838 routed in 21 rounds (22,755 to 8,631 on its own nets), eco-count PASS (264 cells, 0.61%). On
the flow's extraction at ss_100C_1v60, against the ECO's budgets:

==============  ================  ================
port group      whole-database    held
==============  ================  ================
acq_inputs      +1.574 ns         +1.580 ns
acq_ready       +4.573 ns         +4.513 ns
disp_ready      +0.087 ns         -0.039 ns
disp_outputs    +3.250 ns         +3.146 ns
==============  ================  ================

``signoff run signoff/gladstone_pme_eco.toml --only routing,slack`` on it counts 10,616 violations against
the whole-database route's 12,055, with setup -2.531 ns and hold -0.008 ns at ff_n40C_1v95. As on route-3,
the held route leaves fewer violations but misses the ``disp_ready`` budget (by 39 ps here, 4 ps on
route-3), so ``make eco`` keeps the whole-database route. No other sign-off check was run on it.

The same held route after a repair margin of 0.8 ns instead of 0.5 (``flow/eco.tcl``'s ``repair_timing
-setup_margin``, changed in the scratch worktree only, 19:27 to 20:10 UTC): 75 cells added, 70 resized, 66
moved, 283 nets changed, ``disp_ready`` +0.528 ns after global route; 561 nets released and 844 routed in 21
rounds (round 17 rerouted widely, 16,951, and round 20 ended at 8,418); eco-count PASS (266 cells, 0.61%).
Routed, on the flow's extraction: acquisition inputs +1.560 ns, ``acq_ready`` +4.509 ns, ``disp_ready``
+0.118 ns and display outputs +3.143 ns, all within the ECO's budgets. ``signoff run
signoff/gladstone_pme_eco.toml --only routing,slack`` counts 10,416 violations (12,055 for the
whole-database route), setup -2.531 ns, hold -0.006 ns. This held ECO meets every budget with 1,639 fewer
violations. Only its routing and slack were checked in the trial, and the next section takes it into
the flow.

Held route adopted (eco-6)
--------------------------

``flow/eco.tcl`` now repairs with a setup margin of 0.8 ns, and ``flow/eco.mk`` routes the ECO with
``ECO_ROUTE=held`` unless told otherwise. The held trial above was made by exactly these flow files, so
its database was copied into the main checkout's build folder at defb4d1 with these two changes, and
``make eco THREADS=14`` reran ``5_1_eco`` alone (1 min): its database, DEF and net list came out byte-equal
to the trial's, so the content stamps kept the trial's route and finish. The ECO made this way is eco-6.

``OPEN_DRIVERS=361 make REVISION=eco views-lef views-lib`` (361 drivers without full parasitics, the
base's count) and ``make REVISION=eco views-copy ACCEPT_OPEN=1`` put eco-6's LEF and Liberty in
``views/eco``. The same own OpenSTA comparison as above, at the same seven ports on eco-6's views:

================  ==============  ==============  ==============
port              figure          ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
                                  Liberty / STA   Liberty / STA   Liberty / STA
================  ==============  ==============  ==============  ==============
acq_valid         setup           1.127 / 1.043   0.400 / 0.346   0.212 / 0.175
disp_ready        setup           3.398 / 3.461   1.561 / 1.590   0.920 / 0.930
ahb_haddr[3]      setup           5.607 / 5.884   2.657 / 2.793   1.525 / 1.609
acq_ready         clk to out      4.326 / 4.943   2.359 / 2.696   1.516 / 1.734
disp_valid        clk to out      5.606 / 6.274   3.156 / 3.529   2.052 / 2.295
ahb_hreadyout     clk to out      3.726 / 4.093   2.051 / 2.250   1.310 / 1.436
ahb_hrdata[3]     clk to out      4.233 / 4.626   2.269 / 2.480   1.428 / 1.561
================  ==============  ==============  ==============  ==============

Without the SDC's derates and input driver, every figure of the Liberty lies within 0.047 ns of the STA's
at every corner. With them, the clock-to-output arcs are 0.13 to 0.67 ns shorter, the ``hclk`` input setup
arc 0.08 to 0.28 ns shorter, and the two ``clk`` input setup arcs lie within 0.084 ns.

``signoff run signoff/gladstone_pme_eco.toml --only routing,slack,exceptions,constrained --record -j 2``
wrote eco-6's figures to ``runs/signoff.csv``. ``make eco-signoff SIGNOFF_JOBS=2`` (36 min) then gave::

    SIGNOFF OPEN gladstone_pme-eco (not signed off): 25 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical; not applicable: levels, faults

===================================  ==============  ==============  ==============
figure                               base (route-5)  eco-5           eco-6
===================================  ==============  ==============  ==============
router violations                    3,623           12,055          10,416
cells added, resized, moved          \-              75, 69, 120     75, 70, 121
nets rerouted (sign-off's count)     \-              4,705           798
setup WNS, func, ss_100C_1v60        -2.531 ns (43)  -2.531 ns (43)  -2.531 ns (43)
hold WNS, ff_n40C_1v95               passes          -0.006 ns (8)   -0.006 ns (8)
clk port skew, ss_100C_1v60          0.515 ns        0.524 ns        0.527 ns
clock-pin slew, tt_025C_1v80         174.54 ps       174.54 ps       174.54 ps
antenna nets                         193             241             220
DRC rules failing                    9 of 12         12 of 15        11 of 14
LVS shorts, macro-edge faults        82, 4,805       101, 10,639     69, 12,612
slew over 0.75 ns, ss_100C_1v60      3,392           3,379           3,558
capacitance over limit, ss           36              36              40
===================================  ==============  ==============  ==============

The base's hold miss is at tt_025C_1v80 (-0.003 ns, one scan link). The held route leaves the base's wires
as they are, so sign-off counts 798 rerouted nets rather than 4,705, and the wires that it adds run round
the held ones: more of them touch the macros' inner met1, and the ``disp_data[30]`` port buffer's input
reaches a slew of 2.139 ns at ss_100C_1v60. Every ECO budget is still met on the flow's extraction
(``disp_ready`` +0.118 ns).

The ECO's hold misses are the acquisition inputs ``acq_data[42]`` to ``[47]`` into their ingest registers,
by up to 5.6 ps at ff_n40C_1v95. Sign-off counts the port's arrival from the register that the port
budgets refer to, on its early clock path (1.061 ns), and the capture register's clock on its late path
(1.194 ns). The flow's own timing, with both corners in one session, gives these paths +0.126 ns, so a hold
repair in the ECO needs a margin above that to see them (eco-7 below).

``make REVISION=eco checks`` on eco-6: 0 failed (scan shift through 5,876 flops in 8 chains on the views'
netlist, the four-state run with 3,043 samples, the mutant proofs, and the routed-stage check with the
base's two open items: 361 drivers without full parasitics, and clk insertion 3.676 ns at most, mean
3.071 ns).

Hold at the acquisition inputs (eco-7)
--------------------------------------

``flow/eco.tcl`` now gives every clk input with an ECO budget (``acq_valid``, ``acq_last``, ``acq_data``,
``disp_ready``) whose hold slack at the fast corner is below 0.2 ns in its own timing a
``sky130_fd_sc_hd__dlygate4sd3_1`` after the port buffer, ahead of all its loads. ``repair_timing -hold``
could not be held to these paths: with a margin of 0.2 ns it took 846 endpoints across the design and
stopped on a dont_touch net::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_readout/disp_data\[43\]_reg/Q'.

``flow/eco_ports.tcl`` reports the worst hold path of those inputs at the fast corner with the port slacks.
``make eco THREADS=14`` in the main checkout, on the flow committed as e76f50c (22:06 to 22:51 UTC), delayed 40 inputs: 115 cells added, 70
resized, 66 moved, 363 nets rerouted, eco-count PASS (306 cells, 0.70%). The held route released 644 nets
and routed 1,007 in 21 rounds (28,422 to 8,486; round 17 rerouted widely, 18,241, as in eco-6).

==============  ==============  ==============  ==============
port group      eco-6 routed    eco-7 global    eco-7 routed
==============  ==============  ==============  ==============
acq_inputs      +1.560 ns       +1.653 ns       +1.360 ns
acq_ready       +4.509 ns       +4.631 ns       +4.538 ns
disp_ready      +0.118 ns       +0.571 ns       +0.237 ns
disp_outputs    +3.143 ns       +3.678 ns       +3.043 ns
clk hold, fast  +0.126 ns       +0.344 ns       +0.329 ns
==============  ==============  ==============  ==============

The figures are the flow's, at ss_100C_1v60 for setup against the ECO's budgets and at the fast corner
for hold; eco-6's hold figure comes from an own OpenSTA session with the flow's corners on eco-6's final
database and extraction. The same port comparison on eco-7's views puts every Liberty figure within 0.045 ns of the STA's
without the SDC's derates and driver; with them, the clock-to-output arcs are 0.13 to 0.67 ns shorter, the
``hclk`` input setup arc 0.08 to 0.28 ns shorter, and the two ``clk`` input setup arcs within 0.086 ns
(``acq_valid`` 1.112 against 1.026 ns and ``disp_ready`` 3.281 against 3.338 ns at ss_100C_1v60).

``signoff run signoff/gladstone_pme_eco.toml --only routing,slack,exceptions,constrained --record -j 12``
failed slack on the pending row of the ECO's hold, since nothing failed under it any more::

    fail pending/hold/*: nothing fails under the pending row gladstone_pme-eco:slack:hold/*: remove the row

With the row removed, ``make eco-signoff SIGNOFF_JOBS=12`` (16 min) gave SIGNOFF OPEN with 25 checks
passing, and the same seven open as before: routing, antenna, drc, lvs, slack (setup alone), clocks and
electrical.

===================================  ==============  ==============  ==============
figure                               base (route-5)  eco-6           eco-7
===================================  ==============  ==============  ==============
router violations                    3,623           10,416          10,388
cells added, resized, moved          \-              75, 70, 121     115, 70, 121
nets rerouted (sign-off's count)     \-              798             965
setup WNS, func, ss_100C_1v60        -2.531 ns (43)  -2.531 ns (43)  -2.531 ns (43)
hold WNS                             -0.003 ns (tt)  -0.006 ns (ff)  +0.008 ns (ff)
clk port skew, ss_100C_1v60          0.515 ns        0.527 ns        0.527 ns
antenna nets                         193             220             215
DRC rules failing                    9 of 12         11 of 14        10 of 13
LVS shorts, macro-edge faults        82, 4,805       69, 12,612      71, 12,573
slew over 0.75 ns, ss_100C_1v60      3,392           3,558           3,563
capacitance over limit, ss           36              40              40
===================================  ==============  ==============  ==============

Hold now passes at every corner of the ECO; its worst path is a scan link of the register bank's snapshot
into the mask counters, +0.008 ns at ff_n40C_1v95. ``make REVISION=eco checks`` on eco-7: 0 failed (scan
shift through 5,876 flops in 8 chains, the four-state run, the mutant proofs, and the routed-stage check
with the base's two open items: 361 drivers without full parasitics, and clk insertion 3.676 ns at most).

Sizing the base's worst paths (eco-8)
-------------------------------------

Every ECO so far kept the base's worst setup path (slice 1's sweep factor into lane 2, -2.531 ns in
sign-off), which fails on the base's routed wires. ``flow/eco.tcl`` now sizes up the cells of every path
with less than 0.2 ns of setup at the slow corner first, while the base's extraction is still annotated,
by sizing alone, so that no net is added to the congested field. The worst path of eco-7 shows why buffers
were left out as well as where the time goes: an ``a2111oi_0`` driving 11.9 fF with a slew of 1.66 ns, and
a ``buf_4`` driving 309 fF into ``result[2]_reg``.

The change ran first in a scratch worktree of 9378bdc at 14 threads (23:41 to 00:25 UTC), and its
database was then copied into the main checkout, where ``make eco THREADS=14`` reran ``5_1_eco`` byte-equal
with the flow committed here. Sizing took 336 cells into its scope and the base's worst slack at the slow
corner from -2.452 to -0.697 ns on the base's extraction (``repair_timing``: 82 cells sized up). In all,
115 cells added, 121 resized, 66 moved and 500 nets rerouted, eco-count PASS (394 cells, 0.91%). The held
route released 813 nets and routed 1,318 in 21 rounds (29,727 to 8,692).

==============  ==============  ==============
port group      eco-7 routed    eco-8 routed
==============  ==============  ==============
acq_inputs      +1.360 ns       +1.366 ns
acq_ready       +4.538 ns       +4.538 ns
disp_ready      +0.237 ns       +0.239 ns
disp_outputs    +3.043 ns       +2.982 ns
clk hold, fast  +0.329 ns       +0.328 ns
==============  ==============  ==============

The finish stage gives -1.601 ns of setup at the slow corner on the flow's extraction, against -2.452 ns
on eco-7: the rerouted nets of the sized cells give back more than half of what sizing gained. The port
comparison on eco-8's views puts every Liberty figure within 0.046 ns of the STA's without the SDC's
derates and driver; with them, the clock-to-output arcs are 0.13 to 0.67 ns shorter, the ``hclk`` input
setup arc 0.09 to 0.28 ns shorter, and the two ``clk`` input setup arcs within 0.085 ns.

``signoff run signoff/gladstone_pme_eco.toml --only routing,slack,exceptions,constrained --record -j 12``
renewed the ECO's figures in ``runs/signoff.csv``, and ``make eco-signoff SIGNOFF_JOBS=12`` (15 min)
gave::

    SIGNOFF OPEN gladstone_pme-eco (not signed off): 25 passed; open: routing, antenna, drc, lvs, slack,
    clocks, electrical; not applicable: levels, faults

===================================  ==============  ==============  ==============
figure                               base (route-5)  eco-7           eco-8
===================================  ==============  ==============  ==============
router violations                    3,623           10,388          10,538
cells added, resized, moved          \-              115, 70, 121    115, 121, 158
nets rerouted (sign-off's count)     \-              965             1,260
setup WNS, func, ss_100C_1v60        -2.531 ns (43)  -2.531 ns (43)  -1.839 ns (29)
setup TNS, func, ss_100C_1v60        -31.7 ns        -31.7 ns        -18.3 ns
hold WNS                             -0.003 ns (tt)  +0.008 ns (ff)  +0.007 ns (ff)
clk port skew, ss_100C_1v60          0.515 ns        0.527 ns        0.525 ns
antenna nets                         193             215             219
DRC rules failing                    9 of 12         10 of 13        9 of 12
LVS shorts, macro-edge faults        82, 4,805       71, 12,573      85, 12,728
slew over 0.75 ns, ss_100C_1v60      3,392           3,563           3,533
capacitance over limit, ss           36              40              39
===================================  ==============  ==============  ==============

The worst path is now ``sweep_decay[6]_reg`` into ``result[6]_reg`` of the same lane. Setup still fails on 29
endpoints of lane 2 of slice 1, the routing count rose by 150 against eco-7 and the LVS shorts by 14, and hold
passes at every corner. ``make REVISION=eco checks`` on eco-8: 0 failed (scan shift through 5,876 flops in 8
chains, the four-state run, the mutant proofs, and the routed-stage check with the base's two open items: 361
drivers without full parasitics, and clk insertion 3.676 ns at most).

Outcome
-------

The ECO revision, its committed views and its figures are now eco-8's: the held route on route-5, the clk
inputs delayed for hold, and the base's worst paths sized up, which meets every ECO budget and passes hold
at every corner, with setup at -1.839 ns and 10,538 violations in sign-off's count. Routing and what
follows from it stay open, as on the base, and the ECO cannot be signed off before the base's routing
closes.
