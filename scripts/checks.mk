# Project checks beyond signoff

CHECK_DIR := build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
CHECK_STA = sta -no_init -no_splash -threads 4 -exit
CHECK_SCAN_EXCLUDE := *_sync.first_stage* u_core_reset_sync.* u_apb_reset_sync.*

# Databases of each level, the furthest stage first
ENGINE_CHECK_DB ?= $(firstword $(wildcard build/rdoq_engine/eco_touch/6_final.odb build/rdoq_engine/eco_final/6_final.odb build/rdoq_engine/eco/6_final.odb build/rdoq_engine/final/6_final.odb build/rdoq_engine/pnr/4_cts.odb \
  build/rdoq_engine/pnr/3_1_stitch.odb build/rdoq_engine/pnr/3_place.odb))
TOP_CHECK_DB ?= $(firstword $(wildcard build/tobol_rdoq/final/6_1_names.odb build/tobol_rdoq/final/6_final.odb build/tobol_rdoq/pnr/4_cts.odb \
  build/tobol_rdoq/pnr/3_1_stitch.odb build/tobol_rdoq/pnr/3_place.odb))
TOP_PLACED_DB := build/tobol_rdoq/pnr/3_place.odb

# Netlists and parasitics for flat timing
# A level that signoff has run on brings its final netlist and extracted
# SPEF. Any other level gets its database's netlist and placement estimates,
# written under build/checks/flat.
ENGINE_SIGNOFF ?= build/signoff/rdoq_engine
TOP_SIGNOFF ?= build/signoff/tobol_rdoq
FLAT_DIR := $(CHECK_DIR)/flat
FLAT_ENGINE_DIR = $(if $(wildcard $(ENGINE_SIGNOFF)/parasitics/SS.spef),$(ENGINE_SIGNOFF),$(FLAT_DIR)/rdoq_engine)
FLAT_TOP_DIR = $(if $(wildcard $(TOP_SIGNOFF)/parasitics/SS.spef),$(TOP_SIGNOFF),$(FLAT_DIR)/tobol_rdoq)
FLAT_ENGINE_NETLIST = $(if $(wildcard $(ENGINE_SIGNOFF)/parasitics/SS.spef),$(ENGINE_SIGNOFF)/layout/final.v,$(FLAT_DIR)/rdoq_engine/netlist.v)
FLAT_TOP_NETLIST = $(if $(wildcard $(TOP_SIGNOFF)/parasitics/SS.spef),$(TOP_SIGNOFF)/layout/final.v,$(FLAT_DIR)/tobol_rdoq/netlist.v)
FLAT_ENGINE_SPEF = $(if $(wildcard $(ENGINE_SIGNOFF)/parasitics/SS.spef),$(ENGINE_SIGNOFF)/parasitics/CORNER.spef,$(FLAT_DIR)/rdoq_engine/CORNER.spef)
FLAT_TOP_SPEF = $(if $(wildcard $(TOP_SIGNOFF)/parasitics/SS.spef),$(TOP_SIGNOFF)/parasitics/CORNER.spef,$(FLAT_DIR)/tobol_rdoq/CORNER.spef)

# Placed levels have no clock tree, so their flat timing keeps clocks ideal
FLAT_CLOCKS ?= $(if $(filter %3_place.odb %3_1_stitch.odb,$(ENGINE_CHECK_DB) $(TOP_CHECK_DB)),ideal,propagated)

FLAT_ENV = ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  ENGINE_SPEF=$(FLAT_ENGINE_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF)

# Run a check that must fail
# $(1) name, $(2) its verdict line, $(3) command. A run that stops before
# its verdict does not count as the expected failure.
define must_fail
	@echo "$(1): a broken input must fail"
	@if ( $(3) ) > $(CHECK_DIR)/$(1).log 2>&1; then \
	  tail -n 5 $(CHECK_DIR)/$(1).log; echo "$(1): the broken input passed"; exit 1; \
	elif grep -q "^$(2) FAIL" $(CHECK_DIR)/$(1).log; then \
	  grep -E "^(FAIL|$(2) FAIL)" $(CHECK_DIR)/$(1).log | head -n 8; echo "$(1): failed as it must"; \
	else \
	  tail -n 10 $(CHECK_DIR)/$(1).log; echo "$(1): stopped before its verdict"; exit 1; \
	fi
endef

.PHONY: check-flat-views check-flat-timing check-clocks check-hold-buffers check-slvt \
        check-top-floorplan check-four-state check-scan-shift check-all

# Netlists and estimated parasitics of databases without signoff views
check-flat-views:
	@mkdir -p $(FLAT_DIR)/logs
	@if [ $(FLAT_ENGINE_DIR) = $(FLAT_DIR)/rdoq_engine ]; then \
	  echo "check-flat-views: rdoq_engine from $(ENGINE_CHECK_DB), placement estimates"; \
	  for corner in SS FF; do \
	    skip=$$( [ $$corner = SS ] || echo SKIP_NETLIST=1 ); \
	    env $$skip CORNER=$$corner DB=$(ENGINE_CHECK_DB) OUTPUT_DIR=$(FLAT_DIR)/rdoq_engine \
	      $(CHECK_OPENROAD) scripts/flat_views.tcl > $(FLAT_DIR)/logs/views_engine_$$corner.log 2>&1 || exit 1; \
	  done; \
	fi
	@if [ $(FLAT_TOP_DIR) = $(FLAT_DIR)/tobol_rdoq ]; then \
	  echo "check-flat-views: tobol_rdoq from $(TOP_CHECK_DB), placement estimates"; \
	  for corner in SS FF; do \
	    skip=$$( [ $$corner = SS ] || echo SKIP_NETLIST=1 ); \
	    lib=$(TOP_VIEWS)/rdoq_engine_$$(echo $$corner | tr A-Z a-z).lib; \
	    env $$skip CORNER=$$corner ENGINE_LIB=$$lib DB=$(TOP_CHECK_DB) OUTPUT_DIR=$(FLAT_DIR)/tobol_rdoq \
	      $(CHECK_OPENROAD) scripts/flat_views.tcl > $(FLAT_DIR)/logs/views_top_$$corner.log 2>&1 || exit 1; \
	  done; \
	fi

# Flat setup and hold in both modes at SS and FF, one session each
# The broken copy clocks u_engine1 300 ps late, through buffers in the netlist
# for propagated clocks and by latency in the SDC for ideal ones.
check-flat-timing: check-flat-views
	@tclsh tests/checks/break_netlist.tcl late_tap $(FLAT_TOP_NETLIST) $(FLAT_DIR)/tobol_rdoq_late_tap.v
	@{ cat flow/constraints/tobol_rdoq_func.sdc; echo 'set_clock_latency 300 [get_pins u_engine1/*/CLK]'; } \
	  > $(FLAT_DIR)/tobol_rdoq_late_tap.sdc
	$(call must_fail,flat-timing-late-tap,FLAT TIMING,$(FLAT_ENV) TOP_NETLIST=$(FLAT_DIR)/tobol_rdoq_late_tap.v \
	  CORNER=SS MODE=func CLOCKS=$(FLAT_CLOCKS) SDC=$(FLAT_DIR)/tobol_rdoq_late_tap.sdc $(CHECK_STA) scripts/flat_timing.tcl)
	@grep -v "^set_case_analysis 0 \[get_ports scan_en\]" flow/constraints/tobol_rdoq_func.sdc \
	  > $(FLAT_DIR)/tobol_rdoq_scan_free.sdc
	$(call must_fail,flat-timing-scan-free,FLAT TIMING,$(FLAT_ENV) \
	  CORNER=SS MODE=func CLOCKS=$(FLAT_CLOCKS) SDC=$(FLAT_DIR)/tobol_rdoq_scan_free.sdc $(CHECK_STA) scripts/flat_timing.tcl)
	@grep -q "scan flops not held at SE = 0" $(CHECK_DIR)/flat-timing-scan-free.log || \
	  { echo "flat-timing-scan-free: failed for another reason than the scan enable"; exit 1; }
	@failed=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    echo "check-flat-timing: $$mode at $$corner, $(FLAT_CLOCKS) clocks"; \
	    $(FLAT_ENV) CORNER=$$corner MODE=$$mode CLOCKS=$(FLAT_CLOCKS) SDC=flow/constraints/tobol_rdoq_$$mode.sdc \
	      $(CHECK_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/timing_$${corner}_$$mode.log 2>&1 || failed=1; \
	    grep "^flat_timing: .* hold " $(FLAT_DIR)/timing_$${corner}_$$mode.log; \
	    sed -n '/^mode /,$$p' $(FLAT_DIR)/timing_$${corner}_$$mode.log; \
	    grep -q "^FLAT TIMING" $(FLAT_DIR)/timing_$${corner}_$$mode.log || { tail -n 5 $(FLAT_DIR)/timing_$${corner}_$$mode.log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# Taps, insertion delay and skew at SS and FF
# Its broken netlist has a name of its own, since check-flat-timing may be
# writing the other one at the same time.
check-clocks: check-flat-views
	@tclsh tests/checks/break_netlist.tcl late_tap $(FLAT_TOP_NETLIST) $(FLAT_DIR)/tobol_rdoq_late_tap_clocks.v
	$(call must_fail,clocks-late-tap,CLOCK TARGETS,$(FLAT_ENV) TOP_NETLIST=$(FLAT_DIR)/tobol_rdoq_late_tap_clocks.v \
	  CORNER=SS SDC=flow/constraints/tobol_rdoq_func.sdc $(CHECK_STA) scripts/clock_targets.tcl)
	@failed=0; \
	for corner in SS FF; do \
	  $(FLAT_ENV) CORNER=$$corner SDC=flow/constraints/tobol_rdoq_func.sdc \
	    $(CHECK_STA) scripts/clock_targets.tcl > $(FLAT_DIR)/clocks_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(clock:|pass|FAIL|CLOCK TARGETS)" $(FLAT_DIR)/clocks_$$corner.log || { tail -n 5 $(FLAT_DIR)/clocks_$$corner.log; failed=1; }; \
	done; \
	exit $$failed

# Hold buffer area of each level
check-hold-buffers:
	@mkdir -p $(CHECK_DIR)
	@FAULT=hold DB=$(TOP_CHECK_DB) OUTPUT=$(CHECK_DIR)/broken_hold.odb $(CHECK_OPENROAD) tests/checks/break_database.tcl
	$(call must_fail,hold-buffers-broken,HOLD BUFFER CHECK,DB=$(CHECK_DIR)/broken_hold.odb $(CHECK_OPENROAD) scripts/hold_buffers.tcl)
	@failed=0; \
	for db in $(ENGINE_CHECK_DB) $(TOP_CHECK_DB); do \
	  echo "check-hold-buffers: $$db"; \
	  DB=$$db $(CHECK_OPENROAD) scripts/hold_buffers.tcl 2>&1 | grep -E "^(hold:|pass|FAIL|HOLD)"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# SLVT share of each level
check-slvt:
	@mkdir -p $(CHECK_DIR)
	@FAULT=slvt DB=$(TOP_CHECK_DB) OUTPUT=$(CHECK_DIR)/broken_slvt.odb $(CHECK_OPENROAD) tests/checks/break_database.tcl
	$(call must_fail,slvt-broken,SLVT CHECK,DB=$(CHECK_DIR)/broken_slvt.odb $(CHECK_OPENROAD) scripts/slvt_share.tcl)
	@failed=0; \
	for db in $(ENGINE_CHECK_DB) $(TOP_CHECK_DB); do \
	  echo "check-slvt: $$db"; \
	  DB=$$db $(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 | grep -E "^(slvt:|pass|FAIL|SLVT)"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Floorplan and scan targets of the placed top
TOP_FLOORPLAN_CHECK = SCAN_EXCLUDE="$(CHECK_SCAN_EXCLUDE)" LIMITS=signoff/tobol_rdoq.limits.toml ROUTING_LAYERS=M2-M7 \
  $(CHECK_OPENROAD) scripts/check_top_floorplan.tcl

check-top-floorplan:
	@mkdir -p $(CHECK_DIR)
	@FAULT=top_floorplan DB=$(TOP_PLACED_DB) OUTPUT=$(CHECK_DIR)/broken_top_floorplan.odb \
	  $(CHECK_OPENROAD) tests/checks/break_database.tcl
	$(call must_fail,top-floorplan-broken,TOP FLOORPLAN CHECK,DB=$(CHECK_DIR)/broken_top_floorplan.odb $(TOP_FLOORPLAN_CHECK))
	DB=$(TOP_PLACED_DB) $(TOP_FLOORPLAN_CHECK)

# Four-state reset simulation of the top RTL
check-four-state:
	@mkdir -p $(CHECK_DIR)/four_state_broken
	@sed "/config_loaded       <= 1'b0;/d" rtl/top/rdoq_config_sync.sv > $(CHECK_DIR)/four_state_broken/rdoq_config_sync.sv
	@! cmp -s rtl/top/rdoq_config_sync.sv $(CHECK_DIR)/four_state_broken/rdoq_config_sync.sv
	$(call must_fail,four-state-broken,FOUR STATE,WORK=$(CHECK_DIR)/four_state_broken \
	  TOP_RTL_OVERRIDE=$(CHECK_DIR)/four_state_broken/rdoq_config_sync.sv tests/four_state/run.sh)
	tests/four_state/run.sh

# Scan shift through every chain of each level
# The stitching step of each level writes its chain list.
ENGINE_SCAN_CHAINS ?= build/rdoq_engine/scan/chains.txt
TOP_SCAN_CHAINS ?= build/tobol_rdoq/scan/chain_list.txt

check-scan-shift: check-flat-views
	@mkdir -p $(CHECK_DIR)/scan_shift
	@tclsh tests/checks/break_netlist.tcl open_chain $(FLAT_ENGINE_NETLIST) $(CHECK_DIR)/scan_shift/rdoq_engine_open_chain.v
	$(call must_fail,scan-shift-open-chain,SCAN SHIFT,NETLISTS=$(CHECK_DIR)/scan_shift/rdoq_engine_open_chain.v \
	  DUT=rdoq_engine CHAINS=4 CHAIN_LIST=$(ENGINE_SCAN_CHAINS) WORK=$(CHECK_DIR)/scan_shift/open_chain tests/scan_shift/run.sh)
	@failed=0; \
	NETLISTS="$(FLAT_ENGINE_NETLIST)" DUT=rdoq_engine CHAINS=4 CHAIN_LIST=$(ENGINE_SCAN_CHAINS) \
	  tests/scan_shift/run.sh || failed=1; \
	NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_ENGINE_NETLIST)" DUT=tobol_rdoq CHAINS=19 APB_CLOCK=1 \
	  CHAIN_LIST=$(TOP_SCAN_CHAINS) tests/scan_shift/run.sh || failed=1; \
	exit $$failed

check-all: check-top-floorplan check-slvt check-hold-buffers check-four-state check-flat-timing check-clocks check-scan-shift
