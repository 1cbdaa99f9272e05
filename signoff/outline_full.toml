# Veery-VRD full outline: sign-off settings of release 1.0's outline
#
# signoff/vrd.toml and signoff/vrd_1ghz.toml include this file, since the compact derivative's
# feed points differ.

# Bump feed points
# flow/bumps.tcl generates these from the outline and the array's offset (16 um pads at a 50 um
# pitch, VDD and VSS alternating, as points on the M9 straps under each pad) into the flow's
# power_sources.toml.
# They are copied here, so they must be generated again and copied whenever the outline moves.
# make feed-points-full fails when the flow's file differs.
[power.sources]
VDD = [
  ["M9", 28.022, 2.710],
  ["M9", 28.022, 5.910],
  ["M9", 28.022, 9.110],
  ["M9", 28.022, 96.310],
  ["M9", 28.022, 99.510],
  ["M9", 28.022, 102.710],
  ["M9", 28.022, 105.910],
  ["M9", 28.022, 109.110],
  ["M9", 28.022, 196.310],
  ["M9", 28.022, 199.510],
  ["M9", 28.022, 202.710],
  ["M9", 28.022, 205.910],
  ["M9", 28.022, 209.110],
  ["M9", 78.022, 46.310],
  ["M9", 78.022, 49.510],
  ["M9", 78.022, 52.710],
  ["M9", 78.022, 55.910],
  ["M9", 78.022, 59.110],
  ["M9", 78.022, 146.310],
  ["M9", 78.022, 149.510],
  ["M9", 78.022, 152.710],
  ["M9", 78.022, 155.910],
  ["M9", 78.022, 159.110],
  ["M9", 78.022, 246.310],
  ["M9", 78.022, 249.510],
  ["M9", 78.022, 252.710],
  ["M9", 128.022, 2.710],
  ["M9", 128.022, 5.910],
  ["M9", 128.022, 9.110],
  ["M9", 128.022, 96.310],
  ["M9", 128.022, 99.510],
  ["M9", 128.022, 102.710],
  ["M9", 128.022, 105.910],
  ["M9", 128.022, 109.110],
  ["M9", 128.022, 196.310],
  ["M9", 128.022, 199.510],
  ["M9", 128.022, 202.710],
  ["M9", 128.022, 205.910],
  ["M9", 128.022, 209.110]
]
VSS = [
  ["M9", 33.222, 46.310],
  ["M9", 33.222, 49.510],
  ["M9", 33.222, 52.710],
  ["M9", 33.222, 55.910],
  ["M9", 33.222, 59.110],
  ["M9", 33.222, 146.310],
  ["M9", 33.222, 149.510],
  ["M9", 33.222, 152.710],
  ["M9", 33.222, 155.910],
  ["M9", 33.222, 159.110],
  ["M9", 33.222, 246.310],
  ["M9", 33.222, 249.510],
  ["M9", 33.222, 252.710],
  ["M9", 83.222, 2.710],
  ["M9", 83.222, 5.910],
  ["M9", 83.222, 9.110],
  ["M9", 83.222, 96.310],
  ["M9", 83.222, 99.510],
  ["M9", 83.222, 102.710],
  ["M9", 83.222, 105.910],
  ["M9", 83.222, 109.110],
  ["M9", 83.222, 196.310],
  ["M9", 83.222, 199.510],
  ["M9", 83.222, 202.710],
  ["M9", 83.222, 205.910],
  ["M9", 83.222, 209.110],
  ["M9", 133.222, 46.310],
  ["M9", 133.222, 49.510],
  ["M9", 133.222, 52.710],
  ["M9", 133.222, 55.910],
  ["M9", 133.222, 59.110],
  ["M9", 133.222, 146.310],
  ["M9", 133.222, 149.510],
  ["M9", 133.222, 152.710],
  ["M9", 133.222, 155.910],
  ["M9", 133.222, 159.110],
  ["M9", 133.222, 246.310],
  ["M9", 133.222, 249.510],
  ["M9", 133.222, 252.710]
]

