# Each scan_out port gets a buffer of its own, whose output net is kept
# through every repair. Without it, the port sits on the last flop's
# functional net, and moving a chain's end after the tree puts a second driver
# on that net. The net is marked rather than the buffer, because the resizer
# stops when it cannot buffer ahead of a kept load.
proc scan_out_ports {} {
  return [lsearch -all -inline -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] scan_out*]
}

proc scan_out_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc isolate_scan_outputs {} {
  global platform_buffer
  set block [ord::get_db_block]
  lassign $platform_buffer cell input output
  set master [[ord::get_db] findMaster $cell]
  foreach name [scan_out_ports] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "flow: $name is not connected"
    }
    if {[scan_out_buffer $bterm] ne ""} continue
    regexp {\[(\d+)\]} $name -> index
    if {[$net getName] eq $name} {
      $net rename "scan_out_chain_$index"
    }
    $bterm disconnect
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    [$buffer findITerm $input] connect $net
    [$buffer findITerm $output] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts "flow: buffered $name"
  }
  connect_supplies
}

proc keep_scan_out_buffers {keep} {
  set block [ord::get_db_block]
  foreach name [scan_out_ports] {
    set buffer [scan_out_buffer [$block findBTerm $name]]
    if {$buffer eq ""} {
      error "flow: $name has no port buffer of its own"
    }
    [[$block findBTerm $name] getNet] setDoNotTouch $keep
  }
}
