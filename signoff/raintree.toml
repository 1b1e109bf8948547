# raintree: the chip
include = "signoff/raintree.limits.toml"
design = "designs/raintree.json"
patience = 4

[files]
synth = "build/raintree/synth/1_2_yosys.v"
odb = "build/raintree/final/6_final.odb"
gds = "build/raintree/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/raintree_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raintree_shift.sdc"]

# status is a level that the host reads through its own synchronizer, so it is given the whole cycle
[[timing.port]]
name = ["status"]
modes = ["func"]
output_ns = [0.0, 0.0]

# pad cells ride with each corner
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
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# the hardened partition, from its routed database and extracted parasitics
[[macro]]
name = "retrack"
lef = "build/retrack/final/retrack.lef"
gds = "build/retrack/final/6_final.gds"
lib = { slow = "build/retrack/final/retrack_slow.lib", typical = "build/retrack/final/retrack_typ.lib", fast = "build/retrack/final/retrack_fast.lib" }

# The output pads' own Liberty limits lie below the 10 pF board load, while
# their delay tables reach it, so their pad pins are held to the tables.
[[timing.macro_pin]]
name = ["u_pad_res_*/u_cell/pad", "u_pad_rg_*/u_cell/pad", "u_pad_status/u_cell/pad"]
reason = "board load of 10 pF on every output, above the pad's max_capacitance but inside its delay tables"

# code that no input reaches
[[coverage.exclude]]
module = "fft"
text = ["default: begin"]
reason = "the state register holds only the three codes that the sequencer assigns, so the default arm has no input that leads to it"

[[coverage.exclude]]
module = "float_add"
text = ["total_exponent == 6'd63"]
reason = "a bin is below 2^32 before alignment and the block exponent shifts it by at most 32 bits, so one echo gives an exponent of at most 38 and 128 echoes at most 45, far from the saturation at 63"

[[coverage.exclude]]
module = "retrack_lane"
text = ["weight_scaled[37:25]", "26'sh200_0000"]
reason = "the normalized bin is at most 32767 and every division is by at least 256, so the error term (W - m) / m lies between -1 and 128, and each weight that shares the multiplier stays below 128 in magnitude, well inside the 26-bit residual in Q9.16"

[[coverage.exclude]]
module = "res_tx"
text = ["if (held != 2'd0) begin"]
reason = "at LANES = 2 the retracker reads the fitted buffer at most every second cycle, so the two-word buffer, filled during the header, never empties while the link takes one word every eight cycles"

# scan flip-flops and chains, added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after placement, from the partition's scan_out pins to the res_data flip-flops"
