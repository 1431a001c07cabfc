# LAYOUT OF REVISION 5
# The top is laid out anew from the synthesized netlist of the patched RTL, with the flow of release 1.2, around the
# ECO'd bank of release 1.3, whose views the top reads from $(ECO_VIEWS). The bank's chains are release 1.2's,
# because its ECO added no flop.
TOP5 := emap_top_rev5
TOP5_BUILD := $(BUILD)/$(TOP5)
TOP5_NETLIST := $(BUILD)/synth/emap_top_eco/emap_top.v
TOP5_BLOCK_VIEWS := $(ECO_TOP_BLOCK_VIEWS) $(ECO_VIEWS)/emap_bank/scan_chains.json
# The ECO stage sizes up tree buffers until no port register trails the mean arrival by more than this (ns), under
# the sign-off bound of 0.5 ns.
TOP5_PORT_SKEW_TARGET := 0.4

$(ECO_VIEWS)/emap_bank/scan_chains.json: $(BUILD)/emap_bank/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# $(1) stage, $(2) database of the stage before, $(3) further inputs
define top5_stage
$(TOP5_BUILD)/$(1).sum: FORCE | $(2) $(3)
	$$(call stamp,$(2) $(3) $(FLOW_LIB) flow/emap_top/setup.tcl $(firstword $(wildcard flow/emap_top/$(1).tcl flow/lib/$(1).tcl)) \
	    $$(emap_top_SDC) $$(emap_top_SDC_SOURCES) tools/tools.mk $(wildcard $(PNR_HOOKS)/session.tcl $(PNR_HOOKS)/$(1).tcl),$(1) $(TOP5_PORT_SKEW_TARGET))

$(TOP5_BUILD)/$(1).odb: $(TOP5_BUILD)/$(1).sum
	FLOW_TOP=emap_top FLOW_STAGE=$(1) FLOW_BUILD=$(TOP5_BUILD) FLOW_REPORTS=$(TOP5_BUILD)/reports \
	FLOW_NETLIST=$(TOP5_NETLIST) FLOW_SDC=$$(emap_top_SDC) FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ \
	FLOW_DEF=$(if $(filter place final,$(1)),$(TOP5_BUILD)/$(1).def) FLOW_BLOCK_VIEWS=$(ECO_VIEWS) FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_PORT_SKEW_TARGET=$(TOP5_PORT_SKEW_TARGET) $(PNR_CMD) -log $(TOP5_BUILD)/$(1).log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { rm -f $$@; tail -40 $(TOP5_BUILD)/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|place|clock|groute|droute|eco|final):' $(TOP5_BUILD)/$(1).log || true
endef

$(eval $(call top5_stage,floorplan,,$(TOP5_NETLIST) $(TOP5_BLOCK_VIEWS)))
$(eval $(call top5_stage,pdn,$(TOP5_BUILD)/floorplan.odb,))
$(eval $(call top5_stage,place,$(TOP5_BUILD)/pdn.odb,flow/pins/emap_top.csv))
$(eval $(call top5_stage,clock,$(TOP5_BUILD)/place.odb,))
$(eval $(call top5_stage,groute,$(TOP5_BUILD)/clock.odb,))
$(eval $(call top5_stage,droute,$(TOP5_BUILD)/groute.odb,))
$(eval $(call top5_stage,eco,$(TOP5_BUILD)/droute.odb,))
$(eval $(call top5_stage,final,$(TOP5_BUILD)/eco.odb,))

# ABSTRACT OF REVISION 5
$(TOP5_BUILD)/abstract.sum: FORCE | $(TOP5_BUILD)/final.odb
	$(call stamp,$(TOP5_BUILD)/final.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/emap_top/setup.tcl $(emap_top_SDC) \
	    $(emap_top_SDC_SOURCES) $(wildcard $(PNR_HOOKS)/session.tcl),abstract $(BANK_CORNERS))

$(TOP5_BUILD)/emap_top.lef: $(TOP5_BUILD)/abstract.sum
	for corner in $(BANK_CORNERS); do \
	FLOW_TOP=emap_top FLOW_STAGE=abstract FLOW_CORNERS=$$corner FLOW_BUILD=$(TOP5_BUILD) \
	FLOW_REPORTS=$(TOP5_BUILD)/reports FLOW_SDC=$(emap_top_SDC) FLOW_INPUT=$(TOP5_BUILD)/final.odb \
	FLOW_NO_DRIVING_CELL=1 FLOW_BLOCK_VIEWS=$(ECO_VIEWS) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(TOP5_BUILD)/abstract_$$corner.log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { tail -40 $(TOP5_BUILD)/abstract_$$corner.log; exit 1; }; done

$(foreach corner,$(BANK_CORNERS),$(TOP5_BUILD)/emap_top_$(corner).lib): $(TOP5_BUILD)/emap_top.lef
	@test -f $@

# VIEWS, GDS AND PICTURES
$(addprefix $(TOP5_BUILD)/,place.def final.def emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc \
	    scan_chains.json): $(TOP5_BUILD)/final.odb
	@test -f $@

$(TOP5_BUILD)/final.gds: $(TOP5_BUILD)/final.def $(BUILD)/emap_bank_eco/final.gds $(BUILD)/emap_bank_eco/emap_bank.lef \
	    flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEFS) $(call macro_lefs,$(TOP_MACROS)) \
	    $(BUILD)/emap_bank_eco/emap_bank.lef --gds $(STD_GDS) $(call macro_gds,$(TOP_MACROS)) $(BUILD)/emap_bank_eco/final.gds \
	    --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

# $(1) picture, $(2) DEF
define top5_picture
doc/images/$(TOP5)_$(1).png: $(2) $(BUILD)/emap_bank_eco/emap_bank.lef flow/lib/picture.tcl
	@mkdir -p $$(@D)
	PICTURE_DEF=$(2) PICTURE_OUT=$$(abspath $$@) PICTURE_LEFS="$(call macro_lefs,$(BANK_MACROS)) $(BUILD)/emap_bank_eco/emap_bank.lef" \
	$(VIEWER_CMD) flow/lib/picture.tcl > $(TOP5_BUILD)/picture_$(1).log 2>&1 || { tail -20 $(TOP5_BUILD)/picture_$(1).log; exit 1; }
endef

$(eval $(call top5_picture,placed,$(TOP5_BUILD)/place.def))
$(eval $(call top5_picture,routed,$(TOP5_BUILD)/final.def))

top5_views := $(addprefix $(TOP5_BUILD)/,final.gds emap_top.lef $(foreach corner,$(BANK_CORNERS),emap_top_$(corner).lib) \
	emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc)

.PHONY: place-top-rev5 final-top-rev5 top-rev5 equivalence-top-rev5
place-top-rev5: $(TOP5_BUILD)/place.odb
final-top-rev5: $(TOP5_BUILD)/final.odb
top-rev5: eco-bank $(top5_views) doc/images/$(TOP5)_placed.png doc/images/$(TOP5)_routed.png

# EQUIVALENCE OF REVISION 5
# The routed netlist of the new top against the patched RTL, in functional mode, with the bank a black box.
equivalence-top-rev5: $(TOP5_BUILD)/emap_top.v
	EQUIV_TOP=emap_top EQUIV_DIR=$(EQUIV_BUILD)/$(TOP5) EQUIV_NETLIST=$< EQUIV_FILES="$(ECO_TOP_RTL)" \
	EQUIV_LIBS="$(STD_LIB) $(call macro_libs,$(TOP_MACROS))" EQUIV_BLACKBOXES=emap_bank \
	EQUIV_CLOCKS="clk pclk tck" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out EQUIV_SCAN_PINS=emap_bank/scan_in \
	EQUIV_HINTS=$(BUILD)/synth/emap_top_eco/stages EQUIV_BUDGET=900 THREADS=$(THREADS) \
	$(EQUIV_CMD)

# HAND-OFF CHECKS OF REVISION 5
# The checks read one folder with a subfolder for each level, so the ECO'd bank and the new top are linked there under
# the level names, with the bank's chain report of release 1.2.
TOP5_VIEWS := $(BUILD)/views_rev5

.PHONY: handoff-views-rev5 handoff-checks-rev5
handoff-views-rev5: eco-bank $(top5_views)
	rm -rf $(TOP5_VIEWS)
	mkdir -p $(TOP5_VIEWS)/emap_bank $(TOP5_VIEWS)/emap_top
	ln -s $(abspath $(BUILD)/emap_bank_eco)/* $(TOP5_VIEWS)/emap_bank/
	ln -s $(abspath $(BUILD)/emap_bank/scan_chains.json) $(TOP5_VIEWS)/emap_bank/
	ln -s $(abspath $(TOP5_BUILD))/* $(TOP5_VIEWS)/emap_top/

handoff-checks-rev5: handoff-views-rev5
	$(MAKE) --no-print-directory handoff-checks HANDOFF_VIEWS=$(TOP5_VIEWS) HANDOFF_BUILD=$(BUILD)/handoff_rev5

# FULL DECK OF THE NEW TOP
# The top's DRC with the kit's extra rules, which sign-off leaves out for time (45 minutes at 4 jobs).
.PHONY: drc-full-top-rev5
drc-full-top-rev5: $(TOP5_BUILD)/final.gds $(BUILD)/signoff/emap_bank_eco/report.json
	signoff run signoff/emap_top_rev5_full_deck.toml -j 4 --only drc --out $(BUILD)/signoff_runs/top_rev5_full_deck
