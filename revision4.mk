# LAYOUT OF REVISION 4
# The top is laid out anew from the synthesized netlist of the patched RTL, with the flow of release 1.2, around the
# ECO'd bank of release 1.3, whose views the top reads from $(ECO_VIEWS). The bank's chains are release 1.2's,
# because its ECO added no flop.
TOP4 := emap_top_rev4
TOP4_BUILD := $(BUILD)/$(TOP4)
TOP4_NETLIST := $(BUILD)/synth/emap_top_eco/emap_top.v
TOP4_BLOCK_VIEWS := $(ECO_TOP_BLOCK_VIEWS) $(ECO_VIEWS)/emap_bank/scan_chains.json
# The ECO stage sizes up tree buffers until no port register trails the mean arrival by more than this (ns), under
# the sign-off bound of 0.5 ns.
TOP4_PORT_SKEW_TARGET := 0.4

$(ECO_VIEWS)/emap_bank/scan_chains.json: $(BUILD)/emap_bank/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# $(1) stage, $(2) database of the stage before, $(3) further inputs
define top4_stage
$(TOP4_BUILD)/$(1).sum: FORCE | $(2) $(3)
	$$(call stamp,$(2) $(3) $(FLOW_LIB) flow/emap_top/setup.tcl $(firstword $(wildcard flow/emap_top/$(1).tcl flow/lib/$(1).tcl)) \
	    $$(emap_top_SDC) $$(emap_top_SDC_SOURCES) tools/tools.mk $(wildcard $(PNR_HOOKS)/session.tcl $(PNR_HOOKS)/$(1).tcl),$(1) $(TOP4_PORT_SKEW_TARGET))

$(TOP4_BUILD)/$(1).odb: $(TOP4_BUILD)/$(1).sum
	FLOW_TOP=emap_top FLOW_STAGE=$(1) FLOW_BUILD=$(TOP4_BUILD) FLOW_REPORTS=$(TOP4_BUILD)/reports \
	FLOW_NETLIST=$(TOP4_NETLIST) FLOW_SDC=$$(emap_top_SDC) FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ \
	FLOW_DEF=$(if $(filter place final,$(1)),$(TOP4_BUILD)/$(1).def) FLOW_BLOCK_VIEWS=$(ECO_VIEWS) FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_PORT_SKEW_TARGET=$(TOP4_PORT_SKEW_TARGET) $(PNR_CMD) -log $(TOP4_BUILD)/$(1).log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { rm -f $$@; tail -40 $(TOP4_BUILD)/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|place|clock|groute|droute|eco|final):' $(TOP4_BUILD)/$(1).log || true
endef

$(eval $(call top4_stage,floorplan,,$(TOP4_NETLIST) $(TOP4_BLOCK_VIEWS)))
$(eval $(call top4_stage,pdn,$(TOP4_BUILD)/floorplan.odb,))
$(eval $(call top4_stage,place,$(TOP4_BUILD)/pdn.odb,flow/pins/emap_top.csv))
$(eval $(call top4_stage,clock,$(TOP4_BUILD)/place.odb,))
$(eval $(call top4_stage,groute,$(TOP4_BUILD)/clock.odb,))
$(eval $(call top4_stage,droute,$(TOP4_BUILD)/groute.odb,))
$(eval $(call top4_stage,eco,$(TOP4_BUILD)/droute.odb,))
$(eval $(call top4_stage,final,$(TOP4_BUILD)/eco.odb,))

# ABSTRACT OF REVISION 4
$(TOP4_BUILD)/abstract.sum: FORCE | $(TOP4_BUILD)/final.odb
	$(call stamp,$(TOP4_BUILD)/final.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/emap_top/setup.tcl $(emap_top_SDC) \
	    $(emap_top_SDC_SOURCES) $(wildcard $(PNR_HOOKS)/session.tcl),abstract $(BANK_CORNERS))

$(TOP4_BUILD)/emap_top.lef: $(TOP4_BUILD)/abstract.sum
	for corner in $(BANK_CORNERS); do \
	FLOW_TOP=emap_top FLOW_STAGE=abstract FLOW_CORNERS=$$corner FLOW_BUILD=$(TOP4_BUILD) \
	FLOW_REPORTS=$(TOP4_BUILD)/reports FLOW_SDC=$(emap_top_SDC) FLOW_INPUT=$(TOP4_BUILD)/final.odb \
	FLOW_NO_DRIVING_CELL=1 FLOW_BLOCK_VIEWS=$(ECO_VIEWS) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(TOP4_BUILD)/abstract_$$corner.log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { tail -40 $(TOP4_BUILD)/abstract_$$corner.log; exit 1; }; done

$(foreach corner,$(BANK_CORNERS),$(TOP4_BUILD)/emap_top_$(corner).lib): $(TOP4_BUILD)/emap_top.lef
	@test -f $@

# VIEWS, GDS AND PICTURES
$(addprefix $(TOP4_BUILD)/,place.def final.def emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc \
	    scan_chains.json): $(TOP4_BUILD)/final.odb
	@test -f $@

$(TOP4_BUILD)/final.gds: $(TOP4_BUILD)/final.def $(BUILD)/emap_bank_eco/final.gds $(BUILD)/emap_bank_eco/emap_bank.lef \
	    flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEFS) $(call macro_lefs,$(TOP_MACROS)) \
	    $(BUILD)/emap_bank_eco/emap_bank.lef --gds $(STD_GDS) $(call macro_gds,$(TOP_MACROS)) $(BUILD)/emap_bank_eco/final.gds \
	    --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

# $(1) picture, $(2) DEF
define top4_picture
doc/images/$(TOP4)_$(1).png: $(2) $(BUILD)/emap_bank_eco/emap_bank.lef flow/lib/picture.tcl
	@mkdir -p $$(@D)
	PICTURE_DEF=$(2) PICTURE_OUT=$$(abspath $$@) PICTURE_LEFS="$(call macro_lefs,$(BANK_MACROS)) $(BUILD)/emap_bank_eco/emap_bank.lef" \
	$(VIEWER_CMD) flow/lib/picture.tcl > $(TOP4_BUILD)/picture_$(1).log 2>&1 || { tail -20 $(TOP4_BUILD)/picture_$(1).log; exit 1; }
endef

$(eval $(call top4_picture,placed,$(TOP4_BUILD)/place.def))
$(eval $(call top4_picture,routed,$(TOP4_BUILD)/final.def))

top4_views := $(addprefix $(TOP4_BUILD)/,final.gds emap_top.lef $(foreach corner,$(BANK_CORNERS),emap_top_$(corner).lib) \
	emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc)

.PHONY: place-top-rev4 final-top-rev4 top-rev4 equivalence-top-rev4
place-top-rev4: $(TOP4_BUILD)/place.odb
final-top-rev4: $(TOP4_BUILD)/final.odb
top-rev4: eco-bank $(top4_views) doc/images/$(TOP4)_placed.png doc/images/$(TOP4)_routed.png

# EQUIVALENCE OF REVISION 4
# The routed netlist of the new top against the patched RTL, in functional mode, with the bank a black box.
equivalence-top-rev4: $(TOP4_BUILD)/emap_top.v
	EQUIV_TOP=emap_top EQUIV_DIR=$(EQUIV_BUILD)/$(TOP4) EQUIV_NETLIST=$< EQUIV_FILES="$(ECO_TOP_RTL)" \
	EQUIV_LIBS="$(STD_LIB) $(call macro_libs,$(TOP_MACROS))" EQUIV_BLACKBOXES=emap_bank \
	EQUIV_CLOCKS="clk pclk tck" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out EQUIV_SCAN_PINS=emap_bank/scan_in \
	EQUIV_HINTS=$(BUILD)/synth/emap_top_eco/stages EQUIV_BUDGET=900 THREADS=$(THREADS) \
	$(EQUIV_CMD)

# HAND-OFF CHECKS OF REVISION 4
# The checks read one folder with a subfolder for each level, so the ECO'd bank and the new top are linked there under
# the level names, with the bank's chain report of release 1.2.
TOP4_VIEWS := $(BUILD)/views_rev4

.PHONY: handoff-views-rev4 handoff-checks-rev4
handoff-views-rev4: eco-bank $(top4_views)
	rm -rf $(TOP4_VIEWS)
	mkdir -p $(TOP4_VIEWS)/emap_bank $(TOP4_VIEWS)/emap_top
	ln -s $(abspath $(BUILD)/emap_bank_eco)/* $(TOP4_VIEWS)/emap_bank/
	ln -s $(abspath $(BUILD)/emap_bank/scan_chains.json) $(TOP4_VIEWS)/emap_bank/
	ln -s $(abspath $(TOP4_BUILD))/* $(TOP4_VIEWS)/emap_top/

handoff-checks-rev4: handoff-views-rev4
	$(MAKE) --no-print-directory handoff-checks HANDOFF_VIEWS=$(TOP4_VIEWS) HANDOFF_BUILD=$(BUILD)/handoff_rev4

# FULL DECK OF THE NEW TOP
# The top's DRC with the kit's extra rules, which sign-off leaves out for time (45 minutes at 4 jobs).
.PHONY: drc-full-top-rev4
drc-full-top-rev4: $(TOP4_BUILD)/final.gds $(BUILD)/signoff/emap_bank_eco/report.json
	signoff run signoff/emap_top_rev4_full_deck.toml -j 4 --only drc --out $(BUILD)/signoff_runs/top_rev4_full_deck
