# Grotto-VLSU build: synthesis and physical design of the bank partition and the top

.DEFAULT_GOAL := all

-include model/murphi/model.mk

THREADS ?= 8
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM ?= offscreen
export THREADS

BANK_JSON ?= designs/vlsu_bank.json
TOP_JSON ?= designs/vlsu.json
BANK_SDC ?= constraints/vlsu_bank.func.sdc
TOP_SDC ?= constraints/vlsu.func.sdc

BANK := $(BUILD)/vlsu_bank
TOP := $(BUILD)/vlsu
STAGE_LIBRARY := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/report.tcl
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.DELETE_ON_ERROR:

# A stage reruns when the content of its inputs changes, not their dates, so that a new
# checkout over an old build folder redoes only what changed. Each source input stands in
# the rules as a checksum file under $(BUILD)/stamps, which is rewritten only when the
# checksum differs. A missing input fails.
stamps = $(patsubst %,$(BUILD)/stamps/%.sha,$(1))

.PHONY: FORCE
FORCE:

# The temporary file carries the shell's process number, since make runs of
# both levels may check one stamp at once.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(dir $@); \
	  if sha256sum $* > $@.$$$$; then cmp -s $@.$$$$ $@ && rm $@.$$$$ || mv $@.$$$$ $@; \
	  else rm -f $@.$$$$; exit 1; fi

# Each step logs its run time and peak memory beside its output. ABC can
# hang with a long TMPDIR, so synthesis runs with /tmp.
run = mkdir -p $(dir $@) $(2)/logs && /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(2)/logs/resources.txt

.PHONY: all synth place views bank-synth bank-floorplan bank-place-global bank-place bank-cts bank-route bank-eco \
	bank-final bank-views top-synth top-floorplan top-place-global top-place top-cts top-route top-eco top-final \
	ci-place clean-bank clean-top

all: place
synth: bank-synth top-synth
place: bank-place bank-views top-place
views: bank-views

# Bank partition

bank-synth: $(BANK)/synth/vlsu_bank.v
bank-floorplan: $(BANK)/floorplan.odb
bank-place-global: $(BANK)/place_global.odb
bank-place: $(BANK)/place.odb
bank-cts: $(BANK)/cts.odb
bank-route: $(BANK)/route.odb
bank-eco: $(BANK)/eco.odb
bank-final: $(BANK)/final/vlsu_bank.gds
bank-views: $(BANK)/views/vlsu_bank.lef $(BANK)/views/vlsu_bank_ss.lib $(BANK)/views/vlsu_bank_ff.lib $(BANK)/views/vlsu_bank_tt.lib \
	  $(BANK)/views/vlsu_bank_clock.txt

$(BANK)/synth/vlsu_bank.v: $(call stamps,flow/synth.tcl flow/vlsu_bank/setup.tcl flow/lib/kit.tcl $(BANK_JSON) $(call rtl_files,$(BANK_JSON)))
	$(call run,bank synth,$(BANK)) env TMPDIR=/tmp BLOCK=vlsu_bank DESIGN_JSON=$(BANK_JSON) SYNTH_DIR=$(BANK)/synth \
	  BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) $(YOSYS) -q -l $(BANK)/logs/synth.log -c flow/synth.tcl

$(BANK)/floorplan.odb: $(BANK)/synth/vlsu_bank.v \
	  $(call stamps,flow/vlsu_bank/floorplan.tcl flow/vlsu_bank/setup.tcl $(STAGE_LIBRARY) flow/lib/pins.tcl $(BANK_SDC))
	$(call run,bank floorplan,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/floorplan.tcl > $(BANK)/logs/floorplan.log 2>&1 \
	  || (tail -20 $(BANK)/logs/floorplan.log; exit 1)

$(BANK)/place_global.odb: $(BANK)/floorplan.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/vlsu_bank/place.tcl flow/lib/scan.tcl)
	$(call run,bank place_global,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=global \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/place.tcl > $(BANK)/logs/place_global.log 2>&1 \
	  || (tail -20 $(BANK)/logs/place_global.log; exit 1)

$(BANK)/place.odb: $(BANK)/place_global.odb
	$(call run,bank place,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=detail \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/place.tcl > $(BANK)/logs/place.log 2>&1 \
	  || (tail -20 $(BANK)/logs/place.log; exit 1)

$(BANK)/cts.odb: $(BANK)/place.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/vlsu_bank/cts.tcl flow/lib/cts.tcl flow/lib/clock_repair.tcl)
	$(call run,bank cts,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/cts.tcl > $(BANK)/logs/cts.log 2>&1 \
	  || (tail -20 $(BANK)/logs/cts.log; exit 1)

# Routing in three steps: global with repair, detailed, and after the ECO the
# fill with the final database, its extraction and timing at both corners
$(BANK)/route_global.odb: $(BANK)/cts.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/vlsu_bank/route.tcl flow/lib/route.tcl flow/lib/clock_repair.tcl flow/lib/clock_balance.tcl)
	$(call run,bank route_balance,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=global \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/route.tcl > $(BANK)/logs/route_balance.log 2>&1 \
	  || (tail -20 $(BANK)/logs/route_balance.log; exit 1)
	$(call run,bank route_global,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=repair \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/route.tcl > $(BANK)/logs/route_global.log 2>&1 \
	  || (tail -20 $(BANK)/logs/route_global.log; exit 1)

$(BANK)/route.odb: $(BANK)/route_global.odb
	$(call run,bank route,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=detail \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/route.tcl > $(BANK)/logs/route.log 2>&1 \
	  || (tail -20 $(BANK)/logs/route.log; exit 1)

# ECO on the routed database for the last misses on the extracted wires: one
# session finds the threshold swaps, a second applies them to the routed wires
$(BANK)/eco.odb: $(BANK)/route.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/vlsu_bank/eco.tcl flow/lib/eco.tcl)
	$(call run,bank eco repair,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=repair \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/eco.tcl > $(BANK)/logs/eco_repair.log 2>&1 \
	  || (tail -20 $(BANK)/logs/eco_repair.log; exit 1)
	$(call run,bank eco apply,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=apply \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/eco.tcl > $(BANK)/logs/eco.log 2>&1 \
	  || (tail -20 $(BANK)/logs/eco.log; exit 1)

$(BANK)/route/final.odb: $(BANK)/eco.odb
	$(call run,bank route_final,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) STEP=final \
	  $(OPENROAD) -no_splash -exit flow/vlsu_bank/route.tcl > $(BANK)/logs/route_final.log 2>&1 \
	  || (tail -20 $(BANK)/logs/route_final.log; exit 1)

$(BANK)/final/vlsu_bank.gds: $(BANK)/route/final.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/vlsu_bank/final.tcl flow/lib/final.tcl)
	$(call run,bank gds,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) \
	  $(TCLSH) flow/vlsu_bank/final.tcl > $(BANK)/logs/final.log 2>&1 \
	  || (tail -20 $(BANK)/logs/final.log; exit 1)

# Abstract and timing views of the routed bank, one corner a session
$(BANK)/views/vlsu_bank.lef: $(BANK)/route/final.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/lib/views.tcl)
	$(call run,bank views lef,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) BLOCK=vlsu_bank VIEW=lef \
	  $(OPENROAD) -no_splash -exit flow/lib/views.tcl > $(BANK)/logs/views_lef.log 2>&1 \
	  || (tail -20 $(BANK)/logs/views_lef.log; exit 1)

$(BANK)/views/vlsu_bank_%.lib: $(BANK)/route/final.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/lib/views.tcl)
	$(call run,bank views $*,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) BLOCK=vlsu_bank VIEW=$* \
	  $(OPENROAD) -no_splash -exit flow/lib/views.tcl > $(BANK)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(BANK)/logs/views_$*.log; exit 1)

# The routed bank's clock insertion delay at each corner, to which the top
# delays the clock at the bank's pins
$(BANK)/views/vlsu_bank_clock.txt: $(BANK)/route/final.odb $(call stamps,flow/vlsu_bank/setup.tcl flow/lib/insertion.tcl)
	$(call run,bank views clock,$(BANK)) env BUILD_DIR=$(BANK) SDC_FILE=$(BANK_SDC) BLOCK=vlsu_bank \
	  $(OPENROAD) -no_splash -exit flow/lib/insertion.tcl > $(BANK)/logs/views_clock.log 2>&1 \
	  || (tail -20 $(BANK)/logs/views_clock.log; exit 1)

# Top level, with the bank as a hardened block

top-synth: $(TOP)/synth/vlsu.v
top-floorplan: $(TOP)/floorplan.odb
top-place-global: $(TOP)/place_global.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final/vlsu.gds

$(TOP)/synth/vlsu.v: $(call stamps,flow/synth.tcl flow/vlsu/setup.tcl flow/lib/kit.tcl $(TOP_JSON) $(call rtl_files,$(TOP_JSON)))
	$(call run,top synth,$(TOP)) env TMPDIR=/tmp BLOCK=vlsu DESIGN_JSON=$(TOP_JSON) SYNTH_DIR=$(TOP)/synth \
	  BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(YOSYS) -q -l $(TOP)/logs/synth.log -c flow/synth.tcl

$(TOP)/floorplan.odb: $(TOP)/synth/vlsu.v $(BANK)/views/vlsu_bank.lef $(BANK)/views/vlsu_bank_ss.lib $(BANK)/views/vlsu_bank_ff.lib \
	  $(call stamps,flow/vlsu/floorplan.tcl flow/vlsu/setup.tcl $(STAGE_LIBRARY) flow/lib/pins.tcl $(TOP_SDC))
	$(call run,top floorplan,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) \
	  $(OPENROAD) -no_splash -exit flow/vlsu/floorplan.tcl > $(TOP)/logs/floorplan.log 2>&1 \
	  || (tail -20 $(TOP)/logs/floorplan.log; exit 1)

$(TOP)/place_global.odb: $(TOP)/floorplan.odb $(call stamps,flow/vlsu/setup.tcl flow/vlsu/place.tcl flow/lib/scan.tcl)
	$(call run,top place_global,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) STEP=global \
	  $(OPENROAD) -no_splash -exit flow/vlsu/place.tcl > $(TOP)/logs/place_global.log 2>&1 \
	  || (tail -20 $(TOP)/logs/place_global.log; exit 1)

$(TOP)/place.odb: $(TOP)/place_global.odb
	$(call run,top place,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) STEP=detail \
	  $(OPENROAD) -no_splash -exit flow/vlsu/place.tcl > $(TOP)/logs/place.log 2>&1 \
	  || (tail -20 $(TOP)/logs/place.log; exit 1)

$(TOP)/cts.odb: $(TOP)/place.odb $(BANK)/views/vlsu_bank_clock.txt $(call stamps,flow/vlsu/setup.tcl flow/vlsu/cts.tcl flow/vlsu/clock_tree.tcl \
	  flow/vlsu/scan_chains.tcl flow/lib/cts.tcl flow/lib/blocks.tcl flow/lib/scan.tcl flow/lib/reorder.tcl flow/lib/hold_shrink.tcl)
	$(call run,top cts,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) \
	  $(OPENROAD) -no_splash -exit flow/vlsu/cts.tcl > $(TOP)/logs/cts.log 2>&1 \
	  || (tail -20 $(TOP)/logs/cts.log; exit 1)

$(TOP)/route_global.odb: $(TOP)/cts.odb $(call stamps,flow/vlsu/setup.tcl flow/vlsu/route.tcl flow/lib/route.tcl flow/lib/hold_shrink.tcl)
	$(call run,top route_global,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) STEP=global \
	  $(OPENROAD) -no_splash -exit flow/vlsu/route.tcl > $(TOP)/logs/route_global.log 2>&1 \
	  || (tail -20 $(TOP)/logs/route_global.log; exit 1)

$(TOP)/route.odb: $(TOP)/route_global.odb
	$(call run,top route,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) STEP=detail \
	  $(OPENROAD) -no_splash -exit flow/vlsu/route.tcl > $(TOP)/logs/route.log 2>&1 \
	  || (tail -20 $(TOP)/logs/route.log; exit 1)

# ECO on the routed database with delay cells for hold: one session extracts
# the wires, a second repairs on those parasitics and routes the changed nets
$(TOP)/eco.odb: $(TOP)/route.odb $(call stamps,flow/vlsu/setup.tcl flow/vlsu/eco.tcl flow/lib/eco.tcl flow/lib/hold_eco.tcl flow/lib/blocks.tcl flow/lib/clock_repair.tcl)
	$(call run,top eco extract,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) STEP=extract \
	  $(OPENROAD) -no_splash -exit flow/vlsu/eco.tcl > $(TOP)/logs/eco_extract.log 2>&1 \
	  || (tail -20 $(TOP)/logs/eco_extract.log; exit 1)
	$(call run,top eco repair,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) STEP=repair \
	  $(OPENROAD) -no_splash -exit flow/vlsu/eco.tcl > $(TOP)/logs/eco.log 2>&1 \
	  || (tail -20 $(TOP)/logs/eco.log; exit 1)

# Fill and extraction, then the drivers of transitions near the limit on
# those wires to SLVT, since the ECO routes every signal net again, then the
# M7 and M8 supply straps over the bank copies at half the core's pitch
$(TOP)/route/final.odb: $(TOP)/eco.odb $(call stamps,flow/vlsu/setup.tcl flow/lib/hold_eco.tcl flow/vlsu/eco_mend.tcl flow/lib/eco.tcl flow/vlsu/bank_grid.tcl)
	$(call run,top route_final,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) STEP=final \
	  $(OPENROAD) -no_splash -exit flow/vlsu/route.tcl > $(TOP)/logs/route_final.log 2>&1 \
	  || (tail -20 $(TOP)/logs/route_final.log; exit 1)
	$(call run,top eco_mend,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) \
	  $(OPENROAD) -no_splash -exit flow/vlsu/eco_mend.tcl > $(TOP)/logs/eco_mend.log 2>&1 \
	  || (tail -20 $(TOP)/logs/eco_mend.log; exit 1)
	$(call run,top bank_grid,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) \
	  $(OPENROAD) -no_splash -exit flow/vlsu/bank_grid.tcl > $(TOP)/logs/bank_grid.log 2>&1 \
	  || (tail -20 $(TOP)/logs/bank_grid.log; exit 1)

# The bank's GDS is merged into the top's
$(TOP)/final/vlsu.gds: $(TOP)/route/final.odb $(BANK)/final/vlsu_bank.gds $(call stamps,flow/vlsu/setup.tcl flow/vlsu/final.tcl flow/lib/final.tcl flow/lib/merge_blocks.py)
	$(call run,top gds,$(TOP)) env BUILD_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) \
	  $(TCLSH) flow/vlsu/final.tcl > $(TOP)/logs/final.log 2>&1 \
	  || (tail -20 $(TOP)/logs/final.log; exit 1)

# Tests: the bench, its mutants and the lock at both levels
TEST_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test test-vlsu_bank test-vlsu
test: test-vlsu_bank test-vlsu

test-vlsu_bank test-vlsu: test-%:
	signoff run signoff/$*.toml --only $(TEST_CHECKS) --out $(BUILD)/test/$* -j $(THREADS)

# CI: the bank through global placement. The global step stops on an
# unconstrained endpoint, a constraint that names nothing, an illegal macro
# or an unconnected supply.
ci-place: bank-place-global

clean-bank:
	rm -rf $(BANK)/synth $(BANK)/*.odb $(BANK)/route $(BANK)/final $(BANK)/reports $(BANK)/views $(BANK)/logs

clean-top:
	rm -rf $(TOP)/synth $(TOP)/*.odb $(TOP)/route $(TOP)/final $(TOP)/reports $(TOP)/logs

# Own checks: scan shift and four-state simulations, then sign-off with flat timing and
# the level targets
include scripts/checks.mk
include scripts/signoff.mk
include scripts/b0.mk
include scripts/pictures.mk
include scripts/handoff.mk
