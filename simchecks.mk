# NETLIST SIMULATIONS
# Scan shift, memory BIST and the four-state reset check run on the hand-off netlists of both levels, or on the
# netlists of an earlier stage with SIM_STAGE=place. Timed runs take their delays from the extracted parasitics of
# both levels, so they exist only for the final stage. SIM_VIEWS can name a copy of the level folders, so that
# a run sees one consistent set of netlists, chain reports and parasitics while the layout goes on. LEVEL_SUFFIX
# selects the design as for make checks, with the chain reports of its top.
SIM_STAGE ?= final
SIM_VIEWS ?= $(BUILD)
SIM_BUILD := $(BUILD)/sims$(LEVEL_SUFFIX)
SIM_THREADS ?= 4
sim_netlist = $(SIM_VIEWS)/$(if $(filter emap_bank,$(1)),$(BANK_LEVEL),$(TOP_LEVEL))/$(if $(filter final,$(SIM_STAGE)),$(1),$(SIM_STAGE)).v
SIM_TOP_NETLIST := $(call sim_netlist,emap_top)
SIM_BANK_NETLIST := $(call sim_netlist,emap_bank)
SIM_TOP_CHAINS := $(SIM_VIEWS)/$(TOP_CHAIN_LEVEL)/scan_chains.json
SIM_BANK_CHAINS := $(SIM_VIEWS)/emap_bank/scan_chains.json
SIM_BENCH := tests/sim/emap_netlist_tb.sv
SIM_CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_WRAPPERS := $(foreach macro,$(BANK_MACROS),$(SRAM)/verilog/$(macro).v)
SIM_CORES := RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_TIMINGS := $(if $(filter final,$(SIM_STAGE)),zero slow fast,zero)
SIM_RUN = SIM_NETLIST_CMD="$(SIM_NETLIST_CMD)" SIM_CACHE=$(abspath $(SIM_BUILD))/cache THREADS=$(SIM_THREADS) scripts/sim/run.sh
comma := ,

# The slow corner is run with its late delays and the fast corner with its early ones.
sim_timing = $(if $(filter zero,$(1)),,SIM_SDF=$(abspath $(SIM_BUILD))/sdf/emap_top_$(1).sdf \
    SIM_SDF_DELAY=$(if $(filter fast,$(1)),min,max) SIM_SDF_SCOPE=dut)
sim_sdf = $(foreach timing,$(filter-out zero,$(1)),$(SIM_BUILD)/sdf/emap_top_$(timing).sdf)

.PHONY: sims sim-scan sim-bist sim-xcheck sim-cases

sims: sim-scan sim-bist sim-xcheck
	@cat $(foreach run,$(SCAN_RUNS) $(BIST_RUNS) xcheck,$(SIM_BUILD)/runs/$(run)/result) > $(SIM_BUILD)/summary.txt
	@cat $(SIM_BUILD)/summary.txt

# FILE LISTS
# The faulty list swaps the kit's SRAM cores for copies with stuck-bit controls, written at run time.
$(SIM_BUILD)/faulty/models.stamp: scripts/sim/sram_fault.py
	python3 scripts/sim/sram_fault.py --models $(SRAM)/verilog --out $(@D)
	@touch $@

$(SIM_BUILD)/files/good.f: $(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_CELLS) $(addprefix $(SRAM)/verilog/,$(SIM_CORES)) $(SIM_WRAPPERS) \
	    $(abspath $(SIM_BANK_NETLIST) $(SIM_TOP_NETLIST) $(SIM_BENCH)) > $@

$(SIM_BUILD)/files/faulty.f: $(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST) $(SIM_BUILD)/faulty/models.stamp FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_CELLS) $(addprefix $(abspath $(SIM_BUILD)/faulty)/,$(SIM_CORES)) $(SIM_WRAPPERS) \
	    $(abspath $(SIM_BANK_NETLIST) $(SIM_TOP_NETLIST) $(SIM_BENCH)) > $@

# DELAYS
$(SIM_BUILD)/sdf/emap_top_%.raw.sdf: THREADS = $(SIM_THREADS)
$(SIM_BUILD)/sdf/emap_top_%.raw.sdf: $(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST) $(SIM_VIEWS)/$(TOP_LEVEL)/emap_top_%.spef \
    $(SIM_VIEWS)/$(BANK_LEVEL)/emap_bank_%.spef scripts/sim/sdf.tcl
	@mkdir -p $(@D)
	SDF_CORNER=$* SDF_TOP_NETLIST=$(SIM_TOP_NETLIST) SDF_BANK_NETLIST=$(SIM_BANK_NETLIST) \
	SDF_TOP_SPEF=$(SIM_VIEWS)/$(TOP_LEVEL)/emap_top_$*.spef SDF_BANK_SPEF=$(SIM_VIEWS)/$(BANK_LEVEL)/emap_bank_$*.spef \
	SDF_OUT=$@ \
	$(PNR_CMD) -log $(@D)/emap_top_$*.log scripts/sim/sdf.tcl > /dev/null 2>&1 \
	|| { rm -f $@; tail -20 $(@D)/emap_top_$*.log; exit 1; }

$(SIM_BUILD)/sdf/emap_top_%.sdf: $(SIM_BUILD)/sdf/emap_top_%.raw.sdf scripts/sim/sdf_sync.py
	python3 scripts/sim/sdf_sync.py --sdf $< --out $@

# One simulation: $(1) run, $(2) timing, $(3) file list, $(4) check, $(5) expectation, $(6) plusargs, $(7) defines
sim_one = SIM_DEFINES="$(7)" $(call sim_timing,$(2)) $(SIM_RUN) $(1) $(SIM_BUILD)/runs/$(1) \
    $(abspath $(SIM_BUILD))/files/$(3).f $(4) "$(5)" $(6)

# SCAN SHIFT
SCAN_RUNS := $(foreach timing,$(SIM_TIMINGS),scan_$(timing))

$(SIM_BUILD)/scan/chains.args: $(SIM_TOP_CHAINS) $(SIM_BANK_CHAINS) $(SIM_TOP_NETLIST) $(SIM_BANK_NETLIST) scripts/sim/chains.py
	@mkdir -p $(@D)
	python3 scripts/sim/chains.py --top $(SIM_TOP_CHAINS) --bank $(SIM_BANK_CHAINS) \
	    --top-netlist $(SIM_TOP_NETLIST) --bank-netlist $(SIM_BANK_NETLIST) --out $@ > $(@D)/chains.txt \
	    || { rm -f $@; cat $(@D)/chains.txt; exit 1; }
	@head -1 $(@D)/chains.txt

sim-scan: $(SIM_BUILD)/files/good.f $(SIM_BUILD)/scan/chains.args $(call sim_sdf,$(SIM_TIMINGS))
	@status=0; \
	$(foreach timing,$(SIM_TIMINGS),$(call sim_one,scan_$(timing),$(timing),good,scan,pass,\
	    $$(cat $(SIM_BUILD)/scan/chains.args) +idcode=$(IDCODE)) || status=1;) \
	exit $$status

# MEMORY BIST
# Good memories are run from both start paths and both schedules, and each faulty run gives one macro a stuck bit.
# Macro 7 is way1 of bank 2 (256x64 single-port), 5 and 11 are the status macros of banks 1 and 3 (256x16
# two-port), and 12 is the victim queue. Good and faulty runs alike are repeated at every corner.
BIST_GOOD := good_tap good_apb
BIST_FAULTS := way1_bank2 status_bank1 status_b_bank3 victim
bist_good_tap := +start=tap +schedule=0
bist_good_apb := +start=apb +schedule=1
bist_way1_bank2 := +start=apb +schedule=0 +fault_macro=7 +fault_kind=cell +fault_addr=37 +fault_bit=21 \
    +fault_value=1 +expect_fail=0080
bist_status_bank1 := +start=tap +schedule=0 +fault_macro=5 +fault_kind=cell +fault_addr=200 +fault_bit=9 \
    +fault_value=0 +expect_fail=0020
bist_status_b_bank3 := +start=apb +schedule=0 +fault_macro=11 +fault_kind=out_b +fault_bit=3 +fault_value=1 \
    +expect_fail=0800
bist_victim := +start=tap +schedule=0 +fault_macro=12 +fault_kind=cell +fault_addr=255 +fault_bit=63 \
    +fault_value=0 +expect_fail=1000
BIST_FAULT_TIMINGS := $(or $(filter slow fast,$(SIM_TIMINGS)),zero)
BIST_RUNS := $(foreach timing,$(SIM_TIMINGS),$(addsuffix _$(timing),$(BIST_GOOD))) \
    $(foreach timing,$(BIST_FAULT_TIMINGS),$(addsuffix _$(timing),$(BIST_FAULTS)))

sim-bist: $(SIM_BUILD)/files/good.f $(SIM_BUILD)/files/faulty.f $(call sim_sdf,$(SIM_TIMINGS))
	@status=0; \
	$(foreach timing,$(SIM_TIMINGS),$(foreach run,$(BIST_GOOD),\
	    $(call sim_one,$(run)_$(timing),$(timing),good,bist,pass,$(bist_$(run))) || status=1;)) \
	$(foreach timing,$(BIST_FAULT_TIMINGS),$(foreach run,$(BIST_FAULTS),\
	    $(call sim_one,$(run)_$(timing),$(timing),faulty,bist,pass,$(bist_$(run)),SRAM_FAULTS) || status=1;)) \
	exit $$status

# FOUR-STATE RESET
sim-xcheck: $(SIM_BUILD)/files/good.f
	@$(call sim_one,xcheck,zero,good,xcheck,pass,+idcode=$(IDCODE))

# BAD INPUTS
# Each check must fail on its own bad input with the message named here. The bypassed flop shortens its chain by
# exactly one.
$(SIM_BUILD)/cases/chain_bypass/emap_top.v: $(SIM_TOP_NETLIST) tests/cases/sim/chain_bypass.json scripts/sim/break_chain.py
	python3 scripts/sim/break_chain.py --netlist $< --chains $(SIM_TOP_CHAINS) \
	    --case tests/cases/sim/chain_bypass.json --out $@

$(SIM_BUILD)/files/chain_bypass.f: $(SIM_BUILD)/files/good.f $(SIM_BUILD)/cases/chain_bypass/emap_top.v
	sed 's|$(abspath $(SIM_TOP_NETLIST))|$(abspath $(SIM_BUILD)/cases/chain_bypass/emap_top.v)|' $< > $@
	@! cmp -s $< $@ || { echo "the bypass case still names the good netlist"; exit 1; }

sim-cases: $(SIM_BUILD)/files/good.f $(SIM_BUILD)/files/faulty.f $(SIM_BUILD)/scan/chains.args \
    $(SIM_BUILD)/files/chain_bypass.f
	@status=0; \
	chain=$$(sed 's/.*"chain": *\([0-9]*\).*/\1/' tests/cases/sim/chain_bypass.json); \
	length=$$(sed 's/^+chain_lengths=//' $(SIM_BUILD)/scan/chains.args | cut -d, -f$$((chain + 1))); \
	$(call sim_one,case_chain_bypass,zero,chain_bypass,scan,chain $$chain: length $$((length - 1))$(comma) report $$length,\
	    $$(cat $(SIM_BUILD)/scan/chains.args)) || status=1; \
	$(call sim_one,case_idcode,zero,good,scan,IDCODE 0x$(IDCODE_VERSION)e3a0001$(comma) 0x1e3a0002 expected,\
	    $$(cat $(SIM_BUILD)/scan/chains.args tests/cases/sim/idcode.args)) || status=1; \
	$(call sim_one,case_idcode_reset,zero,good,xcheck,IDCODE 0x$(IDCODE_VERSION)e3a0001$(comma) 0x1e3a0002 expected,\
	    $$(cat tests/cases/sim/idcode.args)) || status=1; \
	$(call sim_one,case_bist_fault,zero,faulty,bist,BIST_FAIL 0x00000080$(comma) 0x00000000 expected,\
	    $$(cat tests/cases/sim/bist_fault.args),SRAM_FAULTS) || status=1; \
	$(call sim_one,case_reset,zero,good,xcheck,unknown samples$(comma) the first: cmd_ready,\
	    $$(cat tests/cases/sim/reset.args)) || status=1; \
	exit $$status

