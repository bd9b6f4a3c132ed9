# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
399966dfbc30166342f44ce75dbcc51ad8003e6baee6bdde0e20bb67967cf258  pme_eco/6_final.def
8444196464c4dd3821987a68501029d8b80890fdaef3645ccb04b4c6a58439d1  pme_eco/6_final.gds
