# Hand-off sets of revisions A0 and B0, collected from the build into $(HANDOFF)/a0 and b0

HANDOFF ?= $(BUILD)/handoff
BANK_B0 ?= $(BUILD)/vlsu_bank_b0
TOP_B0 ?= $(BUILD)/vlsu_b0
HANDOFF_MODES := func scan

# A0 timing reports
# One mode and one corner a session: setup at SS and hold at FF, on the final database
# and its extracted wires. The B0 flow writes its own reports.
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))
handoff_timing = env BUILD_DIR=$(1) BLOCK=$(2) SDC_FILE=constraints/$(2).$(call mode_of,$(3)).sdc \
	MODE=$(call mode_of,$(3)) CORNER=$(call corner_of,$(3)) SPEF=$(1)/route/final.spef OUT=$@ $(4) \
	$(OPENROAD) -no_splash -exit scripts/handoff_timing.tcl > $(1)/logs/timing_$(3).log 2>&1 \
	|| (tail -20 $(1)/logs/timing_$(3).log; exit 1)

$(BANK)/reports/timing_%.rpt: $(BANK)/route/final.odb \
	  $(call stamps,scripts/handoff_timing.tcl $(foreach mode,$(HANDOFF_MODES),constraints/vlsu_bank.$(mode).sdc))
	$(call run,bank timing $*,$(BANK)) $(call handoff_timing,$(BANK),vlsu_bank,$*)

$(TOP)/reports/timing_%.rpt: $(TOP)/route/final.odb $(BANK)/views/vlsu_bank_ss.lib $(BANK)/views/vlsu_bank_ff.lib \
	  $(call stamps,scripts/handoff_timing.tcl $(foreach mode,$(HANDOFF_MODES),constraints/vlsu.$(mode).sdc))
	$(call run,top timing $*,$(TOP)) $(call handoff_timing,$(TOP),vlsu,$*,BANK_DIR=$(BANK))

# Files of each revision as source:name pairs
# The kit has one RC set, so the SS and FF parasitics of a level are the same extraction
# under two names.
handoff_views = \
	$(1)/final/vlsu_bank.gds:gds/vlsu_bank.gds $(2)/final/vlsu.gds:gds/vlsu.gds \
	$(1)/views/vlsu_bank.lef:lef/vlsu_bank.lef \
	$(foreach corner,ss tt ff,$(1)/views/vlsu_bank_$(corner).lib:lib/vlsu_bank_$(corner).lib) \
	$(1)/route/final.v:netlist/vlsu_bank.v $(2)/route/final.v:netlist/vlsu.v \
	$(foreach corner,SS FF,$(1)/route/final.spef:spef/vlsu_bank_$(corner).spef $(2)/route/final.spef:spef/vlsu_$(corner).spef) \
	$(foreach level,vlsu_bank vlsu,$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc:sdc/$(level).$(mode).sdc)) \
	runs/runs.csv:runs.csv

handoff_reports = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF, \
	$(1)/reports/$(3)$(mode)_$(corner).rpt:timing/vlsu_bank_$(mode)_$(corner).rpt \
	$(2)/reports/$(3)$(mode)_$(corner).rpt:timing/vlsu_$(mode)_$(corner).rpt))

handoff_files_a0 = $(call handoff_views,$(BANK),$(TOP)) $(call handoff_reports,$(BANK),$(TOP),timing_)
handoff_files_b0 = $(call handoff_views,$(BANK_B0),$(TOP_B0)) $(call handoff_reports,$(BANK_B0),$(TOP_B0),b0_) \
	constraints/vlsu_bank.b0.sdc:sdc/vlsu_bank.b0.sdc constraints/vlsu.b0.sdc:sdc/vlsu.b0.sdc

handoff_note_a0 := Revision A0. Each mode of a level reads LEVEL.MODE.sdc. The SS and FF SPEF of a level are one extraction (the kit has one RC set).
handoff_note_b0 := Revision B0. Each mode of a level reads LEVEL.MODE.sdc and then LEVEL.b0.sdc. The SS and FF SPEF of a level are one extraction (the kit has one RC set).

# A revision's files go into a fresh folder, which replaces the old one only once every
# file is there, with their checksums in manifest.sha256 (sha256sum -c reads it). Views
# that the flow writes beside its targets, such as the netlists and parasitics, are no
# prerequisites, so a missing one fails here.
collect_handoff = set -e; folder=$(HANDOFF)/$(1); rm -rf $$folder.new; mkdir -p $$folder.new; \
	for pair in $(handoff_files_$(1)); do \
	  source=$${pair%%:*}; name=$${pair\#*:}; \
	  if [ ! -s $$source ]; then echo "handoff-$(1): $$source is missing or empty"; rm -rf $$folder.new; exit 1; fi; \
	  mkdir -p $$folder.new/$$(dirname $$name); cp $$source $$folder.new/$$name; \
	done; \
	commit=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	if [ -n "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then commit="$$commit with local changes"; fi; \
	( echo "\# Grotto-VLSU hand-off from checkout $$commit, $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "\# $(handoff_note_$(1))"; \
	  cd $$folder.new && find . -type f ! -name manifest.sha256 | sed 's|^\./||' | sort | xargs sha256sum ) > $$folder.new/manifest.sha256; \
	rm -rf $$folder; mv $$folder.new $$folder; \
	echo "handoff-$(1): $$(grep -c -v '^\#' $$folder/manifest.sha256) files in $$folder"

.PHONY: handoff-a0 handoff-b0

handoff-a0: bank-final bank-views top-final $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF, \
	  $(BANK)/reports/timing_$(mode)_$(corner).rpt $(TOP)/reports/timing_$(mode)_$(corner).rpt))
	@$(call collect_handoff,a0)

# bank-b0 and top-b0 leave out the scan mode at SS, which b0.mk's rules also write
handoff-b0: bank-b0 top-b0 $(BANK_B0)/reports/b0_scan_SS.rpt $(TOP_B0)/reports/b0_scan_SS.rpt
	@$(call collect_handoff,b0)
