source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flop becomes its scan twin; shift input looped to the flop's own
# output until the chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.+?)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base vt] || ![dict exists $scan_map $base]} {
    continue
  }
  if {[string match $reset_sync_pattern $name]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_shift]
  }
  if {[info exists scan_flop_flavors]} {
    foreach {pattern flavor} $scan_flop_flavors {
      if {[string match $pattern $name]} {
        set vt ASAP7_75t_$flavor
        break
      }
    }
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_map $base]_$vt] $name]

  # the new cell keeps the old one's region, or the link band loses its flops
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
