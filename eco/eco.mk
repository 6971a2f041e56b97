# Release 1.1: the functional ECO on release 1.0 (ahb_hreadyout high while
# hresetn is low). Release 1.0's sources stay as they are; the patches of
# eco/ are applied to a copy, and the ECO stage works on 1.0's routed
# database. See eco/README.rst.
ECO_DIR := $(BUILD)/eco11
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/constraints.patch
ECO_SOURCES := $(RTL) $(sort $(shell find tb -type f)) $(wildcard constraints/*.sdc) design.json
ECO_SYNTH := $(ECO_DIR)/synth/uvite_ctc.v

# release 1.0's runs and the run of the change
ECO_BENCH_RUNS ?= workload exit regs reset_alone reset_handoff reset_all edac review cases_1 cases_2 model_cases \
  deep_queues bus_reset

.PHONY: eco-copy eco-synth eco-bench eco-bench-fourstate

$(ECO_DIR)/copy.md5: $(ECO_SOURCES) $(ECO_PATCHES) eco/copy.sh FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/copy.sh)

$(ECO_SRC)/design.json: $(ECO_DIR)/copy.md5
	eco/copy.sh $(ECO_SRC)

eco-copy: $(ECO_SRC)/design.json

# the patched RTL, synthesized as release 1.0's was: the reference of the ECO
$(ECO_DIR)/synth/inputs.md5: $(ECO_SRC)/design.json tools/synth.tcl FORCE
	$(call stamp,$(wildcard $(ECO_SRC)/rtl/*.sv) $(ECO_SRC)/constraints/func_hi.sdc tools/synth.tcl,QUEUE_DEPTH=$(QUEUE_DEPTH))

$(ECO_SYNTH): $(ECO_DIR)/synth/inputs.md5
	rm -rf $(@D)/stages
	SYNTH_DIR=$(@D) QUEUE_DEPTH=$(QUEUE_DEPTH) THREADS=$(THREADS) RTL_DIR=$(ECO_SRC)/rtl SYNTH_SDC=$(ECO_SRC)/constraints/func_hi.sdc \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep '^total' $(@D)/cell_counts.rpt | sed 's/^total/patched netlist/'

eco-synth: $(ECO_SYNTH)

# the patched testbench on the patched RTL
eco-bench: $(ECO_SRC)/design.json
	BENCH_F=$(ECO_SRC)/tb/bench.f BENCH_OUT=$(ECO_DIR)/bench tools/bench.sh $(ECO_BENCH_RUNS)

eco-bench-fourstate: $(ECO_SRC)/design.json
	BENCH_F=$(ECO_SRC)/tb/bench.f BENCH_OUT=$(ECO_DIR)/bench_fourstate tools/bench_fourstate.sh $(ECO_FOURSTATE_RUNS)

# the ECO stage on release 1.0's routed database
ECO_START := $(BUILD)/layout/final.odb
ECO_PATCH := $(ECO_DIR)/patch/patch.tcl
ECO_EDIT := $(ECO_DIR)/edit/edit.odb
ECO_ROUTE := $(ECO_DIR)/edit/route.odb
ECO_REPAIR := $(ECO_DIR)/repair/repair.odb
ECO_FINAL := $(ECO_DIR)/final/final.odb
ECO_FINAL_DEF := $(ECO_DIR)/final/final.def
ECO_MERGED_GDS := $(ECO_DIR)/final/merged.gds
ECO_FINAL_GDS := $(ECO_DIR)/final/final.gds
ECO_SDC_MODES := $(MODES:%=$(ECO_SRC)/constraints/%.sdc)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_ENV = FLOW_DIR=flow STAGE_DIR=$(@D)

.PHONY: eco-patch eco-layout

$(ECO_DIR)/patch/inputs.md5: $(FINAL_DEF) $(ECO_SYNTH) eco/eco_netlist.py FORCE
	$(call stamp,$(BUILD)/layout/final.v $(ECO_SYNTH) eco/eco_netlist.py)

$(ECO_PATCH): $(ECO_DIR)/patch/inputs.md5
	$(PYTHON) eco/eco_netlist.py $(ECO_LIBERTY) $(BUILD)/layout/final.v $(ECO_SYNTH) $@ $(@D)/report.txt

eco-patch: $(ECO_PATCH)

# the patched cones go in, the cells they replace come out, and the changed nets are routed
$(ECO_DIR)/edit/inputs.md5: $(ECO_PATCH) eco/eco_edit.tcl eco/eco_place.tcl eco/eco_route.tcl $(SETTINGS) $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_START) $(ECO_PATCH) $(BUILD)/scan_stitch/chains.txt eco/eco_edit.tcl eco/eco_place.tcl eco/eco_route.tcl $(SETTINGS) $(ECO_SRC)/constraints/func_hi.sdc)

$(ECO_ROUTE): $(ECO_DIR)/edit/inputs.md5
	$(ECO_ENV) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) SDC_MODE=$(ECO_SRC)/constraints/func_hi.sdc \
	  ECO_CHAINS=$(BUILD)/scan_stitch/chains.txt ECO_CHAIN_CLOCK=hclk \
	  $(PNR) eco/eco_edit.tcl > $(@D)/edit.log 2>&1 || { tail -20 $(@D)/edit.log; exit 1; }
	@grep '^eco:' $(@D)/edit.log | grep -v 'fill taken out\|removed [a-z]\|net .* removed'
	$(ECO_ENV) STAGE_IN=$(ECO_EDIT) $(PNR) eco/eco_route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	@grep 'Completing 100%\|ANT-000' $(@D)/route.log | tail -3

# the chain list with the registers that the edit stitched in
ECO_CHAIN_LIST := $(ECO_DIR)/chains.txt

$(ECO_CHAIN_LIST): $(ECO_ROUTE) eco/eco_chains.py
	$(PYTHON) eco/eco_chains.py $(BUILD)/scan_stitch/chains.txt $(ECO_DIR)/edit/chain.txt $@

# hold in each mode with both corners, then each mode with the fast corner alone
$(ECO_DIR)/repair/inputs.md5: $(ECO_ROUTE) $(ECO_PATCH) eco/eco_repair.tcl eco/eco_place.tcl flow/corners.tcl flow/corner.tcl flow/spef_corner.tcl $(SETTINGS) FORCE
	$(call stamp,$(ECO_ROUTE) $(ECO_DIR)/patch/patch_endpoints.txt eco/eco_repair.tcl eco/eco_place.tcl flow/corners.tcl flow/corner.tcl flow/spef_corner.tcl $(SETTINGS) $(ECO_SDC_MODES))

$(ECO_REPAIR): $(ECO_DIR)/repair/inputs.md5
	@previous=$(ECO_ROUTE); for pass in both fast; do for mode in $(MODES); do \
	  corner=; [ $$pass = fast ] && corner=ECO_CORNER=fast; \
	  env $$corner $(ECO_ENV) STAGE_IN=$$previous MODE=$$mode SDC_MODE=$(ECO_SRC)/constraints/$$mode.sdc ECO_TAG=eco11_$${mode}_$$pass ECO_ENDPOINTS=$(ECO_DIR)/patch/patch_endpoints.txt \
	    $(PNR) eco/eco_repair.tcl > $(@D)/$${mode}_$$pass.log 2>&1 || { tail -20 $(@D)/$${mode}_$$pass.log; exit 1; }; \
	  grep '^eco:' $(@D)/$${mode}_$$pass.log; previous=$(@D)/eco11_$${mode}_$$pass.odb; \
	done; done; cp $$previous $@

$(ECO_DIR)/final/inputs.md5: $(ECO_REPAIR) flow/final.tcl scripts/gds_merge.py $(SETTINGS) FORCE
	$(call stamp,$(ECO_REPAIR) flow/final.tcl scripts/gds_merge.py $(SETTINGS))

$(ECO_FINAL_DEF): $(ECO_DIR)/final/inputs.md5
	$(ECO_ENV) STAGE_IN=$(ECO_REPAIR) $(PNR) flow/final.tcl > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }

$(ECO_MERGED_GDS): $(ECO_FINAL_DEF)
	$(PYTHON) scripts/gds_merge.py $(ECO_FINAL_DEF) $@

$(ECO_DIR)/final/fill.md5: $(ECO_MERGED_GDS) scripts/fill.py scripts/fill_rules.json FORCE
	$(call stamp,$(ECO_MERGED_GDS) scripts/fill.py scripts/fill_rules.json)

$(ECO_FINAL_GDS): $(ECO_DIR)/final/fill.md5
	$(PYTHON) scripts/fill.py --threads $(THREADS) --report $(@D)/fill.rpt $(ECO_MERGED_GDS) $@ > $(@D)/fill.log 2>&1 \
	  || { tail -20 $(@D)/fill.log; exit 1; }
	@grep '^fill:' $(@D)/fill.log | tail -3

eco-layout: $(ECO_FINAL_GDS) $(ECO_CHAIN_LIST)

# hand-off views and the project's checks on the ECO database, by the
# release's own rules with the ECO's folder as the build folder
ECO_VIEWS := $(ECO_DIR)/views
ECO_SUBMAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) VIEWS_IN=$(ECO_FINAL) VIEWS_GDS=$(ECO_FINAL_GDS) \
  SDC_FUNC_HI=$(ECO_SRC)/constraints/func_hi.sdc SDC_FUNC_LO=$(ECO_SRC)/constraints/func_lo.sdc \
  SDC_SCAN_SHIFT=$(ECO_SRC)/constraints/scan_shift.sdc
ECO_EXIT_RUN = BENCH_F=$(ECO_SRC)/tb/bench.f EXIT_TB=$(ECO_SRC)/tb EXIT_OUT=$(ECO_DIR)/exit EXIT_VIEWS=$(ECO_VIEWS) tools/exit_run.sh
ECO_PICTURE := $(ECO_DIR)/picture/uvite_ctc_eco11.png

.PHONY: eco-views eco-model-compare eco-exit-run eco-exit-run-sdf eco-scan-shift eco-clock-tree eco-picture eco-signoff

eco-views: $(ECO_FINAL_GDS)
	$(ECO_SUBMAKE) views

eco-model-compare: eco-views
	$(ECO_SUBMAKE) model-compare

eco-exit-run: eco-views
	$(ECO_EXIT_RUN) rtl netlist

eco-exit-run-sdf: eco-views
	EXIT_PARALLEL=2 $(ECO_EXIT_RUN) slow_port fast_port

# release 1.0's chains with the new registers at the end of one
eco-scan-shift: $(ECO_FINAL_DEF) $(ECO_CHAIN_LIST)
	SCAN_NETLIST=$(ECO_DIR)/final/final.v SCAN_CHAINS=$(ECO_CHAIN_LIST) SCAN_OUT=$(ECO_DIR)/scan_shift tools/scan_shift.sh

eco-clock-tree: eco-views
	CLOCK_DEF=$(ECO_FINAL_DEF) CLOCK_SPEF_SLOW=$(ECO_VIEWS)/uvite_ctc_slow.spef CLOCK_SPEF_FAST=$(ECO_VIEWS)/uvite_ctc_fast.spef \
	  CLOCK_OUT=$(ECO_DIR)/clock_tree CLOCK_SDC_DIR=$(ECO_SRC)/constraints scripts/clock_tree.sh

$(ECO_PICTURE): $(ECO_FINAL_GDS) scripts/gds_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON) scripts/gds_picture.py $(ECO_FINAL_GDS) $@

# the region that the ECO changed, its new cells outlined, before the fill
ECO_REGION_PICTURE := $(ECO_DIR)/picture/eco_region.png

$(ECO_REGION_PICTURE): $(ECO_MERGED_GDS) eco/eco_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(PYTHON) eco/eco_picture.py $(ECO_FINAL_DEF) $(ECO_MERGED_GDS) $@

eco-picture: $(ECO_PICTURE) $(ECO_REGION_PICTURE)

eco-signoff:
	BUILD=$(BUILD) SIGNOFF_CORES=$(SIGNOFF_CORES) eco/signoff.sh

# the outline, pins and chains of the routed ECO database
eco-check-floorplan: $(ECO_FINAL_DEF) $(ECO_CHAIN_LIST)
	CHECK_STAGE=placed CHECK_DEF=$(ECO_FINAL_DEF) SETTINGS=flow/settings.tcl CHAINS=$(ECO_CHAIN_LIST) \
	  openroad -no_init -exit scripts/check_floorplan.tcl
