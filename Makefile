# Liphook-HJ build
#
# Each stage keeps its database under build/ and is redone only when the
# content of its inputs changes. A stamp under build/*/stamps holds a hash of
# those inputs and of the stage before, and is rewritten only when the hash
# differs, so touching a file without changing it redoes nothing.

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD     := build

.PHONY: FORCE
FORCE:

# Rewrite stamp $@ only when the hash of $(1) and the text $(2) changes
define content_hash
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# ---------------------------------------------------------------------------
# join_partition

PARTITION         := join_partition
PARTITION_BUILD   := $(abspath $(BUILD)/$(PARTITION))
PARTITION_RESULTS := $(PARTITION_BUILD)/results
PARTITION_STAMPS  := $(PARTITION_BUILD)/stamps
PARTITION_CONFIG  := flow/partition/config.mk
PARTITION_SDC     := flow/sdc/join_partition.sdc

PARTITION_RTL ?= rtl/common/join_pkg.sv \
  $(filter-out rtl/common/join_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/partition/*.sv))

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops stay usable, so that the
# resizer can size them after the swap.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

PARTITION_ORFS_ARGS := DESIGN_CONFIG=$(abspath $(PARTITION_CONFIG)) \
  WORK_HOME=$(PARTITION_BUILD) \
  RESULTS_DIR=$(PARTITION_RESULTS) \
  LOG_DIR=$(PARTITION_BUILD)/logs \
  REPORTS_DIR=$(PARTITION_BUILD)/reports \
  OBJECTS_DIR=$(PARTITION_BUILD)/objects \
  NUM_CORES=8 \
  VERILOG_FILES="$(abspath $(PARTITION_RTL))" \
  DONT_USE_CELLS="$(PARTITION_DONT_USE)"

PARTITION_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(PARTITION_ORFS_ARGS)

# Stage inputs
$(PARTITION_STAMPS)/netlist.hash: FORCE
	$(call content_hash,$(PARTITION_RTL) $(PARTITION_CONFIG) flow/partition/synth.mk,$(PARTITION_ORFS_ARGS))

$(PARTITION_STAMPS)/synth.hash: $(PARTITION_STAMPS)/netlist.hash FORCE
	$(call content_hash,$< $(PARTITION_SDC))

$(PARTITION_STAMPS)/floorplan.hash: $(PARTITION_STAMPS)/synth.hash FORCE
	$(call content_hash,$< flow/partition/floorplan.mk flow/partition/macros.tcl \
	  flow/partition/taps.tcl flow/partition/pdn.tcl flow/partition/scan_flops.tcl)

$(PARTITION_STAMPS)/place.hash: $(PARTITION_STAMPS)/floorplan.hash FORCE
	$(call content_hash,$< flow/partition/place.mk flow/partition/pins.tcl \
	  flow/partition/supplies.tcl flow/partition/scan_chains.tcl)

$(PARTITION_STAMPS)/cts.hash: $(PARTITION_STAMPS)/place.hash FORCE
	$(call content_hash,$< flow/partition/cts.mk flow/partition/clock_prep.tcl flow/partition/clock_gate_clones.tcl \
	  flow/partition/clock_tree.tcl flow/scripts/clock_cells.tcl \
	  flow/partition/post_cts.tcl flow/partition/scan_reorder.tcl)

# Stages
$(PARTITION_RESULTS)/1_2_yosys.v: $(PARTITION_STAMPS)/netlist.hash
	# One stage a call, since a parallel make would start both at once
	$(PARTITION_ORFS) do-yosys-canonicalize
	$(PARTITION_ORFS) do-yosys

$(PARTITION_RESULTS)/1_synth.odb: $(PARTITION_STAMPS)/synth.hash $(PARTITION_RESULTS)/1_2_yosys.v
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(PARTITION_ORFS) do-1_synth

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_STAMPS)/floorplan.hash $(PARTITION_RESULTS)/1_synth.odb
	$(PARTITION_ORFS) do-floorplan

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_STAMPS)/place.hash $(PARTITION_RESULTS)/2_floorplan.odb
	$(PARTITION_ORFS) do-place

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_STAMPS)/cts.hash $(PARTITION_RESULTS)/3_place.odb
	$(PARTITION_ORFS) do-cts

$(PARTITION_STAMPS)/route.hash: $(PARTITION_STAMPS)/cts.hash FORCE
	$(call content_hash,$< flow/partition/route.mk flow/partition/route_layers.tcl)

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_STAMPS)/route.hash $(PARTITION_RESULTS)/4_cts.odb
	$(PARTITION_ORFS) do-route

# Fill, extraction, the final netlist and the GDS
$(PARTITION_RESULTS)/6_final.odb: $(PARTITION_RESULTS)/5_route.odb
	$(PARTITION_ORFS) do-finish
	$(PARTITION_ORFS) do-gds
	test -s $(PARTITION_RESULTS)/6_final.gds

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-final
partition-synth: $(PARTITION_RESULTS)/1_synth.odb
partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb
partition-place: $(PARTITION_RESULTS)/3_place.odb
partition-cts: $(PARTITION_RESULTS)/4_cts.odb
partition-route: $(PARTITION_RESULTS)/5_route.odb
partition-final: $(PARTITION_RESULTS)/6_final.odb

# Checks on the placed partition
PARTITION_CHECK_ODB ?= $(PARTITION_RESULTS)/3_place.odb

.PHONY: partition-check-setup partition-check-floorplan partition-checks
partition-check-setup: $(PARTITION_RESULTS)/3_place.odb
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_setup.tcl) \
	  RUN_LOG_NAME_STEM=check_setup CHECK_ODB=$(abspath $(PARTITION_CHECK_ODB))

partition-check-floorplan: $(PARTITION_RESULTS)/3_place.odb
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $(PARTITION_CHECK_ODB))

partition-checks: partition-check-setup partition-check-floorplan

# Sign-off of constraints and taps on the placed partition
.PHONY: partition-early
partition-early: $(PARTITION_RESULTS)/3_place.odb
	signoff run signoff/$(PARTITION).toml --early $< --out $(BUILD)/signoff/$(PARTITION).early

# Late clk arrival after the tree, on placement parasitics
.PHONY: partition-clock-estimate
partition-clock-estimate: $(PARTITION_RESULTS)/4_cts.odb
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/clock_estimate.tcl) \
	  RUN_LOG_NAME_STEM=clock_estimate CHECK_ODB=$<

.PHONY: partition-timing
partition-timing: $(PARTITION_RESULTS)/3_place.odb
	$(PARTITION_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_timing.tcl) \
	  RUN_LOG_NAME_STEM=timing CHECK_ODB=$(abspath $<)

# Closure ECO on the routed partition: rounds of flow/scripts/eco.tcl, each
# followed by the flow's final report, in a folder of its own. Round 1
# repairs slew, setup and hold against the routed extraction and routes the
# signal nets again, and round 2 does the same on round 1's extraction. Round 3
# swaps cells for setup and buffers hold against round 2's extraction, and
# routes only the nets that it touches. The clock wires stay as routed. The views, the sign-off and the own
# checks read round 3's result.
include flow/partition/eco.mk
PARTITION_ECO := $(PARTITION_BUILD)/eco
PARTITION_ECO_2 := $(PARTITION_BUILD)/eco_2
PARTITION_ECO_3 := $(PARTITION_BUILD)/eco_3
PARTITION_FINAL := $(PARTITION_ECO_3)

$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/6_final.odb
	test -s $@

# Round $(1) reads the final database in $(2) and writes to $(3), with the settings $(5) on top of eco.mk's. The
# script runs from a copy, since OpenROAD reads a script as it goes and an edit during a run breaks it. A full
# round splits leaf clock nets and repairs slew, setup and hold; a last one only swaps cells for setup and buffers
# hold paths.
define partition_eco_round
$(3)/6_final.odb: $(2)/6_final.odb flow/scripts/eco.tcl flow/partition/eco.mk flow/partition/route_layers.tcl
	rm -rf $(3)
	mkdir -p $(3)
	cp $(2)/6_final.sdc $(3)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	cp $(2)/scan_chains.txt $(3)/scan_chains.txt
	cp flow/scripts/eco.tcl $(3)/eco.tcl
	$(PARTITION_ORFS) RESULTS_DIR=$(3) LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/reports $(PARTITION_ECO_ARGS) $(5) \
	  ECO_ROUND=$(1) ECO_MODE=$(4) ECO_INPUT_ODB=$(2)/6_final.odb ECO_INPUT_SPEF=$(2)/6_final.spef \
	  ECO_SDC=$(abspath $(PARTITION_SDC)) run RUN_SCRIPT=$(3)/eco.tcl RUN_LOG_NAME_STEM=eco
	test -s $(3)/6_1_fill.odb
	$(PARTITION_ORFS) RESULTS_DIR=$(3) LOG_DIR=$(3)/logs REPORTS_DIR=$(3)/reports do-6_report
endef
$(eval $(call partition_eco_round,1,$(PARTITION_RESULTS),$(PARTITION_ECO),full))
$(eval $(call partition_eco_round,2,$(PARTITION_ECO),$(PARTITION_ECO_2),full,$(PARTITION_ECO_2_ARGS)))
$(eval $(call partition_eco_round,3,$(PARTITION_ECO_2),$(PARTITION_ECO_3),last,$(PARTITION_ECO_3_ARGS)))

define partition_eco_gds
$(1)/6_final.gds: $(1)/6_final.odb
	$(PARTITION_ORFS) RESULTS_DIR=$(1) LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports do-gds
	test -s $$@
endef
$(foreach round,$(PARTITION_ECO) $(PARTITION_ECO_2) $(PARTITION_ECO_3),$(eval $(call partition_eco_gds,$(round))))

.PHONY: partition-eco
partition-eco: $(PARTITION_FINAL)/6_final.gds

# Views of the routed partition for the top, each corner in a session of its own
PARTITION_VIEWS_DIR := $(PARTITION_BUILD)/views

$(PARTITION_VIEWS_DIR)/join_partition.lef $(PARTITION_VIEWS_DIR)/clock_latency_ps $(PARTITION_VIEWS_DIR)/join_partition.gds: $(PARTITION_FINAL)/6_final.gds flow/partition/views.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION_VIEWS_DIR)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_ODB=$(PARTITION_FINAL)/6_final.odb VIEW_SPEF=$(PARTITION_FINAL)/6_final.spef \
	    VIEW_SDC=$(abspath $(PARTITION_SDC)) VIEW_DIR=$(PARTITION_VIEWS_DIR) \
	    openroad -exit -no_init -threads 4 flow/partition/views.tcl > $(PARTITION_VIEWS_DIR)/$$corner.log 2>&1; \
	done
	cp $(PARTITION_FINAL)/6_final.gds $(PARTITION_VIEWS_DIR)/join_partition.gds

# Views of the placed partition, for the top's synthesis in CI before the
# partition is routed. The clock-tree arcs of the untreed partition are
# stripped, since they stand for no tree.
PARTITION_PLACED_VIEWS_DIR := $(PARTITION_BUILD)/placed_views

$(PARTITION_PLACED_VIEWS_DIR)/join_partition.lef: $(PARTITION_RESULTS)/3_place.odb flow/partition/views.tcl \
  flow/scripts/placed_clock_view.py $(PARTITION_SDC)
	mkdir -p $(PARTITION_PLACED_VIEWS_DIR)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_ODB=$< VIEW_SDC=$(abspath $(PARTITION_SDC)) VIEW_DIR=$(PARTITION_PLACED_VIEWS_DIR) \
	    openroad -exit -no_init -threads 4 flow/partition/views.tcl > $(PARTITION_PLACED_VIEWS_DIR)/$$corner.log 2>&1; \
	done
	python3 flow/scripts/placed_clock_view.py $(PARTITION_PLACED_VIEWS_DIR)/join_partition_{slow,typ,fast}.lib

.PHONY: partition-views
partition-views: $(PARTITION_VIEWS_DIR)/join_partition.lef

# Picture of the placed partition
KIT_LEF    := $(FLOW_HOME)/platforms/asap7/lef
PYTHON_EXE ?= python3

.PHONY: partition-image
partition-image: $(PARTITION_RESULTS)/3_place.odb
	rm -f $(PARTITION_RESULTS)/3_place.odb.def
	$(PARTITION_ORFS) 3_place.odb.def
	$(PYTHON_EXE) flow/scripts/layout_image.py $(PARTITION_BUILD)/reports/placed.png \
	  $(PARTITION_RESULTS)/3_place.odb.def \
	  $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef

# Pictures of the routed levels, from the DEF written beside the databases that sign-off reads
ROUTED_IMAGE = $(PYTHON_EXE) flow/scripts/layout_image.py

.PHONY: partition-routed-image engine-routed-image
partition-routed-image: $(PARTITION_FINAL)/6_final.gds
	$(ROUTED_IMAGE) --width 900 $(PARTITION_BUILD)/routed.png $(PARTITION_FINAL)/6_final.def $(KIT_LEF)/*.lef


# What CI runs for the partition: placement, both checks and the early sign-off
.PHONY: partition-ci
partition-ci: partition-checks partition-early

# ---------------------------------------------------------------------------
# join_engine and the directory update proof

# The top reads the routed partition's views, or with PARTITION_VIEW_STAGE=placed
# those of the placed partition
PARTITION_VIEW_STAGE ?= final
ifeq ($(PARTITION_VIEW_STAGE),placed)
ENGINE_PARTITION_VIEWS := $(PARTITION_PLACED_VIEWS_DIR)
else
ENGINE_PARTITION_VIEWS := $(PARTITION_VIEWS_DIR)
endif
include flow/engine/engine.mk

# Picture of the routed top, defined once engine.mk has set its paths
engine-routed-image: $(ENGINE_FINAL_DIR)/6_final.gds
	$(ROUTED_IMAGE) --block $(PARTITION_FINAL)/6_final.def $(ENGINE_BUILD)/routed.png \
	  $(ENGINE_FINAL_DIR)/6_final.def $(KIT_LEF)/*.lef

include formal/formal.mk
include tests/four_state/four_state.mk
include tests/power_off/power_off.mk
include tests/scan/scan.mk
include flow/checks/checks.mk
include flow/handoff/handoff.mk
include flow/irmaps/irmaps.mk

$(ENGINE_PARTITION_VIEWS)/join_partition_slow.lib $(ENGINE_PARTITION_VIEWS)/join_partition_fast.lib: \
  $(ENGINE_PARTITION_VIEWS)/join_partition.lef

# The top's stamps read the partition views, so those are built first
$(ENGINE_STAMPS)/netlist.inputs: $(ENGINE_PARTITION_VIEWS)/join_partition_slow.lib
$(ENGINE_STAMPS)/floorplan.inputs: $(ENGINE_PARTITION_VIEWS)/join_partition.lef

# ---------------------------------------------------------------------------
# Sign-off of function at both levels, without layout

SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage

.PHONY: partition-function engine-function
partition-function:
	signoff run signoff/$(PARTITION).toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$(PARTITION).function

engine-function:
	signoff run signoff/join_engine.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/join_engine.function

# ---------------------------------------------------------------------------
# Continuous integration: function at both levels, the three proofs, the partition
# through global placement with its checks, and the early sign-off of both
# levels (the top on its synthesised netlist)

.PHONY: ci engine-early-synth
engine-early-synth: $(ENGINE_STAMPS)/synth
	signoff run signoff/join_engine.toml -D partition_views=$(ENGINE_PARTITION_VIEWS) \
	  --early $(ENGINE_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/join_engine.early

ci: partition-function engine-function formal formal-walker formal-mutants partition-ci
	$(MAKE) --no-print-directory engine-early-synth PARTITION_VIEW_STAGE=placed

.PHONY: clean-partition
clean-partition:
	rm -rf $(PARTITION_BUILD)

# ---------------------------------------------------------------------------
# Sign-off: both levels to GDS, the command at each level, then our own
# scripts on the routed netlists and layouts. make -k signoff runs every
# part even when one fails.

ENGINE_FINAL_NETLIST := $(ENGINE_FINAL_DIR)/6_final.v

.PHONY: signoff partition-signoff engine-signoff own-signoff-checks
# Both sign-off runs record their figures in runs/signoff.csv. The sign-off command refuses --release with
# --record, since a release compares its figures with the record: make release runs after make signoff.
# The partition's run takes 4 jobs, since under make -j 2 it runs beside the top's flow on ENGINE_CORES threads.
partition-signoff: $(PARTITION_FINAL)/6_final.gds
	signoff run signoff/$(PARTITION).toml -j 4 --record --out $(BUILD)/signoff/$(PARTITION)

# The IR sum reads the figures of both sign-off runs, so it follows the top's run, whatever that run's verdict.
# Beside the run it would read a folder that the run empties at its start.
engine-signoff: $(ENGINE_FINAL_DIR)/6_final.gds
	status=0; signoff run signoff/join_engine.toml -j 8 --record -D partition_views=$(ENGINE_PARTITION_VIEWS) \
	  --out $(BUILD)/signoff/join_engine || status=$$?; \
	$(CHECK_IR_SUM) || status=1; \
	exit $$status

own-signoff-checks: $(PARTITION_FINAL)/6_final.gds $(ENGINE_FINAL_DIR)/6_final.gds
	$(MAKE) --no-print-directory -k check-utilisation check-slvt check-clock flat-timing CHECK_STAGE=final CHECK_PARTITION_FINAL=$(PARTITION_FINAL) \
	  CHECK_ENGINE_RESULTS=$(ENGINE_FINAL_DIR)
	$(MAKE) --no-print-directory -k scan-shift-partition scan-shift-engine four-state \
	  SCAN_PARTITION_NETLIST=$(PARTITION_FINAL)/6_final.v SCAN_PARTITION_CHAINS=$(PARTITION_FINAL)/scan_chains.txt \
	  SCAN_ENGINE_NETLIST=$(ENGINE_FINAL_NETLIST) SCAN_ENGINE_CHAINS=$(ENGINE_FINAL_DIR)/scan_chains.txt
	$(MAKE) --no-print-directory power-off-sim POWER_OFF_ENGINE_NETLIST=$(ENGINE_FINAL_NETLIST) \
	  POWER_OFF_PARTITION_NETLIST=$(PARTITION_FINAL)/6_final.v

signoff: partition-signoff engine-signoff own-signoff-checks

# The release bars (an open item fails, the figures must lie within 2% of runs/signoff.csv), each level in a
# folder of its own, so that the recorded runs stay where the top's levels and IR checks read them
.PHONY: release partition-release engine-release
partition-release: $(PARTITION_FINAL)/6_final.gds
	signoff run signoff/$(PARTITION).toml -j 4 --release --out $(BUILD)/signoff/$(PARTITION).release

engine-release: $(ENGINE_FINAL_DIR)/6_final.gds
	signoff run signoff/join_engine.toml -j 8 --release -D partition_views=$(ENGINE_PARTITION_VIEWS) \
	  --out $(BUILD)/signoff/join_engine.release

release: partition-release engine-release
