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

.PHONY: signoff-b0 frozen-b0

# The B0 databases are built by the ECO rules beforehand. A missing one fails its checks.
signoff-b0:
	@status=0; \
	signoff run signoff/vlsu_bank_b0.toml --out $(BUILD)/signoff/vlsu_bank_b0 -j $(THREADS) || status=1; \
	signoff run signoff/vlsu_b0.toml --out $(BUILD)/signoff/vlsu_b0 -j $(THREADS) || status=1; \
	$(level_check_bank_b0); \
	$(level_check_top_b0); \
	$(frozen_check_bank); \
	$(frozen_check_top); \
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
