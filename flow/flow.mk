# Layout stages: floorplan, scan swap, placement, clock tree, routing, repair after routing, fill and GDS

FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7
LAYOUT            ?= $(BUILD)/layout
FLOORPLAN_NETLIST ?= $(BUILD)/synth/iocu.v
LAYOUT_SDC        ?= constraints/iocu_func.sdc
LAYOUT_THREADS    ?= 8
PYTHON            ?= $(or $(PYTHON_EXE),python3)


LAYOUT_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT) NETLIST=$(FLOORPLAN_NETLIST) \
                     SDC_FILES="$(LAYOUT_SDC)"
LAYOUT_COMMON      = flow/settings.tcl flow/load.tcl tools/layout_hooks.tcl
LAYOUT_CONSTRAINTS = $(sort $(LAYOUT_SDC) $(wildcard constraints/*.sdc))

# Each stage runs again only when the checksum of its inputs changes, not their dates. The previous stage is
# an input through its database, which also holds what a DEF leaves out (cells and nets kept from change).
define input_sum
	@mkdir -p $(LAYOUT)
	@{ echo "$(FLOORPLAN_NETLIST) $(LAYOUT_SDC) $(PLATFORM_DIR)"; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_stage
	$(LAYOUT_ENV) $(PNR) -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl > $(LAYOUT)/$(2).log 2>&1 \
	  || { tail -30 $(LAYOUT)/$(2).log; exit 1; }
endef

FLOORPLAN_INPUTS = $(LAYOUT_COMMON) $(FLOORPLAN_NETLIST) $(LAYOUT_CONSTRAINTS) \
                   flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/pdn.tcl
SCAN_INPUTS      = $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT)/1_floorplan.odb flow/scan.tcl flow/scan_swap.tcl
PLACE_INPUTS     = $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT)/2_scan.odb flow/scan.tcl flow/place.tcl \
                   flow/density.tcl
CTS_INPUTS       = $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT)/3_place.odb flow/corners.tcl flow/cts.tcl \
                   flow/scan.tcl
ROUTE_INPUTS     = $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT)/4_cts.odb flow/corners.tcl flow/route.tcl
POST_ROUTE_INPUTS = $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(LAYOUT)/5_route.odb flow/corners.tcl flow/post_route.tcl \
                    flow/skew.tcl
FINAL_INPUTS     = $(LAYOUT_COMMON) $(LAYOUT)/5_1_post_route.odb flow/finish.tcl

.PHONY: floorplan place cts route final gds check-floorplan FORCE
floorplan: $(LAYOUT)/1_floorplan.def
place: $(LAYOUT)/3_place.def $(LAYOUT)/3_place.png
cts: $(LAYOUT)/4_cts.def
route: $(LAYOUT)/5_route.def $(LAYOUT)/5_route.png
final: $(LAYOUT)/final.def $(LAYOUT)/final.gds $(LAYOUT)/5_route.png $(LAYOUT)/congestion.png
gds: $(LAYOUT)/final.gds

$(LAYOUT)/1_floorplan.sum: $(FLOORPLAN_NETLIST) FORCE
	$(call input_sum,$@,$(FLOORPLAN_INPUTS))
$(LAYOUT)/2_scan.sum: $(LAYOUT)/1_floorplan.def FORCE
	$(call input_sum,$@,$(SCAN_INPUTS))
$(LAYOUT)/3_place.sum: $(LAYOUT)/2_scan.def FORCE
	$(call input_sum,$@,$(PLACE_INPUTS))
$(LAYOUT)/4_cts.sum: $(LAYOUT)/3_place.def FORCE
	$(call input_sum,$@,$(CTS_INPUTS))
$(LAYOUT)/5_route.sum: $(LAYOUT)/4_cts.def FORCE
	$(call input_sum,$@,$(ROUTE_INPUTS))
$(LAYOUT)/5_1_post_route.sum: $(LAYOUT)/5_route.def FORCE
	$(call input_sum,$@,$(POST_ROUTE_INPUTS))
$(LAYOUT)/final.sum: $(LAYOUT)/5_1_post_route.def FORCE
	$(call input_sum,$@,$(FINAL_INPUTS))
$(LAYOUT)/gds.sum: $(LAYOUT)/final.def FORCE
	$(call input_sum,$@,$(LAYOUT)/final.def flow/gds.py)

$(LAYOUT)/1_floorplan.def: $(LAYOUT)/1_floorplan.sum
	$(call run_stage,floorplan,1_floorplan)
$(LAYOUT)/2_scan.def: $(LAYOUT)/2_scan.sum
	$(call run_stage,scan_swap,2_scan)
$(LAYOUT)/3_place.def: $(LAYOUT)/3_place.sum
	$(call run_stage,place,3_place)
$(LAYOUT)/4_cts.def: $(LAYOUT)/4_cts.sum
	$(call run_stage,cts,4_cts)
$(LAYOUT)/5_route.def: $(LAYOUT)/5_route.sum
	$(call run_stage,route,5_route)
$(LAYOUT)/5_1_post_route.def: $(LAYOUT)/5_1_post_route.sum
	$(call run_stage,post_route,5_1_post_route)
$(LAYOUT)/final.def: $(LAYOUT)/final.sum
	$(call run_stage,finish,6_final)

# The GDS is streamed from the DEF with the platform's layer map, and the cells' layouts are merged in.
$(LAYOUT)/final.gds: $(LAYOUT)/gds.sum
	$(PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --def $(LAYOUT)/final.def --out $@ \
	  > $(LAYOUT)/6_gds.log 2>&1 || { tail -30 $(LAYOUT)/6_gds.log; exit 1; }

# Pictures: the placed layout with its density maps, and the routed layout
$(LAYOUT)/%.png: $(LAYOUT)/%.def flow/picture.tcl flow/settings.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) flow/picture.tcl > $(LAYOUT)/$*_picture.log 2>&1 \
	  || { tail -30 $(LAYOUT)/$*_picture.log; exit 1; }

# Congestion map of the routing stage's first global route, from the router's own capacity and usage
.PHONY: congestion
congestion: $(LAYOUT)/congestion.png

$(LAYOUT)/congestion.png: $(LAYOUT)/5_route.def flow/congestion.tcl scripts/congestion_map.py
	$(LAYOUT_ENV) CONGESTION_GRID=$(LAYOUT)/congestion_grid.txt $(PNR) -threads $(LAYOUT_THREADS) -exit \
	  flow/congestion.tcl > $(LAYOUT)/congestion.log 2>&1 || { tail -30 $(LAYOUT)/congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(LAYOUT)/congestion_grid.txt --out $@ > $(LAYOUT)/reports/congestion_map.rpt
	@cat $(LAYOUT)/reports/congestion_map.rpt

check-floorplan: $(LAYOUT)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/settings.tcl
