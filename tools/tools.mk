# In-house tools: commands for the other make fragments, and the synthesis and equivalence rules

comma := ,
empty :=
space := $(empty) $(empty)

SYNTH     := gatesyn
PNR       := laypnr
SIM       := poppy
EQCHECK   := eqcheck
OPENROAD  := openroad

ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_DIR

# Synthesis and equivalence runs repeat exactly at a fixed thread count.
TOOL_THREADS := 4

# synthesis
SYNTH_DIR        ?= $(BUILD)/synth
SYNTH_SDC        ?= constraints/iocu_func.sdc
SYNTH_PARAMETERS ?=
SYNTH_NETLIST    := $(SYNTH_DIR)/iocu.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(wildcard constraints/*.sdc) design.json
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl out=$(SYNTH_DIR) threads=$(TOOL_THREADS) \
	  sdc=$(SYNTH_SDC) parameters=$(SYNTH_PARAMETERS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|OUT-012|SDC-00' $(SYNTH_DIR)/synth.log || true

# equivalence
# The checker refuses inputs in its working folder and paths through links, so each job runs in the real folder
# with its inputs one level below. A layout netlist is compared in functional mode: scan_en is held at 0, and
# scan_out is taken off both designs.
KIT_LIBERTY = $(sort $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
              $(ASAP7_DIR)/lib/NLDM/fakeram7_256x256.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR     ?= $(SYNTH_DIR)/eqcheck
EQCHECK_SCAN    ?= 0
EQCHECK_REMOVE  := $(if $(filter 1,$(EQCHECK_SCAN)),--remove-port scan_out)

.PHONY: eqcheck eqcheck-layout
eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBERTY)) --threads $(TOOL_THREADS) $(EQCHECK_REMOVE) \
	  --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	python3 tools/netlist_ports.py --top $(TOP) $(if $(filter 1,$(EQCHECK_SCAN)),--remove scan_out) \
	  $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(strip $(KIT_LIBERTY)))]|" \
	    -e "s|@CONSTANTS@|$(if $(filter 1,$(EQCHECK_SCAN)),constants: {scan_en: 0},)|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; exit $$status

LAYOUT_NETLIST ?= $(BUILD)/layout/place.v

eqcheck-layout:
	$(MAKE) eqcheck EQCHECK_NETLIST=$(LAYOUT_NETLIST) EQCHECK_DIR=$(BUILD)/layout/eqcheck EQCHECK_SCAN=1

# tool-neutral names of the equivalence targets, for the rest of the repository
.PHONY: equivalence equivalence-layout
equivalence: eqcheck
equivalence-layout: eqcheck-layout
