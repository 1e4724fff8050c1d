# Layout gate of the routed levels, run by CI after detailed routing
# GATE_ODB, GATE_DRC, GATE_PENDING and HIX_SDC take the gate to other inputs.

GATE_STAGE ?= 6_final
GATE_DIR ?= $(BUILD)/gate
GATE_PENDING ?= $(ROOT)/signoff/pending
GATE_MODES := func bist shift
GATE_CORNERS := slow fast

# The judge runs also after a failed session, so that every item gets its line, and the target
# then fails on either.
define route_gate
gate-$(1): GATE_LEVEL_DIR = $(abspath $(GATE_DIR))/hix_$(1)
gate-$(1): GATE_LEVEL_ODB = $(abspath $(or $(GATE_ODB),$(call results,hix_$(1))/$(GATE_STAGE).odb))
gate-$(1): GATE_LEVEL_DRC = $(abspath $(or $(GATE_DRC),$(BUILD)/hix_$(1)/reports/asap7/hix_$(1)/base/5_route_drc.rpt))
gate-$(1):
	mkdir -p $$(GATE_LEVEL_DIR)
	rm -f $$(GATE_LEVEL_DIR)/facts.txt
	status=0; \
	$$(call orfs,hix_$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_gate.tcl RUN_LOG_NAME_STEM=route_gate \
	  LOG_DIR=$$(GATE_LEVEL_DIR) HIX_GATE_DIR=$$(GATE_LEVEL_DIR) HIX_GATE_ODB=$$(GATE_LEVEL_ODB) \
	  HIX_GATE_MODES="$(GATE_MODES)" HIX_GATE_CORNERS="$(GATE_CORNERS)" > /dev/null 2>&1 || status=$$$$?; \
	[ $$$$status -eq 0 ] || { tail -5 $$(GATE_LEVEL_DIR)/route_gate.log; echo "route gate hix_$(1): the session failed"; }; \
	python3 $(FLOW_SCRIPTS)/route_gate.py --level hix_$(1) --facts $$(GATE_LEVEL_DIR)/facts.txt \
	  --drc $$(GATE_LEVEL_DRC) --pending $(abspath $(GATE_PENDING)) --modes "$(GATE_MODES)" \
	  --corners "$(GATE_CORNERS)" && [ $$$$status -eq 0 ]
endef
$(eval $(call route_gate,bank))
$(eval $(call route_gate,top))

.PHONY: gate-bank gate-top
