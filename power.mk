# POWER BREAKDOWN
# The sign-off power of a release by component, unit and register group, and the share of workload cycles in which
# each register group of release 1.1 takes new data. None of this is part of make checks. BREAKDOWN_RUNS names the
# sign-off folders of both levels, BREAKDOWN_BEFORE those of an earlier run for a before-and-after table. The
# levels of BREAKDOWN_RUNS follow LEVEL_SUFFIX, and those of BREAKDOWN_BEFORE follow BREAKDOWN_BEFORE_SUFFIX, so that
# the ECO'd design of release 1.3 can be set against release 1.2 in the same sign-off folder.
BREAKDOWN := $(BUILD)/power$(LEVEL_SUFFIX)
BREAKDOWN_SCRIPTS := scripts/power
BREAKDOWN_PYTHON := python3 -B
BREAKDOWN_THREADS := 2
BREAKDOWN_RUNS ?= $(LOADS_SOURCE)/build/signoff
BREAKDOWN_CASES := tests/cases/power
BREAKDOWN_TOOL = $(BREAKDOWN_PYTHON) $(BREAKDOWN_SCRIPTS)/breakdown.py
BREAKDOWN_BEFORE_SUFFIX ?=
bank_instances = $(1)/emap_bank$(2)/power/instances.tsv
top_instances = $(1)/emap_top$(2)/power/instances.tsv

.PHONY: power-breakdown power-compare power-loads power-split power-breakdown-cases

# SOURCES OF RELEASE 1.1
# The load shares are measured on the RTL and bench of the release, taken from its commit into a folder of their own.
# By default the sign-off folders of release 1.1 are that folder's own build, which release-1.1-signoff makes with
# the release's own make signoff (about two hours). BREAKDOWN_RUNS and LOADS_RUNS may name any other run of it.
LOADS_RELEASE := 14ca1c3
LOADS_SOURCE ?= $(abspath $(BUILD))/release-1.1
LOADS := $(BREAKDOWN)/loads
LOADS_RUNS ?= $(LOADS_SOURCE)/build/signoff

.PHONY: release-1.1-signoff
release-1.1-signoff: $(LOADS_SOURCE)/design.json
	$(MAKE) -C $(LOADS_SOURCE) signoff

$(LOADS_SOURCE)/design.json:
	mkdir -p $(LOADS_SOURCE)
	git archive $(LOADS_RELEASE) | tar -x -C $(LOADS_SOURCE)

# WORKLOAD TRACE
# The bench is built as sign-off builds it, with a second top that opens the trace at time zero. The kit's
# multiplexer comes from the Liberty models of the netlist simulations and the clock gate from its own model.
LOADS_OPTIONS := --binary --timing --trace-vcd --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -j $(BREAKDOWN_THREADS)
LOADS_MODELS := $(SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/emap_sram_1p_model.sv \
	$(SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/emap_sram_2p_model.sv
LOADS_BENCH := $(addprefix $(CURDIR)/tests/power/,loads.vlt load_trace.sv)
design_files = $$($(BREAKDOWN_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(LOADS)/sim: $(LOADS_SOURCE)/design.json $(LOADS_BENCH) | $(POWER)/cells.v
	@test -n "$(SIM_VERILATE_CMD)" || { echo "no command for the simulation (SIM_VERILATE_CMD)"; exit 1; }
	@rm -rf $(@D)/obj; mkdir -p $(@D)/obj
	cd $(LOADS_SOURCE) && $(SIM_VERILATE_CMD) $(LOADS_OPTIONS) -Itb -Imodel --Mdir $(abspath $(@D))/obj -o ../sim \
	    $(LOADS_BENCH) -v $(CURDIR)/tests/power/clock_gate_cells.v -v $(abspath $(POWER))/cells.v $(LOADS_MODELS) \
	    model/emap_ref_pkg.sv tb/emap_bench_pkg.sv $(design_files) tb/emap_tb.sv > $(abspath $(@D))/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(LOADS)/workload.vcd: $(LOADS)/sim
	rm -f $@
	cd $(LOADS_SOURCE) && $(abspath $<) +verilator+seed+1 +test=workload +period_ns=7.2727 +trace_file=$(abspath $@) \
	    > $(abspath $(LOADS))/workload.log 2>&1 || { tail -20 $(LOADS)/workload.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(LOADS)/workload.log && ! grep -q 'BENCH FAIL' $(LOADS)/workload.log \
	    || { rm -f $@; echo "the workload run did not pass, see $(LOADS)/workload.log"; exit 1; }

# LOAD SHARES
# Each bank registers on its own gated clock. At the top, the storage behind the queue gate runs on queue_clk, the
# register file on pclk and the TAP on tck, and the rest on the free-running clk.
LOADS_BANKS := 0 1 2 3
LOADS_QUEUE_GROUPS := u_router.queue_q u_results.buffer_q u_victim.skid_q u_victim.merge_q u_victim.head_q u_bist_victim
LOADS_SCOPE := emap_tb.dut
LOADS_MEASURE = $(BREAKDOWN_PYTHON) $(BREAKDOWN_SCRIPTS)/loads.py --vcd $(LOADS)/workload.vcd --block emap_bank \
	$(foreach bank,$(LOADS_BANKS),--level u_bank$(bank):$(call bank_instances,$(LOADS_RUNS)):$(LOADS_SCOPE).u_bank$(bank):$(LOADS_SCOPE).u_bank$(bank).clk) \
	--level emap_top:$(call top_instances,$(LOADS_RUNS)):$(LOADS_SCOPE):$(LOADS_SCOPE).clk \
	--reference $(LOADS_SCOPE).clk --free $(LOADS_SCOPE).pclk --free $(LOADS_SCOPE).tck \
	$(foreach group,$(LOADS_QUEUE_GROUPS),--branch emap_top:$(group)=$(LOADS_SCOPE).queue_clk) \
	--branch emap_top:u_apb_regs=$(LOADS_SCOPE).pclk --branch emap_top:u_rst_apb=$(LOADS_SCOPE).pclk \
	--branch emap_top:u_tap=$(LOADS_SCOPE).tck
figure = $$(sed -n 's/^FIGURE $(1) //p' $(LOADS)/workload.log)

# The whole run is the window of the sign-off power figure, and the load phase the bench's sustained traffic.
$(LOADS)/run.tsv: $(LOADS)/workload.vcd $(BREAKDOWN_SCRIPTS)/loads.py $(BREAKDOWN_SCRIPTS)/breakdown.py
	$(LOADS_MEASURE) --out $@

$(LOADS)/load.tsv: $(LOADS)/workload.vcd $(BREAKDOWN_SCRIPTS)/loads.py $(BREAKDOWN_SCRIPTS)/breakdown.py
	$(LOADS_MEASURE) --from-ns $(call figure,load_start_ns) --to-ns $(call figure,load_end_ns) --out $@

power-loads: $(LOADS)/run.tsv $(LOADS)/load.tsv

# TABLES
# The bank's sign-off run takes its activity from u_bank0.
power-breakdown: power-loads
	$(BREAKDOWN_TOOL) $(call bank_instances,$(BREAKDOWN_RUNS)) --level emap_bank --loads $(LOADS)/run.tsv \
	    --loads-level u_bank0 --out $(BREAKDOWN)/emap_bank.rst
	$(BREAKDOWN_TOOL) $(call top_instances,$(BREAKDOWN_RUNS)) --level emap_top \
	    --block emap_bank=$(call bank_instances,$(BREAKDOWN_RUNS)) --loads $(LOADS)/run.tsv --out $(BREAKDOWN)/emap_top.rst
	$(BREAKDOWN_TOOL) $(call bank_instances,$(BREAKDOWN_RUNS)) --level emap_bank --loads $(LOADS)/load.tsv \
	    --loads-level u_bank0 --shares-only --out $(BREAKDOWN)/emap_bank_load_phase.rst > /dev/null
	$(BREAKDOWN_TOOL) $(call top_instances,$(BREAKDOWN_RUNS)) --level emap_top \
	    --block emap_bank=$(call bank_instances,$(BREAKDOWN_RUNS)) --loads $(LOADS)/load.tsv \
	    --shares-only --out $(BREAKDOWN)/emap_top_load_phase.rst > /dev/null

power-compare:
	@test -n "$(BREAKDOWN_BEFORE)" || { echo "BREAKDOWN_BEFORE must name the sign-off folder of the earlier run"; exit 1; }
	@mkdir -p $(BREAKDOWN)
	$(BREAKDOWN_TOOL) $(call bank_instances,$(BREAKDOWN_RUNS),$(LEVEL_SUFFIX)) --level emap_bank \
	    --before $(call bank_instances,$(BREAKDOWN_BEFORE),$(BREAKDOWN_BEFORE_SUFFIX)) --out $(BREAKDOWN)/emap_bank_compare.rst
	$(BREAKDOWN_TOOL) $(call top_instances,$(BREAKDOWN_RUNS),$(LEVEL_SUFFIX)) --level emap_top \
	    --block emap_bank=$(call bank_instances,$(BREAKDOWN_RUNS),$(LEVEL_SUFFIX)) \
	    --before $(call top_instances,$(BREAKDOWN_BEFORE),$(BREAKDOWN_BEFORE_SUFFIX)) \
	    --before-block emap_bank=$(call bank_instances,$(BREAKDOWN_BEFORE),$(BREAKDOWN_BEFORE_SUFFIX)) \
	    --out $(BREAKDOWN)/emap_top_compare.rst

# FOUR-PART SPLIT
# The load session of the idle-power check, run again on the exports and activity of the release run.
SPLIT_CHECKS ?= $(LOADS_SOURCE)/build/checks
SPLIT_SOURCE ?= $(LOADS_SOURCE)

$(BREAKDOWN)/split/load.txt: | $(SPLIT_SOURCE)/design.json
	@mkdir -p $(@D)
	cd $(SPLIT_SOURCE) && CHECK_TOP_NETLIST=$(BREAKDOWN_RUNS)/emap_top/layout/final.v \
	    CHECK_BANK_NETLIST=$(BREAKDOWN_RUNS)/emap_bank/layout/final.v \
	    CHECK_TOP_SPEF=$(BREAKDOWN_RUNS)/emap_top/parasitics/$(TYP_CORNER).spef \
	    CHECK_BANK_SPEF=$(BREAKDOWN_RUNS)/emap_bank/parasitics/$(TYP_CORNER).spef \
	    CHECK_ACTIVITY=$(SPLIT_CHECKS)/power/load.saif CHECK_SCOPE=emap_tb/dut CHECK_OUT=$(abspath $@) \
	    $(subst -threads $(THREADS),-threads $(BREAKDOWN_THREADS),$(PNR_CMD)) -log $(abspath $(@D))/load.log \
	    scripts/checks/power.tcl > /dev/null 2>&1 || { tail -20 $(@D)/load.log; exit 1; }

power-split: $(BREAKDOWN)/split/load.txt
	$(BREAKDOWN_PYTHON) $(BREAKDOWN_SCRIPTS)/split.py $< --out $(BREAKDOWN)/split.rst

# CASES
# A small table with a leaf gate against its ungated twin, and a trace with known loads, must give their known
# figures. A cell of unknown kind, a tree cell that is no buffer, a block without its own table, a power session
# cut short, a clock branch that names no group and a trace without one register must fail.
BREAKDOWN_BAD := $(BREAKDOWN)/cases
# $(1) name, $(2) expected words, $(3) command
breakdown_case = ! $(3) > $(BREAKDOWN_BAD)/$(1).txt 2>&1 && grep -q '$(2)' $(BREAKDOWN_BAD)/$(1).txt \
	&& echo "$(1): fails as it must";
LOADS_CASE = $(BREAKDOWN_PYTHON) $(BREAKDOWN_SCRIPTS)/loads.py --level case:$(BREAKDOWN_CASES)/gated.tsv:tb.dut:tb.dut.clk \
	--reference tb.dut.clk --branch case:u_pipe.stage3=tb.dut.gclk

power-breakdown-cases:
	@mkdir -p $(BREAKDOWN_BAD)
	$(BREAKDOWN_TOOL) $(BREAKDOWN_CASES)/gated.tsv --level case --before $(BREAKDOWN_CASES)/ungated.tsv --smallest-mw 0.001 \
	    > $(BREAKDOWN_BAD)/compare.txt
	diff $(BREAKDOWN_CASES)/compare.rst $(BREAKDOWN_BAD)/compare.txt
	$(LOADS_CASE) --vcd $(BREAKDOWN_CASES)/trace.vcd --out $(BREAKDOWN_BAD)/loads.tsv
	diff $(BREAKDOWN_CASES)/loads.tsv $(BREAKDOWN_BAD)/loads.tsv
	@$(call breakdown_case,unknown_cell,unknown kind: sg13g2_xor3_1 (1),$(BREAKDOWN_TOOL) $(BREAKDOWN_CASES)/unknown_cell.tsv --level case)
	@$(call breakdown_case,tree_cell,clock tree instance clkbuf_leaf_3_clk is a sg13g2_nand2_1,$(BREAKDOWN_TOOL) $(BREAKDOWN_CASES)/tree_cell.tsv --level case)
	@$(call breakdown_case,block,unknown kind: emap_bank (1),$(BREAKDOWN_TOOL) $(BREAKDOWN_CASES)/block.tsv --level case)
	@$(call breakdown_case,session_cut,lacks Macro,$(BREAKDOWN_PYTHON) $(BREAKDOWN_SCRIPTS)/split.py $(BREAKDOWN_CASES)/session_cut.txt)
	@$(call breakdown_case,branch_unmatched,names no register group,$(LOADS_CASE) --branch case:u_pipe.stage4=tb.dut.gclk --vcd $(BREAKDOWN_CASES)/trace.vcd --out $(BREAKDOWN_BAD)/unmatched.tsv)
	@$(call breakdown_case,missing_register,no register u_pipe.stage3\[\] under tb.dut,$(LOADS_CASE) --vcd $(BREAKDOWN_CASES)/trace_missing.vcd --out $(BREAKDOWN_BAD)/missing.tsv)
