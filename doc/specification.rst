Sajama-FSC specification
========================

Sajama-FSC is the foveated splat compositor for one eye of a headset display
SoC. It takes depth-sorted Gaussian splats from the sort unit, blends them
front to back into bins of 32 accumulators in eight blend tiles, keeps the
resolved bins in eight tile-buffer SRAMs, and upsamples the coarse rings of
the foveated image into full-resolution pixels for the display-link
controller. It is built on ASAP7 at 1.35 GHz (740.7 ps) as two hardened
levels: the tile ``blend_tile``, placed eight times, and the top
``sajama_fsc``.

This document is the specification that the RTL, the reference model and the
testbenches are written from. Ports, registers and the outcome of colliding
requests are given in the interface specification (``doc/interface.rst``).
The floorplan and the clock and power plans are in the physical plan
(``doc/physical.rst``).

Targets
-------

Every target comes from the statement of work. Sign-off limits name them as
the specification's.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF
   * - Register-ring clock ``ring_clk``
     - 10 ns, asynchronous to ``clk``
   * - Scan shift
     - 5 ns on both clocks (mode ``scan_shift``)
   * - Clock uncertainty
     - 25 ps setup, 8 ps hold
   * - Port budgets outside the block
     - ``splat_in_*`` 300 ps, ``pix_out_*`` 330 ps, ring ports 5 ns in ``func``;
       every port 1.5 ns in ``scan_shift``
   * - Tile port budget
     - 480 ps outside the tile (65% of the period), 260 ps inside
   * - Throughput
     - one full-bin splat every 8 cycles at each tile (32/LANES);
       two RGB10 pixels a cycle at the output
   * - Utilization
     - 62% routed in the tiles; channels between tiles at most 12 um
   * - Layers
     - tiles M1 to M6; top M1 to M7, M8 and M9 for power only
   * - Vt mix
     - SLVT at most 32% of each level's cells
   * - Static IR drop
     - 3% in all, 0.5% in the tile and 2.5% at the top, 3 mW per SRAM
   * - Accumulator forwarding
     - closes in one cycle with no timing exception

Frame model
-----------

The screen is W x H pixels, W a multiple of 32 and H a multiple of 16, each at
most 2048. A block is 32 x 16 pixels, so the screen has ``blocks_x = W/32``
columns and ``blocks_y = H/16`` rows of blocks. Coordinates are given in
pixels from the screen centre, x to the right and y down, so that pixel
``(px, py)`` counted from the top-left corner has its centre at
``(px + 0.5 - W/2, py + 0.5 - H/2)``.

Rates
~~~~~

The ring map sets the rate of each block from its centre
``(32 bx + 16 - W/2, 16 by + 8 - H/2)``, which is always a whole pixel. With
``d2`` the squared distance from the block centre to the gaze point
``(gaze_x, gaze_y)``, the first true test sets the rate:

.. list-table::
   :header-rows: 1

   * - Test
     - Rate
     - Step ``s``
     - Accumulators per block
     - Bins per block
   * - ``d2 < r_full^2``
     - full
     - 1
     - 32 x 16
     - 16 (4 x 4)
   * - ``d2 < r_half^2``
     - half
     - 2
     - 16 x 8
     - 4 (2 x 2)
   * - ``d2 < r_quarter^2``
     - quarter
     - 4
     - 8 x 4
     - 1
   * - otherwise
     - culled
     - none
     - none
     - 0

All values are integers and the squares are exact. The radii need not be
ordered.

Bins and passes
~~~~~~~~~~~~~~~

A bin is 8 x 4 accumulators. Entry ``e = 8 j + i`` of a bin (column ``i`` from
0 to 7, row ``j`` from 0 to 3) covers ``s x s`` pixels and is sampled at the
centre of the bottom-right pixel of that footprint. Bin ``(u, v)`` of block
``(bx, by)`` has its top-left pixel at ``(32 bx + 8 s u, 16 by + 4 s v)``, and
its entry 0 is sampled at

    ``X0 = 16 (32 bx + 8 s u + s - 1 - W/2) + 8``,
    ``Y0 = 16 (16 by + 4 s v + s - 1 - H/2) + 8``

in signed Q12.4 (units of 1/16 pixel). Entry ``(i, j)`` is sampled at
``(X0 + 16 s i, Y0 + 16 s j)``.

Blocks are visited in raster order, culled blocks give no bins, and the bins
of a block are taken in raster order. This bin sequence of the frame is cut
into passes of eight consecutive bins, and bin ``k`` of a pass goes to tile
``k``. The last pass of a frame can hold fewer than eight bins, and its unused
tiles stay idle. A frame in which every block is culled has no pass.

The splat stream
~~~~~~~~~~~~~~~~

For each frame the sort unit sends a frame-start word, then, for each pass in
order, every splat that overlaps any bin of the pass (front to back) and a
pass-end word, and last a frame-end word. The words are 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - centre x
     - signed Q12.4, pixels from the screen centre
   * - [31:16]
     - centre y
     - signed Q12.4
   * - [47:32], [63:48], [79:64]
     - conic a, b, c
     - signed Q4.12
   * - [87:80]
     - opacity
     - UQ0.8
   * - [97:88], [107:98], [117:108]
     - red, green, blue
     - UQ0.10
   * - [125:118]
     - radius ``r``
     - UQ8.0 pixels, the sort unit's extent of the splat
   * - [127:126]
     - kind
     - 0 splat, 1 pass end, 2 frame end, 3 frame start

A frame-start word carries in [7:0] the number of the configuration that the
sort unit used for the frame. All other bits of the pass-end, frame-end and
frame-start words are ignored.

Sequence rules
~~~~~~~~~~~~~~

The feeder follows the schedule that it derives from the frame's
configuration. A word that does not fit the schedule is handled as below, and
the cases marked *error* set the sticky sequence-error flag.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - Any word other than a frame start while no frame is open
     - dropped (no error). This covers the rest of a frame that was cut by a
       core reset, which produces no pixels and no error.
   * - Frame start while a frame is open
     - *error*; the open frame is closed as by an early frame end, then the
       new frame starts
   * - Frame end before the schedule has ended
     - *error*; every remaining pass is resolved with no further splats
       (pass starts and pass ends are sent to its tiles), then the frame closes
   * - Splat or pass end after the schedule has ended
     - *error*; dropped
   * - Frame start naming a number that the core does not hold
     - *configuration error*; the newest held configuration is used

The output always carries every block of every frame that was opened, in
order, whatever errors occurred in it.

Configuration
-------------

Configuration registers are written over the register ring into a staging
copy (``doc/interface.rst``, Registers). A write to ``commit`` copies the
staging registers into the committed copy on the ring side. The newest commit
wins: a commit overwrites a committed copy that the core has not taken yet.

The core takes committed configurations only at defined points, and numbers
them as it takes them. The first configuration that the core takes after its
reset is number 1, the next number 2, and so on modulo 256. The core holds the
two newest that it has taken.

1. While the core holds no configuration (after power-on or a core reset) it
   asks the ring side for the committed copy until it gets one, and keeps
   ``splat_in_ready`` low until then. After a core reset alone the committed
   copy is taken again even if the core had taken it before the reset.
2. At each frame-start word the feeder first selects the frame's
   configuration: the held one whose number equals bits [7:0] of the word,
   else the newest held one with the configuration-error flag set. Then, in
   the background, it takes at most one new committed configuration, if the
   ring side has one that the core has not taken yet. The next frame-start
   word waits until that transfer has finished. The feeder asks at every
   frame start, even with no commit waiting, so the next frame start also
   waits while ``ring_rst_n`` is low, and for as long as ``ring_clk`` is
   stopped.

The sort unit may therefore use, for frame N+1, any configuration that the
core had taken by the time it processed the frame-start word of frame N; the
newest taken number can be read in the ``status`` register. A burst of gaze
updates during one frame costs no frame, because later commits wait on the
ring side and the newest of them is taken at the next frame start.

A frame's configuration travels with the frame through the filter, which
outputs every block of that frame with it (screen size, rates, background
colour and edge threshold).

Blend tile
----------

Feed words
~~~~~~~~~~

The feeder sends each tile a stream of 128-bit feed words. Splat words are
copied from the input unchanged (kind 0), and a pass end is kind 1 with all
other bits zero. A pass-start word (kind 3) opens each pass for one tile:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - ``X0``, signed Q12.4, x of entry 0's sample point
   * - [31:16]
     - ``Y0``, signed Q12.4
   * - [33:32]
     - rate code: 0 full (``s = 1``), 1 half (``s = 2``), 2 quarter (``s = 4``)
   * - [43:34], [53:44], [63:54]
     - background red, green, blue (RGB10)
   * - [125:64]
     - zero
   * - [127:126]
     - 3

A tile never receives kind 2.

Footprint
~~~~~~~~~

For a splat with centre ``(cx, cy)`` and radius ``r``, entry ``(i, j)`` is
covered when both

    ``dx = X0 + 16 s i - cx`` and ``dy = Y0 + 16 s j - cy``

satisfy ``|dx| <= 16 r`` and ``|dy| <= 16 r``. So ``|dx|`` and ``|dy|`` are at
most 4080 (13-bit signed) for every covered entry. The feeder sends a splat
to exactly those tiles of the pass where at least one entry is covered.

A tile still accepts a splat that covers none of its entries at its feed
port. It changes no entry, its credit returns as for any other word
(Latency), and it takes one packer cycle (Packing).

Arithmetic
~~~~~~~~~~

``rne(v, k)`` divides the signed integer ``v`` by ``2^k`` and rounds to the
nearest integer, ties to even: with ``q = floor(v / 2^k)`` and
``m = v - q 2^k``, the result is ``q + 1`` if ``m > 2^(k-1)``, ``q + (q mod 2)``
if ``m = 2^(k-1)``, and ``q`` otherwise. ``sat(v, n)`` is ``min(v, n)``.
Every formula below is exact at the stated units, so each product is rounded
once, at its stated width.

For each covered entry an operation computes, in order:

.. list-table::
   :header-rows: 1

   * - Step
     - Formula
     - Units
     - Range
   * - squares
     - ``dx2 = rne(dx dx, 4)``, ``dy2 = rne(dy dy, 4)``, ``dxy = rne(dx dy, 4)``
     - 2^-4 px^2
     - ``dx2``, ``dy2`` 20 bits unsigned; ``dxy`` 21 bits signed
   * - terms
     - ``ta = rne(a dx2, 4)``, ``tc = rne(c dy2, 4)``, ``tb = rne(b dxy, 4)``
     - 2^-12
     - 32 bits signed
   * - exponent
     - ``g = ta + tc + 2 tb``
     - 2^-12, ``g = 2 q``
     - 34 bits signed
   * - exp(-q)
     - see below
     - 2^-12
     - 0 to 4096
   * - alpha
     - ``alpha = rne(opacity e, 8)``
     - 2^-12
     - 0 to 4080
   * - weight
     - ``w = rne(T alpha, 12)``
     - 2^-12
     - 0 to ``T``
   * - transmittance
     - ``T' = T - w``
     - 2^-12
     - 0 to 4095
   * - colour, per channel
     - ``C' = sat(C + rne(colour w, 10), 4095)``
     - 2^-12
     - 0 to 4095

Here ``q = g / 2^13`` is the Gaussian's exponent
``0.5 (a dx^2 + c dy^2) + b dx dy``. The exponential is read from a table of 65
values ``E[k] = floor(4096 exp(-k/8) + 0.5)``, ``k = 0 .. 64``, with linear
interpolation over ``q`` in steps of 1/8:

* if ``g <= 0``, ``e = 4096``;
* if ``g >= 65536`` (``q >= 8``), ``e = 0``;
* otherwise ``k = floor(g / 1024)`` and ``f = g mod 1024``, and
  ``e = E[k] - rne((E[k] - E[k+1]) f, 10)``.

The table, as the RTL and the model hold it:

.. code-block:: text

   k  0- 7: 4096 3615 3190 2815 2484 2192 1935 1707
   k  8-15: 1507 1330 1174 1036  914  807  712  628
   k 16-23:  554  489  432  381  336  297  262  231
   k 24-31:  204  180  159  140  124  109   96   85
   k 32-39:   75   66   58   52   46   40   35   31
   k 40-47:   28   24   21   19   17   15   13   12
   k 48-55:   10    9    8    7    6    5    5    4
   k 56-63:    4    3    3    3    2    2    2    2
   k 64   :    1

``T`` and ``C`` are the entry's transmittance and colour as left by every
earlier operation on the entry in the pass. ``T`` and every colour channel are
UQ0.12, and the clear value is ``T = 4095`` and ``C = 0``.

Order and retirement
~~~~~~~~~~~~~~~~~~~~

The bin's result is that of applying the operations one at a time, splats in
arrival order and, within a splat, entries in ascending order. Operations on
different entries commute, so only the order on each entry matters, and the
pipeline must give exactly that order.

An entry whose ``T`` has reached 0 is retired: every later operation on it
changes nothing (``w = 0``). The tile keeps a 32-bit retired vector, cleared
at each pass start and set only by operations of the current pass, and skips
retired entries when it packs lanes. This saves cycles but never changes a
result. With round-to-nearest-even, ``T`` stops falling once
``T alpha < 2048``, so retirement needs an alpha near 1 and seldom fires at
low opacity.

Pipeline
~~~~~~~~

Each tile has ``LANES`` lanes (package ``fsc_pkg``, 4). A lane evaluates alpha
in stages E1 to E5, which never read the file, then reads the entry (R),
computes ``w`` and ``T'`` (B1), the colour products and saturating sums (B2),
and writes back (W). Read to write-back is 4 cycles.

Results are forwarded so that operations on one entry can issue in
consecutive cycles. The new ``T'`` goes from B1 to the B1 operand of the next
operation on the same entry, and the new colour from B2 to its B2 operand;
every result reaches every read port from the cycle after it is computed until
its write lands. The loop ``T - rne(T alpha, 12)`` with its forwarding select
is a one-cycle path and closes at 740.7 ps with no timing exception.

Packing
~~~~~~~

The packer holds two words, the current splat and the next word. In each
cycle the current splat issues its next ``LANES`` covered, unretired entries
in ascending order, one to a lane. Its last cycle is the first in which at
most ``LANES`` remain, and the next word becomes current in the cycle after
it if it has reached the packer by then (Latency). A splat with ``r`` entries
left to issue when it becomes current is therefore current for
``max(1, ceil(r / LANES))`` cycles. A full-bin splat takes 8 cycles at four
lanes, and a splat with no entry to issue takes one.

Lanes that the current splat leaves free in its last cycle take the next
splat's first entries, in ascending order, when all of these hold:

* the next word is a splat, not a pass end;
* the next splat entered the packer before that last cycle. A place in the
  packer is freed only when a splat becomes current, so a splat that is
  current for one cycle never has its free lanes filled.

The fill stops at the first of the next splat's entries that the current
splat issues in the same cycle, and that entry and the rest wait. Filled
entries are no longer counted in the next splat's ``r``. A splat whose
entries all went into the fill is still current for one cycle, in which it
issues nothing. Two one-entry splats on the same entry thus issue in
consecutive cycles, and the forwarding paths (Pipeline) keep their order.

A splat that covers none of the bin's entries is current for one cycle and
issues to no lane. It takes none of the lanes that the splat ahead leaves
free, and because it is current for one cycle, the next splat does not fill
its lanes. No entry issues in that cycle, and the splat after it issues
nothing before its own first cycle.

Retirement is taken into account when a splat enters the packer. An entry
that retires later is still issued to that splat, and the operation changes
nothing.

With the feed FIFO never empty, the rule gives these counts at four lanes:

.. list-table::
   :header-rows: 1

   * - Splats in a pass
     - Cycles
   * - full-bin
     - 8 each
   * - one-entry, on any entries
     - 1 each
   * - five-entry, back to back
     - 3 for each pair. The first issues 4 entries and then 1, and fills 3
       lanes from the second, whose last 2 entries take one cycle with no fill.
   * - a five-entry splat on entries 0 to 4, then a two-entry splat on 28 and 29
     - 3, because the second splat issues entirely in the fill and is then
       current for a cycle with nothing to issue
   * - five-entry splats, each followed by a splat that covers no entry
     - 3 for each pair. The first issues 4 entries and then 1, with 3 lanes
       left free, and the second is current for one cycle with every lane
       free.

Only the full-bin rate is a target (Targets). Short splats leave lanes idle,
because a splat that is current for one cycle takes no help from the next.

Latency
~~~~~~~

Cycles here are counted at the tile's ports. A word that is on the feed link
in cycle 0 enters the feed FIFO in cycle 1. From cycle 2 it can move to the
packer's word register, in a cycle in which that register is empty or its
word leaves, and it returns its credit (``feed_credit``) in the cycle after
it moves. It leaves the word register one cycle after it arrives there at the
earliest:

* a pass-start word leaves once the previous pass's sweep has ended, and the
  pass is open from the next cycle. Every pass-start word after the first
  since a reset must follow the previous pass's pass-end word, as the feeder
  sends them, so the packer is then empty;
* a splat or pass-end word enters the packer once the pass is open and a
  place is free, which is from the cycle in which the splat ahead of it
  became current. It becomes current one cycle later at the earliest, and
  not before the splat ahead has had its last cycle.

The entries that the packer takes in cycle ``t`` are issued to the lanes in
cycle ``t + 1`` and are in stage E1 in cycle ``t + 2``. So a splat that
reaches an idle tile in cycle 0, right after its pass-start word, becomes
current in cycle 4 and issues its first entries in cycle 5.

The sweep starts in the first cycle in which the pass-end word is current and
every lane is empty. The lanes are empty from 11 cycles after the last cycle
in which the packer took entries of the pass. The sweep reads entry 0 in the next cycle, and the
bin's first drain beat is on the drain link 4 cycles after the sweep starts,
if the tile holds a drain credit. A pass with one splat, sent right after its
pass-start word to an idle tile, thus gives its first drain beat 19 cycles
after the splat arrived.

The reference model computes results and counts no cycles, so this section
and Packing alone define the tile's timing.

Passes
~~~~~~

A pass starts with its pass-start word, which carries the origin, the rate
and the background colour, and ends with its pass-end word. At pass end the
sweep starts once every operation of the pass has written back. The sweep
reads entry 0 to 31 through the drain port and writes the clear value through
the clear port in the same cycle, one entry a cycle while drain credits last.
The next pass's operations may read an entry only after the sweep has cleared
it. The clear port and a lane never write one entry in the same cycle.

Each entry resolves against the background colour ``bg`` of its own pass, per
channel:

    ``out = sat(rne(sat(C + rne(T bg, 10), 4095), 2), 1023)``

and leaves as one drain beat (``doc/interface.rst``, Drain link).

Reset
~~~~~

A tile reset (``rst_n`` low, re-registered in the tile) opens every clock
gate, writes the clear value into all 32 entries in every cycle of the reset,
empties the FIFO, drops all operations in flight, clears the retired vector
and restores every credit. At the tile's own port, ``rst_n`` must be low for
at least 4 ``clk`` cycles. After it the tile waits for a pass-start word;
splat and pass-end words that arrive before one are dropped. The first feed
word is accepted in the first cycle after the tile's ``rst_n`` rises.

Top
---

Data flow
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``splat_ingress``
     - first register of the splat port, skid buffer with registered ready
   * - ``splat_feeder``
     - frame and pass schedule, configuration selection, overlap test per
       tile, credit counters, broadcast of the feed word, block-rate queue to
       the filter
   * - ``ring_map``
     - rate of each block from gaze and radii
   * - ``feed_pipe``, ``drain_pipe``
     - register stages of the broadcast bus and of the eight drain links
   * - ``tile_buffer``
     - 8 SRAMs, one per tile, each a circular buffer of 16 bin slots of 16
       words (two accumulators a word)
   * - ``recon_filter``
     - per block, sample fetch, edge-weighted 2 x 2 interpolation, two RGB10
       pixels a cycle
   * - ``row_buffer``
     - 4 SRAMs holding the bottom output line of the previous block row
   * - ``ring_node``, ``config_regs``
     - node on the register ring, staging and committed configuration, status
   * - ``config_sync``
     - request and acknowledge between ``clk`` and ``ring_clk``

The feeder holds one credit counter per tile, 8 for the tile's 8-entry FIFO,
and stalls the input while a tile that the word needs has none. The feeder
queues, for the filter, each frame's configuration and the rate of every
block; a run of consecutive culled blocks is one queue entry with a count. A
block's bins reach at most three passes, and one pass adds at most 17 entries
(8 blocks with bins and the culled runs between them), so a queue of at least
64 entries can always hold what the filter's oldest block waits for, and the
feeder and filter never wait on each other in a cycle.

Tile buffer
~~~~~~~~~~~

Tile ``k`` writes SRAM ``k``. The tile's bins arrive in order, and each fills
the next of the SRAM's 16 slots (16 words, entry ``2m`` in bits [29:0] and
entry ``2m + 1`` in bits [59:30] of word ``m``). A slot is freed when the
filter has finished the block that reads it. While no slot is free, the
buffer returns no drain credits, which stops the tile's sweep. Filter reads
take priority over drain writes on each SRAM.

Reconstruction filter
~~~~~~~~~~~~~~~~~~~~~

The filter outputs every block of every frame, in block raster order, as 16
lines of 16 beats, each beat two horizontally adjacent pixels. For block
``(bx, by)`` at step ``s``, output pixel ``(x, y)`` (``x`` 0 to 31, ``y`` 0 to
15 within the block) is:

* for a culled block, the background colour;
* at full rate, the resolved accumulator ``A(x, y)``;
* at half and quarter rate, the edge-weighted interpolation of four samples.

``A(i, j)`` is the resolved RGB10 value of the block's accumulator in column
``i`` and row ``j`` (bin ``(i div 8, j div 4)``, entry ``8 (j mod 4) + i mod
8``). With ``i1 = x div s``, ``j1 = y div s``, ``fx = x - s i1 + 1`` and
``fy = y - s j1 + 1`` (each from 1 to ``s``), the samples are:

.. list-table::
   :header-rows: 1

   * - Sample
     - Inside the block
     - At the block's edge
   * - ``P11``
     - ``A(i1, j1)``
     - always inside
   * - ``P01`` (left)
     - ``A(i1 - 1, j1)`` if ``i1 > 0``
     - ``L(s j1 + s - 1)``
   * - ``P10`` (above)
     - ``A(i1, j1 - 1)`` if ``j1 > 0``
     - ``U(s i1 + s - 1)``
   * - ``P00`` (upper left)
     - ``A(i1 - 1, j1 - 1)`` if both are above 0
     - ``L(s j1 - 1)`` if only ``j1 > 0``, ``U(s i1 - 1)`` if only ``i1 > 0``,
       else ``K``

``L(y)`` is the output pixel ``(31, y)`` of the block to the left, ``U(x)`` the
output pixel ``(x, 15)`` of the block above, and ``K`` the output pixel
``(31, 15)`` of the block above and to the left. A point off the screen gives
the background colour, as does a culled neighbour (its output pixels are the
background colour).

The bilinear weights, in units of ``1/s^2``, are ``w11 = fx fy``,
``w01 = (s - fx) fy``, ``w10 = fx (s - fy)`` and ``w00 = (s - fx)(s - fy)``.
Each of ``P01``, ``P10`` and ``P00`` whose luma differs from that of ``P11`` by
more than ``edge_threshold`` gives its weight to ``P11`` and counts with 0,
where the luma of an RGB10 pixel is ``R + 2 G + B``. Each output channel is
``rne(w11 P11 + w01 P01 + w10 P10 + w00 P00, log2(s^2))``. With
``edge_threshold = 4095`` the filter is plain bilinear.

Pixel stream
~~~~~~~~~~~~

Each beat of ``pix_out_data`` holds the left pixel in [29:0] and the right one
in [59:30], each with red in the low ten bits, then green, then blue. The top
four bits mark the beat's place:

.. list-table::
   :header-rows: 1

   * - Bit
     - High on
   * - 60
     - the first beat of a frame
   * - 61
     - the first beat of a block (line 0, beat 0)
   * - 62
     - the last beat of a frame
   * - 63
     - the last beat of a block (line 15, beat 15)

A block is 16 lines of 16 beats at every rate, culled blocks included, so
bit 63 is high on the last (256th) beat of every block and low on every other
beat.
It lets the display-link controller close a block's lines on its last beat
instead of waiting for the next block's first beat. The last beat of a frame
carries bits 62 and 63. The flags follow the core reset as the pixels do: no
beat of an open frame leaves after the core reset has acted, and the first
beat after it carries bits 60 and 61.

While ``pix_out_ready`` is high and the bins of the block are resolved, a
beat leaves every cycle. While it is low, the beat on the port, its flags
included, stays as it is.

Pixels leave in block order, not in raster order: a block row of a 2048-pixel
screen at full rate holds 1,024 bins, and the tile buffer only 128. The
display-link controller stores the 16 lines of a block row before it scans
them out.

Clocks, resets and crossings
----------------------------

``clk`` clocks all but the ring node and the configuration registers, which
are on ``ring_clk``. The two clocks are asynchronous.

Each reset is active low, sampled by a two-stage synchronizer in its own
domain, and then used as a synchronous reset, because the scan flops have no
asynchronous reset. The end of a reset is the edge of its clock at which the
synchronizer's output deasserts; that edge is cycle 0 after the reset, and
the first transfer is accepted in cycle 1 at the earliest.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n`` alone
     - 16 ``clk`` cycles
     - empties every core pipeline and FIFO, clears the tiles' accumulators,
       the held configurations, the error flags and the acceptance number.
       The core acts from the first ``clk`` edge at which the synchronizer's
       output is low, two edges after the pin is first sampled low. A splat
       word taken at that edge or before it is lost with the open frame, and a
       beat that leaves at that edge or before it belongs to the cut frame.
       ``splat_in_ready`` and ``pix_out_valid`` are low after that edge up to
       cycle 0, and ``splat_in_ready`` stays low until the core has taken a
       configuration again. The rest of an open frame is dropped up to the
       next frame start.
   * - ``ring_rst_n`` alone
     - 8 ``ring_clk`` cycles
     - empties the ring node, resets the staging registers and clears both bits
       of ``commit``, so a commit that the core has not taken is lost. The node
       acts from the first ``ring_clk`` edge at which the synchronizer's output
       is low, two edges after the pin is first sampled low, up to cycle 0. It
       ignores ``ring_in_*`` at those edges and forwards no packet, but for one
       word: a data word whose header has already left leaves after the first
       of them, so that its packet leaves whole, and a write that it makes
       there is undone by the reset. A header whose data word the reset ignores
       is dropped, and makes no access. The node goes on telling headers from
       data words while it ignores them, so a data word in cycle 1 whose header
       fell in the reset is dropped with its packet. At power-on the count
       starts at the first cycle in which ``ring_in_valid`` is low. The core's
       held configurations do not change. The committed copy has no reset, so a
       commit cut by a ring reset is taken whole or not at all.
   * - both
     - both of the above
     - as both alone; the core then waits with ``splat_in_ready`` low for the
       first commit

The minimum length covers the two synchronizer stages, the re-registered
reset at each tile (two more stages) and the longest pipeline that the reset
clears by holding it. A request between the domains that is cut by a reset is
not repeated wrongly, because each side starts its four-phase handshake only
when it sees the other side's signal low. After a core reset the core also
waits 63 ``clk`` cycles before its first request, because the ring side can
still sample the held data of a request that the reset cut for up to three
``ring_clk`` cycles. This wait assumes a ``ring_clk`` period of at most 19 ns.

Timing is signed off at the targets only, so in ``func`` neither clock may
run faster than its target. The crossings are designed for a ``ring_clk``
period from 10 ns to 19 ns, with ``clk`` at 740.7 ps or slower, up to four
``ring_clk`` periods, so that the core takes a snapshot before the first
reload after a ring reset can change it.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ``rst_n``, ``ring_rst_n`` into their domains
     - reset synchronizer, two stages
   * - configuration, ring to core
     - the snapshot is loaded from the committed copy when a request arrives
       and held until the request drops; the core samples it after the
       synchronized acknowledge (qualified)
   * - request and its reload bit, core to ring
     - reload held with the request, request through a two-stage synchronizer
       (qualified)
   * - status, core to ring
     - held data with its own four-phase handshake (qualified)

Every crossing path has ``set_max_delay`` of one core period (740.7 ps) with
``set_false_path -hold``.

Test
----

Scan is mux-D with synchronous resets. Each tile has four chains
(``scan_in[3:0]`` to ``scan_out[3:0]``). The top has four of its own, three on
``clk`` and one on ``ring_clk``. The top ports ``scan_in[35:0]`` and
``scan_out[35:0]`` carry chain ``4 t + k`` as tile ``t``'s chain ``k``, chains
32 to 34 as the top's core chains and 35 as its ring chain. ``scan_en`` is the
test enable of every clock gate. Chains never mix clocks and never end on a
synchronizer's first stage. The RTL declares the scan ports and ties the scan
outputs low; the chains are stitched after placement.

Clock gating
------------

Clock gates are ICG cells behind the wrapper ``fsc_clock_gate``: one per
accumulator entry, one per lane stage, one per FIFO entry and one per filter
stage. Every gate's enable includes the synchronous reset, so that the reset
reaches the registers behind it, and the valid bits sit outside the gates that
they control.

Known limits of the function
----------------------------

* Retirement below 1/4096 seldom fires (see Order and retirement); the
  throughput plan does not count on it.
* Quarter-rate accumulators are point samples of the Gaussian, so a small
  splat that moves can flicker in the outer rings.
* A stream of short passes runs below one full-bin splat every 8 cycles,
  because each pass end waits for the operations in flight and the 32-cycle
  sweep. The throughput figure is measured within a pass, and the pass-end
  cost is reported beside it.
