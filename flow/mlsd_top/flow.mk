# mlsd_top flow from RTL to placement, run from the project root.
# Each stage reruns only when the content of its inputs changed.

TOP_BUILD ?= build/flow_top
TOP_FLOW := flow/mlsd_top
TOP_TILE_BUILD ?= build/flow_tile
TILE_VIEWS ?= $(TOP_TILE_BUILD)/views
TOP_RTL ?= rtl/mlsd_pkg.sv $(sort $(filter-out rtl/mlsd_tile% rtl/mlsd_pkg.sv,$(wildcard rtl/mlsd_*.sv)))
TOP_SDC := $(TOP_FLOW)/mlsd_top.flow.sdc constraints/mlsd_top.func.sdc constraints/mlsd_top.shift.sdc
TOP_STAGE := flow/common/run_stage.sh
TOP_OPENROAD = env TILE_VIEWS=$(TILE_VIEWS) openroad -no_init -no_splash -threads 4 -exit \
  -log $(TOP_BUILD)/logs/$(1).log $(TOP_FLOW)/$(1).tcl
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
  NUM_CORES=4 TILE_VIEWS=$(abspath $(TILE_VIEWS)) VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL))"
TOP_SYNTH_RESULTS := $(TOP_BUILD)/orfs/results/asap7/mlsd_top/base

# The tile's views come from its final database, or from the placed one until the tile is routed;
# figures from a placed tile are estimates.
TILE_LATEST = $(lastword $(wildcard $(addprefix $(TOP_TILE_BUILD)/,place.odb final.odb)))
TILE_VIEW_FILES := $(TILE_VIEWS)/mlsd_tile_ss.lib $(TILE_VIEWS)/mlsd_tile_tt.lib \
  $(TILE_VIEWS)/mlsd_tile_ff.lib

.PHONY: tile-views top-synth top-floorplan top-pins top-pdn top-place top-checks

# One openroad session per corner, so that no view takes another corner's clock-to-output.
tile-views:
	@mkdir -p $(TILE_VIEWS)
	@test -n "$(TILE_LATEST)" || { echo "tile-views: no tile database in $(TOP_TILE_BUILD)"; exit 1; }
	for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  $(TOP_STAGE) $(TILE_VIEWS)/mlsd_tile_$$lower.stamp $(TILE_VIEWS)/mlsd_tile_$$lower.lib \
	    flow/mlsd_tile/abstract.tcl constraints/mlsd_tile.func.sdc $(TILE_LATEST) -- \
	    env VIEW_CORNER=$$corner VIEW_DB=$(TILE_LATEST) TILE_FLOW_DIR=$(TOP_TILE_BUILD) openroad -no_init -no_splash -threads 4 \
	      -exit -log $(TILE_VIEWS)/abstract_$$lower.log flow/mlsd_tile/abstract.tcl || exit 1; \
	done

top-synth: tile-views
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_STAGE) $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/synth.odb \
	  $(TOP_FLOW)/config.mk $(TOP_RTL) $(TOP_SDC) $(TILE_VIEWS)/mlsd_tile.lef $(TILE_VIEW_FILES) -- \
	  sh -c '$(TOP_ORFS) clean_synth >/dev/null && $(TOP_ORFS) synth \
	    && cp $(TOP_SYNTH_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v \
	    && cp $(TOP_SYNTH_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb'

top-floorplan: top-synth
	$(TOP_STAGE) $(TOP_BUILD)/floorplan.stamp $(TOP_BUILD)/floorplan.odb \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_BUILD)/synth.odb -- $(call TOP_OPENROAD,floorplan)

top-pins: top-floorplan
	$(TOP_STAGE) $(TOP_BUILD)/pins.stamp $(TOP_BUILD)/pins.odb \
	  $(TOP_FLOW)/pins.tcl $(TOP_BUILD)/floorplan.odb -- $(call TOP_OPENROAD,pins)

top-pdn: top-pins
	$(TOP_STAGE) $(TOP_BUILD)/pdn.stamp $(TOP_BUILD)/pdn.odb \
	  $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/pins.odb -- $(call TOP_OPENROAD,pdn)

top-place: top-pdn
	$(TOP_STAGE) $(TOP_BUILD)/place.stamp $(TOP_BUILD)/place.odb \
	  $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_FLOW)/pictures.py \
	  $(TOP_BUILD)/pdn.odb $(TOP_SDC) \
	  $(TILE_VIEWS)/mlsd_tile_ss.lib -- $(call TOP_OPENROAD,place)

top-checks: top-place
	openroad -no_init -no_splash -threads 4 -exit scripts/check_top_floorplan.tcl
	openroad -no_init -no_splash -threads 4 -exit scripts/check_top_scan.tcl

.PHONY: top-cts top-grt top-route top-eco top-final top-gds

top-cts: top-place
	$(TOP_STAGE) $(TOP_BUILD)/cts.stamp $(TOP_BUILD)/cts.odb \
	  $(TOP_FLOW)/cts.tcl flow/common/asap7_libraries.tcl $(TOP_BUILD)/place.odb $(TOP_SDC) \
	  $(TOP_FLOW)/corners.tcl $(TILE_VIEW_FILES) -- $(call TOP_OPENROAD,cts)

top-grt: top-cts
	$(TOP_STAGE) $(TOP_BUILD)/grt.stamp $(TOP_BUILD)/grt.odb \
	  $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/corners.tcl flow/common/asap7_libraries.tcl $(TOP_BUILD)/cts.odb \
	  $(TOP_SDC) $(TILE_VIEW_FILES) -- $(call TOP_OPENROAD,grt)

# detailed route, antennas and fill, on 8 threads
top-route: top-grt
	$(TOP_STAGE) $(TOP_BUILD)/route.stamp $(TOP_BUILD)/route.odb \
	  $(TOP_FLOW)/droute.tcl $(TOP_FLOW)/corners.tcl $(TOP_BUILD)/grt.odb $(TOP_SDC) $(TILE_VIEW_FILES) -- \
	  $(subst -threads 4,-threads 8,$(call TOP_OPENROAD,droute))

# the ECO stage on the routed database: extraction and the threshold-voltage swaps, then
# the final database with the swaps applied, its netlist and reports
top-eco: top-route
	$(TOP_STAGE) $(TOP_BUILD)/eco.stamp $(TOP_BUILD)/eco_swaps.txt \
	  $(TOP_FLOW)/eco.tcl flow/common/eco_swaps.tcl $(TOP_FLOW)/corners.tcl $(TOP_BUILD)/route.odb $(TOP_SDC) $(TILE_VIEW_FILES) -- \
	  $(subst -threads 4,-threads 8,$(call TOP_OPENROAD,eco))

top-final: top-eco
	$(TOP_STAGE) $(TOP_BUILD)/final.stamp $(TOP_BUILD)/final.odb \
	  $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/corners.tcl $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco_swaps.txt \
	  $(TOP_BUILD)/route.spef $(TOP_SDC) $(TILE_VIEW_FILES) -- \
	  env QT_QPA_PLATFORM=offscreen $(call TOP_OPENROAD,finish)

# the tile's GDS is merged into the top's
top-gds: top-final tile-gds
	$(TOP_STAGE) $(TOP_BUILD)/gds.stamp $(TOP_BUILD)/final.gds \
	  flow/common/gds.sh $(TOP_BUILD)/final.def $(TILE_VIEWS)/mlsd_tile.lef $(TOP_TILE_BUILD)/final.gds -- \
	  flow/common/gds.sh $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds mlsd_top \
	    $(TILE_VIEWS)/mlsd_tile.lef $(TOP_TILE_BUILD)/final.gds
