# Layout checks that the sign-off command does not make, for make -f or an include

CHECK_STAGE   ?= place
CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 2
FLOW_HOME     ?= /opt/orfs/flow

CHECK_PARTITION_RESULTS ?= build/join_partition/results
CHECK_PARTITION_FINAL   ?= build/join_partition/results
CHECK_ENGINE_RESULTS    ?= build/join_engine/results/asap7/join_engine/base

# Placed databases with estimated parasitics, or routed ones with their SPEF
ifeq ($(CHECK_STAGE),final)
CHECK_PARTITION_ODB  ?= $(CHECK_PARTITION_FINAL)/6_final.odb
CHECK_ENGINE_ODB     ?= $(CHECK_ENGINE_RESULTS)/6_final.odb
CHECK_PARTITION_SPEF ?= $(CHECK_PARTITION_FINAL)/6_final.spef
CHECK_ENGINE_SPEF    ?= $(CHECK_ENGINE_RESULTS)/6_final.spef
CHECK_CLOCKS         ?= propagated
else ifeq ($(CHECK_STAGE),place)
CHECK_PARTITION_ODB  ?= $(CHECK_PARTITION_RESULTS)/3_place.odb
CHECK_ENGINE_ODB     ?= $(CHECK_ENGINE_RESULTS)/3_place.odb
CHECK_CLOCKS         ?= ideal
else
$(error CHECK_STAGE is place or final, not $(CHECK_STAGE))
endif

# Netlists and parasitics
#
# Without a SPEF the export estimates one from placement. A corner's own SPEF, such as the sign-off command's
# parasitics/CORNER.spef, can be given as CHECK_PARTITION_SPEF_SLOW and so on.
CHECK_LEVELS             := $(CHECK_BUILD)/$(CHECK_STAGE)
CHECK_PARTITION_NETLIST  := $(CHECK_LEVELS)/join_partition.v
CHECK_ENGINE_NETLIST     := $(CHECK_LEVELS)/join_engine.v
CHECK_PARTITION_ESTIMATE := $(if $(CHECK_PARTITION_SPEF),,$(CHECK_LEVELS)/join_partition.spef)
CHECK_ENGINE_ESTIMATE    := $(if $(CHECK_ENGINE_SPEF),,$(CHECK_LEVELS)/join_engine.spef)

CHECK_PARTITION_SPEF_SLOW ?= $(or $(CHECK_PARTITION_SPEF),$(CHECK_PARTITION_ESTIMATE))
CHECK_PARTITION_SPEF_FAST ?= $(or $(CHECK_PARTITION_SPEF),$(CHECK_PARTITION_ESTIMATE))
CHECK_ENGINE_SPEF_SLOW    ?= $(or $(CHECK_ENGINE_SPEF),$(CHECK_ENGINE_ESTIMATE))
CHECK_ENGINE_SPEF_FAST    ?= $(or $(CHECK_ENGINE_SPEF),$(CHECK_ENGINE_ESTIMATE))
CHECK_SPEFS := $(sort $(CHECK_PARTITION_SPEF_SLOW) $(CHECK_PARTITION_SPEF_FAST) \
  $(CHECK_ENGINE_SPEF_SLOW) $(CHECK_ENGINE_SPEF_FAST))

CHECK_SDC ?= flow/sdc/join_engine.sdc

# Planned outlines, width and height in um
CHECK_PARTITION_DIE ?= 146.232 134.73
CHECK_ENGINE_DIE    ?= 644.856 339.46

# Sign-off output folders for the IR sum
CHECK_IR_ENGINE           ?= build/signoff/join_engine
CHECK_IR_PARTITION        ?= build/signoff/join_partition
CHECK_PARTITION_INSTANCES ?= $(foreach k,0 1 2 3 4 5 6 7,u_partition_$(k))

CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA      := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_NOISE    := ^(OpenROAD [0-9]|Features included|This program is licensed|Components of this program|\[INFO ORD-0030\]|Warning 1212|\[WARNING STA-1212\])

# Run $(2) with its output in the log $(1), show the log without the tools' banners, and keep the exit status
check_run = status=0; $(2) > $(1) 2>&1 || status=$$?; grep -v -E '$(CHECK_NOISE)' $(1) || true; exit $$status

check_upper = $(subst slow,SLOW,$(subst fast,FAST,$(1)))

.PHONY: check-utilisation check-slvt check-clock clock-report flat-timing check-ir-sum layout-checks check-force

# The exports and flat sessions run at every call, since variables that make does not track choose their inputs.
check-force:

# Sequential Liberty
#
# The kit's clock gates time CLK to GCLK under a when condition on ENA and SE, and with SE held at 1 in shift
# mode the timer then passes no clock through any gate. The run-time copies drop that condition, and the
# recipe fails if the kit no longer has it.
CHECK_LIBERTY := $(CHECK_BUILD)/liberty
CHECK_SEQ_LIBERTY := $(foreach vt,L R SL,$(foreach tag,SS FF,$(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)VT_$(tag)_nldm_220123.lib))

$(CHECK_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	grep -q -F 'when : "(ENA) + (!ENA * SE)";' $<
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Level exports
define check_export
$(CHECK_LEVELS)/$(1).v: $(2) flow/checks/export_level.tcl flow/checks/liberty.tcl $(CHECK_SEQ_LIBERTY) check-force
	mkdir -p $$(@D)
	@$$(call check_run,$$(@:.v=.log),CHECK_ODB=$(2) CHECK_NETLIST=$$@ CHECK_ESTIMATE=$(3) FLOW_HOME=$(FLOW_HOME) \
	  CHECK_LIBERTY=$(CHECK_LIBERTY) \
	  $(CHECK_OPENROAD) flow/checks/export_level.tcl)

$(if $(3),$(3): $(CHECK_LEVELS)/$(1).v)
endef
$(eval $(call check_export,join_partition,$(CHECK_PARTITION_ODB),$(CHECK_PARTITION_ESTIMATE)))
$(eval $(call check_export,join_engine,$(CHECK_ENGINE_ODB),$(CHECK_ENGINE_ESTIMATE)))

CHECK_FLAT_INPUTS := $(CHECK_PARTITION_NETLIST) $(CHECK_ENGINE_NETLIST) $(CHECK_SPEFS) $(CHECK_SDC) \
  $(CHECK_SEQ_LIBERTY) flow/checks/flat_design.tcl flow/checks/liberty.tcl

# One flat session: $(1) is the corner, $(2) the mode, $(3) the clocks and $(4) the script's own settings
check_flat = CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_CLOCKS=$(3) FLOW_HOME=$(FLOW_HOME) CHECK_SDC=$(CHECK_SDC) \
  CHECK_LIBERTY=$(CHECK_LIBERTY) \
  CHECK_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) CHECK_ENGINE_NETLIST=$(CHECK_ENGINE_NETLIST) \
  CHECK_PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(call check_upper,$(1))) CHECK_ENGINE_SPEF=$(CHECK_ENGINE_SPEF_$(call check_upper,$(1))) \
  $(4)

# Utilisation, outlines and channels
check-utilisation: $(CHECK_PARTITION_ODB) $(CHECK_ENGINE_ODB) flow/checks/utilisation.tcl
	mkdir -p $(CHECK_LEVELS)
	@$(call check_run,$(CHECK_LEVELS)/utilisation.log,CHECK_PARTITION_ODB=$(CHECK_PARTITION_ODB) \
	  CHECK_ENGINE_ODB=$(CHECK_ENGINE_ODB) CHECK_PARTITION_DIE="$(CHECK_PARTITION_DIE)" \
	  CHECK_ENGINE_DIE="$(CHECK_ENGINE_DIE)" $(CHECK_OPENROAD) flow/checks/utilisation.tcl)

# Vt mix
check-slvt: $(CHECK_PARTITION_ODB) $(CHECK_ENGINE_ODB) flow/checks/slvt_share.tcl
	mkdir -p $(CHECK_LEVELS)
	@$(call check_run,$(CHECK_LEVELS)/slvt_share.log,CHECK_PARTITION_ODB=$(CHECK_PARTITION_ODB) \
	  CHECK_ENGINE_ODB=$(CHECK_ENGINE_ODB) $(CHECK_OPENROAD) flow/checks/slvt_share.tcl)

# Clock tree across both levels
# Clocks are always propagated here. On the placed databases the clock nets have no tree yet, so the figures
# only show that the check runs.
check-clock: $(CHECK_FLAT_INPUTS) flow/checks/clock_tree.tcl
	mkdir -p $(CHECK_LEVELS)/clock
	@$(call check_run,$(CHECK_LEVELS)/clock/func_slow.log,$(call check_flat,slow,func,propagated, \
	  CHECK_SUMMARY=$(CHECK_LEVELS)/clock/summary.txt) $(CHECK_STA) flow/checks/clock_tree.tcl)

# Insertion delay and skew of every clock, for the integration notes: clk at FF, pclk in func and scan_clk in
# shift at SS and FF. The specification limits clk only (check-clock), so these sessions judge nothing.
CHECK_CLOCK_REPORTS := clk_func_fast pclk_func_slow pclk_func_fast scan_clk_shift_slow scan_clk_shift_fast

$(CHECK_LEVELS)/clock/%.txt: $(CHECK_FLAT_INPUTS) flow/checks/clock_tree.tcl check-force
	mkdir -p $(@D)
	@$(call check_run,$(@:.txt=.log),$(call check_flat,$(lastword $(subst _, ,$*)),$(word 2,$(subst _, ,$(subst scan_clk,scan-clk,$*))),propagated, \
	  CHECK_CLOCK_NAME=$(subst scan-clk,scan_clk,$(firstword $(subst _, ,$(subst scan_clk,scan-clk,$*)))) CHECK_SUMMARY=$@.new) \
	  $(CHECK_STA) flow/checks/clock_tree.tcl)
	mv $@.new $@

clock-report: $(foreach report,$(CHECK_CLOCK_REPORTS),$(CHECK_LEVELS)/clock/$(report).txt)
	@cat $^ > $(CHECK_LEVELS)/clock/report.txt
	@cat $(CHECK_LEVELS)/clock/report.txt

# Flat timing, one session for each mode and corner
CHECK_MODES      := func off shift
CHECK_CORNERS    := slow fast
CHECK_TIMING_DIR := $(CHECK_LEVELS)/flat_timing
CHECK_SESSIONS   := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_TIMING_DIR)/$(mode)_$(corner).txt))

# A session that runs writes its summary and leaves the verdict to flat-timing, so that every session is seen.
$(CHECK_TIMING_DIR)/%.txt: $(CHECK_FLAT_INPUTS) flow/checks/flat_timing.tcl check-force
	mkdir -p $(@D)
	@$(call check_run,$(@:.txt=.log),$(call check_flat,$(word 2,$(subst _, ,$*)),$(word 1,$(subst _, ,$*)),$(CHECK_CLOCKS), \
	  CHECK_SUMMARY=$@.new CHECK_REPORT=$(@:.txt=.rpt)) $(CHECK_STA) flow/checks/flat_timing.tcl)
	mv $@.new $@

flat-timing: $(CHECK_SESSIONS)
	@cat $(CHECK_SESSIONS) > $(CHECK_TIMING_DIR)/summary.txt
	@cat $(CHECK_TIMING_DIR)/summary.txt
	@if grep -q '^FAIL' $(CHECK_TIMING_DIR)/summary.txt; then echo "flat-timing: FAILED"; exit 1; fi
	@echo "flat-timing: passed ($(CHECK_STAGE), $(CHECK_CLOCKS) clocks)"

# IR sum of VDD_JN over both levels
CHECK_IR_SUM = python3 flow/checks/ir_sum.py --engine $(CHECK_IR_ENGINE) --partition $(CHECK_IR_PARTITION) \
  --instances $(CHECK_PARTITION_INSTANCES)

check-ir-sum: flow/checks/ir_sum.py
	$(CHECK_IR_SUM)

layout-checks: check-utilisation check-slvt check-clock flat-timing check-ir-sum
