include = "signoff/swa_stream.limits.toml"
design = "designs/swa_stream.json"

# the layout judged: the ECO of the routed partition by default, or a stage's database for early drafts (-D stage=5_place)
[vars]
stage = "eco"

[files]
synth = "build/swa_stream/1_synth.v"
odb = "build/swa_stream/$stage.odb"
gds = "build/swa_stream/final.gds"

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
scheme = "qualified"
from = ["u_fifo.entry_word"]
to = ["u_fifo.out_word"]
reason = "FIFO words, held from their write until the synchronized write pointer shows them to the read side"

[[crossing]]
scheme = "reset"
from = ["rst_cam_n"]
modes = ["func"]
reason = "capture reset, asserted asynchronously and released through swa_sync in each domain of the FIFO"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_cam_reset_sync.u_stage1", "u_cam_reset_sync.u_stage2"]
modes = ["func"]
reason = "core reset into the capture domain, released through swa_sync so that the FIFO leaves reset on both sides together"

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

# hand-off views, as make handoff writes them
[[rebuilt]]
committed = "handoff/swa_stream/*.lef"
built = "build/handoff/swa_stream/*.lef"

[[rebuilt]]
committed = "handoff/swa_stream/*.lib"
built = "build/handoff/swa_stream/*.lib"

[[rebuilt]]
committed = "handoff/swa_stream/*.sdc"
built = "build/handoff/swa_stream/*.sdc"

[[rebuilt]]
committed = "handoff/swa_stream/manifest.txt"
built = "build/handoff/swa_stream/manifest.txt"

# own faults
# The core side sees the write pointer one word ahead at 2 modulo 4 and one behind at 3 modulo 4. The bench
# run short_frames catches it: the camera pauses at 2 modulo 4 after three of its frames, so an extra stale
# word is read, the line gaps of the last frame pause at every pointer value, and the run stops at 3 modulo 4,
# so the last word stays in the FIFO (Verification, section Partition bench).
[[fault]]
patch = "tests/faults/fifo_pointer_binary_bit.patch"
fails = "bench"

# The crossings are searched in the scan stage's netlist, copied where the layout would be, since these
# faults need no layout. That netlist has no chains yet, so an item is named.
[[fault]]
name = "fifo_pointer_binary_bit_crossing"
patch = "tests/faults/fifo_pointer_binary_bit.patch"
build = "make LEVEL=swa_stream NUM_THREADS=2 scan && cp build/swa_stream/2_scan.odb build/swa_stream/eco.odb"
fails = "crossings:unlisted/func"

[[fault]]
patch = "tests/faults/sync_first_stage_output.patch"
build = "make LEVEL=swa_stream NUM_THREADS=2 scan && cp build/swa_stream/2_scan.odb build/swa_stream/eco.odb"
fails = "crossings:synchroniser/u_fifo.write_gray"

# Scan shift reads the stitched netlist of the patched partition, written over final.v, because routing
# it takes longer than a fault's build may. Shifting needs no clock tree, and the stitched netlist of the
# unpatched partition passes. The clean copy shifts the routed final.v, which a copy of a build over 3 GB
# leaves out unless it is named.
[[fault]]
patch = "tests/faults/clock_gate_test_pin_on_enable.patch"
needs = ["build/swa_stream/final.v"]
build = "make LEVEL=swa_stream NUM_THREADS=2 stitch && STITCH_DB=build/swa_stream/6_stitch.odb STITCH_V=build/swa_stream/final.v openroad -exit -no_init -no_splash -threads 2 tests/faults/stitched_netlist.tcl"
command = "scripts/scan_shift.sh --level swa_stream --netlist build/swa_stream/final.v"
says = "scan_shift swa_stream FAIL"
release = true
