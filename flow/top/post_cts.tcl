# ------------------------------------------------------------------
# post_cts.tcl: repair after the top's clock step
# ------------------------------------------------------------------
# The DRAM inputs are budgeted from the pad clock's edge, so each needs
# hold delay of about the clock latency of its channel's registers. On
# chip9 that is thousands of hold buffers, above the resizer's default
# cap of 20% of the instance count (RSZ-0060), so the cap is raised here
# and the flow's own repair in the clock step is skipped.
repair_timing_helper -max_buffer_percent 100

set result [catch { detailed_placement } message]
if { $result != 0 } {
  error "Detailed placement failed after the clock step: $message"
}
check_placement -verbose
