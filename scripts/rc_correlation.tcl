# ==========================================================================
# rc_correlation.tcl : routed lengths and estimated timing for RC fits
# ==========================================================================

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "rc_correlation.tcl: $name is not set"
    }
    return $::env($name)
}

set step [require RC_STEP]
read_db [require RC_ODB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Routed lengths
# --------------------------------------------------------------------------

if {$step eq "lengths"} {
    set out [open [require RC_OUT] w]
    puts $out "net\ttype\tlayer\tamount"
    set wired 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set type [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts $out "$name\t$type\tnone\t0"
            continue
        }
        incr wired
        array unset length
        array unset cuts

        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [odb::dbWirePathShape_shape_get $piece]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    if {![info exists cut_of($via)]} {
                        set count 0
                        foreach box [$via getBoxes] {
                            set layer [$box getTechLayer]
                            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                                set cut_of($via) [$layer getName]
                                incr count
                            }
                        }
                        if {$count == 0} { error "via [$via getName] has no cut" }
                        set share_of($via) [expr {1.0 / $count}]
                    }
                    set cut $cut_of($via)
                    if {![info exists cuts($cut)]} { set cuts($cut) 0.0 }
                    set cuts($cut) [expr {$cuts($cut) + $share_of($via)}]
                } else {
                    # A segment's box reaches half its width past each end point.
                    set long [expr {max([$shape getDX], [$shape getDY])}]
                    set wide [expr {min([$shape getDX], [$shape getDY])}]
                    set layer [[odb::dbWirePathShape_layer_get $piece] getName]
                    if {![info exists length($layer)]} { set length($layer) 0.0 }
                    set length($layer) [expr {$length($layer) + double($long - $wide) / $dbu}]
                }
            }
        }

        foreach layer [lsort [array names length]] { puts $out "$name\t$type\t$layer\t[format %.4f $length($layer)]" }
        foreach cut [lsort [array names cuts]] { puts $out "$name\t$type\t$cut\t[format %.4f $cuts($cut)]" }
    }

    close $out
    if {$wired == 0} { error "no routed net in [require RC_ODB]" }
    puts "rc_correlation: $wired routed nets"
    exit 0
}

# --------------------------------------------------------------------------
# Timing under one set of parasitics
# --------------------------------------------------------------------------

if {$step ne "timing"} { error "rc_correlation.tcl: unknown RC_STEP $step" }

# Corners as the flow names them, each with its own Liberty and SPEF
set corners {}
foreach pair [require RC_LIBERTY] {
    lassign [split $pair =] corner library
    dict set corners $corner $library
}
define_corners {*}[dict keys $corners]
dict for {corner library} $corners { read_liberty -corner $corner $library }

# Parasitics go in ahead of the SDC because its input delays refer to clock
# arrivals, which the timer keeps from the first search, as in sign-off.
set source [require RC_PARASITICS]
proc load_parasitics {source} {
    if {$source eq "spef"} {
        foreach pair [require RC_SPEF] {
            lassign [split $pair =] corner spef
            read_spef -corner $corner $spef
        }
    } elseif {$source eq "global_route"} {
        estimate_parasitics -global_routing
    } elseif {$source eq "placement"} {
        estimate_parasitics -placement
    } else {
        error "rc_correlation.tcl: unknown RC_PARASITICS $source"
    }
}

if {$source ne "spef"} { source [require RC_LAYER_FILE] }
if {$source eq "global_route"} {
    source [require RC_ROUTING_LAYERS]
    global_route -allow_congestion
}
load_parasitics $source

# The database holds its clock tree, so port delays refer to clock arrivals.
set ::clock_tree_built 1
read_sdc [require RC_SDC]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
load_parasitics $source

set_cmd_units -time ns -capacitance fF -resistance kohm
set out [open [require RC_OUT] w]
puts $out "kind\tname\tvalue"
puts $out "worst\tsetup\t[format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $out "worst\thold\t[format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts $out "total\tsetup\t[format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"

# Path slacks by endpoint
foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
        puts $out "$side\t[get_full_name [$end pin]]\t[format %.4f [expr {[$end slack] * 1e9}]]"
    }
}

report_checks -path_delay max -group_path_count 5 -fields {input_pin cap slew} -digits 4 > [file rootname [require RC_OUT]].setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {input_pin cap slew} -digits 4 > [file rootname [require RC_OUT]].hold.rpt
close $out
exit 0
