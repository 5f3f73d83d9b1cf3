# Forwarder top level: implementation files, modes, crossings and scan
include = "signoff/gwf_top.limits.toml"
design = "designs/gwf_top.json"
patience = 3

[vars]
slice_views = "build/gwf_slice/abstract"

[files]
synth = "build/gwf_top/synth.v"
odb = "build/gwf_top/final.odb"
gds = "build/gwf_top/final.gds"

# Supply at the flip-chip bumps, fed at points on the M9 straps under each
# pad. The table is written by scripts/top_bump_points.py.
[power.sources]
VDD = [
  ["M9", 5.08, 6.32], ["M9", 5.08, 10.32], ["M9", 5.08, 14.32], ["M9", 5.08, 18.32],
  ["M9", 11.08, 6.32], ["M9", 11.08, 10.32], ["M9", 11.08, 14.32], ["M9", 11.08, 18.32],
  ["M9", 17.08, 6.32], ["M9", 17.08, 10.32], ["M9", 17.08, 14.32], ["M9", 17.08, 18.32],
  ["M9", 59.08, 6.32], ["M9", 59.08, 10.32], ["M9", 59.08, 14.32], ["M9", 59.08, 18.32],
  ["M9", 65.08, 6.32], ["M9", 65.08, 10.32], ["M9", 65.08, 14.32], ["M9", 65.08, 18.32],
  ["M9", 107.08, 6.32], ["M9", 107.08, 10.32], ["M9", 107.08, 14.32], ["M9", 107.08, 18.32],
  ["M9", 113.08, 6.32], ["M9", 113.08, 10.32], ["M9", 113.08, 14.32], ["M9", 113.08, 18.32],
  ["M9", 119.08, 6.32], ["M9", 119.08, 10.32], ["M9", 119.08, 14.32], ["M9", 119.08, 18.32],
  ["M9", 155.08, 6.32], ["M9", 155.08, 10.32], ["M9", 155.08, 14.32], ["M9", 155.08, 18.32],
  ["M9", 161.08, 6.32], ["M9", 161.08, 10.32], ["M9", 161.08, 14.32], ["M9", 161.08, 18.32],
  ["M9", 167.08, 6.32], ["M9", 167.08, 10.32], ["M9", 167.08, 14.32], ["M9", 167.08, 18.32],
  ["M9", 209.08, 6.32], ["M9", 209.08, 10.32], ["M9", 209.08, 14.32], ["M9", 209.08, 18.32],
  ["M9", 215.08, 6.32], ["M9", 215.08, 10.32], ["M9", 215.08, 14.32], ["M9", 215.08, 18.32],
  ["M9", 257.08, 6.32], ["M9", 257.08, 10.32], ["M9", 257.08, 14.32], ["M9", 257.08, 18.32],
  ["M9", 263.08, 6.32], ["M9", 263.08, 10.32], ["M9", 263.08, 14.32], ["M9", 263.08, 18.32],
  ["M9", 269.08, 6.32], ["M9", 269.08, 10.32], ["M9", 269.08, 14.32], ["M9", 269.08, 18.32],
  ["M9", 305.08, 6.32], ["M9", 305.08, 10.32], ["M9", 305.08, 14.32], ["M9", 305.08, 18.32],
  ["M9", 311.08, 6.32], ["M9", 311.08, 10.32], ["M9", 311.08, 14.32], ["M9", 311.08, 18.32],
  ["M9", 317.08, 6.32], ["M9", 317.08, 10.32], ["M9", 317.08, 14.32], ["M9", 317.08, 18.32],
  ["M9", 359.08, 6.32], ["M9", 359.08, 10.32], ["M9", 359.08, 14.32], ["M9", 359.08, 18.32],
  ["M9", 365.08, 6.32], ["M9", 365.08, 10.32], ["M9", 365.08, 14.32], ["M9", 365.08, 18.32],
  ["M9", 407.08, 6.32], ["M9", 407.08, 10.32], ["M9", 407.08, 14.32], ["M9", 407.08, 18.32],
  ["M9", 413.08, 6.32], ["M9", 413.08, 10.32], ["M9", 413.08, 14.32], ["M9", 413.08, 18.32],
  ["M9", 419.08, 6.32], ["M9", 419.08, 10.32], ["M9", 419.08, 14.32], ["M9", 419.08, 18.32],
  ["M9", 5.08, 56.32], ["M9", 5.08, 60.32], ["M9", 5.08, 64.32], ["M9", 5.08, 68.32],
  ["M9", 11.08, 56.32], ["M9", 11.08, 60.32], ["M9", 11.08, 64.32], ["M9", 11.08, 68.32],
  ["M9", 17.08, 56.32], ["M9", 17.08, 60.32], ["M9", 17.08, 64.32], ["M9", 17.08, 68.32],
  ["M9", 59.08, 56.32], ["M9", 59.08, 60.32], ["M9", 59.08, 64.32], ["M9", 59.08, 68.32],
  ["M9", 65.08, 56.32], ["M9", 65.08, 60.32], ["M9", 65.08, 64.32], ["M9", 65.08, 68.32],
  ["M9", 107.08, 56.32], ["M9", 107.08, 60.32], ["M9", 107.08, 64.32], ["M9", 107.08, 68.32],
  ["M9", 113.08, 56.32], ["M9", 113.08, 60.32], ["M9", 113.08, 64.32], ["M9", 113.08, 68.32],
  ["M9", 119.08, 56.32], ["M9", 119.08, 60.32], ["M9", 119.08, 64.32], ["M9", 119.08, 68.32],
  ["M9", 155.08, 56.32], ["M9", 155.08, 60.32], ["M9", 155.08, 64.32], ["M9", 155.08, 68.32],
  ["M9", 161.08, 56.32], ["M9", 161.08, 60.32], ["M9", 161.08, 64.32], ["M9", 161.08, 68.32],
  ["M9", 167.08, 56.32], ["M9", 167.08, 60.32], ["M9", 167.08, 64.32], ["M9", 167.08, 68.32],
  ["M9", 209.08, 56.32], ["M9", 209.08, 60.32], ["M9", 209.08, 64.32], ["M9", 209.08, 68.32],
  ["M9", 215.08, 56.32], ["M9", 215.08, 60.32], ["M9", 215.08, 64.32], ["M9", 215.08, 68.32],
  ["M9", 257.08, 56.32], ["M9", 257.08, 60.32], ["M9", 257.08, 64.32], ["M9", 257.08, 68.32],
  ["M9", 263.08, 56.32], ["M9", 263.08, 60.32], ["M9", 263.08, 64.32], ["M9", 263.08, 68.32],
  ["M9", 269.08, 56.32], ["M9", 269.08, 60.32], ["M9", 269.08, 64.32], ["M9", 269.08, 68.32],
  ["M9", 305.08, 56.32], ["M9", 305.08, 60.32], ["M9", 305.08, 64.32], ["M9", 305.08, 68.32],
  ["M9", 311.08, 56.32], ["M9", 311.08, 60.32], ["M9", 311.08, 64.32], ["M9", 311.08, 68.32],
  ["M9", 317.08, 56.32], ["M9", 317.08, 60.32], ["M9", 317.08, 64.32], ["M9", 317.08, 68.32],
  ["M9", 359.08, 56.32], ["M9", 359.08, 60.32], ["M9", 359.08, 64.32], ["M9", 359.08, 68.32],
  ["M9", 365.08, 56.32], ["M9", 365.08, 60.32], ["M9", 365.08, 64.32], ["M9", 365.08, 68.32],
  ["M9", 407.08, 56.32], ["M9", 407.08, 60.32], ["M9", 407.08, 64.32], ["M9", 407.08, 68.32],
  ["M9", 413.08, 56.32], ["M9", 413.08, 60.32], ["M9", 413.08, 64.32], ["M9", 413.08, 68.32],
  ["M9", 419.08, 56.32], ["M9", 419.08, 60.32], ["M9", 419.08, 64.32], ["M9", 419.08, 68.32],
  ["M9", 5.08, 106.32], ["M9", 5.08, 110.32], ["M9", 5.08, 114.32], ["M9", 5.08, 118.32],
  ["M9", 11.08, 106.32], ["M9", 11.08, 110.32], ["M9", 11.08, 114.32], ["M9", 11.08, 118.32],
  ["M9", 17.08, 106.32], ["M9", 17.08, 110.32], ["M9", 17.08, 114.32], ["M9", 17.08, 118.32],
  ["M9", 59.08, 106.32], ["M9", 59.08, 110.32], ["M9", 59.08, 114.32], ["M9", 59.08, 118.32],
  ["M9", 65.08, 106.32], ["M9", 65.08, 110.32], ["M9", 65.08, 114.32], ["M9", 65.08, 118.32],
  ["M9", 107.08, 106.32], ["M9", 107.08, 110.32], ["M9", 107.08, 114.32], ["M9", 107.08, 118.32],
  ["M9", 113.08, 106.32], ["M9", 113.08, 110.32], ["M9", 113.08, 114.32], ["M9", 113.08, 118.32],
  ["M9", 119.08, 106.32], ["M9", 119.08, 110.32], ["M9", 119.08, 114.32], ["M9", 119.08, 118.32],
  ["M9", 155.08, 106.32], ["M9", 155.08, 110.32], ["M9", 155.08, 114.32], ["M9", 155.08, 118.32],
  ["M9", 161.08, 106.32], ["M9", 161.08, 110.32], ["M9", 161.08, 114.32], ["M9", 161.08, 118.32],
  ["M9", 167.08, 106.32], ["M9", 167.08, 110.32], ["M9", 167.08, 114.32], ["M9", 167.08, 118.32],
  ["M9", 209.08, 106.32], ["M9", 209.08, 110.32], ["M9", 209.08, 114.32], ["M9", 209.08, 118.32],
  ["M9", 215.08, 106.32], ["M9", 215.08, 110.32], ["M9", 215.08, 114.32], ["M9", 215.08, 118.32],
  ["M9", 257.08, 106.32], ["M9", 257.08, 110.32], ["M9", 257.08, 114.32], ["M9", 257.08, 118.32],
  ["M9", 263.08, 106.32], ["M9", 263.08, 110.32], ["M9", 263.08, 114.32], ["M9", 263.08, 118.32],
  ["M9", 269.08, 106.32], ["M9", 269.08, 110.32], ["M9", 269.08, 114.32], ["M9", 269.08, 118.32],
  ["M9", 305.08, 106.32], ["M9", 305.08, 110.32], ["M9", 305.08, 114.32], ["M9", 305.08, 118.32],
  ["M9", 311.08, 106.32], ["M9", 311.08, 110.32], ["M9", 311.08, 114.32], ["M9", 311.08, 118.32],
  ["M9", 317.08, 106.32], ["M9", 317.08, 110.32], ["M9", 317.08, 114.32], ["M9", 317.08, 118.32],
  ["M9", 359.08, 106.32], ["M9", 359.08, 110.32], ["M9", 359.08, 114.32], ["M9", 359.08, 118.32],
  ["M9", 365.08, 106.32], ["M9", 365.08, 110.32], ["M9", 365.08, 114.32], ["M9", 365.08, 118.32],
  ["M9", 407.08, 106.32], ["M9", 407.08, 110.32], ["M9", 407.08, 114.32], ["M9", 407.08, 118.32],
  ["M9", 413.08, 106.32], ["M9", 413.08, 110.32], ["M9", 413.08, 114.32], ["M9", 413.08, 118.32],
  ["M9", 419.08, 106.32], ["M9", 419.08, 110.32], ["M9", 419.08, 114.32], ["M9", 419.08, 118.32],
  ["M9", 5.08, 156.32], ["M9", 5.08, 160.32], ["M9", 5.08, 164.32], ["M9", 5.08, 168.32],
  ["M9", 11.08, 156.32], ["M9", 11.08, 160.32], ["M9", 11.08, 164.32], ["M9", 11.08, 168.32],
  ["M9", 17.08, 156.32], ["M9", 17.08, 160.32], ["M9", 17.08, 164.32], ["M9", 17.08, 168.32],
  ["M9", 59.08, 156.32], ["M9", 59.08, 160.32], ["M9", 59.08, 164.32], ["M9", 59.08, 168.32],
  ["M9", 65.08, 156.32], ["M9", 65.08, 160.32], ["M9", 65.08, 164.32], ["M9", 65.08, 168.32],
  ["M9", 107.08, 156.32], ["M9", 107.08, 160.32], ["M9", 107.08, 164.32], ["M9", 107.08, 168.32],
  ["M9", 113.08, 156.32], ["M9", 113.08, 160.32], ["M9", 113.08, 164.32], ["M9", 113.08, 168.32],
  ["M9", 119.08, 156.32], ["M9", 119.08, 160.32], ["M9", 119.08, 164.32], ["M9", 119.08, 168.32],
  ["M9", 155.08, 156.32], ["M9", 155.08, 160.32], ["M9", 155.08, 164.32], ["M9", 155.08, 168.32],
  ["M9", 161.08, 156.32], ["M9", 161.08, 160.32], ["M9", 161.08, 164.32], ["M9", 161.08, 168.32],
  ["M9", 167.08, 156.32], ["M9", 167.08, 160.32], ["M9", 167.08, 164.32], ["M9", 167.08, 168.32],
  ["M9", 209.08, 156.32], ["M9", 209.08, 160.32], ["M9", 209.08, 164.32], ["M9", 209.08, 168.32],
  ["M9", 215.08, 156.32], ["M9", 215.08, 160.32], ["M9", 215.08, 164.32], ["M9", 215.08, 168.32],
  ["M9", 257.08, 156.32], ["M9", 257.08, 160.32], ["M9", 257.08, 164.32], ["M9", 257.08, 168.32],
  ["M9", 263.08, 156.32], ["M9", 263.08, 160.32], ["M9", 263.08, 164.32], ["M9", 263.08, 168.32],
  ["M9", 269.08, 156.32], ["M9", 269.08, 160.32], ["M9", 269.08, 164.32], ["M9", 269.08, 168.32],
  ["M9", 305.08, 156.32], ["M9", 305.08, 160.32], ["M9", 305.08, 164.32], ["M9", 305.08, 168.32],
  ["M9", 311.08, 156.32], ["M9", 311.08, 160.32], ["M9", 311.08, 164.32], ["M9", 311.08, 168.32],
  ["M9", 317.08, 156.32], ["M9", 317.08, 160.32], ["M9", 317.08, 164.32], ["M9", 317.08, 168.32],
  ["M9", 359.08, 156.32], ["M9", 359.08, 160.32], ["M9", 359.08, 164.32], ["M9", 359.08, 168.32],
  ["M9", 365.08, 156.32], ["M9", 365.08, 160.32], ["M9", 365.08, 164.32], ["M9", 365.08, 168.32],
  ["M9", 407.08, 156.32], ["M9", 407.08, 160.32], ["M9", 407.08, 164.32], ["M9", 407.08, 168.32],
  ["M9", 413.08, 156.32], ["M9", 413.08, 160.32], ["M9", 413.08, 164.32], ["M9", 413.08, 168.32],
  ["M9", 419.08, 156.32], ["M9", 419.08, 160.32], ["M9", 419.08, 164.32], ["M9", 419.08, 168.32],
  ["M9", 5.08, 206.32], ["M9", 5.08, 210.32], ["M9", 5.08, 214.32], ["M9", 5.08, 218.32],
  ["M9", 11.08, 206.32], ["M9", 11.08, 210.32], ["M9", 11.08, 214.32], ["M9", 11.08, 218.32],
  ["M9", 17.08, 206.32], ["M9", 17.08, 210.32], ["M9", 17.08, 214.32], ["M9", 17.08, 218.32],
  ["M9", 59.08, 206.32], ["M9", 59.08, 210.32], ["M9", 59.08, 214.32], ["M9", 59.08, 218.32],
  ["M9", 65.08, 206.32], ["M9", 65.08, 210.32], ["M9", 65.08, 214.32], ["M9", 65.08, 218.32],
  ["M9", 107.08, 206.32], ["M9", 107.08, 210.32], ["M9", 107.08, 214.32], ["M9", 107.08, 218.32],
  ["M9", 113.08, 206.32], ["M9", 113.08, 210.32], ["M9", 113.08, 214.32], ["M9", 113.08, 218.32],
  ["M9", 119.08, 206.32], ["M9", 119.08, 210.32], ["M9", 119.08, 214.32], ["M9", 119.08, 218.32],
  ["M9", 155.08, 206.32], ["M9", 155.08, 210.32], ["M9", 155.08, 214.32], ["M9", 155.08, 218.32],
  ["M9", 161.08, 206.32], ["M9", 161.08, 210.32], ["M9", 161.08, 214.32], ["M9", 161.08, 218.32],
  ["M9", 167.08, 206.32], ["M9", 167.08, 210.32], ["M9", 167.08, 214.32], ["M9", 167.08, 218.32],
  ["M9", 209.08, 206.32], ["M9", 209.08, 210.32], ["M9", 209.08, 214.32], ["M9", 209.08, 218.32],
  ["M9", 215.08, 206.32], ["M9", 215.08, 210.32], ["M9", 215.08, 214.32], ["M9", 215.08, 218.32],
  ["M9", 257.08, 206.32], ["M9", 257.08, 210.32], ["M9", 257.08, 214.32], ["M9", 257.08, 218.32],
  ["M9", 263.08, 206.32], ["M9", 263.08, 210.32], ["M9", 263.08, 214.32], ["M9", 263.08, 218.32],
  ["M9", 269.08, 206.32], ["M9", 269.08, 210.32], ["M9", 269.08, 214.32], ["M9", 269.08, 218.32],
  ["M9", 305.08, 206.32], ["M9", 305.08, 210.32], ["M9", 305.08, 214.32], ["M9", 305.08, 218.32],
  ["M9", 311.08, 206.32], ["M9", 311.08, 210.32], ["M9", 311.08, 214.32], ["M9", 311.08, 218.32],
  ["M9", 317.08, 206.32], ["M9", 317.08, 210.32], ["M9", 317.08, 214.32], ["M9", 317.08, 218.32],
  ["M9", 359.08, 206.32], ["M9", 359.08, 210.32], ["M9", 359.08, 214.32], ["M9", 359.08, 218.32],
  ["M9", 365.08, 206.32], ["M9", 365.08, 210.32], ["M9", 365.08, 214.32], ["M9", 365.08, 218.32],
  ["M9", 407.08, 206.32], ["M9", 407.08, 210.32], ["M9", 407.08, 214.32], ["M9", 407.08, 218.32],
  ["M9", 413.08, 206.32], ["M9", 413.08, 210.32], ["M9", 413.08, 214.32], ["M9", 413.08, 218.32],
  ["M9", 419.08, 206.32], ["M9", 419.08, 210.32], ["M9", 419.08, 214.32], ["M9", 419.08, 218.32],
]
VSS = [
  ["M9", 32.08, 6.32], ["M9", 32.08, 10.32], ["M9", 32.08, 14.32], ["M9", 32.08, 18.32],
  ["M9", 38.08, 6.32], ["M9", 38.08, 10.32], ["M9", 38.08, 14.32], ["M9", 38.08, 18.32],
  ["M9", 44.08, 6.32], ["M9", 44.08, 10.32], ["M9", 44.08, 14.32], ["M9", 44.08, 18.32],
  ["M9", 80.08, 6.32], ["M9", 80.08, 10.32], ["M9", 80.08, 14.32], ["M9", 80.08, 18.32],
  ["M9", 86.08, 6.32], ["M9", 86.08, 10.32], ["M9", 86.08, 14.32], ["M9", 86.08, 18.32],
  ["M9", 92.08, 6.32], ["M9", 92.08, 10.32], ["M9", 92.08, 14.32], ["M9", 92.08, 18.32],
  ["M9", 134.08, 6.32], ["M9", 134.08, 10.32], ["M9", 134.08, 14.32], ["M9", 134.08, 18.32],
  ["M9", 140.08, 6.32], ["M9", 140.08, 10.32], ["M9", 140.08, 14.32], ["M9", 140.08, 18.32],
  ["M9", 182.08, 6.32], ["M9", 182.08, 10.32], ["M9", 182.08, 14.32], ["M9", 182.08, 18.32],
  ["M9", 188.08, 6.32], ["M9", 188.08, 10.32], ["M9", 188.08, 14.32], ["M9", 188.08, 18.32],
  ["M9", 194.08, 6.32], ["M9", 194.08, 10.32], ["M9", 194.08, 14.32], ["M9", 194.08, 18.32],
  ["M9", 230.08, 6.32], ["M9", 230.08, 10.32], ["M9", 230.08, 14.32], ["M9", 230.08, 18.32],
  ["M9", 236.08, 6.32], ["M9", 236.08, 10.32], ["M9", 236.08, 14.32], ["M9", 236.08, 18.32],
  ["M9", 242.08, 6.32], ["M9", 242.08, 10.32], ["M9", 242.08, 14.32], ["M9", 242.08, 18.32],
  ["M9", 284.08, 6.32], ["M9", 284.08, 10.32], ["M9", 284.08, 14.32], ["M9", 284.08, 18.32],
  ["M9", 290.08, 6.32], ["M9", 290.08, 10.32], ["M9", 290.08, 14.32], ["M9", 290.08, 18.32],
  ["M9", 332.08, 6.32], ["M9", 332.08, 10.32], ["M9", 332.08, 14.32], ["M9", 332.08, 18.32],
  ["M9", 338.08, 6.32], ["M9", 338.08, 10.32], ["M9", 338.08, 14.32], ["M9", 338.08, 18.32],
  ["M9", 344.08, 6.32], ["M9", 344.08, 10.32], ["M9", 344.08, 14.32], ["M9", 344.08, 18.32],
  ["M9", 380.08, 6.32], ["M9", 380.08, 10.32], ["M9", 380.08, 14.32], ["M9", 380.08, 18.32],
  ["M9", 386.08, 6.32], ["M9", 386.08, 10.32], ["M9", 386.08, 14.32], ["M9", 386.08, 18.32],
  ["M9", 392.08, 6.32], ["M9", 392.08, 10.32], ["M9", 392.08, 14.32], ["M9", 392.08, 18.32],
  ["M9", 434.08, 6.32], ["M9", 434.08, 10.32], ["M9", 434.08, 14.32], ["M9", 434.08, 18.32],
  ["M9", 440.08, 6.32], ["M9", 440.08, 10.32], ["M9", 440.08, 14.32], ["M9", 440.08, 18.32],
  ["M9", 32.08, 56.32], ["M9", 32.08, 60.32], ["M9", 32.08, 64.32], ["M9", 32.08, 68.32],
  ["M9", 38.08, 56.32], ["M9", 38.08, 60.32], ["M9", 38.08, 64.32], ["M9", 38.08, 68.32],
  ["M9", 44.08, 56.32], ["M9", 44.08, 60.32], ["M9", 44.08, 64.32], ["M9", 44.08, 68.32],
  ["M9", 80.08, 56.32], ["M9", 80.08, 60.32], ["M9", 80.08, 64.32], ["M9", 80.08, 68.32],
  ["M9", 86.08, 56.32], ["M9", 86.08, 60.32], ["M9", 86.08, 64.32], ["M9", 86.08, 68.32],
  ["M9", 92.08, 56.32], ["M9", 92.08, 60.32], ["M9", 92.08, 64.32], ["M9", 92.08, 68.32],
  ["M9", 134.08, 56.32], ["M9", 134.08, 60.32], ["M9", 134.08, 64.32], ["M9", 134.08, 68.32],
  ["M9", 140.08, 56.32], ["M9", 140.08, 60.32], ["M9", 140.08, 64.32], ["M9", 140.08, 68.32],
  ["M9", 182.08, 56.32], ["M9", 182.08, 60.32], ["M9", 182.08, 64.32], ["M9", 182.08, 68.32],
  ["M9", 188.08, 56.32], ["M9", 188.08, 60.32], ["M9", 188.08, 64.32], ["M9", 188.08, 68.32],
  ["M9", 194.08, 56.32], ["M9", 194.08, 60.32], ["M9", 194.08, 64.32], ["M9", 194.08, 68.32],
  ["M9", 230.08, 56.32], ["M9", 230.08, 60.32], ["M9", 230.08, 64.32], ["M9", 230.08, 68.32],
  ["M9", 236.08, 56.32], ["M9", 236.08, 60.32], ["M9", 236.08, 64.32], ["M9", 236.08, 68.32],
  ["M9", 242.08, 56.32], ["M9", 242.08, 60.32], ["M9", 242.08, 64.32], ["M9", 242.08, 68.32],
  ["M9", 284.08, 56.32], ["M9", 284.08, 60.32], ["M9", 284.08, 64.32], ["M9", 284.08, 68.32],
  ["M9", 290.08, 56.32], ["M9", 290.08, 60.32], ["M9", 290.08, 64.32], ["M9", 290.08, 68.32],
  ["M9", 332.08, 56.32], ["M9", 332.08, 60.32], ["M9", 332.08, 64.32], ["M9", 332.08, 68.32],
  ["M9", 338.08, 56.32], ["M9", 338.08, 60.32], ["M9", 338.08, 64.32], ["M9", 338.08, 68.32],
  ["M9", 344.08, 56.32], ["M9", 344.08, 60.32], ["M9", 344.08, 64.32], ["M9", 344.08, 68.32],
  ["M9", 380.08, 56.32], ["M9", 380.08, 60.32], ["M9", 380.08, 64.32], ["M9", 380.08, 68.32],
  ["M9", 386.08, 56.32], ["M9", 386.08, 60.32], ["M9", 386.08, 64.32], ["M9", 386.08, 68.32],
  ["M9", 392.08, 56.32], ["M9", 392.08, 60.32], ["M9", 392.08, 64.32], ["M9", 392.08, 68.32],
  ["M9", 434.08, 56.32], ["M9", 434.08, 60.32], ["M9", 434.08, 64.32], ["M9", 434.08, 68.32],
  ["M9", 440.08, 56.32], ["M9", 440.08, 60.32], ["M9", 440.08, 64.32], ["M9", 440.08, 68.32],
  ["M9", 32.08, 106.32], ["M9", 32.08, 110.32], ["M9", 32.08, 114.32], ["M9", 32.08, 118.32],
  ["M9", 38.08, 106.32], ["M9", 38.08, 110.32], ["M9", 38.08, 114.32], ["M9", 38.08, 118.32],
  ["M9", 44.08, 106.32], ["M9", 44.08, 110.32], ["M9", 44.08, 114.32], ["M9", 44.08, 118.32],
  ["M9", 80.08, 106.32], ["M9", 80.08, 110.32], ["M9", 80.08, 114.32], ["M9", 80.08, 118.32],
  ["M9", 86.08, 106.32], ["M9", 86.08, 110.32], ["M9", 86.08, 114.32], ["M9", 86.08, 118.32],
  ["M9", 92.08, 106.32], ["M9", 92.08, 110.32], ["M9", 92.08, 114.32], ["M9", 92.08, 118.32],
  ["M9", 134.08, 106.32], ["M9", 134.08, 110.32], ["M9", 134.08, 114.32], ["M9", 134.08, 118.32],
  ["M9", 140.08, 106.32], ["M9", 140.08, 110.32], ["M9", 140.08, 114.32], ["M9", 140.08, 118.32],
  ["M9", 182.08, 106.32], ["M9", 182.08, 110.32], ["M9", 182.08, 114.32], ["M9", 182.08, 118.32],
  ["M9", 188.08, 106.32], ["M9", 188.08, 110.32], ["M9", 188.08, 114.32], ["M9", 188.08, 118.32],
  ["M9", 194.08, 106.32], ["M9", 194.08, 110.32], ["M9", 194.08, 114.32], ["M9", 194.08, 118.32],
  ["M9", 230.08, 106.32], ["M9", 230.08, 110.32], ["M9", 230.08, 114.32], ["M9", 230.08, 118.32],
  ["M9", 236.08, 106.32], ["M9", 236.08, 110.32], ["M9", 236.08, 114.32], ["M9", 236.08, 118.32],
  ["M9", 242.08, 106.32], ["M9", 242.08, 110.32], ["M9", 242.08, 114.32], ["M9", 242.08, 118.32],
  ["M9", 284.08, 106.32], ["M9", 284.08, 110.32], ["M9", 284.08, 114.32], ["M9", 284.08, 118.32],
  ["M9", 290.08, 106.32], ["M9", 290.08, 110.32], ["M9", 290.08, 114.32], ["M9", 290.08, 118.32],
  ["M9", 332.08, 106.32], ["M9", 332.08, 110.32], ["M9", 332.08, 114.32], ["M9", 332.08, 118.32],
  ["M9", 338.08, 106.32], ["M9", 338.08, 110.32], ["M9", 338.08, 114.32], ["M9", 338.08, 118.32],
  ["M9", 344.08, 106.32], ["M9", 344.08, 110.32], ["M9", 344.08, 114.32], ["M9", 344.08, 118.32],
  ["M9", 380.08, 106.32], ["M9", 380.08, 110.32], ["M9", 380.08, 114.32], ["M9", 380.08, 118.32],
  ["M9", 386.08, 106.32], ["M9", 386.08, 110.32], ["M9", 386.08, 114.32], ["M9", 386.08, 118.32],
  ["M9", 392.08, 106.32], ["M9", 392.08, 110.32], ["M9", 392.08, 114.32], ["M9", 392.08, 118.32],
  ["M9", 434.08, 106.32], ["M9", 434.08, 110.32], ["M9", 434.08, 114.32], ["M9", 434.08, 118.32],
  ["M9", 440.08, 106.32], ["M9", 440.08, 110.32], ["M9", 440.08, 114.32], ["M9", 440.08, 118.32],
  ["M9", 32.08, 156.32], ["M9", 32.08, 160.32], ["M9", 32.08, 164.32], ["M9", 32.08, 168.32],
  ["M9", 38.08, 156.32], ["M9", 38.08, 160.32], ["M9", 38.08, 164.32], ["M9", 38.08, 168.32],
  ["M9", 44.08, 156.32], ["M9", 44.08, 160.32], ["M9", 44.08, 164.32], ["M9", 44.08, 168.32],
  ["M9", 80.08, 156.32], ["M9", 80.08, 160.32], ["M9", 80.08, 164.32], ["M9", 80.08, 168.32],
  ["M9", 86.08, 156.32], ["M9", 86.08, 160.32], ["M9", 86.08, 164.32], ["M9", 86.08, 168.32],
  ["M9", 92.08, 156.32], ["M9", 92.08, 160.32], ["M9", 92.08, 164.32], ["M9", 92.08, 168.32],
  ["M9", 134.08, 156.32], ["M9", 134.08, 160.32], ["M9", 134.08, 164.32], ["M9", 134.08, 168.32],
  ["M9", 140.08, 156.32], ["M9", 140.08, 160.32], ["M9", 140.08, 164.32], ["M9", 140.08, 168.32],
  ["M9", 182.08, 156.32], ["M9", 182.08, 160.32], ["M9", 182.08, 164.32], ["M9", 182.08, 168.32],
  ["M9", 188.08, 156.32], ["M9", 188.08, 160.32], ["M9", 188.08, 164.32], ["M9", 188.08, 168.32],
  ["M9", 194.08, 156.32], ["M9", 194.08, 160.32], ["M9", 194.08, 164.32], ["M9", 194.08, 168.32],
  ["M9", 230.08, 156.32], ["M9", 230.08, 160.32], ["M9", 230.08, 164.32], ["M9", 230.08, 168.32],
  ["M9", 236.08, 156.32], ["M9", 236.08, 160.32], ["M9", 236.08, 164.32], ["M9", 236.08, 168.32],
  ["M9", 242.08, 156.32], ["M9", 242.08, 160.32], ["M9", 242.08, 164.32], ["M9", 242.08, 168.32],
  ["M9", 284.08, 156.32], ["M9", 284.08, 160.32], ["M9", 284.08, 164.32], ["M9", 284.08, 168.32],
  ["M9", 290.08, 156.32], ["M9", 290.08, 160.32], ["M9", 290.08, 164.32], ["M9", 290.08, 168.32],
  ["M9", 332.08, 156.32], ["M9", 332.08, 160.32], ["M9", 332.08, 164.32], ["M9", 332.08, 168.32],
  ["M9", 338.08, 156.32], ["M9", 338.08, 160.32], ["M9", 338.08, 164.32], ["M9", 338.08, 168.32],
  ["M9", 344.08, 156.32], ["M9", 344.08, 160.32], ["M9", 344.08, 164.32], ["M9", 344.08, 168.32],
  ["M9", 380.08, 156.32], ["M9", 380.08, 160.32], ["M9", 380.08, 164.32], ["M9", 380.08, 168.32],
  ["M9", 386.08, 156.32], ["M9", 386.08, 160.32], ["M9", 386.08, 164.32], ["M9", 386.08, 168.32],
  ["M9", 392.08, 156.32], ["M9", 392.08, 160.32], ["M9", 392.08, 164.32], ["M9", 392.08, 168.32],
  ["M9", 434.08, 156.32], ["M9", 434.08, 160.32], ["M9", 434.08, 164.32], ["M9", 434.08, 168.32],
  ["M9", 440.08, 156.32], ["M9", 440.08, 160.32], ["M9", 440.08, 164.32], ["M9", 440.08, 168.32],
  ["M9", 32.08, 206.32], ["M9", 32.08, 210.32], ["M9", 32.08, 214.32], ["M9", 32.08, 218.32],
  ["M9", 38.08, 206.32], ["M9", 38.08, 210.32], ["M9", 38.08, 214.32], ["M9", 38.08, 218.32],
  ["M9", 44.08, 206.32], ["M9", 44.08, 210.32], ["M9", 44.08, 214.32], ["M9", 44.08, 218.32],
  ["M9", 80.08, 206.32], ["M9", 80.08, 210.32], ["M9", 80.08, 214.32], ["M9", 80.08, 218.32],
  ["M9", 86.08, 206.32], ["M9", 86.08, 210.32], ["M9", 86.08, 214.32], ["M9", 86.08, 218.32],
  ["M9", 92.08, 206.32], ["M9", 92.08, 210.32], ["M9", 92.08, 214.32], ["M9", 92.08, 218.32],
  ["M9", 134.08, 206.32], ["M9", 134.08, 210.32], ["M9", 134.08, 214.32], ["M9", 134.08, 218.32],
  ["M9", 140.08, 206.32], ["M9", 140.08, 210.32], ["M9", 140.08, 214.32], ["M9", 140.08, 218.32],
  ["M9", 182.08, 206.32], ["M9", 182.08, 210.32], ["M9", 182.08, 214.32], ["M9", 182.08, 218.32],
  ["M9", 188.08, 206.32], ["M9", 188.08, 210.32], ["M9", 188.08, 214.32], ["M9", 188.08, 218.32],
  ["M9", 194.08, 206.32], ["M9", 194.08, 210.32], ["M9", 194.08, 214.32], ["M9", 194.08, 218.32],
  ["M9", 230.08, 206.32], ["M9", 230.08, 210.32], ["M9", 230.08, 214.32], ["M9", 230.08, 218.32],
  ["M9", 236.08, 206.32], ["M9", 236.08, 210.32], ["M9", 236.08, 214.32], ["M9", 236.08, 218.32],
  ["M9", 242.08, 206.32], ["M9", 242.08, 210.32], ["M9", 242.08, 214.32], ["M9", 242.08, 218.32],
  ["M9", 284.08, 206.32], ["M9", 284.08, 210.32], ["M9", 284.08, 214.32], ["M9", 284.08, 218.32],
  ["M9", 290.08, 206.32], ["M9", 290.08, 210.32], ["M9", 290.08, 214.32], ["M9", 290.08, 218.32],
  ["M9", 332.08, 206.32], ["M9", 332.08, 210.32], ["M9", 332.08, 214.32], ["M9", 332.08, 218.32],
  ["M9", 338.08, 206.32], ["M9", 338.08, 210.32], ["M9", 338.08, 214.32], ["M9", 338.08, 218.32],
  ["M9", 344.08, 206.32], ["M9", 344.08, 210.32], ["M9", 344.08, 214.32], ["M9", 344.08, 218.32],
  ["M9", 380.08, 206.32], ["M9", 380.08, 210.32], ["M9", 380.08, 214.32], ["M9", 380.08, 218.32],
  ["M9", 386.08, 206.32], ["M9", 386.08, 210.32], ["M9", 386.08, 214.32], ["M9", 386.08, 218.32],
  ["M9", 392.08, 206.32], ["M9", 392.08, 210.32], ["M9", 392.08, 214.32], ["M9", 392.08, 218.32],
  ["M9", 434.08, 206.32], ["M9", 434.08, 210.32], ["M9", 434.08, 214.32], ["M9", 434.08, 218.32],
  ["M9", 440.08, 206.32], ["M9", 440.08, 210.32], ["M9", 440.08, 214.32], ["M9", 440.08, 218.32],
]

# Hardened slice, from the slice flow
[[macro]]
name = "gwf_slice"
lef = "$slice_views/gwf_slice.lef"
gds = "build/gwf_slice/final.gds"
lib = { slow = "$slice_views/gwf_slice_slow.lib", typical = "$slice_views/gwf_slice_typical.lib", fast = "$slice_views/gwf_slice_fast.lib" }
report = "build/signoff_slice/report.json"

# SRAMs inside the slice
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/gwf_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gwf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gwf_top.sdc"]

# Test ports: half the clk period outside in shift (5 ns). In func and bist
# the test pins are static, so they keep the pin's share.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bist_mode"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Clocks and asynchronous resets: drivers only
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hresetn"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The functional budgets hold in shift too
[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# AHB clock crossing. In shift the synchronizers and the held words are
# the same flops, so the same schemes stand.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request_toggle_reg", "u_control.acknowledge_toggle_reg"]
modes = ["func", "bist", "shift"]
reason = "request and acknowledge toggles of the AHB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_target*", "u_control.request_addr*", "u_control.request_write_reg", "u_control.request_wdata*"]
modes = ["func", "bist", "shift"]
reason = "request words, held while the request toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_error_reg", "u_control.response_rdata*"]
modes = ["func", "bist", "shift"]
reason = "response words, held while the acknowledge toggle crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.core_reset_synced_reg"]
modes = ["func", "bist", "shift"]
reason = "core reset state, copied to the AHB side"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each into its two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive, and the synchronizer flops are scan flops"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and chains are stitched after placement, which rewires the slices' scan inputs; with scan_en at 0 the slices never read them"

# Unread AHB inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are 32-bit words, so the byte offset is never used, and only htrans[1] tells an active transfer from IDLE and BUSY"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan segment passes from the hclk tree to the clk tree"

# State registers that synthesis changes
[[retimed]]
registers = ["u_control.u_ahb_slave.phase*", "u_control.u_bist_controller.phase*", "u_control.u_bist_controller.element*"]
reason = "synthesis re-encodes the AHB slave's and the BIST controller's state machines one-hot"
