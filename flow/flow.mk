# Physical flow for wcu: ORFS synthesis, then our own OpenROAD stages

SHELL        := /bin/bash
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
YOSYS        ?= yosys
NUM_CORES    ?= 7

# Each stage reruns only when the content of its inputs changes. A stage's
# hash file is rewritten only when the hash differs, so make sees a new date
# exactly then. The new hash goes to a file of the shell's own, because the
# project checks run side by side and each make looks at the same hashes.
define content_hash
@mkdir -p $(dir $(1))
@new=$(1).new.$$$$; { printf '%s\n' $(foreach setting,$(3),'$(setting)=$($(setting))'); sha256sum $(2); } | sha256sum > $$new; \
  if cmp -s $$new $(1); then rm -f $$new; else mv -f $$new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Libraries
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
              $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
cell_libs = $(foreach vt,L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
              OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
              $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
SLOW_LIBS  := $(call cell_libs,SS) $(MACRO_LIBS)
FAST_LIBS  := $(call cell_libs,FF) $(MACRO_LIBS)

LIBRARY_SETTINGS := PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS

# Synthesis
ORFS_WORK    := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/wcu/base
RTL_FILES    := $(shell jq -r '.files[]' design.json)
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_SETTINGS := RTL_FILES DONT_USE

$(BUILD_DIR)/synth.sha: FORCE
	$(call content_hash,$@,$(RTL_FILES) design.json flow/config.mk constraints/wcu_func.sdc,$(SYNTH_SETTINGS))

# DFFHQx4 has no scan twin, so it is barred on make's command line, where the
# platform's own list cannot overwrite it.
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha
	rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(ORFS_RESULTS)/1_2_yosys.v
	env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) \
	  PROJECT_ROOT=$(CURDIR) VERILOG_FILES="$(abspath $(RTL_FILES))" \
	  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(NUM_CORES) \
	  YOSYS_EXE=$$(command -v $(YOSYS)) OPENROAD_EXE=$$(command -v $(OPENROAD)) \
	  $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# OpenROAD stages
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

# Floorplan
$(BUILD_DIR)/floorplan.sha: $(BUILD_DIR)/synth.v FORCE
	$(call content_hash,$@,$< flow/floorplan.tcl,$(LIBRARY_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha
	SYNTH_NETLIST=$(BUILD_DIR)/synth.v FLOORPLAN_ODB=$@ \
	  $(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Power grid
$(BUILD_DIR)/pdn.sha: $(BUILD_DIR)/floorplan.odb FORCE
	$(call content_hash,$@,$< flow/pdn.tcl,$(LIBRARY_SETTINGS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sha
	FLOORPLAN_ODB=$(BUILD_DIR)/floorplan.odb PDN_ODB=$@ \
	  $(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log; test $${PIPESTATUS[0]} -eq 0

# Placement
# The placer's density is close to the lowest that fits, so logic stays near
# its macros and pins instead of spreading over the whole core.
export PLACE_DENSITY     := 0.55
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
PLACE_SETTINGS := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(BUILD_DIR)/place.sha: $(BUILD_DIR)/pdn.odb FORCE
	$(call content_hash,$@,$< flow/place.tcl flow/scan_chains.tcl flow/fanout_trees.tcl constraints/wcu_func.sdc,$(LIBRARY_SETTINGS) $(PLACE_SETTINGS))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.sha
	PDN_ODB=$(BUILD_DIR)/pdn.odb PLACED_ODB=$@ FUNC_SDC=constraints/wcu_func.sdc \
	  REPORT_DIR=$(BUILD_DIR)/reports \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan check
export UTILIZATION_TARGET    := 52
export UTILIZATION_TOLERANCE := 0.25

CHECK_RUN = PLACED_ODB=$(BUILD_DIR)/placed.odb SYNTH_NETLIST=$(BUILD_DIR)/synth.v \
  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Static IR drop at placement
.PHONY: ir-place
ir-place: $(BUILD_DIR)/placed.odb
	PLACED_ODB=$< FUNC_SDC=constraints/wcu_func.sdc IR_DIR=$(BUILD_DIR)/ir_place \
	  TYPICAL_LIBS="$(call cell_libs,TT) $(MACRO_LIBS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/ir_place.tcl 2>&1 | tee $(BUILD_DIR)/ir_place.log; test $${PIPESTATUS[0]} -eq 0
