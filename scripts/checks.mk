# Project checks that sign-off does not make: targets, scan shift and unknown outputs after reset

CHECK_THREADS   ?= 2
CHECK_DIR       ?= $(BUILD)/checks
CELL_MODELS     ?= $(ASAP7_DIR)/verilog/stdcell
MACRO_MODELS    ?= rtl/macros
CHECK_SIMULATOR  = tools/sim_run.sh $(SIM)

.PHONY: check-scan check-reset check-targets check-floorplan-final check-scan-final check-reset-final

# scan shift on the stitched netlist
SCAN_NETLIST ?= $(BUILD)/layout/place.v
SCAN_OUT     ?= $(CHECK_DIR)/scan

$(BUILD)/layout/place.v: $(BUILD)/layout/3_place.def

check-scan: $(SCAN_NETLIST)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) --macros $(MACRO_MODELS) \
	  --bench scripts/check_scan_tb.sv --simulator "$(CHECK_SIMULATOR)" --threads $(CHECK_THREADS) \
	  --out $(SCAN_OUT)

# unknown outputs after reset, on the RTL and the synthesized netlist
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_SOURCES ?=
RESET_ONLY    ?=
RESET_OUT     ?= $(CHECK_DIR)/reset

# The RTL's assertions are left out: from an all-X start they fail at the first edge, before the control
# reset is known.
check-reset: $(RESET_NETLIST)
	python3 scripts/check_reset.py --design design.json $(if $(RESET_SOURCES),--sources $(RESET_SOURCES)) \
	  $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST)) $(if $(RESET_ONLY),--only $(RESET_ONLY)) \
	  --cells $(CELL_MODELS) --macros $(MACRO_MODELS) --bench scripts/check_reset_tb.sv --no-assertions \
	  --simulator "$(CHECK_SIMULATOR)" --threads $(CHECK_THREADS) --out $(RESET_OUT)

# targets on the final layout, or on the placed one until routing exists
TARGETS_DEF   ?= $(firstword $(wildcard $(BUILD)/layout/final.def) $(BUILD)/layout/3_place.def)
TARGETS_START ?= $(BUILD)/layout/2_scan.def

check-targets: $(TARGETS_DEF)
	python3 scripts/check_targets.py --def $(TARGETS_DEF) --start $(TARGETS_START) --settings flow/settings.tcl

# scan shift and reset on the final netlist, which the final stage writes without taps, fill and decap
FINAL_NETLIST ?= $(BUILD)/layout/final.v
FINAL_CHECKS  ?= $(CHECK_DIR)/final

$(FINAL_NETLIST): $(BUILD)/layout/final.def

check-scan-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_NETLIST) SCAN_OUT=$(FINAL_CHECKS)/scan

check-reset-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(FINAL_NETLIST) RESET_ONLY=netlist \
	  RESET_OUT=$(FINAL_CHECKS)/reset

# floorplan and scan targets on the final layout
check-floorplan-final: $(BUILD)/layout/final.def
	python3 scripts/check_floorplan.py --def $< --start $(TARGETS_START) --settings flow/settings.tcl

# supply feed points of the drop analysis, from the bump map over the floorplan's grid
POWER_SOURCES := signoff/iocu_power.toml
POWER_FLOORPLAN ?= $(BUILD)/layout/1_floorplan.def

.PHONY: power-sources check-power-sources
power-sources: $(POWER_FLOORPLAN)
	python3 scripts/power_sources.py --def $< --source-name "the floorplan DEF" --out $(POWER_SOURCES)

# The committed feed points must be those of the grid that was built.
check-power-sources: $(POWER_FLOORPLAN)
	@mkdir -p $(CHECK_DIR)
	python3 scripts/power_sources.py --def $< --source-name "the floorplan DEF" --out $(CHECK_DIR)/iocu_power.toml
	cmp $(CHECK_DIR)/iocu_power.toml $(POWER_SOURCES)

# skew and insertion delay of the clock tree, from the arrival lists that the clock tree stage writes
CLOCK_REPORTS ?= $(BUILD)/layout/reports/cts_arrival_slow.rpt $(BUILD)/layout/reports/cts_arrival_fast.rpt

.PHONY: check-clock
check-clock: $(BUILD)/layout/4_cts.def
	@mkdir -p $(CHECK_DIR)
	python3 scripts/clock_report.py --limit 30 --out $(CHECK_DIR)/clock.rpt $(CLOCK_REPORTS)
