# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
48c53809d8cad939517da975f9c100830b9d59eae8726a6a889bea1c7e9fd036  pme_slice/6_final.def
2c392a0bda5adbef658cb599f4f38d9bd9a0b7ffdde70c2036a9b73c0e518c3b  pme_slice/6_final.gds
d9f5006ae2af6695cd3418db3cfa58fb16abc39247f5afcddadce60b6f3cc41e  pme/6_final.def
9fe50ec396f6c05e24192f9c539ec8ac1a88d5c65c1099437e782f642dd8ddfc  pme/6_final.gds
