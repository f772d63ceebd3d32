# rdoq_engine partition flow

FLOW_HOME ?= /opt/orfs/flow

ENGINE_BUILD := build/rdoq_engine
ENGINE_NETLIST := $(ENGINE_BUILD)/results/asap7/rdoq_engine/base/1_2_yosys.v
ENGINE_PNR := $(ENGINE_BUILD)/pnr
ENGINE_REPORTS := $(ENGINE_BUILD)/reports/pnr
ENGINE_LOGS := $(ENGINE_BUILD)/logs/pnr
ENGINE_STAMPS := $(ENGINE_BUILD)/stamps
RDOQ_ENGINE_PLACED := $(ENGINE_PNR)/3_place.odb

ENGINE_RTL = $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
             $(sort $(wildcard rtl/engine/*.sv))
ENGINE_FLOW_SDC := flow/constraints/rdoq_engine_flow.sdc
ENGINE_FUNC_SDC := flow/constraints/rdoq_engine_func.sdc

# Synthesis settings for ORFS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
ENGINE_ORFS = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/rdoq_engine/config.mk) \
  WORK_HOME=$(abspath $(ENGINE_BUILD)) \
  NUM_CORES=8 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

# Settings of the own stages
ENGINE_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts \
  MACROS="fakeram_256x64 fakeram_256x128" \
  ROUTING_LAYERS=M2-M5 CLOCK_ROUTING_LAYERS=M4-M5 \
  openroad -no_init -no_splash -threads $(NUM_CORES) -exit

ENGINE_PLACE_DENSITY := 0.60
ENGINE_PLACE_REPAIR_TIMING := 1

# Run a stage only when its inputs or command changed
# $(1) stage, $(2) input files, $(3) output, $(4) command. The stamp holds a
# sha256 of the inputs' contents and the command, never a file date. The
# .inputs file beside it lists what went in, and a rerun prints what changed.
define engine_stage
	@mkdir -p $(ENGINE_STAMPS) $(ENGINE_LOGS) $(ENGINE_PNR)
	@{ sha256sum $(2); echo '$(4)'; } > $(ENGINE_STAMPS)/$(1).inputs.new; \
	hash=$$(sha256sum < $(ENGINE_STAMPS)/$(1).inputs.new | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(ENGINE_STAMPS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "rdoq_engine $(1): inputs unchanged, keeping $(3)"; \
	  rm -f $(ENGINE_STAMPS)/$(1).inputs.new; \
	else \
	  echo "rdoq_engine $(1): running, log in $(ENGINE_LOGS)/$(1).log"; \
	  if [ -f $(ENGINE_STAMPS)/$(1).inputs ]; then \
	    diff $(ENGINE_STAMPS)/$(1).inputs $(ENGINE_STAMPS)/$(1).inputs.new | grep '^>' | cut -c1-120; \
	  fi; \
	  rm -f $(ENGINE_STAMPS)/$(1).sha256; \
	  if ( $(4) ) > $(ENGINE_LOGS)/$(1).log 2>&1 && [ -f $(3) ]; then \
	    mv $(ENGINE_STAMPS)/$(1).inputs.new $(ENGINE_STAMPS)/$(1).inputs; \
	    echo "$$hash" > $(ENGINE_STAMPS)/$(1).sha256; \
	    echo "rdoq_engine $(1): done"; \
	  else \
	    tail -n 30 $(ENGINE_LOGS)/$(1).log; \
	    echo "rdoq_engine $(1): failed"; \
	    exit 1; \
	  fi; \
	fi
endef

# Stage inputs and commands
ENGINE_SYNTH_INPUTS = $(ENGINE_RTL) flow/rdoq_engine/config.mk $(ENGINE_FLOW_SDC)
ENGINE_SYNTH_COMMAND = $(ENGINE_ORFS) clean_synth synth
ENGINE_UNITS_STAT := $(ENGINE_BUILD)/reports/asap7/rdoq_engine/units/synth_stat.txt
ENGINE_UNITS_COMMAND = $(ENGINE_ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
  clean_synth synth

ENGINE_FLOORPLAN_INPUTS = $(ENGINE_NETLIST) $(ENGINE_FLOW_SDC) flow/scripts/load.tcl flow/rdoq_engine/floorplan.tcl
# The partition's outline from the plan (Floorplan)
ENGINE_DIE_WIDTH := 165.456
ENGINE_DIE_HEIGHT := 166.320
ENGINE_FLOORPLAN_COMMAND = NETLIST=$(ENGINE_NETLIST) SDC_FILE=$(ENGINE_FLOW_SDC) \
  DIE_WIDTH=$(ENGINE_DIE_WIDTH) DIE_HEIGHT=$(ENGINE_DIE_HEIGHT) OUTPUT=$(ENGINE_PNR)/2_1_floorplan.odb $(ENGINE_OPENROAD) flow/rdoq_engine/floorplan.tcl

ENGINE_SCAN_INPUTS = $(ENGINE_PNR)/2_1_floorplan.odb flow/scripts/load.tcl flow/scripts/scan_replace.tcl
ENGINE_SCAN_COMMAND = INPUT=$(ENGINE_PNR)/2_1_floorplan.odb OUTPUT=$(ENGINE_PNR)/2_2_scan.odb \
  SCAN_ENABLE=scan_en $(ENGINE_OPENROAD) flow/scripts/scan_replace.tcl

ENGINE_PDN_INPUTS = $(ENGINE_PNR)/2_2_scan.odb flow/scripts/load.tcl flow/rdoq_engine/pdn.tcl
ENGINE_PDN_COMMAND = INPUT=$(ENGINE_PNR)/2_2_scan.odb OUTPUT=$(ENGINE_PNR)/2_3_pdn.odb \
  $(ENGINE_OPENROAD) flow/rdoq_engine/pdn.tcl

ENGINE_PLACE_INPUTS = $(ENGINE_PNR)/2_3_pdn.odb $(ENGINE_FLOW_SDC) flow/scripts/load.tcl flow/scripts/place.tcl
ENGINE_PLACE_COMMAND = INPUT=$(ENGINE_PNR)/2_3_pdn.odb OUTPUT=$(ENGINE_PNR)/3_place.odb \
  SDC_FILE=$(ENGINE_FLOW_SDC) PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) \
  PLACE_REPAIR_TIMING=$(ENGINE_PLACE_REPAIR_TIMING) $(ENGINE_OPENROAD) flow/scripts/place.tcl

ENGINE_REPORT_INPUTS = $(ENGINE_PNR)/3_place.odb $(ENGINE_FUNC_SDC) flow/scripts/load.tcl \
  flow/scripts/report.tcl flow/scripts/image.tcl
ENGINE_PICTURE := $(ENGINE_REPORTS)/rdoq_engine_place.png
ENGINE_REPORT_COMMAND = INPUT=$(ENGINE_PNR)/3_place.odb REPORT_SDC=$(ENGINE_FUNC_SDC) \
  REPORT_DIR=$(ENGINE_REPORTS) $(ENGINE_OPENROAD) flow/scripts/report.tcl && \
  INPUT=$(ENGINE_PNR)/3_place.odb OUTPUT=$(ENGINE_PICTURE) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -gui flow/scripts/image.tcl

.PHONY: rdoq_engine-synth rdoq_engine-units rdoq_engine-floorplan rdoq_engine-place rdoq_engine-report

# Synthesis
rdoq_engine-synth:
	$(call engine_stage,synth,$(ENGINE_SYNTH_INPUTS),$(ENGINE_NETLIST),$(ENGINE_SYNTH_COMMAND))

# Cells per unit, from a synthesis that keeps every module
rdoq_engine-units:
	$(call engine_stage,units,$(ENGINE_SYNTH_INPUTS),$(ENGINE_UNITS_STAT),$(ENGINE_UNITS_COMMAND))

# Floorplan, scan flops and power grid
rdoq_engine-floorplan: rdoq_engine-synth
	$(call engine_stage,floorplan,$(ENGINE_FLOORPLAN_INPUTS),$(ENGINE_PNR)/2_1_floorplan.odb,$(ENGINE_FLOORPLAN_COMMAND))
	$(call engine_stage,scan,$(ENGINE_SCAN_INPUTS),$(ENGINE_PNR)/2_2_scan.odb,$(ENGINE_SCAN_COMMAND))
	$(call engine_stage,pdn,$(ENGINE_PDN_INPUTS),$(ENGINE_PNR)/2_3_pdn.odb,$(ENGINE_PDN_COMMAND))

# Placement
rdoq_engine-place: rdoq_engine-floorplan
	$(call engine_stage,place,$(ENGINE_PLACE_INPUTS),$(ENGINE_PNR)/3_place.odb,$(ENGINE_PLACE_COMMAND))

# Reports and layout picture at SS in the functional mode
rdoq_engine-report: rdoq_engine-place
	$(call engine_stage,report,$(ENGINE_REPORT_INPUTS),$(ENGINE_PICTURE),$(ENGINE_REPORT_COMMAND))

# Scan chains, clock tree, routing, layout and views
ENGINE_FINAL := $(ENGINE_BUILD)/final
ENGINE_VIEWS := $(ENGINE_BUILD)/views
ENGINE_CHAINS := $(ENGINE_BUILD)/scan/chains.txt
ENGINE_ROUTED := $(ENGINE_FINAL)/6_final.odb
ENGINE_ECO := $(ENGINE_BUILD)/eco
ENGINE_ECO_FINAL := $(ENGINE_BUILD)/eco_final
ENGINE_ECO_TOUCH := $(ENGINE_BUILD)/eco_touch
ENGINE_ECO_IR := $(ENGINE_BUILD)/eco_ir
# GDS, views, image and sign-off read the touch-up ECO's folder. The supply
# drop stage below is outside that chain: its trial on the routed engine of
# run release-9 routed the moved clock cells' nets with long detours and read
# -85.3 ps of hold at FF (runs/release.rst).
ENGINE_SIGNED_DIR := $(ENGINE_ECO_TOUCH)
ENGINE_SIGNED := $(ENGINE_SIGNED_DIR)/6_final.odb
ENGINE_ASAP7 := $(FLOW_HOME)/platforms/asap7

ENGINE_STITCH_INPUTS = $(ENGINE_PNR)/3_place.odb $(ENGINE_FLOW_SDC) flow/scripts/load.tcl flow/scripts/scan_stitch.tcl
ENGINE_STITCH_COMMAND = mkdir -p $(dir $(ENGINE_CHAINS)) && \
  INPUT=$(ENGINE_PNR)/3_place.odb OUTPUT=$(ENGINE_PNR)/3_1_stitch.odb SDC_FILE=$(ENGINE_FLOW_SDC) \
  SCAN_CHAINS=4 SCAN_IN=scan_in SCAN_OUT=scan_out CHAIN_FILE=$(ENGINE_CHAINS) \
  $(ENGINE_OPENROAD) flow/scripts/scan_stitch.tcl

ENGINE_CTS_INPUTS = $(ENGINE_PNR)/3_1_stitch.odb $(ENGINE_FLOW_SDC) flow/scripts/corners.tcl flow/scripts/clock_tree.tcl \
  flow/rdoq_engine/cts.tcl
# Clock gates whose loads spread wider than this reach (um) are cloned before
# the tree, and delay chains are trimmed towards this arrival (ps at SS) after
# it (flow/rdoq_engine/cts.tcl); empty leaves the stock balancing. The values
# are those of run clk-9, which brought the flat insertion delay from 710.9 to
# 551.4 ps at SS.
ENGINE_GATE_REACH_UM ?= 40
ENGINE_TREE_TRIM_PS ?= 405
ENGINE_CTS_COMMAND = INPUT=$(ENGINE_PNR)/3_1_stitch.odb OUTPUT=$(ENGINE_PNR)/4_cts.odb \
  SDC_FILE=$(ENGINE_FLOW_SDC) $(if $(ENGINE_GATE_REACH_UM),ENGINE_GATE_REACH_UM=$(ENGINE_GATE_REACH_UM)) \
  $(if $(ENGINE_TREE_TRIM_PS),ENGINE_TREE_TRIM_PS=$(ENGINE_TREE_TRIM_PS)) \
  $(ENGINE_OPENROAD) flow/rdoq_engine/cts.tcl

ENGINE_ROUTE_INPUTS = $(ENGINE_PNR)/4_cts.odb $(ENGINE_FLOW_SDC) flow/scripts/corners.tcl flow/scripts/eco_nets.tcl \
  flow/rdoq_engine/route.tcl
ENGINE_ROUTE_COMMAND = INPUT=$(ENGINE_PNR)/4_cts.odb FINAL_DIR=$(ENGINE_FINAL) REPORT_DIR=$(ENGINE_REPORTS) \
  SDC_FILE=$(ENGINE_FLOW_SDC) $(ENGINE_OPENROAD) flow/rdoq_engine/route.tcl

# The SPEF's date line is blanked, so that the stages after it rerun only when
# the extraction itself changes.
ENGINE_EXTRACT_INPUTS = $(ENGINE_ROUTED) $(ENGINE_FLOW_SDC) flow/scripts/corners.tcl flow/rdoq_engine/extract.tcl
ENGINE_EXTRACT_COMMAND = INPUT=$(ENGINE_ROUTED) SPEF_FILE=$(ENGINE_FINAL)/6_final.spef REPORT_DIR=$(ENGINE_REPORTS) \
  SDC_FILE=$(ENGINE_FLOW_SDC) $(ENGINE_OPENROAD) flow/rdoq_engine/extract.tcl && \
  sed -i "s/^\*DATE .*/*DATE \"\"/" $(ENGINE_FINAL)/6_final.spef

# First timing ECO on the routed engine, with the routed parasitics
# The repair session writes a legalized database with the changed nets'
# wires dropped, a fresh session routes the patch and fills, and the result
# is extracted again. A patch that leaves setup or hold worse than the routed
# database is discarded, and the routed database stands in eco/. In both
# builds of run release-5 its patch extracted at -174.4 ps of setup at SS and
# was discarded, after an hour, so by default the routed database is copied
# to eco/ and the closing stage starts from it. ENGINE_FIRST_ECO=1 runs the
# round as before.
ENGINE_FIRST_ECO ?= 0
ENGINE_ECO_INPUTS = $(ENGINE_ROUTED) $(ENGINE_FINAL)/6_final.spef $(ENGINE_FLOW_SDC) flow/scripts/corners.tcl \
  flow/scripts/eco_nets.tcl flow/rdoq_engine/eco.tcl flow/scripts/eco_route.tcl flow/scripts/route_markers.tcl flow/scripts/eco_route.sh \
  flow/scripts/eco_unblock.tcl flow/scripts/eco_choose.sh flow/scripts/eco_keep.sh flow/rdoq_engine/extract.tcl
ENGINE_ECO_REPAIR_COMMAND = INPUT=$(ENGINE_ROUTED) SPEF_FILE=$(ENGINE_FINAL)/6_final.spef ECO_DIR=$(ENGINE_ECO) \
  REPORT_DIR=$(ENGINE_REPORTS) SDC_FILE=$(ENGINE_FLOW_SDC) $(ENGINE_OPENROAD) flow/rdoq_engine/eco.tcl && \
  { { INPUT=$(ENGINE_ECO)/6_1_repair.odb ECO_DIR=$(ENGINE_ECO) REPORT_DIR=$(ENGINE_REPORTS) THREADS=8 \
  ECO_ROUTE_ITERATIONS=20 ECO_ROUTE_ATTEMPTS=8 flow/scripts/eco_route.sh $(ENGINE_OPENROAD) && \
  INPUT=$(ENGINE_ECO)/6_final.odb SPEF_FILE=$(ENGINE_ECO)/6_final.spef REPORT_DIR=$(ENGINE_REPORTS)/eco \
  SDC_FILE=$(ENGINE_FLOW_SDC) $(ENGINE_OPENROAD) flow/rdoq_engine/extract.tcl > $(ENGINE_ECO)/extract.log 2>&1 && \
  grep "^extract:" $(ENGINE_ECO)/extract.log && \
  sed -i "s/^\*DATE .*/*DATE \"\"/" $(ENGINE_ECO)/6_final.spef && \
  flow/scripts/eco_choose.sh $(ENGINE_LOGS)/extract.log $(ENGINE_ECO)/extract.log $(ENGINE_FINAL) $(ENGINE_ECO); } || \
  flow/scripts/eco_keep.sh $(ENGINE_FINAL) $(ENGINE_ECO); }

ENGINE_ECO_COPY_COMMAND = mkdir -p $(ENGINE_ECO) && \
  for suffix in odb def v spef; do cp $(ENGINE_FINAL)/6_final.$$suffix $(ENGINE_ECO)/ || exit 1; done
ENGINE_ECO_COMMAND = $(if $(filter 1,$(ENGINE_FIRST_ECO)),$(ENGINE_ECO_REPAIR_COMMAND),$(ENGINE_ECO_COPY_COMMAND))

# Closing ECO rounds on the database in eco/
# eco_final.tcl swaps threshold flavours on the paths under the setup margin
# (no wire moves), repairs slew and what setup is left, regroups clock pins
# that hang far off their leaf, and repairs hold. A fresh session routes the
# patch, it is extracted, and a patch that is worse than the database it
# started from is discarded for it. It times in the sign-off's functional
# mode. eco_final.sh runs the round again on its own result while the
# extraction reads setup under 3 ps, hold under 3 ps or a pin over its slew
# or capacitance limit at SS or FF, at most ENGINE_ECO_ROUNDS rounds
# (flow/scripts/eco_verdict.sh). Then, while a miss remains, it swaps
# threshold flavours, which move no wire (eco_swap.tcl), buffers the nets
# whose pins are still over their slew limit and routes that patch
# (eco_slew.tcl), and swaps again. Two rounds are the default: on run
# release-7's routed engine the second round's patch stood and took setup at
# SS from -20.0 to -10.4 ps and the pins over their slew limit from 53 to 7
# (run release-7, second closing round).
ENGINE_ECO_ROUNDS ?= 2
ENGINE_ECO_FINAL_INPUTS = $(ENGINE_ECO)/6_final.odb $(ENGINE_ECO)/6_final.spef $(ENGINE_FUNC_SDC) flow/scripts/corners.tcl \
  flow/scripts/eco_nets.tcl flow/scripts/eco_footprint.tcl flow/scripts/eco_closing.tcl flow/scripts/slow_drivers.tcl flow/rdoq_engine/eco_final.tcl \
  flow/rdoq_engine/eco_final.sh flow/rdoq_engine/eco_swap.tcl flow/rdoq_engine/eco_slew.tcl flow/scripts/eco_slew_choose.sh \
  flow/scripts/eco_route.tcl flow/scripts/route_markers.tcl flow/scripts/eco_route.sh flow/scripts/eco_verdict.sh \
  flow/scripts/eco_unblock.tcl flow/scripts/eco_choose.sh flow/scripts/eco_keep.sh flow/rdoq_engine/extract.tcl
ENGINE_ECO_FINAL_COMMAND = PREVIOUS_DIR=$(ENGINE_ECO) ECO_DIR=$(ENGINE_ECO_FINAL) REPORT_DIR=$(ENGINE_REPORTS)/eco_final \
  SDC_FILE=$(ENGINE_FUNC_SDC) ECO_ROUNDS=$(ENGINE_ECO_ROUNDS) SETUP_MARGIN_PS=3 HOLD_MARGIN_PS=3 \
  flow/rdoq_engine/eco_final.sh $(ENGINE_OPENROAD)

# Touch-up ECO rounds on the closing stage's result
# While its extraction reads a miss, eco_touch.tcl upsizes the drivers of
# the nets over their slew limit and the cells of the paths under the setup
# margin (hold buffers only where hold falls under 6 ps), a fresh session
# routes the patch, and the patch stands when it is better by one figure and
# worse by none (flow/scripts/eco_touch_choose.sh). At most ENGINE_TOUCH_ROUNDS rounds.
ENGINE_TOUCH_ROUNDS ?= 2
ENGINE_ECO_TOUCH_INPUTS = $(ENGINE_ECO_FINAL)/6_final.odb $(ENGINE_ECO_FINAL)/6_final.spef $(ENGINE_ECO_FINAL)/extract.log \
  $(ENGINE_FUNC_SDC) flow/scripts/corners.tcl flow/scripts/eco_nets.tcl flow/scripts/eco_footprint.tcl \
  flow/scripts/slow_drivers.tcl flow/scripts/eco_guides.tcl flow/rdoq_engine/eco_touch.tcl flow/rdoq_engine/eco_touch.sh \
  flow/scripts/eco_touch_choose.sh flow/scripts/eco_route.tcl flow/scripts/route_markers.tcl flow/scripts/eco_route.sh \
  flow/scripts/eco_verdict.sh flow/scripts/eco_unblock.tcl flow/rdoq_engine/extract.tcl
ENGINE_ECO_TOUCH_COMMAND = PREVIOUS_DIR=$(ENGINE_ECO_FINAL) ECO_DIR=$(ENGINE_ECO_TOUCH) REPORT_DIR=$(ENGINE_REPORTS)/eco_touch \
  SDC_FILE=$(ENGINE_FUNC_SDC) TOUCH_ROUNDS=$(ENGINE_TOUCH_ROUNDS) SETUP_MARGIN_PS=3 HOLD_MARGIN_PS=3 \
  flow/rdoq_engine/eco_touch.sh $(ENGINE_OPENROAD)

# Supply drop ECO on the touch-up stage's result, by itself
# eco_ir.tcl moves the clock cells that stand on rail ends fed from one side
# (flow/scripts/rail_ends.tcl) to the fed side of their row's outermost
# strap pair; the patch is routed in a fresh session and extracted, and
# touch-up rounds run on it where its extraction reads a miss. Nothing reads
# its result yet.
ENGINE_ECO_IR_INPUTS = $(ENGINE_ECO_TOUCH)/6_final.odb $(ENGINE_ECO_TOUCH)/6_final.spef $(ENGINE_ECO_TOUCH)/extract.log \
  $(ENGINE_ECO_TOUCH_INPUTS) flow/scripts/rail_ends.tcl flow/rdoq_engine/eco_ir.tcl flow/rdoq_engine/eco_ir.sh
ENGINE_ECO_IR_COMMAND = PREVIOUS_DIR=$(ENGINE_ECO_TOUCH) ECO_DIR=$(ENGINE_ECO_IR) REPORT_DIR=$(ENGINE_REPORTS)/eco_ir \
  SDC_FILE=$(ENGINE_FUNC_SDC) TOUCH_ROUNDS=$(ENGINE_TOUCH_ROUNDS) SETUP_MARGIN_PS=3 HOLD_MARGIN_PS=3 \
  flow/rdoq_engine/eco_ir.sh $(ENGINE_OPENROAD)

# Stream the signed DEF with the kit's cells
# The .lyt names its LEFs relative to the DEF's folder, as ORFS writes it, so
# it is made there. The fakerams have no layout and stay empty.
ENGINE_GDS_INPUTS = $(ENGINE_SIGNED_DIR)/6_final.def
ENGINE_GDS_COMMAND = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(ENGINE_ASAP7)/KLayout/asap7.lyt --output $(ENGINE_SIGNED_DIR)/klayout.lyt \
  --lef-files $(ENGINE_ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(ENGINE_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ENGINE_ASAP7)/lef/fakeram_256x64.lef $(ENGINE_ASAP7)/lef/fakeram_256x128.lef \
  --reference-dir $(ENGINE_SIGNED_DIR) && \
  GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=rdoq_engine \
  -rd in_def=$(ENGINE_SIGNED_DIR)/6_final.def \
  -rd in_files="$(foreach vt,R L SL,$(ENGINE_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
  -rd seal_file="" -rd out_file=$(ENGINE_SIGNED_DIR)/6_final.gds \
  -rd tech_file=$(ENGINE_SIGNED_DIR)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py

# Write each timing view in a session with its corner alone
ENGINE_VIEWS_INPUTS = $(ENGINE_SIGNED) $(ENGINE_SIGNED_DIR)/6_final.spef flow/scripts/load.tcl \
  flow/rdoq_engine/views.tcl flow/rdoq_engine/views.sdc
ENGINE_VIEWS_COMMAND = for corner in SS FF TT; do abstract=; \
  [ $$corner = SS ] && abstract=$(ENGINE_VIEWS)/rdoq_engine.lef; \
  CORNER_TAG=$$corner INPUT=$(ENGINE_SIGNED) SPEF_FILE=$(ENGINE_SIGNED_DIR)/6_final.spef \
  VIEWS_SDC=flow/rdoq_engine/views.sdc VIEWS_DIR=$(ENGINE_VIEWS) ABSTRACT=$$abstract \
  $(ENGINE_OPENROAD) flow/rdoq_engine/views.tcl || exit 1; done

.PHONY: rdoq_engine-stitch rdoq_engine-cts rdoq_engine-route rdoq_engine-extract rdoq_engine-eco rdoq_engine-eco-final \
  rdoq_engine-eco-touch rdoq_engine-eco-ir rdoq_engine-gds \
  rdoq_engine-views rdoq_engine-image \
  rdoq_engine-signoff

# Scan chains by location
rdoq_engine-stitch: rdoq_engine-place
	$(call engine_stage,stitch,$(ENGINE_STITCH_INPUTS),$(ENGINE_PNR)/3_1_stitch.odb,$(ENGINE_STITCH_COMMAND))

# Clock tree and timing repair at SS and FF
rdoq_engine-cts: rdoq_engine-stitch
	$(call engine_stage,cts,$(ENGINE_CTS_INPUTS),$(ENGINE_PNR)/4_cts.odb,$(ENGINE_CTS_COMMAND))

# Global and detailed routing, fill
rdoq_engine-route: rdoq_engine-cts
	$(call engine_stage,route,$(ENGINE_ROUTE_INPUTS),$(ENGINE_ROUTED),$(ENGINE_ROUTE_COMMAND))

# Extraction and routed timing
rdoq_engine-extract: rdoq_engine-route
	$(call engine_stage,extract,$(ENGINE_EXTRACT_INPUTS),$(ENGINE_FINAL)/6_final.spef,$(ENGINE_EXTRACT_COMMAND))

# Timing ECO
rdoq_engine-eco: rdoq_engine-extract
	$(call engine_stage,eco,$(ENGINE_ECO_INPUTS),$(ENGINE_ECO)/6_final.odb,$(ENGINE_ECO_COMMAND))

# Closing ECO round
rdoq_engine-eco-final: rdoq_engine-eco
	$(call engine_stage,eco_final,$(ENGINE_ECO_FINAL_INPUTS),$(ENGINE_ECO_FINAL)/6_final.odb,$(ENGINE_ECO_FINAL_COMMAND))

# Touch-up ECO
rdoq_engine-eco-touch: rdoq_engine-eco-final
	$(call engine_stage,eco_touch,$(ENGINE_ECO_TOUCH_INPUTS),$(ENGINE_ECO_TOUCH)/6_final.odb,$(ENGINE_ECO_TOUCH_COMMAND))

rdoq_engine-eco-ir: rdoq_engine-eco-touch
	$(call engine_stage,eco_ir,$(ENGINE_ECO_IR_INPUTS),$(ENGINE_ECO_IR)/6_final.odb,$(ENGINE_ECO_IR_COMMAND))

# GDS
rdoq_engine-gds: rdoq_engine-eco-touch
	$(call engine_stage,gds,$(ENGINE_GDS_INPUTS),$(ENGINE_SIGNED_DIR)/6_final.gds,$(ENGINE_GDS_COMMAND))

# Abstract and Liberty views for the top
rdoq_engine-views: rdoq_engine-eco-touch
	$(call engine_stage,views,$(ENGINE_VIEWS_INPUTS),$(ENGINE_VIEWS)/rdoq_engine_tt.lib,$(ENGINE_VIEWS_COMMAND))

# Sign-off of the partition
rdoq_engine-signoff: rdoq_engine-gds rdoq_engine-views
	signoff run signoff/rdoq_engine.toml -j 8 --out build/signoff/rdoq_engine

# Routed layout picture
ENGINE_ROUTE_PICTURE := $(ENGINE_REPORTS)/rdoq_engine_route.png
rdoq_engine-image: rdoq_engine-eco-touch
	$(call engine_stage,image,$(ENGINE_SIGNED) flow/rdoq_engine/image.tcl,$(ENGINE_ROUTE_PICTURE),INPUT=$(ENGINE_SIGNED) OUTPUT=$(ENGINE_ROUTE_PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/rdoq_engine/image.tcl)

# Cells, area, SLVT share and hold buffers of the latest database
ENGINE_LATEST = $(firstword $(wildcard $(ENGINE_SIGNED) $(ENGINE_ROUTED) $(ENGINE_PNR)/4_cts.odb $(ENGINE_PNR)/3_place.odb))
.PHONY: rdoq_engine-figures
rdoq_engine-figures:
	INPUT=$(ENGINE_LATEST) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/rdoq_engine/figures.tcl | grep '^figures:'
