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
- The repair stage's clock step reads every clock pin, buffer and clock gate inputs and slice clock pins as well as registers, at SS, TT and FF on the route's extraction. For each clock net with a pin over 58 ps (``REPAIR_CLOCK_SLEW``) it puts the loads that lie more than 20 um from the driver and within 20 um of their group's centre behind a BUFx12f half way between the driver and that centre. Before, it gave a group of registers a BUFx8 at the group's centre, which left the long wire's slew on the new buffer's input.

Results
-------

The build of commit e8dc393 (Sign-off from a clean build, The build of commit e8dc393), own check on sign-off's parasitics of each level:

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
   * - ``vmem_top``, func and shift, 8,053 clock pins
     - 18 over, worst ``u_request.ctl_fill_data[682]$_DFF_P_/CLK`` 82.4 ps
     - 13 over, worst the same pin at 72.4 ps
     - 10 over, worst the same pin at 69.7 ps

The slice meets the limit everywhere. At the top no pin of the slice branch or of the clock ports is over the limit any more. Every pin over is a register clock pin of ``u_request.ctl_fill_data`` or, at SS alone, an input of a ``u_fill.pin_clk`` leaf buffer (``clkbuf_leaf_35_u_fill.pin_clk/A``, ``clkbuf_leaf_0_u_fill.pin_clk/A``). Before the repair stage, on the route's extraction, the ``ctl_fill_data`` pins read up to 64.6 ps at some corner and the stage's clock step put a repeater on two ``u_request.fill_clk`` leaf nets; the wires that the stage routed again came back longer, and the final top reads them higher than before it. Sign-off's clocks check, which reads register clock pins at TT, gives the same figure: 13 of 7,223 pins over, worst ``u_request.ctl_fill_data[682]$_DFF_P_/CLK`` at 72.432 ps, in both modes.

The build also lost timing and data slew against the clean build of commit ff20a2a. Sign-off reads setup -8.5 ps at SS on one endpoint (``u_slice_0/rd_data[8]`` into ``u_output``), hold -10.4 ps at FF on 85 endpoints (``fill_data`` ports into ``u_fill.pin_data``), and data slew over 120 ps at every corner (62 pins at SS, 9 at TT, 13 at FF, worst ``u_slice_3/fill_data[72]`` at 160.7 ps). One cause was read from the paths: the worst hold path, ``fill_data[525]`` into ``u_fill.pin_data[525]``, is captured through ``repair_clkbuf50507``, a repeater that the clock step put on ``clknet_2_2_0_u_fill.pin_clk``, which adds 24 ps to the capture clock at FF, and the threshold swaps have nothing to swap on a path from a port. The clock step put repeaters on three ``u_fill.pin_clk`` nets. Not measured against the earlier build, and so only suspected: the repair stage routed 22,274 nets again (17,089 in the build of commit ff20a2a), and the slices' registers came 111 ps after the top's register mean even from the earliest tap. No further run was made in this session: each needs the top's flow from the tree or the repair stage on, about three hours.
