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

# make signoff: both revisions of both levels. A0 of each level is built to GDS and views,
# B0 by its ECO scripts on a copy of A0, and then each of the four configurations gets its
# signoff run, and each revision the project's own checks and the scan-shift and four-state
# simulations. Each part writes its verdict lines to $(VERDICTS)/PART.txt and its output to
# PART.log beside them, and carries on whatever they say, so that one miss does not hide
# the others; signoff then prints every part's lines and fails if any part failed. A part
# runs once what it reads is built, so that `make -j2 signoff` runs parts and builds side by
# side. SIGNOFF_FLAGS passes --record or --release to the signoff runs.
VERDICTS ?= $(CHECKS)/verdicts
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := vlsu_bank vlsu vlsu_bank_b0 vlsu_b0
SIGNOFF_PARTS := $(addprefix signoff-,$(SIGNOFF_CONFIGS)) own-checks-a0 own-checks-b0-part sims-a0 sims-b0

# A part's recipe: $(1) is its name, $(2) its shell commands, which set status=1 on a miss
# and print the verdict lines that start with PASS, FAIL or SIGNOFF.
signoff_part = @mkdir -p $(VERDICTS); rm -f $(VERDICTS)/$(1).txt; \
	( status=0; $(2); exit $$status ) > $(VERDICTS)/$(1).log 2>&1; code=$$?; \
	{ grep -E "^(PASS|FAIL|SIGNOFF) " $(VERDICTS)/$(1).log; \
	  if [ $$code -eq 0 ]; then echo "PASS part $(1)"; else echo "FAIL part $(1): exit $$code (see $(VERDICTS)/$(1).log)"; fi; \
	} > $(VERDICTS)/$(1).txt; cat $(VERDICTS)/$(1).txt

# One signoff run. Its exit is 0 for PASS, OPEN (every failure pending) and PARTIAL, and 1
# or 2 for FAIL and ERROR. A run without a verdict line fails here, and so does a partial
# one, which signs nothing off.
signoff_config = signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	grep -q "^SIGNOFF " $(VERDICTS)/signoff-$(1).log || { echo "FAIL signoff $(1): no verdict line"; status=1; }; \
	! grep -q "^SIGNOFF PARTIAL" $(VERDICTS)/signoff-$(1).log || { echo "FAIL signoff $(1): a partial run"; status=1; }

# The scan-shift simulations read the routed databases of a revision, B0's with its work
# in $(CHECKS)/b0.
sims = $(MAKE) --no-print-directory scan-sim-bank CHECKS=$(3) BANK_SCAN_DB=$(1)/route/final.odb \
	  && echo "PASS scan-sim vlsu_bank $(4)" || { echo "FAIL scan-sim vlsu_bank $(4)"; status=1; }; \
	$(MAKE) --no-print-directory scan-sim-top CHECKS=$(3) BANK_SCAN_DB=$(1)/route/final.odb TOP_SCAN_DB=$(2)/route/final.odb \
	  && echo "PASS scan-sim vlsu $(4)" || { echo "FAIL scan-sim vlsu $(4)"; status=1; }

.PHONY: $(SIGNOFF_PARTS)

signoff: $(SIGNOFF_PARTS)
	@echo "make signoff: $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	cat $(addprefix $(VERDICTS)/,$(addsuffix .txt,$(SIGNOFF_PARTS))); \
	! grep -q "^FAIL" $(addprefix $(VERDICTS)/,$(addsuffix .txt,$(SIGNOFF_PARTS)))

signoff-vlsu_bank: bank-final bank-views
	$(call signoff_part,$@,$(call signoff_config,vlsu_bank))

signoff-vlsu: top-final
	$(call signoff_part,$@,$(call signoff_config,vlsu))

signoff-vlsu_bank_b0: bank-b0
	$(call signoff_part,$@,$(call signoff_config,vlsu_bank_b0))

signoff-vlsu_b0: top-b0
	$(call signoff_part,$@,$(call signoff_config,vlsu_b0))

# Flat timing and the top's drop read what the signoff runs wrote.
own-checks-a0: signoff-vlsu_bank signoff-vlsu
	$(call signoff_part,$@,$(own_checks_bank); $(own_checks_top))

own-checks-b0-part: signoff-vlsu_bank_b0 signoff-vlsu_b0
	$(call signoff_part,$@,$(level_check_bank_b0); $(level_check_top_b0); $(frozen_check_bank); $(frozen_check_top); $(flat_timing_b0))

# The four-state simulation reads the synthesis netlists, which both revisions share.
sims-a0: bank-final top-final
	$(call signoff_part,$@,$(call sims,$(BANK),$(TOP),$(CHECKS),A0); \
	  $(MAKE) --no-print-directory fourstate-bank && echo "PASS four-state vlsu_bank" || { echo "FAIL four-state vlsu_bank"; status=1; }; \
	  $(MAKE) --no-print-directory fourstate-top && echo "PASS four-state vlsu" || { echo "FAIL four-state vlsu"; status=1; })

sims-b0: bank-b0 top-b0
	$(call signoff_part,$@,$(call sims,$(BANK_B0),$(TOP_B0),$(CHECKS)/b0,B0))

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

# The top's ECO database with a signal wire on M7 where bank_grid puts a strap over bank 0,
# on which that step must stop
.PHONY: bank-grid-cases
bank-grid-cases:
	mkdir -p $(OWN_CASES)
	env ODB=$(TOP)/eco.odb OUT=$(OWN_CASES)/bank_grid/route/final.odb $(OPENROAD) -no_init -exit tests/cases/spoil_bank_grid.tcl > $(OWN_CASES)/spoil_bank_grid.log 2>&1
	! env BUILD_DIR=$(OWN_CASES)/bank_grid SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK) \
	  $(OPENROAD) -no_splash -exit flow/vlsu/bank_grid.tcl > $(OWN_CASES)/bank_grid.log 2>&1
	grep -q "^bank_grid: spoil_bank_grid has an M7 shape at .* by a new strap" $(OWN_CASES)/bank_grid.log
	grep -q "^bank_grid: 1 signal shapes on M7 lie by the new straps" $(OWN_CASES)/bank_grid.log
	@grep -h "^bank_grid: .*spoil\|^bank_grid: 1 signal" $(OWN_CASES)/bank_grid.log
	@echo "PASS bank-grid-cases: the step stopped on the signal wire by a new strap"
