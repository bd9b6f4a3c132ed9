# The top places the block in all four orientations, which the abstract must allow.
proc write_block_abstract {file} {
  write_abstract_lef -bloat_occupied_layers $file
  set channel [open $file]
  set abstract [read $channel]
  close $channel
  regsub {(\n  CLASS BLOCK ;)} $abstract "\\1\n  SYMMETRY X Y ;" abstract
  set channel [open $file w]
  puts -nonewline $channel $abstract
  close $channel
}

# Timing view of the routed level at the session's one corner, and its abstract with the SS view.
# The view leaves the driver of each input to the level above, which would otherwise find it
# counted into every arc of the model.
proc write_level_views {abstract_command} {
  read_db $::results/6_final.odb
  hold_spares
  set ::pme_views 1
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $::results/6_final.spef

  set folder $::results/views
  file mkdir $folder
  set corner [string tolower $::env(VIEW_CORNER)]
  write_timing_model -library_name ${::design}_$corner $folder/${::design}_$corner.lib
  if {$corner eq "ss"} {
    {*}$abstract_command $folder/$::design.lef
  }
}
