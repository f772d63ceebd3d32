# Tobol-RDOQ build

SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all tables designs lint bench lost-cycles mutants ci early check-floorplan check-eco-verdict check-model check-rice-bits signoff clean
all: rdoq_engine-place tobol_rdoq-place

include flow/rdoq_engine.mk
include flow/tobol_rdoq.mk
include scripts/checks.mk
include flow/handoff.mk

# Generated sources
tables:
	python3 tools/gen_tables.py

designs:
	python3 tools/gen_designs.py

# RTL lint of both levels
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module tobol_rdoq \
		$$(python3 -c 'import json; print(" ".join(json.load(open("designs/tobol_rdoq.json"))["files"]))') \
		macros/*.v $$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Bench and mutants through signoff
bench:
	signoff run signoff/tobol_rdoq.toml --only lock,design,bench --out build/signoff-bench

# Workload with the lost-cycle probes, which sign-off does not build
lost-cycles:
	tests/lost_cycles/run.sh

mutants:
	signoff run signoff/tobol_rdoq.toml --only lock,design,bench,mutants,coverage --out build/signoff-mutants

# Constraints and taps before routing
early: rdoq_engine-place tobol_rdoq-synth
	signoff run signoff/rdoq_engine.toml --early $(RDOQ_ENGINE_PLACED) --out build/signoff-early-engine
	signoff run signoff/tobol_rdoq.toml --early $(TOBOL_RDOQ_EARLY) --out build/signoff-early-top

# Floorplan and scan targets of the placed engine
ENGINE_CHECK = MACROS="fakeram_256x64 fakeram_256x128" MACRO_ORIENT=MY KEEPOUT_UM=2.0 PIN_LAYER=M4 \
  PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) \
  PIN_SIDE=east LIMITS=signoff/rdoq_engine.limits.toml ROUTING_LAYERS=M2-M5 \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan: rdoq_engine-place
	@mkdir -p build/checks
	DB=build/rdoq_engine/pnr/2_3_pdn.odb STAGE=start $(ENGINE_CHECK)
	DB=$(RDOQ_ENGINE_PLACED) STAGE=placed $(ENGINE_CHECK)
	@echo "check-floorplan: a copy with a turned SRAM must fail"
	DB=$(RDOQ_ENGINE_PLACED) OUTPUT=build/checks/bad_place.odb \
	  openroad -exit -no_init -no_splash tests/floorplan/break_floorplan.tcl
	@if DB=build/checks/bad_place.odb STAGE=placed $(ENGINE_CHECK); then \
	  echo "check-floorplan: the broken copy passed"; exit 1; \
	else \
	  echo "check-floorplan: the broken copy failed as it must"; \
	fi

# The ECO rounds' verdict on extraction logs, the patch route's marker
# count on router reports, and the slew and touch-up patches' choosers on
# pairs of logs,
# of known outcome (tests/cases/eco_verdict): each
# must give its expected result, so that a broken, unparsed or missing input
# is seen to fail, never to pass.
check-eco-verdict:
	@status=0; for case in clean:0 setup_miss:1 slew_miss:1 broken:2 empty:2; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  flow/scripts/eco_verdict.sh tests/cases/eco_verdict/$$name.log > /dev/null; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "check-eco-verdict: $$name.log gave $$got as it must"; \
	  else echo "check-eco-verdict: $$name.log gave $$got, expected $$want"; status=1; fi; \
	done; \
	for case in markers_two:2 markers_none:0 markers_missing:error; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  got=$$(echo 'source flow/scripts/route_markers.tcl; if {[catch {route_markers tests/cases/eco_verdict/'$$name'.rpt} n]} {puts error} else {puts $$n}' | tclsh); \
	  if [ "$$got" = "$$want" ]; then echo "check-eco-verdict: $$name.rpt gave $$got as it must"; \
	  else echo "check-eco-verdict: $$name.rpt gave $$got, expected $$want"; status=1; fi; \
	done; \
	for case in clean:0 setup_miss:1 empty:2; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  flow/scripts/eco_slew_choose.sh tests/cases/eco_verdict/slew_miss.log tests/cases/eco_verdict/$$name.log 1 0 > /dev/null; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "check-eco-verdict: slew patch $$name.log gave $$got as it must"; \
	  else echo "check-eco-verdict: slew patch $$name.log gave $$got, expected $$want"; status=1; fi; \
	done; \
	for case in clean:0 setup_miss:1 slew_miss:1 broken:2 empty:2; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  SETUP_MARGIN_PS=3 HOLD_MARGIN_PS=3 flow/scripts/eco_touch_choose.sh tests/cases/eco_verdict/slew_miss.log \
	    tests/cases/eco_verdict/$$name.log > /dev/null; got=$$?; \
	  if [ $$got -eq $$want ]; then echo "check-eco-verdict: touch-up patch $$name.log gave $$got as it must"; \
	  else echo "check-eco-verdict: touch-up patch $$name.log gave $$got, expected $$want"; status=1; fi; \
	done; exit $$status

# The reference model's self-test, and the lane's remainder length unit
# against the binarization built bin by bin, which must also fail on a unit
# with an EGk suffix (tests/cases/rice_bits)
check-model:
	tests/model/run.sh

check-rice-bits:
	tests/rice_bits/run.sh
	@echo "check-rice-bits: the unit with an EGk suffix must fail"
	@if UNIT=tests/cases/rice_bits/rdoq_lane_rice_bits_egk.sv WORK=build/rice_bits_egk \
	    tests/rice_bits/run.sh > build/rice_bits_egk.log 2>&1; then \
	  echo "check-rice-bits: the EGk unit passed"; exit 1; \
	else \
	  grep "^RICE BITS FAIL" build/rice_bits_egk.log && echo "check-rice-bits: the EGk unit failed as it must"; \
	fi

# Continuous integration
ci: mutants rdoq_engine-place early check-floorplan check-eco-verdict check-model check-rice-bits

# Every level to GDS, then sign-off and the project's own checks
# The hand-off views are built before each level's sign-off, because sign-off
# compares them with the committed ones. The engine's sign-off runs beside
# the top's build, which needs only the engine's GDS and views; the top's
# sign-off needs the engine's verdict (levels). The project's checks read
# both levels' sign-off netlists and parasitics. They run four at a time
# beside the top's sign-off, on those of a sign-off run of the parasitics
# check alone (the same extraction, in a folder of its own); where that run
# ends without its verdict or files, they wait for the whole run. Each
# verdict is printed, and the target fails if any of them failed.
SIGNOFF_LOGS := build/signoff-logs
TOP_PARASITICS := build/signoff/tobol_rdoq_parasitics
CHECK_JOBS ?= 4
ENGINE_SIGNOFF_JOBS ?= 6

signoff: rdoq_engine-gds rdoq_engine-views
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	echo "make signoff: rdoq_engine sign-off beside the top's build, log in $(SIGNOFF_LOGS)/rdoq_engine.log"; \
	( $(MAKE) --no-print-directory handoff-engine-files && \
	  signoff run signoff/rdoq_engine.toml -j $(ENGINE_SIGNOFF_JOBS) --out build/signoff/rdoq_engine ) \
	  > $(SIGNOFF_LOGS)/rdoq_engine.log 2>&1 & engine=$$!; \
	top=0; $(MAKE) --no-print-directory tobol_rdoq-gds && top=1 || status=1; \
	wait $$engine || status=1; \
	grep "^SIGNOFF" $(SIGNOFF_LOGS)/rdoq_engine.log || { tail -n 20 $(SIGNOFF_LOGS)/rdoq_engine.log; status=1; }; \
	if [ $$top -eq 1 ]; then \
	  $(MAKE) --no-print-directory handoff-files || status=1; \
	  signoff run signoff/tobol_rdoq.toml --only parasitics --out $(TOP_PARASITICS) \
	    > $(SIGNOFF_LOGS)/tobol_rdoq_parasitics.log 2>&1; \
	  if grep -q "^SIGNOFF PARTIAL" $(SIGNOFF_LOGS)/tobol_rdoq_parasitics.log && \
	     [ -f $(TOP_PARASITICS)/parasitics/SS.spef ] && [ -f $(TOP_PARASITICS)/parasitics/FF.spef ] && \
	     [ -f $(TOP_PARASITICS)/layout/final.v ]; then \
	    echo "make signoff: the project's checks beside the top's sign-off, on the parasitics of $(TOP_PARASITICS)"; \
	    $(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target check-floorplan check-all \
	      TOP_SIGNOFF=$(TOP_PARASITICS) > $(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	    signoff run signoff/tobol_rdoq.toml -j $(NUM_CORES) --out build/signoff/tobol_rdoq || status=1; \
	    wait $$checks || status=1; cat $(SIGNOFF_LOGS)/checks.log; \
	  else \
	    echo "make signoff: no parasitics in $(TOP_PARASITICS), so the checks wait for the top's sign-off"; \
	    signoff run signoff/tobol_rdoq.toml -j $(NUM_CORES) --out build/signoff/tobol_rdoq || status=1; \
	    $(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target check-floorplan check-all || status=1; \
	  fi; \
	fi; \
	if [ $$status -eq 0 ]; then echo "make signoff: every verdict passed"; else echo "make signoff: some verdicts failed"; fi; \
	exit $$status

clean:
	rm -rf build/*
