# Hand-off views of both levels, included by the top-level Makefile
#
# The views are written from the final databases as they stand, and nothing here rebuilds a database, because
# the hand-off must be the database that sign-off judged. A stamp holds the hash of each level's database
# files, so the views follow a change of content. The sessions run one after another.

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_THREADS  ?= 2
HANDOFF_CORNERS  := slow typ fast
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_STA      := sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

HANDOFF_PARTITION_DB := $(abspath $(PARTITION_FINAL))
HANDOFF_ENGINE_DB    := $(abspath $(ENGINE_FINAL_DIR))

# Run $(2) with its output in the log $(1), and show the end of the log when it fails
handoff_run = $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# Database stamps
$(HANDOFF_LOGS)/join_partition.hash: FORCE
	$(call content_hash,$(addprefix $(HANDOFF_PARTITION_DB)/6_final.,odb spef gds))

$(HANDOFF_LOGS)/join_engine.hash: FORCE
	$(call content_hash,$(addprefix $(HANDOFF_ENGINE_DB)/6_final.,odb spef gds))

# ---------------------------------------------------------------------------
# join_partition

HANDOFF_PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/join_partition_$(corner).lib)

# Liberty and abstract, by the script that writes them for the top. The clock depth that it also writes is an
# input of the top's tree, not a view, so it goes with the logs.
$(HANDOFF_DIR)/join_partition_fast.lib: $(HANDOFF_LOGS)/join_partition.hash flow/partition/views.tcl $(PARTITION_SDC)
	rm -f $(HANDOFF_PARTITION_LIBS) $(HANDOFF_DIR)/join_partition.lef
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$(HANDOFF_LOGS)/join_partition_lib_$$corner.log,VIEW_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    VIEW_ODB=$(HANDOFF_PARTITION_DB)/6_final.odb VIEW_SPEF=$(HANDOFF_PARTITION_DB)/6_final.spef \
	    VIEW_SDC=$(abspath $(PARTITION_SDC)) VIEW_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/partition/views.tcl); \
	done
	mv $(HANDOFF_DIR)/clock_latency_ps $(HANDOFF_LOGS)/join_partition_clock_latency_ps

$(HANDOFF_DIR)/join_partition.lef $(HANDOFF_DIR)/join_partition_slow.lib $(HANDOFF_DIR)/join_partition_typ.lib: \
  $(HANDOFF_DIR)/join_partition_fast.lib

# Netlists
$(HANDOFF_DIR)/join_partition_pg.v: $(HANDOFF_LOGS)/join_partition.hash flow/handoff/netlists.tcl
	$(call handoff_run,$(HANDOFF_LOGS)/join_partition_netlists.log,HANDOFF_ODB=$(HANDOFF_PARTITION_DB)/6_final.odb \
	  HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff/netlists.tcl)

$(HANDOFF_DIR)/join_partition.v: $(HANDOFF_DIR)/join_partition_pg.v

# Constraints of each mode
$(HANDOFF_DIR)/join_partition_%.sdc: $(HANDOFF_LOGS)/join_partition.hash $(PARTITION_SDC) flow/handoff/constraints.tcl \
  flow/checks/liberty.tcl $(CHECK_SEQ_LIBERTY)
	$(call handoff_run,$(HANDOFF_LOGS)/join_partition_sdc_$*.log,HANDOFF_MODE=$* FLOW_HOME=$(FLOW_HOME) \
	  CHECK_LIBERTY=$(CHECK_LIBERTY) HANDOFF_ODB=$(HANDOFF_PARTITION_DB)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_PARTITION_DB)/6_final.spef HANDOFF_SDC=$(PARTITION_SDC) HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl)

# Layout and parasitics
# The kit's memories are abstracts without layout, so theirs are the only cells that may be empty.
$(HANDOFF_DIR)/join_partition.gds: $(HANDOFF_LOGS)/join_partition.hash flow/handoff/gds_cells.py
	$(PYTHON_EXE) flow/handoff/gds_cells.py $(HANDOFF_PARTITION_DB)/6_final.gds --top join_partition \
	  --allow-empty 'fake*'
	cp $(HANDOFF_PARTITION_DB)/6_final.gds $@

$(HANDOFF_DIR)/join_partition_%.spef: $(HANDOFF_LOGS)/join_partition.hash
	cp $(HANDOFF_PARTITION_DB)/6_final.spef $@

HANDOFF_PARTITION_VIEWS := $(HANDOFF_DIR)/join_partition.gds $(HANDOFF_DIR)/join_partition.lef \
  $(HANDOFF_PARTITION_LIBS) $(HANDOFF_DIR)/join_partition.v $(HANDOFF_DIR)/join_partition_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/join_partition_$(corner).spef) \
  $(foreach mode,func shift,$(HANDOFF_DIR)/join_partition_$(mode).sdc) $(HANDOFF_DIR)/join_partition.upf

# ---------------------------------------------------------------------------
# join_engine

HANDOFF_ENGINE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/join_engine_$(corner).lib)

# The SDC drives every input, and write_timing_model would count the driver of a clock port into every arc.
# The timing model therefore reads a copy that leaves the clocks undriven.
$(HANDOFF_LOGS)/join_engine_model.sdc: flow/sdc/join_engine.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell /s/\[all_inputs\]$$/[all_inputs -no_clocks]/' $< > $@
	grep -q -F '[all_inputs -no_clocks]' $@

# Liberty, each corner in a session of its own, since with several corners loaded the fast view would get
# the slow delays
$(HANDOFF_DIR)/join_engine_fast.lib: $(HANDOFF_LOGS)/join_engine.hash $(HANDOFF_LOGS)/join_engine_model.sdc \
  flow/handoff/engine_liberty.tcl flow/handoff/corner_libraries.tcl $(HANDOFF_PARTITION_LIBS)
	rm -f $(HANDOFF_ENGINE_LIBS)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$(HANDOFF_LOGS)/join_engine_lib_$$corner.log,HANDOFF_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    HANDOFF_PARTITION_LIB_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ENGINE_DB)/6_final.odb \
	    HANDOFF_SPEF=$(HANDOFF_ENGINE_DB)/6_final.spef HANDOFF_SDC=$(HANDOFF_LOGS)/join_engine_model.sdc \
	    HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff/engine_liberty.tcl); \
	done

$(HANDOFF_DIR)/join_engine_slow.lib $(HANDOFF_DIR)/join_engine_typ.lib: $(HANDOFF_DIR)/join_engine_fast.lib

# Netlists and abstract
$(HANDOFF_DIR)/join_engine.lef: $(HANDOFF_LOGS)/join_engine.hash flow/handoff/netlists.tcl
	$(call handoff_run,$(HANDOFF_LOGS)/join_engine_netlists.log,HANDOFF_ODB=$(HANDOFF_ENGINE_DB)/6_final.odb \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff/netlists.tcl)

$(HANDOFF_DIR)/join_engine.v $(HANDOFF_DIR)/join_engine_pg.v: $(HANDOFF_DIR)/join_engine.lef

# Constraints of each mode
$(HANDOFF_DIR)/join_engine_%.sdc: $(HANDOFF_LOGS)/join_engine.hash flow/sdc/join_engine.sdc flow/handoff/constraints.tcl \
  flow/checks/liberty.tcl $(CHECK_SEQ_LIBERTY) $(HANDOFF_DIR)/join_partition_slow.lib
	$(call handoff_run,$(HANDOFF_LOGS)/join_engine_sdc_$*.log,HANDOFF_MODE=$* FLOW_HOME=$(FLOW_HOME) \
	  CHECK_LIBERTY=$(CHECK_LIBERTY) HANDOFF_PARTITION_LIB_DIR=$(HANDOFF_DIR) \
	  HANDOFF_ODB=$(HANDOFF_ENGINE_DB)/6_final.odb HANDOFF_SPEF=$(HANDOFF_ENGINE_DB)/6_final.spef \
	  HANDOFF_SDC=flow/sdc/join_engine.sdc HANDOFF_OUT=$@ $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl)

# Layout, with the partitions merged in, and parasitics
$(HANDOFF_DIR)/join_engine.gds: $(HANDOFF_LOGS)/join_engine.hash flow/handoff/gds_cells.py
	$(PYTHON_EXE) flow/handoff/gds_cells.py $(HANDOFF_ENGINE_DB)/6_final.gds --top join_engine \
	  --contains join_partition --allow-empty 'fake*'
	cp $(HANDOFF_ENGINE_DB)/6_final.gds $@

$(HANDOFF_DIR)/join_engine_%.spef: $(HANDOFF_LOGS)/join_engine.hash
	cp $(HANDOFF_ENGINE_DB)/6_final.spef $@

HANDOFF_ENGINE_VIEWS := $(HANDOFF_DIR)/join_engine.gds $(HANDOFF_DIR)/join_engine.lef $(HANDOFF_ENGINE_LIBS) \
  $(HANDOFF_DIR)/join_engine.v $(HANDOFF_DIR)/join_engine_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/join_engine_$(corner).spef) \
  $(foreach mode,func off shift,$(HANDOFF_DIR)/join_engine_$(mode).sdc) $(HANDOFF_DIR)/join_engine.upf

# ---------------------------------------------------------------------------
# Power intent and manifest

$(HANDOFF_DIR)/%.upf: flow/upf/%.upf
	mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(HANDOFF_PARTITION_VIEWS) $(HANDOFF_ENGINE_VIEWS)

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_LOGS)/join_partition.hash $(HANDOFF_LOGS)/join_engine.hash $(HANDOFF_VIEWS) \
  flow/handoff/manifest.py FORCE
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) --signoff $(BUILD)/signoff \
	  --level join_partition $(PARTITION_FINAL) --level join_engine $(ENGINE_FINAL_DIR) --views $(HANDOFF_VIEWS)

# One session at a time, on HANDOFF_THREADS threads
.NOTPARALLEL: $(HANDOFF_DIR)/MANIFEST.txt handoff-liberty-check

.PHONY: handoff handoff-liberty-check
handoff: $(HANDOFF_DIR)/MANIFEST.txt

# ---------------------------------------------------------------------------
# The top's slow Liberty read back against the routed top: setup at the stream inputs and clock-to-output at
# the stream outputs, from OpenSTA on the same database and SPEF. The Liberty carries no derate and no
# uncertainty, so neither side applies them.

HANDOFF_CHECK_LIBERTY ?= $(HANDOFF_DIR)/join_engine_slow.lib
HANDOFF_CHECK_LIMIT   ?= 5

$(HANDOFF_LOGS)/readback_routed.tsv: $(HANDOFF_LOGS)/join_engine.hash $(HANDOFF_LOGS)/join_engine_model.sdc \
  flow/handoff/liberty_readback.tcl flow/handoff/corner_libraries.tcl $(HANDOFF_DIR)/join_partition_slow.lib
	$(call handoff_run,$(HANDOFF_LOGS)/readback_routed.log,HANDOFF_SIDE=routed HANDOFF_CORNER=slow \
	  FLOW_HOME=$(FLOW_HOME) HANDOFF_PARTITION_LIB_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ENGINE_DB)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_ENGINE_DB)/6_final.spef HANDOFF_SDC=$(HANDOFF_LOGS)/join_engine_model.sdc \
	  HANDOFF_FIGURES=$@.new $(HANDOFF_OPENROAD) flow/handoff/liberty_readback.tcl)
	mv $@.new $@

handoff-liberty-check: $(HANDOFF_LOGS)/readback_routed.tsv $(HANDOFF_CHECK_LIBERTY) flow/handoff/liberty_readback.tcl \
  flow/handoff/liberty_compare.py
	$(call handoff_run,$(HANDOFF_LOGS)/readback_model.log,HANDOFF_SIDE=model HANDOFF_LIBERTY=$(HANDOFF_CHECK_LIBERTY) \
	  HANDOFF_WORK=$(HANDOFF_LOGS) HANDOFF_FIGURES=$(HANDOFF_LOGS)/readback_model.tsv \
	  $(HANDOFF_STA) flow/handoff/liberty_readback.tcl)
	python3 flow/handoff/liberty_compare.py --limit $(HANDOFF_CHECK_LIMIT) $(HANDOFF_LOGS)/readback_routed.tsv \
	  $(HANDOFF_LOGS)/readback_model.tsv | tee $(HANDOFF_LOGS)/liberty_check.txt
