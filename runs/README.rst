Implementation runs
===================

Each row is one run of the flow on the RTL of the day, with the figures at the last stage it reached. Placed
figures come from ``flow/report.tcl`` at ss_100C_1v60 in the functional mode (scan flops, clock gates, 5% OCV,
10% on the SRAM, setup uncertainty 0.4 ns on clk and 0.6 ns on hclk), with wire parasitics estimated from
placement and ideal clocks. Every figure on a path through an SRAM rests on its typical-only Liberty and is an
estimate. Overflow and DRC count wait for routing.

The records below each row explain the runs that changed the flow.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - place-1
     - 31b305a
     - detailed placement
     - -0.046
     - -0.046
     - 0.537
     - not routed
     - not routed
     - 466,859
     - 44.4%
   * - place-2a
     - 257781c
     - global placement (diverged)
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - none
   * - place-2c
     - 257781c
     - detailed placement
     - 2.036
     - 0.000
     - 0.384
     - not routed
     - not routed
     - 462,321
     - 41.9%
   * - cts-6
     - e699b46
     - clock tree and repair
     - -0.091 (flow SDC)
     - -0.228 (flow SDC)
     - 0.044 (fast)
     - not routed
     - not routed
     - 490,367
     - 44.4%
   * - grt-3
     - d66aaea
     - global route (overflow)
     - -2.269 (flow SDC)
     - -488.4 (flow SDC)
     - -0.720 (fast)
     - 50,308
     - not run
     - 490,367
     - 44.4%
   * - place-r1
     - 76c97c2
     - global placement (legalization failed)
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - none
   * - place-r2
     - 76c97c2
     - detailed placement
     - 1.331
     - 0.000
     - 0.575
     - not routed
     - not routed
     - 472,718
     - 42.8%
   * - place-r3
     - 76c97c2
     - detailed placement
     - -1.054
     - -9.435
     - 0.454
     - not routed
     - not routed
     - 468,441
     - 42.4%
   * - cts-r3
     - 76c97c2
     - clock tree and repair
     - -0.779 (flow SDC)
     - -3.696 (flow SDC)
     - 0.039 (fast)
     - not routed
     - not routed
     - 487,051
     - 44.1%
   * - grt-r3
     - 76c97c2
     - global route (overflow)
     - -7.523 (flow SDC)
     - -278.4 (flow SDC)
     - -0.646 (fast)
     - 203,826
     - not run
     - 487,051
     - 44.1%
   * - grt-4
     - 0950441 + outline
     - global route
     - -1.110 (flow SDC)
     - -2.552 (flow SDC)
     - 0.030 (fast)
     - 50,871
     - not run
     - 483,510
     - 44.0%
   * - place-5
     - grt-4 + routability
     - global placement
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - none
   * - place-6
     - grt-4 + slice regions
     - global placement
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - none
   * - place-7
     - grt-4 + lane regions
     - global placement
     - none
     - none
     - none
     - not routed
     - not routed
     - none
     - none
   * - grt-5
     - grt-4 + density 0.48
     - global route
     - -0.756 (flow SDC)
     - -1.559 (flow SDC)
     - 0.044 (fast)
     - 28,860
     - not run
     - 489,177
     - 44.5%
   * - grt-6
     - 0950441 + density 0.48
     - global route
     - -0.424 (flow SDC)
     - -0.578 (flow SDC)
     - 0.043 (fast)
     - 44,943
     - not run
     - 493,849
     - 44.7%
   * - grt-7
     - grt-4 + adjustments
     - global route
     - as grt-4
     - as grt-4
     - as grt-4
     - 36,897
     - not run
     - 483,510
     - 44.0%
   * - grt-9
     - grt-5 + grt-7 + area mapping
     - global route
     - -0.500 (flow SDC)
     - -0.892 (flow SDC)
     - 0.044 (fast)
     - 24,386
     - not run
     - 451,753
     - 47.5%
   * - grt-10
     - e4db78f
     - global route
     - -0.653 (flow SDC)
     - -1.028 (flow SDC)
     - 0.046 (fast)
     - 20,958
     - not run
     - 456,588
     - 44.9%
   * - route-1
     - 5d7324c
     - GDS, sign-off run
     - -2.375 (sign-off)
     - -40.76 (sign-off)
     - -0.772 (ss), -0.361 (ff)
     - 20,958 (grt-10)
     - 31,994
     - 456,588
     - 44.9%
   * - grt-11
     - ec14824 with the changes named
     - global route
     - -2.698 (flow SDC)
     - -18.754 (flow SDC)
     - -0.054 (fast)
     - 47,450
     - not run
     - 456,588
     - 44.9%
   * - grt-12
     - same
     - global route
     - -4.349 (flow SDC)
     - -43.694 (flow SDC)
     - 0.033 (fast)
     - 28,521
     - not run
     - 454,065
     - 44.7%
   * - grt-13
     - same
     - global route
     - -0.953 (flow SDC)
     - -4.088 (flow SDC)
     - -0.064 (fast)
     - 15,123
     - not run
     - 438,633
     - 43.2%
   * - grt-14
     - same
     - global route
     - -0.102 (flow SDC)
     - -0.102 (flow SDC)
     - -0.010 (fast)
     - 8,748
     - not run
     - 441,398
     - 43.4%
   * - route-2
     - 0f0aaf1
     - detailed route (9 rounds) and GDS, no route repair
     - -8.798 (flow SDC, flow extraction)
     - -100.3 (flow SDC)
     - -0.270 (fast)
     - 9,372
     - 8,623
     - 461,270
     - 45.4%
   * - grt-15
     - scratch (route-2 flow with slice regions)
     - global route
     - -1.100 (flow SDC, after the tree)
     - -20.4 (flow SDC)
     - +0.028 (fast)
     - 130,664
     - not run
     - 476,488
     - 46.9%
   * - grt-16
     - scratch (route-2 flow with bank 6 in MY)
     - global route
     - -0.960 (flow SDC)
     - -20.6 (flow SDC)
     - -0.023 (fast)
     - 6,059
     - not run
     - 446,869
     - 44.0%
   * - route-3
     - 2a40730 (grt-16)
     - detailed route (9 rounds) and GDS; route repair stopped (DRT-1010)
     - -2.949 (sign-off)
     - -39.6 (sign-off)
     - -0.015 (sign-off, fast)
     - 6,059
     - 5,493
     - 459,163
     - 45.2%
   * - release
     - 6707e22
     - ``make signoff`` from a clean clone: GDS, whole sign-off and checks of both revisions
     - -2.949 (sign-off)
     - -39.6 (sign-off)
     - -0.015 (sign-off, fast)
     - 6,059
     - 5,493
     - 459,163
     - 45.2%
   * - grt-17
     - scratch (6a6131f with bank 6 in R180, row channels 20/55/45/110)
     - global route
     - -20.714 (flow SDC)
     - -247.9 (flow SDC)
     - 0.041 (fast)
     - 14,274
     - not run
     - 447,822
     - 44.1%
   * - grt-18
     - scratch (6a6131f with bank 6 in R180, row channels 20/45/45/120)
     - global route
     - -6.199 (flow SDC)
     - -118.7 (flow SDC)
     - 0.058 (fast)
     - 7,901
     - not run
     - 447,166
     - 44.0%
   * - grt-19
     - scratch (6a6131f with the north strip's rows over the middle column cut)
     - global route
     - -34.942 (flow SDC)
     - -613.5 (flow SDC)
     - -0.001 (fast)
     - 73,616
     - not run
     - 464,986
     - 45.8%
   * - grt-20
     - scratch (6a6131f with the lower half of those rows cut)
     - global route
     - -31.620 (flow SDC)
     - -357.3 (flow SDC)
     - -0.026 (fast)
     - 44,783
     - not run
     - 455,547
     - 44.8%
   * - grt-21
     - scratch (6a6131f with the read bands held back from global placement)
     - global route
     - -0.810 (flow SDC)
     - -5.9 (flow SDC)
     - -0.020 (fast)
     - 6,026
     - not run
     - 447,588
     - 44.1%
   * - route-4
     - scratch (grt-21)
     - detailed route (9 rounds) and GDS
     - -0.748 (sign-off)
     - -6.3 (sign-off)
     - -0.185 (sign-off, ss)
     - 6,026
     - 6,658
     - 459,775
     - 45.3%
   * - route-4r
     - scratch (route-4 with the route-repair stage of this commit)
     - route repair, held route and GDS
     - -0.130 (sign-off, estimate)
     - -0.4 (sign-off)
     - passes (sign-off)
     - 6,026
     - 6,452 (sign-off)
     - 460,405
     - 45.3%
   * - grt-22
     - scratch (5d7210d, route-3's tree, 50 rip-up rounds)
     - global route
     - -1.819 (flow SDC)
     - -94.5 (flow SDC)
     - -0.670 (fast)
     - 8,488
     - not run
     - 446,869
     - 44.0%
   * - grt-23
     - scratch (5d7210d, route-4's tree, 50 rip-up rounds)
     - global route
     - -2.001 (flow SDC)
     - -115.6 (flow SDC)
     - -0.617 (fast)
     - 7,805
     - not run
     - 447,588
     - 44.1%
   * - grt-24
     - scratch (5d7210d with routability-driven global placement)
     - global route
     - -2.305 (flow SDC)
     - -40.3 (flow SDC)
     - 0.037 (fast)
     - 8,927
     - not run
     - 450,548
     - 44.3%
   * - grt-25
     - scratch (grt-24 with the read bands held back)
     - global route
     - -1.952 (flow SDC)
     - -11.2 (flow SDC)
     - 0.011 (fast)
     - 8,299
     - not run
     - 450,024
     - 44.3%
   * - grt-26
     - scratch (grt-21 with the north strip over the middle column at 75% during global placement)
     - global route
     - -0.709 (flow SDC)
     - -5.5 (flow SDC)
     - 0.056 (fast)
     - 13,521
     - not run
     - 449,385
     - 44.2%
   * - route-3x
     - scratch (5d7210d, route-3's global route, ``ROUTE_ITERATIONS=16``)
     - detailed route, stopped in round 10
     - not measured
     - not measured
     - not measured
     - 6,059
     - 4,779 after round 9
     - 446,869 (before routing)
     - 44.0% (before routing)
   * - grt-27
     - scratch (5d7210d, route-3's tree, adjustments 0.6, 0.45, 0.2 and 0.15)
     - detailed route, stopped after round 3
     - -1.169 (flow SDC, global route)
     - -29.1 (flow SDC)
     - 0.004 (fast)
     - 36,870
     - 35,030 after round 3
     - 446,869 (before routing)
     - 44.0% (before routing)
   * - grt-28
     - scratch (9477b7d with the mask RAM and bank 0 swapped)
     - global route
     - -14.667 (flow SDC)
     - -257.2 (flow SDC)
     - -0.143 (fast)
     - 19,594
     - not run
     - 453,036
     - 44.6%
   * - grt-29
     - scratch (4b0429b with the scan order by region)
     - global route
     - -1.670 (flow SDC)
     - -20.3 (flow SDC)
     - 0.001 (fast)
     - 5,243
     - not run
     - 445,327
     - 43.8%
   * - grt-30
     - scratch (grt-29 with the east slices moved and legalized)
     - global route
     - -24.565 (flow SDC)
     - -1,224.4 (flow SDC)
     - -0.145 (fast)
     - 248,554
     - not run
     - 472,253
     - 46.5%
   * - grt-31
     - scratch (grt-29 with the east slices moved and placed again)
     - global route
     - -2.560 (flow SDC)
     - -42.5 (flow SDC)
     - -0.097 (fast)
     - 10,039
     - not run
     - 451,528
     - 44.4%
   * - grt-32
     - scratch (grt-29 with the east slices moved and held)
     - global route
     - -1.492 (flow SDC)
     - -38.2 (flow SDC)
     - 0.028 (fast)
     - 17,762
     - not run
     - 454,959
     - 44.8%
   * - grt-33
     - scratch (grt-29 with the row-1 banks writing south, pin channels 43 and 42 um)
     - global route
     - -4.430 (flow SDC)
     - -45.5 (flow SDC)
     - -0.078 (fast)
     - 8,015
     - not run
     - 452,165
     - 44.5%
   * - route-5
     - scratch (grt-29, the flow of its scan order)
     - finish
     - -2.531 (sign-off)
     - -31.6 (sign-off)
     - -0.003 (tt, sign-off)
     - 5,243
     - 3,623 (sign-off)
     - 457,571
     - 45.0%
   * - eco-4
     - scratch (route-5, make eco)
     - ECO detailed route, stopped in round 3 of its third run
     - not measured
     - not measured
     - not measured
     - not run
     - 44,220 (router, third run)
     - not measured
     - not measured
   * - eco-5
     - scratch (route-5, ``make eco`` with the route in sessions of its own); rerun in the main checkout at
       833f58b with the same figures
     - ECO final, views and whole sign-off; eco-count PASS (0.61%), ``make REVISION=eco checks`` 0 failed
     - -2.531 (sign-off)
     - -31.6 (sign-off)
     - -0.006 (ff, sign-off)
     - not measured
     - 12,055 (sign-off; 13,136 in the router's round 8 of the third attempt)
     - 447,330
     - 45.3%
   * - eco-6
     - scratch (route-5, ``make eco ECO_ROUTE=held`` with a repair margin of 0.8 ns); taken into the main
       checkout at defb4d1, where ``make eco`` reran ``5_1_eco`` byte-equal
     - ECO final, views and whole sign-off; eco-count PASS (0.61%), ``make REVISION=eco checks`` 0 failed
     - -2.531 (sign-off)
     - -31.7 (sign-off)
     - -0.006 (ff, sign-off)
     - not measured
     - 10,416 (sign-off)
     - 447,330
     - 45.3%
   * - grt-34
     - scratch (route-5's flow with inner channels of 140 and 188 um)
     - global route
     - -2.515 (flow SDC)
     - -46.0 (flow SDC)
     - -0.173 (fast)
     - 9,106
     - not run
     - 450,560
     - 44.3%
   * - eco-7
     - main checkout (eco-6 with a delay cell after each clk input below 0.2 ns of hold)
     - ECO final, views and whole sign-off; eco-count PASS (0.70%), ``make REVISION=eco checks`` 0 failed
     - -2.531 (sign-off)
     - -31.7 (sign-off)
     - +0.008 (ff, sign-off)
     - not measured
     - 10,388 (sign-off)
     - 447,729
     - 45.3%
   * - eco-8
     - scratch (eco-7 with the base's worst paths sized up first); taken into the main checkout, where
       ``make eco`` reran ``5_1_eco`` byte-equal
     - ECO final, views and whole sign-off; eco-count PASS (0.91%), ``make REVISION=eco checks`` 0 failed
     - -1.839 (sign-off)
     - -18.3 (sign-off)
     - +0.007 (ff, sign-off)
     - not measured
     - 10,538 (sign-off)
     - 448,061
     - 45.3%
   * - route-5r
     - main checkout (route-5 with the route-repair stage of this record)
     - final, views and whole sign-off; ``make checks`` 0 failed
     - -2.094 (sign-off)
     - -20.3 (sign-off)
     - +0.052 (sign-off, every corner passing)
     - 5,243 (route-5's global route)
     - 3,618 (sign-off)
     - 458,283
     - 45.1%
   * - repair-2
     - scratch (the route-repair stage run again on route-5r, 4 threads)
     - route repair and finish
     - -2.124 (flow SDC)
     - -19.2 (flow SDC)
     - +0.051 (fast)
     - 5,243 (route-5's global route)
     - not run
     - 458,261
     - 45.1%
   * - eco-9
     - main checkout (eco-8's flow on route-5r)
     - ECO final, views and whole sign-off; eco-count PASS (0.72%), ``make REVISION=eco checks`` 0 failed
     - -2.210 (sign-off)
     - -22.3 (sign-off)
     - +0.075 (ff, sign-off)
     - not measured
     - 10,984 (sign-off)
     - 460,890
     - 45.4%
   * - grt-35
     - main checkout (the flow of 3d75b87 on the RTL of b94a73f)
     - detailed route stopped in the antenna repair's legalization (DPL-0036)
     - -8.196 (flow SDC)
     - -67.1 (flow SDC)
     - -0.046 (fast)
     - 5,704
     - not run
     - 452,444
     - 44.0%
   * - route-6r1
     - scratch worktree (7566bc7, with the reset delays of 3d605c9), then copied into the main checkout
     - final and whole sign-off, stopped after 25 checks
     - -0.205 (sign-off)
     - -0.287 (sign-off)
     - passing at every corner (sign-off; +0.028 fast in the flow)
     - 5,495
     - about 3,970 (sign-off)
     - 451,724
     - 43.9%
   * - route-6r
     - main checkout (route-6 with the route-repair stage of 3d605c9 and this record)
     - final, views and whole sign-off
     - -0.209 (sign-off)
     - -0.209 (sign-off)
     - passing at every corner (sign-off; +0.053 fast in the flow)
     - 5,495
     - 3,975 (sign-off)
     - 451,856
     - 43.9%
   * - eco-10a
     - main checkout (eco-9's flow on route-6r)
     - ECO final; stopped during its views when acq_valid's hold delay was found to break its budget
     - -0.702 on acq_valid against its ECO budget (flow)
     - not measured
     - +0.527 (clk inputs, flow)
     - not measured
     - not run
     - not measured
     - not measured
   * - eco-10
     - main checkout (eco-10a with the hold delay only in front of loads with setup room)
     - ECO final, views and whole sign-off; eco-count PASS (0.69%), ``make REVISION=eco checks`` 0 failed
     - +0.029 (sign-off)
     - 0.0 (sign-off)
     - +0.064 (ff, sign-off)
     - not measured
     - 8,840 (sign-off)
     - not measured
     - 44.1%
   * - route-6s
     - dbf4495
     - final, views and whole sign-off
     - -0.213 (sign-off)
     - -0.213 (sign-off)
     - +0.049 (ff, sign-off)
     - 5,495
     - 3,211 (sign-off)
     - 451,856
     - 43.9%
   * - eco-11
     - dbf4495
     - ECO final, views and whole sign-off; eco-count PASS (0.69%)
     - +0.031 (sign-off)
     - 0.0 (sign-off)
     - +0.051 (ff, sign-off)
     - not measured
     - 8,535 (sign-off)
     - 454,283
     - 44.1%
   * - antenna-1
     - scratch worktree of 35b6366 (diodes in the route-repair stage)
     - final; stopped there, its held route at 8,602 violations
     - -0.015 (flow)
     - not measured
     - -0.078 (fast, flow)
     - 5,495
     - 8,602 (router)
     - 455,069
     - 44.2%
   * - antenna-2
     - scratch worktree of 35b6366 (diodes in the detail stage, up to four a pin)
     - detailed route, stopped after round 1
     - not measured
     - not measured
     - not measured
     - 5,495
     - 34,513 (router, round 1)
     - not measured
     - not measured
   * - route-7
     - b1c3a9a
     - final, views and whole sign-off
     - -0.088 (sign-off)
     - -0.088 (sign-off)
     - +0.049 (ff, sign-off)
     - 5,495
     - 3,824 (sign-off)
     - 452,628
     - 44.0%
   * - eco-12a
     - b1c3a9a (its eco.tcl) on route-7
     - ECO final, views and whole sign-off; eco-count PASS (0.71%)
     - -0.290 on acq_valid against its ECO budget (sign-off)
     - -4.202 (sign-off)
     - +0.044 (ff, sign-off)
     - not measured
     - 9,801 (sign-off)
     - not measured
     - not measured
   * - eco-12
     - 15a49fe
     - ECO final, views and whole sign-off; eco-count PASS (0.68%)
     - +0.124 (sign-off)
     - 0.0 (sign-off)
     - +0.043 (ff, sign-off)
     - not measured
     - 9,698 (sign-off)
     - 455,019
     - 44.2%

In place-1 the one failing endpoint is ``scan_out[4]`` (from ``u_readout/fifo_data[6][9]_reg``), a port path
whose delay the clock tree will move. The worst register path on ``clk`` has 1.12 ns of slack and the worst on
``hclk`` 2.19 ns. Die 2489.06 x 1468.80 um, 72,770 cells with taps. Records: ``place_blockages.rst``,
``place_high_fanout.rst``.

Place-2a and place-2c were run on the outline sized for 45% routed (``place_outline.rst``). Place-2c has
die 2,506.08 x 1,479.68 um, 73,015 cells with taps, and no failing endpoint in the functional mode. Eight
pins are up to 0.03 ns over the slew limit after detailed placement, and ``grant_sub`` is at the limit
(``place_constant_net.rst``). Cts-6 is
timed with the flow's SDC, in which the scan ports have their shift budgets at the functional period and
``scan_en`` and ``test_mode`` are free; its one failing endpoint, ``scan_out[5]``, exists only there.
Its hold figure is at ff_n40C_1v95, the rest at ss_100C_1v60. Run times: placement 10 min 19 s, clock tree and
repair 3 min 49 s. Records: ``place_outline.rst``, ``place_constant_net.rst``, ``cts_tree.rst``.

Grt-3 is the global route of the cts-6 database. It ended with an overflow of 50,308, 87% of it over the SRAM
footprints, where the macros' abstract leaves no routing capacity on met1 to met4, so detailed routing was
not started. Two earlier global routes with other layer adjustments were stopped before they wrote a report.
Global route took 12 min 13 s (8 min 39 s of it routing). Record: ``route_global.rst``.

Sign-off on place-2c
--------------------

``signoff run signoff/gladstone_pme.toml -D stage=../pd/3_place --only
structure,crossings,equiv,rtl,gatesim,power,ir,size,placement,macros,grid`` on the place-2c database (flow
commit 257781c) passed grid, placement, size, macros, structure, equiv,
crossings, gatesim (24 of 24 runs on the synthesized and placed netlists) and rtl. The rtl check notes that 3
of 18,201 compare points (``u_regs.u_core.snapshot_over`` bits 15, 31 and 47) rest on 20,000 random cycles
rather than a proof. Power and ir stopped, since extraction found no routed net.

Place-r1 to grt-r3 placed each slice beside its bank and the register bank, the readout and the mask
counters in the channels that hold no lanes, with regions that global placement observes. Place-r1 and
place-r2 ran on variants of 76c97c2 (regions kept through legalization, and uniform density targets). The
global route of grt-r3 ended with an overflow of 203,826 and 6.05 m of wiring, against 50,308 and 4.43 m in
grt-3, so the regions were taken out of the flow again. Run times: placement 7 min 57 s, clock tree and
repair 2 min 12 s, global route 24 min 52 s. Record: ``place_regions.rst``.

Grt-4 to grt-9 ran in scratch copies of the flow of 0950441, each with the change named in its row, at 8
threads; the row for grt-7 is grt-4's tree routed with other layer adjustments. After the tree they are
timed with the flow's SDC, whose failing endpoints are the test_mode recovery paths and ``scan_out``, which
sign-off times with test_mode held and the scan ports in shift only; hold is at ff_n40C_1v95. The outline,
the density, the adjustments and the area mapping of grt-9 are in the flow since 2456401 to e4db78f, with the
outline sized for the growth that grt-9 measured. Record: ``route_channels.rst``.

Route-1 is the first full pass: grt-10's database through antenna repair (jumpers only) and four rounds of
detailed routing, fill, the GDS and the sign-off run, with ``flow/detail_route.tcl`` and the final stage run
by hand on grt-10 (the route script had been split since). Its timing figures are sign-off's, on its own
extraction of the routed layout, func mode; TNS is the sum of the setup misses at ss_100C_1v60. DRC is the
detailed router's count after its last round. Record: ``route_first_pass.rst``.

Grt-11 to grt-14 ran in scratch copies of the flow of ec14824 with the floorplan changes of
``floorplan_redesign.rst``, at 4 threads, each with the tree script of that commit; their setup and hold
figures are after the tree with the flow's SDC, and the overflow is at adjustments of 0.3, 0.2, 0.1 and
0.1. Route-2 is the flow of 0f0aaf1 at 8 threads through global route and 14 threads in detailed routing
(``ROUTE_ITERATIONS=8``, rounds 0 to 8), with the new tree (``cts_redesign.rst``). Its finish stage ran
from 5_route by hand (``FINISH_FROM=5_route``), since the route-repair stage had no time left to run; its
routed figures come from the flow's own extraction with one RC corner. Violations after each round:
79,961, 54,410, 52,247, 24,799, 16,911, 13,034, 11,178, 10,059 and 8,623. Records: ``floorplan_redesign.rst``, ``cts_redesign.rst``.

The hand-off views were built on route-1's database to develop the per-corner SPEF and Liberty. Its open nets
make them trials, and none is committed. Sign-off's extraction of the same database gave the same total
capacitance at each corner. The Liberty's input setup arcs are 0.22 to 0.43 ns short of sign-off's at
ss_100C_1v60, since they carry no derate, and its clock-to-output lies within 0.082 ns. Record:
``views.rst``.

Grt-15 and grt-16 ran on the flow of 1f6901c with the changes named, at 7 threads; their setup figures are
after global route with the flow's SDC on estimated parasitics, except grt-15's, whose figures are after the
tree. Grt-16 is the floorplan of route-3. Route-3 is grt-16's database through detailed routing at 14
threads (``ROUTE_ITERATIONS=8``), finished from 5_route by hand since the route-repair stage stopped; its
timing figures are sign-off's, from the whole ``signoff run --record`` started on 7c1f0d9, and DRC is the
detailed router's count after its last round. Record: ``route3.rst``.

Eco-1 is the ECO revision's flow (``make eco`` with the flow of bd130b6) on route-1's database, at two threads
and with detailed routing bounded to rounds 0 to 2. It moves the 67 display pins, changes 278 cells (0.70%)
and reroutes 282 nets. The display and acquisition ports keep positive slack at ss_100C_1v60 against the ECO's
budgets after routing (``disp_ready`` +0.237 ns, the acquisition inputs +0.768 ns). Sign-off's frozen, sdc
and constrained checks pass on it. Record: ``eco_first_pass.rst``.

Eco-2 is the ECO script (with the two fixes of ``route3.rst``) on route-2's final database, at 3 threads with
detailed routing bounded to rounds 0 to 2. It moves the 67 display pins, adds 70 cells, resizes 66 and moves
66, and reroutes 269 nets. Routed slack against the ECO's budgets at ss_100C_1v60, with the flow's
extraction: acquisition inputs +0.642 ns, ``disp_ready`` +0.370 ns, display outputs +2.931 ns. No sign-off
run was made on it. Record: ``route3.rst``.

The release run is ``make signoff`` from a clean clone of 6707e22, at 14 threads in every stage and ``-j 10``
in the sign-off runs, with ``SIGNOFF_FLAGS=--record``. Its base revision equals route-3 in every figure from
the tree to sign-off, so route-3's database is rebuilt from committed files. Record: ``release.rst``.

Held-0 to held-2 are trials of the held route (``flow/held_route.py``) for the ECO and the route-repair stage,
on route-3's database rebuilt by ``make final THREADS=14`` from a clean checkout of fb57790 (the same
overflow and router count as route-3), each stage at 7 threads. They differ in where the changed nets' global
routes come from and in which held nets are released. Record: ``held_route.rst``.
Held-2's ECO database gives 11,331 violations in sign-off's routing check (``--only routing``), against
12,447 for the release run's ECO, with ``disp_ready`` at -0.004 ns against its budget.

Grt-17 to grt-20 are global-route trials aimed at the north strip over the middle column, in scratch
worktrees of 6a6131f at 5 to 7 threads, with setup and hold after global route on the flow's SDC and
estimated parasitics. All four were worse than grt-16, and each lost its timing in a lane of slice 7 that
placement had spread out (in grt-20, into bank 7's read band). Grt-21 held the read bands back from global
placement, and route-4 is its database through detailed routing at 14 threads (``ROUTE_ITERATIONS=8``) and
the finish stage; its timing figures are from ``signoff run --only routing,slack,clocks``, whose routing
check counts 6,423 violations against route-3's 5,329. DRC is the router's count after its last round.
Route-4r is route-4 through the route-repair
stage (sizing and hold buffers, its changed nets routed alone) and the finish stage; its figures are from
the same sign-off checks, and DRC is sign-off's routing count. Records: ``grt_trials.rst``,
``held_route.rst``.

Grt-22 to grt-26 ran in scratch copies of the flow of 5d7210d: grt-22 and grt-23 are the global route alone
with 50 rip-up rounds instead of 5, on the trees of route-3 and route-4 at 7 threads; grt-24 to grt-26
change global placement (routability-driven in grt-24 and grt-25, a partial blockage over the north strip
in grt-26) and ran from the floorplan at 5 to 8 threads. Setup and hold are after global route, with the
flow's SDC and estimated parasitics. All five were worse than grt-16. Route-3x routed route-3's global route
again with up to 16 rounds and was stopped in round 10, and grt-27 is route-3's tree with higher layer
adjustments, through global route and four rounds of detailed routing; both ran at 14 threads, and their DRC
figure is the router's count. Grt-28 swapped the mask RAM and bank 0 and ran from the floorplan at 14
threads. Record: ``grt_trials.rst``.

Grt-29 to grt-33 ran in scratch worktrees of 4b0429b from the floorplan, grt-29 to grt-32 at 4 to 7 threads
and grt-33 at one; their setup and hold figures are after global route with the flow's SDC on estimated
parasitics. Grt-29 stitches the scan chains by region, grt-30 to grt-32 move the east slices' cells back to
their channel in three ways, and grt-33 turns the row-1 banks. Route-5 is grt-29's database through detailed
routing at 14 threads (``ROUTE_ITERATIONS=8``) and the finish stage; its timing figures and DRC count are
from ``signoff run --only routing,slack,clocks``, and its router count after the last round is 3,772
(route-3: 5,493). Eco-4 is ``make eco`` on route-5 at 14 threads: every moved port met the ECO's budgets after global
route (``disp_ready`` +0.398 ns), and its detailed route stopped twice on DRT-1231 and was stopped in its
third run. Record: ``route5.rst``.

Eco-5 is ``make eco`` on route-5 with the whole database routed again, and eco-6 the same ECO with a repair
margin of 0.8 ns and the changed nets routed alone against every other wire held (``ECO_ROUTE=held``), the
flow's ECO since. Eco-7 adds a delay cell after each clk input with an ECO budget that has less than
0.2 ns of hold at the fast corner in the flow's timing, and eco-8 sizes up the cells of the base's worst
setup paths on the base's extraction before anything else. Record: ``eco5.rst``.

Grt-34 ran route-5's flow from the floorplan at 14 threads in a scratch worktree of defb4d1, with the two
inner lane channels 140 and 188 um wide instead of 164 each, so that the east channel holds the five east
slices. Its setup and hold figures are after global route with the flow's SDC on estimated parasitics.
Record: ``route5.rst``.

Route-5r is route-5 through the route-repair stage (``FINISH_FROM=5_2_repair``, the build's default since),
which swaps two early port leaves for delay buffers, moves slice 5's gather registers to a clone of their
gate near them, sizes up the cells of the worst setup paths and adds hold cells, and routes the changed nets
alone. Repair-2 ran the same stage once more on route-5r's own database, and was worse. Eco-9 is ``make eco``
on route-5r at 14 threads. Record: ``route_repair.rst``.

Grt-35 is the flow of 3d75b87 on the mask-test fix's RTL, from an empty build folder at 14 threads; it spread
lane 3 of slice 7 along bank 7's read band. Route-6 holds the read bands back from the timing-driven global
placement with soft blockages (7566bc7), and its detail stage repairs antennas with jumpers alone after the
router's GRT-0183. Route-6r1 is route-6 through the route-repair stage with a sizing margin of 0.2 ns; route-6r
adds the scan ports' early registers and a margin of 0.45 ns. Record: ``route6.rst``.

Eco-10 is ``make eco`` on route-6r at 14 threads. Its first pass (eco-10a) delayed every load of
``acq_valid``'s port buffer for hold and missed that input's budget; ``flow/eco.tcl`` now delays only the
loads on short hold paths whose setup path has 1.6 ns of room. Record: ``route6.rst``.

Route-6s is route-6r's detailed route through the route-repair stage of the held route that also routes
again every net left across an SRAM's obstructions, built with ``make final THREADS=14``; route-6r was built
again for it in a scratch worktree of e12d550. Eco-11 is ``make eco THREADS=10`` on route-6s. Record:
``route6s.rst``.

Antenna-1, antenna-2 and route-7 start from route-6s's global route and add antenna diodes; route-7's
detail stage puts them only where four or fewer cure a pin after the jumpers. Eco-12 is ``make eco
THREADS=10`` on route-7; its first pass (eco-12a) kept the base's hold delay on ``acq_valid`` and missed that
input's budget. Record: ``antenna_gds.rst``.
