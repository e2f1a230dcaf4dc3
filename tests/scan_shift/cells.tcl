yosys -import
source [file dirname [info script]]/../../flow/lib/platform.tcl

# Every flavour that the flows read, at one corner, since only the functions are used.
set libs [platform_liberty TT [concat $platform_vts $platform_driver_vt]]
foreach lib $libs {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(SCAN_CELLS)

# CLOCK GATES
# read_liberty cannot take a state table, so it skips the clock gates, and each
# one is written here from its own table. Every gate of the kit has the latch
# of ICGx1, transparent while CLK is low and holding ENA | SE, and GCLK is CLK
# & IQ. A gate whose table or pins differ stops the step.
set latch_table {CLK ENA SE IQ L L L - L L L H - H L H L - H L H H - H H - - - N}
set gates 0
set handle [open $::env(SCAN_CELLS) a]
foreach lib [lsearch -all -inline $libs *_SEQ_*] {
  set source [open $lib]
  set text [read $source]
  close $source
  set starts [lmap {cell name} [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    list [lindex $cell 0] [string range $text {*}$name]
  }]
  lappend starts [list [string length $text] {}]
  foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    lassign $start first name
    if {![string match ICG* $name]} continue
    set body [string range $text $first [expr {[lindex $next 0] - 1}]]

    if {![regexp {statetable\s*\(([^)]*)\)\s*\{[\s\\]*table\s*:\s*"([^"]*)"} $body -> header table]} {
      error "cells: $name in $lib has no state table"
    }
    set tokens [regexp -all -inline {[A-Za-z]+|-} "$header $table"]
    if {$tokens ne $latch_table} {
      error "cells: $name in $lib has another state table ($tokens)"
    }
    if {![regexp {state_function\s*:\s*"CLK\s*&\s*IQ"} $body]} {
      error "cells: the GCLK of $name in $lib is not CLK & IQ"
    }
    set pins [lsort [regexp -all -inline {\mpin\s*\(\s*\w+\s*\)} $body]]
    set pins [lmap pin $pins {regsub {pin\s*\(\s*(\w+)\s*\)} $pin {\1}}]
    if {$pins ne {CLK ENA GCLK IQ SE}} {
      error "cells: $name in $lib has the pins $pins"
    }

    puts $handle "module $name (CLK, ENA, SE, GCLK);"
    puts $handle "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n  reg IQ;"
    puts $handle "  always @(CLK or ENA or SE)\n    if (!CLK)\n      IQ = ENA | SE;"
    puts $handle "  assign GCLK = CLK & IQ;\nendmodule\n"
    incr gates
  }
}
close $handle
if {$gates == 0} {
  error "cells: no clock gate found in [lsearch -all -inline $libs *_SEQ_*]"
}
puts "cells: $gates clock gates written from their state tables"
