gladstone_pme interface
=======================

This is what the block shows at its ports and registers. The behaviour
behind it is in the specification.

Ports
-----

Every output is driven by a flop. Port drivers and loads are taken as a
sky130_fd_sc_hd__buf_2 and 10 fF.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - 1
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock-gate test enable
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``hclk``
   * - ``scan_out``
     - out
     - 8
     - chain outputs

.. list-table:: Acquisition input (``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``acq_valid``
     - in
     - 1
     - a beat is offered
   * - ``acq_data``
     - in
     - 64
     - four columns; column k in bits ``16k+15:16k``, minimum code in the
       low byte, maximum code in the high byte
   * - ``acq_last``
     - in
     - 1
     - the beat ends a record
   * - ``acq_ready``
     - out
     - 1
     - the block takes the beat offered in this cycle

.. list-table:: Display readout (``clk``)
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``disp_ready``
     - in
     - 1
     - the display takes the beat presented in this cycle
   * - ``disp_valid``
     - out
     - 1
     - a beat is presented
   * - ``disp_data``
     - out
     - 64
     - eight pixels of one column, the lowest row in bits 7:0
   * - ``disp_last``
     - out
     - 1
     - the last beat of a frame

.. list-table:: AHB-Lite slave (``hclk``) and flags
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only 32-bit (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - the bus's HREADY
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - the slave ends its data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR when high
   * - ``mask_fail``
     - out
     - 3
     - fail flag of each region (``clk``)
   * - ``irq``
     - out
     - 1
     - interrupt, active high (``hclk``)

Handshakes
~~~~~~~~~~

A beat moves on ``acq_*`` or ``disp_*`` in every cycle in which valid and
ready are both high at the rising edge of ``clk``. ``acq_valid`` and the
beat must stay stable until accepted. ``disp_valid`` stays high and the
beat stable until ``disp_ready`` takes it. ``disp_ready`` may change in any
cycle. No beat is lost or repeated.

The AHB-Lite slave follows the AMBA 3 AHB-Lite protocol. A transfer is
taken when ``ahb_hsel``, ``ahb_hready`` and NONSEQ or SEQ are seen at an
edge. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, get a
zero-wait OKAY. An ERROR response takes two cycles, the first with
``ahb_hreadyout`` low. Writes take ``ahb_hwdata`` in the data phase.
``ahb_hrdata`` changes only in the data phase of a read that gets an OKAY
response, where it carries the read data. Writes, IDLE and BUSY
transfers, cycles without ``ahb_hsel`` and ERROR responses leave it
holding the last read data, which is 0 after ``hresetn``.

.. list-table:: Responses
   :header-rows: 1

   * - transfer
     - response
   * - read or write of a register, size 2, aligned
     - zero-wait OKAY
   * - read or write of an unmapped address, size 2, aligned
     - zero-wait OKAY; reads 0, writes are ignored
   * - size other than 2, or ``ahb_haddr[1:0]`` not 0
     - ERROR; nothing is written
   * - write to ``COMMAND``, or access to the mask window, with
       ``STATUS.CORE_READY`` set
     - wait states until the core acknowledges, then OKAY; with a
       configuration request in flight at the start, at most 11 ``clk``
       and 9 ``hclk`` cycles for ``COMMAND`` (16 wait states at 75 and
       50 MHz) and 17 and 9 for the mask window (20), one cycle more for
       each synchronizer that resolves late
   * - the same with ``STATUS.CORE_READY`` clear, or when the core is reset
       while the transfer waits
     - ERROR

A read that directly follows a write to the same register returns the
value written.

Registers
---------

Registers are 32 bits wide, at word addresses. Unlisted bits read 0 and
ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x504D0100
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``MASK_EN``: the mask test counts
   * - 0x008
     - ``WEIGHT``
     - RW
     - 0x10
     - [7:0] added to a pixel in the span
   * - 0x00C
     - ``DECAY``
     - RW
     - 0xE0
     - [7:0] decay factor, in 1/256
   * - 0x010
     - ``THRESHOLD``
     - RW
     - 0x40
     - [7:0] pixel threshold of the sweep counts
   * - 0x014
     - ``SWEEP_RECORDS``
     - RW
     - 0
     - [15:0] records between automatic sweeps; 0 turns them off
   * - 0x018
     - ``MIN_RECORDS``
     - RW
     - 1
     - [23:0] records needed before a region can fail
   * - 0x01C
     - ``RATIO``
     - RW
     - 0
     - [7:0], [15:8], [23:16] ratio of regions 0, 1 and 2, in 1/256
   * - 0x020
     - ``LOAD_RECORDS``
     - RW
     - 0
     - [23:0] value for ``RECORDS`` on ``LOAD_COUNTERS``
   * - 0x024
     - ``LOAD_HITS``
     - RW
     - 0
     - [23:0] value for every ``WF_HITS`` on ``LOAD_COUNTERS``; must not
       exceed ``LOAD_RECORDS``
   * - 0x030
     - ``COMMAND``
     - WO
     - 0
     - [0] ``SWEEP``, [1] ``FRAME``, [2] ``CLEAR_IMAGE``,
       [3] ``CLEAR_FLAGS``, [4] ``CLEAR_COUNTERS``, [5] ``LOAD_COUNTERS``;
       reads 0
   * - 0x034
     - ``STATUS``
     - RO
     - 0
     - [0] ``CORE_READY``, [1] ``CLEAR_BUSY``, [2] ``SWEEP_BUSY``,
       [3] ``FRAME_BUSY``, [4] ``CHANNEL_BUSY``, [10:8] fail flags
   * - 0x038
     - ``EVENTS``
     - W1C
     - 0
     - [0] ``CLEAR_DONE``, [1] ``SWEEP_DONE``, [2] ``FRAME_DONE``,
       [5:3] ``FAIL`` of regions 0 to 2, [6] ``DROPPED``,
       [7] ``CORE_RESET``
   * - 0x03C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [7:0] one enable for each bit of ``EVENTS``
   * - 0x040
     - ``RECORDS``
     - RO
     - 0
     - [23:0] snapshot
   * - 0x044 to 0x04C
     - ``WF_HITS0`` to ``WF_HITS2``
     - RO
     - 0
     - [23:0] snapshot
   * - 0x050 to 0x058
     - ``PIX_HITS0`` to ``PIX_HITS2``
     - RO
     - 0
     - [31:0] snapshot
   * - 0x05C to 0x064
     - ``OVER0`` to ``OVER2``
     - RO
     - 0
     - [15:0] snapshot
   * - 0x1000 to 0x17FC
     - mask window
     - RW
     - none
     - mask RAM word ``(offset - 0x1000) / 4``

``irq`` is high when any bit of ``EVENTS`` is set with its enable set. An
event raised in the cycle of its W1C write stays set.
Registers from 0x004 to 0x024 are the configuration. A write to one of
them is sent to the core with the next request. ``STATUS`` bits 0 to 3 and
8 to 10 are synchronized copies of core state and lag it by up to three
``hclk`` cycles. ``CHANNEL_BUSY`` is high while a request is in flight, including one cut
by a fabric reset, or a configuration change waits to be sent.

Snapshot registers hold the core's counters as they were when the last
request reached the core, before that request's commands acted.

Where requests meet
-------------------

.. list-table:: Conflicts and their outcome
   :header-rows: 1

   * - requests that meet
     - outcome
   * - port 0 writes the address that port 1 reads, same bank, same edge
     - never happens: the hazard window holds the read until the write has
       been sampled, and the read returns the new data
   * - a readout slot and an ingest or sweep write in flight to the same
       address
     - the slot waits, then reads the new data; the frame keeps its rate
   * - a mask window write and the interval read of the same word in the
       same cycle
     - the write waits one cycle; the read returns the old word and the
       next read of that word returns the new one
   * - a sweep or clear asked for while ingest runs
     - it starts at the next column boundary; ingest waits with its
       buffered beats and ``acq_ready`` low until the pass ends
   * - a sweep and a frame asked for together, or one while the other runs
     - the one running finishes; of two that wait, the sweep goes first
   * - a clear and a sweep or frame asked for together
     - the clear goes first
   * - a frame while ingest runs
     - both run; readout takes one grant in four on average
   * - ``FRAME`` or ``SWEEP`` asked for again while it waits
     - run once
   * - a pass asked for while a pass of the same kind runs
     - it waits and runs again after it
   * - a command written while a configuration change is in flight
     - the command waits for that request, then carries every earlier
       configuration write
   * - a configuration write while a command waits for its acknowledge
     - it is held by the AHB wait states of the command; it reaches the core
       with a later request
   * - a command or mask access while the core is in reset or has no
       configuration
     - ERROR
   * - a request in flight when the core is reset
     - dropped and reported in ``EVENTS.DROPPED``; a waiting transfer gets
       ERROR; never executed after the reset; a command or mask access
       still waiting for the channel gets ERROR without ``DROPPED``
   * - a request in flight when the fabric is reset
     - executed whole from the holding registers, or not at all; never twice
   * - two regions failing in the same record
     - both flags set in the same cycle
