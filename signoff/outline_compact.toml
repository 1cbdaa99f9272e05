# Veery-VRD compact derivative: sign-off settings of release 3.0's compact outline
#
# signoff/vrd_compact.toml includes this file. The full outline's feed points stand in
# signoff/outline_full.toml.

# Bump feed points
# flow/bumps.tcl generates these from the outline, the array's offset and the rail of the corner
# bumps (16 um pads at a 50 um pitch, VDD and VSS alternating, VSS on the corners, as points on the
# M9 straps under each pad) into the flow's power_sources.toml.
# They are copied here from release 3.0's layout. make feed-points-compact fails when the flow's
# file differs, so generate them again and copy them whenever the outline or the grid moves.
[power.sources]
VDD = [
  ["M9", 21.488, 60.780],
  ["M9", 21.488, 63.980],
  ["M9", 21.488, 67.180],
  ["M9", 21.488, 70.380],
  ["M9", 21.488, 73.580],
  ["M9", 21.488, 160.780],
  ["M9", 21.488, 163.980],
  ["M9", 21.488, 167.180],
  ["M9", 21.488, 170.380],
  ["M9", 21.488, 173.580],
  ["M9", 71.488, 10.780],
  ["M9", 71.488, 13.980],
  ["M9", 71.488, 17.180],
  ["M9", 71.488, 20.380],
  ["M9", 71.488, 23.580],
  ["M9", 71.488, 110.780],
  ["M9", 71.488, 113.980],
  ["M9", 71.488, 117.180],
  ["M9", 71.488, 120.380],
  ["M9", 71.488, 123.580],
  ["M9", 71.488, 210.780],
  ["M9", 71.488, 213.980],
  ["M9", 71.488, 217.180],
  ["M9", 71.488, 220.380],
  ["M9", 71.488, 223.580],
  ["M9", 121.488, 60.780],
  ["M9", 121.488, 63.980],
  ["M9", 121.488, 67.180],
  ["M9", 121.488, 70.380],
  ["M9", 121.488, 73.580],
  ["M9", 121.488, 160.780],
  ["M9", 121.488, 163.980],
  ["M9", 121.488, 167.180],
  ["M9", 121.488, 170.380],
  ["M9", 121.488, 173.580]
]
VSS = [
  ["M9", 26.688, 10.780],
  ["M9", 26.688, 13.980],
  ["M9", 26.688, 17.180],
  ["M9", 26.688, 20.380],
  ["M9", 26.688, 23.580],
  ["M9", 26.688, 110.780],
  ["M9", 26.688, 113.980],
  ["M9", 26.688, 117.180],
  ["M9", 26.688, 120.380],
  ["M9", 26.688, 123.580],
  ["M9", 26.688, 210.780],
  ["M9", 26.688, 213.980],
  ["M9", 26.688, 217.180],
  ["M9", 26.688, 220.380],
  ["M9", 26.688, 223.580],
  ["M9", 76.688, 60.780],
  ["M9", 76.688, 63.980],
  ["M9", 76.688, 67.180],
  ["M9", 76.688, 70.380],
  ["M9", 76.688, 73.580],
  ["M9", 76.688, 160.780],
  ["M9", 76.688, 163.980],
  ["M9", 76.688, 167.180],
  ["M9", 76.688, 170.380],
  ["M9", 76.688, 173.580],
  ["M9", 126.688, 10.780],
  ["M9", 126.688, 13.980],
  ["M9", 126.688, 17.180],
  ["M9", 126.688, 20.380],
  ["M9", 126.688, 23.580],
  ["M9", 126.688, 110.780],
  ["M9", 126.688, 113.980],
  ["M9", 126.688, 117.180],
  ["M9", 126.688, 120.380],
  ["M9", 126.688, 123.580],
  ["M9", 126.688, 210.780],
  ["M9", 126.688, 213.980],
  ["M9", 126.688, 217.180],
  ["M9", 126.688, 220.380],
  ["M9", 126.688, 223.580]
]
