# cells of the top by kind and region, shared by the H-tree neighbour and hold-area reports

proc plain {name} {
  string map {\\ {}} $name
}

proc area {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Hold repair names its buffers hold<N>; inside a module that synthesis kept apart the name
# carries the module's path (g_port\[4\].u_port_stage.u_ready_select/hold52789)
proc hold_cell {inst} {
  expr {[string match hold* [lindex [split [$inst getName] /] end]] || [string match HB* [[$inst getMaster] getName]]}
}

# registers, clock gates, latches and blocks end a cone
proc boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}
}

proc cone {iterms direction} {
  set found {}
  set queue $iterms
  while {[llength $queue]} {
    set queue [lassign $queue iterm]
    if {$direction eq "forward"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set next {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend next [$load getInst]
        }
      }
    } else {
      set source [driver $iterm]
      if {$source eq ""} continue
      set next [list [$source getInst]]
    }
    foreach inst $next {
      if {[boundary $inst] || [dict exists $found $inst]} continue
      dict set found $inst 1
      foreach other [$inst getITerms] {
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue $other
        }
      }
    }
  }
  dict keys $found
}

# spine and south margin from the slices' outlines
proc slice_rows {block} {
  global north_bottom south_top south_bottom
  set north_bottom 1e9
  set south_top -1e9
  set south_bottom 1e9
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]
  set rows {north 0 south 0}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mre_slice"} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 > $middle} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
      dict incr rows north
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
      set south_bottom [expr {min($south_bottom, [$box yMin])}]
      dict incr rows south
    }
  }
  if {[dict get $rows north] != 4 || [dict get $rows south] != 4} {
    error "slice rows of [dict get $rows north] and [dict get $rows south] slices, not four each"
  }
}

proc region {inst} {
  global north_bottom south_top south_bottom
  lassign [$inst getLocation] x y
  set y [expr {$y + [[$inst getMaster] getHeight] / 2.0}]
  expr {$y > $south_top && $y < $north_bottom ? "spine" : $y < $south_bottom ? "margin" : "other"}
}

# The netlist is flat, so only the crossbar's registers and gates keep their module's name.
# Its logic is the rest of the fan-in of those cells (scan and clock pins aside) and of the
# enqueue outputs, each cell counted once, with the module that reaches it first. Returns
# each cell's module.
proc crossbar_owner {block modules outputs_module} {
  set owner {}
  set starts {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    foreach {module pattern} $modules {
      if {[regexp $pattern $name]} {
        dict set owner $inst $module
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            dict lappend starts $module $iterm
          }
        }
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^enq\d+_(valid|data)} [plain [$bterm getName]]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend starts $outputs_module $iterm
          set inst [$iterm getInst]
          if {![dict exists $owner $inst] && ![boundary $inst]} {
            dict set owner $inst $outputs_module
          }
        }
      }
    }
  }
  foreach {module pattern} $modules {
    if {![dict exists $starts $module]} {
      error "no cell of the crossbar's $module found"
    }
    foreach inst [cone [dict get $starts $module] backward] {
      if {![dict exists $owner $inst]} {
        dict set owner $inst $module
      }
    }
  }
  return $owner
}
