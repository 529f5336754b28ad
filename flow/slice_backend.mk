# slice stages after placement, one folder and database each
ROUTE_THREADS ?= 8
SLICE_FINAL := $(SLICE_BUILD)/final/vmem_slice.odb
SLICE_GDS := $(SLICE_BUILD)/final/vmem_slice.gds
SLICE_SCRIPTS := flow/vmem_slice/func.sdc flow/corner.sdc

$(SLICE_BUILD)/cts/cts.odb: $(SLICE_BUILD)/place/place.odb flow/vmem_slice/cts.tcl $(SLICE_SCRIPTS)
	mkdir -p $(@D)
	$(slice_env) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_slice/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }

$(SLICE_BUILD)/route/route.odb: $(SLICE_BUILD)/cts/cts.odb flow/vmem_slice/route.tcl $(SLICE_SCRIPTS)
	mkdir -p $(@D)
	$(slice_env) $(OPENROAD) -exit -no_splash -threads $(ROUTE_THREADS) flow/vmem_slice/route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }

# parasitics of the routed slice, in a session of their own
$(SLICE_BUILD)/route/route.spef: $(SLICE_BUILD)/route/route.odb flow/vmem_slice/extract.tcl flow/vmem_slice/session.tcl
	$(slice_env) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_slice/extract.tcl > $(SLICE_BUILD)/route/extract.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/route/extract.log; exit 1; }

# timing ECO on the routed slice
$(SLICE_BUILD)/eco/eco.odb: $(SLICE_BUILD)/route/route.odb $(SLICE_BUILD)/route/route.spef flow/vmem_slice/eco.tcl \
  flow/vmem_slice/session.tcl flow/clock_network.tcl $(SLICE_SCRIPTS)
	mkdir -p $(@D)
	$(slice_env) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_slice/eco.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }

$(SLICE_GDS) $(SLICE_FINAL) &: $(SLICE_BUILD)/eco/eco.odb flow/vmem_slice/finish.tcl flow/vmem_slice/session.tcl $(SLICE_SCRIPTS)
	mkdir -p $(@D)
	$(slice_env) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_slice/finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -20 $(@D)/finish.log; exit 1; }

# views of the routed slice, one corner a session
# these explicit rules take over from the placement-based pattern rule in flow.mk
SLICE_LIBS := $(foreach role,slow typical fast,$(SLICE_BUILD)/abstract/vmem_slice_$(role).lib)

$(SLICE_LIBS): $(SLICE_BUILD)/abstract/vmem_slice_%.lib: $(SLICE_FINAL) flow/vmem_slice/views.tcl flow/vmem_slice/session.tcl \
  flow/input_checks.tcl $(SLICE_SCRIPTS)
	mkdir -p $(@D)
	$(slice_env) FLOW_ROLE=$* VIEWS_SOURCE=$(SLICE_FINAL) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_slice/views.tcl \
	  > $(SLICE_BUILD)/views_$*.log 2>&1 || { tail -20 $(SLICE_BUILD)/views_$*.log; exit 1; }

# the slow session writes the abstract too
$(SLICE_BUILD)/abstract/vmem_slice.lef: $(SLICE_BUILD)/abstract/vmem_slice_slow.lib

.PHONY: cts-slice route-slice eco-slice gds-slice views-slice
cts-slice: $(SLICE_BUILD)/cts/cts.odb
route-slice: $(SLICE_BUILD)/route/route.odb
eco-slice: $(SLICE_BUILD)/eco/eco.odb
gds-slice: $(SLICE_GDS)
views-slice: $(SLICE_LIBS) $(SLICE_BUILD)/abstract/vmem_slice.lef
