# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
eace255a652e0c235712f35cd79cfdd0d54d8e9afc268578fba583b0f8305a8e  pme_slice/6_final.def
11660a1ed590bb0adc993f40f22ef72e0b217a62463f24656d05f3123453a919  pme_slice/6_final.gds
3f470a3799c30523eb63b8cf1594ddcc8d5cde2bd28243ac10b577d3b331d2a8  pme/6_final.def
4aa4591aac68faf4c2dc138e8e6507cbeee8571c2dc903f3f58d9439ea68a297  pme/6_final.gds
