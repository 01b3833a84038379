# Project checks that sign-off does not make, included by the top-level Makefile

include tools/checks_tools.mk

PDK_ROOT ?= /opt/pdk
CHECKS := build/checks
CHECK_TIMEOUT ?= 1800
CHECK_LAYOUT = timeout $(CHECK_TIMEOUT) openroad -threads 2 -no_splash -exit
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_RUN)

# Kit views
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_RAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
CHECK_MODELS := $(foreach ram,$(CHECK_RAMS),$(CHECK_KIT)/sg13g2_sram/verilog/$(ram).v) \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_LEFS := $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach ram,$(CHECK_RAMS),$(CHECK_KIT)/sg13g2_sram/lef/$(ram).lef)
CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Utilisation at global placement may stray this far from 53%, in points.
UTILISATION_TOLERANCE_PCT := 1.0
export UTILISATION_TOLERANCE_PCT

# Inputs, each a make variable
XCHECK_NETLIST ?= build/synth/nembus_aoa.v
SCAN_NETLIST ?= build/pd/4_place.v
UTILISATION_DEF ?= build/pd/4_2_scan.def
CLOCK_DEF ?= build/pd/5_cts.def
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
PINS_DEF ?= build/pd/4_place.def
PINS_LEF ?=

.PHONY: checks checks-negative check-xcheck check-xcheck-netlist check-scan check-clock-tree \
    check-utilisation check-stream-pins check-xcheck-negative check-scan-negative \
    check-clock-tree-negative check-utilisation-negative check-stream-pins-negative

checks: check-xcheck check-xcheck-netlist check-scan check-clock-tree check-utilisation check-stream-pins check-lanes

checks-negative: check-xcheck-negative check-scan-negative check-clock-tree-negative \
    check-utilisation-negative check-stream-pins-negative check-lanes-negative

# $(call check_passed,LOG,LINE): the command exited 0 and its log holds LINE
check_passed = status=$$?; grep -hE 'PASS|FAIL|^clock_|^utilisation_pct|^stream_pin_pairs|^scan_chain_' $(1) | head -n 40; \
    test $$status -eq 0 && grep -q '$(2)' $(1)

# $(call check_failed,LOG,MESSAGE): the command exited non-zero with MESSAGE
check_failed = status=$$?; grep -h 'FAIL' $(1) | head -n 5; \
    test $$status -ne 0 && grep -q '$(2)' $(1) && echo 'expected failure seen: $(2)'

# Four-state reset check
check-xcheck: tests/xcheck_tb.sv $(CHECK_RTL)
	@mkdir -p $(CHECKS)
	printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) tests/xcheck_tb.sv > $(CHECKS)/xcheck_rtl.f
	$(call CHECK_SIM,$(CHECKS)/xcheck_rtl.f,xcheck_tb) > $(CHECKS)/xcheck_rtl.log 2>&1; \
	    $(call check_passed,$(CHECKS)/xcheck_rtl.log,PASS xcheck)

check-xcheck-netlist: tests/xcheck_tb.sv $(XCHECK_NETLIST)
	@mkdir -p $(CHECKS)
	printf '%s\n' $(CHECK_MODELS) $(XCHECK_NETLIST) tests/xcheck_tb.sv > $(CHECKS)/xcheck_netlist.f
	$(call CHECK_SIM,$(CHECKS)/xcheck_netlist.f,xcheck_tb) $(SIM_NETLIST_OPTIONS) > $(CHECKS)/xcheck_netlist.log 2>&1; \
	    $(call check_passed,$(CHECKS)/xcheck_netlist.log,PASS xcheck)

# A synchroniser that ignores rst_n leaves the results port unknown.
check-xcheck-negative: tests/xcheck_tb.sv tests/cases/reset_sync_unreset.sv $(CHECK_RTL)
	@mkdir -p $(CHECKS)
	printf '%s\n' $(CHECK_MODELS) $(filter-out rtl/aoa_reset_sync.sv,$(CHECK_RTL)) \
	    tests/cases/reset_sync_unreset.sv tests/xcheck_tb.sv > $(CHECKS)/xcheck_unreset.f
	$(call CHECK_SIM,$(CHECKS)/xcheck_unreset.f,xcheck_tb) > $(CHECKS)/xcheck_unreset.log 2>&1; \
	    $(call check_failed,$(CHECKS)/xcheck_unreset.log,FAIL xcheck: res_valid is x)

# Scan shift
# $(call check_scan_shift,NETLIST,NAME): trace the chains, then shift through every one
check_scan_shift = python3 scripts/scan_chains.py $(1) $(addprefix --lef ,$(CHECK_LEFS)) \
        --plusargs $(CHECKS)/$(2).lengths > $(CHECKS)/$(2).log 2>&1 && \
    { printf '%s\n' $(CHECK_MODELS) $(1) tests/scan_shift_tb.sv; cat $(CHECKS)/$(2).lengths; } > $(CHECKS)/$(2).f && \
    $(call CHECK_SIM,$(CHECKS)/$(2).f,scan_shift_tb) $(SIM_NETLIST_OPTIONS) >> $(CHECKS)/$(2).log 2>&1

check-scan: $(SCAN_NETLIST) scripts/scan_chains.py tests/scan_shift_tb.sv
	@mkdir -p $(CHECKS)
	$(call check_scan_shift,$(SCAN_NETLIST),scan); $(call check_passed,$(CHECKS)/scan.log,PASS scan_shift)

# One netlist has a chain cut, the other a clock gate that test_mode leaves shut.
check-scan-negative: scripts/scan_chains.py tests/scan_shift_tb.sv tests/cases/scan_chain_open.v \
    tests/cases/scan_clock_stopped.v
	@mkdir -p $(CHECKS)
	$(call check_scan_shift,tests/cases/scan_chain_open.v,scan_open); \
	    $(call check_failed,$(CHECKS)/scan_open.log,FAIL scan_chains: chain 5 stops after 1 flops)
	$(call check_scan_shift,tests/cases/scan_clock_stopped.v,scan_stopped); \
	    $(call check_failed,$(CHECKS)/scan_stopped.log,FAIL scan_shift: chain 2 bit)

# Clock insertion delay and skew
check-clock-tree: $(CLOCK_DEF) scripts/check_clock_tree.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF_SLOW) CHECK_SDC=$(SDC_DIR)/func.sdc CLOCK_CORNER=slow \
	    $(CHECK_LAYOUT) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_slow.log 2>&1; \
	    $(call check_passed,$(CHECKS)/clock_tree_slow.log,PASS clock_tree); slow=$$?; \
	CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF_FAST) CHECK_SDC=$(SDC_DIR)/func.sdc CLOCK_CORNER=fast \
	    $(CHECK_LAYOUT) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree_fast.log 2>&1; \
	    $(call check_passed,$(CHECKS)/clock_tree_fast.log,PASS clock_tree) && test $$slow -eq 0

check-clock-tree-negative: tests/cases/clock_detour.tcl tests/cases/clock_detour.v tests/cases/clock_detour.sdc \
    scripts/check_clock_tree.tcl
	@mkdir -p $(CHECKS)
	CASE_DEF=$(CHECKS)/clock_detour.def $(CHECK_LAYOUT) tests/cases/clock_detour.tcl > $(CHECKS)/clock_detour_build.log 2>&1
	CHECK_DEF=$(CHECKS)/clock_detour.def CHECK_SDC=tests/cases/clock_detour.sdc CLOCK_CORNER=slow \
	    $(CHECK_LAYOUT) scripts/check_clock_tree.tcl > $(CHECKS)/clock_detour.log 2>&1; \
	    $(call check_failed,$(CHECKS)/clock_detour.log,FAIL clock_tree: skew)

# Utilisation
check-utilisation: $(UTILISATION_DEF) scripts/check_utilisation.tcl
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(UTILISATION_DEF) $(CHECK_LAYOUT) scripts/check_utilisation.tcl > $(CHECKS)/utilisation.log 2>&1; \
	    $(call check_passed,$(CHECKS)/utilisation.log,PASS utilisation)

check-utilisation-negative: tests/cases/crowded_core.tcl scripts/check_utilisation.tcl
	@mkdir -p $(CHECKS)
	CASE_DEF=$(CHECKS)/crowded_core.def $(CHECK_LAYOUT) tests/cases/crowded_core.tcl > $(CHECKS)/crowded_core_build.log 2>&1
	CHECK_DEF=$(CHECKS)/crowded_core.def $(CHECK_LAYOUT) scripts/check_utilisation.tcl > $(CHECKS)/crowded_core.log 2>&1; \
	    $(call check_failed,$(CHECKS)/crowded_core.log,FAIL utilisation: .* is outside 53.0% +/- $(UTILISATION_TOLERANCE_PCT))

# Stream pins, east against west
check-stream-pins: $(PINS_DEF) $(PINS_LEF) scripts/check_stream_pins.tcl
	@mkdir -p $(CHECKS)
	CHECK_DEF=$(PINS_DEF) $(CHECK_LAYOUT) scripts/check_stream_pins.tcl > $(CHECKS)/stream_pins.log 2>&1; \
	    $(call check_passed,$(CHECKS)/stream_pins.log,PASS stream_pins)
	$(if $(PINS_LEF),CHECK_LEF=$(PINS_LEF) $(CHECK_LAYOUT) scripts/check_stream_pins.tcl \
	    > $(CHECKS)/stream_pins_lef.log 2>&1; $(call check_passed,$(CHECKS)/stream_pins_lef.log,PASS stream_pins))

check-stream-pins-negative: tests/cases/stream_pin_moved.def scripts/check_stream_pins.tcl
	@mkdir -p $(CHECKS)
	CHECK_DEF=tests/cases/stream_pin_moved.def $(CHECK_LAYOUT) scripts/check_stream_pins.tcl \
	    > $(CHECKS)/stream_pin_moved.log 2>&1; \
	    $(call check_failed,$(CHECKS)/stream_pin_moved.log,FAIL stream_pins: sout_data\[2\] .* differs from sin_data\[2\])

# Lane counts
# The RTL stops at elaboration for any LANES other than 4 and 8. Verilator reports
# that stop as a warning, which -Wno-fatal would let pass (the kit's RAM and cell
# models need -Wno-fatal), so USERFATAL is raised to an error here.
LANES_DIR := build/lanes
LANES_REFUSED := LANES is 6, but only 4 and 8 are supported
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run.removeprefix('+test=') for run in json.load(open('design.json'))['bench']['plusargs']))")
CHECK_SYNTH = timeout $(CHECK_TIMEOUT) $(SYNTH_RUN)
CHECK_BENCH = timeout $(CHECK_TIMEOUT) $(SIM_BENCH)
BENCH_LIST = printf '%s\n' $(CHECK_MODELS) $(CHECK_RTL) $(BENCH_FILES) > $(LANES_DIR)/bench.f
CHECK_LINT = timeout $(CHECK_TIMEOUT) verilator --lint-only --timing -Wno-fatal -Werror-USERFATAL -DFUNCTIONAL \
    --top-module $(BENCH_TOP) -f $(LANES_DIR)/bench.f

.PHONY: check-lanes check-lanes-negative bench-lanes4

# Eight lanes are synthesized by the flow itself.
check-lanes: $(CHECK_RTL) $(BENCH_FILES)
	@mkdir -p $(LANES_DIR)/synth_4
	$(BENCH_LIST)
	$(call CHECK_SYNTH,$(LANES_DIR)/synth_4,4) > $(LANES_DIR)/synth_4.log 2>&1 || { tail -n 5 $(LANES_DIR)/synth_4.log; exit 1; }
	for lanes in 4 8; do \
	    $(call CHECK_BENCH,$(LANES_DIR)/bench.f,$(BENCH_TOP),$$lanes) $(SIM_ELABORATE_OPTIONS) \
	        > $(LANES_DIR)/sim_$$lanes.log 2>&1 || { tail -n 5 $(LANES_DIR)/sim_$$lanes.log; exit 1; }; \
	    $(CHECK_LINT) -DAOA_LANES=$$lanes > $(LANES_DIR)/lint_$$lanes.log 2>&1 \
	        || { grep '^%Error' $(LANES_DIR)/lint_$$lanes.log; exit 1; }; \
	done
	@echo 'PASS lanes: 4 and 8 elaborate'

check-lanes-negative: $(CHECK_RTL) $(BENCH_FILES)
	rm -rf $(LANES_DIR)/synth_6
	mkdir -p $(LANES_DIR)/synth_6
	$(BENCH_LIST)
	$(call CHECK_SYNTH,$(LANES_DIR)/synth_6,6) > $(LANES_DIR)/synth_6.log 2>&1; \
	    $(call check_failed,$(LANES_DIR)/synth_6.log,$(LANES_REFUSED))
	$(call CHECK_BENCH,$(LANES_DIR)/bench.f,$(BENCH_TOP),6) > $(LANES_DIR)/sim_6.log 2>&1; \
	    $(call check_failed,$(LANES_DIR)/sim_6.log,$(LANES_REFUSED))
	$(CHECK_LINT) -DAOA_LANES=6 > $(LANES_DIR)/lint_6.log 2>&1; \
	    $(call check_failed,$(LANES_DIR)/lint_6.log,$(LANES_REFUSED))

# Bench at four lanes
# Every run of the bench on the simulator, each with its own log. The scan time
# must not change with the lane count.
bench-lanes4: $(CHECK_RTL) $(BENCH_FILES)
	@mkdir -p $(LANES_DIR)/bench_4
	@$(BENCH_LIST)
	@failed=0; for run in $(BENCH_RUNS); do \
	    log=$(LANES_DIR)/bench_4/$$run.log; \
	    $(call CHECK_BENCH,$(LANES_DIR)/bench.f,$(BENCH_TOP),4) +test=$$run > $$log 2>&1; status=$$?; \
	    if test $$status -eq 0 && tail -n 1 $$log | grep -q '^BENCH PASS$$' && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS bench_4 $$run"; \
	    else \
	        echo "FAIL bench_4 $$run: exit $$status, see $$log"; failed=1; \
	    fi; \
	done; \
	grep -h '^FIGURE scan_cycles' $(LANES_DIR)/bench_4/workload.log; \
	grep -q '^FIGURE scan_cycles 16384$$' $(LANES_DIR)/bench_4/workload.log \
	    || { echo 'FAIL bench_4 workload: scan_cycles is not 16384'; failed=1; }; \
	exit $$failed

# Scan enable switching
# The tester switches scan_en at the clk falling edge, half the 40 ns test period
# after a rising edge at the pin, which must lie inside its setup and hold window
# at both corners.
SCAN_EN_INPUTS := $(VIEWS)/nembus_aoa.v $(VIEWS)/nembus_aoa_slow.spef $(VIEWS)/nembus_aoa_fast.spef
SCAN_EN_CHECK = SCAN_EN_NETLIST=$(VIEWS)/nembus_aoa.v SCAN_EN_SPEF=$(VIEWS)/nembus_aoa_$(1).spef \
    SCAN_EN_SDC=$(SDC_DIR)/shift.sdc SCAN_EN_CORNER=$(1) SCAN_EN_SWITCH_NS=$(2) SCAN_EN_WORK=$(CHECKS)/scan_enable \
    timeout $(CHECK_TIMEOUT) sta -no_splash -threads 2 -exit scripts/check_scan_enable.tcl

.PHONY: check-scan-enable check-scan-enable-negative check-scan-enable-fast-negative

check-scan-enable: $(SCAN_EN_INPUTS) $(SDC_DIR)/shift.sdc scripts/check_scan_enable.tcl
	@mkdir -p $(CHECKS)/scan_enable
	@failed=0; for corner in slow fast; do \
	    $(call SCAN_EN_CHECK,$$corner,20.0) > $(CHECKS)/scan_enable/$$corner.log 2>&1; \
	    $(call check_passed,$(CHECKS)/scan_enable/$$corner.log,PASS scan_enable) || failed=1; \
	done; exit $$failed

# Switching at the rising edge itself must fail hold.
check-scan-enable-negative: $(SCAN_EN_INPUTS) $(SDC_DIR)/shift.sdc scripts/check_scan_enable.tcl
	@mkdir -p $(CHECKS)/scan_enable
	$(call SCAN_EN_CHECK,slow,0.0) > $(CHECKS)/scan_enable/at_edge.log 2>&1; \
	    $(call check_failed,$(CHECKS)/scan_enable/at_edge.log,FAIL scan_enable: scan_en switching 0.000 ns after a clk edge is outside)

# The same at the fast corner, for a block whose slow corner takes a switch at
# the edge itself
check-scan-enable-fast-negative: $(SCAN_EN_INPUTS) $(SDC_DIR)/shift.sdc scripts/check_scan_enable.tcl
	@mkdir -p $(CHECKS)/scan_enable
	$(call SCAN_EN_CHECK,fast,0.0) > $(CHECKS)/scan_enable/at_edge_fast.log 2>&1; \
	    $(call check_failed,$(CHECKS)/scan_enable/at_edge_fast.log,FAIL scan_enable: scan_en switching 0.000 ns after a clk edge is outside)
