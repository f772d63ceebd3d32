# Hand-off views and reports

HANDOFF := build/handoff
HANDOFF_LOGS := build/handoff-logs
HANDOFF_COMMITTED := handoff
HANDOFF_THREADS ?= 2
PYTHON_EXE ?= python3
HANDOFF_OPENROAD = env FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = env FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Final databases of both levels
HANDOFF_ENGINE_DB := $(ENGINE_SIGNED)
HANDOFF_TOP_DB := $(TOP_NAMED)
HANDOFF_ENGINE_GDS := $(ENGINE_SIGNED_DIR)/6_final.gds
HANDOFF_TOP_GDS := $(TOP_FINAL)/6_final.gds

# Run one hand-off step with its own log
# $(1) step, $(2) command. A failed step prints the end of its log.
define handoff_step
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	@echo "handoff $(1): running, log in $(HANDOFF_LOGS)/$(1).log"
	@if ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  echo "handoff $(1): done"; \
	else \
	  tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff $(1): failed"; exit 1; \
	fi
endef

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_ENGINE_VIEWS := $(HANDOFF)/rdoq_engine.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/rdoq_engine_$(c).lib) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/rdoq_engine_$(m).sdc)
HANDOFF_TOP_VIEWS := $(HANDOFF)/tobol_rdoq.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/tobol_rdoq_$(c).lib) \
  $(foreach m,$(HANDOFF_MODES),$(HANDOFF)/tobol_rdoq_$(m).sdc)
HANDOFF_REPORTS := $(HANDOFF)/taps_ss.rpt $(HANDOFF)/taps_ff.rpt \
  $(foreach c,ss ff,$(foreach m,$(HANDOFF_MODES),$(HANDOFF)/hold_$(c)_$(m).rpt))
HANDOFF_BUILT := $(HANDOFF)/tobol_rdoq.gds $(HANDOFF)/rdoq_engine.gds $(HANDOFF)/tobol_rdoq_flat.v \
  $(HANDOFF)/tobol_rdoq_flat.link $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_REPORTS)

.PHONY: handoff handoff-files handoff-engine-files handoff-commit

# Remove a view whose step failed, so that a rerun makes it again
.DELETE_ON_ERROR:

# Every view and report from the final databases
# The levels' final stages come first, so a clean clone builds it whole.
handoff: rdoq_engine-gds rdoq_engine-views tobol_rdoq-gds
	@$(MAKE) --no-print-directory handoff-files handoff-check
	@echo "make handoff: every view and report is in $(HANDOFF)"

handoff-files: $(HANDOFF_BUILT)

# The engine's views alone, which its sign-off compares
handoff-engine-files: $(HANDOFF_ENGINE_VIEWS)

# Netlists and parasitics of each level
# The SPEF's date line is blanked, as in the flow's extraction.
$(HANDOFF)/rdoq_engine.v $(HANDOFF)/rdoq_engine.spef &: $(HANDOFF_ENGINE_DB) flow/handoff/level_views.tcl
	$(call handoff_step,rdoq_engine_netlist,CORNER=SS INPUT=$(HANDOFF_ENGINE_DB) NETLIST=$(HANDOFF)/rdoq_engine.v \
	  SPEF=$(HANDOFF)/rdoq_engine.spef $(HANDOFF_OPENROAD) flow/handoff/level_views.tcl && \
	  sed -i "s/^\*DATE .*/*DATE \"\"/" $(HANDOFF)/rdoq_engine.spef)

$(HANDOFF)/tobol_rdoq.v $(HANDOFF)/tobol_rdoq.spef $(HANDOFF)/tobol_rdoq.lef.raw &: $(HANDOFF_TOP_DB) flow/handoff/level_views.tcl
	$(call handoff_step,tobol_rdoq_netlist,CORNER=SS INPUT=$(HANDOFF_TOP_DB) NETLIST=$(HANDOFF)/tobol_rdoq.v \
	  SPEF=$(HANDOFF)/tobol_rdoq.spef ABSTRACT=$(HANDOFF)/tobol_rdoq.lef.raw $(HANDOFF_OPENROAD) flow/handoff/level_views.tcl && \
	  sed -i "s/^\*DATE .*/*DATE \"\"/" $(HANDOFF)/tobol_rdoq.spef)

# Flat netlist, linked in sta with the kit's and the SRAMs' Liberty alone
$(HANDOFF)/tobol_rdoq_flat.v: $(HANDOFF)/rdoq_engine.v $(HANDOFF)/tobol_rdoq.v
	@echo "handoff: joining the engine's and the top's netlists into $@"
	@{ echo "// tobol_rdoq with its four rdoq_engine partitions, joined by make handoff"; \
	  cat $(HANDOFF)/rdoq_engine.v $(HANDOFF)/tobol_rdoq.v; } > $@

$(HANDOFF)/tobol_rdoq_flat.link: $(HANDOFF)/tobol_rdoq_flat.v flow/handoff/link.tcl
	$(call handoff_step,flat_link,CORNER=SS NETLIST=$< OUTPUT=$@ $(HANDOFF_STA) flow/handoff/link.tcl)

# GDS of the engine, and of the top with the engine's GDS in its four places
$(HANDOFF)/rdoq_engine.gds $(HANDOFF)/tobol_rdoq.gds &: $(HANDOFF_ENGINE_GDS) $(HANDOFF_TOP_GDS) flow/handoff/merge_gds.py
	$(call handoff_step,gds,$(PYTHON_EXE) flow/handoff/merge_gds.py --top $(HANDOFF_TOP_GDS) \
	  --engine $(HANDOFF_ENGINE_GDS) --engines 4 --allow-empty "fakeram_.*|fakeregfile_.*" \
	  --out-top $(HANDOFF)/tobol_rdoq.gds --out-engine $(HANDOFF)/rdoq_engine.gds)

# Abstracts
# The engine's views come from its own views stage. Each committed view
# starts with a line that names its generator.
$(HANDOFF)/rdoq_engine.lef: $(ENGINE_VIEWS)/rdoq_engine.lef
	@mkdir -p $(HANDOFF)
	@{ echo "# rdoq_engine abstract, from the engine's views stage (flow/rdoq_engine/views.tcl), copied by make handoff"; \
	  cat $<; } > $@

$(HANDOFF)/tobol_rdoq.lef: $(HANDOFF)/tobol_rdoq.lef.raw
	@{ echo "# tobol_rdoq abstract, written by flow/handoff/level_views.tcl from the routed top"; cat $<; } > $@

# Timing views at each corner, one session a corner
$(HANDOFF)/rdoq_engine_%.lib: $(ENGINE_VIEWS)/rdoq_engine_%.lib
	@mkdir -p $(HANDOFF)
	@{ echo "/* rdoq_engine timing view, from the engine's views stage (flow/rdoq_engine/views.tcl), copied by make handoff */"; \
	  cat $<; } > $@

$(HANDOFF)/tobol_rdoq_%.lib: $(HANDOFF)/rdoq_engine_%.lib $(HANDOFF)/tobol_rdoq.spef $(HANDOFF_TOP_DB) \
    flow/handoff/liberty.tcl flow/handoff/tobol_rdoq_views.sdc
	$(call handoff_step,tobol_rdoq_$*_lib,CORNER=$$(echo $* | tr a-z A-Z) ENGINE_LIB=$(HANDOFF)/rdoq_engine_$*.lib \
	  INPUT=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF)/tobol_rdoq.spef VIEWS_SDC=flow/handoff/tobol_rdoq_views.sdc \
	  OUTPUT=$@.raw $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl && \
	  { echo "/* tobol_rdoq timing view written by flow/handoff/liberty.tcl from the routed top */"; cat $@.raw; } > $@ && \
	  rm $@.raw)

# Constraints of each mode
# A second session reads the written file and must resolve it as the mode
# file resolves.
$(HANDOFF)/rdoq_engine_%.sdc: flow/constraints/rdoq_engine_%.sdc $(HANDOFF)/rdoq_engine.spef $(HANDOFF_ENGINE_DB) \
    flow/handoff/sdc.tcl
	$(call handoff_step,rdoq_engine_$*_sdc,CORNER=SS MODE_SDC=$< INPUT=$(HANDOFF_ENGINE_DB) \
	  SPEF=$(HANDOFF)/rdoq_engine.spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl && \
	  CHECK=1 CORNER=SS MODE_SDC=$< INPUT=$(HANDOFF_ENGINE_DB) \
	  SPEF=$(HANDOFF)/rdoq_engine.spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)

$(HANDOFF)/tobol_rdoq_%.sdc: flow/constraints/tobol_rdoq_%.sdc $(HANDOFF)/tobol_rdoq.spef $(HANDOFF_TOP_DB) \
    $(HANDOFF)/rdoq_engine_ss.lib flow/handoff/sdc.tcl
	$(call handoff_step,tobol_rdoq_$*_sdc,CORNER=SS MODE_SDC=$< ENGINE_LIB=$(HANDOFF)/rdoq_engine_ss.lib \
	  INPUT=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF)/tobol_rdoq.spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl && \
	  CHECK=1 CORNER=SS MODE_SDC=$< ENGINE_LIB=$(HANDOFF)/rdoq_engine_ss.lib \
	  INPUT=$(HANDOFF_TOP_DB) SPEF=$(HANDOFF)/tobol_rdoq.spef OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)

# Flat reports at SS and FF
HANDOFF_FLAT = ENGINE_NETLIST=$(HANDOFF)/rdoq_engine.v TOP_NETLIST=$(HANDOFF)/tobol_rdoq.v \
  ENGINE_SPEF=$(HANDOFF)/rdoq_engine.spef TOP_SPEF=$(HANDOFF)/tobol_rdoq.spef
HANDOFF_FLAT_INPUTS = $(HANDOFF)/rdoq_engine.v $(HANDOFF)/tobol_rdoq.v $(HANDOFF)/rdoq_engine.spef \
  $(HANDOFF)/tobol_rdoq.spef scripts/flat_load.tcl scripts/flat_libraries.tcl

$(HANDOFF)/taps_%.rpt: $(HANDOFF_FLAT_INPUTS) flow/constraints/tobol_rdoq_func.sdc scripts/clock_latency.tcl \
    scripts/tap_report.tcl
	$(call handoff_step,taps_$*,$(HANDOFF_FLAT) CORNER=$$(echo $* | tr a-z A-Z) SDC=flow/constraints/tobol_rdoq_func.sdc \
	  OUTPUT=$@ $(HANDOFF_STA) scripts/tap_report.tcl)

$(HANDOFF)/hold_ss_%.rpt: $(HANDOFF_FLAT_INPUTS) flow/constraints/tobol_rdoq_%.sdc scripts/hold_report.tcl
	$(call handoff_step,hold_ss_$*,$(HANDOFF_FLAT) CORNER=SS MODE=$* SDC=flow/constraints/tobol_rdoq_$*.sdc \
	  OUTPUT=$@ $(HANDOFF_STA) scripts/hold_report.tcl)

$(HANDOFF)/hold_ff_%.rpt: $(HANDOFF_FLAT_INPUTS) flow/constraints/tobol_rdoq_%.sdc scripts/hold_report.tcl
	$(call handoff_step,hold_ff_$*,$(HANDOFF_FLAT) CORNER=FF MODE=$* SDC=flow/constraints/tobol_rdoq_$*.sdc \
	  OUTPUT=$@ $(HANDOFF_STA) scripts/hold_report.tcl)

# Copy the small views and the reports into the repository
handoff-commit: handoff
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_COMMITTED)/
	@echo "make handoff-commit: $(words $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_REPORTS)) files in $(HANDOFF_COMMITTED)/"

# Each report script on a broken input must fail
# The broken engine netlist names its module rdoq_engine_broken, so the four
# engines are left unlinked. A script that ends before its own FAIL line does
# not count as the expected failure.
HANDOFF_BROKEN := build/handoff-broken
HANDOFF_BROKEN_FLAT = ENGINE_NETLIST=$(HANDOFF_BROKEN)/rdoq_engine.v TOP_NETLIST=$(HANDOFF)/tobol_rdoq.v \
  ENGINE_SPEF=$(HANDOFF)/rdoq_engine.spef TOP_SPEF=$(HANDOFF)/tobol_rdoq.spef

define handoff_must_fail
	@echo "handoff-check $(1): a broken input must fail"
	@if ( $(3) ) > $(HANDOFF_BROKEN)/$(1).log 2>&1; then \
	  tail -n 5 $(HANDOFF_BROKEN)/$(1).log; echo "handoff-check $(1): the broken input passed"; exit 1; \
	elif grep -q "^$(2) FAIL" $(HANDOFF_BROKEN)/$(1).log; then \
	  grep "^FAIL" $(HANDOFF_BROKEN)/$(1).log | head -n 4; echo "handoff-check $(1): failed as it must"; \
	else \
	  tail -n 10 $(HANDOFF_BROKEN)/$(1).log; echo "handoff-check $(1): stopped before its verdict"; exit 1; \
	fi
endef

.PHONY: handoff-check
handoff-check: $(HANDOFF_FLAT_INPUTS) $(HANDOFF)/tobol_rdoq.v
	@mkdir -p $(HANDOFF_BROKEN)
	@sed 's/^module rdoq_engine /module rdoq_engine_broken /' $(HANDOFF)/rdoq_engine.v > $(HANDOFF_BROKEN)/rdoq_engine.v
	@cat $(HANDOFF_BROKEN)/rdoq_engine.v $(HANDOFF)/tobol_rdoq.v > $(HANDOFF_BROKEN)/tobol_rdoq_flat.v
	$(call handoff_must_fail,link,LINK,CORNER=SS NETLIST=$(HANDOFF_BROKEN)/tobol_rdoq_flat.v \
	  OUTPUT=$(HANDOFF_BROKEN)/tobol_rdoq_flat.link $(HANDOFF_STA) flow/handoff/link.tcl)
	$(call handoff_must_fail,taps,TAP REPORT,$(HANDOFF_BROKEN_FLAT) CORNER=SS SDC=flow/constraints/tobol_rdoq_func.sdc \
	  OUTPUT=$(HANDOFF_BROKEN)/taps_ss.rpt $(HANDOFF_STA) scripts/tap_report.tcl)
	$(call handoff_must_fail,hold,HOLD REPORT,$(HANDOFF_BROKEN_FLAT) CORNER=SS MODE=func \
	  SDC=flow/constraints/tobol_rdoq_func.sdc OUTPUT=$(HANDOFF_BROKEN)/hold_ss_func.rpt $(HANDOFF_STA) scripts/hold_report.tcl)
