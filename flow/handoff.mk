# Hand-off views of mlsd_top and mlsd_tile, each read back by the tool that consumes it, run from the project root

HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_BUILD ?= $(TILE_BUILD)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_STA := sta -no_init -no_splash -exit

# tile database that the tile's views must come from
HANDOFF_TILE_STAGE ?= final

# Full output goes to the log and the steps' own lines to the console.
HANDOFF_LOGGED = set -o pipefail; $(2) 2>&1 | tee $(HANDOFF_DIR)/logs/$(1).log \
  | awk '/^(PASS|FAIL|handoff:|readback:|Error)/'

# One SPEF per corner. ASAP7 has a single set of extraction rules, so the three
# files hold the same parasitics and each says so in its header.
define HANDOFF_SPEF
for corner in ss tt ff; do \
  { echo "// $(1) at $$(echo $$corner | tr a-z A-Z). ASAP7 has one set of extraction rules, so the SS, TT and FF"; \
    echo "// files hold the same parasitics, copied from one extraction of the final layout."; \
    cat $(2)/final.spef; } > $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
done
endef

# Netlist, LEF and constraints by mode of one level
define HANDOFF_LEVEL_VIEWS
$(call HANDOFF_LOGGED,$(1)_views,env HANDOFF_LEVEL=$(1) HANDOFF_BUILD=$(2) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
  $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)
for mode in func shift; do \
  $(call HANDOFF_LOGGED,$(1)_sdc_$$mode,env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_BUILD=$(2) \
    HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_TILE=$(HANDOFF_DIR)/mlsd_tile \
    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl) || exit 1; \
done
endef

.PHONY: handoff handoff-views handoff-readback

# The tile is finished before its views are written, so that its timing models
# and LEF come from the final tile.
.NOTPARALLEL: handoff
handoff: tile-gds tile-views top-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-readback
	bash scripts/handoff_manifest.sh $(HANDOFF_DIR) $(HANDOFF_TILE_VIEWS)

handoff-views:
	@for corner in ss tt ff; do \
	  stage=$$(cat $(HANDOFF_TILE_VIEWS)/mlsd_tile_$$corner.stage) || exit 1; \
	  if [ "$$stage" != "$(HANDOFF_TILE_STAGE)" ]; then \
	    echo "handoff: the tile's $$corner views come from its $$stage database, not $(HANDOFF_TILE_STAGE)"; \
	    exit 1; \
	  fi; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/mlsd_tile $(HANDOFF_DIR)/mlsd_top $(HANDOFF_DIR)/logs

	cp $(HANDOFF_TILE_BUILD)/final.gds $(HANDOFF_DIR)/mlsd_tile/mlsd_tile.gds
	cp $(HANDOFF_TILE_VIEWS)/mlsd_tile.lef $(HANDOFF_DIR)/mlsd_tile/mlsd_tile.lef
	cp $(addprefix $(HANDOFF_TILE_VIEWS)/mlsd_tile_,ss.lib tt.lib ff.lib) $(HANDOFF_DIR)/mlsd_tile/
	$(call HANDOFF_SPEF,mlsd_tile,$(HANDOFF_TILE_BUILD))
	$(call HANDOFF_LEVEL_VIEWS,mlsd_tile,$(HANDOFF_TILE_BUILD))

	cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF_DIR)/mlsd_top/mlsd_top.gds
	$(call HANDOFF_SPEF,mlsd_top,$(HANDOFF_TOP_BUILD))
	$(call HANDOFF_LEVEL_VIEWS,mlsd_top,$(HANDOFF_TOP_BUILD))
	for corner in ss tt ff; do \
	  $(call HANDOFF_LOGGED,mlsd_top_liberty_$$corner,env HANDOFF_CORNER=$$corner HANDOFF_BUILD=$(HANDOFF_TOP_BUILD) \
	    HANDOFF_OUT=$(HANDOFF_DIR)/mlsd_top HANDOFF_TILE=$(HANDOFF_DIR)/mlsd_tile \
	    $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl) || exit 1; \
	done

handoff-readback:
	@mkdir -p $(HANDOFF_DIR)/logs
	for level in mlsd_tile mlsd_top; do \
	  $(call HANDOFF_LOGGED,$${level}_readback_lef,env HANDOFF_LEVEL=$$level HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(HANDOFF_OPENROAD) scripts/handoff_readback_lef.tcl) || exit 1; \
	  for mode in func shift; do \
	    $(call HANDOFF_LOGGED,$${level}_readback_$$mode,env HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode \
	      HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_STA) scripts/handoff_readback.tcl) || exit 1; \
	  done; \
	done
	$(call HANDOFF_LOGGED,mlsd_tile_readback_gds,$${PYTHON_EXE:?needs the Python with the klayout module} \
	  scripts/handoff_readback_gds.py --gds $(HANDOFF_DIR)/mlsd_tile/mlsd_tile.gds \
	  --lef $(HANDOFF_DIR)/mlsd_tile/mlsd_tile.lef --top mlsd_tile)
	$(call HANDOFF_LOGGED,mlsd_top_readback_gds,$${PYTHON_EXE:?needs the Python with the klayout module} \
	  scripts/handoff_readback_gds.py --gds $(HANDOFF_DIR)/mlsd_top/mlsd_top.gds \
	  --lef $(HANDOFF_DIR)/mlsd_top/mlsd_top.lef --top mlsd_top --block mlsd_tile --block-count 16 \
	  --block-lef $(HANDOFF_DIR)/mlsd_tile/mlsd_tile.lef --block-gds $(HANDOFF_DIR)/mlsd_tile/mlsd_tile.gds)
