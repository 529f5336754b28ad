# Hendaye-VMEM

Hendaye-VMEM is the 2D vector memory of a vision DSP. It holds two tiles of 128 x 128 16-bit pixels in 64 SRAM banks and returns any 64-pixel row, 64-pixel column or 8 x 8 block at any pixel origin, one access per cycle, nine cycles after the request. The top level `vmem_top` contains eight hardened slices `vmem_slice` of eight banks each. It is built on ASAP7 for 1.1 GHz (909 ps) at the SS corner.

![top after detailed routing: eight slices in two rows about the band of top logic, with the fill pins on the west edge and the read pins on the east](runs/vmem_top_route.png)

The top after its detailed route stage, in the clean build of commit 979cebd (`make pictures`, which draws the other pictures in runs/ from the same build).

The design is **not signed off**. Release 1.0 is tagged `v1.0`; its figures are those of the release run of commit 4d145c2 (runs/clean_signoff.rst, The release run of commit 4d145c2). Since then every clock pin is held to the 60 ps clock net limit, which sign-off's electrical check does not report for clock pins: the project's own check (`make clock-slew-slice clock-slew-top`) reads every pin of the clock network in both modes at SS, TT and FF (runs/clock_path_slew.rst). The figures below come from the clean build of commit 979cebd (runs/clean_signoff.rst, The clean build of commit 979cebd): `make -j 2 signoff SIGNOFF_JOBS=10` from an empty build folder, which ran sign-off on both levels and then every own check and its bad input; the top's clock slew and target checks and flat timing were also run by hand on the same parasitics while its sign-off ran, with the same figures. With the two slack rows that nothing failed under taken out of signoff/pending, sign-off's slack check passes (`--only slack`). The slice passes sign-off (SIGNOFF PASS, 29 checks), and its clock pins read at most 55.1 ps at SS. The top meets setup (+4.5 ps at SS) and hold (+0.2 ps at FF), and every pin of its clock network meets the clock limit at TT and FF in both modes (at most 55.0 ps); at SS, where the specification sets the limit, 12 clock pins of one leaf net stay over it (worst 63.0 ps). The top's sign-off stays open on data slew at SS (31 pins over 120 ps, worst 147.6 ps). What is open is listed in signoff/pending and below. The commits after 979cebd change only records and documents.

## Targets and results

Figures come from the clean build of commit 979cebd unless the last column names another run.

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
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 checks pass; open: electrical (data slew at SS, pending); failed: slack, only on its two pending rows for setup and hold, under which nothing fails any more and which are now taken out | top sign-off |
| Top setup at SS | 0 ps or better | +4.5 ps | top sign-off |
| Top hold at FF, func and shift | 0 ps or better | +0.2 ps in both modes | top sign-off |
| Top slew, data | 120 ps | 31 pins over at SS (worst 147.6 ps); met at TT and FF (12 at SS alone in the clean build of commit ff20a2a) | top sign-off |
| Top slew, clock | 60 ps | met: sign-off's clocks check, 16 of 16 items | top sign-off |
| Top slew on every clock pin | 60 ps | met at TT and FF, both modes: at most 54.8 ps and 55.0 ps over 8,053 pins (94.8 ps at TT on the slice pair buffers' inputs in a run of commit 1aa3b02); not met at SS: 12 pins of one leaf net over, worst `u_request.ctl_fill_data[709]$_DFF_P_/CLK` 63.0 ps | own check clock-slew-top |
| Top gate-level simulation | every run passes | 24 of 24 | top sign-off |
| Top static IR drop | 2% of the 3% budget | 0.83% on the worse rail | top sign-off |
| Top detailed routing, DRC, LVS | clean | routing and LVS pass, no router marker; DRC passes on the 211 of 1,054 windows that the deck ran on | top sign-off |
| Top clock trunk on M6-M7 | at least 95% | 93.8% of 5,132.2 um (95.3% in the clean build of commit ff20a2a) | own check check-targets-top |
| Top power, workload at TT | grid sized for it | 296.7 mW, estimate | top sign-off |
| SLVT share | at most 32% | slice 10.0%, top 5.8% | own check check-targets |
| Flat timing across the hierarchy | 0 ps or better | passes: at SS setup +4 ps and hold +13 ps, at FF setup +190 ps and hold +0 ps (`u_fill.g_entry[1].data[493]` scan input) | own check flat-timing |
| Slice model gap | at most 5 ps | passes: at most 2.8 ps (hold at SS, `u_slice_0/rst_n`), 0 of 4,440 slice inputs over 5 ps, setup or hold, at SS and FF | own check slice-hold-gap |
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
- the top from synthesis to GDS: placement, clock tree with the slices' branch through side buffers, a global route without overflow, a detailed route with no router marker, the slew, clock slew and hold repair stage on the routed top with its own detailed route (runs/top_repair.rst), the routing ECO stage (no marker left), the wider M8 and M9 mesh (grid stage) and the threshold-voltage swaps (runs/top_tune.rst); in the clean build of commit 979cebd setup, hold, routing, IR drop, LVS and gate-level simulation pass in sign-off, and data slew at SS does not (below);
- the 32-lane build, synthesized and run through the bench's twelve runs in Verilator (`make bench-lanes32`), not laid out (runs/lanes32.rst);
- the slice timing model with the slice's derates and input checks as tables, and the exchange outputs timed early and late (runs/slice_model.rst);
- the top's own Liberty views, with the same derated input-check tables at its inputs, each corner written in a session of its own;
- the hand-off views of both levels (`make views`) and the clock wire-length reports (runs/clock_wires_slice.rst, runs/clock_wires_top.rst);
- the slice's clock pins against the 60 ps clock net limit, `vmem_slice:electrical:slew/func/SS` and `slew/shift/SS` (8 pins over, worst `g_bank[1].u_sram.u_clock_gate.u_icg/GCLK` at 67.9 ps, in a run of commit 1aa3b02): at most 55.1 ps at SS in the clean build of commit 979cebd, as in the build of commit 3fba752 (runs/clock_path_slew.rst);
- the top's clock pins against the same limit at TT and FF, `vmem_top:electrical:slew/func/TT` and `slew/shift/TT`, `vmem_top:electrical:slew/func/FF` and `slew/shift/FF` (17 pins over at TT and 16 at FF, worst `slice_pair_buffer45077/A` at 94.8 ps and 89.3 ps, in a run of commit 1aa3b02): every one of the 8,053 pins of the clock network within it in both modes in the clean build of commit 979cebd, at most 54.8 ps at TT and 55.0 ps at FF (`u_fill.u_pin_gate.u_icg/CLK`); sign-off's clocks check finds no register clock pin over it;
- the top's setup and hold: +4.5 ps at SS and +0.2 ps at FF in sign-off in the clean build of commit 979cebd, and flat timing across the hierarchy, which passes at SS and FF on the same build;
- the project's own checks, each seen to fail on a bad input.

Open:
- the top's clock pins at SS against the 60 ps clock net limit, a known issue that sign-off does not show (the electrical check does not report clock pins, so the figures stand here and not in signoff/pending): 12 of 8,053 pins over in both modes in the clean build of commit 979cebd, 11 register clock pins of `clknet_leaf_24_u_request.fill_clk` from 60.7 to 63.0 ps (worst `u_request.ctl_fill_data[709]$_DFF_P_/CLK`) and the input of a repair repeater on the same net at 61.9 ps. That leaf's BUFx8, already SLVT, reads 51.2 ps at its output into 29.6 fF, and the pins over lie within the 20 um inside which the repair stage's clock step leaves loads on the net; a stronger leaf driver, or a repeater for those registers, needs the repair stage and its route again (runs/clock_path_slew.rst);
- slew on the top's data pins, 31 pins over 120 ps at SS (worst `place40360/A` 147.6 ps), on repair buffers' inputs and long nets that the detailed route took round the band's congestion (runs/top_repair.rst, runs/parasitic_correlation.rst); TT and FF are met;
- the clock trunk shares: the slice's 91.0% on M5 and M6, where the pin access of 60 short trunk nets leaves about 92.5% at best, so the tree itself has to change (runs/clock_trunk.rst), and the top's 93.8% on M6 and M7 (95.3% in the clean build of commit ff20a2a);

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
