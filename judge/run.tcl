# ------------------------------------------------------------------
# run.tcl: entry of every judge session
# ------------------------------------------------------------------

source $env(JUDGE_INPUTS)
set judge_dir [file dirname [file normalize [info script]]]
if {[catch {
    source [file join $judge_dir session.tcl]
    source [file join $judge_dir $judge(step).tcl]
} message]} {
    puts "judge-error: $message"
    puts $::errorInfo
    exit 1
}
exit 0
