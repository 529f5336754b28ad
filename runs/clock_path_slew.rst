Clock net slew on every clock pin
=================================

The specification sets a maximum transition of 60 ps on clock nets at SS, and the constraints of both levels set it at every corner (``set_max_transition -clock_path 60`` in ``flow/corner.sdc``). OpenSTA's ``report_check_types`` does not hold clock pins to that limit: on the slice's tree stage it left out a clock buffer input at 89.6 ps. Sign-off's electrical check does not report them either, and its clocks check reads the registers' clock pins at TT alone. A run of commit 1aa3b02 from a clean checkout read, pin by pin:

.. list-table::
   :header-rows: 1

   * - Level, mode and corner
     - Pins over 60 ps
     - Worst
   * - vmem_slice, func and shift, SS
     - 8
     - ``g_bank[1].u_sram.u_clock_gate.u_icg/GCLK`` 67.88 ps, ``g_bank[4].u_sram.u_clock_gate.u_icg/GCLK`` 62.49 ps
   * - vmem_top, func and shift, TT
     - 17
     - ``slice_pair_buffer45077/A`` 94.83 ps, ``slice_pair_buffer45079/A`` 91.10 ps
   * - vmem_top, func and shift, FF
     - 16
     - ``slice_pair_buffer45077/A`` 89.27 ps, ``slice_pair_buffer45079/A`` 85.43 ps

The own check
-------------

``scripts/clock_slew.tcl`` (``make clock-slew-slice clock-slew-top``, part of ``make own-checks``) walks the clock network from each clock's source through the cells whose outputs the timer counts as clock pins (``flow/clock_network.tcl``), and reads the slew on every pin it meets: the inputs and outputs of the tree's buffers and clock gates, and the clock pins of registers, SRAMs and slices. It reads the parasitics named by ``OWN_SLICE_SPEF`` and ``OWN_TOP_SPEF``, and the clock path limit of each clock from the constraints as the timer holds them, in one session for each level, mode and corner (SS, TT and FF). It fails on a pin over the limit, on a clock without a limit, on a source whose net it cannot find, and when its walk misses a register clock pin that the timer clocks. ``make clock-slew-bad`` turns the SRAM clock gates of the final slice into the RTL's ICGx1 and sees the check fail (16 pins over, the gates' outputs at up to 413 ps at SS on the flow's extraction). With the gates turned back into ICGx5 instead, the check read 67.7 ps on ``g_bank[1].u_sram.u_clock_gate.u_icg/GCLK`` at SS on a trial slice, against the 67.88 ps above.

Causes and changes
------------------

The slice
~~~~~~~~~

- Each SRAM's clock gate drives the SRAM's 25 fF clock pin. The tree stage made it an SLVT ICGx5, which gives 52 ps at 23 fF in the kit's table and read up to 67.9 ps with the wire. It now makes those eight gates SLVT ICGx8DC (32 ps at 23 fF in the table). The other gates stay ICGx5.
- The clock port buffer's input reads 60.2 ps at SS: the constraints drive every input from a BUFx2_ASAP7_75t_R with a 5 fF load, and the BUFx12f adds 2.3 fF. It is now a BUFx12, which drives as a BUFx12f does with half the input capacitance. A first trial drove ``clk`` from a BUFx12f in the slice constraints instead, as the top does; sign-off's sdc check holds every port of the slice to the BUFx2 of its ``[[timing.port]]`` entry, so that was a weaker constraint and was taken back.
- Two ``in_fill`` leaf buffers, BUFx8 with about thirty registers over 30 to 40 um, read up to 60.7 ps at their far registers at SS in a trial of the new tree. The ECO stage now times the routed slice on the route's extraction and swaps to SLVT the driver of each clock net with a pin over 58 ps at SS (``ECO_CLOCK_SLEW``). The swap keeps every shape, so nothing is routed again.
- The route's extraction runs in a session of its own (``flow/vmem_slice/extract.tcl``). Extraction drops the router's patches from the database in memory, and a first version of the ECO stage, which extracted and then saved, left sign-off 10,503 routing faults (min area and corner spacing on M2 to M5) where the router had left none.

The top
~~~~~~~

- The slices take their clock from a branch of their own: a centre buffer in the band and a buffer for each pair of slices on the band's edges. One net ran from the centre buffer to all four pair buffers, 330 um of wire on M6 and M7, and put 95 ps on the far pair buffers' inputs at TT. The centre buffer now drives a buffer in the band's middle on each side, west and east, and each of those the two pair buffers of its side, which stand above each other. A first form also put a repeater half way to each side buffer; with it, the slices' registers came 111 ps after the top's register mean even from the earliest tap of the tree, and it was taken out before the tree's repair.
- The clock port buffers of ``clk`` and ``pclk`` are BUFx12, for the reason given for the slice.
- The repair stage's clock step reads every clock pin, buffer and clock gate inputs and slice clock pins as well as registers, at SS, TT and FF on the route's extraction. The driver of each clock net with a pin over 58 ps (``REPAIR_CLOCK_SLEW``) goes to SLVT first, which keeps every shape. For each net still over, it groups the loads that lie more than 20 um from the driver, each group within 20 um of its own centre and started from the farthest load not yet in one, and puts each group, a lone load too, behind a BUFx12f half way between the driver and the group's centre.
- The tune stage's setup step first swaps to SLVT the driver of each clock net with a pin over 58 ps (``TUNE_CLOCK_SLEW``) at SS on the grid stage's extraction, which keeps every shape; the nets that the repair stage routes again change the coupling of the clock wires beside them, and in the build of commit 5f178a3 three nets that the repair stage had read within 58 ps came out over 60 ps at SS.
- The repair stage routes the nets that it changes again, resistance-aware as the route stage does. The tree's clock layer range (M6 and M7) holds only the nets above the leaf buffers, and the route stage's resistance-aware layer assignment had taken most leaf nets up to M6 and M7; routed again without it, leaf nets came back on M2 to M4. ``clknet_leaf_24_u_request.fill_clk`` had 44 um on M6 and 23 um on M7 after the route stage and 42 um on M2 and 36 um on M3 in the build of commit e8dc393; its registers read up to 64.6 ps at SS on the route's extraction before the repair stage, and 82.4 ps on sign-off's parasitics after it.

Results
-------

Own check on sign-off's parasitics of each level; both levels from the clean build of commit 979cebd (Sign-off from a clean build, The clean build of commit 979cebd), whose slice equals that of the build of commit 3fba752, with the builds of commits 5f178a3 and e8dc393 for comparison:

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``vmem_slice``, func and shift, 1,806 clock pins
     - at most 55.1 ps
     - at most 45.9 ps
     - at most 43.1 ps
   * - ``vmem_top``, func and shift, 8,053 clock pins, commit 979cebd
     - 12 over, worst ``u_request.ctl_fill_data[709]$_DFF_P_/CLK`` 63.0 ps
     - at most 54.8 ps (``u_fill.u_pin_gate.u_icg/CLK``)
     - at most 55.0 ps (the same pin)
   * - ``vmem_top``, 8,045 clock pins, commit 5f178a3
     - 8 over, worst ``clkbuf_leaf_33_u_fill.pin_clk/A`` 71.1 ps
     - 1 over, the same pin at 63.7 ps
     - 1 over, the same pin at 60.5 ps
   * - ``vmem_top``, 8,053 clock pins, commit e8dc393
     - 18 over, worst ``u_request.ctl_fill_data[682]$_DFF_P_/CLK`` 82.4 ps
     - 13 over, worst the same pin at 72.4 ps
     - 10 over, worst the same pin at 69.7 ps

The slice meets the limit everywhere, and the top meets it at TT and FF in both modes on every pin of its clock network. In the build of commit 979cebd the repair stage gave ``clknet_2_0_0_u_fill.pin_clk`` two repeaters, one for the lone leaf buffer 81 um east of the driver and one for the seven west leaf buffers, and ``clkbuf_leaf_33_u_fill.pin_clk/A`` reads within the limit at every corner; the tune stage swapped 15 clock net drivers to SLVT, among them those of ``clknet_1_0_0_clk`` and ``clknet_2_3_0_u_output.rotate_clk``.

At SS, where the specification sets the limit, 12 pins of one leaf net stay over it:

.. list-table::
   :header-rows: 1

   * - Net and driver
     - Pins over 60 ps at SS
     - Cause read
   * - ``clknet_leaf_24_u_request.fill_clk``, BUFx8 (SLVT) at (96.4, 135.3) um
     - 11 ``u_request.ctl_fill_data`` register clock pins from 60.7 to 63.0 ps (``[709]``, ``[261]``, ``[710]``, ``[294]``, ``[714]``, ``[682]``, ``[354]``, ``[680]``, ``[646]``, ``[645]``, ``[681]``) and ``repair_clkbuf50511/A`` at 61.9 ps
     - the driver's output reads 51.2 ps into 25.8 to 29.6 fF (14.9 fF of wire, 22 registers and the inputs of the repair stage's two repeaters, 2.3 fF each at most); the pins over lie 6 to 18 um west of the driver, within the 20 um ``REPAIR_CLOCK_REACH`` inside which the repair stage leaves loads on the net, and the eight loads beyond it sit behind the two repeaters (six east, two west). A BUFx8 leaf in SLVT has nothing faster to swap to; a stronger leaf driver or a repeater for the west registers needs the repair stage and its route again, and was not tried

The tree's leaves keep little margin at SS: in the build of commit 5f178a3, of the 372 clock nets of the final top, read net by net on the same parasitics, 15 reached 55 to 60 ps at SS, 11 of them BUFx8 leaf nets with 25 or 30 registers, whose driver's output alone read 49 to 56 ps. A tree with stronger leaf buffers (``-sink_clustering_buffer``) or shorter upper nets would leave the repair stage less to do; it needs the top's flow from the tree on, and was not tried.

The build of commit 5f178a3 also took back most of what the build of commit e8dc393 had lost in timing and data slew. There the repair stage had routed 22,274 nets again without the resistance-aware layer assignment, and the tune stage began at setup -150.0 ps and hold -18.3 ps; sign-off read setup -8.5 ps, hold -10.4 ps at FF on 85 endpoints (``fill_data`` ports captured behind the clock step's repeater ``repair_clkbuf50507``), and data slew over 120 ps at every corner. With the resistance-aware route the tune stage began at -131.7 ps and -14.6 ps, and sign-off read the figures in Sign-off from a clean build, The build of commit 5f178a3.
