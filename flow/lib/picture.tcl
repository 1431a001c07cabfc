set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef]
read_lef [file join $kit sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell.lef]
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
save_image -width 1000 $::env(PICTURE_OUT)
exit
