THREADS ?= 8
include tools/tools.mk

BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram
FLOW_LIB := flow/lib/stage.tcl flow/lib/common.tcl flow/lib/scan.tcl

.PHONY: all synth-bank place-bank clock-bank route-bank final-bank abstract-bank synth-top place-top clock-top route-top \
	final-top abstract-top gds handoff pictures check-floorplan check-floorplan-case \
	equivalence-bank equivalence-top early-bank early-top ci signoff release-1.2-signoff drc-full-top model clean FORCE
.DEFAULT_GOAL := all
all: place-top

# MACROS
BANK_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
macro_libs = $(foreach macro,$(1),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
macro_lefs = $(foreach macro,$(1),$(SRAM)/lef/$(macro).lef)

# Views of the routed bank for the top, one timing view a corner
BANK_CORNERS := slow typ fast
BANK_VIEWS := $(BUILD)/emap_bank/emap_bank.lef $(foreach corner,$(BANK_CORNERS),$(BUILD)/emap_bank/emap_bank_$(corner).lib)

# SOURCES AND CONSTRAINTS
SHARED_RTL := $(sort $(wildcard rtl/common/*.sv rtl/test/*.sv))
BANK_RTL := $(sort $(wildcard rtl/bank/*.sv)) $(SHARED_RTL)
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(BANK_RTL)

# Until the constraints of a level exist, its clocks alone stand in for them.
emap_bank_SDC := $(firstword $(wildcard constraints/emap_bank/flow.sdc) $(BUILD)/synth/emap_bank.clocks.sdc)
emap_top_SDC := $(firstword $(wildcard constraints/emap_top/flow.sdc) $(BUILD)/synth/emap_top.clocks.sdc)
# The flow SDC sources the level's clock, port and crossing files, so every one of them is an input of a stage.
emap_bank_SDC_SOURCES := $(wildcard constraints/common.sdc constraints/emap_bank/*.sdc)
emap_top_SDC_SOURCES := $(wildcard constraints/common.sdc constraints/emap_top/*.sdc)

$(BUILD)/synth/emap_bank.clocks.sdc:
	@mkdir -p $(@D)
	printf 'create_clock -name clk -period 7.2727 [get_ports clk]\nset_clock_uncertainty -setup 0.22 [all_clocks]\nset_clock_uncertainty -hold 0.05 [all_clocks]\n' > $@

$(BUILD)/synth/emap_top.clocks.sdc:
	@mkdir -p $(@D)
	printf 'create_clock -name clk -period 7.2727 [get_ports clk]\ncreate_clock -name pclk -period 20 [get_ports pclk]\ncreate_clock -name tck -period 50 [get_ports tck]\nset_clock_groups -asynchronous -group clk -group pclk -group tck\nset_clock_uncertainty -setup 0.22 [all_clocks]\nset_clock_uncertainty -hold 0.05 [all_clocks]\n' > $@

# CONTENT STAMPS
# A stamp holds a digest of a step's inputs and is rewritten only when that digest changes, so a step is redone when
# the content of its inputs changes and not their dates.
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# $(1) level, $(2) sources, $(3) macros, $(4) hardened blocks
define synthesis
$(BUILD)/synth/$(1)/inputs.sum: FORCE | $$($(1)_SDC) $(foreach block,$(4),$(BUILD)/$(block)/$(block)_slow.lib)
	$$(call stamp,$(2) $$($(1)_SDC) $$($(1)_SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk $(foreach block,$(4),$(BUILD)/$(block)/$(block)_slow.lib),$(1) $(3) $(4))

$(BUILD)/synth/$(1)/$(1).v: $(BUILD)/synth/$(1)/inputs.sum
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SDC=$$($(1)_SDC) THREADS=$(THREADS) \
	SYNTH_FILES="$(2)" SYNTH_MACRO_LIBS="$(call macro_libs,$(3))" SYNTH_MACRO_LEFS="$(call macro_lefs,$(3))" \
	SYNTH_BLOCK_LIBS="$(foreach block,$(4),$(BUILD)/$(block)/$(block)_slow.lib)" SYNTH_BLACKBOXES="$(4)" \
	$(SYNTH_CMD) > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }
	@tail -4 $$(@D)/results.txt
endef

$(eval $(call synthesis,emap_bank,$(BANK_RTL),$(BANK_MACROS),))
$(eval $(call synthesis,emap_top,$(TOP_RTL),$(TOP_MACROS),emap_bank))

synth-bank: $(BUILD)/synth/emap_bank/emap_bank.v
synth-top: $(BUILD)/synth/emap_top/emap_top.v

# LAYOUT STAGES
# $(1) level, $(2) stage, $(3) database of the stage before, $(4) further inputs
define layout_stage
$(BUILD)/$(1)/$(2).sum: FORCE | $(3) $(4)
	$$(call stamp,$(3) $(4) $(FLOW_LIB) flow/$(1)/setup.tcl $(firstword $(wildcard flow/$(1)/$(2).tcl flow/lib/$(2).tcl)) $$($(1)_SDC) $$($(1)_SDC_SOURCES) tools/tools.mk $(wildcard $(PNR_HOOKS)/session.tcl $(PNR_HOOKS)/$(2).tcl),$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	FLOW_TOP=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_REPORTS=$(BUILD)/$(1)/reports \
	FLOW_NETLIST=$(BUILD)/synth/$(1)/$(1).v FLOW_SDC=$$($(1)_SDC) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ \
	FLOW_DEF=$(if $(filter place final,$(2)),$(BUILD)/$(1)/$(2).def) FLOW_BLOCK_VIEWS=$(BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(BUILD)/$(1)/$(2).log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { rm -f $$@; tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -E '^(floorplan|scan|place|clock|groute|droute|eco|final):' $(BUILD)/$(1)/$(2).log || true
endef

$(eval $(call layout_stage,emap_bank,floorplan,,$(BUILD)/synth/emap_bank/emap_bank.v))
$(eval $(call layout_stage,emap_bank,pdn,$(BUILD)/emap_bank/floorplan.odb,))
$(eval $(call layout_stage,emap_bank,place,$(BUILD)/emap_bank/pdn.odb,flow/pins/emap_bank.csv))
$(eval $(call layout_stage,emap_bank,clock,$(BUILD)/emap_bank/place.odb,))
$(eval $(call layout_stage,emap_bank,groute,$(BUILD)/emap_bank/clock.odb,))
$(eval $(call layout_stage,emap_bank,droute,$(BUILD)/emap_bank/groute.odb,))
$(eval $(call layout_stage,emap_bank,eco,$(BUILD)/emap_bank/droute.odb,))
$(eval $(call layout_stage,emap_bank,final,$(BUILD)/emap_bank/eco.odb,))
$(eval $(call layout_stage,emap_top,floorplan,,$(BUILD)/synth/emap_top/emap_top.v $(BUILD)/emap_bank/emap_bank.lef))
$(eval $(call layout_stage,emap_top,pdn,$(BUILD)/emap_top/floorplan.odb,))
$(eval $(call layout_stage,emap_top,place,$(BUILD)/emap_top/pdn.odb,$(BUILD)/emap_bank/scan_chains.json flow/pins/emap_top.csv))
$(eval $(call layout_stage,emap_top,clock,$(BUILD)/emap_top/place.odb,$(BANK_VIEWS)))
$(eval $(call layout_stage,emap_top,groute,$(BUILD)/emap_top/clock.odb,))
$(eval $(call layout_stage,emap_top,droute,$(BUILD)/emap_top/groute.odb,))
$(eval $(call layout_stage,emap_top,eco,$(BUILD)/emap_top/droute.odb,))
$(eval $(call layout_stage,emap_top,final,$(BUILD)/emap_top/eco.odb,))

place-bank: $(BUILD)/emap_bank/place.odb
clock-bank: $(BUILD)/emap_bank/clock.odb
route-bank: $(BUILD)/emap_bank/droute.odb
final-bank: $(BUILD)/emap_bank/final.odb
place-top: $(BUILD)/emap_top/place.odb
clock-top: $(BUILD)/emap_top/clock.odb
route-top: $(BUILD)/emap_top/droute.odb
final-top: $(BUILD)/emap_top/final.odb

# ABSTRACTS
# Each corner's timing view is written in a session of its own, so that no view takes another corner's delays.
# $(1) level
define abstract
$(BUILD)/$(1)/abstract.sum: FORCE | $(BUILD)/$(1)/final.odb
	$$(call stamp,$(BUILD)/$(1)/final.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $$($(1)_SDC) $$($(1)_SDC_SOURCES) \
	    $(wildcard $(PNR_HOOKS)/session.tcl),abstract $(BANK_CORNERS))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract.sum
	for corner in $(BANK_CORNERS); do \
	FLOW_TOP=$(1) FLOW_STAGE=abstract FLOW_CORNERS=$$$$corner FLOW_BUILD=$(BUILD)/$(1) \
	FLOW_REPORTS=$(BUILD)/$(1)/reports FLOW_SDC=$$($(1)_SDC) FLOW_INPUT=$(BUILD)/$(1)/final.odb \
	FLOW_NO_DRIVING_CELL=1 FLOW_BLOCK_VIEWS=$(BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(BUILD)/$(1)/abstract_$$$$corner.log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { tail -40 $(BUILD)/$(1)/abstract_$$$$corner.log; exit 1; }; done

$(foreach corner,$(BANK_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib): $(BUILD)/$(1)/$(1).lef
	@test -f $$@
endef

$(eval $(call abstract,emap_bank))
$(eval $(call abstract,emap_top))
$(BUILD)/emap_bank/scan_chains.json: $(BUILD)/emap_bank/place.odb

abstract-bank: $(BANK_VIEWS)
abstract-top: $(BUILD)/emap_top/emap_top.lef

# NETLISTS OF THE LAYOUT
$(BUILD)/emap_bank/place.v $(BUILD)/emap_top/place.v: %/place.v: %/place.odb flow/lib/netlist.tcl
	FLOW_TOP=$(notdir $*) FLOW_STAGE=netlist FLOW_BUILD=$* FLOW_REPORTS=$*/reports FLOW_SDC=$($(notdir $*)_SDC) \
	FLOW_INPUT=$< FLOW_BLOCK_VIEWS=$(BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $*/netlist.log flow/lib/stage.tcl > /dev/null 2>&1 || { rm -f $@; tail -20 $*/netlist.log; exit 1; }

# EQUIVALENCE
# The placed netlist of each level against its RTL, in functional mode (scan_en low). The top keeps the bank as a
# black box, which its own check covers.
STD_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

equivalence-bank: $(BUILD)/emap_bank/place.v
	EQUIV_TOP=emap_bank EQUIV_DIR=$(EQUIV_BUILD)/emap_bank EQUIV_NETLIST=$< EQUIV_FILES="$(BANK_RTL)" \
	EQUIV_LIBS="$(STD_LIB) $(call macro_libs,$(BANK_MACROS))" EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0" \
	EQUIV_REMOVED_PORTS=scan_out EQUIV_HINTS=$(BUILD)/synth/emap_bank/stages EQUIV_BUDGET=900 THREADS=$(THREADS) \
	$(EQUIV_CMD)

equivalence-top: $(BUILD)/emap_top/place.v
	EQUIV_TOP=emap_top EQUIV_DIR=$(EQUIV_BUILD)/emap_top EQUIV_NETLIST=$< EQUIV_FILES="$(TOP_RTL)" \
	EQUIV_LIBS="$(STD_LIB) $(call macro_libs,$(TOP_MACROS))" EQUIV_BLACKBOXES=emap_bank \
	EQUIV_CLOCKS="clk pclk tck" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out EQUIV_SCAN_PINS=emap_bank/scan_in \
	EQUIV_HINTS=$(BUILD)/synth/emap_top/stages EQUIV_BUDGET=900 THREADS=$(THREADS) \
	$(EQUIV_CMD)

# EARLY SIGN-OFF
# Constraints and taps of each level on its placed DEF, with the chains stitched.
EARLY_JOBS := 4

early-bank: $(BUILD)/emap_bank/place.def
	signoff run signoff/emap_bank.toml -j $(EARLY_JOBS) --early $< --out $(BUILD)/signoff_runs/early_bank

early-top: $(BUILD)/emap_top/place.def $(BANK_VIEWS)
	signoff run signoff/emap_top.toml -j $(EARLY_JOBS) --early $< --out $(BUILD)/signoff_runs/early_top

# CHECKS
check-floorplan: $(BUILD)/emap_bank/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/emap_bank/place.def \
	    --settings $(BUILD)/emap_bank/settings.json --chains $(BUILD)/emap_bank/scan_chains.json

$(BUILD)/emap_bank/place.def $(BUILD)/emap_top/place.def: %/place.def: %/place.odb

# GDS
# The routed DEF with the kit's cell layouts, and the bank's own GDS at the top.
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
TECH_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
STD_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
macro_gds = $(foreach macro,$(1),$(SRAM)/gds/$(macro).gds)

# The stage writes these beside its database. The recipe only checks that they are there, so that make reads their
# dates again.
$(BUILD)/emap_bank/final.def $(BUILD)/emap_top/final.def: %/final.def: %/final.odb
	@test -f $@

$(BUILD)/emap_bank/final.gds: $(BUILD)/emap_bank/final.def flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEFS) $(call macro_lefs,$(BANK_MACROS)) \
	    --gds $(STD_GDS) $(call macro_gds,$(BANK_MACROS)) --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

$(BUILD)/emap_top/final.gds: $(BUILD)/emap_top/final.def $(BUILD)/emap_bank/final.gds flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(BUILD)/emap_bank/emap_bank.lef \
	    --gds $(STD_GDS) $(call macro_gds,$(TOP_MACROS)) $(BUILD)/emap_bank/final.gds --out $@ > $(@D)/gds.log 2>&1 \
	    || { tail $(@D)/gds.log; exit 1; }

gds: $(BUILD)/emap_bank/final.gds $(BUILD)/emap_top/final.gds

# HAND-OFF VIEWS
# GDS, abstract, Liberty of each corner, netlist, parasitics and constraints of both levels, and the routed pictures.
level_views = $(addprefix $(BUILD)/$(1)/,final.gds $(1).lef $(foreach corner,$(BANK_CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1)_slow.spef $(1)_fast.spef $(1).sdc)
$(addprefix $(BUILD)/emap_bank/,emap_bank.v emap_bank_slow.spef emap_bank_fast.spef emap_bank.sdc): $(BUILD)/emap_bank/final.odb
	@test -f $@
$(addprefix $(BUILD)/emap_top/,emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc): $(BUILD)/emap_top/final.odb
	@test -f $@

handoff: $(call level_views,emap_bank) $(call level_views,emap_top) doc/images/emap_bank_routed.png \
	doc/images/emap_top_routed.png $(BUILD)/emap_top/emap_top.lef
	$(MAKE) --no-print-directory handoff-checks

# Release 1.6: release 1.2's layouts and views, the ECO of revision 2 on the bank, the new layout of the top, the
# sign-off command on both configurations, then the project's own checks and netlist simulations. Each step runs even
# when an earlier one fails, and the target fails if any did.
signoff: handoff eco-bank top-rev5
	@rm -f $(BUILD)/signoff.failed
	signoff run signoff/emap_bank_eco.toml -j 8 --out $(BUILD)/signoff/emap_bank_eco || touch $(BUILD)/signoff.failed
	signoff run signoff/emap_top_rev5.toml -j 8 --out $(BUILD)/signoff/emap_top_rev5 || touch $(BUILD)/signoff.failed
	$(MAKE) checks LEVEL_SUFFIX=_rev5 || touch $(BUILD)/signoff.failed
	$(MAKE) figures LEVEL_SUFFIX=_rev5 || touch $(BUILD)/signoff.failed
	$(MAKE) sims LEVEL_SUFFIX=_rev5 || touch $(BUILD)/signoff.failed
	$(MAKE) sim-tap TAP_TOP=emap_top_rev5 TAP_BANK=emap_bank_eco TAP_IDCODE=2E3A0001 || touch $(BUILD)/signoff.failed
	$(MAKE) handoff-checks-rev5 || touch $(BUILD)/signoff.failed
	$(MAKE) heat-rules crossing-checks equivalence-bank-eco equivalence-top-rev5 || touch $(BUILD)/signoff.failed
	@test ! -f $(BUILD)/signoff.failed

# Release 1.2 as it was signed off: both levels' own configurations, checks and simulations on release 1.2's layouts.
release-1.2-signoff: handoff
	@rm -f $(BUILD)/signoff.failed
	signoff run signoff/emap_bank.toml -j 8 --out $(BUILD)/signoff/emap_bank || touch $(BUILD)/signoff.failed
	signoff run signoff/emap_top.toml -j 8 --out $(BUILD)/signoff/emap_top || touch $(BUILD)/signoff.failed
	$(MAKE) checks || touch $(BUILD)/signoff.failed
	$(MAKE) sims || touch $(BUILD)/signoff.failed
	@test ! -f $(BUILD)/signoff.failed

# The top's DRC with the kit's extra rules, which make signoff leaves out for time (about 90 minutes at 4 jobs).
drc-full-top: $(BUILD)/emap_top/final.gds $(BUILD)/signoff/emap_bank/report.json
	signoff run signoff/emap_top_full_deck.toml -j 4 --only drc --out $(BUILD)/signoff_runs/top_full_deck

# PICTURES
doc/images/%_placed.png: $(BUILD)/%/place.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_OUT=$(abspath $@) PICTURE_LEFS="$(call macro_lefs,$(BANK_MACROS)) $(wildcard $(BUILD)/emap_bank/emap_bank.lef)" \
	$(VIEWER_CMD) flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

doc/images/%_routed.png: $(BUILD)/%/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_OUT=$(abspath $@) PICTURE_LEFS="$(call macro_lefs,$(BANK_MACROS)) $(wildcard $(BUILD)/emap_bank/emap_bank.lef)" \
	$(VIEWER_CMD) flow/lib/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 || { tail -20 $(BUILD)/$*/picture_routed.log; exit 1; }

pictures: doc/images/emap_bank_placed.png doc/images/emap_top_placed.png

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/synth $(BUILD)/emap_bank $(BUILD)/emap_top

# The bad case must fail on every kind of fault that the check knows.
check-floorplan-case:
	@mkdir -p $(BUILD)/checks
	! python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/bad.def \
	    --settings tests/cases/check_floorplan/settings.json --chains tests/cases/check_floorplan/scan_chains.json \
	    > $(BUILD)/checks/check_floorplan_case.txt
	grep -q 'FAIL (11 faults)' $(BUILD)/checks/check_floorplan_case.txt

# CONTINUOUS INTEGRATION
# The steps of make ci run in five lanes side by side, one step at a time in each lane. The lanes share the machine's
# 15 cores by their pinned thread counts: 7 for the top's function run, which is the longest, 4 for the bank's, 2 for
# the revisions' lane, 1 for the layout lane and 1 for the proof lane. The layout stages give the same databases at 1,
# 2, 4 and 8 threads, so the layout lane keeps to one. The revisions' steps apply the patches of eco/ and run the
# patched bench with coverage at each level, the bank's in its own lane and the top's after the proofs, the crossing
# checks of revision 3 with their bad cases, the bad sweeps of the evictor run, and the start faults of revisions 3
# and 4 put back into the RTL. Their mutants run in make signoff.
CI_LOGS := $(BUILD)/ci
CI_TOP_JOBS := 7
CI_BANK_JOBS := 4
CI_ECO_JOBS := 2
CI_LANE_THREADS := 1
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_ECO_FUNCTION := lock,design,bench,coverage
CI_STEPS := function-top function-bank place-bank check-floorplan equivalence-bank place-top early-bank early-top \
	proof-survivor6 proof-survivor6-cases checks-bad check-floorplan-case heat-rules heat-rules-case crossing-checks \
	crossing-checks-case sweep-cases revision4-cases revision5-cases function-bank-eco function-top-rev5

# Within a step, make runs one recipe at a time.
ifdef CI_STEP
.NOTPARALLEL:
endif

# STEP COMMANDS
ci_command_function-top = signoff run signoff/emap_top.toml -j $(CI_TOP_JOBS) --only $(CI_FUNCTION) \
	--out $(BUILD)/signoff_runs/ci_top
ci_command_function-bank = signoff run signoff/emap_bank.toml -j $(CI_BANK_JOBS) --only $(CI_FUNCTION) \
	--out $(BUILD)/signoff_runs/ci_bank
ci_command_function-bank-eco = $(MAKE) --no-print-directory eco-sources && signoff run signoff/emap_bank_eco.toml \
	-j $(CI_ECO_JOBS) --only $(CI_ECO_FUNCTION) --out $(BUILD)/signoff_runs/ci_bank_eco
ci_command_function-top-rev5 = $(MAKE) --no-print-directory eco-sources && signoff run signoff/emap_top_rev5.toml \
	-j $(CI_ECO_JOBS) --only $(CI_ECO_FUNCTION) --out $(BUILD)/signoff_runs/ci_top_rev5
$(foreach step,$(filter-out function-%,$(CI_STEPS)),$(eval ci_command_$(step) = $$(MAKE) --no-print-directory \
	CI_STEP=1 THREADS=$$(CI_LANE_THREADS) EARLY_JOBS=$$(CI_LANE_THREADS) $(step)))

# Each step writes its log and a line with its verdict and seconds.
CI_RULES := $(addprefix ci-,$(CI_STEPS))
.PHONY: ci ci-lanes ci-function ci-layout ci-proofs ci-revisions $(CI_RULES)

$(CI_RULES): ci-%:
	@mkdir -p $(CI_LOGS); start=$$(date +%s); echo "$*: started"; \
	if ( $(ci_command_$*) ) > $(CI_LOGS)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); echo "$* $$verdict $$seconds" > $(CI_LOGS)/$*.result; \
	echo "$*: $$verdict, $$seconds s"; test $$verdict = PASS

# LANES
# A step that needs another's layout waits for it, and is not run when that step fails.
ci-check-floorplan ci-equivalence-bank ci-place-top ci-early-bank: ci-place-bank
ci-early-top: ci-place-top

ci-function: ci-function-top ci-function-bank
ci-layout: ci-place-bank .WAIT ci-check-floorplan .WAIT ci-equivalence-bank .WAIT ci-place-top .WAIT ci-early-bank \
	.WAIT ci-early-top
ci-proofs: ci-proof-survivor6 .WAIT ci-proof-survivor6-cases .WAIT ci-checks-bad .WAIT ci-check-floorplan-case \
	.WAIT ci-function-top-rev5
ci-revisions: ci-heat-rules .WAIT ci-heat-rules-case .WAIT ci-crossing-checks .WAIT ci-crossing-checks-case \
	.WAIT ci-sweep-cases .WAIT ci-revision4-cases .WAIT ci-revision5-cases .WAIT ci-function-bank-eco
ci-lanes: ci-function ci-layout ci-proofs ci-revisions

# Every step runs even when another fails. The logs follow in the order of the steps, then a table of verdicts.
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j 5 ci-lanes; status=$$?; \
	for step in $(CI_STEPS); do echo; echo "== $$step"; cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "not run"; done; \
	echo; printf '%-22s %-8s %8s\n' step verdict seconds; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_LOGS)/$$step.result ]; then printf '%-22s %-8s %8s\n' $$(cat $(CI_LOGS)/$$step.result); \
	    else printf '%-22s %-8s\n' $$step 'not run'; fi; done; \
	echo "make ci: $$(( $$(date +%s) - start )) s"; exit $$status

# OWN CHECKS
include checks.mk
include simchecks.mk
include heat.mk
include handoff.mk
include proofs.mk
include power.mk
include eco.mk
include revision5.mk
include crossings.mk
