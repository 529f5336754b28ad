# Hendaye-VMEM

Hendaye-VMEM is the 2D vector memory of a vision DSP. It holds two tiles of 128 x 128 16-bit pixels in 64 SRAM banks and returns any 64-pixel row, 64-pixel column or 8 x 8 block at any pixel origin, one access per cycle, nine cycles after the request. The top level `vmem_top` contains eight hardened slices `vmem_slice` of eight banks each. It is built on ASAP7 for 1.1 GHz (909 ps) at the SS corner.

![top after detailed routing: eight slices in two rows about the band of top logic, with the fill pins on the west edge and the read pins on the east](runs/vmem_top_route.png)

The design is **not signed off**. Release 1.0 is tagged `v1.0`. Its figures come from one `make -j 2 signoff SIGNOFF_JOBS=10` run on a fresh clone of commit 4d145c2 with an empty build folder (runs/clean_signoff.rst), and the commits after it up to b15ceff change only the testbench's APB check, the Makefile's own-check call, records and documents. In that run the slice passes sign-off (SIGNOFF PASS, 29 checks). The top is routed with no router marker and streamed to GDS with the slices merged, and setup and hold pass at every corner after a threshold-voltage swap stage that changes no wire. Its sign-off gives SIGNOFF FAIL with 27 checks passing. Gate-level simulation failed on a testbench fault that is fixed since and passes on the same databases, the clock slew misses by 10 ps at TT on 10 pins, and 272 data pins at SS are over the slew limit. What is open is listed in signoff/pending and below. The release notes (doc/release_notes.rst) list what 1.0 contains. Commits after b15ceff add a slew repair stage on the routed top that is not yet the default, slice views that close the slice model gap on the exchange inputs, and a slice route without the tree's double-spacing rule; none of them has been through a clean build, so the figures below stay those of the release run unless a row names another run.

## Targets and results

Figures come from the clean `make signoff` run of commit 4d145c2 unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read latency | 9 cycles, no stalls | 9 cycles | bench test=workload |
| Access rate, work offered every cycle | 99.9 per 100 cycles or more | 100.01 | bench test=workload |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | slice sign-off |
| Slice setup at SS, hold at FF | 0 ps or better | +2.7 ps, +2.1 ps | slice sign-off |
| Slice slew, capacitance, fanout | 120 ps data, 60 ps clock | met | slice sign-off |
| Slice static IR drop | 1% of the 3% budget | 0.86% | slice sign-off |
| Slice DRC and LVS | clean | clean | slice sign-off |
| Slice power, workload at TT | grid sized for it | 33.0 mW, estimate | slice sign-off |
| Slice clock trunk on M5-M6 | at least 95% | 87.2% of 1,421.5 um; 90.5% of 1,393.4 um with the route stage of commit 4f39f06 | own check check-targets-slice; scratch route of the release tree stage (runs/clock_trunk.rst) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass; gatesim and clocks fail, electrical open | top sign-off |
| Top setup at SS | 0 ps or better | +5.1 ps | top sign-off |
| Top hold at FF, func and shift | 0 ps or better | +2.9 ps | top sign-off |
| Top slew, data | 120 ps | 272 pins over at SS, worst 158.5 ps | top sign-off |
| Top slew, clock | 60 ps | 70.2 ps at TT on 10 pins | top sign-off |
| Top gate-level simulation | every run passes | 16 of 24 on the final netlist; 24 of 24 with the testbench of commit ecc3c90 | top sign-off, and `--only bench,gatesim` on the same databases |
| Top static IR drop | 2% of the 3% budget | 0.83% on the worse rail, fed every 40 um on each M9 strap | top sign-off |
| Top detailed routing, DRC, LVS | clean | no router marker; DRC (the deck on 211 of 1,054 windows) and LVS pass | top sign-off |
| Top clock trunk on M6-M7 | at least 95% | 93.6% of 4,955.0 um | own check check-targets-top |
| Top power, workload at TT | grid sized for it | 296.0 mW, estimate | top sign-off |
| SLVT share | at most 32% | slice 9.9%, top 5.0% | own check check-targets |
| Flat timing across the hierarchy | 0 ps or better | passes: setup +5 ps at SS (read data out of the slices +21 ps), hold +3 ps at FF (access bundle into the slices), exchange links at least +188 ps setup and +79 ps hold | own check flat-timing |
| Slice model gap | at most 5 ps | inputs driven by the top within 5 ps; the 1,792 exchange inputs read hold up to 35.8 ps (SS) and 18.6 ps (FF) better than flat timing; with the views of commit e1a15cc no input over 0.8 ps | own check slice-hold-gap; views of e1a15cc written from the release databases (runs/slice_model.rst) |
| Die outline | 7,930 and 100,920 um2 at most, taller than wide | 7,929.9 and 100,918.8 um2; 304.128 x 331.830 um | both sign-off runs, check_floorplan |
| Channels between slices | at most 12 um | 8.02 um | runs/top_place.rst |
| Coverage, lines and branches | 90% | 100% and 100% | both sign-off runs |
| Mutants caught, all and control | 85% and 70% | top 100% and 100%, slice 100% and 85% | both sign-off runs |

Power and IR drop rest on the SRAM's typical-only Liberty view, so they are estimates.

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst), the design review table (doc/design_review.rst) and the integration notes (doc/integration.rst);
- the RTL at full size, frozen at commit 23f39b3 with the outline, and changed once since, at commit 8a2cee7, for design review finding 14;
- the reference model and the self-checking testbench, with 100% line and branch coverage and every drawn mutant of the top caught;
- the constraints of both levels in both modes;
- the slice from synthesis to GDS, its views and its sign-off, rebuilt from a clean build folder;
- the top from synthesis to GDS from a clean build folder: placement, clock tree, a global route without overflow, a detailed route with no router marker, the wider M8 and M9 mesh (grid stage) and the threshold-voltage swaps (runs/top_tune.rst), with setup, hold, IR drop, DRC and LVS passing in sign-off;
- the slice timing model with the slice's derates and input checks as tables (runs/slice_model.rst);
- the hand-off views of both levels (`make views`) and the clock wire-length reports (runs/clock_wires_slice.rst, runs/clock_wires_top.rst);
- the project's own checks, each seen to fail on a bad input.

Open:
- slew on the top's data pins, 272 pins at SS. Their drivers are SLVT already, and the nets are long nets on M2 to M4 that extraction reads slower than the global-route estimate that the route stage repaired against (runs/parasitic_correlation.rst). A route stage that repairs on correlated wires ends its global route without overflow (runs/top_route_rc.rst) but has not been routed in detail. A repair stage on the routed top (`make repair-top`, runs/top_repair.rst) buffers the nets that extraction puts over the limit, but its detailed route has stopped with a pin without access or ended with router markers in each run so far, so it is not yet part of the flow's default path;
- clock slew at TT, 70.2 ps against 60 ps on 10 clock pins of `u_output`, which hang on one leaf buffer about 80 um away; the repair stage gives such distant register groups a leaf buffer of their own (runs/top_repair.rst), with the same open route;
- the clock trunk shares on their assigned layers at both levels, against 95%. In the slice, the route stage now takes the tree builder's double-spacing rule off the clock nets, which gave 90.5% on a scratch route (runs/clock_trunk.rst) and has not been through a clean build; the pin access of 60 short trunk nets leaves about 92.5% at best, so the tree itself has to change. No attempt has been made at the top;
- the top's own Liberty views, which `write_timing_model` writes without the derates and at zero input transition, as the slice's were before their fix, so their input checks read optimistic; the slice's correction has not been applied to them. Their views session now reads the parasitics again before the model, as the slice's does;
- the slice model on the 1,792 exchange inputs, which the release views read up to 35.8 ps better for hold than flat timing does. The slice's views session now times each exchange output early and late and reads fresh parasitics for the model (runs/slice_model.rst); views written that way from the release databases read no slice input more than 0.8 ps better than flat timing, and the top's sign-off slack run against them passes (setup +5.4 ps, hold +2.9 ps). A clean build with the new views has not been run.

An incremental build of the same scripts, with the slice views that carried no derate, reached SIGNOFF OPEN on the top: 29 checks passed and slew was the one open item (runs/top_tune.rst). The clean build is the release, because its slice views are the ones an integrator receives.

## Tools

The project needs the sign-off command `signoff` (on the machine's PATH), which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. The parasitic correlation (scripts/parasitic_correlation.py) needs Python 3 with NumPy (Debian package python3-numpy). The layout pictures need `xvfb-run` (Debian package xvfb).

## Use

| Command | Does |
|---|---|
| `make test` | the CI checks (bench, coverage, mutants, the slice flow through placement with its floorplan and outline checks, early sign-off of both levels); `.ci/run` calls it |
| `make counts` | synthesis cell counts at 64 and 32 lanes |
| `make place-slice`, `make gds-slice views-slice` | the slice through placement, then through its timing ECO to GDS and its views |
| `make place-top`, `make gds-top` | the top through placement, from the slice's views, then through routing, the wider upper power mesh, the threshold-voltage swaps and GDS |
| `make repair-top` | the slew, clock slew and hold repair stage on the routed top, in the default path (`TOP_GRID_FROM=route` leaves it out) |
| `make slice-hold-gap` | the hold and setup that the slice views leave out at every slice input, flat against the views |
| `make views`, `make clock-wires` | the hand-off views of both levels in build/views/, and the clock wire-length reports in runs/ |
| `make -j 2 signoff SIGNOFF_JOBS=10` | every level to GDS, the views, `signoff run` on each level (the slice's beside the top's flow), and the project's own checks |
| `make own-checks own-checks-bad` | the project's own checks and their bad inputs |
| `make pictures` | the layout pictures in runs/ |

Build outputs go under build/. Committed files carry the date of their last commit (scripts/restore_mtime.sh), so a stage is redone when its inputs' content changes.
