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
VIEWS_ARC_CHECK := scripts/model_compare.py
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS)/uvite_ctc_$(mode)_%.lib))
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

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdf views-sdc views-pins \
        model-compare model-compare-bad

# The Liberty files were once one per corner, in func_hi alone, and such a
# file left in the folder would be taken for a current view.
views: $(VIEWS_ALL)
	@rm -f $(VIEWS_CORNERS:%=$(VIEWS)/uvite_ctc_%.lib) $(VIEWS_CORNERS:%=$(VIEWS_WORK)/lib_%.md5) \
	  $(VIEWS_CORNERS:%=$(VIEWS_WORK)/uvite_ctc_%.lib.log)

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
define model_sdc
$(VIEWS_WORK)/$(1)_model.sdc: $(VIEWS_SDC_$(1)) flow/views.mk
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@
	@if grep -q 'set_driving_cell' $$@; then echo "views: $$@ still sets a driving cell"; rm -f $$@; exit 1; fi
endef

# The shift mode holds scan_en high, so the chip would get no arc for it. The
# scan_shift model frees it with the tester's budget against scan_clk, and its
# arcs then cover the capture cycle as well as the shift.
$(VIEWS_WORK)/scan_shift_model.sdc: $(VIEWS_SDC_scan_shift) flow/views.mk
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< | grep -v '^ *set_case_analysis 1 \[get_ports scan_en\]' > $@
	printf '%s\n' '' '# scan_en free for the model' \
	  'set_input_delay {*}$$outside -max 10.0 [get_ports scan_en]' \
	  'set_input_delay {*}$$outside -min 0.0 [get_ports scan_en]' >> $@
	@if grep -q 'set_driving_cell\|set_case_analysis.*scan_en' $@; then \
	  echo "views: $@ still sets a driving cell or holds scan_en"; rm -f $@; exit 1; fi

# timing model of each mode and corner, with only that corner loaded
define model_lib
$(VIEWS_WORK)/lib_$(1)_$(2).md5: $(VIEWS_IN) $(VIEWS_SCRIPT) $(VIEWS_ARC_CHECK) $(VIEWS_WORK)/$(1)_model.sdc $(SDC_SOURCED) $(call views_spef,$(2)) FORCE
	$$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT) $(VIEWS_ARC_CHECK) $(VIEWS_WORK)/$(1)_model.sdc $(SDC_SOURCED) $(call views_spef,$(2)),$(1) $(2) $(VIEWS_PARASITICS))

$(VIEWS)/uvite_ctc_$(1)_$(2).lib: $(VIEWS_WORK)/lib_$(1)_$(2).md5
	$$(call view_run,lib,$(2),VIEW_MODE=$(1) VIEW_SDC=$(VIEWS_WORK)/$(1)_model.sdc VIEW_SPEF=$(call views_spef,$(2)) VIEW_PYTHON=$(PYTHON) VIEW_ARC_CHECK=$(VIEWS_ARC_CHECK),$(PNR))
endef

$(foreach mode,func_hi func_lo,$(eval $(call model_sdc,$(mode))))
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model_lib,$(mode),$(corner)))))

# constraints of each mode as the tool reads them after the tree
$(VIEWS_WORK)/sdc_%.md5: $(VIEWS_IN) $(VIEWS_SCRIPT) $(SDC_SOURCED) $(call views_spef,slow) FORCE
	$(call stamp,$(VIEWS_IN) $(VIEWS_SCRIPT) $(VIEWS_SDC_$*) $(SDC_SOURCED) $(call views_spef,slow),$* $(VIEWS_PARASITICS))

$(VIEWS_SDCS): $(VIEWS)/%.sdc: $(VIEWS_WORK)/sdc_%.md5
	$(call view_run,sdc,slow,VIEW_SDC=$(VIEWS_SDC_$*) VIEW_SPEF=$(call views_spef,slow),$(PNR))

# pin order
$(VIEWS_WORK)/pins.md5: $(VIEWS_DEF) $(VIEWS_SCRIPT) FORCE
	$(call stamp,$(VIEWS_DEF) $(VIEWS_SCRIPT))

$(VIEWS)/uvite_ctc.pins: $(VIEWS_WORK)/pins.md5
	$(call view_run,pins,slow,VIEW_DEF=$(VIEWS_DEF),openroad -no_init -exit)

# each model against the port timing of the routed database in its own mode
# and corner, one corner a session, and the same on a model from the wrong
# corner's SPEF
ifeq ($(VIEWS_PARASITICS),spef)
COMPARE := $(BUILD)/model_compare
COMPARE_CASES := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(mode)_%))
COMPARE_ROUTED := $(COMPARE_CASES:%=$(COMPARE)/%.txt)

define compare_routed
$(COMPARE)/$(1)_$(2).md5: $(VIEWS_IN) scripts/model_compare.tcl $(VIEWS_SCRIPT) $(VIEWS_WORK)/$(1)_model.sdc $(SDC_SOURCED) $(call views_spef,$(2)) FORCE
	$$(call stamp,$(VIEWS_IN) scripts/model_compare.tcl $(VIEWS_SCRIPT) $(VIEWS_WORK)/$(1)_model.sdc $(SDC_SOURCED) $(call views_spef,$(2)),$(1) $(2))

$(COMPARE)/$(1)_$(2).txt: $(COMPARE)/$(1)_$(2).md5
	@rm -f $$@
	FLOW_DIR=flow COMPARE_MODE=$(1) COMPARE_CORNER=$(2) COMPARE_IN=$(VIEWS_IN) COMPARE_SDC=$(VIEWS_WORK)/$(1)_model.sdc \
	  COMPARE_SPEF=$(call views_spef,$(2)) COMPARE_OUT=$$@ $(PNR) scripts/model_compare.tcl > $(COMPARE)/$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(COMPARE)/$(1)_$(2).log; exit 1; }
	@grep '^model_compare:' $(COMPARE)/$(1)_$(2).log
endef

$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call compare_routed,$(mode),$(corner)))))

compare_case = --case $(1) $(2) $(3) $(COMPARE)/$(1)_$(2).txt $(VIEWS_WORK)/$(1)_model.sdc

model-compare: $(VIEWS_LIBS) $(COMPARE_ROUTED)
	$(PYTHON) scripts/model_compare.py compare \
	  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call compare_case,$(mode),$(corner),$(VIEWS)/uvite_ctc_$(mode)_$(corner).lib))) \
	  > $(COMPARE)/compare.txt; status=$$?; cat $(COMPARE)/compare.txt; exit $$status

# The slow func_hi model written from the fast corner's SPEF must fail the
# comparison on its values, with every port and arc still found.
COMPARE_BAD := $(COMPARE)/bad/uvite_ctc_func_hi_slow.lib

$(COMPARE_BAD): $(VIEWS_IN) $(VIEWS_SCRIPT) $(VIEWS_ARC_CHECK) $(VIEWS_WORK)/func_hi_model.sdc $(call views_spef,fast)
	@mkdir -p $(@D)
	@rm -f $@
	VIEW=lib VIEW_CORNER=slow VIEW_MODE=func_hi VIEW_OUT=$@ VIEW_IN=$(VIEWS_IN) VIEW_PARASITICS=spef FLOW_DIR=flow \
	  VIEW_SDC=$(VIEWS_WORK)/func_hi_model.sdc VIEW_SPEF=$(call views_spef,fast) VIEW_PYTHON=$(PYTHON) VIEW_ARC_CHECK=$(VIEWS_ARC_CHECK) \
	  $(PNR) flow/views.tcl > $(@D)/model.log 2>&1 || { rm -f $@; tail -20 $(@D)/model.log; exit 1; }

model-compare-bad: $(COMPARE_BAD) $(COMPARE)/func_hi_slow.txt $(VIEWS)/uvite_ctc_scan_shift_slow.lib
	@if $(PYTHON) scripts/model_compare.py compare $(call compare_case,func_hi,slow,$(COMPARE_BAD)) > $(COMPARE)/bad/compare.txt 2>&1; then \
	  echo "model-compare-bad: the comparison passed a slow model written from the fast corner's SPEF"; exit 1; \
	fi
	@if grep -q '^model-compare: \(missing\|unparsed\)' $(COMPARE)/bad/compare.txt; then \
	  grep '^model-compare:' $(COMPARE)/bad/compare.txt; echo "model-compare-bad: the comparison failed for another reason"; exit 1; \
	fi
	@tail -n 1 $(COMPARE)/bad/compare.txt | grep 'FAIL.*arcs beyond tolerance' \
	  || { echo "model-compare-bad: no arc was found beyond tolerance"; exit 1; }
	@grep -m 6 'BEYOND' $(COMPARE)/bad/compare.txt
	@echo "model-compare-bad: the comparison fails on the model from the wrong corner's SPEF, as it must"
	awk -f tests/cases/model_without_scan_in.awk $(VIEWS)/uvite_ctc_scan_shift_slow.lib > $(COMPARE)/bad/scan_shift_without_scan_in.lib
	@if $(PYTHON) $(VIEWS_ARC_CHECK) arcs scan_shift $(COMPARE)/bad/scan_shift_without_scan_in.lib > $(COMPARE)/bad/arcs.txt 2>&1; then \
	  echo "model-compare-bad: the arc check passed a scan_shift model without scan_in[0] arcs"; exit 1; \
	fi
	@grep 'scan_in\[0\] has no' $(COMPARE)/bad/arcs.txt || { cat $(COMPARE)/bad/arcs.txt; exit 1; }
	@echo "model-compare-bad: the arc check fails on the model without scan_in[0] arcs, as it must"
else
model-compare model-compare-bad:
	@echo "$@: the comparison needs the routed database's SPEF, not VIEWS_PARASITICS=$(VIEWS_PARASITICS)"; exit 1
endif

# The written constraints name the reference register that the views' session
# picks, which can differ from sign-off's at each of its corners. The table
# reads the views and a sign-off run as they stand and rebuilds neither.
REFERENCE_VIEWS ?= $(BUILD)/views
REFERENCE_TIMING ?= $(BUILD)/signoff/full/timing
REFERENCE_RUN ?= views and sign-off run full at commit $(shell git rev-parse --short HEAD)
REFERENCE_CORNERS := slow typ fast
REFERENCE_OUT := $(BUILD)/reference_table
REFERENCE_BAD := $(REFERENCE_OUT)/bad
REFERENCE_TABLE = $(PYTHON) scripts/reference_table.py --modes $(VIEWS_MODES) --corners $(REFERENCE_CORNERS)

.PHONY: reference-table reference-table-bad

reference-table:
	$(REFERENCE_TABLE) --views $(REFERENCE_VIEWS) --timing $(REFERENCE_TIMING) --run "$(REFERENCE_RUN)" \
	  --out $(REFERENCE_OUT)/references.rst

# Sign-off's func_hi timing at the slow corner without its reference lines, a
# written func_lo SDC with a reference pin cut off and no scan_shift SDC must
# each stop the table, and each be named. The other inputs are linked.
reference-table-bad:
	@rm -rf $(REFERENCE_BAD)
	@for input in $(REFERENCE_TIMING)/func_hi $(REFERENCE_VIEWS)/func_hi.sdc $(REFERENCE_VIEWS)/func_lo.sdc; do \
	  test -e $$input || { echo "reference-table-bad: no input $$input"; exit 1; }; \
	done
	@for tsv in $(REFERENCE_TIMING)/*/*/sta.tsv; do \
	  corner=$$(basename $$(dirname $$tsv)); mode=$$(basename $$(dirname $$(dirname $$tsv))); \
	  copy=$(REFERENCE_BAD)/timing/$$mode/$$corner/sta.tsv; mkdir -p $$(dirname $$copy) || exit 1; \
	  case $$mode/$$corner in \
	    func_hi/slow_*) echo "awk -f tests/cases/signoff_without_references.awk $$tsv > $$copy"; \
	      awk -f tests/cases/signoff_without_references.awk $$tsv > $$copy ;; \
	    *) ln -s "$$(realpath $$tsv)" $$copy ;; \
	  esac || exit 1; \
	done
	@mkdir -p $(REFERENCE_BAD)/views
	ln -s "$$(realpath $(REFERENCE_VIEWS)/func_hi.sdc)" $(REFERENCE_BAD)/views/func_hi.sdc
	sed -f tests/cases/reference_pin_cut.sed $(REFERENCE_VIEWS)/func_lo.sdc > $(REFERENCE_BAD)/views/func_lo.sdc
	@if $(REFERENCE_TABLE) --views $(REFERENCE_BAD)/views --timing $(REFERENCE_BAD)/timing --run "bad inputs" \
	  --out $(REFERENCE_BAD)/references.rst > $(REFERENCE_BAD)/run.log 2>&1; then \
	  echo "reference-table-bad: the table was made from the bad inputs"; exit 1; \
	fi
	@grep 'FAIL' $(REFERENCE_BAD)/run.log | cut -c1-160 | head -8
	@for text in 'func_hi/slow_[^ ]*/sta.tsv holds no reference line' 'func_lo.sdc:[0-9]*: unparsed reference' \
	  'cannot read [^ ]*/scan_shift.sdc'; do \
	  grep -q "$$text" $(REFERENCE_BAD)/run.log || { echo "reference-table-bad: not named: $$text"; exit 1; }; \
	done
	@test ! -e $(REFERENCE_BAD)/references.rst || { echo "reference-table-bad: a table was left behind"; exit 1; }
	@echo "reference-table-bad: the table fails on each bad input, as it must"
