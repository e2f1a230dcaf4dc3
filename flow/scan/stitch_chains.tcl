source flow/scan/stitching.tcl

set block [ord::get_db_block]
set chain_count [expr {[info exists ::scan_chains] ? $::scan_chains : 8}]

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch_chains: [$block getName] has no port $name"
  }
  return $bterm
}

# A chain lands on the scan_out port, or on the input of the buffers that the flow put
# ahead of it. It starts where that point is driven today. In a partition that is a tie
# cell, which is removed, and the chain starts at the partition's own scan_in (after
# its input buffers). At the top it is the last partition's scan_out, and the top's own
# flops join the chain there.
proc scan_ends {block chain} {
  set landing [scan_port $block "scan_out\[$chain\]"]
  set net [$landing getNet]
  set driver [scan_driver $net]
  while {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
    set landing [scan_pin [$driver getInst] 0]
    set net [$landing getNet]
    set driver [scan_driver $net]
  }
  $landing disconnect

  set port [scan_port $block "scan_in\[$chain\]"]
  if {$driver eq ""} {
    return [list $net [scan_center $port] $landing]
  }
  if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return [list $net [scan_center [$driver getInst]] $landing]
  }

  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  set net [$port getNet]
  while {1} {
    set loads [lmap iterm [scan_loads $net] {$iterm getInst}]
    if {[llength $loads] != 1 || ![scan_is_buffer [lindex $loads 0]]} {
      break
    }
    set net [[scan_pin [lindex $loads 0] 1] getNet]
  }
  return [list $net [scan_center $port] $landing]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[scan_center $inst]]
  }
}
if {[llength $flops] < $chain_count} {
  error "stitch_chains: [llength $flops] scan flops for $chain_count chains"
}

# CHAIN ENDS
# Ends are found before any wire moves. Chains are ranked by the height of their start,
# so that the lowest start gets the lowest stripe of flops.
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_ends $block $chain] net location landing
  lappend ends [list $chain $net {*}$location $landing]
}
set ends [lsort -integer -index 3 $ends]

# STRIPES
# The flops are cut by height into one stripe per chain, and each stripe is
# swept in bands about 2 um high, each band in the order of x.
proc stitch_band_order {direction entries} {
  return [lsort -integer $direction -index 1 $entries]
}
set flops [lsort -integer -index 2 $flops]
set sequences [scan_stitch $ends $flops 2 2000 stitch_band_order]
set lengths [dict map {chain sequence} $sequences {llength $sequence}]

puts "stitch_chains: [llength $flops] flops in $chain_count chains of [lsort -integer -unique [dict values $lengths]]"
