# Hand-off abstract
# The chip's router needs antenna figures on every signal pin. They are summed
# over the cells on each port net of the routed DEF, checked against the
# abstract where it has them and inserted where it has none.

HANDOFF_CELL_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach ram,$(RAMS),$(KIT_REF)/sg13g2_sram/lef/$(ram).lef)
LEF_ANTENNA := python3 flow/lef_antenna.py $(addprefix --cells ,$(HANDOFF_CELL_LEFS))

$(VIEWS)/nembus_aoa.lef: $(VIEWS)/work/abstract.lef $(VIEWS_DB)/final.def flow/lef_antenna.py $(HANDOFF_CELL_LEFS)
	$(LEF_ANTENNA) --def $(VIEWS_DB)/final.def --abstract $< --out $@ > $(VIEWS)/work/lef_antenna.log 2>&1 \
	    || { grep FAIL $(VIEWS)/work/lef_antenna.log | head -n 20; exit 1; }
	@grep '^lef_antenna:' $(VIEWS)/work/lef_antenna.log

# Antenna figures of the hand-off LEF
.PHONY: check-lef-antenna check-lef-antenna-negative
LEF_ANTENNA_CHECKS := build/checks/lef_antenna
ANTENNA_LEF ?= $(VIEWS)/nembus_aoa.lef

check-lef-antenna: $(ANTENNA_LEF) $(VIEWS_DB)/final.def flow/lef_antenna.py
	@mkdir -p $(LEF_ANTENNA_CHECKS)
	$(LEF_ANTENNA) --def $(VIEWS_DB)/final.def --check $(ANTENNA_LEF) > $(LEF_ANTENNA_CHECKS)/check.log 2>&1; \
	    $(call check_passed,$(LEF_ANTENNA_CHECKS)/check.log,PASS lef_antenna)

# Bad inputs, cut from the real abstract and DEF
# The abstract stripped of every antenna statement must come out with the
# figures that the real one has. A hand-off LEF with one pin's gate area changed
# or removed must fail the check, and a small DEF that lost one port's net must
# stop the script while the same DEF with the net passes.
ANTENNA_CASES := $(LEF_ANTENNA_CHECKS)/cases

check-lef-antenna-negative: $(VIEWS)/work/abstract.lef $(ANTENNA_LEF) $(VIEWS_DB)/final.def flow/lef_antenna.py \
    tests/cases/lef_antenna_cases.py
	rm -rf $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_CASES)
	python3 tests/cases/lef_antenna_cases.py --abstract $(VIEWS)/work/abstract.lef --lef $(ANTENNA_LEF) \
	    --def $(VIEWS_DB)/final.def --out $(ANTENNA_CASES)
	$(LEF_ANTENNA) --def $(VIEWS_DB)/final.def --check $(VIEWS)/work/abstract.lef \
	    --figures $(ANTENNA_CASES)/abstract.figures > $(ANTENNA_CASES)/abstract.log 2>&1; \
	    $(call check_passed,$(ANTENNA_CASES)/abstract.log,PASS lef_antenna)
	$(LEF_ANTENNA) --def $(VIEWS_DB)/final.def --abstract $(ANTENNA_CASES)/stripped.lef --out $(ANTENNA_CASES)/stripped_out.lef \
	    --figures $(ANTENNA_CASES)/stripped.figures > $(ANTENNA_CASES)/stripped.log 2>&1; \
	    $(call check_passed,$(ANTENNA_CASES)/stripped.log,lef_antenna: .* 0 figures checked)
	test -s $(ANTENNA_CASES)/abstract.figures
	diff $(ANTENNA_CASES)/abstract.figures $(ANTENNA_CASES)/stripped.figures
	@echo "inserted figures equal the abstract's on $$(wc -l < $(ANTENNA_CASES)/abstract.figures) pins"
	$(LEF_ANTENNA) --def $(VIEWS_DB)/final.def --check $(ANTENNA_CASES)/gate_changed.lef > $(ANTENNA_CASES)/gate_changed.log 2>&1; \
	    $(call check_failed,$(ANTENNA_CASES)/gate_changed.log,FAIL lef_antenna: sin_data\[5\] ANTENNAGATEAREA 0.400000 differs)
	$(LEF_ANTENNA) --def $(VIEWS_DB)/final.def --check $(ANTENNA_CASES)/gate_removed.lef > $(ANTENNA_CASES)/gate_removed.log 2>&1; \
	    $(call check_failed,$(ANTENNA_CASES)/gate_removed.log,FAIL lef_antenna: mbist_we has no ANTENNAGATEAREA)
	$(LEF_ANTENNA) --def $(ANTENNA_CASES)/small.def --abstract $(ANTENNA_CASES)/small.lef \
	    --out $(ANTENNA_CASES)/small_out.lef > $(ANTENNA_CASES)/small.log 2>&1; \
	    $(call check_passed,$(ANTENNA_CASES)/small.log,lef_antenna: 4 inputs)
	$(LEF_ANTENNA) --def $(ANTENNA_CASES)/lost_net.def --abstract $(ANTENNA_CASES)/small.lef \
	    --out $(ANTENNA_CASES)/lost_net_out.lef > $(ANTENNA_CASES)/lost_net.log 2>&1; \
	    $(call check_failed,$(ANTENNA_CASES)/lost_net.log,FAIL lef_antenna: sin_valid net sin_valid is not in the DEF)
	test ! -e $(ANTENNA_CASES)/lost_net_out.lef
