# Lockstep check of release 2.0 against release 1.1, included by the top-level Makefile

include tools/lockstep_tools.mk

# Inputs and output folder
# The reference's RTL runs under the bench and is recorded at every port in
# every cycle. The design's RTL, or a netlist, then replays each record.
LOCKSTEP_REFERENCE ?= build/eco1/design.json
LOCKSTEP_DESIGN ?= build/g160/design.json
LOCKSTEP_DESIGN_SRC ?= build/g160/src
LOCKSTEP_NETLIST ?= build/g160/views/nembus_aoa.v
LOCKSTEP_DIR ?= build/g160/checks/lockstep
LOCKSTEP_TIMEOUT ?= 900
LOCKSTEP_DELAY_PATCH := tests/cases/lockstep_delay.patch
LOCKSTEP_RECORDS := $(LOCKSTEP_DIR)/records

# $(call lockstep_field,DESIGN_JSON,EXPRESSION): a field of a design description d
lockstep_field = $(shell python3 -c "import json; d = json.load(open('$(1)')); print($(2))")

LOCKSTEP_REFERENCE_FILES = $(call lockstep_field,$(LOCKSTEP_REFERENCE),' '.join(d['files'] + d['bench']['files']))
LOCKSTEP_BENCH_TOP = $(call lockstep_field,$(LOCKSTEP_REFERENCE),d['bench']['top'])
LOCKSTEP_REFERENCE_PERIOD = $(call lockstep_field,$(LOCKSTEP_REFERENCE),d['clocks'][0]['period_ns'])
LOCKSTEP_DESIGN_FILES = $(call lockstep_field,$(LOCKSTEP_DESIGN),' '.join(d['files']))
LOCKSTEP_DESIGN_PERIOD = $(call lockstep_field,$(LOCKSTEP_DESIGN),d['clocks'][0]['period_ns'])

# $(call lockstep_runs,DESIGN_JSON): one line for each run of the bench, with its
# name as sign-off gives it, a file name and its plusargs
lockstep_runs = python3 -c "import json, re, sys; \
    runs = json.load(open(sys.argv[1]))['bench']['plusargs']; \
    names = [','.join(word.lstrip('+') for word in run.split()) for run in runs]; \
    sys.stdout.writelines(' '.join([name, re.sub('[^A-Za-z0-9_.-]', '_', name), run]) + '\n' \
        for name, run in zip(names, runs))" $(1)

.PHONY: check-lockstep-rtl check-lockstep-netlist check-lockstep-negative

# Records
# Each run of the bench on the reference, at its plusargs and the reference's
# clock period as sign-off runs it, with the recorder bound into the design.
# A run whose bench fails leaves no record.
$(LOCKSTEP_RECORDS)/runs.txt: $(LOCKSTEP_REFERENCE) tests/lockstep_recorder.sv scripts/lockstep.mk tools/lockstep_tools.mk
	rm -rf $(LOCKSTEP_RECORDS)
	mkdir -p $(LOCKSTEP_RECORDS)
	$(call lockstep_runs,$(LOCKSTEP_REFERENCE)) > $(LOCKSTEP_RECORDS)/runs.new
	printf '%s\n' $(CHECK_MODELS) $(LOCKSTEP_REFERENCE_FILES) tests/lockstep_recorder.sv > $(LOCKSTEP_RECORDS)/record.f
	@failed=0; \
	test -s $(LOCKSTEP_RECORDS)/runs.new || { echo 'FAIL lockstep: the reference has no bench run'; failed=1; }; \
	while read name file plusargs; do \
	    log=$(LOCKSTEP_RECORDS)/$$file.log; \
	    record=$(LOCKSTEP_RECORDS)/$$file.rec; \
	    timeout $(LOCKSTEP_TIMEOUT) $(call LOCKSTEP_SIM,$(LOCKSTEP_RECORDS)/record.f,$(LOCKSTEP_BENCH_TOP)) $$plusargs \
	        +period_ns=$(LOCKSTEP_REFERENCE_PERIOD) +lockstep_record=$$record < /dev/null > $$log 2>&1; status=$$?; \
	    seed=$$(sed -n 's/^test .*, seed \([0-9]*\), clock .*/\1/p' $$log); \
	    if test $$status -eq 0 && tail -n 1 $$log | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $$log \
	        && test -n "$$seed" && tail -n 1 $$record | grep -q '^end [1-9]'; then \
	        echo "recorded $$name at seed $$seed: $$(tail -n 1 $$record | cut -d ' ' -f 2) cycles"; \
	    else \
	        echo "FAIL lockstep $$name: no record, the bench on the reference failed (exit $$status) or gave no seed, see $$log"; \
	        failed=1; \
	    fi; \
	done < $(LOCKSTEP_RECORDS)/runs.new; \
	test $$failed -eq 0
	mv $(LOCKSTEP_RECORDS)/runs.new $@

# A release that changes the ports' behaviour in one run on purpose names that
# run in LOCKSTEP_DIFFERING and the port where it must first differ in
# LOCKSTEP_DIFFERING_PORT. Such a run counts only when its first difference is
# on that port, and the cycles after it are not compared.
LOCKSTEP_DIFFERING ?=
LOCKSTEP_DIFFERING_PORT ?=

# $(call lockstep_replay,NAME,OPTIONS): replay every record on the build that
# $(LOCKSTEP_DIR)/NAME/replay.f lists, with a line for each run and a summary
# line in $(LOCKSTEP_DIR)/NAME.log
lockstep_replay = ( passed=0; failed=0; differing=0; \
    while read name file plusargs; do \
        log=$(LOCKSTEP_DIR)/$(1)/$$file.log; \
        timeout $(LOCKSTEP_TIMEOUT) $(call LOCKSTEP_SIM,$(LOCKSTEP_DIR)/$(1)/replay.f,aoa_lockstep_tb) $(2) \
            +lockstep_run=$$name +lockstep_record=$(LOCKSTEP_RECORDS)/$$file.rec +period_ns=$(LOCKSTEP_DESIGN_PERIOD) \
            < /dev/null > $$log 2>&1; status=$$?; \
        verdict=$$(grep -m 1 -E '^(PASS|FAIL) lockstep ' $$log); \
        if echo " $(LOCKSTEP_DIFFERING) " | grep -q " $$name "; then \
            if echo "$$verdict" | grep -q "^FAIL lockstep $$name: cycle [0-9]* $(LOCKSTEP_DIFFERING_PORT) "; then \
                differing=$$((differing + 1)); echo "expected difference: $$(echo "$$verdict" | sed 's/^FAIL //')"; \
            else \
                failed=$$((failed + 1)); \
                echo "FAIL lockstep $$name: expected to differ first on $(LOCKSTEP_DIFFERING_PORT), got: $${verdict:-exit $$status}"; \
            fi; \
        elif test $$status -eq 0 && echo "$$verdict" | grep -q "^PASS lockstep $$name: " && ! grep -q 'FAIL' $$log; then \
            passed=$$((passed + 1)); echo "$$verdict"; \
        elif echo "$$verdict" | grep -q "^FAIL lockstep $$name: "; then \
            failed=$$((failed + 1)); echo "$$verdict"; \
        elif test $$status -eq 124; then \
            failed=$$((failed + 1)); echo "FAIL lockstep $$name: the replay timed out after $(LOCKSTEP_TIMEOUT) s"; \
        else \
            failed=$$((failed + 1)); echo "FAIL lockstep $$name: the replay exited $$status, see $$log"; \
        fi; \
    done < $(LOCKSTEP_RECORDS)/runs.txt; \
    runs=$$((passed + failed)); \
    if test $$failed -eq 0 && test $$runs -gt 0; then \
        echo "PASS lockstep_$(1): $$runs of $$runs runs equal at every compared port in every cycle$$(test $$differing -eq 0 \
            || echo ", $$differing run differing where expected")"; \
    else \
        echo "FAIL lockstep_$(1): $$failed of $$runs runs differ or did not run"; exit 1; \
    fi ) > $(LOCKSTEP_DIR)/$(1).log 2>&1

# The replayed design must have the reference's bench runs.
lockstep_same_runs = $(call lockstep_runs,$(1)) | cmp -s - $(LOCKSTEP_RECORDS)/runs.txt \
    || { echo 'FAIL lockstep: the bench runs of $(1) differ from those of $(LOCKSTEP_REFERENCE)'; exit 1; }

# Release 1.1's RTL against release 2.0's
check-lockstep-rtl: $(LOCKSTEP_RECORDS)/runs.txt $(LOCKSTEP_DESIGN) tests/lockstep_tb.sv
	@mkdir -p $(LOCKSTEP_DIR)/rtl
	@$(call lockstep_same_runs,$(LOCKSTEP_DESIGN))
	@printf '%s\n' $(CHECK_MODELS) $(LOCKSTEP_DESIGN_FILES) tests/lockstep_tb.sv > $(LOCKSTEP_DIR)/rtl/replay.f
	@$(call lockstep_replay,rtl,); $(call check_passed,$(LOCKSTEP_DIR)/rtl.log,PASS lockstep_rtl)

# The hand-off netlist. Its scan chains are stitched in the layout, so its
# scan_out shows the last flop of each chain, which the RTL ties low, and is
# left out of the comparison.
check-lockstep-netlist: $(LOCKSTEP_RECORDS)/runs.txt $(LOCKSTEP_DESIGN) $(LOCKSTEP_NETLIST) tests/lockstep_tb.sv
	@mkdir -p $(LOCKSTEP_DIR)/netlist
	@printf '%s\n' $(CHECK_MODELS) $(LOCKSTEP_NETLIST) tests/lockstep_tb.sv > $(LOCKSTEP_DIR)/netlist/replay.f
	@$(call lockstep_replay,netlist,$(LOCKSTEP_NETLIST_OPTIONS) +lockstep_scan_stitched); \
	    $(call check_passed,$(LOCKSTEP_DIR)/netlist.log,PASS lockstep_netlist)

# A copy of the design's sources with the result words one cycle late must fail.
# The result register first moves in cycle 8, as the reset ends, and the copy's
# follows a cycle later.
LOCKSTEP_DELAYED := FAIL lockstep test=workload: cycle 8 res_data 00000000, expected ff000000

check-lockstep-negative: $(LOCKSTEP_RECORDS)/runs.txt $(LOCKSTEP_DESIGN) $(LOCKSTEP_DELAY_PATCH) tests/lockstep_tb.sv
	rm -rf $(LOCKSTEP_DIR)/delay
	mkdir -p $(LOCKSTEP_DIR)/delay
	cp -r $(LOCKSTEP_DESIGN_SRC) $(LOCKSTEP_DIR)/delay/src
	patch -p1 -s -d $(LOCKSTEP_DIR)/delay/src < $(LOCKSTEP_DELAY_PATCH)
	@printf '%s\n' $(CHECK_MODELS) $(patsubst $(LOCKSTEP_DESIGN_SRC)/%,$(LOCKSTEP_DIR)/delay/src/%,$(LOCKSTEP_DESIGN_FILES)) \
	    tests/lockstep_tb.sv > $(LOCKSTEP_DIR)/delay/replay.f
	@$(call lockstep_replay,delay,); $(call check_failed,$(LOCKSTEP_DIR)/delay.log,$(LOCKSTEP_DELAYED))
