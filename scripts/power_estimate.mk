# Own power estimate of a layout on the bench's workload, included by the top-level Makefile

include tools/power_estimate_tools.mk

# Inputs and output folder
# POWER_DB is a placed, tree-stage, globally routed or final database, read
# as it stands and never rebuilt. POWER_NETLIST, the netlist that the workload
# runs on, is the one written from POWER_DB when left empty. POWER_SPEF gives
# extracted parasitics, otherwise they are estimated from the placement or
# the database's global routes.
# POWER_SAIF, when given, is read in place of a run of the workload.
POWER_DB ?=
POWER_NETLIST ?=
POWER_SPEF ?=
POWER_SAIF ?=
POWER_DIR ?= build/power_estimate/run
POWER_DESIGN ?= build/g160_respin/design.json
POWER_SDC ?= constraints/g160/func.sdc
POWER_PERIOD ?= 6.25
POWER_TEST ?= workload
POWER_TIMEOUT ?= 1800

# A net that the activity file does not name leaves its pins to the activity
# that propagates from their inputs, which is no measurement. The estimate
# fails when more than this share of the layout's pins, or of the file's nets,
# do not match. A file of release 2.1's placed netlist misses 11% of 2.3's
# pins.
POWER_UNANNOTATED_MAX_PCT ?= 1.0

# Power runs in OpenROAD, which gives sign-off's figure from sign-off's
# activity and parasitics (54.21 against 54.24 mW for 2.3's routed block).
POWER_THREADS ?= 4
POWER_REPORT = openroad -threads $(POWER_THREADS) -no_splash -exit

power_design_field = $(shell python3 -c "import json; d = json.load(open('$(POWER_DESIGN)')); print($(1))")
POWER_BENCH_TOP = $(call power_design_field,d['bench']['top'])
POWER_BENCH_FILES = $(call power_design_field,' '.join(d['bench']['files']))
POWER_RUN_NETLIST = $(or $(POWER_NETLIST),$(POWER_DIR)/design.v)
POWER_RUN_SAIF = $(or $(POWER_SAIF),$(POWER_DIR)/workload.saif)
POWER_RUN_SPEF = $(or $(POWER_SPEF),$(POWER_DIR)/design.spef)

# $(call power_timed,NAME,COMMAND): run COMMAND with its log in
# POWER_DIR/NAME.log and its wall time and peak memory in NAME.time
power_timed = /usr/bin/time -f '%e %M' -o $(POWER_DIR)/$(1).time timeout $(POWER_TIMEOUT) $(2) \
    < /dev/null > $(POWER_DIR)/$(1).log 2>&1

.PHONY: power-estimate power-estimate-negative

power-estimate: SIM_THREADS := $(POWER_SIM_THREADS)
power-estimate: scripts/power_estimate.tcl scripts/power_estimate_database.tcl
	@test -n "$(POWER_DB)" || { echo 'FAIL power_estimate: POWER_DB is not set'; exit 1; }
	@for file in $(POWER_DB) $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SAIF) $(POWER_DESIGN) $(POWER_SDC); do \
	    test -f $$file || { echo "FAIL power_estimate: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/database.* $(POWER_DIR)/design.* $(POWER_DIR)/wires.txt $(POWER_DIR)/power.* \
	    $(POWER_DIR)/unannotated.txt $(POWER_DIR)/summary.txt

# Netlist, DEF and estimated wires of the database
	@POWER_DB=$(POWER_DB) POWER_OUT_DIR=$(POWER_DIR) POWER_ESTIMATE_WIRES=$(if $(POWER_SPEF),0,1) \
	    $(call power_timed,database,$(POWER_LAYOUT) scripts/power_estimate_database.tcl) \
	    && test -s $(POWER_DIR)/design.v && test -s $(POWER_DIR)/design.def && test -s $(POWER_RUN_SPEF) \
	    || { tail -n 20 $(POWER_DIR)/database.log; echo "FAIL power_estimate: no netlist, DEF or wires from $(POWER_DB)"; exit 1; }

# The workload on the netlist, without delays and from registers at 0, as the
# bench runs it in sign-off. The run must pass for its activity to count.
	@if test -z "$(POWER_SAIF)"; then \
	    rm -f $(POWER_DIR)/workload.saif $(POWER_DIR)/simulation.*; \
	    printf '%s\n' $(CHECK_MODELS) $(POWER_RUN_NETLIST) $(POWER_BENCH_FILES) > $(POWER_DIR)/workload.f; \
	    $(call power_timed,simulation,$(call SIM_BENCH_OWN_LANES,$(POWER_DIR)/workload.f,$(POWER_BENCH_TOP)) \
	        $(SIM_NETLIST_OPTIONS) $(SIM_ZERO_START) +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD) \
	        $(call SIM_ACTIVITY,$(POWER_DIR)/workload.saif,$(POWER_BENCH_TOP).dut)); status=$$?; \
	    if test $$status -ne 0 || ! tail -n 1 $(POWER_DIR)/simulation.log | grep -qx 'BENCH PASS' \
	        || grep -q 'BENCH FAIL' $(POWER_DIR)/simulation.log || ! test -s $(POWER_DIR)/workload.saif; then \
	        grep -h 'FAIL' $(POWER_DIR)/simulation.log | head -n 5; \
	        echo "FAIL power_estimate: the $(POWER_TEST) run on $(POWER_RUN_NETLIST) exited $$status or did not pass," \
	            "see $(POWER_DIR)/simulation.log"; \
	        exit 1; \
	    fi; \
	fi

# Power at the typical corner, then a summary with each step's time and memory
	@POWER_DEF=$(POWER_DIR)/design.def POWER_SPEF=$(POWER_RUN_SPEF) \
	    POWER_WIRES="$(if $(POWER_SPEF),extracted ($(notdir $(POWER_SPEF))),$$(cat $(POWER_DIR)/wires.txt))" \
	    POWER_SAIF=$(POWER_RUN_SAIF) POWER_SAIF_SCOPE=$(POWER_BENCH_TOP)/dut POWER_SDC=$(POWER_SDC) \
	    POWER_PERIOD=$(POWER_PERIOD) POWER_REPORT_DIR=$(POWER_DIR) POWER_UNANNOTATED_MAX_PCT=$(POWER_UNANNOTATED_MAX_PCT) \
	    $(call power_timed,power,$(POWER_REPORT) scripts/power_estimate.tcl); status=$$?; \
	{ echo "Power estimate of $(POWER_DB)"; \
	  echo "activity $(POWER_RUN_SAIF)$(if $(POWER_SAIF),, of $(POWER_RUN_NETLIST))"; \
	  $(if $(POWER_SAIF),,grep -h '^edges ' $(POWER_DIR)/simulation.log;) \
	  grep -hE '^(power_mw|power_group_mw|unannotated_pins|file_nets_not_in_design|PASS|FAIL) ' $(POWER_DIR)/power.log; \
	  for step in database $(if $(POWER_SAIF),,simulation) power; do \
	      test -f $(POWER_DIR)/$$step.time && awk -v step=$$step \
	          'END { printf "time %s %.0f s, %.0f MB\n", step, $$1, $$2 / 1024 }' $(POWER_DIR)/$$step.time; \
	  done; \
	  if test $$status -ne 0 && ! grep -q '^FAIL ' $(POWER_DIR)/power.log; then \
	      tail -n 5 $(POWER_DIR)/power.log; \
	      echo "FAIL power_estimate: the power step exited $$status, see $(POWER_DIR)/power.log"; \
	  fi; } > $(POWER_DIR)/summary.txt; \
	cat $(POWER_DIR)/summary.txt; \
	test $$status -eq 0 && grep -q '^PASS power_estimate: ' $(POWER_DIR)/power.log

# Bad inputs
# The activity of another design, here release 2.1's placed netlist under the
# same bench, and an empty file, each given with 2.3's placed database, must
# fail.
POWER_NEGATIVE := build/power_estimate/negative
POWER_NEGATIVE_DB := build/g160_respin/pd/4_place.odb
POWER_OTHER_NETLIST := build/g160_spares/pd/4_place.v
POWER_OTHER_MISSES := FAIL power_estimate: [0-9]* of [0-9]* pins ([0-9.]*%) have no activity in

power-estimate-negative: scripts/power_estimate.tcl
	@mkdir -p $(POWER_NEGATIVE)
	-$(MAKE) --no-print-directory power-estimate POWER_DB=$(POWER_OTHER_NETLIST:4_place.v=4_place.odb) \
	    POWER_NETLIST=$(POWER_OTHER_NETLIST) POWER_DIR=$(POWER_NEGATIVE)/other_design_run \
	    > $(POWER_NEGATIVE)/other_design_run.log 2>&1
	$(MAKE) --no-print-directory power-estimate POWER_DB=$(POWER_NEGATIVE_DB) \
	    POWER_SAIF=$(POWER_NEGATIVE)/other_design_run/workload.saif POWER_DIR=$(POWER_NEGATIVE)/other_design \
	    > $(POWER_NEGATIVE)/other_design.log 2>&1; \
	    $(call check_failed,$(POWER_NEGATIVE)/other_design.log,$(POWER_OTHER_MISSES))
	: > $(POWER_NEGATIVE)/empty.saif
	$(MAKE) --no-print-directory power-estimate POWER_DB=$(POWER_NEGATIVE_DB) \
	    POWER_SAIF=$(POWER_NEGATIVE)/empty.saif POWER_DIR=$(POWER_NEGATIVE)/empty \
	    > $(POWER_NEGATIVE)/empty.log 2>&1; \
	    $(call check_failed,$(POWER_NEGATIVE)/empty.log,FAIL power_estimate: .*empty.saif has no net under aoa_tb/dut)
