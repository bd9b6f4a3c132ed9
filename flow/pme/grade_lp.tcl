# Release 1.5, the top laid out again for less power at the virus load: settings that change release
# 1.1's or add to them.

# a drop-in replacement for release 1.1's top, with its pins
set frozen_pins build/pnr/pme_eco/6_final.def
