# hand-off views of both levels, from the final databases
VIEWS_BUILD := $(BUILD)/views
TOP_VIEWS := $(VIEWS_BUILD)/vmem_top
SLICE_VIEWS := $(VIEWS_BUILD)/vmem_slice
VIEW_ROLES := slow typical fast
VIEW_MODES := func shift

# ASAP7 has one set of RC rules, so the SPEF of every corner holds the same extraction
TOP_VIEW_LIBS := $(foreach role,$(VIEW_ROLES),$(TOP_VIEWS)/vmem_top_$(role).lib)
TOP_VIEW_SPEFS := $(foreach role,$(VIEW_ROLES),$(TOP_VIEWS)/vmem_top_$(role).spef)
TOP_VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach role,$(VIEW_ROLES),$(TOP_VIEWS)/vmem_top_$(mode)_$(role).sdc))
TOP_VIEW_FILES := $(TOP_VIEWS)/vmem_top.gds $(TOP_VIEWS)/vmem_top.lef $(TOP_VIEWS)/vmem_top.v \
  $(TOP_VIEW_LIBS) $(TOP_VIEW_SPEFS) $(TOP_VIEW_SDCS)
SLICE_VIEW_FILES := $(SLICE_VIEWS)/vmem_slice.gds $(SLICE_VIEWS)/vmem_slice.lef $(SLICE_VIEWS)/vmem_slice.v \
  $(foreach role,$(VIEW_ROLES),$(SLICE_VIEWS)/vmem_slice_$(role).lib $(SLICE_VIEWS)/vmem_slice_$(role).spef)

views_env = FLOW_HOME=$(FLOW_HOME) TOP_BUILD=$(TOP_BUILD) SLICE_LIB=$(SLICE_BUILD)/abstract/vmem_slice_$(1).lib FLOW_ROLE=$(1) \
  VIEWS_SOURCE=$(TOP_FINAL) VIEWS_OUT=$(TOP_VIEWS)
view_copy = test -s $< || { echo "$< is missing or empty"; exit 1; }; mkdir -p $(@D); cp $< $@; test -s $@

.PHONY: views $(addprefix views-top-,$(VIEW_ROLES))

views: $(TOP_VIEW_FILES) $(SLICE_VIEW_FILES)
	for file in $^; do test -s $$file || { echo "$$file is missing or empty"; exit 1; }; done
	ls -l $^

# one corner of the top a session, since with several corners loaded the fast model took the slow delays
# the parasitics and, at the slow corner, the abstract come from the same session, and are touched after it so that
# they do not read as older than the model
$(TOP_VIEW_LIBS): $(TOP_VIEWS)/vmem_top_%.lib: $(TOP_FINAL) $(SLICE_BUILD)/abstract/vmem_slice_%.lib \
  flow/vmem_top/views.tcl flow/vmem_top/session.tcl flow/input_checks.tcl $(TOP_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@ $(@D)/vmem_top_$*.spef $(if $(filter slow,$*),$(@D)/vmem_top.lef)
	$(call views_env,$*) $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_top/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/views_$*.log; exit 1; }
	for file in $@ $(@D)/vmem_top_$*.spef $(if $(filter slow,$*),$(@D)/vmem_top.lef); do \
	  test -s $$file || { echo "$$file is missing or empty"; exit 1; }; \
	done
	touch $(@D)/vmem_top_$*.spef $(if $(filter slow,$*),$(@D)/vmem_top.lef)

$(TOP_VIEW_SPEFS): $(TOP_VIEWS)/vmem_top_%.spef: $(TOP_VIEWS)/vmem_top_%.lib
	test -s $@

$(TOP_VIEWS)/vmem_top.lef: $(TOP_VIEWS)/vmem_top_slow.lib
	test -s $@

# the constraints of each mode and corner, read on that corner's parasitics
define top_view_sdc
$(TOP_VIEWS)/vmem_top_$(1)_%.sdc: $(TOP_FINAL) $(TOP_VIEWS)/vmem_top_%.spef $(SLICE_BUILD)/abstract/vmem_slice_%.lib \
  flow/vmem_top/$(1).sdc flow/corner.sdc flow/vmem_top/views.tcl flow/vmem_top/session.tcl
	rm -f $$@
	$$(call views_env,$$*) VIEWS_MODE=$(1) VIEWS_SPEF=$(TOP_VIEWS)/vmem_top_$$*.spef \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/vmem_top/views.tcl > $(TOP_VIEWS)/views_$(1)_$$*.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/views_$(1)_$$*.log; exit 1; }
	test -s $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call top_view_sdc,$(mode))))

$(addprefix views-top-,$(VIEW_ROLES)): views-top-%: $(TOP_VIEWS)/vmem_top_%.lib $(TOP_VIEWS)/vmem_top_%.spef \
  $(foreach mode,$(VIEW_MODES),$(TOP_VIEWS)/vmem_top_$(mode)_%.sdc)

# the top's layout already holds the slices' layout
$(TOP_VIEWS)/vmem_top.gds: $(TOP_GDS)
	$(view_copy)

# the top's netlist followed by the slice's, which must define vmem_slice exactly once
$(TOP_VIEWS)/vmem_top.v: $(TOP_BUILD)/final/vmem_top.v $(SLICE_BUILD)/final/vmem_slice.v $(TOP_FINAL) $(SLICE_FINAL)
	mkdir -p $(@D)
	test -s $(word 1,$^) && test -s $(word 2,$^)
	cat $(word 1,$^) $(word 2,$^) > $@.tmp
	count=$$(grep -c '^module vmem_slice\b' $@.tmp); \
	  [ "$$count" = 1 ] || { echo "$@: module vmem_slice defined $$count times"; rm -f $@.tmp; exit 1; }
	grep -q '^module vmem_top\b' $@.tmp
	mv $@.tmp $@

# the slice's views come from its own flow
$(SLICE_VIEWS)/vmem_slice.gds: $(SLICE_GDS)
	$(view_copy)

$(SLICE_VIEWS)/vmem_slice.lef: $(SLICE_BUILD)/abstract/vmem_slice.lef
	$(view_copy)

$(SLICE_VIEWS)/vmem_slice.v: $(SLICE_BUILD)/final/vmem_slice.v $(SLICE_FINAL)
	$(view_copy)

$(SLICE_VIEWS)/vmem_slice_%.lib: $(SLICE_BUILD)/abstract/vmem_slice_%.lib
	$(view_copy)

$(SLICE_VIEWS)/vmem_slice_%.spef: $(SLICE_BUILD)/abstract/vmem_slice_%.spef $(SLICE_BUILD)/abstract/vmem_slice_%.lib
	$(view_copy)

# clock trunk wire by layer on both final databases, written to runs/
.PHONY: clock-wires
clock-wires: runs/clock_wires_slice.rst runs/clock_wires_top.rst

runs/clock_wires_slice.rst: $(SLICE_FINAL) scripts/clock_wires.tcl
runs/clock_wires_top.rst: $(TOP_FINAL) scripts/clock_wires.tcl

runs/clock_wires_slice.rst runs/clock_wires_top.rst: runs/clock_wires_%.rst:
	mkdir -p $(BUILD)/clock_wires
	WIRES_DB=$< WIRES_LEVEL=vmem_$* WIRES_SCRATCH=$(BUILD)/clock_wires WIRES_OUT=$@ \
	  $(OPENROAD) -exit -no_splash scripts/clock_wires.tcl > $(BUILD)/clock_wires/vmem_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/clock_wires/vmem_$*.log; exit 1; }
	test -s $@
	grep '^clock_wires:' $(BUILD)/clock_wires/vmem_$*.log

# files that the finish and view stages write beside their databases
$(TOP_BUILD)/final/vmem_top.v: $(TOP_FINAL)
	test -s $@

$(SLICE_BUILD)/final/vmem_slice.v: $(SLICE_FINAL)
	test -s $@

$(SLICE_BUILD)/abstract/vmem_slice_%.spef: $(SLICE_BUILD)/abstract/vmem_slice_%.lib
	test -s $@

# make would otherwise delete them as intermediate files, and the next run would write the slice views again
.PRECIOUS: $(SLICE_BUILD)/abstract/vmem_slice_%.spef
