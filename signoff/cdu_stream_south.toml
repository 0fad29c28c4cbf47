# Fed at the five south tap pins of each rail alone
include = "signoff/cdu_stream.common.toml"

[power]
sources.VDD = [
  ["TopMetal1", 248.84, 14.28], ["TopMetal1", 648.84, 14.28], ["TopMetal1", 1148.84, 11.93],
  ["TopMetal1", 1548.84, 11.93], ["TopMetal1", 1948.84, 11.93],
]
sources.VSS = [
  ["TopMetal1", 198.84, 9.78], ["TopMetal1", 698.84, 9.78], ["TopMetal1", 1098.84, 8.15],
  ["TopMetal1", 1498.84, 8.15], ["TopMetal1", 1998.84, 8.15],
]
