# Fire control ECO stages, included by flow/stages.mk for LEVEL=puli_csa_eco

# The ECO reads the routed top and the synthesis of the patched RTL, and rebuilds
# nothing of the top.
START = build/puli_csa
ECO_SCRIPTS = eco/fire_control.tcl flow/eco.tcl flow/extract.tcl flow/final.tcl flow/opens.tcl flow/parasitics.tcl \
	flow/routing.tcl flow/report.tcl flow/fanout.tcl flow/load.tcl

$(B)/6_final.stamp: $(START)/6_final.odb $(START)/reports/3_4_scan_chains.rpt $(B)/1_synth.v $(SDC_FILE) \
  $(SHIFT_SDC_FILE) $(ECO_SCRIPTS) $(CONFIG) $(LIBRARIES) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)

# Patch the logic, then repair, in each mode, only what the patch broke.
$(B)/6_final.odb: $(B)/6_final.stamp
	$(call openroad,6_0_patch,eco/fire_control.tcl,ECO_START=$(PROJECT_ROOT)/$(START))
	$(call openroad,6_0_patch_extract,flow/extract.tcl,EXTRACT_STAGE=6_0_patch)
	$(call openroad,6_eco,flow/eco.tcl,ECO_INPUT=6_0_patch ECO_OUTPUT=6_1_eco)
	$(call openroad,6_eco_extract,flow/extract.tcl,EXTRACT_STAGE=6_1_eco)
	$(call openroad,6_eco_shift,flow/eco.tcl,SDC_FILE=$(SHIFT_SDC_FILE) ECO_INPUT=6_1_eco ECO_STAGE=6_eco_shift ECO_HOLD_ONLY=1)
	$(call openroad,6_opens_find,flow/opens.tcl,OPENS_STEP=find)
	$(call openroad,6_opens_route,flow/opens.tcl,OPENS_STEP=route)
	$(call openroad,6_opens_check,flow/opens.tcl,OPENS_STEP=check)
	$(call openroad,6_report,flow/final.tcl)
