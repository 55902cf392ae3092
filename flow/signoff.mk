# Sign-off of the final layout: the signoff run and the project's own checks

.PHONY: signoff signoff-summary-bad clock-pairs clock-tree clock-tree-bad clock-tree-preroute clock-route-tracks clock-wires clock-wires-bad vt-mix vt-mix-bad \
  check-floorplan-final check-floorplan-final-bad scan-shift-final scan-shift-final-bad

SIGNOFF     ?= signoff
FINAL_ODB   ?= $(BUILD_DIR)/final.odb
SIGNOFF_OUT ?= build/signoff
OWN_LOG_DIR := $(SIGNOFF_OUT)/own

# Typical corner for the clock tree check. The SRAM macros have one view,
# which serves every corner.
TYPICAL_LIBS = $(call cell_libs,TT) $(MACRO_LIBS)
export TYPICAL_LIBS

# Floorplan and scan on the final database
FINAL_CHECK_RUN = PLACED_ODB=$(FINAL_ODB) SYNTH_NETLIST=$(BUILD_DIR)/synth.v \
  $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-floorplan-final: $(FINAL_ODB)
	$(FINAL_CHECK_RUN)

check-floorplan-final-bad: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/reports
	@if CHECK_CASE=tests/cases/floorplan_rotated_bank.tcl $(FINAL_CHECK_RUN) > $(BUILD_DIR)/reports/check_floorplan_final_bad.log 2>&1; then \
	  echo "check-floorplan passed a rotated bank on the final database"; exit 1; \
	fi
	@grep "^FAIL  macro" $(BUILD_DIR)/reports/check_floorplan_final_bad.log
	@echo "check-floorplan failed on the rotated bank, as it must"

scan-shift-final: $(FINAL_ODB)
	BUILD_DIR=$(BUILD_DIR)/scan_final FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_check.sh $<

scan-shift-final-bad: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/reports
	@if BUILD_DIR=$(BUILD_DIR)/scan_final_bad FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_check.sh --bad tests/cases/scan_broken_chain.tcl $< \
	  > $(BUILD_DIR)/reports/scan_shift_final_bad.log 2>&1; then \
	  echo "scan-shift passed a broken chain on the final database"; exit 1; \
	fi
	@grep "chain 7 is broken" $(BUILD_DIR)/reports/scan_shift_final_bad.log
	@grep "^SCAN chain 7 .*FAIL" $(BUILD_DIR)/reports/scan_shift_final_bad.log
	@echo "scan-shift failed on the broken chain, as it must"

# Clock trees at every corner
CLOCK_CORNERS     := slow fast typical
CLOCK_CHECK_RUN    = FINAL_ODB=$(FINAL_ODB) FUNC_SDC=constraints/wcu_func.sdc \
  $(OPENROAD_RUN) scripts/clock_tree_check.tcl

clock-tree: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner $(CLOCK_CHECK_RUN) 2>&1 | tee $(BUILD_DIR)/reports/clock_tree_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# The same check on the clock-only route, where only the upper clock nets
# have wires and the rest of the tree is estimated from placement
clock-tree-preroute: $(BUILD_DIR)/clock_route.odb
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner FINAL_ODB=$< FUNC_SDC=constraints/wcu_func.sdc $(OPENROAD_RUN) scripts/clock_tree_check.tcl 2>&1 \
	    | tee $(BUILD_DIR)/reports/clock_tree_preroute_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Upper clock wire inside and outside the global route's guides, a report
# without a verdict
clock-route-tracks: $(BUILD_DIR)/clock_route.odb $(BUILD_DIR)/groute.odb
	@mkdir -p $(BUILD_DIR)/reports
	CLOCK_ROUTE_ODB=$(BUILD_DIR)/clock_route.odb GROUTE_ODB=$(BUILD_DIR)/groute.odb \
	  $(OPENROAD_RUN) scripts/clock_route_tracks.tcl 2>&1 | tee $(BUILD_DIR)/reports/clock_route_tracks.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Worst setup and hold slack from clk to clk_reg and back at each corner, on
# the hand-off SPEF, a report without a verdict for the integration notes
clock-pairs: $(FINAL_ODB) $(VIEWS_DIR)/wcu_SS.spef $(VIEWS_DIR)/wcu_TT.spef $(VIEWS_DIR)/wcu_FF.spef
	@mkdir -p $(BUILD_DIR)/reports
	@status=0; \
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%%:*}; view=$${pair#*:}; \
	  PAIR_CORNER=$$corner PAIR_SPEF=$(VIEWS_DIR)/wcu_$$view.spef FINAL_ODB=$(FINAL_ODB) FUNC_SDC=constraints/wcu_func.sdc \
	    $(OPENROAD_RUN) scripts/clock_pair_slack.tcl 2>&1 | tee $(BUILD_DIR)/reports/clock_pairs_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# A port register of rd0_ clocked late through delay cells must fail the
# check, on that interface and register. One corner is enough to show it.
clock-tree-bad: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/reports
	@log=$(BUILD_DIR)/reports/clock_tree_bad.log; \
	if CHECK_CASE=tests/cases/clock_tree_late_sink.tcl CLOCK_CORNER=slow $(CLOCK_CHECK_RUN) > $$log 2>&1; then \
	  echo "clock-tree passed a late port register"; exit 1; \
	fi; \
	register=$$(sed -n 's/^clock_tree_late_sink: .* in front of //p' $$log); \
	if [ -z "$$register" ]; then \
	  tail -n 20 $$log; echo "the late sink case did not run"; exit 1; \
	fi; \
	grep "^FAIL  rd0_ spread" $$log | grep -F -- "$$register" || { \
	  grep "^FAIL" $$log; echo "clock-tree failed, but not on the late register $$register"; exit 1; }
	@echo "clock-tree failed on the late rd0_ port register, as it must"

# Upper clock wires of the final database against the clock-only route
CLOCK_WIRES_RUN = FINAL_ODB=$(FINAL_ODB) CLOCK_ROUTE_RECORD=$(BUILD_DIR)/reports/clock_route_wires.rpt \
  $(OPENROAD_RUN) scripts/clock_wires_check.tcl

clock-wires: $(FINAL_ODB) $(BUILD_DIR)/clock_route.odb
	$(CLOCK_WIRES_RUN)

# An upper net that lost its wire must fail the check, on that net.
clock-wires-bad: $(FINAL_ODB) $(BUILD_DIR)/clock_route.odb
	@mkdir -p $(BUILD_DIR)/reports
	@log=$(BUILD_DIR)/reports/clock_wires_bad.log; \
	if CHECK_CASE=tests/cases/clock_wire_moved.tcl $(CLOCK_WIRES_RUN) > $$log 2>&1; then \
	  echo "clock-wires passed a net without its wire"; exit 1; \
	fi; \
	net=$$(sed -n 's/^clock_wire_moved: wire of \(.*\) removed$$/\1/p' $$log); \
	[ -n "$$net" ] || { tail -n 20 $$log; echo "the moved wire case did not run"; exit 1; }; \
	grep "^FAIL  wires as drawn" $$log | grep -F -- "$$net" || { grep "^FAIL" $$log; echo "clock-wires failed, but not on $$net"; exit 1; }
	@echo "clock-wires failed on the net without its wire, as it must"

# Threshold-voltage mix
VT_CHECK_RUN = FINAL_ODB=$(FINAL_ODB) $(OPENROAD_RUN) scripts/vt_mix_check.tcl

vt-mix: $(FINAL_ODB)
	$(VT_CHECK_RUN)

vt-mix-bad: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/reports
	@if CHECK_CASE=tests/cases/vt_mix_slvt_excess.tcl $(VT_CHECK_RUN) > $(BUILD_DIR)/reports/vt_mix_bad.log 2>&1; then \
	  echo "vt-mix passed 30% SLVT"; exit 1; \
	fi
	@grep "^FAIL  slvt share" $(BUILD_DIR)/reports/vt_mix_bad.log
	@echo "vt-mix failed on the SLVT share, as it must"

# Sign-off
# signoff exits 0 for SIGNOFF OPEN and PARTIAL, so the summary reads the
# verdict line and passes only SIGNOFF PASS. The project checks run beside it in five groups, each group's checks
# one after another in a make of its own, so that one failure does not stop
# the others. Each OpenROAD run of a group has a fixed thread count
# (group:threads:checks). Checks that share a work folder are in one group.
# OWN_MAKEFILES passes -f files to those makes where the Makefile does not
# include this fragment.
OWN_MAKEFILES ?=
OWN_GROUPS := \
  layout:2:check-floorplan-final,check-floorplan-final-bad,vt-mix,vt-mix-bad,layout-report,layout-report-bad,clock-wires,clock-wires-bad,reset-x,reset-x-bad,reset-x-sram-bad \
  scan:1:scan-shift-final,scan-shift-final-bad \
  clock:2:clock-tree,clock-tree-bad,clock-tree-preroute \
  acceptance:2:acceptance,acceptance-timing,acceptance-timing-bad \
  acceptance_bad:4:acceptance-bad
COMMA := ,
OWN_CHECKS := $(subst $(COMMA), ,$(foreach group,$(OWN_GROUPS),$(word 3,$(subst :, ,$(group)))))

signoff: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds views
	@mkdir -p $(OWN_LOG_DIR)
	@[ "$(abspath $(BUILD_DIR))" = "$(abspath build/wcu)" ] || echo "note: signoff/wcu.toml reads build/wcu, not $(BUILD_DIR)"
	@rm -f $(OWN_LOG_DIR)/*.log $(OWN_LOG_DIR)/results.txt $(OWN_LOG_DIR)/signoff_run.status
	@started=$$(date +%s); \
	( $(SIGNOFF) run signoff/wcu.toml --out $(SIGNOFF_OUT)/wcu > $(OWN_LOG_DIR)/signoff_run.log 2>&1; \
	  echo $$? > $(OWN_LOG_DIR)/signoff_run.status; \
	  echo "signoff run: exit $$(cat $(OWN_LOG_DIR)/signoff_run.status), $$(( $$(date +%s) - started )) s" ) & \
	for group in $(OWN_GROUPS); do \
	  threads=$$(echo $$group | cut -d: -f2); checks=$$(echo $$group | cut -d: -f3 | tr , ' '); \
	  ( for check in $$checks; do \
	      begun=$$(date +%s); \
	      if $(MAKE) --no-print-directory $(OWN_MAKEFILES) NUM_CORES=$$threads $$check > $(OWN_LOG_DIR)/$$check.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	      seconds=$$(( $$(date +%s) - begun )); \
	      echo "$$check $$verdict $$seconds" >> $(OWN_LOG_DIR)/results.txt; \
	      echo "$$check: $$verdict in $$seconds s ($$threads threads), log in $(OWN_LOG_DIR)/$$check.log"; \
	    done ) & \
	done; \
	wait; \
	echo "signoff run and project checks: $$(( $$(date +%s) - started )) s on $$(nproc) cores"; \
	cat $(OWN_LOG_DIR)/signoff_run.log
	@scripts/signoff_summary.sh $(OWN_LOG_DIR) $(OWN_CHECKS)

# An OPEN verdict with exit status 0 and every project check passing must
# fail the summary, on the signoff run row.
signoff-summary-bad:
	@mkdir -p build/signoff_summary_bad
	@cp tests/cases/signoff_open.log build/signoff_summary_bad/signoff_run.log
	@echo 0 > build/signoff_summary_bad/signoff_run.status
	@echo "reset-x PASS 1" > build/signoff_summary_bad/results.txt
	@if scripts/signoff_summary.sh build/signoff_summary_bad reset-x > build/signoff_summary_bad/summary.log 2>&1; then \
	  cat build/signoff_summary_bad/summary.log; echo "the summary passed SIGNOFF OPEN"; exit 1; \
	fi
	@grep "^signoff run  *OPEN (exit 0)" build/signoff_summary_bad/summary.log
	@echo "the summary failed on SIGNOFF OPEN, as it must"
