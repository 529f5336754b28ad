# Hendaye-VMEM

Hendaye-VMEM is the 2D vector memory of a vision DSP. It holds two tiles of 128 x 128 16-bit pixels in 64 SRAM banks and returns any 64-pixel row, 64-pixel column or 8 x 8 block at any pixel origin, one access per cycle, nine cycles after the request. The top level `vmem_top` contains eight hardened slices `vmem_slice` of eight banks each. It is built on ASAP7 for 1.1 GHz (909 ps) at the SS corner.

![top after detailed routing: eight slices in two rows about the band of top logic, with the fill pins on the west edge and the read pins on the east](runs/vmem_top_route.png)

The top after its detailed route stage, in the build of commit e8dc393, whose route the build of commit 5f178a3 takes over (`make pictures`, which draws the other pictures in runs/ from the same build).

The design is **not signed off**. Release 1.0 is tagged `v1.0`; its figures are those of the release run of commit 4d145c2 (runs/clean_signoff.rst, The release run of commit 4d145c2). Since then every clock pin is held to the 60 ps clock net limit, which sign-off's electrical check does not report for clock pins: the project's own check (`make clock-slew-slice clock-slew-top`) reads every pin of the clock network in both modes at SS, TT and FF (runs/clock_path_slew.rst). The figures below come from the build of commits 3fba752 (slice) and 5f178a3 (top) (runs/clean_signoff.rst, The build of commit 5f178a3): the slice built by make from placement in a scratch folder and brought into the build folder; the top built by `make gds-top` from an empty top folder on commit e8dc393, then from the repair stage on by `make gds-top` on commit 5f178a3, which changes only that stage; and `signoff run` and the own checks run by hand on the final databases. The slice passes sign-off (SIGNOFF PASS, 29 checks), and its clock pins read at most 55.1 ps at SS. At the top, every register clock pin, the slice clock branch and the clock ports meet the clock limit at every corner, and sign-off's clocks check finds no register clock pin over it (it failed only on its pending row, now taken out); eight clock pins above the leaf buffers stay over it at SS (worst 71.1 ps), and one of them at TT (63.7 ps) and at FF (60.5 ps). The top's sign-off fails on setup (-3.7 ps at SS, one endpoint), hold (-3.7 ps at FF, 8 scan endpoints) and data slew at SS (39 pins). What is open is listed in signoff/pending and below. The commits after 5f178a3 change only records and documents, apart from commit e3f3b6b, whose build stopped in the repair stage's detailed route and which commit abcda69 takes back.

## Targets and results

Figures come from the build of commits 3fba752 and 5f178a3 unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read latency | 9 cycles, no stalls | 9 cycles | bench test=workload |
| Access rate, work offered every cycle | 99.9 per 100 cycles or more | 100.01, counted as requests offered plus beats taken in a 10,000-cycle window, so beats taken but not yet written at its end count too | bench test=workload |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice sign-off |
| Slice setup at SS, hold at FF | 0 ps or better | +0.9 ps, +5.1 ps | slice sign-off |
| Slice slew, capacitance, fanout | 120 ps data, 60 ps clock | met | slice sign-off |
| Slice slew on every clock pin | 60 ps | at most 55.1 ps at SS, 45.9 ps at TT, 43.1 ps at FF, both modes, 1,806 pins | own check clock-slew-slice |
| Slice static IR drop | 1% of the 3% budget | 0.86% | slice sign-off |
| Slice DRC and LVS | clean | clean | slice sign-off |
| Slice power, workload at TT | grid sized for it | 33.0 mW, estimate | slice sign-off |
| Slice clock trunk on M5-M6 | at least 95% | 91.0% of 1,414.6 um | own check check-targets-slice |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; failed: electrical (data slew at SS), slack (setup at SS, hold at FF), clocks (only on its pending row, under which nothing fails any more: register clock slew now meets the limit) | top sign-off |
| Top setup at SS | 0 ps or better | -3.7 ps, 1 endpoint (+3.7 ps in the clean build of commit ff20a2a) | top sign-off |
| Top hold at FF, func and shift | 0 ps or better | -3.7 ps in both modes, 8 endpoints, scan paths between fill pin registers captured behind a clock repeater of the repair stage (+1.4 ps and +2.3 ps in the clean build of commit ff20a2a) | top sign-off |
| Top slew, data | 120 ps | 39 pins over at SS (worst 139.9 ps); met at TT and FF (12 at SS alone in the clean build of commit ff20a2a) | top sign-off |
| Top slew, clock | 60 ps | met: every register clock pin within 60 ps at TT in both modes | top sign-off |
| Top slew on every clock pin | 60 ps | not met: 8 of 8,045 pins over at SS (worst `clkbuf_leaf_33_u_fill.pin_clk/A` 71.1 ps), 1 at TT (the same pin, 63.7 ps), 1 at FF (60.5 ps), both modes; every register clock pin, the slice branch and the clock ports meet it (94.8 ps at TT on the slice pair buffers' inputs in a run of commit 1aa3b02) | own check clock-slew-top |
| Top gate-level simulation | every run passes | 24 of 24 | top sign-off |
| Top static IR drop | 2% of the 3% budget | 0.83% on the worse rail | top sign-off |
| Top detailed routing, DRC, LVS | clean | routing and LVS pass, no router marker; DRC passes on the 211 of 1,054 windows that the deck ran on | top sign-off |
| Top clock trunk on M6-M7 | at least 95% | 93.9% of 5,143.9 um (95.3% in the clean build of commit ff20a2a) | own check check-targets-top |
| Top power, workload at TT | grid sized for it | 296.6 mW, estimate | top sign-off |
| SLVT share | at most 32% | slice 10.0%, top 5.5% | own check check-targets |
| Flat timing across the hierarchy | 0 ps or better | fails: at SS setup +1 ps and hold +13 ps, at FF setup +188 ps and hold -4 ps (the same scan paths as sign-off) | own check flat-timing |
| Slice model gap | at most 5 ps | passes: no slice input, exchange inputs included, more than 2.3 ps better in the views than in flat timing, setup or hold, at SS and FF | own check slice-hold-gap, clean build of commit ff20a2a; not run on this build |
| Die outline | 7,930 and 100,920 um2 at most, taller than wide | 7,929.9 and 100,918.8 um2; 304.128 x 331.830 um | both sign-off runs, check_floorplan |
| Channels between slices | at most 12 um | 8.02 um | own check check-targets-top |
| Coverage, lines and branches | 90% | top 100% and 100%, slice 100% and 100% | both sign-off runs |
| Mutants caught, all and control | 85% and 70% | top 100% and 100%, slice 100% and 85% | both sign-off runs |

Power and IR drop rest on the SRAM's typical-only Liberty view, so they are estimates.

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst), the design review table (doc/design_review.rst) and the integration notes (doc/integration.rst);
- the RTL at full size, frozen at commit 23f39b3 with the outline, and changed twice since: at commit 8a2cee7 for design review finding 14, and at commit 1fc70db so that a 32-lane build's returned mask follows the lane count, which leaves the 64-lane netlist as it was (runs/lanes32.rst);
- the reference model and the self-checking testbench, with 100% line and branch coverage and every drawn mutant of the top caught;
- the constraints of both levels in both modes;
- the slice from synthesis to GDS, its views and its sign-off;
- the top from synthesis to GDS: placement, clock tree with the slices' branch through side buffers, a global route without overflow, a detailed route with no router marker, the slew, clock slew and hold repair stage on the routed top with its own detailed route (runs/top_repair.rst), the routing ECO stage (no marker left), the wider M8 and M9 mesh (grid stage) and the threshold-voltage swaps (runs/top_tune.rst); in the build of commit 5f178a3 routing, IR drop, LVS and gate-level simulation pass in sign-off, and setup, hold and data slew at SS do not (below);
- the 32-lane build, synthesized and run through the bench's twelve runs in Verilator (`make bench-lanes32`), not laid out (runs/lanes32.rst);
- the slice timing model with the slice's derates and input checks as tables, and the exchange outputs timed early and late (runs/slice_model.rst);
- the top's own Liberty views, with the same derated input-check tables at its inputs, each corner written in a session of its own;
- the hand-off views of both levels (`make views`) and the clock wire-length reports (runs/clock_wires_slice.rst, runs/clock_wires_top.rst);
- the slice's clock pins against the 60 ps clock net limit, `vmem_slice:electrical:slew/func/SS` and `slew/shift/SS` (8 pins over, worst `g_bank[1].u_sram.u_clock_gate.u_icg/GCLK` at 67.9 ps, in a run of commit 1aa3b02): at most 55.1 ps at SS in the build of commit 3fba752 (runs/clock_path_slew.rst);
- the top's register clock pins, slice clock branch and clock ports against the same limit: within it at SS, TT and FF in the build of commit 5f178a3, where a run of commit 1aa3b02 read 94.8 ps at TT on the slice pair buffers' inputs; sign-off's clocks check finds no register clock pin over it;
- the project's own checks, each seen to fail on a bad input.

Open:
- known issues that sign-off does not show, by the names a run of commit 1aa3b02 gave them: `vmem_top:electrical:slew/func/TT` and `slew/shift/TT`, `vmem_top:electrical:slew/func/FF` and `slew/shift/FF`, the top's clock pins against the 60 ps clock net limit (17 pins over at TT and 16 at FF in that run, worst `slice_pair_buffer45077/A` at 94.8 ps and 89.3 ps). In the build of commit 5f178a3 one pin stays over at TT, `clkbuf_leaf_33_u_fill.pin_clk/A` at 63.7 ps, and the same pin at FF, 60.5 ps, in both modes; at SS, where the specification sets the limit, 8 pins of three nets above the leaf buffers are over, worst the same pin at 71.1 ps: the inputs of three `u_fill.pin_clk` leaf buffers, which hang on 144 um of `clknet_2_0_0_u_fill.pin_clk`, the three fill clock gates' clock inputs and two `u_output.rotate_clk` leaf buffer inputs (runs/clock_path_slew.rst). The electrical check does not report clock pins, so these figures stand here and not in signoff/pending;
- setup at SS, -3.7 ps on one endpoint (`u_slice_7/rd_data[167]` into `u_output`), and hold at FF, -3.7 ps on 8 endpoints in both modes, scan paths between `u_fill.pin_data` registers whose capture clock passes a repeater that the repair stage put on a `u_fill.pin_clk` net (runs/clock_path_slew.rst); both were met in the clean build of commit ff20a2a;
- slew on the top's data pins, 39 pins over 120 ps at SS (worst `place40345/A` 139.9 ps), on repair buffers' inputs and long nets that the detailed route took round the band's congestion (runs/top_repair.rst, runs/parasitic_correlation.rst); TT and FF are met;
- the clock trunk shares: the slice's 91.0% on M5 and M6, where the pin access of 60 short trunk nets leaves about 92.5% at best, so the tree itself has to change (runs/clock_trunk.rst), and the top's 93.9% on M6 and M7 (95.3% in the clean build of commit ff20a2a);
- flat timing across the hierarchy: hold -4 ps at FF on the same scan paths as sign-off;

## Tools

The project needs the sign-off command `signoff` (on the machine's PATH), which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. The parasitic correlation (scripts/parasitic_correlation.py) needs Python 3 with NumPy (Debian package python3-numpy). The layout pictures need `xvfb-run` (Debian package xvfb).

## Use

| Command | Does |
|---|---|
| `make test` | the CI checks (bench, coverage, mutants, the bench's runs on a 32-lane build, the slice flow through placement with its floorplan and outline checks, early sign-off of both levels); `.ci/run` calls it |
| `make bench-lanes32 bench-lanes32-bad` | the bench's twelve runs on a 32-lane build in Verilator, and its bad input (the 64-lane returned mask at 32 lanes) |
| `make counts` | synthesis cell counts at 64 and 32 lanes |
| `make place-slice`, `make gds-slice views-slice` | the slice through placement, then through its timing ECO to GDS and its views |
| `make place-top`, `make gds-top` | the top through placement, from the slice's views, then through routing, the wider upper power mesh, the threshold-voltage swaps and GDS |
| `make repair-top`, `make repair-fix-top` | the slew, clock slew and hold repair stage on the routed top, and the routing ECO that routes the nets at its route's markers again, both in the default path (`TOP_GRID_FROM=repair` leaves the ECO out, `TOP_GRID_FROM=route` both) |
| `make slice-hold-gap` | the hold and setup that the slice views leave out at every slice input, flat against the views |
| `make views`, `make clock-wires` | the hand-off views of both levels in build/views/, and the clock wire-length reports in runs/ |
| `make -j 2 signoff SIGNOFF_JOBS=10` | every level to GDS, the views, `signoff run` on each level (the slice's beside the top's flow), and the project's own checks |
| `make own-checks own-checks-bad` | the project's own checks and their bad inputs |
| `make pictures` | the layout pictures in runs/ |

The parked hold ECO (flow/vmem_top/eco.tcl with its clean-up, `make eco-top fix-top`, taken up with `TOP_GRID_FROM=fix`) stays in the tree outside the default path and CI; it last ran at commit 929ca4e, on the route of commit 2cd3de3 (runs/top_route.rst, Hold ECO), and its `SLICE_HOLD_GAP` of 46 ps was sized on slice views without derates.

Build outputs go under build/. Committed files carry the date of their last commit (scripts/restore_mtime.sh), so a stage is redone when its inputs' content changes.
