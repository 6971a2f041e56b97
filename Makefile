include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build
QUEUE_DEPTH ?= 24
RTL_DIR ?= rtl
RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC_FUNC_HI ?= constraints/func_hi.sdc
SDC_FUNC_LO ?= constraints/func_lo.sdc
SDC_SCAN_SHIFT ?= constraints/scan_shift.sdc
# sourced by the functional modes' constraints
SDC_SOURCED := constraints/mean_arrival.tcl
SETTINGS := flow/settings.tcl flow/libraries.tcl
SIGNOFF := signoff/uvite_ctc.toml
SIGNOFF_LO := signoff/uvite_ctc_lo.toml
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 8

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/uvite_ctc.v
FLOORPLAN := $(BUILD)/floorplan/floorplan.odb
SCAN_SWAP := $(BUILD)/scan_swap/scan.odb
PDN := $(BUILD)/pdn/pdn.odb
PLACE_GLOBAL := $(BUILD)/place_global/global.odb
SPARE := $(BUILD)/spare/spare.odb
SCAN_STITCH := $(BUILD)/scan_stitch/stitched.odb
PLACE_DETAIL := $(BUILD)/place_detail/placed.odb
PLACED_DEF := $(BUILD)/place_detail/placed.def
PICTURE := $(BUILD)/picture/uvite_ctc.png

STAGE_ENV = FLOW_DIR=flow SDC_FUNC_HI=$(SDC_FUNC_HI) STAGE_DIR=$(@D)

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: spare-check spare-check-bad power-windows-bad filled-picture fill-bad fill-clock-bad fill-base fill-base-bad density fill-extract fill-effect closure-report closure-report-bad clock-tree clock-tree-bad signoff layout routed-picture scan-shift scan-shift-bad check all synth floorplan place picture timing check-floorplan check-floorplan-bad check-flow-bad \
        ci-flow equiv equiv-stitched early signoff-function bench bench-fourstate clock-bench model model-check clean FORCE

all: place

# A stage runs again only when the content of its inputs changes: each stamp
# holds the checksums of the inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.md5: $(RTL) tools/synth.tcl $(SDC_FUNC_HI) $(SDC_SOURCED) FORCE
	$(call stamp,$(RTL) tools/synth.tcl $(SDC_FUNC_HI) $(SDC_SOURCED),QUEUE_DEPTH=$(QUEUE_DEPTH))

$(NETLIST): $(SYNTH_DIR)/inputs.md5
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) THREADS=$(THREADS) RTL_DIR=$(RTL_DIR) SYNTH_SDC=$(SDC_FUNC_HI) \
	  $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	SYNTH_DIR=$(SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) THREADS=$(THREADS) RTL_DIR=$(RTL_DIR) SYNTH_SDC=$(SDC_FUNC_HI) SYNTH_BY_UNIT=1 \
	  $(SYNTH_UNITS) > $(SYNTH_DIR)/synth_by_unit.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth_by_unit.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts_by_unit.rpt
	@grep '^total' $(SYNTH_DIR)/cell_counts.rpt | sed 's/^total/flat netlist/'

synth: $(NETLIST)

$(BUILD)/floorplan/inputs.md5: $(NETLIST) flow/floorplan.tcl flow/pins_release11.txt $(SETTINGS) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl flow/pins_release11.txt $(SETTINGS))

$(FLOORPLAN): $(BUILD)/floorplan/inputs.md5
	$(STAGE_ENV) NETLIST=$(NETLIST) $(PNR) flow/floorplan.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep '^floorplan:' $(@D)/log

$(BUILD)/scan_swap/inputs.md5: $(FLOORPLAN) flow/scan_swap.tcl $(SETTINGS) FORCE
	$(call stamp,$(FLOORPLAN) flow/scan_swap.tcl $(SETTINGS))

$(SCAN_SWAP): $(BUILD)/scan_swap/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(FLOORPLAN) $(PNR) flow/scan_swap.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep '^scan_swap:' $(@D)/log

$(BUILD)/pdn/inputs.md5: $(SCAN_SWAP) flow/pdn.tcl $(SETTINGS) FORCE
	$(call stamp,$(SCAN_SWAP) flow/pdn.tcl $(SETTINGS))

$(PDN): $(BUILD)/pdn/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(SCAN_SWAP) $(PNR) flow/pdn.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }

$(BUILD)/place_global/inputs.md5: $(PDN) flow/place_global.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED) FORCE
	$(call stamp,$(PDN) flow/place_global.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED))

$(PLACE_GLOBAL): $(BUILD)/place_global/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(PDN) $(PNR) flow/place_global.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep '^place_global:' $(@D)/log

# spare gates and flops, after the scan swap and ahead of the chains and trees
$(BUILD)/spare/inputs.md5: $(PLACE_GLOBAL) flow/spare_cells.tcl scripts/spare_sites.py $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED) FORCE
	$(call stamp,$(PLACE_GLOBAL) flow/spare_cells.tcl scripts/spare_sites.py $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED))

$(SPARE): $(BUILD)/spare/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(PLACE_GLOBAL) PYTHON=$(PYTHON) $(PNR) flow/spare_cells.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep '^spare_cells: [0-9]* groups\|^spare_sites:' $(@D)/log

$(BUILD)/scan_stitch/inputs.md5: $(SPARE) flow/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED) FORCE
	$(call stamp,$(SPARE) flow/scan_stitch.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED))

$(SCAN_STITCH): $(BUILD)/scan_stitch/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(SPARE) $(PNR) flow/scan_stitch.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep '^scan_stitch:' $(@D)/log

$(BUILD)/place_detail/inputs.md5: $(SCAN_STITCH) flow/place_detail.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED) FORCE
	$(call stamp,$(SCAN_STITCH) flow/place_detail.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED))

$(PLACE_DETAIL): $(BUILD)/place_detail/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(SCAN_STITCH) $(PNR) flow/place_detail.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }

$(PLACED_DEF): $(PLACE_DETAIL)

# clock trees, hold in every mode, routing and the repairs on the routed wires
CTS := $(BUILD)/cts/cts.odb
HOLD := $(BUILD)/hold/hold.odb
ROUTE := $(BUILD)/route/route.odb
ECO := $(BUILD)/eco/eco.odb
FINAL_DEF := $(BUILD)/layout/final.def
FINAL_GDS := $(BUILD)/layout/final.gds
MODES := func_hi func_lo scan_shift
SDC_MODES := $(SDC_FUNC_HI) $(SDC_FUNC_LO) $(SDC_SCAN_SHIFT) $(SDC_SOURCED)
ECO_ROUNDS ?= 2

$(BUILD)/cts/inputs.md5: $(PLACE_DETAIL) flow/cts.tcl flow/clock_arrivals.tcl $(SETTINGS) $(SDC_MODES) FORCE
	$(call stamp,$(PLACE_DETAIL) flow/cts.tcl flow/clock_arrivals.tcl $(SETTINGS) $(SDC_MODES))

$(CTS): $(BUILD)/cts/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(PLACE_DETAIL) SDC_CTS=$(SDC_SCAN_SHIFT) SDC_FUNC_LO=$(SDC_FUNC_LO) CLOCK_SESSION="$(PNR)" $(PNR) flow/cts.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep '^cts:\|CTS-0901' $(@D)/log

$(BUILD)/hold/inputs.md5: $(CTS) flow/hold.tcl flow/corners.tcl flow/hold_repair.tcl $(SETTINGS) $(SDC_MODES) FORCE
	$(call stamp,$(CTS) flow/hold.tcl flow/corners.tcl flow/hold_repair.tcl $(SETTINGS) $(SDC_MODES))

# each mode in turn, since a session holds the constraints of one
$(HOLD): $(BUILD)/hold/inputs.md5
	@previous=$(CTS); for mode in $(MODES); do \
	  $(STAGE_ENV) STAGE_IN=$$previous MODE=$$mode SDC_MODE=constraints/$$mode.sdc \
	    $(PNR) flow/hold.tcl > $(@D)/$$mode.log 2>&1 || { tail -20 $(@D)/$$mode.log; exit 1; }; \
	  grep -A1 '^hold: .* after' $(@D)/$$mode.log | tr '\n' ' '; echo; \
	  previous=$(@D)/hold_$$mode.odb; \
	done; cp $$previous $@

$(BUILD)/route/inputs.md5: $(HOLD) flow/route.tcl flow/corners.tcl flow/hold_repair.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED) FORCE
	$(call stamp,$(HOLD) flow/route.tcl flow/corners.tcl flow/hold_repair.tcl $(SETTINGS) $(SDC_FUNC_HI) $(SDC_SOURCED))

$(ROUTE): $(BUILD)/route/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(HOLD) $(PNR) flow/route.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	@grep 'GRT-9010\|Number of violations\|ANT-000' $(@D)/log | tail -4

$(BUILD)/eco/inputs.md5: $(ROUTE) flow/eco.tcl flow/corners.tcl flow/corner.tcl flow/hold_repair.tcl flow/spef_corner.tcl $(SETTINGS) $(SDC_MODES) FORCE
	$(call stamp,$(ROUTE) flow/eco.tcl flow/corners.tcl flow/corner.tcl flow/hold_repair.tcl flow/spef_corner.tcl $(SETTINGS) $(SDC_MODES),ECO_ROUNDS=$(ECO_ROUNDS))

# rounds over the modes on the routed database, each repairing what it finds
$(ECO): $(BUILD)/eco/inputs.md5
	@previous=$(ROUTE); for round in $$(seq $(ECO_ROUNDS)); do for mode in $(MODES); do \
	  $(STAGE_ENV) STAGE_IN=$$previous MODE=$$mode SDC_MODE=constraints/$$mode.sdc \
	    $(PNR) flow/eco.tcl > $(@D)/$${mode}_$$round.log 2>&1 || { tail -20 $(@D)/$${mode}_$$round.log; exit 1; }; \
	  grep '^eco:' $(@D)/$${mode}_$$round.log; \
	  mv $(@D)/eco_$$mode.odb $(@D)/eco_$${mode}_$$round.odb; previous=$(@D)/eco_$${mode}_$$round.odb; \
	done; done; \
	for mode in $(MODES); do \
	  $(STAGE_ENV) STAGE_IN=$$previous MODE=$$mode SDC_MODE=constraints/$$mode.sdc ECO_CORNER=fast \
	    $(PNR) flow/eco.tcl > $(@D)/$${mode}_fast.log 2>&1 || { tail -20 $(@D)/$${mode}_fast.log; exit 1; }; \
	  grep '^eco:' $(@D)/$${mode}_fast.log; \
	  mv $(@D)/eco_$$mode.odb $(@D)/eco_$${mode}_fast.odb; previous=$(@D)/eco_$${mode}_fast.odb; \
	done; cp $$previous $@

$(BUILD)/layout/inputs.md5: $(ECO) flow/final.tcl scripts/gds_merge.py $(SETTINGS) FORCE
	$(call stamp,$(ECO) flow/final.tcl scripts/gds_merge.py $(SETTINGS))

$(FINAL_DEF): $(BUILD)/layout/inputs.md5
	$(STAGE_ENV) STAGE_IN=$(ECO) $(PNR) flow/final.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }

MERGED_GDS := $(BUILD)/layout/merged.gds

$(MERGED_GDS): $(FINAL_DEF)
	$(PYTHON) scripts/gds_merge.py $(FINAL_DEF) $@

CLOCK_WIRES := $(BUILD)/layout/clock_wires.gds

# metal of the clock nets, which the metal fill keeps further away from
$(CLOCK_WIRES): $(FINAL_DEF) $(MERGED_GDS) scripts/clock_wires.py
	$(PYTHON) scripts/clock_wires.py $(FINAL_DEF) $(MERGED_GDS) $@ > $(BUILD)/layout/clock_wires.log 2>&1 \
	  || { rm -f $@; tail -5 $(BUILD)/layout/clock_wires.log; exit 1; }
	@tail -n 1 $(BUILD)/layout/clock_wires.log

# metal and front-end fill, drawn into the merged GDS's top cell
$(BUILD)/layout/fill.md5: $(MERGED_GDS) $(CLOCK_WIRES) scripts/fill.py scripts/fill_rules.json FORCE
	$(call stamp,$(MERGED_GDS) $(CLOCK_WIRES) scripts/fill.py scripts/fill_rules.json)

FILL = $(PYTHON) scripts/fill.py --threads $(THREADS) --clock-wires $(CLOCK_WIRES)

$(FINAL_GDS): $(BUILD)/layout/fill.md5
	$(FILL) --report $(BUILD)/layout/fill.rpt $(MERGED_GDS) $@ > $(BUILD)/layout/fill.log 2>&1 \
	  || { tail -20 $(BUILD)/layout/fill.log; exit 1; }
	@grep '^fill:' $(BUILD)/layout/fill.log | tail -8

layout: $(FINAL_GDS)

# the fill's own check must refuse Metal2 fill 0.30 um from the wires
fill-bad: $(MERGED_GDS) $(CLOCK_WIRES)
	@mkdir -p $(BUILD)/bad
	@if $(FILL) --bad $(MERGED_GDS) $(BUILD)/bad/filled.gds > $(BUILD)/bad/fill.log 2>&1; then \
	  echo "fill-bad: Metal2 fill 0.30 um from the wires passed the check"; exit 1; \
	fi
	@grep 'closer than' $(BUILD)/bad/fill.log | head -3
	@echo "fill-bad: the check refuses fill too close to the wires, as it must"

# and metal fill drawn without its wider keep-out around the clock wires
fill-clock-bad: $(MERGED_GDS) $(CLOCK_WIRES)
	@mkdir -p $(BUILD)/bad
	@if $(FILL) --bad-clock $(MERGED_GDS) $(BUILD)/bad/clock_filled.gds > $(BUILD)/bad/fill_clock.log 2>&1; then \
	  echo "fill-clock-bad: metal fill without the clock keep-out passed the check"; exit 1; \
	fi
	@grep 'closer than .* to clock wires\|over clock wires' $(BUILD)/bad/fill_clock.log \
	  || { echo "fill-clock-bad: the check failed, but not on the clock wires"; tail -5 $(BUILD)/bad/fill_clock.log; exit 1; }
	@echo "fill-clock-bad: the check refuses fill too close to the clock wires, as it must"

# base-layer fill of the merged GDS and of a copy with other wires and vias,
# equal shape for shape, and unequal under a keep-out around every instance
fill-base: $(MERGED_GDS)
	$(PYTHON) scripts/fill_base.py --threads $(THREADS) --out $(BUILD)/fill_base $(MERGED_GDS)

fill-base-bad: $(MERGED_GDS)
	@mkdir -p $(BUILD)/bad
	@if $(PYTHON) scripts/fill_base.py --threads $(THREADS) --bad --out $(BUILD)/bad/fill_base $(MERGED_GDS) \
	  > $(BUILD)/bad/fill_base.log 2>&1; then \
	  echo "fill-base-bad: Activ fill kept away from the via cells passed the check"; exit 1; \
	fi
	@grep 'fill differs' $(BUILD)/bad/fill_base.log || { tail -5 $(BUILD)/bad/fill_base.log; exit 1; }
	@echo "fill-base-bad: the check refuses base-layer fill that follows the vias, as it must"

# the kit's density rules on the filled GDS, in a configuration of their own
density: $(FINAL_GDS)
	-signoff run signoff/density.toml --only drc -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/density | tee $(BUILD)/signoff/density.log

ROUTED_PICTURE := $(BUILD)/picture/uvite_ctc_routed.png

$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=2 \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/routed.log 2>&1 || { tail -20 $(@D)/routed.log; exit 1; }

routed-picture: $(ROUTED_PICTURE)

# the filled GDS as the chip receives it
FILLED_PICTURE := $(BUILD)/picture/uvite_ctc_filled.png

$(FILLED_PICTURE): $(FINAL_GDS) scripts/gds_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/gds_picture.py $(FINAL_GDS) $@

filled-picture: $(FILLED_PICTURE)

# a shift through every chain of the routed netlist, and the same on broken copies
scan-shift: $(FINAL_DEF)
	SCAN_NETLIST=$(BUILD)/layout/final.v SCAN_CHAINS=$(BUILD)/scan_stitch/chains.txt SCAN_OUT=$(BUILD)/scan_shift tools/scan_shift.sh

scan-shift-bad: $(FINAL_DEF)
	SCAN_BAD=1 SCAN_NETLIST=$(BUILD)/layout/final.v SCAN_CHAINS=$(BUILD)/scan_stitch/chains.txt SCAN_OUT=$(BUILD)/scan_shift tools/scan_shift.sh

# spare cells of the routed database against the specification's pitch,
# boxes and share, with their table for the hand-off; and the same on
# databases with a group taken out, a group spread and a flop moved away
SPARE_CHECK = SETTINGS=flow/settings.tcl SPARE_DB=$(BUILD)/layout/final.odb SPARE_SDC=$(SDC_FUNC_HI) $(PNR) scripts/spare_check.tcl

spare-check: $(FINAL_DEF)
	@mkdir -p $(BUILD)/spare_check
	SPARE_TABLE=$(BUILD)/spare_check/spare_cells.csv $(SPARE_CHECK) > $(BUILD)/spare_check/log 2>&1 \
	  || { grep '^spare_check:' $(BUILD)/spare_check/log | tail -20; exit 1; }
	@grep '^spare_check:' $(BUILD)/spare_check/log | grep -v ' group g[0-9]* at \| flop spare_f[0-9]*_'

# each bad database must fail the check, on the measure that it breaks
define spare_bad
	@if SPARE_BAD=$(1) $(SPARE_CHECK) > $(BUILD)/bad/spare_check_$(1).log 2>&1; then \
	  echo "spare-check-bad: the check passed a database with $(2)"; exit 1; \
	fi
	@grep -q '$(3)' $(BUILD)/bad/spare_check_$(1).log \
	  || { echo "spare-check-bad: the check failed with $(2) but not on $(4)"; tail -5 $(BUILD)/bad/spare_check_$(1).log; exit 1; }
	@grep 'bad database\|FAIL' $(BUILD)/bad/spare_check_$(1).log | head -4
	@echo "spare-check-bad: the check fails with $(2) as it must"
endef

spare-check-bad: $(FINAL_DEF)
	@mkdir -p $(BUILD)/bad
	$(call spare_bad,group,a group taken out,FAIL design cell .* from the nearest complete group,the distance to a group)
	$(call spare_bad,spread,a group cell moved 200 um,FAIL group .* past the box,the group box)
	$(call spare_bad,flop,a spare flop moved into an SRAM,FAIL spare_f.* registers of .* fewer than,the registers around a flop)

# metal fill of the delivered GDS joined to the routed database as a grounded
# net and extracted, scaled to each corner as sign-off scales its own
FILL_EXTRACT := $(BUILD)/fill_extract
FILLED_SPEFS := $(FILL_EXTRACT)/filled_slow.spef $(FILL_EXTRACT)/filled_fast.spef

$(FILL_EXTRACT)/inputs.md5: $(FINAL_GDS) $(FINAL_DEF) scripts/fill_shapes.py flow/fill_extract.tcl flow/spef_corner.tcl $(SETTINGS) FORCE
	$(call stamp,$(FINAL_GDS) $(BUILD)/layout/final.odb scripts/fill_shapes.py flow/fill_extract.tcl flow/spef_corner.tcl $(SETTINGS))

$(FILLED_SPEFS) &: $(FILL_EXTRACT)/inputs.md5
	@rm -f $(FILLED_SPEFS)
	$(PYTHON) scripts/fill_shapes.py $(FINAL_GDS) $(@D)/boxes.txt > $(@D)/shapes.log 2>&1 || { tail -5 $(@D)/shapes.log; exit 1; }
	@cat $(@D)/shapes.log
	FLOW_DIR=flow STAGE_IN=$(BUILD)/layout/final.odb STAGE_DIR=$(@D) FILL_BOXES=$(@D)/boxes.txt \
	  $(PNR) flow/fill_extract.tcl > $(@D)/log 2>&1 || { rm -f $(FILLED_SPEFS); tail -20 $(@D)/log; exit 1; }
	@grep '^fill_extract:' $(@D)/log
	@for spef in $(FILLED_SPEFS); do test -s $$spef || { echo "fill_extract: no $$spef"; rm -f $(FILLED_SPEFS); exit 1; }; done

fill-extract: $(FILLED_SPEFS)

# skew, insertion and the clock structure of the routed layout, each mode and
# corner, without the fill and with it
CLOCK_TREE_ENV = CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF_SLOW=$(BUILD)/views/uvite_ctc_slow.spef \
  CLOCK_SPEF_FAST=$(BUILD)/views/uvite_ctc_fast.spef CLOCK_FILLED_SPEF_SLOW=$(FILL_EXTRACT)/filled_slow.spef \
  CLOCK_FILLED_SPEF_FAST=$(FILL_EXTRACT)/filled_fast.spef CLOCK_OUT=$(BUILD)/clock_tree

clock-tree: $(FINAL_DEF) views $(FILLED_SPEFS)
	$(CLOCK_TREE_ENV) scripts/clock_tree.sh
	SETTINGS=flow/settings.tcl CLOCK_MODE=func_lo CLOCK_CORNER=slow CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(BUILD)/views/uvite_ctc_slow.spef \
	  CLOCK_REPORT=$(BUILD)/clock_tree/paths_func_lo_slow.txt openroad -no_init -exit scripts/clock_paths.tcl \
	  > $(BUILD)/clock_tree/paths.log 2>&1 || { tail -5 $(BUILD)/clock_tree/paths.log; exit 1; }
	@tail -n 1 $(BUILD)/clock_tree/paths_func_lo_slow.txt

# a loaded leaf net in each extraction, and a spare flip-flop made late
clock-tree-bad: $(FINAL_DEF) views $(FILLED_SPEFS)
	$(CLOCK_TREE_ENV) CLOCK_BAD=plain scripts/clock_tree.sh
	$(CLOCK_TREE_ENV) CLOCK_BAD=filled scripts/clock_tree.sh
	$(CLOCK_TREE_ENV) CLOCK_BAD=spare scripts/clock_tree.sh

# the fill's effect on the worst paths, with the extraction that sees it
fill-effect: $(FINAL_DEF) views $(FILLED_SPEFS)
	BUILD=$(BUILD) FILL_EXTRACT=$(FILL_EXTRACT) PYTHON=$(PYTHON) scripts/fill_effect.sh

# worst paths of the last sign-off run and where the hold cells stand, and
# the same on a cut report
closure-report:
	PYTHON=$(PYTHON) CLOSURE_SIGNOFF=$(BUILD)/signoff/full CLOSURE_DEF=$(FINAL_DEF) CLOSURE_OUT=$(BUILD)/closure scripts/closure_report.sh

closure-report-bad:
	PYTHON=$(PYTHON) CLOSURE_BAD=1 CLOSURE_SIGNOFF=$(BUILD)/signoff/full CLOSURE_DEF=$(FINAL_DEF) CLOSURE_OUT=$(BUILD)/closure scripts/closure_report.sh

# timing of the placed design in each functional mode
SDC_func_hi = $(SDC_FUNC_HI)
SDC_func_lo = $(SDC_FUNC_LO)

$(BUILD)/timing/%.md5: $(PLACE_DETAIL) flow/report_timing.tcl $(SETTINGS) FORCE
	$(call stamp,$(PLACE_DETAIL) flow/report_timing.tcl $(SETTINGS) $(SDC_$*) $(SDC_SOURCED),$*)

$(BUILD)/timing/timing_%.rpt: $(BUILD)/timing/%.md5
	$(STAGE_ENV) STAGE_IN=$(PLACE_DETAIL) MODE=$* SDC_MODE=$(SDC_$*) \
	  $(PNR) flow/report_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@sed -n '1,/^Startpoint/p' $@ | grep -v '^Startpoint'

timing: $(BUILD)/timing/timing_func_hi.rpt $(BUILD)/timing/timing_func_lo.rpt

place: $(PLACED_DEF) timing

floorplan: $(FLOORPLAN)

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DIR=flow PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=3 \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }

picture: $(PICTURE)

# floorplan and scan targets held against the floorplan and the placed design
CHECK = SETTINGS=flow/settings.tcl CHAINS=$(BUILD)/scan_stitch/chains.txt openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan/floorplan.def $(CHECK)
	CHECK_STAGE=placed CHECK_DEF=$(PLACED_DEF) $(CHECK)

check-floorplan-bad: $(PLACED_DEF)
	@mkdir -p $(BUILD)/bad
	sed -f tests/cases/pin_wrong_edge.sed $(PLACED_DEF) > $(BUILD)/bad/placed.def
	@if CHECK_STAGE=placed CHECK_DEF=$(BUILD)/bad/placed.def $(CHECK) > $(BUILD)/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a pin on the wrong edge"; exit 1; \
	fi
	@grep 'FAIL' $(BUILD)/bad/check.log
	@echo "check-floorplan-bad: the check fails on the moved pin, as it must"
	sed -f tests/cases/die_taller.sed $(PLACED_DEF) > $(BUILD)/bad/outline.def
	@if CHECK_STAGE=placed CHECK_DEF=$(BUILD)/bad/outline.def $(CHECK) > $(BUILD)/bad/outline.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a die taller than the outline"; exit 1; \
	fi
	@grep 'FAIL' $(BUILD)/bad/outline.log
	@echo "check-floorplan-bad: the check fails on the taller die, as it must"

# flow through global placement and scan stitching, with its checks in each mode
$(BUILD)/check_flow.ok: $(SCAN_STITCH) flow/check_flow.tcl $(SDC_FUNC_HI) $(SDC_FUNC_LO) $(SDC_SCAN_SHIFT) $(SDC_SOURCED)
	@rm -f $@
	for mode in func_hi=$(SDC_FUNC_HI) func_lo=$(SDC_FUNC_LO) scan_shift=$(SDC_SCAN_SHIFT); do \
	  FLOW_DIR=flow STAGE_IN=$(SCAN_STITCH) CHECK_MODE=$${mode%%=*} CHECK_SDC=$${mode#*=} \
	    $(PNR) flow/check_flow.tcl > $(BUILD)/check_flow_$${mode%%=*}.log 2>&1; \
	  grep '^check_flow:' $(BUILD)/check_flow_$${mode%%=*}.log | head -40; \
	  grep -q '^check_flow: pass$$' $(BUILD)/check_flow_$${mode%%=*}.log || exit 1; \
	done
	@touch $@

ci-flow: $(BUILD)/check_flow.ok

check-flow-bad: $(SCAN_STITCH)
	@mkdir -p $(BUILD)/bad
	cat $(SDC_FUNC_HI) tests/cases/sdc_unmatched.sdc > $(BUILD)/bad/func_hi.sdc
	@if FLOW_DIR=flow STAGE_IN=$(SCAN_STITCH) CHECK_MODE=func_hi CHECK_SDC=$(BUILD)/bad/func_hi.sdc \
	  $(PNR) flow/check_flow.tcl > $(BUILD)/bad/check_flow.log 2>&1; then \
	  echo "check-flow-bad: the check passed a constraint that matches nothing"; exit 1; \
	fi
	@grep 'FAIL func_hi constraints' $(BUILD)/bad/check_flow.log
	@echo "check-flow-bad: the check fails on the unmatched constraint, as it must"

equiv: $(NETLIST)
	BUILD=$(BUILD) QUEUE_DEPTH=$(QUEUE_DEPTH) THREADS=$(THREADS) $(EQUIV) synthesized

equiv-stitched: $(SCAN_STITCH)
	BUILD=$(BUILD) QUEUE_DEPTH=$(QUEUE_DEPTH) THREADS=$(THREADS) $(EQUIV) stitched

early: $(PLACED_DEF)
	signoff run $(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# everything from the committed sources to the end of the sign-off run
signoff:
	BUILD=$(BUILD) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff.sh

# the power windows' check on the recorded frames of release 1.1: a window
# that reaches the drain, or one that is too short, must fail
power-windows-bad:
	@python3 scripts/power_windows.py $(SIGNOFF) tests/power_windows/workload_frames.txt --from-ns 36000 --to-ns 151000 \
	  || { echo "power windows: a window on the steady frames failed"; exit 1; }
	@if python3 scripts/power_windows.py $(SIGNOFF) tests/power_windows/workload_frames.txt --from-ns 36000 --to-ns 200000; then \
	  echo "power windows: a window into the drain passed"; exit 1; fi
	@if python3 scripts/power_windows.py $(SIGNOFF_LO) tests/power_windows/workload_frames.txt --from-ns 260000 --to-ns 555000; then \
	  echo "power windows: a window over the rate switch passed"; exit 1; fi
	@if python3 scripts/power_windows.py $(SIGNOFF_LO) tests/power_windows/workload_frames.txt --from-ns 400000 --to-ns 555000; then \
	  echo "power windows: a short window passed"; exit 1; fi
	@echo "power windows: every bad window failed"

signoff-function:
	signoff run $(SIGNOFF) --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

bench:
	tools/bench.sh

clock-bench:
	tools/clock_bench.sh

bench-fourstate:
	tools/bench_fourstate.sh

model:
	model/run_models.sh

model-check:
	python3 model/ctc_ref.py --check

# the test command that CI runs
check:
	scripts/check.sh

clean:
	rm -rf $(BUILD)/*

FORCE:

.SECONDARY:
include flow/views.mk
include tb/exit/exit.mk
include scripts/integration.mk
