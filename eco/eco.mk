# Fire control ECO

# The ECO patches a copy of the frozen RTL, testbench and model, synthesizes that copy
# with the top's own settings, and edits the top's routed database to match it.
ECO_BUILD = build/puli_csa_eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCH = eco/fire_control.patch
ECO_SOURCES = $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)

.PHONY: eco-source synth-eco eco gds-eco bench-eco early-eco signoff-eco pictures-eco eco-leaves

eco-source: $(ECO_SOURCE)/patched

$(ECO_BUILD)/source.stamp: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

# copy and patch the sources
$(ECO_SOURCE)/patched: $(ECO_BUILD)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $(ECO_PATCH)
	touch $@

# synthesize the patched copy
synth-eco: eco-source views-placed-grid
	$(STAGES) LEVEL=puli_csa_eco synth

# edit the routed top
eco: synth-eco gds-csa
	$(STAGES) LEVEL=puli_csa_eco final

gds-eco: eco gds-grid
	$(STAGES) LEVEL=puli_csa_eco gds

# testbench on the patched RTL, with coverage and mutants
bench-eco: eco-source
	signoff run signoff/puli_csa_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/puli_csa_eco.bench

early-eco: synth-eco
	signoff run signoff/puli_csa_eco.toml -j $(SIGNOFF_CORES) --early $(ECO_BUILD)/1_synth.v \
	  --out build/signoff/puli_csa_eco.early

signoff-eco: gds-eco
	@if [[ -f build/puli_csa/3_4_stitch.unstitched ]]; then echo "puli_csa: scan chains are not stitched"; exit 1; fi
	signoff run signoff/puli_csa_eco.toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/puli_csa_eco

FORCE:

# picture of the new cells for the documents
pictures-eco:
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(ECO_BUILD)/6_final.odb \
	  PICTURE_CELLS=$(ECO_BUILD)/reports/6_0_patch_cells.txt PICTURE_FILE=doc/puli_csa_eco.png \
	  openroad -gui -no_init -exit eco/picture.tcl

# slew and skew of the clock leaves that gained the ECO's flops, before and after
eco-leaves:
	@mkdir -p $(ECO_BUILD)/reports
	LEAF_DATABASE=$(ECO_BUILD)/6_final.odb LEAF_SPEF=$(ECO_BUILD)/6_final.spef CORNERS=slow \
	  LEAF_CELLS=$(ECO_BUILD)/reports/6_0_patch_cells.txt LEAF_NETS=$(ECO_BUILD)/reports/leaf_nets.txt \
	  $(STAGES) LEVEL=puli_csa_eco tcl SCRIPT=eco/leaf_nets.tcl | tee $(ECO_BUILD)/reports/leaf_nets_after.rpt
	LEAF_DATABASE=build/puli_csa/6_final.odb LEAF_SPEF=build/puli_csa/6_final.spef CORNERS=slow \
	  LEAF_NETS=$(ECO_BUILD)/reports/leaf_nets.txt \
	  $(STAGES) LEVEL=puli_csa tcl SCRIPT=eco/leaf_nets.tcl | tee $(ECO_BUILD)/reports/leaf_nets_before.rpt
