# Puli-CSA build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

THREADS ?= 6
SIGNOFF_CORES ?= 8
STAGES = $(MAKE) --no-print-directory -f flow/stages.mk THREADS=$(THREADS)
STAGE_NAMES = synth link floorplan scan pdn global-place resize place stitch cts global-route detail-route fill final \
	gds views views-placed pictures
GRID_STAGES = $(addsuffix -grid,$(STAGE_NAMES))
TOP_STAGES = $(addsuffix -csa,$(filter-out views views-placed,$(STAGE_NAMES)))

.PHONY: all place route $(GRID_STAGES) $(TOP_STAGES) check-grid check-csa early-grid early-csa cases formal formal-fault \
	bench bench-grid bench-csa ci signoff signoff-grid signoff-csa clean

all: route

place: place-grid place-csa

route: gds-grid views-grid gds-csa

# partition stages
$(GRID_STAGES):
	$(STAGES) LEVEL=puli_grid $(subst -,_,$(@:-grid=))

# top stages
# Synthesis needs only the placed partition's ports. The layout takes the routed
# partition's abstract and timing models, and its stream for the merge.
synth-csa: views-placed-grid
	$(STAGES) LEVEL=puli_csa synth

$(filter-out synth-csa gds-csa pictures-csa,$(TOP_STAGES)): views-placed-grid views-grid
	$(STAGES) LEVEL=puli_csa $(subst -,_,$(@:-csa=))

gds-csa: views-placed-grid views-grid gds-grid
	$(STAGES) LEVEL=puli_csa gds

pictures-csa:
	$(STAGES) LEVEL=puli_csa pictures

# floorplan and scan targets of the placed levels
check-grid: place-grid
	$(STAGES) LEVEL=puli_grid check

check-csa: place-csa
	$(STAGES) LEVEL=puli_csa check

# constraints and taps before routing
early-grid: place-grid
	signoff run signoff/puli_grid.toml -j $(SIGNOFF_CORES) --early build/puli_grid/3_3_place.odb

early-csa: synth-csa
	signoff run signoff/puli_csa.toml -j $(SIGNOFF_CORES) --early build/puli_csa/1_synth.v

# test cases from the reference model
cases:
	python3 model/puli_model.py generate --out tests/cases

# unbounded proof of the forwarding pipeline by k-induction, and its cover goals
formal:
	sby -f -j 2 --prefix build/formal/grid_rmw formal/grid_rmw.sby prove cover

# the same proof on patched copies of grid_rmw, passes only if every fault fails it
formal-fault:
	sh formal/check_faults.sh

# testbenches at both levels, each run in a folder of its own
bench: bench-grid bench-csa

bench-grid:
	signoff run signoff/puli_grid.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/puli_grid.bench

bench-csa:
	signoff run signoff/puli_csa.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/puli_csa.bench

# landing checks, each run even when an earlier one fails
CI_CHECKS = bench-grid bench-csa four-state-rtl gates-rtl place-grid check-grid early-grid early-csa

ci:
	@passed=0; failed=0; \
	for target in $(CI_CHECKS); do \
	  echo "== make $$target"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then \
	    echo "== $$target passed in $$(( $$(date +%s) - start )) s"; passed=$$(( passed + 1 )); \
	  else \
	    echo "== $$target failed in $$(( $$(date +%s) - start )) s"; failed=$$(( failed + 1 )); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# full sign-off of both levels, partition first
# Each level is rebuilt to its stream and judged, the top even when the partition fails,
# and a level whose scan chains are unstitched fails. The project's own checks follow.
PROJECT_CHECKS = checks scan-sim
SIGNOFF_STEPS = signoff-grid signoff-csa $(PROJECT_CHECKS)

# The release bars apply, so that nothing may stand open. Add --record to renew
# runs/signoff.csv from a run whose figures move.
SIGNOFF_FLAGS ?= --release

signoff-grid: gds-grid views-grid
	@if [[ -f build/puli_grid/3_4_stitch.unstitched ]]; then echo "puli_grid: scan chains are not stitched"; exit 1; fi
	signoff run signoff/puli_grid.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/puli_grid

# The top's DRC decks take up to 13 GB each, and six at once ran out of 47 GB.
TOP_SIGNOFF_CORES ?= 3

signoff-csa: gds-csa
	@if [[ -f build/puli_csa/3_4_stitch.unstitched ]]; then echo "puli_csa: scan chains are not stitched"; exit 1; fi
	signoff run signoff/puli_csa.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/puli_csa

signoff:
	@failed=0; \
	for target in $(SIGNOFF_STEPS); do \
	  echo "== make $$target"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target SCAN_STAGE=6_final; then \
	    echo "== $$target passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "== $$target failed in $$(( $$(date +%s) - start )) s"; failed=$$(( failed + 1 )); \
	  fi; \
	done; \
	echo "$$failed of $(words $(SIGNOFF_STEPS)) sign-off steps failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf build/puli_grid build/puli_csa build/formal build/handoff build/handoff_work

# hand-off files of both levels, from their routed layouts
# HANDOFF_LEVELS names the targets that build the layouts first. Left empty, it writes
# the hand-off of layouts that stand already and starts no flow stage.
HANDOFF_LEVELS ?= gds-grid views-grid gds-csa
HANDOFF_LIST = $(MAKE) --no-print-directory -s -f flow/handoff.mk files

.PHONY: handoff
handoff: $(HANDOFF_LEVELS)
	$(MAKE) --no-print-directory -f flow/handoff.mk LEVEL=puli_grid
	$(MAKE) --no-print-directory -f flow/handoff.mk LEVEL=puli_csa
	scripts/handoff_manifest build/handoff $$($(HANDOFF_LIST) LEVEL=puli_grid) $$($(HANDOFF_LIST) LEVEL=puli_csa)

# load the hand-off alone in OpenSTA, one session per level, mode and corner, and compare
# its timing models with its netlists
.PHONY: handoff-check
handoff-check:
	scripts/handoff_check build/handoff build/handoff_check

# project checks beyond the sign-off command, and the scan shift simulation
-include scripts/checks.mk scripts/scan.mk
