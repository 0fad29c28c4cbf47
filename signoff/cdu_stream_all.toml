# Fed at all twenty tap pins, as the chip lands on them
include = "signoff/cdu_stream.common.toml"

[power]
sources.VDD = [
  ["TopMetal1", 248.84, 14.28], ["TopMetal1", 648.84, 14.28], ["TopMetal1", 1148.84, 11.93],
  ["TopMetal1", 1548.84, 11.93], ["TopMetal1", 1948.84, 11.93],
  ["TopMetal1", 48.84, 189.0], ["TopMetal1", 48.84, 567.0], ["TopMetal1", 48.84, 945.0],
  ["TopMetal1", 48.84, 1323.0], ["TopMetal1", 48.84, 1701.0],
]
sources.VSS = [
  ["TopMetal1", 198.84, 9.78], ["TopMetal1", 698.84, 9.78], ["TopMetal1", 1098.84, 8.15],
  ["TopMetal1", 1498.84, 8.15], ["TopMetal1", 1998.84, 8.15],
  ["TopMetal1", 98.84, 189.0], ["TopMetal1", 98.84, 567.0], ["TopMetal1", 98.84, 945.0],
  ["TopMetal1", 98.84, 1323.0], ["TopMetal1", 98.84, 1701.0],
]
