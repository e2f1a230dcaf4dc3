# PORT BUDGETS AT EACH CORNER
# The SDC counts every port budget from the register nearest the mean clock
# arrival (at_mean_arrival). Sign-off times each corner in a session of its
# own, so at SS that is the register nearest the SS mean and at FF the one
# nearest the FF mean. A stage that times SS and FF in one session gets one
# register for both, the one least far from both means, which in top-l4r's
# trial stood 29 ps after the SS mean: the flow then read the lane inputs
# and res_ready 29 ps worse at SS than sign-off, and its hold repair at FF
# was made against another register than sign-off's. So the top's stages
# that time both corners read the SDC with each max budget counted from the
# SS register and each min budget from the FF register, as sign-off reads
# them. The committed SDC is unchanged; the stage reads a copy in which
# '{*}$outside -max' and '{*}$outside -min' name those two registers.

# '-clock CLOCK -reference_pin PIN' for the register nearest the mean at one
# corner, ranked as at_mean_arrival ranks them; '-clock CLOCK' before the tree.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  if {![dict exists $means $corner]} {
    error "budgets: no mean clock arrival at $corner, only at [dict keys $means]"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "budgets: $name reaches no register upright at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "budgets: %s budgets at %s count from %s, %.1f ps from the mean" $name $corner $label [expr {1e12 * $off}]]
  return [list -clock $name -reference_pin $pin]
}

proc read_top_constraints {mode} {
  global flow_root level build_dir
  set path $flow_root/constraints/$level.$mode.sdc
  if {![file exists $path]} {
    error "flow: $path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set anchor {set outside [at_mean_arrival clk]}
  set split "$anchor\nset ::budget_max \[corner_reference clk SS\]\nset ::budget_min \[corner_reference clk FF\]"
  if {[string first $anchor $text] < 0} {
    error "budgets: $path has no line '$anchor'"
  }
  set text [string map [list $anchor $split] $text]
  set max_count [regsub -all {\{\*\}\$outside -max } $text {{*}$::budget_max -max } text]
  set min_count [regsub -all {\{\*\}\$outside -min } $text {{*}$::budget_min -add_delay -min } text]
  if {$max_count == 0 || $max_count != $min_count || [string first {$outside} $text] >= 0} {
    error "budgets: $path has $max_count max and $min_count min budgets on \$outside, or uses it otherwise"
  }
  set path $build_dir/$level.$mode.corners.sdc
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "flow: $path: $message"
  }
  set unmatched [regexp -all -line -inline {^.*WARNING STA-\d+.*(not found|no valid objects|matches no).*$} $log]
  if {[llength $unmatched] > 0} {
    error "flow: $path names [llength $unmatched] object(s) that match nothing"
  }
  guard_partition_inputs $text
  guard_partition_outputs $text
  platform_set_rc
  platform_set_dont_use
}

# PARTITION INPUT GUARD
# A partition's timing view takes its own clock tree and its paths from a pin
# to its registers without the SDC's 5% derates, which flat timing applies to
# them. In top-l4r2 flat timing read the lane inputs into the front end 38 ps
# worse at SS than the top read them through the view (its own extraction
# aside), and the station hops into u_bank3 11.5 ps worse at FF. So the
# stages that repair the top count the clock uncertainty at each partition's
# clock pin that much larger: 40 ps for setup and 12 ps for hold on top of
# the SDC's. Sign-off reads the committed SDC, and the flat-timing check
# judges the result.
set partition_setup_guard 40.0   ;# ps
set partition_hold_guard 12.0    ;# ps
proc guard_partition_inputs {sdc_text} {
  global partition_setup_guard partition_hold_guard
  foreach side {setup hold} {
    if {![regexp "set_clock_uncertainty -$side (\\S+) \\\[get_clocks clk\\\]" $sdc_text -> base]} {
      error "budgets: the SDC sets no $side uncertainty on clk"
    }
    dict set uncertainty $side [expr {$base + [set partition_${side}_guard]}]
  }
  set count 0
  dict for {inst master} $::partitions {
    set pin [get_pins -quiet $inst/clk]
    if {[llength $pin] != 1} {
      error "budgets: partition $inst has no clock pin clk"
    }
    set_clock_uncertainty -setup [dict get $uncertainty setup] $pin
    set_clock_uncertainty -hold [dict get $uncertainty hold] $pin
    incr count
  }
  puts [format "budgets: clock uncertainty at %d partition clock pins %.1f ps setup, %.1f ps hold" \
    $count [dict get $uncertainty setup] [dict get $uncertainty hold]]
}

# PARTITION OUTPUT GUARD
# The same holds for paths out of a partition: its view gives the clock tree
# and the output path without the early derate that flat timing puts on
# them. In top-l4r3 the top read bank 1's return hop into return station 0
# at +14.2 ps of hold at SS through the view and flat timing at -2.2 ps
# (own-check record). So the stages that repair the top count the hold
# uncertainty at the clock pin of every top register that a partition output
# reaches, without a register between, 20 ps larger than the SDC's. Setup is
# left as it is: flat setup on these paths passed with room in top-l4r3.
set partition_output_hold_guard 20.0   ;# ps
proc guard_partition_outputs {sdc_text} {
  global partition_output_hold_guard
  if {![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk\]} $sdc_text -> base]} {
    error "budgets: the SDC sets no hold uncertainty on clk"
  }
  set hold [expr {$base + $partition_output_hold_guard}]
  # The fan-out is walked on the netlist: through every top cell without a
  # clock pin, to the clock pins of the registers that it reaches.
  set block [ord::get_db_block]
  set frontier {}
  dict for {inst master} $::partitions {
    set count 0
    foreach iterm [[$block findInst $inst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
        incr count
      }
    }
    if {!$count} {
      error "budgets: partition $inst has no connected outputs"
    }
  }
  set seen {}
  set clock_pins {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $::partitions $name]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
          dict set clock_pins $name/CLK 1
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  if {![dict size $clock_pins]} {
    error "budgets: no top register is reached from a partition output"
  }
  set pins {}
  foreach name [dict keys $clock_pins] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "budgets: clock pin $name is not found for timing"
    }
    lappend pins $pin
  }
  set_clock_uncertainty -hold $hold $pins
  puts [format "budgets: hold uncertainty at %d top register clock pins fed by partition outputs %.1f ps" \
    [dict size $clock_pins] $hold]
}
