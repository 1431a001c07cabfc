# DESIGN UNDER CHECK
# Release 1.2 by default. LEVEL_SUFFIX=_eco takes the ECO'd design of release 1.3 instead (its sign-off exports,
# views, patched bench and IDCODE), and LEVEL_SUFFIX=_rev5 the design of release 1.6, whose top is laid out anew
# around the ECO'd bank. The bank's ECO adds no flop, so its chains stay those of release 1.2.
LEVEL_SUFFIX ?=
ifneq ($(filter-out _eco _rev5,$(LEVEL_SUFFIX)),)
$(error LEVEL_SUFFIX is empty for release 1.2, _eco for release 1.3 or _rev5 for release 1.6, not $(LEVEL_SUFFIX))
endif
BANK_SUFFIX := $(if $(LEVEL_SUFFIX),_eco)
BANK_LEVEL := emap_bank$(BANK_SUFFIX)
TOP_LEVEL := emap_top$(LEVEL_SUFFIX)
TOP_CHAIN_LEVEL := $(if $(filter _rev5,$(LEVEL_SUFFIX)),emap_top_rev5,emap_top)
LEVEL_SOURCES := $(if $(LEVEL_SUFFIX),$(BUILD)/eco/)
IDCODE_VERSION := $(if $(LEVEL_SUFFIX),2,1)
IDCODE := $(IDCODE_VERSION)E3A0001
TOP_CHAINS := $(BUILD)/$(TOP_CHAIN_LEVEL)/scan_chains.json
longest_chain = $(shell python3 -c 'import json, sys; print(max(chain["length"] for chain in json.load(open(sys.argv[1]))))' \
	$(TOP_CHAINS) 2> /dev/null)

# FINAL VIEWS OF BOTH LEVELS
CHECKS := $(BUILD)/checks$(LEVEL_SUFFIX)
CHECK_SCRIPTS := scripts/checks
CHECK_PYTHON := python3 -B
CHECK_LEVELS := $(BUILD)/signoff
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C

BANK_FINAL_NETLIST ?= $(CHECK_LEVELS)/$(BANK_LEVEL)/layout/final.v
TOP_FINAL_NETLIST ?= $(CHECK_LEVELS)/$(TOP_LEVEL)/layout/final.v
BANK_FINAL_DEF ?= $(CHECK_LEVELS)/$(BANK_LEVEL)/layout/final.def
TOP_FINAL_DEF ?= $(CHECK_LEVELS)/$(TOP_LEVEL)/layout/final.def
BANK_SPEF_slow ?= $(CHECK_LEVELS)/$(BANK_LEVEL)/parasitics/$(SLOW_CORNER).spef
BANK_SPEF_fast ?= $(CHECK_LEVELS)/$(BANK_LEVEL)/parasitics/$(FAST_CORNER).spef
TOP_SPEF_slow ?= $(CHECK_LEVELS)/$(TOP_LEVEL)/parasitics/$(SLOW_CORNER).spef
TOP_SPEF_fast ?= $(CHECK_LEVELS)/$(TOP_LEVEL)/parasitics/$(FAST_CORNER).spef
BANK_LEF ?= $(BUILD)/$(BANK_LEVEL)/emap_bank.lef
FLAT_MODES := func shift capture bist tap
FLAT_CORNERS := slow fast
CHECK_THREADS := 4

.PHONY: checks checks-bad check-timing-flat check-skew check-hold-area check-chains check-outline check-power-idle \
	check-drop check-taps check-pins check-test-power check-scan-enable flat-sessions drop-load drop-bist

check_pnr = $(subst -threads $(THREADS),-threads $(CHECK_THREADS),$(PNR_CMD))

checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory check-timing-flat check-skew check-hold-area \
	    check-chains check-outline check-power-idle check-drop check-taps check-density check-pins check-test-power \
	    check-scan-enable

# FLAT TIMING AND SKEW
# One session for each mode and corner, on both levels' netlists with the banks' parasitics under their instances.
# $(1) mode, $(2) corner
flat_session = rm -f $(CHECKS)/flat/$(1)_$(2).txt; \
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(CHECKS)/flat/$(1)_$(2).txt \
	CHECK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CHECK_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
	CHECK_TOP_SPEF=$(TOP_SPEF_$(2)) CHECK_BANK_SPEF=$(BANK_SPEF_$(2)) \
	$(check_pnr) -log $(CHECKS)/flat/$(1)_$(2).log $(CHECK_SCRIPTS)/flat_timing.tcl > /dev/null 2>&1 \
	|| echo "flat session $(1) $(2) failed, see $(CHECKS)/flat/$(1)_$(2).log";

flat-sessions:
	@mkdir -p $(CHECKS)/flat
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))

check-timing-flat: flat-sessions
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py timing --results $(CHECKS)/flat --out $(CHECKS)/timing_flat.txt

check-skew: flat-sessions
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py skew --results $(CHECKS)/flat --out $(CHECKS)/skew.txt

# SCAN ENABLE
# Flat, at the slow corner, from the scan_en pin to the test enable of every leaf gate and the scan enable of every
# flop, against the bound that the layout's constraints set.
check-scan-enable:
	@mkdir -p $(CHECKS)/flat
	rm -f $(CHECKS)/flat/scan_enable.txt
	CHECK_MODE=flow CHECK_CORNER=slow CHECK_OUT=$(CHECKS)/flat/scan_enable.txt \
	CHECK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CHECK_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
	CHECK_TOP_SPEF=$(TOP_SPEF_slow) CHECK_BANK_SPEF=$(BANK_SPEF_slow) \
	$(check_pnr) -log $(CHECKS)/flat/scan_enable.log $(CHECK_SCRIPTS)/scan_enable.tcl > /dev/null 2>&1 \
	|| echo "scan enable session failed, see $(CHECKS)/flat/scan_enable.log"
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_enable.py $(CHECKS)/flat/scan_enable.txt --out $(CHECKS)/scan_enable.txt

# LAYOUT
check-hold-area:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_area.py --level emap_bank $(BANK_FINAL_DEF) --level emap_top $(TOP_FINAL_DEF) \
	    --lef $(BANK_LEF) --out $(CHECKS)/hold_area.txt

check-chains:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/chains.py $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST) --out $(CHECKS)/chains.txt

# PIN MAP
# The abstracts of the hand-off hold every signal pin at its place in the level's pin table.
TOP_LEF ?= $(BUILD)/$(TOP_LEVEL)/emap_top.lef

check-pins:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/pins.py --level flow/pins/emap_bank.csv $(BANK_LEF) \
	    --level flow/pins/emap_top.csv $(TOP_LEF) --out $(CHECKS)/pins.txt

check-outline:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/outline.py --bank $(BANK_FINAL_DEF) --top $(TOP_FINAL_DEF) --lef $(BANK_LEF) \
	    --out $(CHECKS)/outline.txt

# ACTIVITY FROM SIMULATION OF THE FINAL NETLISTS
# The cells are modelled from the typical Liberty file, the clock gates by hand and the memories by the kit's models.
TYP_CORNER := typ_1p20V_25C
BANK_SPEF_typ ?= $(CHECK_LEVELS)/$(BANK_LEVEL)/parasitics/$(TYP_CORNER).spef
TOP_SPEF_typ ?= $(CHECK_LEVELS)/$(TOP_LEVEL)/parasitics/$(TYP_CORNER).spef
POWER := $(CHECKS)/power
SRAM_MODELS := $(foreach model,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
	RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM)/verilog/$(model).v)
NETLIST_SIM_OPTIONS := --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	-Wno-style -j $(CHECK_THREADS)
NETLIST_SIM_FILES = tests/power/activity.vlt tests/power/activity_window.sv tests/power/clock_gate_cells.v \
	$(POWER)/cells.v $(SRAM_MODELS) $(BANK_FINAL_NETLIST) $(TOP_FINAL_NETLIST)

$(POWER)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(TYP_CORNER).lib; \
	    write_verilog -noattr $@"

# The stimulus shifts as many cycles as the longest chain has flops, and reads the IDCODE of the design.
STIMULUS_DEFINES = -DSHIFT_CYCLES=$(longest_chain) -DIDCODE_VERSION=$(IDCODE_VERSION)
stimulus_guard = @test -n "$(longest_chain)" || { echo "no chain lengths in $(TOP_CHAINS)"; exit 1; }

# $(1) name, $(2) bench files, $(3) variable with further options, $(4) files made first
# The build is redone when the content of its inputs changes. It names no rule of the layout as a prerequisite, so
# that a check never starts a layout stage. The patched bench of revision 2 is applied first.
define netlist_sim
$(POWER)/$(1)/inputs.sum: FORCE | $(POWER)/cells.v $(4)
	$$(call stamp,$(2) $$(NETLIST_SIM_FILES),$(NETLIST_SIM_OPTIONS)$(if $(3), $$($(3))))

$(POWER)/$(1)/sim: $(POWER)/$(1)/inputs.sum
	@test -n "$$(SIM_VERILATE_CMD)" || { echo "no command for the netlist simulation (SIM_VERILATE_CMD)"; exit 1; }
	$(if $(3),$$(stimulus_guard))
	@rm -rf $$(@D)/obj; mkdir -p $$(@D)/obj
	$$(SIM_VERILATE_CMD) $(NETLIST_SIM_OPTIONS)$(if $(3), $$($(3))) --Mdir $$(@D)/obj -o ../sim $(2) $$(NETLIST_SIM_FILES) \
	    > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
endef
$(eval $(call netlist_sim,bench,$(addprefix $(LEVEL_SOURCES),model/emap_ref_pkg.sv tb/emap_bench_pkg.sv tb/emap_tb.sv),,\
    $(if $(LEVEL_SOURCES),$(LEVEL_SOURCES)applied)))
$(eval $(call netlist_sim,stimulus,tests/power/emap_power_tb.sv,STIMULUS_DEFINES))

$(POWER)/load.saif: $(POWER)/bench/sim
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/activity.py --sim $< --plusargs +test=workload --start load_start_ns --end load_end_ns \
	    --passed "BENCH PASS" --out $@

$(POWER)/idle.saif: $(POWER)/stimulus/sim
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/activity.py --sim $< --plusargs +phase=idle --start idle_start_ns --end idle_end_ns \
	    --passed "POWER RUN PASS" --out $@

$(POWER)/bist.saif: $(POWER)/stimulus/sim
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/activity.py --sim $< --plusargs +phase=bist --start bist_start_ns --end bist_end_ns \
	    --passed "POWER RUN PASS" --out $@

# POWER OF EACH LOAD
# $(1) load, $(2) scope of the design in the activity file
define power_session
$(POWER)/$(1).txt: $(POWER)/$(1).saif
	CHECK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CHECK_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
	CHECK_TOP_SPEF=$(TOP_SPEF_typ) CHECK_BANK_SPEF=$(BANK_SPEF_typ) CHECK_ACTIVITY=$$< CHECK_SCOPE=$(2) CHECK_OUT=$$@ \
	$$(check_pnr) -log $(POWER)/$(1).log $(CHECK_SCRIPTS)/power.tcl > /dev/null 2>&1 \
	|| echo "power session $(1) failed, see $(POWER)/$(1).log"
endef
$(eval $(call power_session,load,emap_tb/dut))
$(eval $(call power_session,idle,emap_power_tb/dut))
$(eval $(call power_session,bist,emap_power_tb/dut))

check-power-idle:
	rm -f $(POWER)/load.txt $(POWER)/idle.txt
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(POWER)/load.txt $(POWER)/idle.txt
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/power_idle.py --load $(POWER)/load.txt --idle $(POWER)/idle.txt --out $(CHECKS)/power_idle.txt

# STATIC DROP OF BOTH LEVELS
# Each level on its own layout, with the activity of the host workload and of BIST of every macro at once. The
# banks draw at the top what the flat analysis gave each instance.
DROP := $(CHECKS)/drop
BANK_LIB_typ ?= $(BUILD)/$(BANK_LEVEL)/emap_bank_typ.lib
FEED_PITCH_UM := 60.0                  # the top's TopMetal2 strap pitch
SUPPLY_V := 1.2                        # typical corner

# $(1) load, $(2) scope of the top in the activity file
define drop_sessions
drop-$(1): $(POWER)/$(1).txt
	@mkdir -p $(DROP); rm -f $(DROP)/*_$(1).txt
	@$(foreach bank,0 1 2 3,CHECK_LEVEL=emap_bank CHECK_DEF=$(BANK_FINAL_DEF) CHECK_SPEF=$(BANK_SPEF_typ) \
	    CHECK_ACTIVITY=$(POWER)/$(1).saif CHECK_SCOPE=$(2)/u_bank$(bank) CHECK_OUT=$(DROP)/emap_bank$(bank)_$(1).txt \
	    CHECK_SUPPLY=$(SUPPLY_V) CHECK_FEED_PITCH=$(FEED_PITCH_UM) \
	    $(check_pnr) -log $(DROP)/emap_bank$(bank)_$(1).log $(CHECK_SCRIPTS)/drop.tcl > /dev/null 2>&1 \
	    || echo "drop session of u_bank$(bank) under the $(1) load failed";)
	@CHECK_LEVEL=emap_top CHECK_DEF=$(TOP_FINAL_DEF) CHECK_SPEF=$(TOP_SPEF_typ) CHECK_ACTIVITY=$(POWER)/$(1).saif \
	    CHECK_SCOPE=$(2) CHECK_OUT=$(DROP)/emap_top_$(1).txt CHECK_SUPPLY=$(SUPPLY_V) CHECK_BANK_LEF=$(BANK_LEF) \
	    CHECK_BANK_LIB=$(BANK_LIB_typ) CHECK_BANK_POWER=$(POWER)/$(1).txt \
	    $(check_pnr) -log $(DROP)/emap_top_$(1).log $(CHECK_SCRIPTS)/drop.tcl > /dev/null 2>&1 \
	    || echo "drop session of the top under the $(1) load failed"
endef
$(eval $(call drop_sessions,load,emap_tb/dut))
$(eval $(call drop_sessions,bist,emap_power_tb/dut))

check-drop:
	rm -f $(POWER)/load.txt $(POWER)/bist.txt $(DROP)/*.txt
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory drop-load drop-bist
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/drop.py --results $(DROP) --out $(CHECKS)/drop.txt

# CURRENT OF EACH SUPPLY TAP
# From the segment currents of the top's drop sessions, against the layer's current density.
TAP_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

check-taps: check-drop
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/taps.py --results $(DROP) --lef $(TAP_LEF) --out $(CHECKS)/taps.txt

# CURRENT DENSITY OF THE SUPPLY GRIDS
# Every segment and via array of both levels' grids in the drop sessions, against the kit's average current density
# of its layer at 1.25 times each load.
DENSITY_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
DENSITY_CASE = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/density.py --loads load --banks 1 --lef $(CASES)/tech_density.lef \
	--results $(CASES)/density

.PHONY: check-density
check-density: check-drop
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/density.py --results $(DROP) --lef $(DENSITY_LEF) --out $(CHECKS)/density.txt

# TEST-MODE POWER
# Scan shift, capture, BIST one bank at a time and the TAP alone, from the bench of the idle and BIST loads. A
# simulation main of its own writes the activity of consecutive windows of a load, several simulations at once, and
# the busiest windows by toggles are analysed beside the average. A test load whose heaviest window draws more than
# BIST of every macro at once gets the drop and tap analysis at that window.
WINDOW_SIM := $(POWER)/windows/sim
WINDOW_SIM_OPTIONS := $(filter-out --binary,$(NETLIST_SIM_OPTIONS)) --cc --exe --build --prefix Vstimulus
WINDOW_BENCH := tests/power/emap_power_tb.sv tests/power/activity_windows.cpp
WINDOW_SCOPE := TOP/emap_power_tb/dut
TEST_POWER_JOBS := 4                   # simulations or power sessions at once, one thread each
WINDOW_RANKS := 1 2                    # busiest windows of each load that are analysed
WINDOWED_LOADS := shift bist1 tap bist0
TEST_POWER_SESSIONS := capture $(foreach load,$(WINDOWED_LOADS),$(load) $(addprefix $(load)_peak,$(WINDOW_RANKS)))
TEST_POWER_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/test_power.py

$(POWER)/windows/inputs.sum: FORCE | $(POWER)/cells.v
	$(call stamp,$(WINDOW_BENCH) $(NETLIST_SIM_FILES),$(WINDOW_SIM_OPTIONS) $(STIMULUS_DEFINES))

$(WINDOW_SIM): $(POWER)/windows/inputs.sum
	@test -n "$(SIM_VERILATE_CMD)" || { echo "no command for the netlist simulation (SIM_VERILATE_CMD)"; exit 1; }
	$(stimulus_guard)
	@rm -rf $(@D)/obj; mkdir -p $(@D)/obj
	$(SIM_VERILATE_CMD) $(WINDOW_SIM_OPTIONS) $(STIMULUS_DEFINES) --Mdir $(@D)/obj -o ../sim $(WINDOW_BENCH) \
	    $(NETLIST_SIM_FILES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# $(1) load, $(2) windows kept
window_files = $(POWER)/$(1).saif $(POWER)/$(1)_windows.txt \
	$(foreach rank,$(wordlist 1,$(2),$(WINDOW_RANKS)),$(POWER)/$(1)_peak$(rank).saif)

# $(1) load, $(2) phase of the bench, $(3) and $(4) FIGUREs of its start and end, $(5) FIGURE of the clock period,
# $(6) cycles a window, $(7) windows kept
define windowed_load
$(call window_files,$(1),$(7)) &: $(WINDOW_SIM)
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/windows.py --sim $(WINDOW_SIM) --plusargs +phase=$(2) --start $(3) --end $(4) \
	    --cycle $(5) --window-cycles $(6) --keep $(7) --runs $(TEST_POWER_JOBS) --passed "POWER RUN PASS" \
	    --out $(POWER)/$(1)
endef
$(eval $(call windowed_load,shift,shift,shift_start_ns,shift_end_ns,shift_period_ns,64,$(words $(WINDOW_RANKS))))
$(eval $(call windowed_load,capture,capture,capture_start_ns,capture_end_ns,clk_period_ns,1,0))
$(eval $(call windowed_load,bist1,bist1,bist1_start_ns,bist1_end_ns,clk_period_ns,352,$(words $(WINDOW_RANKS))))
$(eval $(call windowed_load,tap,tap,tap_start_ns,tap_end_ns,tck_period_ns,50,$(words $(WINDOW_RANKS))))
$(eval $(call windowed_load,bist0,bist,bist_start_ns,bist_end_ns,clk_period_ns,352,$(words $(WINDOW_RANKS))))
$(foreach session,$(TEST_POWER_SESSIONS),$(eval $(call power_session,$(session),$(WINDOW_SCOPE))))
$(foreach session,capture $(foreach load,shift bist1 tap,$(addprefix $(load)_peak,$(WINDOW_RANKS))),\
    $(eval $(call drop_sessions,$(session),$(WINDOW_SCOPE))))

# The sessions run several at once with one thread each. Only their command changes, because the stamp of the
# simulation holds CHECK_THREADS and a new value would redo every load.
TEST_POWER_RESULTS := $(foreach session,$(TEST_POWER_SESSIONS),$(POWER)/$(session).txt)
$(TEST_POWER_RESULTS): check_pnr = $(subst -threads $(THREADS),-threads 1,$(PNR_CMD))

check-test-power:
	rm -f $(TEST_POWER_RESULTS)
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $(POWER)/load.txt $(POWER)/idle.txt \
	    $(POWER)/bist.txt $(TEST_POWER_RESULTS:.txt=.saif)
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k -j $(TEST_POWER_JOBS) --no-print-directory $(TEST_POWER_RESULTS)
	-for load in $$($(TEST_POWER_JUDGE) --results $(POWER) --heavier); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory drop-$$load; done
	$(TEST_POWER_JUDGE) --results $(POWER) --drop $(DROP) --lef $(TAP_LEF) --out $(CHECKS)/test_power.txt

# FIGURES OF THE NOTES
# Figures that the integration note quotes and no check judges. None is part of make checks. The tap currents of
# the sign-off ir analysis take the tap list of the top's drop session, and capture current density the capture
# load's drop sessions, which check-test-power writes when capture draws more than BIST.
FIGURES := $(CHECKS)/figures
CLOCK_ROOT_CORNERS := slow fast

.PHONY: figures figure-ir-taps figure-capture-density figure-clock-drivers figure-clock-root

figures: figure-ir-taps figure-capture-density figure-clock-drivers figure-clock-root

figure-ir-taps:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_taps.py --ir $(CHECK_LEVELS)/$(TOP_LEVEL)/ir --taps $(DROP)/emap_top_load \
	    --out $(FIGURES)/ir_taps.txt

figure-capture-density:
	test -f $(DROP)/emap_top_capture.txt || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory drop-capture
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/density.py --results $(DROP) --loads capture --lef $(DENSITY_LEF) \
	    --out $(FIGURES)/density_capture.txt

figure-clock-drivers:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_drivers.py --level bank $(BANK_FINAL_DEF) $(BANK_SPEF_typ) \
	    --level top $(TOP_FINAL_DEF) $(TOP_SPEF_typ) --lef $(DENSITY_LEF) --out $(FIGURES)/clock_drivers.txt

# Late arrivals on clk at the top's registers, root gates and trunk, one corner to a session with the bank's views
# of that corner. The session reads the layout's own database, because the sign-off export is written in a schema
# that the layout tool does not read, and the sign-off parasitics of the same layout.
figure-clock-root:
	@mkdir -p $(FIGURES)
	@status=0; for corner in $(CLOCK_ROOT_CORNERS); do rm -f $(FIGURES)/clock_root_$$corner.txt; \
	    spef=$(CHECK_LEVELS)/$(TOP_LEVEL)/parasitics/$$(case $$corner in slow) echo $(SLOW_CORNER);; \
	        *) echo $(FAST_CORNER);; esac).spef; \
	    CLOCK_DB=$(BUILD)/$(TOP_LEVEL)/final.odb CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
	    CLOCK_BANK_VIEWS=$(BUILD)/$(BANK_LEVEL) CLOCK_OUT=$(FIGURES)/clock_root_$$corner.txt \
	    $(check_pnr) -log $(FIGURES)/clock_root_$$corner.log $(CHECK_SCRIPTS)/clock_root.tcl > /dev/null 2>&1 \
	    && grep '^top registers' $(FIGURES)/clock_root_$$corner.txt \
	    || { echo "clock root session at $$corner failed, see $(FIGURES)/clock_root_$$corner.log"; status=1; }; \
	done; exit $$status

# FULL DECK OF THE ECO'D TOP
# The top's DRC with the kit's extra rules, which sign-off leaves out for time (about 90 minutes at 4 jobs).
.PHONY: drc-full-top-eco
drc-full-top-eco: $(BUILD)/emap_top_eco/final.gds $(BUILD)/signoff/emap_bank_eco/report.json
	signoff run signoff/emap_top_eco_full_deck.toml -j 4 --only drc --out $(BUILD)/signoff_runs/top_eco_full_deck

# BAD CASES
# Every check must fail on its bad case for the reason the case was made for. The activity, power and drop sessions
# are covered by their judges alone, on results written by hand.
CASES := tests/cases/checks
comma := ,
BAD := $(CHECKS)/bad
FLAT_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/flat_timing.py
HOLD_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_area.py
CHAIN_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/chains.py
OUTLINE_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/outline.py
OUTLINE_CASE := $(OUTLINE_JUDGE) --bank $(CASES)/outline_bank.def --top $(CASES)/outline_top.def --lef $(CASES)/emap_bank.lef
POWER_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/power_idle.py
DROP_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/drop.py
PINS_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/pins.py
TAP_JUDGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/taps.py --loads load --lef $(CASES)/tech_taps.lef
TEST_POWER_CASE := $(TEST_POWER_JUDGE) --results $(CASES)/test_power --drop $(CASES)/test_power/drop \
	--lef $(CASES)/tech_taps.lef
# $(1) name, $(2) expected words, $(3) command
bad_case = ! $(3) > $(BAD)/$(1).txt 2>&1 && grep -q '$(2)' $(BAD)/$(1).txt && echo "$(1): fails as it must";

checks-bad:
	@mkdir -p $(BAD)
	@$(call bad_case,timing_flat,worst hold -0.012 ns (func fast),$(FLAT_JUDGE) timing --results $(CASES)/flat)
	@$(call bad_case,skew,FAIL largest skew 0.850 ns (clk in shift at slow),$(FLAT_JUDGE) skew --results $(CASES)/flat)
	@$(call bad_case,scan_enable,scan_en reaches 30 of 32 pins,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_enable.py $(CASES)/scan_enable_late.txt)
	@$(call bad_case,hold_area,FAIL hold cells 22.78%,$(HOLD_JUDGE) --level emap_bank $(CASES)/hold_area.def)
	@$(call bad_case,chains,FAIL 16 chains of 4 to 6 flops,$(CHAIN_JUDGE) $(CASES)/chains_bank.v $(CASES)/chains_top.v)
	@$(call bad_case,outline,aspect 1.499$(comma) utilization 0.0%$(comma) channel u_bank0 to u_bank1 60.00 um,$(OUTLINE_CASE))
	@$(call bad_case,missing,cannot run: no layout,$(OUTLINE_JUDGE) --bank $(CASES)/absent.def --top $(CASES)/outline_top.def)
	@$(call bad_case,power_idle,is 32.8% of full load,$(POWER_JUDGE) --load $(CASES)/power_load.txt --idle $(CASES)/power_idle.txt)
	@$(call bad_case,drop,FAIL static drop 2.198% of the supply,$(DROP_JUDGE) --results $(CASES)/drop)
	@$(call bad_case,taps_sum,the taps do not carry the load,$(TAP_JUDGE) --results $(CASES)/taps_sum)
	@$(call bad_case,taps_limit,FAIL worst tap 312.50 mA,$(TAP_JUDGE) --results $(CASES)/taps_limit)
	@$(call bad_case,pins,FAIL 1 of 4 pins of pins_moved,$(PINS_JUDGE) --level $(CASES)/pins_table.csv $(CASES)/pins_moved.lef)
	@$(call bad_case,taps_missing,cannot run: no drop result,$(TAP_JUDGE) --results $(CASES)/absent)
	@$(call bad_case,density,FAIL worst segment at 142.0% of its limit (Metal1$(comma) emap_bank$(comma) load load)$(comma) worst via array at 117.2%,$(DENSITY_CASE))
	@$(call bad_case,test_power,FAIL static drop 2.312%,$(TEST_POWER_CASE))
	@$(call bad_case,ir_taps_missing,cannot run: no segment currents,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_taps.py --ir $(CASES)/absent --taps $(CASES)/taps_sum/emap_top_load)
	@$(call bad_case,clock_drivers,no sg13g2_buf_16 or sg13g2_inv_16 drives a clock net,$(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_drivers.py --level bank $(CASES)/hold_area.def $(CASES)/absent.spef --lef $(CASES)/absent.lef)
