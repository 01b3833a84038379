# Continuous integration
# make ci runs its steps in lanes side by side. A lane is a make of its own
# that runs its steps one after another, and no two lanes build the same file.
# Every lane keeps its log in build/ci. CI fails when a lane fails, once all
# lanes have ended, and prints the end of that lane's log.

CI_LOGS := build/ci

# The mutant draw
# It runs on one core, in a lane of its own from the start. At more cores the
# sign-off command's runner can start a bench script that a process forked by
# another of its threads still holds open for writing, and the run then fails
# with "Text file busy". CI takes no longer for it, because the layouts lane
# is about as long as the draw on one core.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_LANE_mutants := ci-function

# Releases 1.0, 2.1 and 2.2
# The spare check reads 1.0's placed layout beside 2.1's routed one, so these
# releases share a lane. Release 2.1 runs 2.0's stage scripts, so 2.0 is not
# placed here, and its layout without spares is 1.0's placed DEF and netlist.
CI_LANE_layouts := place ci-equivalence early check-floorplan check-floorplan-fails check-scan check-utilisation \
    check-stream-pins g160s-place ci-equivalence-g160s early-g160s check-floorplan-g160s ci-spares g160e2-gds \
    ci-mask-list

# Release 2.3
CI_G160R_LAYOUT := g160r-place early-g160r check-floorplan-g160r ci-equivalence-g160r
CI_LANE_g160r := ci-g160r $(CI_G160R_LAYOUT)

# Release 2.4
# Its placed layout is also the bad input of 3.0's floorplan and utilisation
# checks, which therefore run here once it is made.
CI_G160P_LAYOUT := g160p-place early-g160p check-floorplan-g160p ci-equivalence-g160p
CI_LANE_g160p := ci-g160p $(CI_G160P_LAYOUT) check-floorplan-g160c-negative check-utilisation-g160c-negative

# Release 3.0
# It is laid out from 2.4's netlist, which is made before the lanes start. This
# lane's makes take that netlist as it is (-o), because its rule rewrites the
# list of its inputs' checksums at every call and the g160p lane calls it too.
CI_G160C_LAYOUT := g160c-place early-g160c check-floorplan-g160c check-utilisation-g160c ci-equivalence-g160c
CI_LANE_g160c := $(CI_G160C_LAYOUT)
CI_MAKE_OPTIONS_g160c := -o $(G160P)/synth/nembus_aoa.v

# Function checks of 1.1 and 2.x, lockstep and own checks without a layout
CI_LANE_function := ci-eco1 ci-g160 ci-g160e2 check-lockstep-rtl check-lockstep-negative check-xcheck check-views-db-negative \
    check-xcheck-negative check-lanes check-lanes-negative check-scan-negative check-utilisation-negative \
    check-stream-pins-negative

# Release 3.1
# No other lane reads its netlist, so it is synthesized in its own lane.
CI_G160T_LAYOUT := g160t-place early-g160t check-floorplan-g160t check-utilisation-g160t ci-equivalence-g160t
CI_LANE_g160t := g160t-synth ci-g160t $(CI_G160T_LAYOUT)

CI_LANES := mutants layouts g160r g160p g160c g160t function
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

.PHONY: ci ci-steps ci-sources ci-netlists $(CI_LANES:%=ci-lane-%) ci-function ci-eco1 ci-equivalence ci-g160r ci-g160p

ci: ci-steps ci-sources ci-netlists
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "ci: lanes $(CI_LANES) started"; \
	lanes=; for lane in $(CI_LANES); do \
	    $(MAKE) -j 1 --no-print-directory ci-lane-$$lane > $(CI_LOGS)/$$lane.log 2>&1 & lanes="$$lanes $$lane:$$!"; \
	done; \
	failed=; for entry in $$lanes; do \
	    lane=$${entry%:*}; wait $${entry#*:}; status=$$?; \
	    grep -h '^ci: ' $(CI_LOGS)/$$lane.log; \
	    if test $$status -ne 0; then \
	        failed="$$failed $$lane"; \
	        echo "ci: lane $$lane failed, exit $$status; the end of $(CI_LOGS)/$$lane.log:"; \
	        tail -n 40 $(CI_LOGS)/$$lane.log; \
	    fi; \
	done; \
	passed=$$(cat $(CI_LOGS)/*.log | grep -c '^ci: step .* passed'); \
	stopped=$$(cat $(CI_LOGS)/*.log | grep -c '^ci: step .* failed'); \
	skipped=$$(($(words $(CI_STEPS)) - passed - stopped)); \
	echo "ci: $$passed passed, $$stopped failed$$(test $$skipped -eq 0 || echo ", $$skipped skipped")"; \
	test -z "$$failed" && test $$passed -eq $(words $(CI_STEPS))

# One lane's steps in order, each timed. The lane's make runs with -j 1, so
# that a make -j of ci cannot run a lane's steps side by side.
$(CI_LANES:%=ci-lane-%): ci-lane-%:
	@lane_start=$$(date +%s); \
	for step in $(CI_LANE_$*); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $(CI_MAKE_OPTIONS_$*) $$step || { echo "ci: step $$step failed after $$(($$(date +%s) - start)) s"; exit 1; }; \
	    echo "ci: step $$step passed in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "ci: lane $* passed in $$(($$(date +%s) - lane_start)) s"

# Steps that no rule makes
# A name that only .PHONY lists would pass with nothing done, so each step
# needs a recipe or prerequisites in make's database.
ci-steps:
	@LC_ALL=C $(MAKE) --no-print-directory -pq .ci-database 2>/dev/null | awk -v steps='$(CI_STEPS)' ' \
	    /^# Files/ { files = 1; next }; \
	    /^# (files hash-table stats|VPATH Search Paths)/ { files = 0 }; \
	    !files { next }; \
	    /^# Not a target:/ { skip = 1; next }; \
	    /^$$/ { if (name != "" && (recipe || needs)) made[name] = 1; name = ""; recipe = needs = skip = 0; next }; \
	    name == "" && !skip && /^[^#\t ][^:]*:/ { name = substr($$0, 1, index($$0, ":") - 1); \
	        needs = substr($$0, index($$0, ":") + 1) ~ /[^ :|]/; next }; \
	    /^#  recipe to execute/ { recipe = 1 }; \
	    END { count = split(steps, list, " "); \
	        for (i = 1; i <= count; i++) if (!(list[i] in made)) { print "ci: no rule makes step " list[i]; missing = 1 }; \
	        exit missing }'

# Patched copies of the sources
# Lanes read them side by side, so they are made before the lanes start.
ci-sources: eco1-src g160-src g160e2-src g160r-src g160p-src g160t-src

# 2.4's netlist and 3.0's copy of it
# The 2.4 and 3.0 lanes both read the netlist, so it is made here, first by its
# inputs' checksums and then no older than its sources. The equivalence
# checker's make goes by timestamps and would otherwise synthesize 2.4 again in
# the g160p lane after a fresh copy of unchanged sources.
ci-netlists: ci-sources
	$(MAKE) --no-print-directory g160p-synth
	$(MAKE) --no-print-directory $(G160P)/synth/nembus_aoa.v $(G160P_SYNTH_VARS)
	$(MAKE) --no-print-directory g160c-synth

# Function checks
ci-function:
	signoff run signoff/nembus_aoa.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function -j 1

ci-eco1: $(ECO)/design.json
	signoff run signoff/nembus_aoa_eco1.toml --only lock,design,bench --out build/signoff/ci_eco1 -j 4

ci-g160r: $(G160R)/design.json
	signoff run signoff/nembus_aoa_g160_respin.toml --only lock,design,bench --out build/signoff/ci_g160r -j 4

ci-g160p: $(G160P)/design.json
	signoff run signoff/nembus_aoa_g160_power.toml --only lock,design,bench --out build/signoff/ci_g160p -j 4

# The placed netlist of release 1.0 against the RTL
ci-equivalence: $(PD)/4_place.odb
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PD)/4_place.v EQ_DIR=build/equivalence_place
