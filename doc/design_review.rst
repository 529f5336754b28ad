Hendaye-VMEM design review
==========================

The implementation plan was reviewed against the block implementation specification before design work started. Each finding below is a fault shown on a concrete case, and the plan was changed for every one before the RTL was written. Findings 12 to 14 come from a second reading of the plan after the RTL freeze, and finding 14 changed the RTL. The last two columns name the test or run that covers the fix and its result.

.. list-table::
   :header-rows: 1
   :widths: 3 28 8 27 24 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - With the fill row sent whole to every slice, the band's cut just west of slices 3 and 4 carried 6 x 257 read bits, 1,024 fill bits and about 100 control signals, which is 92% to 98% of the M4 and M6 tracks of an 80 um band.
     - serious
     - The top rotates the fill row into bank order in the AGU stage and sends each slice only its 256 bits. The worst cut carries about 2,200 signals, and the band is 90 um tall at 73% of its usable tracks.
     - placed top's trial global route, runs/top_place.rst
     - no overflow; M4 at 47%, M6 at 27% over the whole top
   * - 2
     - The die was 316 um wide, so the 224-bit links 3-4 and 7-0 had to turn north in a 2 um strip of 127 vertical tracks.
     - serious
     - An 8 um strip beside each outer slice, with the exchange pins at the port-edge corners of the side edges.
     - placed top's trial global route, runs/top_place.rst, and the targets script on channel and strip widths
     - no overflow; channels 8.02 um, strips 7.5 um
   * - 3
     - ``rst_n`` rises in cycle c and a request in cycle c+1 is dropped while the synchronizer still holds the reset, so the load-store unit waits for read data that never comes.
     - serious
     - Each reset is released synchronously to its clock, and the first cycle in which each port takes a transfer is specified. Earlier requests give no read data.
     - testbench runs test=reset and test=apb_reset, which offer a transfer in the first cycle after release and in the cycle before, and check both outcomes
     - both pass at commit 23f39b3
   * - 4
     - The first 32 pixels of a column touch all eight slices, so a 32-lane build keeps every bank, both rotates and the exchange, and saves about 4,000 cells for half the read throughput.
     - serious
     - The plan states the saving. Both lane counts are counted at the first synthesis, and the planned size is corrected instead of the function.
     - runs/first_synthesis.rst, with both counts
     - 109,533 cells at 64 lanes and 101,640 at 32; 64 kept
   * - 5
     - ``rst_n`` falls in cycle k while ``fill_ready`` is 1, and the beat taken at the next edge counts as sent while the reset clears it. ``apb_ready`` does the same when ``presetn`` falls.
     - moderate
     - The internal reset of each domain asserts with its port and forces ``fill_ready`` and ``rd_valid``, or ``apb_ready``, to 0 in the same cycle.
     - testbench runs test=reset and test=apb_reset, with each reset asserted alone in mid-traffic and every handshake checked at the asserting edge
     - both pass at commit 23f39b3
   * - 6
     - Tile 0 is 100 pixels wide, and a wrapped row at x0 = 120 returned pixels 120 to 127 from the SRAM, parity included.
     - moderate
     - With wrap set, both coordinates are taken modulo 128 first and the width and height test applies to the result.
     - testbench run test=border, with wrap and tile sizes below 128
     - passes at commit 23f39b3
   * - 7
     - A row at x0 = 10, y0 = 0 has b0 = 5, so ROT1 outputs 3 to 7 of slice 0 come from slice 1 through ``xin_data`` and the multiplexer with no register between, while the links 3-4 and 7-0 cross the band.
     - moderate
     - ``xin_data`` is the one unregistered slice input, with a budget in the slice constraints set by the longest link.
     - flat timing run across the hierarchy (make flat-timing)
     - on the final databases of both levels with extracted parasitics (top of commit 5ee13b2), the eight exchange links have at least +188 ps of setup at SS (0 to 7) and +72 ps of hold at FF; other paths across the levels miss (read data out of the slices -44 ps setup at SS, hold into the slices -26 ps at FF), listed in signoff/pending
   * - 8
     - From the fill position register at the band's west end to slice 3, then the bank subtraction, decode and a 32:1 multiplexer inside the slice, the path took about 950 ps at SS in LVT.
     - moderate
     - As for finding 1, so the slice registers its fill pairs straight from the port.
     - placed timing at SS of both levels, runs/slice_place.rst and runs/top_place.rst
     - slice +5.1 ps, top +1.5 ps
   * - 9
     - The SRAM's Liberty charges 1.345 pJ on every clock edge, about 3 mW at 1.1 GHz, and sign-off adds 1.5 mW, so eight SRAMs drew about 36 mW in a slice whose drop budget is 1%.
     - moderate
     - The SRAM clock is gated by the bank's access inside ``vmem_sram``, and both grids are sized for the Liberty figure plus 1.5 mW.
     - sign-off power and ir checks at both levels
     - slice: 33.1 mW on the workload at TT, drop 0.73% on VDD and 0.86% on VSS against 1%; top (commit 5ee13b2, with the wider M8 and M9 mesh): 296.8 mW, drop 0.76% on VDD and 0.83% on VSS against 2%
   * - 10
     - The top's own logic has about 6,500 flip-flops, 2,048 8:1 multiplexers in ROT2, 1,024 in ALIGN and the fill rotate, so about 26,000 cells against an estimate of 16,000.
     - moderate
     - The plan gives its count beside the estimates, and the first synthesis corrects the planned size.
     - runs/first_synthesis.rst, and sign-off size check
     - 49,749 cells, size check passes
   * - 11
     - The size table gave 54,000 and 48,000 cells as the allowance without saying that the limits hold twice the estimate and sign-off allows 1.5 times that.
     - minor
     - The table shows the estimate, the planned size in the limits and the allowance.
     - sign-off size check
     - passes at both levels
   * - 12
     - The plan's own estimate of about 5,000 cells a slice, kept 72 um wide and cut to about 100 um, gives a die of 328 x 290 um, wider than tall.
     - serious
     - The slice width and height were derived from the synthesized area at 52% utilization, and a taller-than-wide die was made a condition of the floorplan. The slice is 66.00 x 120.15 um and the die 304.128 x 331.830 um.
     - check_floorplan on the placed slice (CI) and on the top (own checks), which fails on a die that is not taller than wide or differs from the frozen outline, and fails as it should on a copy of the slice turned wider than tall
     - passes on the placed slice and the placed top (304.128 x 331.830 um); on the widened copy it reports ``FAIL outline: 120.150 x 66.000 um is not taller than wide``
   * - 13
     - The last beat of a tile is taken, the DMA reports the tile done, and the load-store unit reads it in every cycle. Reads win every slot, so the beat is never written and the reads return the old pixels. A ``FILL_POS`` write could also send the waiting beat elsewhere.
     - moderate
     - The interface states that ``fill_ready`` means taken, that a beat keeps the position it had when taken, that at most three beats wait, and when a tile is complete: ``FILL_BUSY`` at 0 or three cycles without a request. The RTL already bound the position at the pin register and counted waiting beats in ``FILL_BUSY``.
     - testbench run test=order (fill_behind_reads and fill_position_behind_reads) and an assertion in every run on the number of waiting beats
     - passes at commit cd15c54: the held-back reads return the old contents while ``FILL_BUSY`` reads 1, and at most two beats were seen waiting
   * - 14
     - ``presetn`` asserts just before the ``pclk`` edge at which a ``TILE0`` write loads. The synchronous-reset flip-flops sample the asynchronous edge, so some bits load and some clear. In the same way ``rst_n`` reached the SRAM chip enables through a combinational AND, and could break a write's setup at the SRAM and corrupt the word.
     - serious
     - Each reset port now drives a port block that asserts at once and gates only the handshake outputs, and a logic reset from a two-flop synchronizer in both directions. The clk side of the register bridge is reset from the APB logic reset through three flip-flops, and the APB side clears its request toggle only once it sees that reset, so no reset passes for a request at any clock ratio. Minimum reset widths are specified.
     - testbench runs test=reset (reset_on_writes, with the reset asserted at random points of the cycle and writes in flight in slots k-3 to k-1) and test=apb_reset (preset_on_tile_write), and test=registers and test=mixed with ``clk`` slower than ``pclk``
     - the reset run failed on the frozen RTL, whose writes in slots k-3 and k-2 were lost; the first version of the change then failed with ``clk`` slower than ``pclk`` (a replayed ``FILL_POS`` write) and on ``apb_slverr`` after ``presetn`` fell; all runs pass at commit cd15c54, and gate-level simulation of the slice from random starts passes 24 of 24
