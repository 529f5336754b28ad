Hendaye-VMEM implementation plan
================================

Hendaye-VMEM is the 2D vector memory of the vision DSP. It holds two tiles of 128 x 128 16-bit pixels in 64 banks and returns a 64-pixel row, a 64-pixel column or an 8 x 8 block at any pixel origin, one access per cycle, nine cycles after the request. The top level ``vmem_top`` contains eight identical hardened partitions ``vmem_slice`` (``u_slice_0`` to ``u_slice_7``), each with eight banks of one ``fakeram7_256x34`` macro. The design is built on ASAP7 and closes at 909 ps (1.1 GHz) at the SS corner.

The requirements are those of the block implementation specification. What is seen at the ports and registers is defined in Hendaye-VMEM interface, which this plan does not repeat. The skewed storage, the per-bank address table and the rotate in place of a crossbar follow "2-D parallel memory architecture for video processor", section 2. Each slice computes the line addresses of its own banks, as each processing unit does with its own address generator in "Memory design of dedicated architecture for volume rendering", section 2.

Storage
-------

Pair p of a line is its pixels 2p and 2p+1 (p = 0 to 63). Pair p of line y of tile t is stored in bank (p + 5y) mod 64 at word address {t, y[6:0]}, with the word format of Hendaye-VMEM interface, Storage. For a fixed line the bank index is a one-to-one function of p, so every bank holds exactly one pair of every line of both tiles. That is 2 x 128 = 256 words of 34 bits, which fills the 256-word macro exactly. Slice i holds banks 8i to 8i+7.

Pair p and pair p+64 map to the same bank and word, and so do lines y and y+128. A pixel coordinate outside the tile therefore reads the pixel at its coordinate modulo 128 with no extra logic, and the border test decides whether that value or the border value is returned.

Choice of skew
~~~~~~~~~~~~~~

With a skew k, the pair at offset a from the origin pair on the line at offset b from the origin line lies in bank (b0 + a + kb) mod 64, where b0 is the bank of the origin pair. An access reads without conflict when the values a + kb of its pairs are distinct modulo 64.

* A row uses a = 0 to 32 on one line (b = 0), which is conflict-free for any k.
* A column uses a = 0 on b = 0 to 63. The values kb are distinct modulo 64 exactly when k is odd, because an odd k has an inverse modulo 64.
* An 8 x 8 block at an odd origin spans five pairs on each of eight lines (a = 0 to 4, b = 0 to 7). The values are distinct when k is at least 5, so that each line takes its own run of five banks, and when the last run ends below 64 (7k + 4 < 64, so k is at most 8).

Only 5 and 7 meet all three conditions. A skew of 5 is used because a block then occupies banks b0 to b0+39 and touches at most six slices. Its inverse modulo 64 is 13 (5 x 13 = 65), which gives the line offsets of a column. Lines taken modulo 128 keep the same banks, because 5 x 128 is a multiple of 64, so wrap mode is conflict-free as well.

Access rotation and shapes
--------------------------

A request at origin (x0, y0) has p0 = floor(x0/2), computed with an arithmetic shift so that negative origins work, and odd origin o = x0[0]. Its rotation is b0 = (p0 + 5y0) mod 64. Logical pair j (0 to 63) of the access is read from bank (b0 + j) mod 64, so a slice needs only b0, the shape and the origin to find its part of any access. The logical pairs of each shape are:

.. list-table::
   :header-rows: 1

   * - Shape
     - Logical pairs used
     - Pair index of logical pair j
     - Line of logical pair j
     - Slices touched
   * - row
     - j = 0 to 31, and 32 when o = 1
     - p0 + j
     - y0
     - 4 or 5
   * - column
     - all 64
     - p0
     - y0 + (13j mod 64)
     - 8
   * - block, block transposed
     - j = 5r + c for r = 0 to 7 and c = 0 to 3, or c = 0 to 4 when o = 1
     - p0 + (j mod 5)
     - y0 + floor(j/5)
     - 5 or 6
   * - fill beat (segment s, line y)
     - beat pairs q = 0 to 31
     - 32s + q
     - y
     - 4 or 5

In the BANK stage each bank finds its logical pair j = (bank - b0) mod 64 and looks up its line offset by shape (0 for a row, 13j mod 64 for a column, floor(j/5) for a block). This table takes the place of the per-bank address equations of "2-D parallel memory architecture for video processor", section 2. Only the banks of used logical pairs are enabled.

Read path
~~~~~~~~~

The CHECK stage treats each pixel of each bank separately. A pixel is returned when it is one of the lanes of the response, and inside when it passes the border test of Hendaye-VMEM interface, Border, made with the effective tile size that travels with the access. A pixel that is not inside is replaced by the border value. A parity error counts only for a pixel that is both returned and inside, and each slice ORs those errors over its eight banks, so the top's OR of the eight ``rd_error`` bits is the error of the access.

The banks are put back in logical order by two rotate levels instead of a 64-way crossbar. With r = b0 mod 8, ROT1 in slice i places at position k the pair of bank 8i + r + k. When r + k exceeds 7, that bank belongs to slice i+1 mod 8 and its pair arrives on ``xin_data``, so the exchange carries at most seven pairs (224 bits). Position k of slice i is then logical pair 8g + k with g = (i - floor(b0/8)) mod 8, and ROT2 in the top builds logical group g from slice (g + floor(b0/8)) mod 8. Each rotate level is an 8:1 multiplexer per bit. ALIGN then maps logical pairs to lanes by shape, selects the pixel half for an odd origin and for a column, and drives the output register.

Fill path
~~~~~~~~~

A fill beat is registered at the pins and held in a short buffer behind them. ``fill_ready`` comes from a flip-flop and falls before the buffer can overflow. The 32 pairs of a beat for segment s of line y go to banks (q + w) mod 64 with w = (32s + 5y) mod 64. Banks b and b+32 both see beat pair (b - w) mod 32, so the top needs only a 32-position rotate by 5y mod 32 of the 1024 beat bits, and bank b is written when (b - w) mod 64 is below 32. The rotation is known when the beat is taken, so part of the rotate can be done on the way into the buffer. The AGU stage registers each slice's eight pairs (256 bits) with the write enables of its banks, and the slice writes them from its port register with no selection of its own.

Reads and fill writes share the AGU slot. A read always takes the slot, and a beat is issued only in a slot without a read, oldest first, so no bank ever sees two accesses in one cycle and no read is stalled. The outcome for every ordering case is given in Hendaye-VMEM interface, Access order. The configuration (border value, effective tile sizes, parity invert) is sampled in the AGU slot and travels with the access, so no access uses a mix of old and new values.

Pipeline
--------

A request on the port in cycle 0 is registered at edge e1, which ends cycle 0, and its data is on the pins in cycle 9. Stages 1, 2, 8 and 9 are in the top and stages 3 to 7 in the slice.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
     - Logic before the edge
     - Registered at the edge
   * - e1
     - REQ
     - top
     - none
     - ``req_valid``, ``req_data`` at the pins
   * - e2
     - AGU
     - top
     - decode, b0, effective tile sizes, read or fill arbitration, fill rotate
     - slice access bundle, 8 x 256 rotated fill bits, border value and parity invert
   * - e3
     - IN
     - slice
     - none
     - ``ctl_*``, ``fill_data`` and ``cfg_*`` at the port edge
   * - e4
     - BANK
     - slice
     - logical pair, line address, chip and write enables, parity generation
     - the SRAMs sample address, data and enables
   * - e5
     - SRAM
     - slice
     - SRAM access
     - SRAM read data of the banks that were read
   * - e6
     - CHECK
     - slice
     - parity check masked by returned and inside, border substitution
     - checked pairs, which also drive ``xout_data``
   * - e7
     - ROT1
     - slice
     - first rotate with ``xin_data``
     - ``rd_data`` and ``rd_error`` at the port edge
   * - e8
     - ROT2
     - top
     - selection of each logical group from its slice
     - 64 logical pairs and their errors
   * - e9
     - ALIGN
     - top
     - shape permutation, odd-origin shift, column half
     - ``rd_data``, ``rd_valid`` and ``rd_parity_error`` at the pins

The SRAM model gives a clock-to-output of 218 ps and an address setup of 50 ps (typical corner only, so both are estimates), which leaves the SRAM stage most of its cycle. The stages with the longest wires are AGU to IN, which carries the fill pairs from the band's west end to slices 3 and 4 (about 280 um), and ROT1 to ROT2, which carries the read data of slices 0 and 7 to the band's east end (about 300 um). Both start and end at a register with no logic on the slice side, so each wire has nearly a full cycle.

Partition ports
~~~~~~~~~~~~~~~

Every slice input goes straight to a register except ``xin_data``, which passes the ROT1 multiplexer first, and every slice output comes from a register. The slice learns its index from ``slice_id``, which the top ties, and has no parameter override.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Contents
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock, synchronous reset from the top's synchronizer
   * - ``slice_id``
     - in
     - 3
     - slice index i
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1 each
     - test controls and the slice's scan chain
   * - ``ctl_valid``, ``ctl_write``
     - in
     - 1 each
     - an access is present, and it is a fill write
   * - ``ctl_shape``, ``ctl_tile``, ``ctl_wrap``
     - in
     - 2, 1, 1
     - request fields (``ctl_tile`` also for writes)
   * - ``ctl_x``, ``ctl_y``
     - in
     - 10 each
     - origin of a read, or the written line in ``ctl_y[6:0]``
   * - ``ctl_b0``
     - in
     - 6
     - rotation b0
   * - ``ctl_width``, ``ctl_height``
     - in
     - 8 each
     - effective size of the requested tile (0 to 128)
   * - ``ctl_write_enable``
     - in
     - 8
     - bit k writes bank 8i+k
   * - ``fill_data``
     - in
     - 256
     - pair for bank 8i+k in bits 32k+31 to 32k
   * - ``cfg_border``, ``cfg_parity_invert``
     - in
     - 16, 1
     - configuration of this access
   * - ``rd_data``, ``rd_error``
     - out
     - 256, 1
     - ROT1 output in slice cycle 7, and the error of the slice's own banks
   * - ``xout_data``
     - out
     - 224
     - CHECK pairs of banks 8i to 8i+6, to slice i-1 mod 8
   * - ``xin_data``
     - in
     - 224
     - CHECK pairs of banks 8(i+1) to 8(i+1)+6, from slice i+1 mod 8

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Domain
   * - ``clk``
     - 909 ps
     - 10 ns
     - everything but the APB slave
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave and its registers, asynchronous to ``clk``

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and an uncertainty of 27 ps for setup and 8 ps for hold. The aging derate of 8% applies to every late cell delay at SS and to the capture clock cells at FF. Maximum transition is 120 ps on data nets and 60 ps on clock nets at SS. The port budgets are 410 ps on requests, 455 ps on the fill port in both directions, 365 ps on read data and 5 ns on APB.

Configuration written over APB is held in the pclk domain and copied into the clk domain by a request and acknowledge toggle handshake through two-flop synchronizers (``vmem_sync``), with the data held stable while the toggle crosses. Accesses to ``FILL_POS``, ``STATUS`` and ``ERR_COUNT`` use the same handshake. No other signal crosses between the domains.

The slice constraints give ``xin_data`` an input delay that covers the neighbour's clock-to-output and the longest exchange link (3-4 and 7-0, about 100 um across the band). The flat timing run across the hierarchy checks every exchange path.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released synchronously to their clocks. Each enters its own ``vmem_reset_sync``, which gives two outputs. The port block asserts at once and releases two clock edges after the port, and it only gates the handshake outputs. The logic reset comes from a two-flop synchronizer without a reset, so it asserts two edges after the port and releases at the same edge as the port block. Every flip-flop other than the port block has a synchronous reset or none, because the ASAP7 scan flip-flops have no asynchronous reset, and a synchronous-reset flip-flop that sampled an asynchronous edge could load part of a register, or enable an SRAM write, with its setup time broken. Most data registers have no reset, since a valid bit qualifies them. The ``rd_data`` output register is reset, because it reads 0 after ``rst_n``.

The clk side of the register bridge takes the APB logic's reset through a two-flop synchronizer and one more flip-flop in ``vmem_config``. That flip-flop also goes back to the APB side through a two-flop synchronizer, and the APB side clears its request toggle only while its own reset is asserted and it sees the clk side in reset. The clk side is released no earlier than ``request_sync`` shows the cleared toggle, since its chain is one flip-flop longer than that synchronizer and starts from the release of the APB reset, which comes after the toggle was cleared. Without that order the clk side could see the toggle fall outside its reset and replay the last write, a ``FILL_POS`` write included. The order holds for any ratio of the clocks, as long as ``presetn`` lasts long enough for the round trip, about four cycles of each clock.

.. list-table::
   :header-rows: 1

   * - State
     - Clock
     - Reset by
   * - request pipeline and ``rd_valid`` (top and slices)
     - clk
     - ``rst_n``
   * - fill pin register, buffer and ``fill_ready``
     - clk
     - ``rst_n``
   * - fill position, ``ERR_COUNT``, ``PARITY_SEEN``
     - clk
     - ``rst_n``
   * - clk side of the register bridge and the configuration copy
     - clk
     - the APB logic reset through three ``clk`` flip-flops
   * - APB slave, ``CTRL``, ``BORDER``, ``TILE0``, ``TILE1``
     - pclk
     - ``presetn``
   * - SRAM contents
     - clk
     - none

``rst_n`` alone therefore keeps the memory contents and the configuration, and ``presetn`` alone keeps the memory contents, the fill position and buffer, ``ERR_COUNT`` and ``PARITY_SEEN``. Hendaye-VMEM interface, Resets gives the outcome at the ports.

When ``rst_n`` rises in cycle c, both first flops take the 1 at the edge ending cycle c and both second flops at the edge ending cycle c+1, so the port block and the logic reset are released from cycle c+2. The REQ register is still held at the edge ending cycle c+1, so requests in cycles c and c+1 give no data, and a request in cycle c+2 is the first one served. ``fill_ready`` is the AND of its flip-flop and the port block, so it is 1 from cycle c+2. The same count on ``pclk`` holds ``apb_ready`` at 0 through cycle c+1 after ``presetn`` rises in cycle c, so a transfer whose setup phase is in cycle c+1 is taken in its access phase and completes one cycle later than Hendaye-VMEM interface, APB transfers gives, and one whose setup phase is in cycle c+2 or later completes as that table gives.

When a reset port falls, the port block falls in the same cycle and forces ``fill_ready`` and ``rd_valid``, or ``apb_ready``, to 0 through that AND. No transfer completes at or after the edge at which the reset is asserted. When ``rst_n`` is 0 at the end of cycle k, the logic reset is 0 in cycle k+2 and clears every pipeline register at the edge that ends it. A write in slot s enables its SRAM in cycle s+3, so it reaches the memory only if ``rst_n`` is still 1 at the end of cycle s+1. Each reset port must be held across two rising edges of its clock, so that the logic synchronizer sees it whatever the phase of the falling edge.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` 909 ps, ``pclk`` 10 ns
   * - shift
     - 1
     - 1
     - ``clk`` and ``pclk`` 10 ns

The design is full scan with clock gating. ``test_mode`` bypasses the reset synchronizers, and ``scan_en`` is the shift enable of every scan flip-flop and the test enable of every clock gate. The chains are kept within one clock domain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - 0 to 7
     - clk
     - a segment of the top's own clk flip-flops, then the one chain of slice i
   * - 8
     - pclk
     - every pclk flip-flop of the top

The top's clk flip-flops are split into eight segments of about equal length. In RTL the top connects ``scan_in[i]`` and ``scan_out[i]`` to slice i, ties ``scan_out[8]`` to 0, and the slice ties its ``scan_out`` to 0. The flow inserts the scan flip-flops and stitches the chains by location.

Floorplan
---------

The die is a rectangle, taller than wide. A horizontal band of top logic runs from the west edge to the east edge across the middle. Slices 0 to 3 stand below it from west to east in R0 and slices 4 to 7 above it from east to west in R180, each with its port edge (the slice's north edge) on the band, so no slice signal is routed over another slice.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - Below the band (R0)
     - Above the band (R180)
   * - 0
     - slice 0
     - slice 7
   * - 1
     - slice 1
     - slice 6
   * - 2
     - slice 2
     - slice 5
   * - 3
     - slice 3
     - slice 4

In the slice's frame ``xout_data`` leaves on the west side edge and ``xin_data`` enters on the east side edge, both at the corners next to the port edge. In R180 the two sides swap, so in both rows ``xin_data`` faces slice i+1. Every ring neighbour is therefore adjacent. The links 0-1, 1-2, 2-3, 4-5, 5-6 and 6-7 cross a vertical channel, and the links 3-4 and 7-0 cross the band in the strips at its east and west ends.

The band's west end holds the request register, the fill pin register and buffer, the AGU and the fill rotate beside their pins. Its east end holds ROT2, ALIGN and the output registers beside the read pins. The APB slave sits in the middle of the band. The rotated fill pairs flow east along the band and the slices' read data flows east to ROT2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``req_valid``, ``req_data``, ``fill_valid``, ``fill_data``, ``fill_ready``, on the band
   * - east
     - ``rd_valid``, ``rd_data`` in lane order, ``rd_parity_error``, on the band
   * - south
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, APB, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, at the foot of the central channel
   * - north
     - none (the edge abuts the scalar core)

Inside a slice the eight SRAMs stand in two rows of four, in facing pairs (MY, then R0), so that the pins of each pair face a shared logic column. The bank logic fills those columns and the area between the SRAMs and the port edge.

Sizes
~~~~~

The slice area is the SRAM area plus the cell area at the specification's 52% starting utilization, counting both in the utilization. The first synthesis gives the cell area (runs/first_synthesis.rst), and the floorplan script derives the outline from it at every run, so the outline follows the RTL until it is frozen.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - SRAM area in a slice
     - 8 x 8.93 um x 42.0 um
     - 3,001 um2
   * - cell area in a slice
     - first synthesis, 7,465 cells
     - 1,016 um2
   * - slice core area
     - (3,001 + 1,016) / 0.52
     - 7,730 um2
   * - slice outline
     - 66 um wide, core 64.92 um wide, height rounded up to whole rows, 0.54 um margins
     - 66.00 x 120.15 um
   * - signals at the band's worst cut
     - 6 x 257 + 2 x 256 + about 150 control
     - about 2,200
   * - band height
     - 2,200 / 0.75 tracks at 33.7 usable M4 and M6 tracks per um, plus margin
     - 90.2 um
   * - die width
     - 4 x 66 + 3 channels x 8 + 2 end strips x 8, on the M5 track grid
     - 304.128 um
   * - die height
     - 2 x 120.15 + 90.2 + 2 x 0.54, in whole rows
     - 331.830 um

The die must be taller than wide. Four slices of width w, three channels and two strips span 4w + 40 um, and two slice rows of height h and the band stand 2h + 90 um. With w x h fixed near 7,900 um2 by the utilization, the die is taller than wide only for w below 69.5 um. The slice is 66 um wide, which leaves two logic columns of 12.4 um beside the 35.7 um of SRAM and the 4.3 um gap between the backs of the middle pair. The die outline is fixed at RTL freeze.

The band carries the fill pairs east to the slices still ahead and the read data east from the slices already passed. At the cut between columns k-1 and k that is 2k x 257 read bits plus 2(4-k) x 256 fill bits, which is largest just west of slices 3 and 4 (1,542 + 512 = 2,054). The control at that cut is the access bundle and configuration of slices 3 and 4 (73 bits each, about 150 with scan and reset). M4 (48 nm pitch) and M6 (64 nm pitch) run east to west and give 36.5 tracks per um. The band's M6 straps, two 0.288 um straps in every 4.32 um, take about 12 of every 67 M6 tracks, which leaves 33.7 usable tracks per um. Use at no more than 75% needs 2,933 tracks and 87 um, which is rounded up to 90 um for the clock trunk. At 90 um the worst cut uses 73% of the usable tracks. The band's 90 um of west edge also holds the 1,051 west pins at 64% of the M4 and M6 positions even at every second track, and the east edge the 1,026 read pins.

The channels between slices are plain and 8 um wide, within the specification's 12 um. The 8 um strip beside each outer slice carries a 224-bit end link on M3, M5 and M7, which give 64 vertical tracks per um, so the link uses 44% of the strip. The central channel below the band carries the 105 signals of the south pins to the band on the same layers, at about 20% of its 513 vertical tracks.

Clocking and power
------------------

``clk`` and ``pclk`` enter at the foot of the central channel on the south edge. The ``clk`` trunk runs north up the central channel on M7, along the band on M6 and into each slice's clock pin on its port edge. Inside a slice the trunk runs on M5 and M6. The ``pclk`` trunk is short and ends at the APB slave in the middle of the band. At least 95% of the trunk wire of each level must lie on its layers (M5 and M6 in the slice, M6 and M7 in the top).

Slices route signals on M1 to M6 and the top on M1 to M7. The slice grid has M1 and M2 rails, M5 and M6 straps and its supply pins as M7 straps. The top has an M8 and M9 mesh joined to the slices' M7 pins and to the M5, M6 and M7 straps of the band. The specification's static IR drop limit of 3% per rail is shared out as 1% inside a slice and 2% in the top, because the two drops add. The top's supply pins are its M9 straps, over the die's full height, and the chip's grid must join every strap at points no more than 40 um apart along it. Sign-off feeds the top at those points. The top was placed and routed with M8 and M9 straps 1.6 um wide at a 20 um pitch per rail; fed only at the straps' ends on the die edge, the band's drop was then 9.8% on VDD and 10.2% on VSS, and fed every 40 um, 3.74% and 3.20%, worst at the slices. The slices draw their current through their M7 pins, and the M7 strap from such a pin to the nearest M8 strap of its rail is up to 10 um of 0.544 um wide metal. The grid stage therefore draws the M8 and M9 straps again on the routed top at 1.8 um wide, 1.2 um apart, at a 6 um pitch per rail (the kit allows 2.0 um at most, and 1.0 um of spacing between wide straps). No signal runs on M8 or M9, so the route stays as it is, and the stage stops if any supply shape below M8 differs from the route's.

The SRAM's Liberty charges 1.345 pJ on each clock edge whatever the enable, which is 2.96 mW at 1.1 GHz, and sign-off adds the specification's 1.5 mW per macro. Eight ungated SRAMs would draw 36 mW in a slice, so the SRAM clock is gated inside ``vmem_sram`` by the bank's access, and both grids are sized for the Liberty figure plus 1.5 mW. A column read uses all 64 banks, and rows, blocks and fill beats use 32 to 40. These power figures rest on a typical-only SRAM model and are estimates.

Size estimates
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Specification's estimate
     - Planned size in the limits
     - Sign-off allows (1.5 times)
     - First synthesis
     - SRAMs
   * - ``vmem_slice``
     - 18,000
     - 36,000
     - 54,000
     - 7,473 cells, 1,342 flip-flops
     - 8
   * - ``vmem_top`` own logic
     - 16,000
     - 32,000
     - 48,000
     - 49,749 cells, 7,216 flip-flops
     - 0
   * - all levels
     - 160,000
     -
     -
     - 109,533 cells
     - 64

The planned size is twice each estimate, because synthesis settings alone move the count by half. A slice holds about 330 input, 272 SRAM output, 260 CHECK and 257 ROT1 register bits plus its control pipeline. The top holds the fill pin register (1,025 bits), one or two buffer entries of 1,024 bits, the rotated fill register (2,048), the ROT2 register (2,048), the output register (1,026) and about 300 bits of request, AGU and APB state. Its largest logic is the fill rotate, the 2,048 8:1 multiplexers of ROT2 and the 1,024 of ALIGN. The ASAP7 library has no multiplexer cell, so each multiplexer bit costs about two cells, which puts the top at three times its estimate while the slice holds less than half of its own. The 64-lane total of 109,533 cells lies nearer 160,000 than the 32-lane total of 101,640. The planned sizes in the limits are the specification's and stay as they are. The top's synthesized count passes sign-off's size check because buffers and ties are not counted against it.

The lane count is the package parameter ``LANES``. A 32-lane build returns the first 32 pixels of each shape on a 512-bit ``rd_data`` at the same latency, but the first 32 pixels of a column lie in logical pairs 5n mod 64 for n below 32 and touch all eight slices. It keeps every bank, ROT1, the exchange and ROT2 at full width and saves only half of ALIGN and the output register, about 4,000 cells, for half the read throughput. Both lane counts were counted at the first synthesis. The 64-lane build is laid out and signed off; the 32-lane build is synthesized by ``make counts`` and runs the bench's twelve runs in Verilator (``make bench-lanes32``, part of the test command), and is not laid out.

RTL freeze
----------

The RTL was frozen at commit 23f39b3. The sign-off runs of the slice and the placement and routing of both levels called for no further RTL change, since their misses were met in the constraints and the flow. The outline that the 52% starting utilization of the slice and the floorplan give is fixed with it.

One change followed, at commit 8a2cee7, for finding 14 of the design review: the logic resets are synchronized in both directions, the asynchronous reset only blocks the port handshakes, and the register bridge orders its two resets. It touches the top's units alone (``vmem_reset_sync``, ``vmem_top``, ``vmem_apb``, ``vmem_config``, ``vmem_fill``, ``vmem_output``), so the hardened slice, its routing and its sign-off stand. The testbench runs that failed on the frozen RTL, and the two further faults that they found in the first version of the change (a replayed ``FILL_POS`` write with ``clk`` slower than ``pclk``, and ``apb_slverr`` without ``apb_ready`` after ``presetn`` fell), are given in Verification.

A second change, at commit 1fc70db, makes the returned mask of ``vmem_slice_bank`` follow the lane count in a build with fewer than 64 lanes, so that a 32-lane build counts parity errors of returned pixels only. At 64 lanes the mask is written as before and the slice synthesizes to the same netlist, so the hardened slice and its layout stand (The 32-lane build's parity flag).

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``vmem_slice``
     - 66.00 x 120.15
     - 64.92 x 119.07
   * - ``vmem_top``
     - 304.128 x 331.830, taller than wide
     - 0.54 um inside the die

A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it in runs/.

Verification
------------

The reference model is an SV package written from Hendaye-VMEM interface alone. It holds both tiles pixel by pixel, the configuration, the fill position and the queue of taken beats, and applies the access-order rule slot by slot. The self-checking testbench drives all ports of ``vmem_top`` and predicts every cycle of ``rd_valid``, ``rd_data``, ``rd_parity_error``, ``fill_ready`` and the APB outputs from the model. It reaches no signal inside the design.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``test=shapes``
     - all four shapes in both tiles, with and without wrap, at even, odd, negative and beyond-tile origins, with fill beats mixed in
   * - ``test=border``
     - tile sizes of 0, 1, 63 to 65, 127 to 129 and 255, border values written during traffic, wrap with coordinates beyond 128 and negative
   * - ``test=parity``
     - segments written with ``PARITY_INVERT`` on and off, errors on pixels that are not returned, on unused banks and on border pixels, which must not raise the flag, and ``ERR_COUNT`` up to saturation
   * - ``test=order``
     - reads of lines being filled in the same and nearby cycles, read bursts that hold beats back, ``FILL_POS`` writes and the tile toggle after line 127, the last beat of a tile held back by reads in every cycle while ``FILL_BUSY`` reads 1, and a ``FILL_POS`` write while beats wait
   * - ``test=reset``
     - ``rst_n`` alone in mid-traffic, asserted at random points of the cycle, with writes in flight in slots k - 3 to k - 1 and requests in cycles k and k + 1, and with requests and beats in cycles c, c + 1 and c + 2 after release
   * - ``test=apb_reset``
     - ``presetn`` alone in mid-traffic, including a transfer whose setup phase is in cycle c + 1, a ``TILE0`` write cut off by ``presetn`` at random points of its setup and access phases, and 30 transfers of six kinds cut off the same way
   * - ``test=registers``
     - every register, its reset value and the refused transfers, once with ``clk`` slower than ``pclk``
   * - ``test=workload``
     - 10,000 cycles with a request in 75% of them and ``fill_valid`` held at 1, which prints the access rate and the read latency and gives the activity for power
   * - ``test=mixed``
     - everything at random with resets, three seeds, one of them with ``clk`` slower than ``pclk``

Sign-off's mutation check draws 30 mutants over all modules and 20 in control logic, at each level. In the top, all 50 are caught at commit cd15c54. Four survived the first version of the reset change and were caught by new tests: the port block and the clk-side reset multiplexer in test mode, by a sequence that runs with ``test_mode`` at 1, and the load enable of the held request fields stuck at 1 (two mutants), by a ``presetn`` pulse that cuts off a ``FILL_POS`` write while ``clk`` is slower than ``pclk`` and the idle bus then carries other values. The earlier top survivors (the same load enable, and the reset of the output valid register) were not drawn again.

In the slice, three control mutants survive, and each only adds clock edges or loads that no output uses:

* ``check_valid`` stuck at 1, and its reset value stuck at 1 (two mutants). The ROT1 registers and ``rd_error`` then load in every cycle, but the top samples them only in the cycle of a read.
* ``bank_valid`` stuck at 1. The CHECK registers then reload the held SRAM words in every cycle, and the neighbour and the top sample them only for a read.

Two more slice mutants let an access reach an SRAM while the slice's reset is asserted. They survived while the testbench treated fill writes in flight at a falling ``rst_n`` as free. The interface now states which of those writes reach the memory, the testbench checks them, and both mutants are caught.
