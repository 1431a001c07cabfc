# BIST CROSSINGS ON THE RTL
# The checker watches two crossings inside the top while the patched bench runs on the RTL of $(ECO) in the
# four-state simulator: the MBIST busy, done and fail bits into the TAP, and the settings word into the core.
# CROSSINGS_RTL can name another copy of the sources.
CROSSINGS_BUILD := $(BUILD)/crossings
CROSSINGS_LISTS := $(CROSSINGS_BUILD)/files
CROSSINGS_THREADS ?= 2
CROSSINGS_RTL ?= $(ECO_TOP_RTL)
CROSSINGS_BENCH := $(ECO)/model/emap_ref_pkg.sv $(ECO)/tb/emap_bench_pkg.sv $(ECO)/tb/emap_tb.sv \
    tests/crossings/emap_crossing_checks.sv tests/crossings/emap_crossing_tb.sv
# The bench's own macro models wrap the kit's cores, because its BIST cases hold cells stuck.
CROSSINGS_MACROS := $(addprefix $(SRAM)/verilog/,$(SIM_CORES)) $(ECO)/tb/emap_sram_1p_model.sv \
    $(ECO)/tb/emap_sram_2p_model.sv

# Each run names its test and the least number of events that the checker must see in it: busy falling outside
# rst_n, and captures of the settings word with presetn inside their window.
crossings_bist := +test=bist +min_busy_falls=60
crossings_resets := +test=resets +min_busy_falls=100 +min_presetn_captures=10
crossings_tap := +test=tap
crossings_apb := +test=apb
CROSSINGS_TESTS := bist resets tap apb

# $(1) run, $(2) file list, $(3) expectation, $(4) plusargs
crossings_run = $(call bench_run,$(1),emap_crossing_tb,$(CROSSINGS_BUILD),$(CROSSINGS_LISTS)/$(2).f,crossings,$(3),$(CROSSINGS_THREADS)) $(4)

.PHONY: crossing-checks crossing-checks-case

$(CROSSINGS_LISTS)/%.f: FORCE | $(ECO)/applied
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_CELLS) $(abspath $(CROSSINGS_MACROS) $(CROSSINGS_FILES) $(CROSSINGS_BENCH)) > $@

$(CROSSINGS_LISTS)/rtl.f: CROSSINGS_FILES = $(CROSSINGS_RTL)

crossing-checks: $(CROSSINGS_LISTS)/rtl.f
	@status=0; \
	$(foreach test,$(CROSSINGS_TESTS),$(call crossings_run,$(test),rtl,pass,$(crossings_$(test))) || status=1;) \
	exit $$status

# BAD INPUTS
# Revision 2's RTL (release 1.2's RTL with tests/crossings/revision2_rtl.patch, the RTL patch of release 1.3) changes
# the result bits at the edges of busy and reloads the settings word during presetn. Its resets run passes in the
# bench alone. Each of the other patches of tests/crossings brings back one of the two faults into the RTL of $(ECO).
CROSSINGS_REVISION2 := $(CROSSINGS_BUILD)/revision2
CROSSINGS_PATCHES := busy_one_cycle settings_reload

$(CROSSINGS_LISTS)/revision2.f: CROSSINGS_FILES = $(patsubst rtl/%,$(CROSSINGS_REVISION2)/rtl/%,$(TOP_RTL))
$(CROSSINGS_LISTS)/revision2.f: $(CROSSINGS_REVISION2)/applied

$(CROSSINGS_REVISION2)/applied: $(TOP_RTL) tests/crossings/revision2_rtl.patch
	rm -rf $(CROSSINGS_REVISION2)/rtl
	@mkdir -p $(CROSSINGS_REVISION2)
	cp -r rtl $(CROSSINGS_REVISION2)/
	patch -s -p0 --no-backup-if-mismatch -d $(CROSSINGS_REVISION2) < tests/crossings/revision2_rtl.patch
	@touch $@

# $(1) patch, $(2) its folder
define crossings_case
$(CROSSINGS_LISTS)/$(1).f: CROSSINGS_FILES = $(patsubst $(ECO)/rtl/%,$(CROSSINGS_BUILD)/$(1)/rtl/%,$(ECO_TOP_RTL))
$(CROSSINGS_LISTS)/$(1).f: $(CROSSINGS_BUILD)/$(1)/applied

$(CROSSINGS_BUILD)/$(1)/applied: $(ECO)/applied $(2)/$(1).patch
	rm -rf $(CROSSINGS_BUILD)/$(1)/rtl
	@mkdir -p $(CROSSINGS_BUILD)/$(1)
	cp -r $(ECO)/rtl $(CROSSINGS_BUILD)/$(1)/
	patch -s -p0 --no-backup-if-mismatch -d $(CROSSINGS_BUILD)/$(1) < $(2)/$(1).patch
	@touch $$@
endef

$(foreach patch,$(CROSSINGS_PATCHES),$(eval $(call crossings_case,$(patch),tests/crossings)))

# The simulator rounds the clk half period to 3.636 ns, so one cycle before busy falls reads 7.272 ns.
crossing-checks-case: $(CROSSINGS_LISTS)/revision2.f $(foreach patch,$(CROSSINGS_PATCHES),$(CROSSINGS_LISTS)/$(patch).f)
	@status=0; \
	$(call crossings_run,case_revision2_results,revision2,done or fail changed 0.000 ns before busy fell,+test=resets) \
	    || status=1; \
	$(call crossings_run,case_revision2_settings,revision2,settings word changed,+test=resets) || status=1; \
	$(call crossings_run,case_busy_one_cycle,busy_one_cycle,done or fail changed 7.272 ns before busy fell,+test=bist) \
	    || status=1; \
	$(call crossings_run,case_settings_reload,settings_reload,settings word changed,+test=resets) || status=1; \
	exit $$status

# BAD SWEEPS
# The evictor run starts from random macro contents, so the status sweep after rst_n must clear every word. Each
# patch of tests/cases/sweep breaks the sweep in a copy of the RTL of $(ECO): one stops a word short, one leaves
# the way 1 field of every word. The evictor run must fail on both.
SWEEP_PATCHES := sweep_short sweep_way0

$(foreach patch,$(SWEEP_PATCHES),$(eval $(call crossings_case,$(patch),tests/cases/sweep)))

.PHONY: sweep-cases
sweep-cases: $(foreach patch,$(SWEEP_PATCHES),$(CROSSINGS_LISTS)/$(patch).f)
	@status=0; \
	$(foreach patch,$(SWEEP_PATCHES),$(call crossings_run,case_$(patch),$(patch),wrong result for MAP,+test=evictor) \
	    || status=1;) \
	exit $$status

# BAD STARTS AND ACKNOWLEDGES
# Each patch of tests/cases/revision4 puts one fault of revision 3 back into a copy of the RTL of $(ECO): a
# BIST_START that is taken while another start waits, and so copies the later BIST_CTRL value over the waiting one,
# and a TAP start acknowledge that rst_n clears. The bist and resets runs must fail on them.
REVISION4_PATCHES := start_copy ack_reset

$(foreach patch,$(REVISION4_PATCHES),$(eval $(call crossings_case,$(patch),tests/cases/revision4)))

.PHONY: revision4-cases
revision4-cases: $(foreach patch,$(REVISION4_PATCHES),$(CROSSINGS_LISTS)/$(patch).f)
	@status=0; \
	$(call crossings_run,case_start_copy,start_copy,while the first waits,+test=bist) || status=1; \
	$(call crossings_run,case_ack_reset,ack_reset,during rst_n after one TAP start,+test=resets) || status=1; \
	exit $$status

# The patches of tests/cases/revision5 put revision 4's settings handshake back (the core keeps its acknowledge high
# through rst_n and drops the start bit of the first word after it, and the register file counts a presented start
# as waiting), and ignore a start written at the edge that clears the sent one. The bist run must fail on both.
REVISION5_PATCHES := start_in_reset start_at_clear

$(foreach patch,$(REVISION5_PATCHES),$(eval $(call crossings_case,$(patch),tests/cases/revision5)))

.PHONY: revision5-cases
revision5-cases: $(foreach patch,$(REVISION5_PATCHES),$(CROSSINGS_LISTS)/$(patch).f)
	@status=0; \
	$(call crossings_run,case_start_in_reset,start_in_reset,BIST runs after the sweep,+test=bist) || status=1; \
	$(call crossings_run,case_start_at_clear,start_at_clear,BIST runs after the sweep,+test=bist) || status=1; \
	exit $$status
