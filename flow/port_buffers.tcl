# buffer_ports passes over an input under case analysis, so test_mode gets its port buffer here.
set net [[[ord::get_db_block] findBTerm test_mode] getNet]
set loads [$net getITerms]
set buffered 0
if {[llength $loads] == 1} {
  set master [[[lindex $loads 0] getInst] getMaster]
  set buffered [string match BUF* [$master getName]]
}
if {[llength $loads] > 0 && !$buffered} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name test_mode_buffer -net_name test_mode_buffered
}
