Sign-off from a clean build
===========================

The clean build of commit 979cebd
---------------------------------

``make -j 2 signoff SIGNOFF_JOBS=10`` on commit 979cebd, on a new machine, from an empty build folder, from 21:07 on. The slice ran to GDS, its views and its sign-off beside the top's flow; the top ran from synthesis to GDS (tree at 22:06, route stage 22:30 to 23:47 with a detailed route of 72 minutes on 14 threads, repair stage 23:47 to 01:12 with its detailed route of 72 minutes on 14 threads in one session, finish at 01:28), then its views, the clock wire-length reports and the top's ``signoff run`` from 01:47. While that ran, the top's own clock slew check and target checks were also run by hand on its sign-off parasitics (the commands of their make targets, in a folder of their own), the slice's clock slew and target checks likewise, and flat timing by its make target with the variables that ``make signoff`` passes and a folder of its own.

The slice's sign-off verdict line::

    SIGNOFF PASS vmem_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It read setup +0.9 ps at SS and hold +5.1 ps at FF, 33.07 mW at TT and a static drop of 0.86%, the figures of the build of commit 3fba752.

Tool lines of the top's sign-off run, the pending notes left out::

    OPEN  electrical   11 of 13 items passed, 528 s
            fail slew/func/SS: 31 pins over; worst place40360/A 0.1476 ns (at most 0.12), place40363/A 0.1393 ns (at most 0.12)
            fail slew/shift/SS: 31 pins over; worst place40360/A 0.1476 ns (at most 0.12), place40363/A 0.1393 ns (at most 0.12)
    FAIL  slack        42 of 44 items passed, 534 s
            fail pending/setup/func/SS: nothing fails under the pending row vmem_top:slack:setup/func/SS: remove the row
            fail pending/hold/*/FF: nothing fails under the pending row vmem_top:slack:hold/*/FF: remove the row
    PASS  clocks       16 of 16 items passed, 2280 s
    PASS  drc          3 of 3 items passed, 3644 s
    SIGNOFF FAIL vmem_top (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The slack check fails only on its two pending rows, under which nothing fails any more: setup reads +4.5 ps at SS (``fill_data[822]`` to ``u_fill.pin_data[822]``) and hold +0.2 ps at FF in both modes (``u_request.ctl_write_enable[0]`` to the scan input of ``u_fill.g_entry[1].data[493]``). Those rows are taken out of signoff/pending. ``signoff run signoff/vmem_top.toml --only slack`` with the rows taken out then passed (42 of 42 items). The run read 296.7 mW at TT (each slice counted with 33.07 mW), a static drop of 0.83% (5.8 mV), routing with 0 violations, opens and shorts, DRC with no judged marker on the 211 of 1,054 windows that the deck ran on, gatesim 24 of 24, and 70,387 placed cells.

The top's stages:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Figure
   * - route
     - global route without overflow (1,214,609 um); detailed route 0 violations after 72 minutes on 14 threads
   * - repair, on the route's extraction
     - setup -54.4 ps at SS and hold -10.9 ps at FF before it; 390 swaps on data nets and 11 on clock nets, 9 clock repeaters, 963 buffers and 431 hold buffers; 21,764 nets routed again, resistance-aware; 0 violations at the end of its detailed route (72 minutes)
   * - repair_fix, the routing ECO
     - 0 markers to route again
   * - tune
     - setup -126.4 ps at SS on the grid stage's extraction; 15 clock net drivers to SLVT, then +4.5 ps after 3,173 swaps in all; hold in func -9.3 ps at FF, -1.3 ps after 122 swaps; shift +5.8 ps
   * - final
     - setup +4.4 ps at SS and hold +13.5 ps on the finish stage's extraction

Own checks run by hand on the sign-off runs' parasitics: clock slew in the slice at most 55.1 ps at SS, 45.9 ps at TT and 43.1 ps at FF over 1,806 pins; at the top 12 of 8,053 pins over 60 ps at SS (worst ``u_request.ctl_fill_data[709]$_DFF_P_/CLK`` 63.0 ps, all on ``clknet_leaf_24_u_request.fill_clk``), at most 54.8 ps at TT and 55.0 ps at FF, in both modes (Clock net slew on every clock pin); clock trunk share of the slice 91.0% of 1,414.6 um on M5 and M6, of the top 93.8% of 5,132.2 um on M6 and M7 (both fail their 95% target); SLVT 10.0% of 11,471 slice cells and 5.8% of 70,387 top cells; channels 8.02 um. Flat timing passes: at SS setup +4 ps and hold +13 ps, at FF setup +190 ps and hold +0 ps (``u_fill.g_entry[1].data[493]`` scan input). ``make signoff`` then ran every own check and its bad input (``make -k own-checks own-checks-bad``, from 02:49 to 03:18) with the same figures as those run by hand, and also: scan shift passes at both levels, four-state simulation passes, the top's floorplan check passes, and the slice model gap is at most 2.8 ps (hold at SS, ``u_slice_0/rst_n``), 0 of 4,440 slice inputs over 5 ps; each bad input failed as it should. make ended with an error for the failing own checks (clock slew at the top at SS, and both clock trunk shares).

The build of commit 5f178a3
---------------------------

Not a build from an empty folder. The slice is that of the build of commit e8dc393 below (commit 3fba752), unchanged. The top's stages up to the detailed route and its extraction are those of the build of commit e8dc393, which commit 5f178a3 does not change; ``make gds-top`` on commit 5f178a3 then ran the repair stage (its route on 14 threads), the routing ECO, grid, extraction, threshold swap and finish stages in the build folder, from 15:23 to 17:04. Commit e3f3b6b was then built from the repair stage on in the same folder; its detailed route stopped (Top slew repair on the routed database, In the builds of commits e8dc393 and 5f178a3), commit abcda69 took it back, and the stages of commit 5f178a3, kept aside, were brought back into the build folder and touched in their order. ``signoff run signoff/vmem_top.toml -j 12`` was run by hand on that, and the top's own clock slew check, target checks and flat timing by their make targets on that run's parasitics. The slice's sign-off was not run again.

Tool lines of the top's sign-off run, the pending notes left out::

    FAIL  electrical   11 of 15 items passed, 480 s
            fail pending/slew/*/TT: nothing fails under the pending row vmem_top:electrical:slew/*/TT: remove the row
            fail pending/slew/*/FF: nothing fails under the pending row vmem_top:electrical:slew/*/FF: remove the row
            fail slew/func/SS: 39 pins over; worst place40345/A 0.1399 ns (at most 0.12), place40363/A 0.135 ns (at most 0.12)
            fail slew/shift/SS: 39 pins over; worst place40345/A 0.1399 ns (at most 0.12), place40363/A 0.135 ns (at most 0.12)
    OPEN  slack        39 of 42 items passed, 484 s
            fail setup/func/SS: -0.003676 ns (at least 0), u_slice_7/rd_data[167] to u_output.pixels[423]$_DFF_P_/D; 1 of 18888 endpoints miss, by 0.003676 ns in all
            fail hold/func/FF: -0.003744 ns (at least 0), u_fill.pin_data[948]$_DFF_P_/QN to u_fill.pin_data[942]$_DFF_P_/SI; 8 of 18882 endpoints miss, by 0.008146 ns in all
            fail hold/shift/FF: -0.003744 ns (at least 0), u_fill.pin_data[948]$_DFF_P_/QN to u_fill.pin_data[942]$_DFF_P_/SI; 8 of 18882 endpoints miss, by 0.008146 ns in all
    PASS  lvs          7 of 7 items passed, 974 s
    PASS  gatesim      24 of 24 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 1530 s
    PASS  routing      5 of 5 items passed, 1796 s
    FAIL  clocks       16 of 17 items passed, 2248 s
            fail pending/slew/*/TT: nothing fails under the pending row vmem_top:clocks:slew/*/TT: remove the row
    PASS  mutants      2 of 2 items passed, 2576 s
    PASS  drc          3 of 3 items passed, 3105 s
    SIGNOFF FAIL vmem_top (not signed off): 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults

The clocks check fails only on its pending row ``vmem_top:clocks:slew/*/TT``, under which nothing fails any more; the electrical check fails on data slew at SS and on its pending rows for TT and FF, under which nothing fails any more. Those three rows are taken out of signoff/pending. The run read 296.6 mW at TT (each slice counted with 33.07 mW), a static drop of 0.83% (5.8 mV), DRC with no judged marker on the 211 of 1,054 windows that the deck ran on, and 70,378 placed cells.

The top's stages:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Figure
   * - tree, route and detailed route
     - those of the build of commit e8dc393 below
   * - repair, on the route's extraction
     - 1,050 pins over the slew limit and 87 clock pins over 58 ps at some corner before it; 390 swaps on data nets and 11 on clock nets, 5 clock repeaters, 963 buffers and 428 hold buffers; 21,664 nets routed again, resistance-aware; 0 violations at the end of its detailed route (68 minutes)
   * - repair_fix, the routing ECO
     - 0 markers to route again
   * - tune
     - setup -131.7 ps at SS on the grid stage's extraction, +5.0 ps after 2,966 swaps; hold in func -14.6 ps at FF, -6.0 ps after 187 swaps; shift +5.5 ps
   * - final
     - setup -4.7 ps at SS and hold +12.9 ps on the finish stage's extraction

Own checks on the sign-off run's parasitics: clock slew at the top 8 of 8,045 pins over 60 ps at SS (worst ``clkbuf_leaf_33_u_fill.pin_clk/A`` 71.1 ps), 1 at TT (63.7 ps) and 1 at FF (60.5 ps), in both modes (Clock net slew on every clock pin); clock trunk share 93.9% of 5,143.9 um on M6 and M7 (fails its 95% target), SLVT 5.5% of 70,378 cells, channels 8.02 um; flat timing at SS setup +1 ps and hold +13 ps, at FF setup +188 ps and hold -4 ps (``u_fill.pin_data[948]`` to ``u_fill.pin_data[942]``). Scan shift, four-state, the slice hold gap and the bad inputs were not run on this build.

The build of commit e8dc393
---------------------------

Not a build from an empty folder. On a new machine, ``make -j 2 gds-slice views-slice`` built the slice of commit 1aa3b02 with the first form of commit a478e6a's changes; later trials of the slice ran in scratch folders (Clock net slew on every clock pin). The slice of commit 3fba752 was then built by ``make SLICE_BUILD=<scratch folder> gds-slice views-slice`` from its global placement on (the synthesized netlist and the stages before global placement are unchanged), and brought into the build folder with rsync. Commits 3fba752 and e8dc393 were made after those stages had run, on inputs of the same content, so the stages' outputs were touched in their order, and the slice views were written again in the build folder by ``make -j 3 views-slice``. The top was built by ``make gds-top`` from an empty top folder on commit e8dc393, from 06:45 to 10:16. ``signoff run signoff/vmem_top.toml -j 12`` was then run by hand, and the top's own clock slew check, its target checks and flat timing by hand and by their make targets on that run's parasitics. ``signoff run signoff/vmem_slice.toml -j 8`` was run by hand beside it, and the slice's own clock slew check by its make target on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed or open
   * - ``vmem_slice``
     - SIGNOFF PASS, 29 checks
     -
   * - ``vmem_top``
     - SIGNOFF FAIL, 27 checks pass
     - electrical (data slew at every corner), slack (setup at SS, hold at FF in both modes), clocks (register clock slew at TT)

Tool line::

    SIGNOFF PASS vmem_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice read setup +0.9 ps at SS and hold +5.1 ps at FF, 33.1 mW at TT, DRC with no judged marker on the 36 of 91 windows that the deck ran on, and gatesim 24 of 24. Its own clock slew check on the sign-off run's parasitics read at most 55.1 ps at SS (``rd_data[246]$_DFF_P_/CLK``), 45.9 ps at TT and 43.1 ps at FF over 1,806 clock pins in both modes, and its bad input (the SRAM clock gates as ICGx1) failed with 16 pins over.

The top's stages so far:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Figure
   * - tree
     - slice branch with a side buffer west and east; the slices' registers 111.1 ps after the top's register mean from the earliest tap; setup -6.3 ps and hold +0.8 ps on placement estimates
   * - route, global route and repair
     - setup -13.9 ps and hold +1.7 ps on global-route parasitics
   * - route, detailed route
     - 0 violations
   * - repair, on the route's extraction
     - 1,050 pins over the slew limit and 86 clock pins over 58 ps at some corner before it (worst ``clkbuf_leaf_33_u_fill.pin_clk/A`` at 77.4 ps; no slice branch pin among them); 390 swaps, 9 clock repeaters, 61 pins over the slew limit after it with the new nets unestimated; 22,274 nets routed again, 0 violations at the end of its detailed route
   * - repair_fix, the routing ECO
     - 0 markers to route again
   * - tune
     - setup -150.0 ps at SS on the grid stage's extraction, -13.2 ps after 3,566 swaps; hold in func -18.3 ps at FF, -15.6 ps after 466 swaps; none in shift
   * - final
     - setup -13.2 ps (TNS -21.0 ps) at SS on the finish stage's extraction

Tool lines of the top's sign-off run, the pending notes left out::

    FAIL  electrical   7 of 13 items passed, 556 s
            fail slew/func/TT: 9 pins over; worst u_slice_3/fill_data[72] 0.149 ns (at most 0.12), wire50770/A 0.1437 ns (at most 0.12)
            fail slew/func/FF: 13 pins over; worst u_slice_3/fill_data[72] 0.1431 ns (at most 0.12), wire50770/A 0.1381 ns (at most 0.12)
            fail slew/func/SS: 62 pins over; worst u_slice_3/fill_data[72] 0.1607 ns (at most 0.12), wire50770/A 0.1556 ns (at most 0.12)
    FAIL  slack        39 of 42 items passed, 564 s
            fail setup/func/SS: -0.008525 ns (at least 0), u_slice_0/rd_data[8] to u_output.g_lane[24].choice[24]$_DFF_P_/D; 1 of 18888 endpoints miss, by 0.008525 ns in all
            fail hold/func/FF: -0.01036 ns (at least 0), fill_data[525] to u_fill.pin_data[525]$_DFF_P_/D; 85 of 18882 endpoints miss, by 0.3268 ns in all
            fail hold/shift/FF: -0.01036 ns (at least 0), fill_data[525] to u_fill.pin_data[525]$_DFF_P_/D; 85 of 18882 endpoints miss, by 0.3268 ns in all
    FAIL  clocks       14 of 16 items passed, 2549 s
            fail slew/func/TT: 72.432 ps (at most 60), u_request.ctl_fill_data[682]$_DFF_P_/CLK; 13 of 7223 pins over
    PASS  routing      5 of 5 items passed, 2025 s
    PASS  gatesim      24 of 24 items passed, 1629 s
    PASS  mutants      2 of 2 items passed, 2689 s

The shift mode's slew and clocks items read as func's. Every other check passed, drc on the 211 of 1,054 windows that its deck ran on (3,369 s). Verdict line::

    SIGNOFF FAIL vmem_top (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The power check read 296.8 mW at TT. The pending rows for the new misses were written after the run, so the run itself reads them as failures.

Own checks on this build: clock slew (Clock net slew on every clock pin) fails at the top at every corner and passes in the slice; the targets pass but for the clock trunk shares (slice 91.0% of 1,414.6 um on M5 and M6, top 91.6% of 5,188.8 um on M6 and M7, against 95%) with SLVT at 10.0% and 6.4%; flat timing fails with setup -6 ps at SS (read data out of the slices into ``u_output``) and hold -10 ps at FF (the ``fill_data`` paths), with hold +12 ps at SS and setup +194 ps at FF. Scan shift, four-state simulation, the floorplan check and the slice model gap were not run on this build.

The run of commit ff20a2a
-------------------------

``make -j 2 signoff SIGNOFF_JOBS=10`` was started at 01:41 on a fresh clone of commit a4516f7 with an empty build folder: the first build with the repair stage's clock step of commit 60b59b1, the returned mask of commit 1fc70db (the same slice netlist at 64 lanes) and the bench of commits 1fc70db and a4516f7. The slice was built to GDS and its views written, and its sign-off passed at 02:07 beside the top's flow. The top's route stage and its detailed route ran without a marker. The slew repair's detailed route ended its 30 passes with one marker::

    violation type: Metal Spacing
            srcs: net:net42575 net:VSS
            bbox = (6.2850, 187.9030) - (6.3000, 187.9370) on Layer M3

make went on through the grid, swap and finish stages. Sign-off's timing checks alone (``--only parasitics,slack,clocks,electrical,corners``) on that final database read hold and clock slew met at every corner and mode, and data slew over only at SS; commit ff20a2a removes the three pending rows that no longer cover a miss and narrows the slew row to SS. The marker would fail sign-off's routing check, so commit 9953d2f adds a routing ECO stage, ``repair_fix``, to the default path: fix.tcl, the clean-up of the parked hold ECO, routes again the marker's net and every net on a cell within 2 um of it (230 nets on 120 cells) on the repair stage's database. make was stopped, the clone brought to commit 9953d2f and then ff20a2a, and ``make -j 2 signoff SIGNOFF_JOBS=10`` started again at 03:58 in the same build folder; make ran the slice's sign-off again, with the same verdict, and redid the top from the new stage on. The ECO's database from make and from a run of the same script on a copy of the repair database in a scratch folder, both on 14 threads, were equal byte for byte.

Once the top's final database was written (04:18), make was stopped, ``signoff run signoff/vmem_top.toml -j 10`` was started by hand at 04:24, ``make views clock-wires`` beside it, and the project's own checks by their make target (``make -k own-checks own-checks-bad`` with the variables that ``make signoff`` passes) once the run's parasitics were written. Both levels read ``lock`` as not applicable in the clone, whose folder has no locked limits beside it; ``signoff run --only lock`` in the working checkout passes at both levels.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed or open
   * - ``vmem_slice``
     - SIGNOFF PASS, 28 checks
     -
   * - ``vmem_top``
     - SIGNOFF OPEN, 28 checks pass
     - electrical open (data slew at SS, 12 pins)

Tool lines, with the pending row's notes after each open item left out::

    SIGNOFF PASS vmem_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    OPEN  electrical   11 of 13 items passed, 318 s
            fail slew/func/SS: 12 pins over; worst _60146_/B 0.1302 ns (at most 0.12), _64077_/A 0.1301 ns (at most 0.12)
            fail slew/shift/SS: 12 pins over; worst _60146_/B 0.1302 ns (at most 0.12), _64077_/A 0.1301 ns (at most 0.12)
    PASS  slack        42 of 42 items passed, 319 s
    PASS  routing      5 of 5 items passed, 1014 s
    PASS  clocks       16 of 16 items passed, 1299 s
    PASS  drc          3 of 3 items passed, 1677 s
    SIGNOFF OPEN vmem_top (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The slice read setup +1.8 ps at SS and hold +1.5 ps at FF, 11,490 placed cells, a static drop of 0.86% and 33.0 mW at TT, the figures of the run of commit a4a8a40. Its rtl check proves the final slice netlist equal to the RTL with the new returned mask (481 of 481 outputs, 1,350 of 1,350 register next states), and its synthesized netlist equals that of commit 5aa4497 once the ``src`` attributes are left out (The 32-lane build's parity flag).

.. list-table::
   :header-rows: 1

   * - Top stage
     - Figure
   * - route, global route and repair
     - 142 nets repaired for slew (256 buffers), 526 hold buffers, setup +0.2 ps and hold +1.9 ps on global-route parasitics, no overflow
   * - route, detailed route
     - 0 violations, 32 minutes on 14 threads
   * - repair (Top slew repair on the routed database)
     - 397 swaps; clock step: one leaf buffer for 10 registers of ``clknet_4_15_0_clk_regs``, with the one register beyond 20 um of their centre left on its net; 899 slew buffers in 500 nets, 96 hold buffers, 9 more buffers in 7 nets on the second slew pass, 17,089 nets routed again; its route 37 minutes on 14 threads, one marker after 30 passes
   * - repair_fix, the routing ECO
     - 230 nets routed again, 0 markers, 17 minutes on 14 threads
   * - tune, setup step
     - -143.0 ps at SS on the grid stage's extraction, +2.5 ps after 2,124 swaps to SLVT
   * - tune, hold steps
     - -7.2 ps at FF in func, +2.6 ps after 92 swaps; none in shift

The top's sign-off passed every check but electrical: setup +3.7 ps at SS and hold +1.4 ps at FF (func; +2.3 ps in shift), clock slew at most 49.9 ps, gatesim 24 of 24, mutants, LVS, DRC with no marker on the 211 of 1,054 windows that the deck ran on, a static drop of 0.83% on the worse rail (VSS, 5.8 mV), 296.4 mW at TT (an estimate, on the SRAM's typical-only view), no router marker, and record within 2% of runs/signoff.csv. 12 data pins stay over the slew limit at SS, in both modes, worst ``_60146_/B`` at 130.2 ps; TT and FF pass.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, slice and top
     - pass, every chain (nine at the top, each of chains 0 to 7 through its slice's netlist)
   * - four-state simulation
     - pass
   * - targets, slice
     - fail: clock trunk on M5 and M6 90.6% of 1,412.7 um (M2 28.6, M3 38.0, M4 66.8 um), against 95%; SLVT 9.9%
   * - targets, top
     - pass: clock trunk on M6 and M7 95.3% of 4,992.1 um (M2 24.7, M3 41.6, M4 84.2, M5 83.4 um); SLVT 4.3%, channels 8.02 um
   * - floorplan, top
     - pass
   * - flat timing
     - pass: at SS setup +4 ps and hold +14 ps, at FF setup +197 ps and hold +1 ps
   * - slice model gap
     - pass: 4,440 slice inputs at SS and FF, the views read none more than 2.3 ps better than flat timing (hold at SS, ``u_slice_0/fill_data[232]``)
   * - bad inputs
     - each of the four failed on its bad input as it should

The run of commit a4a8a40
-------------------------

``make -j 2 signoff SIGNOFF_JOBS=10`` was started at 13:24 on a fresh clone of commit 3ad046d with an empty build folder, the first clean build with the slew repair stage in the default path, the slice's route without the tree's double-spacing rule (commit 4f39f06) and the slice views that time the exchange inputs early and late (commit e1a15cc). The slice was built to GDS and its views written, and its sign-off passed beside the top's flow. At 14:23 the top's global route stopped::

    [INFO GRT-0102] Start extra iteration 9/10
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_fill.pin_clk
    [INFO GRT-0102] Start extra iteration 1/10
    [ERROR GRT-0183] Net net34240: heap underflow during 3D maze routing.

``net34240`` is a signal net from a repeater into ``u_slice_2/ctl_x[2]``, without a non-default rule; the router had dropped the rule of a tree root by itself just before. Two global routes of the build's tree stage in scratch folders (7 threads each) went past that point: with the rule taken off that root alone, the overflow was gone after four extra iterations; with it taken off all 33 root nets, after two. Commit a4a8a40 takes the second into the route stage, as the slice's route stage already does. The clone was brought to that commit and ``make -j 2 signoff SIGNOFF_JOBS=10`` started again at 14:47 in the same build folder; make redid the top from the route stage on, and the slice's sign-off again, with the same verdict.

Once the top's views and clock wire-length reports were written, make had started the top's ``signoff run``. A ``signoff run signoff/vmem_top.toml -j 8`` had been started by hand on the same databases ten minutes before, to fit the session, so make was stopped there, and the project's own checks were run by their make target (``make -k own-checks own-checks-bad`` with the variables that ``make signoff`` passes) against that run's parasitics. Both levels read ``lock`` as not applicable in the clone, whose folder has no locked limits beside it; ``signoff run --only lock`` in the working checkout passes at both levels.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed or open
   * - ``vmem_slice``
     - SIGNOFF PASS, 28 checks
     -
   * - ``vmem_top``
     - SIGNOFF FAIL
     - slack (hold at FF and TT), clocks open (clock slew at TT), electrical open (slew); drc still running when this was written

Tool lines, with the pending rows' notes after each failing item left out::

    SIGNOFF PASS vmem_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  slack        38 of 42 items passed, 720 s
            fail hold/func/FF: -0.020912 ns (at least 0), u_output.slice_odd$_DFF_P_/QN to u_output.stage_info[21]$_DFF_P_/SI; 2 of 18882 endpoints miss
    OPEN  clocks       14 of 16 items passed, 2437 s
            fail slew/func/TT: 76.85 ps (at most 60), u_output.stage_info[21]$_DFF_P_/CLK; 1 of 7223 pins over
    OPEN  electrical   7 of 13 items passed, 711 s
            fail slew/func/SS: 21 pins over; worst _60146_/B 0.1325 ns (at most 0.12)

The slice read setup +1.8 ps at SS and hold +1.5 ps at FF (+2.7 and +2.1 ps in the release run), 11,490 placed cells, a static drop of 0.86% and 33.0 mW at TT.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Figure
   * - route, global route and repair
     - 142 nets repaired for slew (256 buffers), 526 hold buffers, setup +0.2 ps and hold +1.9 ps on global-route parasitics, no overflow
   * - route, detailed route
     - 0 violations after 8 passes, 63 minutes on 14 threads; clock trunk 95.5% of 4,989.1 um on M6 and M7 (own check's count, on this database)
   * - repair (Top slew repair on the routed database)
     - 397 swaps, 1 clock leaf buffer, 899 slew buffers in 500 nets, 96 hold buffers, 17,102 nets routed again; its route 0 violations in one session, 74 minutes on 14 threads
   * - tune, setup step
     - -142.2 ps at SS on the grid stage's extraction, +4.8 ps after 2,210 swaps to SLVT (56 of them slew drivers)
   * - tune, hold steps
     - -38.0 ps at FF in func, -27.2 ps after 89 swaps, 2 endpoints left; none in shift

The top's sign-off passed size, placement, design, structure, grid, equiv, crossings, macros, coverage, bench, parasitics, corners, lvs, power, rtl, ir, gatesim (24 of 24), routing, constrained, exceptions, sdc and mutants. Setup passes at every corner. Hold misses by 20.9 ps at FF on two endpoints and by 4.7 ps at TT on one, all at the scan input of ``u_output.stage_info[21]``, and the same register's clock pin reads 76.9 ps of slew at TT: the repair stage's clock step put it on a new leaf buffer 44 um away (Top slew repair on the routed database). Commit 60b59b1 changes that step; it has not been routed. 21 data pins stay over the slew limit at SS (272 in the release run), worst ``_60146_/B`` at 132.5 ps, 2 at TT and 4 at FF. The static drop, read from the run's voltage files, is 0.83% on the worse rail (VSS, 5.8 mV). The drc check was still running when this record was written (141 of its 211 windows done at 19:03), so the run's final verdict line and its figures file are not recorded here.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, slice and top
     - pass, every chain (nine at the top, each of chains 0 to 7 through its slice's netlist)
   * - four-state simulation
     - pass
   * - targets, slice
     - fail: clock trunk on M5 and M6 90.6% of 1,412.7 um (M2 28.6, M3 38.0, M4 66.8 um), against 95%; SLVT 9.9%
   * - targets, top
     - fail: clock trunk on M6 and M7 94.9% of 5,068.9 um (M2 39.8, M3 41.2, M4 87.7, M5 90.7 um), against 95%; SLVT 4.4%, channels 8.02 um
   * - floorplan, top
     - pass
   * - flat timing
     - fail at FF: hold -21 ps at ``u_output.stage_info[21]$_DFF_P_/SI`` (the top's own miss, as sign-off reads it), access bundle into the slices +2 ps, exchange links at least +78 ps of hold and +527 ps of setup; at SS passes: setup +6 ps (read data out of the slices +8 ps), hold +10 ps, exchange links at least +180 ps of setup
   * - slice model gap
     - pass: 4,440 slice inputs at SS and FF, the views read none more than 2.4 ps better than flat timing (hold at SS, ``u_slice_0/fill_data[229]``; setup at most 1.7 ps), the exchange inputs included
   * - bad inputs
     - each of the four failed on its bad input as it should: scan shift with a clock gate's test enable tied low, four-state with an output register that rst_n does not clear, flat timing at a 600 ps clock, and check_targets on a slice of SLVT cells


The release run of commit 4d145c2
---------------------------------

``make -j 2 signoff SIGNOFF_JOBS=10`` was run on a fresh clone of commit 4d145c2 with an empty build folder. It built both levels from synthesis to GDS, the views, the clock wire-length reports, ran ``signoff run`` on both levels, and then ran the project's own checks. The slice's sign-off ran beside the top's flow. The run took from 23:04 to about 02:35 on this machine, and the top's detailed route took 58 minutes on 14 threads. An earlier start on commit 569dcc0 stopped at once, because make had no rule for the final netlist that the view rules read. Commit 17ef7e4 fixed that before this run.

The commit differs from the databases of the incremental build in one input. Its slice views carry the slice's derates and time their input checks as tables (Slice timing model). The top was therefore placed, repaired and routed against views that read hold at the slice inputs as flat timing does. The slice came out the same as before, and its sign-off figures equal those recorded.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed or open
   * - ``vmem_slice``
     - SIGNOFF PASS, 29 checks
     -
   * - ``vmem_top``
     - SIGNOFF FAIL, 27 checks pass
     - gatesim (a testbench fault, below), clocks (clock slew at TT), electrical open (slew)

::

    SIGNOFF PASS vmem_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL vmem_top (not signed off): 27 passed; failed: gatesim, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's stages on this commit:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - route, global route and repair
     - 226 nets repaired for slew (428 buffers), 415 hold buffers, setup -10.8 ps and hold +2.2 ps on global-route parasitics
   * - route, detailed route
     - 0 violations after 9 passes, 0 router markers
   * - tune, setup step
     - -53.0 ps at SS on the grid stage's extraction, +5.1 ps after 2,891 swaps to SLVT (389 of them slew drivers)
   * - tune, hold steps
     - -7.5 ps at FF in func, +2.9 ps after 99 swaps; +3.1 ps in shift with none
   * - finish
     - 95.1% of 3,487.5 um of trunk wire on M6 and M7 by the finish stage's count

Sign-off of the top read setup +5.1 ps at SS, hold +2.9 ps at FF in both modes, 296.0 mW at TT (an estimate, on the SRAM's typical-only view), a static drop of 0.83% on the worse rail, DRC passing on 211 of 1,054 windows, and LVS passing. The record check passed, so every main figure lies within 2% of runs/signoff.csv.

Failures
~~~~~~~~

Gate-level simulation of the final netlist failed in 8 of 24 runs, each from the first random start::

    fail final/test=shapes,seed=1: fails from seed1: BENCH FAIL cycle 25 (23218): apb_rdata changed from 0x568962ec to
    0x00000000 without apb_ready, 0 pclk edges after presetn fell

From that start the APB reset synchronizers powered up holding the APB logic in reset, so ``apb_rdata`` was cleared at a ``pclk`` edge before ``presetn`` fell, and the testbench judged the output before reset had acted. The design is not at fault. Commit ecc3c90 makes the testbench judge ``apb_rdata`` and ``apb_slverr`` only once the first reset has cleared them. With that change, ``signoff run --only bench,gatesim`` on this run's databases passes 16 bench runs and all 24 gate-level runs, and ``--only bench,coverage,mutants,gatesim`` on the incremental build's final top passes all four checks.

The clock slew check failed at TT alone, 70.2 ps against 60 ps on 10 clock pins, worst at ``u_output.stage_info[4]$_DFF_P_/CLK``. The incremental build's clock tree read 59.3 ps. No fix was tried in this session.

Slew on data pins stays open, with 272 pins over 120 ps at SS (worst ``output42915/A`` at 158.5 ps), 11 at TT and 23 at FF.

Own checks
~~~~~~~~~~

The run's own checks stopped after the first failure (the slice's clock trunk share), because the Makefile called them without ``-k``; commit 651ce61 fixes that. The checks it left out were then run by their make targets on the same databases, from a clone of commit ecc3c90, whose check scripts are the same.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, slice and top
     - pass, every chain (nine at the top, each of chains 0 to 7 through its slice's netlist)
   * - four-state simulation
     - pass
   * - targets, slice
     - fail: clock trunk on M5 and M6 87.2% of 1,421.5 um (M2 35.5, M3 50.5, M4 95.3 um), against 95%; SLVT 9.9%
   * - targets, top
     - fail: clock trunk on M6 and M7 93.6% of 4,955.0 um (M2 38.8, M3 44.8, M4 115.8, M5 115.9 um), against 95%; SLVT 5.0%, channels 8.02 um
   * - floorplan, top
     - pass
   * - flat timing
     - pass: at SS setup +5 ps and hold +15 ps, read data out of the slices +21 ps; at FF hold +3 ps on the access bundle into the slices; exchange links at least +188 ps of setup at SS and +79 ps of hold at FF
   * - slice model gap
     - fail on the 1,792 exchange inputs: hold up to 35.8 ps better than flat at SS (``u_slice_0/xin_data[195]``) and 18.6 ps at FF, setup up to 7.8 ps at FF on 30 of them; every input driven by the top within 5 ps
   * - bad inputs
     - each check fails on its bad input as it should

Not run
~~~~~~~

The slice model gap (``make slice-hold-gap``) joined the own checks after this commit and was run separately, as above. The full sign-off of the top was not run again with the corrected testbench; only bench and gatesim were. The layout pictures in runs/ come from ``make pictures`` on this run's databases.
