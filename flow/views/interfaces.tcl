# INTERFACES
# The resets have no hold check in functional mode, since their hold is a false path there.
set interfaces {
  pixel    from {pix_valid pix_data[*] pix_first pix_cu_size pix_qp[*] pix_slice_start}
  pixel    to   {pix_ready}
  entropy  from {ec_ready}
  entropy  to   {ec_valid ec_data[*] ec_last}
  cost     from {cost_ready}
  cost     to   {cost_valid cost_data[*]}
  apb      from {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}
  apb      to   {apb_rdata[*] apb_ready apb_slverr}
  scan     from {scan_in[*]}
  scan     to   {scan_out[*]}
  reset    from {rst_n presetn}
}

proc worst_slack {direction ports side corner} {
  set worst ""
  foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $side -scenes $corner \
      -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed $side path $direction $ports at $corner"
  }
  return $worst
}

# One line for each corner and interface: worst setup and hold slack in ps
proc port_summary {mode interfaces} {
  set lines {}
  foreach corner {SS FF} {
    foreach {link direction ports} $interfaces {
      set side [expr {$direction eq "from" ? "in" : "out"}]
      set setup [format %.1f [worst_slack $direction $ports max $corner]]
      if {$link eq "reset" && $mode eq "func"} {
        set hold -
      } else {
        set hold [format %.1f [worst_slack $direction $ports min $corner]]
      }
      lappend lines [format "%-6s %-6s %-8s %-4s %8s %8s" $mode $corner $link $side $setup $hold]
    }
  }
  return $lines
}
