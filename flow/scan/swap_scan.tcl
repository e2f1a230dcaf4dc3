set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "swap_scan: [$block getName] has no scan_en port"
}
set enable_net [$enable_port getNet]

# SWAP
# A master cannot be swapped for one with more pins, so each flop is rebuilt under its
# own name with the same connections. Until the chains are stitched, SI takes the
# flop's own QN, so that no input floats and every SI check has a path.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> flop flavour]} {
    continue
  }
  if {![dict exists $::platform_scan_twins $flop]} {
    error "swap_scan: [$inst getName] is a $flop, which has no scan twin"
  }
  set twin [$db findMaster [dict get $::platform_scan_twins $flop]$flavour]

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $pins QN]} {
    dict set pins QN [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect [dict get $pins QN]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# CHECK
set left [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]
if {[llength $left]} {
  error "swap_scan: [llength $left] flops have no scan twin ([lsort -unique $left])"
}
puts "swap_scan: $swapped flops now scan flops, SE on [$enable_net getName]"
