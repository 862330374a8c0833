# Saponite-R2C bump feed points on M9, 50 um bump pitch
[power]
sources.VDD = [
  ["M9", 16.860, 7.147],
  ["M9", 16.860, 12.480],
  ["M9", 16.860, 17.813],
  ["M9", 11.460, 7.147],
  ["M9", 11.460, 12.480],
  ["M9", 11.460, 17.813],
  ["M9", 6.060, 7.147],
  ["M9", 6.060, 12.480],
  ["M9", 6.060, 17.813],
  ["M9", 119.460, 7.147],
  ["M9", 119.460, 12.480],
  ["M9", 119.460, 17.813],
  ["M9", 114.060, 7.147],
  ["M9", 114.060, 12.480],
  ["M9", 114.060, 17.813],
  ["M9", 108.660, 7.147],
  ["M9", 108.660, 12.480],
  ["M9", 108.660, 17.813],
  ["M9", 216.660, 7.147],
  ["M9", 216.660, 12.480],
  ["M9", 216.660, 17.813],
  ["M9", 211.260, 7.147],
  ["M9", 211.260, 12.480],
  ["M9", 211.260, 17.813],
  ["M9", 205.860, 7.147],
  ["M9", 205.860, 12.480],
  ["M9", 205.860, 17.813],
  ["M9", 70.860, 57.147],
  ["M9", 70.860, 62.480],
  ["M9", 70.860, 67.813],
  ["M9", 65.460, 57.147],
  ["M9", 65.460, 62.480],
  ["M9", 65.460, 67.813],
  ["M9", 60.060, 57.147],
  ["M9", 60.060, 62.480],
  ["M9", 60.060, 67.813],
  ["M9", 168.060, 57.147],
  ["M9", 168.060, 62.480],
  ["M9", 168.060, 67.813],
  ["M9", 162.660, 57.147],
  ["M9", 162.660, 62.480],
  ["M9", 162.660, 67.813],
  ["M9", 157.260, 57.147],
  ["M9", 157.260, 62.480],
  ["M9", 157.260, 67.813],
  ["M9", 270.660, 57.147],
  ["M9", 270.660, 62.480],
  ["M9", 270.660, 67.813],
  ["M9", 265.260, 57.147],
  ["M9", 265.260, 62.480],
  ["M9", 265.260, 67.813],
  ["M9", 259.860, 57.147],
  ["M9", 259.860, 62.480],
  ["M9", 259.860, 67.813],
  ["M9", 16.860, 107.147],
  ["M9", 16.860, 112.480],
  ["M9", 16.860, 117.813],
  ["M9", 11.460, 107.147],
  ["M9", 11.460, 112.480],
  ["M9", 11.460, 117.813],
  ["M9", 6.060, 107.147],
  ["M9", 6.060, 112.480],
  ["M9", 6.060, 117.813],
  ["M9", 119.460, 107.147],
  ["M9", 119.460, 112.480],
  ["M9", 119.460, 117.813],
  ["M9", 114.060, 107.147],
  ["M9", 114.060, 112.480],
  ["M9", 114.060, 117.813],
  ["M9", 108.660, 107.147],
  ["M9", 108.660, 112.480],
  ["M9", 108.660, 117.813],
  ["M9", 216.660, 107.147],
  ["M9", 216.660, 112.480],
  ["M9", 216.660, 117.813],
  ["M9", 211.260, 107.147],
  ["M9", 211.260, 112.480],
  ["M9", 211.260, 117.813],
  ["M9", 205.860, 107.147],
  ["M9", 205.860, 112.480],
  ["M9", 205.860, 117.813],
  ["M9", 70.860, 157.147],
  ["M9", 70.860, 162.480],
  ["M9", 70.860, 167.813],
  ["M9", 65.460, 157.147],
  ["M9", 65.460, 162.480],
  ["M9", 65.460, 167.813],
  ["M9", 60.060, 157.147],
  ["M9", 60.060, 162.480],
  ["M9", 60.060, 167.813],
  ["M9", 168.060, 157.147],
  ["M9", 168.060, 162.480],
  ["M9", 168.060, 167.813],
  ["M9", 162.660, 157.147],
  ["M9", 162.660, 162.480],
  ["M9", 162.660, 167.813],
  ["M9", 157.260, 157.147],
  ["M9", 157.260, 162.480],
  ["M9", 157.260, 167.813],
  ["M9", 270.660, 157.147],
  ["M9", 270.660, 162.480],
  ["M9", 270.660, 167.813],
  ["M9", 265.260, 157.147],
  ["M9", 265.260, 162.480],
  ["M9", 265.260, 167.813],
  ["M9", 259.860, 157.147],
  ["M9", 259.860, 162.480],
  ["M9", 259.860, 167.813],
]
sources.VSS = [
  ["M9", 68.160, 7.147],
  ["M9", 68.160, 12.480],
  ["M9", 68.160, 17.813],
  ["M9", 62.760, 7.147],
  ["M9", 62.760, 12.480],
  ["M9", 62.760, 17.813],
  ["M9", 57.360, 7.147],
  ["M9", 57.360, 12.480],
  ["M9", 57.360, 17.813],
  ["M9", 170.760, 7.147],
  ["M9", 170.760, 12.480],
  ["M9", 170.760, 17.813],
  ["M9", 165.360, 7.147],
  ["M9", 165.360, 12.480],
  ["M9", 165.360, 17.813],
  ["M9", 159.960, 7.147],
  ["M9", 159.960, 12.480],
  ["M9", 159.960, 17.813],
  ["M9", 267.960, 7.147],
  ["M9", 267.960, 12.480],
  ["M9", 267.960, 17.813],
  ["M9", 262.560, 7.147],
  ["M9", 262.560, 12.480],
  ["M9", 262.560, 17.813],
  ["M9", 257.160, 7.147],
  ["M9", 257.160, 12.480],
  ["M9", 257.160, 17.813],
  ["M9", 19.560, 57.147],
  ["M9", 19.560, 62.480],
  ["M9", 19.560, 67.813],
  ["M9", 14.160, 57.147],
  ["M9", 14.160, 62.480],
  ["M9", 14.160, 67.813],
  ["M9", 8.760, 57.147],
  ["M9", 8.760, 62.480],
  ["M9", 8.760, 67.813],
  ["M9", 116.760, 57.147],
  ["M9", 116.760, 62.480],
  ["M9", 116.760, 67.813],
  ["M9", 111.360, 57.147],
  ["M9", 111.360, 62.480],
  ["M9", 111.360, 67.813],
  ["M9", 105.960, 57.147],
  ["M9", 105.960, 62.480],
  ["M9", 105.960, 67.813],
  ["M9", 219.360, 57.147],
  ["M9", 219.360, 62.480],
  ["M9", 219.360, 67.813],
  ["M9", 213.960, 57.147],
  ["M9", 213.960, 62.480],
  ["M9", 213.960, 67.813],
  ["M9", 208.560, 57.147],
  ["M9", 208.560, 62.480],
  ["M9", 208.560, 67.813],
  ["M9", 68.160, 107.147],
  ["M9", 68.160, 112.480],
  ["M9", 68.160, 117.813],
  ["M9", 62.760, 107.147],
  ["M9", 62.760, 112.480],
  ["M9", 62.760, 117.813],
  ["M9", 57.360, 107.147],
  ["M9", 57.360, 112.480],
  ["M9", 57.360, 117.813],
  ["M9", 170.760, 107.147],
  ["M9", 170.760, 112.480],
  ["M9", 170.760, 117.813],
  ["M9", 165.360, 107.147],
  ["M9", 165.360, 112.480],
  ["M9", 165.360, 117.813],
  ["M9", 159.960, 107.147],
  ["M9", 159.960, 112.480],
  ["M9", 159.960, 117.813],
  ["M9", 267.960, 107.147],
  ["M9", 267.960, 112.480],
  ["M9", 267.960, 117.813],
  ["M9", 262.560, 107.147],
  ["M9", 262.560, 112.480],
  ["M9", 262.560, 117.813],
  ["M9", 257.160, 107.147],
  ["M9", 257.160, 112.480],
  ["M9", 257.160, 117.813],
  ["M9", 19.560, 157.147],
  ["M9", 19.560, 162.480],
  ["M9", 19.560, 167.813],
  ["M9", 14.160, 157.147],
  ["M9", 14.160, 162.480],
  ["M9", 14.160, 167.813],
  ["M9", 8.760, 157.147],
  ["M9", 8.760, 162.480],
  ["M9", 8.760, 167.813],
  ["M9", 116.760, 157.147],
  ["M9", 116.760, 162.480],
  ["M9", 116.760, 167.813],
  ["M9", 111.360, 157.147],
  ["M9", 111.360, 162.480],
  ["M9", 111.360, 167.813],
  ["M9", 105.960, 157.147],
  ["M9", 105.960, 162.480],
  ["M9", 105.960, 167.813],
  ["M9", 219.360, 157.147],
  ["M9", 219.360, 162.480],
  ["M9", 219.360, 167.813],
  ["M9", 213.960, 157.147],
  ["M9", 213.960, 162.480],
  ["M9", 213.960, 167.813],
  ["M9", 208.560, 157.147],
  ["M9", 208.560, 162.480],
  ["M9", 208.560, 167.813],
]
