# supply bumps of the top on the 50 um checkerboard, written by flow/pme/pdn.tcl
[power]
sources.VDD = [
  ["M9", 28.580, 12.855],
  ["M9", 28.580, 16.855],
  ["M9", 28.580, 20.855],
  ["M9", 38.580, 12.855],
  ["M9", 38.580, 16.855],
  ["M9", 38.580, 20.855],
  ["M9", 28.580, 112.855],
  ["M9", 28.580, 116.855],
  ["M9", 28.580, 120.855],
  ["M9", 38.580, 112.855],
  ["M9", 38.580, 116.855],
  ["M9", 38.580, 120.855],
  ["M9", 28.580, 212.855],
  ["M9", 28.580, 216.855],
  ["M9", 28.580, 220.855],
  ["M9", 38.580, 212.855],
  ["M9", 38.580, 216.855],
  ["M9", 38.580, 220.855],
  ["M9", 28.580, 312.855],
  ["M9", 28.580, 316.855],
  ["M9", 28.580, 320.855],
  ["M9", 38.580, 312.855],
  ["M9", 38.580, 316.855],
  ["M9", 38.580, 320.855],
  ["M9", 78.580, 62.855],
  ["M9", 78.580, 66.855],
  ["M9", 78.580, 70.855],
  ["M9", 88.580, 62.855],
  ["M9", 88.580, 66.855],
  ["M9", 88.580, 70.855],
  ["M9", 78.580, 162.855],
  ["M9", 78.580, 166.855],
  ["M9", 78.580, 170.855],
  ["M9", 88.580, 162.855],
  ["M9", 88.580, 166.855],
  ["M9", 88.580, 170.855],
  ["M9", 78.580, 262.855],
  ["M9", 78.580, 266.855],
  ["M9", 78.580, 270.855],
  ["M9", 88.580, 262.855],
  ["M9", 88.580, 266.855],
  ["M9", 88.580, 270.855],
  ["M9", 128.580, 12.855],
  ["M9", 128.580, 16.855],
  ["M9", 128.580, 20.855],
  ["M9", 138.580, 12.855],
  ["M9", 138.580, 16.855],
  ["M9", 138.580, 20.855],
  ["M9", 128.580, 112.855],
  ["M9", 128.580, 116.855],
  ["M9", 128.580, 120.855],
  ["M9", 138.580, 112.855],
  ["M9", 138.580, 116.855],
  ["M9", 138.580, 120.855],
  ["M9", 128.580, 312.855],
  ["M9", 128.580, 316.855],
  ["M9", 128.580, 320.855],
  ["M9", 138.580, 312.855],
  ["M9", 138.580, 316.855],
  ["M9", 138.580, 320.855],
  ["M9", 178.580, 62.855],
  ["M9", 178.580, 66.855],
  ["M9", 178.580, 70.855],
  ["M9", 188.580, 62.855],
  ["M9", 188.580, 66.855],
  ["M9", 188.580, 70.855],
  ["M9", 178.580, 162.855],
  ["M9", 178.580, 166.855],
  ["M9", 178.580, 170.855],
  ["M9", 188.580, 162.855],
  ["M9", 188.580, 166.855],
  ["M9", 188.580, 170.855],
  ["M9", 178.580, 262.855],
  ["M9", 178.580, 266.855],
  ["M9", 178.580, 270.855],
  ["M9", 188.580, 262.855],
  ["M9", 188.580, 266.855],
  ["M9", 188.580, 270.855],
  ["M9", 228.580, 12.855],
  ["M9", 228.580, 16.855],
  ["M9", 228.580, 20.855],
  ["M9", 238.580, 12.855],
  ["M9", 238.580, 16.855],
  ["M9", 238.580, 20.855],
  ["M9", 228.580, 112.855],
  ["M9", 228.580, 116.855],
  ["M9", 228.580, 120.855],
  ["M9", 238.580, 112.855],
  ["M9", 238.580, 116.855],
  ["M9", 238.580, 120.855],
  ["M9", 228.580, 212.855],
  ["M9", 228.580, 216.855],
  ["M9", 228.580, 220.855],
  ["M9", 238.580, 212.855],
  ["M9", 238.580, 216.855],
  ["M9", 238.580, 220.855],
  ["M9", 228.580, 312.855],
  ["M9", 228.580, 316.855],
  ["M9", 228.580, 320.855],
  ["M9", 238.580, 312.855],
  ["M9", 238.580, 316.855],
  ["M9", 238.580, 320.855],
]
sources.VSS = [
  ["M9", 33.580, 62.855],
  ["M9", 33.580, 66.855],
  ["M9", 33.580, 70.855],
  ["M9", 43.580, 62.855],
  ["M9", 43.580, 66.855],
  ["M9", 43.580, 70.855],
  ["M9", 33.580, 162.855],
  ["M9", 33.580, 166.855],
  ["M9", 33.580, 170.855],
  ["M9", 43.580, 162.855],
  ["M9", 43.580, 166.855],
  ["M9", 43.580, 170.855],
  ["M9", 33.580, 262.855],
  ["M9", 33.580, 266.855],
  ["M9", 33.580, 270.855],
  ["M9", 43.580, 262.855],
  ["M9", 43.580, 266.855],
  ["M9", 43.580, 270.855],
  ["M9", 83.580, 12.855],
  ["M9", 83.580, 16.855],
  ["M9", 83.580, 20.855],
  ["M9", 93.580, 12.855],
  ["M9", 93.580, 16.855],
  ["M9", 93.580, 20.855],
  ["M9", 83.580, 112.855],
  ["M9", 83.580, 116.855],
  ["M9", 83.580, 120.855],
  ["M9", 93.580, 112.855],
  ["M9", 93.580, 116.855],
  ["M9", 93.580, 120.855],
  ["M9", 83.580, 212.855],
  ["M9", 83.580, 216.855],
  ["M9", 83.580, 220.855],
  ["M9", 93.580, 212.855],
  ["M9", 93.580, 216.855],
  ["M9", 93.580, 220.855],
  ["M9", 83.580, 312.855],
  ["M9", 83.580, 316.855],
  ["M9", 83.580, 320.855],
  ["M9", 93.580, 312.855],
  ["M9", 93.580, 316.855],
  ["M9", 93.580, 320.855],
  ["M9", 133.580, 62.855],
  ["M9", 133.580, 66.855],
  ["M9", 133.580, 70.855],
  ["M9", 143.580, 62.855],
  ["M9", 143.580, 66.855],
  ["M9", 143.580, 70.855],
  ["M9", 133.580, 162.855],
  ["M9", 133.580, 166.855],
  ["M9", 133.580, 170.855],
  ["M9", 143.580, 162.855],
  ["M9", 143.580, 166.855],
  ["M9", 143.580, 170.855],
  ["M9", 133.580, 262.855],
  ["M9", 133.580, 266.855],
  ["M9", 133.580, 270.855],
  ["M9", 143.580, 262.855],
  ["M9", 143.580, 266.855],
  ["M9", 143.580, 270.855],
  ["M9", 183.580, 12.855],
  ["M9", 183.580, 16.855],
  ["M9", 183.580, 20.855],
  ["M9", 193.580, 12.855],
  ["M9", 193.580, 16.855],
  ["M9", 193.580, 20.855],
  ["M9", 183.580, 112.855],
  ["M9", 183.580, 116.855],
  ["M9", 183.580, 120.855],
  ["M9", 193.580, 112.855],
  ["M9", 193.580, 116.855],
  ["M9", 193.580, 120.855],
  ["M9", 183.580, 212.855],
  ["M9", 183.580, 216.855],
  ["M9", 183.580, 220.855],
  ["M9", 193.580, 212.855],
  ["M9", 193.580, 216.855],
  ["M9", 193.580, 220.855],
  ["M9", 183.580, 312.855],
  ["M9", 183.580, 316.855],
  ["M9", 183.580, 320.855],
  ["M9", 193.580, 312.855],
  ["M9", 193.580, 316.855],
  ["M9", 193.580, 320.855],
  ["M9", 233.580, 62.855],
  ["M9", 233.580, 66.855],
  ["M9", 233.580, 70.855],
  ["M9", 243.580, 62.855],
  ["M9", 243.580, 66.855],
  ["M9", 243.580, 70.855],
  ["M9", 233.580, 162.855],
  ["M9", 233.580, 166.855],
  ["M9", 233.580, 170.855],
  ["M9", 243.580, 162.855],
  ["M9", 243.580, 166.855],
  ["M9", 243.580, 170.855],
  ["M9", 233.580, 262.855],
  ["M9", 233.580, 266.855],
  ["M9", 233.580, 270.855],
  ["M9", 243.580, 262.855],
  ["M9", 243.580, 266.855],
  ["M9", 243.580, 270.855],
]
