Hendaye-VMEM interface
======================

Hendaye-VMEM holds two tiles of 128 x 128 16-bit pixels and returns a 64-pixel row, a 64-pixel column or an 8 x 8 block at any pixel origin with a fixed latency of nine cycles. The load-store unit sends requests, the tile DMA writes the tiles one 64-pixel segment at a time through the fill port, and software programs the tile sizes, the border value and a few test controls over APB. This document gives what is seen at the ports and registers of ``vmem_top``, completely enough to verify the block from it.

Ports
-----

All ports of the clk domain are sampled and driven on the rising edge of ``clk``. The APB ports belong to ``pclk``. A cycle is numbered by the clock edge that ends it, so a signal "in cycle n" is the value sampled at the end of cycle n.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, asserted asynchronously and released synchronously to ``clk``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, asserted asynchronously and released synchronously to ``pclk``
   * - ``req_valid``
     - in
     - 1
     - clk
     - a request is present; never stalled
   * - ``req_data``
     - in
     - 24
     - clk
     - request word
   * - ``fill_valid``
     - in
     - 1
     - clk
     - a fill beat is offered
   * - ``fill_data``
     - in
     - 1024
     - clk
     - 64 pixels of one line segment, pixel q in bits 16q+15 to 16q
   * - ``fill_ready``
     - out
     - 1
     - clk
     - the beat on ``fill_data`` is taken at this edge when ``fill_valid`` is also 1
   * - ``rd_valid``
     - out
     - 1
     - clk
     - read data for one request
   * - ``rd_data``
     - out
     - 16 x ``LANES``, 1024 as built
     - clk
     - ``LANES`` lanes (64 as built, 32 in a 32-lane build), lane n in bits 16n+15 to 16n
   * - ``rd_parity_error``
     - out
     - 1
     - clk
     - a returned pixel inside the image failed its parity check
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address; bits 1 and 0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - read data, valid when ``apb_ready`` is 1
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - transfer error, valid when ``apb_ready`` is 1
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - clk, pclk
     - scan chains 0 to 7 (clk) and 8 (pclk)

Storage
-------

Pair p of a line is its pixels 2p and 2p+1, for p = 0 to 63. Pair p of line y (0 to 127) of tile t is stored in bank (p + 5y) mod 64 at word address {t, y}. The word holds the even pixel in bits 15:0, the odd pixel in bits 31:16, and one parity bit for each pixel in bits 32 and 33. A parity bit is the exclusive OR of its pixel's 16 bits, inverted when ``CTRL.PARITY_INVERT`` is 1 at the time the word is written. On a read, a pixel has a parity error when the exclusive OR of its 16 bits and its parity bit is 1.

Requests
--------

A request is taken in every cycle in which ``req_valid`` is 1. The request word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23
     - ``wrap``
     - take both coordinates modulo 128 before the tile size test
   * - 22
     - ``tile``
     - tile 0 or 1
   * - 21:20
     - ``shape``
     - 0 row, 1 column, 2 block, 3 block transposed
   * - 19:10
     - ``y0``
     - origin line, two's complement
   * - 9:0
     - ``x0``
     - origin pixel, two's complement

The pixel returned on lane n is:

.. list-table::
   :header-rows: 1

   * - Shape
     - Lane n
     - Pixel
   * - row
     - n = 0 to 63
     - (x0 + n, y0)
   * - column
     - n = 0 to 63
     - (x0, y0 + n)
   * - block
     - n = 8r + c, with r and c from 0 to 7
     - (x0 + c, y0 + r)
   * - block transposed
     - n = 8c + r, with r and c from 0 to 7
     - (x0 + c, y0 + r)

Coordinates are computed without overflow, so x0 + n can exceed 511. A pixel (x, y) is read from line y mod 128 and pair floor(x / 2) mod 64 of the requested tile, whether it is inside the image or not.

Border
~~~~~~

Each tile has a width W and a height H in ``TILE0`` and ``TILE1``. With W' = min(W, 128) and H' = min(H, 128), a pixel (x, y) is inside the image when 0 <= x < W' and 0 <= y < H'. When ``wrap`` is 1 the test is made on (x mod 128, y mod 128) instead, with the non-negative remainder. A width or height of 0 leaves no pixel inside. A pixel that is not inside is returned as the value of ``BORDER``.

Read data
~~~~~~~~~

A request taken in cycle n gives ``rd_valid`` = 1 in cycle n + 9, for that one cycle, with its lanes on ``rd_data``. A 32-lane build returns lanes 0 to 31 of each shape, the first 32 pixels of the table above, at the same latency. ``rd_valid`` is never 1 in any other cycle. While ``rd_valid`` is 0, ``rd_data`` keeps its last value, and ``rd_parity_error`` is 0. The one exception is a reset: when ``rst_n`` falls in cycle k, ``rd_data`` in cycles k, k + 1 and k + 2 holds its last value or the data of the read due in that cycle, while ``rd_valid`` is 0, and it is 0 from cycle k + 3 until the next read data.

``rd_parity_error`` is 1 when at least one returned pixel that is inside the image has a parity error. The other pixel of a pair that is read but not returned, and pixels replaced by the border value, never set it.

Fill
----

A beat is taken at each clock edge at which ``fill_valid`` and ``fill_ready`` are both 1. The fill position (tile t, line y, segment s) names the place of the next beat. Pixel q of a beat is written as pixel 64s + q of line y of tile t, and the position then moves on by one segment: segment 0 goes to segment 1 of the same line, and segment 1 to segment 0 of the next line. After segment 1 of line 127, the line returns to 0 and the tile changes. The position is 0 after ``rst_n`` and can be written and read in ``FILL_POS``.

``fill_ready`` comes from a flip-flop, and also falls at once when ``rst_n`` is asserted (see Resets). Outside reset, ``fill_ready`` is 1 in every cycle that follows a cycle without a request. A beat that has been taken is always written, in the order taken, unless ``rst_n`` is asserted first.

``fill_ready`` tells the tile DMA that a beat is taken, not that it is written. A taken beat waits in the fill buffer for a slot without a request (see Access order), so a read of its line keeps returning the old contents for as long as requests arrive in every cycle. At most three beats wait at any time. Each beat keeps the position that it had when it was taken, so a later ``FILL_POS`` write moves only the beats taken after it. A tile is complete in the memory once ``FILL_BUSY`` reads 0 after its last beat was taken, or once the load-store unit has left three cycles without a request after the cycle in which the last beat was taken. The load-store unit must wait for one of the two before it reads a tile that is being filled.

Access order
------------

The memory has one access slot per cycle. Slot s goes to the request taken in cycle s, if there is one. Otherwise it goes to the oldest beat not yet written that was taken in cycle s - 1 or earlier, if there is one. A read in slot s returns the memory as left by every write of a slot before s, and no write of a later slot changes it. Reads always win, so a beat waits for as long as a request arrives in every cycle. The access rate over a long run with work offered in every cycle is therefore 100 accesses per 100 cycles.

These cases follow from the rule:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A request and a beat for the same line, taken in the same cycle s or with the beat in cycle s - 1
     - The read has slot s and returns the old contents, since the beat can have no slot before s + 1. The beat is written in the first later slot without a request.
   * - A beat taken in cycle s - 2 or earlier and a request in cycle s for its line
     - The read returns the new contents if the beat had a slot before s, which needs a slot without a request between its taking and s, and no older beat waiting for that slot. Otherwise it returns the old contents.
   * - A ``FILL_POS`` write while beats are taken
     - A beat takes its position when it is taken. Beats taken before the write reached the clk domain keep their old positions, and those taken after the write completed use the new one. For beats taken during the write, the order is free, so software must stop the fill port while it writes ``FILL_POS``.
   * - A configuration write while reads are in flight
     - Each access uses the configuration (tile sizes, border value, parity invert) of its slot, for all its pixels. Every request and beat taken after the write completes uses the new value. For those taken while it is in progress, the order is free.
   * - The tile toggle after line 127
     - The beat for segment 1 of line 127 goes to the current tile, and the next beat to line 0 of the other tile. Reads are not affected.
   * - ``ERR_COUNT`` or ``STATUS`` read while reads are in flight
     - The value reflects the read data given before the read reached the clk domain. The order relative to reads in flight is free. Each read samples its whole value, both ``STATUS`` bits, in one clk cycle.
   * - ``ERR_COUNT`` write while reads with ``rd_parity_error`` are given
     - The write clears the reads given before it reached the clk domain. The order relative to reads given during the write is free.

Registers
---------

The registers are 32 bits wide at word offsets in the APB space. Unused bits read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:16 0x564D, 15:0 the lane count
     - 0x564D0000 plus the lane count, 0x564D0040 at 64 lanes
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``PARITY_INVERT``
     - 0
   * - 0x008
     - ``BORDER``
     - RW
     - 15:0 border pixel value
     - 0
   * - 0x00C
     - ``TILE0``
     - RW
     - 7:0 width, 23:16 height of tile 0
     - 0x00800080
   * - 0x010
     - ``TILE1``
     - RW
     - 7:0 width, 23:16 height of tile 1
     - 0x00800080
   * - 0x014
     - ``FILL_POS``
     - RW
     - 0 segment, 7:1 line, 8 tile
     - 0
   * - 0x018
     - ``STATUS``
     - RO
     - 0 ``FILL_BUSY``, 1 ``PARITY_SEEN``
     - 0
   * - 0x01C
     - ``ERR_COUNT``
     - RW
     - 15:0 reads with ``rd_parity_error``
     - 0

``FILL_BUSY`` is 1 from the cycle after a beat is taken to the cycle after its access slot. ``PARITY_SEEN`` is 1 once a read has given ``rd_parity_error`` since the last clear. ``ERR_COUNT`` counts such reads and stops at 0xFFFF. A write of any value to ``ERR_COUNT`` clears both it and ``PARITY_SEEN``. Reading ``FILL_POS`` gives the position of the next beat.

APB transfers
~~~~~~~~~~~~~

The slave follows the APB protocol with ``apb_ready`` and ``apb_slverr``. Every output comes from a ``pclk`` flip-flop, because the 5 ns input and 5 ns output budgets leave no time for a path through the block, and ``apb_ready`` and ``apb_slverr`` also fall at once when ``presetn`` is asserted (see Resets). ``apb_ready`` is 0 outside access phases. ``apb_slverr`` is 0 in every cycle in which ``apb_ready`` is 0, and ``apb_rdata`` changes only in a cycle in which ``apb_ready`` is 1, or in the four ``pclk`` cycles after ``presetn`` falls, when it can still take the response of a transfer that the reset cuts off, and then goes to 0.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Completion
   * - Read of ``ID``, ``CTRL``, ``BORDER``, ``TILE0``, ``TILE1``
     - in the first cycle of the access phase
   * - Write of ``CTRL``, ``BORDER``, ``TILE0``, ``TILE1``
     - after the clk domain has taken the new value
   * - Any access to ``FILL_POS``, ``STATUS``, ``ERR_COUNT``
     - after the clk domain has acted on it
   * - Unmapped offset, write to ``ID`` or ``STATUS``
     - in the first cycle of the access phase, with ``apb_slverr`` = 1 and no effect
   * - Access to ``FILL_POS``, ``STATUS`` or ``ERR_COUNT`` while the logic of the clk domain is in reset, cycles k + 2 to c + 1 of ``rst_n`` (see Resets)
     - with ``apb_slverr`` = 1 and no effect; a transfer that overlaps either end of that window can take either outcome, and the reset then clears the effect of one served before it

A transfer that waits for the clk domain completes within eight ``pclk`` cycles and eight ``clk`` cycles together after its setup phase, because a request and its acknowledge each pass a two-flop synchronizer.

Resets
------

Each reset port enters two synchronizers of its own clock domain. The first asserts at once and releases two clock edges after the port, and it only blocks the ports: ``fill_ready``, ``rd_valid`` and ``rd_parity_error`` for ``rst_n``, and ``apb_ready`` and ``apb_slverr`` for ``presetn``. These outputs fall at once, without a clock edge. The second is a two-flop synchronizer in both directions and resets the logic, so that the logic enters and leaves reset on its own clock. The logic therefore enters reset two clock edges after the port falls, and leaves it at the same edge as the port blocking. The fill position and the fill pin register can still take the fall of ``fill_ready``, an edge asynchronous to ``clk``, through the fill handshake, and the logic reset clears them two edges later. The clk side of the register interface takes the APB logic's reset through three more flip-flops of the clk domain. The APB side clears its request toggle only once it sees the clk side in reset, and the clk side leaves reset only after the cleared toggle has passed the synchronizer, so a reset never passes for a request, whatever the ratio of the two clocks.

``rst_n`` must stay asserted across at least two rising edges of ``clk``, so that the second synchronizer sees it. ``presetn`` must stay asserted for at least four ``pclk`` cycles and four ``clk`` cycles together (44 ns at the specified clocks), so that the APB side sees the clk side in reset before its own reset ends. When both ports are asserted together, as at power-up, ``rst_n`` must be released no earlier than four ``pclk`` cycles and four ``clk`` cycles after ``presetn`` falls, because until then the clk side of the register interface can hold a random request that would load ``FILL_POS``.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` falls in cycle k (is 0 at the end of cycle k)
     - ``fill_ready`` and ``rd_valid`` are 0 from cycle k, so no beat is taken and no read data is given at or after the edge at which the reset is asserted. The logic is reset at the edge that ends cycle k + 2.
   * - ``rst_n`` is asserted
     - Requests in flight, and requests taken in cycles k and k + 1, give no read data. Beats taken but not yet written are lost. A beat written in slot s reaches the memory only if ``rst_n`` is still 1 at the end of cycle s + 1, and is otherwise lost like a beat not yet written. The fill position, ``ERR_COUNT`` and ``PARITY_SEEN`` return to 0 at the end of cycle k + 2. A read due in cycle k or k + 1 gives no data but can still count in ``ERR_COUNT`` and ``PARITY_SEEN`` until then. The memory contents and the configuration are kept.
   * - ``rst_n`` rises in cycle c (is 1 from cycle c)
     - Requests in cycles c and c + 1 are ignored and give no read data. A request in cycle c + 2 is the first one served. ``fill_ready`` is 0 in cycles c and c + 1 and 1 from cycle c + 2, so the first beat is taken at the end of cycle c + 2.
   * - ``presetn`` falls
     - ``apb_ready`` is 0 at once.
   * - ``presetn`` is asserted
     - Every register returns to its reset value, in the clk domain too (``CTRL``, ``BORDER``, ``TILE0`` and ``TILE1`` as used by requests). The fill position, ``ERR_COUNT``, ``PARITY_SEEN`` and the memory are kept.
   * - ``presetn`` rises in pclk cycle c
     - ``apb_ready`` is 0 in cycles c and c + 1. A transfer whose setup phase is in cycle c + 1 is taken in its access phase and completes one cycle later than APB transfers gives. One whose setup phase is in cycle c + 2 or later completes as APB transfers gives.

The configuration used by requests returns to its reset value when the clk side of the register interface enters reset, which is within three ``pclk`` cycles and four ``clk`` cycles together after ``presetn`` falls. Software should not rely on requests in that window. A transfer that is under way when ``presetn`` falls takes effect, if at all, before the clk side of the register interface enters reset, and the fill port must stay stopped until then across a ``FILL_POS`` write that ``presetn`` cuts off.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 each internal reset follows its port directly. With ``scan_en`` at 1 every clock gate is open and each scan chain shifts by one flip-flop per clock. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``. A chain's output inverts its input after an odd number of flip-flops, because the scan flip-flops give only an inverted output. The chain lengths are given with the netlist.
