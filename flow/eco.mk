# Wide-share change as an ECO on the routed base: patched sources, their synthesis, the ECO stage and its GDS

ECO          ?= $(BUILD)/eco
ECO_SRC      := $(ECO)/src
ECO_SYNTH    := $(ECO)/synth
ECO_LAYOUT   := $(ECO)/layout
ECO_NETLIST  := $(ECO_SYNTH)/iocu.v
# The base is the final layout of the frozen RTL. A copy elsewhere can stand in for it while the flow reruns.
ECO_BASE     ?= $(BUILD)/layout
ECO_THREADS  ?= 4
# The router works on the base's own violations until the iterations run out, so its time is bounded.
ECO_ROUTE_SECONDS ?= 600
ECO_PATCHES  := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch eco/doc.patch)
ECO_FOLDERS  := rtl tb model doc tests

.PHONY: eco eco-source eco-synth eco-gds eco-equivalence mutant-proofs-eco eco-picture
eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO_NETLIST)
eco-gds: $(ECO_LAYOUT)/final.gds

# the formal answers to the surviving mutants, on the patched RTL
mutant-proofs-eco: $(ECO_SRC)/design.json
	python3 scripts/mutant_proofs.py --rtl-root $(ECO_SRC) --out $(ECO)/mutant_proofs

# Like the layout stages, each ECO step runs again only when the checksum of its inputs changes.
define eco_sum
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# The ECO revision's bench runs, twelve at most: the base runs with +eco, which tells the bench that FILTER_CONTROL
# bit 1 reads back, and the fallback's runs. The random seeds and the workload with the bit set run outside
# sign-off, in the bench's own ECO list (make -f tb/Makefile.inc bench-eco in the patched copy).
ECO_BENCH_RUNS := +test=workload +eco;+test=latency +eco;+test=race_upgrade +eco;+test=race_victim +eco;\
                  +test=same_line +eco;+test=bursts +eco;+test=reset_async +eco;+test=reset_traffic +eco;\
                  +test=config +eco;+test=parity +eco;+test=wide_share +eco;+test=wide_share_races +eco

# patched sources
# The copy's design.json names the copied files, so that sign-off and synthesis read the patched ones. The
# constraints and the flow are shared with the base.
$(ECO)/src.sum: FORCE
	$(call eco_sum,$@,design.json scripts/eco_design.py $(ECO_PATCHES) $(sort $(shell find $(ECO_FOLDERS) -type f)))

$(ECO_SRC)/design.json: $(ECO)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_FOLDERS) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) -i $(CURDIR)/$$patch < /dev/null || exit 1; done
	python3 scripts/eco_design.py --design design.json --source $(ECO_SRC) --runs "$(ECO_BENCH_RUNS)" --out $@

ECO_RTL_FILES = $(shell python3 -c "import json;print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")

# synthesis of the patched RTL, with the base's own rule
$(ECO)/synth.sum: $(ECO_SRC)/design.json FORCE
	$(call eco_sum,$@,$(ECO_RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc))

# The synthesis call below reads this file again with SYNTH_DIR set to the ECO's folder, where the synthesis
# rule's own target must stand alone, or the two rules call each other without end.
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH)))
$(ECO_NETLIST): $(ECO)/synth.sum
	rm -f $@
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)"
endif

# ECO stage
# The patch is what the new netlist adds to the base's final netlist. The stage copies it into the final
# database and routes the nets that it touched. A failed stage leaves its DEF as failed.def, so that the
# next make does not take it for a finished one.
# The scan outputs are left out: the base has its chains, the new netlist none.
# Every base net keeps its driver and loads (--duplicate). Base nets that took new drivers put three new cells
# in series on the decode path from the bank compare to the victim pointers, which then missed setup by
# 274 ps at SS.
# The patch finder takes a base net for a new one only where a SAT proof says that they are equal, and it
# stops unless the patched base is proved equal to the new netlist at every register, macro input and port.
# Random vectors alone took 165 changed registers for unchanged and tied copied logic to wrong base nets.
ECO_INPUTS  = $(LAYOUT_COMMON) $(LAYOUT_CONSTRAINTS) $(ECO_BASE)/final.def $(ECO_BASE)/final.v $(ECO_NETLIST) \
              flow/corners.tcl flow/eco.tcl tools/eco_hooks.tcl scripts/eco_patch.py

$(ECO_BASE)/final.v: $(ECO_BASE)/final.def

$(ECO)/layout.sum: $(ECO_BASE)/final.def $(ECO_BASE)/final.v $(ECO_NETLIST) FORCE
	$(call eco_sum,$@,$(ECO_INPUTS))

$(ECO_LAYOUT)/final.def: $(ECO)/layout.sum
	@mkdir -p $(ECO_LAYOUT)
	python3 scripts/eco_patch.py --base $(ECO_BASE)/final.v --new $(ECO_NETLIST) --top $(TOP) \
	  --liberty $(KIT_LIBERTY) --ignore 'scan_out*' --duplicate --out $(ECO_LAYOUT)/patch.tcl \
	  > $(ECO_LAYOUT)/patch.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/patch.log; exit 1; }
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(ECO_LAYOUT) SDC_FILES="$(LAYOUT_SDC)" ECO_ROUTE_SECONDS=$(ECO_ROUTE_SECONDS) \
	  ECO_DATABASE=$(ECO_BASE)/6_final.odb ECO_PATCH=$(ECO_LAYOUT)/patch.tcl \
	  $(PNR) -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	  || { tail -30 $(ECO_LAYOUT)/eco.log; mv -f $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/failed.def 2>/dev/null; exit 1; }

$(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/final.def

# The picture needs the viewer's highlights, so the viewer runs off screen. The time bound ends it if the
# script stops on an error and leaves the viewer open.
eco-picture: $(ECO_LAYOUT)/eco.png

$(ECO_LAYOUT)/eco.png: $(ECO_LAYOUT)/final.def flow/eco_picture.tcl flow/settings.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_RESIZED="$$(sed -n 's/^drivers sized up for slew [0-9]*: *//p' $(ECO_LAYOUT)/reports/eco_summary.rpt)" \
	  timeout 600 $(OPENROAD) -gui -no_init -threads $(LAYOUT_THREADS) flow/eco_picture.tcl \
	  > $(ECO_LAYOUT)/eco_picture.log 2>&1 || { tail -30 $(ECO_LAYOUT)/eco_picture.log; exit 1; }

$(ECO)/gds.sum: $(ECO_LAYOUT)/final.def FORCE
	$(call eco_sum,$@,$(ECO_LAYOUT)/final.def flow/gds.py)

$(ECO_LAYOUT)/final.gds: $(ECO)/gds.sum
	$(PYTHON) flow/gds.py --platform $(PLATFORM_DIR) --def $(ECO_LAYOUT)/final.def --out $@ \
	  > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -30 $(ECO_LAYOUT)/gds.log; exit 1; }

# the ECO's final netlist against the patched RTL, in functional mode
eco-equivalence: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQCHECK_NETLIST=$(ECO_LAYOUT)/final.v EQCHECK_DIR=$(ECO_LAYOUT)/eqcheck EQCHECK_SCAN=1

# scan shift and unknown outputs after reset on the ECO's final netlist
.PHONY: eco-check-scan eco-check-reset
eco-check-scan: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_LAYOUT)/final.v SCAN_OUT=$(ECO)/checks/scan

eco-check-reset: $(ECO_LAYOUT)/final.v
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(ECO_LAYOUT)/final.v RESET_ONLY=netlist \
	  RESET_OUT=$(ECO)/checks/reset
