source flow/load.tcl

set folder $::env(AGREEMENT_DIR)
set mode $::env(AGREEMENT_MODE)
set corner $::env(CORNERS)
set name $::env(TOP)_${mode}_$corner
set count 20

# extraction, as the flow's last stage does it
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $folder/$name.spef
read_spef $folder/$name.spef

# constraints again, so that port budgets count from the register nearest
# the mean arrival on the extracted wires, as sign-off reads them
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc compare_slack { first second } {
  expr { [get_property $first slack] < [get_property $second slack] ? -1 : 1 }
}

# one row an endpoint, worst first
# An endpoint that more than one clock captures keeps its worst check. Every
# endpoint is listed after the worst rows, so that the other side's worst
# endpoints can be looked up.
set stream [open $folder/$name.tsv.new w]
puts $stream "source\t$::env(INPUT_DB)\t$::env(SDC)\t$corner"
foreach side { max min } check { setup hold } {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  set rows {}
  set seen {}
  foreach end [lsort -command compare_slack $ends] {
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    if { [dict exists $seen $endpoint] } {
      continue
    }
    dict set seen $endpoint 1
    lappend rows [list [format %.4f $slack] $endpoint [get_full_name [get_property $end startpoint]]]
  }
  puts $stream "section\t$check\t[llength $rows]"
  set rank 0
  foreach row [lrange $rows 0 [expr { $count - 1 }]] {
    puts $stream "worst\t$check\t[incr rank]\t[join $row \t]"
  }
  foreach row $rows {
    puts $stream "endpoint\t$check\t[join $row \t]"
  }
  puts "$check $mode $corner: [llength $rows] endpoints, worst [lindex $rows 0 0] ns at [lindex $rows 0 1]"
}
puts $stream "end"
close $stream
file rename -force $folder/$name.tsv.new $folder/$name.tsv
