# Project checks that sign-off does not make: scan shift and unknown outputs after reset

CHECK_THREADS   ?= 2
CHECK_DIR       ?= $(BUILD)/checks
CELL_MODELS     ?= $(ASAP7_DIR)/verilog/stdcell
MACRO_MODELS    ?= rtl/macros
CHECK_SIMULATOR  = tools/sim_run.sh $(SIM)

.PHONY: check-scan check-reset

# scan shift on the stitched netlist
SCAN_NETLIST ?= $(BUILD)/layout/place.v

$(BUILD)/layout/place.v: $(BUILD)/layout/3_place.def

check-scan: $(SCAN_NETLIST)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --bench scripts/check_scan_tb.sv --simulator "$(CHECK_SIMULATOR)" --threads $(CHECK_THREADS) \
	  --out $(CHECK_DIR)/scan

# unknown outputs after reset, on the RTL and the synthesized netlist
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_SOURCES ?=
RESET_ONLY    ?=

# The RTL's assertions are left out: from an all-X start they fail at the first edge, before the control
# reset is known.
check-reset: $(RESET_NETLIST)
	python3 scripts/check_reset.py --design design.json $(if $(RESET_SOURCES),--sources $(RESET_SOURCES)) \
	  $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST)) $(if $(RESET_ONLY),--only $(RESET_ONLY)) \
	  --cells $(CELL_MODELS) --macros $(MACRO_MODELS) --bench scripts/check_reset_tb.sv --no-assertions \
	  --simulator "$(CHECK_SIMULATOR)" --threads $(CHECK_THREADS) --out $(CHECK_DIR)/reset
