# Steps of the place-and-route tool that OpenROAD has no command for. The
# layout scripts under flow/ source this file through PNR_HOOKS, which the
# pnr_cmd of tools.mk sets, and call these procedures by name.

# extraction of a routed database; a layout that the router left with
# violations is still extracted, so that its timing can be read
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
}

# rounds of setup and hold repair on extracted parasitics, each routed and
# extracted again, a round that ends worse taken back; with more set, the
# further rounds and the gains of any size that the tool offers. By default
# the tool also pads hold paths that meet the margin narrowly.
proc repair_on_extraction {rounds setup_margin hold_margin more} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set extra {}
  if {$more} { lappend extra -more_rounds -all_gains }
  # with HOLD_PADDING at 0, ends that meet the hold margin get no extra delay
  if {[info exists ::env(HOLD_PADDING)] && !$::env(HOLD_PADDING)} { lappend extra -hold_args -hold_missed_only }
  repair_routed_timing -rounds $rounds {*}$extra -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
}
