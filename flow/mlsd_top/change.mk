# Narrow AHB reads and metal revision 1 on release 1.3's base, made on metal alone, run from the project root.
# The base is built from its own sources by the flows above and held to the checksums of release 1.3's final
# DEFs; the change is a stage on the base's routed top that reads a committed change list.

CHANGE_DIR := eco/narrow_reads
CHANGE_BUILD ?= build/eco_top
CHANGE_LIST := $(CHANGE_DIR)/changes.txt
CHANGE_CONFIG := signoff/mlsd_top_narrow_reads.toml
CHANGE_RTL = $(addprefix $(CHANGE_BUILD)/src/,$(TOP_RTL))
CHANGE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(CHANGE_BUILD)/orfs \
  NUM_CORES=4 TILE_VIEWS=$(abspath $(TILE_VIEWS)) VERILOG_FILES="$(addprefix $(CURDIR)/,$(CHANGE_RTL))"
CHANGE_SYNTH_RESULTS := $(CHANGE_BUILD)/orfs/results/asap7/mlsd_top/base

.PHONY: base-check change-sources change-synth top-change change-base-layers change-rtl-base change-checks signoff-change

# release 1.3's final DEFs of both levels, byte for byte, and the geometry of its tile's GDS, whose file
# carries the date it was written (both from run clean-signoff-7)
BASE_TILE_GDS_DIGEST := f38761733a66c8a14598d69eae9f4446e68a6fd8ee0ef8871e18084e86594776

base-check: top-final tile-gds
	sha256sum --check --strict $(CHANGE_DIR)/base.sha256
	$${PYTHON_EXE:?needs the Python with the klayout module} scripts/gds_digest.py --gds $(TILE_BUILD)/final.gds \
	  --expect $(BASE_TILE_GDS_DIGEST)

# the RTL and benches with the change's patches, in a copy
change-sources:
	bash $(CHANGE_DIR)/sources.sh

# the changed RTL synthesized as the base was, which sign-off's equivalence check takes as its reference
change-synth: change-sources tile-views
	@mkdir -p $(CHANGE_BUILD)/logs
	$(TOP_STAGE) $(CHANGE_BUILD)/synth.stamp $(CHANGE_BUILD)/synth.v \
	  $(TOP_FLOW)/config.mk $(CHANGE_RTL) $(TOP_SDC) $(TILE_VIEWS)/mlsd_tile.lef $(TILE_VIEW_FILES) -- \
	  sh -c '$(CHANGE_ORFS) clean_synth >/dev/null && $(CHANGE_ORFS) synth \
	    && cp $(CHANGE_SYNTH_RESULTS)/1_2_yosys.v $(CHANGE_BUILD)/synth.v'

# the change on the routed base, on metal alone
top-change: top-gds base-check
	$(TOP_STAGE) $(CHANGE_BUILD)/final.stamp $(CHANGE_BUILD)/final.odb \
	  $(CHANGE_LIST) $(wildcard eco/metal/*.py eco/metal/*.tcl) $(TOP_FLOW)/metal_change.sh \
	  $(TOP_FLOW)/change_finish.tcl $(TOP_FLOW)/corners.tcl $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def \
	  $(TOP_BUILD)/final.gds $(TILE_VIEWS)/mlsd_tile.lef $(TOP_TILE_BUILD)/final.gds $(TILE_VIEW_FILES) -- \
	  env TOP_BUILD=$(TOP_BUILD) TOP_TILE_BUILD=$(TOP_TILE_BUILD) CHANGE_BUILD=$(CHANGE_BUILD) \
	    bash $(TOP_FLOW)/metal_change.sh $(CHANGE_LIST)

# every base layer of the changed top, tiles merged, against the base's; then the same comparison and the
# held-layout check must each fail on a copy of the changed top with one cell moved
change-base-layers: top-change
	$${PYTHON_EXE:?needs the Python with the klayout module} scripts/compare_base_layers.py \
	  --base $(TOP_BUILD)/final.gds --changed $(CHANGE_BUILD)/final.gds --top mlsd_top
	bash $(CHANGE_DIR)/moved_cell.sh

# sign-off's comparison of the changed RTL with the base top must fail on exactly the registers that the change
# reaches; on the changed top it finds no difference, so the same script must fail there
change-rtl-base: top-change change-sources
	bash $(CHANGE_DIR)/rtl_against_base.sh $(TOP_BUILD)/final.odb build/signoff/change_rtl_base
	if bash $(CHANGE_DIR)/rtl_against_base.sh $(CHANGE_BUILD)/final.odb build/signoff/change_rtl_changed; then \
	  echo "change-rtl-base: FAIL the check passed on the changed top"; exit 1; \
	fi
	@echo "change-rtl-base: PASS, and the check fails on the changed top as it must"

# the change's own checks on bad inputs, which each must fail
change-checks:
	bash $(CHANGE_DIR)/bad_inputs.sh

signoff-change: top-change change-synth change-sources tile-views
	signoff run $(CHANGE_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/mlsd_top_narrow_reads
