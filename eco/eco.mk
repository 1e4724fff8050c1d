# ECO of release 1.1 on the routed top of release 1.0
# The RTL and bench of 1.0 stay as they are. The ECO's patches apply to a copy under build/, which is
# written again whenever the content of the sources or the patches changes.

ECO := eco1
ECO_DIR := eco/$(ECO)
ECO_BUILD := $(BUILD)/hix_top_$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch

.PHONY: eco-src
eco-src: $(ECO_SRC)/sources.sha256

$(ECO_BUILD)/sources.sha256: FORCE
	mkdir -p $(@D)
	new=$$(mktemp $@.XXXXXX); sha256sum $(RTL) rtl/*.f $$(find tb -type f | sort) $(ECO_PATCHES) > $$new; \
	  cmp -s $$new $@ && rm $$new || mv $$new $@

$(ECO_SRC)/sources.sha256: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(addprefix $(ROOT)/,$(ECO_PATCHES)); do \
	  test -s $$patch || continue; patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

# synthesis of the patched RTL
ECO_NETLIST := $(ECO_BUILD)/synth/hix_top.v

.PHONY: eco-synth eco-cones eco-top
eco-synth: $(ECO_NETLIST)

# The patched RTL's content decides, so a change to the bench patch alone leaves the netlist.
$(ECO_BUILD)/rtl.sha256: $(ECO_SRC)/sources.sha256 FORCE
	new=$$(mktemp $@.XXXXXX); (cd $(ECO_SRC) && sha256sum rtl/*) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@

$(ECO_NETLIST): $(ECO_BUILD)/rtl.sha256 constraints/hix_top.sdc $(SYNTH_SCRIPT) $(BANK_VIEWS)/hix_bank_slow.lib
	cd $(ECO_SRC) && $(SYNTH) $(ROOT)/$(SYNTH_SCRIPT) hix_top rtl/hix_top.f $(ROOT)/constraints/hix_top.sdc \
	  $(ECO_BUILD)/synth $(BUILD_THREADS) $(BANK_VIEWS)/hix_bank_slow.lib > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(ECO_BUILD)/synth.log

# the changed registers' cones
ECO_CONES := $(ECO_BUILD)/cones.tcl
ECO_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_64x64.lef) --lef $(BANK_VIEWS)/hix_bank.lef
eco-cones: $(ECO_CONES)

$(ECO_CONES): $(ECO_NETLIST) $(BUILD)/hix_top/synth/hix_top.v $(ECO_DIR)/registers.txt eco/eco_cones.py
	python3 eco/eco_cones.py --old $(BUILD)/hix_top/synth/hix_top.v --new $(ECO_NETLIST) $(ECO_LEFS) \
	  --candidates $(ECO_DIR)/registers.txt --prefix $(ECO) --tcl $@.new --report $(ECO_BUILD)/cones.txt \
	  --endpoints $(ECO_BUILD)/endpoints.txt
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# the ECO on the routed top of 1.0, then the flow's final report and GDS on its result
ECO_RESULTS := $(ECO_BUILD)/results/asap7/hix_top/base
ECO_START := $(BUILD)/hix_top/final/hix_top.odb
eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/hix_top/config.mk WORK_HOME=$(ECO_BUILD) FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(BUILD_THREADS) OPENROAD_EXE=$(PNR) DONT_USE_CELLS="$(ORFS_DONT_USE)"

eco-top: $(ECO_BUILD)/final/hix_top.odb

# The ECO is made for release 1.0's routed layout, so the rebuilt one must equal it, by the checksums
# of the release's routed netlists and DEF.
.PHONY: eco-start
eco-start:
	sha256sum --check --strict $(ECO_DIR)/start.sha256

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) $(ECO_CONES) $(ECO_DIR)/eco.tcl
	$(MAKE) eco-start
	mkdir -p $(@D)
	$(call eco_orfs) run RUN_SCRIPT=$(ROOT)/$(ECO_DIR)/eco.tcl HIX_ECO_NAME=$(ECO) HIX_ECO_START=$(ECO_START) \
	  HIX_ECO_SDC=$(call results,hix_top)/6_final.sdc HIX_ECO_CONES=$(ECO_CONES) RUN_LOG_NAME_STEM=eco

$(ECO_BUILD)/final/hix_top.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call eco_orfs) do-6_report do-gds
	mkdir -p $(@D)
	for kind in def gds v sdc; do cp $(ECO_RESULTS)/6_final.$$kind $(@D)/hix_top.$$kind; done
	cp $(ECO_RESULTS)/6_final.odb $@

# equivalence
# The patched RTL against its synthesis, unit by unit; the ECO's routed netlist against that
# synthesis; and the ECO's routed netlist against the start's, with the changed registers' inputs
# cut alike in both, for all that the ECO was to leave as it was.
.PHONY: equiv-eco equiv-eco-synth equiv-eco-final equiv-eco-unchanged
equiv-eco: equiv-eco-synth equiv-eco-final equiv-eco-unchanged

equiv-eco-synth: $(ECO_NETLIST)
	RTL_ROOT=$(ECO_SRC) tools/equiv.sh hix_top $(ECO_SRC)/rtl/hix_top.f $< $(ECO_BUILD)/synth/stages \
	  $(BUILD)/equiv/hix_top_$(ECO)-synth $(THREADS)

equiv-eco-final:
	RTL_ROOT=$(ECO_SRC) GOLDEN_NETLIST=$(ECO_NETLIST) tools/equiv.sh hix_top $(ECO_SRC)/rtl/hix_top.f \
	  $(ECO_BUILD)/final/hix_top.v $(ECO_BUILD)/synth/stages $(BUILD)/equiv/hix_top_$(ECO)-final $(THREADS)

equiv-eco-unchanged:
	mkdir -p $(ECO_BUILD)/cut
	python3 eco/cut_endpoints.py $(BUILD)/hix_top/final/hix_top.v $(ECO_BUILD)/cut/start.v --endpoints $(ECO_BUILD)/endpoints.txt
	python3 eco/cut_endpoints.py $(ECO_BUILD)/final/hix_top.v $(ECO_BUILD)/cut/eco.v --endpoints $(ECO_BUILD)/endpoints.txt
	GOLDEN_NETLIST=$(ECO_BUILD)/cut/start.v tools/equiv.sh hix_top rtl/hix_top.f $(ECO_BUILD)/cut/eco.v \
	  $(BUILD)/hix_top/synth/stages $(BUILD)/equiv/hix_top_$(ECO)-unchanged $(THREADS)

# Sign-off's exceptions to the frozen placement, from the ECO's record; the file is committed, so
# that a run that changes other cells fails.
.PHONY: eco-except
eco-except:
	python3 eco/frozen_except.py --removed $(ECO_BUILD)/reports/asap7/hix_top/base/eco_removed.txt \
	  --moved $(ECO_BUILD)/reports/asap7/hix_top/base/eco_moved.txt --generator "make eco-except" \
	  --out signoff/hix_top_$(ECO).frozen.toml

# pictures of the ECO top, the whole die and the changed area: added cells in red, resized ones in
# blue, and the removed ones as black outlines where they stood
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/hix_top/base
runs/img/hix_top_$(ECO).png: $(ECO_BUILD)/final/hix_top.def eco/eco_picture.py
	python3 eco/eco_picture.py --start-def $(BUILD)/hix_top/final/hix_top.def --def $< \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  fakeram_256x128.lef fakeregfile_64x64.lef) --lef $(BANK_VIEWS)/hix_bank.lef \
	  --added $(ECO_REPORTS)/eco_added.txt --resized $(ECO_REPORTS)/eco_resized.txt --removed $(ECO_REPORTS)/eco_removed.txt \
	  --die-image $@ --area-image runs/img/hix_top_$(ECO)_area.png

# unit benches of the AHB block on the patched copy (bench.patch adds them): saturation from a
# preset count, and every case of the counter reads over 25 hclk phases
ECO_UNIT := $(ECO_BUILD)/unit
ECO_UNIT_RTL := hix_pkg hix_sync_2ff hix_clock_gate hix_regs_counter hix_regs hix_ahb_cdc hix_ahb_slave hix_ahb
ECO_UNIT_TESTS := random sampling saturation writes ahb_reset ahb_reset_bus ahb_reset_bus_late core_reset mixed \
  redirect first_cycle

.PHONY: eco-unit
eco-unit: eco-src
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
