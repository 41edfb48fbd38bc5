# I/O coherency unit: build entry points
BUILD      ?= build
THREADS    ?= 8
TOP        := iocu

RTL_FILES  := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

.PHONY: all help
all: synth

help:
	@echo "make synth | place | model | bench | ci | signoff | views"

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
