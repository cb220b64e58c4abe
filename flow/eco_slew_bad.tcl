# BAD INPUTS FOR THE SLEW AND HOLD ROUND
# Each case of HONDO_ECO_BAD breaks one step of flow/eco_slew.tcl, which then runs unchanged; the
# check named beside the case must stop the round ('make eco-slew-bad').
#   no_report  the detailed router's violation report is deleted after the route  (FLW-0062)
#   violation  one violation is added to that report                               (FLW-0061)
#   unwired    the first held net does not get its wire back                       (FLW-0051)
switch -- $::env(HONDO_ECO_BAD) {
  no_report {
    rename ::detailed_route ::eco_bad_detailed_route
    proc ::detailed_route {args} {
      ::eco_bad_detailed_route {*}$args
      file delete $::env(REPORTS_DIR)/6_0_eco_drc.rpt
    }
  }
  violation {
    rename ::detailed_route ::eco_bad_detailed_route
    proc ::detailed_route {args} {
      ::eco_bad_detailed_route {*}$args
      set fh [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt a]
      puts $fh "violation type: Short"
      puts $fh "\tsrcs: net1 net2"
      puts $fh "\tbbox = ( 10, 10 ) - ( 10.1, 10.1 ) on Layer M2"
      close $fh
    }
  }
  unwired {
    rename ::odb::dbWire_attach ::eco_bad_dbWire_attach
    proc ::odb::dbWire_attach {wire net} {
      if {![info exists ::eco_bad_skipped]} {
        set ::eco_bad_skipped [$net getName]
        puts "ECO bad input: the wire of [$net getName] is not attached again"
        return
      }
      ::eco_bad_dbWire_attach $wire $net
    }
  }
  default {
    utl::error FLW 63 "HONDO_ECO_BAD: unknown case '$::env(HONDO_ECO_BAD)'"
  }
}
source $::env(HONDO_ECO_ROUND_SCRIPT)
