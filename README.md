# Hendaye-VMEM

Hendaye-VMEM is the 2D vector memory of a vision DSP. It holds two tiles of 128 x 128 16-bit pixels in 64 SRAM banks and returns any 64-pixel row, 64-pixel column or 8 x 8 block at any pixel origin, one access per cycle, nine cycles after the request. The top level `vmem_top` contains eight hardened slices `vmem_slice` of eight banks each. It is built on ASAP7 for 1.1 GHz (909 ps) at the SS corner.

![top after detailed routing: eight slices in two rows about the band of top logic, with the fill pins on the west edge and the read pins on the east](runs/vmem_top_route.png)

The design is **not signed off**. Release 1.0 is tagged `v1.0`; its figures are those of the release run of commit 4d145c2 (runs/clean_signoff.rst, The release run of commit 4d145c2). Commits 6edeb70 to e8dc393 hold every clock pin to the 60 ps clock net limit, which sign-off's electrical check does not report for clock pins: the project's own check (`make clock-slew-slice clock-slew-top`) reads every pin of the clock network in both modes at SS, TT and FF (runs/clock_path_slew.rst). The slice figures below come from the build of commit 3fba752 (runs/clean_signoff.rst, The build of commit e8dc393): the slice built by make from placement in a scratch folder and brought into the build folder, its `signoff run` and own checks run by hand. It passes sign-off (SIGNOFF PASS, 29 checks), and its clock pins read at most 55.1 ps at SS. The top figures still come from the clean build of commit ff20a2a (runs/clean_signoff.rst, The run of commit ff20a2a), before the top's clock changes of commit e8dc393: there it read SIGNOFF OPEN with 28 checks passing, 12 data pins over the slew limit at SS, and, by the own check's measure, clock pins up to 94.8 ps at TT. The top's build of commit e8dc393 was in its repair stage when this was written, and nothing of it is judged here. What is open is listed in signoff/pending and below.

## Targets and results

Figures come from the clean build of commit ff20a2a unless the last column names another run; the slice rows name the build of commit 3fba752.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read latency | 9 cycles, no stalls | 9 cycles | bench test=workload |
| Access rate, work offered every cycle | 99.9 per 100 cycles or more | 100.01, counted as requests offered plus beats taken in a 10,000-cycle window, so beats taken but not yet written at its end count too | bench test=workload |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice sign-off, build of commit 3fba752 |
| Slice setup at SS, hold at FF | 0 ps or better | +0.9 ps, +5.1 ps | slice sign-off, build of commit 3fba752 |
| Slice slew, capacitance, fanout | 120 ps data, 60 ps clock | met | slice sign-off, build of commit 3fba752 |
| Slice slew on every clock pin | 60 ps | at most 55.1 ps at SS, 45.9 ps at TT, 43.1 ps at FF, both modes, 1,806 pins | own check clock-slew-slice, build of commit 3fba752 |
| Slice static IR drop | 1% of the 3% budget | 0.86% | slice sign-off |
| Slice DRC and LVS | clean | clean | slice sign-off |
| Slice power, workload at TT | grid sized for it | 33.0 mW, estimate | slice sign-off |
| Slice clock trunk on M5-M6 | at least 95% | 90.6% of 1,412.7 um | own check check-targets-slice |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass; electrical open (data slew at SS) | top sign-off |
| Top setup at SS | 0 ps or better | +3.7 ps | top sign-off |
| Top hold at FF, func and shift | 0 ps or better | +1.4 ps and +2.3 ps; met at every corner | top sign-off |
| Top slew, data | 120 ps | 12 pins over at SS (worst 130.2 ps); TT and FF met | top sign-off |
| Top slew, clock | 60 ps | register clock pins at TT 49.9 ps at most | top sign-off |
| Top slew on every clock pin | 60 ps | not met: up to 94.8 ps at TT and 89.3 ps at FF on the slice pair buffers' inputs in a run of commit 1aa3b02; the build of commit e8dc393 is not yet judged | own check clock-slew-top |
| Top gate-level simulation | every run passes | 24 of 24 | top sign-off |
| Top static IR drop | 2% of the 3% budget | 0.83% on the worse rail (VSS, 5.8 mV) | top sign-off |
| Top detailed routing, DRC, LVS | clean | no router marker after the routing ECO stage; DRC clean on the 211 of 1,054 windows that the deck ran on; LVS passes | top sign-off |
| Top clock trunk on M6-M7 | at least 95% | 95.3% of 4,992.1 um | own check check-targets-top |
| Top power, workload at TT | grid sized for it | 296.4 mW, estimate | top sign-off |
| SLVT share | at most 32% | slice 9.9%, top 4.3% | own check check-targets |
| Flat timing across the hierarchy | 0 ps or better | passes: at SS setup +4 ps and hold +14 ps, at FF setup +197 ps and hold +1 ps | own check flat-timing |
| Slice model gap | at most 5 ps | passes: no slice input, exchange inputs included, more than 2.3 ps better in the views than in flat timing, setup or hold, at SS and FF | own check slice-hold-gap |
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
- the top from synthesis to GDS from a clean build folder: placement, clock tree, a global route without overflow, a detailed route with no router marker, the slew, clock slew and hold repair stage on the routed top with its own detailed route (runs/top_repair.rst), the routing ECO stage that routes the nets at that route's markers again (no marker left), the wider M8 and M9 mesh (grid stage) and the threshold-voltage swaps (runs/top_tune.rst), with setup, hold, clock slew, routing, IR drop, DRC and LVS passing in sign-off;
- the 32-lane build, synthesized and run through the bench's twelve runs in Verilator (`make bench-lanes32`), not laid out (runs/lanes32.rst);
- the slice timing model with the slice's derates and input checks as tables, and the exchange outputs timed early and late (runs/slice_model.rst);
- the top's own Liberty views, with the same derated input-check tables at its inputs, each corner written in a session of its own;
- the hand-off views of both levels (`make views`) and the clock wire-length reports (runs/clock_wires_slice.rst, runs/clock_wires_top.rst);
- the slice's clock pins against the 60 ps clock net limit, `vmem_slice:electrical:slew/func/SS` and `slew/shift/SS` (8 pins over, worst `g_bank[1].u_sram.u_clock_gate.u_icg/GCLK` at 67.9 ps, in a run of commit 1aa3b02): at most 55.1 ps at SS in the build of commit 3fba752 (runs/clock_path_slew.rst);
- the project's own checks, each seen to fail on a bad input.

Open:
- the top's clock pins against the 60 ps clock net limit, by the names that a run of commit 1aa3b02 gave them (sign-off's electrical check does not report them, so they are not in signoff/pending): `vmem_top:electrical:slew/func/TT` and `slew/shift/TT`, 17 pins over, worst `slice_pair_buffer45077/A` 94.8 ps; `vmem_top:electrical:slew/func/FF` and `slew/shift/FF`, 16 pins over, worst the same pin at 89.3 ps. Commit e8dc393 changes the slice clock branch and the repair stage's clock step for them; its build is not yet judged;
- slew on the top's data pins at SS, 12 pins over 120 ps in both modes (worst 130.2 ps), on repair buffers' inputs and long nets that the detailed route took round the band's congestion; TT and FF are met (runs/top_repair.rst, runs/parasitic_correlation.rst);
- the slice's clock trunk share on M5 and M6, 90.6% against 95%, where the pin access of 60 short trunk nets leaves about 92.5% at best, so the tree itself has to change (runs/clock_trunk.rst);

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
