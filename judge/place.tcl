# ------------------------------------------------------------------
# place.tcl: placement legality of the final top database
# ------------------------------------------------------------------

read_db $judge(odb)

set unplaced 0
foreach instance [[ord::get_db_block] getInsts] {
    if {![$instance isPlaced]} { incr unplaced }
}

set failed [catch {check_placement -verbose -report_file_name $judge(report)} message]
judge::emit placement $failed $unplaced [string map {"\t" " " "\n" " "} $message]

judge::write_records $judge(records)
