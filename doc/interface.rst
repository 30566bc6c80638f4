Sajama-FSC interface
====================

This is what is seen at the ports and registers of ``sajama_fsc`` and of
``blend_tile``, fully enough to verify either level from. Number formats,
the frame schedule and the arithmetic are in the specification
(``doc/specification.rst``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register-ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``splat_in_valid``
     - in
     - 1
     - ``clk``
     - splat word valid
   * - ``splat_in_ready``
     - out
     - 1
     - ``clk``
     - splat word accepted when valid and ready are both high
   * - ``splat_in_data``
     - in
     - 128
     - ``clk``
     - splat word
   * - ``pix_out_valid``
     - out
     - 1
     - ``clk``
     - pixel beat valid
   * - ``pix_out_ready``
     - in
     - 1
     - ``clk``
     - pixel beat taken when valid and ready are both high
   * - ``pix_out_data``
     - out
     - 64
     - ``clk``
     - pixel beat
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring word valid
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring word valid
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 36
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     -
     - scan chain outputs (low until the chains are stitched)

Both streams follow the usual valid/ready rules: a source holds its word and
valid until the transfer, and valid never waits for ready.
``splat_in_ready`` is a register output. ``pix_out_data`` and
``pix_out_valid`` come straight from registers.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer, active low, synchronous;
       re-registered in the tile
   * - ``feed_valid``
     - in
     - 1
     - feed word valid; the sender has a credit for it
   * - ``feed_data``
     - in
     - 128
     - feed word
   * - ``feed_credit``
     - out
     - 1
     - one pulse for each word that leaves the tile's FIFO
   * - ``drain_valid``
     - out
     - 1
     - drain beat valid; the tile had a credit for it
   * - ``drain_data``
     - out
     - 32
     - drain beat
   * - ``drain_credit``
     - in
     - 1
     - one pulse returns one drain credit
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs (low until stitched)

Every tile port is registered inside the tile, and every input is sampled
by a register right at the port.

Feed link
~~~~~~~~~

The sender starts with 8 credits and spends one for each word it sends with
``feed_valid`` high. The tile queues up to 8 words and pulses ``feed_credit``
for one cycle when a word leaves its FIFO. The feed word formats are in the
specification (Blend tile, Feed words). A splat that covers none of the
tile's entries is accepted and returns its credit like any other word
(specification, Blend tile, Footprint). A word sent without a credit is a
protocol error of the sender and its outcome is undefined.

Drain link
~~~~~~~~~~

The tile starts with 8 drain credits, spends one for each beat, and gets
one back for each cycle in which ``drain_credit`` is high. A resolved bin
leaves as 32 beats, entry 0 first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0], [19:10], [29:20]
     - red, green, blue of the entry (RGB10)
   * - [30]
     - first beat of the bin (entry 0)
   * - [31]
     - last beat of the bin (entry 31)

Beats need not be consecutive. Every pass that a tile receives produces
exactly one bin on its drain link, in pass order.

Register ring
-------------

The ring is a daisy chain of 16-bit words without back-pressure: a word is
taken on each ``ring_clk`` edge at which ``ring_in_valid`` is high. A packet is
two words on consecutive cycles, a header and then data. Valid is high for an
even number of consecutive cycles; within each run of valid cycles, words
alternate header and data.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [7:0]
     - register address
   * - [13:8]
     - hop count
   * - [14]
     - 1 write, 0 read
   * - [15]
     - done

The node passes every packet on, two cycles after it arrives, with its words
in order and on consecutive cycles. A word taken at ``ring_clk`` edge n leaves
on ``ring_out_*`` after edge n + 1, so the next node takes it at edge n + 2. A
ring reset cuts no packet in half: each packet leaves whole or not at all
(specification, Clocks, resets and crossings). A packet with done set passes
unchanged. A packet whose hop count is not zero passes with the hop count one
less. A packet with hop count zero and done clear is addressed to this node:
the node performs the access and sets done; a read replaces the data word with
the register's value, a write passes its data unchanged. A write to a
read-only or unmapped address changes nothing, and a read of an unmapped address
returns 0.

Registers
~~~~~~~~~

Addresses 0x00 to 0x0A are staging registers, read and written over the
ring, and reset by ``ring_rst_n``. Every bit that the table does not define
reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``blocks_x``
     - [6:0]
     - 64
     - screen width in blocks (W/32), 1 to 64
   * - 0x01
     - ``blocks_y``
     - [7:0]
     - 128
     - screen height in blocks (H/16), 1 to 128
   * - 0x02
     - ``gaze_x``
     - [11:0]
     - 0
     - gaze x, signed pixels from the screen centre
   * - 0x03
     - ``gaze_y``
     - [11:0]
     - 0
     - gaze y, signed pixels from the screen centre
   * - 0x04
     - ``r_full``
     - [11:0]
     - 256
     - full-rate radius, pixels
   * - 0x05
     - ``r_half``
     - [11:0]
     - 512
     - half-rate radius, pixels
   * - 0x06
     - ``r_quarter``
     - [11:0]
     - 1024
     - quarter-rate radius, pixels
   * - 0x07
     - ``bg_red``
     - [9:0]
     - 0
     - background red
   * - 0x08
     - ``bg_green``
     - [9:0]
     - 0
     - background green
   * - 0x09
     - ``bg_blue``
     - [9:0]
     - 0
     - background blue
   * - 0x0A
     - ``edge_threshold``
     - [11:0]
     - 4095
     - luma difference above which a sample loses its weight
   * - 0x0B
     - ``commit``
     - [1:0]
     - 0
     - a write (any data) copies registers 0x00 to 0x0A into the committed
       copy. Reads: bit 0 the committed copy is valid, bit 1 it holds a
       commit that the core has not taken. A ring reset clears both bits,
       so a commit that the core has not taken is lost
   * - 0x0C
     - ``status``
     - [15:0]
     - 0
     - read only, from the core: bit 0 sequence error, bit 1 configuration
       error, bit 2 the core holds a configuration, [15:8] number of the
       newest configuration that the core took

A write of 0 to ``blocks_x`` or ``blocks_y`` stores 1, and a value above the
maximum stores the maximum. The whole 16-bit data word is compared, so 0x100
written to ``blocks_y`` stores 128. The error bits are sticky and are cleared
only by ``rst_n``.

Status is copied from the core by a four-phase handshake. It shows a change of
the core's status at most 9 ``ring_clk`` cycles and 6 ``clk`` cycles after the
``clk`` edge at which the core's status changes, plus five crossing delays of
under 740.7 ps each, so within 98.2 ns at the targets. A change that just
misses a copy waits for that copy's acknowledge and release to pass both ways
through the two-stage synchronizers, and then for a request and load of its
own; each pass takes up to three cycles of the receiving clock. The error bits
change at the third ``clk`` edge after the splat port takes the word that sets
them, or later if that word waits in the feeder. Bits 2 and [15:8] change at
the edge at which the core takes a configuration. A core reset clears the
core's status at the first edge at which it acts, and ``status`` shows that at
most 64 ``clk`` cycles, 3 ``ring_clk`` cycles and one crossing delay after the
reset's cycle 0, since the core waits 63 cycles before its first request.
After a ring reset ``status`` reads 0 until its first copy arrives; counted
from cycle 0, the same bound holds for any change made before it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two lanes on one accumulator entry in one cycle
     - never happens: the packer ends a cycle's packing at an entry already
       issued in that cycle
   * - A lane and the clear port on one entry in one cycle
     - never happens: the sweep starts only after every operation of the pass
       has written back, and the next pass reads an entry only after the sweep
       has cleared it
   * - Lanes' operations on one entry in consecutive cycles
     - applied in order through forwarding; the result equals one operation
       at a time
   * - Drain write and filter read on one tile-buffer SRAM in one cycle
     - the filter reads; the drain write waits in the buffer's receive FIFO
   * - Filter read and row-buffer write on one row-buffer SRAM
     - the filter orders them itself: the line above a block is read before
       that block's bottom line overwrites it
   * - A ring write to a staging register and a commit
     - in ring order: a commit takes every write that arrived before it and
       none after it
   * - A commit while the core is taking a configuration
     - the core gets the snapshot that was frozen when its request arrived;
       the new commit waits in the committed copy and is taken at the next
       frame start
   * - Two commits before the core takes one
     - the newer one replaces the older
   * - A frame-start word while a configuration transfer is in flight
     - the feeder waits for the transfer to finish, then selects
   * - A ring reset while the core is taking a configuration
     - the core takes either the whole snapshot or nothing; its held
       configurations never mix two commits
   * - A core reset in mid-frame
     - every word of the open frame after the reset is dropped up to the next
       frame start; no pixel of that frame leaves after the reset
