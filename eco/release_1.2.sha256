# layout digests; GDS times of writing are taken as zero
# written by scripts/layout_digest.py --write
656e26673ce2d1e02221b2ede31e001e7b1b73f888c66402a00378d630f6ec90  pme_slice/6_final.def
bee9e38783e7eb35c4946761d5bbe3a815956612ca71154b256e8e9466ba1430  pme_slice/6_final.gds
3ea90a12529af312e5db9b074118641791ad4d459c51787fa2febd98fa39839a  pme/6_final.def
aa9ef987a7fada2494a3dec35aaa311f4cec8fe47b1dd5c6999607485ff06caf  pme/6_final.gds
