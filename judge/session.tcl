# ------------------------------------------------------------------
# session.tcl: shared procedures of the judge's timing sessions
# ------------------------------------------------------------------

namespace eval judge {
    variable records {}
    variable generated {}
    variable masters {}
    variable unannotated {}
}

# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------
proc judge::emit {args} {
    variable records
    lappend records [join $args "\t"]
}

proc judge::write_records {path} {
    variable records
    set handle [open $path.part w]
    foreach line $records { puts $handle $line }
    puts $handle "end"
    close $handle
    file rename -force $path.part $path
}

proc judge::ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
proc judge::read_design {libraries netlists top} {
    foreach path $libraries { read_liberty $path }
    foreach path $netlists { read_verilog $path }
    if {![link_design -no_black_boxes $top]} {
        error "link_design $top failed: a cell or module has no definition"
    }
}

proc judge::annotation {tag} {
    global judge
    variable unannotated
    # The report goes through a file because it bypasses
    # with_output_to_variable.
    set path $judge(records).annotation
    report_parasitic_annotation -report_unannotated > $path
    set handle [open $path]
    set report [read $handle]
    close $handle
    if {![regexp {Found (\d+) unannotated drivers} $report -> whole]} {
        error "report_parasitic_annotation gave no count of unannotated drivers"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "report_parasitic_annotation gave no count of partially unannotated drivers"
    }
    # A driver without parasitics counts only if it has loads, which CTS
    # dummy loads and unused memory outputs lack.
    set unannotated {}
    set loaded 0
    set section whole
    foreach line [split $report "\n"] {
        if {[string match "*partially unannotated*" $line]} { set section partial }
        if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> driver]} continue
        dict set unannotated $driver 1
        set pin [get_pins -quiet $driver]
        if {$pin eq ""} { error "unannotated driver $driver is not in the netlist" }
        # An unconnected output pin gives the net NULL, not an empty list
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            incr loaded
        }
    }
    emit annotation $tag $whole $partial $loaded
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# Every create_generated_clock is recorded on its way in, because
# OpenSTA keeps no master clock that a script can ask for.
rename create_generated_clock judge::create_generated_clock_sta
proc create_generated_clock {args} {
    lappend ::judge::generated $args
    uplevel 1 [list judge::create_generated_clock_sta {*}$args]
}

# Warnings of a command go to the records, so that a constraint or a
# parasitic that did not apply is seen.
proc judge::capture {kind args} {
    global judge
    set path $judge(records).$kind
    sta::redirect_file_begin $path
    set failed [catch {uplevel 1 $args} message]
    sta::redirect_file_end
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[string match Warning* $line] || [string match Error* $line]} {
            emit warning $kind [string map {"\t" " "} $line]
        }
    }
    close $handle
    if {$failed} { error $message }
}

proc judge::read_constraints {sdc} {
    set ::clock_tree_built 1
    capture sdc read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # The arrival property crashes OpenSTA 3.1 on a graph that has not
    # been searched when a generated clock exists, so search first. The
    # search also warns of a generated clock that its master cannot reach.
    capture search sta::worst_slack_cmd max
    capture search sta::worst_slack_cmd min
}

proc judge::option_value {words option} {
    set position [lsearch -exact $words $option]
    if {$position < 0} { return "" }
    return [lindex $words [expr {$position + 1}]]
}

proc judge::master_of {words} {
    set master [option_value $words -master_clock]
    if {$master ne ""} { return [get_name [get_clocks $master]] }

    set source [option_value $words -source]
    if {$source eq ""} { error "generated clock [option_value $words -name] has no -source" }
    set source_names {}
    foreach object $source { lappend source_names [get_full_name $object] }
    set defined {}
    foreach clock [all_clocks] {
        if {[$clock is_generated]} continue
        foreach pin [$clock sources] {
            if {[get_full_name $pin] in $source_names} { lappend defined [get_name $clock] }
        }
    }
    if {[llength [lsort -unique $defined]] == 1} { return [lindex $defined 0] }

    # A hierarchical pin has no timing vertex, so the clocks on the leaf
    # pins of its net stand in for it.
    set arriving {}
    foreach object $source {
        set pins [list $object]
        if {![catch {get_property $object is_hierarchical} hierarchical] && $hierarchical} {
            set pins {}
            foreach net [get_nets -quiet -of_objects $object] {
                foreach pin [get_pins -quiet -of_objects $net] {
                    if {![get_property $pin is_hierarchical]} { lappend pins $pin }
                }
            }
        }
        foreach pin $pins {
            foreach clock [get_property $pin clocks] { lappend arriving [get_name $clock] }
        }
    }
    set arriving [lsort -unique $arriving]
    if {[llength $arriving] != 1} {
        error "generated clock [option_value $words -name] has no single master (found: $arriving)"
    }
    return [lindex $arriving 0]
}

proc judge::emit_clocks {} {
    variable generated
    variable masters
    set masters {}
    foreach words $generated {
        dict set masters [option_value $words -name] [master_of $words]
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set master "-"
        if {[$clock is_generated]} {
            if {![dict exists $masters $name]} { error "generated clock $name was not seen in the SDC" }
            set master [dict get $masters $name]
        }
        emit clock $name [format %.3f [get_property $clock period]] [$clock is_generated] $master
    }
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------
# {clock {min seconds max seconds}} of the rising edge at a pin, from
# propagated clock tags only, so a generated clock's source tags are
# left out.
proc judge::rise_arrivals {pin} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            if {[dict exists $found $clock $side]} {
                set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
            }
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}
