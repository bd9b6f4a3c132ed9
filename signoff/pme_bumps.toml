# supply bumps of the top on the 50 um checkerboard, written by flow/pme/pdn.tcl
[power]
sources.VDD = [
  ["M9", 18.580, 83.510],
  ["M9", 18.580, 87.510],
  ["M9", 18.580, 91.510],
  ["M9", 21.080, 83.510],
  ["M9", 21.080, 87.510],
  ["M9", 21.080, 91.510],
  ["M9", 28.580, 83.510],
  ["M9", 28.580, 87.510],
  ["M9", 28.580, 91.510],
  ["M9", 18.580, 183.510],
  ["M9", 18.580, 187.510],
  ["M9", 18.580, 191.510],
  ["M9", 21.080, 183.510],
  ["M9", 21.080, 187.510],
  ["M9", 21.080, 191.510],
  ["M9", 28.580, 183.510],
  ["M9", 28.580, 187.510],
  ["M9", 28.580, 191.510],
  ["M9", 18.580, 283.510],
  ["M9", 18.580, 287.510],
  ["M9", 18.580, 291.510],
  ["M9", 28.580, 283.510],
  ["M9", 28.580, 287.510],
  ["M9", 28.580, 291.510],
  ["M9", 68.580, 33.510],
  ["M9", 68.580, 37.510],
  ["M9", 68.580, 41.510],
  ["M9", 71.080, 33.510],
  ["M9", 71.080, 37.510],
  ["M9", 71.080, 41.510],
  ["M9", 78.580, 33.510],
  ["M9", 78.580, 37.510],
  ["M9", 78.580, 41.510],
  ["M9", 68.580, 133.510],
  ["M9", 68.580, 137.510],
  ["M9", 68.580, 141.510],
  ["M9", 71.080, 133.510],
  ["M9", 71.080, 137.510],
  ["M9", 71.080, 141.510],
  ["M9", 78.580, 133.510],
  ["M9", 78.580, 137.510],
  ["M9", 78.580, 141.510],
  ["M9", 68.580, 233.510],
  ["M9", 68.580, 237.510],
  ["M9", 68.580, 241.510],
  ["M9", 71.080, 233.510],
  ["M9", 71.080, 237.510],
  ["M9", 71.080, 241.510],
  ["M9", 78.580, 233.510],
  ["M9", 78.580, 237.510],
  ["M9", 78.580, 241.510],
  ["M9", 118.580, 83.510],
  ["M9", 118.580, 87.510],
  ["M9", 118.580, 91.510],
  ["M9", 121.080, 83.510],
  ["M9", 121.080, 87.510],
  ["M9", 121.080, 91.510],
  ["M9", 128.580, 83.510],
  ["M9", 128.580, 87.510],
  ["M9", 128.580, 91.510],
  ["M9", 118.580, 283.510],
  ["M9", 118.580, 287.510],
  ["M9", 118.580, 291.510],
  ["M9", 121.080, 283.510],
  ["M9", 121.080, 287.510],
  ["M9", 121.080, 291.510],
  ["M9", 128.580, 283.510],
  ["M9", 128.580, 287.510],
  ["M9", 128.580, 291.510],
  ["M9", 168.580, 33.510],
  ["M9", 168.580, 37.510],
  ["M9", 168.580, 41.510],
  ["M9", 171.080, 33.510],
  ["M9", 171.080, 37.510],
  ["M9", 171.080, 41.510],
  ["M9", 178.580, 33.510],
  ["M9", 178.580, 37.510],
  ["M9", 178.580, 41.510],
  ["M9", 168.580, 133.510],
  ["M9", 168.580, 137.510],
  ["M9", 168.580, 141.510],
  ["M9", 171.080, 133.510],
  ["M9", 171.080, 137.510],
  ["M9", 171.080, 141.510],
  ["M9", 178.580, 133.510],
  ["M9", 178.580, 137.510],
  ["M9", 178.580, 141.510],
  ["M9", 168.580, 233.510],
  ["M9", 168.580, 237.510],
  ["M9", 168.580, 241.510],
  ["M9", 171.080, 233.510],
  ["M9", 171.080, 237.510],
  ["M9", 171.080, 241.510],
  ["M9", 178.580, 233.510],
  ["M9", 178.580, 237.510],
  ["M9", 178.580, 241.510],
  ["M9", 218.580, 83.510],
  ["M9", 218.580, 87.510],
  ["M9", 218.580, 91.510],
  ["M9", 221.080, 83.510],
  ["M9", 221.080, 87.510],
  ["M9", 221.080, 91.510],
  ["M9", 228.580, 83.510],
  ["M9", 228.580, 87.510],
  ["M9", 228.580, 91.510],
  ["M9", 218.580, 183.510],
  ["M9", 218.580, 187.510],
  ["M9", 218.580, 191.510],
  ["M9", 221.080, 183.510],
  ["M9", 221.080, 187.510],
  ["M9", 221.080, 191.510],
  ["M9", 228.580, 183.510],
  ["M9", 228.580, 187.510],
  ["M9", 228.580, 191.510],
  ["M9", 218.580, 283.510],
  ["M9", 218.580, 287.510],
  ["M9", 218.580, 291.510],
  ["M9", 228.580, 283.510],
  ["M9", 228.580, 287.510],
  ["M9", 228.580, 291.510],
]
sources.VSS = [
  ["M9", 13.580, 33.510],
  ["M9", 13.580, 37.510],
  ["M9", 13.580, 41.510],
  ["M9", 16.080, 33.510],
  ["M9", 16.080, 37.510],
  ["M9", 16.080, 41.510],
  ["M9", 23.580, 33.510],
  ["M9", 23.580, 37.510],
  ["M9", 23.580, 41.510],
  ["M9", 26.080, 33.510],
  ["M9", 26.080, 37.510],
  ["M9", 26.080, 41.510],
  ["M9", 13.580, 133.510],
  ["M9", 13.580, 137.510],
  ["M9", 13.580, 141.510],
  ["M9", 23.580, 133.510],
  ["M9", 23.580, 137.510],
  ["M9", 23.580, 141.510],
  ["M9", 13.580, 233.510],
  ["M9", 13.580, 237.510],
  ["M9", 13.580, 241.510],
  ["M9", 16.080, 233.510],
  ["M9", 16.080, 237.510],
  ["M9", 16.080, 241.510],
  ["M9", 23.580, 233.510],
  ["M9", 23.580, 237.510],
  ["M9", 23.580, 241.510],
  ["M9", 26.080, 233.510],
  ["M9", 26.080, 237.510],
  ["M9", 26.080, 241.510],
  ["M9", 63.580, 83.510],
  ["M9", 63.580, 87.510],
  ["M9", 63.580, 91.510],
  ["M9", 66.080, 83.510],
  ["M9", 66.080, 87.510],
  ["M9", 66.080, 91.510],
  ["M9", 73.580, 83.510],
  ["M9", 73.580, 87.510],
  ["M9", 73.580, 91.510],
  ["M9", 76.080, 83.510],
  ["M9", 76.080, 87.510],
  ["M9", 76.080, 91.510],
  ["M9", 63.580, 183.510],
  ["M9", 63.580, 187.510],
  ["M9", 63.580, 191.510],
  ["M9", 66.080, 183.510],
  ["M9", 66.080, 187.510],
  ["M9", 66.080, 191.510],
  ["M9", 73.580, 183.510],
  ["M9", 73.580, 187.510],
  ["M9", 73.580, 191.510],
  ["M9", 76.080, 183.510],
  ["M9", 76.080, 187.510],
  ["M9", 76.080, 191.510],
  ["M9", 63.580, 283.510],
  ["M9", 63.580, 287.510],
  ["M9", 63.580, 291.510],
  ["M9", 73.580, 283.510],
  ["M9", 73.580, 287.510],
  ["M9", 73.580, 291.510],
  ["M9", 113.580, 33.510],
  ["M9", 113.580, 37.510],
  ["M9", 113.580, 41.510],
  ["M9", 116.080, 33.510],
  ["M9", 116.080, 37.510],
  ["M9", 116.080, 41.510],
  ["M9", 123.580, 33.510],
  ["M9", 123.580, 37.510],
  ["M9", 123.580, 41.510],
  ["M9", 126.080, 33.510],
  ["M9", 126.080, 37.510],
  ["M9", 126.080, 41.510],
  ["M9", 113.580, 133.510],
  ["M9", 113.580, 137.510],
  ["M9", 113.580, 141.510],
  ["M9", 116.080, 133.510],
  ["M9", 116.080, 137.510],
  ["M9", 116.080, 141.510],
  ["M9", 123.580, 133.510],
  ["M9", 123.580, 137.510],
  ["M9", 123.580, 141.510],
  ["M9", 126.080, 133.510],
  ["M9", 126.080, 137.510],
  ["M9", 126.080, 141.510],
  ["M9", 113.580, 233.510],
  ["M9", 113.580, 237.510],
  ["M9", 113.580, 241.510],
  ["M9", 116.080, 233.510],
  ["M9", 116.080, 237.510],
  ["M9", 116.080, 241.510],
  ["M9", 123.580, 233.510],
  ["M9", 123.580, 237.510],
  ["M9", 123.580, 241.510],
  ["M9", 126.080, 233.510],
  ["M9", 126.080, 237.510],
  ["M9", 126.080, 241.510],
  ["M9", 163.580, 83.510],
  ["M9", 163.580, 87.510],
  ["M9", 163.580, 91.510],
  ["M9", 166.080, 83.510],
  ["M9", 166.080, 87.510],
  ["M9", 166.080, 91.510],
  ["M9", 173.580, 83.510],
  ["M9", 173.580, 87.510],
  ["M9", 173.580, 91.510],
  ["M9", 176.080, 83.510],
  ["M9", 176.080, 87.510],
  ["M9", 176.080, 91.510],
  ["M9", 163.580, 183.510],
  ["M9", 163.580, 187.510],
  ["M9", 163.580, 191.510],
  ["M9", 166.080, 183.510],
  ["M9", 166.080, 187.510],
  ["M9", 166.080, 191.510],
  ["M9", 173.580, 183.510],
  ["M9", 173.580, 187.510],
  ["M9", 173.580, 191.510],
  ["M9", 176.080, 183.510],
  ["M9", 176.080, 187.510],
  ["M9", 176.080, 191.510],
  ["M9", 163.580, 283.510],
  ["M9", 163.580, 287.510],
  ["M9", 163.580, 291.510],
  ["M9", 173.580, 283.510],
  ["M9", 173.580, 287.510],
  ["M9", 173.580, 291.510],
  ["M9", 213.580, 33.510],
  ["M9", 213.580, 37.510],
  ["M9", 213.580, 41.510],
  ["M9", 216.080, 33.510],
  ["M9", 216.080, 37.510],
  ["M9", 216.080, 41.510],
  ["M9", 223.580, 33.510],
  ["M9", 223.580, 37.510],
  ["M9", 223.580, 41.510],
  ["M9", 226.080, 33.510],
  ["M9", 226.080, 37.510],
  ["M9", 226.080, 41.510],
  ["M9", 213.580, 133.510],
  ["M9", 213.580, 137.510],
  ["M9", 213.580, 141.510],
  ["M9", 223.580, 133.510],
  ["M9", 223.580, 137.510],
  ["M9", 223.580, 141.510],
  ["M9", 213.580, 233.510],
  ["M9", 213.580, 237.510],
  ["M9", 213.580, 241.510],
  ["M9", 216.080, 233.510],
  ["M9", 216.080, 237.510],
  ["M9", 216.080, 241.510],
  ["M9", 223.580, 233.510],
  ["M9", 223.580, 237.510],
  ["M9", 223.580, 241.510],
  ["M9", 226.080, 233.510],
  ["M9", 226.080, 237.510],
  ["M9", 226.080, 241.510],
]
