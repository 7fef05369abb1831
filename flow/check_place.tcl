# placed design against one mode's constraints, and its macros and supply
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)
set mode $::env(BVTX_MODE)
set sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$mode.sdc

# a bad input in place of the design's, to see a check fail
if {[info exists ::env(BVTX_CHECK_SDC)]} {
  set sdc $::env(BVTX_CHECK_SDC)
}
if {[info exists ::env(BVTX_CHECK_EDIT)]} {
  source $::env(BVTX_CHECK_EDIT)
}
set failures 0

# Runs a command and fails the item on a tool error or on any output line that
# matches the pattern.
proc judge {item command pattern} {
  sta::redirect_string_begin
  set error [catch {uplevel #0 $command} message]
  set text [string trim [sta::redirect_string_end]]
  if {$error} {
    append text "\n$message"
  }
  if {$error || [regexp -line $pattern $text]} {
    puts "FAIL $item"
    puts $text
    incr ::failures
  } else {
    puts "PASS $item"
  }
}

# constraints
judge "$mode: every constraint matches the netlist" \
  [list read_sdc $sdc] {WARNING|ERROR}
judge "$mode: no unconstrained endpoint" {check_setup -verbose -unconstrained_endpoints} {.}

# The spare flops' clock pins are held by ties, so check_setup lists them as unclocked.
# They are left out of its report by name, and any other unclocked pin still fails.
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set spares [regexp -all -line {^\s*spare_\d+_flop/CLK$} $text]
regsub -all -line {^\s*spare_\d+_flop/CLK\n?} $text {} text
if {[regexp -line {There are (\d+) unclocked register/latch pins\.} $text line count] && $count == $spares} {
  regsub -line {^.*There are \d+ unclocked register/latch pins\.\n?} $text {} text
}
set text [string trim $text]
if {$text ne ""} {
  puts "FAIL $mode: check_setup clean, $spares spare flops apart"
  puts $text
  incr failures
} else {
  puts "PASS $mode: check_setup clean, $spares spare flops apart"
}

if {$mode eq "func"} {
  # placement and macros
  judge "placement legal" {check_placement -verbose} {.}
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[$block getTech] getManufacturingGrid])}]
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend problems "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
  }
  judge "macros fixed, inside the core, on grid" {puts [join $problems \n]} {.}

  # supply
  set problems {}
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
  judge "every supply pin on its net" {puts [join [lrange $problems 0 20] \n]} {.}
  judge "VDD grid connected" {check_power_grid -net VDD} {WARNING|ERROR}
  judge "VSS grid connected" {check_power_grid -net VSS} {WARNING|ERROR}
}

puts "check: $failures failed"
if {$failures} {
  exit 1
}
