# Hand-off LEF of the ECO release against release 1.0
# The ECO keeps the ports, pins and outline, so the two abstracts must agree in
# everything but their obstructions, which follow the rerouted wires. Neither may
# hold Metal1 to Metal4 in the north-east keep-out.

.PHONY: check-lef-compare check-lef-compare-negative
LEF_COMPARE_CHECKS ?= build/checks/lef_compare
LEF_BEFORE ?= build/views/nembus_aoa.lef
LEF_AFTER ?= build/eco1/views/nembus_aoa.lef
LEF_COMPARE = python3 scripts/compare_lef.py --macro nembus_aoa --keepout-um 120

# The 1.0 abstract is read as it stands and is never a prerequisite, so that a
# change to the view rules cannot rebuild the reference.
check-lef-compare: $(LEF_AFTER) scripts/compare_lef.py
	@mkdir -p $(LEF_COMPARE_CHECKS)
	$(LEF_COMPARE) $(LEF_BEFORE) $(LEF_AFTER) > $(LEF_COMPARE_CHECKS)/compare.log 2>&1; \
	    $(call check_passed,$(LEF_COMPARE_CHECKS)/compare.log,PASS lef_compare) \
	    || { grep -h '^DIFF\|^lef_compare:' $(LEF_COMPARE_CHECKS)/compare.log | head -n 40; exit 1; }
	@grep -h '^INFO\|^lef_compare:' $(LEF_COMPARE_CHECKS)/compare.log | head -n 40

# Bad copies of one abstract
# A stream pin moved by one grid step, an antenna figure changed in its last
# digit and a Metal3 shape in the keep-out must each fail, and so must a statement
# that the script does not read, a macro without pins or a missing macro or file.
# The copy with one obstruction moved, two pins swapped and numbers written with
# trailing zeros must pass.
LEF_CASES := $(LEF_COMPARE_CHECKS)/cases
LEF_CASES_SOURCE ?= $(LEF_BEFORE)

check-lef-compare-negative: scripts/compare_lef.py tests/cases/lef_compare_cases.py
	rm -rf $(LEF_CASES)
	mkdir -p $(LEF_CASES)
	python3 tests/cases/lef_compare_cases.py --lef $(LEF_CASES_SOURCE) --out $(LEF_CASES)
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/pin_moved.lef > $(LEF_CASES)/pin_moved.log 2>&1; \
	    $(call check_failed,$(LEF_CASES)/pin_moved.log,FAIL lef_compare: 2 differences in shapes of sin_data\[2\])
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/antenna_changed.lef > $(LEF_CASES)/antenna_changed.log 2>&1; \
	    $(call check_failed,$(LEF_CASES)/antenna_changed.log,FAIL lef_compare: 1 difference in antenna figures of sout_data\[2\])
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/keepout_metal3.lef > $(LEF_CASES)/keepout_metal3.log 2>&1; \
	    $(call check_failed,$(LEF_CASES)/keepout_metal3.log,FAIL lef_compare: 1 difference in keep-out on Metal3 after)
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/unknown_statement.lef > $(LEF_CASES)/unknown_statement.log 2>&1; \
	    $(call check_failed,$(LEF_CASES)/unknown_statement.log,FAIL lef_compare: .* cannot parse MUSTJOIN)
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/no_pins.lef > $(LEF_CASES)/no_pins.log 2>&1; \
	    $(call check_failed,$(LEF_CASES)/no_pins.log,FAIL lef_compare: .*no_pins.lef has no pins in MACRO nembus_aoa)
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/macro_renamed.lef > $(LEF_CASES)/macro_renamed.log 2>&1; \
	    $(call check_failed,$(LEF_CASES)/macro_renamed.log,FAIL lef_compare: .*macro_renamed.lef has no MACRO nembus_aoa)
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/absent.lef > $(LEF_CASES)/absent.log 2>&1; \
	    $(call check_failed,$(LEF_CASES)/absent.log,FAIL lef_compare: cannot read .*absent.lef)
	$(LEF_COMPARE) $(LEF_CASES_SOURCE) $(LEF_CASES)/obs_changed.lef > $(LEF_CASES)/obs_changed.log 2>&1; \
	    $(call check_passed,$(LEF_CASES)/obs_changed.log,PASS lef_compare)
	grep -h '^INFO\|^lef_compare:' $(LEF_CASES)/obs_changed.log
	grep -q 'OBS shapes [0-9]* before [0-9]* after 2 differing' $(LEF_CASES)/obs_changed.log
	grep -q '^INFO pin sin_data\[0\] is pin' $(LEF_CASES)/obs_changed.log
