# ------------------------------------------------------------------
# judge.mk: make rules of the judge
# ------------------------------------------------------------------
# judge SIZE=mini ARR=chip9 RUN=base     measure one run against the bars (build/judge/SIZE/ARR/RUN)
# compare SIZE=mini ARR=chip9            the tool's run against base (and rerun, if judged), bar by bar
# judge-signoff SIZE=.. ARR=.. RUN=..    signoff checks of the top on one run, into the judge's folder
# judge-png SIZE=.. ARR=.. RUN=..        placement picture with the trunk, unless the run has one
# judge-all SIZE=.. ARR=..               signoff and judge base, rerun and tool, then compare
# judge-test                             the judge's own tests on mini's outputs

JUDGE_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
JUDGE_REPO     := $(abspath $(JUDGE_DIR)/..)
# A variant's top (flow/top.mk) lies under ARR-VARIANT and reads its views
JUDGE_SUFFIX    = $(if $(VARIANT),-$(VARIANT))
JUDGE_ARR       = $(ARR)$(JUDGE_SUFFIX)
# chip11 reads the nch5 views, as in flow/top.mk
JUDGE_ARR_VIEWS_chip11 = nch5
JUDGE_VIEW_VARIANT = $(or $(VARIANT),$(JUDGE_ARR_VIEWS_$(ARR)))
JUDGE_VIEW_SUFFIX  = $(if $(JUDGE_VIEW_VARIANT),-$(JUDGE_VIEW_VARIANT))
JUDGE_BUILD     = $(JUDGE_REPO)/build/judge/$(SIZE)/$(JUDGE_ARR)
JUDGE_RUN_OUT   = $(JUDGE_REPO)/build/top/$(SIZE)/$(JUDGE_ARR)/$(RUN)/out
JUDGE_JOBS     ?= 4
JUDGE_SIGNOFF_CHECKS ?= placement,grid,routing,antenna,drc,lvs,corners,parasitics,electrical,sdc,constrained,exceptions,slack,clocks
JUDGE_SIGNOFF_VARS    = -D size=$(SIZE) -D arr=$(JUDGE_ARR) -D run=$(RUN) \
                        $(if $(JUDGE_VIEW_VARIANT),-D variant=$(JUDGE_VIEW_SUFFIX))

.PHONY: judge compare judge-signoff judge-png judge-all judge-test judge-vars

judge-vars:
	@test -n "$(SIZE)" || { echo "judge: give SIZE=mini or SIZE=full"; exit 2; }
	@test -n "$(ARR)" || { echo "judge: give ARR, for example ARR=chip9"; exit 2; }

judge: judge-vars
	@test -n "$(RUN)" || { echo "judge: give RUN=base, rerun or tool"; exit 2; }
	python3 $(JUDGE_DIR)/judge.py --size $(SIZE) --arr $(JUDGE_ARR) --run $(RUN) --jobs $(JUDGE_JOBS) \
	    --views $(JUDGE_REPO)/build/views/$(SIZE)$(JUDGE_VIEW_SUFFIX)

compare: judge-vars
	python3 $(JUDGE_DIR)/compare.py --base $(JUDGE_BUILD)/base/judge.json \
	    $(if $(wildcard $(JUDGE_BUILD)/rerun/judge.json),--rerun $(JUDGE_BUILD)/rerun/judge.json) \
	    --tool $(JUDGE_BUILD)/tool/judge.json --text $(JUDGE_BUILD)/compare.txt

# drc and lvs read only the run's GDS and database, so a rerun whose
# layout equals the baseline's (same_layout.py, which clears the GDS's
# dates) takes the baseline's verdicts and skips them; same_as_base.txt
# says so. A comparison that cannot run leaves both checks in.
JUDGE_BASE_OUT = $(JUDGE_REPO)/build/top/$(SIZE)/$(JUDGE_ARR)/base/out

# signoff empties its --out folder, so each run gets one of its own.
# The checks that read cell functions need a typical corner and run
# from their own file.
judge-signoff: judge-vars
	@test -n "$(RUN)" || { echo "judge: give RUN=base, rerun or tool"; exit 2; }
	mkdir -p $(JUDGE_BUILD)/$(RUN)
	rm -f $(JUDGE_BUILD)/$(RUN)/same_as_base.txt
	checks='$(JUDGE_SIGNOFF_CHECKS)'; \
	if [ "$(RUN)" = rerun ] && python3 $(JUDGE_DIR)/same_layout.py $(JUDGE_BASE_OUT) $(JUDGE_RUN_OUT) \
	    --text $(JUDGE_BUILD)/$(RUN)/layout_digests.txt; then \
	  checks=$$(echo "$$checks" | tr , '\n' | grep -v -x -e drc -e lvs | paste -s -d ,); \
	  { echo "drc and lvs not run: the layout equals the baseline's"; \
	    cat $(JUDGE_BUILD)/$(RUN)/layout_digests.txt; } > $(JUDGE_BUILD)/$(RUN)/same_as_base.txt; \
	fi; \
	cd $(JUDGE_REPO) && signoff run signoff/mc_chip.toml $(JUDGE_SIGNOFF_VARS) -j $(JUDGE_JOBS) \
	    --only $$checks --out build/judge/$(SIZE)/$(JUDGE_ARR)/$(RUN)/signoff; \
	    test $$? -le 1
	cd $(JUDGE_REPO) && signoff run signoff/mc_chip_logic.toml $(JUDGE_SIGNOFF_VARS) -j $(JUDGE_JOBS) \
	    --only macros,equiv,structure,size,crossings --out build/judge/$(SIZE)/$(JUDGE_ARR)/$(RUN)/signoff_logic; \
	    test $$? -le 1

judge-png: judge-vars
	@if ls $(JUDGE_RUN_OUT)/*.png >/dev/null 2>&1; then \
	    echo "judge: $(JUDGE_RUN_OUT) has its own picture"; \
	else \
	    python3 $(JUDGE_DIR)/png.py $(firstword $(wildcard $(JUDGE_RUN_OUT)/*.odb)) \
	        $(JUDGE_BUILD)/$(RUN)/placement.png --judge $(JUDGE_BUILD)/$(RUN)/judge.json; \
	fi

judge-all: judge-vars
	for run in base rerun tool; do \
	    $(MAKE) -j1 -f $(JUDGE_DIR)/judge.mk judge-signoff judge SIZE=$(SIZE) ARR=$(ARR) RUN=$$run || exit 1; \
	done
	$(MAKE) -f $(JUDGE_DIR)/judge.mk compare SIZE=$(SIZE) ARR=$(ARR)

judge-test:
	cd $(JUDGE_REPO) && python3 -m pytest tests/judge -q
