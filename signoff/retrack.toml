# retrack: the retracker partition
include = "signoff/retrack.limits.toml"
design = "designs/retrack.json"
# Patience multiplies the tools' wall-clock time-outs, and 6 leaves them room
# on a loaded machine. It does not reach the mutant proofs: the command runs
# each under a fixed CPU limit of 20 s, and the proof of mutant 19 takes
# 15.6 to 20.7 s of it with the machine to itself.
patience = 6

[files]
synth = "build/retrack/synth/1_2_yosys.v"
odb = "build/retrack/final/6_final.odb"
gds = "build/retrack/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/retrack_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/retrack_shift.sdc"]

# pad cells of the top, for the bench that tests retrack in place
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the top's memories, for the bench that tests retrack in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# port budgets of the partition, given by the top. The partition registers
# every port, so inside an output takes only clock-to-output and the wire
# to its pin (2.07 ns at most at slow in run R13), while at the top the
# fit results run through the result link's byte selection and the
# tracker's error term, and wave_req through the waveform buffers' address
# multiplexer (4.95 ns at most). Outputs therefore leave 5.5 ns of the
# period to the top and 2.58 ns to the partition. Inputs come from the
# top's registers across the die (2.33 ns at most) and get 3.0 ns. On the
# hold side the top's capture registers are clocked up to 0.11 ns after
# the partition's mean (wave_req at slow), so outputs hold 0.2 ns past it;
# they hold 0.23 ns inside at fast. See the budget sheet, Partition boundary.
[[timing.port]]
name = ["*"]
input_ns = [0.1, 3.0]
output_ns = [-0.2, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# code that no input reaches
[[coverage.exclude]]
module = "retrack_lane"
text = ["weight_scaled[37:25]", "26'sh200_0000"]
reason = "the normalized bin is at most 32767 and every division is by at least 256, so the error term (W - m) / m lies between -1 and 128, and each weight that shares the multiplier stays below 128 in magnitude, well inside the 26-bit residual in Q9.16"

# structure: a constant output bit and an unread test input
[[allow]]
what = "constant_output"
names = ["fit_noise[15]"]
reason = "normalized bins are at most 32767, so the mean of 32 of them never sets bit 15; the port keeps the fit record's 16-bit noise word"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top muxes the partition's clock and reset in test mode, and its clock gates take scan_en as their test enable, so the partition itself has no use for test_mode; the port stays so that its scan interface matches the plan"

# scan flip-flops and chains, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after placement; the RTL ties scan_out low"

# The initial estimate's history is a two-dimensional array, which synthesis
# maps to flip-flops under a bit numbering of its own.
[[retimed]]
registers = ["init.history*"]
reason = "synthesis flattens the 16-entry history array into flip-flops with its own indices, so their names do not match the RTL's"

# the unit bench, which drives the partition's own ports
[[extra_bench]]
top = "tb_retrack"
files = ["tests/unit/retrack/tb_retrack.sv"]
plusargs = [
    "+vectors=tests/cases/retrack_unit +latency=1",
    "+vectors=tests/cases/retrack_unit +latency=7",
    "+vectors=tests/cases/retrack_unit +jitter=1 +seed=1",
    "+vectors=tests/cases/retrack_unit +jitter=1 +seed=2",
]
