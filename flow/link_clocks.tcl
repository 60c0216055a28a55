# link registers: a branch of their own from the core tree, early by
# link_clock_offset; a gated register moves with its clock gate, and a gate
# that also clocks other registers keeps its place on the tree
proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
      return $other
    }
  }
  return NULL
}

proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]]} {
          lappend next [[$sink findITerm Y] getNet]
        } else {
          lappend found [$sink getName]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc is_link_register {name} {
  foreach pattern $::link_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc centre_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc chunks {items size} {
  set groups {}
  set count [expr {int(ceil(double([llength $items]) / $size))}]
  set step [expr {double([llength $items]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lappend groups [lrange $items [expr {round($k * $step)}] [expr {round(($k + 1) * $step) - 1}]]
  }
  return $groups
}

# each group of link registers on a branch of its own: leaves of up to
# link_cluster_size pins along the band, a middle level of up to as many
# leaves, and a root at their centre
foreach {tag link_patterns link_clock_offset link_corner} $link_register_groups {
  set link_scene [lindex $modes 0]_$link_corner
  # the group's figure is its least routed offset; the branch is balanced on
  # estimated wires, which the routed tree turns earlier
  set link_estimate_offset [expr {$link_clock_offset - ([info exists link_routed_gain] ? $link_routed_gain : 0)}]
  # the pin that joins each link register to the tree: its own clock pin, or
  # the clock pin of the gate in front of it
  set link_sinks {}
  set link_registers 0
  foreach inst [$block getInsts] {
    if {![is_link_register [$inst getName]] || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr link_registers
    set sink [$inst findITerm CLK]
    set driver [clock_driver $sink]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [clock_driver [[$driver getInst] findITerm A]]
    }
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      set shared 0
      foreach name [gate_registers $gate] {
        if {![is_link_register $name]} {
          set shared 1
        }
      }
      if {$shared} {
        continue
      }
      set sink [$gate findITerm CLK]
    }
    if {$sink ni $link_sinks} {
      lappend link_sinks $sink
    }
  }
  puts "link clocks: $tag, $link_registers registers, [llength $link_sinks] pins to the branch"
  set link_pins [lmap inst [$block getInsts] {expr {[is_link_register [$inst getName]] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] ? "[$inst getName]/CLK" : [continue]}}]
  set link_mean_before [register_mean $link_pins $memory_clock [lindex $modes 0]_$corner]
  set sink_mean_before [register_mean [lmap sink $link_sinks {expr {"[[$sink getInst] getName]/[[$sink getMTerm] getName]"}}] $memory_clock [lindex $modes 0]_$corner]

  # a clock gate moves beside the root buffer of its own tree, which its
  # single-finger output drives, and the branch's leaf drives the longer wire
  foreach sink $link_sinks {
    set gate [$sink getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        $gate setLocation {*}[[$load getInst] getLocation]
        break
      }
    }
  }

  # sinks off the tree, and tree buffers left without loads removed
  foreach sink $link_sinks {
    set net [$sink getNet]
    $sink disconnect
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]] || ![string match clkbuf* [$buffer getName]]} {
        break
      }
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $input
    }
  }

  set ordered [lsort -real -index 1 [lmap sink $link_sinks {list $sink [lindex [iterm_centre $sink] 0]}]]
  set ordered [lmap entry $ordered {lindex $entry 0}]
  set link_root_net [odb::dbNet_create $block link_clock_${tag}_root_net]
  $link_root_net setSigType CLOCK
  set leaf_groups [chunks $ordered $link_cluster_size]
  set middle_groups [chunks [lsearch -all -inline -not [lmap group $leaf_groups {list $group}] {}] $link_middle_size]
  set leaf_index 0
  set middle_index 0
  foreach middle $middle_groups {
    incr middle_index
    set members [concat {*}[concat {*}$middle]]
    set middle_net [trunk_buffer link_clock_${tag}_middle_$middle_index {*}[centre_of $members] $link_root_net]
    foreach group $middle {
      set group [lindex $group 0]
      incr leaf_index
      set leaf_net [trunk_buffer link_clock_${tag}_leaf_$leaf_index {*}[centre_of $group] $middle_net]
      foreach sink $group {
        $sink connect $leaf_net
      }
    }
  }

  # the root on the tree buffer whose arrival, with the wire to the root priced
  # per micron, comes nearest to the target less the branch's own delay and
  # the delay behind the sinks (a gate and its own tree)
  set link_centre [centre_of $link_sinks]
  # the tap is chosen at the main corner, the chain at the group's own
  set mean [mean_clock_arrival $memory_clock [lindex $modes 0]_$corner]
  set target [expr {$mean - $link_estimate_offset * [mean_clock_arrival $memory_clock [lindex $modes 0]_$corner] / [mean_clock_arrival $memory_clock $link_scene]}]
  set behind [expr {$link_mean_before - $sink_mean_before}]
  set best {}
  foreach buffer [tree_buffers [[[lindex $clock_mux 0] findITerm Y] getNet]] {
    if {[string match link_* [$buffer getName]] || [catch {clock_arrival [$buffer getName]/Y $memory_clock} arrival]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs([micron $x] - [lindex $link_centre 0]) + abs([micron $y] - [lindex $link_centre 1])}]
    set reach [expr {$arrival + $memory_wire_price * $distance + $link_branch_delay + $behind}]
    if {$distance <= $link_tap_reach && $reach <= $target - $link_tap_margin && ($best eq "" || $reach > [lindex $best 0])} {
      set best [list $reach [[$buffer findITerm Y] getNet] $distance]
    }
  }
  if {$best eq ""} {
    error [format "link clocks: no tree buffer within %d um of (%.1f, %.1f) reaches the link registers before %.1f ps" $link_tap_reach {*}$link_centre $target]
  }
  lassign $best reach tap distance
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] link_clock_${tag}_root]
  $root setLocation [expr {round([lindex $link_centre 0] * $dbu)}] [expr {round([lindex $link_centre 1] * $dbu)}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $tap
  [$root findITerm Y] connect $link_root_net
  puts [format "link clocks: %s root on %s, %.0f um away, about %.1f ps against a target of %.1f ps" $tag [$tap getName] $distance $reach $target]

  # a chain at the root brings the branch's mean to the target
  detailed_placement
  estimate_parasitics -placement
  set link_target [expr {[mean_clock_arrival $memory_clock $link_scene] - $link_estimate_offset}]
  set link_gap "expr {$link_target - \[register_mean {$link_pins} $memory_clock $link_scene\]}"
  balance_chain link_chain_$tag $link_root_net $link_centre $link_gap
  # an early group joins the skew schedule, register by register
  if {$link_clock_offset > 0} {
    foreach pin $link_pins {
      lappend scheduled_sinks $pin link_clock_${tag}_root_net $link_clock_serves($tag)
    }
  }
  foreach scene [list [lindex $modes 0]_$corner $link_scene] {
    set link_mean [register_mean $link_pins $memory_clock $scene]
    set mean [mean_clock_arrival $memory_clock $scene]
    puts [format "link clocks: %s, %d registers at a mean of %.1f ps in %s, %.1f ps before the mean register arrival of %.1f ps" \
      $tag [llength $link_pins] $link_mean $scene [expr {$mean - $link_mean}] $mean]
  }
}
