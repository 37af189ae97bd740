# ==============================================================================
# scan_ends.tcl: reset and synchronizer tests for chain ends
# ==============================================================================

# The last flop of a chain drives scan_out, so it must hold a known value
# after reset and must not be a synchronizer stage. The file can also be
# sourced on its own on a stitched database with its liberty and
# constraints loaded, followed by find_synchronizers, find_reset_nets,
# find_known_registers and check_scan_ends.
set ::stage_pattern {^(.+)\.(stage1|stage2|sync_out)(\\?\[[0-9]+\\?\])?(\$.*)?$}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------
# The wrappers are found by the names that their registers keep in the flat
# netlist: stage1 and sync_out in atc_sync, stage1 and stage2 in
# atc_reset_sync (u_reg_core.u_request_sync.stage1, for example).
proc find_synchronizers {} {
    global stage_pattern synchronizer_kind
    array unset synchronizer_kind
    set stages [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst] && [regexp $stage_pattern [$inst getName] -> path stage]} {
            dict lappend stages $path $stage
        }
    }
    dict for {path names} $stages {
        if {"stage1" in $names && "sync_out" in $names} {
            set synchronizer_kind($path) level
        } elseif {"stage1" in $names && "stage2" in $names} {
            set synchronizer_kind($path) reset
        }
    }
}

proc synchronizer_stage {inst} {
    global stage_pattern synchronizer_kind
    if {[regexp $stage_pattern [$inst getName] -> path stage]
        && [info exists synchronizer_kind($path)]} {
        return $stage
    }
    return ""
}

# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------
proc output_expression {master pin} {
    # Liberty function of an output as a Tcl expression over value(PIN)
    global output_expressions
    set key $master/$pin
    if {[info exists output_expressions($key)]} {
        return $output_expressions($key)
    }
    set expression ""
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "" && $cell ne "NULL"} {
        set port [$cell find_liberty_port $pin]
        if {$port ne "" && $port ne "NULL" && [$port function] ne ""} {
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} [$port function] {$value(&)} expression
            set expression [string map {* && + ||} $expression]
        }
    }
    set output_expressions($key) $expression
    return $expression
}

proc forced_value {inst output known} {
    # Output value for every value of the inputs that known leaves open, or ""
    set expression [output_expression [[$inst getMaster] getName] $output]
    if {$expression eq ""} {
        return ""
    }
    set open {}
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && ![dict exists $known $name]} {
            lappend open $name
        }
    }
    if {[llength $open] > 10} {
        return ""
    }
    set result ""
    for {set pattern 0} {$pattern < (1 << [llength $open])} {incr pattern} {
        array unset value
        array set value $known
        set bit 0
        foreach name $open {
            set value($name) [expr {($pattern >> $bit) & 1}]
            incr bit
        }
        set outcome [expr $expression]
        if {$result eq ""} {
            set result $outcome
        } elseif {$outcome != $result} {
            return ""
        }
    }
    return $result
}

proc static_value {iterm} {
    # Constant of a pin from tie cells and case analysis, or ""
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set logic [sta::pin_sim_logic_value $pin]
    return [expr {$logic in {0 1} ? $logic : ""}]
}

# ------------------------------------------------------------------------------
# Reset nets
# ------------------------------------------------------------------------------
# A reset net carries the reset tree's value while every reset is asserted.
# The tree starts at the reset ports (SCAN_RESET_PORTS, asserted low) and at
# the stages of the reset synchronizers, which are cleared. It continues
# through registers that take a reset net on D, and through gates whose
# inputs are all reset nets or constants, such as the test-mode bypass of a
# reset synchronizer. A gate that also takes data ends it.
proc find_reset_nets {} {
    global reset_value synchronizer_kind stage_pattern
    array unset reset_value
    set block   [ord::get_db_block]
    set pending {}

    foreach name $::env(SCAN_RESET_PORTS) {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 913 "Scan ends: reset port $name is missing or unconnected."
        }
        set reset_value([[$bterm getNet] getName]) 0
        lappend pending [$bterm getNet]
    }

    foreach inst [$block getInsts] {
        if {![is_register $inst] || ![regexp $stage_pattern [$inst getName] -> path]
            || ![info exists synchronizer_kind($path)] || $synchronizer_kind($path) ne "reset"} {
            continue
        }
        foreach output [$inst getITerms] {
            set net [$output getNet]
            if {[$output isOutputSignal] && $net ne "NULL"} {
                set reset_value([$net getName]) [expr {[[$output getMTerm] getName] eq "QN"}]
                lappend pending $net
            }
        }
    }

    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst    [$iterm getInst]
            set known   [dict create]
            set through [is_register $inst]
            if {$through} {
                set through [expr {[[$iterm getMTerm] getName] eq "D"}]
                dict set known D $reset_value([$net getName])
            } else {
                set through 1
                foreach pin [$inst getITerms] {
                    if {![$pin isInputSignal]} {
                        continue
                    }
                    set input_net [$pin getNet]
                    if {$input_net ne "NULL" && [info exists reset_value([$input_net getName])]} {
                        dict set known [[$pin getMTerm] getName] $reset_value([$input_net getName])
                    } elseif {[set constant [static_value $pin]] ne ""} {
                        dict set known [[$pin getMTerm] getName] $constant
                    } else {
                        set through 0
                        break
                    }
                }
            }
            if {!$through} {
                continue
            }
            foreach output [$inst getITerms] {
                set output_net [$output getNet]
                if {![$output isOutputSignal] || $output_net eq "NULL"
                    || [info exists reset_value([$output_net getName])]} {
                    continue
                }
                set pin [[$output getMTerm] getName]
                if {[is_register $inst]} {
                    set value [expr {$pin eq "QN" ? ![dict get $known D] : [dict get $known D]}]
                } else {
                    set value [forced_value $inst $pin $known]
                }
                if {$value ne ""} {
                    set reset_value([$output_net getName]) $value
                    lappend pending $output_net
                }
            }
        }
    }
    return [array size reset_value]
}

# ------------------------------------------------------------------------------
# Registers known in reset
# ------------------------------------------------------------------------------
# The data input must be forced by the reset nets whatever the data is.
# Synthesis puts a synchronous clear or set as an AND or OR gate on D, and
# often merges it into the next gates of the datapath, so the cone of D is
# evaluated over up to three gates with reset nets at their asserted values
# and every other input open. Buffers and inverters are not counted. A clear
# from the datapath forces nothing.
proc reset_forced {net gates} {
    global reset_value
    if {$net eq "NULL"} {
        return ""
    }
    if {[info exists reset_value([$net getName])]} {
        return $reset_value([$net getName])
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
        return ""
    }
    set gate   [$driver getInst]
    set inputs {}
    foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs $pin
        }
    }
    if {[llength $inputs] > 1} {
        incr gates -1
    }
    if {$gates < 0} {
        return ""
    }
    set known [dict create]
    foreach pin $inputs {
        set value [reset_forced [$pin getNet] $gates]
        if {$value ne ""} {
            dict set known [[$pin getMTerm] getName] $value
        }
    }
    if {[dict size $known] == 0 && [llength $inputs] > 0} {
        return ""
    }
    return [forced_value $gate [[$driver getMTerm] getName] $known]
}

# The register must also be clocked during reset. Its clock pin has to reach
# a port through buffers and inverters, because a clock gate whose enable is
# unknown in reset would keep the clear from being taken.
proc known_in_reset {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inputs {}
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [expr {$net ne "NULL" && [reset_forced [[$inst findITerm D] getNet] 3] ne ""}]
}

proc data_sources {inst} {
    # Registers in the cone of D, or -1 if it reaches anything but gates,
    # registers, reset nets and constants
    global reset_value
    set pending [list [[$inst findITerm D] getNet]]
    set seen    [dict create]
    set sources {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            return -1
        }
        if {[dict exists $seen [$net getName]] || [info exists reset_value([$net getName])]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            return -1
        }
        set gate [$driver getInst]
        if {[is_register $gate]} {
            lappend sources [$gate getName]
            continue
        }
        foreach pin [$gate getITerms] {
            if {[$pin isInputSignal] && [static_value $pin] eq ""} {
                lappend pending [$pin getNet]
            }
        }
    }
    return [lsort -unique $sources]
}

# ------------------------------------------------------------------------------
# Registers known after the release
# ------------------------------------------------------------------------------
# A register cleared in reset can still load data once the reset is
# released, and an SRAM output that no write has set then makes it unknown
# (u_compare.s2_upgrade[2] in atc_xcheck-gate-1). The cone of D, traced
# through any number of gates, may therefore reach only reset nets,
# constants and registers that pass the same test. The set is found by
# removing registers from those known in reset until none reads a removed
# one. Call it after find_reset_nets.
proc find_known_registers {} {
    global known_register
    array unset known_register
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_register $inst] && [known_in_reset $inst]} {
            set known_register([$inst getName]) [data_sources $inst]
        }
    }

    set changed 1
    while {$changed} {
        set changed 0
        foreach name [array names known_register] {
            set sources $known_register($name)
            set keep    [expr {$sources ne "-1"}]
            foreach source $sources {
                if {$keep && ![info exists known_register($source)]} {
                    set keep 0
                }
            }
            if {!$keep} {
                unset known_register($name)
                set changed 1
            }
        }
    }
    return [array size known_register]
}

proc known_after_reset {inst} {
    global known_register
    return [info exists known_register([$inst getName])]
}

proc end_fault {inst} {
    # Why a register cannot end a chain, or ""
    set stage [synchronizer_stage $inst]
    if {$stage ne ""} {
        return "synchronizer stage $stage"
    }
    if {![known_after_reset $inst]} {
        return "not known after reset"
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain end check
# ------------------------------------------------------------------------------
# Each scan_out port is traced back through buffers and inverters to the flop
# that drives it. A port driven from a partition pin is left to the
# partition's own run.
proc check_scan_ends {} {
    set faults 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net  [$bterm getNet]
        set inst ""
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[is_register $driver] || [[$driver getMaster] isBlock]} {
                set inst $driver
                break
            }
            set inputs {}
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} {
                    lappend inputs $pin
                }
            }
            if {[llength $inputs] != 1} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
        if {$inst ne "" && [[$inst getMaster] isBlock]} {
            continue
        }
        if {$inst eq ""} {
            puts "Scan end $index: no flop drives scan_out\[$index\]"
            incr faults
            continue
        }
        set fault [end_fault $inst]
        if {$fault ne ""} {
            puts "Scan end $index: [$inst getName] is $fault"
            incr faults
        } else {
            puts "Scan end $index: [$inst getName] is known after reset"
        }
    }
    if {$faults > 0} {
        utl::error FLW 914 "Scan ends: $faults chain ends may not drive scan_out."
    }
}
