# ------------------------------------------------------------------
# clock_split.tcl: clock path split of the worst boundary paths
# ------------------------------------------------------------------

source $env(JUDGE_INPUTS)
# The inputs may be the judge's own, so every file goes to SPLIT_OUT
# (or beside the judge's records under another name), never over them.
set judge(records) [expr {[info exists env(SPLIT_OUT)] ? $env(SPLIT_OUT) : "$judge(records).split"}]
source [file join [file dirname [file normalize [info script]]] session.tcl]
set count [expr {[info exists env(SPLIT_COUNT)] ? $env(SPLIT_COUNT) : 30}]
set late_derate 1.05
set early_derate 0.95

judge::read_design $judge(libraries) $judge(netlists) $judge(design)
judge::capture spef read_spef $judge(spef)
foreach {instance path} $judge(instance_spefs) {
    judge::capture spef read_spef -path $instance $path
}
judge::read_constraints $judge(sdc)

set partitions {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] in $judge(masters)} {
        lappend partitions [get_full_name $instance]
    }
}

proc owner_of {name} {
    set slash [string first / $name]
    if {$slash < 0} { return top }
    return [string range $name 0 [expr {$slash - 1}]]
}

# ------------------------------------------------------------------
# Worst endpoints between partitions
# ------------------------------------------------------------------
set launch {}
foreach pin [all_registers -clock_pins] {
    dict lappend launch [owner_of [get_full_name $pin]] $pin
}
set worst {}
foreach owner $partitions {
    if {![dict exists $launch $owner]} continue
    foreach path_end [find_timing_paths -from [dict get $launch $owner] -path_delay max \
                          -group_path_count $sta::group_path_count_max -endpoint_path_count 1] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set to [owner_of $end]
        if {$to eq $owner || $to ni $partitions} continue
        set slack [expr {[get_property $path_end slack] * 1e-12}]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
            dict set worst $end [list $slack $start]
        }
    }
}
set ranked {}
dict for {end entry} $worst { lappend ranked [list [lindex $entry 0] [lindex $entry 1] $end] }
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]

# ------------------------------------------------------------------
# Clock arrivals along one path
# ------------------------------------------------------------------
# Latest (max) or earliest (min) propagated rise arrival of clock
# at a pin, in seconds from the clock edge.
proc clock_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name]} continue
        if {$name ne $clock} continue
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
    return $found
}

# Pins from the clock source to the register clock pin, in order.
proc clock_pins {path stop} {
    set pins [lreverse [$path pins]]
    if {$stop eq ""} { return $pins }
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $stop]
    return [lrange $pins 0 [expr {$index - 1}]]
}

proc in_partition {pin} {
    global partitions
    return [expr {[owner_of [get_full_name $pin]] in $partitions}]
}

proc first_inside {pins} {
    foreach pin $pins {
        if {[in_partition $pin]} { return $pin }
    }
    error "clock path reaches no partition"
}

proc ps {seconds} { return [format %.3f [expr {$seconds * 1e12}]] }

# ------------------------------------------------------------------
# Split of launch and capture clock paths
# ------------------------------------------------------------------
set reports {}
set crpr_credit {}
foreach entry $ranked {
    lassign $entry slack start end
    sta::redirect_string_begin
    report_checks -from [get_pins $start] -to [get_pins $end] -path_delay max \
        -format full_clock_expanded -fields {slew cap} -digits 3
    set text [sta::redirect_string_end]
    append reports $text
    set credit 0.000
    regexp -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
    dict set crpr_credit $end $credit
}
set handle [open $judge(records).reports w]
puts -nonewline $handle $reports
close $handle

set top_cells {}
set top_nets {}
foreach entry $ranked {
    lassign $entry slack start end
    set path_end [lindex [find_timing_paths -from [get_pins $start] -to [get_pins $end] -path_delay max] 0]
    set clock [get_name [get_property $path_end endpoint_clock]]
    set launch_pins [clock_pins [$path_end path] $start]
    set capture_pins [clock_pins [$path_end target_clk_path] ""]

    # Common pin
    set common ""
    foreach one $launch_pins other $capture_pins {
        if {$one eq "" || $other eq "" || [get_full_name $one] ne [get_full_name $other]} break
        set common $one
    }
    set launch_split [lindex $launch_pins [expr {[lsearch -exact $launch_pins $common] + 1}]]
    set capture_split [lindex $capture_pins [expr {[lsearch -exact $capture_pins $common] + 1}]]

    # Arrivals, late on launch and early on capture
    set common_late [clock_arrival $common $clock max]
    set common_early [clock_arrival $common $clock min]
    set launch_pin [first_inside $launch_pins]
    set capture_pin [first_inside $capture_pins]
    set launch_entry [clock_arrival $launch_pin $clock max]
    set capture_entry [clock_arrival $capture_pin $clock min]
    set launch_register [clock_arrival [lindex $launch_pins end] $clock max]
    set capture_register [clock_arrival [lindex $capture_pins end] $clock min]

    set launch_top [expr {$launch_entry - $common_late}]
    set capture_top [expr {$capture_entry - $common_early}]
    set launch_inside [expr {$launch_register - $launch_entry}]
    set capture_inside [expr {$capture_register - $capture_entry}]
    set late_share [expr {($late_derate - 1.0) / $late_derate}]
    set early_share [expr {(1.0 - $early_derate) / $early_derate}]
    set top_cost [expr {$launch_top * $late_share + $capture_top * $early_share}]
    set inside_cost [expr {$launch_inside * $late_share + $capture_inside * $early_share}]

    judge::emit split [owner_of $start] [owner_of $end] $start $end [ps $slack] \
        [get_full_name $common] [get_full_name $launch_split] [get_full_name $capture_split] \
        [ps $common_late] [ps $common_early] [ps [expr {$common_late - $common_early}]] \
        [dict get $crpr_credit $end] \
        [ps $launch_top] [ps $capture_top] [ps $launch_inside] [ps $capture_inside] \
        [ps $top_cost] [ps $inside_cost]

    # Top-level clock cells and nets past the common pin
    foreach pins [list $launch_pins $capture_pins] {
        set past 0
        foreach pin $pins {
            if {$pin eq $common} { set past 1 }
            if {!$past || [in_partition $pin]} continue
            set instance [get_cells -quiet -of_objects $pin]
            if {$instance ne ""} { lappend top_cells [get_full_name $instance] }
            lappend top_nets [get_full_name [get_nets -of_objects $pin]]
        }
        # The wire into the partition may be derated by the net of its load
        lappend top_nets [get_full_name [get_nets -of_objects [first_inside $pins]]]
    }
}

# ------------------------------------------------------------------
# Slack under changed derates
# ------------------------------------------------------------------
proc retime {tag ranked} {
    foreach entry $ranked {
        lassign $entry slack start end
        set path_end [lindex [find_timing_paths -from [get_pins $start] -to [get_pins $end] -path_delay max] 0]
        judge::emit retime $tag $end [ps $slack] [format %.3f [get_property $path_end slack]]
    }
}

# The top-level trunk past every common pin is timed without derate,
# the rest of the chip as the judge times it.
set top_cells [lsort -unique $top_cells]
set top_nets [lsort -unique $top_nets]
judge::emit trunk_objects [llength $top_cells] [llength $top_nets]
foreach side {-early -late} {
    set_timing_derate -cell_delay $side 1.0 [get_cells $top_cells]
    set_timing_derate -net_delay $side 1.0 [get_nets $top_nets]
}
retime top_trunk_underated $ranked

unset_timing_derate
set_timing_derate -data -early $early_derate
set_timing_derate -data -late $late_derate
set_timing_derate -clock -early 1.0
set_timing_derate -clock -late 1.0
retime clock_underated $ranked

unset_timing_derate
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate
sta::set_crpr_enabled 0
retime crpr_off $ranked

judge::write_records $judge(records)
