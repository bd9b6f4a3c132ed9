# supply bumps of the top on the 50 um checkerboard, written by flow/pme/pdn.tcl
[power]
sources.VDD = [
  ["M9", 18.580, 72.710],
  ["M9", 18.580, 76.710],
  ["M9", 18.580, 80.710],
  ["M9", 28.580, 72.710],
  ["M9", 28.580, 76.710],
  ["M9", 28.580, 80.710],
  ["M9", 18.580, 172.710],
  ["M9", 18.580, 176.710],
  ["M9", 18.580, 180.710],
  ["M9", 28.580, 172.710],
  ["M9", 28.580, 176.710],
  ["M9", 28.580, 180.710],
  ["M9", 18.580, 272.710],
  ["M9", 18.580, 276.710],
  ["M9", 18.580, 280.710],
  ["M9", 28.580, 272.710],
  ["M9", 28.580, 276.710],
  ["M9", 28.580, 280.710],
  ["M9", 68.580, 22.710],
  ["M9", 68.580, 26.710],
  ["M9", 68.580, 30.710],
  ["M9", 78.580, 22.710],
  ["M9", 78.580, 26.710],
  ["M9", 78.580, 30.710],
  ["M9", 68.580, 122.710],
  ["M9", 68.580, 126.710],
  ["M9", 68.580, 130.710],
  ["M9", 78.580, 122.710],
  ["M9", 78.580, 126.710],
  ["M9", 78.580, 130.710],
  ["M9", 68.580, 222.710],
  ["M9", 68.580, 226.710],
  ["M9", 68.580, 230.710],
  ["M9", 78.580, 222.710],
  ["M9", 78.580, 226.710],
  ["M9", 78.580, 230.710],
  ["M9", 118.580, 72.710],
  ["M9", 118.580, 76.710],
  ["M9", 118.580, 80.710],
  ["M9", 128.580, 72.710],
  ["M9", 128.580, 76.710],
  ["M9", 128.580, 80.710],
  ["M9", 118.580, 272.710],
  ["M9", 118.580, 276.710],
  ["M9", 118.580, 280.710],
  ["M9", 128.580, 272.710],
  ["M9", 128.580, 276.710],
  ["M9", 128.580, 280.710],
  ["M9", 168.580, 22.710],
  ["M9", 168.580, 26.710],
  ["M9", 168.580, 30.710],
  ["M9", 178.580, 22.710],
  ["M9", 178.580, 26.710],
  ["M9", 178.580, 30.710],
  ["M9", 168.580, 122.710],
  ["M9", 168.580, 126.710],
  ["M9", 168.580, 130.710],
  ["M9", 178.580, 122.710],
  ["M9", 178.580, 126.710],
  ["M9", 178.580, 130.710],
  ["M9", 168.580, 222.710],
  ["M9", 168.580, 226.710],
  ["M9", 168.580, 230.710],
  ["M9", 178.580, 222.710],
  ["M9", 178.580, 226.710],
  ["M9", 178.580, 230.710],
  ["M9", 218.580, 72.710],
  ["M9", 218.580, 76.710],
  ["M9", 218.580, 80.710],
  ["M9", 228.580, 72.710],
  ["M9", 228.580, 76.710],
  ["M9", 228.580, 80.710],
  ["M9", 218.580, 172.710],
  ["M9", 218.580, 176.710],
  ["M9", 218.580, 180.710],
  ["M9", 228.580, 172.710],
  ["M9", 228.580, 176.710],
  ["M9", 228.580, 180.710],
  ["M9", 218.580, 272.710],
  ["M9", 218.580, 276.710],
  ["M9", 218.580, 280.710],
  ["M9", 228.580, 272.710],
  ["M9", 228.580, 276.710],
  ["M9", 228.580, 280.710],
]
sources.VSS = [
  ["M9", 13.580, 22.710],
  ["M9", 13.580, 26.710],
  ["M9", 13.580, 30.710],
  ["M9", 23.580, 22.710],
  ["M9", 23.580, 26.710],
  ["M9", 23.580, 30.710],
  ["M9", 13.580, 122.710],
  ["M9", 13.580, 126.710],
  ["M9", 13.580, 130.710],
  ["M9", 23.580, 122.710],
  ["M9", 23.580, 126.710],
  ["M9", 23.580, 130.710],
  ["M9", 13.580, 222.710],
  ["M9", 13.580, 226.710],
  ["M9", 13.580, 230.710],
  ["M9", 23.580, 222.710],
  ["M9", 23.580, 226.710],
  ["M9", 23.580, 230.710],
  ["M9", 63.580, 72.710],
  ["M9", 63.580, 76.710],
  ["M9", 63.580, 80.710],
  ["M9", 73.580, 72.710],
  ["M9", 73.580, 76.710],
  ["M9", 73.580, 80.710],
  ["M9", 63.580, 172.710],
  ["M9", 63.580, 176.710],
  ["M9", 63.580, 180.710],
  ["M9", 73.580, 172.710],
  ["M9", 73.580, 176.710],
  ["M9", 73.580, 180.710],
  ["M9", 63.580, 272.710],
  ["M9", 63.580, 276.710],
  ["M9", 63.580, 280.710],
  ["M9", 73.580, 272.710],
  ["M9", 73.580, 276.710],
  ["M9", 73.580, 280.710],
  ["M9", 113.580, 22.710],
  ["M9", 113.580, 26.710],
  ["M9", 113.580, 30.710],
  ["M9", 123.580, 22.710],
  ["M9", 123.580, 26.710],
  ["M9", 123.580, 30.710],
  ["M9", 113.580, 122.710],
  ["M9", 113.580, 126.710],
  ["M9", 113.580, 130.710],
  ["M9", 123.580, 122.710],
  ["M9", 123.580, 126.710],
  ["M9", 123.580, 130.710],
  ["M9", 113.580, 222.710],
  ["M9", 113.580, 226.710],
  ["M9", 113.580, 230.710],
  ["M9", 123.580, 222.710],
  ["M9", 123.580, 226.710],
  ["M9", 123.580, 230.710],
  ["M9", 163.580, 72.710],
  ["M9", 163.580, 76.710],
  ["M9", 163.580, 80.710],
  ["M9", 173.580, 72.710],
  ["M9", 173.580, 76.710],
  ["M9", 173.580, 80.710],
  ["M9", 163.580, 172.710],
  ["M9", 163.580, 176.710],
  ["M9", 163.580, 180.710],
  ["M9", 173.580, 172.710],
  ["M9", 173.580, 176.710],
  ["M9", 173.580, 180.710],
  ["M9", 163.580, 272.710],
  ["M9", 163.580, 276.710],
  ["M9", 163.580, 280.710],
  ["M9", 173.580, 272.710],
  ["M9", 173.580, 276.710],
  ["M9", 173.580, 280.710],
  ["M9", 213.580, 22.710],
  ["M9", 213.580, 26.710],
  ["M9", 213.580, 30.710],
  ["M9", 223.580, 22.710],
  ["M9", 223.580, 26.710],
  ["M9", 223.580, 30.710],
  ["M9", 213.580, 122.710],
  ["M9", 213.580, 126.710],
  ["M9", 213.580, 130.710],
  ["M9", 223.580, 122.710],
  ["M9", 223.580, 126.710],
  ["M9", 223.580, 130.710],
  ["M9", 213.580, 222.710],
  ["M9", 213.580, 226.710],
  ["M9", 213.580, 230.710],
  ["M9", 223.580, 222.710],
  ["M9", 223.580, 226.710],
  ["M9", 223.580, 230.710],
]
