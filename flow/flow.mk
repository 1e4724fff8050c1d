# Layout of hix_bank and hix_top on OpenROAD-flow-scripts

# Scan flops stay free for sizing, because the swap puts in x1 twins that are too weak for the long
# wires from the read-capture registers.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
FLOW_SCRIPTS := $(ROOT)/flow/scripts

# The clock tree's skew bound and the repair's reach are options of the router's own, so they stay
# in hooks beside the tools.

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# The netlist comes from our own synthesis, so make must take the flow's synthesis outputs as given.
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(BUILD_THREADS) OPENROAD_EXE=$(PNR) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
  HIX_CTS_HOOK=$(CTS_HOOK) HIX_REPAIR_HOOK=$(REPAIR_HOOK) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# RTL content
# A level is synthesized again when the content of its sources changes, whatever their dates say.
# The stamp keeps its date while the content stays.
define rtl_stamp
$(BUILD)/$(1)/rtl.sha256: FORCE
	mkdir -p $$(@D)
	sha256sum rtl/$(1).f $$$$(cat rtl/$(1).f) > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/rtl.sha256
endef
$(eval $(call rtl_stamp,hix_bank))
$(eval $(call rtl_stamp,hix_top))

.PHONY: FORCE
FORCE:

# netlist and constraints into the flow
# A netlist or SDC whose content changed drops the flow's first database, so every later stage is
# rebuilt from it. One that came back unchanged leaves the databases as they are.
define stage_inputs
$(call results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/$(1).v
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc; cp $$< $$@; }

$(call results,$(1))/1_2_yosys.sdc: constraints/$(1).sdc
	mkdir -p $$(@D)
	cmp -s $$< $$@ || { rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc; cp $$< $$@; }
endef
$(eval $(call stage_inputs,hix_bank))
$(eval $(call stage_inputs,hix_top))

BANK_INPUTS := $(call results,hix_bank)/1_2_yosys.v $(call results,hix_bank)/1_2_yosys.sdc
TOP_INPUTS := $(call results,hix_top)/1_2_yosys.v $(call results,hix_top)/1_2_yosys.sdc \
  $(BANK_VIEWS)/hix_bank.lef $(BANK_VIEWS)/hix_bank_slow.lib $(BANK_VIEWS)/hix_bank_fast.lib

.PHONY: layout-bank layout-top views-bank check-floorplan early-bank early-top pictures \
  cts-bank grt-bank route-bank final-bank cts-top grt-top route-top final-top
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

# clock tree, routing and GDS
# Global routing is judged before detailed routing is started, so it has a target of its own.
define routed_stages
cts-$(1): $(2)
	$$(call orfs,hix_$(1)) cts
	$$(MAKE) report-hix_$(1) HIX_STAGE=4_cts

grt-$(1): $(2)
	$$(call orfs,hix_$(1)) grt
	$$(MAKE) report-hix_$(1) HIX_STAGE=5_1_grt

route-$(1): $(2)
	$$(call orfs,hix_$(1)) route
	$$(MAKE) report-hix_$(1) HIX_STAGE=5_route

final-$(1): $(2)
	$$(call orfs,hix_$(1)) finish
	$$(MAKE) report-hix_$(1) HIX_STAGE=6_final
	$$(MAKE) $(BUILD)/hix_$(1)/final/hix_$(1).odb
	$$(MAKE) runs/img/hix_$(1)_final.png
endef
$(eval $(call routed_stages,bank,$(BANK_INPUTS)))
$(eval $(call routed_stages,top,$(TOP_INPUTS)))

# final layout, as sign-off and the own checks read it
define final_files
$(BUILD)/$(1)/final/$(1).odb: $(call results,$(1))/6_final.odb
	mkdir -p $$(@D)
	for kind in def gds v sdc; do cp $(call results,$(1))/6_final.$$$$kind $$(@D)/$(1).$$$$kind; done
	cp $$< $$@
endef
$(eval $(call final_files,hix_bank))
$(eval $(call final_files,hix_top))

# bank views
# The top is synthesized against the bank's slow view, so a new view means a new top netlist.
$(BUILD)/hix_top/synth/hix_top.v: $(BANK_VIEWS)/hix_bank_slow.lib

# The views come from the routed bank. BANK_VIEW_STAGE=4_cts takes them from the clock tree stage
# instead, for a top that must go on while the bank does not route.
BANK_VIEW_STAGE ?= 6_final
BANK_VIEW_FILES := $(BANK_VIEWS)/hix_bank.lef $(foreach corner,slow fast typical,$(BANK_VIEWS)/hix_bank_$(corner).lib)

# Each corner is written in a session of its own, so the fast view keeps its own clock-to-output.
# Every stage of the top depends on the views, so they are written aside and only those whose
# content changed replace the old ones. source.txt names the bank's stage they came from.
$(BANK_VIEWS)/source.txt: $(call results,hix_bank)/$(BANK_VIEW_STAGE).odb $(FLOW_SCRIPTS)/views.tcl
	rm -rf $(BANK_VIEWS).new
	mkdir -p $(BANK_VIEWS) $(BANK_VIEWS).new
	for corner in slow fast typical; do \
	  $(call orfs,hix_bank) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl CORNERS=$$corner HIX_VIEWS=$(BANK_VIEWS).new \
	    ABSTRACT_SOURCE=$(BANK_VIEW_STAGE) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	if [ $(BANK_VIEW_STAGE) = 6_final ]; then cp $(call results,hix_bank)/6_final.gds $(BANK_VIEWS).new/hix_bank.gds; \
	  else rm -f $(BANK_VIEWS)/hix_bank.gds; fi
	for file in $(BANK_VIEWS).new/*; do \
	  cmp -s $$file $(BANK_VIEWS)/$$(basename $$file) || cp $$file $(BANK_VIEWS)/; \
	done
	rm -rf $(BANK_VIEWS).new
	echo $(BANK_VIEW_STAGE) > $@

$(BANK_VIEW_FILES): $(BANK_VIEWS)/source.txt ;

views-bank: $(BANK_VIEWS)/hix_bank.lef

$(call results,hix_bank)/4_cts.odb: $(BANK_INPUTS)
	$(call orfs,hix_bank) cts

$(call results,hix_bank)/6_final.odb: $(call results,hix_bank)/4_cts.odb
	$(call orfs,hix_bank) finish

# pictures, drawn by OpenROAD from the DEF
# The placed pictures show cells alone. The routed ones add M3 and M4, which carry no supply straps,
# and a small copy of each routed level is kept for the README.
define picture
runs/img/$(1)_place.png: $(call results,$(1))/3_place.def $(FLOW_SCRIPTS)/picture.tcl
	HIX_DEF=$$< HIX_IMAGE=$(ROOT)/$$@ HIX_LEVEL=$(1) HIX_VIEWS=$(BANK_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

runs/img/$(1)_final.png: $(call results,$(1))/6_final.def $(FLOW_SCRIPTS)/picture.tcl
	HIX_DEF=$$< HIX_IMAGE=$(ROOT)/$$@ HIX_LEVEL=$(1) HIX_VIEWS=$(BANK_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HIX_LAYERS="M3 M4" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	HIX_DEF=$$< HIX_IMAGE=$(ROOT)/runs/img/$(1)_small.png HIX_LEVEL=$(1) HIX_VIEWS=$(BANK_VIEWS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) HIX_LAYERS="M3 M4" HIX_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl >> $(BUILD)/$(1)/picture.log 2>&1
endef
$(eval $(call picture,hix_bank))
$(eval $(call picture,hix_top))

pictures: runs/img/hix_bank_place.png runs/img/hix_top_place.png

# floorplan and scan targets
# The floorplan DEF gives the utilization at the start, the placed DEF the rest.
LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_64x64.lef)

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
	  --floorplan-def $(call results,$*)/2_floorplan.def --def $(call results,$*)/3_place.def $(LEFS) \
	  $(if $(filter hix_top,$*),--lef $(BANK_VIEWS)/hix_bank.lef)

# early sign-off on the placed layouts
early-bank:
	signoff run signoff/hix_bank.toml --early $(call results,hix_bank)/3_place.def \
	  --out $(BUILD)/signoff/early-hix_bank -j $(THREADS)

early-top:
	signoff run signoff/hix_top.toml --early $(call results,hix_top)/3_place.def \
	  --out $(BUILD)/signoff/early-hix_top -j $(THREADS)

# hand-off
# Each level hands over its GDS, netlist, parasitics of each corner from sign-off, constraints of each
# mode with the clock references resolved, and pin order; the bank adds its LEF and Liberty views.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func bist shift

define handoff
handoff-$(1): $(BUILD)/$(1)/final/$(1).odb
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final/$(1).v $(HANDOFF)/$(1)/
	for corner in SS TT FF; do \
	  test -s $(BUILD)/signoff/$(1)/parasitics/$$$$corner.spef || { echo "handoff-$(1): no $$$$corner parasitics from sign-off"; exit 1; }; \
	  cp $(BUILD)/signoff/$(1)/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_sdc.tcl HIX_MODE=$$$$mode \
	    HIX_SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc RUN_LOG_NAME_STEM=write_sdc_$$$$mode || exit 1; \
	done
	python3 scripts/pin_order.py $(BUILD)/$(1)/final/$(1).def $(HANDOFF)/$(1)/$(1)_pins.txt
	$(if $(filter hix_bank,$(1)),cp $(BANK_VIEWS)/hix_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/hix_bank_$(corner).lib) $(HANDOFF)/hix_bank/)
endef
$(eval $(call handoff,hix_bank))
$(eval $(call handoff,hix_top))

handoff-hix_bank: $(BANK_VIEWS)/source.txt

.PHONY: handoff handoff-hix_bank handoff-hix_top
handoff: handoff-hix_bank handoff-hix_top
