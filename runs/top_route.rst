Top routing
===========

The top was synthesized again after the reset change of commit 8a2cee7, placed with the slice's corrected views, given its clock tree and routed. This record covers the runs that decided the route stage (``flow/vmem_top/route.tcl``).

First attempt (tree of commit d025dd6, route stage as then committed)::

    Total          6398534       1936766           30.27%            14 / 14 / 1490
    [WARNING GRT-0115] Global routing finished with congestion.
    worst slack max -27.4

The global router was stopped after five congestion iterations with a layer adjustment of 0.1, and its 1,490 overflows were left to the detailed router, which had not finished after an hour. The overflow had three causes:

* The placement's wire repair had strung a few long nets from the south pins (scan inputs) through repeaters placed in the channels on both sides of a slice, where no route can join them. The route stage now finds each repeater chain whose straight route would cross a slice and lays it out again along its own channel and the band, with the repeaters evenly spaced; seven chains were moved on the current top.
* The tree stage's 6,744 hold buffers, most of them on ``fill_data`` inputs at the band's west end, crowded the 1,048 west pins. Hold repair at the tree stage now may use the kit's HB4xp67 delay cell, which gives about 40 ps at FF against 15 ps for a BUFx2, and the tree stage inserted 3,800.
* The root of the fill pin register's tree (``clknet_0_u_fill.pin_clk``) keeps a double spacing that charged 200 tracks to one gcell, and the router drops it only once its congestion iterations are spent. From the tenth iteration to the fiftieth it was the only overflow, so ten iterations are allowed, with no layer adjustment, and any overflow left stops the run ahead of detailed routing.

Global routing is also resistance-aware, because the layer assignment otherwise kept long fill nets on M2 to M4, at two to four times the resistance of M6 and M7.

Second attempt (this top, route stage with HB cells in its own hold repair)::

    Total          7484284       1858137           24.83%             0 /  0 /  0
    worst slack max -6.6
    worst slack min -15.6
    [INFO RSZ-0032] Inserted 651 hold buffers.
    worst slack max -32.6

Global routing had no overflow. Hold repair on global-route parasitics then put two HB4xp67 cells on ``fill_data[869]``, which cost 165 and 135 ps at SS and left that input 32.6 ps short of setup. The route stage's hold repair now uses plain buffers alone.

Third attempt (the same tree, route stage as committed)::

    Total          7484284       1858137           24.83%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 655 hold buffers.
    worst slack max -1.7
    worst slack min 1.9
    tns max -1.7

Detailed routing of this database ran on 14 threads. Its first pass took 35 minutes and ended with 68,084 violations, most of them end-of-line keep-outs, shorts and spacing on M2 and M3::

    [INFO DRT-0199]   Number of violations = 68084.
    Short                0      1  10379    535   3690     52   2222     73    674     45    806     13    105
    eolKeepOut           0      0  16881      0   5312      0   3916      0    791      0    223      0     51

Later passes brought the count to about 24,000 after two hours, when the run was stopped. With no layer adjustment the global route had used every M2 track in some 8,000 gcells of the band while M5 to M7 stayed below 13% in use, so the detailed router had no room left for pin access.

Fourth attempt (commit 2cd3de3, the same tree rebuilt from a clean build folder)::

    M2              990039        471233           47.60%             0 /  0 /  0
    M5              946032        207235           21.91%             0 /  0 /  0
    M7              779290         39577            5.08%             0 /  0 /  0
    Total          5756533       1903830           33.07%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 615 hold buffers.
    worst slack max -4.6
    worst slack min 1.7

The route stage now keeps the platform's quarter of the tracks on M2 to M5 and a tenth on M6 and M7, where the clock nets and the tree roots' double spacing go. Global routing still ended without overflow, and repair on its parasitics left setup at -4.6 ps (one endpoint) and hold at +1.7 ps. Detailed routing then began with 32,687 violations and reached none in 17 passes and 68 minutes (peak memory 23.8 GB)::

    0th:32687 1st:7661 2nd:6969 3rd:1494 4th:893 5th:604 6th:362 7th:310 8th:217 9th:103
    10th:47 11th:42 12th:21 13th:10 14th:10 15th:10 16th:0
    Total wire length = 1110336 um.
    Total number of vias = 896047.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS SS (ps)
     - TNS (ps)
     - Hold WNS FF (ps)
     - Overflow
   * - placed (commit 8a2cee7, corrected slice views)
     - +10.7
     - 0
     - ideal clocks
     -
   * - clock tree, after repair
     - -15.6
     -
     - +0.8
     -
   * - global route, first pass
     - -6.6
     -
     - -15.6
     - 0
   * - global route, after repair
     - -1.7
     - -1.7
     - +1.9
     - 0

Not checked: the detailed route's end, extracted timing, the clock trunk layers at the top, the GDS merge and the top's sign-off run.


Flat timing
-----------

The project's flat timing script was run at SS on the globally routed top (parasitics estimated from placement, propagated clocks) with the final slice and its extracted parasitics::

    FAIL setup: worst slack -0.173 ns, total negative slack -42.168 ns
         setup      clk      -0.173 ns at u_fill.position[4]$_SDFFE_PN0P_/D
    FAIL hold: worst slack -0.030 ns, total negative slack -0.665 ns
         hold       clk      -0.030 ns at u_slice_2/bank_read[4]$_SDFF_PN0_/D

The hold miss runs from the core logic reset (``u_core_reset_sync.u_sync.sync_out``) into slice 2, whose registers sit about 200 ps later on the clock than the top's, and the top's analysis against the slice's Liberty view does not show it. The setup miss is a fault of the script: in a flat netlist its port budgets count from a register inside a slice at 599 ps instead of the top's mean of about 385 ps, so every port path reads some 200 ps short. At FF the exchange links pass (hold at least +71 ps), while the access bundle into the slices misses hold by 49 ps (``u_slice_1/in_write_enable[2]``) and ``u_fill.pin_line[2]`` by 57 ps. At SS the links have at least +203 ps of setup (4 to 3 and 0 to 7), and the read data out of the slices misses setup by 42 ps (``u_output.g_lane[24].choice[22]``). These rest on placement-estimated parasitics at the top and are to be run again on final databases.

Next run
--------

Two changes to the route stage were tried through global route on an earlier tree of the same floorplan and go into the next run, so the committed stage differs from the one that made the database above. With no layer adjustment the global route used every M2 track in some 8,000 gcells of the band while M5 to M7 stayed below 13% in use, which matches the first pass's violations on M2 and M3, so M2 now keeps a fifth of its tracks (adjustment 0.2). Setup repair no longer removes buffers, because removing one buffer of a fanout tree put 93 loads on a BUFx10 with 164 ps of slew. On that tree the global route still had no overflow, and setup after repair was -2.2 ps with hold +2.9 ps and no slew or capacitance violations. Neither change has been through detailed routing yet.
