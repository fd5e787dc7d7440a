# Scan shift simulation through every chain of join_partition and join_engine

SCAN_DIR   := tests/scan
SCAN_BUILD ?= build/scan
SCAN_JOBS  ?= 2
FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
YOSYS      ?= yosys
VERILATOR  ?= verilator

# Netlists and chain files from the flow
SCAN_PARTITION_NETLIST ?= build/join_partition/results/6_final.v
SCAN_PARTITION_CHAINS  ?= build/join_partition/results/scan_chains.txt
SCAN_ENGINE_NETLIST    ?= build/join_engine/results/asap7/join_engine/base/6_final.v
SCAN_ENGINE_CHAINS     ?= build/join_engine/results/asap7/join_engine/base/scan_chains.txt

# Chain 2p + c of the top splices in chain c of partition p
SCAN_ENGINE_SPLICES := \
  0=u_partition_0:0  1=u_partition_0:1  2=u_partition_1:0  3=u_partition_1:1 \
  4=u_partition_2:0  5=u_partition_2:1  6=u_partition_3:0  7=u_partition_3:1 \
  8=u_partition_4:0  9=u_partition_4:1 10=u_partition_5:0 11=u_partition_5:1 \
 12=u_partition_6:0 13=u_partition_6:1 14=u_partition_7:0 15=u_partition_7:1

# Cell functions, from the slow-corner Liberty of all three Vt flavours
SCAN_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT, \
  $(SCAN_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SCAN_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SCAN_MACRO_LIBERTY := $(SCAN_NLDM)/fakeram_256x128.lib $(SCAN_NLDM)/fakeregfile_128x64.lib

SCAN_MODELS := $(SCAN_BUILD)/cells.v $(SCAN_DIR)/clock_gate_cell.sv \
  rtl/macro_models/fakeram_256x128.sv rtl/macro_models/fakeregfile_128x64.sv

# The compiler runs at -O0, because the shift itself takes seconds while
# optimising the generated C++ of a whole netlist takes minutes.
SCAN_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs $(SCAN_JOBS) --verilate-jobs $(SCAN_JOBS) \
  --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Run $(1) with its output in log $(2), and print the log, or its tail when $(3) is set
define scan_logged
echo "$(wordlist 1,2,$(1)) ... > $(2)"; \
if $(1) > $(2) 2>&1; then \
  $(if $(3),tail -n 3,cat) $(2); \
else \
  $(if $(3),tail -n 40,cat) $(2); echo "failed, log in $(2)"; exit 1; \
fi
endef

# Cell tables and models
$(SCAN_BUILD)/cells.json: $(SCAN_DIR)/liberty_cells.py $(SCAN_LIBERTY) $(SCAN_MACRO_LIBERTY)
	@mkdir -p $(@D)
	@$(call scan_logged,$(PYTHON) $< $@ $(SCAN_LIBERTY) $(SCAN_MACRO_LIBERTY),$@.log)

$(SCAN_BUILD)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	rm -f $@
	@$(call scan_logged,$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@",$@.log,tail)

# join_partition
$(SCAN_BUILD)/partition/summary.json: $(SCAN_DIR)/check_chains.py $(SCAN_BUILD)/cells.json \
  $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS)
	@mkdir -p $(@D)
	@$(call scan_logged,$(PYTHON) $< --cells $(SCAN_BUILD)/cells.json --netlist $(SCAN_PARTITION_NETLIST) \
	  --chains join_partition=$(SCAN_PARTITION_CHAINS) --hold scan_en=1 --summary $@,$(@D)/check.log)

$(SCAN_BUILD)/partition/vectors.txt: $(SCAN_DIR)/shift_vectors.py $(SCAN_BUILD)/partition/summary.json
	$(PYTHON) $< $(SCAN_BUILD)/partition/summary.json join_partition $@

$(SCAN_BUILD)/partition/obj/partition_shift: $(SCAN_MODELS) $(SCAN_PARTITION_NETLIST) \
  $(SCAN_DIR)/scan_shift_player.sv $(SCAN_DIR)/partition_shift_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	@$(call scan_logged,$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --top-module partition_shift_tb --Mdir $(@D) \
	  -o $(@F) $^,$(@D)/build.log,tail)

.PHONY: scan-shift-partition
scan-shift-partition: $(SCAN_BUILD)/partition/vectors.txt $(SCAN_BUILD)/partition/obj/partition_shift
	@$(call scan_logged,$(SCAN_BUILD)/partition/obj/partition_shift +vectors=$<,$(SCAN_BUILD)/partition/shift.log)
	grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/partition/shift.log

# join_engine, with the partition netlist in each of its eight instances
$(SCAN_BUILD)/engine/summary.json: $(SCAN_DIR)/check_chains.py $(SCAN_BUILD)/cells.json \
  $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_CHAINS) $(SCAN_ENGINE_NETLIST) $(SCAN_ENGINE_CHAINS)
	@mkdir -p $(@D)
	@$(call scan_logged,$(PYTHON) $< --cells $(SCAN_BUILD)/cells.json \
	  --netlist $(SCAN_PARTITION_NETLIST) --netlist $(SCAN_ENGINE_NETLIST) \
	  --chains join_partition=$(SCAN_PARTITION_CHAINS) --chains join_engine=$(SCAN_ENGINE_CHAINS) \
	  --hold scan_en=1 --hold scan_mode=1 $(addprefix --splice ,$(SCAN_ENGINE_SPLICES)) \
	  --summary $@,$(@D)/check.log)

$(SCAN_BUILD)/engine/vectors.txt: $(SCAN_DIR)/shift_vectors.py $(SCAN_BUILD)/engine/summary.json
	$(PYTHON) $< $(SCAN_BUILD)/engine/summary.json join_engine $@

$(SCAN_BUILD)/engine/obj/engine_shift: $(SCAN_MODELS) $(SCAN_PARTITION_NETLIST) $(SCAN_ENGINE_NETLIST) \
  $(SCAN_DIR)/scan_shift_player.sv $(SCAN_DIR)/engine_shift_tb.sv
	@mkdir -p $(@D)
	rm -f $@
	@$(call scan_logged,$(VERILATOR) $(SCAN_VERILATOR_FLAGS) --top-module engine_shift_tb --Mdir $(@D) \
	  -o $(@F) $^,$(@D)/build.log,tail)

.PHONY: scan-shift-engine
scan-shift-engine: $(SCAN_BUILD)/engine/vectors.txt $(SCAN_BUILD)/engine/obj/engine_shift
	@$(call scan_logged,$(SCAN_BUILD)/engine/obj/engine_shift +vectors=$<,$(SCAN_BUILD)/engine/shift.log)
	grep -q '^SCAN SHIFT PASS' $(SCAN_BUILD)/engine/shift.log
