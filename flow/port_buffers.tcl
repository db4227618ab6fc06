# ==============================================================================
# port_buffers.tcl    Port buffers moved beside their pins
# ==============================================================================

# buffer_ports puts one buffer on each data port, and the placer then draws
# it towards its logic: in run 18, 184 of the 676 cells on a port net stood
# more than 20 um from the pin, up to 180 um. An input's wire is then driven
# by the top's cell, and an output's wire lies outside every arc that
# write_timing_model gives the top (reg_rdata[22]: 24.8 fF and 35.1 ps of
# wire, run 18). Each buffer that is the only cell on a data port's net is
# set down on the core's edge beside its pin; the caller legalises. The
# clock ports' tree buffers are left to the tree.

proc place_port_buffers {{limit_um 10}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$bterm getName] in {core_clk cfg_clk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst   [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set pin [$bterm getBBox]
    set px  [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py  [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x   [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y   [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= [dbu $limit_um]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "port buffers: $moved moved beside their pins"
  return $moved
}

# The chains are stitched after buffer_ports, so each scan output shares its
# chain's last flop with functional loads and has no buffer of its own. That
# flop can stand across the host bank from the pin (scan_out[5] read 328.5 ps
# of slew at SS over 185 um of wire in release 1.0). Each such port gets a
# buffer, which place_port_buffers then sets beside the pin, and repair
# buffers the wire up to it.
proc buffer_bare_outputs {master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added  0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} {
      continue
    }
    if {[llength [lsearch -all -glob $masters TIE*]]} {
      continue
    }
    set name     [string map {[ _ ] {}} [$bterm getName]]
    set buffer   [odb::dbInst_create $block $master port_buffer_$name]
    set port_net [odb::dbNet_create $block port_net_$name]
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    incr added
  }
  puts "port buffers: $added added on output ports that had none"
  return $added
}
