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
