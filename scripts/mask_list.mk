# Masks that release 2.2 remakes: its GDS against release 2.1's, layer by layer
#
# Both layouts are read as they stand and are never prerequisites, so that the
# check cannot start a rebuild of any release. A missing file fails.

# The pass and fail macros and the time limit of the project's checks, when
# this file is read on its own
ifeq ($(origin check_failed),undefined)
include scripts/checks.mk
endif

MASK_BEFORE ?= build/g160_spares/pd/final.gds
MASK_AFTER ?= build/g160_eco2/pd/final.gds
MASK_CHECKS ?= build/g160_eco2/checks/mask_list
MASK_REPORT ?= $(MASK_CHECKS)/mask_list.rpt
MASK_THREADS ?= 4
MASK_LAYER_NAMES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The GDS is read with the layout viewer's Python.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_LIST = timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/mask_list.py --top nembus_aoa \
    --layer-names $(MASK_LAYER_NAMES) --threads $(MASK_THREADS)

.PHONY: check-mask-list check-mask-list-negative

check-mask-list: scripts/mask_list.py
	@mkdir -p $(MASK_CHECKS)
	$(MASK_LIST) --report $(MASK_REPORT) $(MASK_BEFORE) $(MASK_AFTER) > $(MASK_CHECKS)/mask_list.log 2>&1; \
	    status=$$?; cat $(MASK_CHECKS)/mask_list.log; test $$status -eq 0 && grep -q '^PASS mask_list:' $(MASK_CHECKS)/mask_list.log

# Bad copies of the 2.1 layout
# A 10 um square at the centre of the outline is added on Metal1 in one copy and
# on Metal5 in the other, and each must fail naming its layer. A copy with its
# top cell renamed and a missing file must fail too. With MASK_CASE_CLIP_UM set,
# the copies are made from a square of that side at the centre, so that CI
# compares small layouts.
MASK_CASES := $(MASK_CHECKS)/cases
MASK_CASE_SOURCE ?= $(MASK_BEFORE)
MASK_CASE_CLIP_UM ?=
MASK_CASE_BASE = $(if $(MASK_CASE_CLIP_UM),$(MASK_CASES)/clip.gds,$(MASK_CASE_SOURCE))
MASK_CASE_MAKE = $(KLAYOUT_PYTHON) tests/cases/mask_list_cases.py

# $(call mask_case,COPY,MESSAGE)
mask_case = $(MASK_LIST) --report $(MASK_CASES)/$(1).rpt $(MASK_CASE_BASE) $(MASK_CASES)/$(1).gds \
    > $(MASK_CASES)/$(1).log 2>&1; $(call check_failed,$(MASK_CASES)/$(1).log,$(2))

check-mask-list-negative: scripts/mask_list.py tests/cases/mask_list_cases.py
	@test -r $(MASK_CASE_SOURCE) || { echo "FAIL mask_list: missing $(MASK_CASE_SOURCE)"; exit 1; }
	rm -rf $(MASK_CASES)
	mkdir -p $(MASK_CASES)
	$(if $(MASK_CASE_CLIP_UM),$(MASK_CASE_MAKE) $(MASK_CASE_SOURCE) $(MASK_CASES)/clip.gds --clip $(MASK_CASE_CLIP_UM))
	$(MASK_CASE_MAKE) $(MASK_CASE_BASE) $(MASK_CASES)/metal1_added.gds --square 8
	$(MASK_CASE_MAKE) $(MASK_CASE_BASE) $(MASK_CASES)/metal5_added.gds --square 67
	$(MASK_CASE_MAKE) $(MASK_CASE_BASE) $(MASK_CASES)/top_renamed.gds --rename-top nembus_aoa_copy
	$(call mask_case,metal1_added,FAIL mask_list: 1 of 1 differing layers is outside .*: Metal1 drawing 8/0$$)
	$(call mask_case,metal5_added,FAIL mask_list: 1 of 1 differing layers is outside .*: Metal5 drawing 67/0$$)
	$(call mask_case,top_renamed,FAIL mask_list: top cell of .*top_renamed.gds is nembus_aoa_copy. not nembus_aoa)
	$(call mask_case,absent,FAIL mask_list: cannot read .*absent.gds: no such file)
