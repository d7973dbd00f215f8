# ------------------------------------------------------------------
# netlist.tcl: chip netlist with the partitions as black boxes
# ------------------------------------------------------------------

yosys -import

foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top $::env(DESIGN_NAME)]
foreach master $::env(TOP_MASTERS) {
  lappend slang_args --blackboxed-module $master
}
dict for {key value} $::env(VERILOG_TOP_PARAMS) {
  lappend slang_args -G $key=$value
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)

hierarchy -top $::env(DESIGN_NAME)
opt_clean -purge
write_json $::env(TOP_GEN_DIR)/$::env(DESIGN_NAME).json
