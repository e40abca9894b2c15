# functional ECO of the top on the routed layout of the release
# The RTL and testbench changes are patches in eco/, applied to a copy of
# rtl/ and tb/ in ECO_SOURCE_DIR. The released sources and layout scripts stay
# as they are, so that the release's layout rebuilds unchanged and the change
# starts from it.
RELEASE_BUILD := build/wce_top
ECO_SOURCE_DIR := build/eco_sources
ECO_BUILD := build/wce_top_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(patsubst rtl/%,$(ECO_SOURCE_DIR)/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/wce_top.json"))["files"]))'))

.PHONY: functional-eco eco-sources eco-synth eco-layout
eco-sources: $(ECO_SOURCE_DIR)/patched.sha
$(ECO_SOURCE_DIR)/patched.sha: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb $(ECO_SOURCE_DIR)/
	$(foreach patch,$(ECO_PATCHES),patch -s -d $(ECO_SOURCE_DIR) -p1 < $(patch)$(newline))
	cd $(ECO_SOURCE_DIR) && find rtl tb -type f | sort | xargs sha256sum > patched.sha.new && mv patched.sha.new patched.sha

# unit testbench of the changed trig output register, at every spacing of two
# decisions, which the top-level testbench cannot reach
.PHONY: trig-pulse
trig-pulse: eco-sources
	SIMULATION_RUN="$(SIMULATION_RUN)" tests/trig_pulse/run.sh $(ECO_SOURCE_DIR)/rtl/wce_west_ports.sv build/trig_pulse

# the changed RTL, synthesized as the release's was; every make call on the
# ECO's build folder names the changed sources, or its synthesis stage would
# take the released ones
ECO_MAKE = $(MAKE) LEVEL=wce_top BUILD=$(ECO_BUILD) SOURCES="$(ECO_SOURCES)" FINISH_INPUT=$(ECO_BUILD)/functional_eco.odb
eco-synth: eco-sources
	$(ECO_MAKE) synth

# the stages of the change, each from the one before, all on the top's settings
functional-eco:
	$(MAKE) LEVEL=wce_top finish
	$(MAKE) eco-synth
	$(MAKE) LEVEL=wce_top eco-layout
	$(ECO_MAKE) finish

define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) $(1) $(ROUTER_RUN) $(2) > $(ECO_LOGS)/$(3).log 2>&1 || { tail -40 $(ECO_LOGS)/$(3).log; exit 1; }
endef

ECO_NETLIST_UPDATE := $(NETLIST_UPDATE)
$(eval $(call eco_stamp,scan_table,$(RELEASE_BUILD)/6_final.odb $(SDC_FILES) $(FLOW_COMMON) flow/wce_top/eco_scan_table.tcl,$(THREADS)))
$(eval $(call eco_stamp,target,$(ECO_BUILD)/1_synth.v $(ECO_BUILD)/release_scan.txt $(SDC_FILES) $(FLOW_COMMON) flow/wce_top/eco_target.tcl,$(THREADS)))
$(eval $(call eco_stamp,layout,$(RELEASE_BUILD)/6_final.odb $(RELEASE_BUILD)/reports/scan_chains.rpt $(ECO_BUILD)/eco_target.v $(SDC_FILES) $(FLOW_COMMON) flow/functional_eco.tcl flow/report_cells.tcl $(ECO_NETLIST_UPDATE),$(THREADS) $(FILL_CELLS) $(ROUTING_LAYERS) $(GLOBAL_ROUTE_ADJUSTMENTS)))

# scan structure of the release, by the names that the synthesized netlist
# shares with it
$(ECO_BUILD)/release_scan.txt: $(ECO_STAMPS)/scan_table.sha
	$(call eco_stage,INPUT_DB=$(RELEASE_BUILD)/6_final.odb CLOCK_TREE_BUILT=1 ECO_SCAN_TABLE=$@,flow/wce_top/eco_scan_table.tcl,eco_scan_table)

# the changed design with the release's scan structure
$(ECO_BUILD)/eco_target.v: $(ECO_STAMPS)/target.sha
	$(call eco_stage,NETLIST=$(ECO_BUILD)/1_synth.v ECO_SCAN_TABLE=$(ECO_BUILD)/release_scan.txt ECO_TARGET=$@,flow/wce_top/eco_target.tcl,eco_target)

# the change on the routed database of the release
eco-layout: $(ECO_BUILD)/functional_eco.odb
$(ECO_BUILD)/functional_eco.odb: $(ECO_STAMPS)/layout.sha
	$(call eco_stage,INPUT_DB=$(RELEASE_BUILD)/6_final.odb CLOCK_TREE_BUILT=1 ECO_TARGET=$(ECO_BUILD)/eco_target.v \
	  NETLIST_UPDATE=$(ECO_NETLIST_UPDATE) RELEASE_CHAINS=$(RELEASE_BUILD)/reports/scan_chains.rpt,flow/functional_eco.tcl,functional_eco)
	@sed -n '/^cells added/p;/^cells removed/p;/^cells of the release/p;/^fill cells/p;/^nets routed/p' $(ECO_REPORTS)/eco_changes.rpt
	@cat $(ECO_REPORTS)/eco_slack.rpt

# what the change did to the layout: every released instance in place, and the
# GDS difference of release and ECO by layer
.PHONY: eco-check equivalence-eco equivalence-eco-release
eco-check:
	python3 scripts/eco_moved.py $(RELEASE_BUILD)/6_final.def $(ECO_BUILD)/6_final.def > $(ECO_REPORTS)/eco_moved.rpt || { tail -5 $(ECO_REPORTS)/eco_moved.rpt; exit 1; }
	@grep -v '^  added' $(ECO_REPORTS)/eco_moved.rpt
	$(PYTHON_EXE) scripts/gds_xor.py $(RELEASE_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds > $(ECO_REPORTS)/gds_xor.rpt || { tail -5 $(ECO_REPORTS)/gds_xor.rpt; exit 1; }
	@tail -1 $(ECO_REPORTS)/gds_xor.rpt

# the routed ECO netlist against the changed RTL, and against the release's
# RTL, where only the trig and read-data points may differ
equivalence-eco:
	$(ECO_MAKE) equivalence EQUIVALENCE_NETLIST=$(ECO_BUILD)/6_final.v \
	  EQUIVALENCE_DIR=$(ECO_BUILD)/equivalence_final EQUIVALENCE_LOG=$(ECO_LOGS)/equivalence_final.log

# The full comparison must fail there alone; with the trig outputs taken off
# both designs it must fail at the read data, and with the read data taken
# off at trig; with both taken off it must prove the designs equal.
ECO_RELEASE_NETLIST ?= $(ECO_BUILD)/6_final.v
ECO_RELEASE_DIR ?= $(ECO_BUILD)/equivalence_release
define eco_release_case
	-$(MAKE) LEVEL=wce_top equivalence EQUIVALENCE_NETLIST=$(ECO_RELEASE_NETLIST) SCAN_OUTPUTS="scan_out $(2)" \
	  EQUIVALENCE_DIR=$(ECO_RELEASE_DIR)/$(1) EQUIVALENCE_LOG=$(ECO_RELEASE_DIR)/$(1).log > $(ECO_RELEASE_DIR)/$(1)_make.log 2>&1
endef
equivalence-eco-release:
	rm -rf $(ECO_RELEASE_DIR) && mkdir -p $(ECO_RELEASE_DIR)
	$(call eco_release_case,full,)
	$(call eco_release_case,without_trig,trig)
	$(call eco_release_case,without_read_data,hrdata)
	$(call eco_release_case,without_both,trig hrdata)
	python3 scripts/eco_release_equivalence.py --differs trig,hrdata $(ECO_RELEASE_DIR)/full/report.json \
	  --differs hrdata $(ECO_RELEASE_DIR)/without_trig/report.json --differs trig $(ECO_RELEASE_DIR)/without_read_data/report.json \
	  --equal $(ECO_RELEASE_DIR)/without_both/report.json | tee $(ECO_RELEASE_DIR)/verdict.txt
