Design review
=============

The findings of the plan's review, which worked concrete cases through the
plan against the requirements, are in the first table, and those of its
second review in the second. The specification carries every fix below.

Bench runs are named by their plusargs, such as ``test=hazard``. Checks of the
layout are named by the report that shows them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``disp_ready`` captured in a flop, the output register cannot
       know at edge n+1 whether a beat left at that edge. It drops a beat
       when ready falls, sends one twice, or takes 4,096 cycles a frame.
     - serious
     - ``disp_ready`` drives the load enable of the display output
       register.
     - ``test=backpressure``; ``readout_cycles`` in ``test=workload``
   * - 2
     - With registered AHB inputs, ``ahb_hreadyout`` for the first data
       phase is loaded before ``ahb_htrans`` is seen, so every transfer,
       IDLE included, gets a wait state, which AHB-Lite forbids.
     - serious
     - The AHB inputs feed the next-state logic of the response registers.
     - ``test=ahb``, with protocol assertions in every run
   * - 3
     - Column 100 spans rows 0 to 12, so banks 0 and 1 write address 200 in
       cycle t+4, while a readout slot reads address 200 on port 1 at the
       same edge. The macro leaves that undefined.
     - serious
     - The hazard window compares every read, readout included, with the
       writes in flight in its bank.
     - ``test=readback``; the assertion in ``pme_sram`` in every run
   * - 4
     - Ingest with spans over rows 4 to 59 touches a bank of every pair in
       every grant, so a beat-by-beat readout waits 8 cycles a beat, about
       18,400 cycles a frame.
     - serious
     - A slot reads all eight banks at one address (four beats), readout
       takes the grant ahead of ingest when the FIFO has room, and a sweep
       and a frame never overlap.
     - ``test=concurrent`` (frame time and ingest share)
   * - 5
     - An AHB write to mask word ``{c, w}`` in the cycle that port 1 reads
       it for the interval prefetch; nothing orders the two.
     - serious
     - The window write waits one cycle on an address match.
     - ``test=readback`` (mask write to the column under test); the
       ``pme_sram`` assertion
   * - 6
     - Commands crossed as toggles: a fabric reset alone clears the toggle
       and the core sees a change, so the fail flags clear unasked. A core
       reset alone makes the last command run again.
     - serious
     - Commands cross in a four-phase request and acknowledge. The core
       acts only on a rising synchronized request, ignores all but a resync
       after its reset, and a request in flight across a reset is dropped
       and reported.
     - ``test=core_reset``, ``test=fabric_reset``
   * - 7
     - A fabric reset 5 ns after a configuration request clears the
       registers while the core's first synchronizer stage has seen the
       request, so the core loads defaults or a mix. A mask write in flight
       writes zeros.
     - serious
     - The data under a request comes from holding registers without reset,
       loaded when the request starts.
     - ``test=fabric_reset``
   * - 8
     - The 90 um north strip offers about 0.2 mm2 while the units placed in
       it need over 0.26 mm2, a local density of 118 to 141%, with no room
       for the pin change.
     - serious
     - The north strip is 119 um and global placement spreads the cells at
       a density target of 0.48, so that the units spill from the strip into
       the top of the vertical channels; no region above about 65%. Regions
       that held them to the segments without lanes lengthened the wiring by
       a third and were dropped.
     - region densities in the floorplan check (``make fpcheck``), at
       most 60.5% in place-2c and 52.3% in grt-10
   * - 9
     - ``dout1`` lies on the north edge of the macro while ``dout`` may drive
       27.56 fF, about 120 um of wire. Lanes in a vertical channel would
       load most bits beyond that limit.
     - serious
     - Each bank's read capture register sits in the pin channel within
       100 um of the ``dout1`` pins.
     - read-data distance in the floorplan check: 0 of 282 loads beyond
       100 um in the release run (route-2 too; 57 in grt-10), since the
       capture registers are set beside their pins; in sign-off's
       electrical check of the release run no ``dout1`` pin is over its
       capacitance limit (the 33 pins over are all bits of the mask
       RAM's ``dout0``); closed for ``dout1``
   * - 10
     - ``(p * f + 128) >> 8`` equals p whenever ``p * (256 - f) <= 128``,
       so at f = 255 pixels up to 128 never fade.
     - minor
     - Decay gives ``min((p * f + 128) >> 8, p - 1)`` for a non-zero pixel.
     - the reference model; ``test=decay`` at f = 0, 128, 250 and 255
   * - 11
     - With the mask RAM in the top middle of a 3 x 3 field, the four
       readout pairs cannot all sit side by side.
     - minor
     - A slot reads all eight banks and a registered gather chain follows
       the physical order.
     - placed timing of the gather chain, 5.15 ns of slack in place-1
       (``runs/place_paths.rst``)
   * - 12
     - A compare with ``>=`` fails a region with no hits at ratio 0, and at
       ratio 1 no longer fails on one hit in more than 256 records.
     - minor
     - The compare is a strict ``>``.
     - ``test=ratio_compare`` (ratio 0 with one hit, an unused region)
   * - 13
     - The kit's 40 um halo leaves 0.36 mm2 of placeable area (125%
       density), and the planned y offset put the macros' top edges 3.34 um
       above a 6.9 um line, as in a case that overflowed.
     - minor
     - Halos of 10 um or less, each origin 5.16 um above a 6.9 um line, pin
       channels of about 50 um.
     - halo and y-grid in the floorplan check pass; global-route overflow
       stays open: 6,059 in the release run on route-3's floorplan (9,372
       in route-2, 20,958 in grt-10, 50,308 in grt-3), over the middle
       column rather than at the macros' edges
   * - 14
     - The SRAM read window is 5.0 ns, not 5.5, and the broadcast reaches
       2.37 mm, not 2 mm.
     - minor
     - The figures are corrected in the specification; both still close.
     - worst SRAM-read and broadcast paths of place-1, 3.94 and 3.21 ns
       of slack (``runs/place_paths.rst``)
   * - 15
     - A stock clock tree from a west-edge pin to the far corner is
       estimated at 3.25 to 3.4 ns of insertion delay, against a limit of
       3.5 ns.
     - minor
     - A designed trunk from a pin near the middle of the west edge.
     - the routed-stage check of the release run: clk insertion 3.529 ns
       at most, 2.943 ns on the mean at ss_100C_1v60 (sign-off: mean
       2.946 ns), so the mean meets the limit and the maximum misses it by
       0.029 ns on branches detoured by the routing violations; open in
       ``signoff/pending`` (``runs/release.rst``, ``runs/cts_redesign.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - Ingest writes half-column A, sampled at the end of cycle 14.
       Readout wants A in cycle 12, is held for one grant, and is granted
       in cycle 13, so its read is sampled at the same edge as the write.
     - serious
     - The window test is repeated every cycle, and a read is granted only
       when no matching write is in cycles 1 to 3. The FIFO's buffered
       beats cover the wait, so a frame keeps its rate.
     - ``test=hazard``; the ``pme_sram`` assertion
   * - 17
     - A core reset alone just after a command: a request history reset to
       0 runs the command again, one reset to 1 hangs a waiting mask access,
       and the core's configuration returns to defaults while the registers
       still read the programmed values.
     - serious
     - The core ignores every request but a resync until it has one. The
       fabric drops and reports a request in flight, answers a waiting
       transfer with ERROR, and resends the whole configuration.
       ``acq_ready`` stays low until then.
     - ``test=core_reset``
   * - 18
     - Weight, decay factor and sweep command written back to back: the
       command's own handshake is idle and overtakes the factor's, so the
       sweep starts with the old factor.
     - serious
     - One request channel carries the configuration and the commands in
       order, and a command carries every earlier configuration write. The
       sweep takes its factor and threshold at its first grant.
     - ``test=ordering``
   * - 19
     - Counters without a stated width or overflow rule: a wrapping
       ``RECORDS`` or a saturating one raises a false, sticky failure after
       hours.
     - minor
     - Widths are fixed, and at the maximum of ``RECORDS`` it and the
       waveform-hit counts are halved together.
     - ``test=ratio_compare``, from counters preloaded near the maximum
   * - 20
     - Sweeps every record, and a frame during which three records end:
       the image depends on whether the sweeps that fall due meanwhile
       run once, three times, or hold ingest, and the RTL and the model
       could choose differently.
     - minor
     - Ingest runs beside the frame, and a sweep that falls due while
       another pass runs waits and runs once after it. The count of
       records towards the next automatic sweep restarts when any sweep
       starts. The model follows the same rule.
     - ``test=concurrent`` (sweeps falling due during a throttled frame,
       with a ``COMMAND.SWEEP`` on top)
   * - 21
     - The planned channels (a 70 um north strip, 50 um pin channels and a
       30 um south channel at 1.7:1) carry less horizontal wiring than
       crosses the macro columns: the route guides of grt-4 put 22.6 wires
       a gcell in the pin channels against 17.7 tracks.
     - serious
     - Outline ratio 1.63 and row channels in proportion to the measured
       crossings, placement density 0.48, and synthesis by area flow
       (30,835 cells against 55,732).
     - global-route overflow, open: 9,372 in route-2 after the floorplan
       redesign (20,958 in grt-10)

Floorplan review
----------------

The redesigned floorplan was reviewed from the requirements and the
specification's Floorplan and Power sections alone, working capacity, pin
access, the ECO's nets, the clock tree and the longest crossings through
with numbers. Rows 22 to 31 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - About 200 nets cross the middle column. Given one buffer for each
       half at the top of the field, all of them run in the north strip
       over the middle column, beside the register bank's own wiring and
       bank 6's read data: 232 wires against about 213 tracks.
     - serious
     - Nets cross the middle column where their Steiner trees take them.
       The split into halves at the north strip was tried and dropped.
     - global-route overflow by segment (``scripts/channel_demand.py``):
       42,422 with the split, 5,668 of it in that strip
       (``runs/floorplan_redesign.rst``)
   * - 23
     - The inner vertical channels carry the broadcast, the gather chains
       and the write buses of two banks a row, 81 to 111% of their
       vertical tracks before the lanes' own wiring.
     - serious
     - Lanes in the two inner channels, 164 um each, with the outer
       channels reduced to the port-1 pins.
     - global-route overflow by segment, open: see the README's routed
       figures
   * - 24
     - The gather chains cross the middle column in the 20 um south
       channel, which also holds the write corner of the bottom middle
       bank: 112 wires against 88 tracks.
     - serious
     - None in the floorplan. The router takes the crossing through the
       55 um row channel above if the south channel is full.
     - overflow of the row channels over the middle column, open
   * - 25
     - The write corners of the mask RAM and bank 7, and of banks 0 and 1,
       face each other across the 30 um row channel: about 100 wires
       against 132 tracks at each place.
     - minor
     - None yet.
     - detailed-route violations in those corners, open
   * - 26
     - With the mask RAM in a corner, the region counts, the fail flags
       and the intervals cross the north strip to and from the mask unit.
     - serious
     - Measured both ways: the mask RAM in the top middle left 15,123
       units of overflow, in the north-west corner 8,748 (grt-13, grt-14).
       It stays in the corner.
     - ``runs/floorplan_redesign.rst``
   * - 27
     - The ECO moves the 67 display nets across the north strip, whose
       tracks the base already fills, and a routed database cannot move
       other nets out of the way.
     - serious
     - None in the base yet. A track reservation along the strip is not
       built.
     - the ECO run's reroute and detailed-route violations, open
   * - 28
     - Nothing holds the read capture registers in their bands, and a
       lane can pull a register far enough to break the 27.56 fF limit of
       ``dout1``.
     - serious
     - After global placement every load of a ``dout1`` bit is moved to
       the read band beside its pin.
     - read-data distance in the floorplan check; sign-off's electrical
       check
   * - 29
     - The clock tree's natural branch points fall inside macros, and the
       clock pin has no rows near it.
     - serious
     - An own tree: leaves and gate copies at their register groups,
       taps, junctions and a trunk along the vertical channels, each
       moved out of a macro's halo (``runs/cts_redesign.rst``).
     - insertion delay in the routed-stage check (``make final-check``)
   * - 30
     - The capture bands in a row channel are islands of rows, fed only
       where a met5 strap crosses the channel.
     - serious
     - met5 straps every 27.2 um, so that each row channel of 27.2 um or
       more has one. A 28 um south channel with bands failed the grid
       check (PSM-0069) and was not used.
     - the grid check of the floorplan stage (``check_power_grid``)
   * - 31
     - With channel heights of 55 and 30 um the three macro rows cannot
       all sit 5.16 um above a 6.9 um line.
     - minor
     - Each row's origin is snapped to its own line, and the channels
       take up the rounding, so their heights are nominal within 3.45 um.
     - y-grid test of the floorplan check

Bank 6 turned east
------------------

Bank 6 was turned from R0 to MY after route-2, so that its write corner
faces the east channel where global placement put its lanes. The changed
Floorplan section was reviewed the same way, from the requirements and that
section alone. Rows 32 to 37 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 32
     - The east channel holds the lanes of five banks. At about
       26,000 um2 a slice after repair that is 130,000 um2 in about
       192,000 um2 of rows (0.68), and the segments beside rows 1 and 2
       each hold two slices (0.81).
     - serious
     - None yet. Route-2 already had slice 6's lanes in the east channel
       with the bank facing west. Holding the slices to their channels by
       regions (grt-15) raised the overflow to 130,664, so bank 6 was
       turned to follow the placement instead.
     - the floorplan check's density by region (at most 63.3% against
       65% in grt-16), and global-route overflow by segment
       (``runs/route3.rst``)
   * - 33
     - The write corners of banks 3 (R180) and 6 (MY) face each other
       across the 30 um channel at the east end of the middle column, and
       those of banks 0 and 1 meet at the same junction: about 72 of
       80 horizontal tracks leave through one cross-section.
     - serious
     - Open. A deeper channel there has to come from the north strip,
       which is full over the middle column as well.
     - global-route overflow of grt-16, whose second cluster sits at that
       junction (``runs/route3_grt.png``)
   * - 34
     - The placement target of 0.58 lies below the utilization of the rows
       that remain after the cuts, about 0.60 to 0.64 at 45% overall.
     - moderate
     - Open. Global placement counts 721,050 um2 of free rows and
       suggests a target of 0.56 before and 0.64 after its timing-driven
       buffering for 90% use of them (GPL-1007). The target is to be
       derived from the row area in the specification.
     - global placement log of route-2 and grt-16
   * - 35
     - The gather chains end at the top of the east channel, while the
       mask unit that counts their hits sits in the north-west corner and
       the fail-flag pins lie east again: about 100 wires cross the north
       strip for that alone, which the channel demand does not count.
     - moderate
     - Open. The mask counters could sit at the chain end, or the chains
       end at the top of the west channel.
     - global-route overflow in the north strip over the middle column
       (``runs/route3.rst``)
   * - 36
     - The ECO's 67 display nets cross the north strip from x 358.6 to
       1,444.2 um with their registers fixed, about 21% of the strip's
       horizontal tracks, which the base does not reserve.
     - moderate
     - Timing holds (a display output needs about 4.9 of 6.93 ns). Tracks
       are to be reserved in the base's north strip.
     - eco-1 and eco-2 (``runs/eco_first_pass.rst``, ``runs/route3.rst``):
       positive routed slack on every moved port
   * - 37
     - The specification said that the outer channels carry only port-1
       pins and the 30 um channel only write corners. The west channel
       also takes the scan, clock and reset pins, and both row channels
       hold port-1 pins at their outer ends.
     - minor
     - Text corrected.
     - none needed
