# ==============================================================================
# check_design.tcl: constraints, macros and supplies of a placed level
# ==============================================================================

# Run through the flow's make target 'run'. Fails on an unconstrained endpoint,
# an illegal macro or an unconnected supply. SDC names that match nothing are
# reported by the timer as 'not found' and failed by the make recipe.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(SDC_FILE)

set block    [ord::get_db_block]
set failures 0

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
    puts "FAIL: timing setup is not clean"
    incr failures
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set pitch [$site getWidth]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL: macro $name lies outside the core"
        incr failures
    }
    if {([$box xMin] - [$core xMin]) % $pitch != 0} {
        puts "FAIL: macro $name is off the site grid"
        incr failures
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            puts "FAIL: macros $name and $other_name overlap"
            incr failures
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Macros checked: [llength $boxes]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 10} {
                puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    puts "FAIL: $open_supplies supply pins unconnected"
    incr failures
}
# After global placement the cells are not yet on rows, so only the fixed
# instances (macros, taps) are held to the grid there
set grid_options {}
if {[info exists ::env(CHECK_GLOBAL_PLACED)]} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        puts "FAIL: $net grid: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "CHECK FAILED: $failures problems"
    exit 1
}
puts "CHECK PASSED"
