Runs
====

One row for each run that decided something. Timing is at SS with the sign-off derates. Each record named in the last column gives the tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - 23f39b3
     - vmem_slice
     - synthesis
     -
     -
     -
     -
     -
     - 3,940
     - 7,473
     - first_synthesis.rst
   * - 23f39b3
     - vmem_top
     - synthesis, 64 and 32 lanes
     -
     -
     -
     -
     -
     - 5,819 / 4,937
     - 49,757 / 41,864
     - first_synthesis.rst
   * - 23f39b3
     - vmem_slice
     - placement, 72 um wide
     - +0.8
     - 0
     - +29, ideal clocks
     -
     -
     - 7,736 core
     - 11,143 with taps
     - slice_place.rst
   * - a99c135
     - vmem_slice
     - placement, 66 um wide
     - +5.1
     - 0
     - +30.6, ideal clocks
     -
     -
     - 7,730 core
     - 11,224 with taps
     - slice_place.rst
   * - c84615c with the top stages of 0b8c219
     - vmem_top
     - placement and trial global route, 72 um slices
     - -4,168.8 (``clk`` -0.9)
     - -8,338.4
     - not read
     - 0
     -
     - 71,900
     - 66,625 and taps
     - top_place.rst
   * - 0b8c219
     - vmem_top
     - placement and trial global route, 66 um slices
     - +1.5 placed, -7.0 global route
     - 0, -12.3 global route
     - +32.8, ideal clocks
     - 0
     -
     - 71,664
     - 64,392 and 11,610 taps
     - top_place.rst
   * - 7fb34aa (scripts of that commit, placement of a99c135)
     - vmem_slice
     - routed, GDS, sign-off run
     - -10.2
     - -16.8
     - +1.5 (FF)
     - 0
     - 0
     - 7,730 core
     - 11,334
     - slice_route.rst
   * - 7fb34aa
     - vmem_slice
     - routed, GDS, sign-off run
     - -0.1
     - -0.1
     - -0.4 (FF)
     - 0
     - 0
     - 7,730 core
     - 11,899
     - slice_route.rst
   * - 3d0f940
     - vmem_slice
     - routed, GDS, sign-off run
     - -26.7
     - -93.2
     - +7.9 (FF)
     - 0
     - 0
     - 7,729 core, 1,498 cells
     - 11,899
     - slice_route.rst
   * - 4648600
     - vmem_slice
     - routed, GDS, sign-off run
     - -4.8
     - -4.8
     - -5.1 (FF)
     - 0
     - 0
     - 7,729 core
     - 11,473
     - slice_route.rst
   * - 0c09288 (ECO stage on the routed database of 4648600)
     - vmem_slice
     - timing ECO, GDS, views, sign-off run
     - +2.7
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 7,729 core
     - 11,473
     - slice_eco.rst
   * - 8a2cee7 (slice views of 0c09288)
     - vmem_top
     - placement
     - +10.7
     - 0
     - ideal clocks
     -
     -
     -
     -
     - top_route.rst
   * - cc50e2d
     - vmem_top
     - clock tree, global route with repair, detailed route unfinished
     - -1.7
     - -1.7
     - +1.9 (FF)
     - 0
     - 68,084 after the first pass
     -
     -
     - top_route.rst
   * - 2cd3de3 (rebuilt from a clean build folder)
     - vmem_top
     - global route, detailed route with no router marker
     - -4.6 global route
     - -4.6
     - +1.7 (FF)
     - 0
     - 0 router markers
     - 72,314 with slices
     -
     - top_route.rst
   * - c2ccc4e (route of 2cd3de3, finish without ECO)
     - vmem_top
     - GDS, sign-off run: 21 checks pass, 9 fail
     - -55.7
     - -2,280
     - -4.4 (FF)
     - 0
     - 0 judged (deck on 211 of 1,054 windows)
     - 72,314 with slices
     - 49,742 synthesized
     - top_route.rst
   * - c2ccc4e to e92fc19
     - vmem_top
     - hold ECO, four versions stopped in detailed routing
     -
     -
     -
     -
     - 3,477,360 and 625,477 in the first pass
     -
     -
     - top_route.rst
   * - 929ca4e (route of 2cd3de3)
     - vmem_top
     - hold ECO, fifth version, to the end of its detailed route; not used
     - -1,201.8 (finish stage's own extraction)
     - -10,906.9
     - +6.2 (SS)
     - 0
     - 7 router markers after 30 passes
     - 72,591 with slices
     -
     - top_route.rst
   * - 5ee13b2 (route of 2cd3de3, grid stage, finish)
     - vmem_top
     - wider M8 and M9 mesh, GDS, sign-off run
     - -56.7
     - -2,440
     - -4.0 (FF)
     - 0
     - 0 router markers
     - 72,314 with slices
     - 49,742 synthesized
     - top_route.rst
   * - 569dcc0 (route of 2cd3de3, grid stage of 5ee13b2)
     - vmem_top
     - parasitic correlation, global route against extraction, no flow change
     - +1.8 estimate against -56.7 extracted on the worst read path
     -
     -
     - 0
     -
     -
     -
     - parasitic_correlation.rst
   * - ad6a7aa (route of 2cd3de3, grid stage of 5ee13b2)
     - vmem_top
     - threshold swap stage, first version, finish, full sign-off run
     - -4.0
     - -22.7
     - +3.0 (FF)
     - 0
     - 0 router markers
     - 72,314 with slices
     -
     - top_tune.rst
   * - 63893fc (same route and grid)
     - vmem_top
     - threshold swap stage, second version, finish, sign-off slack and electrical
     - +5.6
     - 0
     - +2.3 (FF)
     - 0
     - 0 router markers
     - 72,314 with slices
     -
     - top_tune.rst
   * - ee13f4f
     - vmem_slice
     - timing model with derated input checks, written to a scratch folder and measured on the top's grid stage
     -
     -
     -
     -
     -
     -
     -
     - slice_model.rst
   * - 6f1c30e (same route and grid; pending list of 2a13b32)
     - vmem_top
     - threshold swap stage, finish, full sign-off run: SIGNOFF OPEN, 29 checks pass, electrical open
     - +5.6
     - 0
     - +2.3 (FF)
     - 0
     - 0 router markers
     - 72,314 with slices
     -
     - top_tune.rst
   * - 4d145c2, clean build folder
     - vmem_slice
     - make signoff: GDS, views, sign-off SIGNOFF PASS (29 checks)
     - +2.7
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 7,930 die
     - 11,473 placed
     - clean_signoff.rst
   * - 4d145c2, clean build folder
     - vmem_top
     - make signoff: GDS, swap stage, views, sign-off SIGNOFF FAIL (27 checks pass; gatesim on a testbench fault, clock slew at TT; slew open)
     - +5.1
     - 0
     - +2.9 (FF)
     - 0
     - 0 router markers
     - 100,919 die
     - 69,012 placed
     - clean_signoff.rst
   * - e1a15cc (scratch views on the 4d145c2 clean build)
     - vmem_slice
     - views with the exchange inputs timed early and late and fresh parasitics; make slice-hold-gap rules on the clean build's flat runs, and a top sign-off slack run against the new views
     - +5.4 (top)
     - 0
     - +2.9 (FF, top)
     -
     -
     -
     -
     - slice_model.rst
   * - 4f39f06 (scratch route of the 4d145c2 tree stage)
     - vmem_slice
     - route stage without the tree's double-spacing rule: global and detailed route, 2 threads
     - -5.0 (global route, before repair)
     -
     - -8.4 (global route, before repair)
     - 0
     - 0 router markers
     -
     -
     - clock_trunk.rst
   * - 586fe3d, runs 3 to 5 (scratch, on the 4d145c2 route stage)
     - vmem_top
     - slew repair on the routed top: 412 swaps, 6 clock leaf buffers, 887 buffers in 535 nets, 16,757 nets routed again; detailed route stopped with DRT-1231 twice, then a retry in the same session ended at 3,190 markers
     - -87.1 (extraction, new nets unestimated)
     -
     - -20.6
     - 0
     - 3,190 router markers
     -
     -
     - top_repair.rst
   * - 6fcdf01 with REPAIR_ROUTE_CELLS, run 7 (scratch, on the 4d145c2 route stage)
     - vmem_top
     - slew repair on the routed top, detailed route in one session, grid, swaps and finish; signoff run --only slack,electrical,clocks: slew 58 pins at SS, clock slew 62.3 ps at TT
     - -18.2
     -
     - -11.1 (FF)
     - 0
     - 0 router markers
     -
     -
     - top_repair.rst
   * - dbc0293 with the repair settings of 3ad046d but its hold repair, run 8 (scratch, on the 4d145c2 route stage)
     - vmem_top
     - as run 7, with a 64 ps clock threshold and no BUFx2 to BUFx4: slew 27 pins at SS (worst 142.2 ps), clock slew passes
     - +5.7
     - 0
     - -1.0 (FF, one endpoint)
     - 0
     - 0 router markers
     -
     -
     - top_repair.rst
   * - 3ad046d, clean build folder, continued on a4a8a40 from the top's route stage
     - vmem_slice
     - make signoff: GDS, views, sign-off SIGNOFF PASS (28 checks; lock not applicable in the clone)
     - +1.8
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 7,930 die
     - 11,490 placed
     - clean_signoff.rst
   * - a4a8a40, clean build folder (started on 3ad046d)
     - vmem_top
     - make signoff to views and clock wires, then signoff run by hand: slack fails (hold -20.9 ps at FF), clocks open (76.9 ps at TT, 1 pin), electrical open (21 pins at SS); drc not ended when recorded
     - passes
     - 0
     - -20.9 (FF)
     - 0
     - 0 router markers
     - 100,919 die
     - 69,864 placed
     - clean_signoff.rst
   * - 1fc70db
     - vmem_slice and vmem_top
     - synthesis at 64 and 32 lanes with the returned mask that follows the lane count; the slice at 64 lanes equal to commit 5aa4497's netlist apart from src attributes; bench's twelve runs at 32 lanes pass
     -
     -
     -
     -
     -
     -
     - slice 7,473 / 7,409, top 49,750 / 42,015
     - lanes32.rst
   * - ff20a2a, clean build folder (started on a4516f7)
     - vmem_slice
     - make signoff: GDS, views, sign-off SIGNOFF PASS (28 checks; lock not applicable in the clone)
     - +1.8
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 7,930 die
     - 11,490 placed
     - clean_signoff.rst
   * - a4516f7, clean build folder
     - vmem_top
     - make signoff to GDS; the slew repair's route ended with 1 router marker; timing checks alone on that database: hold and clock slew met, 12 slew pins at SS
     - passes
     - 0
     - passes
     - 0
     - 1 router marker
     - 100,919 die
     - 69,864 placed
     - clean_signoff.rst
   * - ff20a2a, clean build folder (started on a4516f7)
     - vmem_top
     - make signoff from the routing ECO stage (commit 9953d2f) to GDS, then signoff run by hand: SIGNOFF OPEN, 28 checks pass, electrical open (12 slew pins at SS)
     - +3.7
     - 0
     - +1.4 (FF)
     - 0
     - 0 router markers; DRC 0 (deck on 211 of 1,054 windows)
     - 100,919 die
     - 69,864 placed
     - clean_signoff.rst
   * - a478e6a, scratch folder
     - vmem_slice
     - the ECO stage extracted and then saved; sign-off's routing check found 10,503 faults, and its sdc check failed the BUFx12f driver on clk
     -
     -
     -
     - 0
     - 10,503 routing faults
     - 7,930 die
     -
     - clock_path_slew.rst
   * - 3fba752, scratch folder, brought into the build folder
     - vmem_slice
     - make from global placement to GDS and views, sign-off by hand: SIGNOFF PASS (29 checks); clock pins at most 55.1 ps at SS
     - +0.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 7,930 die
     - 11,471 placed
     - clean_signoff.rst
   * - e8dc393, empty top folder
     - vmem_top
     - make gds-top, sign-off by hand: SIGNOFF FAIL, 27 checks pass, electrical, slack and clocks fail; clock pins up to 72.4 ps at TT (own check)
     - -8.5
     - -8.5
     - -10.4 (FF)
     - 0
     - 0 router markers
     - 100,919 die
     - 70,434 placed
     - clean_signoff.rst
   * - 5f178a3, top's build folder from the repair stage on (route of commit e8dc393)
     - vmem_top
     - make gds-top from the repair stage, sign-off by hand: SIGNOFF FAIL, 27 checks pass, electrical (data slew at SS) and slack fail, clocks only on its pending row; clock pins up to 71.1 ps at SS, 63.7 ps at TT (own check)
     - -3.7
     - -3.7
     - -3.7 (FF)
     - 0
     - 0 router markers
     - 100,919 die
     - 70,378 placed
     - clean_signoff.rst
   * - e3f3b6b, top's build folder from the repair stage on (route of commit e8dc393)
     - vmem_top
     - repair stage's detailed route stopped with DRT-1231 after about 89 minutes; stopped there, commit taken back by abcda69
     -
     -
     -
     -
     -
     -
     -
     - top_repair.rst
   * - 979cebd, empty build folder
     - vmem_slice
     - make -j 2 signoff: SIGNOFF PASS, 29 checks
     - +0.9
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 7,930 die
     - 11,471 placed
     - clean_signoff.rst
   * - 979cebd, empty build folder
     - vmem_top
     - make -j 2 signoff: SIGNOFF FAIL, 28 checks pass, electrical open (data slew at SS), slack only on its two pending rows; clock pins within 55.0 ps at TT and FF, up to 63.0 ps at SS (own check)
     - +4.5
     - 0
     - +0.2 (FF)
     - 0
     - 0 router markers
     - 100,919 die
     - 70,387 placed
     - clean_signoff.rst
