# HEAT RULES ON THE RTL
# The heat bench runs on release 1.2's RTL in the four-state simulator and, built as a binary, in the two-state one.
# HEAT_RTL can name another copy of the sources.
HEAT_BUILD := $(BUILD)/heat
HEAT_THREADS ?= 3
HEAT_RTL ?= $(TOP_RTL)
HEAT_BENCH := model/emap_ref_pkg.sv tests/heat/emap_heat_tb.sv
HEAT_MACROS := $(addprefix $(SRAM)/verilog/,$(SIM_CORES)) $(SIM_WRAPPERS)
# The two-state build takes the behavioural clock gate and the reset multiplexer, because it can't read the
# kit's primitives.
HEAT_BINARY_CELLS := tests/power/clock_gate_cells.v $(HEAT_BUILD)/mux2.v
HEAT_BINARY_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module emap_heat_tb -j $(HEAT_THREADS)

# The simulation command is told the bench's top through its environment, because the runner names the netlist
# bench.
# $(1) run, $(2) bench top, $(3) build folder, $(4) file list, $(5) check, $(6) expectation, $(7) threads
bench_run = SIM_NETLIST_CMD="env SIM_TOP=$(2) $(SIM_NETLIST_CMD)" SIM_CACHE=$(abspath $(3))/cache THREADS=$(7) \
    scripts/sim/run.sh $(1) $(3)/runs/$(1) $(abspath $(4)) $(5) "$(6)"
heat_run = $(call bench_run,$(1),$(2),$(HEAT_BUILD),$(3),$(4),$(5),$(HEAT_THREADS))

# The bad case is a copy of the RTL whose overlap compare wraps the heat from 3 to 0 instead of saturating it.
HEAT_CASE := $(HEAT_BUILD)/case
HEAT_CASE_RTL := $(patsubst rtl/%,$(HEAT_CASE)/rtl/%,$(TOP_RTL))

.PHONY: heat-rules heat-rules-four-state heat-rules-two-state heat-rules-case

heat-rules: heat-rules-four-state heat-rules-two-state

$(HEAT_BUILD)/files/%.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_CELLS) $(HEAT_MACROS) $(abspath $(HEAT_FILES) $(HEAT_BENCH)) > $@

$(HEAT_BUILD)/files/rtl.f: HEAT_FILES = $(HEAT_RTL)
$(HEAT_BUILD)/files/case.f: HEAT_FILES = $(HEAT_CASE_RTL)
$(HEAT_BUILD)/files/case.f $(HEAT_CASE_RTL): $(HEAT_CASE)/applied

heat-rules-four-state: $(HEAT_BUILD)/files/rtl.f
	@$(call heat_run,rtl_four_state,emap_heat_tb,$<,heat,pass)

$(HEAT_BUILD)/mux2.v: $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; hierarchy -top sg13g2_mux2_1; write_verilog -noattr $@"

# $(1) name, $(2) sources
define heat_binary
$(HEAT_BUILD)/$(1)_two_state/sim: $(2) $(HEAT_BENCH) $(HEAT_BINARY_CELLS) FORCE
	@test -n "$$(SIM_VERILATE_CMD)" || { echo "no command for the two-state build (SIM_VERILATE_CMD)"; exit 1; }
	@rm -rf $$(@D); mkdir -p $$(@D)/obj
	$$(SIM_VERILATE_CMD) $(HEAT_BINARY_OPTIONS) --Mdir $$(@D)/obj -o ../sim $(HEAT_MACROS) $(HEAT_BINARY_CELLS) \
	    $(2) $(HEAT_BENCH) > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
endef

$(eval $(call heat_binary,rtl,$(HEAT_RTL)))
$(eval $(call heat_binary,case,$(HEAT_CASE_RTL)))

# The same verdict as the four-state runs: a pass needs a clean exit and the PASS line, and a bad input must fail
# with its message.
# $(1) name, $(2) "pass" or the message
heat_binary_run = @log=$(HEAT_BUILD)/$(1)_two_state/sim.log; start=$$(date +%s); \
    $(HEAT_BUILD)/$(1)_two_state/sim > $$log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
    grep '^heat:' $$log | sed 's/^/$(1)_two_state | /'; \
    if [ "$(2)" = pass ]; then \
        if [ $$status -eq 0 ] && grep -q '^heat: PASS' $$log; then verdict=PASS; \
        else verdict="FAIL (exit $$status)"; fi; \
    elif [ $$status -ne 0 ] && grep -q '^heat: FAIL' $$log && grep -q -F -- "$(2)" $$log; then \
        verdict="PASS (fails as it must: $(2))"; \
    else verdict="FAIL (the bad input was not caught: exit $$status)"; fi; \
    echo "$(1)_two_state: $$verdict in $$seconds s" | tee $(HEAT_BUILD)/$(1)_two_state/result; \
    case $$verdict in PASS*) ;; *) exit 1 ;; esac

heat-rules-two-state: $(HEAT_BUILD)/rtl_two_state/sim
	$(call heat_binary_run,rtl,pass)

$(HEAT_CASE)/applied: $(TOP_RTL) tests/heat/heat_wrap.patch
	rm -rf $(HEAT_CASE)/rtl
	@mkdir -p $(HEAT_CASE)
	cp -r rtl $(HEAT_CASE)/
	patch -s -p0 --no-backup-if-mismatch -d $(HEAT_CASE) < tests/heat/heat_wrap.patch
	@touch $@

HEAT_CASE_MESSAGE := after LOOKUP 4 of [150$(comma)150]: way 0 heat 0$(comma) model 3

heat-rules-case: $(HEAT_BUILD)/files/case.f $(HEAT_BUILD)/case_two_state/sim
	@$(call heat_run,case_four_state,emap_heat_tb,$<,heat,$(HEAT_CASE_MESSAGE))
	$(call heat_binary_run,case,$(HEAT_CASE_MESSAGE))

# TAP ON THE NETLISTS
# The TAP bench runs on the sign-off exports of both levels in zero delay and at both corners, with delays from
# their extracted parasitics. The ECO'd design takes TAP_TOP=emap_top_eco TAP_BANK=emap_bank_eco TAP_IDCODE=2E3A0001.
TAP_BUILD := $(BUILD)/tapsim
TAP_THREADS ?= 3
TAP_TOP ?= emap_top
TAP_BANK ?= emap_bank
TAP_IDCODE ?= 1e3a0001
lowercase = $(subst A,a,$(subst B,b,$(subst C,c,$(subst D,d,$(subst E,e,$(subst F,f,$(1)))))))
TAP_WRONG_IDCODE ?= $(if $(filter 1e3a0001,$(call lowercase,$(TAP_IDCODE))),2e3a0001,1e3a0001)
TAP_TOP_NETLIST ?= $(BUILD)/signoff/$(TAP_TOP)/layout/final.v
TAP_BANK_NETLIST ?= $(BUILD)/signoff/$(TAP_BANK)/layout/final.v
TAP_CORNER_slow := slow_1p08V_125C
TAP_CORNER_fast := fast_1p32V_m40C
TAP_BENCH := tests/sim/emap_tap_gate_tb.sv
TAP_RUNS := $(TAP_BUILD)/$(TAP_TOP)
tap_spef = $(BUILD)/signoff/$(1)/parasitics/$(TAP_CORNER_$(2)).spef

.PHONY: sim-tap sim-tap-case

$(TAP_RUNS)/files.f: $(TAP_TOP_NETLIST) $(TAP_BANK_NETLIST) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_CELLS) $(addprefix $(SRAM)/verilog/,$(SIM_CORES)) $(SIM_WRAPPERS) \
	    $(abspath $(TAP_BANK_NETLIST) $(TAP_TOP_NETLIST) $(TAP_BENCH)) > $@

# $(1) corner
define tap_sdf
$(TAP_RUNS)/sdf/$(1).raw.sdf: THREADS = $(TAP_THREADS)
$(TAP_RUNS)/sdf/$(1).raw.sdf: $(TAP_TOP_NETLIST) $(TAP_BANK_NETLIST) $(call tap_spef,$(TAP_TOP),$(1)) \
    $(call tap_spef,$(TAP_BANK),$(1)) scripts/sim/sdf.tcl
	@mkdir -p $$(@D)
	SDF_CORNER=$(1) SDF_TOP_NETLIST=$(TAP_TOP_NETLIST) SDF_BANK_NETLIST=$(TAP_BANK_NETLIST) \
	SDF_TOP_SPEF=$(call tap_spef,$(TAP_TOP),$(1)) SDF_BANK_SPEF=$(call tap_spef,$(TAP_BANK),$(1)) SDF_OUT=$$@ \
	$$(PNR_CMD) -log $$(@D)/$(1).log scripts/sim/sdf.tcl > /dev/null 2>&1 \
	|| { rm -f $$@; tail -20 $$(@D)/$(1).log; exit 1; }

$(TAP_RUNS)/sdf/$(1).sdf: $(TAP_RUNS)/sdf/$(1).raw.sdf scripts/sim/sdf_sync.py
	python3 scripts/sim/sdf_sync.py --sdf $$< --out $$@
endef

$(foreach corner,slow fast,$(eval $(call tap_sdf,$(corner))))

# $(1) run, $(2) timing, $(3) expectation, $(4) expected IDCODE
tap_one = $(if $(filter zero,$(2)),,SIM_SDF=$(abspath $(TAP_RUNS))/sdf/$(2).sdf \
    SIM_SDF_DELAY=$(if $(filter fast,$(2)),min,max) SIM_SDF_SCOPE=dut) \
    $(call bench_run,$(1),emap_tap_gate_tb,$(TAP_RUNS),$(TAP_RUNS)/files.f,tap,$(3),$(TAP_THREADS)) +idcode=$(4)

sim-tap: $(TAP_RUNS)/files.f $(TAP_RUNS)/sdf/slow.sdf $(TAP_RUNS)/sdf/fast.sdf
	@status=0; \
	$(foreach timing,zero slow fast,$(call tap_one,tap_$(timing),$(timing),pass,$(TAP_IDCODE)) || status=1;) \
	exit $$status

# The bad input is the IDCODE of the other release.
sim-tap-case: $(TAP_RUNS)/files.f
	@$(call tap_one,case_idcode,zero,IDCODE 0x$(call lowercase,$(TAP_IDCODE)) after trst_n$(comma) \
	    0x$(TAP_WRONG_IDCODE) expected,$(TAP_WRONG_IDCODE))
