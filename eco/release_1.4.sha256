# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
f5fef967534c299f172bb5562579558b6551d28d6a3fe1ea4b1982c2f47f94d3  pme_flag/6_final.def
d094d676b530aa3adc6190e1bfe6fb5fe6ff3c0130cb218f61342f94a1a72271  pme_flag/6_final.gds
