# Saponite-R2C bump feed points on M9, 50 um bump pitch
[power]
sources.VDD = [
  ["M9", 27.660, 21.347],
  ["M9", 27.660, 26.680],
  ["M9", 27.660, 32.013],
  ["M9", 22.260, 21.347],
  ["M9", 22.260, 26.680],
  ["M9", 22.260, 32.013],
  ["M9", 16.860, 21.347],
  ["M9", 16.860, 26.680],
  ["M9", 16.860, 32.013],
  ["M9", 130.260, 21.347],
  ["M9", 130.260, 26.680],
  ["M9", 130.260, 32.013],
  ["M9", 124.860, 21.347],
  ["M9", 124.860, 26.680],
  ["M9", 124.860, 32.013],
  ["M9", 119.460, 21.347],
  ["M9", 119.460, 26.680],
  ["M9", 119.460, 32.013],
  ["M9", 227.460, 21.347],
  ["M9", 227.460, 26.680],
  ["M9", 227.460, 32.013],
  ["M9", 222.060, 21.347],
  ["M9", 222.060, 26.680],
  ["M9", 222.060, 32.013],
  ["M9", 216.660, 21.347],
  ["M9", 216.660, 26.680],
  ["M9", 216.660, 32.013],
  ["M9", 76.260, 71.347],
  ["M9", 76.260, 76.680],
  ["M9", 76.260, 82.013],
  ["M9", 70.860, 71.347],
  ["M9", 70.860, 76.680],
  ["M9", 70.860, 82.013],
  ["M9", 65.460, 71.347],
  ["M9", 65.460, 76.680],
  ["M9", 65.460, 82.013],
  ["M9", 178.860, 71.347],
  ["M9", 178.860, 76.680],
  ["M9", 178.860, 82.013],
  ["M9", 173.460, 71.347],
  ["M9", 173.460, 76.680],
  ["M9", 173.460, 82.013],
  ["M9", 168.060, 71.347],
  ["M9", 168.060, 76.680],
  ["M9", 168.060, 82.013],
  ["M9", 27.660, 121.347],
  ["M9", 27.660, 126.680],
  ["M9", 27.660, 132.013],
  ["M9", 22.260, 121.347],
  ["M9", 22.260, 126.680],
  ["M9", 22.260, 132.013],
  ["M9", 16.860, 121.347],
  ["M9", 16.860, 126.680],
  ["M9", 16.860, 132.013],
  ["M9", 130.260, 121.347],
  ["M9", 130.260, 126.680],
  ["M9", 130.260, 132.013],
  ["M9", 124.860, 121.347],
  ["M9", 124.860, 126.680],
  ["M9", 124.860, 132.013],
  ["M9", 119.460, 121.347],
  ["M9", 119.460, 126.680],
  ["M9", 119.460, 132.013],
  ["M9", 227.460, 121.347],
  ["M9", 227.460, 126.680],
  ["M9", 227.460, 132.013],
  ["M9", 222.060, 121.347],
  ["M9", 222.060, 126.680],
  ["M9", 222.060, 132.013],
  ["M9", 216.660, 121.347],
  ["M9", 216.660, 126.680],
  ["M9", 216.660, 132.013],
]
sources.VSS = [
  ["M9", 78.960, 21.347],
  ["M9", 78.960, 26.680],
  ["M9", 78.960, 32.013],
  ["M9", 73.560, 21.347],
  ["M9", 73.560, 26.680],
  ["M9", 73.560, 32.013],
  ["M9", 68.160, 21.347],
  ["M9", 68.160, 26.680],
  ["M9", 68.160, 32.013],
  ["M9", 176.160, 21.347],
  ["M9", 176.160, 26.680],
  ["M9", 176.160, 32.013],
  ["M9", 170.760, 21.347],
  ["M9", 170.760, 26.680],
  ["M9", 170.760, 32.013],
  ["M9", 165.360, 21.347],
  ["M9", 165.360, 26.680],
  ["M9", 165.360, 32.013],
  ["M9", 30.360, 71.347],
  ["M9", 30.360, 76.680],
  ["M9", 30.360, 82.013],
  ["M9", 24.960, 71.347],
  ["M9", 24.960, 76.680],
  ["M9", 24.960, 82.013],
  ["M9", 19.560, 71.347],
  ["M9", 19.560, 76.680],
  ["M9", 19.560, 82.013],
  ["M9", 127.560, 71.347],
  ["M9", 127.560, 76.680],
  ["M9", 127.560, 82.013],
  ["M9", 122.160, 71.347],
  ["M9", 122.160, 76.680],
  ["M9", 122.160, 82.013],
  ["M9", 116.760, 71.347],
  ["M9", 116.760, 76.680],
  ["M9", 116.760, 82.013],
  ["M9", 230.160, 71.347],
  ["M9", 230.160, 76.680],
  ["M9", 230.160, 82.013],
  ["M9", 224.760, 71.347],
  ["M9", 224.760, 76.680],
  ["M9", 224.760, 82.013],
  ["M9", 219.360, 71.347],
  ["M9", 219.360, 76.680],
  ["M9", 219.360, 82.013],
  ["M9", 78.960, 121.347],
  ["M9", 78.960, 126.680],
  ["M9", 78.960, 132.013],
  ["M9", 73.560, 121.347],
  ["M9", 73.560, 126.680],
  ["M9", 73.560, 132.013],
  ["M9", 68.160, 121.347],
  ["M9", 68.160, 126.680],
  ["M9", 68.160, 132.013],
  ["M9", 176.160, 121.347],
  ["M9", 176.160, 126.680],
  ["M9", 176.160, 132.013],
  ["M9", 170.760, 121.347],
  ["M9", 170.760, 126.680],
  ["M9", 170.760, 132.013],
  ["M9", 165.360, 121.347],
  ["M9", 165.360, 126.680],
  ["M9", 165.360, 132.013],
]
