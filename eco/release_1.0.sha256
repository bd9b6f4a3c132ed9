# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
42a05844cc2788263f1bb86c7b35b6389911bdb7d82460b6dd187b173233cb3f  pme_slice/6_final.def
5189b23e104c54bc84a856bd3b0b798c616f3e3aef7cf7d8b452c8a167781cd8  pme_slice/6_final.gds
56bbb085628c8b0721002c85e79a190cd7cf0b19b1ddb74312aa871033ef0166  pme/5_power.def
9e043d583ba6c8001668b0e785dffb011faf1ccabdf5d2d1f14fdff8ddb0efd7  pme/6_final.def
cefd8eea04677c766d59b630346160e0621f25279f5ceceb6a9aa033c8c6020b  pme/6_final.gds
