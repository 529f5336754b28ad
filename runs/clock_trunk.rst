Clock trunk layers
=================

The specification puts clock trunks (every clock net above the leaf buffers) on M5 and M6 in the slices and on M6 and M7 at the top, with at least 95% of the trunk wire on those layers. The clean sign-off run of commit 4d145c2 read 87.2% in the slice and 93.6% at the top (runs/clock_wires_slice.rst, runs/clock_wires_top.rst). This record reads where the off-layer wire comes from and gives the attempts so far. Shares are from ``scripts/clock_wires.tcl`` (the finish stage's trunk count) on the database named, with ``report_wire_length -detailed_route``.

Where the slice's off-layer wire lies
-------------------------------------

Two nets held 74 um of the slice's 179.7 um off M5 and M6: ``clknet_1_1__leaf_in_write_clk`` (42.0% on M5 and M6, 32.7 um on M4) and the clock port net ``clk_port4231`` (56.5%, 27.6 um on M3 and M4). A global route of the release tree stage's database (``trial.tcl`` in a scratch folder, the route stage's layer settings) put their guides 86.1% and 91.0% on M5 and M6, counting the gcell guides at every pin. So the global router kept them up, and the detailed router moved them down. Both nets carry the tree builder's non-default rule (double spacing), as do the 47 other root nets of the slice's trees, and the slice's M5 and M6 straps leave few places where a double-spaced wire fits.

The global router gives the clock layers only to clock nets that clock no register directly; a net into clock gates counts as a leaf net there, because a clock gate's clock pin is a register clock pin in its Liberty view. Of the slice's 85 trunk nets, 15 feed clock gates, and their guides lay 74.9% on M5 and M6.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Level
     - Change
     - Judged on
     - Trunk share on the assigned layers
   * - 1
     - vmem_slice
     - non-default rule taken off every net of the tree stage's database before the global route (``flow/vmem_slice/route.tcl``)
     - the route stage of the release tree stage's database, run in a scratch folder on 2 threads, global and detailed route (0 router markers, setup -5.0 ps and hold -8.4 ps on global-route parasitics before the route stage's repair, as the stock stage reads)
     - 90.5% of 1,393.4 um, against 87.2% of 1,402.2 um on the release route; ``clknet_1_1__leaf_in_write_clk`` 97.0%, ``clk_port4231`` 97.0%
   * - 2
     - vmem_slice
     - the global route's reserve on M5 and M6 lowered from 0.25 to 0.05 of each gcell's tracks, to test whether the global router had no room for ``clknet_0_bank_clk`` on its layers
     - the global route of the same tree stage's database, with the route stage's settings otherwise; the trunk nets' guides counted where they run beyond one gcell
     - guides 97.6% on M5 and M6 of 1,349.6 um, against 98.1% of 1,354.7 um with 0.25; ``clknet_0_bank_clk`` runs 23.9 um on M4 in both, so room on M5 and M6 is not the cause, and the attempt went no further than global route
   * - 3
     - vmem_slice
     - the 11 trunk nets with more than 2 um off M5 and M6 on the first attempt's route had their wires removed and were routed again (incremental global route and detailed route on the routed slice, 1 thread)
     - that route, 0 router markers
     - 90.9% of 1,411.1 um, against 90.6% before; ``clknet_0_bank_clk`` came back with 24.7 um off its layers
   * - 1
     - vmem_top
     - the 42 trunk nets with more than 3 um off M6 and M7 had their wires removed and were routed again, on the routed database of the seventh run of the slew repair stage (Top slew repair on the routed database), 8 threads
     - that route, 0 router markers
     - 92.7% of 5,048.4 um, against 92.6% of 5,038.6 um before; ``slice_pair_clock45237`` kept 58.4 um of its 100.3 um off M6 and M7
   * - 2
     - vmem_top
     - ``slice_pair_clock45237`` alone routed again, with an M6 blockage over the strap rows (x 188 to 270 um, y 121.80 to 122.60 um) for the route, on the routed database of the eighth run of the slew repair stage, 8 threads
     - global route: the new guides still ran on M6 in the strap row; detailed route: stopped at its start with DRT-1231 (``u_request.ctl_fill_data[77]$_DFF_P_/SE`` without an access point)
     - not measured
   * - 3
     - vmem_top
     - non-default rule taken off the tree's 33 root nets before the global route (``flow/vmem_top/route.tcl``, commit a4a8a40), as attempt 1 at the slice; it came in to get past a router fault (GRT-0183) in the clean build of that commit (Sign-off from a clean build)
     - that clean build: the route stage's detailed route (0 violations), and the final database after the slew repair stage
     - 95.5% of 4,989.1 um on the route stage (M2 23.4, M3 38.1, M4 81.4, M5 80.3 um); 94.9% of 5,068.9 um on the final database (M2 39.8, M3 41.2, M4 87.7, M5 90.7 um), where the repair stage routed again every net of each cell it changed

After the first attempt, 131.2 um lie off M5 and M6. ``clknet_0_bank_clk``, which feeds only buffers, still runs 23.7 um on M4. The 60 trunk nets shorter than 15 um (245.6 um in all, many of them a clock gate's output into the buffer beside it, or a delay buffer's output) hold 72.6 um on M2 to M4, nearly all at their pins. To reach 95% the slice may have 69.7 um off its layers, so even with ``clknet_0_bank_clk`` on M5 and M6 the short nets alone keep the share near 92.5%: the tree needs fewer short trunk nets (delay buffers and gate-to-buffer hops), or their pin access by stacked vias without wire on M2 to M4.

The global route keeps the slice's trunks up: outside the gcells at their pins, 98.1% of their guides lie on M5 and M6, and of the nets with more than 1 um of guide elsewhere only ``clknet_0_bank_clk`` (23.9 um on M4) and ``clknet_0_in_read_clk`` (1.8 um) remain. The detailed route then puts 90.5% on M5 and M6, so most of the loss is its pin access and the jogs beside it, which the third attempt did not change. Why the global router gives ``clknet_0_bank_clk``, a net of the clock type that drives eight buffers and no register, the signal layers was not found.

At the top, the trunk check's own traversal (scripts/check_targets.tcl) was repeated on the release database (93.6% of 4,955.0 um, as the check read) and on the repair stage's route. One net holds a fifth of the off-layer wire: ``slice_pair_clock45237``, from its buffer at (229.9, 122.6) um to the clock pins of ``u_slice_2`` and ``u_slice_3`` on the slices' north edge (y 120.7 um). Its global route runs on M6 in the gcell row from y 121.98 to 122.55 um, where the band's VSS and VDD straps on M6 (y 121.87 to 122.54 um, the whole width) leave no track, and the detailed router takes it along the slices' edge on M2 to M5 instead, in the first route and again in the first attempt. The other three pair nets run their M6 in the rows beside the straps and keep 1.9 to 3.2 um off their layers. With that net's detour gone the repair stage's route would read about 93.9%, since the other 41 trunk nets with more than 3 um off M6 and M7 hold 253 um between them, about 6 um each.

The first attempt at the slice is in its route stage from commit 4f39f06 on, and the clean build of commit a4a8a40 read 90.6% of 1,412.7 um on its final slice (M2 28.6, M3 38.0, M4 66.8 um), against 87.2% in the release run. The second and third attempts at the slice and the first two at the top changed no committed script. The third attempt at the top is in its route stage from commit a4a8a40 on: its route reached 95.5%, and the slew repair stage after it took the share to 94.9%, 5.9 um of wire short of 95%. The repair stage routes again every net of a changed cell, clock nets among them, and those nets came back with 36.2 um more on M2 to M5 than the route stage had left. Moving the pair buffers in the tree stage, so that each pair's M6 run lies between the strap rows, has not been run. The clean build of commit a4516f7, with the repair stage's clock step of commit 60b59b1 and the routing ECO stage of commit 9953d2f, read 95.3% of 4,992.1 um on the final top (M2 24.7, M3 41.6, M4 84.2, M5 83.4 um), over the target, and 90.6% on the same slice as before.
