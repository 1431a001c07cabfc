THREADS ?= 8
include tools/tools.mk

BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

.PHONY: all synth-bank place-bank abstract-bank synth-top place-top pictures check-floorplan check-floorplan-case \
	equivalence-bank equivalence-top early-bank early-top ci model clean FORCE
.DEFAULT_GOAL := all
all: place-top

# MACROS
BANK_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
macro_libs = $(foreach macro,$(1),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
macro_lefs = $(foreach macro,$(1),$(SRAM)/lef/$(macro).lef)

# SOURCES AND CONSTRAINTS
SHARED_RTL := $(sort $(wildcard rtl/common/*.sv rtl/test/*.sv))
BANK_RTL := $(sort $(wildcard rtl/bank/*.sv)) $(SHARED_RTL)
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(BANK_RTL)

# Until the constraints of a level exist, its clocks alone stand in for them.
emap_bank_SDC := $(firstword $(wildcard constraints/emap_bank/flow.sdc) $(BUILD)/synth/emap_bank.clocks.sdc)
emap_top_SDC := $(firstword $(wildcard constraints/emap_top/flow.sdc) $(BUILD)/synth/emap_top.clocks.sdc)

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
	$$(call stamp,$(2) $$($(1)_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(foreach block,$(4),$(BUILD)/$(block)/$(block)_slow.lib),$(1) $(3) $(4))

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
	$$(call stamp,$(3) $(4) $(FLOW_LIB) flow/$(1)/setup.tcl $(wildcard flow/$(1)/$(2).tcl) $$($(1)_SDC) tools/tools.mk $(wildcard $(PNR_HOOKS)/$(2).tcl),$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	FLOW_TOP=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_REPORTS=$(BUILD)/$(1)/reports \
	FLOW_NETLIST=$(BUILD)/synth/$(1)/$(1).v FLOW_SDC=$$($(1)_SDC) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ \
	FLOW_DEF=$(if $(filter place,$(2)),$(BUILD)/$(1)/$(2).def) FLOW_BLOCK_VIEWS=$(BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(BUILD)/$(1)/$(2).log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { rm -f $$@; tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }
	@grep -E '^(floorplan|scan|place):' $(BUILD)/$(1)/$(2).log || true
endef

$(eval $(call layout_stage,emap_bank,floorplan,,$(BUILD)/synth/emap_bank/emap_bank.v))
$(eval $(call layout_stage,emap_bank,pdn,$(BUILD)/emap_bank/floorplan.odb,))
$(eval $(call layout_stage,emap_bank,place,$(BUILD)/emap_bank/pdn.odb,))
$(eval $(call layout_stage,emap_top,floorplan,,$(BUILD)/synth/emap_top/emap_top.v $(BUILD)/emap_bank/emap_bank.lef))
$(eval $(call layout_stage,emap_top,pdn,$(BUILD)/emap_top/floorplan.odb,))
$(eval $(call layout_stage,emap_top,place,$(BUILD)/emap_top/pdn.odb,$(BUILD)/emap_bank/scan_chains.json))

place-bank: $(BUILD)/emap_bank/place.odb
place-top: $(BUILD)/emap_top/place.odb

# ABSTRACT OF THE BANK
# Each corner's timing view is written in a session of its own, so that no view takes another corner's delays.
BANK_CORNERS := slow typ fast
BANK_VIEWS := $(BUILD)/emap_bank/emap_bank.lef $(foreach corner,$(BANK_CORNERS),$(BUILD)/emap_bank/emap_bank_$(corner).lib)

$(BUILD)/emap_bank/abstract.sum: FORCE | $(BUILD)/emap_bank/place.odb
	$(call stamp,$(BUILD)/emap_bank/place.odb flow/lib/abstract.tcl $(FLOW_LIB) $(emap_bank_SDC),abstract $(BANK_CORNERS))

$(BUILD)/emap_bank/emap_bank.lef: $(BUILD)/emap_bank/abstract.sum
	for corner in $(BANK_CORNERS); do \
	FLOW_TOP=emap_bank FLOW_STAGE=abstract FLOW_CORNERS=$$corner FLOW_BUILD=$(BUILD)/emap_bank \
	FLOW_REPORTS=$(BUILD)/emap_bank/reports FLOW_SDC=$(emap_bank_SDC) FLOW_INPUT=$(BUILD)/emap_bank/place.odb \
	FLOW_NO_DRIVING_CELL=1 FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(BUILD)/emap_bank/abstract_$$corner.log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { tail -40 $(BUILD)/emap_bank/abstract_$$corner.log; exit 1; }; done

$(filter %.lib,$(BANK_VIEWS)): $(BUILD)/emap_bank/emap_bank.lef
$(BUILD)/emap_bank/scan_chains.json: $(BUILD)/emap_bank/place.odb

abstract-bank: $(BANK_VIEWS)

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
early-bank: $(BUILD)/emap_bank/place.def
	signoff run signoff/emap_bank.toml -j 4 --early $< --out $(BUILD)/signoff_runs/early_bank

early-top: $(BUILD)/emap_top/place.def $(BANK_VIEWS)
	signoff run signoff/emap_top.toml -j 4 --early $< --out $(BUILD)/signoff_runs/early_top

# CHECKS
check-floorplan: $(BUILD)/emap_bank/place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/emap_bank/place.def \
	    --settings $(BUILD)/emap_bank/settings.json --chains $(BUILD)/emap_bank/scan_chains.json

$(BUILD)/emap_bank/place.def $(BUILD)/emap_top/place.def: %/place.def: %/place.odb

# PICTURES
doc/images/%_placed.png: $(BUILD)/%/place.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_OUT=$(abspath $@) PICTURE_LEFS="$(call macro_lefs,$(BANK_MACROS)) $(wildcard $(BUILD)/emap_bank/emap_bank.lef)" \
	$(VIEWER_CMD) flow/lib/picture.tcl > $(BUILD)/$*/picture.log 2>&1 || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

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
	grep -q 'FAIL (10 faults)' $(BUILD)/checks/check_floorplan_case.txt

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/emap_top.toml -j 4 --only lock,design,bench,mutants --out $(BUILD)/signoff_runs/ci_top
	signoff run signoff/emap_bank.toml -j 4 --only lock,design,bench,mutants --out $(BUILD)/signoff_runs/ci_bank
	$(MAKE) place-bank
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) equivalence-bank
	$(MAKE) early-bank
	$(MAKE) place-top
	$(MAKE) early-top
