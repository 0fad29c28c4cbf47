include = "signoff/cdu.limits.toml"
design = "build/eco/design.json"
patience = 3

# The patched RTL is synthesized as the reference of the equivalence check only. The layout is release 1.0's
# final database with the ECO on its spare cells.
[files]
synth = "build/eco/synth/1_synth.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/gds/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
except = [
    "u_fill_master.error_beat*", "u_config_unit.fill_error_*", "u_config_unit.status_bit_18", "spare_tie_*",
    "u_fill_master.port_valid", "u_fill_master.port_error", "u_config_unit.word[29]", "u_config_unit._0070_",
    "u_config_unit._0174_", "u_config_unit._0175_", "u_config_unit._0085_", "net6079", "u_config_unit._0261_",
    "net30346", "net7279", "_0221_", "net22727", "u_line_assembler.hub_line[65]",
]
reason = """release 1.1 is a metal and via change on the spare cells of release 1.0. The ECO stage routes only the nets \
whose pins changed, which the list names: the new nets of the flag, the tie nets that the used spares left, the \
fill master's port register outputs, the config unit's inverted reset, command bit 29, the command decode, the \
inputs of the consumption and idle terms, the BIST_RESULT select and failure bit 18 that moved to the status mux, the scan_en leaf and the scan \
chain net that the flag's flop joins. Every other net keeps its wiring"""

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdu_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

[[coverage.exclude]]
module = "fill_master"
text = ["skid_valid ? skid_last", "skid_valid ? skid_error", "if (skid_valid) begin", "if (take) begin"]
reason = "the skid register takes a beat only when the line aligner holds one back, and at eight lanes the slot locator takes a window in every cycle, so the aligner is always ready while a line is open. The lane test at four lanes fills it"

[[coverage.exclude]]
module = "sram_bist_compare"
text = ["read_data != {WIDTH{expected_pipe[1]}}"]
reason = "a failure is flagged only when a macro returns other data than was written, which the fault-free macro models never do. tests/bist_fault reaches it with faulty models"

[[coverage.exclude]]
module = "translation"
text = ["end else if (!(read_busy && read_group == head_group)) begin"]
reason = "the head's group is read from the entry macros only while its tag hits, and tags change only in WAIT_ENTRY or at a flush while idle, so the tag still hits while that read is in flight"

[[coverage.exclude]]
module = "translation"
text = ["default: begin"]
reason = "the lookup state has three codes, and the fourth is never written"

[[allow]]
what = "unread_input"
names = ["fill_rresp[0]"]
reason = "bit 0 of RRESP only tells OKAY from EXOKAY and SLVERR from DECERR, and the unit treats each pair alike"

# FROZEN FIGURES
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
