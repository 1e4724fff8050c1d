# hix_top: the spine, its SRAMs and the four bank partitions

HIX_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
HIX_SCRIPTS := $(HIX_ROOT)/flow/scripts
HIX_BANK_VIEWS := $(abspath $(WORK_HOME)/../hix_bank/views)

export DESIGN_NAME = hix_top
export DESIGN_NICKNAME = hix_top
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/hix_top.v
export SDC_FILE = $(HIX_ROOT)/constraints/hix_top.sdc
export HIX_SDC = $(SDC_FILE)
export HIX_MODE = flow

# libraries and corners
# The partition is timed by its own views, written one corner a session.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(HIX_BANK_VIEWS)/hix_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(HIX_BANK_VIEWS)/hix_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(HIX_BANK_VIEWS)/hix_bank_fast.lib
export ADDITIONAL_GDS = $(HIX_BANK_VIEWS)/hix_bank.gds
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# Two partitions of 119.88 um and a 10.8 um channel make the die 250.56 um high, and a 2:1 outline
# makes it 501.12 um wide. Two partitions of 184.52 um and two 4.97 um pin strips leave a spine of
# 122.14 um. Synthesis with the scan swap gives 14,560 um2 of cells, and the six SRAMs take
# 6,086 um2. The spine, channels and strips hold 37,080 um2, so the top starts at 56%, and the cells
# fill 47% of the room that the SRAMs leave. The planned 85 um spine held a 35,000-cell top.
export DIE_AREA = 0 0 501.12 250.56
export CORE_AREA = 0 0 501.12 250.56
export FOOTPRINT_TCL = $(HIX_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(HIX_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HIX_SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(HIX_SCRIPTS)/scan_swap.tcl
export HIX_SCAN_CHAINS = 8

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HIX_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(HIX_SCRIPTS)/port_buffers.tcl
export POST_RESIZE_TCL = $(HIX_SCRIPTS)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(HIX_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(HIX_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The top gets the other half of the 120 ps of skew. The partitions' own tree delay comes from their
# timing views, and the tree builder balances the top's sinks against it.
export HIX_CLOCK_SKEW = 60

# repair
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
# The worst ends wait for RTL changes, so repair must go on to close the others.
export HIX_CLOSE_REACHABLE = 1

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(HIX_SCRIPTS)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HIX_SCRIPTS)/grt_post.tcl

# detailed routing
export POST_DETAIL_ROUTE_TCL = $(HIX_SCRIPTS)/route_eco.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(HIX_SCRIPTS)/final_rc.tcl

# speed grade
# The 1.25 GHz grade (HIX_GRADE = 1g25) is built with the settings above, but for these.
ifeq ($(HIX_GRADE),1g25)
export SDC_FILE = $(HIX_ROOT)/constraints/hix_top_1g25.sdc
export HIX_SDC = $(SDC_FILE)
# SLVT cells go only where setup slack asks for them. The resizer keeps them as dont-use, and
# vt_swap.tcl swaps masters after each setup repair within the share that the grade allows.
export ASAP7_USE_VT = RVT LVT SLVT
export HIX_VT_SWAP = 1
# The registers that face the flash and key pins stand in the channel mouths next to them.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HIX_SCRIPTS)/port_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(HIX_SCRIPTS)/port_region_buffers.tcl
# The routed clock reaches the mouth registers earlier than the tree's estimate, so the route ECO
# takes the surplus hold buffers off their failing input paths.
export HIX_HOLD_TRIM = 1
export HIX_HOLD_TRIM_MARGIN = 10
# The own checks time both levels flat, with the partitions' registers in the mean clock arrival,
# and read the flash inputs' hold 5 ps below sign-off, so the ECO leaves 10 ps of hold.
export HIX_ECO_HOLD_MARGIN = 10
endif
