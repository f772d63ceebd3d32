# tobol_rdoq top-level flow

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD := build/tobol_rdoq
TOP_ORFS_WORK := $(TOP_BUILD)/orfs
TOP_YOSYS_NETLIST := $(TOP_ORFS_WORK)/results/asap7/tobol_rdoq/base/1_2_yosys.v
TOP_YOSYS_STAT := $(TOP_ORFS_WORK)/reports/asap7/tobol_rdoq/base/synth_stat.txt
TOP_NETLIST := $(TOP_BUILD)/results/1_synth.v
TOP_VIEWS := $(TOP_BUILD)/engine_views
TOP_PNR := $(TOP_BUILD)/pnr
TOP_REPORTS := $(TOP_BUILD)/reports/pnr
TOP_LOGS := $(TOP_BUILD)/logs/pnr
TOP_STAMPS := $(TOP_BUILD)/stamps
TOBOL_RDOQ_PLACED := $(TOP_PNR)/3_place.odb
TOBOL_RDOQ_EARLY := $(TOP_NETLIST)

TOP_RTL = $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(wildcard rtl/common/*.sv)) \
          $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC := flow/constraints/tobol_rdoq_func.sdc
TOP_SHIFT_SDC := flow/constraints/tobol_rdoq_shift.sdc
TOP_FLOW_SDC := flow/constraints/tobol_rdoq_flow.sdc
TOP_VIEW_FILES := $(TOP_VIEWS)/rdoq_engine.lef $(TOP_VIEWS)/rdoq_engine_ss.lib \
                  $(TOP_VIEWS)/rdoq_engine_ff.lib $(TOP_VIEWS)/rdoq_engine_tt.lib

# Engine source for its views
# The routed engine's own views are preferred and copied as they are. Until
# they exist, views are written from the placed engine, then its floorplan
# with the grid, then its netlist laid out at the planned size. The choice is
# made when the stage runs, after the engine's own stages.
TOP_ENGINE_ROUTED_VIEWS := build/rdoq_engine/views
TOP_ENGINE_CANDIDATES := $(TOP_ENGINE_ROUTED_VIEWS)/rdoq_engine_tt.lib \
                         build/rdoq_engine/pnr/3_place.odb build/rdoq_engine/pnr/2_3_pdn.odb \
                         build/rdoq_engine/results/asap7/rdoq_engine/base/1_2_yosys.v
TOP_ENGINE_SOURCE = $$(for f in $(TOP_ENGINE_CANDIDATES); do [ -f $$f ] && { echo $$f; break; }; done)

# Synthesis settings for ORFS
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
TOP_ORFS = env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/tobol_rdoq/config.mk) \
  WORK_HOME=$(abspath $(TOP_ORFS_WORK)) \
  ENGINE_VIEWS=$(abspath $(TOP_VIEWS)) \
  NUM_CORES=8 \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

# Settings of the own stages
TOP_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts MACROS=fakeregfile_128x64 \
  ENGINE_LEF=$(TOP_VIEWS)/rdoq_engine.lef ENGINE_LIB=$(TOP_VIEWS)/rdoq_engine_ss.lib \
  ROUTING_LAYERS=M2-M7 CLOCK_ROUTING_LAYERS=M4-M7 \
  openroad -no_init -no_splash -threads 8 -exit
TOP_VIEW_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts \
  MACROS="fakeram_256x64 fakeram_256x128" VIEW_DIR=$(TOP_VIEWS) \
  VIEW_SDC=flow/tobol_rdoq/engine_views.sdc ENGINE_SIZE=$(TOP_ENGINE_SIZE) \
  openroad -no_init -no_splash -threads 8 -exit

TOP_ENGINE_SIZE ?=
TOP_PLACE_DENSITY := 0.55

# Run a stage only when its inputs or command changed
# $(1) stage, $(2) input files, $(3) output, $(4) command. The stamp holds a
# sha256 of the inputs' contents and the command, never a file date.
define top_stage
	@mkdir -p $(TOP_STAMPS) $(TOP_LOGS) $(TOP_PNR)
	@hash=$$( { sha256sum $(2); echo '$(4)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(3) ] && [ "$$(cat $(TOP_STAMPS)/$(1).sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "tobol_rdoq $(1): inputs unchanged, keeping $(3)"; \
	else \
	  echo "tobol_rdoq $(1): running, log in $(TOP_LOGS)/$(1).log"; \
	  rm -f $(TOP_STAMPS)/$(1).sha256; \
	  if ( $(4) ) > $(TOP_LOGS)/$(1).log 2>&1 && [ -f $(3) ]; then \
	    echo "$$hash" > $(TOP_STAMPS)/$(1).sha256; \
	    echo "tobol_rdoq $(1): done"; \
	  else \
	    tail -n 30 $(TOP_LOGS)/$(1).log; \
	    echo "tobol_rdoq $(1): failed"; \
	    exit 1; \
	  fi; \
	fi
endef

# Stage inputs and commands
# One openroad session a corner, because with several corners loaded every
# view gets the slow clock-to-output.
TOP_VIEWS_INPUTS = $(TOP_ENGINE_SOURCE) $(wildcard $(TOP_ENGINE_ROUTED_VIEWS)/rdoq_engine*) flow/scripts/load.tcl flow/tobol_rdoq/engine_views.tcl \
  flow/tobol_rdoq/engine_views.sdc
TOP_VIEWS_COMMAND = source=$(TOP_ENGINE_SOURCE); \
  case $$source in \
    *.lib) mkdir -p $(TOP_VIEWS) && \
      for view in rdoq_engine.lef rdoq_engine_ss.lib rdoq_engine_ff.lib rdoq_engine_tt.lib; do \
        cp $(TOP_ENGINE_ROUTED_VIEWS)/$$view $(TOP_VIEWS)/$$view || exit 1; done; \
      echo "views: copied the views of the routed engine"; exit 0;; \
    *.odb) export ENGINE_DB=$$source;; \
    *) export ENGINE_NETLIST=$$source;; \
  esac; \
  for corner in SS FF TT; do CORNER_TAG=$$corner $(TOP_VIEW_OPENROAD) flow/tobol_rdoq/engine_views.tcl || exit 1; done

TOP_SYNTH_INPUTS = $(TOP_RTL) flow/tobol_rdoq/config.mk $(TOP_FUNC_SDC) $(TOP_VIEW_FILES)
TOP_SYNTH_COMMAND = $(TOP_ORFS) clean_synth $(abspath $(TOP_YOSYS_NETLIST)) && \
  mkdir -p $(dir $(TOP_NETLIST)) && cp $(TOP_YOSYS_NETLIST) $(TOP_NETLIST)

TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_VIEW_FILES) flow/scripts/load.tcl \
  flow/tobol_rdoq/floorplan.tcl
# The die from the plan (Floorplan)
TOP_DIE_WIDTH := 475.200
TOP_DIE_HEIGHT := 356.400
TOP_FLOORPLAN_COMMAND = NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_FUNC_SDC) \
  DIE_WIDTH=$(TOP_DIE_WIDTH) DIE_HEIGHT=$(TOP_DIE_HEIGHT) OUTPUT=$(TOP_PNR)/2_1_floorplan.odb $(TOP_OPENROAD) flow/tobol_rdoq/floorplan.tcl

# The synchronizers' first stages and the reset synchronizers stay plain flops.
TOP_SCAN_INPUTS = $(TOP_PNR)/2_1_floorplan.odb flow/scripts/load.tcl flow/scripts/scan_replace.tcl
TOP_SCAN_COMMAND = INPUT=$(TOP_PNR)/2_1_floorplan.odb OUTPUT=$(TOP_PNR)/2_2_scan.odb \
  SCAN_ENABLE=scan_en SCAN_EXCLUDE="*_sync.first_stage* u_core_reset_sync.* u_apb_reset_sync.*" \
  $(TOP_OPENROAD) flow/scripts/scan_replace.tcl

TOP_PDN_INPUTS = $(TOP_PNR)/2_2_scan.odb flow/scripts/load.tcl flow/tobol_rdoq/pdn.tcl
TOP_PDN_COMMAND = INPUT=$(TOP_PNR)/2_2_scan.odb OUTPUT=$(TOP_PNR)/2_3_pdn.odb \
  $(TOP_OPENROAD) flow/tobol_rdoq/pdn.tcl

TOP_PLACE_INPUTS = $(TOP_PNR)/2_3_pdn.odb $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) flow/scripts/load.tcl \
  flow/tobol_rdoq/place.tcl
TOP_PLACE_COMMAND = INPUT=$(TOP_PNR)/2_3_pdn.odb OUTPUT=$(TOP_PNR)/3_place.odb \
  SDC_FILE=$(TOP_FLOW_SDC) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  $(TOP_OPENROAD) flow/tobol_rdoq/place.tcl

TOP_PICTURE := $(TOP_REPORTS)/tobol_rdoq_place.png
TOP_REPORT_INPUTS = $(TOP_PNR)/3_place.odb $(TOP_FUNC_SDC) $(TOP_VIEW_FILES) flow/scripts/load.tcl \
  flow/tobol_rdoq/report.tcl flow/tobol_rdoq/image.tcl
TOP_REPORT_COMMAND = INPUT=$(TOP_PNR)/3_place.odb REPORT_SDC=$(TOP_FUNC_SDC) \
  REPORT_DIR=$(TOP_REPORTS) $(TOP_OPENROAD) flow/tobol_rdoq/report.tcl && \
  INPUT=$(TOP_PNR)/3_place.odb OUTPUT=$(TOP_PICTURE) QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 8 -exit flow/tobol_rdoq/image.tcl

.PHONY: tobol_rdoq-views tobol_rdoq-synth tobol_rdoq-floorplan tobol_rdoq-place tobol_rdoq-report

# Engine abstract and Liberty, one session a corner
tobol_rdoq-views:
	$(call top_stage,views,$(TOP_VIEWS_INPUTS),$(TOP_VIEWS)/rdoq_engine_tt.lib,$(TOP_VIEWS_COMMAND))

# Synthesis with the engines as black boxes, and the top's own cell count
tobol_rdoq-synth: tobol_rdoq-views
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_NETLIST),$(TOP_SYNTH_COMMAND))
	@awk '/=== tobol_rdoq ===/ {top = 1} top && / cells$$/ {cells = $$1} \
	  top && /fakeregfile_128x64|rdoq_engine/ && $$1 ~ /^[0-9]+$$/ {macros += $$1} \
	  END {print "tobol_rdoq synth: " cells - macros " own cells, " macros " macros"}' $(TOP_YOSYS_STAT)

# Floorplan, scan flops and power grid
tobol_rdoq-floorplan: tobol_rdoq-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_PNR)/2_1_floorplan.odb,$(TOP_FLOORPLAN_COMMAND))
	$(call top_stage,scan,$(TOP_SCAN_INPUTS),$(TOP_PNR)/2_2_scan.odb,$(TOP_SCAN_COMMAND))
	$(call top_stage,pdn,$(TOP_PDN_INPUTS),$(TOP_PNR)/2_3_pdn.odb,$(TOP_PDN_COMMAND))

# Placement
tobol_rdoq-place: tobol_rdoq-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_PNR)/3_place.odb,$(TOP_PLACE_COMMAND))

# Reports and layout picture at SS in the functional mode
tobol_rdoq-report: tobol_rdoq-place
	$(call top_stage,report,$(TOP_REPORT_INPUTS),$(TOP_PICTURE),$(TOP_REPORT_COMMAND))

# Scan chains, clock tree, routing and layout
TOP_FINAL := $(TOP_BUILD)/final
TOP_SCAN_DIR := $(TOP_BUILD)/scan
TOP_ROUTED := $(TOP_FINAL)/6_final.odb
TOP_ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_ENGINE_GDS := build/rdoq_engine/eco_touch/6_final.gds
TOP_ENGINE_CHAINS := build/rdoq_engine/scan/chains.txt
# The engine's tree report gives its latency while its view has no tree.
TOP_ENGINE_CTS_LOG := build/rdoq_engine/logs/pnr/cts.log
TOP_CORNER_OPENROAD = env FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts MACROS=fakeregfile_128x64 \
  ENGINE_LEF=$(TOP_VIEWS)/rdoq_engine.lef ENGINE_VIEWS=$(TOP_VIEWS) VIEW_COPIES=$(TOP_BUILD)/engine_views_cts \
  ENGINE_CTS_LOG=$(TOP_ENGINE_CTS_LOG) \
  ROUTING_LAYERS=M2-M7 CLOCK_ROUTING_LAYERS=M4-M7 \
  openroad -no_init -no_splash -threads 8 -exit

TOP_STITCH_INPUTS = $(TOP_PNR)/3_place.odb $(TOP_FLOW_SDC) flow/scripts/load.tcl flow/tobol_rdoq/scan_stitch.tcl
TOP_STITCH_COMMAND = INPUT=$(TOP_PNR)/3_place.odb OUTPUT=$(TOP_PNR)/3_1_stitch.odb SDC_FILE=$(TOP_FLOW_SDC) \
  CHAIN_FILE=$(TOP_SCAN_DIR)/chains.txt CHAIN_LIST=$(TOP_SCAN_DIR)/chain_list.txt \
  ENGINE_CHAINS=$(TOP_ENGINE_CHAINS) $(TOP_OPENROAD) flow/tobol_rdoq/scan_stitch.tcl

TOP_CTS_INPUTS = $(TOP_PNR)/3_1_stitch.odb $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) flow/scripts/corners.tcl \
  flow/tobol_rdoq/engine_libs.tcl flow/tobol_rdoq/htree.tcl
TOP_CTS_COMMAND = INPUT=$(TOP_PNR)/3_1_stitch.odb OUTPUT=$(TOP_PNR)/4_cts.odb SDC_FILE=$(TOP_FLOW_SDC) \
  REPORT_DIR=$(TOP_REPORTS) $(TOP_CORNER_OPENROAD) flow/tobol_rdoq/htree.tcl

TOP_ROUTE_INPUTS = $(TOP_PNR)/4_cts.odb $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) flow/scripts/corners.tcl \
  flow/tobol_rdoq/engine_libs.tcl flow/scripts/eco_nets.tcl flow/tobol_rdoq/route.tcl
TOP_ROUTE_COMMAND = INPUT=$(TOP_PNR)/4_cts.odb FINAL_DIR=$(TOP_FINAL) REPORT_DIR=$(TOP_REPORTS) \
  SDC_FILE=$(TOP_FLOW_SDC) PASS_LAYERS=M6-M7 $(TOP_CORNER_OPENROAD) flow/tobol_rdoq/route.tcl

# Timing ECO rounds on the routed top, on its extracted wires
# The repair session writes a legalized database with the changed nets'
# wires dropped, a fresh session routes the patch and fills, and another
# extracts it. eco.sh runs a further round on that extraction while it reads
# setup under 3 ps, hold under 3 ps or a pin over its slew or capacitance
# limit at SS or FF, at most three rounds (flow/scripts/eco_verdict.sh).
TOP_ECO_DIR := $(TOP_BUILD)/eco
TOP_SIGNED := $(TOP_ECO_DIR)/6_final.odb
TOP_ECO_INPUTS = $(TOP_ROUTED) $(TOP_FINAL)/6_final.spef $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) flow/scripts/corners.tcl \
  flow/tobol_rdoq/engine_libs.tcl flow/scripts/eco_nets.tcl flow/scripts/slow_drivers.tcl flow/tobol_rdoq/eco.tcl \
  flow/tobol_rdoq/eco.sh flow/tobol_rdoq/extract.tcl flow/scripts/eco_route.tcl flow/scripts/route_markers.tcl flow/scripts/eco_route.sh \
  flow/scripts/eco_unblock.tcl flow/scripts/eco_choose.sh flow/scripts/eco_keep.sh flow/scripts/eco_verdict.sh
TOP_ECO_COMMAND = INPUT_DIR=$(TOP_FINAL) ECO_DIR=$(TOP_ECO_DIR) REPORT_DIR=$(TOP_REPORTS) SDC_FILE=$(TOP_FLOW_SDC) \
  PASS_LAYERS=M6-M7 ECO_ROUNDS=3 SETUP_MARGIN_PS=3 HOLD_MARGIN_PS=3 flow/tobol_rdoq/eco.sh $(TOP_CORNER_OPENROAD)

# Unique names on the signed top
# insert_buffer gives a buffer and its net the same name, which the netlist
# that sign-off writes cannot hold. Only names change, so the GDS streamed
# from the ECO's DEF stands.
TOP_NAMED := $(TOP_FINAL)/6_1_names.odb
TOP_NAMES_INPUTS = $(TOP_SIGNED) flow/tobol_rdoq/names.tcl
TOP_NAMES_COMMAND = INPUT=$(TOP_SIGNED) OUTPUT=$(TOP_NAMED) openroad -no_init -no_splash -exit flow/tobol_rdoq/names.tcl

# Stream the ECO's DEF with the kit's cells and the engine's GDS
# The .lyt names its LEFs relative to the DEF's folder, as ORFS writes it, so
# it is made there. The fakeregfiles have no layout and stay empty. Without
# the engine's GDS the engines stay empty too, and the run says so.
TOP_GDS_INPUTS = $(TOP_ECO_DIR)/6_final.def $(wildcard $(TOP_ENGINE_GDS)) $(TOP_VIEWS)/rdoq_engine.lef
TOP_GDS_COMMAND = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(TOP_ASAP7)/KLayout/asap7.lyt --output $(TOP_ECO_DIR)/klayout.lyt \
  --lef-files $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(TOP_ASAP7)/lef/fakeregfile_128x64.lef $(abspath $(TOP_VIEWS)/rdoq_engine.lef) \
  --reference-dir $(TOP_ECO_DIR) && \
  allow="fake.*"; engine_gds=""; \
  if [ -f $(TOP_ENGINE_GDS) ]; then engine_gds=$(TOP_ENGINE_GDS); \
  else allow="fake.*|rdoq_engine"; echo "gds: no engine GDS at $(TOP_ENGINE_GDS), the engines stay empty"; fi; \
  GDS_ALLOW_EMPTY="$$allow" klayout -zz -rd design_name=tobol_rdoq \
  -rd in_def=$(TOP_ECO_DIR)/6_final.def \
  -rd in_files="$(foreach vt,R L SL,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $$engine_gds" \
  -rd seal_file="" -rd out_file=$(TOP_FINAL)/6_final.gds \
  -rd tech_file=$(TOP_ECO_DIR)/klayout.lyt -rd layer_map="" \
  -r $(FLOW_HOME)/util/def2stream.py

.PHONY: tobol_rdoq-stitch tobol_rdoq-cts tobol_rdoq-route tobol_rdoq-names tobol_rdoq-eco tobol_rdoq-gds tobol_rdoq-image \
  tobol_rdoq-signoff

# Top chains by location
tobol_rdoq-stitch: tobol_rdoq-place
	$(call top_stage,stitch,$(TOP_STITCH_INPUTS),$(TOP_PNR)/3_1_stitch.odb,$(TOP_STITCH_COMMAND))

# H-tree, register trees and timing repair at SS and FF
tobol_rdoq-cts: tobol_rdoq-stitch
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_PNR)/4_cts.odb,$(TOP_CTS_COMMAND))

# Global and detailed routing, fill
tobol_rdoq-route: tobol_rdoq-cts
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_ROUTED),$(TOP_ROUTE_COMMAND))

# Timing ECO
tobol_rdoq-eco: tobol_rdoq-route
	$(call top_stage,eco,$(TOP_ECO_INPUTS),$(TOP_SIGNED),$(TOP_ECO_COMMAND))

# Unique names
tobol_rdoq-names: tobol_rdoq-eco
	$(call top_stage,names,$(TOP_NAMES_INPUTS),$(TOP_NAMED),$(TOP_NAMES_COMMAND))

# GDS
tobol_rdoq-gds: tobol_rdoq-names
	$(call top_stage,gds,$(TOP_GDS_INPUTS),$(TOP_FINAL)/6_final.gds,$(TOP_GDS_COMMAND))

# The GDS stage alone, on the top's routed database as it stands, for an
# engine ECO that leaves the engine's abstract as it is. Every stage of the
# top reads the engine's timing views, so the chain above builds the top
# again from synthesis after any change of them; this target merges the new
# engine GDS into the routed top instead, and stops if the abstract that the
# top was built with differs from the engine's current one.
.PHONY: tobol_rdoq-gds-merge
tobol_rdoq-gds-merge:
	@cmp $(TOP_VIEWS)/rdoq_engine.lef $(ENGINE_VIEWS)/rdoq_engine.lef || \
	  { echo "tobol_rdoq gds-merge: the engine's abstract changed, build the top again"; exit 1; }
	$(call top_stage,gds,$(TOP_GDS_INPUTS),$(TOP_FINAL)/6_final.gds,$(TOP_GDS_COMMAND))

# Routed layout picture, reduced to 64 colours to stay small
TOP_ROUTE_PICTURE := $(TOP_REPORTS)/tobol_rdoq_route.png
tobol_rdoq-image: tobol_rdoq-names
	$(call top_stage,image,$(TOP_NAMED) flow/tobol_rdoq/route_image.tcl,$(TOP_ROUTE_PICTURE),INPUT=$(TOP_NAMED) OUTPUT=$(TOP_ROUTE_PICTURE) IMAGE_WIDTH=1400 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/tobol_rdoq/route_image.tcl && convert $(TOP_ROUTE_PICTURE) -colors 64 PNG8:$(TOP_ROUTE_PICTURE))
	cp $(TOP_ROUTE_PICTURE) runs/tobol_rdoq_route.png

# Sign-off of the top, once the engine's own run exists
tobol_rdoq-signoff: tobol_rdoq-gds
	signoff run signoff/tobol_rdoq.toml -j 8 --out build/signoff/tobol_rdoq

# Bump feed points of the sign-off configuration
# The list is generated from the grid of the pdn stage and replaces every line
# after [power], which is the configuration's last table.
TOP_BUMPS := $(TOP_BUILD)/bumps.toml
TOP_SIGNOFF_CONFIG := signoff/tobol_rdoq.toml
.PHONY: tobol_rdoq-bumps tobol_rdoq-ir-map
tobol_rdoq-bumps: tobol_rdoq-floorplan
	INPUT=$(TOP_PNR)/2_3_pdn.odb OUTPUT=$(TOP_BUMPS) openroad -no_init -no_splash -threads 1 -exit flow/tobol_rdoq/bumps.tcl
	awk '{print} /^\[power\]$$/ {exit}' $(TOP_SIGNOFF_CONFIG) > $(TOP_BUMPS).config
	grep -qx '\[power\]' $(TOP_BUMPS).config
	cat $(TOP_BUMPS) >> $(TOP_BUMPS).config
	mv $(TOP_BUMPS).config $(TOP_SIGNOFF_CONFIG)
	signoff validate $(TOP_SIGNOFF_CONFIG)

# Drop map by layer from a sign-off run's power report
# analyze_power_grid draws the map only. The drop that counts is the sign-off
# ir check's. Banks add power.macro_mw to their Liberty power, as that check
# does, and each engine counts with its own run's power.
TOP_IR_MAP_DB ?= $(TOP_NAMED)
TOP_SIGNOFF_OUT ?= build/signoff/tobol_rdoq
TOP_IR_MAP := $(TOP_REPORTS)/ir_map
TOP_ENGINE_MW = $$(python3 -c 'import json; print(json.load(open("build/signoff/rdoq_engine/report.json"))["figures"]["power_mw"])')
tobol_rdoq-ir-map:
	INPUT=$(TOP_IR_MAP_DB) SOURCES=$(TOP_SIGNOFF_CONFIG) POWER=$(TOP_SIGNOFF_OUT)/power/instances.tsv \
	  VOLTS=0.7 MACRO_MW="rdoq_engine $(TOP_ENGINE_MW) fakeregfile_128x64 5.0" OUTPUT=$(TOP_IR_MAP) \
	  LAYERS="M1 M5 M6 M7 M8 M9" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 8 -gui flow/tobol_rdoq/ir_map.tcl
	python3 tools/ir_map.py $(TOP_IR_MAP) runs/tobol_rdoq_ir.png --full-scale 10 \
	  --title "tobol_rdoq static drop by layer (analyze_power_grid)"
