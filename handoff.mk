# HAND-OFF CHECKS
# The scan chain description and the read-back of every view, from the views of both levels. HANDOFF_VIEWS can
# name a copy of the two level folders. These targets name no rule of the layout as a prerequisite, so that they
# never start a layout stage, and a view that is missing makes them fail.
HANDOFF_VIEWS ?= $(BUILD)
HANDOFF_BUILD := $(BUILD)/handoff
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_CASES := tests/cases/handoff
HANDOFF_PYTHON := python3 -B
HANDOFF_KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
HANDOFF_READER := openroad -no_init -no_splash -exit -threads 1
HANDOFF_JOBS := 4

.PHONY: handoff-checks handoff-chains handoff-chains-case handoff-readback handoff-readback-cases

handoff-checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory handoff-chains handoff-chains-case \
	    handoff-readback handoff-readback-cases

# SCAN CHAIN DESCRIPTION
CHAIN_DESCRIPTION = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/chain_description.py \
	--bank-netlist $(HANDOFF_VIEWS)/emap_bank/emap_bank.v --top-chains $(HANDOFF_VIEWS)/emap_top/scan_chains.json \
	--bank-chains $(HANDOFF_VIEWS)/emap_bank/scan_chains.json

handoff-chains:
	@mkdir -p $(HANDOFF_BUILD)
	$(CHAIN_DESCRIPTION) --top-netlist $(HANDOFF_VIEWS)/emap_top/emap_top.v \
	    --out $(HANDOFF_BUILD)/emap_top_scan_chains.txt --report $(HANDOFF_BUILD)/scan_chains_check.txt

# Two flops of chain 6 swap places in one copy of the top netlist, and chain 11 loses a flop in another. The
# description must refuse both.
CHAIN_CASES := $(HANDOFF_BUILD)/cases/chains

handoff-chains-case:
	@mkdir -p $(CHAIN_CASES)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/reorder_chain.py --netlist $(HANDOFF_VIEWS)/emap_top/emap_top.v \
	    --chains $(HANDOFF_VIEWS)/emap_top/scan_chains.json --case $(HANDOFF_CASES)/chain_reorder.json \
	    --out $(CHAIN_CASES)/reordered.v
	! $(CHAIN_DESCRIPTION) --top-netlist $(CHAIN_CASES)/reordered.v --out $(CHAIN_CASES)/reordered.txt \
	    > $(CHAIN_CASES)/reordered.log 2>&1
	grep -q 'difference: chain 6 top segment differs at position 41' $(CHAIN_CASES)/reordered.log
	test ! -f $(CHAIN_CASES)/reordered.txt
	$(HANDOFF_PYTHON) scripts/sim/break_chain.py --netlist $(HANDOFF_VIEWS)/emap_top/emap_top.v \
	    --chains $(HANDOFF_VIEWS)/emap_top/scan_chains.json --case $(HANDOFF_CASES)/chain_break.json \
	    --out $(CHAIN_CASES)/broken.v
	! $(CHAIN_DESCRIPTION) --top-netlist $(CHAIN_CASES)/broken.v --out $(CHAIN_CASES)/broken.txt \
	    > $(CHAIN_CASES)/broken.log 2>&1
	grep -q 'leads to 2 places' $(CHAIN_CASES)/broken.log
	@echo "handoff-chains-case: the reordered and the broken chain both fail as they must"

# READ-BACK OF THE VIEWS
READBACK = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readback.py --openroad '$(HANDOFF_READER)' \
	--klayout-python $(HANDOFF_KLAYOUT_PYTHON) --jobs $(HANDOFF_JOBS)

handoff-readback:
	@mkdir -p $(HANDOFF_BUILD)
	$(READBACK) --views $(HANDOFF_VIEWS) --work $(HANDOFF_BUILD)/readback --out $(HANDOFF_BUILD)/readback.txt

# Each case spoils one view of a linked copy and must fail with its own message.
handoff-readback-cases:
	@mkdir -p $(HANDOFF_BUILD)/cases
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readback_cases.py --views $(HANDOFF_VIEWS) \
	    --cases $(HANDOFF_CASES)/readback.json --work $(HANDOFF_BUILD)/cases/readback --readback "$(READBACK)" \
	    --klayout-python $(HANDOFF_KLAYOUT_PYTHON) --out $(HANDOFF_BUILD)/cases/readback.txt
