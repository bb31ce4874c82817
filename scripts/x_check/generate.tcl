# Testbench parts from the port list

package require json
lassign $argv design_json output

set file [open $design_json]
set design [json::json2dict [read $file]]
close $file
set ports [dict get $design modules bernau_ioc ports]
puts "X check: [dict size $ports] ports on bernau_ioc"

# Pins that the testbench drives itself
set driven {clk clk_reg rst_n rst_reg_n}
foreach name $driven {
  if {![dict exists $ports $name]} {
    error "bernau_ioc has no port $name"
  }
}

# Sort the outputs of the NoC, ACE and register ports into control and data. A data output
# belongs to the valid of its channel, found by the first one or two letters of its field.
set control {}
set data {}
set unchecked {}
foreach {name port} $ports {
  set direction [dict get $port direction]
  if {$direction ne "output"} {
    continue
  }
  if {![regexp {^(noc\d+|ace|csr)_(\w+)$} $name -> interface field]} {
    lappend unchecked $name
    continue
  }
  if {[regexp {(valid|ready|last|irq|ack)$} $field]} {
    lappend control $name
    continue
  }
  set valid ""
  foreach size {2 1} {
    set candidate "${interface}_[string range $field 0 [expr {$size - 1}]]valid"
    if {[dict exists $ports $candidate] && [dict get $ports $candidate direction] eq "output"} {
      set valid $candidate
      break
    }
  }
  if {$valid eq ""} {
    error "no valid output belongs to the data output $name"
  }
  lappend data [list $name $valid]
}
if {![llength $control]} {
  error "no control outputs found"
}

# Report what is checked
puts "X check: [llength $control] control outputs, never unknown after reset:"
foreach line [split [exec fmt -w 96 << [join $control " "]] "\n"] {
  puts "  $line"
}
puts "X check: [llength $data] data outputs, never unknown while their valid is high:"
set pairs {}
foreach item $data {
  lappend pairs "[lindex $item 0] ([lindex $item 1])"
}
foreach line [split [exec fmt -w 96 << [join $pairs ", "]] "\n"] {
  puts "  $line"
}
puts "X check: not checked: [join $unchecked {, }]"

# Declare a testbench signal for every port and connect it
set declarations {}
set connections {}
set idle {}
foreach {name port} $ports {
  set width [llength [dict get $port bits]]
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {[dict get $port direction] eq "input"} {
    lappend declarations "reg $range$name;"
    if {$name ni $driven} {
      lappend idle "$name = ${width}'b0;"
    }
  } else {
    lappend declarations "wire $range$name;"
  }
  lappend connections "  .$name\($name\)"
}

# Write the checks, each output with its own number so that it is reported once
set checks {}
set index 0
foreach name $control {
  lappend checks "if (^$name === 1'bx) report_unknown($index, \"$name\", \"\");"
  incr index
}
foreach item $data {
  lassign $item name valid
  lappend checks "if ($valid === 1'b1 && ^$name === 1'bx) report_unknown($index, \"$name\", \"$valid\");"
  incr index
}

set files [dict create \
  signals.vh [join $declarations "\n"] \
  ports.vh [join $connections ",\n"] \
  idle.vh [join $idle "\n"] \
  checks.vh [join $checks "\n"] \
  facts.vh "localparam CONTROL_OUTPUTS = [llength $control];\nlocalparam DATA_OUTPUTS = [llength $data];"]
dict for {name text} $files {
  set file [open [file join $output $name] w]
  puts $file $text
  close $file
}
