# Scan shift and four-state simulations of both levels

PYTHON ?= python3
CHECKS ?= $(BUILD)/checks
SRAM_MODEL := model/fakeregfile_64x64.sv

# Chains exist only from global placement on, so the scan shift reads the
# placed databases, and the routed ones once they exist.
BANK_SCAN_DB ?= $(BUILD)/vlsu_bank/place.odb
TOP_SCAN_DB ?= $(BUILD)/vlsu/place.odb
BANK_FOUR_STATE ?= $(BUILD)/vlsu_bank/synth/vlsu_bank.v
TOP_FOUR_STATE ?= $(BUILD)/vlsu/synth/vlsu.v

# The inputs are not prerequisites: a check rebuilds nothing, and fails on a
# missing file.
.PHONY: scan-sim-bank scan-sim-top fourstate-bank fourstate-top checks-sim

checks-sim: scan-sim-bank scan-sim-top fourstate-bank fourstate-top

scan-sim-bank:
	$(PYTHON) scripts/scan_shift.py --top vlsu_bank --chains 8 --work $(CHECKS)/scan_vlsu_bank \
	  --model $(SRAM_MODEL) $(BANK_SCAN_DB)

scan-sim-top:
	$(PYTHON) scripts/scan_shift.py --top vlsu --chains 8 --work $(CHECKS)/scan_vlsu \
	  --model $(SRAM_MODEL) $(TOP_SCAN_DB) $(BANK_SCAN_DB)

fourstate-bank:
	$(PYTHON) scripts/four_state.py --top vlsu_bank --work $(CHECKS)/four_state_vlsu_bank \
	  --model $(SRAM_MODEL) $(BANK_FOUR_STATE)

fourstate-top:
	$(PYTHON) scripts/four_state.py --top vlsu --work $(CHECKS)/four_state_vlsu \
	  --model $(SRAM_MODEL) $(TOP_FOUR_STATE) $(BANK_FOUR_STATE)

# Bad cases, each of which must fail with its own error
CASES_DIR = $(CHECKS)/cases

.PHONY: checks-cases
checks-cases:
	mkdir -p $(CASES_DIR)
	! $(PYTHON) scripts/scan_shift.py --top scan_chain_cut --chains 8 --work $(CASES_DIR)/scan_chain_cut \
	  tests/cases/scan_chain_cut.v > $(CASES_DIR)/scan_chain_cut.log
	grep -q "^error: chain from scan_in\[5\] breaks" $(CASES_DIR)/scan_chain_cut.log
	! $(PYTHON) scripts/scan_shift.py --top scan_chain_crossed --chains 8 --work $(CASES_DIR)/scan_chain_crossed \
	  tests/cases/scan_chain_crossed.v > $(CASES_DIR)/scan_chain_crossed.log
	grep -q "^error: chain 2: .* bits wrong" $(CASES_DIR)/scan_chain_crossed.log
	! $(PYTHON) scripts/scan_shift.py --top scan_gate_held --chains 8 --work $(CASES_DIR)/scan_gate_held \
	  tests/cases/scan_gate_held.v > $(CASES_DIR)/scan_gate_held.log
	grep -q "^error: chain 1: output never known" $(CASES_DIR)/scan_gate_held.log
	! $(PYTHON) scripts/four_state.py --top vlsu_bank --work $(CASES_DIR)/four_state_unreset_flag \
	  tests/cases/four_state_unreset_flag.v > $(CASES_DIR)/four_state_unreset_flag.log
	grep -q "^error: ret_valid\[1\] is x" $(CASES_DIR)/four_state_unreset_flag.log
	@echo "PASS checks-cases: every bad case failed with its own error"
