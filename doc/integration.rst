gladstone_pme integration notes
===============================

gladstone_pme is the persistence and mask-test engine of one analog channel
of the acquisition ASIC, which carries four copies of it. It is one flat
block in sky130, built from the sky130_fd_sc_hd cells and nine
sky130_sram_2kbyte_1rw1r_32x512_8 macros in a 3 x 3 field. The die is
2,428.34 x 1,490.56 um (3.62 mm2) with its long side north, and every pin
lies on the north or the west edge. The block has one supply pair, vccd1
and vssd1 at 1.8 V. Signals are routed on met1 to met4, and the supplies
use met1, met4 and met5.

The block is delivered in two revisions, ``base`` and ``eco``. They share
the RTL, the outline, the power grid, the clock tree and every pin except
those of the display readout. The ECO moves that group to the west end of
the north edge and gives the acquisition and display ports longer budgets.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - drives
     - period in ``func``
     - period in ``shift``
     - setup uncertainty
   * - ``clk``
     - the core, its clock gates and the 18 SRAM clock pins
     - 13.333 ns (75 MHz)
     - 40 ns (25 MHz)
     - 0.4 ns
   * - ``hclk``
     - the register bank only
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.6 ns

Hold is checked with 0.05 ns of uncertainty on both clocks. ``hclk`` is
asynchronous to ``clk``. Every crossing between the two is a four-phase
handshake through two-flop synchronizers, which the block bounds to one
core period without a hold check, so the top needs no phase or skew
relation between the clocks.

Insertion delay may be at most 3.5 ns at any clock pin at ss_100C_1v60,
checked without derates, because the port budgets of the neighbours assume
it. The figures so far are listed below.

.. list-table:: Mean clock arrival at the registers, routed
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 3.065 ns
     - 1.715 ns
     - 1.118 ns
   * - ``hclk``
     - 2.143 ns
     - 1.202 ns
     - 0.783 ns

These are sign-off's figures at the port registers of the base revision
as the flow builds it with its route-repair stage (route-7), with the 5%
derate. On route-6s they were 3.076, 1.720 and 1.120 ns on ``clk`` and
2.497, 1.413 and 0.910 ns on ``hclk``, and on route-5r 3.062, 1.726 and 1.114 ns on ``clk`` and
2.223, 1.256 and 0.810 ns on ``hclk``. In release
1.0 (route-3) they were 2.946, 1.652 and 1.075 ns on ``clk`` and 2.144,
1.210 and 0.791 ns on ``hclk``. The ECO revision (eco-12) keeps the base's
tree; its mean on ``clk`` at ss_100C_1v60 is 3.079 ns, the ECO's own
cells and wires moving it by 14 ps. Port budgets count from these means. On
route-7 the ``clk`` arrivals at the 5,333 register clock pins reach
3.696 ns at most, over the 3.5 ns limit (mean 3.053 ns on the views' own
extraction, without derate; the routed-stage check). The layout still holds
detailed-route violations, so the figures will move once the routing is
clean. Figures at the SRAM clock pins are estimates, since the macro has a
typical-only model.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for the core and
``hresetn`` for the register bank. Each is asserted asynchronously and
released through its own two-flop synchronizer (``pme_reset_sync``), so a
domain leaves reset on the second rising edge of its clock after its reset
rises. In ``test_mode`` the synchronizers are bypassed and the raw resets
drive the flops. Either reset may be asserted alone.

.. list-table:: One reset alone
   :header-rows: 1

   * - reset
     - while low
     - after release
   * - ``rst_n``
     - ``acq_ready``, ``disp_valid``, ``disp_last`` and ``mask_fail`` are
       low. Running and waiting passes are abandoned, and the counters,
       flags, buffers and the core's copy of the configuration return to
       their reset values. ``STATUS.CORE_READY`` reads 0 within three
       ``hclk`` cycles.
     - The core runs one clear pass (512 cycles) and takes a resync of the
       whole configuration from the register bank. ``acq_ready`` rises once
       both are done. A command or mask access in flight at the reset is
       dropped, ``EVENTS.DROPPED`` is set and a waiting AHB transfer ends
       with ERROR.
   * - ``hresetn``
     - ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, ``irq`` is low and
       no transfer is taken. The configuration registers, events and
       interrupt enables return to their defaults. The core keeps running
       on its last configuration.
     - A transfer is taken from the cycle after release. No request goes to
       the core for eight ``hclk`` cycles and until the synchronized
       acknowledge is low. A request in flight at the reset is executed
       whole or not at all.

In ``func`` the reset ports have no budget. They are timed from an input
delay of 0 with a bound of one core period (13.333 ns) and no hold check,
because release is resynchronized inside. In ``shift`` the synchronizers
are bypassed, and the reset ports are timed like every other port, with
recovery and removal checked against their 10 ns budget. A delay cell
after each reset port buffer holds removal there (+0.366 ns at worst on
route-6r, ``hresetn`` at ff_n40C_1v95).

Port timing
-----------

Every functional output comes from a flop, and every input feeds only the
registers of its own interface. No path runs from an input to an output.
Each budget is the part of the period that lies outside the block. An input
may arrive up to its budget after the clock edge, and an output is needed
its budget ahead of the next edge. Every minimum delay is 0.

.. list-table:: Port budgets (ns)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func``, base
     - ``func``, eco
     - ``shift``
   * - acquisition input
     - ``acq_valid``, ``acq_data``, ``acq_last``, ``acq_ready``
     - ``clk``
     - 5.3
     - 6.9
     - 10
   * - display readout
     - ``disp_ready``, ``disp_valid``, ``disp_data``, ``disp_last``
     - ``clk``
     - 4.7
     - 6.0
     - 10
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 9
     - 9
     - 10
   * - fail flags
     - ``mask_fail``
     - ``clk``
     - 6
     - 6
     - 10
   * - interrupt
     - ``irq``
     - ``hclk``
     - 6
     - 6
     - 10
   * - scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 6.667 (half the period)
     - 6.667
     - 10
   * - scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 10 (half the period)
     - 10
     - 10
   * - resets
     - ``rst_n``, ``hresetn``
     - own domain
     - asynchronous, see Resets
     - as base
     - 10
   * - scan controls
     - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 0
     - held at 1

Every input, the clock ports included, is timed as driven by a
sky130_fd_sc_hd__buf_2, and every output drives 10 fF. The ECO's longer
budgets leave the block less of the period on the acquisition and display
ports.

Budgets count from the mean clock arrival at the block's registers, at each
corner. That is the arrival at the ``clk`` or ``hclk`` pin plus the mean
insertion delay of the block's tree. The top must therefore clock the
neighbours' registers on these paths at that point, and it owns any skew
against it. A neighbour clocked early loses setup margin on the block's
outputs and must cover hold on the block's inputs with its clock-to-output
and wire delay. A neighbour clocked late loses setup margin on the block's
inputs and must cover hold on the block's outputs with wire delay.

The block holds its own port registers within 0.5 ns of the mean in
``func`` and 1.2 ns in ``shift``. On route-6s the ``clk`` port registers
spread 0.451 ns at ss_100C_1v60 in ``func`` (``u_readout/disp_last_reg``
at 3.527 ns against the mean of 3.076 ns) and 1.190 ns in ``shift``,
where the reset synchronizer's ``u_core_reset/stage_2_reg`` counts as a
port register of ``rst_n``; the ``hclk`` ones spread 0.247 ns in
``func``. The route-repair stage delays port leaves whose registers lie
more than 0.45 ns ahead of the mean, scan ports included
(``runs/route_repair.rst``, ``runs/route6.rst``). The Liberty views are written with propagated clocks, so
their arcs count from the clock pins and include the block's tree.

Pins
----

The pins are placed from ``constraints/pins_base.txt`` and
``constraints/pins_eco.txt``. Each line of a pin file gives an edge, a
start, a pitch and the ports in order, and a start of ``+N`` follows the
last pin of the previous group on that edge by N um. Buses run from bit 0.
North pins run west to east on met2 (0.28 x 2.0 um, 4.6 um pitch), west
pins run south to north on met3 (2.0 x 0.3 um, 6.8 um pitch), and each
pin is snapped to the nearest track of its layer.

.. list-table:: Pin groups (centres of the first and last pin in um, from the west corner on the north edge and from the south corner on the west edge)
   :header-rows: 1

   * - group
     - edge
     - pins
     - base
     - eco
   * - display readout (``disp_ready``, ``disp_valid``, ``disp_last``,
       ``disp_data[0]`` to ``[63]``)
     - north
     - 67
     - 1,444.2 to 1,747.8
     - 358.6 to 662.2
   * - acquisition input (``acq_valid``, ``acq_ready``, ``acq_last``,
       ``acq_data[0]`` to ``[63]``)
     - north
     - 67
     - 685.2 to 988.8
     - 685.2 to 988.8
   * - AHB-Lite (``ahb_hsel``, ``ahb_hready``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``)
     - north
     - 90
     - 1,011.8 to 1,421.2
     - 1,011.8 to 1,421.2
   * - ``mask_fail[0]`` to ``[2]``, ``irq``
     - north
     - 4
     - 1,770.8 to 1,784.6
     - 1,770.8 to 1,784.6
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - west
     - 16
     - 300.0 to 402.0
     - 300.0 to 402.0
   * - ``scan_en``, ``test_mode``
     - west
     - 2
     - 422.4 to 429.2
     - 422.4 to 429.2
   * - ``rst_n``, ``clk``, ``hclk``, ``hresetn``
     - west
     - 4
     - 938.0 to 958.4
     - 938.0 to 958.4

``clk`` lies at 944.8 um and ``hclk`` at 951.6 um on the west edge. In the
ECO the display group keeps its own bit order and ends 23 um west of the
acquisition input, as the groups are spaced in the base.

The ECO is built from the routed base by ``flow/eco.tcl``. It sizes up the
cells of the base's worst setup paths on the base's extraction, moves the
display pins, moves the port buffer of each moved pin to the top row beside
it, repairs only the paths of the moved ports, puts a delay cell after
each clk input with less than 0.2 ns of hold at the fast corner in the
flow's timing, legalizes with every
unchanged cell locked and reroutes the nets it touched, each against every
other net's wires held as they are. The ECO's sign-off
configuration (``signoff/gladstone_pme_eco.toml``, run by ``make
eco-signoff``) holds the ports, logic, clock tree, pins, pin order and
outline of the base, apart from ``disp_*``, and ``make eco-count`` holds
the cells that the ECO adds, resizes or moves to 5% of the base's.

Power
-----

The chip grid continues into the block at both ends of every met5 strap,
on the west and east edges. The met5 straps run horizontally across the
whole die, 1.6 um wide at a pitch of 27.2 um for each net, with vccd1 and
vssd1 alternating 13.6 um apart. There are 54 straps of each net, vccd1
centred from y = 32.64 um to 1,474.24 um and vssd1 from y = 19.04 um to
1,460.64 um. Every feed point (x = 0.50 um and 2,427.84 um) is listed in
the ``[power]`` table of ``signoff/gladstone_pme.toml``, which
``make power-sources`` gives. The met5 straps are the supply pins of the
LEF abstract.

Inside the block, met4 straps 1.6 um wide run vertically at a pitch of
27.14 um over the channels and stop at each macro. Each SRAM has its own
met4 ring, which the met5 straps cross and join on its west and east bars.
The cell rails are on met1, 0.48 um wide.

The static drop may be at most 3% of 1.8 V (54 mV) on each rail, at the
workload's power plus 12 mW for each SRAM. On route-6r it was 7.74 mV
(0.43%) at 182.4 mW in all (release 1.0: 7.87 mV at 182.1 mW). These figures are estimates, since the SRAM has typical-only
views.

Layers
------

Signals are routed on met1 to met4 only, and met5 carries only the supply
straps. Above the block the top can therefore use met5 alone, in the 12.0
um gaps between the straps, running east to west. The block's extraction
sees no wiring above it, so top-level met5 over the block is not in the
block's timing and must be checked at the top.

The flow reads a run-time copy of the SRAM's LEF in which each of its 59
input pins has an ANTENNAGATEAREA of 0.06, since the kit's abstract has
none. Every signal input of the cell library's LEF carries its own. Over
each SRAM, met1 and met2 are obstructed whole and met3 and met4 nearly so,
and a wire that the router leaves there joins the macro's inner metal in
the GDS. ``make checks`` runs ``macro-drc``, the kit's KLayout deck on the
GDS cut round the SRAMs, for the faults of that kind that sign-off's drc,
which takes the macros as black boxes, does not show. It also runs
``gds-antenna``, which measures the antenna ratio of every net on the GDS
with the macros' metal and gates, where sign-off's check reads the routed
database. The detail stage puts antenna diodes only on pins that four or
fewer bring under the technology LEF's ratio, so some gate inputs carry
up to four sky130_fd_sc_hd__diode_2 cells beside them.

Scan and test
-------------

Every flop is a mux-D scan flop, and each of the 8 chains holds flops of
one clock domain. Chains 0 to 6 are on ``clk`` with 744 flops each, and
chain 7 is on ``hclk`` with 668 (``make scan-shift``, in the Status section
of the README). The chains are stitched once the read capture registers
are placed, along serpentines of 50 um bands that each stay between two
edges of the macro columns, so that no link crosses a macro. No lockup
latch is needed. No chain ends on
the first stage of a synchronizer. The RTL drives ``scan_out`` low, so the
chains exist only in the layout netlist.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 13.333 ns
     - 20 ns
     - 0
     - 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1
     - 1

``scan_en`` selects the chain at every flop and is also the test enable of
every clock gate (sky130_fd_sc_hd__sdlclkp), so the gated clocks run while
shifting. ``test_mode`` bypasses the reset synchronizers. Both are held by
case analysis in each mode and have no budget, so the top must drive them
as static levels. The block is timed in these two modes only.

Hand-off views
--------------

``make views`` builds the views of one revision from its final database,
into a folder of its own. ``REVISION=base`` is the default and reads
``build/flow/6_final.odb`` into ``build/views/base``. With
``REVISION=eco``, ``flow/eco.mk`` names ``build/eco/6_final.odb`` instead
and builds it from the routed base when needed (``make eco``), the
``func`` SDC reads the ECO budgets from ``constraints/interfaces_eco.sdc``,
and the views go to ``build/views/eco``. Building one revision leaves the
other's views in place.

.. list-table:: Views of one revision
   :header-rows: 1

   * - view
     - file in ``build/views/REVISION``
     - made by
   * - GDS
     - ``gladstone_pme.gds``
     - a copy of the final GDS, with the cell and SRAM layouts streamed in
   * - LEF abstract
     - ``gladstone_pme.lef``
     - ``write_abstract_lef``
   * - netlist
     - ``gladstone_pme.v``
     - ``write_verilog``, scan chains included
   * - SPEF
     - ``gladstone_pme_CORNER.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules of the corner
   * - Liberty
     - ``gladstone_pme_CORNER.lib``
     - ``write_timing_model`` in ``func`` on the corner's SPEF, propagated
       clocks
   * - SDC
     - ``gladstone_pme_func.sdc``, ``gladstone_pme_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` written out
       with propagated clocks on the slow SPEF

.. list-table:: Corners of the SPEF and Liberty views
   :header-rows: 1

   * - corner
     - cell Liberty
     - extraction rules
   * - ss_100C_1v60
     - sky130_fd_sc_hd__ss_100C_1v60
     - ``rules.openrcx.sky130A.max.calibre``
   * - tt_025C_1v80
     - sky130_fd_sc_hd__tt_025C_1v80
     - ``rules.openrcx.sky130A.nom.calibre``
   * - ff_n40C_1v95
     - sky130_fd_sc_hd__ff_n40C_1v95
     - ``rules.openrcx.sky130A.min.calibre``

These are the RC corners that sign-off pairs with each cell corner. Each
Liberty view is written in an openroad session of its own with only its
corner loaded, since with several corners the fast view takes the slow
corner's delays and hides hold misses at the top. The Liberty views model
``func`` only, without the SDC's derates, uncertainty and port loads, which
the top applies itself. The inputs have no driving cell while a Liberty
view is written, because ``write_timing_model`` would add the driver's
delay to every arc. The top's own drivers then count once. Setup and hold
arcs are scalar. Clock-to-output arcs are tables over the output load and
carry the late arrival only, so a hold check at the top on the block's
outputs is optimistic by the block's early-to-late spread.

The SRAM has a typical-only Liberty, which the views use at every corner,
so every figure of a path through an SRAM is an estimate. The SDC's 10%
derate on the SRAM does not reach the Liberty views, so the top must apply
its own margin to those paths. The SDC views keep the reference pins of the port budgets rather
than figures. Those pins are chosen at the slow corner, where they lie
nearest the mean clock arrival.

The LEF abstract and the three Liberty views of each revision are
committed under ``views/base`` and ``views/eco``, and sign-off's rebuilt
check holds them to a fresh ``make views``. ``make views-copy`` copies
them there from the build folder of the revision. GDS, netlist, SPEF and
SDC views are built, never committed. ``views/base`` holds the views of
route-7, and ``views/eco`` those of eco-12, the ECO database that ``make
eco`` makes from route-7 with its held route (``runs/antenna_gds.rst``);
sign-off's rebuilt check passes on both.

For an early abstract, ``make views-lef views-verilog views-lib views-sdc
FINAL_ODB=build/flow/3_place.odb PARASITICS=placement`` writes trial views
of the placed database, on estimated parasitics and with ideal clocks. A
routed database with open nets stops the Liberty and SDC views. For a
trial only, ``OPEN_DRIVERS=N`` lets up to N drivers without full
parasitics pass, and the log then says so.

Open items
----------

The block is not signed off. It counts as signed off only once the README
says so, on the sign-off command's verdict SIGNOFF PASS. The items below
stand in ``signoff/pending`` or in the README's open items. Route-1 figures
are on the earlier floorplan.

* Layout. Route-7 (route-3's floorplan with the scan chains stitched by
  region, the read bands held back from global placement, antenna diodes
  after the jumpers, and the route-repair stage) leaves 3,824 violations
  in sign-off's routing count (met1 and met2 shorts and spacing) and 367
  antenna nets, from 5,495 units of global-route overflow over the middle
  macro column. On the GDS 335 islands on 322 nets are over the antenna
  ratio (``gds-antenna``). DRC fails 10 of 13 rules, and LVS finds 67
  shorts and 7,337 places where a wire touches an SRAM's inner met1.
  Inside the SRAM outlines the kit's deck finds 1,536 markers
  (``macro-drc``), two via1 cuts merged with the macro's own among them,
  on 47 nets that still cross an SRAM. Route-6s had 3,211 violations and
  539 antenna nets, and release 1.0 (route-3) 5,329 violations.
* Timing. Setup WNS -0.088 ns at ss_100C_1v60 on one endpoint (slice 5's
  sweep factor into a lane result), after the route-repair stage has sized
  up the cells of every path below 0.45 ns. Hold passes at every corner,
  and so do recovery and removal from the reset ports in ``shift``.
* Clocks. The port-register spread and the clock-pin slew pass; the
  routed maximum insertion is 3.696 ns against 3.5 ns.
* Electrical. 2,557 pins over the 0.75 ns slew limit at ss_100C_1v60; the
  mask RAM's ``dout0`` drives up to 85.0 fF against 27.56 fF at
  tt_025C_1v80, and seven other drivers drive up to 443.3 fF against
  353.4 fF.
* Views. The LEF and Liberty views of route-7 are committed although
  361 of its drivers lack full parasitics (the nets that the router
  leaves open); the arcs through those nets are approximate. They carry
  neither the SDC's 5% derate nor a driving cell on the inputs: on
  route-5r their clock-to-output arcs were up to 0.63 ns shorter than
  the block's own timing with both at ss_100C_1v60
  (``runs/route_repair.rst``), so the top applies its own drivers and
  derates.
* The ECO revision inherits the base's layout and its open items. Its
  views and figures are eco-12's, made from route-7
  (``runs/antenna_gds.rst``): every moved port within the ECO's budgets
  (``disp_ready`` +0.584 ns of slack on the flow's extraction), setup and
  hold passing at every corner, the ``shift`` spread of the ``clk`` port
  registers at 1.169 ns against 1.2 ns, 270 cells changed (0.68%), 9,698
  violations in sign-off's count after its held route, against the base's
  3,824, 367 antenna nets, and 3,773 ``macro-drc`` markers inside the SRAM
  outlines.
* Three mutants survive route-7's sign-off bench run (28 of 30 and 19
  of 20 caught, above the bars of 26 of 30 and 14 of 20). One of them is
  proved to change no output by ``make mutant-proofs``.
