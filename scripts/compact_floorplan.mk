# Floorplan and utilisation checks of release 3.0, and its CI steps

G160C_FLOORPLAN_SETTINGS := flow/g160_compact/settings.tcl
G160C_CHECKS := $(G160C)/checks

.PHONY: check-floorplan-g160c check-floorplan-g160c-negative check-utilisation-g160c \
    check-utilisation-g160c-negative early-g160c ci-equivalence-g160c

# $(call failed_also,LOG,MESSAGE): a further message of a run that check_failed has judged
failed_also = grep -q '$(2)' $(1) && echo 'expected failure seen: $(2)'

# 3.0's placed layout against 3.0's settings
# The layout is made here, and the check's own make takes it as it is (-o), so
# that it does not walk the stages a second time.
check-floorplan-g160c: $(G160C_PD)/4_place.odb $(G160C_FLOORPLAN_SETTINGS)
	$(MAKE) --no-print-directory -o $(G160C_PD)/4_place.odb check-floorplan FLOORPLAN_PD=$(G160C_PD) \
	    FLOORPLAN_SETTINGS=$(G160C_FLOORPLAN_SETTINGS)

check-utilisation-g160c: $(G160C_PD)/4_2_scan.def $(G160C_FLOORPLAN_SETTINGS)
	$(MAKE) --no-print-directory -o $(G160C_PD)/4_2_scan.def check-utilisation UTILISATION_DEF=$(G160C_PD)/4_2_scan.def \
	    CHECKS=$(G160C_CHECKS) FLOORPLAN_SETTINGS=$(G160C_FLOORPLAN_SETTINGS)

# 2.4's placed layout, at about 53.6% in 1.0's outline, must fail 3.0's checks
# on its utilisation and on its outline. The logs stay in 3.0's folder.
check-floorplan-g160c-negative: $(G160P_PD)/4_place.odb $(G160C_FLOORPLAN_SETTINGS) scripts/check_floorplan.tcl
	@mkdir -p $(G160C_CHECKS)
	CHECK_DEF=$(G160P_PD)/4_place.def GLOBAL_DEF=$(G160P_PD)/4_2_scan.def FLOORPLAN_SETTINGS=$(G160C_FLOORPLAN_SETTINGS) \
	    $(CHECK_LAYOUT) scripts/check_floorplan.tcl > $(G160C_CHECKS)/floorplan_release_2_4.log 2>&1; \
	    $(call check_failed,$(G160C_CHECKS)/floorplan_release_2_4.log,^FAIL utilization: 53\.[0-9]*% at global placement) && \
	    $(call failed_also,$(G160C_CHECKS)/floorplan_release_2_4.log,^FAIL outline_size: die 1507.20 x 1009.26 um) && \
	    $(call failed_also,$(G160C_CHECKS)/floorplan_release_2_4.log,^FAIL outline_area: )

check-utilisation-g160c-negative: $(G160P_PD)/4_2_scan.def $(G160C_FLOORPLAN_SETTINGS) scripts/check_utilisation.tcl
	@mkdir -p $(G160C_CHECKS)
	CHECK_DEF=$(G160P_PD)/4_2_scan.def FLOORPLAN_SETTINGS=$(G160C_FLOORPLAN_SETTINGS) \
	    $(CHECK_LAYOUT) scripts/check_utilisation.tcl > $(G160C_CHECKS)/utilisation_release_2_4.log 2>&1; \
	    $(call check_failed,$(G160C_CHECKS)/utilisation_release_2_4.log,FAIL utilisation: 53\.[0-9]*% is outside 63.0% +/- 1.0)

# Constraints and taps of the placed layout
early-g160c: $(G160C_PD)/4_place.odb $(G160C)/design.json
	signoff run signoff/nembus_aoa_g160_compact.toml --early $(G160C_PD)/4_place.def

# The placed netlist against 2.4's RTL, with the spares taken out
# 2.4's netlist is brought up to date by its inputs' checksums, through the
# placed layout's prerequisites. The checker's make takes it as it is (-o),
# because its own rule goes by timestamps and would synthesize 2.4 again after
# a fresh copy of the same sources.
ci-equivalence-g160c: $(G160C_PD)/4_place.odb scripts/strip_spares.py
	@mkdir -p $(G160C)/equivalence_place_netlist
	$(G160S_STRIP) $(G160C_PD)/4_place.v --out $(G160C)/equivalence_place_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory -o $(G160P)/synth/nembus_aoa.v equivalence \
	    EQ_NETLIST=$(G160C)/equivalence_place_netlist/nembus_aoa.v EQ_DIR=$(G160C)/equivalence_place $(G160P_SYNTH_VARS)
