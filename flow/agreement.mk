# the flow's timing of each level's final layout against the sign-off
# command's, worst setup and hold endpoints by mode and corner
# SIGNOFF_OUT_<level> names the folder of a sign-off run with the timing
# checks on the same layouts, and the notes below the summary are written by
# hand once the tables are read.
AGREEMENT := build/agreement
AGREEMENT_LEVELS := wce_position wce_top
AGREEMENT_MODES := func shift
AGREEMENT_CORNERS := slow fast
AGREEMENT_THREADS ?= 6
AGREEMENT_TABLE ?= runs/timing_agreement.rst
AGREEMENT_NOTES ?= $(wildcard runs/timing_agreement_notes.txt)
AGREEMENT_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),$(space)with uncommitted changes)
SIGNOFF_OUT_wce_position ?= build/signoff/wce_position_160
SIGNOFF_OUT_wce_top ?= build/signoff/wce_top_160

.PHONY: timing-agreement timing-agreement-level
timing-agreement timing-agreement-level: THREADS := $(AGREEMENT_THREADS)

timing-agreement:
	rm -rf $(AGREEMENT) && mkdir -p $(AGREEMENT)
	$(foreach level,$(AGREEMENT_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) timing-agreement-level$(newline))
	python3 scripts/timing_agreement.py --commit "$(AGREEMENT_COMMIT)" --sources $(AGREEMENT)/sources.sha --out $(AGREEMENT_TABLE) \
	  $(if $(AGREEMENT_NOTES),--notes $(AGREEMENT_NOTES)) \
	  $(foreach level,$(AGREEMENT_LEVELS),--level $(level) $(AGREEMENT)/$(level) $(SIGNOFF_OUT_$(level)))

# one session a mode and corner, with only that corner's libraries loaded
timing-agreement-level:
	rm -rf $(AGREEMENT)/$(LEVEL) && mkdir -p $(AGREEMENT)/$(LEVEL)
	sha256sum $(BUILD)/6_final.odb $(BUILD)/6_final.def $(filter build/%,$(SLOW_LIBS) $(FAST_LIBS)) >> $(AGREEMENT)/sources.sha
	$(foreach mode,$(AGREEMENT_MODES),$(foreach corner,$(AGREEMENT_CORNERS), \
	  INPUT_DB=$(BUILD)/6_final.odb CLOCK_TREE_BUILT=1 SDC=constraints/$(LEVEL)_$(mode).sdc CORNERS=$(corner) \
	    AGREEMENT_DIR=$(AGREEMENT)/$(LEVEL) AGREEMENT_MODE=$(mode) \
	    $(ROUTER_RUN) scripts/timing_agreement.tcl > $(AGREEMENT)/$(LEVEL)/$(mode)_$(corner).log 2>&1 || \
	    { tail -30 $(AGREEMENT)/$(LEVEL)/$(mode)_$(corner).log; exit 1; }$(newline)))
	@grep -h '^\(setup\|hold\) ' $(AGREEMENT)/$(LEVEL)/*.log
