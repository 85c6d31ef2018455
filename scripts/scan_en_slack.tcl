# Worst setup and hold slack from the scan_en port to the scan flops, in
# one mode and corner of a finished sign-off run, for the run records.
# The sign-off's slack items judge every endpoint; this only names the
# enable's own figure, which those items do not print.
#   SIGNOFF_OUT=build/signoff/psc_chip MODE=shift CORNER=slow_1p08V_125C \
#     openroad -no_init -exit scripts/scan_en_slack.tcl
# Reads the session settings (Liberty, database, SPEF, SDC) from the
# sign-off's own script of that mode and corner, so the figure is on the
# same views. Stops if a setting or a path is missing.
set dir $::env(SIGNOFF_OUT)/timing/$::env(MODE)/$::env(CORNER)
set script [open $dir/sta.tcl]
set text [read $script]
close $script
foreach key {libs odb spef sdc vars root helper} {
  if {![regexp -line "^set ::so::$key (.*)\$" $text all value]} {
    error "scan_en_slack: no ::so::$key in $dir/sta.tcl"
  }
  eval "set $key $value"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $helper
set ::clock_tree_built 1
foreach {name value} $vars {
  set ::env($name) $value
  set ::$name $value
}
cd $root
foreach file $sdc {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
foreach side {max min} {
  set paths [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "scan_en_slack: no $side path from scan_en in $::env(MODE) at $::env(CORNER)"
  }
  set path [lindex $paths 0]
  puts [format "scan_en %s %s %s slack %.3f ns at %s" $::env(MODE) $::env(CORNER) \
    [expr {$side eq "max" ? "setup" : "hold"}] [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
