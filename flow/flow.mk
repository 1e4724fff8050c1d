# Layout of hix_bank and hix_top on OpenROAD-flow-scripts

# Scan flops stay free for sizing, because the swap puts in x1 twins that are too weak for the long
# wires from the read-capture registers.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*$(if $(GRADE), *_ASAP7_75t_SL)
FLOW_SCRIPTS := $(ROOT)/flow/scripts

# The clock tree's skew bound and the repair's reach are options of the router's own, so they stay
# in hooks beside the tools.

results = $(BUILD)/$(1)/results/asap7/$(1)/base

# The netlist comes from our own synthesis, so make must take the flow's synthesis outputs as given.
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(BUILD_THREADS) OPENROAD_EXE=$(PNR) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
  HIX_CTS_HOOK=$(CTS_HOOK) HIX_REPAIR_HOOK=$(REPAIR_HOOK) HIX_GRADE=$(GRADE) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

# RTL content
# A level is synthesized again when the content of its sources changes, whatever their dates say.
# The stamp keeps its date while the content stays. Each make writes its own temporary file, since
# CI runs several at once in one tree.
define rtl_stamp
$(BUILD)/$(1)/rtl.sha256: FORCE
	mkdir -p $$(@D)
	new=$$$$(mktemp $$@.XXXXXX); sha256sum rtl/$(1).f $$$$(cat rtl/$(1).f) > $$$$new; \
	  cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@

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

# A grade's constraints source others beside them, so the flow gets a line that sources them where
# they stand.
$(call results,$(1))/1_2_yosys.sdc: $(SDC_SOURCES_$(1))
	mkdir -p $$(@D)
	$(if $(GRADE),echo 'source $(ROOT)/$(SDC_$(1))' > $$@.new,cp $(SDC_$(1)) $$@.new)
	cmp -s $$@.new $$@ && rm $$@.new || { rm -f $$(@D)/1_synth.odb $$(@D)/1_synth.sdc; mv $$@.new $$@; }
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

# worst setup endpoints after a stage at the slow corner (HIX_PATHS_COUNT of them), and their classes
HIX_PATHS_COUNT ?= 100
paths-%:
	$(call orfs,$*) run RUN_SCRIPT=$(FLOW_SCRIPTS)/worst_paths.tcl HIX_STAGE=$(HIX_STAGE) \
	  HIX_PATHS_COUNT=$(HIX_PATHS_COUNT) HIX_PATHS_OUT=$(BUILD)/$*/reports/asap7/$*/base/$(HIX_STAGE)_paths.tsv \
	  RUN_LOG_NAME_STEM=paths_$(HIX_STAGE)
	python3 scripts/path_classes.py $(BUILD)/$*/reports/asap7/$*/base/$(HIX_STAGE)_paths.tsv \
	  --out $(BUILD)/$*/reports/asap7/$*/base/$(HIX_STAGE)_path_classes.txt \
	  --title "$* after $(HIX_STAGE), setup at the slow corner$(if $(GRADE), (grade $(GRADE)))"

layout-bank: $(BANK_INPUTS)
	$(call orfs,hix_bank) place
	$(MAKE) report-hix_bank
	$(MAKE) runs/img/hix_bank$(GRADE_SUFFIX)_place.png

layout-top: $(TOP_INPUTS)
	$(call orfs,hix_top) place
	$(MAKE) report-hix_top
	$(MAKE) runs/img/hix_top$(GRADE_SUFFIX)_place.png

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
	$$(MAKE) runs/img/hix_$(1)$(GRADE_SUFFIX)_final.png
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
runs/img/$(1)$(GRADE_SUFFIX)_place.png: $(call results,$(1))/3_place.def $(FLOW_SCRIPTS)/picture.tcl
	HIX_DEF=$$< HIX_IMAGE=$(ROOT)/$$@ HIX_LEVEL=$(1) HIX_VIEWS=$(BANK_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

runs/img/$(1)$(GRADE_SUFFIX)_final.png: $(call results,$(1))/6_final.def $(FLOW_SCRIPTS)/picture.tcl
	HIX_DEF=$$< HIX_IMAGE=$(ROOT)/$$@ HIX_LEVEL=$(1) HIX_VIEWS=$(BANK_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  HIX_LAYERS="M3 M4" QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
	HIX_DEF=$$< HIX_IMAGE=$(ROOT)/runs/img/$(1)$(GRADE_SUFFIX)_small.png HIX_LEVEL=$(1) HIX_VIEWS=$(BANK_VIEWS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) HIX_LAYERS="M3 M4" HIX_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl >> $(BUILD)/$(1)/picture.log 2>&1
endef
$(eval $(call picture,hix_bank))
$(eval $(call picture,hix_top))

pictures: runs/img/hix_bank$(GRADE_SUFFIX)_place.png runs/img/hix_top$(GRADE_SUFFIX)_place.png

# floorplan and scan targets
# The floorplan DEF gives the utilization at the start, the placed DEF the rest.
LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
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
	signoff run signoff/hix_bank$(GRADE_SUFFIX).toml --early $(call results,hix_bank)/3_place.def \
	  --out $(BUILD)/signoff/early-hix_bank$(GRADE_SUFFIX) -j $(THREADS)

early-top:
	signoff run signoff/hix_top$(GRADE_SUFFIX).toml --early $(call results,hix_top)/3_place.def \
	  --out $(BUILD)/signoff/early-hix_top$(GRADE_SUFFIX) -j $(THREADS)

# hand-off
# The hand-off packs what layout and sign-off have built and builds none of it, so a missing or stale
# input stops it with the input's name. Each step records the files that it wrote, and the manifest
# lists them all with their sizes, checksums and steps.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_MODES := func bist shift
HANDOFF_PYTHON ?= $(PYTHON_EXE)
# Sign-off runs from the root, so a grade's runs lie in build/signoff beside those of the 1.11 GHz
# part and not in the grade's BUILD.
SIGNOFF_OUT := $(if $(GRADE),$(ROOT)/build,$(BUILD))/signoff
HANDOFF_BANK_SIGNOFF := $(SIGNOFF_OUT)/hix_bank$(GRADE_SUFFIX)
# Sign-off's report names its inputs from the root of the checkout that ran it.
HANDOFF_SIGNOFF_ROOT := $(ROOT)
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
comma := ,
handoff_path = $(patsubst $(ROOT)/%,%,$(1))

# The top of the 1.11 GHz part comes from the routed ECO 2 of release 1.2 and its own sign-off.
# HANDOFF_TOP=hix_top_eco1 packs release 1.1, and HANDOFF_TOP=hix_top release 1.0. Either way the
# design and its files are named hix_top, and the bank is the one of release 1.0. An ECO's patched
# RTL lies beside its layout.
ifeq ($(GRADE),)
HANDOFF_TOP ?= hix_top_eco2
HANDOFF_TOP_FINAL = $(BUILD)/$(HANDOFF_TOP)/final
HANDOFF_TOP_SIGNOFF = $(SIGNOFF_OUT)/$(HANDOFF_TOP)
HANDOFF_TOP_RTL ?= $(if $(filter hix_top,$(HANDOFF_TOP)),rtl,$(BUILD)/$(HANDOFF_TOP)/src/rtl)
# An ECO top is signed off with the constraints of its own name, which source 1.0's.
HANDOFF_TOP_SDC ?= constraints/$(HANDOFF_TOP).sdc
else
# A grade's top is release 1.2's patched RTL laid out afresh in the level's own folder, and its
# sign-off and constraints take the grade's name. These are set with override, because the make
# that runs both parts passes its command line, HANDOFF_TOP and the rest included, on to this one.
override HANDOFF_TOP_FINAL = $(BUILD)/hix_top/final
override HANDOFF_TOP_SIGNOFF = $(SIGNOFF_OUT)/hix_top_$(GRADE)
override HANDOFF_TOP_RTL = $(ECO_SRC)/rtl
override HANDOFF_TOP_SDC = constraints/hix_top_$(GRADE).sdc
endif
# The bench's BIST run, whose log the BIST description reads; a grade runs it at its own period.
HANDOFF_BIST_LOG = $(HANDOFF_TOP_SIGNOFF)/bench/run.test=bist$(if $(GRADE),$(comma)period_ns=$(GRADE_PERIOD_NS)).log

# A session of the router on a level's flow settings, with its logs kept out of the level's folder.
# A grade's sessions name the grade, so that the flow settings take its constraints and libraries
# (SLVT among them), which its netlists need.
# session LEVEL SCRIPT DATABASE FOLDER
router_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR) LOG_DIR=$(4)/logs \
  RESULTS_DIR=$(4)/results REPORTS_DIR=$(4)/reports \
  OBJECTS_DIR=$(4)/objects run RUN_SCRIPT=$(FLOW_SCRIPTS)/$(2) HIX_ODB=$(3)$(if $(GRADE), HIX_GRADE=$(GRADE))
handoff_session = $(call router_session,$(1),$(2),$(3),$(HANDOFF_WORK)/$(1)) \
  $(if $(filter hix_top,$(1)),HIX_SDC=$(ROOT)/$(HANDOFF_TOP_SDC))

# record LEVEL FILES STEP SOURCE
handoff_record = @for file in $(2); do printf '%s\t%s\t%s\n' $(1)/$$file "$(3)" "$(4)"; done \
  >> $(HANDOFF_WORK)/$(1)/steps.txt

# inputs of a level: its routed layout, and sign-off's parasitics of every corner
# inputs LEVEL FINAL SIGNOFF FILES
# Sign-off's report holds a checksum of each file that it read, so the layout, netlists, constraints
# and RTL must be the ones that it judged.
define handoff_inputs
@for file in $(addprefix $(2)/$(1).,odb def v gds) \
  $(foreach corner,SS TT FF,$(3)/parasitics/$(corner).spef) $(4); do \
  test -s $$file || { echo "handoff-$(1): $$file is missing; lay the level out and run sign-off on it first"; exit 1; }; \
done
@test -n "$(HANDOFF_PYTHON)" || { echo "handoff-$(1): PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
python3 scripts/handoff_signoff.py --level $(1) --report $(3)/report.json --root $(HANDOFF_SIGNOFF_ROOT) \
  --held build --held constraints --held rtl --note $(HANDOFF_WORK)/$(1)/signoff.txt
echo "$(1): layout from $(call handoff_path,$(2)), sign-off from $(call handoff_path,$(3))" \
  >> $(HANDOFF_WORK)/$(1)/signoff.txt
endef

# GDS, netlist, parasitics, constraints of each mode, pin order and scan chains of a level
# common LEVEL FINAL SIGNOFF GDS_OPTIONS SUPPLY_LAYER CHAINS SCAN_OPTIONS
define handoff_common
$(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(2)/$(1).gds --top $(1) --tech $(HANDOFF_KLAYOUT_TECH) \
  --allow-empty 'fake.*' --out $(HANDOFF)/$(1)/$(1).gds $(4)
$(call handoff_record,$(1),$(1).gds,gds,$(call handoff_path,$(2))/$(1).gds as the flow streamed it and sign-off read it$(comma) checked)
cp $(2)/$(1).v $(HANDOFF)/$(1)/
$(call handoff_record,$(1),$(1).v,netlist,$(call handoff_path,$(2))/$(1).v$(comma) the routed netlist)
for corner in SS TT FF; do cp $(3)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done
$(call handoff_record,$(1),$(1)_SS.spef $(1)_TT.spef $(1)_FF.spef,spef,$(call handoff_path,$(3))/parasitics of that corner)
for mode in $(HANDOFF_MODES); do \
  $(call handoff_session,$(1),write_sdc.tcl,$(2)/$(1).odb) HIX_MODE=$$mode HIX_SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$mode.sdc \
    HIX_SPEFS="slow $(3)/parasitics/SS.spef fast $(3)/parasitics/FF.spef" \
    RUN_LOG_NAME_STEM=sdc_$$mode > /dev/null || { tail -20 $(HANDOFF_WORK)/$(1)/logs/sdc_$$mode.log; exit 1; }; \
done
$(call handoff_record,$(1),$(addprefix $(1)_,$(addsuffix .sdc,$(HANDOFF_MODES))),sdc,$(if $(filter hix_top,$(1)),$(HANDOFF_TOP_SDC),$(SDC_$(1))) of that mode on the routed database and sign-off's SS and FF parasitics)
python3 scripts/pin_order.py $(2)/$(1).def $(HANDOFF)/$(1)/$(1)_pins.txt --supply-layer $(5)
$(call handoff_record,$(1),$(1)_pins.txt,pins,$(call handoff_path,$(2))/$(1).def)
python3 scripts/scan_description.py --netlist $(2)/$(1).v --top $(1) --chains $(6) $(7) \
  --summary $(HANDOFF)/$(1)/$(1)_scan.txt --cells $(HANDOFF)/$(1)/$(1)_scan_cells.txt
$(call handoff_record,$(1),$(1)_scan.txt $(1)_scan_cells.txt,scan,the routed netlists)
endef

# Each part has targets of its own name: handoff-1.2 and readback-1.2 for the 1.11 GHz part, and
# handoff-1g25 and readback-1g25 for the grade. The levels' targets pack the part that GRADE names.
HANDOFF_PART := $(if $(GRADE),$(GRADE),1.2)

.PHONY: handoff handoff-readback handoff-hix_bank handoff-hix_top handoff-$(HANDOFF_PART) readback-$(HANDOFF_PART)

# The bank's LEF and Liberty views are those that the top was laid out and signed off with.
handoff-hix_bank:
	$(call handoff_inputs,hix_bank,$(BUILD)/hix_bank/final,$(HANDOFF_BANK_SIGNOFF),$(BANK_VIEWS)/source.txt \
	  $(BANK_VIEWS)/hix_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/hix_bank_$(corner).lib))
	@test $(BANK_VIEWS)/source.txt -nt $(BUILD)/hix_bank/final/hix_bank.odb && grep -qx 6_final $(BANK_VIEWS)/source.txt || { \
	  echo "handoff-hix_bank: the bank's views are not from its routed database; make views-bank"; exit 1; }
	$(call handoff_common,hix_bank,$(BUILD)/hix_bank/final,$(HANDOFF_BANK_SIGNOFF),,M6,16,)
	cp $(BANK_VIEWS)/hix_bank.lef $(foreach corner,slow typical fast,$(BANK_VIEWS)/hix_bank_$(corner).lib) $(HANDOFF)/hix_bank/
	$(call handoff_record,hix_bank,hix_bank.lef hix_bank_slow.lib hix_bank_typical.lib hix_bank_fast.lib,views,$(if $(GRADE),$(call handoff_path,$(BANK_VIEWS)),build/hix_bank/views) from the routed bank and the flow's extraction)

# The top's timing models are written one corner and mode a session with the bank's view of that
# corner, func under the old names and bist as hix_top_bist_<corner>.lib. The top's flow has no
# typical corner, so its library list comes in on the command line. scripts/handoff_liberty.py then
# finishes each model from the figures of its own session, the port budgets, and a table of the
# budgets' driving cells into lumped loads at that corner, so the budgets come first.
# The platform streams the top's soft placement blockages onto 31/0, a layer outside its map, so the
# GDS check lets that layer pass.
HANDOFF_TOP_TYPICAL := '$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(BANK_VIEWS)/hix_bank_typical.lib'
HANDOFF_TOP_SPEFS = slow $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef fast $(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef
HANDOFF_MODEL_MODES := func bist
handoff_model = hix_top_$(if $(filter bist,$(1)),bist_)$(2)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,slow typical fast,$(call handoff_model,$(mode),$(corner)).lib))

handoff-hix_top:
	@test -s $(HANDOFF_TOP_RTL)/hix_top.sv || { \
	  echo "handoff-hix_top: no RTL in $(HANDOFF_TOP_RTL); make eco-src$(if $(GRADE), with the same GRADE and BUILD,$(comma) or name the RTL with HANDOFF_TOP_RTL)"; exit 1; }
	$(call handoff_inputs,hix_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP_SIGNOFF),$(BUILD)/hix_bank/final/hix_bank.gds \
	  $(BUILD)/hix_bank/final/hix_bank.v $(foreach corner,slow typical fast,$(BANK_VIEWS)/hix_bank_$(corner).lib) \
	  "$(HANDOFF_BIST_LOG)")
	$(call handoff_common,hix_top,$(HANDOFF_TOP_FINAL),$(HANDOFF_TOP_SIGNOFF),--block hix_bank=$(BUILD)/hix_bank/final/hix_bank.gds --extra-layer 31/0,M9,72,--block hix_bank:$(BUILD)/hix_bank/final/hix_bank.v:16)
	@test "$$(grep -c '^ *hix_bank u_bank[0-3] ' $(HANDOFF)/hix_top/hix_top.v)" = 4 && ! grep -q '^module hix_bank\b' $(HANDOFF)/hix_top/hix_top.v || { \
	  echo "handoff-hix_top: the top's netlist does not instantiate hix_bank as u_bank0 to u_bank3 alone"; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_session,hix_top,budgets.tcl,$(HANDOFF_TOP_FINAL)/hix_top.odb) HIX_MODE=$$mode \
	    HIX_SPEFS="$(HANDOFF_TOP_SPEFS)" HIX_BUDGET_OUT=$(HANDOFF_WORK)/hix_top/budgets_$$mode.txt \
	    RUN_LOG_NAME_STEM=budgets_$$mode > /dev/null || { tail -20 $(HANDOFF_WORK)/hix_top/logs/budgets_$$mode.log; exit 1; }; \
	done
	python3 scripts/handoff_budgets.py --level hix_top --source $(call handoff_path,$(HANDOFF_TOP_FINAL))/hix_top.odb \
	  $(foreach mode,$(HANDOFF_MODES),--notes $(HANDOFF_WORK)/hix_top/budgets_$(mode).txt) --out $(HANDOFF)/hix_top/hix_top_budgets.txt
	$(call handoff_record,hix_top,hix_top_budgets.txt,budgets,$(HANDOFF_TOP_SDC) of each mode as the router read it on $(call handoff_path,$(HANDOFF_TOP_FINAL))/hix_top.odb with sign-off's SS and FF parasitics)
	drivers="$$(awk '$$1 == "port" && $$10 != "-" { print $$10 }' $(HANDOFF)/hix_top/hix_top_budgets.txt | sort -u)"; \
	test -n "$$drivers" || { echo "handoff-hix_top: the budgets name no driving cell"; exit 1; }; \
	for name in slow typical fast; do \
	  $(call handoff_session,hix_top,views_top.tcl,) CORNERS=$$name TYPICAL_LIB_FILES=$(HANDOFF_TOP_TYPICAL) \
	    HIX_LUMPED=$(HANDOFF_WORK)/hix_top/lumped_$$name.txt HIX_DRIVERS="$$drivers" RUN_LOG_NAME_STEM=lumped_$$name > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/hix_top/logs/lumped_$$name.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODEL_MODES); do \
	  for pair in SS:slow TT:typical FF:fast; do \
	    corner=$${pair%:*}; name=$${pair#*:}; model=hix_top_$$(test $$mode = func || echo $${mode}_)$$name; \
	    $(call handoff_session,hix_top,views_top.tcl,$(HANDOFF_TOP_FINAL)/hix_top.odb) CORNERS=$$name HIX_MODE=$$mode \
	      HIX_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef HIX_MODEL_SDC=$(HANDOFF_WORK)/hix_top/model_$${mode}_$$name.sdc \
	      HIX_LIBERTY=$(HANDOFF_WORK)/hix_top/$$model.lib HIX_MODEL_NAME=$$model \
	      HIX_BOUNDARY=$(HANDOFF_WORK)/hix_top/boundary_$${mode}_$$name.txt TYPICAL_LIB_FILES=$(HANDOFF_TOP_TYPICAL) \
	      $$(test $$mode-$$name = func-slow && echo HIX_LEF=$(HANDOFF_WORK)/hix_top/abstract.lef HIX_STRAPS=$(HANDOFF_WORK)/hix_top/straps.txt) \
	      HIX_STRAP_LAYERS="M8 M9" RUN_LOG_NAME_STEM=views_$${mode}_$$name > /dev/null \
	      || { tail -20 $(HANDOFF_WORK)/hix_top/logs/views_$${mode}_$$name.log; exit 1; }; \
	  done; \
	done
	python3 scripts/handoff_lef.py --lef $(HANDOFF_WORK)/hix_top/abstract.lef --tech-lef $(HANDOFF_TECH_LEF) --signal-top M7 \
	  --supply-layer M9 --straps $(HANDOFF_WORK)/hix_top/straps.txt --out $(HANDOFF)/hix_top/hix_top.lef
	$(call handoff_record,hix_top,hix_top.lef,lef,the router's abstract of $(call handoff_path,$(HANDOFF_TOP_FINAL))/hix_top.odb with the supply straps)
	rm -f $(HANDOFF_WORK)/hix_top/liberty.txt
	for mode in $(HANDOFF_MODEL_MODES); do \
	  for name in slow typical fast; do \
	    model=hix_top_$$(test $$mode = func || echo $${mode}_)$$name; \
	    python3 scripts/handoff_liberty.py --model $(HANDOFF_WORK)/hix_top/$$model.lib \
	      --figures $(HANDOFF_WORK)/hix_top/boundary_$${mode}_$$name.txt --lumped $(HANDOFF_WORK)/hix_top/lumped_$$name.txt \
	      --budgets $(HANDOFF)/hix_top/hix_top_budgets.txt --mode $$mode --out $(HANDOFF)/hix_top/$$model.lib \
	      --summary $(HANDOFF_WORK)/hix_top/liberty.txt || exit 1; \
	  done; \
	done
	$(call handoff_record,hix_top,$(HANDOFF_MODELS),liberty,$(call handoff_path,$(HANDOFF_TOP_FINAL))/hix_top.odb in that mode with sign-off's parasitics and the bank's view of that corner$(comma) finished by scripts/handoff_liberty.py from the same session's flat timing)
	python3 scripts/bist_table.py --rtl $(HANDOFF_TOP_RTL) --bench-log "$(HANDOFF_BIST_LOG)" \
	  --out $(HANDOFF)/hix_top/hix_top_bist.txt
	$(call handoff_record,hix_top,hix_top_bist.txt,bist,$(call handoff_path,$(HANDOFF_TOP_RTL)) and sign-off's bench run bist)

handoff-$(HANDOFF_PART): handoff-hix_bank handoff-hix_top
	python3 scripts/handoff_manifest.py --dir $(HANDOFF) --out $(HANDOFF)/manifest.txt \
	  $(foreach level,hix_bank hix_top,--steps $(HANDOFF_WORK)/$(level)/steps.txt --note $(HANDOFF_WORK)/$(level)/signoff.txt)

# read-back of the top's hand-off
# The chip level reads the hand-off's LEF and the Liberty model of each corner and mode, with the
# budgets as its port delays, and the same ports are timed flat on the routed top with sign-off's
# parasitics in each mode. Each session runs whatever the others did, and the check then fails on a
# step that did not finish as well as on any miss that flow/handoff_misses.txt does not list. A miss
# is a port, check, corner and mode where the chip reads more slack than flat timing, beyond the
# tolerance.
READBACK := $(BUILD)/handoff-readback
READBACK_TOLERANCE := 1
READBACK_CORNERS := slow fast
READBACK_MODES := func bist
READBACK_FILES := $(addprefix $(HANDOFF)/hix_top/hix_top,.lef .v _pins.txt _budgets.txt) \
  $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(HANDOFF)/hix_top/$(call handoff_model,$(mode),$(corner)).lib))

readback-$(HANDOFF_PART):
	@for file in $(READBACK_FILES) $(HANDOFF_TOP_FINAL)/hix_top.odb $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef \
	  $(HANDOFF_TOP_SIGNOFF)/parasitics/FF.spef; do \
	  test -s $$file || { echo "handoff-readback: $$file is missing; make handoff first"; exit 1; }; \
	done
	rm -rf $(READBACK)
	mkdir -p $(READBACK)
	python3 scripts/handoff_readback.py prepare --netlist $(HANDOFF)/hix_top/hix_top.v \
	  --budgets $(HANDOFF)/hix_top/hix_top_budgets.txt --modes $(READBACK_MODES) --corners $(READBACK_CORNERS) --out $(READBACK)
	failed=""; \
	for mode in $(READBACK_MODES); do \
	  for corner in $(READBACK_CORNERS); do \
	    model=hix_top_$$(test $$mode = func || echo $${mode}_)$$corner; \
	    $(call router_session,hix_top,readback.tcl,,$(READBACK)) HIX_SDC=$(ROOT)/$(HANDOFF_TOP_SDC) HIX_SIDE=chip \
	      HIX_MODE=$$mode HIX_CORNER=$$corner HIX_READBACK_WORK=$(READBACK) HIX_LEF=$(HANDOFF)/hix_top/hix_top.lef \
	      HIX_LIBERTY=$(HANDOFF)/hix_top/$$model.lib RUN_LOG_NAME_STEM=chip_$${mode}_$$corner > /dev/null \
	      || { tail -5 $(READBACK)/logs/chip_$${mode}_$$corner.log; failed="$$failed --failed chip_$${mode}_$$corner"; }; \
	  done; \
	  $(call router_session,hix_top,readback.tcl,$(HANDOFF_TOP_FINAL)/hix_top.odb,$(READBACK)) HIX_SDC=$(ROOT)/$(HANDOFF_TOP_SDC) \
	    HIX_SIDE=flat HIX_MODE=$$mode HIX_SPEFS="$(HANDOFF_TOP_SPEFS)" HIX_READBACK_WORK=$(READBACK) \
	    RUN_LOG_NAME_STEM=flat_$$mode > /dev/null || { tail -5 $(READBACK)/logs/flat_$$mode.log; failed="$$failed --failed flat_$$mode"; }; \
	done; \
	python3 scripts/handoff_readback.py check --netlist $(call handoff_path,$(HANDOFF))/hix_top/hix_top.v \
	  --budgets $(call handoff_path,$(HANDOFF))/hix_top/hix_top_budgets.txt --modes $(READBACK_MODES) --corners $(READBACK_CORNERS) \
	  --work $(READBACK) --models $(call handoff_path,$(HANDOFF))/hix_top \
	  --lef $(call handoff_path,$(HANDOFF))/hix_top/hix_top.lef --lef-pins $(READBACK)/lef_pins.txt \
	  --pin-order $(call handoff_path,$(HANDOFF))/hix_top/hix_top_pins.txt \
	  --flat-source "$(call handoff_path,$(HANDOFF_TOP_FINAL))/hix_top.odb with $(call handoff_path,$(HANDOFF_TOP_SIGNOFF))/parasitics/SS.spef and FF.spef, $(HANDOFF_TOP_SDC) in each mode" \
	  --tolerance $(READBACK_TOLERANCE) --known flow/handoff_misses.txt $$failed --report $(READBACK)/report.txt

# both parts
# From the root, the 1.11 GHz part is packed and read back in build/ and the grade in build/1g25/.
# The grade runs even when the 1.11 GHz part failed, and the target then fails. HANDOFF or READBACK
# on the command line reaches both parts, so a copy of one part's hand-off must be read back with that
# part's own target (readback-1.2 or readback-1g25).
ifeq ($(GRADE),)
.PHONY: handoff-1g25 readback-1g25
handoff:
	status=0; \
	$(MAKE) handoff-1.2 || status=1; \
	$(MAKE) handoff-1g25 || status=1; \
	exit $$status

handoff-readback:
	status=0; \
	$(MAKE) readback-1.2 || status=1; \
	$(MAKE) readback-1g25 || status=1; \
	exit $$status

handoff-1g25 readback-1g25:
	$(MAKE) GRADE=1g25 BUILD=$(BUILD)/1g25 $@
else
handoff: handoff-$(GRADE)
handoff-readback: readback-$(GRADE)
endif
