# Port slice: implementation files, modes and the slice's own port budgets
include = "signoff/gwf_slice.limits.toml"
design = "designs/gwf_slice.json"

[files]
synth = "build/gwf_slice/synth.v"
odb = "build/gwf_slice/final.odb"
gds = "build/gwf_slice/final.gds"

# Supply feed as the top gives it: its fourteen M6 straps per supply cross
# every M5 strap of the slice, a fourteenth of the slice height apart. The
# table is written by scripts/slice_feed_points.py.
[power.sources]
VDD = [
  ["M5", 1.764, 2.47], ["M5", 7.164, 2.47], ["M5", 12.564, 2.47], ["M5", 17.964, 2.47],
  ["M5", 23.364, 2.47], ["M5", 28.764, 2.47], ["M5", 34.164, 2.47], ["M5", 39.564, 2.47],
  ["M5", 44.964, 2.47], ["M5", 50.364, 2.47], ["M5", 55.764, 2.47], ["M5", 61.164, 2.47],
  ["M5", 66.564, 2.47], ["M5", 71.964, 2.47], ["M5", 77.364, 2.47], ["M5", 82.764, 2.47],
  ["M5", 88.164, 2.47], ["M5", 93.564, 2.47], ["M5", 98.964, 2.47], ["M5", 104.364, 2.47],
  ["M5", 1.764, 7.41], ["M5", 7.164, 7.41], ["M5", 12.564, 7.41], ["M5", 17.964, 7.41],
  ["M5", 23.364, 7.41], ["M5", 28.764, 7.41], ["M5", 34.164, 7.41], ["M5", 39.564, 7.41],
  ["M5", 44.964, 7.41], ["M5", 50.364, 7.41], ["M5", 55.764, 7.41], ["M5", 61.164, 7.41],
  ["M5", 66.564, 7.41], ["M5", 71.964, 7.41], ["M5", 77.364, 7.41], ["M5", 82.764, 7.41],
  ["M5", 88.164, 7.41], ["M5", 93.564, 7.41], ["M5", 98.964, 7.41], ["M5", 104.364, 7.41],
  ["M5", 1.764, 12.34], ["M5", 7.164, 12.34], ["M5", 12.564, 12.34], ["M5", 17.964, 12.34],
  ["M5", 23.364, 12.34], ["M5", 28.764, 12.34], ["M5", 34.164, 12.34], ["M5", 39.564, 12.34],
  ["M5", 44.964, 12.34], ["M5", 50.364, 12.34], ["M5", 55.764, 12.34], ["M5", 61.164, 12.34],
  ["M5", 66.564, 12.34], ["M5", 71.964, 12.34], ["M5", 77.364, 12.34], ["M5", 82.764, 12.34],
  ["M5", 88.164, 12.34], ["M5", 93.564, 12.34], ["M5", 98.964, 12.34], ["M5", 104.364, 12.34],
  ["M5", 1.764, 17.28], ["M5", 7.164, 17.28], ["M5", 12.564, 17.28], ["M5", 17.964, 17.28],
  ["M5", 23.364, 17.28], ["M5", 28.764, 17.28], ["M5", 34.164, 17.28], ["M5", 39.564, 17.28],
  ["M5", 44.964, 17.28], ["M5", 50.364, 17.28], ["M5", 55.764, 17.28], ["M5", 61.164, 17.28],
  ["M5", 66.564, 17.28], ["M5", 71.964, 17.28], ["M5", 77.364, 17.28], ["M5", 82.764, 17.28],
  ["M5", 88.164, 17.28], ["M5", 93.564, 17.28], ["M5", 98.964, 17.28], ["M5", 104.364, 17.28],
  ["M5", 1.764, 22.22], ["M5", 7.164, 22.22], ["M5", 12.564, 22.22], ["M5", 17.964, 22.22],
  ["M5", 23.364, 22.22], ["M5", 28.764, 22.22], ["M5", 34.164, 22.22], ["M5", 39.564, 22.22],
  ["M5", 44.964, 22.22], ["M5", 50.364, 22.22], ["M5", 55.764, 22.22], ["M5", 61.164, 22.22],
  ["M5", 66.564, 22.22], ["M5", 71.964, 22.22], ["M5", 77.364, 22.22], ["M5", 82.764, 22.22],
  ["M5", 88.164, 22.22], ["M5", 93.564, 22.22], ["M5", 98.964, 22.22], ["M5", 104.364, 22.22],
  ["M5", 1.764, 27.15], ["M5", 7.164, 27.15], ["M5", 12.564, 27.15], ["M5", 17.964, 27.15],
  ["M5", 23.364, 27.15], ["M5", 28.764, 27.15], ["M5", 34.164, 27.15], ["M5", 39.564, 27.15],
  ["M5", 44.964, 27.15], ["M5", 50.364, 27.15], ["M5", 55.764, 27.15], ["M5", 61.164, 27.15],
  ["M5", 66.564, 27.15], ["M5", 71.964, 27.15], ["M5", 77.364, 27.15], ["M5", 82.764, 27.15],
  ["M5", 88.164, 27.15], ["M5", 93.564, 27.15], ["M5", 98.964, 27.15], ["M5", 104.364, 27.15],
  ["M5", 1.764, 32.09], ["M5", 7.164, 32.09], ["M5", 12.564, 32.09], ["M5", 17.964, 32.09],
  ["M5", 23.364, 32.09], ["M5", 28.764, 32.09], ["M5", 34.164, 32.09], ["M5", 39.564, 32.09],
  ["M5", 44.964, 32.09], ["M5", 50.364, 32.09], ["M5", 55.764, 32.09], ["M5", 61.164, 32.09],
  ["M5", 66.564, 32.09], ["M5", 71.964, 32.09], ["M5", 77.364, 32.09], ["M5", 82.764, 32.09],
  ["M5", 88.164, 32.09], ["M5", 93.564, 32.09], ["M5", 98.964, 32.09], ["M5", 104.364, 32.09],
  ["M5", 1.764, 37.03], ["M5", 7.164, 37.03], ["M5", 12.564, 37.03], ["M5", 17.964, 37.03],
  ["M5", 23.364, 37.03], ["M5", 28.764, 37.03], ["M5", 34.164, 37.03], ["M5", 39.564, 37.03],
  ["M5", 44.964, 37.03], ["M5", 50.364, 37.03], ["M5", 55.764, 37.03], ["M5", 61.164, 37.03],
  ["M5", 66.564, 37.03], ["M5", 71.964, 37.03], ["M5", 77.364, 37.03], ["M5", 82.764, 37.03],
  ["M5", 88.164, 37.03], ["M5", 93.564, 37.03], ["M5", 98.964, 37.03], ["M5", 104.364, 37.03],
  ["M5", 1.764, 41.97], ["M5", 7.164, 41.97], ["M5", 12.564, 41.97], ["M5", 17.964, 41.97],
  ["M5", 23.364, 41.97], ["M5", 28.764, 41.97], ["M5", 34.164, 41.97], ["M5", 39.564, 41.97],
  ["M5", 44.964, 41.97], ["M5", 50.364, 41.97], ["M5", 55.764, 41.97], ["M5", 61.164, 41.97],
  ["M5", 66.564, 41.97], ["M5", 71.964, 41.97], ["M5", 77.364, 41.97], ["M5", 82.764, 41.97],
  ["M5", 88.164, 41.97], ["M5", 93.564, 41.97], ["M5", 98.964, 41.97], ["M5", 104.364, 41.97],
  ["M5", 1.764, 46.90], ["M5", 7.164, 46.90], ["M5", 12.564, 46.90], ["M5", 17.964, 46.90],
  ["M5", 23.364, 46.90], ["M5", 28.764, 46.90], ["M5", 34.164, 46.90], ["M5", 39.564, 46.90],
  ["M5", 44.964, 46.90], ["M5", 50.364, 46.90], ["M5", 55.764, 46.90], ["M5", 61.164, 46.90],
  ["M5", 66.564, 46.90], ["M5", 71.964, 46.90], ["M5", 77.364, 46.90], ["M5", 82.764, 46.90],
  ["M5", 88.164, 46.90], ["M5", 93.564, 46.90], ["M5", 98.964, 46.90], ["M5", 104.364, 46.90],
  ["M5", 1.764, 51.84], ["M5", 7.164, 51.84], ["M5", 12.564, 51.84], ["M5", 17.964, 51.84],
  ["M5", 23.364, 51.84], ["M5", 28.764, 51.84], ["M5", 34.164, 51.84], ["M5", 39.564, 51.84],
  ["M5", 44.964, 51.84], ["M5", 50.364, 51.84], ["M5", 55.764, 51.84], ["M5", 61.164, 51.84],
  ["M5", 66.564, 51.84], ["M5", 71.964, 51.84], ["M5", 77.364, 51.84], ["M5", 82.764, 51.84],
  ["M5", 88.164, 51.84], ["M5", 93.564, 51.84], ["M5", 98.964, 51.84], ["M5", 104.364, 51.84],
  ["M5", 1.764, 56.78], ["M5", 7.164, 56.78], ["M5", 12.564, 56.78], ["M5", 17.964, 56.78],
  ["M5", 23.364, 56.78], ["M5", 28.764, 56.78], ["M5", 34.164, 56.78], ["M5", 39.564, 56.78],
  ["M5", 44.964, 56.78], ["M5", 50.364, 56.78], ["M5", 55.764, 56.78], ["M5", 61.164, 56.78],
  ["M5", 66.564, 56.78], ["M5", 71.964, 56.78], ["M5", 77.364, 56.78], ["M5", 82.764, 56.78],
  ["M5", 88.164, 56.78], ["M5", 93.564, 56.78], ["M5", 98.964, 56.78], ["M5", 104.364, 56.78],
  ["M5", 1.764, 61.71], ["M5", 7.164, 61.71], ["M5", 12.564, 61.71], ["M5", 17.964, 61.71],
  ["M5", 23.364, 61.71], ["M5", 28.764, 61.71], ["M5", 34.164, 61.71], ["M5", 39.564, 61.71],
  ["M5", 44.964, 61.71], ["M5", 50.364, 61.71], ["M5", 55.764, 61.71], ["M5", 61.164, 61.71],
  ["M5", 66.564, 61.71], ["M5", 71.964, 61.71], ["M5", 77.364, 61.71], ["M5", 82.764, 61.71],
  ["M5", 88.164, 61.71], ["M5", 93.564, 61.71], ["M5", 98.964, 61.71], ["M5", 104.364, 61.71],
  ["M5", 1.764, 66.65], ["M5", 7.164, 66.65], ["M5", 12.564, 66.65], ["M5", 17.964, 66.65],
  ["M5", 23.364, 66.65], ["M5", 28.764, 66.65], ["M5", 34.164, 66.65], ["M5", 39.564, 66.65],
  ["M5", 44.964, 66.65], ["M5", 50.364, 66.65], ["M5", 55.764, 66.65], ["M5", 61.164, 66.65],
  ["M5", 66.564, 66.65], ["M5", 71.964, 66.65], ["M5", 77.364, 66.65], ["M5", 82.764, 66.65],
  ["M5", 88.164, 66.65], ["M5", 93.564, 66.65], ["M5", 98.964, 66.65], ["M5", 104.364, 66.65],
]
VSS = [
  ["M5", 1.380, 2.47], ["M5", 6.780, 2.47], ["M5", 12.180, 2.47], ["M5", 17.580, 2.47],
  ["M5", 22.980, 2.47], ["M5", 28.380, 2.47], ["M5", 33.780, 2.47], ["M5", 39.180, 2.47],
  ["M5", 44.580, 2.47], ["M5", 49.980, 2.47], ["M5", 55.380, 2.47], ["M5", 60.780, 2.47],
  ["M5", 66.180, 2.47], ["M5", 71.580, 2.47], ["M5", 76.980, 2.47], ["M5", 82.380, 2.47],
  ["M5", 87.780, 2.47], ["M5", 93.180, 2.47], ["M5", 98.580, 2.47], ["M5", 103.980, 2.47],
  ["M5", 1.380, 7.41], ["M5", 6.780, 7.41], ["M5", 12.180, 7.41], ["M5", 17.580, 7.41],
  ["M5", 22.980, 7.41], ["M5", 28.380, 7.41], ["M5", 33.780, 7.41], ["M5", 39.180, 7.41],
  ["M5", 44.580, 7.41], ["M5", 49.980, 7.41], ["M5", 55.380, 7.41], ["M5", 60.780, 7.41],
  ["M5", 66.180, 7.41], ["M5", 71.580, 7.41], ["M5", 76.980, 7.41], ["M5", 82.380, 7.41],
  ["M5", 87.780, 7.41], ["M5", 93.180, 7.41], ["M5", 98.580, 7.41], ["M5", 103.980, 7.41],
  ["M5", 1.380, 12.34], ["M5", 6.780, 12.34], ["M5", 12.180, 12.34], ["M5", 17.580, 12.34],
  ["M5", 22.980, 12.34], ["M5", 28.380, 12.34], ["M5", 33.780, 12.34], ["M5", 39.180, 12.34],
  ["M5", 44.580, 12.34], ["M5", 49.980, 12.34], ["M5", 55.380, 12.34], ["M5", 60.780, 12.34],
  ["M5", 66.180, 12.34], ["M5", 71.580, 12.34], ["M5", 76.980, 12.34], ["M5", 82.380, 12.34],
  ["M5", 87.780, 12.34], ["M5", 93.180, 12.34], ["M5", 98.580, 12.34], ["M5", 103.980, 12.34],
  ["M5", 1.380, 17.28], ["M5", 6.780, 17.28], ["M5", 12.180, 17.28], ["M5", 17.580, 17.28],
  ["M5", 22.980, 17.28], ["M5", 28.380, 17.28], ["M5", 33.780, 17.28], ["M5", 39.180, 17.28],
  ["M5", 44.580, 17.28], ["M5", 49.980, 17.28], ["M5", 55.380, 17.28], ["M5", 60.780, 17.28],
  ["M5", 66.180, 17.28], ["M5", 71.580, 17.28], ["M5", 76.980, 17.28], ["M5", 82.380, 17.28],
  ["M5", 87.780, 17.28], ["M5", 93.180, 17.28], ["M5", 98.580, 17.28], ["M5", 103.980, 17.28],
  ["M5", 1.380, 22.22], ["M5", 6.780, 22.22], ["M5", 12.180, 22.22], ["M5", 17.580, 22.22],
  ["M5", 22.980, 22.22], ["M5", 28.380, 22.22], ["M5", 33.780, 22.22], ["M5", 39.180, 22.22],
  ["M5", 44.580, 22.22], ["M5", 49.980, 22.22], ["M5", 55.380, 22.22], ["M5", 60.780, 22.22],
  ["M5", 66.180, 22.22], ["M5", 71.580, 22.22], ["M5", 76.980, 22.22], ["M5", 82.380, 22.22],
  ["M5", 87.780, 22.22], ["M5", 93.180, 22.22], ["M5", 98.580, 22.22], ["M5", 103.980, 22.22],
  ["M5", 1.380, 27.15], ["M5", 6.780, 27.15], ["M5", 12.180, 27.15], ["M5", 17.580, 27.15],
  ["M5", 22.980, 27.15], ["M5", 28.380, 27.15], ["M5", 33.780, 27.15], ["M5", 39.180, 27.15],
  ["M5", 44.580, 27.15], ["M5", 49.980, 27.15], ["M5", 55.380, 27.15], ["M5", 60.780, 27.15],
  ["M5", 66.180, 27.15], ["M5", 71.580, 27.15], ["M5", 76.980, 27.15], ["M5", 82.380, 27.15],
  ["M5", 87.780, 27.15], ["M5", 93.180, 27.15], ["M5", 98.580, 27.15], ["M5", 103.980, 27.15],
  ["M5", 1.380, 32.09], ["M5", 6.780, 32.09], ["M5", 12.180, 32.09], ["M5", 17.580, 32.09],
  ["M5", 22.980, 32.09], ["M5", 28.380, 32.09], ["M5", 33.780, 32.09], ["M5", 39.180, 32.09],
  ["M5", 44.580, 32.09], ["M5", 49.980, 32.09], ["M5", 55.380, 32.09], ["M5", 60.780, 32.09],
  ["M5", 66.180, 32.09], ["M5", 71.580, 32.09], ["M5", 76.980, 32.09], ["M5", 82.380, 32.09],
  ["M5", 87.780, 32.09], ["M5", 93.180, 32.09], ["M5", 98.580, 32.09], ["M5", 103.980, 32.09],
  ["M5", 1.380, 37.03], ["M5", 6.780, 37.03], ["M5", 12.180, 37.03], ["M5", 17.580, 37.03],
  ["M5", 22.980, 37.03], ["M5", 28.380, 37.03], ["M5", 33.780, 37.03], ["M5", 39.180, 37.03],
  ["M5", 44.580, 37.03], ["M5", 49.980, 37.03], ["M5", 55.380, 37.03], ["M5", 60.780, 37.03],
  ["M5", 66.180, 37.03], ["M5", 71.580, 37.03], ["M5", 76.980, 37.03], ["M5", 82.380, 37.03],
  ["M5", 87.780, 37.03], ["M5", 93.180, 37.03], ["M5", 98.580, 37.03], ["M5", 103.980, 37.03],
  ["M5", 1.380, 41.97], ["M5", 6.780, 41.97], ["M5", 12.180, 41.97], ["M5", 17.580, 41.97],
  ["M5", 22.980, 41.97], ["M5", 28.380, 41.97], ["M5", 33.780, 41.97], ["M5", 39.180, 41.97],
  ["M5", 44.580, 41.97], ["M5", 49.980, 41.97], ["M5", 55.380, 41.97], ["M5", 60.780, 41.97],
  ["M5", 66.180, 41.97], ["M5", 71.580, 41.97], ["M5", 76.980, 41.97], ["M5", 82.380, 41.97],
  ["M5", 87.780, 41.97], ["M5", 93.180, 41.97], ["M5", 98.580, 41.97], ["M5", 103.980, 41.97],
  ["M5", 1.380, 46.90], ["M5", 6.780, 46.90], ["M5", 12.180, 46.90], ["M5", 17.580, 46.90],
  ["M5", 22.980, 46.90], ["M5", 28.380, 46.90], ["M5", 33.780, 46.90], ["M5", 39.180, 46.90],
  ["M5", 44.580, 46.90], ["M5", 49.980, 46.90], ["M5", 55.380, 46.90], ["M5", 60.780, 46.90],
  ["M5", 66.180, 46.90], ["M5", 71.580, 46.90], ["M5", 76.980, 46.90], ["M5", 82.380, 46.90],
  ["M5", 87.780, 46.90], ["M5", 93.180, 46.90], ["M5", 98.580, 46.90], ["M5", 103.980, 46.90],
  ["M5", 1.380, 51.84], ["M5", 6.780, 51.84], ["M5", 12.180, 51.84], ["M5", 17.580, 51.84],
  ["M5", 22.980, 51.84], ["M5", 28.380, 51.84], ["M5", 33.780, 51.84], ["M5", 39.180, 51.84],
  ["M5", 44.580, 51.84], ["M5", 49.980, 51.84], ["M5", 55.380, 51.84], ["M5", 60.780, 51.84],
  ["M5", 66.180, 51.84], ["M5", 71.580, 51.84], ["M5", 76.980, 51.84], ["M5", 82.380, 51.84],
  ["M5", 87.780, 51.84], ["M5", 93.180, 51.84], ["M5", 98.580, 51.84], ["M5", 103.980, 51.84],
  ["M5", 1.380, 56.78], ["M5", 6.780, 56.78], ["M5", 12.180, 56.78], ["M5", 17.580, 56.78],
  ["M5", 22.980, 56.78], ["M5", 28.380, 56.78], ["M5", 33.780, 56.78], ["M5", 39.180, 56.78],
  ["M5", 44.580, 56.78], ["M5", 49.980, 56.78], ["M5", 55.380, 56.78], ["M5", 60.780, 56.78],
  ["M5", 66.180, 56.78], ["M5", 71.580, 56.78], ["M5", 76.980, 56.78], ["M5", 82.380, 56.78],
  ["M5", 87.780, 56.78], ["M5", 93.180, 56.78], ["M5", 98.580, 56.78], ["M5", 103.980, 56.78],
  ["M5", 1.380, 61.71], ["M5", 6.780, 61.71], ["M5", 12.180, 61.71], ["M5", 17.580, 61.71],
  ["M5", 22.980, 61.71], ["M5", 28.380, 61.71], ["M5", 33.780, 61.71], ["M5", 39.180, 61.71],
  ["M5", 44.580, 61.71], ["M5", 49.980, 61.71], ["M5", 55.380, 61.71], ["M5", 60.780, 61.71],
  ["M5", 66.180, 61.71], ["M5", 71.580, 61.71], ["M5", 76.980, 61.71], ["M5", 82.380, 61.71],
  ["M5", 87.780, 61.71], ["M5", 93.180, 61.71], ["M5", 98.580, 61.71], ["M5", 103.980, 61.71],
  ["M5", 1.380, 66.65], ["M5", 6.780, 66.65], ["M5", 12.180, 66.65], ["M5", 17.580, 66.65],
  ["M5", 22.980, 66.65], ["M5", 28.380, 66.65], ["M5", 33.780, 66.65], ["M5", 39.180, 66.65],
  ["M5", 44.580, 66.65], ["M5", 49.980, 66.65], ["M5", 55.380, 66.65], ["M5", 60.780, 66.65],
  ["M5", 66.180, 66.65], ["M5", 71.580, 66.65], ["M5", 76.980, 66.65], ["M5", 82.380, 66.65],
  ["M5", 87.780, 66.65], ["M5", 93.180, 66.65], ["M5", 98.580, 66.65], ["M5", 103.980, 66.65],
]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# The slice only asks whether its link is global (slice 4 or 5), and that
# answer does not depend on bit 0 of the slice number.
[[allow]]
what = "unread_input"
names = ["slice_id[0]"]
reason = "slice 4 and 5 differ only in bit 0, so the global-link test reads bits 2 and 1"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and are stitched after the first placement"

[[mode]]
name = "func"
sdc = ["constraints/gwf_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gwf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gwf_slice.sdc"]

# Port budgets outside the slice. The link takes the top's link budget of
# 384 ps. The crossbar leaves the top half the cycle. The other spine ports
# split a register-to-register cycle with the top, except the request and the
# grant, where the top's arbiter and the slice's buffer read each keep 75%.
# Minimum input delays are absolute, from the top's shortest paths at the
# fast corner (Floorplan and clocking in the specification).
[[timing.port]]
name = "link_in_*"
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "link_out_*"
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xbar_out_*"
output_pct = [0.0, 78.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xbar_in_data*"
input_ns = [0.020, 0.6912]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xbar_in_vc*"
input_ns = [0.030, 0.6912]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xbar_in_valid"
input_ns = [0.070, 0.624]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xbar_in_head"
input_ns = [0.095, 0.6912]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "xbar_in_tail"
input_ns = [0.095, 0.6912]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "req_*"
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "grant_valid"
input_ns = [0.050, 0.24]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_*"
input_ns = [0.015, 0.576]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "slice_id"
input_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
