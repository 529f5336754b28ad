Hendaye-VMEM integration
========================

``vmem_top`` is the 2D vector memory of the vision DSP. It holds two tiles of 128 x 128 16-bit pixels in 64 SRAM banks and returns any 64-pixel row, 64-pixel column or 8 x 8 block, one access per cycle, nine cycles after the request. It is a hard block of 304.128 x 331.830 um on ASAP7, made of eight hardened ``vmem_slice`` instances around a band of top logic, and runs on ``clk`` at 909 ps (1.1 GHz), with an APB slave on ``pclk``, which is asynchronous to ``clk``.

The ports and their behaviour are given in Hendaye-VMEM interface, and the floorplan in Hendaye-VMEM implementation plan, Floorplan. Layout figures here come from the final top of commit 5ee13b2, which is the detailed route of commit 2cd3de3 with the grid stage's wider M8 and M9 mesh, and timing and power figures from the sign-off run of commit 5ee13b2, unless another run is named. The top is not signed off (see Status).

Placement
---------

Edges are named as the block stands in R0. The core lies 0.54 um inside the die. Slices 0 to 3 stand below the band of top logic from west to east in R0, and slices 4 to 7 above it from east to west in R180. The band spans y = 120.726 to 210.930 um, and the central channel between slices 1 and 2 (x = 148.032 to 156.048 um) leads from it to the south pins. The top routes its signals on M2 to M7, and the slices theirs on M1 to M6. M8 and M9 carry only the supply mesh, over the whole die.

North edge
~~~~~~~~~~

The north edge abuts the scalar core and has no signal pin (Hendaye-VMEM implementation plan, Floorplan). The backs of slices 4 to 7 lie 0.75 um inside it, and no signal wire of the top comes nearer than 99 um (the highest, in the west end strip, ends at y = 232.592 um). The 100 M9 straps of the mesh run up to the edge, where the DEF marks a supply pin at the end of each strap. The scalar core can continue them at the same x positions and in the same rail order (see Supplies). The last M8 strap (VSS, centred at y = 329.54 um) lies 1.39 um from the edge.

Pins
----

Each edge holds its pins on every second track of its two layers, clear of the supply straps, spread evenly in the order given (``flow/vmem_top/pins.tcl``). The pin shapes reach 0.192 um into the die and are as wide as one wire of their layer (M3 0.018 um, M4 0.024 um, M5 0.024 um, M6 0.032 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Layers
     - Span (um)
   * - west
     - ``fill_data[511:0]``, ``req_valid``, ``req_data``, ``fill_valid``, ``fill_ready``, ``fill_data[1023:512]``, south to north
     - 1,051
     - M4 and M6
     - y = 121.740 to 209.868
   * - east
     - ``rd_data[511:0]``, ``rd_valid``, ``rd_parity_error``, ``rd_data[1023:512]``, south to north
     - 1,026
     - M4 and M6
     - y = 121.740 to 209.868
   * - south
     - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``, ``apb_slverr``, ``presetn``, ``pclk``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, west to east
     - 105
     - M3 and M5
     - x = 148.365 to 155.709
   * - north
     - none
     - 0
     -
     -

Supplies
--------

The supply pins are the M9 straps of the mesh, which run over the full height of the die. The chip's grid must join every M9 strap at points no more than 40 um apart along it (Hendaye-VMEM implementation plan, Clocking and power). The grid stage (``flow/vmem_top/grid.tcl``) drew the M8 and M9 straps again on the routed top:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction and extent
     - Width
     - Gap between straps
     - Pitch per rail
     - Straps
   * - M9
     - vertical, y = 0 to 331.830 um
     - 1.8 um
     - 1.2 um
     - 6.0 um
     - 50 VSS centred from x = 5.54 um, 50 VDD from x = 8.54 um
   * - M8
     - horizontal, x = 0 to 304.128 um
     - 1.8 um
     - 1.2 um
     - 6.0 um
     - 55 VSS centred from y = 5.54 um, 54 VDD from y = 8.54 um

The slices draw their current through their M7 supply pins, which the M8 straps join. Below M8 the top has M5, M6 and M7 straps and M1 and M2 rails where it has rows (``flow/vmem_top/pdn.tcl``).

The sign-off run of commit 5ee13b2 fed each M9 strap at y = 20, 60 and so on to 300 um, eight points a strap and 400 a rail (``scripts/power_sources.py``), and read the static drop below. The drop holds only for that feed spacing. Every drop figure is an estimate, because it is counted from the power of the slices, which rests on the typical-only Liberty view of the SRAM.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, against 2%
     - Worst at
     - Slice, against 1%
     - Sum, against 3%
   * - VDD
     - 0.76% (5.33 mV), estimate
     - ``u_slice_0``
     - 0.73%, estimate
     - 1.49%, estimate
   * - VSS
     - 0.83% (5.78 mV), estimate
     - ``u_slice_5``
     - 0.86%, estimate
     - 1.69%, estimate

The slice figures come from the slice sign-off run recorded at commit 0c09288 (Slice timing ECO, section Sign-off).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func
     - Period in shift
     - Uncertainty, setup and hold
   * - ``clk``
     - south, M5, x = 154.332 um
     - 909 ps
     - 10 ns
     - 27 ps and 8 ps
   * - ``pclk``
     - south, M5, x = 154.236 um
     - 10 ns
     - 10 ns
     - 27 ps and 8 ps

``pclk`` is asynchronous to ``clk``, and no ratio between the two is assumed (Hendaye-VMEM interface, Resets). Every path from one domain to the other enters a two-flop synchronizer of the register bridge or carries data held stable while a toggle crosses. The constraints bound each crossing to 909 ps and check no hold on it. Timing applies 5% on-chip variation, early and late, to cells and nets at every corner, and 8% aging to late cell delays at SS and to late clock cells at FF (``flow/corner.sdc``). Transitions are limited to 120 ps on data and 60 ps on clocks, the clock limit on every pin of the clock network: the inputs and outputs of the trees' buffers and clock gates as well as the register, SRAM and slice clock pins. Sign-off's electrical check does not report clock pins, so the project's own check reads them (``make clock-slew-slice clock-slew-top``; Clock net slew on every clock pin). Setup is closed at SS (0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C), and power is taken at TT (0.70 V, 25 C). ASAP7 has one set of RC rules, which every corner uses.

Insertion delay
~~~~~~~~~~~~~~~

Both clocks enter at the foot of the central channel, and the ``clk`` trunk runs north to the band on M7 and along it on M6 (Hendaye-VMEM implementation plan, Clocking and power). The table gives the mean arrival at the top's own registers, each taken midway between its early and late arrival, and how far the registers on port paths lie from it. The func and shift modes read the same arrivals. The slices' registers are left out of the mean, and the clock slew is at most 59.3 ps at TT.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean arrival
     - Furthest port register from the mean
     - ``pclk`` mean arrival
     - Reference register of the ``clk`` budgets
   * - SS
     - 349.9 ps
     - 25.7 ps
     - 148.3 ps
     - ``u_fill.g_entry[0].data[572]``
   * - TT
     - 253.2 ps
     - 19.3 ps
     - 104.5 ps
     - ``u_output.rd_data[258]``
   * - FF
     - 212.5 ps
     - 17.7 ps
     - 85.1 ps
     - ``u_output.rd_data[894]``

Port budgets
~~~~~~~~~~~~

Every port budget counts from the clock edge at a reference register, the top's register whose arrival lies nearest the mean above at the corner timed. The ``pclk`` budgets count from ``u_apb.u_clock_side_sync.sync_out`` at every corner. An input budget is the latest arrival at the pin after that edge, and an output budget is the time that the chip may take from the pin to its capturing register. The chip therefore meets the budgets when its own registers at these ports are clocked at the block's mean arrival, and otherwise adds the difference. Every minimum is 0. An input must hold its value until the reference edge, and an output holds its own until then. The constraints drive every input with a BUFx2_ASAP7_75t_R and load every port with 5 fF (``flow/vmem_top/func.sdc`` and ``flow/vmem_top/shift.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``req_valid``, ``req_data``
     - clk
     - input, 410 ps
     - input, 410 ps
   * - ``fill_valid``, ``fill_data``
     - clk
     - input, 455 ps
     - input, 455 ps
   * - ``fill_ready``
     - clk
     - output, 455 ps
     - output, 455 ps
   * - ``rd_valid``, ``rd_data``, ``rd_parity_error``
     - clk
     - output, 365 ps
     - output, 365 ps
   * - ``rst_n``
     - clk
     - input, 455 ps
     - input, 455 ps
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - clk
     - input, 455 ps
     - input, 5 ns
   * - ``scan_out[7:0]``
     - clk
     - not timed
     - output, 5 ns
   * - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``, ``scan_in[8]``
     - pclk
     - input, 5 ns
     - input, 5 ns
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - pclk
     - output, 5 ns
     - output, 5 ns
   * - ``scan_out[8]``
     - pclk
     - not timed
     - output, 5 ns
   * - ``presetn``
     - none
     - at most 909 ps to its first flip-flops, no hold check
     - at most 5 ns, and 10 ns to ``apb_ready`` and ``apb_slverr``

Resets
------

Both resets are active low. Each is asserted asynchronously and released synchronously to its own clock, and each enters two synchronizers of its domain, one that blocks the port handshakes at once and one that resets the logic two edges later (Hendaye-VMEM interface, Resets). Both clocks must run while a reset is asserted, because every other flip-flop has a synchronous reset or none. Outside reset either clock may stop, and a transfer that waits for the clk domain completes once ``clk`` runs again. The assertion of each reset reaches ``fill_ready``, ``rd_valid`` and ``rd_parity_error`` (``rst_n``) and ``apb_ready`` and ``apb_slverr`` (``presetn``) without a clock edge, on a path that timing does not trace, so a receiver that is not reset together with the block sees that edge as asynchronous.

.. list-table::
   :header-rows: 1

   * - Requirement
     - Value
     - Source
   * - ``rst_n`` asserted
     - across at least two rising edges of ``clk``
     - Hendaye-VMEM interface, Resets
   * - ``presetn`` asserted
     - at least four ``pclk`` cycles and four ``clk`` cycles together, 44 ns at 10 ns and 909 ps
     - Hendaye-VMEM interface, Resets
   * - order at power-up
     - both asserted together, and ``rst_n`` released no earlier than four ``pclk`` cycles and four ``clk`` cycles after ``presetn`` falls
     - Hendaye-VMEM interface, Resets
   * - ``rst_n`` at the pin
     - within the 455 ps input budget of ``clk``
     - ``flow/vmem_top/func.sdc``
   * - ``presetn`` at the pin
     - timed as an asynchronous input, 909 ps to its first flip-flops
     - ``flow/vmem_top/func.sdc``

``rst_n`` reaches the asynchronous flip-flops of its port block with at least +89.3 ps of recovery (SS) and +71.7 ps of removal (FF) in the sign-off run of commit 5ee13b2. The first request and APB transfer served after a release are given in Hendaye-VMEM interface, Resets.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are 0. The shift mode sets both to 1 and runs ``clk`` and ``pclk`` at 10 ns. ``test_mode`` bypasses the reset synchronizers, whose flip-flops stay off the chains, and ``scan_en`` is the shift enable of every scan flip-flop and the test enable of every clock gate. Each chain stays within one clock domain, and each of chains 0 to 7 runs through a segment of the top's ``clk`` flip-flops and then through the slice of the same number (Hendaye-VMEM implementation plan, Modes and scan).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - ``scan_out``
   * - 0 to 3, 5 and 7
     - clk
     - 890 of the top, then 1,342 of the slice, 2,232 in all
     - as shifted in
   * - 4 and 6
     - clk
     - 891 of the top, then 1,342 of the slice, 2,233 in all
     - inverted
   * - 8
     - pclk
     - 97 of the top
     - inverted

The lengths and polarities are those read by the project's scan shift check (``scripts/scan_shift.sh``) through all nine chains of the final top of commit 5ee13b2. The constraints define the func and shift modes alone, and no capture mode is timed.

Views
-----

``make views`` writes the hand-off set of both levels from the final databases into build/views/vmem_top/ and build/views/vmem_slice/. The views carry the state of those databases, open items included (see Status).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Use
   * - layout
     - ``vmem_top.gds``, with the eight slices' layout merged
     - chip assembly
   * - abstract
     - ``vmem_top.lef``, which blocks every layer that the block uses over its whole outline
     - chip floorplan and routing
   * - timing model
     - ``vmem_top_slow.lib``, ``vmem_top_typical.lib``, ``vmem_top_fast.lib``
     - chip timing in the functional mode, with the block as one cell
   * - netlist
     - ``vmem_top.v``, followed by the ``vmem_slice`` netlist
     - gate-level simulation, equivalence and flat timing
   * - parasitics
     - ``vmem_top_slow.spef``, ``vmem_top_typical.spef``, ``vmem_top_fast.spef``
     - flat timing, with the netlist
   * - constraints
     - ``vmem_top_func_slow.sdc`` and so on, one for each mode and corner
     - flat timing, with the netlist and the parasitics of the same corner
   * - slice
     - ``vmem_slice.gds``, ``vmem_slice.lef``, ``vmem_slice.v``, and Liberty and SPEF for each corner
     - timing across the slice boundary, flat or against the slice model

The kit has no layout for ``fakeram7_256x34``. Its 64 instances are empty cells in the GDS, and the slice sign-off run took them as their LEF pins. Gate-level simulation needs a model of the SRAM. Sign-off uses ``tb/fakeram7_256x34.sv``, because the kit's model ORs a write into the stored word (``signoff/vmem_top.toml``). The three SPEF files hold the same extraction, since the kit has one set of RC rules. Each SDC file is the constraint file of its mode as read on the parasitics of its corner and written out again, with the reference registers of the port budgets and the derates of that corner fixed in it. The shift mode has no timing model and is timed flat.

Slice timing model
~~~~~~~~~~~~~~~~~~

``flow/vmem_slice/views.tcl`` writes the Liberty model of the slice once for each corner from its final database. It reads back its own extraction of the slice before timing, propagates the clock, and reads the functional constraints of the slice without an input driver. Each file holds, against ``clk``:

.. list-table::
   :header-rows: 1

   * - Contents
     - SS
     - FF
   * - clock tree path from ``clk`` to the registers, shortest and longest
     - 207.6 to 275.4 ps
     - 128.1 to 164.0 ps
   * - setup and hold check at every input, with the slice's derates
     - table against clock and data transition
     - table against clock and data transition
   * - delay and transition from ``clk`` to every output
     - tables against load
     - tables against load
   * - capacitance of every pin, without the constraints' port load
     -
     -

The clock tree paths are those of the models that the sign-off run of commit 5ee13b2 read, written from the slice rebuilt with the slice scripts of commit 35ca6c6. ``test_mode`` and ``scan_en`` have no arc, since the functional mode holds them at 0.

``write_timing_model`` sets the derates aside while it times the slice, and times its checks at zero transition. The script therefore times every input check again with the on-chip variation and aging of the slice constraints, at clock transitions of 20, 40 and 60 ps and data transitions of 0, 40, 80 and 120 ps, and writes the table over the model's single value. The model is written with no load on the inputs, so that a pin's capacitance is the slice's own wire and pin. The delays to the outputs are written without derates, because the top derates the slice's arcs as it does its own cells. The model holds no clock uncertainty, which the top's constraints apply at the slice's clock pin.

``make slice-hold-gap`` times every slice input flat, with both netlists and their parasitics, and against the models, and reports where the models read better. With the derated models on the grid stage of commit 5ee13b2, the 2,648 inputs driven by the top read within 1.7 ps of flat timing for setup and hold at SS and FF (Slice timing model). The 1,792 exchange inputs (``xin_data``), which are driven by a neighbouring slice, still read hold 13 to 19 ps better at FF and 26 to 36 ps better at SS. Their launch is the neighbour's clock-to-output arc, and the model writes one arc from the latest arrival, which then serves hold as well. Hold on the exchange links is therefore judged by flat timing, which passes them with at least +72 ps at FF on the final top (``make flat-timing``).

Power
-----

The sign-off run of commit 5ee13b2 puts the block at 296.8 mW in the functional mode at TT. The workload is the testbench run ``test=workload`` with seed 8, 10,000 cycles with a request in 75% of them and ``fill_valid`` held at 1 (Hendaye-VMEM implementation plan, Verification), and the power is averaged over the run's 10,932.5 ns (3,244.9 nJ). The activity comes from a simulation without cell delays, so glitch power is left out. The Liberty view of the SRAM has a typical corner alone and charges 1.345 pJ on each clock edge, and sign-off adds 1.5 mW per macro. Every figure that includes the SRAMs is therefore an estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - ``vmem_top``
     - 296.8 mW, estimate
     - sign-off run of commit 5ee13b2
   * - eight slices
     - 264.3 mW (8 x 33.0 mW), estimate
     - slice's sign-off run, recorded at commit 0c09288
   * - top's own logic
     - 32.5 mW (14.9 internal, 17.6 switching, 0.07 leakage)
     - sign-off run of commit 5ee13b2
   * - of which the top's clock network
     - 3.2 mW
     - sign-off run of commit 5ee13b2

Status
------

Release 1.0 is not signed off. Its sign-off of the top, in the clean ``make signoff`` run of commit 4d145c2 (Sign-off from a clean build), passes 27 checks. Among them are slack (setup +5.1 ps at SS, hold +2.9 ps at FF in both modes), routing, DRC, LVS, IR drop, power and bench. Three checks do not pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - 8 of 24 runs failed from one random start, on a testbench fault that is fixed since; with the corrected testbench all 24 pass on the release databases
   * - clocks
     - clock slew 70.2 ps against 60 ps at TT on 10 clock pins in ``u_output``
   * - electrical (open)
     - slew over the 120 ps limit at 272 pins at SS (worst 158.5 ps), 11 at TT and 23 at FF

Flat timing on the release databases passes at SS and FF, with the exchange links at least +188 ps of setup at SS and +79 ps of hold at FF. The share of the ``clk`` trunk on its layers is 93.6% at the top (M6 and M7) and 87.2% in the slice (M5 and M6), against 95%. The DRC of the sign-off run applied its deck to 211 of the 1,054 windows of the die. The kit has no LVS deck, and LVS traced the metal and vias of the GDS to the cell pins without extracting devices. The slice passes its own sign-off. The figures in the sections above come from the runs they name, most of them the sign-off run of commit 5ee13b2 on the earlier route. The full list of open items is kept in ``signoff/pending``.
