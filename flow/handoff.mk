# hand-off views of both levels from their final layouts
# The views are written from HANDOFF_FROM, the level's build folder unless a
# copy of a layout is named, and the target fails if a layout it reads
# changes while it runs.
HANDOFF := build/handoff
HANDOFF_LEVELS := wce_position wce_top
HANDOFF_THREADS ?= 4
HANDOFF_FROM ?= $(or $(HANDOFF_FROM_$(LEVEL)),$(BUILD))
HANDOFF_OUT := $(HANDOFF)/$(LEVEL)
HANDOFF_WORK := build/handoff_work/$(LEVEL)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
VIEW_NAME_slow := slow_1p08V_125C
VIEW_NAME_typ := typ_1p20V_25C
VIEW_NAME_fast := fast_1p32V_m40C
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),$(space)with uncommitted changes)

# the partition's abstract, timing views and their parasitics come from its
# views folder; the top's are written here
HANDOFF_VIEWS_wce_position ?= build/wce_position/views
HANDOFF_VIEWS := $(HANDOFF_VIEWS_$(LEVEL))
HANDOFF_SOURCES := $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.gds \
  $(if $(HANDOFF_VIEWS),$(wildcard $(HANDOFF_VIEWS)/*.lef $(HANDOFF_VIEWS)/*.lib $(HANDOFF_VIEWS)/*.spef)) \
  $(filter build/%,$(MACRO_LEFS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(MACRO_GDS))
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_OUT)/$(LEVEL)_$(VIEW_NAME_$(corner)).spef)

define handoff_run
	$(1) $(ROUTER_RUN) $(2) > $(HANDOFF_WORK)/$(3).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(3).log; exit 1; }
endef

.PHONY: handoff handoff-level handoff-sdc-check
handoff handoff-level handoff-sdc-check: THREADS := $(HANDOFF_THREADS)

handoff:
	rm -rf $(HANDOFF) build/handoff_work
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) handoff-level$(newline))
	python3 scripts/handoff_manifest.py $(HANDOFF) build/handoff_work > $(HANDOFF)/MANIFEST.new
	mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@sed -n '1,/^$$/p' $(HANDOFF)/MANIFEST

handoff-level:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	sha256sum $(HANDOFF_SOURCES) > $(HANDOFF_WORK)/sources.sha
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_OUT)/$(LEVEL).gds

# spare cells, with their places, islands, clocks and chains
	python3 scripts/spare_report.py --def $(HANDOFF_FROM)/6_final.def --level $(SPARE_LEVEL) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --list $(HANDOFF_OUT)/$(LEVEL)_spares.csv > $(HANDOFF_WORK)/spares.log || { tail -5 $(HANDOFF_WORK)/spares.log; exit 1; }
	$(if $(HANDOFF_VIEWS),older=$$(find $(HANDOFF_VIEWS) -type f ! -newer $(HANDOFF_FROM)/6_final.odb); \
	  [ -z "$$older" ] || { echo "handoff: $$older older than $(HANDOFF_FROM)/6_final.odb"; exit 1; })

# netlists, abstract, and a timing model and parasitics at each corner
	$(if $(HANDOFF_VIEWS), \
	  cp $(HANDOFF_VIEWS)/$(LEVEL).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(LEVEL)_$(VIEW_NAME_$(corner)).lib $(HANDOFF_VIEWS)/$(LEVEL)_$(VIEW_NAME_$(corner)).spef) $(HANDOFF_OUT)/$(newline) \
	  $(call handoff_run,INPUT_DB=$(HANDOFF_FROM)/6_final.odb CLOCK_TREE_BUILT=1 HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_NETLISTS=1,scripts/handoff_views.tcl,netlists), \
	  python3 flow/view_sdc.py $(SDC) > $(HANDOFF_WORK)/$(LEVEL)_views.sdc$(newline) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,INPUT_DB=$(HANDOFF_FROM)/6_final.odb CLOCK_TREE_BUILT=1 SDC=$(HANDOFF_WORK)/$(LEVEL)_views.sdc \
	    CORNERS=$(corner) VIEW_CORNER=$(corner) VIEW_NAME=$(VIEW_NAME_$(corner)) HANDOFF_DIR=$(HANDOFF_OUT) \
	    $(if $(filter slow,$(corner)),HANDOFF_NETLISTS=1 HANDOFF_ABSTRACT=1),scripts/handoff_views.tcl,views_$(corner))$(newline)))

# constraints of each mode, with the values of the sign-off command's SDC procedures written out, then read
# back to compare what the timer holds
	$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_run,INPUT_DB=$(HANDOFF_FROM)/6_final.odb SDC=constraints/$(LEVEL)_$(mode).sdc CORNERS="$(HANDOFF_CORNERS)" \
	    HANDOFF_SPEFS="$(HANDOFF_SPEFS)" HANDOFF_MODE=$(mode) HANDOFF_SDC=$(HANDOFF_OUT)/$(LEVEL)_$(mode).sdc \
	    HANDOFF_COMMIT="$(HANDOFF_COMMIT)" HANDOFF_LAYOUT_SHA=$$(cut -c1-16 $(HANDOFF_WORK)/sources.sha | head -1) \
	    HANDOFF_WRITTEN=$(HANDOFF_WORK)/$(mode)_constraints.sdc,scripts/handoff_sdc.tcl,sdc_$(mode))$(newline) \
	  $(MAKE) --no-print-directory handoff-sdc-check HANDOFF_MODE=$(mode)$(newline))

	sha256sum --quiet -c $(HANDOFF_WORK)/sources.sha || { echo "handoff: a layout of $(LEVEL) changed while its views were written"; exit 1; }
	@ls $(HANDOFF_OUT)

# a hand-off SDC read alone against the constraints that it was written from
HANDOFF_CHECK_SDC ?= $(HANDOFF_OUT)/$(LEVEL)_$(HANDOFF_MODE).sdc
handoff-sdc-check:
	$(call handoff_run,INPUT_DB=$(HANDOFF_FROM)/6_final.odb SDC=$(HANDOFF_CHECK_SDC) CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SPEFS="$(HANDOFF_SPEFS)" HANDOFF_WRITTEN=$(HANDOFF_WORK)/$(HANDOFF_MODE)_handoff.sdc,scripts/handoff_sdc.tcl,sdc_$(HANDOFF_MODE)_read)
	diff <(grep -v '^#' $(HANDOFF_WORK)/$(HANDOFF_MODE)_constraints.sdc) <(grep -v '^#' $(HANDOFF_WORK)/$(HANDOFF_MODE)_handoff.sdc) \
	  > $(HANDOFF_WORK)/$(HANDOFF_MODE)_difference.txt || { head -6 $(HANDOFF_WORK)/$(HANDOFF_MODE)_difference.txt; \
	  echo "handoff: $(HANDOFF_CHECK_SDC) does not give the constraints of constraints/$(LEVEL)_$(HANDOFF_MODE).sdc"; exit 1; }
	@echo "handoff: $(HANDOFF_CHECK_SDC) gives the constraints of constraints/$(LEVEL)_$(HANDOFF_MODE).sdc"

# tables of clock arrival at the inter-domain registers, from the clock report
# of each case; LAYOUT_COMMIT names the commit that the layouts were built at
# make signoff writes them into the build folder, so that a run from a clean
# checkout leaves the tracked copies in doc/ as they are; they are copied
# there with CLOCK_TABLES=doc/clock_arrival once a run has made them
CLOCK_TABLES ?= build/clock_arrival
LAYOUT_COMMIT ?= $(HANDOFF_COMMIT)
.PHONY: clock-arrival-tables
clock-arrival-tables:
	mkdir -p $(CLOCK_TABLES)
	python3 scripts/clock_tables.py --out $(CLOCK_TABLES) --commit "$(LAYOUT_COMMIT)" \
	  $(foreach case,$(FLAT_CASES),$(FLAT)/clock_arrival_$(case).rpt)

# waveforms of the divided clocks after reset and after shift, on the RTL and
# on the top's final netlist
DIVIDER_NETLIST ?= build/wce_top/6_final.v
DIVIDER_BLOCKS ?= build/wce_position/6_final.v
.PHONY: divider-waves
divider-waves:
	SIMULATION_RUN="$(SIMULATION_RUN)" scripts/divider_wave rtl doc/images/divider_rtl
	SIMULATION_RUN="$(SIMULATION_RUN)" scripts/divider_wave netlist doc/images/divider_netlist $(DIVIDER_NETLIST) $(DIVIDER_BLOCKS)

# a small picture of the top's final layout: partitions, memories, the top's
# logic by hierarchy and the clock trunk, without the grid and signal wires
SMALL_PICTURE_DEF ?= build/wce_top/6_final.def
.PHONY: picture-small
ifeq ($(LEVEL),wce_top)
picture-small:
	$(PYTHON_EXE) scripts/layout_picture.py --def $(SMALL_PICTURE_DEF) --lef $(CELL_LEF) $(MACRO_LEFS) \
	  --title "wce_top final layout (DEF sha256 $$(sha256sum $(SMALL_PICTURE_DEF) | cut -c1-16)), commit $(LAYOUT_COMMIT)" \
	  --image $(BUILD)/wce_top_small.png
else
picture-small:
	$(MAKE) --no-print-directory LEVEL=wce_top picture-small
endif

# the top's outline and pin map, with partitions and memories as boxes
PIN_PICTURE_DEF ?= build/wce_top/6_final.def
PIN_PICTURE_PARTITION_DEF ?= build/wce_position/6_final.def
.PHONY: pin-picture
ifeq ($(LEVEL),wce_top)
pin-picture:
	$(PYTHON_EXE) scripts/pin_picture.py --def $(PIN_PICTURE_DEF) --partition-def $(PIN_PICTURE_PARTITION_DEF) \
	  --lef $(MACRO_LEFS) $(MEMORY_DIR)/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	  --title "generated by scripts/pin_picture.py from the final DEF of wce_top (sha256 $$(sha256sum $(PIN_PICTURE_DEF) | cut -c1-16)) of commit $(LAYOUT_COMMIT)" \
	  --image doc/images/wce_top_pins.png
else
pin-picture:
	$(MAKE) --no-print-directory LEVEL=wce_top pin-picture
endif
