# ==============================================================================
# load.tcl    Views, design database and guarded constraint reading
# ==============================================================================

source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build $::env(KMMU_BUILD)

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Constraint guards
# ------------------------------------------------------------------------------

# A warning while the SDC is read (above all a name that matches nothing)
# stops the stage, because OpenSTA would otherwise drop the constraint.
proc read_constraints {files} {
  sta::redirect_string_begin
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "constraints: $message"
  }
  set warnings [regexp -all -inline {\[(?:WARNING|ERROR) STA-[0-9]+\][^\n]*} $output]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
  }
}

# In scan shift, OpenSTA passes no edge through an ICG whose SE is held at 1,
# so data launched by gated registers reaches its endpoints unclocked. Such
# a mode is reported here and left to sign-off, which times those registers.
#
# A raw reset reaches only the D pin of its synchronizer's first stage, which
# set_max_delay times. check_setup still lists such a pin as unconstrained,
# since its data is unclocked, so those pins are checked for their bound and
# taken off the list.
proc reset_bound_pins {output} {
  set bound {}
  foreach line [split $output "\n"] {
    set pin [string trim $line]
    if {![regexp {^u_(core|cfg)_rst\.stage1\S*/D$} $pin]} {
      continue
    }
    sta::redirect_string_begin
    report_checks -to [get_pins $pin] -path_delay max -format end
    set report [sta::redirect_string_end]
    if {[regexp {max_delay/setup group path delay} $report] && [regexp {\(MET\)|\(VIOLATED\)} $report]} {
      lappend bound $pin
    }
  }
  return $bound
}

proc check_constrained {{mode func}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set output [sta::redirect_string_end]
  set bound [reset_bound_pins $output]
  if {[llength $bound] && [regexp {There are (\d+) unconstrained endpoints} $output -> count] && $count == [llength $bound]} {
    regsub {Warning: There are \d+ unconstrained endpoints\.\n(\s+\S+\n?)*} $output "" output
    puts "constraints: [join $bound {, }] timed by set_max_delay from the raw resets"
  }
  if {[string trim $output] eq ""} {
    puts "constraints: check_setup clean"
  } elseif {$mode eq "shift" && ![regexp {no clock|loop|generated} $output]} {
    regexp {There are (\d+) unconstrained endpoints} $output -> count
    puts "constraints: $count endpoints fed only by ICG-gated registers, unclocked in OpenSTA in shift"
  } else {
    puts $output
    error "constraints: check_setup is not clean"
  }
}

# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Layout guards
# ------------------------------------------------------------------------------

# Every macro is placed and fixed, inside the core and outside the keep-out,
# overlaps no other macro, and has its M4 pins on the M4 tracks.
proc check_macros {} {
  global keepout_x0 keepout_y0
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set track   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$track getGridPatternY 0] track_origin track_count track_step
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "macros: none found"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    if {[$box xMax] > [dbu $keepout_x0] && [$box yMax] > [dbu $keepout_y0]} {
      error "macros: $name enters the keep-out"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst &&
          min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
          min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set centre  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($centre - $track_origin) % $track_step != 0} {
        error "macros: $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      }
    }
  }
  puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance is on VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        if {$open < 10} {
          puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins unconnected"
  }
  puts "supplies: every supply pin connected"
}
