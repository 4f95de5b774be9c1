# Puli-CSA build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

THREADS ?= 6
STAGES = $(MAKE) --no-print-directory -f flow/stages.mk THREADS=$(THREADS)

.PHONY: all place synth-grid floorplan-grid scan-grid pdn-grid global-place-grid resize-grid place-grid views-grid \
	synth-csa floorplan-csa scan-csa pdn-csa global-place-csa resize-csa place-csa \
	check-grid check-csa early-grid early-csa cases formal bench bench-grid bench-csa ci signoff clean

all: place

place: place-grid place-csa

# partition stages
synth-grid floorplan-grid scan-grid pdn-grid global-place-grid resize-grid place-grid views-grid:
	$(STAGES) LEVEL=puli_grid $(subst -,_,$(@:-grid=))

# top stages, on the views of the placed partition
synth-csa floorplan-csa scan-csa pdn-csa global-place-csa resize-csa place-csa: views-grid
	$(STAGES) LEVEL=puli_csa $(subst -,_,$(@:-csa=))

# floorplan and scan targets of the placed levels
check-grid: place-grid
	$(STAGES) LEVEL=puli_grid check

check-csa: place-csa
	$(STAGES) LEVEL=puli_csa check

# constraints and taps before routing
early-grid: place-grid
	signoff run signoff/puli_grid.toml --early build/puli_grid/3_3_place.odb

early-csa: synth-csa
	signoff run signoff/puli_csa.toml --early build/puli_csa/1_synth.v

# test cases from the reference model
cases:
	python3 model/puli_model.py generate --out tests/cases

# bounded proof of the forwarding pipeline
formal:
	sby -f --prefix build/formal/grid_rmw formal/grid_rmw.sby

# testbenches at both levels
bench: bench-grid bench-csa

bench-grid:
	signoff run signoff/puli_grid.toml --only lock,design,bench

bench-csa:
	signoff run signoff/puli_csa.toml --only lock,design,bench

# landing checks, each run even when an earlier one fails
CI_CHECKS = bench-grid bench-csa place-grid check-grid early-grid early-csa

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

# full sign-off of both levels
signoff: place
	signoff run signoff/puli_grid.toml
	signoff run signoff/puli_csa.toml

clean:
	rm -rf build/puli_grid build/puli_csa build/formal
