# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
3bb33cc638041831d1cee6a3655235172c68d07bb25d2a3f5ec477e59938be14  pme_flag/6_final.def
134ab883446caaa64c3e25b84674bd23819c26d83dcd1fc0d2d062370f0cf188  pme_flag/6_final.gds
