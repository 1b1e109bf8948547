# raintree: the chip
include = "signoff/raintree.limits.toml"
design = "designs/raintree.json"
patience = 4

[files]
synth = "build/raintree/synth/1_2_yosys.v"
odb = "build/raintree/final/6_final.odb"
gds = "build/raintree/final/6_final.gds"

# The kit's extra rule decks take over an hour each on this die and are
# left out, as a release run leaves them out above 10,000 cells. The
# partition's own run keeps them.
[decks]
extra_rules = false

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

# the hardened partition: timing from its routed database and extracted
# parasitics, and the abstract that the top was placed and routed with
[[macro]]
name = "retrack"
lef = "build/retrack/views_cts/retrack.lef"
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

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["prf_sync"]
to = ["u_core.u_prf_counter.u_prf_sync.meta"]
reason = "the PRF pulse comes from the radar's own timing, asynchronous to clk, and is synchronized before its edge is detected"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_rx.write_count[2]", "u_core.u_adc_rx.write_gray", "u_core.u_cmd_rx.u_fifo.write_count[3]", "u_core.u_cmd_rx.u_fifo.write_gray", "u_core.u_cmd_rx.u_regs.run", "u_core.u_echo_queue.read_count[2]", "u_core.u_echo_queue.read_gray", "u_core.u_prf_counter.gate_gray"]
reason = "Gray-coded pointers and counts of the input buffer, the command FIFO, the echo queue and the gate generation, and the static run bit, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.adc_reset_active"]
to = ["u_core.u_clock_reset.u_adc_rx_clear.meta"]
reason = "the ADC receiver reset flag of the clk domain reaches adc_clk through a two-stage synchronizer and clears the receiver synchronously there"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset clears every register of every domain that holds a count, pointer or flag, so no register keeps a part of an update across the assertion, and each domain releases it through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the domain resets come straight from rst_n, which the tester holds high while it shifts"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cmd_rx.u_fifo.storage"]
to = ["u_core.u_cmd_rx.u_fifo.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, and are held until then"

[[crossing]]
scheme = "static"
from = ["adc_data"]
to = ["u_core.u_retrack.scan_in"]
reason = "adc_data[3:0] reach the partition's scan inputs, which are read only while scan_en shifts in test mode with clk replacing adc_clk"

[[crossing]]
scheme = "static"
from = ["u_core.u_retrack.fit_noise[15]"]
to = ["u_core.u_res_tx.byte_data"]
reason = "the partition ties its noise word's bit 15 low, since normalized bins never reach it, so its view gives that pin no clock"
