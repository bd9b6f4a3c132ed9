# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
cdd785d9bfb98eda2a8a85572d9d837ca1c07ae542b04d7071dc5caa49c281f5  pme_slice/6_final.def
ac290eeb90d889976aa2d9cb1c9629080cc66b7ef85aa35dcdd49f176ccdb391  pme_slice/6_final.gds
24abb3bfa8b0b5a6309b5c0bd501a9d3de8130cbb17da582effcbd3b6d3345b2  pme/6_final.def
b67d34e799b4271fa3f59ce3c82348efc05ee1eedab4c6cff0b5a4d77ad328f8  pme/6_final.gds
