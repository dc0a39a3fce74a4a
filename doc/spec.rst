gladstone_pme specification
===========================

gladstone_pme is the persistence and mask-test engine of one analog channel
of the acquisition ASIC. It accumulates rasterized waveform columns into a
256 x 64 image of 8-bit pixels, decays the image in periodic sweeps, tests
waveforms and the image against a mask of three regions, and streams the
image to the display controller. The ASIC carries four copies, one per
channel.

The block is built in sky130 with the sky130_fd_sc_hd cells and nine
sky130_sram_2kbyte_1rw1r_32x512_8 macros. It is one flat level,
``gladstone_pme``, delivered in two revisions, ``base`` and ``eco``, which
differ only in their pin order and port budgets.

The ports and registers are listed in the interface description. This
document gives the behaviour behind them, the numbers that verification
needs, and the floorplan and clocking.

Operation
---------

In normal operation software programs the mask intervals and the
configuration over AHB-Lite, and the acquisition path then delivers
waveform records. Each record adds a programmable weight to every pixel
that its columns cross, and the mask test counts the hits of each record.
Every few records, or on command, a decay sweep scales the whole image down
and counts the pixels that stay above a threshold. Software asks for frames,
which leave on the display port without stopping the acquisition.

Image and memories
------------------

The image has 256 columns (c) and 64 rows (r). Pixel (c, r) is stored in
image bank ``b = r[4:2]`` at address ``{c[7:0], r[5]}``, in byte
``r[1:0]`` of the 32-bit word. One word therefore holds four rows of one
column, and the eight banks together hold 32 rows of one column at one
address. That group of 32 rows is a half-column, with ``h = r[5]``.

.. list-table:: Memories
   :header-rows: 1

   * - memory
     - contents
     - port 0 (read/write, byte masks)
     - port 1 (read)
   * - image bank 0 to 7
     - 512 words, rows ``4b`` to ``4b + 3`` and ``32 + 4b`` to ``35 + 4b``
       of every column
     - pixel writes of ingest, sweep and clear
     - pixel reads of ingest, sweep and readout
   * - mask RAM
     - 512 words, two for each column
     - AHB reads and writes
     - interval reads

The mask RAM holds the intervals of column c at addresses ``{c, 0}`` and
``{c, 1}``. An interval is a low row, a high row and an enable. A row r is
in the interval when the enable is set and ``low <= r <= high``, so an
interval with ``low > high`` is empty.

.. list-table:: Mask word layout
   :header-rows: 1

   * - word
     - bits
     - field
   * - ``{c, 0}``
     - 5:0, 11:6, 12
     - region 0 low, high, enable
   * - ``{c, 0}``
     - 21:16, 27:22, 28
     - region 1 low, high, enable
   * - ``{c, 1}``
     - 5:0, 11:6, 12
     - region 2 low, high, enable

The other bits are stored and read back but have no effect. The mask RAM
is not cleared by any reset, so software writes all 512 words before it
sets ``CTRL.MASK_EN``.

The SRAM result is undefined when port 1 reads the address that port 0
writes at the same clock edge. Every rule below that holds a read or a
write for a cycle exists to avoid that case.

Pixel lanes
-----------

The block has ``N_LANES`` = 32 pixel lanes, four with each bank. Lane
``i`` serves row ``i`` when the half-column is 0 and row ``32 + i`` when it
is 1, so it handles byte ``i mod 4`` of bank ``i / 4``. Each lane applies
one of three operations to its pixel p:

.. list-table:: Lane operations
   :header-rows: 1

   * - operation
     - result
   * - add (ingest)
     - ``min(p + WEIGHT, 255)``
   * - decay (sweep)
     - 0 for ``p = 0``, else ``min((p * DECAY + 128) >> 8, p - 1)``
   * - clear
     - 0

The decay rounds to nearest, and the ``p - 1`` term makes every non-zero
pixel drop by at least one in each sweep. Rounding alone would leave a pixel
unchanged whenever ``p * (256 - DECAY) <= 128`` (every pixel up to 128 at
``DECAY = 255``). With ``DECAY = 0`` a sweep clears the image.

``N_LANES`` may also be 16 (two lanes with each bank). Each half-column
then takes two grants, one for bytes 0 and 1 and one for bytes 2 and 3, and
every cycle count in this document for ingest and sweep doubles. The
shipped configuration is 32 lanes, because the specification's throughput
limits assume it. The top's other parameter, ``PAIR_ORDER``, sets the order
of the slice pairs along the gather chains. It is a layout parameter and
stays at its default, pairs 0, 1, 2 and 3 from the FIFO.

Waveform ingest
---------------

Each accepted beat of ``acq_data`` carries four columns. Column k of the
beat (k = 0 first) is ``acq_data[16k+15:16k]``, with the minimum code in
the low byte and the maximum code in the high byte. A code maps to row
``code[7:2]``. When the minimum code is greater than the maximum, the two
are swapped. The column's span is the rows from the lower row to the
higher one, both included, so every column has at least one row.

The column counter gives each column its image column c. It starts at 0
after reset, adds one for each column, wraps from 255 to 0, and returns to
0 after the fourth column of a beat with ``acq_last`` set. A record is the
sequence of beats up to and including one with ``acq_last``.

Every column takes two grants, half-column 0 first. In each grant the lanes
whose row is in the span add ``WEIGHT`` to their pixel, and only the banks
that hold such a row are read and written. Pixels outside the span are not
written. A half-column that the span does not meet still takes its grant,
with no bank enabled, so a column always takes two grants. A new ``WEIGHT``
applies from the next grant on, which can be the second grant of a column.
``CTRL.MASK_EN`` and the intervals are taken at a column's first grant and
kept for its second.

The acquisition port has a two-beat buffer. ``acq_ready`` is a register
output. It is high when the buffer can take a beat, the core is out of
reset, the clear pass is over, the configuration has been received
(``STATUS.CORE_READY``), and no sweep or clear holds ingest off. With
``acq_valid`` held high, the port accepts one beat every 8 cycles on
average, apart from the pauses that sweeps, clears, frames and mask writes
cause. From idle the buffer takes the first two beats in consecutive
cycles.

Sweep scheduler
---------------

The scheduler owns the grant. Each cycle it gives at most one grant to one
owner: clear, sweep, readout or ingest. A grant names one address and the
banks that it reads and writes, and starts the pixel pipeline below.

.. list-table:: Pixel pipeline, counted from the grant
   :header-rows: 1

   * - cycle
     - place
     - action
   * - 0
     - scheduler
     - grant; address, operation, span and intervals registered
   * - 1
     - slice
     - broadcast register drives port 1; the read is sampled at the end of
       the cycle
   * - 2
     - slice
     - read data after the falling edge; lane capture register at the end
       of the cycle
   * - 3
     - lane
     - add or decay, region tests; result register
   * - 4
     - slice
     - result drives port 0 with its byte mask; the write is sampled at the
       end of the cycle

A write granted in cycle g is sampled at the end of cycle g + 4, and a
read granted in cycle t is sampled at the end of cycle t + 1. A read
therefore returns the new data only when ``t >= g + 4``, and the two share
an edge when ``t = g + 3``.

Hazard window
~~~~~~~~~~~~~

The scheduler keeps the address and bank mask of every write granted in
the last three cycles. A read of address A in bank b is granted only when
none of those writes is to address A in bank b. The test is repeated in
every cycle, so a held read waits until the last matching write is in
cycle 4 of its pipeline, and then reads the new data. A read is never held
once and then granted blindly, because that would place it on the write's
own edge.

Within ingest no match can occur, since one address recurs only after at
least eight grants. Matches arise when the owner changes (the first reads
of a sweep against the last ingest writes, and the reverse) and when a
readout slot reads a half-column that ingest has just written. No other
wait is needed at a change of owner, because the window covers every read.

Arbitration
~~~~~~~~~~~

.. list-table:: Owners, highest priority first
   :header-rows: 1

   * - owner
     - when it asks
     - holds ingest off
   * - clear
     - after each core reset, and on ``COMMAND.CLEAR_IMAGE``
     - yes
   * - sweep
     - on ``COMMAND.SWEEP``, or when ``SWEEP_RECORDS`` records have ended
       since the last sweep
     - yes
   * - readout
     - while a frame runs and the output FIFO has room for four beats
     - no
   * - ingest
     - while a beat is buffered
     - no

Clear, sweep and frame are passes. One pass runs at a time, apart from
ingest, which runs beside a frame. A pass that is asked for while another
runs waits until the running one ends, and passes that wait start in the
order clear, sweep, frame. A pass asked for again while it waits is run
once. A pass asked for while a pass of the same kind runs waits and runs
again after it. A frame pass ends with its last slot, so a waiting pass may start
while the FIFO still sends the frame's last beats. A sweep or clear starts
only at a column boundary of ingest, so the two grants of a column are
never split by one. A record counts towards the next automatic sweep
when its last column is granted, so one whose last column was granted
before a sweep started counts towards that sweep, even though its counts
arrive after the start. The automatic sweep is asked for at the first
record whose count, that record included, is ``SWEEP_RECORDS`` or more, so
lowering ``SWEEP_RECORDS`` below the count asks for it at the next record.
Records are counted while ``SWEEP_RECORDS`` is 0 as well.

A clear pass writes zero to all four bytes of all 512 addresses of all
eight banks in 512 cycles, with no read. A sweep reads, decays and writes
the same 512 addresses in address order in 512 grants, all banks in each.
The sweep takes ``DECAY`` and ``THRESHOLD`` from the configuration when its
first grant is made and keeps them to its end.

While a frame runs, a readout slot takes the grant whenever the FIFO has
room and the hazard window allows it, ahead of ingest. Since a slot yields
four beats and the port sends one beat a cycle, readout takes one grant in
four on average and ingest the other three.

Readout
-------

A frame is 2,048 beats in column-major order. Beat j (0 to 7) of column c
carries rows ``8j`` to ``8j + 7``, with row ``8j + m`` in
``disp_data[8m+7:8m]``. These rows lie in banks ``2(j mod 4)`` and
``2(j mod 4) + 1`` at address ``{c, j[2]}``. ``disp_last`` is set on beat 7
of column 255 only.

A readout slot reads all eight banks at one address, which gives four
beats. The 512 slots of a frame go in address order. Each slice captures its
word, and a registered gather chain moves the words to a 16-beat output
FIFO at one beat a cycle. A slot is granted only when the FIFO has room for
its four beats, counting the slots still in the pipeline, so back-pressure
on ``disp_ready`` never loses a beat.

``disp_valid``, ``disp_data`` and ``disp_last`` come from the output
register, which loads from the FIFO when it is empty or when ``disp_ready``
is high. ``disp_ready`` therefore acts in the same cycle, through the load
enable. The first beat of a frame is presented once eight beats are in the
FIFO. From then on, with ``disp_ready`` held high, a beat leaves in every
cycle until the frame ends, whether or not ingest runs, because the
buffered beats cover the cycles in which the hazard window holds a slot.

A pixel shows the value that the image held when its slot was read. While
ingest runs beside a frame, a pixel may therefore show the value from
before or after a concurrent update, but never a mixture or an undefined
value.

Mask test
---------

Each lane raises one bit for each region in each cycle 3 of its pipeline,
when ``CTRL.MASK_EN`` is set:

* during ingest, when its row is in the column's span and in the region's
  interval for that column;
* during a sweep, when its row is in the region's interval and its decayed
  value is at least ``THRESHOLD``.

Each slice adds its lanes' bits, and a registered tree adds the eight
slices, so the counts reach the mask unit a fixed number of cycles later.
The intervals of a column are read from the mask RAM one word a cycle, a
column ahead of the column's first grant. A write to the mask window drops
every interval already read or in flight, whatever its address, so that no
stale interval is used. With ``CTRL.MASK_EN`` set, ingest then waits while
the intervals of its next columns are read again, which stretches one
beat's interval from 8 to at most 15 cycles. Reads of the mask window, and
every write with ``CTRL.MASK_EN`` clear, cost ingest nothing.

.. list-table:: Mask counters, one set for each region k
   :header-rows: 1

   * - counter
     - width
     - counts
   * - ``PIX_HITS[k]``
     - 32
     - ingest pixel bits; it stops at its maximum
   * - ``WF_HITS[k]``
     - 24
     - records with at least one pixel bit in region k
   * - ``OVER[k]``
     - 16
     - sweep pixel bits of the last completed sweep
   * - ``RECORDS``
     - 24
     - records that ended while ``CTRL.MASK_EN`` was set (one counter for
       all regions)

A record ends when the counts of its last column have been added. At
that point, when ``CTRL.MASK_EN`` is set, ``RECORDS`` and each
``WF_HITS[k]`` are updated, and then each region is tested. Region k fails
when

    ``RECORDS >= MIN_RECORDS`` and ``WF_HITS[k] * 256 > RATIO[k] * RECORDS``.

A failing region sets its fail flag, which drives ``mask_fail[k]`` from a
core register and stays set until ``COMMAND.CLEAR_FLAGS``. The test uses
``RECORDS``, ``WF_HITS[k]``, ``RATIO`` and ``MIN_RECORDS`` as they stand at
the record's end, so a request that follows the end cannot change it, and a
``CLEAR_FLAGS`` that follows the end clears its result too. With a ratio of
0 a region fails on its first hit once ``MIN_RECORDS`` is reached, and a
region with no hits never fails.

When a record ends with ``RECORDS`` at its maximum of ``2^24 - 1``, the
counter becomes ``2^23`` and each ``WF_HITS[k]`` becomes
``(WF_HITS[k] + hit) >> 1``, where hit is 1 when the record hit region k.
Halving both sides keeps the ratio, so a long run neither wraps nor
saturates into a false failure.

``OVER[k]`` is loaded with the sweep's count when the sweep's last counts
have been added, and is not changed otherwise. It is loaded even when
``CTRL.MASK_EN`` is clear, and then becomes 0.

``COMMAND.CLEAR_COUNTERS`` sets ``RECORDS``, every ``WF_HITS[k]`` and every
``PIX_HITS[k]`` to 0. ``COMMAND.LOAD_COUNTERS`` sets ``RECORDS`` to
``LOAD_RECORDS`` and every ``WF_HITS[k]`` to ``LOAD_HITS``, and leaves
``PIX_HITS[k]`` as it is. Neither changes ``OVER[k]`` or the fail flags. The
count of records towards the next automatic sweep restarts at 0 when any
sweep starts.

Register bank and clock crossing
--------------------------------

The register bank is the only logic on ``hclk``. It holds the
configuration registers and forwards them to the core over one request
channel, a four-phase handshake between a fabric request and a core
acknowledge, each passed through a two-flop synchronizer. The core acts
only on a rising synchronized request, and only one request is in flight at
a time, so requests reach the core in the order in which they start.

A request carries a snapshot of every configuration register, the command
bits, an optional mask RAM access and a resync flag. These come from
holding registers without reset, loaded in the cycle in which the request
starts, so a fabric reset cannot change them while the core samples them.
The core executes a request whole. It loads the configuration, copies its
counters into its own holding registers and carries out the commands at one
point, performs the mask access, and then raises the acknowledge. Every
record end therefore lies wholly before or wholly after a request, with its
region test, and the request's snapshot shows which. The fabric copies the
counter snapshot and the mask read data when it sees the acknowledge.

.. list-table:: What starts a request
   :header-rows: 1

   * - cause
     - AHB response
   * - a write to a configuration register
     - zero-wait OKAY; the register is marked changed and a request starts
       when the channel is free
   * - a write to ``COMMAND``
     - wait states until the core has acknowledged the request, then OKAY
   * - an access to the mask window
     - wait states until the core has acknowledged the request, then OKAY
       with the read data
   * - the core has no configuration (``STATUS.CORE_READY`` low)
     - none; a resync request carries the whole configuration

A command or mask access waits for any request in flight and then starts
its own, which carries every configuration write made before it. A
command therefore never overtakes the configuration written before it, and
a configuration write made after it travels in a later request. A sweep
that waits uses ``DECAY`` and ``THRESHOLD`` as they stand at its first
grant, later writes included. Every request,
including a write of zero to ``COMMAND``, refreshes the counter snapshot.
The snapshot shows the counters as they were before the request's own
commands acted, so ``CLEAR_COUNTERS`` returns the counts that it clears.

When one ``COMMAND`` write sets several bits, the core applies
``CLEAR_COUNTERS``, then ``LOAD_COUNTERS``, then ``CLEAR_FLAGS``, and asks
for the passes ``CLEAR_IMAGE``, ``SWEEP`` and ``FRAME``. A pass command is
acknowledged when it has been recorded, not when the pass ends.

A mask write through the window waits one cycle in the core when port 1
reads the same word in that cycle. Mask reads and writes through the window
always address whole words.

Core status crosses to the fabric through one two-flop synchronizer per
bit: ``CORE_READY``, the busy bit of each pass, and the three fail flags.
A pass's busy bit is high from the cycle it is asked for, through any wait
for another pass, until the pass ends: a clear after its last grant, a
sweep once ``OVER`` has been loaded, and a frame once its last beat has
left the port.
The fabric records an event when a synchronized busy bit falls, when a
synchronized fail flag rises, and when ``CORE_READY`` falls.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer. In ``test_mode`` the
synchronizers are bypassed and the raw resets drive the flops.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``acq_ready``, ``disp_valid``, ``disp_last`` and
``mask_fail`` are low, the running pass and any waiting pass are
abandoned, and the counters, flags, buffers and the core's copy of the
configuration return to their reset values. ``STATUS.CORE_READY`` reads 0
within three ``hclk`` cycles of the assertion.

The core leaves reset on the second ``clk`` rising edge after ``rst_n``
rises. It then runs one clear pass (512 cycles), because the image
contents are unknown at power-up and stale after a reset. It ignores
every request except a resync until it has received a resync.

The fabric reacts to ``CORE_READY`` going low as follows. A request in
flight that carried a command or a mask access is dropped: the fabric
withdraws it, sets ``EVENTS.DROPPED`` and ends any AHB transfer that waits
for it with an ERROR response. The core may have executed such a request
just before its reset, which has no effect beyond the reset's own except
for a mask write, which software repeats. A command or mask access still
waiting for the channel gets ERROR without ``DROPPED``. When the synchronized
acknowledge is low, the fabric sends a resync request with its whole
configuration. The core loads it and sets ``CORE_READY``. ``acq_ready``
rises once both the clear pass and the resync are done.

While ``STATUS.CORE_READY`` is low, a write to ``COMMAND`` or an access to
the mask window gets an ERROR response. Configuration writes are accepted
and reach the core with the resync.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While ``hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY,
``irq`` is low and no transfer is taken. The configuration registers,
events and interrupt enables return to their defaults, and nothing is sent
to the core, which keeps running on its last configuration until software
writes a register. A request in flight is either executed whole by the core,
from the holding registers, or not at all. It is never executed twice.

The fabric leaves reset on the second ``hclk`` rising edge after
``hresetn`` rises, and takes a transfer whose address phase is in the cycle
that follows. It starts no request for eight ``hclk`` cycles and until the
synchronized acknowledge is low, so an acknowledge left from before the
reset is never taken for a new request. The counter snapshot reads 0
until the first request completes.

Throughput
----------

.. list-table:: Throughput figures, measured by the testbench at the ports
   :header-rows: 1

   * - figure
     - measured as
     - limit
   * - ``ingest_cycles``
     - core cycles from the first to the last acceptance of 256
       back-to-back beats (1,024 columns), with sweep and readout idle
     - 2,048
   * - ``sweep_cycles``
     - the cycles that one sweep adds to a stream of back-to-back beats:
       the span from the first to the last acceptance of the stream with
       one sweep in it, less the same span at the stream's own rate
     - 528
   * - ``readout_cycles``
     - core cycles from the first to the last transfer of one frame, with
       ``disp_ready`` high and ingest idle
     - 2,048

At 32 lanes the bench measures 2,040, 518 and 2,047. A sweep adds its 512
grants and a few cycles at its start and end (six in the workload), and up
to three cycles at each change of owner when the hazard window holds a
read.

Clock gating and scan
---------------------

Clock gates (sky130_fd_sc_hd__sdlclkp behind the ``pme_clock_gate``
wrapper) sit on each slice, on the readout path and on the mask counters.
Their test enable is ``scan_en``. Every flop is a mux-D scan flop, and each
chain holds flops of one clock domain: chains 0 to 6 are on ``clk`` and
chain 7 on ``hclk``. In the RTL the scan ports are present and
``scan_out`` is driven low. The chains are stitched by placement, so no
lockup latch is needed, and no chain ends on the first stage of a
synchronizer.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clk
     - hclk
     - held
   * - ``func``
     - 13.333 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Clocks and timing budget
------------------------

``clk`` is timed at 13.333 ns at ss, 1.60 V, 100 C, with 0.4 ns of setup
uncertainty, and ``hclk`` at 20 ns with 0.6 ns. ``hclk`` may stop while
``clk`` runs. The core then carries on, and the fabric records no event for
a busy bit that rises and falls while ``hclk`` is stopped. Hold is checked at the
fast corner with 50 ps. Cells and nets carry 5% derates early and late, and
the SRAMs 10%, because they have a typical view only. Every figure of an
SRAM path is therefore an estimate.

.. list-table:: Slow-corner budget of a core cycle
   :header-rows: 1

   * - item
     - ns
   * - period
     - 13.333
   * - setup uncertainty
     - 0.40
   * - 5% derate on about 11 ns of path
     - 0.55
   * - scan mux and flop overhead
     - 1.1
   * - logic left
     - about 11.3

The multiply and round of the decay (an 8 x 8 product with the rounding
constant folded in, a prefix adder, the ``p - 1`` minimum and the threshold
compare, about 9.6 ns with derate) and the broadcast from the scheduler
across the macro field (up to 2.4 mm, about 2 ns buffered) are the longest
paths.

SRAM read data leaves after the falling edge, 0.38 to 0.53 ns after it at
the typical corner. With the 10% derate, the 0.4 ns uncertainty and the
capture flop's setup, a read has about
``6.667 - 0.529 x 1.1 - 0.4 - 0.684 = 5.0 ns`` to reach its capture
register. ``dout`` may drive only 27.56 fF, about 120 um of wire, so each
bank's capture register sits in the pin channel within 100 um of the
``dout1`` pins.

The clock tree of ``clk`` reaches about five thousand flops, 18 SRAM clock
pins and the clock gates, with at most 3.5 ns of insertion delay at the
slow corner, because the neighbour's port timing assumes it. A stock tree
from a west-edge pin to the far corner is estimated at 3.25 to 3.4 ns, so
``clk`` enters near the middle of the west edge and gets a designed trunk
along a pin channel with branches up the vertical channels.

Port budgets count from the mean clock arrival at the registers.

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - interface
     - base
     - eco
   * - acquisition input and ``acq_ready``
     - 5.3 ns
     - 6.9 ns
   * - display readout
     - 4.7 ns
     - 6.0 ns
   * - AHB-Lite
     - 9 ns
     - 9 ns
   * - ``mask_fail`` and ``irq``
     - 6 ns
     - 6 ns
   * - scan (shift)
     - 10 ns
     - 10 ns

Every functional output comes from a flop, and every input feeds only the
registers of its own interface: their data, their load enables and, for
AHB-Lite, the next-state logic of the response registers. No path runs
from an input to an output. Each port budget is therefore one short path,
and a pin group can move without any change of logic.

Floorplan
---------

The die is 2,428.34 x 1,490.56 um (3.62 mm2, width to height 1.63), within
the limits of 3.7 mm2 and 1.62 to 1.78, with its long side north.
Utilization is the standard-cell area (logic, buffers and taps, without
fill or decap) over the core area outside the macro footprints, 43 to 47%
in the routed design.

Macro field
~~~~~~~~~~~

The nine macros (683.1 x 416.54 um each) form a 3 x 3 field of
2,049 x 1,250 um, which leaves 368 um of the core's width and 230 um of its
height for channels. The macro's pins decide the arrangement. In R0 the
write port (``din0``, ``wmask0``, ``addr0``, ``clk0``, ``csb0``, ``web0``)
sits at the south-west corner, the read bus ``dout1`` spans x 144 to 531 um
of the north edge, and the port-1 address and select are spread over the
east edge and the east ends of the north and south edges. Each lane joins
the read bus of its bank to the write corner, so each bank is oriented on
its own to turn its write corner towards the vertical channel that holds
its lanes.

.. list-table:: Macro slots (column and row from the south-west corner)
   :header-rows: 1

   * - row
     - column 0
     - column 1
     - column 2
   * - 2 (north)
     - mask RAM, MY
     - bank 6, MY
     - bank 0, R0
   * - 1
     - bank 7, R180
     - bank 3, R180
     - bank 1, MX
   * - 0 (south)
     - bank 4, MY
     - bank 5, R0
     - bank 2, R0

All lanes sit in the two inner vertical channels, 164 um wide each: those
of banks 4, 5 and 7 in the west one and those of banks 0 to 3 and 6 in the
east one. The gather chains end at the top of the east channel next to the
readout. Bank 6 faces east because global placement put its lanes in the
east channel when it faced west (route-2), and its write bus then crossed
the middle column in the channel below it. The outer channels, 20 um wide,
carry the port-1 address pins of the outer columns, and the west one also
the scan, clock and reset pins. Rows 0 and 2 read on their north edge and
row 1 on its south edge, so the 55 um channel between rows 0 and 1 holds
the read buses of both, the 30 um channel between rows 1 and 2 the write
corners of both rows, and the 20 um south channel the write corners of
row 0. Both row channels also hold port-1 pins at their outer ends. The
north strip is 125 um high.

Row channels
~~~~~~~~~~~~

Below the north strip the row channels are left to routing. Their rows are
cut except in a band 16 um deep along each read bus, 40 um beyond its ends,
where the read capture registers sit within 100 um of ``dout1``. The rows
are also cut where the row channels meet the vertical channels.

Units
~~~~~

Global placement places the units by their connections at a density target
of 0.58, just above the utilization of the rows that remain. The mask RAM
takes the north-west corner, so that the mask unit sits at the west end of
the north strip, apart from the register bank beside the AHB-Lite pins in
the middle and the readout beside the display pins in the east. Ingest and
the scheduler sit by the acquisition pins. After global placement every load
of a ``dout1`` bit is moved to the read band beside its pin.

Channel demand
~~~~~~~~~~~~~~

The middle column is the narrowest passage: only its three row channels
(105 um) and the north strip carry wires from the west half to the east
half. Below the north strip these are the gather chains (64 wires), the
port-1 address and select of the three middle banks (33), and each middle
bank's captured read data and write bus to its lane channel. The north
strip over the middle column also carries the register bank's own wiring,
which is why the mask unit and its RAM sit in the north-west corner. The
candidates were judged at global route (Floorplan redesign, in the run
records), where the router's capacity averages 17.3 horizontal and 14.0
vertical tracks a 6.9 um gcell outside the macros.

Halos are 5 um. Each macro's origin lies 5.16 um above a 6.9 um grid line
in y, which puts its top edge 0.8 um above one; the row channels take up the
rounding, so their heights are nominal within 3.45 um.

.. list-table:: Pin groups (centres of the first and last pin, in um from the die's west corner on the north edge and from its south corner on the west edge)
   :header-rows: 1

   * - group
     - edge
     - base
     - eco
   * - display readout (``disp_ready``, ``disp_valid``, ``disp_last``, ``disp_data[0]`` to ``[63]``)
     - north
     - 1,444.2 to 1,747.8
     - 358.6 to 662.2
   * - acquisition input (``acq_valid``, ``acq_ready``, ``acq_last``, ``acq_data[0]`` to ``[63]``)
     - north
     - 685.2 to 988.8
     - 685.2 to 988.8
   * - AHB-Lite
     - north
     - 1,011.8 to 1,421.2
     - 1,011.8 to 1,421.2
   * - ``mask_fail[0]`` to ``[2]``, ``irq``
     - north
     - 1,770.8 to 1,784.6
     - 1,770.8 to 1,784.6
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - west
     - 300.0 to 402.0
     - 300.0 to 402.0
   * - ``scan_en``, ``test_mode``
     - west
     - 422.4 to 429.2
     - 422.4 to 429.2
   * - ``rst_n``, ``clk``, ``hclk``, ``hresetn``
     - west
     - 938.0 to 958.4
     - 938.0 to 958.4

Power
-----

Signals route on met1 to met4. met1 carries the cell rails, met4 vertical
straps cover the channels, and met5 horizontal straps cross the whole core
and join each macro's met4 ring. The block is fed at both ends of every
met5 strap, on the west and east edges, where the chip grid continues. The
static drop must stay within 3% of 1.8 V on each rail at the workload's
power plus 12 mW for each SRAM.
