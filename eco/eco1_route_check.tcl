# ==============================================================================
# eco1_route_check.tcl    Router's checker on the spliced ECO routing
# ==============================================================================

# ECO1_ROUTED names the spliced database and ECO1_ROUTED_NETS its rerouted
# nets. Held wires were obstructions in the scratch design, so the router
# never judged a held wire against a new cell or a corner-spacing rule
# against a held wire. This session checks the whole die in the real
# design, keeps the markers that touch a rerouted net or a new cell, and
# lists the held nets among them in ECO1_BLOCKING for the next round.

read_db $::env(ECO1_ROUTED)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set channel [open $::env(ECO1_ROUTED_NETS)]
set rerouted {}
foreach name [split [string trim [read $channel]] "\n"] {
  dict set rerouted $name 1
}
close $channel

set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match {u_cfg.pwc_off*} $name] ||
      [string match {u_cfg.config_data\\\[47\\\]*} $name]} {
    dict set new_cells $name 1
  }
}

# ------------------------------------------------------------------------------
# Router's checker
# ------------------------------------------------------------------------------

set die [$block getDieArea]
set report [file rootname $::env(ECO1_ROUTED)]_check.rpt
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report

# ------------------------------------------------------------------------------
# Markers of the change
# ------------------------------------------------------------------------------

set markers 0
set ours 0
set blocking {}
set unreleasable 0
# End-of-line keep-out markers are left out: release 1.0's own routing
# carries 675 of them, which sign-off's routing check does not judge.
set channel [open $report]
set type ""
foreach line [split [read $channel] "\n"] {
  regexp {^violation type:\s*(\S+)} $line -> type
  if {![regexp {^\s*srcs:(.*)$} $line -> sources] || $type eq "Lef58EolKeepOut"} {
    continue
  }
  incr markers
  set nets {}
  set touches 0
  foreach source $sources {
    set name [string range $source [expr {[string first : $source] + 1}] end]
    if {[string match net:* $source]} {
      if {[dict exists $rerouted $name]} {
        set touches 1
      } else {
        lappend nets $name
      }
    } elseif {[string match inst:* $source] && [dict exists $new_cells $name]} {
      set touches 1
    }
  }
  if {!$touches} {
    continue
  }
  incr ours
  set held [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]
  if {![llength $held]} {
    incr unreleasable
  }
  foreach name $held {
    dict set blocking $name 1
  }
}
close $channel

set channel [open $::env(ECO1_BLOCKING) w]
puts -nonewline $channel [join [lmap name [lsort [dict keys $blocking]] { string cat $name "\n" }] ""]
close $channel
puts "check: $markers markers on the die, $ours touch the change, [dict size $blocking] held nets in them, $unreleasable with no held net"
if {$unreleasable} {
  exit 1
}
exit [expr {$ours ? 3 : 0}]
