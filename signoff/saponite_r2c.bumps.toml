# Saponite-R2C bump feed points on M9, 50 um bump pitch
[power]
sources.VDD = [
  ["M9", 16.860, 6.067],
  ["M9", 16.860, 11.400],
  ["M9", 16.860, 16.733],
  ["M9", 11.460, 6.067],
  ["M9", 11.460, 11.400],
  ["M9", 11.460, 16.733],
  ["M9", 6.060, 6.067],
  ["M9", 6.060, 11.400],
  ["M9", 6.060, 16.733],
  ["M9", 119.460, 6.067],
  ["M9", 119.460, 11.400],
  ["M9", 119.460, 16.733],
  ["M9", 114.060, 6.067],
  ["M9", 114.060, 11.400],
  ["M9", 114.060, 16.733],
  ["M9", 108.660, 6.067],
  ["M9", 108.660, 11.400],
  ["M9", 108.660, 16.733],
  ["M9", 216.660, 6.067],
  ["M9", 216.660, 11.400],
  ["M9", 216.660, 16.733],
  ["M9", 211.260, 6.067],
  ["M9", 211.260, 11.400],
  ["M9", 211.260, 16.733],
  ["M9", 205.860, 6.067],
  ["M9", 205.860, 11.400],
  ["M9", 205.860, 16.733],
  ["M9", 70.860, 56.067],
  ["M9", 70.860, 61.400],
  ["M9", 70.860, 66.733],
  ["M9", 65.460, 56.067],
  ["M9", 65.460, 61.400],
  ["M9", 65.460, 66.733],
  ["M9", 60.060, 56.067],
  ["M9", 60.060, 61.400],
  ["M9", 60.060, 66.733],
  ["M9", 168.060, 56.067],
  ["M9", 168.060, 61.400],
  ["M9", 168.060, 66.733],
  ["M9", 162.660, 56.067],
  ["M9", 162.660, 61.400],
  ["M9", 162.660, 66.733],
  ["M9", 157.260, 56.067],
  ["M9", 157.260, 61.400],
  ["M9", 157.260, 66.733],
  ["M9", 270.660, 56.067],
  ["M9", 270.660, 61.400],
  ["M9", 270.660, 66.733],
  ["M9", 265.260, 56.067],
  ["M9", 265.260, 61.400],
  ["M9", 265.260, 66.733],
  ["M9", 259.860, 56.067],
  ["M9", 259.860, 61.400],
  ["M9", 259.860, 66.733],
  ["M9", 16.860, 106.067],
  ["M9", 16.860, 111.400],
  ["M9", 16.860, 116.733],
  ["M9", 11.460, 106.067],
  ["M9", 11.460, 111.400],
  ["M9", 11.460, 116.733],
  ["M9", 6.060, 106.067],
  ["M9", 6.060, 111.400],
  ["M9", 6.060, 116.733],
  ["M9", 119.460, 106.067],
  ["M9", 119.460, 111.400],
  ["M9", 119.460, 116.733],
  ["M9", 114.060, 106.067],
  ["M9", 114.060, 111.400],
  ["M9", 114.060, 116.733],
  ["M9", 108.660, 106.067],
  ["M9", 108.660, 111.400],
  ["M9", 108.660, 116.733],
  ["M9", 216.660, 106.067],
  ["M9", 216.660, 111.400],
  ["M9", 216.660, 116.733],
  ["M9", 211.260, 106.067],
  ["M9", 211.260, 111.400],
  ["M9", 211.260, 116.733],
  ["M9", 205.860, 106.067],
  ["M9", 205.860, 111.400],
  ["M9", 205.860, 116.733],
  ["M9", 70.860, 156.067],
  ["M9", 70.860, 161.400],
  ["M9", 70.860, 166.733],
  ["M9", 65.460, 156.067],
  ["M9", 65.460, 161.400],
  ["M9", 65.460, 166.733],
  ["M9", 60.060, 156.067],
  ["M9", 60.060, 161.400],
  ["M9", 60.060, 166.733],
  ["M9", 168.060, 156.067],
  ["M9", 168.060, 161.400],
  ["M9", 168.060, 166.733],
  ["M9", 162.660, 156.067],
  ["M9", 162.660, 161.400],
  ["M9", 162.660, 166.733],
  ["M9", 157.260, 156.067],
  ["M9", 157.260, 161.400],
  ["M9", 157.260, 166.733],
  ["M9", 270.660, 156.067],
  ["M9", 270.660, 161.400],
  ["M9", 270.660, 166.733],
  ["M9", 265.260, 156.067],
  ["M9", 265.260, 161.400],
  ["M9", 265.260, 166.733],
  ["M9", 259.860, 156.067],
  ["M9", 259.860, 161.400],
  ["M9", 259.860, 166.733],
]
sources.VSS = [
  ["M9", 68.160, 6.067],
  ["M9", 68.160, 11.400],
  ["M9", 68.160, 16.733],
  ["M9", 62.760, 6.067],
  ["M9", 62.760, 11.400],
  ["M9", 62.760, 16.733],
  ["M9", 57.360, 6.067],
  ["M9", 57.360, 11.400],
  ["M9", 57.360, 16.733],
  ["M9", 170.760, 6.067],
  ["M9", 170.760, 11.400],
  ["M9", 170.760, 16.733],
  ["M9", 165.360, 6.067],
  ["M9", 165.360, 11.400],
  ["M9", 165.360, 16.733],
  ["M9", 159.960, 6.067],
  ["M9", 159.960, 11.400],
  ["M9", 159.960, 16.733],
  ["M9", 267.960, 6.067],
  ["M9", 267.960, 11.400],
  ["M9", 267.960, 16.733],
  ["M9", 262.560, 6.067],
  ["M9", 262.560, 11.400],
  ["M9", 262.560, 16.733],
  ["M9", 257.160, 6.067],
  ["M9", 257.160, 11.400],
  ["M9", 257.160, 16.733],
  ["M9", 19.560, 56.067],
  ["M9", 19.560, 61.400],
  ["M9", 19.560, 66.733],
  ["M9", 14.160, 56.067],
  ["M9", 14.160, 61.400],
  ["M9", 14.160, 66.733],
  ["M9", 8.760, 56.067],
  ["M9", 8.760, 61.400],
  ["M9", 8.760, 66.733],
  ["M9", 116.760, 56.067],
  ["M9", 116.760, 61.400],
  ["M9", 116.760, 66.733],
  ["M9", 111.360, 56.067],
  ["M9", 111.360, 61.400],
  ["M9", 111.360, 66.733],
  ["M9", 105.960, 56.067],
  ["M9", 105.960, 61.400],
  ["M9", 105.960, 66.733],
  ["M9", 219.360, 56.067],
  ["M9", 219.360, 61.400],
  ["M9", 219.360, 66.733],
  ["M9", 213.960, 56.067],
  ["M9", 213.960, 61.400],
  ["M9", 213.960, 66.733],
  ["M9", 208.560, 56.067],
  ["M9", 208.560, 61.400],
  ["M9", 208.560, 66.733],
  ["M9", 68.160, 106.067],
  ["M9", 68.160, 111.400],
  ["M9", 68.160, 116.733],
  ["M9", 62.760, 106.067],
  ["M9", 62.760, 111.400],
  ["M9", 62.760, 116.733],
  ["M9", 57.360, 106.067],
  ["M9", 57.360, 111.400],
  ["M9", 57.360, 116.733],
  ["M9", 170.760, 106.067],
  ["M9", 170.760, 111.400],
  ["M9", 170.760, 116.733],
  ["M9", 165.360, 106.067],
  ["M9", 165.360, 111.400],
  ["M9", 165.360, 116.733],
  ["M9", 159.960, 106.067],
  ["M9", 159.960, 111.400],
  ["M9", 159.960, 116.733],
  ["M9", 267.960, 106.067],
  ["M9", 267.960, 111.400],
  ["M9", 267.960, 116.733],
  ["M9", 262.560, 106.067],
  ["M9", 262.560, 111.400],
  ["M9", 262.560, 116.733],
  ["M9", 257.160, 106.067],
  ["M9", 257.160, 111.400],
  ["M9", 257.160, 116.733],
  ["M9", 19.560, 156.067],
  ["M9", 19.560, 161.400],
  ["M9", 19.560, 166.733],
  ["M9", 14.160, 156.067],
  ["M9", 14.160, 161.400],
  ["M9", 14.160, 166.733],
  ["M9", 8.760, 156.067],
  ["M9", 8.760, 161.400],
  ["M9", 8.760, 166.733],
  ["M9", 116.760, 156.067],
  ["M9", 116.760, 161.400],
  ["M9", 116.760, 166.733],
  ["M9", 111.360, 156.067],
  ["M9", 111.360, 161.400],
  ["M9", 111.360, 166.733],
  ["M9", 105.960, 156.067],
  ["M9", 105.960, 161.400],
  ["M9", 105.960, 166.733],
  ["M9", 219.360, 156.067],
  ["M9", 219.360, 161.400],
  ["M9", 219.360, 166.733],
  ["M9", 213.960, 156.067],
  ["M9", 213.960, 161.400],
  ["M9", 213.960, 166.733],
  ["M9", 208.560, 156.067],
  ["M9", 208.560, 161.400],
  ["M9", 208.560, 166.733],
]
