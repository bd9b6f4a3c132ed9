# Release 1.5, the partition laid out again for less power at the virus load: settings that change
# release 1.1's or add to them.

# a drop-in replacement for release 1.1's partition, with its pins
set frozen_pins build/pnr/pme_slice/6_final.def
