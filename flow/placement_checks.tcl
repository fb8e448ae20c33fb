# The flow stops here on what would otherwise surface only at sign-off.
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
if {[regexp {There are ([0-9]+) unconstrained endpoints} $report -> count]} {
  puts $report
  utl::error FLW 901 "$count unconstrained endpoints"
}

# SUPPLIES
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 902 "Supply pins on no net: [lrange $unconnected 0 9]"
}
