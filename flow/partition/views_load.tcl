# ------------------------------------------------------------------
# views_load.tcl: one corner's libraries and the routed database
# ------------------------------------------------------------------

set corner $::env(VIEW_CORNER)
set name   $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)

# Only this corner's libraries are read. With both corners loaded, a
# fast model gets the slow corner's clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
read_db $::env(RESULTS_DIR)/6_final.odb
