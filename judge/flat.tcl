# ------------------------------------------------------------------
# flat.tcl: whole-chip timing with every partition's own netlist
# ------------------------------------------------------------------

judge::read_design $judge(libraries) $judge(netlists) $judge(design)
judge::capture spef read_spef $judge(spef)
foreach {instance path} $judge(instance_spefs) {
    judge::capture spef read_spef -path $instance $path
}
judge::annotation flat
judge::read_constraints $judge(sdc)
judge::emit_clocks

set partitions {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {$master ni $judge(masters)} continue
    if {![get_property $instance is_hierarchical]} {
        error "[get_full_name $instance] is linked to a model, not to its netlist"
    }
    lappend partitions [get_full_name $instance]
    judge::emit instance [get_full_name $instance] $master
}
if {[llength $partitions] == 0} { error "no partition instance in the flat netlist" }

proc owner_of {name} {
    set slash [string first / $name]
    if {$slash < 0} { return top }
    return [string range $name 0 [expr {$slash - 1}]]
}

# ------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------
set area {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} { error "[get_full_name $instance] has no Liberty cell" }
    set cell_name [get_name $cell]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]} {
        set kind physical
    } elseif {[string match *_ASAP7_75t_* $cell_name]} {
        set kind standard
    } else {
        set kind macro
    }
    set owner [owner_of [get_full_name $instance]]
    dict update area $owner,$kind entry {
        if {![info exists entry]} { set entry {0 0.0} }
        lassign $entry count sum
        set entry [list [incr count] [expr {$sum + [get_property $cell area]}]]
    }
}
dict for {key entry} $area {
    lassign [split $key ,] owner kind
    judge::emit area $owner $kind [lindex $entry 0] [format %.4f [lindex $entry 1]]
}

# ------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------
set launch {}
set by_clock {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set owner [owner_of [get_full_name $pin]]
    if {$owner ni $partitions} { error "register clock pin [get_full_name $pin] lies outside every partition" }
    dict lappend launch $owner $pin
    dict for {clock times} [judge::rise_arrivals $pin] {
        dict lappend by_clock $owner,$clock $pin
        dict lappend arrivals $owner,$clock [list [dict get $times max] [dict get $times min]]
    }
}
dict for {key values} $arrivals {
    lassign [split $key ,] owner clock
    set late 0.0
    set early 0.0
    set latest -1e30
    set earliest 1e30
    foreach pair $values {
        lassign $pair max min
        set late [expr {$late + $max}]
        set early [expr {$early + $min}]
        set latest [expr {max($latest, $max)}]
        set earliest [expr {min($earliest, $min)}]
    }
    set count [llength $values]
    judge::emit registers $owner $clock $count [judge::ps [expr {$late / $count}]] \
        [judge::ps [expr {$early / $count}]] [judge::ps $earliest] [judge::ps $latest]
}

# ------------------------------------------------------------------
# Inter-partition paths
# ------------------------------------------------------------------
proc emit_path_ends {kind path_ends keep} {
    set count 0
    foreach path_end $path_ends {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        if {![{*}$keep [owner_of $start] [owner_of $end]]} continue
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "-" : [get_name $start_clock]}]
        set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_name $end_clock]}]
        judge::emit $kind [owner_of $start] [owner_of $end] $start $end $start_clock $end_clock \
            [format %.3f [get_property $path_end slack]]
        incr count
    }
    return $count
}

proc between_partitions {start end} {
    global partitions
    return [expr {$start ne $end && $start in $partitions && $end in $partitions}]
}

proc inside {owner start end} {
    return [expr {$start eq $owner && $end eq $owner}]
}

foreach owner $partitions {
    if {![dict exists $launch $owner]} continue
    foreach delay {max min} {
        set path_ends [find_timing_paths -from [dict get $launch $owner] -path_delay $delay \
                           -group_path_count $sta::group_path_count_max -endpoint_path_count 1]
        set count [emit_path_ends [expr {$delay eq "max" ? "setup" : "hold"}] $path_ends between_partitions]
        judge::emit searched $owner $delay $count
    }
}

# ------------------------------------------------------------------
# Crossings inside a partition
# ------------------------------------------------------------------
# A divided clock and its master meet inside the channels. Each
# direction gets its own search, so that a path on one clock alone
# cannot hide a crossing at the same endpoint.
dict for {divided master} $judge::masters {
    foreach owner $partitions {
        if {![dict exists $by_clock $owner,$divided] || ![dict exists $by_clock $owner,$master]} continue
        foreach {from to} [list $master $divided $divided $master] {
            foreach delay {max min} {
                set path_ends [find_timing_paths -from [dict get $by_clock $owner,$from] -to [get_clocks $to] \
                                   -path_delay $delay -group_path_count $sta::group_path_count_max \
                                   -endpoint_path_count 1]
                set kind [expr {$delay eq "max" ? "crossing_setup" : "crossing_hold"}]
                set count [emit_path_ends $kind $path_ends [list inside $owner]]
                judge::emit crossed $owner $from $to $delay $count
            }
        }
    }
}

judge::write_records $judge(records)
