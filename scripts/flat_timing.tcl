# ==============================================================================
# flat_timing.tcl: flat timing of the top and every bank copy
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# One corner and one mode per session, because with several corners loaded
# the clock latencies of the corners mix
set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set bank_spef    $::env(FLAT_BANK_SPEF)
set sdc          $::env(FLAT_SDC)
set scratch      $::env(FLAT_SCRATCH)
set parasitics   [expr {!$::env(FLAT_NO_PARASITICS)}]
set propagated   [expr {!$::env(FLAT_IDEAL_CLOCKS)}]
set period_scale $::env(FLAT_PERIOD_SCALE)
set measure      $::env(FLAT_MEASURE_CLOCKS)

# Failures and verdict
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
        return 0
    }
    return 1
}

proc finish {} {
    global failures corner mode
    puts ""
    if {[llength $failures]} {
        puts "FLAT TIMING FAIL: $corner $mode, [llength $failures] failures"
        exit 1
    }
    puts "FLAT TIMING PASS: $corner $mode"
    exit 0
}

set started [clock seconds]

proc step {name} {
    global started
    puts [format "\[%4d s\] %s" [expr {[clock seconds] - $started}] $name]
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Name as a literal pattern
proc literal {name} {
    return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# Figures that are not sign-off figures
puts "corner $corner  mode $mode"
if {!$parasitics} {
    puts "NO PARASITICS: not a sign-off figure"
}
if {!$propagated} {
    puts "IDEAL CLOCKS: not a sign-off figure"
}
if {$period_scale != 1.0} {
    puts "PERIOD SCALE $period_scale: not a sign-off figure"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The kit's SIMPLE libraries put timing groups on output pins (STA-1212)
suppress_msg 1212

# Cell libraries by flavour
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach {family release} $families {
        set base $kit/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_${release}
        set found [glob -nocomplain $base.lib $base.lib.gz]
        if {[llength $found] != 1} {
            fail "missing file $base.lib"
            continue
        }
        lappend libraries [lindex $found 0]
    }
}

# The ICG's clock arc holds the condition ENA + !ENA SE, which OpenSTA reads
# as blocking the rising edge once SE is tied high by case analysis, so the
# gated registers went untimed in shift mode. A run-time copy of each
# sequential library drops that condition.
set icg_condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $scratch/liberty
set patched {}
foreach library $libraries {
    if {![string match *_SEQ_* $library]} {
        lappend patched $library
        continue
    }
    set copy $scratch/liberty/[regsub {\.gz$} [file tail $library] {}]
    set channel [open $library r]
    if {[file extension $library] eq ".gz"} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set count [regsub -all -- "***=$icg_condition" $text {} text]
    if {$count == 0} {
        fail "no ICG clock condition found in $library"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend patched $copy
}

# The SRAM views are typical only and serve both corners
foreach sram {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    lappend patched $kit/$sram.lib
}

foreach library $patched {
    if {[need_file $library]} {
        read_liberty $library
    }
}

step "libraries read"

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
foreach netlist [list $bank_netlist $top_netlist] {
    if {![need_file $netlist]} {
        finish
    }
    read_verilog $netlist
}
link_design atc_top

# Bank copies
set banks [get_cells -quiet g_bank*]
if {![llength $banks]} {
    fail "no bank instance g_bank*.u_bank in the top netlist"
}
foreach bank $banks {
    if {![get_property $bank is_hierarchical]} {
        fail "[get_full_name $bank] is a leaf cell, not the bank netlist"
    }
}
puts "banks [llength $banks]  leaf cells [llength [get_cells -hierarchical -quiet *]]"

step "netlists linked"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each bank copy takes the bank's SPEF under its own instance path
proc read_parasitics {spef args} {
    set channel [open $spef r]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match {\*D_NET*} $line]} {
            break
        }
    }
    close $channel
    sta::set_path_divider $divider
    read_spef {*}$args $spef
    sta::set_path_divider /
}

# The top's SPEF is read first, because each bank's port nets are joined to
# the top's networks of the same nets
if {$parasitics} {
    if {![need_file $top_spef] || ![need_file $bank_spef]} {
        finish
    }
    read_parasitics $top_spef
    foreach bank $banks {
        read_parasitics $bank_spef -path [get_full_name $bank]
    }
}

step "parasitics read"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
if {$propagated} {
    set ::clock_tree_built 1
}
if {![need_file $sdc]} {
    finish
}
read_sdc $sdc

# The bank's SRAMs are in this netlist, and their views are typical only, so
# their delays get twice the cell derate, as in the bank's own constraints
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# Redefining a clock keeps its delays, exceptions and uncertainty
if {$period_scale != 1.0} {
    foreach clock [all_clocks] {
        set name   [get_name $clock]
        set period [expr {[sta::time_sta_ui [$clock period]] * $period_scale}]
        set rise   [expr {[sta::time_sta_ui [$clock time rise]] * $period_scale}]
        set fall   [expr {[sta::time_sta_ui [$clock time fall]] * $period_scale}]
        create_clock -name $name -period $period -waveform [list $rise $fall] \
            [get_property $clock sources]
        puts [format "clock %s period %.1f ps" $name $period]
    }
}

if {$propagated} {
    set_propagated_clock [all_clocks]
}

step "constraints read"

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver whose net has no load gets no wire, so the SPEF holds no net for
# it. Such drivers (unread input ports, unused SRAM read bits, the tree's
# dummy loads) time nothing and are exempt, each printed with its reason.
# Loads are found through the hierarchy, since a top net into a bank pin has
# its loads inside the bank.
proc driver_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    return [[sta::top_instance] find_pin $name]
}

proc exemption {pin} {
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
        set kind "input port"
    } else {
        set net [$pin net]
        set kind "output"
    }
    if {$net eq "NULL"} {
        return [list "$kind not connected" ""]
    }
    set members [$net connected_pin_iterator]
    set loads 0
    while {[$members has_next]} {
        set member [$members next]
        if {$member eq $pin || [get_property $member is_hierarchical]} {
            continue
        }
        set direction [get_property $member direction]
        if {[$member is_top_level_port]} {
            incr loads [expr {$direction in {output bidirect}}]
        } else {
            incr loads [expr {$direction in {input bidirect}}]
        }
    }
    $members finish
    if {$loads} {
        return {}
    }
    if {$kind eq "input port"} {
        return [list "input port without a load" ""]
    }
    return [list "net without a load" " ([get_full_name $net])"]
}

if {$parasitics} {
    set annotation $scratch/annotation.$corner.$mode.rpt
    report_parasitic_annotation -report_unannotated > $annotation
    set channel [open $annotation r]
    set lines [split [read $channel] "\n"]
    close $channel

    # Drivers by report section
    set section ""
    set listed [dict create whole 0 partial 0]
    set stated [dict create]
    set unannotated {}
    set partial [dict create]
    set exempt {}
    set classes [dict create]
    set unread 0
    foreach line $lines {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section whole
            dict set stated whole $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set stated partial $count
        } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
            dict incr listed $section
            if {$section eq "partial"} {
                dict set partial $name {}
                continue
            }
            set pin [driver_pin $name]
            if {$pin eq "NULL"} {
                lappend unannotated "$name (driver not found)"
                continue
            }
            set reason [exemption $pin]
            if {![llength $reason]} {
                lappend unannotated $name
                continue
            }
            lassign $reason class detail
            lappend exempt "exempt: $name: $class$detail"
            dict incr classes $class
        } elseif {$section eq "partial" && [dict size $partial] && [regexp {^  (\S+)$} $line -> load]} {
            dict lappend partial $name $load
        } elseif {[string trim $line] ne ""} {
            incr unread
        }
    }

    set complete [expr {[dict size $stated] == 2 && !$unread}]
    dict for {key count} $stated {
        if {$count != [dict get $listed $key]} {
            set complete 0
        }
    }
    if {!$complete} {
        fail "annotation report not understood ($annotation)"
    } else {
        puts "parasitics: [llength $unannotated] unannotated and [dict size $partial] partially annotated drivers with loads, [llength $exempt] exempt ($annotation)"
        set counts [lmap {class count} $classes { string cat "$class $count" }]
        puts "exemptions by reason: [expr {[llength $counts] ? [join $counts {, }] : "none"}]"
        foreach line $exempt {
            puts $line
        }
        foreach name $unannotated {
            puts "unannotated: $name"
        }
        dict for {name loads} $partial {
            if {[llength $loads]} {
                puts "partially annotated: $name, loads without parasitics: [join $loads {, }]"
            } else {
                puts "partially annotated: $name"
            }
        }
        set missing [expr {[llength $unannotated] + [dict size $partial]}]
        if {$missing} {
            fail "$missing driven nets without full parasitics"
        }
    }
}

# ------------------------------------------------------------------------------
# Clocked registers
# ------------------------------------------------------------------------------
set register_pins [all_registers -edge_triggered -clock_pins]
set clocked [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        dict set clocked [get_full_name $pin] 1
    }
}
puts "register clock pins [llength $register_pins], clocked [dict size $clocked]"
if {[dict size $clocked] < [llength $register_pins]} {
    fail "[expr {[llength $register_pins] - [dict size $clocked]}] registers are reached by no clock"
}

# ------------------------------------------------------------------------------
# Slack summary
# ------------------------------------------------------------------------------
set setup_worst   [sta::worst_slack_cmd max]
set hold_worst    [sta::worst_slack_cmd min]
set setup_wns     [ps $setup_worst]
set setup_tns     [ps [sta::total_negative_slack_cmd max]]
set hold_wns      [ps $hold_worst]
set hold_tns      [ps [sta::total_negative_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
step "timing updated"

puts ""
puts "Slack summary, $corner $mode (ps)"
puts [format "  %-6s %10s %12s %10s" check WNS TNS failing]
puts [format "  %-6s %10s %12s %10d" setup $setup_wns $setup_tns $setup_failing]
puts [format "  %-6s %10s %12s %10d" hold $hold_wns $hold_tns $hold_failing]

if {$setup_worst < 0} {
    fail "setup WNS $setup_wns ps at $corner in $mode, $setup_failing endpoints"
}
if {$hold_worst < 0} {
    fail "hold WNS $hold_wns ps at $corner in $mode, $hold_failing endpoints"
}

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
puts ""
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1

step "paths reported"

# ------------------------------------------------------------------------------
# Bus groups
# ------------------------------------------------------------------------------
# A hierarchical pin has no timing vertex, so a bank pin's slack is read at
# the loads across from it, inside the bank for an input and in the top for
# an output. Every path through those loads crosses the pin.
proc far_loads {pin} {
    if {[get_property $pin direction] eq "input"} {
        set net [[$pin term] net]
    } else {
        set net [$pin net]
    }
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load is_hierarchical]} {
            continue
        }
        if {[get_property $load direction] eq "input"} {
            lappend loads $load
        }
    }
    return $loads
}

# Unconstrained pins read INF and print as a dash. Pins held by case analysis
# read zero, so they are left out.
proc worst {pins property} {
    set slack ""
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e20} {
            continue
        }
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return "-"
    }
    return [format %.1f $slack]
}

# Group members
set groups {
    "link request" bank req_*
    "return"       bank rsp_*
    "fill, walk"   bank fil_*
    "credit"       bank crd_*
    "error event"  bank evt_*
    "register"     port reg_*
    "scan"         port scan_*
    "scan"         bank scan_*
    "reset"        port {rst_n mgmt_rst_n}
    "reset"        bank rst_n
    "release"      data *release_west_q*
}

set group_pins [dict create]
foreach {group kind patterns} $groups {
    if {![dict exists $group_pins $group]} {
        dict set group_pins $group {}
        dict set group_boundary $group 0
    }
    # An input port without a load reads minus its input delay as slack, with
    # no path behind it, so it is counted as a boundary pin but not timed.
    if {$kind eq "port"} {
        set pins [lmap port [get_ports -quiet $patterns] { [sta::top_instance] find_pin [get_name $port] }]
        dict set group_boundary $group [expr {[dict get $group_boundary $group] + [llength $pins]}]
        set timed {}
        set unloaded {}
        foreach pin $pins {
            if {[get_property $pin direction] eq "input" && [llength [exemption $pin]]} {
                lappend unloaded [get_full_name $pin]
            } else {
                lappend timed $pin
            }
        }
        if {[llength $unloaded]} {
            puts "$group: [llength $unloaded] input ports without a load not timed: [lsort -dictionary $unloaded]"
        }
        dict lappend group_pins $group {*}$timed
        continue
    }
    if {$kind eq "data"} {
        set pins [get_pins -quiet -of_objects [get_cells -quiet $patterns] -filter "lib_pin_name == D"]
        dict set group_boundary $group [expr {[dict get $group_boundary $group] + [llength $pins]}]
        dict lappend group_pins $group {*}$pins
        continue
    }
    foreach bank $banks {
        set boundary [get_pins -quiet [literal [get_full_name $bank]]/$patterns]
        dict set group_boundary $group [expr {[dict get $group_boundary $group] + [llength $boundary]}]
        foreach pin $boundary {
            dict lappend group_pins $group {*}[far_loads $pin]
        }
    }
}

puts ""
puts "Bus groups, $corner $mode: worst slack of paths that start, end or cross there (ps)"
puts [format "  %-14s %6s %6s %10s %10s" group pins loads setup hold]
dict for {group pins} $group_pins {
    set boundary [dict get $group_boundary $group]
    if {$boundary == 0} {
        fail "bus group $group matches no port or bank pin"
    }
    puts [format "  %-14s %6d %6d %10s %10s" $group $boundary [llength $pins] \
        [worst $pins slack_max] [worst $pins slack_min]]
}

step "bus groups summed"

# ------------------------------------------------------------------------------
# Partition port groups
# ------------------------------------------------------------------------------
puts ""
puts "Partition port groups, $corner $mode: worst slack at each bank copy's pins (ps)"
puts [format "  %-18s %-6s %6s %6s %10s %10s" instance group pins loads setup hold]
foreach bank $banks {
    set name [get_full_name $bank]
    foreach prefix {req_ fil_ rsp_ crd_ evt_ scan_} {
        set boundary [get_pins -quiet [literal $name]/${prefix}*]
        if {![llength $boundary]} {
            fail "$name has no pin $prefix*"
        }
        set loads {}
        foreach pin $boundary {
            lappend loads {*}[far_loads $pin]
        }
        puts [format "  %-18s %-6s %6d %6d %10s %10s" $name $prefix [llength $boundary] \
            [llength $loads] [worst $loads slack_max] [worst $loads slack_min]]
    }
}

step "partition port groups summed"

# ------------------------------------------------------------------------------
# Return path by column
# ------------------------------------------------------------------------------
# The paths from the return buffers and ATS slots to the west end start at
# their registers' outputs. Column c holds those of banks c and c + 4 in
# g_column[c].u_column; netlists that predate the return columns hold each
# bank's buffer in g_return[b].u_return.
set columns [expr {[llength $banks] / 2}]
set column_pins [dict create]
for {set column 0} {$column < $columns} {incr column} {
    dict set column_pins $column {}
}
foreach pin [all_registers -edge_triggered -output_pins] {
    set name [get_full_name $pin]
    if {[regexp {^g_column\\?\[(\d+)\\?\]\.u_column\W} $name -> column]} {
        dict lappend column_pins $column $pin
    } elseif {[regexp {^g_return\\?\[(\d+)\\?\]\.u_return\W} $name -> bank]} {
        dict lappend column_pins [expr {$bank % $columns}] $pin
    }
}

puts ""
puts "Return path by column, $corner $mode: worst slack of paths from its return registers (ps)"
puts [format "  %-8s %6s %10s %10s" column pins setup hold]
dict for {column pins} $column_pins {
    if {![llength $pins]} {
        fail "no return buffer register found for column $column"
    }
    puts [format "  %-8s %6d %10s %10s" $column [llength $pins] \
        [worst $pins slack_max] [worst $pins slack_min]]
}

step "return path summed"

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# Each register counts with the midpoint of its early and late arrival, which
# is its nominal arrival under the symmetric derates
proc arrival {pin clock} {
    set clock_name [get_name $clock]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark]} {
                continue
            }
            if {$name ne $clock_name} {
                continue
            }
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [$clock time $edge]}]
            if {![dict exists $found $side] || ($side eq "min" && $time < [dict get $found $side]) \
                    || ($side eq "max" && $time > [dict get $found $side])} {
                dict set found $side $time
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        return ""
    }
    return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

proc spread {label clock pins} {
    set times {}
    set missing 0
    foreach pin $pins {
        set time [arrival $pin $clock]
        if {$time eq ""} {
            incr missing
            continue
        }
        lappend times $time
    }
    if {$missing || ![llength $times]} {
        fail "clock arrival missing at $missing of [llength $pins] register clock pins ($label, [get_name $clock])"
        puts [format "  %-22s %-9s %6d %9s %9s %9s %9s" $label [get_name $clock] [llength $pins] - - - -]
        return
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-22s %-9s %6d %9s %9s %9s %9s" $label [get_name $clock] [llength $times] \
        [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
}

# Registers whose data pin reaches a port through buffers alone
proc port_registers {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set found {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $sources} {
            continue
        }
        set direction [get_property $port direction]
        set frontier [list [[sta::top_instance] find_pin [get_name $port]]]
        while {[llength $frontier]} {
            set pin [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {[$pin is_top_level_port]} {
                set net [[$pin term] net]
            } else {
                set net [$pin net]
            }
            if {$net eq "NULL"} {
                continue
            }
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other is_hierarchical]} {
                    continue
                }
                set instance [get_cells -of_objects $other]
                set cell [get_lib_cells -quiet -of_objects $instance]
                if {![llength $cell]} {
                    continue
                }
                set pin_name [get_property $other lib_pin_name]
                set side     [get_property $other direction]
                if {[get_property $cell is_buffer]} {
                    if {$direction eq "input" && $side eq "input"} {
                        lappend frontier {*}[get_pins -of_objects $instance -filter "direction == output"]
                    } elseif {$direction eq "output" && $side eq "output"} {
                        lappend frontier {*}[get_pins -of_objects $instance -filter "direction == input"]
                    }
                } elseif {$direction eq "input" && $pin_name eq "D"} {
                    dict set found [get_full_name $instance] $instance
                } elseif {$direction eq "output" && $pin_name in {Q QN}} {
                    dict set found [get_full_name $instance] $instance
                }
            }
        }
    }
    return [dict values $found]
}

if {$measure && $propagated} {
    puts ""
    puts "Clock arrival at register clock pins, $corner $mode (ps)"
    puts [format "  %-22s %-9s %6s %9s %9s %9s %9s" registers clock count min mean max spread]

    # Top and bank registers
    set bank_prefixes [lmap bank $banks { string cat [get_full_name $bank] / }]
    foreach clock [all_clocks] {
        set own {}
        set copies [dict create]
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            set name [get_full_name $pin]
            set inside ""
            foreach prefix $bank_prefixes {
                if {[string equal -length [string length $prefix] $prefix $name]} {
                    set inside $prefix
                    break
                }
            }
            if {$inside eq ""} {
                lappend own $pin
            } else {
                dict lappend copies $inside $pin
            }
        }
        if {[llength $own]} {
            spread "top" $clock $own
        }
        foreach prefix $bank_prefixes {
            if {[dict exists $copies $prefix]} {
                spread [string trimright $prefix /] $clock [dict get $copies $prefix]
            } elseif {[get_name $clock] eq "clk"} {
                fail "no clk register found in [string trimright $prefix /]"
            }
        }
    }

    # SRAM clock pins
    set sram_pins {}
    foreach bank $banks {
        foreach cell [get_cells -quiet [literal [get_full_name $bank]]/*] {
            if {[string match fake* [get_property $cell ref_name]]} {
                lappend sram_pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
            }
        }
    }
    if {[llength $sram_pins]} {
        spread "SRAMs, every bank" [get_clocks clk] $sram_pins
    } else {
        fail "no SRAM clock pin found in the banks"
    }

    # Port registers
    puts ""
    puts "Port registers, $corner $mode (ps): data pin on a port through buffers only"
    puts [format "  %-22s %-9s %6s %9s %9s %9s %9s" registers clock count min mean max spread]
    set port_pins [dict create]
    foreach register [port_registers] {
        foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
            dict set port_pins [get_full_name $pin] $pin
        }
    }
    if {![dict size $port_pins]} {
        fail "no port register found"
    }
    foreach clock [all_clocks] {
        set chosen {}
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            if {[dict exists $port_pins [get_full_name $pin]]} {
                lappend chosen $pin
            }
        }
        if {[llength $chosen]} {
            spread "port registers" $clock $chosen
        }
    }
} elseif {$measure} {
    puts ""
    puts "Clock arrival not measured: ideal clocks"
}

step "clocks measured"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
finish
