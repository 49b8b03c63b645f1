# Salakot-MLSD: model, benches, flows and sign-off, run from the project root

SHELL := /bin/bash
export TMPDIR := /tmp
export OPENBLAS_NUM_THREADS := 1
export OMP_NUM_THREADS := 1

SIGNOFF_CORES ?= 6

include flow/mlsd_tile/flow.mk
include flow/mlsd_top/flow.mk

.PHONY: all model vectors bench-top bench-tile early-tile early-top ci signoff clean

all: top-place

# reference model and its vectors
model:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 model/gen_cases.py --check
	python3 model/check_soft.py

vectors:
	python3 model/gen_cases.py

# benches on the RTL, with mutants, at each level
bench-top:
	signoff run signoff/mlsd_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_top_bench

bench-tile:
	signoff run signoff/mlsd_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_tile_bench

# constraints and taps of each level before routing
early-tile: tile-place
	signoff run signoff/mlsd_tile.toml --early $(TILE_BUILD)/place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_tile_early

early-top: top-place
	signoff run signoff/mlsd_top.toml --early $(TOP_BUILD)/place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_top_early

# the test command of the README
ci:
	signoff lock
	$(MAKE) model
	$(MAKE) xprop
	$(MAKE) -j 2 --output-sync=target bench-top ci-flow
	$(MAKE) bench-tile

ci-flow:
	bash scripts/ci_tile.sh
	$(MAKE) early-tile
	$(MAKE) top-checks
	$(MAKE) early-top

# sign-off of both levels from the routed databases, then the own checks
# Every part runs even when one fails, and the target fails if any did. The tile is built
# first, since every part reads it; its sign-off then runs beside the top's build, and the
# top's sign-off beside the scan, X and layout checks. The macro's power, which reads both
# sign-off reports, follows, and flat timing (two sessions of up to 14 GB each) runs last
# and alone. Parts that run side by side only read what the
# stages before them built, and each stage is skipped when its inputs are unchanged.
SIGNOFF_PARTS := signoff-tile signoff-top scan-shift xprop macro-power flat-timing final-checks
SIGNOFF_LOGS := build/signoff/parts
.PHONY: $(SIGNOFF_PARTS)

SIGNOFF_STAMP = echo "make signoff: $(1) at $$(date -u +%H:%M:%S)"

signoff:
	@failed=""; mkdir -p $(SIGNOFF_LOGS); \
	$(call SIGNOFF_STAMP,tile build starts); \
	if ! $(MAKE) --no-print-directory tile-gds tile-views; then \
	  echo "make signoff: FAIL in tile-gds (every part reads the tile)"; exit 1; \
	fi; \
	$(call SIGNOFF_STAMP,signoff-tile starts beside top-gds); \
	$(MAKE) --no-print-directory signoff-tile >$(SIGNOFF_LOGS)/signoff-tile.log 2>&1 & tile_job=$$!; \
	$(MAKE) --no-print-directory top-gds || failed="$$failed top-gds"; \
	$(call SIGNOFF_STAMP,top-gds ends); \
	wait $$tile_job || failed="$$failed signoff-tile"; \
	cat $(SIGNOFF_LOGS)/signoff-tile.log; \
	$(call SIGNOFF_STAMP,signoff-tile ends); \
	if [ -n "$$(echo $$failed | grep -w top-gds)" ]; then \
	  failed="$$failed signoff-top scan-shift macro-power flat-timing final-checks (not run: no top GDS)"; \
	  $(MAKE) --no-print-directory xprop || failed="$$failed xprop"; \
	else \
	  $(call SIGNOFF_STAMP,signoff-top starts beside scan-shift xprop final-checks); \
	  $(MAKE) --no-print-directory signoff-top >$(SIGNOFF_LOGS)/signoff-top.log 2>&1 & top_job=$$!; \
	  for part in scan-shift xprop final-checks; do \
	    $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	  done; \
	  wait $$top_job || failed="$$failed signoff-top"; \
	  cat $(SIGNOFF_LOGS)/signoff-top.log; \
	  $(call SIGNOFF_STAMP,signoff-top ends; macro-power starts); \
	  $(MAKE) --no-print-directory macro-power || failed="$$failed macro-power"; \
	  $(call SIGNOFF_STAMP,macro-power ends; flat-timing starts); \
	  $(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	fi; \
	$(call SIGNOFF_STAMP,all parts end); \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-tile: tile-gds
	signoff run signoff/mlsd_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/mlsd_tile

signoff-top: top-gds tile-views
	signoff run signoff/mlsd_top.toml -j $(SIGNOFF_CORES) --out build/signoff/mlsd_top

# power of the whole macro: at TT from both sign-offs, at SS from a power check of each level at SS
# The top's check counts each tile with the tile's own sign-off figure, which is at TT.
macro-power: top-gds tile-gds tile-views
	python3 scripts/macro_power.py --tile build/signoff/mlsd_tile --top build/signoff/mlsd_top --corner TT
	signoff run signoff/mlsd_tile.toml --only power -D power_corner=SS -j $(SIGNOFF_CORES) --out build/signoff/power_ss_tile
	signoff run signoff/mlsd_top.toml --only power -D power_corner=SS -j $(SIGNOFF_CORES) --out build/signoff/power_ss_top
	python3 scripts/macro_power.py --tile build/signoff/power_ss_tile --top build/signoff/power_ss_top --corner SS

scan-shift: top-final tile-final
	TOP_DB=$(TOP_BUILD)/final.odb TILE_DB=$(TILE_BUILD)/final.odb bash scripts/scan_shift_sim.sh

flat-timing: top-final tile-final
	bash scripts/flat_timing.sh

# slice columns, SLVT share, utilization, n-well taps, spare groups and the clock
# network through the ECO, of each routed level
# The top's own well check stands in for sign-off's, which counts the tiles'
# wells but not their taps (runs/wells-1.rst).
FINAL_CHECK = env CHECK_DB=$(2) $(3) openroad -no_init -no_splash -threads 4 -exit scripts/check_$(1).tcl
WELL_CHECK = $${PYTHON_EXE:?needs the Python with the klayout module} scripts/check_wells.py --gds $(1) --top $(2)

final-checks: top-gds tile-gds
	$(call WELL_CHECK,$(TILE_BUILD)/final.gds,mlsd_tile)
	$(call WELL_CHECK,$(TOP_BUILD)/final.gds,mlsd_top)
	$(call FINAL_CHECK,slice_columns,$(TILE_BUILD)/final.odb)
	$(call FINAL_CHECK,slvt_share,$(TILE_BUILD)/final.odb)
	$(call FINAL_CHECK,slvt_share,$(TOP_BUILD)/final.odb)
	$(call FINAL_CHECK,utilization,$(TILE_BUILD)/final.odb,CHECK_MAX_PCT=65)
	$(call FINAL_CHECK,utilization,$(TOP_BUILD)/final.odb,CHECK_MAX_PCT=65)
	$(call FINAL_CHECK,spares,$(TILE_BUILD)/final.odb,CHECK_PLACED=$(TILE_BUILD)/place.odb CHECK_REACH_UM=20)
	$(call FINAL_CHECK,spares,$(TOP_BUILD)/final.odb,CHECK_PLACED=$(TOP_BUILD)/place.odb)
	$(call FINAL_CHECK,clock_network,,CHECK_BEFORE=$(TILE_BUILD)/route.odb CHECK_AFTER=$(TILE_BUILD)/final.odb CHECK_CLOCKS=clk)
	$(call FINAL_CHECK,clock_network,,CHECK_BEFORE=$(TOP_BUILD)/route.odb CHECK_AFTER=$(TOP_BUILD)/final.odb CHECK_CLOCKS="clk hclk")

# rehearsal of a metal-only change on a copy of the routed tile; the design stays as it is
.PHONY: rehearsal
rehearsal: tile-gds
	bash eco/rehearsal/run.sh

clean:
	rm -rf build/flow_tile build/flow_top build/signoff

include flow/common/checks.mk
include flow/handoff.mk
