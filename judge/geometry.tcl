# ------------------------------------------------------------------
# geometry.tcl: die, cells and clock nets for the placement picture
# ------------------------------------------------------------------

read_db $judge(odb)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
    global scale
    return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                 [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

judge::emit die {*}[microns [$block getDieArea]]

foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master getType] eq "CORE"} {
        set kind cell
    } else {
        continue
    }
    judge::emit box $kind [$instance getName] {*}[microns [$instance getBBox]]
}

set nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $judge(nets) || ($judge(prefix) ne "" && [string match $judge(prefix)* $name])} {
        lappend nets $net
    }
}
if {[llength $nets] == 0} { error "none of the clock nets is in the database" }

foreach net $nets {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
        judge::emit pin [$net getName] [$iterm getIoType] $x $y [[$iterm getInst] getName]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
        judge::emit pin [$net getName] $direction $x $y [$bterm getName]
    }
}

judge::write_records $judge(records)
