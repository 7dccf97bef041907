# Sign-off of both levels: the signoff command, then the project's own checks

CHECKS ?= $(BUILD)/checks
STA ?= sta
BANK_ODB ?= $(BUILD)/vlsu_bank/route/final.odb
TOP_ODB ?= $(BUILD)/vlsu/route/final.odb

# Flat timing reads each level's netlist and parasitics as the signoff run wrote them.
# make flat-views writes the project's own instead (PARASITICS=estimated on a placed
# database), and BANK_VIEWS and TOP_VIEWS then name $(CHECKS)/views/LEVEL.
BANK_VIEWS ?= $(BUILD)/signoff/vlsu_bank
TOP_VIEWS ?= $(BUILD)/signoff/vlsu
PARASITICS ?= extracted
FLAT_MODES ?= func scan
FLAT_CORNERS ?= SS FF
FLAT_CLOCKS ?= propagated

# One check: its log, its verdict lines, and a failure where the tool stops without a
# verdict or fails. $(1) command, $(2) log, $(3) name.
run_check = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; code=$$?; \
	grep -E "^(PASS|FAIL|note|$(3))" $(2); \
	if ! grep -qE '^(PASS|FAIL)' $(2); then echo "FAIL $(3): no verdict, exit $$code (see $(2))"; status=1; \
	elif [ $$code -ne 0 ]; then grep -q '^FAIL' $(2) || echo "FAIL $(3): exit $$code after its verdict (see $(2))"; status=1; fi

own_checks_bank = $(call run_check,env BLOCK=vlsu_bank ODB=$(BANK_ODB) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_level.tcl,$(CHECKS)/vlsu_bank/check_level.log,check_level vlsu_bank)

own_checks_top = $(call run_check,env BLOCK=vlsu ODB=$(TOP_ODB) $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/check_level.tcl,$(CHECKS)/vlsu/check_level.log,check_level vlsu); \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call run_check,env MODE=$$mode CORNER=$$corner TOP_VIEWS=$(TOP_VIEWS) BANK_VIEWS=$(BANK_VIEWS) CLOCKS=$(FLAT_CLOCKS) OUT=$(CHECKS)/flat_timing THREADS=$(THREADS) $(STA) -no_splash -exit scripts/flat_timing.tcl,$(CHECKS)/flat_timing/$$mode.$$corner.log,flat_timing $$mode $$corner); \
	  done; \
	done; \
	$(ir_banks)

# Static drop of the top with each bank's current along its supply pins, from the sign-off's
# instance power and the bank's own power figure
ir_banks = $(call run_check,env ODB=$(TOP_ODB) SIGNOFF=$(BUILD)/signoff OUT=$(CHECKS)/ir_banks $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/ir_banks.tcl,$(CHECKS)/ir_banks/ir_banks.log,ir_banks)

.PHONY: signoff own-checks-bank own-checks-top flat-views ir-banks

# The levels are rebuilt to GDS and views first
signoff: bank-final bank-views top-final
	@status=0; \
	signoff run signoff/vlsu_bank.toml --out $(BUILD)/signoff/vlsu_bank -j $(THREADS) || status=1; \
	signoff run signoff/vlsu.toml --out $(BUILD)/signoff/vlsu -j $(THREADS) || status=1; \
	$(own_checks_bank); \
	$(own_checks_top); \
	exit $$status

own-checks-bank:
	@status=0; \
	$(own_checks_bank); \
	exit $$status

own-checks-top:
	@status=0; \
	$(own_checks_top); \
	exit $$status

ir-banks:
	@status=0; \
	$(ir_banks); \
	exit $$status

flat-views:
	mkdir -p $(CHECKS)/views
	env ODB=$(BANK_ODB) OUT=$(CHECKS)/views/vlsu_bank PARASITICS=$(PARASITICS) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit scripts/flat_views.tcl > $(CHECKS)/views/vlsu_bank.log 2>&1 \
	  || (tail -5 $(CHECKS)/views/vlsu_bank.log; exit 1)
	env ODB=$(TOP_ODB) OUT=$(CHECKS)/views/vlsu PARASITICS=$(PARASITICS) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -exit scripts/flat_views.tcl > $(CHECKS)/views/vlsu.log 2>&1 \
	  || (tail -5 $(CHECKS)/views/vlsu.log; exit 1)

# Bad cases made from the real databases and views, each of which must fail with its own
# verdict
OWN_CASES := $(CHECKS)/own_cases

.PHONY: own-checks-cases
own-checks-cases:
	mkdir -p $(OWN_CASES)
	env ODB=$(BANK_ODB) OUT=$(OWN_CASES)/vlsu_bank.odb $(OPENROAD) -no_init -exit tests/cases/spoil_level.tcl > $(OWN_CASES)/spoil_vlsu_bank.log 2>&1
	! env BLOCK=vlsu_bank ODB=$(OWN_CASES)/vlsu_bank.odb $(OPENROAD) -no_init -exit scripts/check_level.tcl > $(OWN_CASES)/check_level_vlsu_bank.log 2>&1
	grep -c -E "^FAIL (utilization|outline|slvt|hold_buffers):" $(OWN_CASES)/check_level_vlsu_bank.log | grep -qx 4
	env ODB=$(TOP_ODB) OUT=$(OWN_CASES)/vlsu.odb $(OPENROAD) -no_init -exit tests/cases/spoil_level.tcl > $(OWN_CASES)/spoil_vlsu.log 2>&1
	! env BLOCK=vlsu ODB=$(OWN_CASES)/vlsu.odb $(OPENROAD) -no_init -exit scripts/check_level.tcl > $(OWN_CASES)/check_level_vlsu.log 2>&1
	grep -c -E "^FAIL (channels|slvt|hold_buffers):" $(OWN_CASES)/check_level_vlsu.log | grep -qx 3
	tclsh tests/cases/spoil_views.tcl $(BANK_VIEWS) $(OWN_CASES)/bank_views > /dev/null
	! env MODE=func CORNER=FF TOP_VIEWS=$(TOP_VIEWS) BANK_VIEWS=$(OWN_CASES)/bank_views/no_parasitics OUT=$(OWN_CASES)/flat_timing \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(OWN_CASES)/flat_timing_no_parasitics.log 2>&1
	grep -q "^FAIL flat_timing func FF: bank parasitics .* does not exist" $(OWN_CASES)/flat_timing_no_parasitics.log
	! env MODE=func CORNER=SS TOP_VIEWS=$(TOP_VIEWS) BANK_VIEWS=$(OWN_CASES)/bank_views/short_netlist OUT=$(OWN_CASES)/flat_timing \
	  THREADS=$(THREADS) $(STA) -no_splash -exit scripts/flat_timing.tcl > $(OWN_CASES)/flat_timing_short_netlist.log 2>&1
	grep -q "^FAIL flat_timing func SS: read_verilog: .* syntax error" $(OWN_CASES)/flat_timing_short_netlist.log
	! env MODE=func CORNER=FF TOP_VIEWS=$(TOP_VIEWS) BANK_VIEWS=$(BANK_VIEWS) REVISION_SDC=$(OWN_CASES)/no_revision.sdc OUT=$(OWN_CASES)/flat_timing \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(OWN_CASES)/flat_timing_no_revision.log 2>&1
	grep -q "^FAIL flat_timing func FF: revision constraints .*/no_revision.sdc does not exist" $(OWN_CASES)/flat_timing_no_revision.log
	@grep -h "^FAIL" $(OWN_CASES)/*.log
	@echo "PASS own-checks-cases: every bad case failed with its own verdict"

# The top with its M7-to-M8 vias over bank 0 removed, and a sign-off folder that does not exist
.PHONY: ir-banks-cases
ir-banks-cases:
	mkdir -p $(OWN_CASES)
	env ODB=$(TOP_ODB) OUT=$(OWN_CASES)/vlsu_ir.odb $(OPENROAD) -no_init -exit tests/cases/spoil_ir_banks.tcl > $(OWN_CASES)/spoil_ir_banks.log 2>&1
	! env ODB=$(OWN_CASES)/vlsu_ir.odb SIGNOFF=$(BUILD)/signoff OUT=$(OWN_CASES)/ir_banks \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit scripts/ir_banks.tcl > $(OWN_CASES)/ir_banks.log 2>&1
	grep -c -E "^FAIL ir_banks (VDD|VSS): worst .* at u_bank0 (VDD|VSS) pin" $(OWN_CASES)/ir_banks.log | grep -qx 2
	! env ODB=$(TOP_ODB) SIGNOFF=$(OWN_CASES)/no_signoff OUT=$(OWN_CASES)/ir_banks \
	  $(OPENROAD) -no_init -exit scripts/ir_banks.tcl > $(OWN_CASES)/ir_banks_no_signoff.log 2>&1
	grep -q "^FAIL ir_banks: .*/no_signoff/vlsu_bank/report.json does not exist" $(OWN_CASES)/ir_banks_no_signoff.log
	@grep -h "^FAIL ir_banks" $(OWN_CASES)/ir_banks.log $(OWN_CASES)/ir_banks_no_signoff.log
	@echo "PASS ir-banks-cases: both bad cases failed with their own verdicts"
