# hand-off views of the routed block
VIEWS_IN ?= $(BUILD)/layout/final.odb
VIEWS_DEF ?= $(VIEWS_IN:.odb=.def)
VIEWS_GDS ?= $(BUILD)/layout/final.gds
VIEWS_PARASITICS ?= spef
VIEWS_SDC_func_hi = $(SDC_FUNC_HI)
VIEWS_SDC_func_lo = $(SDC_FUNC_LO)
VIEWS_SDC_scan_shift = $(SDC_SCAN_SHIFT)
VIEWS_SCRIPT := flow/views.tcl flow/corner.tcl flow/spef_corner.tcl $(SETTINGS)
VIEWS_CORNERS := slow fast
VIEWS_MODES := func_hi func_lo scan_shift

# Liberty and the written constraints take the extracted parasitics. Before
# routing, VIEWS_PARASITICS=placement has them take placement estimates, and
# that early set goes to a folder of its own, without GDS and SPEF, so that
# it is never taken for the hand-off.
ifeq ($(VIEWS_PARASITICS),spef)
VIEWS := $(BUILD)/views
views_spef = $(VIEWS)/uvite_ctc_$(1).spef
else ifeq ($(VIEWS_PARASITICS),placement)
VIEWS := $(BUILD)/views_early
views_spef =
else
$(error VIEWS_PARASITICS is spef or placement, not $(VIEWS_PARASITICS))
endif

VIEWS_WORK := $(VIEWS)/work
VIEWS_MODEL_SDC := $(VIEWS_WORK)/func_hi_model.sdc
VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS)/uvite_ctc_%.lib)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS)/uvite_ctc_%.spef)
VIEWS_SDCS := $(VIEWS_MODES:%=$(VIEWS)/%.sdc)
VIEWS_SDFS := $(VIEWS_CORNERS:%=$(VIEWS)/uvite_ctc_%.sdf)
ifeq ($(VIEWS_PARASITICS),spef)
VIEWS_ALL := $(VIEWS)/uvite_ctc.gds $(VIEWS)/uvite_ctc.lef $(VIEWS_LIBS) $(VIEWS)/uvite_ctc.v \
             $(VIEWS_SPEFS) $(VIEWS_SDFS) $(VIEWS_SDCS) $(VIEWS)/uvite_ctc.pins
else
VIEWS_ALL := $(VIEWS)/uvite_ctc.lef $(VIEWS_LIBS) $(VIEWS)/uvite_ctc.v $(VIEWS_SDCS) $(VIEWS)/uvite_ctc.pins
endif

# The tool writes each view beside its target and renames it once its check
# has passed. The target is removed first, so that a failed run leaves no
# view from an earlier input behind.
define view_run
	@rm -f $@
	VIEW=$(1) VIEW_CORNER=$(2) VIEW_OUT=$@ VIEW_IN=$(VIEWS_IN) VIEW_PARASITICS=$(VIEWS_PARASITICS) FLOW_DIR=flow \
	  $(3) $(4) flow/views.tcl > $(VIEWS_WORK)/$(@F).log 2>&1 || { rm -f $@ $@.new; tail -20 $(VIEWS_WORK)/$(@F).log; exit 1; }
	@test -s $@ || { echo "views: $(@F) is empty"; rm -f $@; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/$(@F).log
endef

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdf views-sdc views-pins

views: $(VIEWS_ALL)

views-gds: $(VIEWS)/uvite_ctc.gds
views-lef: $(VIEWS)/uvite_ctc.lef
views-lib: $(VIEWS_LIBS)
views-netlist: $(VIEWS)/uvite_ctc.v
views-spef: $(VIEWS_SPEFS)
views-sdf: $(VIEWS_SDFS)
views-sdc: $(VIEWS_SDCS)
views-pins: $(VIEWS)/uvite_ctc.pins

# layout from the GDS stage
$(VIEWS_WORK)/gds.md5: $(VIEWS_GDS) FORCE
	$(call stamp,$(VIEWS_GDS))

$(VIEWS)/uvite_ctc.gds: $(VIEWS_WORK)/gds.md5
	@rm -f $@
	cp $(VIEWS_GDS) $@
	@test -s $@ || { echo "views: $(@F) is empty"; rm -f $@; exit 1; }
	@echo "views: $(@F) written"

# abstract
$(VIEWS_WORK)/lef.md5: $(VIEWS_IN) $(VIEWS_SCRIPT) FORCE
	$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT))

$(VIEWS)/uvite_ctc.lef: $(VIEWS_WORK)/lef.md5
	$(call view_run,lef,slow,,$(PNR))

# netlist
$(VIEWS_WORK)/netlist.md5: $(VIEWS_IN) $(VIEWS_SCRIPT) FORCE
	$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT))

$(VIEWS)/uvite_ctc.v: $(VIEWS_WORK)/netlist.md5
	$(call view_run,netlist,slow,,$(PNR))

# parasitics of each corner
$(VIEWS_WORK)/spef_%.md5: $(VIEWS_IN) $(VIEWS_SCRIPT) FORCE
	$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT),$*)

$(VIEWS_SPEFS): $(VIEWS)/uvite_ctc_%.spef: $(VIEWS_WORK)/spef_%.md5
	$(call view_run,spef,$*,,$(PNR))

# delays of each corner for simulation with timing
$(VIEWS_WORK)/sdf_%.md5: $(VIEWS_IN) $(VIEWS_SCRIPT) $(call views_spef,%) FORCE
	$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT) $(call views_spef,$*),$*)

$(VIEWS_SDFS): $(VIEWS)/uvite_ctc_%.sdf: $(VIEWS_WORK)/sdf_%.md5
	$(call view_run,sdf,$*,VIEW_SPEF=$(call views_spef,$*),$(PNR))

# The model's constraints leave out the drivers of the ports. Their delay
# would otherwise go into every arc of the model, and the chip's own drivers
# are timed at the top.
$(VIEWS_MODEL_SDC): $(SDC_FUNC_HI)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(SDC_FUNC_HI) > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; rm -f $@; exit 1; fi

# timing model of each corner, in func_hi
$(VIEWS_WORK)/lib_%.md5: $(VIEWS_IN) $(VIEWS_SCRIPT) $(VIEWS_MODEL_SDC) $(call views_spef,%) FORCE
	$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT) $(VIEWS_MODEL_SDC) $(call views_spef,$*),$* $(VIEWS_PARASITICS))

$(VIEWS_LIBS): $(VIEWS)/uvite_ctc_%.lib: $(VIEWS_WORK)/lib_%.md5
	$(call view_run,lib,$*,VIEW_SDC=$(VIEWS_MODEL_SDC) VIEW_SPEF=$(call views_spef,$*),$(PNR))

# constraints of each mode as the tool reads them after the tree
$(VIEWS_WORK)/sdc_%.md5: $(VIEWS_IN) $(VIEWS_SCRIPT) $(call views_spef,slow) FORCE
	$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT) $(VIEWS_SDC_$*) $(call views_spef,slow),$* $(VIEWS_PARASITICS))

$(VIEWS_SDCS): $(VIEWS)/%.sdc: $(VIEWS_WORK)/sdc_%.md5
	$(call view_run,sdc,slow,VIEW_SDC=$(VIEWS_SDC_$*) VIEW_SPEF=$(call views_spef,slow),$(PNR))

# pin order
$(VIEWS_WORK)/pins.md5: $(VIEWS_DEF) $(VIEWS_SCRIPT) FORCE
	$(call stamp,$(VIEWS_DEF) $(VIEWS_SCRIPT))

$(VIEWS)/uvite_ctc.pins: $(VIEWS_WORK)/pins.md5
	$(call view_run,pins,slow,VIEW_DEF=$(VIEWS_DEF),openroad -no_init -exit)
