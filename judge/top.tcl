# ------------------------------------------------------------------
# top.tcl: sink arrivals and trunk limits at the top level
# ------------------------------------------------------------------

judge::read_design $judge(libraries) $judge(netlists) $judge(design)
judge::capture spef read_spef $judge(spef)
judge::annotation top
judge::read_constraints $judge(sdc)
judge::emit_clocks

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------
set sinks {}
foreach instance [get_cells *] {
    set master [get_property $instance ref_name]
    if {$master ni $judge(masters)} continue
    set name [get_full_name $instance]
    judge::emit instance $name $master
    foreach pin [get_pins -of_objects $instance] {
        set port [$pin liberty_port]
        if {$port eq "NULL" || ![get_property $port is_clock]} continue
        set pin_name [get_full_name $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            judge::emit unconnected $name [get_property $pin lib_pin_name]
            continue
        }
        set arrivals [judge::rise_arrivals $pin]
        if {[dict size $arrivals] == 0} {
            judge::emit unclocked $name [get_property $pin lib_pin_name]
            continue
        }
        lappend sinks $pin
        set late_slew [format %.3f [get_property $pin slew_max_rise]]
        set early_slew [format %.3f [get_property $pin slew_min_rise]]
        dict for {clock times} $arrivals {
            if {![dict exists $times min] || ![dict exists $times max]} {
                error "$pin_name has no early or no late arrival of $clock"
            }
            judge::emit sink $name [get_property $pin lib_pin_name] $clock \
                [judge::ps [dict get $times max]] [judge::ps [dict get $times min]] $late_slew $early_slew
        }
    }
}
if {[llength $sinks] == 0} { error "no partition clock pin carries a clock" }

# ------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------
# Walk up from every sink through buffers and inverters. The walk stops
# at a port, a partition pin (a generated clock) or any other cell,
# such as the clock mux.
set trunk {}
set pending $sinks
while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $trunk $net_name]} continue
    dict set trunk $net_name traced
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [[$driver instance] liberty_cell]
        if {$cell eq "NULL"} continue
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        foreach input [get_pins -of_objects [$driver instance] -filter "direction==input"] {
            lappend pending $input
        }
    }
}
if {$judge(prefix) ne ""} {
    set named [get_nets -quiet $judge(prefix)*]
    if {[llength $named] == 0} { error "no net is named with the trunk prefix $judge(prefix)" }
    foreach net $named {
        set net_name [get_full_name $net]
        if {[dict exists $trunk $net_name]} {
            dict set trunk $net_name traced,named
        } else {
            dict set trunk $net_name named
        }
    }
}

close [open $judge(checks) w]
foreach net_name [lsort [dict keys $trunk]] {
    set net [get_nets $net_name]
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
                     [get_ports -quiet -of_objects $net -filter "direction==input"]]
    foreach driver $drivers {
        if {[dict exists $judge::unannotated [get_full_name $driver]]} {
            error "trunk net $net_name has no parasitics from the top SPEF"
        }
    }
    set driven_by port
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set cell [[$driver instance] liberty_cell]
        set driven_by [expr {[get_name $cell] in $judge(masters) ? "partition" : "cell"}]
    }
    judge::emit trunk $net_name [dict get $trunk $net_name] $driven_by [llength [get_pins -of_objects $net]] \
        [format %.3f $worst] $worst_pin
    set checks [open $judge(checks) a]
    puts $checks "net $net_name"
    close $checks
    report_check_types -max_slew -max_capacitance -net $net -max_count 100000 -digits 3 \
        -no_line_splits >> $judge(checks)
}

judge::write_records $judge(records)
