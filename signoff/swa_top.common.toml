# modes, macros, port budgets, crossings and scan of swa_top

[[mode]]
name = "func"
sdc = ["constraints/swa_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swa_top/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The core reset is released by the AHB-Lite fabric like its other inputs. The scan ports keep a quarter
# of the period outside in functional mode too, since they meet chain flops in every mode.
[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.425]
output_ns = [0.0, 2.425]

# Crossings at the top. Those inside a partition are judged by the partition's own configuration.
[[crossing]]
scheme = "synchroniser"
from = ["u_stream*.sts_active", "u_stream*.sts_overflow"]
reason = "capture-domain activity and overflow flags of each partition, synchronized into the core domain in u_clkctl"

[[crossing]]
scheme = "other"
from = ["rst_cam*_n"]
to = ["u_stream*.rst_cam_n"]
modes = ["func"]
reason = "capture resets go straight to their partitions, which release them through swa_sync in each domain of the FIFO"

[[crossing]]
scheme = "other"
from = ["u_clkctl.u_rst_sync.u_stage2"]
to = ["u_stream*.rst_core_n"]
modes = ["func"]
reason = "the internal core reset enters each partition, which synchronizes it into the capture domain before it releases the FIFO"

[[crossing]]
scheme = "other"
from = ["u_stream*.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "chain data of the capture-domain chains, which is observed only in shift, where every chain stays in its own clock domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_stream*.scan_in"]
modes = ["func"]
reason = "scan inputs of the partitions' capture-domain chains, which carry chain data only in shift, where every chain stays in its own clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains and the test pins of the clock gates that synthesis inferred are added after synthesis; with test_mode and scan_en low the gates' test pins are low as synthesis left them"

[[allow]]
what = "constant_output"
names = ["db_value[7]", "db_value[8]", "db_value[9]", "db_value[10]", "db_value[11]", "db_value[12]", "db_value[13]", "db_value[14]", "db_value[15]"]
reason = "the SQ tail counts 64 entries and the CQ head 128, so doorbell values fit in seven bits and the upper nine are tied low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "fetch_req_beats[5]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the slave treats alike; a burst of 1 to 32 beats is kept as beats minus one in five bits, so bit 5 adds nothing"
