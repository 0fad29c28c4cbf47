patience = 3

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
