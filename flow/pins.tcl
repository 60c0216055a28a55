source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [[ord::get_db_block] getBTerms] {
      set name [$port getName]
      if {[string match $pattern $name] && $name ni $names && [$port getSigType] ni {POWER GROUND}} {
        lappend matched $name
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# side pins sit on the die edge, snapped to the nearest free track
proc edge_pin {port side height} {
  set x [expr {$side eq "left" ? 0.0 : $::die_width}]
  place_pin -pin_name $port -layer $::edge_layer -location [list $x $height] -force_to_die_boundary
}

if {$design eq "pob_port"} {
  # both edges in bus order, south to north, spread over the core height
  set edge_layer $pin_layer
  set placed {}
  foreach side {left right} patterns [list $outer_pins $inner_buses] {
    set ports [ports_matching $patterns]
    set step [expr {($die_height - 2 * $core_margin) / [llength $ports]}]
    set height [expr {$core_margin + $step / 2}]
    foreach port $ports {
      edge_pin $port $side $height
      set height [expr {$height + $step}]
    }
    lappend placed {*}$ports
  }
} else {
  source flow/top_plan.tcl
  set edge_layer $edge_pin_layer

  # device, clock, reset and scan ports of each partition straight across
  # from the partition pin that they connect to
  set placed {}
  foreach name [concat $west_partitions $east_partitions] {
    regexp {(\d+)$} $name -> n
    lassign [dict get $plan $name] x y orient
    set inst [$block findInst $name]
    set side [expr {$orient eq "R0" ? "left" : "right"}]
    set ports [ports_matching [list dev${n}_* port${n}_clk port${n}_rst_n]]
    for {set bit [expr {4 * $n + 4}]} {$bit < 4 * $n + 8} {incr bit} {
      lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    foreach port $ports {
      set height [expr {$y + $partition_height / 2}]
      foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
          set box [[$iterm getMTerm] getBBox]
          set height [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
      }
      edge_pin $port $side $height
    }
    lappend placed {*}$ports
  }

  # link ports over the spine, each direction between its memory column and
  # the centre, so that the link registers stand between their pins and
  # their column; the rest by wire length along their edges
  set centre [expr {($core_lx + $core_ux) / 2.0}]
  set spans [dict create transmit [list $transmit_x $centre] receive [list $centre [expr {$receive_x + $memory_width}]]]
  set grouped {}
  foreach {patterns column} $link_pin_groups {
    lassign [dict get $spans $column] from to
    set_io_pin_constraint -region top:[format %.3f $from]-[format %.3f $to] -pin_names [ports_matching $patterns]
    lappend grouped {*}[ports_matching $patterns]
  }
  foreach port $north_centre_pins {
    place_pin -pin_name $port -layer $north_pin_layer -location [list $centre $die_height] -force_to_die_boundary
    lappend grouped $port
  }
  set others [lmap port [ports_matching $north_pins] {expr {$port in $grouped ? [continue] : $port}}]
  set_io_pin_constraint -region top:* -pin_names $others
  set_io_pin_constraint -region bottom:* -pin_names [ports_matching $south_pins]
  lappend placed {*}[ports_matching $north_pins] {*}[ports_matching $south_pins]
}

set unplaced {}
foreach port [ports_matching *] {
  if {$port ni $placed} {
    lappend unplaced $port
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no edge for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}

if {$design eq "pob_top"} {
  place_pins -hor_layers $edge_pin_layer -ver_layers $north_pin_layer -corner_avoidance $core_margin \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

write_db $::env(OUTPUT_DB)
