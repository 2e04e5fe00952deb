# =============================================================================
# place_repair.tcl : setup repair on the placed design, before legalization
# =============================================================================

# Sizing and buffering on placed wires, with ideal clocks. Hold waits for the
# clock tree.
estimate_parasitics -placement
puts "place: worst setup slack before repair [format %.1f [worst_slack -max]]"
repair_timing_helper -setup
puts "place: worst setup slack after repair [format %.1f [worst_slack -max]]"
