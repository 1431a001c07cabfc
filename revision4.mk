# LAYOUT OF REVISION 3
# The top is laid out anew from the synthesized netlist of the patched RTL, with the flow of release 1.2, around the
# ECO'd bank of release 1.3, whose views the top reads from $(ECO_VIEWS). The bank's chains are release 1.2's,
# because its ECO added no flop.
TOP3 := emap_top_rev3
TOP3_BUILD := $(BUILD)/$(TOP3)
TOP3_NETLIST := $(BUILD)/synth/emap_top_eco/emap_top.v
TOP3_BLOCK_VIEWS := $(ECO_TOP_BLOCK_VIEWS) $(ECO_VIEWS)/emap_bank/scan_chains.json
# The ECO stage sizes up tree buffers until no port register trails the mean arrival by more than this (ns), under
# the sign-off bound of 0.5 ns.
TOP3_PORT_SKEW_TARGET := 0.4

$(ECO_VIEWS)/emap_bank/scan_chains.json: $(BUILD)/emap_bank/scan_chains.json
	@mkdir -p $(@D)
	cp $< $@

# $(1) stage, $(2) database of the stage before, $(3) further inputs
define top3_stage
$(TOP3_BUILD)/$(1).sum: FORCE | $(2) $(3)
	$$(call stamp,$(2) $(3) $(FLOW_LIB) flow/emap_top/setup.tcl $(firstword $(wildcard flow/emap_top/$(1).tcl flow/lib/$(1).tcl)) \
	    $$(emap_top_SDC) $$(emap_top_SDC_SOURCES) tools/tools.mk $(wildcard $(PNR_HOOKS)/session.tcl $(PNR_HOOKS)/$(1).tcl),$(1) $(TOP3_PORT_SKEW_TARGET))

$(TOP3_BUILD)/$(1).odb: $(TOP3_BUILD)/$(1).sum
	FLOW_TOP=emap_top FLOW_STAGE=$(1) FLOW_BUILD=$(TOP3_BUILD) FLOW_REPORTS=$(TOP3_BUILD)/reports \
	FLOW_NETLIST=$(TOP3_NETLIST) FLOW_SDC=$$(emap_top_SDC) FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ \
	FLOW_DEF=$(if $(filter place final,$(1)),$(TOP3_BUILD)/$(1).def) FLOW_BLOCK_VIEWS=$(ECO_VIEWS) FLOW_HOOKS=$(PNR_HOOKS) \
	FLOW_PORT_SKEW_TARGET=$(TOP3_PORT_SKEW_TARGET) $(PNR_CMD) -log $(TOP3_BUILD)/$(1).log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { rm -f $$@; tail -40 $(TOP3_BUILD)/$(1).log; exit 1; }
	@grep -E '^(floorplan|scan|place|clock|groute|droute|eco|final):' $(TOP3_BUILD)/$(1).log || true
endef

$(eval $(call top3_stage,floorplan,,$(TOP3_NETLIST) $(TOP3_BLOCK_VIEWS)))
$(eval $(call top3_stage,pdn,$(TOP3_BUILD)/floorplan.odb,))
$(eval $(call top3_stage,place,$(TOP3_BUILD)/pdn.odb,flow/pins/emap_top.csv))
$(eval $(call top3_stage,clock,$(TOP3_BUILD)/place.odb,))
$(eval $(call top3_stage,groute,$(TOP3_BUILD)/clock.odb,))
$(eval $(call top3_stage,droute,$(TOP3_BUILD)/groute.odb,))
$(eval $(call top3_stage,eco,$(TOP3_BUILD)/droute.odb,))
$(eval $(call top3_stage,final,$(TOP3_BUILD)/eco.odb,))

# ABSTRACT OF REVISION 3
$(TOP3_BUILD)/abstract.sum: FORCE | $(TOP3_BUILD)/final.odb
	$(call stamp,$(TOP3_BUILD)/final.odb flow/lib/abstract.tcl $(FLOW_LIB) flow/emap_top/setup.tcl $(emap_top_SDC) \
	    $(emap_top_SDC_SOURCES) $(wildcard $(PNR_HOOKS)/session.tcl),abstract $(BANK_CORNERS))

$(TOP3_BUILD)/emap_top.lef: $(TOP3_BUILD)/abstract.sum
	for corner in $(BANK_CORNERS); do \
	FLOW_TOP=emap_top FLOW_STAGE=abstract FLOW_CORNERS=$$corner FLOW_BUILD=$(TOP3_BUILD) \
	FLOW_REPORTS=$(TOP3_BUILD)/reports FLOW_SDC=$(emap_top_SDC) FLOW_INPUT=$(TOP3_BUILD)/final.odb \
	FLOW_NO_DRIVING_CELL=1 FLOW_BLOCK_VIEWS=$(ECO_VIEWS) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(TOP3_BUILD)/abstract_$$corner.log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { tail -40 $(TOP3_BUILD)/abstract_$$corner.log; exit 1; }; done

$(foreach corner,$(BANK_CORNERS),$(TOP3_BUILD)/emap_top_$(corner).lib): $(TOP3_BUILD)/emap_top.lef
	@test -f $@

# VIEWS, GDS AND PICTURES
$(addprefix $(TOP3_BUILD)/,place.def final.def emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc \
	    scan_chains.json): $(TOP3_BUILD)/final.odb
	@test -f $@

$(TOP3_BUILD)/final.gds: $(TOP3_BUILD)/final.def $(BUILD)/emap_bank_eco/final.gds $(BUILD)/emap_bank_eco/emap_bank.lef \
	    flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEFS) $(call macro_lefs,$(TOP_MACROS)) \
	    $(BUILD)/emap_bank_eco/emap_bank.lef --gds $(STD_GDS) $(call macro_gds,$(TOP_MACROS)) $(BUILD)/emap_bank_eco/final.gds \
	    --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

# $(1) picture, $(2) DEF
define top3_picture
doc/images/$(TOP3)_$(1).png: $(2) $(BUILD)/emap_bank_eco/emap_bank.lef flow/lib/picture.tcl
	@mkdir -p $$(@D)
	PICTURE_DEF=$(2) PICTURE_OUT=$$(abspath $$@) PICTURE_LEFS="$(call macro_lefs,$(BANK_MACROS)) $(BUILD)/emap_bank_eco/emap_bank.lef" \
	$(VIEWER_CMD) flow/lib/picture.tcl > $(TOP3_BUILD)/picture_$(1).log 2>&1 || { tail -20 $(TOP3_BUILD)/picture_$(1).log; exit 1; }
endef

$(eval $(call top3_picture,placed,$(TOP3_BUILD)/place.def))
$(eval $(call top3_picture,routed,$(TOP3_BUILD)/final.def))

top3_views := $(addprefix $(TOP3_BUILD)/,final.gds emap_top.lef $(foreach corner,$(BANK_CORNERS),emap_top_$(corner).lib) \
	emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc)

.PHONY: place-top-rev3 final-top-rev3 top-rev3 equivalence-top-rev3
place-top-rev3: $(TOP3_BUILD)/place.odb
final-top-rev3: $(TOP3_BUILD)/final.odb
top-rev3: eco-bank $(top3_views) doc/images/$(TOP3)_placed.png doc/images/$(TOP3)_routed.png

# EQUIVALENCE OF REVISION 3
# The routed netlist of the new top against the patched RTL, in functional mode, with the bank a black box.
equivalence-top-rev3: $(TOP3_BUILD)/emap_top.v
	EQUIV_TOP=emap_top EQUIV_DIR=$(EQUIV_BUILD)/$(TOP3) EQUIV_NETLIST=$< EQUIV_FILES="$(ECO_TOP_RTL)" \
	EQUIV_LIBS="$(STD_LIB) $(call macro_libs,$(TOP_MACROS))" EQUIV_BLACKBOXES=emap_bank \
	EQUIV_CLOCKS="clk pclk tck" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out EQUIV_SCAN_PINS=emap_bank/scan_in \
	EQUIV_HINTS=$(BUILD)/synth/emap_top_eco/stages EQUIV_BUDGET=900 THREADS=$(THREADS) \
	$(EQUIV_CMD)

# HAND-OFF CHECKS OF REVISION 3
# The checks read one folder with a subfolder for each level, so the ECO'd bank and the new top are linked there under
# the level names, with the bank's chain report of release 1.2.
TOP3_VIEWS := $(BUILD)/views_rev3

.PHONY: handoff-views-rev3 handoff-checks-rev3
handoff-views-rev3: eco-bank $(top3_views)
	rm -rf $(TOP3_VIEWS)
	mkdir -p $(TOP3_VIEWS)/emap_bank $(TOP3_VIEWS)/emap_top
	ln -s $(abspath $(BUILD)/emap_bank_eco)/* $(TOP3_VIEWS)/emap_bank/
	ln -s $(abspath $(BUILD)/emap_bank/scan_chains.json) $(TOP3_VIEWS)/emap_bank/
	ln -s $(abspath $(TOP3_BUILD))/* $(TOP3_VIEWS)/emap_top/

handoff-checks-rev3: handoff-views-rev3
	$(MAKE) --no-print-directory handoff-checks HANDOFF_VIEWS=$(TOP3_VIEWS) HANDOFF_BUILD=$(BUILD)/handoff_rev3

# FULL DECK OF THE NEW TOP
# The top's DRC with the kit's extra rules, which sign-off leaves out for time (45 minutes at 4 jobs).
.PHONY: drc-full-top-rev3
drc-full-top-rev3: $(TOP3_BUILD)/final.gds $(BUILD)/signoff/emap_bank_eco/report.json
	signoff run signoff/emap_top_rev3_full_deck.toml -j 4 --only drc --out $(BUILD)/signoff_runs/top_rev3_full_deck
