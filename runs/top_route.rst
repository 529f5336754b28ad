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
   * - fourth attempt, global route after repair (commit 2cd3de3)
     - -4.6
     - -4.6
     - +1.7
     - 0
   * - fourth attempt, detailed route, extracted (sign-off run)
     - -55.7
     - -2,280
     - -4.4
     - 0, no router marker


Flat timing
-----------

The project's flat timing script was run at SS on the globally routed top (parasitics estimated from placement, propagated clocks) with the final slice and its extracted parasitics::

    FAIL setup: worst slack -0.173 ns, total negative slack -42.168 ns
         setup      clk      -0.173 ns at u_fill.position[4]$_SDFFE_PN0P_/D
    FAIL hold: worst slack -0.030 ns, total negative slack -0.665 ns
         hold       clk      -0.030 ns at u_slice_2/bank_read[4]$_SDFF_PN0_/D

The hold miss runs from the core logic reset (``u_core_reset_sync.u_sync.sync_out``) into slice 2, whose registers sit about 200 ps later on the clock than the top's, and the top's analysis against the slice's Liberty view does not show it. The setup miss is a fault of the script: in a flat netlist its port budgets count from a register inside a slice at 599 ps instead of the top's mean of about 385 ps, so every port path reads some 200 ps short. At FF the exchange links pass (hold at least +71 ps), while the access bundle into the slices misses hold by 49 ps (``u_slice_1/in_write_enable[2]``) and ``u_fill.pin_line[2]`` by 57 ps. At SS the links have at least +203 ps of setup (4 to 3 and 0 to 7), and the read data out of the slices misses setup by 42 ps (``u_output.g_lane[24].choice[22]``). These rest on placement-estimated parasitics at the top and are to be run again on final databases.

The script now reads a copy of the constraints in which the mean clock arrival leaves out every register inside a slice, as sign-off does with the slice as a macro. On the rebuilt tree stage its port reference is 427.5 ps at SS, and the fill inputs no longer lead the report::

    FAIL setup: worst slack -0.036 ns, total negative slack -1.911 ns
         setup      clk      -0.036 ns at u_output.g_lane[37].choice[31]$_DFF_P_/D
    FAIL hold: worst slack -0.033 ns, total negative slack -0.573 ns
         hold       clk      -0.033 ns at u_slice_2/bank_read[4]$_SDFF_PN0_/D
    FAIL boundary: access bundle into the slices, min slack -0.015 ns at u_slice_1/in_write_enable[3]$_DFF_P_/D

At FF the access bundle misses hold by 50 ps, and ``u_fill.pin_data[995]`` by 63 ps. The last one is a path of the top alone: the script estimates the top's clock wires at the platform's 51 ohm/um where the flow takes M6, so it is to be judged on extracted parasitics. The 600 ps clock case still fails at the 4 to 3 link.

Sign-off before the ECO
-----------------------

The fourth attempt's route went through the finish stage (GDS with the slice's layout merged, ``FINISH_STAGE=route``) and a full ``signoff run signoff/vmem_top.toml`` (49 minutes on 10 jobs, not recorded). The top's clock trunk wire lay 95.1% on M6 and M7 (3,570 of 3,754 um), against a target of 95%. Of the sign-off checks, 21 passed, among them routing, LVS, DRC (on 211 of 1,054 windows), bench, gate-level simulation, coverage, mutants, clocks and the levels check. The failures were::

    fail setup/func/SS: -0.055677 ns (at least 0), u_slice_0/rd_data[94] to u_output.g_lane[50].choice[30]$_DFF_P_/D; 152 of 18888 endpoints miss
    fail hold/func/FF: -0.00436 ns (at least 0), u_fill.pin_data[974]$_DFF_P_/QN to u_fill.pin_data[982]$_DFF_P_/SI; 56 of 18882 endpoints miss
    fail output_setup/shift/SS: -0.52373 ns (at least 0), presetn to apb_slverr
    fail slew/func/SS: 947 pins over; worst place43533/A 0.182 ns (at most 0.12)
    fail drop/VDD: 9.8131 % (at most 2), 68.7 mV at clkbuf_leaf_24_u_output.output_clk (296.892, 149.31)
    fail drop/VSS: 10.193 % (at most 2), 71.3 mV at clkbuf_leaf_11_u_output.output_clk (298.674, 171.18)

Global-route parasitics had shown setup at -4.6 ps and no slew violation. Extraction reads the long read-data nets out of the slices slower: the worst path passes three BUFx3 repeaters of about 60 ps each behind ``u_slice_0/rd_data[94]``.

The shift-mode miss is a constraint fault: in test mode ``presetn`` reaches ``apb_ready`` and ``apb_slverr`` through the bypass without a register, and the outputs' 5 ns budget used up the 5 ns bound on ``presetn``. That path now has one ``pclk`` cycle. Four other failures were items of the sign-off configuration (the register behind ``u_config.clock_side_rst_n`` in crossings, four ``apb_rdata`` bits that no register has, and the slices' ``scan_in`` pins that stitching rewires, in equiv and rtl); after the fixes, structure, crossings and equiv passed in a run of those checks alone. One exception was reported without a reason at a line of the shift constraints that had been edited while the run was going. A run of exceptions, sdc, constrained and slack alone on the same database and the committed constraints then passed the first three, and slack failed only setup at SS and hold at FF as above: the shift-mode output miss was gone.

The drop was measured with the top fed only at the two ends of each M9 strap, on the die edge. The top is a block inside a chip, so the sign-off configuration now feeds it where the chip's grid joins its M9 straps, every 40 um along each (``scripts/power_sources.py``). The drop then falls to 3.74% on VDD and 3.20% on VSS, worst at the slices, which is still above the top's 2%. Each M9 strap is 1.6 um wide at a 20 um pitch, so 20 um of it is 12.5 squares, and the top's grid needs wider M8 and M9 straps and a new run from its power grid stage.

Flat timing on the routed top before the ECO, with the extracted parasitics of both levels, passes the eight exchange links (at least +189 ps of setup at SS and +71 ps of hold at FF) and hold at SS (+4 ps). It misses setup at SS by 42 ps on the same read data path that sign-off names (-55.7 ps against the views), hold at FF by 26 ps at ``u_slice_4/in_border[3]`` (scan data from the top into the slice) and by 16 ps on the access bundle (``u_slice_0/in_fill[164]``).

The project's other checks on that database: the scan shift simulation passes through all nine chains, each of chains 0 to 7 with its slice's netlist (2,232 or 2,233 flops); check_floorplan passes (outline, macros, pins, signals on M7 and below, and the chains through the slices) once its routing item read wires through their encoding, since the wire method that it called exists only for databases without routing; check_targets passes the derates, transition limits, SLVT share (0.7%) and channels, and fails the clock trunk share: 94.2% of 4,942.6 um on M6 and M7 (M4 112.2, M5 106.6, M2 and M3 69.0 um), against 95%. The finish stage's own count, which leaves out the nets into the slices' clock pins, gave 95.1%.

Static IR drop
--------------

The sign-off run before the ECO, fed every 40 um on each M9 strap, put the worst drop at the slices. Its voltage file gave 26 mV at ``u_slice_2`` (186.8, 60.7), about the middle of the lower slices, and 19 to 21 mV at the upper row's, against 4 to 17 mV among the top's own cells. Sign-off counts each slice with the 33.0 mW of its own run, drawn through the slice's supply pins, which are M7 straps 0.544 um wide; from there the current reaches the top's M8 straps of its rail, 1.6 um wide at a 20 um pitch, so up to 10 um along a strap. The largest current in one segment was 6.58 mA.

The M8 and M9 straps carry no signal, so the grid stage (``grid.tcl``, commit 929ca4e) draws them again on the routed top: 1.8 um wide, 1.2 um apart, at a 6 um pitch per rail (the kit allows 2.0 um at most, and 1.0 um of spacing between wide straps), with the via arrays to M7 and between M8 and M9. pdngen then trims the top's M7 straps to other ends, so the stage puts the routed M7 straps back, takes out the 54 via arrays onto M8 that no routed M7 strap or slice pin holds, and stops if any supply shape below M8 differs from the route's. On a copy of the stage that leaves the routed M7 straps out, it stops as it should::

    grid: 120060 shapes below M8 as routed, 119998 now
    Error: grid_bad.tcl, 156 the supply shapes below M8 changed

An exploratory OpenROAD analysis of the project's own, not committed (33 mW in each slice, the top's 33 mW spread over its cells by area, the same feed points), read 3.18% on VDD with the old mesh and 0.75% with the new one. The sign-off run of commit 5ee13b2 (below) reads 0.76% on VDD and 0.83% on VSS, within the top's 2%. With the slice's own drop added (0.73% on VDD, 0.86% on VSS) that is 1.49% and 1.69%, within the specification's 3%.

Hold ECO
--------

The top's analysis reads each slice through its Liberty view, which leaves out the on-chip variation inside the slice. ``make slice-hold-gap`` times every one of the 4,440 slice inputs both ways on one database: flat, with both netlists and each level's parasitics, and against the views::

    slow: 4440 slice inputs, hold gap mean 44.4 ps, largest 76.8 ps at u_slice_0/xin_data[204]; below 0: 9 flat, 0 against the views
    fast: 4440 slice inputs, hold gap mean 24.1 ps, largest 45.5 ps at u_slice_4/ctl_x[9]; below 0: 911 flat, 267 against the views

That was on the tree stage; on the detailed route the figures were the same within 1 ps. The ECO stage (``flow/vmem_top/eco.tcl``) therefore sets the hold uncertainty of the slices' clock pins to 8 + 46 ps, reads the routed top's extracted parasitics, and runs ``repair_design``, setup repair and hold repair (546 buffers for 419 slew violations, 228 cells resized, 3,194 hold buffers).

Three versions of the stage failed in detailed routing. The first legalized the whole top, which moved thousands of routed cells by up to 9 um, and its router counted 3,477,360 violations at 90% of its first pass. The second placed only new and resized cells (the others locked) and removed the wires of the 15,210 nets they touch, but its incremental global route was still in its congestion iterations after 45 minutes; it is now held to ten. The third still began with 625,477 violations at 20% of the first pass, because it extracted the parasitics in the same session, and extraction drops the router's patches from the database in memory. Extraction is now a stage of its own (``extract.tcl``). The fourth version's first pass went well (18,492 violations at 60%), but after 12 minutes the router stopped::

    [ERROR DRT-1231] Pin u_config.response_data\[15\]$_SDFFE_PN0P_/SE does not have access point

That pin lies beside a new buffer, on a net that no change touched. The fifth version also routes again the nets of every cell within 1 um of a new or changed one in its row (30,189 nets in all, 6,661 cells new or changed and 14,057 neighbours). Its repair ended with setup at +0.0 ps and hold at +3.0 ps against the views with the slice margin, before routing, on extracted parasitics for the old nets and none for the new ones (EST-0027). Run to the end (commit 929ca4e, 30 passes allowed), its detailed route took 2 hours 14 minutes on 14 threads (peak 27.0 GB) and left 7 markers, all among the fill pin registers at the west edge (x = 5.7 to 6.5 um, y = 182 to 190 um)::

    0:54996 1:6307 2:3967 3:1736 4:1377 5:1007 6:877 7:808 8:641 9:517 10:416 11:306 12:194 13:136
    14:108 15:107 16:95 17:781 18:153 19:77 20:36 21:30 22:15 23:14 24:14 25:14 26:14 27:10 28:10 29:7 30:7

The finish stage on that database (with the new upper mesh, run by hand outside the build folder) read it on its own extraction at SS::

    router markers: 7
    worst slack max -1201.8
    worst slack min 6.2
    tns max -10906.9
     1   99.0  813.4  492.8 1332.7 ^ fill_data[203] (in)
     1   80.3  670.2  372.6 1705.3 ^ hold55586/Y (BUFx2_ASAP7_75t_R)

``hold55586`` stands 9 um from the ``fill_data[203]`` pin, yet the net between them carries 99 fF, and the worst slews (up to 1,130 ps over the 120 ps limit) are at the inputs of new hold and repair buffers. ``report_wire_length -detailed_route`` on that database gives the two nets of ``hold55586`` 430 and 434 um of wire, nearly all on M6 and M7 (``fill_data[203]``: M5 19.8, M6 139.4, M7 270.2 um), for pins about 9 um apart. The incremental global route, resistance-aware and held to ten congestion iterations with congestion allowed, sent these re-routed nets of the crowded west edge up to M6 and M7 and round long detours, while the repair before it had timed them without wires. The ECO's route is therefore not used: the top's chain takes the detailed route before the ECO (``TOP_GRID_FROM = route``), and ``TOP_GRID_FROM = fix`` keeps the ECO and a clean-up stage (``fix.tcl``) that routes again the nets at each marker and of every cell within 2 um of one. The clean-up was started on the ECO's route (625 nets) and went 2,841, 802, 661, 434, 319 and 286 violations in six passes before it was stopped, once the ECO's timing was known.

The next version of the ECO has to keep the new buffers' nets short: repair after the incremental global route on its own parasitics, or hold repair at the west edge with the delay cells near the pins, before the route is judged.

Sign-off with the wider mesh
----------------------------

The detailed route of commit 2cd3de3 went through the grid stage and the finish stage (commit 5ee13b2; no router marker, 95.1% of the finish stage's trunk count on M6 and M7, setup -56.7 ps at SS on the finish stage's own extraction) and a full ``signoff run signoff/vmem_top.toml -j 12 --record`` (31 minutes). Of its checks 27 passed, among them ir, routing, drc (the deck on 211 of the die's 1,054 windows), lvs, power (296.8 mW), grid, bench, gatesim, coverage, mutants, equiv, rtl, structure, crossings, clocks, sdc, constrained and exceptions; the record check wrote the top's first 16 figures to runs/signoff.csv. It failed::

    fail setup/func/SS: -0.056727 ns (at least 0), u_slice_0/rd_data[94] to u_output.g_lane[50].choice[30]$_DFF_P_/D; 158 of 18888 endpoints miss, by 2.44 ns in all
    fail hold/func/FF: -0.003995 ns (at least 0), u_fill.pin_data[974]$_DFF_P_/QN to u_fill.pin_data[982]$_DFF_P_/SI; 53 of 18882 endpoints miss, by 0.04819 ns in all
    fail hold/shift/FF: (the same)
    fail slew/func/SS: 944 pins over; worst place43533/A 0.178 ns (at most 0.12), output46362/A 0.171 ns (at most 0.12)
    fail slew/func/TT: 65 pins over; worst output46362/A 0.1658 ns (at most 0.12), u_slice_4/fill_data[184] 0.1539 ns (at most 0.12)
    fail slew/func/FF: 63 pins over; worst output46362/A 0.1635 ns (at most 0.12), output45334/A 0.1502 ns (at most 0.12)
    (and slew in shift mode, the same)

These misses are listed in signoff/pending under the sign-off run's own keys; a run of slack and electrical alone on the same database (``--only slack,electrical``) then reads both as open, with the same figures. While the run went on, a ``make own-checks`` remade the grid and finish stages, because their scripts had been committed after the stages ran; the remade database and DEF equal the copies that sign-off took at its start, byte for byte.

The project's own checks on the same final databases, with sign-off's extracted parasitics of both levels (``make own-checks`` with the variables of ``make signoff``): the scan shift passes through the slice's chain and all nine chains of the top; the four-state simulation passes; check_floorplan passes; check_targets passes the derates, transition limits, SLVT share (0.7%) and channels (8.02 um) and fails the clock trunk share (94.2% at the top, 87.2% in the slice). Flat timing::

    FAIL setup: worst slack -0.044 ns, total negative slack -1.217 ns          (slow)
    FAIL boundary: read data out of the slices, max slack -0.044 ns at u_output.g_lane[50].choice[30]$_DFF_P_/D
    FAIL hold: worst slack -0.026 ns, total negative slack -0.989 ns           (fast)
         hold       clk      -0.026 ns at u_slice_4/in_border[3]$_DFF_P_/SI
    FAIL boundary: access bundle into the slices, min slack -0.017 ns at u_slice_0/in_fill[164]$_DFF_P_/D

The eight exchange links pass, with at least +188 ps of setup at SS (0 to 7) and +72 ps of hold at FF (6 to 5).
