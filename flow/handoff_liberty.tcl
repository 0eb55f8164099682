# Liberty timing model of a routed revision at one corner

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# One corner in the session: with several, a model takes delays of the
# wrong corner
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_spef $::env(INPUT_SPEF)

# The hand-off constraints without the port drivers. The model's input arcs
# start at the pin, and a driver here would be counted into every arc. The
# derates stay: the router puts them into the setup and hold arcs, though
# not into the clock-to-output arcs.
set input [open $::env(INPUT_SDC)]
set output [open $::env(MODEL_SDC) w]
foreach line [split [read $input] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $::env(MODEL_SDC)

set design [[ord::get_db_block] getName]
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $design $::env(OUTPUT_LIB)
