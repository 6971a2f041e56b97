# figures of the integration notes, from the routed layout, its views and sign-off
SIGNOFF_REPORT ?= $(BUILD)/signoff/full/report.json
INTEGRATION_OUT := $(BUILD)/integration
INTEGRATION_BAD := $(INTEGRATION_OUT)/bad
INTEGRATION_ENV = BUILD=$(BUILD) THREADS=$(THREADS) PYTHON=$(PYTHON) SIGNOFF_REPORT=$(SIGNOFF_REPORT)

.PHONY: integration-figures integration-figures-bad

# The generator reads the database as it stands and rebuilds nothing.
integration-figures:
	$(INTEGRATION_ENV) INTEGRATION_OUT=$(INTEGRATION_OUT) scripts/integration_figures.sh

# A layout without its TopMetal1 stripes, a chain list out of order and an
# absent sign-off report must each stop the generator, and each be named.
integration-figures-bad:
	@mkdir -p $(INTEGRATION_BAD)
	awk -f tests/cases/integration_no_stripes.awk $(BUILD)/layout/final.def > $(INTEGRATION_BAD)/final.def
	awk -f tests/cases/integration_chain_swapped.awk $(BUILD)/scan_stitch/chains.txt > $(INTEGRATION_BAD)/chains.txt
	@if $(INTEGRATION_ENV) SIGNOFF_REPORT=$(INTEGRATION_BAD)/absent.json INTEGRATION_DEF=$(INTEGRATION_BAD)/final.def \
	  INTEGRATION_CHAINS=$(INTEGRATION_BAD)/chains.txt INTEGRATION_OUT=$(INTEGRATION_BAD)/out \
	  scripts/integration_figures.sh > $(INTEGRATION_BAD)/run.log 2>&1; then \
	  echo "integration-figures-bad: the generator passed the bad inputs"; exit 1; \
	fi
	@grep 'FAIL' $(INTEGRATION_BAD)/run.log
	@for text in 'no TopMetal1 stripes on VDD' 'scan: chain 0:' 'absent.json is absent'; do \
	  grep -q "$$text" $(INTEGRATION_BAD)/run.log || { echo "integration-figures-bad: not named: $$text"; exit 1; }; \
	done
	@test ! -e $(INTEGRATION_BAD)/out/uvite_ctc.chains || { echo "integration-figures-bad: an order file was left behind"; exit 1; }
	@echo "integration-figures-bad: the generator fails on each bad input, as it must"
