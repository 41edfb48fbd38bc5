# I/O coherency unit: build entry points
BUILD      ?= build
THREADS    ?= 8
TOP        := iocu

RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all help
all: views views-eco

help:
	@echo "make ci | synth | floorplan | place | equivalence | equivalence-layout | check-floorplan | check-scan | check-reset | model"
	@echo "make views | signoff | check-targets | check-floorplan-final | check-scan-final | check-reset-final"

include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include model/model.mk
include scripts/checks.mk

# continuous integration: function checks, the flow through global placement, equivalence and early sign-off
SIGNOFF      := signoff
CI_DIR       := $(BUILD)/ci
CI_FUNCTION  ?= lock,design,bench,mutants,coverage
PLACED_DEF   := $(BUILD)/layout/3_place.def

.PHONY: ci ci-function ci-eco ci-layout ci-tests
ci: ci-function ci-eco ci-layout ci-tests

ci-function:
	$(SIGNOFF) run signoff/iocu.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_DIR)/function

# the ECO revision's design and bench, on the patched copy of the sources
ci-eco: eco-source
	$(SIGNOFF) run signoff/iocu_eco.toml -D eco=$(ECO) --only design,bench -j $(THREADS) --out $(CI_DIR)/eco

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

# formal answers to the mutants that no bench run reaches, outside CI (about 25 minutes)
.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/mutant_proofs.py --out $(BUILD)/mutant_proofs

# hand-off views of the final layout
VIEWS            := $(BUILD)/views
VIEWS_WORK       := $(VIEWS)/work
VIEWS_DATABASE   ?= $(BUILD)/layout/6_final.odb
VIEWS_DEF        ?= $(BUILD)/layout/final.def
VIEWS_GDS        ?= $(BUILD)/layout/final.gds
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

$(VIEWS)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

# The final stage writes its database beside the DEF.
$(VIEWS_DESIGN) &: $(VIEWS_DEF) flow/views.tcl flow/settings.tcl tools/layout_hooks.tcl $(wildcard constraints/*.sdc)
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

# the same views of the ECO revision, from the ECO's final database
.PHONY: views-eco
views-eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
	$(MAKE) --no-print-directory views VIEWS=$(BUILD)/views/eco VIEWS_DATABASE=$(ECO_LAYOUT)/6_final.odb \
	  VIEWS_DEF=$(ECO_LAYOUT)/final.def VIEWS_GDS=$(ECO_LAYOUT)/final.gds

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
	@$(3) > $(1)/$(2).log 2>&1; status=$$?; \
	  printf '%-5s %-10s %s\n' "$$(if [ $$status -eq 0 ]; then echo pass; else echo FAIL; fi)" $(2) \
	    "$$(grep -v '^make' $(1)/$(2).log | tail -n 1)" | tee $(1)/$(2).verdict
endef

# Both revisions are judged, the base first and then the ECO on the base's final database.
.PHONY: signoff signoff-parts signoff-eco-parts
signoff: $(BUILD)/layout/final.def $(BUILD)/layout/final.gds
	@$(MAKE) --no-print-directory signoff-parts; base=$$?; \
	  $(MAKE) --no-print-directory signoff-eco-parts; eco=$$?; \
	  test $$base -eq 0 -a $$eco -eq 0

signoff-parts: $(BUILD)/layout/final.def $(BUILD)/layout/final.gds
	@rm -rf $(SIGNOFF_OWN) && mkdir -p $(SIGNOFF_OWN)
	$(call signoff_part,$(SIGNOFF_OWN),sign-off,$(SIGNOFF) run signoff/iocu.toml -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(if $(filter 1,$(SIGNOFF_RECORD)),--record))
	$(call signoff_part,$(SIGNOFF_OWN),floorplan,$(MAKE) --no-print-directory check-floorplan-final)
	$(call signoff_part,$(SIGNOFF_OWN),targets,$(MAKE) --no-print-directory check-targets \
	  TARGETS_DEF=$(BUILD)/layout/final.def)
	$(call signoff_part,$(SIGNOFF_OWN),scan,$(MAKE) --no-print-directory check-scan-final)
	$(call signoff_part,$(SIGNOFF_OWN),reset,$(MAKE) --no-print-directory check-reset-final)
	$(call signoff_part,$(SIGNOFF_OWN),clock,$(MAKE) --no-print-directory check-clock)
	$(call signoff_part,$(SIGNOFF_OWN),power-sources,$(MAKE) --no-print-directory check-power-sources)
	@! grep -q '^FAIL' $(SIGNOFF_OWN)/*.verdict

# The ECO revision: its own configuration, with the frozen base, and the own checks on its final netlist.
SIGNOFF_ECO_OUT := $(BUILD)/signoff/iocu_eco
SIGNOFF_ECO_OWN := $(BUILD)/signoff/own_eco
SIGNOFF_ECO_VARS = -D eco=$(ECO) -D base=$(ECO_BASE)

signoff-eco-parts: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
	@rm -rf $(SIGNOFF_ECO_OWN) && mkdir -p $(SIGNOFF_ECO_OWN)
	$(call signoff_part,$(SIGNOFF_ECO_OWN),sign-off,$(SIGNOFF) run signoff/iocu_eco.toml $(SIGNOFF_ECO_VARS) \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_OUT) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	  $(if $(filter 1,$(SIGNOFF_RECORD)),--record))
	$(call signoff_part,$(SIGNOFF_ECO_OWN),targets,$(MAKE) --no-print-directory check-targets \
	  TARGETS_DEF=$(ECO_LAYOUT)/final.def)
	$(call signoff_part,$(SIGNOFF_ECO_OWN),scan,$(MAKE) --no-print-directory eco-check-scan)
	$(call signoff_part,$(SIGNOFF_ECO_OWN),reset,$(MAKE) --no-print-directory eco-check-reset)
	@! grep -q '^FAIL' $(SIGNOFF_ECO_OWN)/*.verdict
