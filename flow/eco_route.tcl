# Timing ECO on the routed database, detailed routing

source $::env(SCRIPTS_DIR)/load.tcl
# BERNAU_ECO_ROUTE_RESUME = N starts after pass N, from the database that pass wrote and the
# router's report of it
set resume [expr {[info exists ::env(BERNAU_ECO_ROUTE_RESUME)] ? $::env(BERNAU_ECO_ROUTE_RESUME) : 0}]
if {$resume} {
  load_design 5_4_eco_pass$resume.odb 5_4_eco_repaired.sdc
} else {
  load_design 5_4_eco_repaired.odb 5_4_eco_repaired.sdc
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_report.tcl]
set fp [open $::env(RESULTS_DIR)/5_4_eco_changed.txt]
set changed_cells [string trim [read $fp]]
close $fp

# The router's round 0 rips up and draws again every regular net of the block, whatever was
# changed: run r12e counted 2,502,903 violations 20% into it at 42 GB, and run r13e went past
# 22 GB at its start with 20 buffers added, also when round 0 was started in its incremental
# mode alone. So every net that kept its wires is held for the router as a special net, with its
# wires copied as special wires: the router then sees them as fixed shapes and draws only the
# nets that flow/eco_repair.tcl took the wires off. A held net cannot yield, so a few violations
# can stay where a new pin lies under its M2 wire (run r13e: 3 and 5).
proc hold_routed_nets {} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape_on_path [odb::dbWirePathShape]
  set held {}
  set to_route 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getGuides]]} {
        incr to_route
      }
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape_on_path]} {
        set shape [$shape_on_path cget -shape]
        if {[$shape isVia]} {
          set point [$shape_on_path cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire
  }
  puts "ECO: [expr {[llength $held] / 2}] routed nets held as special nets, $to_route nets to route"
  return $held
}

# Give the held nets back their own wires, which were set aside: the router takes the wires
# off every special net when it writes its result (run r13e, 20 buffers: 220,515 nets without wires)
proc release_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  puts "ECO: [expr {[llength $held] / 2}] held nets released with their wires"
}

# A pin without an access point (DRT-1231) on a net that the repair did not touch stops the
# router. The wires of that pin's net are then taken off as well and the router is started
# again, up to three times; any other error stops the stage.
proc route_changed_nets {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set held [hold_routed_nets]
    # Drop the access points that the routed database keeps: with them, the router stopped
    # with a segmentation fault in dbITerm::setAccessPoint while writing its own back
    foreach access_point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $access_point
    }
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter $::env(BERNAU_ECO_ROUTE_ITERATIONS) -verbose 1
    } message]
    release_nets $held
    if {!$failed} {
      puts "ECO: detailed routing left [detailed_route_num_drvs] violations"
      return
    }
    set freed 0
    foreach {match inst_name pin_name} [regexp -all -inline {No access point for (\S+)/([^\s/()]+)} $message] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [[$iterm getNet] getWire]
      incr freed
    }
    if {$freed == 0} {
      error "ECO: detailed routing stopped: $message"
    }
    puts "ECO: detailed routing stopped on a pin without access (attempt $attempt), $freed more nets to route again"
  }
  error "ECO: detailed routing stopped three times on pins without access"
}

# A held net cannot yield, so a violation can stay where a new pin lies under its wire (run r13e:
# 3 and 5 after the router's last round). The nets named in the violations that the router leaves
# are then taken off and routed again with the changed nets, held or not, up to
# BERNAU_ECO_ROUTE_PASSES passes in all.
proc nets_in_violations {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set fp [open $report]
  foreach line [split [read $fp] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $fp
  return $nets
}

# A held net's guides were cleared, and the guides that the stage's input database keeps for such
# a net stopped the router on run r18f (DRT-0218, guide not connected to the design, 96 nets). Each
# net to route again is given new guides instead, in the global router's form: the gcells of its
# pins' bounding box, grown by one gcell, as a wire guide on every layer from M2 to the top routing
# layer and a via guide from each layer to the next, and the gcell of each pin as a via guide from
# M1 to M2 that touches the pin. The router may then take any path inside that box.
proc route_again {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set step_x [lindex [$grid getGridX] 1]
  set step_y [lindex [$grid getGridY] 1]
  set die [$block getDieArea]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set box [$net getTermBBox]
    set x0 [expr {max([$die xMin], ([$box xMin] / $step_x - 1) * $step_x)}]
    set y0 [expr {max([$die yMin], ([$box yMin] / $step_y - 1) * $step_y)}]
    set x1 [expr {min([$die xMax], ([$box xMax] / $step_x + 2) * $step_x)}]
    set y1 [expr {min([$die yMax], ([$box yMax] / $step_y + 2) * $step_y)}]
    set rect [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set index 1} {$index < [llength $layers]} {incr index} {
      set layer [lindex $layers $index]
      odb::dbGuide_create $net $layer $layer $rect 0
      if {$index + 1 < [llength $layers]} {
        odb::dbGuide_create $net $layer [lindex $layers [expr {$index + 1}]] $rect 0
      }
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set gx [expr {(([$pin xMin] + [$pin xMax]) / 2) / $step_x * $step_x}]
      set gy [expr {(([$pin yMin] + [$pin yMax]) / 2) / $step_y * $step_y}]
      set guide [odb::dbGuide_create $net [lindex $layers 0] [lindex $layers 1] \
        [odb::new_Rect $gx $gy [expr {$gx + $step_x}] [expr {$gy + $step_y}]] 0]
      $guide setIsConnectedToTerm 1
    }
  }
}

# Route the changed nets, then fill the rows again; with nothing changed the router is not started
if {$changed_cells} {
  if {$resume} {
    set nets [nets_in_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    route_again $nets
    puts "ECO: resumed after routing pass $resume, [dict size $nets] nets in its violations to route again"
  }
  for {set pass [expr {$resume + 1}]} {1} {incr pass} {
    route_changed_nets
    set violations [detailed_route_num_drvs]
    # Keep each pass's result, so that a pass that fails leaves the one before it
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_pass$pass.odb
    if {$violations == 0 || $pass >= $::env(BERNAU_ECO_ROUTE_PASSES)} {
      puts "ECO: routing pass $pass left $violations violations"
      break
    }
    set nets [nets_in_violations $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
    if {![dict size $nets]} {
      puts "ECO: routing pass $pass left $violations violations on no signal net"
      break
    }
    route_again $nets
    puts "ECO: routing pass $pass left $violations violations, [dict size $nets] nets in them to route again"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO: $unrouted signal nets with two or more terminals and no wires"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Keep the repaired constraints, which routing does not change. write_sdc at the end of this
# process stopped it once (Ambiguous command name "h"), after the database was written.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco_repaired.sdc $::env(RESULTS_DIR)/5_route.sdc

# Report the routed timing after repair
report_routed after
