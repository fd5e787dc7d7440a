# join_engine: the top of Liphook-HJ, eight join_partition macros around the spine

export DESIGN_NAME = join_engine
export DESIGN_NICKNAME = join_engine
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(ENGINE_RTL)
export SDC_FILE = $(ENGINE_ROOT)/flow/sdc/join_engine.sdc
export SYNTH_HDL_FRONTEND = slang

# Hardened partition and its views
export ADDITIONAL_LEFS = $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PARTITION_LIB_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_LIB_FAST)
export CORNERS = slow fast

# Synthesis at the slow corner
#
# The units keep their hierarchy, so that synthesis never merges register copies that sit in different stations,
# and every placed cell still names its unit.
export SYNTH_HIERARCHICAL = 1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# Equal register copies are kept apart (keep_registers.tcl).
export SYNTH_CANONICALIZE_TCL = $(ENGINE_ROOT)/flow/engine/keep_registers.tcl

# Floorplan
#
# The outline follows the partition's abstract: four columns and two rows of partitions round a 46 um spine, with
# 12 um channels. The column pitch is rounded down to the 48 nm M5 track pitch so that every partition's pins stay
# on track, which can take up to 48 nm from the inner channels. The core keeps a four-row margin.
export ENGINE_CHANNEL = 12
export ENGINE_SPINE = 46
ENGINE_OUTLINE := $(shell awk -v c=$(ENGINE_CHANNEL) -v spine=$(ENGINE_SPINE) -v track=0.048 \
  '$$1 == "SIZE" { w = $$2; h = $$4; exit } END { \
  pitch = int((w + c) / track + 1e-6) * track; \
  width = 2 * c + w + 3 * pitch; height = 2 * c + 2 * h + spine; \
  printf "%.3f %.3f %.3f %.3f %.3f", width, height, pitch, \
    1.08 + int((width - 2.16) / 0.054 + 1e-6) * 0.054, 1.08 + int((height - 2.16) / 0.27 + 1e-6) * 0.27 }' $(PARTITION_LEF))
export ENGINE_COLUMN_PITCH = $(word 3,$(ENGINE_OUTLINE))
export DIE_AREA = 0 0 $(word 1,$(ENGINE_OUTLINE)) $(word 2,$(ENGINE_OUTLINE))
export CORE_AREA = 1.08 1.08 $(word 4,$(ENGINE_OUTLINE)) $(word 5,$(ENGINE_OUTLINE))
export MACRO_PLACEMENT_TCL = $(ENGINE_ROOT)/flow/engine/place_partitions.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(ENGINE_ROOT)/flow/engine/power_grid.tcl

# Scan flops, swapped once the floorplan stands
export POST_FLOORPLAN_TCL = $(ENGINE_ROOT)/flow/engine/scan_flops.tcl

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(ENGINE_ROOT)/flow/engine/place_pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Placement
export PLACE_DENSITY = 0.55
# The station's lane drivers and the long scan wires came out of detailed routing up to 470 ps against the
# library's 320 ps. A fifth of the limit spare left 7 pins over in e8 (scan_out[7] at 375 ps, a 161 um wire
# from one buffer), so repair now leaves a third.
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(ENGINE_ROOT)/flow/engine/scan_chains.tcl
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2

# Clock tree
include $(ENGINE_ROOT)/flow/engine/cts.mk

# The partition's layout goes into the GDS
export ADDITIONAL_GDS = $(PARTITION_GDS)
# The kit ships no layout for the memories inside the partition
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(ENGINE_ROOT)/flow/engine/final_report.tcl
export PWR_NETS_VOLTAGES = VDD $(VOLTAGE) VDD_JN $(VOLTAGE)
