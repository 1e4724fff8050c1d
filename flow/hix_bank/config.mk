# hix_bank: bank partition, laid out once and placed four times by the top

HIX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HIX_SCRIPTS := $(HIX_ROOT)/flow/scripts

export DESIGN_NAME = hix_bank
export DESIGN_NICKNAME = hix_bank
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/hix_bank.v
export SDC_FILE = $(HIX_ROOT)/constraints/hix_bank.sdc
export HIX_SDC = $(SDC_FILE)
export HIX_MODE = flow

# libraries and corners
# Flops and clock buffers take the first Vt. SLVT stays out of the netlist.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# floorplan
# Eight macros of 16.72 x 84 um take 11,236 um2. Synthesis with the scan swap gives 1,790 um2 of
# cells, so at 62% the core is (11,236 + 1,790) / 0.62 = 21,010 um2. The macro row needs four pairs
# of 33.44 um and five logic columns of 9.72 um (one west of each pair and one on the spine side),
# 182.36 um in all, so the core is 182.36 x 115.56 um (61.8%). The height also gives the top its
# 2:1 outline: two partitions and a 10.8 um channel make the die 250.56 um high.
export DIE_AREA = 0 0 184.52 119.88
export CORE_AREA = 1.08 2.16 183.44 117.72
export FOOTPRINT_TCL = $(HIX_SCRIPTS)/bank_pins.tcl
export MACRO_PLACEMENT_TCL = $(HIX_SCRIPTS)/bank_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HIX_SCRIPTS)/bank_pdn.tcl
export POST_FLOORPLAN_TCL = $(HIX_SCRIPTS)/scan_swap.tcl
export HIX_SCAN_CHAINS = 16

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HIX_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(HIX_SCRIPTS)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(HIX_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(HIX_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Half of the 120 ps that the hierarchy allows stays inside the partition.
export HIX_CLOCK_SKEW = 60

# repair
# The block leaves 10 ps of hold margin, because flat timing at the top reads hold inside a copy
# a few picoseconds worse than the block does alone.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(HIX_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HIX_SCRIPTS)/grt_post.tcl

# detailed routing
export POST_DETAIL_ROUTE_TCL = $(HIX_SCRIPTS)/route_eco.tcl

# speed grade
# The 1.25 GHz grade (HIX_GRADE = 1g25) is built with the settings above, but for these.
ifeq ($(HIX_GRADE),1g25)
export SDC_FILE = $(HIX_ROOT)/constraints/hix_bank_1g25.sdc
export HIX_SDC = $(SDC_FILE)
# SLVT cells go only where setup slack asks for them. The resizer keeps them as dont-use, and
# vt_swap.tcl swaps masters after each setup repair within the share that the grade allows.
export ASAP7_USE_VT = RVT LVT SLVT
export HIX_VT_SWAP = 1
# The grade's SRAM clock buffers and the leaf buffers beside them draw more from the rails at the
# macros' edges, which dropped 1.10% at 5.4 um (the partition's share is 1.0%).
export HIX_BANK_M5_PITCH = 2.7
# The repair rebuilt the grade's SRAM collars under the tighter period (a merged bist_mode select on
# wd_in[9] of three macros, a read-data net on two pins of one cell), so it keeps the logic as
# synthesis wrote it.
export HIX_KEEP_LOGIC = 1
export PRE_RESIZE_TCL = $(HIX_SCRIPTS)/resize_pre.tcl
endif
