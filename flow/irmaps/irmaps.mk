# Pictures of the static drop from the sign-off runs of both levels

BUILD ?= build

IR_MAP_ENGINE        ?= $(BUILD)/signoff/join_engine
IR_MAP_PARTITION     ?= $(BUILD)/signoff/join_partition
IR_MAP_DIR           ?= $(BUILD)/ir_maps
IR_MAP_CELL_UM       ?= 2
IR_MAP_ENGINE_RUN    ?= $(notdir $(IR_MAP_ENGINE))
IR_MAP_PARTITION_RUN ?= $(notdir $(IR_MAP_PARTITION))

# The partition's own VDD is VDD_JN at the top
.PHONY: ir-maps
ir-maps: flow/irmaps/ir_map.py
	python3 flow/irmaps/ir_map.py $(IR_MAP_ENGINE) --nets VDD VDD_JN VSS --run "$(IR_MAP_ENGINE_RUN)" \
	  --cell-um $(IR_MAP_CELL_UM) --out $(IR_MAP_DIR)
	python3 flow/irmaps/ir_map.py $(IR_MAP_PARTITION) --nets VDD VSS --alias VDD=VDD_JN --run "$(IR_MAP_PARTITION_RUN)" \
	  --cell-um $(IR_MAP_CELL_UM) --out $(IR_MAP_DIR)
