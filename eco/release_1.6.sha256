# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
48c53809d8cad939517da975f9c100830b9d59eae8726a6a889bea1c7e9fd036  pme_slice/6_final.def
2c392a0bda5adbef658cb599f4f38d9bd9a0b7ffdde70c2036a9b73c0e518c3b  pme_slice/6_final.gds
9b91c85ee4182298def4120180b5c6289b3f8f98332c1d55c3a37c2f942edc59  pme/6_final.def
a1032aa6e2f8ec166713af3b49ae7f2822f0c9e4010e61e06bd93f9ab4848363  pme/6_final.gds
