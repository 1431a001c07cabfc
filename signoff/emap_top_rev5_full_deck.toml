include = "signoff/emap_top.limits.toml"
name = "emap_top"
design = "designs/emap_top_eco.json"

# The top of release 1.6 with the kit's whole deck, extra rules included, for a DRC run of its own. It names only
# what the decks read, so it is no sign-off configuration of the design.
[files]
synth = "build/synth/emap_top_eco/emap_top.v"
def = "build/emap_top_rev5/final.def"
gds = "build/emap_top_rev5/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "emap_bank"
lef = "build/emap_bank_eco/emap_bank.lef"
gds = "build/emap_bank_eco/final.gds"
lib = { slow = "build/emap_bank_eco/emap_bank_slow.lib", typical = "build/emap_bank_eco/emap_bank_typ.lib", fast = "build/emap_bank_eco/emap_bank_fast.lib" }
report = "build/signoff/emap_bank_eco/report.json"
