# GDS and hand-off views, after flow/flow.mk

.PHONY: gds views

PYTHON_EXE ?= python3
KLAYOUT    ?= klayout
STA        ?= sta

# Run an OpenROAD script into its log, and remove the stage's outputs if it
# fails, so that a half-written view is never taken as up to date. Warnings of
# objects not found (a constraint that matches nothing) count as failures.
define openroad_stage
$(OPENROAD_RUN) $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0 || { rm -f $(3); exit 1; }
@if grep -E '^\[(ERROR|WARNING) [A-Z]+-[0-9]+\].* not found' $(2); then rm -f $(3); exit 1; fi
endef

# GDS
# The fakeram macros have no layout in the kit and stay empty cells, and any
# other empty cell stops the stage.
GDS_WORK        := $(BUILD_DIR)/gds
GDS_LIBRARIES   := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := (fakeram_256x128|fakeram7_2048x39)\Z
GDS_SETTINGS    := GDS_LIBRARIES GDS_ALLOW_EMPTY
GDS_SCRIPTS     := flow/gds.tcl flow/gds_check.py $(PLATFORM_DIR)/KLayout/asap7.lyt \
                   $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py

gds: $(BUILD_DIR)/final.gds
	@ls -l $<
	@grep '^GDS' $(GDS_WORK)/check.log

$(GDS_WORK)/gds.sha: $(BUILD_DIR)/final.odb FORCE
	$(call content_hash,$@,$< $(GDS_SCRIPTS) $(GDS_LIBRARIES),$(LIBRARY_SETTINGS) $(GDS_SETTINGS))

# The technology file names its LEFs relative to the DEF's folder. KLayout
# drops the vias of a LEF it cannot find with a warning only, so gds_check.py
# counts the cuts of every layer against the database.
# The keep-out's placement blockage is left out of the stream, because KLayout
# would draw it on a spare layer of its own choosing.
$(BUILD_DIR)/final.gds: $(GDS_WORK)/gds.sha
	rm -f $(GDS_WORK)/wcu.gds
	FINAL_ODB=$(BUILD_DIR)/final.odb GDS_DEF=$(GDS_WORK)/wcu.def GDS_COUNTS=$(GDS_WORK)/counts.txt \
	  $(call openroad_stage,flow/gds.tcl,$(GDS_WORK)/def.log,$(GDS_WORK)/counts.txt)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GDS_WORK)/wcu.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(GDS_WORK)
	sed -i 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' $(GDS_WORK)/wcu.lyt
	grep -q '<produce-placement-blockages>false<' $(GDS_WORK)/wcu.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=wcu -rd in_def=$(GDS_WORK)/wcu.def \
	  -rd in_files="$(GDS_LIBRARIES)" -rd seal_file= -rd out_file=$(GDS_WORK)/wcu.gds \
	  -rd tech_file=$(GDS_WORK)/wcu.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(GDS_WORK)/stream.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(GDS_WORK)/stream.log && ! grep '^\[ERROR\]' $(GDS_WORK)/stream.log
	$(PYTHON_EXE) flow/gds_check.py $(GDS_WORK)/wcu.gds $(GDS_WORK)/wcu.lyt $(GDS_WORK)/counts.txt \
	  '$(GDS_ALLOW_EMPTY)' | tee $(GDS_WORK)/check.log; test $${PIPESTATUS[0]} -eq 0
	mv -f $(GDS_WORK)/wcu.gds $@

# Hand-off views
# PARASITICS is "extracted" for the hand-off. "estimated" writes placement
# estimates instead, for an early view from an unrouted database.
PARASITICS ?= extracted
VIEWS_DIR  := $(BUILD_DIR)/views
VIEWS_WORK := $(BUILD_DIR)/views_work
# The committed constraints source the sign-off helpers from here.
SDC_HELPERS := /opt/signoff/sdc.tcl

VIEW_CORNERS  := SS TT FF
VIEW_LIBS_SS  := $(SLOW_LIBS)
VIEW_LIBS_TT  := $(call cell_libs,TT) $(MACRO_LIBS)
VIEW_LIBS_FF  := $(FAST_LIBS)

LAYOUT_VIEWS  := $(addprefix $(VIEWS_DIR)/,wcu.gds wcu.odb)
SPEF_VIEWS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wcu_$(corner).spef)
NETLIST_VIEWS := $(addprefix $(VIEWS_DIR)/,wcu.v wcu_phys.v wcu.def) $(SPEF_VIEWS)
SDC_VIEWS     := $(addprefix $(VIEWS_DIR)/,wcu_func.sdc wcu_shift.sdc)
TIMING_VIEWS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wcu_$(corner).lib)
ALL_VIEWS     := $(LAYOUT_VIEWS) $(NETLIST_VIEWS) $(VIEWS_DIR)/wcu.lef $(SDC_VIEWS) $(TIMING_VIEWS)
VIEW_LOGS     := netlist abstract sdc_func sdc_shift $(foreach corner,$(VIEW_CORNERS),lib_$(corner)) \
                 readback_layout readback_netlist readback_gds readback_timing

views: $(addprefix $(VIEWS_WORK)/,readback_layout.log readback_netlist.log readback_gds.log readback_timing.log)
	@cd $(VIEWS_DIR) && stat -L -c '%-14n %12s bytes' $(notdir $(ALL_VIEWS))
	@grep -h -E '^(netlist|views|abstract|sdc|timing_model|readback)[: ]' $(addprefix $(VIEWS_WORK)/,$(addsuffix .log,$(VIEW_LOGS)))

# Layout
# The GDS and the database go to the chip as they are, so the views folder
# holds hard links to them, or copies across file systems.
$(VIEWS_DIR)/wcu.gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	ln -f $< $@ 2>/dev/null || cp -p $< $@

$(VIEWS_DIR)/wcu.odb: $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	ln -f $< $@ 2>/dev/null || cp -p $< $@

# Read back
# Each view is loaded by the tool that takes it at the chip: OpenROAD for the
# database, the DEF, the abstract and the physical netlist, KLayout for the GDS and OpenSTA for the
# netlist, parasitics, constraints and Liberty. OpenSTA gets the kit's Liberty
# alone, as the chip has it.
$(VIEWS_WORK)/readback_layout.log: $(VIEWS_DIR)/wcu.odb $(VIEWS_DIR)/wcu.def $(VIEWS_DIR)/wcu.lef flow/views_readback.tcl
	VIEWS_DIR=$(VIEWS_DIR) READBACK=layout $(call openroad_stage,flow/views_readback.tcl,$@.new,$@.new)
	mv -f $@.new $@

$(VIEWS_WORK)/readback_netlist.log: $(VIEWS_DIR)/wcu.odb $(VIEWS_DIR)/wcu_phys.v flow/views_readback.tcl
	VIEWS_DIR=$(VIEWS_DIR) READBACK=netlist $(call openroad_stage,flow/views_readback.tcl,$@.new,$@.new)
	mv -f $@.new $@

$(VIEWS_WORK)/readback_gds.log: $(VIEWS_DIR)/wcu.gds $(VIEWS_DIR)/wcu.def flow/views_readback_gds.py
	$(PYTHON_EXE) flow/views_readback_gds.py $(VIEWS_DIR)/wcu.gds $(VIEWS_DIR)/wcu.def 2>&1 | tee $@.new; \
	  test $${PIPESTATUS[0]} -eq 0
	mv -f $@.new $@

$(VIEWS_WORK)/readback_timing.log: $(filter-out $(LAYOUT_VIEWS) $(VIEWS_DIR)/wcu.def $(VIEWS_DIR)/wcu.lef,$(ALL_VIEWS)) \
                                   flow/views_readback.tcl
	VIEWS_DIR=$(VIEWS_DIR) READBACK=timing VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_LIBS_SS="$(VIEW_LIBS_SS)" \
	  VIEW_LIBS_TT="$(VIEW_LIBS_TT)" VIEW_LIBS_FF="$(VIEW_LIBS_FF)" \
	  $(STA) -no_init -no_splash -threads $(NUM_CORES) -exit flow/views_readback.tcl 2>&1 | tee $@.new; \
	  test $${PIPESTATUS[0]} -eq 0
	@if grep -E '^(Warning|Error).* not found' $@.new; then exit 1; fi
	mv -f $@.new $@

# Netlists, routed DEF and parasitics
$(VIEWS_WORK)/netlist.sha: $(BUILD_DIR)/final.odb FORCE
	$(call content_hash,$@,$< flow/views.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl,$(LIBRARY_SETTINGS) PARASITICS)

$(NETLIST_VIEWS) &: $(VIEWS_WORK)/netlist.sha
	FINAL_ODB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) PARASITICS=$(PARASITICS) \
	  $(call openroad_stage,flow/views.tcl,$(VIEWS_WORK)/netlist.log,$(NETLIST_VIEWS))

# Abstract
$(VIEWS_WORK)/abstract.sha: $(BUILD_DIR)/final.odb FORCE
	$(call content_hash,$@,$< flow/abstract.tcl,$(LIBRARY_SETTINGS))

$(VIEWS_DIR)/wcu.lef: $(VIEWS_WORK)/abstract.sha
	@mkdir -p $(VIEWS_DIR)
	FINAL_ODB=$(BUILD_DIR)/final.odb ABSTRACT_LEF=$@ \
	  $(call openroad_stage,flow/abstract.tcl,$(VIEWS_WORK)/abstract.log,$@)

# Constraints
$(VIEWS_WORK)/sdc.sha: $(BUILD_DIR)/final.odb $(VIEWS_DIR)/wcu_SS.spef $(VIEWS_DIR)/wcu_FF.spef FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^) constraints/wcu_func.sdc constraints/wcu_shift.sdc \
	  $(SDC_HELPERS) flow/sdc.tcl,$(LIBRARY_SETTINGS))

$(SDC_VIEWS) &: $(VIEWS_WORK)/sdc.sha
	FINAL_ODB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) MODE_SDC=constraints/wcu_func.sdc \
	  VIEW_SDC=$(VIEWS_DIR)/wcu_func.sdc $(call openroad_stage,flow/sdc.tcl,$(VIEWS_WORK)/sdc_func.log,$(SDC_VIEWS))
	FINAL_ODB=$(BUILD_DIR)/final.odb VIEWS_DIR=$(VIEWS_DIR) MODE_SDC=constraints/wcu_shift.sdc \
	  VIEW_SDC=$(VIEWS_DIR)/wcu_shift.sdc $(call openroad_stage,flow/sdc.tcl,$(VIEWS_WORK)/sdc_shift.log,$(SDC_VIEWS))

# Timing views
# Each corner is written in a session of its own.
$(VIEWS_WORK)/lib.sha: $(BUILD_DIR)/final.odb $(SPEF_VIEWS) $(VIEWS_DIR)/wcu_func.sdc FORCE
	$(call content_hash,$@,$(filter-out FORCE,$^) flow/timing_model.tcl,$(LIBRARY_SETTINGS) VIEW_LIBS_TT)

define timing_view
FINAL_ODB=$(BUILD_DIR)/final.odb CORNER=$(1) CORNER_LIBS="$(VIEW_LIBS_$(1))" CORNER_SPEF=$(VIEWS_DIR)/wcu_$(1).spef \
  FUNC_SDC=$(VIEWS_DIR)/wcu_func.sdc MODEL_SDC=$(VIEWS_WORK)/model_$(1).sdc TIMING_MODEL=$(VIEWS_DIR)/wcu_$(1).lib \
  $(call openroad_stage,flow/timing_model.tcl,$(VIEWS_WORK)/lib_$(1).log,$(TIMING_VIEWS))
endef

$(TIMING_VIEWS) &: $(VIEWS_WORK)/lib.sha
	$(call timing_view,SS)
	$(call timing_view,TT)
	$(call timing_view,FF)

# Acceptance at the top level
# The abstract is placed in a small top level with chip nets on reserved M6
# and M7 tracks and a placeholder in the keep-out, and routed to no violation.
.PHONY: acceptance acceptance-bad
ACCEPTANCE_WORK := $(BUILD_DIR)/acceptance
TRACK_STEP      ?= 64
ACCEPTANCE_RUN   = ACCEPTANCE_WORK=$(1) ABSTRACT_LEF=$(2) TRACK_STEP=$(TRACK_STEP) ROUTE_ITERATIONS=$(3) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit flow/acceptance.tcl

acceptance: $(VIEWS_DIR)/wcu.lef
	@mkdir -p $(ACCEPTANCE_WORK)
	$(call ACCEPTANCE_RUN,$(ACCEPTANCE_WORK),$<,20) 2>&1 | tee $(ACCEPTANCE_WORK)/acceptance.log; test $${PIPESTATUS[0]} -eq 0
	@grep -q '^PASS acceptance routing' $(ACCEPTANCE_WORK)/acceptance.log

# An obstruction over a reserved track and one over the keep-out must each
# fail the routing on the net that crosses it, and on no other. Two router
# passes are enough to show that, where a good abstract routes clean in one.
# A net that a later pass would move round the obstruction fails the track or
# keep-out check instead.
acceptance-bad: $(VIEWS_DIR)/wcu.lef
	@for entry in abstract_track_blocked:chip_M6_258_w abstract_keepout_blocked:monitor_sense; do \
	  bad=$${entry%%:*}; net=$${entry#*:}; \
	  work=$(ACCEPTANCE_WORK)_bad/$$bad; mkdir -p $$work; \
	  sed -f tests/cases/$$bad.sed $< > $$work/wcu.lef; \
	  if cmp -s $< $$work/wcu.lef; then echo "$$bad left the abstract unchanged"; exit 1; fi; \
	  if $(call ACCEPTANCE_RUN,$$work,$$work/wcu.lef,1) > $$work/acceptance.log 2>&1; then \
	    echo "acceptance passed $$bad"; exit 1; \
	  fi; \
	  grep "^FAIL acceptance routing" $$work/acceptance.log || { tail -n 20 $$work/acceptance.log; \
	    echo "acceptance stopped on $$bad without a routing verdict"; exit 1; }; \
	  grep "^acceptance: .*$$net" $$work/acceptance.log || { echo "acceptance failed on $$bad but not on $$net"; exit 1; }; \
	  if grep "^acceptance: " $$work/acceptance.log | grep -v -e "tracks routed, k from" \
	      -e "track nets and the placeholder net" -e "$$net"; then \
	    echo "acceptance failed on $$bad for another reason as well"; exit 1; \
	  fi; \
	  echo "acceptance failed on $$bad, as it must"; \
	done

# Port slacks of the Liberty view at a top level against the block's own, at
# SS. The bad case times the FF view as if it were the SS one.
.PHONY: acceptance-timing acceptance-timing-bad
ACCEPTANCE_TIMING = ACCEPTANCE_WORK=$(1) FINAL_ODB=$(BUILD_DIR)/final.odb CORNER_LIBS="$(VIEW_LIBS_SS)" \
  CORNER_SPEF=$(VIEWS_DIR)/wcu_SS.spef FUNC_SDC=$(VIEWS_DIR)/wcu_func.sdc TIMING_VIEW=$(2)

acceptance-timing: $(VIEWS_DIR)/wcu_SS.lib $(VIEWS_DIR)/wcu_SS.spef $(VIEWS_DIR)/wcu_func.sdc
	@mkdir -p $(ACCEPTANCE_WORK)_timing
	$(call ACCEPTANCE_TIMING,$(ACCEPTANCE_WORK)_timing,$(VIEWS_DIR)/wcu_SS.lib) ACCEPTANCE_SIDE=block $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit \
	  flow/acceptance_timing.tcl 2>&1 | tee $(ACCEPTANCE_WORK)_timing/block.log; test $${PIPESTATUS[0]} -eq 0
	$(call ACCEPTANCE_TIMING,$(ACCEPTANCE_WORK)_timing,$(VIEWS_DIR)/wcu_SS.lib) ACCEPTANCE_SIDE=top \
	  $(STA) -no_init -no_splash -exit flow/acceptance_timing.tcl 2>&1 | tee $(ACCEPTANCE_WORK)_timing/top.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -q '^PASS acceptance timing' $(ACCEPTANCE_WORK)_timing/top.log

acceptance-timing-bad: acceptance-timing $(VIEWS_DIR)/wcu_FF.lib
	@if $(call ACCEPTANCE_TIMING,$(ACCEPTANCE_WORK)_timing,$(VIEWS_DIR)/wcu_FF.lib) ACCEPTANCE_SIDE=top \
	  $(STA) -no_init -no_splash -exit flow/acceptance_timing.tcl > $(ACCEPTANCE_WORK)_timing/top_bad.log 2>&1; then \
	  echo "acceptance timing passed the FF view in place of the SS one"; exit 1; \
	fi
	@grep "^FAIL acceptance timing" $(ACCEPTANCE_WORK)_timing/top_bad.log
	@echo "acceptance timing failed on the FF view, as it must"
