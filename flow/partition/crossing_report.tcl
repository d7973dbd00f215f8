# ------------------------------------------------------------------
# crossing_report.tcl: reset and crossing slack of a routed front end
# ------------------------------------------------------------------
# make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/partition/config.mk MASTER=mc_frontend SIZE=full WORK_HOME=$PWD/build/part/full/mc_frontend run RUN_SCRIPT=$PWD/flow/partition/crossing_report.tcl

set corners $::env(CORNERS)

# ------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
set_cmd_units -time ps -capacitance fF
read_db $::env(RESULTS_DIR)/6_final.odb

# Each corner reads the SPEF, as in corner_report.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

# ------------------------------------------------------------------
# Path groups
# ------------------------------------------------------------------
set resets [get_ports {rst_host_n rst_ctrl_n por_n}]
set sides  {clk_host {clk_host} clk_ctrl {clk_ctrl clk_div}}

# Registers by name, with their clock side
set registers [dict create]
dict for {side clocks} $sides {
  foreach register [all_registers -clock $clocks -edge_triggered] {
    dict set registers [get_full_name $register] [list $side $register]
  }
}

# A crossing FIFO holds a slot array and registers on both sides
set fifos {}
dict for {name entry} $registers {
  if { [regexp {^(.+)\.slots\[} $name -> fifo] && $fifo ni $fifos } {
    lappend fifos $fifo
  }
}
set crossings {}
foreach fifo [lsort $fifos] {
  set found {}
  dict for {name entry} $registers {
    set side [lindex $entry 0]
    if { [string first "$fifo." $name] == 0 && $side ni $found } {
      lappend found $side
    }
  }
  if { [llength $found] == 2 } {
    lappend crossings $fifo
  }
}
if { [llength $crossings] == 0 } {
  error "no crossing FIFO found among the registers"
}

# Registers of one FIFO on one side, slots or the rest
proc fifo_registers { fifo side kind } {
  set found {}
  dict for {name entry} $::registers {
    lassign $entry register_side register
    if { $register_side ne $side || [string first "$fifo." $name] != 0 } {
      continue
    }
    set slot [expr { [string first "$fifo.slots\[" $name] == 0 }]
    if { ($kind eq "slots") == $slot } {
      lappend found $register
    }
  }
  return $found
}

# Endpoints and worst slack of the paths from a list to clocks
proc worst { from to corner } {
  if { [llength $from] == 0 } {
    return {}
  }
  set ends [find_timing_paths -from $from -to [get_clocks $to] -path_delay max -scenes $corner \
              -group_path_count 1000000 -endpoint_path_count 1]
  set slacks [dict create]
  foreach end $ends {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $slacks
}

proc row { label slacks } {
  if { [dict size $slacks] == 0 } {
    puts [format "  %-44s %9d %18s" $label 0 -]
  } else {
    set least [tcl::mathfunc::min {*}[dict values $slacks]]
    puts [format "  %-44s %9d %18.2f" $label [dict size $slacks] $least]
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
foreach corner $corners {
  puts "\nCorner $corner"
  puts [format "  %-44s %9s %18s" Paths Endpoints "Worst slack (ps)"]
  dict for {side clocks} $sides {
    row "resets to $side" [worst $resets $clocks $corner]
  }
  dict for {source source_clocks} $sides {
    dict for {target target_clocks} $sides {
      if { $source eq $target } {
        continue
      }
      set covered {}
      foreach fifo $crossings {
        foreach kind {pointer slots} {
          set slacks [worst [fifo_registers $fifo $source $kind] $target_clocks $corner]
          if { [dict size $slacks] } {
            row [format "%-12s %-8s %s to %s" $fifo $kind $source $target] $slacks
            lappend covered {*}[dict keys $slacks]
          }
        }
      }

      # Endpoints that no FIFO's paths reach
      set other [dict create]
      dict for {pin slack} [worst [get_clocks $source_clocks] $target_clocks $corner] {
        if { $pin ni $covered } {
          dict set other $pin $slack
        }
      }
      row [format "%-12s %-8s %s to %s" other "" $source $target] $other
      foreach pin [lsort [dict keys $other]] {
        puts "    $pin"
      }
    }
  }
}
