# Hendaye-VMEM

Hendaye-VMEM is the 2D vector memory of a vision DSP. It holds two tiles of 128 x 128 16-bit pixels in 64 SRAM banks and returns any 64-pixel row, 64-pixel column or 8 x 8 block at any pixel origin, one access per cycle, nine cycles after the request. The top level `vmem_top` contains eight hardened slices `vmem_slice` of eight banks each. It is built on ASAP7 for 1.1 GHz (909 ps) at the SS corner.

![top after detailed routing: eight slices in two rows about the band of top logic, with the fill pins on the west edge and the read pins on the east](runs/vmem_top_route.png)

The design is **not signed off**. The slice's sign-off run passes every check (SIGNOFF PASS, 28 checks, rebuilt from a clean build folder with the slice scripts of commit 35ca6c6), but the slice misses the project's own clock trunk target. The top is routed with no router marker and streamed to GDS, and its first sign-off run (on the route before its ECO) passes 21 checks, among them routing, DRC, LVS, bench and gate-level simulation, while setup, slew and IR drop fail. The timing ECO for those misses had not finished routing when these figures were taken. What is open is listed in signoff/pending and below.

## Targets and results

Figures come from the runs named in the last column; the slice's are from its sign-off run of that rebuild, whose figures equal those recorded at commit 0c09288, the top's from the sign-off run of commit c2ccc4e on the route of commit 2cd3de3 (runs/top_route.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Read latency | 9 cycles, no stalls | 9 cycles | bench test=workload, both sign-off runs |
| Access rate, work offered every cycle | 99.9 per 100 cycles or more | 100.01 | bench test=workload, both sign-off runs |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/slice_eco.rst, slice sign-off run |
| Slice setup at SS | 0 ps or better | +2.7 ps | runs/slice_eco.rst |
| Slice hold at FF | 0 ps or better | +2.1 ps | runs/slice_eco.rst |
| Slice slew, capacitance, fanout | 120 ps data | met | runs/slice_eco.rst |
| Slice static IR drop | 1% of the 3% budget | 0.86% | runs/slice_eco.rst |
| Slice DRC and LVS | clean | clean | runs/slice_eco.rst |
| Slice power, workload at TT | grid sized for it | 33.0 mW | runs/slice_eco.rst |
| Slice clock trunk on M5-M6 | at least 95% | 87.2% | own check check-targets-slice on the final slice |
| SLVT share | at most 32% | slice 9.9%, top 0.7% | own check check-targets on the final slice and the routed top before its ECO |
| Top sign-off | SIGNOFF PASS | FAIL: 21 checks pass, setup, slew and IR drop fail | runs/top_route.rst, sign-off before the ECO |
| Top setup at SS | 0 ps or better | -55.7 ps (152 endpoints) | runs/top_route.rst |
| Top hold at FF | 0 ps or better | -4.4 ps (56 endpoints) | runs/top_route.rst |
| Top slew | 120 ps data | 947 pins over, worst 182 ps | runs/top_route.rst |
| Top static IR drop | 2% of the 3% budget | 3.74% VDD, 3.20% VSS, fed every 40 um on M9 | runs/top_route.rst |
| Top detailed routing, DRC, LVS | clean | no router marker, DRC and LVS pass | runs/top_route.rst |
| Top clock trunk on M6-M7 | at least 95% | 94.2% of 4,943 um | own check check-targets-top on the routed top before its ECO |
| Top power, workload at TT | grid sized for it | 296.8 mW | top sign-off run |
| Die outline | taller than wide | 304.128 x 331.830 um | check_floorplan on the placed top |
| Slice starting utilization | 52% | 52.0% | runs/slice_place.rst |
| Channels between slices | at most 12 um | 8.02 um | runs/top_place.rst |
| Coverage, lines and branches | 90% | 100% and 100% | both sign-off runs |
| Mutants caught, all and control | 85% and 70% | top 100% and 100%, slice 100% and 85% | both sign-off runs |

## Status

Closed:
- the specification (doc/interface.rst, doc/plan.rst) and the design review table (doc/design_review.rst), with the three cases of a second review of the plan;
- the RTL at full size, frozen at commit 23f39b3 with the outline above, and changed once since, at commit 8a2cee7, for design review finding 14 (reset assertion synchronized for every flip-flop; the asynchronous reset only blocks the port handshakes);
- the reference model and the self-checking testbench, whose twelve runs pass, with 100% line and branch coverage, every drawn mutant of the top caught, and gate-level simulation passing at both levels;
- the constraints of both levels in both modes;
- the slice from synthesis to GDS, views and a timing ECO, with a sign-off run that passes every check (runs/slice_eco.rst);
- the top through placement, its clock tree, a global route without overflow and a detailed route with no router marker, streamed to GDS with the slices merged;
- the project's own checks (scan shift, four-state simulation, flat timing, targets, floorplan and outline), each seen to fail on a bad input; on the routed top before its ECO the scan shift passes through all nine chains, with each slice's netlist in its chain.

Open:
- the top's setup (-55.7 ps), hold (-4.4 ps) and slew (947 pins) on extracted parasitics, which the ECO stage is written to repair; its detailed routing has not yet finished, so it has no sign-off run (runs/top_route.rst);
- the top's static IR drop (3.74% against 2%), which needs wider M8 and M9 straps and a new top run from the power grid stage;
- the clock trunk shares, 87.2% on M5-M6 in the slice and 94.2% on M6-M7 at the top, against 95%, which need both levels routed again;
- flat timing on the routed top, which passes the exchange links and misses setup by 42 ps at SS on the read data out of the slices and hold by up to 26 ps at FF into them, because the slice views read hold at the slices' inputs up to 46 ps better at FF (77 ps at SS) than flat timing does; the ECO adds that margin;
- runs/signoff.csv holds no figures of the top yet, since no top run was recorded.

## Tools

The project needs the sign-off command `signoff` (on the machine's PATH), which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. The layout pictures need `xvfb-run` (Debian package xvfb).

## Use

| Command | Does |
|---|---|
| `make test` | the CI checks (bench, coverage, mutants, the slice flow through placement with its floorplan and outline checks, early sign-off of both levels); `.ci/run` calls it |
| `make counts` | synthesis cell counts at 64 and 32 lanes |
| `make place-slice`, `make gds-slice views-slice` | the slice through placement, then through its timing ECO to GDS and its views |
| `make place-top`, `make gds-top` | the top through placement, from the slice's views, then through routing, its ECO, the wider upper power mesh and GDS |
| `make slice-hold-gap` | the hold that the slice views leave out at every slice input, flat against the views |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make own-checks own-checks-bad` | the project's own checks and their bad inputs |
| `make pictures` | the layout pictures in runs/ |

Build outputs go under build/. Committed files carry the date of their last commit (scripts/restore_mtime.sh), so a stage is redone when its inputs' content changes.
