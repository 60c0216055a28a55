set files [lassign $argv folder build]

# the checkout that ran, marked where tracked files differ from its commit
set commit [exec git rev-parse --short=12 HEAD]
if {[exec git status --porcelain --untracked-files=no] ne ""} {
  append commit "+changes"
}

# each level's routed database stands for the build that made its files
# (a speed grade's levels, named by LEVELS, stand for the partition and the top)
set levels {pob_port pob_top}
if {[info exists ::env(LEVELS)]} {
  set levels $::env(LEVELS)
}
foreach design {pob_port pob_top} level $levels {
  set database($design) "$level/14_final.odb:[string range [lindex [exec sha256sum $build/$level/14_final.odb] 0] 0 15]"
}

# origin and note by file name, the first match counting
set entries {
  pob_port.gds pob_port "the partition with the kit's cell layouts"
  pob_top.gds pob_top "the top with the partition's GDS under each of its eight instances; fakeram_256x128 and fakeram_256x64 are empty cells, since the kit has no layout for the SRAMs"
  pob_port.lef pob_port "the partition's abstract, as the top's layout and sign-off read it; M1 to M6 blocked over the whole partition"
  pob_top.lef pob_top "the block's abstract; M1 to M7 blocked over the whole block, supply pins on M7"
  pob_port_*_shift_clocks.tcl pob_port "mean scan_clk arrival behind the partition's pin in shift mode, for the top's scan trunk"
  pob_port_*_clocks.tcl pob_port "mean register clock arrival behind each partition clock pin; pob_top.func.sdc reads it from build/pob_port"
  pob_port_*.lib pob_port "the partition's timing view in functional mode, as the top's layout and sign-off read it"
  pob_top_*.lib pob_top "the block's timing view in functional mode, with the partitions and SRAMs by their views; the SRAMs have a typical view only, so their arcs are estimates at every corner"
  *_physical.v level "final netlist with every cell and the supply connections"
  *.v level "final netlist without fillers, decaps and taps; tie cells kept"
  *.spef level "extracted with the kit's single RC model, so every corner carries the same parasitics"
  *.def level "placed and routed, with fillers"
  pob_top_g*.sdc checkout "as signed off; sets the speed grade's period and partition views, and reads pob_top.func.sdc or pob_top.shift.sdc"
  pob_port_g*.sdc checkout "as signed off; sets the speed grade's period and core-side pin budget, and reads pob_port.func.sdc or pob_port.shift.sdc"
  pob_top.*.sdc checkout "as signed off; reads the sign-off command's /opt/signoff/sdc.tcl and the partition views' pob_port_CORNER_clocks.tcl (build/pob_port unless a grade's file names another)"
  *.sdc checkout "as signed off; reads the sign-off command's /opt/signoff/sdc.tcl"
  *_scan_chains.tsv level "scan chains: input, output, length, lockup latches and inversion"
  *_scan_chains.order level "flops of each scan chain in shift order"
  clock_offsets.tsv pob_top "skew schedule: each scheduled sink's offset ahead of the mean register arrival at SS and FF, its tree net and the paths it serves"
  skew_schedule.rst checkout "skew schedule as documented"
  integration.rst checkout "integration notes"
}

puts "# hand-off of [exec realpath $build], made [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts "# build: the routed database that the file was made from, with the start of its SHA-256"
puts [join {file bytes sha256 commit build note} \t]
foreach name [lsort $files] {
  set found 0
  foreach {pattern origin note} $entries {
    if {[string match $pattern $name]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "handoff manifest: no entry for $name"
  }
  if {$origin eq "level"} {
    set origin [expr {[string match pob_port* $name] ? "pob_port" : "pob_top"}]
  }
  set made [expr {$origin eq "checkout" ? "checkout" : $database($origin)}]
  set path $folder/$name
  set checksum [lindex [exec sha256sum $path] 0]
  puts [join [list $name [file size $path] $checksum $commit $made $note] \t]
}
