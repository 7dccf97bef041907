# B0 stepping: sign-off of both levels under the B0 limits, and the frozen check against A0

BANK_B0_ODB ?= $(BUILD)/vlsu_bank_b0/route/final.odb
TOP_B0_ODB ?= $(BUILD)/vlsu_b0/route/final.odb

# Flops, SRAMs, bank copies and supply wiring of each B0 database against the A0 database
# that its ECO started from. The A0 databases are BANK_ODB and TOP_ODB.
frozen_check_bank = $(call run_check,env START=$(BANK_ODB) ODB=$(BANK_B0_ODB) $(OPENROAD) -no_init -exit scripts/check_frozen.tcl,$(CHECKS)/vlsu_bank_b0/check_frozen.log,check_frozen)
frozen_check_top = $(call run_check,env START=$(TOP_ODB) ODB=$(TOP_B0_ODB) $(OPENROAD) -no_init -exit scripts/check_frozen.tcl,$(CHECKS)/vlsu_b0/check_frozen.log,check_frozen)

# The level targets (SLVT share and hold-buffer area among them) on the B0 databases
level_check_bank_b0 = $(call run_check,env BLOCK=vlsu_bank ODB=$(BANK_B0_ODB) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_level.tcl,$(CHECKS)/vlsu_bank_b0/check_level.log,check_level vlsu_bank)
level_check_top_b0 = $(call run_check,env BLOCK=vlsu ODB=$(TOP_B0_ODB) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_level.tcl,$(CHECKS)/vlsu_b0/check_level.log,check_level vlsu)

# Flat timing and skew of the B0 top with its four B0 bank copies, from the netlists and
# parasitics that the B0 sign-off runs wrote, under B0's constraints
flat_timing_b0 = for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call run_check,env MODE=$$mode CORNER=$$corner TOP_VIEWS=$(BUILD)/signoff/vlsu_b0 BANK_VIEWS=$(BUILD)/signoff/vlsu_bank_b0 REVISION_SDC=constraints/vlsu.b0.sdc CLOCKS=$(FLAT_CLOCKS) OUT=$(CHECKS)/flat_timing_b0 THREADS=$(THREADS) $(STA) -no_splash -exit scripts/flat_timing.tcl,$(CHECKS)/flat_timing_b0/$$mode.$$corner.log,flat_timing $$mode $$corner); \
	  done; \
	done

.PHONY: signoff-b0 frozen-b0 own-checks-b0

# The B0 databases are built by the ECO rules beforehand. A missing one fails its checks.
signoff-b0:
	@status=0; \
	signoff run signoff/vlsu_bank_b0.toml --out $(BUILD)/signoff/vlsu_bank_b0 -j $(THREADS) || status=1; \
	signoff run signoff/vlsu_b0.toml --out $(BUILD)/signoff/vlsu_b0 -j $(THREADS) || status=1; \
	$(level_check_bank_b0); \
	$(level_check_top_b0); \
	$(frozen_check_bank); \
	$(frozen_check_top); \
	$(flat_timing_b0); \
	exit $$status

# The project's own checks of B0 after its sign-off runs
own-checks-b0:
	@status=0; \
	$(level_check_bank_b0); \
	$(level_check_top_b0); \
	$(frozen_check_bank); \
	$(frozen_check_top); \
	$(flat_timing_b0); \
	exit $$status

frozen-b0:
	@status=0; \
	$(frozen_check_bank); \
	$(frozen_check_top); \
	exit $$status

# A spoiled copy of the A0 bank must fail each item of the frozen check with its own error,
# while the A0 bank against itself passes.
B0_CASES := $(CHECKS)/b0_cases

.PHONY: frozen-b0-cases
frozen-b0-cases:
	mkdir -p $(B0_CASES)
	env START=$(BANK_ODB) ODB=$(BANK_ODB) $(OPENROAD) -no_init -exit scripts/check_frozen.tcl > $(B0_CASES)/check_frozen_same.log 2>&1
	env ODB=$(BANK_ODB) OUT=$(B0_CASES)/vlsu_bank.odb $(OPENROAD) -no_init -exit tests/cases/spoil_frozen.tcl > $(B0_CASES)/spoil_frozen.log 2>&1
	! env START=$(BANK_ODB) ODB=$(B0_CASES)/vlsu_bank.odb $(OPENROAD) -no_init -exit scripts/check_frozen.tcl > $(B0_CASES)/check_frozen.log 2>&1
	grep -q "^FAIL registers: .* was SDFH.* is SDFH" $(B0_CASES)/check_frozen.log
	grep -q "^FAIL macros: .* was fakeregfile_64x64 .* is fakeregfile_64x64" $(B0_CASES)/check_frozen.log
	grep -q "^FAIL supply: VDD lost 1 and gained 0 of its" $(B0_CASES)/check_frozen.log
	@grep -h "^FAIL" $(B0_CASES)/check_frozen.log
	@echo "PASS frozen-b0-cases: every spoiled item failed with its own error"

# B0 ECO stages
# Each level starts from its routed A0 database, which stays as it is. The ECO repairs
# hold and transitions on the extracted wires and routes the changed nets, then repairs
# again, twice, what the routes left over the limit: on the bank of bank-a0-route-10, whose
# repair routed every signal net anew, one mend left setup at -18.6 ps and 17 pins over
# 120 ps. The final step fills and extracts. The top
# is built on the B0 bank's views and GDS.
BANK_B0 := $(BUILD)/vlsu_bank_b0
TOP_B0 := $(BUILD)/vlsu_b0
BANK_B0_SDC ?= constraints/vlsu_bank.b0.sdc
TOP_B0_SDC ?= constraints/vlsu.b0.sdc
BANK_SCAN_SDC ?= constraints/vlsu_bank.scan.sdc
TOP_SCAN_SDC ?= constraints/vlsu.scan.sdc
B0_LIBRARY := $(STAGE_LIBRARY) flow/lib/cts.tcl flow/lib/route.tcl flow/lib/eco.tcl flow/lib/hold_eco.tcl flow/lib/b0.tcl
BANK_B0_VIEWS := $(BANK_B0)/views/vlsu_bank.lef $(BANK_B0)/views/vlsu_bank_ss.lib $(BANK_B0)/views/vlsu_bank_ff.lib \
	$(BANK_B0)/views/vlsu_bank_tt.lib

# Environment of a level's B0 sessions: level directory, A0 database, mode constraints
bank_b0_env = env BUILD_DIR=$(BANK_B0) START_ODB=$(BANK)/route/final.odb B0_SDC=$(BANK_B0_SDC) \
	  A0_ABSTRACT=$(BANK)/views/vlsu_bank.lef
top_b0_env = env BUILD_DIR=$(TOP_B0) START_ODB=$(TOP)/route/final.odb B0_SDC=$(TOP_B0_SDC) BANK_DIR=$(BANK_B0)

# One OpenROAD session of a B0 step, logged under the level's logs/
b0_session = $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

.PHONY: bank-b0 top-b0

bank-b0: $(BANK_B0)/final/vlsu_bank.gds $(BANK_B0_VIEWS) $(BANK_B0)/reports/b0_func_SS.rpt \
	  $(BANK_B0)/reports/b0_func_FF.rpt $(BANK_B0)/reports/b0_scan_SS.rpt $(BANK_B0)/reports/b0_scan_FF.rpt

$(BANK_B0)/eco.odb: $(BANK)/route/final.odb $(BANK)/views/vlsu_bank.lef \
	  $(call stamps,flow/vlsu_bank/b0.tcl flow/vlsu_bank/setup.tcl $(B0_LIBRARY) $(BANK_SDC) $(BANK_B0_SDC))
	$(call run,bank b0 extract,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=extract \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_extract.log)
	$(call run,bank b0 repair,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=repair \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_repair.log)
	$(call run,bank b0 recheck,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=recheck \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_recheck.log)
	$(call run,bank b0 mend,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=mend MEND_ROUND=1 \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_mend.log)
	$(call run,bank b0 recheck 2,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=recheck \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_recheck2.log)
	$(call run,bank b0 mend 2,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=mend MEND_ROUND=2 \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_mend2.log)
	$(call run,bank b0 recheck 3,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=recheck \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_recheck3.log)
	$(call run,bank b0 mend 3,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=mend MEND_ROUND=3 \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_mend3.log)

$(BANK_B0)/route/final.odb $(BANK_B0)/route/final.def $(BANK_B0)/route/final.v $(BANK_B0)/route/final.spef &: $(BANK_B0)/eco.odb
	$(call run,bank b0 final,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=final \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_final.log)

$(BANK_B0)/reports/b0_func_%.rpt: $(BANK_B0)/route/final.spef
	$(call run,bank b0 timing func $*,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SDC) STEP=timing MODE=func CORNER=$* \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_timing_func_$*.log)

$(BANK_B0)/reports/b0_scan_%.rpt: $(BANK_B0)/route/final.spef
	$(call run,bank b0 timing scan $*,$(BANK_B0)) $(bank_b0_env) SDC_FILE=$(BANK_SCAN_SDC) STEP=timing MODE=scan CORNER=$* \
	  $(call b0_session,flow/vlsu_bank/b0.tcl,$(BANK_B0)/logs/b0_timing_scan_$*.log)

$(BANK_B0)/final/vlsu_bank.gds: $(BANK_B0)/route/final.def $(call stamps,flow/vlsu_bank/final.tcl flow/lib/final.tcl)
	$(call run,bank b0 gds,$(BANK_B0)) env BUILD_DIR=$(BANK_B0) SDC_FILE=$(BANK_SDC) \
	  $(TCLSH) flow/vlsu_bank/final.tcl > $(BANK_B0)/logs/final.log 2>&1 \
	  || (tail -20 $(BANK_B0)/logs/final.log; exit 1)

# Abstract and timing views of the B0 bank, one corner a session, as for A0
# The B0 abstract keeps A0's obstructions, against which the top's layout was made.
$(BANK_B0)/views/vlsu_bank.lef: $(BANK_B0)/route/final.odb $(BANK)/views/vlsu_bank.lef $(call stamps,flow/lib/views_kept.tcl)
	$(call run,bank b0 views lef,$(BANK_B0)) env BUILD_DIR=$(BANK_B0) SDC_FILE=$(BANK_SDC) BLOCK=vlsu_bank \
	  KEEP_ABSTRACT=$(BANK)/views/vlsu_bank.lef \
	  $(call b0_session,flow/lib/views_kept.tcl,$(BANK_B0)/logs/views_lef.log)

$(BANK_B0)/views/vlsu_bank_%.lib: $(BANK_B0)/route/final.spef $(call stamps,flow/lib/views.tcl)
	$(call run,bank b0 views $*,$(BANK_B0)) env BUILD_DIR=$(BANK_B0) SDC_FILE=$(BANK_SDC) BLOCK=vlsu_bank VIEW=$* \
	  $(call b0_session,flow/lib/views.tcl,$(BANK_B0)/logs/views_$*.log)

top-b0: $(TOP_B0)/final/vlsu.gds $(TOP_B0)/reports/b0_func_SS.rpt $(TOP_B0)/reports/b0_func_FF.rpt \
	  $(TOP_B0)/reports/b0_scan_FF.rpt

$(TOP_B0)/eco.odb: $(TOP)/route/final.odb $(BANK_B0_VIEWS) \
	  $(call stamps,flow/vlsu/b0.tcl flow/vlsu/setup.tcl $(B0_LIBRARY) $(TOP_SDC) $(TOP_B0_SDC))
	$(call run,top b0 extract,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=extract \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_extract.log)
	$(call run,top b0 repair,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=repair \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_repair.log)
	$(call run,top b0 recheck,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=recheck \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_recheck.log)
	$(call run,top b0 mend,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=mend \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_mend.log)
	$(call run,top b0 recheck 2,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=recheck \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_recheck2.log)
	$(call run,top b0 mend 2,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=mend \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_mend2.log)

$(TOP_B0)/route/final.odb $(TOP_B0)/route/final.def $(TOP_B0)/route/final.v $(TOP_B0)/route/final.spef &: $(TOP_B0)/eco.odb
	$(call run,top b0 final,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=final \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_final.log)

$(TOP_B0)/reports/b0_func_%.rpt: $(TOP_B0)/route/final.spef
	$(call run,top b0 timing func $*,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SDC) STEP=timing MODE=func CORNER=$* \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_timing_func_$*.log)

$(TOP_B0)/reports/b0_scan_%.rpt: $(TOP_B0)/route/final.spef
	$(call run,top b0 timing scan $*,$(TOP_B0)) $(top_b0_env) SDC_FILE=$(TOP_SCAN_SDC) STEP=timing MODE=scan CORNER=$* \
	  $(call b0_session,flow/vlsu/b0.tcl,$(TOP_B0)/logs/b0_timing_scan_$*.log)

# The B0 bank's GDS is merged into the top's
$(TOP_B0)/final/vlsu.gds: $(TOP_B0)/route/final.def $(BANK_B0)/final/vlsu_bank.gds \
	  $(call stamps,flow/vlsu/final.tcl flow/lib/final.tcl flow/lib/merge_blocks.py)
	$(call run,top b0 gds,$(TOP_B0)) env BUILD_DIR=$(TOP_B0) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK_B0) \
	  $(TCLSH) flow/vlsu/final.tcl > $(TOP_B0)/logs/final.log 2>&1 \
	  || (tail -20 $(TOP_B0)/logs/final.log; exit 1)

# The kept abstract of the B0 bank must fail where the kept obstructions do not cover the
# B0 bank's shapes: here A0's obstructions cut to begin at y 3.0 um, above the lowest wires.
.PHONY: kept-abstract-cases
kept-abstract-cases: $(BANK_B0)/route/final.odb $(BANK)/views/vlsu_bank.lef
	mkdir -p $(B0_CASES)/kept/route
	ln -sf $(abspath $(BANK_B0)/route/final.odb) $(B0_CASES)/kept/route/final.odb
	sed 's/^\( *RECT  0\) 2\.029 /\1 3.0 /' $(BANK)/views/vlsu_bank.lef > $(B0_CASES)/kept/cut.lef
	grep -q "RECT  0 3.0 " $(B0_CASES)/kept/cut.lef
	! env BUILD_DIR=$(B0_CASES)/kept SDC_FILE=$(BANK_SDC) BLOCK=vlsu_bank KEEP_ABSTRACT=$(B0_CASES)/kept/cut.lef \
	  $(OPENROAD) -no_splash -exit flow/lib/views_kept.tcl > $(B0_CASES)/kept/views_kept.log 2>&1
	grep -q "obstructions differ from those of" $(B0_CASES)/kept/views_kept.log
	@echo "PASS kept-abstract-cases: obstructions cut inside the B0 bank's shapes failed"
