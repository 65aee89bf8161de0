source flow/lib/platform.tcl
set_thread_count $::env(NUM_THREADS)

set database $::env(FLAT_DATABASE)
set level [file rootname [file tail $database]]
set folder $::env(FLAT_PARASITICS)
file mkdir $folder
foreach corner $::env(FLAT_CORNERS) {
  file delete -force $folder/${level}_$corner.spef
}
if {![file readable $database]} {
  puts "FAIL cannot read $database"
  exit 1
}
read_db $database

# Each corner takes the kit's rules of its own process spread.
foreach corner $::env(FLAT_CORNERS) {
  extract_parasitics -ext_model_file [corner_rules $corner]
  write_spef $folder/${level}_$corner.spef
}
