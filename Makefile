# I/O coherency unit: build entry points
BUILD      ?= build
THREADS    ?= 8
TOP        := iocu

RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all help
all: synth

help:
	@echo "make ci | synth | floorplan | place | eqcheck | eqcheck-layout | check-floorplan | check-scan | check-reset | model"

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
include scripts/checks.mk

# continuous integration: function checks, the flow through global placement, equivalence and early sign-off
SIGNOFF      := signoff
CI_DIR       := $(BUILD)/ci
CI_FUNCTION  ?= lock,design,bench,mutants
PLACED_DEF   := $(BUILD)/layout/3_place.def

.PHONY: ci ci-function ci-layout ci-tests
ci: ci-function ci-layout ci-tests

ci-function:
	$(SIGNOFF) run signoff/iocu.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_DIR)/function

ci-layout: place
	$(MAKE) eqcheck-layout
	$(SIGNOFF) run signoff/iocu.toml --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early
	$(MAKE) check-floorplan
	$(MAKE) check-scan
	$(MAKE) check-reset

ci-tests: place
	python3 -m pytest -q tests
