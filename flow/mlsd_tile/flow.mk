# mlsd_tile flow from RTL to placement, run from the project root.
# Each stage reruns only when the content of its inputs changed.

TILE_BUILD ?= build/flow_tile
TILE_FLOW := flow/mlsd_tile
TILE_RTL ?= rtl/mlsd_pkg.sv $(sort $(wildcard rtl/mlsd_tile*.sv)) rtl/mlsd_clock_gate.sv rtl/mlsd_sync.sv
TILE_SDC := $(TILE_FLOW)/mlsd_tile.flow.sdc constraints/mlsd_tile.func.sdc constraints/mlsd_tile.shift.sdc
TILE_STAGE := flow/common/run_stage.sh
TILE_OPENROAD = env TILE_BUILD=$(TILE_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -exit -log $(TILE_BUILD)/logs/$(1).log $(TILE_FLOW)/$(1).tcl
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TILE_BUILD)/orfs \
  NUM_CORES=4 VERILOG_FILES="$(addprefix $(CURDIR)/,$(TILE_RTL))"
TILE_SYNTH_RESULTS := $(TILE_BUILD)/orfs/results/asap7/mlsd_tile/base

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-place tile-checks tile-ci

tile-synth:
	@mkdir -p $(TILE_BUILD)/logs
	$(TILE_STAGE) $(TILE_BUILD)/synth.stamp $(TILE_BUILD)/synth.v \
	  $(TILE_FLOW)/config.mk $(TILE_FLOW)/synth.tcl $(TILE_FLOW)/abc_map.script $(TILE_RTL) $(TILE_SDC) -- \
	  sh -c '$(TILE_ORFS) clean_synth >/dev/null && $(TILE_ORFS) synth && cp $(TILE_SYNTH_RESULTS)/1_2_yosys.v $(TILE_BUILD)/synth.v'

tile-floorplan: tile-synth
	$(TILE_STAGE) $(TILE_BUILD)/floorplan.stamp $(TILE_BUILD)/floorplan.odb \
	  $(TILE_FLOW)/floorplan.tcl flow/common/asap7_libraries.tcl flow/common/scan.tcl \
	  $(TILE_BUILD)/synth.v $(TILE_SDC) -- $(call TILE_OPENROAD,floorplan)

tile-pins: tile-floorplan
	$(TILE_STAGE) $(TILE_BUILD)/pins.stamp $(TILE_BUILD)/pins.odb \
	  $(TILE_FLOW)/pins.tcl $(TILE_BUILD)/floorplan.odb -- $(call TILE_OPENROAD,pins)

tile-pdn: tile-pins
	$(TILE_STAGE) $(TILE_BUILD)/pdn.stamp $(TILE_BUILD)/pdn.odb \
	  $(TILE_FLOW)/pdn.tcl $(TILE_BUILD)/pins.odb -- $(call TILE_OPENROAD,pdn)

tile-place: tile-pdn
	$(TILE_STAGE) $(TILE_BUILD)/place.stamp $(TILE_BUILD)/place.odb \
	  $(TILE_FLOW)/place.tcl $(TILE_FLOW)/slice_columns.tcl $(TILE_FLOW)/place_images.tcl flow/common/asap7_libraries.tcl \
	  flow/common/scan.tcl flow/common/spares.tcl $(TILE_BUILD)/pdn.odb $(TILE_SDC) -- $(call TILE_OPENROAD,place)

TILE_CHECK = env CHECK_DB=$(2) openroad -no_init -no_splash -threads 4 -exit scripts/check_$(1).tcl

tile-checks: tile-place
	$(call TILE_CHECK,utilization,$(TILE_BUILD)/floorplan.odb)
	$(call TILE_CHECK,slvt_share,$(TILE_BUILD)/place.odb)
	$(call TILE_CHECK,slice_columns,$(TILE_BUILD)/place.odb)
	$(call TILE_CHECK,floorplan_scan,$(TILE_BUILD)/place.odb)

tile-ci:
	TILE_BUILD=$(TILE_BUILD) scripts/ci_tile.sh

.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds

tile-cts: tile-place
	$(TILE_STAGE) $(TILE_BUILD)/cts.stamp $(TILE_BUILD)/cts.odb \
	  $(TILE_FLOW)/cts.tcl flow/common/asap7_libraries.tcl $(TILE_BUILD)/place.odb $(TILE_SDC) -- $(call TILE_OPENROAD,cts)

tile-grt: tile-cts
	$(TILE_STAGE) $(TILE_BUILD)/grt.stamp $(TILE_BUILD)/grt.odb \
	  $(TILE_FLOW)/grt.tcl flow/common/asap7_libraries.tcl $(TILE_BUILD)/cts.odb $(TILE_SDC) -- $(call TILE_OPENROAD,grt)

# detailed route, antennas and fill; the router runs on 8 threads, pinned so that runs repeat
tile-route: tile-grt
	$(TILE_STAGE) $(TILE_BUILD)/route.stamp $(TILE_BUILD)/route.odb \
	  $(TILE_FLOW)/droute.tcl flow/common/asap7_libraries.tcl $(TILE_BUILD)/grt.odb $(TILE_SDC) -- \
	  $(subst -threads 4,-threads 8,$(call TILE_OPENROAD,droute))

# the ECO stage on the routed database: extraction and the threshold-voltage swaps, then
# the final database with the swaps applied, its netlist and reports
tile-eco: tile-route
	$(TILE_STAGE) $(TILE_BUILD)/eco.stamp $(TILE_BUILD)/eco_swaps.txt \
	  $(TILE_FLOW)/eco.tcl flow/common/eco_swaps.tcl flow/common/asap7_libraries.tcl $(TILE_BUILD)/route.odb $(TILE_SDC) -- \
	  $(subst -threads 4,-threads 8,$(call TILE_OPENROAD,eco))

tile-final: tile-eco
	$(TILE_STAGE) $(TILE_BUILD)/final.stamp $(TILE_BUILD)/final.odb \
	  $(TILE_FLOW)/finish.tcl flow/common/asap7_libraries.tcl $(TILE_BUILD)/route.odb $(TILE_BUILD)/eco_swaps.txt \
	  $(TILE_BUILD)/route.spef $(TILE_SDC) -- $(call TILE_OPENROAD,finish)

tile-gds: tile-final
	$(TILE_STAGE) $(TILE_BUILD)/gds.stamp $(TILE_BUILD)/final.gds \
	  flow/common/gds.sh $(TILE_BUILD)/final.def -- \
	  flow/common/gds.sh $(TILE_BUILD)/final.def $(TILE_BUILD)/final.gds mlsd_tile
