# Fed at the five west tap pins of each rail alone
include = "signoff/cdu_branch.common.toml"

[power]
sources.VDD = [
  ["TopMetal1", 48.84, 189.0], ["TopMetal1", 48.84, 567.0], ["TopMetal1", 48.84, 945.0],
  ["TopMetal1", 48.84, 1323.0], ["TopMetal1", 48.84, 1701.0],
]
sources.VSS = [
  ["TopMetal1", 98.84, 189.0], ["TopMetal1", 98.84, 567.0], ["TopMetal1", 98.84, 945.0],
  ["TopMetal1", 98.84, 1323.0], ["TopMetal1", 98.84, 1701.0],
]
