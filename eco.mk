# REVISED SOURCES
# Release 1.2's RTL, bench and model stay as they are. The revised design is their copy under $(ECO) with the patches
# of eco/ applied, in the order of their names. The patches hold revision 2 and, in the top's RTL and the bench,
# revisions 3 to 5.
ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES := rtl tb model

.PHONY: eco-sources

$(ECO)/sources.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f -name '*.sv' -o -type f -name '*.m' -o -type f -name Makefile)),eco sources)

$(ECO)/applied: $(ECO)/sources.sum
	rm -rf $(addprefix $(ECO)/,$(ECO_TREES))
	cp -r $(ECO_TREES) $(ECO)/
	for patch in $(ECO_PATCHES); do patch -s -p0 --no-backup-if-mismatch -d $(ECO) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO)/applied

# SYNTHESIS OF THE REVISED SOURCES
# The same script and settings as release 1.2, on the patched sources. The top reads the ECO'd bank's timing view.
ECO_BANK_RTL := $(patsubst %,$(ECO)/%,$(BANK_RTL))
ECO_TOP_RTL := $(patsubst %,$(ECO)/%,$(TOP_RTL))

# $(1) level, $(2) sources, $(3) macros, $(4) hardened blocks, $(5) their views
define eco_synthesis
$(BUILD)/synth/$(1)_eco/inputs.sum: FORCE | $(ECO)/applied $(5)
	$$(call stamp,$(2) $$($(1)_SDC) $$($(1)_SDC_SOURCES) $(SYNTH_SCRIPT) tools/tools.mk $(5),$(1) $(3) $(4))

$(BUILD)/synth/$(1)_eco/$(1).v: $(BUILD)/synth/$(1)_eco/inputs.sum
	@mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_SDC=$$($(1)_SDC) THREADS=$(THREADS) \
	SYNTH_FILES="$(2)" SYNTH_MACRO_LIBS="$(call macro_libs,$(3))" SYNTH_MACRO_LEFS="$(call macro_lefs,$(3))" \
	SYNTH_BLOCK_LIBS="$(5)" SYNTH_BLACKBOXES="$(4)" \
	$(SYNTH_CMD) > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }
	@tail -4 $$(@D)/results.txt
endef

$(eval $(call eco_synthesis,emap_bank,$(ECO_BANK_RTL),$(BANK_MACROS),,))
$(eval $(call eco_synthesis,emap_top,$(ECO_TOP_RTL),$(TOP_MACROS),emap_bank,$(BUILD)/emap_bank_eco/emap_bank_slow.lib))

synth-bank-eco: $(BUILD)/synth/emap_bank_eco/emap_bank.v
synth-top-eco: $(BUILD)/synth/emap_top_eco/emap_top.v
.PHONY: synth-bank-eco synth-top-eco

# NETLIST DIFFERENCE
# Release 1.2's routed netlist of each level against the synthesized netlist of revision 2. The solver proves the
# joins and every unchanged register and macro input; scan_en is held low, and what scan rewired is not compared.
ECO_SOLVER := z3 -in
ECO_LIBERTY_emap_bank := $(STD_LIB) $(call macro_libs,$(BANK_MACROS))
ECO_LIBERTY_emap_top := $(STD_LIB) $(call macro_libs,$(TOP_MACROS)) $(BUILD)/emap_bank_eco/emap_bank_slow.lib
ECO_INSERTED_emap_bank := 'scan_out*'
ECO_INSERTED_emap_top := 'scan_out*' '*/scan_in*'

# $(1) level
define eco_difference
$(BUILD)/$(1)_eco/edits.sum: FORCE | $(BUILD)/$(1)/$(1).v $(BUILD)/synth/$(1)_eco/$(1).v
	$$(call stamp,$(BUILD)/$(1)/$(1).v $(BUILD)/synth/$(1)_eco/$(1).v scripts/eco/netdiff.py $(ECO_LIBERTY_$(1)),difference)

$(BUILD)/$(1)_eco/edits.json: $(BUILD)/$(1)_eco/edits.sum
	python3 scripts/eco/netdiff.py --jobs $(THREADS) --solver "$(ECO_SOLVER)" --liberty $(ECO_LIBERTY_$(1)) \
	    --start $(BUILD)/$(1)/$(1).v --new $(BUILD)/synth/$(1)_eco/$(1).v --hold scan_en=0 \
	    --inserted $(ECO_INSERTED_$(1)) --edits $$@ --report $(BUILD)/$(1)_eco/difference.txt \
	    > $(BUILD)/$(1)_eco/difference.log 2>&1 || { tail -20 $(BUILD)/$(1)_eco/difference.log; exit 1; }
	@grep -E '^netdiff: [0-9]+ cells added' $(BUILD)/$(1)_eco/difference.log
endef

$(eval $(call eco_difference,emap_bank))
$(eval $(call eco_difference,emap_top))

# LAYOUT OF REVISION 2
# The edits of each level go into release 1.2's routed database, and the flow's final stage, views and GDS follow.
# The top reads the ECO'd bank's views from a folder of its own, laid out as the flow expects its block views.
# Release 1.6 keeps the bank's ECO. Its top is laid out anew (revision5.mk), so the top's ECO rules below are no part
# of make signoff or CI. They made release 1.3's top at commit 4fcfc7f, where eco/rtl.patch held revision 2 alone.
ECO_CORNERS := slow fast
# Timing repair sizes and buffers the new cells after routing, with every start cell held; 0 leaves it out.
ECO_REPAIR ?= 1
ECO_VIEWS := $(BUILD)/eco_views
ECO_BANK_VIEWS := $(addprefix $(BUILD)/emap_bank_eco/,emap_bank.lef $(foreach corner,$(BANK_CORNERS),emap_bank_$(corner).lib))
ECO_TOP_BLOCK_VIEWS := $(patsubst $(BUILD)/emap_bank_eco/%,$(ECO_VIEWS)/emap_bank/%,$(ECO_BANK_VIEWS))

$(ECO_VIEWS)/emap_bank/%: $(BUILD)/emap_bank_eco/%
	@mkdir -p $(@D)
	cp $< $@

# $(1) level, $(2) stage, $(3) database of the stage before, $(4) further inputs, $(5) block views
define eco_stage
$(BUILD)/$(1)_eco/$(2).sum: FORCE | $(3) $(4)
	$$(call stamp,$(3) $(4) $(FLOW_LIB) flow/$(1)/setup.tcl flow/lib/$(2).tcl $$($(1)_SDC) $$($(1)_SDC_SOURCES) tools/tools.mk \
	    $(wildcard $(PNR_HOOKS)/session.tcl $(PNR_HOOKS)/$(2).tcl),$(2) $(ECO_CORNERS) $(ECO_REPAIR))

$(BUILD)/$(1)_eco/$(2).odb: $(BUILD)/$(1)_eco/$(2).sum
	FLOW_TOP=$(1) FLOW_STAGE=$(2) FLOW_CORNERS="$(ECO_CORNERS)" FLOW_BUILD=$(BUILD)/$(1)_eco \
	FLOW_REPORTS=$(BUILD)/$(1)_eco/reports FLOW_SDC=$$($(1)_SDC) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ \
	FLOW_DEF=$(if $(filter final,$(2)),$(BUILD)/$(1)_eco/final.def) FLOW_EDITS=$(BUILD)/$(1)_eco/edits.json \
	FLOW_ECO_REPAIR=$(ECO_REPAIR) FLOW_BLOCK_VIEWS=$(5) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(BUILD)/$(1)_eco/$(2).log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { rm -f $$@; tail -40 $(BUILD)/$(1)_eco/$(2).log; exit 1; }
	@grep -E '^(function_eco|final):' $(BUILD)/$(1)_eco/$(2).log || true
endef

# The start is timed on the parasitics that release 1.2's final stage extracted.
$(eval $(call eco_stage,emap_bank,function_eco,$(BUILD)/emap_bank/final.odb,$(BUILD)/emap_bank_eco/edits.json \
	$(BUILD)/emap_bank/emap_bank_slow.spef $(BUILD)/emap_bank/emap_bank_fast.spef,$(BUILD)))
$(eval $(call eco_stage,emap_bank,final,$(BUILD)/emap_bank_eco/function_eco.odb,,$(BUILD)))
$(eval $(call eco_stage,emap_top,function_eco,$(BUILD)/emap_top/final.odb,$(BUILD)/emap_top_eco/edits.json \
	$(BUILD)/emap_top/emap_top_slow.spef $(BUILD)/emap_top/emap_top_fast.spef $(ECO_TOP_BLOCK_VIEWS),$(ECO_VIEWS)))
$(eval $(call eco_stage,emap_top,final,$(BUILD)/emap_top_eco/function_eco.odb,$(ECO_TOP_BLOCK_VIEWS),$(ECO_VIEWS)))

# ABSTRACTS OF REVISION 2
# $(1) level, $(2) further inputs, $(3) block views
define eco_abstract
$(BUILD)/$(1)_eco/abstract.sum: FORCE | $(BUILD)/$(1)_eco/final.odb $(2)
	$$(call stamp,$(BUILD)/$(1)_eco/final.odb $(2) flow/lib/abstract.tcl $(FLOW_LIB) flow/$(1)/setup.tcl $$($(1)_SDC) \
	    $$($(1)_SDC_SOURCES) $(wildcard $(PNR_HOOKS)/session.tcl),abstract $(BANK_CORNERS))

$(BUILD)/$(1)_eco/$(1).lef: $(BUILD)/$(1)_eco/abstract.sum
	for corner in $(BANK_CORNERS); do \
	FLOW_TOP=$(1) FLOW_STAGE=abstract FLOW_CORNERS=$$$$corner FLOW_BUILD=$(BUILD)/$(1)_eco \
	FLOW_REPORTS=$(BUILD)/$(1)_eco/reports FLOW_SDC=$$($(1)_SDC) FLOW_INPUT=$(BUILD)/$(1)_eco/final.odb \
	FLOW_NO_DRIVING_CELL=1 FLOW_BLOCK_VIEWS=$(3) FLOW_HOOKS=$(PNR_HOOKS) \
	$(PNR_CMD) -log $(BUILD)/$(1)_eco/abstract_$$$$corner.log flow/lib/stage.tcl > /dev/null 2>&1 \
	|| { tail -40 $(BUILD)/$(1)_eco/abstract_$$$$corner.log; exit 1; }; done

$(foreach corner,$(BANK_CORNERS),$(BUILD)/$(1)_eco/$(1)_$(corner).lib): $(BUILD)/$(1)_eco/$(1).lef
	@test -f $$@
endef

$(eval $(call eco_abstract,emap_bank,,$(BUILD)))
$(eval $(call eco_abstract,emap_top,$(ECO_TOP_BLOCK_VIEWS),$(ECO_VIEWS)))

# VIEWS WRITTEN BY THE FINAL STAGE
$(addprefix $(BUILD)/emap_bank_eco/,final.def emap_bank.v emap_bank_slow.spef emap_bank_fast.spef emap_bank.sdc): \
	    $(BUILD)/emap_bank_eco/final.odb
	@test -f $@
$(addprefix $(BUILD)/emap_top_eco/,final.def emap_top.v emap_top_slow.spef emap_top_fast.spef emap_top.sdc): \
	    $(BUILD)/emap_top_eco/final.odb
	@test -f $@

# GDS OF REVISION 2
$(BUILD)/emap_bank_eco/final.gds: $(BUILD)/emap_bank_eco/final.def flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEFS) $(call macro_lefs,$(BANK_MACROS)) \
	    --gds $(STD_GDS) $(call macro_gds,$(BANK_MACROS)) --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

$(BUILD)/emap_top_eco/final.gds: $(BUILD)/emap_top_eco/final.def $(BUILD)/emap_bank_eco/final.gds \
	    $(BUILD)/emap_bank_eco/emap_bank.lef flow/lib/gds.py
	$(GDS_PYTHON) flow/lib/gds.py --def $< --lef $(TECH_LEFS) $(call macro_lefs,$(TOP_MACROS)) \
	    $(BUILD)/emap_bank_eco/emap_bank.lef --gds $(STD_GDS) $(call macro_gds,$(TOP_MACROS)) $(BUILD)/emap_bank_eco/final.gds \
	    --out $@ > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

# ROUTED PICTURES OF REVISION 2
# $(1) level, $(2) block LEFs
define eco_picture
doc/images/$(1)_eco_routed.png: $(BUILD)/$(1)_eco/final.def $(2) flow/lib/picture.tcl
	@mkdir -p $$(@D)
	PICTURE_DEF=$$< PICTURE_OUT=$$(abspath $$@) PICTURE_LEFS="$(call macro_lefs,$(BANK_MACROS)) $(2)" \
	$(VIEWER_CMD) flow/lib/picture.tcl > $(BUILD)/$(1)_eco/picture_routed.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)_eco/picture_routed.log; exit 1; }
endef

$(eval $(call eco_picture,emap_bank,))
$(eval $(call eco_picture,emap_top,$(BUILD)/emap_bank_eco/emap_bank.lef))

# HAND-OFF VIEWS OF REVISION 2
eco_level_views = $(addprefix $(BUILD)/$(1)_eco/,final.gds $(1).lef $(foreach corner,$(BANK_CORNERS),$(1)_$(corner).lib) \
	$(1).v $(1)_slow.spef $(1)_fast.spef $(1).sdc)

.PHONY: eco-bank eco-top eco-handoff
eco-bank: $(call eco_level_views,emap_bank)
eco-top: $(call eco_level_views,emap_top)
eco-handoff: eco-bank eco-top doc/images/emap_bank_eco_routed.png doc/images/emap_top_eco_routed.png

# EQUIVALENCE OF REVISION 2
# The ECO'd netlist of each level against the patched RTL, in functional mode, as release 1.2's placed netlists are
# checked against theirs.
equivalence-bank-eco: $(BUILD)/emap_bank_eco/emap_bank.v
	EQUIV_TOP=emap_bank EQUIV_DIR=$(EQUIV_BUILD)/emap_bank_eco EQUIV_NETLIST=$< EQUIV_FILES="$(ECO_BANK_RTL)" \
	EQUIV_LIBS="$(STD_LIB) $(call macro_libs,$(BANK_MACROS))" EQUIV_CLOCKS=clk EQUIV_CONSTANTS="scan_en=0" \
	EQUIV_REMOVED_PORTS=scan_out EQUIV_HINTS=$(BUILD)/synth/emap_bank_eco/stages EQUIV_BUDGET=900 THREADS=$(THREADS) \
	$(EQUIV_CMD)

equivalence-top-eco: $(BUILD)/emap_top_eco/emap_top.v
	EQUIV_TOP=emap_top EQUIV_DIR=$(EQUIV_BUILD)/emap_top_eco EQUIV_NETLIST=$< EQUIV_FILES="$(ECO_TOP_RTL)" \
	EQUIV_LIBS="$(STD_LIB) $(call macro_libs,$(TOP_MACROS))" EQUIV_BLACKBOXES=emap_bank \
	EQUIV_CLOCKS="clk pclk tck" EQUIV_CONSTANTS="scan_en=0" EQUIV_REMOVED_PORTS=scan_out EQUIV_SCAN_PINS=emap_bank/scan_in \
	EQUIV_HINTS=$(BUILD)/synth/emap_top_eco/stages EQUIV_BUDGET=900 THREADS=$(THREADS) \
	$(EQUIV_CMD)

.PHONY: equivalence-bank-eco equivalence-top-eco
