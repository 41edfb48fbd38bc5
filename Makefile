# I/O coherency unit: build entry points
BUILD      ?= build
THREADS    ?= 8
TOP        := iocu

RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all help
all: views

help:
	@echo "make ci | synth | floorplan | place | equivalence | equivalence-layout | check-floorplan | check-scan | check-reset | model"
	@echo "make views | signoff | check-targets | check-floorplan-final | check-scan-final | check-reset-final"

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

# continuous integration: function checks, the flow through global placement, equivalence and early sign-off
SIGNOFF      := signoff
CI_DIR       := $(BUILD)/ci
CI_FUNCTION  ?= lock,design,bench,mutants,coverage
PLACED_DEF   := $(BUILD)/layout/3_place.def

.PHONY: ci ci-function ci-layout ci-tests
ci: ci-function ci-layout ci-tests

ci-function:
	$(SIGNOFF) run signoff/iocu.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_DIR)/function

ci-layout: place
	$(MAKE) equivalence-layout
	$(SIGNOFF) run signoff/iocu.toml --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early
	$(MAKE) check-floorplan
	$(MAKE) check-targets TARGETS_DEF=$(PLACED_DEF)
	$(MAKE) check-power-sources
	$(MAKE) check-scan
	$(MAKE) check-reset

ci-tests: place
	python3 -m pytest -q tests

# formal answers to the mutants that no bench run reaches, outside CI (about three minutes); mutant 29 is a
# listed miss, so the target fails until it is proved
.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/mutant_proofs.py --out $(BUILD)/mutant_proofs

# hand-off views of the final layout
VIEWS            := $(BUILD)/views
VIEWS_WORK       := $(VIEWS)/work
VIEWS_DATABASE   ?= $(BUILD)/layout/6_final.odb
VIEWS_CORNERS    := SS TT FF
VIEWS_MODES      := func shift
# VIEWS_PARASITICS = placement gives early models from an unrouted database with its clock tree, and no SPEF.
VIEWS_PARASITICS ?= extracted
VIEWS_THREADS    ?= $(THREADS)
VIEWS_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS) VIEWS_DATABASE=$(VIEWS_DATABASE) \
                    VIEWS_MODES="$(VIEWS_MODES)" VIEWS_SDC_DIR=constraints VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
                    VIEWS_MODEL_SDC=$(VIEWS_WORK)/$(TOP)_$(firstword $(VIEWS_MODES))_model.sdc
VIEWS_DESIGN      = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEWS_TIMING      = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib \
                      $(if $(filter extracted,$(VIEWS_PARASITICS)),$(VIEWS)/$(TOP)_$(corner).spef))

.PHONY: views
views: $(VIEWS)/$(TOP).gds $(VIEWS_DESIGN) $(VIEWS_TIMING)

$(VIEWS)/$(TOP).gds: $(BUILD)/layout/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# The final stage writes its database beside the DEF.
$(VIEWS_DESIGN) &: $(BUILD)/layout/final.def flow/views.tcl flow/settings.tcl tools/layout_hooks.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_PART=design VIEWS_CORNER=$(firstword $(VIEWS_CORNERS)) \
	  $(PNR) -threads $(VIEWS_THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/design.log 2>&1 \
	  || { tail -30 $(VIEWS_WORK)/design.log; exit 1; }

# One session a corner: with several corners loaded, the fast model took the slow clock-to-output.
$(VIEWS)/$(TOP)_%.lib: $(VIEWS_DESIGN)
	$(VIEWS_ENV) VIEWS_PART=corner VIEWS_CORNER=$* \
	  $(PNR) -threads $(VIEWS_THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/$*.log 2>&1 \
	  || { tail -30 $(VIEWS_WORK)/$*.log; exit 1; }

# The corner's session writes its parasitics beside the model.
$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_%.lib
	test -f $@

# sign-off: the layout from the stages, the sign-off command, then the project's own checks on the final layout
# Every part runs and writes its one-line verdict before the target fails on any of them. The sign-off command's
# SIGNOFF OPEN exits 0, so only its FAIL and ERROR fail the target.
SIGNOFF_OUT  := $(BUILD)/signoff/iocu
SIGNOFF_OWN  := $(BUILD)/signoff/own
SIGNOFF_ONLY ?=
# A whole run of about 110,000 instances with fill needs about 36 GB at four jobs, and more at eight.
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run, after a change that moves the main figures.
SIGNOFF_RECORD ?=
SIGNOFF_DEF  := $(shell python3 -c "import tomllib;print(tomllib.load(open('signoff/iocu.toml','rb'))['files']['def'])")

# The command reads the layout that its configuration names, so the own checks must look at the same one.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(abspath $(BUILD)/layout/final.def),$(abspath $(SIGNOFF_DEF)))
$(error sign-off judges $(SIGNOFF_DEF), not $(BUILD)/layout/final.def)
endif
endif

define signoff_part
	@$(2) > $(SIGNOFF_OWN)/$(1).log 2>&1; status=$$?; \
	  printf '%-5s %-10s %s\n' "$$(if [ $$status -eq 0 ]; then echo pass; else echo FAIL; fi)" $(1) \
	    "$$(grep -v '^make' $(SIGNOFF_OWN)/$(1).log | tail -n 1)" | tee $(SIGNOFF_OWN)/$(1).verdict
endef

.PHONY: signoff signoff-parts
signoff: $(BUILD)/layout/final.def $(BUILD)/layout/final.gds
	$(MAKE) --no-print-directory signoff-parts

signoff-parts:
	@rm -rf $(SIGNOFF_OWN) && mkdir -p $(SIGNOFF_OWN)
	$(call signoff_part,sign-off,$(SIGNOFF) run signoff/iocu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) \
	  $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(filter 1,$(SIGNOFF_RECORD)),--record))
	$(call signoff_part,floorplan,$(MAKE) --no-print-directory check-floorplan-final)
	$(call signoff_part,targets,$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(BUILD)/layout/final.def)
	$(call signoff_part,scan,$(MAKE) --no-print-directory check-scan-final)
	$(call signoff_part,reset,$(MAKE) --no-print-directory check-reset-final)
	$(call signoff_part,clock,$(MAKE) --no-print-directory check-clock)
	$(call signoff_part,power-sources,$(MAKE) --no-print-directory check-power-sources)
	@! grep -q '^FAIL' $(SIGNOFF_OWN)/*.verdict
