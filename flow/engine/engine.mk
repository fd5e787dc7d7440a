# join_engine flow, included by the top-level Makefile

ENGINE_BUILD := build/join_engine
ENGINE_RESULTS := $(ENGINE_BUILD)/results/asap7/join_engine/base
ENGINE_STAMPS := $(ENGINE_BUILD)/stamp
# 11 threads for the top's flow, so that the partition's sign-off (4 jobs) fits beside it
ENGINE_CORES ?= 11

# Sources of the top: the partition itself comes in through its views
ENGINE_RTL ?= rtl/common/join_pkg.sv $(filter-out rtl/common/join_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/spine/*.sv)

# Views of the hardened partition, from its own build
ENGINE_PARTITION_VIEWS ?= build/join_partition/results
ENGINE_PARTITION_LEF = $(ENGINE_PARTITION_VIEWS)/join_partition.lef
ENGINE_PARTITION_SLOW = $(ENGINE_PARTITION_VIEWS)/join_partition_slow.lib
ENGINE_PARTITION_FAST = $(ENGINE_PARTITION_VIEWS)/join_partition_fast.lib
ENGINE_PARTITION_GDS = $(ENGINE_PARTITION_VIEWS)/join_partition.gds
ENGINE_PARTITION_LATENCY = $(ENGINE_PARTITION_VIEWS)/clock_latency_ps

# The platform sets DONT_USE_CELLS itself, so it goes on the command line. DFFHQx4 has no scan twin.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk \
	WORK_HOME=$(CURDIR)/$(ENGINE_BUILD) \
	ENGINE_ROOT=$(CURDIR) \
	ENGINE_RTL="$(addprefix $(CURDIR)/,$(ENGINE_RTL))" \
	PARTITION_LEF=$(abspath $(ENGINE_PARTITION_LEF)) \
	PARTITION_LIB_SLOW=$(abspath $(ENGINE_PARTITION_SLOW)) \
	PARTITION_LIB_FAST=$(abspath $(ENGINE_PARTITION_FAST)) \
	PARTITION_GDS=$(abspath $(ENGINE_PARTITION_GDS)) \
	DONT_USE_CELLS="$(ENGINE_DONT_USE)" \
	NUM_CORES=$(ENGINE_CORES)

ENGINE_NETLIST_INPUTS = $(ENGINE_RTL) flow/engine/config.mk flow/engine/keep_registers.tcl flow/engine/split_registers.v \
	$(ENGINE_PARTITION_SLOW)
ENGINE_SYNTH_INPUTS = $(ENGINE_STAMPS)/netlist flow/sdc/join_engine.sdc
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_STAMPS)/synth flow/engine/place_partitions.tcl flow/engine/power_grid.tcl \
	flow/engine/scan_flops.tcl $(ENGINE_PARTITION_LEF)
ENGINE_PLACE_INPUTS = $(ENGINE_STAMPS)/floorplan flow/engine/place_pins.tcl flow/engine/scan_chains.tcl
ENGINE_CTS_INPUTS = $(ENGINE_STAMPS)/place flow/engine/cts.mk flow/engine/clock_tree.tcl flow/scripts/clock_cells.tcl \
	flow/engine/post_cts.tcl \
	flow/engine/hold_mend.tcl \
	$(ENGINE_PARTITION_LATENCY)
ENGINE_ROUTE_INPUTS = $(ENGINE_STAMPS)/cts flow/engine/global_route_hold.tcl flow/engine/route_layers.tcl
ENGINE_FINAL_INPUTS = $(ENGINE_STAMPS)/route flow/engine/final_report.tcl flow/engine/grid_eco.tcl \
	flow/engine/power_grid.tcl $(ENGINE_PARTITION_GDS)

# A stamp holds the hash of its inputs and is rewritten only when that hash changes
define engine_stamp
$(ENGINE_STAMPS)/$(1).inputs: engine-force $(filter $(ENGINE_STAMPS)/%,$(2))
	@mkdir -p $$(@D)
	@cat $$(sort $(2)) | sha256sum > $$@.new
	@echo '$$(ENGINE_ORFS)' | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call engine_stamp,netlist,$(ENGINE_NETLIST_INPUTS)))
$(eval $(call engine_stamp,synth,$(ENGINE_SYNTH_INPUTS)))
$(eval $(call engine_stamp,floorplan,$(ENGINE_FLOORPLAN_INPUTS)))
$(eval $(call engine_stamp,place,$(ENGINE_PLACE_INPUTS)))
$(eval $(call engine_stamp,cts,$(ENGINE_CTS_INPUTS)))
$(eval $(call engine_stamp,route,$(ENGINE_ROUTE_INPUTS)))
$(eval $(call engine_stamp,final,$(ENGINE_FINAL_INPUTS)))

$(ENGINE_STAMPS)/netlist: $(ENGINE_STAMPS)/netlist.inputs
	# One stage a call, since a parallel make would start both at once
	$(ENGINE_ORFS) do-yosys-canonicalize
	$(ENGINE_ORFS) do-yosys
	cp $@.inputs $@

# The constraints reach the database without a new netlist
$(ENGINE_STAMPS)/synth: $(ENGINE_STAMPS)/synth.inputs $(ENGINE_STAMPS)/netlist
	cp flow/sdc/join_engine.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(ENGINE_ORFS) do-1_synth
	cp $@.inputs $@

$(ENGINE_STAMPS)/floorplan: $(ENGINE_STAMPS)/floorplan.inputs $(ENGINE_STAMPS)/synth
	$(ENGINE_ORFS) do-floorplan
	cp $@.inputs $@

$(ENGINE_STAMPS)/place: $(ENGINE_STAMPS)/place.inputs $(ENGINE_STAMPS)/floorplan
	$(ENGINE_ORFS) do-place
	cp $@.inputs $@

$(ENGINE_STAMPS)/cts: $(ENGINE_STAMPS)/cts.inputs $(ENGINE_STAMPS)/place
	$(ENGINE_ORFS) ENGINE_PARTITION_CLOCK_LATENCY=$$(cat $(ENGINE_PARTITION_LATENCY)) do-cts
	cp $@.inputs $@

$(ENGINE_STAMPS)/route: $(ENGINE_STAMPS)/route.inputs $(ENGINE_STAMPS)/cts
	$(ENGINE_ORFS) do-route
	cp $@.inputs $@

# Fill, extraction, the final netlist and the GDS with the partitions merged in. The grid is built again on the
# routed database first (grid_eco.tcl), which changes nothing unless power_grid.tcl changed after routing.
$(ENGINE_STAMPS)/final: $(ENGINE_STAMPS)/final.inputs $(ENGINE_STAMPS)/route
	$(ENGINE_ORFS) do-finish
	GRID_ECO_ODB=$(CURDIR)/$(ENGINE_RESULTS)/6_final.odb openroad -no_init -no_splash -threads $(ENGINE_CORES) -exit \
	  flow/engine/grid_eco.tcl > $(ENGINE_BUILD)/grid_eco.log 2>&1
	$(ENGINE_ORFS) do-gds
	test -s $(ENGINE_RESULTS)/6_final.gds
	cp $@.inputs $@

# Closure ECO on the routed top: rounds of flow/scripts/eco.tcl, each followed by the flow's final report, in a
# folder of its own. The last round's database gets the GDS with the partitions merged in, and sign-off, the picture
# and the own checks read it.
include flow/engine/eco.mk
ENGINE_ECO := $(ENGINE_BUILD)/eco
ENGINE_SWAP := $(ENGINE_BUILD)/swap
ENGINE_FINAL_DIR := $(ENGINE_SWAP)

# Round $(1) reads the final database in $(2), after $(3), and writes to $(4) with the settings $(5). The script runs
# from a copy, as in the partition's rounds.
define engine_eco_round
$(4)/6_final.odb: $(3) flow/scripts/eco.tcl flow/engine/eco.mk
	rm -rf $(4)
	mkdir -p $(4)
	cp $(2)/6_final.sdc $(4)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(4)/6_final.sdc
	cp $(2)/scan_chains.txt $(4)/scan_chains.txt
	cp flow/scripts/eco.tcl $(4)/eco.tcl
	$(ENGINE_ORFS) RESULTS_DIR=$(CURDIR)/$(4) LOG_DIR=$(CURDIR)/$(4)/logs REPORTS_DIR=$(CURDIR)/$(4)/reports $(5) \
	  ECO_ROUND=$(1) ECO_INPUT_ODB=$(CURDIR)/$(2)/6_final.odb ECO_INPUT_SPEF=$(CURDIR)/$(2)/6_final.spef \
	  ECO_SDC=$(CURDIR)/flow/sdc/join_engine.sdc run RUN_SCRIPT=$(CURDIR)/$(4)/eco.tcl RUN_LOG_NAME_STEM=eco
	test -s $(4)/6_1_fill.odb
	$(ENGINE_ORFS) RESULTS_DIR=$(CURDIR)/$(4) LOG_DIR=$(CURDIR)/$(4)/logs REPORTS_DIR=$(CURDIR)/$(4)/reports do-6_report
endef
$(eval $(call engine_eco_round,1,$(ENGINE_RESULTS),$(ENGINE_STAMPS)/final,$(ENGINE_ECO),$(ENGINE_ECO_ARGS)))

# Drivers of pins that the round left slow get their SLVT twin, which changes no wire (slew_swap.tcl)
$(ENGINE_SWAP)/6_final.odb: $(ENGINE_ECO)/6_final.odb flow/engine/slew_swap.tcl flow/engine/eco.mk
	rm -rf $(ENGINE_SWAP)
	mkdir -p $(ENGINE_SWAP)
	cp $(ENGINE_ECO)/6_final.sdc $(ENGINE_SWAP)/6_1_fill.sdc
	cp $(ENGINE_ECO)/6_final.sdc $(ENGINE_SWAP)/6_final.sdc
	cp $(ENGINE_ECO)/scan_chains.txt $(ENGINE_SWAP)/scan_chains.txt
	cp flow/engine/slew_swap.tcl $(ENGINE_SWAP)/slew_swap.tcl
	$(ENGINE_ORFS) RESULTS_DIR=$(CURDIR)/$(ENGINE_SWAP) LOG_DIR=$(CURDIR)/$(ENGINE_SWAP)/logs \
	  REPORTS_DIR=$(CURDIR)/$(ENGINE_SWAP)/reports SWAP_SLEW=$(ENGINE_SWAP_SLEW) \
	  SWAP_INPUT_ODB=$(CURDIR)/$(ENGINE_ECO)/6_final.odb SWAP_INPUT_SPEF=$(CURDIR)/$(ENGINE_ECO)/6_final.spef \
	  SWAP_SDC=$(CURDIR)/flow/sdc/join_engine.sdc run RUN_SCRIPT=$(CURDIR)/$(ENGINE_SWAP)/slew_swap.tcl \
	  RUN_LOG_NAME_STEM=slew_swap
	test -s $(ENGINE_SWAP)/6_1_fill.odb
	$(ENGINE_ORFS) RESULTS_DIR=$(CURDIR)/$(ENGINE_SWAP) LOG_DIR=$(CURDIR)/$(ENGINE_SWAP)/logs \
	  REPORTS_DIR=$(CURDIR)/$(ENGINE_SWAP)/reports do-6_report

# Repeaters on the nets that the swap left slow, with a local reroute, into a folder of its own. Not part of the
# signed chain (slew_split.tcl, runs/slew_split.rst).
ENGINE_SPLIT := $(ENGINE_BUILD)/split
.PHONY: engine-slew-split
engine-slew-split: $(ENGINE_SWAP)/6_final.odb
	rm -rf $(ENGINE_SPLIT)
	mkdir -p $(ENGINE_SPLIT)
	$(ENGINE_ORFS) RESULTS_DIR=$(CURDIR)/$(ENGINE_SPLIT) LOG_DIR=$(CURDIR)/$(ENGINE_SPLIT)/logs \
	  REPORTS_DIR=$(CURDIR)/$(ENGINE_SPLIT)/reports SWAP_SLEW=$(ENGINE_SWAP_SLEW) \
	  SWAP_INPUT_ODB=$(CURDIR)/$(ENGINE_SWAP)/6_final.odb SWAP_INPUT_SPEF=$(CURDIR)/$(ENGINE_SWAP)/6_final.spef \
	  SWAP_SDC=$(CURDIR)/flow/sdc/join_engine.sdc run RUN_SCRIPT=$(CURDIR)/flow/engine/slew_split.tcl \
	  RUN_LOG_NAME_STEM=slew_swap

$(ENGINE_FINAL_DIR)/6_final.gds: $(ENGINE_FINAL_DIR)/6_final.odb $(ENGINE_PARTITION_GDS)
	$(ENGINE_ORFS) RESULTS_DIR=$(CURDIR)/$(ENGINE_FINAL_DIR) LOG_DIR=$(CURDIR)/$(ENGINE_FINAL_DIR)/logs \
	  REPORTS_DIR=$(CURDIR)/$(ENGINE_FINAL_DIR)/reports do-gds
	test -s $@

.PHONY: engine-eco
engine-eco: $(ENGINE_FINAL_DIR)/6_final.gds

.PHONY: engine-synth engine-floorplan engine-place engine-cts engine-route engine-final engine-timing engine-image
.PHONY: engine-clock-estimate
.PHONY: engine-early engine-clean engine-force engine-congestion engine-bump-sources
engine-synth: $(ENGINE_STAMPS)/synth
engine-floorplan: $(ENGINE_STAMPS)/floorplan
engine-place: $(ENGINE_STAMPS)/place
engine-cts: $(ENGINE_STAMPS)/cts
engine-route: $(ENGINE_STAMPS)/route
engine-final: $(ENGINE_STAMPS)/final

# Global route of the database after the tree, to judge congestion before routing
engine-congestion: $(ENGINE_STAMPS)/cts
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/congestion_probe.tcl RUN_LOG_NAME_STEM=congestion \
	  CHECK_ODB=$(CURDIR)/$(ENGINE_RESULTS)/4_cts.odb CONGESTION_REPORT=$(CURDIR)/$(ENGINE_BUILD)/reports/congestion_cts.rpt

# Slow-corner timing and cell counts of the placed top
engine-clock-estimate: $(ENGINE_STAMPS)/cts
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_estimate.tcl RUN_LOG_NAME_STEM=clock_estimate \
	  CHECK_ODB=$(CURDIR)/$(ENGINE_RESULTS)/4_cts.odb

engine-timing: $(ENGINE_STAMPS)/place
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/engine/report_placed.tcl RUN_LOG_NAME_STEM=placed_timing

# Bump feed points for signoff/join_engine.toml's [power] sources, printed as TOML from the floorplan
engine-bump-sources: $(ENGINE_STAMPS)/floorplan
	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/print_bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  CHECK_ODB=$(CURDIR)/$(ENGINE_RESULTS)/2_floorplan.odb BUMP_SCRIPT=$(CURDIR)/flow/engine/bump_sources.tcl \
	  BUMP_SOURCES=$(CURDIR)/$(ENGINE_BUILD)/bump_sources.toml
	test -s $(ENGINE_BUILD)/bump_sources.toml

# Picture of the placed top
# save_image only warns when it cannot write, so the target checks for the file itself.
engine-image: $(ENGINE_STAMPS)/place
	rm -f $(ENGINE_BUILD)/placed.png
	ENGINE_RESULTS=$(CURDIR)/$(ENGINE_RESULTS) ENGINE_IMAGE=$(CURDIR)/$(ENGINE_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -threads 1 $(CURDIR)/flow/engine/save_image.tcl
	test -s $(ENGINE_BUILD)/placed.png

# Constraints and taps on the placed top
engine-early: $(ENGINE_STAMPS)/place
	signoff run signoff/join_engine.toml -j $(ENGINE_CORES) -D partition_views=$(ENGINE_PARTITION_VIEWS) \
	  --early $(ENGINE_RESULTS)/3_place.odb --out $(ENGINE_BUILD)/early

engine-clean:
	rm -rf $(ENGINE_BUILD)/results $(ENGINE_BUILD)/logs $(ENGINE_BUILD)/reports $(ENGINE_BUILD)/objects $(ENGINE_STAMPS)
