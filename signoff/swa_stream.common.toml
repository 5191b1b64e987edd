# modes, macros, port budgets, crossings and scan of swa_stream

[[mode]]
name = "func"
sdc = ["constraints/swa_stream/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swa_stream/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Port budgets: 20% of the period inside the partition between pin and register, 70% for the top and
# 10% for skew between the levels. The core reset is not registered and gets half the period.
[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"
load_ff = 10.0

[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 10.774]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["sts_active", "sts_overflow"]
modes = ["func"]
output_ns = [0.0, 10.774]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["rst_core_n"]
modes = ["func"]
input_ns = [0.0, 4.85]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*", "sts_*", "blk_*", "rel_*", "rd_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 7.76]
output_ns = [0.0, 7.76]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 32.0]
output_ns = [0.0, 32.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# resets and test controls
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Crossings. Synthesis merges the top bit of each Gray pointer with the same bit of its binary count, so
# that register feeds the synchronizer of bit 5.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray", "u_segment.cam_enable"]
reason = "FIFO Gray pointers into the other domain, and the stream enable into the capture domain, each through swa_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap.u_enable_sync.u_stage2"]
reason = "the capture side's own view of the enable back into the core domain through u_storing_sync; after a capture reset the flush ends only once it is low, when every word written before the capture side stopped shows in the FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.bank_word"]
to = ["u_packer.*", "u_fifo.*", "u_segment.*"]
reason = "FIFO words, held from their write until the synchronized write pointer shows them to the read side; the four oldest reach the packer's beat registers, the read pointer and the segment's drop control through the head multiplexers, each only when the pointer counts them"

# The capture reset clears no register that the FIFO or core logic reads. Each catcher below holds a short
# reset until its own clock runs, and logic reads it only through a second synchronizer (u_cam_run_sync,
# u_cam_live_sync) or as the clear of u_segment.cam_enable, which only u_enable_sync reads.
[[crossing]]
scheme = "reset"
from = ["rst_cam_n"]
modes = ["func"]
reason = "capture reset, asserted asynchronously into the catchers u_cam_reset_sync (clk_cam) and u_live_reset_sync (clk_core), released through them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_keep_reset_sync.u_stage1", "u_keep_reset_sync.u_stage2"]
modes = ["func"]
reason = "core reset into the capture domain through swa_sync; it clears the FIFO's write side and the capture control together with the read side, and leaves the frame position as it is"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of each capture-domain chain drives its scan output, which is timed against clk_core and observed only in shift, where every chain stays in its own clock domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the chains and the test pins of the clock gates that synthesis inferred are added after synthesis; with test_mode and scan_en low the gates' test pins are low as synthesis left them"

[[allow]]
what = "constant_output"
names = ["blk_bytes[0]", "blk_bytes[1]"]
reason = "byte counts are whole 32-bit words, so the two low bits are tied low in the RTL"
