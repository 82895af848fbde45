export DESIGN_NAME = sdm_tile
export DESIGN_NICKNAME = sdm_tile
export PLATFORM = asap7
export NUM_CORES = 4

# SOURCES
export VERILOG_FILES = rtl/sdm_pkg.sv rtl/sdm_clock_gate.sv \
                       $(sort $(wildcard rtl/sdm_tile_*.sv)) rtl/sdm_tile.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/tile/sdm_tile.sdc
# The flow erases SDC_FILE after synthesis; the post-tree hook reads the SDC by this name.
export DESIGN_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# The first flavor gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Read only where the tile's typical view is written, for the top's power.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow ripple arithmetic, so adders stay with Yosys and
# the early ABC pass is skipped. ABC's area script, which maps for delay, gave a netlist that met
# 909 ps at the floorplan without repair, where the speed script's missed by 98 ps, for 0.9% more area.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# FLOORPLAN
export DIE_AREA = 0 0 114.75 142.83
export CORE_AREA = 1.08 1.08 113.67 141.75
export FOOTPRINT_TCL = flow/tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export PDN_TCL = flow/tile/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAIN_PLAN = clk_dsp 0 4
export POST_DETAIL_PLACE_TCL = flow/common/post_place.tcl

# CLOCK TREE
export PRE_CTS_TCL = flow/common/pre_cts.tcl
# SLVT clock buffers, the strongest first: in trials at the placement they took 100 ps (tile) and
# 120 to 140 ps (top) off the insertion of the LVT tree, for about 0.9 mW of leakage over both levels.
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/post_cts.tcl

# REPAIR
# In run tile-06 the repair at global route ended at -0.1 ps and the routed tile read -9.4 ps at
# sign-off, so the repairs after the tree and at global route keep a margin.
export SETUP_SLACK_MARGIN = 10
# Flat timing at the top reads hold inside a tile a few ps worse than the tile alone.
export HOLD_SLACK_MARGIN = 10
