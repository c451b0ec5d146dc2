# bad input for the top's scan stitch: the pair that the SDC times against pclk is
# given as scan_in[254], so the stitch must stop when the APB clock's chain takes 255
# run: OUT=BUILD/mre_top ... openroad tests/cases/apb_scan_pair.tcl (make stitch-cases)
set ::env(PLACE_STEP) none
source flow/mre_top/place.tcl
load_placement pdn
set body [info body stitch_top_chains]
if {[string first "set apb_pair 255" $body] < 0} {
  error "stitch_top_chains no longer sets apb_pair 255; this case needs updating"
}
proc stitch_with_wrong_pair {report} [string map {"set apb_pair 255" "set apb_pair 254"} $body]
if {[catch {stitch_with_wrong_pair $out_dir/reports/scan_chains_case.txt} message]} {
  puts "stitch stopped: $message"
  exit 1
}
puts "stitch passed a chain on the wrong pair"
exit 0
