set level $::env(LEVEL)
source flow/$level.tcl
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "pob_top"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $partition_build/$partition_cell.lef
}
read_def $::env(DEF)

# rails and their vias hidden, so that cells, macros and straps show
set hidden {}
foreach layer {M1 M2 V1 V2} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width [expr {$design eq "pob_top" ? 480 : 460}]
save_image -width $width {*}$hidden $::env(PICTURE)
