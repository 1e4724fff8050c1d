# Own checks of the specification's targets that sign-off does not measure, on the final layouts

BUILD ?= $(abspath build)
THREADS ?= 4
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
# The scripts import each other, and no bytecode should land beside them in the checkout.
export PYTHONDONTWRITEBYTECODE = 1

# Checks call make again on the makefile that included this one.
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS_OUT ?= $(BUILD)/checks
CHECK_BANK_DEF ?= $(BUILD)/hix_bank/final/hix_bank.def
CHECK_TOP_DEF ?= $(BUILD)/hix_top/final/hix_top.def
CHECK_BANK_FLOORPLAN ?= $(BUILD)/hix_bank/results/asap7/hix_bank/base/2_floorplan.def
# Netlists and parasitics come from sign-off's runs of each level, one SPEF for each corner.
CHECK_BANK_NETLIST ?= $(BUILD)/signoff/hix_bank/layout/final.v
CHECK_TOP_NETLIST ?= $(BUILD)/signoff/hix_top/layout/final.v
CHECK_BANK_SPEF ?= $(BUILD)/signoff/hix_bank/parasitics/{corner}.spef
CHECK_TOP_SPEF ?= $(BUILD)/signoff/hix_top/parasitics/{corner}.spef

# libraries
CHECK_NLDM := $(PLATFORM_DIR)/lib/NLDM
CHECK_MACRO_LIBS := $(CHECK_NLDM)/fakeram_256x128.lib $(CHECK_NLDM)/fakeregfile_64x64.lib
CHECK_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef) \
  --lef $(BUILD)/hix_bank/views/hix_bank.lef
# Cell functions are the same at every Vt and corner, so one set serves the collar trace.
CHECK_FUNCTION_LIBS := $(CHECK_NLDM)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(CHECK_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(CHECK_NLDM)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(CHECK_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $(CHECK_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

OWN_CHECKS := check-clock-latency check-flat-timing check-clock-slew check-slvt-share check-partition-floorplan \
  check-scan-chains check-sram-collars check-sram-slack check-cell-count check-scan-shift check-reset-xcheck

.PHONY: own-checks flat-sessions $(OWN_CHECKS)

# Every check runs, and the target fails if any of them did.
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(CHECKS_MAKE) $$check || status=1; done; exit $$status

# flat timing sessions, one for each mode and corner
FLAT := $(CHECKS_OUT)/flat
FLAT_INPUTS := $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST) \
  $(foreach corner,SS FF,$(subst {corner},$(corner),$(CHECK_BANK_SPEF) $(CHECK_TOP_SPEF)))

flat-sessions: $(FLAT)/sessions.done

CHECK_TOP_SDC ?= constraints/hix_top.sdc

$(FLAT)/sessions.done: $(wildcard $(FLAT_INPUTS)) checks/flat_timing.tcl checks/flat_timing.py $(CHECK_TOP_SDC)
	python3 checks/flat_timing.py --out $(FLAT) run --jobs $(THREADS) \
	  --bank-netlist $(CHECK_BANK_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
	  --bank-spef '$(CHECK_BANK_SPEF)' --top-spef '$(CHECK_TOP_SPEF)' \
	  --sdc $(CHECK_TOP_SDC) --nldm $(CHECK_NLDM) --macro-liberty $(CHECK_MACRO_LIBS)
	touch $@

# A session that could not run leaves its reason in its facts, which the check then prints as a FAIL.
check-clock-latency:
	-@$(CHECKS_MAKE) flat-sessions
	python3 checks/flat_timing.py --out $(FLAT) latency --latency-ps 640 --skew-ps 120

check-flat-timing:
	-@$(CHECKS_MAKE) flat-sessions
	python3 checks/flat_timing.py --out $(FLAT) slack

check-clock-slew:
	-@$(CHECKS_MAKE) flat-sessions
	python3 checks/flat_timing.py --out $(FLAT) slew

check-sram-slack:
	-@$(CHECKS_MAKE) flat-sessions
	python3 checks/flat_timing.py --out $(FLAT) sram --margin-ps 90 --mode func --corner SS

# checks on the layouts' netlists and placement
check-slvt-share:
	python3 checks/slvt_share.py --bank-def $(CHECK_BANK_DEF) --top-def $(CHECK_TOP_DEF) --copies 4 \
	  --limit-pct 32 $(CHECK_LEFS)

# The floorplan DEF is written from the flow's floorplan database when it is missing.
check-partition-floorplan:
	-@$(CHECKS_MAKE) $(CHECK_BANK_FLOORPLAN)
	python3 checks/partition_floorplan.py --bank-floorplan $(CHECK_BANK_FLOORPLAN) --top-def $(CHECK_TOP_DEF) \
	  --partition hix_bank --utilization-pct 62 --tolerance-pct 2 --channel-um 12 $(CHECK_LEFS)

check-scan-chains:
	python3 checks/scan_chains.py --level hix_bank:$(CHECK_BANK_DEF):16 --level hix_top:$(CHECK_TOP_DEF):8 \
	  --spread-pct 10 $(CHECK_LEFS)

check-sram-collars:
	python3 checks/sram_collars.py --level hix_bank:$(CHECK_BANK_DEF) --level hix_top:$(CHECK_TOP_DEF) \
	  --select bist_mode $(addprefix --liberty ,$(CHECK_MACRO_LIBS) $(CHECK_FUNCTION_LIBS)) $(CHECK_LEFS)

check-cell-count:
	python3 checks/cell_count.py --bank-def $(CHECK_BANK_DEF) --top-def $(CHECK_TOP_DEF) --copies 4 \
	  --estimate 275000 $(CHECK_LEFS)

# scan shift through every chain of the final netlists
CHECK_BANK_FINAL_NETLIST ?= $(BUILD)/hix_bank/final/hix_bank.v
CHECK_TOP_FINAL_NETLIST ?= $(BUILD)/hix_top/final/hix_top.v
CHECK_CELL_LIBS := $(filter-out %_FAKE.lib,$(sort $(wildcard $(foreach vt,RVT LVT SLVT,$(CHECK_NLDM)/asap7sc7p5t_*_$(vt)_SS_*.lib*))))
CHECK_MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
SIM_NETLIST ?= tools/sim_netlist.sh
CELL_MODELS ?= tools/cell_models.sh

# clk behind hclk across the lockup latch on the routed top, at SS
CHECK_SCAN_CLOCK_OFFSET_PS ?= 292

check-scan-shift:
	python3 checks/scan_shift.py --bank $(CHECK_BANK_FINAL_NETLIST) --top $(CHECK_TOP_FINAL_NETLIST) \
	  --out $(CHECKS_OUT)/scan_shift --simulator=$(SIM_NETLIST) --cell-models=$(CELL_MODELS) --jobs $(THREADS) \
	  --clock-offset-ps=$(CHECK_SCAN_CLOCK_OFFSET_PS) --shift-period-ps 10000 \
	  $(addprefix --liberty ,$(CHECK_CELL_LIBS)) $(addprefix --macro-model ,$(CHECK_MACRO_MODELS))

# four-state reset simulation of the RTL, with a run that holds rst_n high and must fail
CHECK_SIM_SRC ?= .
CHECK_SIM_DESIGN ?= designs/hix_top.json
check-reset-xcheck:
	SIM_OUT=$(CHECKS_OUT) SIM_SRC=$(CHECK_SIM_SRC) SIM_DESIGN=$(CHECK_SIM_DESIGN) tools/reset_xcheck.sh --negative
