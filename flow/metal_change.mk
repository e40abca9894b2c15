# metal-only change of the released top
# A variant's RTL and testbench changes are patches in its folder of eco/,
# applied to copies; its layout change is the statement file layout.change
# there (flow/metal_patch.tcl reads it). The released layout in
# METAL_RELEASE is read only, and every stage writes into METAL_BUILD.
METAL_VARIANT ?= trial
METAL_ECO ?= eco/$(METAL_VARIANT)
METAL_CHANGE ?= $(METAL_ECO)/layout.change
METAL_RELEASE ?= build/wce_top
METAL_BUILD ?= build/wce_top_$(METAL_VARIANT)
METAL_LOGS := $(METAL_BUILD)/logs
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_DIODES ?= spare_*_antennanp_*
METAL_PATCHES = $(sort $(wildcard $(METAL_ECO)/*.patch))
METAL_SOURCES = $(patsubst %,$(METAL_BUILD)/sources/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/wce_top_160.json))
METAL_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# The stamps list no file of the release as a prerequisite: those have rules
# of the top's own stages, which would run again under other settings (a
# thread count, say). Their sums are taken in the recipe, so a missing file
# still stops the stage.
define metal_stamp
$(METAL_STAMPS)/$(1).sha: $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define metal_step
BUILD=$(METAL_BUILD) REPORTS=$(METAL_REPORTS) $(1) $(ROUTER_RUN) $(2) > $(METAL_LOGS)/$(3).log 2>&1 || { tail -40 $(METAL_LOGS)/$(3).log; exit 1; }
endef

.PHONY: metal-sources metal-synth metal-change metal-check metal-judge metal-handoff metal-bad-inputs metal-bad-inputs-top

# patched copies of rtl/ and tb/
metal-sources:
	$(MAKE) --no-print-directory LEVEL=wce_top $(METAL_STAMPS)/metal_sources.done
$(eval $(call metal_stamp,metal_sources,$(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv),$(METAL_PATCHES)))
$(METAL_STAMPS)/metal_sources.done: $(METAL_STAMPS)/metal_sources.sha
	@rm -f $@
	@test -d $(METAL_ECO) || { echo "metal_sources: no folder $(METAL_ECO)"; exit 1; }
	rm -rf $(METAL_BUILD)/sources && mkdir -p $(METAL_BUILD)/sources
	cp -r rtl tb $(METAL_BUILD)/sources/
	$(foreach patch,$(METAL_PATCHES),patch -s -N -F0 --no-backup-if-mismatch -d $(METAL_BUILD)/sources -p1 < $(patch)$(newline))
	cd $(METAL_BUILD)/sources && find rtl tb -type f | sort | xargs sha256sum > ../sources.sha
	@echo "metal_sources: $(words $(METAL_PATCHES)) patches on rtl/ and tb/ in $(METAL_BUILD)/sources"
	@cp $< $@

# the patched RTL, synthesized with the top's settings into METAL_BUILD
metal-synth: metal-sources
	$(MAKE) --no-print-directory LEVEL=wce_top BUILD=$(METAL_BUILD) SOURCES="$(METAL_SOURCES)" synth

# the change on the released routed database, then the variant's database,
# netlist, GDS and parasitics as the finish stage writes them
metal-change:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory LEVEL=wce_top $(METAL_STAMPS)/metal_finish.done; \
	echo "metal_change: $(METAL_BUILD) from $(METAL_RELEASE) and $(METAL_CHANGE) in $$(( $$(date +%s) - start )) s"

METAL_LAYOUT_FILES = $(METAL_RELEASE)/6_final.odb $(METAL_CHANGE) $(SDC_FILES) $(FLOW_COMMON) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
  $(SLOW_LIBS) $(FAST_LIBS) flow/metal_patch.tcl flow/metal_change.tcl flow/metal_route.tcl flow/splice_def.py flow/metal_db.tcl $(METAL_ROUTE_COMMANDS)
$(eval $(call metal_stamp,metal_layout,$(METAL_LAYOUT_FILES),$(THREADS) $(ROUTING_LAYERS) $(GLOBAL_ROUTE_ADJUSTMENTS) $(METAL_DIODES) $(METAL_DIODE_TEST_NETS)))
$(METAL_STAMPS)/metal_layout.done: $(METAL_STAMPS)/metal_layout.sha
	@rm -f $@
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@start=$$(date +%s); \
	$(call metal_step,INPUT_DB=$(METAL_RELEASE)/6_final.odb CLOCK_TREE_BUILT=1 METAL_PATCH=$(METAL_CHANGE),flow/metal_change.tcl,6_metal_change); \
	grep '^metal_change:' $(METAL_LOGS)/6_metal_change.log; \
	$(call metal_step,METAL_DIODES='$(METAL_DIODES)' $(if $(METAL_DIODE_TEST_NETS),METAL_DIODE_TEST_NETS='$(METAL_DIODE_TEST_NETS)'),flow/metal_route.tcl,6_metal_route); \
	cat $(METAL_REPORTS)/metal_route.rpt; \
	python3 flow/splice_def.py $(METAL_BUILD)/6_metal_patched.def $(METAL_BUILD)/6_metal_routed.def $(METAL_BUILD)/6_metal_changed_nets.txt \
	  $(METAL_BUILD)/6_metal.def --diodes '$(METAL_DIODES)' | tee $(METAL_LOGS)/6_metal_splice.log; \
	$(call metal_step,,flow/metal_db.tcl,6_metal_db); \
	echo "metal_change: layout in $$(( $$(date +%s) - start )) s"
	@cp $< $@

# The fill step keeps Activ fill clear of every placement in the top, vias
# included, so the variant's new vias would move Activ fill. The base layers'
# fill of the release is put back in its place, where it stays legal, since
# no cell and no base layer changes.
METAL_BASE_FILL := Activ.filler
$(eval $(call metal_stamp,metal_finish,$(METAL_BUILD)/6_metal.odb $(METAL_RELEASE)/6_final.gds $(SDC_FILES) $(FLOW_COMMON) flow/finish.tcl flow/report_cells.tcl \
  flow/merge_gds.py flow/fill_gds.py flow/base_fill.py $(CELL_GDS) $(MACRO_GDS) $(METAL_LAYER_PROPERTIES),$(THREADS) $(FILL_BLOCKS) $(FILL_CELLS) $(METAL_BASE_FILL),$(METAL_STAMPS)/metal_layout.done))
$(METAL_STAMPS)/metal_finish.done: $(METAL_STAMPS)/metal_finish.sha
	@rm -f $@
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@start=$$(date +%s); \
	$(call metal_step,INPUT_DB=$(METAL_BUILD)/6_metal.odb CLOCK_TREE_BUILT=1,flow/finish.tcl,6_final); \
	$(PYTHON_EXE) flow/merge_gds.py $(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_merged.gds --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) > $(METAL_LOGS)/6_merge_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/6_merge_gds.log; exit 1; }; \
	tail -1 $(METAL_LOGS)/6_merge_gds.log; \
	$(PYTHON_EXE) flow/fill_gds.py $(METAL_BUILD)/6_merged.gds $(METAL_BUILD)/6_filled.gds --clock-wires $(METAL_BUILD)/6_clock_wires.txt \
	  --blocks '$(subst $(space),' ',$(FILL_BLOCKS))' > $(METAL_LOGS)/6_fill_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/6_fill_gds.log; exit 1; }; \
	tail -1 $(METAL_LOGS)/6_fill_gds.log; \
	$(PYTHON_EXE) flow/base_fill.py $(METAL_RELEASE)/6_final.gds $(METAL_BUILD)/6_filled.gds $(METAL_BUILD)/6_final.gds \
	  --kit-layers $(METAL_LAYER_PROPERTIES) $(foreach layer,$(METAL_BASE_FILL),--layer $(layer)) | tee $(METAL_LOGS)/6_base_fill.log; \
	cat $(METAL_REPORTS)/6_final_slack.rpt; \
	echo "metal_change: database, netlist and GDS in $$(( $$(date +%s) - start )) s"
	@cp $< $@

# the variant against the release: which nets changed, and on which layers the GDS differs
metal-check:
	python3 scripts/changed_nets.py $(METAL_RELEASE)/6_final.def $(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_metal_changed_nets.txt \
	  > $(METAL_REPORTS)/changed_nets.rpt || { cat $(METAL_REPORTS)/changed_nets.rpt; exit 1; }
	@cat $(METAL_REPORTS)/changed_nets.rpt
	$(PYTHON_EXE) scripts/gds_layers.py $(METAL_RELEASE)/6_final.gds $(METAL_BUILD)/6_final.gds --layers $(METAL_LAYER_PROPERTIES) \
	  > $(METAL_REPORTS)/gds_layers.rpt || { cat $(METAL_REPORTS)/gds_layers.rpt; exit 1; }
	@cat $(METAL_REPORTS)/gds_layers.rpt

# the project's clock report, flat timing and strict antenna check on the variant
metal-judge:
	$(MAKE) --no-print-directory flat-timing clock-report FLAT=$(METAL_BUILD)/flat FLAT_TOP_DB=$(METAL_BUILD)/6_final.odb
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(METAL_BUILD)/6_final.gds ANTENNA_DIR=$(METAL_BUILD)/antenna_strict

# hand-off views of the variant, beside its layout
metal-handoff:
	$(MAKE) --no-print-directory LEVEL=wce_top handoff-level HANDOFF_FROM=$(METAL_BUILD) HANDOFF=$(METAL_BUILD)/handoff \
	  HANDOFF_WORK=$(METAL_BUILD)/handoff_work

# bad inputs of the stage and its checks, on the release 2.0 top and its test variant
metal-bad-inputs:
	$(MAKE) --no-print-directory LEVEL=wce_top metal-bad-inputs-top
metal-bad-inputs-top:
	PYTHON_EXE=$(PYTHON_EXE) ROUTER_RUN="$(ROUTER_RUN)" tests/scripts/metal_change_bad_inputs.sh $(METAL_RELEASE) $(METAL_BUILD)
