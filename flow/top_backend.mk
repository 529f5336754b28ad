# top stages after placement, one folder and database each
# the tree and routing stages repair hold at the fast corner, so they also read the slice's fast view
ROUTE_THREADS ?= 8
# the top's routing ran on 14 threads, and the router repeats exactly only at a fixed count
TOP_ROUTE_THREADS ?= 14
SLICE_FAST_LIB ?= $(patsubst %_slow.lib,%_fast.lib,$(SLICE_LIB))
SLICE_GDS ?= $(SLICE_BUILD)/final/vmem_slice.gds
TOP_FINAL := $(TOP_BUILD)/final/vmem_top.odb
TOP_GDS := $(TOP_BUILD)/final/vmem_top.gds
TOP_SCRIPTS := flow/vmem_top/func.sdc flow/corner.sdc
top_backend_env = $(top_env) SLICE_FAST_LIB=$(SLICE_FAST_LIB) SLICE_GDS=$(SLICE_GDS)

$(TOP_BUILD)/cts/cts.odb: $(TOP_BUILD)/place/place.odb flow/vmem_top/cts.tcl $(TOP_SCRIPTS) $(SLICE_LIB) $(SLICE_FAST_LIB)
	mkdir -p $(@D)
	$(top_backend_env) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_top/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

# global route, repair and fill, then detailed routing in a stage of its own, so that it can start again alone
$(TOP_BUILD)/route/global_route.odb: $(TOP_BUILD)/cts/cts.odb flow/vmem_top/route.tcl $(TOP_SCRIPTS) $(SLICE_LIB) $(SLICE_FAST_LIB)
	mkdir -p $(@D)
	$(top_backend_env) $(OPENROAD) -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/vmem_top/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }

$(TOP_BUILD)/route/route.odb: $(TOP_BUILD)/route/global_route.odb flow/vmem_top/droute.tcl
	$(top_backend_env) $(OPENROAD) -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/vmem_top/droute.tcl > $(@D)/droute.log 2>&1 \
	  || { tail -20 $(@D)/droute.log; exit 1; }

# parasitics of the routed top, for the slew repair and the hold ECO, in a session of their own
$(TOP_BUILD)/route/route.spef: $(TOP_BUILD)/route/route.odb flow/vmem_top/extract.tcl
	$(top_backend_env) EXTRACT_FROM=route $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_top/extract.tcl > $(TOP_BUILD)/route/extract.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/route/extract.log; exit 1; }

# slew and clock-slew ECO on the routed top, timed on that extraction at SS, TT and FF
SLICE_TYPICAL_LIB ?= $(patsubst %_slow.lib,%_typical.lib,$(SLICE_LIB))
$(TOP_BUILD)/repair/placed.odb: $(TOP_BUILD)/route/route.odb $(TOP_BUILD)/route/route.spef flow/vmem_top/repair.tcl \
  flow/clock_network.tcl flow/vmem_top/correlated_rc.tcl $(TOP_SCRIPTS) $(SLICE_LIB) $(SLICE_TYPICAL_LIB) $(SLICE_FAST_LIB)
	mkdir -p $(@D)
	$(top_backend_env) $(OPENROAD) -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/vmem_top/repair.tcl > $(@D)/repair.log 2>&1 \
	  || { tail -20 $(@D)/repair.log; exit 1; }

# its detailed route, started again at most twice with the cells that the router found without pin access
# REPAIR_ROUTE_CELLS names cells whose nets are routed again from the first session: in runs 3 to 6 of Top slew repair
# on the routed database (11 and 12 threads) the first session stopped in its third pass at the first register's SI
# pin, in run 9 (14 threads) at the second's D pin, and in the build of commit e3f3b6b (14 threads) at the third's SI pin;
# a session started with the first two's neighbourhood routed again passed
REPAIR_ROUTE_CELLS ?= u_fill.g_entry[0].data[896]$$_DFF_P_ u_output.rd_data[975]$$_SDFF_PN0_ u_request.ctl_write_enable[8]$$_SDFF_PP0_
$(TOP_BUILD)/repair/repair.odb: $(TOP_BUILD)/repair/placed.odb flow/vmem_top/repair_route.tcl
	cells='$(REPAIR_ROUTE_CELLS)'; \
	for attempt in 1 2 3; do \
	  $(top_backend_env) REPAIR_REROUTE_CELLS="$$cells" $(OPENROAD) -exit -no_splash -threads $(TOP_ROUTE_THREADS) \
	    flow/vmem_top/repair_route.tcl > $(@D)/route_$$attempt.log 2>&1 && exit 0; \
	  found=$$(sed -n 's/.*DRT-1231\] Pin \(.*\)\/[^/ ]* does not have access point.*/\1/p' $(@D)/route_$$attempt.log); \
	  test -n "$$found" || { tail -20 $(@D)/route_$$attempt.log; exit 1; }; \
	  echo "repair route attempt $$attempt stopped without pin access at $$found"; \
	  cells="$$cells $$found"; \
	done; \
	tail -20 $(@D)/route_3.log; exit 1

# hold ECO on the routed top, for the paths into the slices that flat timing reads worse than the slice views do
# SLICE_HOLD_GAP is that difference in ps: make slice-hold-gap on the top's tree stage gave 45.5 ps at most at FF
# (mean 24.1) and 76.8 ps at SS (mean 44.4), where the paths into the slices keep far more hold
SLICE_HOLD_GAP ?= 46
$(TOP_BUILD)/eco/eco.odb: $(TOP_BUILD)/route/route.odb $(TOP_BUILD)/route/route.spef flow/vmem_top/eco.tcl $(TOP_SCRIPTS) $(SLICE_LIB) $(SLICE_FAST_LIB)
	mkdir -p $(@D)
	$(top_backend_env) SLICE_HOLD_GAP=$(SLICE_HOLD_GAP) $(OPENROAD) -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/vmem_top/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }

# the nets at the ECO route's markers routed again
$(TOP_BUILD)/fix/fix.odb: $(TOP_BUILD)/eco/eco.odb flow/vmem_top/fix.tcl
	mkdir -p $(@D)
	$(top_backend_env) FIX_FROM=eco FIX_STAGE=fix $(OPENROAD) -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/vmem_top/fix.tcl > $(@D)/fix.log 2>&1 \
	  || { tail -20 $(@D)/fix.log; exit 1; }

# the nets at the slew repair route's markers routed again, a scripted ECO on the routed database
$(TOP_BUILD)/repair_fix/repair_fix.odb: $(TOP_BUILD)/repair/repair.odb flow/vmem_top/fix.tcl
	mkdir -p $(@D)
	$(top_backend_env) FIX_FROM=repair FIX_STAGE=repair_fix $(OPENROAD) -exit -no_splash -threads $(TOP_ROUTE_THREADS) flow/vmem_top/fix.tcl \
	  > $(@D)/fix.log 2>&1 || { tail -20 $(@D)/fix.log; exit 1; }

# the upper power mesh drawn again on the routed top, with wider M8 and M9 straps; no signal is routed there
# TOP_GRID_FROM names the routed stage: repair_fix, the default, the slew repair on the routed top (Top slew repair on
# the routed database) with the nets at its route's markers routed again; repair the slew repair's route as it ends;
# route the detailed route without it; fix the hold ECO's route, which missed setup by 1.2 ns where hold buffers were
# legalized far from their nets (Top routing, Hold ECO)
TOP_GRID_FROM ?= repair_fix
$(TOP_BUILD)/grid/grid.odb: $(TOP_BUILD)/$(TOP_GRID_FROM)/$(TOP_GRID_FROM).odb flow/vmem_top/grid.tcl
	mkdir -p $(@D)
	$(top_backend_env) GRID_FROM=$(TOP_GRID_FROM) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_top/grid.tcl > $(@D)/grid.log 2>&1 \
	  || { tail -20 $(@D)/grid.log; exit 1; }

# parasitics of the grid stage, for the threshold swaps, in a session of their own
$(TOP_BUILD)/grid/grid.spef: $(TOP_BUILD)/grid/grid.odb flow/vmem_top/extract.tcl
	$(top_backend_env) EXTRACT_FROM=grid $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_top/extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -20 $(@D)/extract.log; exit 1; }

# threshold swaps on the routed top: setup and slew at the slow corner, then hold at the fast corner in each mode
$(TOP_BUILD)/tune/tune.odb: $(TOP_BUILD)/grid/grid.odb $(TOP_BUILD)/grid/grid.spef flow/vmem_top/tune.tcl flow/vmem_top/session.tcl flow/clock_network.tcl \
  $(TOP_SCRIPTS) flow/vmem_top/shift.sdc $(SLICE_LIB) $(SLICE_FAST_LIB)
	mkdir -p $(@D)
	for step in setup hold_func hold_shift; do \
	  role=$$( [ $$step = setup ] && echo slow || echo fast ); \
	  lib=$$( [ $$step = setup ] && echo $(SLICE_LIB) || echo $(SLICE_FAST_LIB) ); \
	  $(top_backend_env) SLICE_LIB=$$lib FLOW_ROLE=$$role TUNE_STEP=$$step $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	    flow/vmem_top/tune.tcl > $(@D)/$$step.log 2>&1 || { tail -20 $(@D)/$$step.log; exit 1; }; \
	done

# the slice's layout is merged when it exists, else its cell stays empty and the stream-out fails
# TOP_FINISH_FROM = grid leaves the threshold swaps out
TOP_FINISH_FROM ?= tune
$(TOP_GDS) $(TOP_FINAL) &: $(TOP_BUILD)/$(TOP_FINISH_FROM)/$(TOP_FINISH_FROM).odb flow/vmem_top/finish.tcl flow/vmem_top/session.tcl $(TOP_SCRIPTS) $(wildcard $(SLICE_GDS))
	mkdir -p $(@D)
	$(top_backend_env) FINISH_STAGE=$(TOP_FINISH_FROM) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_top/finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -20 $(@D)/finish.log; exit 1; }

.PHONY: cts-top route-top repair-top repair-fix-top eco-top fix-top grid-top tune-top gds-top
repair-top: $(TOP_BUILD)/repair/repair.odb
repair-fix-top: $(TOP_BUILD)/repair_fix/repair_fix.odb
eco-top: $(TOP_BUILD)/eco/eco.odb
fix-top: $(TOP_BUILD)/fix/fix.odb
grid-top: $(TOP_BUILD)/grid/grid.odb
tune-top: $(TOP_BUILD)/tune/tune.odb
cts-top: $(TOP_BUILD)/cts/cts.odb
route-top: $(TOP_BUILD)/route/route.odb
gds-top: $(TOP_GDS)
