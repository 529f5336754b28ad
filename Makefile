# build outputs go under build/, which a clean checkout creates afresh
SHELL := /bin/bash
BUILD := build
THREADS ?= 4
SIGNOFF ?= signoff
OPENROAD ?= openroad

# a stage is redone when its inputs' content changes, so committed files carry their commit's date
$(shell scripts/restore_mtime.sh)

.PHONY: all test ci ci-function ci-lanes32 bench-lanes32 bench-lanes32-bad ci-slice-flow ci-early check-flow check-flow-bad signoff clean

all: test

include $(wildcard flow/*.mk)

# the README's test command
test: ci

ci: ci-function ci-lanes32 ci-slice-flow ci-early

# testbench on the RTL, its coverage and mutants
ci-function:
	$(SIGNOFF) run signoff/vmem_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/function

# the bench's runs on a 32-lane build, which sign-off's bench does not build
ci-lanes32: bench-lanes32 bench-lanes32-bad

bench-lanes32:
	scripts/bench_lanes.sh $(BUILD)/ci/lanes32 32

# with the 64-lane returned mask at 32 lanes, parity errors of pixels read but not returned count
bench-lanes32-bad:
	rm -rf $(BUILD)/ci/bad_lanes32
	mkdir -p $(BUILD)/ci/bad_lanes32/rtl
	cp rtl/*.sv $(BUILD)/ci/bad_lanes32/rtl/
	sed -i -f tests/cases/lanes_mask_64.sed $(BUILD)/ci/bad_lanes32/rtl/vmem_slice_bank.sv
	! cmp -s rtl/vmem_slice_bank.sv $(BUILD)/ci/bad_lanes32/rtl/vmem_slice_bank.sv
	if BENCH_RUNS='+test=parity +seed=3' scripts/bench_lanes.sh $(BUILD)/ci/bad_lanes32/bench 32 $(BUILD)/ci/bad_lanes32/rtl \
	  > $(BUILD)/ci/bad_lanes32/bench.log 2>&1; then \
	  echo "the 32-lane bench passed a returned mask that ignores the lane count"; exit 1; \
	fi
	grep -m 1 'BENCH FAIL .*ERR_COUNT 2 after reads whose bad pixels lie in lanes 32 to 63' $(BUILD)/ci/bad_lanes32/bench/run_test=parity,seed=3.log

# slice flow through placement, held to its constraints, macros, supplies, floorplan and scan targets
ci-slice-flow: check-flow check-flow-bad check-floorplan check-floorplan-rotated check-floorplan-outline

check-flow: $(SLICE_BUILD)/place/place.odb
	CHECK_DB=$< CHECK_SDC=flow/vmem_slice/func.sdc $(OPENROAD) -exit -no_splash scripts/check_flow.tcl > $(SLICE_BUILD)/check_flow.log 2>&1 \
	  || { grep -v '^  ' $(SLICE_BUILD)/check_flow.log | tail -30; exit 1; }
	tail -5 $(SLICE_BUILD)/check_flow.log

# the same check must fail on constraints that name a port the slice lacks
check-flow-bad: $(SLICE_BUILD)/place/place.odb
	mkdir -p $(BUILD)/ci/bad_sdc
	cp flow/vmem_slice/func.sdc $(BUILD)/ci/bad_sdc/func.sdc
	cp flow/corner.sdc $(BUILD)/ci/corner.sdc
	echo 'set_input_delay 100 -clock clk [get_ports no_such_port]' >> $(BUILD)/ci/bad_sdc/func.sdc
	if CHECK_DB=$< CHECK_SDC=$(BUILD)/ci/bad_sdc/func.sdc $(OPENROAD) -exit -no_splash scripts/check_flow.tcl > $(BUILD)/ci/bad_sdc/check.log 2>&1; then \
	  echo "check_flow passed constraints that match nothing"; exit 1; \
	fi
	grep '^FAIL sdc' $(BUILD)/ci/bad_sdc/check.log

# sign-off's early checks of both levels' constraints
ci-early: $(SLICE_BUILD)/place/place.odb $(TOP_NETLIST)
	$(SIGNOFF) run signoff/vmem_slice.toml --early $(SLICE_BUILD)/place/place.odb -j $(THREADS) --out $(BUILD)/ci/early_slice
	$(SIGNOFF) run signoff/vmem_top.toml --early $(TOP_NETLIST) -j $(THREADS) --out $(BUILD)/ci/early_top

# every level from a clean checkout to GDS, sign-off on each level, then the project's own checks on the final databases
SIGNOFF_OWN = OWN_SLICE_DB=$(SLICE_BUILD)/final/vmem_slice.odb OWN_TOP_DB=$(FLOW_BUILD)/vmem_top/final/vmem_top.odb \
  OWN_SLICE_SPEF=$(BUILD)/signoff/vmem_slice/parasitics/SS.spef OWN_TOP_SPEF=$(BUILD)/signoff/vmem_top/parasitics/SS.spef OWN_CLOCKS=propagated

SIGNOFF_JOBS ?= $(THREADS)

# the slice's sign-off needs only the slice, so under make -j 2 it runs beside the top's flow
.PHONY: signoff-slice
signoff-slice: gds-slice views-slice
	rm -f $(BUILD)/signoff_slice.failed
	$(SIGNOFF) run signoff/vmem_slice.toml -j $(SIGNOFF_JOBS) || touch $(BUILD)/signoff_slice.failed

signoff: signoff-slice gds-top views clock-wires
	status=0; \
	test ! -e $(BUILD)/signoff_slice.failed || status=1; \
	$(SIGNOFF) run signoff/vmem_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks own-checks-bad $(SIGNOFF_OWN) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

# layout pictures for runs/ (committed, made by this rule)
PICTURE_DBS ?= vmem_slice_place=$(SLICE_BUILD)/place/place.odb vmem_top_place=$(FLOW_BUILD)/vmem_top/place/place.odb \
  vmem_slice_final=$(SLICE_FINAL) vmem_top_global_route=$(FLOW_BUILD)/vmem_top/route/global_route.odb \
  vmem_top_route=$(FLOW_BUILD)/vmem_top/route/route.odb
.PHONY: pictures
pictures:
	for item in $(PICTURE_DBS); do \
	  PICTURE_DB=$${item#*=} PICTURE_PNG=runs/$${item%%=*}.png xvfb-run -a $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl \
	    > $(BUILD)/picture_$${item%%=*}.log 2>&1 || exit 1; \
	  test -s runs/$${item%%=*}.png || { echo "no picture for $$item"; exit 1; }; \
	done
