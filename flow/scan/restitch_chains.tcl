source flow/scan/stitching.tcl

set block [ord::get_db_block]
set chain_count [expr {[info exists ::scan_chains] ? $::scan_chains : 8}]

proc restitch_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "restitch_chains: [$block getName] has no connected port $name"
  }
  return $bterm
}

# CHAIN ENDS
# A chain starts on the net that reaches its first SI, through the scan_in
# buffers where placement kept them. It lands on the input of the buffers that
# lead to scan_out alone, or on the port itself, so that no functional load of
# the last flop moves with it.
proc restitch_start {block chain} {
  set port [restitch_port $block "scan_in\[$chain\]"]
  set net [$port getNet]
  while {1} {
    set loads [scan_loads $net]
    foreach load $loads {
      if {[[$load getMTerm] getName] eq "SI" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        return [list $net $port]
      }
    }
    if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
      error "restitch_chains: scan_in\[$chain\] reaches no scan flop"
    }
    set net [[scan_pin [[lindex $loads 0] getInst] 1] getNet]
  }
}

proc restitch_landing {block chain} {
  set landing [restitch_port $block "scan_out\[$chain\]"]
  set net [$landing getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      error "restitch_chains: scan_out\[$chain\] is not driven"
    }
    set fanout [expr {[llength [scan_loads $net]] + [llength [$net getBTerms]]}]
    if {$fanout != 1 || ![scan_is_buffer [$driver getInst]]} {
      return $landing
    }
    set landing [scan_pin [$driver getInst] 0]
    set net [$landing getNet]
  }
}

set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [restitch_start $block $chain] start_net port
  set box [$port getBBox]
  lappend ends [list $chain $start_net [$box xCenter] [$box yCenter] [restitch_landing $block $chain]]
}
set ends [lsort -integer -index 3 $ends]

# CLOCK GROUPS
# Flops are grouped by the net on their clock pin, which after the tree is a
# leaf of the register tree or the output of a clock gate. A shift from QN to
# SI within one group sees no skew, so the chains visit one group after
# another and only the hops between groups are left for hold repair.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "restitch_chains: [$inst getName] has no clock"
  }
  dict lappend groups [$clock_net getName] [list $inst {*}[scan_center $inst]]
}
set total 0
set centres {}
dict for {name flops} $groups {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set count [llength $flops]
  incr total $count
  lappend centres [list $name [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}
if {$total < $chain_count} {
  error "restitch_chains: $total scan flops for $chain_count chains"
}

# STRIPES
# Groups are taken by the height of their centre, and each chain gets a stripe
# of equal count. A group on the border of two stripes is split between them.
# A band is about 10 um high and holds whole groups. Within a band the groups
# follow their centres and the flops of a group their own x, both in the
# direction of the sweep.
set ordered {}
foreach centre [lsort -integer -index 2 $centres] {
  lassign $centre name x y
  foreach flop [lsort -integer -index 2 [dict get $groups $name]] {
    lappend ordered [list {*}$flop $name $x $y]
  }
}

proc restitch_band_order {direction entries} {
  set by_group [dict create]
  foreach entry $entries {
    dict lappend by_group [lindex $entry 3] $entry
  }
  set keys [lsort -integer $direction -index 1 [lmap {name members} $by_group {
    list $name [lindex $members 0 4]
  }]]
  set order {}
  foreach key $keys {
    lappend order {*}[lsort -integer $direction -index 1 [dict get $by_group [lindex $key 0]]]
  }
  return $order
}
set sequences [scan_stitch $ends $ordered 5 10000 restitch_band_order]

set lengths {}
set crossings 0
dict for {chain sequence} $sequences {
  set previous ""
  foreach entry $sequence {
    set group [lindex $entry 3]
    if {$previous ne "" && $previous ne $group} {
      incr crossings
    }
    set previous $group
  }
  dict set lengths $chain [llength $sequence]
}

# LEFTOVER BUFFERS
# Buffers that the placement repair put on the old links now drive nothing.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst] || [$inst isFixed]} continue
    set output [scan_pin $inst 1]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [scan_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}

puts "restitch_chains: $total flops in $chain_count chains of [lsort -integer -unique [dict values $lengths]],\
  [dict size $groups] clock groups, $crossings hops between groups, $removed idle buffers removed"
