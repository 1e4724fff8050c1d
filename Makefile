# Zonda-HIX build: synthesis, layout, simulation and sign-off of hix_bank and hix_top.

include tools/tools.mk

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build
THREADS ?= 4
# Synthesis and layout give the same netlist and layout only at the same thread count, so theirs is
# fixed; THREADS sets the rest.
BUILD_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

RTL := $(wildcard rtl/*.sv)
BANK_VIEWS := $(BUILD)/hix_bank/views

# Speed grade: empty for the 1.11 GHz part. GRADE=1g25 builds the 1.25 GHz grade of release 1.2, with
# a BUILD folder of its own (build/1g25, as make signoff calls it): both levels from synthesis of the
# release's patched RTL, with the constraints of the grade's name and the flow settings of that
# grade in each level's flow configuration.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
GRADE_PERIOD_NS := $(if $(filter 1g25,$(GRADE)),0.8)
# A grade's constraints set its period and source those of the 1.11 GHz part (of release 1.2 at
# the top), so a change to any of them is a change to the grade's.
SDC_hix_bank := constraints/hix_bank$(GRADE_SUFFIX).sdc
SDC_hix_top := constraints/hix_top$(GRADE_SUFFIX).sdc
SDC_SOURCES_hix_bank := $(SDC_hix_bank) $(if $(GRADE),constraints/hix_bank.sdc)
SDC_SOURCES_hix_top := $(SDC_hix_top) $(if $(GRADE),constraints/hix_top_eco2.sdc constraints/hix_top_eco1.sdc constraints/hix_top.sdc)

.PHONY: all test ci synth synth-bank synth-top designs model signoff clean

all: synth

# design descriptions for sign-off
DESIGNS := $(addprefix designs/,$(addsuffix .json,hix_top hix_bank hix_top_eco1 hix_top_eco2 hix_top_1g25 hix_bank_1g25))
designs: $(DESIGNS)

$(DESIGNS): rtl/hix_top.f rtl/hix_bank.f tb/hix_tb.f scripts/design_json.py
	python3 scripts/design_json.py

# synthesis
synth: synth-bank synth-top

synth-bank: $(BUILD)/hix_bank/synth/hix_bank.v
synth-top: $(BUILD)/hix_top/synth/hix_top.v

$(BUILD)/hix_bank/synth/hix_bank.v: $(RTL) rtl/hix_bank.f $(SDC_SOURCES_hix_bank) $(SYNTH_SCRIPT)
	$(SYNTH) $(SYNTH_SCRIPT) hix_bank rtl/hix_bank.f $(SDC_hix_bank) $(BUILD)/hix_bank/synth $(BUILD_THREADS) \
	  > $(BUILD)/hix_bank/synth.log 2>&1 || { tail -20 $(BUILD)/hix_bank/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(BUILD)/hix_bank/synth.log

ifeq ($(GRADE),)
$(BUILD)/hix_top/synth/hix_top.v: $(RTL) rtl/hix_top.f constraints/hix_top.sdc $(SYNTH_SCRIPT)
	mkdir -p $(BUILD)/hix_top
	$(SYNTH) $(SYNTH_SCRIPT) hix_top rtl/hix_top.f constraints/hix_top.sdc $(BUILD)/hix_top/synth $(BUILD_THREADS) \
	  $(wildcard $(BANK_VIEWS)/hix_bank_slow.lib) > $(BUILD)/hix_top/synth.log 2>&1 || { tail -20 $(BUILD)/hix_top/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(BUILD)/hix_top/synth.log
endif

$(BUILD)/hix_bank/synth/hix_bank.v: | $(BUILD)/hix_bank
$(BUILD)/hix_bank:
	mkdir -p $@

-include flow/flow.mk
-include model/model.mk
-include checks/checks.mk
-include flow/gate.mk
-include eco/eco.mk

# A grade's top is the synthesis of release 1.2's patched RTL (ECO 2's copy) with the grade's
# constraints, which eco.mk makes; the flow takes it from here.
ifneq ($(GRADE),)
$(BUILD)/hix_top/synth/hix_top.v: $(ECO_BUILD)/synth/hix_top.v
	mkdir -p $(@D)
	cp $< $@
endif

# sign-off of release 1.2: the layout of both levels, the ECOs on the routed top (ECO 1, then ECO 2),
# the sign-off command on the bank and then on the ECO 2 top, and the own checks, equivalence and
# unit benches of the ECO top. Every step runs, and the target fails if any of them did.
# SIGNOFF_FLAGS passes --record or --release to both runs. The command takes only one of them in a
# run, and a release run compares its figures with the record, so --record comes first.
SIGNOFF_FLAGS ?=
eco_check_vars = CHECK_TOP_DEF=$(BUILD)/hix_top_$(1)/final/hix_top.def CHECK_TOP_FINAL_NETLIST=$(BUILD)/hix_top_$(1)/final/hix_top.v \
  CHECK_TOP_NETLIST=$(BUILD)/signoff/hix_top_$(1)/layout/final.v \
  CHECK_TOP_SPEF='$(BUILD)/signoff/hix_top_$(1)/parasitics/{corner}.spef' CHECKS_OUT=$(BUILD)/checks/$(1) \
  CHECK_SIM_SRC=$(BUILD)/hix_top_$(1)/src CHECK_SIM_DESIGN=designs/hix_top_$(1).json CHECK_TOP_SDC=constraints/hix_top_$(1).sdc

# release 1.3: the 1.11 GHz part of release 1.2 and the 1.25 GHz grade, built side by side, each then
# signed off with its own checks, proofs and BIST-mode power. The top's sign-off runs take a lock, so
# that two of them never run at once: side by side they need more memory than the machine has.
TOP_SIGNOFF_LOCK := flock $(ROOT)/build/.top-signoff.lock

.PHONY: signoff signoff-1.2 signoff-1g25 signoff-grade power-bist own-checks-grade equiv-grade \
  signoff-1.1 signoff-1.0 own-checks-eco own-checks-eco1
# The two parts run as two plain makes side by side, since the layout flow's stages must each run
# in a make of their own without parallel jobs.
# The grade's frozen checks start on the 1.11 GHz routed layouts, so its sign-off waits for the stamp
# that the 1.11 GHz part writes when its layouts are built (PART_1_2_STAMP).
PART_1_2_STAMP := $(ROOT)/build/.layout-1.2.status
signoff:
	mkdir -p build
	rm -f $(PART_1_2_STAMP)
	status=0; \
	$(MAKE) signoff-1.2 & part=$$!; \
	$(MAKE) signoff-1g25 WAIT_FOR_1_2=1 || status=1; \
	wait $$part || status=1; \
	exit $$status

# the 1.11 GHz layouts of release 1.2; the stamp holds the make's exit status
.PHONY: layout-1.2
layout-1.2:
	mkdir -p build
	status=0; \
	$(MAKE) final-bank views-bank final-top eco-top || status=1; \
	echo $$status > $(PART_1_2_STAMP); \
	exit $$status

# release 1.2, the 1.11 GHz part
signoff-1.2:
	$(MAKE) layout-1.2
	status=0; \
	signoff run signoff/hix_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(TOP_SIGNOFF_LOCK) signoff run signoff/hix_top_$(ECO).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	$(MAKE) equiv-eco || status=1; \
	$(MAKE) eco-unit || status=1; \
	$(MAKE) power-bist || status=1; \
	exit $$status

# the 1.25 GHz grade, in a build folder of its own
signoff-1g25:
	$(MAKE) GRADE=1g25 BUILD=$(BUILD)/1g25 signoff-grade

signoff-grade:
	test -n "$(GRADE)"
	$(MAKE) final-bank views-bank final-top
	$(if $(WAIT_FOR_1_2),scripts/wait_status.sh $(PART_1_2_STAMP) 14400)
	test -f $(ROOT)/build/hix_bank/final/hix_bank.def && test -f $(ROOT)/build/hix_top_$(ECO)/final/hix_top.def || \
	  { echo "the grade's frozen checks start on the 1.11 GHz layouts: make layout-1.2 first"; exit 1; }
	status=0; \
	signoff run signoff/hix_bank_$(GRADE).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(TOP_SIGNOFF_LOCK) signoff run signoff/hix_top_$(GRADE).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks-grade || status=1; \
	$(MAKE) equiv-grade || status=1; \
	$(MAKE) power-bist || status=1; \
	exit $$status

# Power and static drop in BIST mode, with the bench's bist run as the workload: the bank's run, then
# the top's with each copy of the bank at that run's power.
BIST_BANK := hix_bank$(GRADE_SUFFIX)_bist
BIST_TOP := hix_top_$(if $(GRADE),$(GRADE),$(ECO))_bist
power-bist:
	signoff run signoff/$(BIST_BANK).toml --only power,ir --out $(ROOT)/build/signoff/$(BIST_BANK) -j $(THREADS)
	python3 scripts/bank_power.py $(ROOT)/build/signoff/$(BIST_BANK)/report.json $(ROOT)/build/signoff/$(BIST_BANK).power.toml
	$(TOP_SIGNOFF_LOCK) signoff run signoff/$(BIST_TOP).toml --only power,ir --out $(ROOT)/build/signoff/$(BIST_TOP) -j $(THREADS)

# a grade's own checks, on its layouts and sign-off runs
own-checks-grade:
	$(MAKE) own-checks CHECK_BANK_NETLIST=$(ROOT)/build/signoff/hix_bank_$(GRADE)/layout/final.v \
	  CHECK_BANK_SPEF='$(ROOT)/build/signoff/hix_bank_$(GRADE)/parasitics/{corner}.spef' \
	  CHECK_TOP_NETLIST=$(ROOT)/build/signoff/hix_top_$(GRADE)/layout/final.v \
	  CHECK_TOP_SPEF='$(ROOT)/build/signoff/hix_top_$(GRADE)/parasitics/{corner}.spef' \
	  CHECK_TOP_SDC=$(SDC_hix_top) CHECK_SIM_SRC=$(ECO_SRC) CHECK_SIM_DESIGN=designs/hix_top_$(GRADE).json

# a grade's proofs: the bank's synthesis and layout against the RTL, the top's synthesis against
# release 1.2's patched RTL unit by unit, and its routed netlist against that synthesis
.PHONY: equiv-grade-final
equiv-grade:
	status=0; \
	$(MAKE) equiv-synth-hix_bank || status=1; \
	$(MAKE) equiv-final-hix_bank || status=1; \
	$(MAKE) equiv-$(ECO)-synth || status=1; \
	$(MAKE) equiv-grade-final || status=1; \
	exit $$status

equiv-grade-final:
	RTL_ROOT=$(ECO_SRC) GOLDEN_NETLIST=$(ECO_BUILD)/synth/hix_top.v tools/equiv.sh hix_top $(ECO_SRC)/rtl/hix_top.f \
	  $(BUILD)/hix_top/final/hix_top.v $(ECO_BUILD)/synth/stages $(BUILD)/equiv/hix_top-final $(THREADS)

own-checks-eco:
	$(MAKE) own-checks $(call eco_check_vars,$(ECO))

# release 1.1, whose routed top ECO 2 starts from
signoff-1.1:
	$(MAKE) final-bank views-bank final-top eco-top-eco1
	status=0; \
	signoff run signoff/hix_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hix_top_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks $(call eco_check_vars,eco1) || status=1; \
	$(MAKE) equiv-eco1 || status=1; \
	exit $$status

# release 1.0, whose routed top ECO 1 starts from
signoff-1.0:
	$(MAKE) final-bank views-bank final-top
	status=0; \
	signoff run signoff/hix_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hix_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/hix_bank $(BUILD)/hix_top $(BUILD)/sim $(BUILD)/signoff

# continuous integration: the README's test command
.PHONY: ci
test ci: designs
	python3 scripts/ci.py

# equivalence against the RTL
# The synthesized levels and the routed bank are proved against the RTL. The routed top is flat, so it
# is proved against the synthesized top, which is proved against the RTL unit by unit.
equiv-synth-hix_bank: $(BUILD)/hix_bank/synth/hix_bank.v
	tools/equiv.sh hix_bank rtl/hix_bank.f $< $(BUILD)/hix_bank/synth/stages $(BUILD)/equiv/hix_bank-synth $(THREADS)

equiv-synth-hix_top: $(BUILD)/hix_top/synth/hix_top.v
	tools/equiv.sh hix_top rtl/hix_top.f $< $(BUILD)/hix_top/synth/stages $(BUILD)/equiv/hix_top-synth $(THREADS)

equiv-final-hix_bank:
	tools/equiv.sh hix_bank rtl/hix_bank.f $(BUILD)/hix_bank/final/hix_bank.v $(BUILD)/hix_bank/synth/stages \
	  $(BUILD)/equiv/hix_bank-final $(THREADS)

equiv-final-hix_top:
	GOLDEN_NETLIST=$(BUILD)/hix_top/synth/hix_top.v tools/equiv.sh hix_top rtl/hix_top.f \
	  $(BUILD)/hix_top/final/hix_top.v $(BUILD)/hix_top/synth/stages $(BUILD)/equiv/hix_top-final $(THREADS)
