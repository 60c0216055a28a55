set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "pob_top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef build/pob_port/pob_port.lef
}
read_def $::env(DEF)

# cells and macros with the supply straps, signal pins and routing left out
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
set die [[ord::get_db_block] getDieArea]
set width [expr {$level eq "pob_top" ? 600 : 400}]
save_image -width $width $::env(PICTURE)
