# Layout of hix_bank and hix_top on OpenROAD-flow-scripts

# Scan flops stay free for sizing, because the swap puts in x1 twins that are too weak for the long
# wires from the read-capture registers.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
FLOW_SCRIPTS := $(ROOT)/flow/scripts

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# The netlist comes from our own synthesis, so make must take the flow's synthesis outputs as given.
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# netlist and constraints into the flow
# A new netlist or SDC drops the flow's first database, so every later stage is rebuilt from it.
define stage_inputs
$(call results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/$(1).v
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc
	cp $$< $$@

$(call results,$(1))/1_2_yosys.sdc: constraints/$(1).sdc
	mkdir -p $$(@D)
	rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc
	cp $$< $$@
endef
$(eval $(call stage_inputs,hix_bank))
$(eval $(call stage_inputs,hix_top))

BANK_INPUTS := $(call results,hix_bank)/1_2_yosys.v $(call results,hix_bank)/1_2_yosys.sdc
TOP_INPUTS := $(call results,hix_top)/1_2_yosys.v $(call results,hix_top)/1_2_yosys.sdc \
  $(BANK_VIEWS)/hix_bank.lef $(BANK_VIEWS)/hix_bank_slow.lib $(BANK_VIEWS)/hix_bank_fast.lib

.PHONY: layout-bank layout-top views-bank check-floorplan early-bank early-top pictures
.SECONDEXPANSION:

bank-%: $(BANK_INPUTS)
	$(call orfs,hix_bank) $*

top-%: $(TOP_INPUTS)
	$(call orfs,hix_top) $*

# report after a stage (HIX_STAGE, default 3_place): timing at both corners, area, congestion, DEF
HIX_STAGE ?= 3_place
report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_stage.tcl HIX_STAGE=$(HIX_STAGE) \
	  RUN_LOG_NAME_STEM=report_$(HIX_STAGE)

layout-bank: $(BANK_INPUTS)
	$(call orfs,hix_bank) place
	$(MAKE) report-hix_bank
	$(MAKE) runs/img/hix_bank_place.png

layout-top: $(TOP_INPUTS)
	$(call orfs,hix_top) place
	$(MAKE) report-hix_top
	$(MAKE) runs/img/hix_top_place.png

# bank views
# The top is synthesized against the bank's slow view, so a new view means a new top netlist.
$(BUILD)/hix_top/synth/hix_top.v: $(BANK_VIEWS)/hix_bank_slow.lib

# Each corner is written in a session of its own, so the fast view keeps its own clock-to-output.
BANK_VIEW_FILES := $(BANK_VIEWS)/hix_bank.lef $(foreach corner,slow fast typical,$(BANK_VIEWS)/hix_bank_$(corner).lib)

$(BANK_VIEW_FILES) &: $(call results,hix_bank)/4_cts.odb
	mkdir -p $(BANK_VIEWS)
	for corner in slow fast typical; do \
	  $(call orfs,hix_bank) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl CORNERS=$$corner HIX_VIEWS=$(BANK_VIEWS) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

views-bank: $(BANK_VIEWS)/hix_bank.lef

$(call results,hix_bank)/4_cts.odb: $(BANK_INPUTS)
	$(call orfs,hix_bank) cts

# pictures of the placed levels, drawn by OpenROAD from the DEF
define picture
runs/img/$(1)_place.png: $(call results,$(1))/3_place.def $(FLOW_SCRIPTS)/picture.tcl
	HIX_DEF=$$< HIX_IMAGE=$(ROOT)/$$@ HIX_LEVEL=$(1) HIX_VIEWS=$(BANK_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
endef
$(eval $(call picture,hix_bank))
$(eval $(call picture,hix_top))

pictures: runs/img/hix_bank_place.png runs/img/hix_top_place.png

# floorplan and scan targets
# The floorplan DEF gives the utilization at the start, the placed DEF the rest.
LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_64x64.lef) --lef $(BANK_VIEWS)/hix_bank.lef

define floorplan_def
$(call results,$(1))/2_floorplan.def: $(call results,$(1))/2_floorplan.odb
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl ODB_FILE=$$< DEF_FILE=$$@ \
	  RUN_LOG_NAME_STEM=write_floorplan_def
endef
$(eval $(call floorplan_def,hix_bank))
$(eval $(call floorplan_def,hix_top))

check-floorplan: check-floorplan-hix_bank check-floorplan-hix_top

check-floorplan-%: $(BUILD)/%/results/asap7/$$*/base/2_floorplan.def
	python3 $(FLOW_SCRIPTS)/check_floorplan.py --level $* --flow-config flow/$*/config.mk \
	  --floorplan-def $(call results,$*)/2_floorplan.def --def $(call results,$*)/3_place.def $(LEFS)

# early sign-off on the placed layouts
early-bank:
	signoff run signoff/hix_bank.toml --early $(call results,hix_bank)/3_place.def \
	  --out $(BUILD)/signoff/early-hix_bank -j $(THREADS)

early-top:
	signoff run signoff/hix_top.toml --early $(call results,hix_top)/3_place.def \
	  --out $(BUILD)/signoff/early-hix_top -j $(THREADS)
