# ECOs on the routed top, each on the result of the one before
# ECO 1 (release 1.1) starts from the routed top of release 1.0, ECO 2 (release 1.2) from that of
# ECO 1. The RTL and bench of 1.0 stay as they are. An ECO's copy under build/ holds rtl/ and tb/
# with the patches of every ECO up to its own, applied in order, and is written again whenever the
# content of the sources or the patches changes.

ECOS := eco1 eco2
ECO_PREVIOUS_eco1 :=
ECO_PREVIOUS_eco2 := eco1

# the ECO that the release signs off, and its folders
ECO := $(lastword $(ECOS))
ECO_BUILD := $(BUILD)/hix_top_$(ECO)
ECO_SRC := $(ECO_BUILD)/src

eco_build = $(BUILD)/hix_top_$(1)
eco_chain = $(if $(ECO_PREVIOUS_$(1)),$(call eco_chain,$(ECO_PREVIOUS_$(1)))) $(1)
eco_patches = $(foreach eco,$(call eco_chain,$(1)),eco/$(eco)/rtl.patch eco/$(eco)/bench.patch)
eco_results = $(call eco_build,$(1))/results/asap7/hix_top/base
eco_reports = $(call eco_build,$(1))/reports/asap7/hix_top/base

# What an ECO starts from: release 1.0's top for the first, the one before's result for the rest.
eco_start_build = $(if $(ECO_PREVIOUS_$(1)),$(call eco_build,$(ECO_PREVIOUS_$(1))),$(BUILD)/hix_top)
eco_start_sdc = $(if $(ECO_PREVIOUS_$(1)),$(call eco_results,$(ECO_PREVIOUS_$(1))),$(call results,hix_top))/6_final.sdc
eco_start_src = $(if $(ECO_PREVIOUS_$(1)),$(call eco_build,$(ECO_PREVIOUS_$(1)))/src,$(ROOT))

# The cones may run through the kept units of the synthesized top, whose cells the routed top holds
# under the unit's instance name. The partitions stay boundaries.
ECO_UNITS := hix_front hix_core hix_xbar hix_mbist
ECO_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_64x64.lef) --lef $(BANK_VIEWS)/hix_bank.lef
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/hix_top/config.mk WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(BUILD_THREADS) OPENROAD_EXE=$(PNR) DONT_USE_CELLS="$(ORFS_DONT_USE)"

.PHONY: eco-src eco-synth eco-cones eco-top eco-start eco-except equiv-eco
eco-src: $(foreach eco,$(ECOS),$(call eco_build,$(eco))/src/sources.sha256)
eco-synth: $(foreach eco,$(ECOS),eco-synth-$(eco))
eco-cones: $(foreach eco,$(ECOS),eco-cones-$(eco))
eco-top: eco-top-$(ECO)
eco-start: $(foreach eco,$(ECOS),eco-start-$(eco))
eco-except: eco-except-$(ECO)
equiv-eco: $(foreach eco,$(ECOS),equiv-$(eco))

# eco_rules NAME
define eco_rules
# the patched copy
$(call eco_build,$(1))/sources.sha256: FORCE
	mkdir -p $$(@D)
	new=$$$$(mktemp $$@.XXXXXX); sha256sum $(RTL) rtl/*.f $$$$(find tb -type f | sort) $(call eco_patches,$(1)) > $$$$new; \
	  cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@

$(call eco_build,$(1))/src/sources.sha256: $(call eco_build,$(1))/sources.sha256
	rm -rf $(call eco_build,$(1))/src
	mkdir -p $(call eco_build,$(1))/src
	cp -r rtl tb $(call eco_build,$(1))/src/
	cd $(call eco_build,$(1))/src && for patch in $(addprefix $(ROOT)/,$(call eco_patches,$(1))); do \
	  test -s $$$$patch || continue; patch -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	cp $$< $$@

# synthesis of the patched RTL, which alone decides, so that a change to a bench patch leaves it
.PHONY: eco-synth-$(1) eco-cones-$(1) eco-top-$(1) eco-start-$(1) eco-except-$(1)
eco-synth-$(1): $(call eco_build,$(1))/synth/hix_top.v

$(call eco_build,$(1))/rtl.sha256: $(call eco_build,$(1))/src/sources.sha256 FORCE
	new=$$$$(mktemp $$@.XXXXXX); (cd $(call eco_build,$(1))/src && sha256sum rtl/*) > $$$$new; cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@

$(call eco_build,$(1))/synth/hix_top.v: $(call eco_build,$(1))/rtl.sha256 $(SDC_SOURCES_hix_top) $(SYNTH_SCRIPT) $(BANK_VIEWS)/hix_bank_slow.lib
	cd $(call eco_build,$(1))/src && $(SYNTH) $(ROOT)/$(SYNTH_SCRIPT) hix_top rtl/hix_top.f $(ROOT)/$(SDC_hix_top) \
	  $(call eco_build,$(1))/synth $(BUILD_THREADS) $(BANK_VIEWS)/hix_bank_slow.lib > $(call eco_build,$(1))/synth.log 2>&1 || { tail -20 $(call eco_build,$(1))/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(call eco_build,$(1))/synth.log

# the changed registers' cones, against the synthesis that the start was built from
eco-cones-$(1): $(call eco_build,$(1))/cones.tcl

$(call eco_build,$(1))/cones.tcl: $(call eco_build,$(1))/synth/hix_top.v $(call eco_start_build,$(1))/synth/hix_top.v eco/$(1)/registers.txt eco/eco_cones.py
	python3 eco/eco_cones.py --old $(call eco_start_build,$(1))/synth/hix_top.v --new $(call eco_build,$(1))/synth/hix_top.v $(ECO_LEFS) \
	  --candidates eco/$(1)/registers.txt --prefix $(1) --tcl $$@.new --report $(call eco_build,$(1))/cones.txt \
	  --endpoints $(call eco_build,$(1))/endpoints.txt $(addprefix --unit ,$(ECO_UNITS))
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

# The ECO is made for the start's routed layout, so the rebuilt one must equal it, by the checksums
# of the released routed netlists and DEF.
eco-start-$(1):
	sha256sum --check --strict eco/$(1)/start.sha256

# the ECO on the routed start, then the flow's final report and GDS on its result
eco-top-$(1): $(call eco_build,$(1))/final/hix_top.odb

$(call eco_results,$(1))/6_1_fill.odb: $(call eco_start_build,$(1))/final/hix_top.odb $(call eco_build,$(1))/cones.tcl eco/eco.tcl \
  $(wildcard eco/$(1)/settings.tcl)
	$(MAKE) eco-start-$(1)
	mkdir -p $$(@D)
	$(call eco_orfs,,$(call eco_build,$(1))) run RUN_SCRIPT=$(ROOT)/eco/eco.tcl HIX_ECO_NAME=$(1) HIX_ECO_START=$(call eco_start_build,$(1))/final/hix_top.odb \
	  HIX_ECO_SDC=$(call eco_start_sdc,$(1)) HIX_ECO_CONES=$(call eco_build,$(1))/cones.tcl \
	  HIX_ECO_SETTINGS=$(ROOT)/eco/$(1)/settings.tcl RUN_LOG_NAME_STEM=eco

$(call eco_build,$(1))/final/hix_top.odb: $(call eco_results,$(1))/6_1_fill.odb
	$(call eco_orfs,,$(call eco_build,$(1))) do-6_report do-gds
	mkdir -p $$(@D)
	for kind in def gds v sdc; do cp $(call eco_results,$(1))/6_final.$$$$kind $$(@D)/hix_top.$$$$kind; done
	cp $(call eco_results,$(1))/6_final.odb $$@

# equivalence
# The patched RTL against its synthesis, unit by unit; the ECO's routed netlist against that
# synthesis; and the ECO's routed netlist against the start's, with the changed registers' inputs
# cut alike in both, for all that the ECO was to leave as it was.
.PHONY: equiv-$(1) equiv-$(1)-synth equiv-$(1)-final equiv-$(1)-unchanged
equiv-$(1): equiv-$(1)-synth equiv-$(1)-final equiv-$(1)-unchanged

equiv-$(1)-synth: $(call eco_build,$(1))/synth/hix_top.v
	RTL_ROOT=$(call eco_build,$(1))/src tools/equiv.sh hix_top $(call eco_build,$(1))/src/rtl/hix_top.f $$< $(call eco_build,$(1))/synth/stages \
	  $(BUILD)/equiv/hix_top_$(1)-synth $(THREADS)

equiv-$(1)-final:
	RTL_ROOT=$(call eco_build,$(1))/src GOLDEN_NETLIST=$(call eco_build,$(1))/synth/hix_top.v tools/equiv.sh hix_top $(call eco_build,$(1))/src/rtl/hix_top.f \
	  $(call eco_build,$(1))/final/hix_top.v $(call eco_build,$(1))/synth/stages $(BUILD)/equiv/hix_top_$(1)-final $(THREADS)

equiv-$(1)-unchanged:
	mkdir -p $(call eco_build,$(1))/cut
	python3 eco/cut_endpoints.py $(call eco_start_build,$(1))/final/hix_top.v $(call eco_build,$(1))/cut/start.v --endpoints $(call eco_build,$(1))/endpoints.txt
	python3 eco/cut_endpoints.py $(call eco_build,$(1))/final/hix_top.v $(call eco_build,$(1))/cut/eco.v --endpoints $(call eco_build,$(1))/endpoints.txt
	RTL_ROOT=$(call eco_start_src,$(1)) GOLDEN_NETLIST=$(call eco_build,$(1))/cut/start.v tools/equiv.sh hix_top \
	  $(call eco_start_src,$(1))/rtl/hix_top.f $(call eco_build,$(1))/cut/eco.v $(call eco_start_build,$(1))/synth/stages \
	  $(BUILD)/equiv/hix_top_$(1)-unchanged $(THREADS)

# Sign-off's exceptions to the frozen placement, from the ECO's record; the file is committed, so
# that a run that changes other cells fails.
eco-except-$(1):
	python3 eco/frozen_except.py --removed $(call eco_reports,$(1))/eco_removed.txt \
	  --moved $(call eco_reports,$(1))/eco_moved.txt $$$$(test -s $(call eco_reports,$(1))/eco_registers.txt && \
	  echo --registers $(call eco_reports,$(1))/eco_registers.txt) --generator "make eco-except-$(1)" \
	  --out signoff/hix_top_$(1).frozen.toml

# pictures of the ECO top, the whole die and the changed area: added cells in red, resized ones in
# blue, and the removed ones as black outlines where they stood
runs/img/hix_top_$(1).png: $(call eco_build,$(1))/final/hix_top.def eco/eco_picture.py
	python3 eco/eco_picture.py --start-def $(call eco_start_build,$(1))/final/hix_top.def --def $$< \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  fakeram_256x128.lef fakeregfile_64x64.lef) --lef $(BANK_VIEWS)/hix_bank.lef \
	  --added $(call eco_reports,$(1))/eco_added.txt --resized $(call eco_reports,$(1))/eco_resized.txt \
	  --removed $(call eco_reports,$(1))/eco_removed.txt \
	  --die-image $$@ --area-image runs/img/hix_top_$(1)_area.png
endef

$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))

# unit benches of the AHB block on the release's patched copy (ECO 1's bench patch adds them):
# saturation from a preset count, and every case of the counter reads over 25 hclk phases
ECO_UNIT := $(ECO_BUILD)/unit
ECO_UNIT_RTL := hix_pkg hix_sync_2ff hix_clock_gate hix_regs_counter hix_regs hix_ahb_cdc hix_ahb_slave hix_ahb
ECO_UNIT_TESTS := random sampling saturation writes ahb_reset ahb_reset_bus ahb_reset_bus_late core_reset mixed \
  redirect first_cycle

.PHONY: eco-unit
eco-unit: $(ECO_SRC)/sources.sha256
	rm -rf $(ECO_UNIT) && mkdir -p $(ECO_UNIT)
	printf '%s\n' $(addprefix $(ECO_SRC)/rtl/,$(addsuffix .sv,$(ECO_UNIT_RTL))) tb/macros/ICGx1_ASAP7_75t_R.v \
	  $(ECO_SRC)/tb/hix_tb_ahb_unit.sv > $(ECO_UNIT)/ahb_unit.f
	printf '%s\n' $$(grep -v '^\s*#' $(ECO_SRC)/rtl/hix_top.f | sed 's#^#$(ECO_SRC)/#') tb/macros/ICGx1_ASAP7_75t_R.v \
	  $(ECO_SRC)/tb/hix_tb_pkg.sv $(ECO_SRC)/tb/hix_tb_ahb.sv $(ECO_SRC)/tb/hix_tb_counters.sv > $(ECO_UNIT)/counters.f
	echo "+unit" > $(ECO_UNIT)/counters.runs
	for test in $(ECO_UNIT_TESTS); do for phase in $$(seq 0 100 2400); do echo "+test=$$test +phase=$$phase +seed=1"; done; done \
	  > $(ECO_UNIT)/ahb_unit.runs
	status=0; \
	$(SIM_UNIT) $(ECO_UNIT)/counters.f hix_tb_counters $(ECO_UNIT)/counters $(THREADS) $(ECO_UNIT)/counters.runs || status=1; \
	$(SIM_UNIT) $(ECO_UNIT)/ahb_unit.f hix_tb_ahb_unit $(ECO_UNIT)/ahb_unit $(THREADS) $(ECO_UNIT)/ahb_unit.runs || status=1; \
	exit $$status
