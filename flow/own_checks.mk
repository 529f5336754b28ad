# the project's own checks, for what sign-off does not measure
# each runs on the placed databases now and on the final ones once they exist, by setting the variables below
OWN_BUILD := $(BUILD)/own_checks
OWN_SLICE_DB ?= $(SLICE_BUILD)/place/place.odb
OWN_TOP_DB ?= $(FLOW_BUILD)/vmem_top/place/place.odb
OWN_SLICE_VIEWS ?= $(SLICE_BUILD)/abstract

# extracted parasitics of each level, one file for every corner since ASAP7 has one RC set;
# left empty, they are estimated from the databases' placement
OWN_SLICE_SPEF ?=
OWN_TOP_SPEF ?=

# ideal before the clock trees are built, propagated after
OWN_CLOCKS ?= ideal

# the slices in the top's scan shift: their stitched netlist, or chain for a plain chain of the same length
OWN_SCAN_SLICE ?= netlist

.PHONY: own-checks own-checks-bad
.PHONY: scan-shift-slice scan-shift-top scan-shift-bad four-state four-state-bad
.PHONY: flat-timing flat-timing-bad check-targets-slice check-targets-top check-targets-bad check-floorplan-top

own-checks: scan-shift-slice scan-shift-top four-state flat-timing check-targets-slice check-targets-top check-floorplan-top slice-hold-gap \
  clock-slew-slice clock-slew-top
own-checks-bad: scan-shift-bad four-state-bad flat-timing-bad check-targets-bad clock-slew-bad

# scan shift
scan-shift-slice: $(OWN_SLICE_DB)
	scripts/scan_shift.sh vmem_slice $< $(OWN_BUILD)/scan_shift_slice

scan-shift-top: $(OWN_TOP_DB) $(OWN_SLICE_DB)
	SCAN_SLICE_MODEL=$(OWN_SCAN_SLICE) scripts/scan_shift.sh vmem_top $< $(OWN_BUILD)/scan_shift_top $(OWN_SLICE_DB)

# a clock gate whose test enable is tied low stops the flops behind it
scan-shift-bad: $(OWN_SLICE_DB)
	mkdir -p $(OWN_BUILD)/bad
	CASE_IN=$< CASE_OUT=$(OWN_BUILD)/bad/clock_gate_test_low.odb $(OPENROAD) -exit -no_splash -threads $(THREADS) tests/cases/clock_gate_test_low.tcl \
	  > $(OWN_BUILD)/bad/clock_gate_test_low.log 2>&1
	if scripts/scan_shift.sh vmem_slice $(OWN_BUILD)/bad/clock_gate_test_low.odb $(OWN_BUILD)/bad/scan_shift > $(OWN_BUILD)/bad/scan_shift.log 2>&1; then \
	  echo "scan_shift passed a clock gate with its test enable tied low"; exit 1; \
	fi
	grep '^FAIL scan chain 0: .*from the first bit out' $(OWN_BUILD)/bad/scan_shift.log

# four-state simulation of the RTL
four-state:
	scripts/four_state.sh $(OWN_BUILD)/four_state

# the output register's clock gate without its reset term keeps stale read data through rst_n
four-state-bad:
	rm -rf $(OWN_BUILD)/bad/rtl
	mkdir -p $(OWN_BUILD)/bad/rtl
	cp rtl/*.sv $(OWN_BUILD)/bad/rtl/
	sed -i -f tests/cases/four_state_output_gate.sed $(OWN_BUILD)/bad/rtl/vmem_output.sv
	! cmp -s rtl/vmem_output.sv $(OWN_BUILD)/bad/rtl/vmem_output.sv
	if scripts/four_state.sh $(OWN_BUILD)/bad/four_state $(OWN_BUILD)/bad/rtl > $(OWN_BUILD)/bad/four_state.log 2>&1; then \
	  echo "four_state passed an output register that rst_n does not clear"; exit 1; \
	fi
	grep -m 1 '^FAIL rd_data is not 0 after rst_n' $(OWN_BUILD)/bad/four_state.log

# flat timing of the top with the slices inside, one corner a session
$(OWN_BUILD)/flat/vmem_slice/netlist.v: $(OWN_SLICE_DB) scripts/flat_parasitics.tcl
	mkdir -p $(@D)
	FLAT_DB=$< FLAT_OUT=$(@D) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/flat_parasitics.tcl > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

$(OWN_BUILD)/flat/vmem_top/netlist.v: $(OWN_TOP_DB) scripts/flat_parasitics.tcl
	mkdir -p $(@D)
	FLAT_DB=$< FLAT_OUT=$(@D) FLAT_LIBS=$(OWN_SLICE_VIEWS)/vmem_slice_slow.lib \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/flat_parasitics.tcl > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; exit 1; }

flat_env = FLAT_TOP_NETLIST=$(OWN_BUILD)/flat/vmem_top/netlist.v FLAT_SLICE_NETLIST=$(OWN_BUILD)/flat/vmem_slice/netlist.v \
  FLAT_TOP_SPEF=$(or $(OWN_TOP_SPEF),$(OWN_BUILD)/flat/vmem_top/estimated.spef) \
  FLAT_SLICE_SPEF=$(or $(OWN_SLICE_SPEF),$(OWN_BUILD)/flat/vmem_slice/estimated.spef) FLAT_CLOCKS=$(OWN_CLOCKS)

flat-timing: $(OWN_BUILD)/flat/vmem_slice/netlist.v $(OWN_BUILD)/flat/vmem_top/netlist.v
	status=0; \
	for role in slow fast; do \
	  $(flat_env) FLOW_ROLE=$$role sta -exit -threads $(THREADS) scripts/flat_timing.tcl > $(OWN_BUILD)/flat/$$role.log 2>&1 || status=1; \
	  sed -n '/^flat timing:/,/^worst setup path/p' $(OWN_BUILD)/flat/$$role.log | grep -v '^worst setup path'; \
	  grep -E '^(Error|flat_timing)' $(OWN_BUILD)/flat/$$role.log || { echo "FAIL flat timing at $$role did not finish"; status=1; }; \
	done; \
	exit $$status

# a clk of 600 ps, which the exchange across the band can't meet
flat-timing-bad: $(OWN_BUILD)/flat/vmem_slice/netlist.v $(OWN_BUILD)/flat/vmem_top/netlist.v
	mkdir -p $(OWN_BUILD)/bad/flow/vmem_top
	cp flow/corner.sdc $(OWN_BUILD)/bad/flow/corner.sdc
	sed -f tests/cases/flat_timing_600ps.sed flow/vmem_top/func.sdc > $(OWN_BUILD)/bad/flow/vmem_top/func.sdc
	! cmp -s flow/vmem_top/func.sdc $(OWN_BUILD)/bad/flow/vmem_top/func.sdc
	if $(flat_env) FLOW_ROLE=slow FLAT_SDC=$(OWN_BUILD)/bad/flow/vmem_top/func.sdc sta -exit -threads $(THREADS) scripts/flat_timing.tcl \
	  > $(OWN_BUILD)/bad/flat_timing.log 2>&1; then \
	  echo "flat_timing passed a 600 ps clock"; exit 1; \
	fi
	grep '^FAIL exchange: u_slice_4 to u_slice_3, max slack' $(OWN_BUILD)/bad/flat_timing.log

# layout and constraint targets, the constraints at both corners
check-targets-slice: $(OWN_SLICE_DB)
	mkdir -p $(OWN_BUILD)/targets_slice
	status=0; \
	for role in slow fast; do \
	  items=$$( [ $$role = slow ] && echo all || echo constraints ); \
	  CHECK_DB=$< CHECK_LEVEL=vmem_slice CHECK_ITEMS=$$items CHECK_SCRATCH=$(OWN_BUILD)/targets_slice FLOW_ROLE=$$role \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_targets.tcl > $(OWN_BUILD)/targets_slice/$$role.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|note|check_targets|Error)' $(OWN_BUILD)/targets_slice/$$role.log || { tail -5 $(OWN_BUILD)/targets_slice/$$role.log; status=1; }; \
	done; \
	exit $$status

check-targets-top: $(OWN_TOP_DB)
	mkdir -p $(OWN_BUILD)/targets_top
	status=0; \
	for role in slow fast; do \
	  items=$$( [ $$role = slow ] && echo all || echo constraints ); \
	  CHECK_DB=$< CHECK_LEVEL=vmem_top CHECK_ITEMS=$$items CHECK_SCRATCH=$(OWN_BUILD)/targets_top FLOW_ROLE=$$role \
	    CHECK_LIBS=$(OWN_SLICE_VIEWS)/vmem_slice_$$role.lib \
	    $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_targets.tcl > $(OWN_BUILD)/targets_top/$$role.log 2>&1 || status=1; \
	  grep -E '^(ok|FAIL|note|check_targets|Error)' $(OWN_BUILD)/targets_top/$$role.log || { tail -5 $(OWN_BUILD)/targets_top/$$role.log; status=1; }; \
	done; \
	exit $$status

# the top's outline, macros, pins and chains through the slices
check-floorplan-top: $(OWN_TOP_DB)
	mkdir -p $(OWN_BUILD)/floorplan_top
	CHECK_DB=$< CHECK_LEVEL=vmem_top $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl > $(OWN_BUILD)/floorplan_top/check.log 2>&1 \
	  || { grep -E '^(FAIL|check_floorplan|Error)' $(OWN_BUILD)/floorplan_top/check.log; tail -3 $(OWN_BUILD)/floorplan_top/check.log; exit 1; }
	grep -E '^(ok|check_floorplan)' $(OWN_BUILD)/floorplan_top/check.log

# every cell that has an SLVT twin turned to it
check-targets-bad: $(OWN_SLICE_DB)
	mkdir -p $(OWN_BUILD)/bad
	CASE_IN=$< CASE_OUT=$(OWN_BUILD)/bad/all_slvt.odb $(OPENROAD) -exit -no_splash -threads $(THREADS) tests/cases/all_slvt.tcl > $(OWN_BUILD)/bad/all_slvt.log 2>&1
	if CHECK_DB=$(OWN_BUILD)/bad/all_slvt.odb CHECK_LEVEL=vmem_slice CHECK_SCRATCH=$(OWN_BUILD)/bad FLOW_ROLE=slow \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_targets.tcl > $(OWN_BUILD)/bad/check_targets.log 2>&1; then \
	  echo "check_targets passed a slice of SLVT cells"; exit 1; \
	fi
	grep '^FAIL slvt:' $(OWN_BUILD)/bad/check_targets.log

# what the slice views leave out: the worst hold and setup slack at every slice input, flat and against the views, on one
# top database and its parasitics; an input that the views read more than SLICE_GAP_LIMIT ps better than flat timing fails
# the four sessions each read the whole top, so they run one after another
SLICE_GAP_LIMIT ?= 5
.PHONY: slice-hold-gap
slice-hold-gap: $(OWN_BUILD)/flat/vmem_slice/netlist.v $(OWN_BUILD)/flat/vmem_top/netlist.v
	mkdir -p $(OWN_BUILD)/gap
	status=0; \
	for role in slow fast; do \
	  for mode in flat view; do \
	    $(flat_env) SLICE_VIEWS=$(OWN_SLICE_VIEWS) FLOW_ROLE=$$role GAP_MODE=$$mode GAP_OUT=$(OWN_BUILD)/gap/$${role}_$$mode.txt \
	      sta -exit -threads $(THREADS) scripts/slice_hold_gap.tcl > $(OWN_BUILD)/gap/$${role}_$$mode.log 2>&1; \
	    grep -q '^slice_hold_gap:' $(OWN_BUILD)/gap/$${role}_$$mode.log \
	      || { echo "FAIL slice gap at $$role did not finish in $$mode mode"; exit 1; }; \
	  done; \
	  awk -v role=$$role -v limit=$(SLICE_GAP_LIMIT) 'NR == FNR { view[$$1 " " $$2] = $$3 " " $$4; views++; next } \
	    !(($$1 " " $$2) in view) { missing++; next } \
	    { matched++; split(view[$$1 " " $$2], read, " "); \
	      for (side = 1; side <= 2; side++) { \
	        if (read[side] == "-" || $$(side + 2) == "-") continue; \
	        gap = read[side] - $$(side + 2); count[side]++; total[side] += gap; \
	        if (count[side] == 1 || gap > worst[side]) { worst[side] = gap; at[side] = $$1 "/" $$2 } \
	        if (gap > limit) over[side]++ } } \
	    END { if (missing || matched != views || !count[1] || !count[2]) { \
	        printf "FAIL slice gap at %s: %d of %d inputs matched, %d missing from the views, %d hold and %d setup timed both ways\n", \
	          role, matched, views, missing, count[1], count[2]; exit 1 } \
	      split("hold setup", check, " "); \
	      for (side = 1; side <= 2; side++) \
	        printf "%s %s %s: %d slice inputs, gap mean %.1f ps, largest %.1f ps at %s; %d over %s ps\n", \
	          over[side] ? "FAIL" : "ok  ", role, check[side], count[side], total[side] / count[side], worst[side], at[side], over[side], limit; \
	      exit (over[1] || over[2]) }' \
	    $(OWN_BUILD)/gap/$${role}_view.txt $(OWN_BUILD)/gap/$${role}_flat.txt || status=1; \
	done; \
	exit $$status

# slew on every clock pin against the constraints' clock path limit, in both modes at SS, TT and FF, one session each
.PHONY: clock-slew-slice clock-slew-top clock-slew-bad
clock_slew_roles = slow typical fast
clock-slew-slice: $(OWN_SLICE_DB)
	mkdir -p $(OWN_BUILD)/clock_slew_slice
	status=0; \
	for mode in func shift; do \
	  for role in $(clock_slew_roles); do \
	    log=$(OWN_BUILD)/clock_slew_slice/$${mode}_$$role.log; \
	    CHECK_DB=$< CHECK_LEVEL=vmem_slice CHECK_MODE=$$mode FLOW_ROLE=$$role CHECK_SPEF=$(OWN_SLICE_SPEF) \
	      CHECK_SCRATCH=$(OWN_BUILD)/clock_slew_slice $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_slew.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|clock_slew|Error)' $$log || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

clock-slew-top: $(OWN_TOP_DB)
	mkdir -p $(OWN_BUILD)/clock_slew_top
	status=0; \
	for mode in func shift; do \
	  for role in $(clock_slew_roles); do \
	    log=$(OWN_BUILD)/clock_slew_top/$${mode}_$$role.log; \
	    CHECK_DB=$< CHECK_LEVEL=vmem_top CHECK_MODE=$$mode FLOW_ROLE=$$role CHECK_SPEF=$(OWN_TOP_SPEF) \
	      CHECK_LIBS=$(OWN_SLICE_VIEWS)/vmem_slice_$$role.lib CHECK_SCRATCH=$(OWN_BUILD)/clock_slew_top \
	      $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_slew.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|clock_slew|Error)' $$log || { tail -5 $$log; status=1; }; \
	  done; \
	done; \
	exit $$status

# the SRAMs' clock gates turned back into the RTL's ICGx1
clock-slew-bad: $(OWN_SLICE_DB)
	mkdir -p $(OWN_BUILD)/bad
	CASE_IN=$< CASE_OUT=$(OWN_BUILD)/bad/sram_gate_x1.odb $(OPENROAD) -exit -no_splash -threads $(THREADS) tests/cases/sram_gate_x1.tcl \
	  > $(OWN_BUILD)/bad/sram_gate_x1.log 2>&1 || { tail -5 $(OWN_BUILD)/bad/sram_gate_x1.log; exit 1; }
	if CHECK_DB=$(OWN_BUILD)/bad/sram_gate_x1.odb CHECK_LEVEL=vmem_slice CHECK_MODE=func FLOW_ROLE=slow CHECK_SPEF=$(OWN_SLICE_SPEF) \
	  CHECK_SCRATCH=$(OWN_BUILD)/bad/clock_slew $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_slew.tcl \
	  > $(OWN_BUILD)/bad/clock_slew.log 2>&1; then \
	  echo "clock_slew passed SRAM clock gates of ICGx1"; exit 1; \
	fi
	grep '^FAIL clock_slew: vmem_slice func at SS: ' $(OWN_BUILD)/bad/clock_slew.log
	grep 'u_sram.u_clock_gate.u_icg/GCLK' $(OWN_BUILD)/bad/clock_slew/clock_slew_func_slow.txt
