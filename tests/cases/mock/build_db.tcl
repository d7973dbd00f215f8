# ------------------------------------------------------------------
# build_db.tcl: floorplan and placement of the mock top
# ------------------------------------------------------------------

set out      $::env(MOCK_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $out/views/mock_part.lef
read_lef $out/views/mock_gen.lef
read_verilog $out/mock_top.v
link_design mock_top

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The die is 2002 sites by 401 rows, so every partition origin below
# falls on the site grid.
initialize_floorplan -site asap7sc7p5t \
  -die_area  {0 0 108.108 108.27} \
  -core_area {0 0 108.108 108.27}
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------
place_inst -name u_gen -location {15.012 15.12} -orientation R0 -status FIRM
place_inst -name u_p1  -location {63.072 15.12} -orientation MY -status FIRM
place_inst -name u_p0  -location {15.012 63.18} -orientation R0 -status FIRM
place_inst -name u_p2  -location {63.072 63.18} -orientation MX -status FIRM

# Halo of 1.08 um around the generator partition
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.08 * $dbu)}]
odb::dbBox_create [$block findInst u_gen] $halo $halo $halo $halo

cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# ------------------------------------------------------------------
# Blockages
# ------------------------------------------------------------------
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

odb::dbBlockage_create $block [um 2.16] [um 40.5] [um 10.8] [um 59.4]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 [um 20.0] [um 97.2] [um 40.0] [um 99.9]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
place_pin -pin_name clk_ctrl_i -layer M5 -location {50.004 0.25} -pin_size {0.048 0.5}
place_pin -pin_name clk_byp_i  -layer M5 -location {56.004 0.25} -pin_size {0.048 0.5}
place_pin -pin_name bypass_en  -layer M5 -location {44.004 0.25} -pin_size {0.048 0.5}
place_pin -pin_name spare_i    -layer M4 -location {0.25 50.004} -pin_size {0.5 0.048}
place_pin -pin_name spare_o    -layer M4 -location {107.858 50.004} -pin_size {0.5 0.048}

# ------------------------------------------------------------------
# Top-level cells
# ------------------------------------------------------------------
place_inst -name u_clkmux     -location {52.002 5.13}  -status PLACED
place_inst -name u_clkmux_sel -location {46.008 5.13}  -status PLACED
place_inst -name u_dbuf       -location {40.014 50.22} -status PLACED
place_inst -name u_spare      -location {54.0   50.22} -status PLACED
detailed_placement
check_placement -verbose

# The spare net crosses the middle channel and must be left alone.
[$block findNet spare_n] setDoNotTouch 1

write_db $out/mock.odb
