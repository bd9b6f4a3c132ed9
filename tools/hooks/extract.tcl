# The top's router leaves shorts at the pins of the flipped partitions, on which laypnr's extraction
# keeps no parasitics unless told to. They are kept so that the layout can be timed as it stands.
lappend extract_options -allow_connection_faults
