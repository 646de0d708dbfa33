# Parasitic extraction of an ECO database
source flow/settings.tcl
set_thread_count $thread_count

# Read the database in a session that writes nothing. extract_parasitics drops the router's patches from the
# database in memory, so a session that routes or writes a database never extracts.
read_db $::env(ECO_DB)

# Give each cut layer the kit's via resistance, which the technology LEF lacks. setRC.tcl states it in kilohms.
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {1000.0 * $resistance}]
  }
}
close $handle

# extract with the kit's rules, one SPEF for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
puts "Extracted [file tail $::env(ECO_DB)] into $::env(ECO_SPEF)"
