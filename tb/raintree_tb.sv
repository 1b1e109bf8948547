// raintree top-level testbench

`timescale 1ns/1ps

module raintree_tb;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic adc_clk = 1'b0;
  logic adc_frame = 1'b0;
  logic [11:0] adc_data = 12'd0;
  logic cmd_clk = 1'b0;
  logic cmd_valid = 1'b0;
  logic [3:0] cmd_data = 4'd0;
  logic prf_sync = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire res_clk;
  wire res_valid;
  wire [7:0] res_data;
  wire rg_clk;
  wire rg_strobe;
  wire [11:0] rg_data;
  wire status;

  raintree dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_clk(adc_clk),
    .adc_frame(adc_frame),
    .adc_data(adc_data),
    .cmd_clk(cmd_clk),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .prf_sync(prf_sync),
    .res_clk(res_clk),
    .res_valid(res_valid),
    .res_data(res_data),
    .rg_clk(rg_clk),
    .rg_strobe(rg_strobe),
    .rg_data(rg_data),
    .status(status),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Sizes
  localparam int SAMPLES = 256;
  localparam int BINS = 512;
  localparam int BLOCK_LINES = 520;
  localparam int WAVEFORM_BYTES = 2058;
  localparam int FIT_BYTES = 20;
  localparam int MAX_ECHOES = 1024;
  localparam int ECHO_WORDS = 65536;
  localparam int GROUP_WORDS = 131072;
  localparam real ADC_PERIOD = 40.0;
  localparam real CMD_PERIOD = 40.0;

  // Fit timing at the pins, in clk cycles. A fit's own length comes from the vectors, or from its steps and
  // ending where the period matches no model group.
  localparam int SYNC_TO_FIT = 5459;
  localparam int FIT_TO_RECORD = 24;
  localparam int FIT_TO_GATE = 32;
  localparam int ECHO_BUSY = 5664;
  localparam int RECORD_GAP = 4;
  localparam int RECORD_WINDOW = 2;
  localparam int GATE_WINDOW = 4;
  localparam int GATE_SPACING = 16;
  localparam int FIRST_STEP_READ = 1064;
  localparam int READ_LATENCY = 3;
  localparam int STEP_CYCLES = 1253;
  localparam int PREPARE_CYCLES = 32;
  localparam int PIVOT_SAVING_MIN = 66;
  localparam int PIVOT_SAVING_MAX = 165;

  // Packet kinds: taken by the chip, taken with an update that a reset may cut, or driven from the
  // release of rst_n so that its first nibbles fall before the chip may take them
  localparam int PACKET_TAKEN = 0;
  localparam int PACKET_OPTIONAL = 1;
  localparam int PACKET_AT_RELEASE = 2;

  // Opcodes
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_RESERVE = 8'h02;
  localparam logic [7:0] OP_TABLE = 8'h03;
  localparam logic [7:0] OP_RELEASE = 8'h04;
  localparam logic [7:0] OP_RESET = 8'h05;
  localparam logic [7:0] OP_GATE = 8'h06;

  // Registers
  localparam int R_CTRL = 0;
  localparam int R_NAVG = 1;
  localparam int R_GATE_HI = 2;
  localparam int R_GATE_LO = 3;
  localparam int R_GAIN_INIT = 4;
  localparam int R_TAU_REF = 5;
  localparam int R_LOOP_K = 6;
  localparam int R_AGC_TARGET = 7;
  localparam int R_SIGMA_INIT = 8;
  localparam int R_CONV_TAU = 11;
  localparam int R_CONV_SIGMA = 12;
  localparam int R_ACQ_FAILS = 13;
  localparam int R_ACQ_STEP = 14;
  localparam int R_SIGMA_MAX = 18;
  localparam int REGISTERS = 19;
  localparam int CTRL_RUN = 1;
  localparam int CTRL_FIT = 2;
  localparam int CTRL_TRACK = 4;
  int reset_value [REGISTERS] = '{0, 4, 0, 0, 32, 16384, 128, 32, 4096, 8, 16, 8, 64, 4, 1024, 2048, 63488, 512,
                                  63488};

  // Tables and twiddle contents
  localparam int TABLE_TWIDDLE = 0;
  localparam int TABLE_ERF = 1;
  localparam int TABLE_DECAY = 2;
  localparam int WINDOW_NONE = 0;
  localparam int WINDOW_HANN = 1;
  localparam int WINDOW_HAMMING = 2;

  // Scenarios
  localparam int OCEAN = 0;
  localparam int OCEAN_ALT = 1;
  localparam int TONE = 2;
  localparam int NOISE = 3;
  localparam int ZERO = 4;
  localparam int NOEDGE = 5;
  localparam int SLOW = 6;
  localparam int CLEAN = 7;
  localparam int CLEAN16 = 8;
  localparam int CLEAN16_TENSTEP = 9;
  localparam int CLEAN_REGISTERS = 10;
  localparam int SLOW_BOUNDS = 11;
  localparam int CLEAN_DECAY = 12;
  localparam int THRESHOLD = 13;
  localparam int ZERO_FLOOR = 14;
  localparam int THRESHOLD_SIGMA = 15;
  localparam int SLOW_START = 16;
  localparam int CLEAN_CONV_SIGMA = 17;
  localparam int LOW_TONE = 18;
  localparam int SCENARIOS = 19;
  string scenario_name [SCENARIOS] = '{"ocean", "ocean_alt", "tone", "noise", "zero", "noedge", "slow", "clean",
                                       "clean16", "clean16_tenstep", "clean_registers", "slow_bounds",
                                       "clean_decay", "threshold", "zero_floor", "threshold_sigma", "slow_start",
                                       "clean_conv_sigma", "low_tone"};

  // A scenario that repeats the echoes of another with other fit registers or another decay table
  int scenario_base [SCENARIOS] = '{OCEAN, OCEAN_ALT, TONE, NOISE, ZERO, NOEDGE, SLOW, CLEAN, CLEAN16, CLEAN16,
                                    CLEAN, SLOW, CLEAN, THRESHOLD, ZERO, THRESHOLD, SLOW, CLEAN, LOW_TONE};
  localparam int DECAY_NONE = 0;
  localparam int DECAY_LINEAR = 1;
  localparam int DECAY_EXP = 2;
  int scenario_decay [SCENARIOS] = '{DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR,
                                     DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR,
                                     DECAY_LINEAR, DECAY_LINEAR, DECAY_EXP, DECAY_LINEAR, DECAY_LINEAR,
                                     DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR, DECAY_LINEAR};

  // Run settings
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real clk_period = 8.333;
  real adc_phase = 3.7;
  real cmd_phase = 11.9;
  real cmd_period = CMD_PERIOD;
  int errors = 0;
  bit finished = 0;

  // Messages
  function automatic string stamp();
    return $sformatf("[%9.3f us]", $realtime / 1000.0);
  endfunction

  function automatic void note(string text);
    if (!finished)
      $display("%s %s", stamp(), text);
  endfunction

  // Nothing is printed after the verdict, which must stay the last line
  function automatic void finish_run();
    if (finished)
      return;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    finished = 1;
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished)
      return;
    errors++;
    $display("%s ERROR %s", stamp(), text);
    if (errors >= 20) begin
      $display("%s stopping after %0d errors", stamp(), errors);
      finish_run();
    end
  endfunction

  function automatic real cycles(real ns);
    return ns / clk_period;
  endfunction

  function automatic real after_cycles(real count);
    return $realtime + count * clk_period;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic wait_cycles(real count);
    #(count * clk_period);
  endtask

  // Command nibbles change 2 ns to 18 ns after a cmd_clk edge, or half a cycle after a clk edge in test mode
  function automatic real link_delay();
    if (test_mode)
      return clk_period / 2.0;
    return real'($urandom_range(2, 18));
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic int group_key(int scenario, int start, int count);
    return scenario * 65536 + start * 256 + count;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int clamp_navg(int value);
    if (value < 4)
      return 4;
    if (value > 128)
      return 128;
    return value;
  endfunction

  function automatic string window_name(int window);
    case (window)
      WINDOW_HANN: return "Hann";
      WINDOW_HAMMING: return "Hamming";
      default: return "none";
    endcase
  endfunction

  // Registers that the retracker samples at the start of a fit
  function automatic bit fit_register(int address);
    return address >= R_SIGMA_INIT && address <= R_SIGMA_MAX && address != R_ACQ_FAILS && address != R_ACQ_STEP;
  endfunction

  function automatic int signed16(int value);
    return (value & 16'h8000) ? (value & 16'hFFFF) - 65536 : (value & 16'hFFFF);
  endfunction

  function automatic logic [31:0] header(logic [7:0] opcode, logic [7:0] address, logic [15:0] value);
    return {opcode, address, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state

  // One averaging period as the bench expects it
  class Period;
    int ids [$];
    int tag;
    int navg;
    bit fit_enabled;
    bit closed_early;
    bit optional_period;
    bit full;
    int number;
    real last_sample_ns;
    bit clipped_seen;
    logic [31:0] words [512];
    int emax;
    bit clipped;
    int fit_setting [REGISTERS];
    int decay;
    bit fit_known;
    int fit_status;
    int fit_steps;
    int fit_tau;
    int fit_sigma;
    int fit_amp;
    int fit_noise;
    int fit_cycles;
    bit queued;
    bit cut;
    string label;
    string fit_label;
  endclass

  // Vectors
  logic [31:0] echo_memory [ECHO_WORDS];
  logic [31:0] group_memory [GROUP_WORDS];
  logic [32:0] table_raw [512];
  logic [32:0] meta_raw [64];
  logic [31:0] twiddle_hann [256];
  logic [31:0] twiddle_hamming [256];
  logic [31:0] erf_words [512];
  logic [31:0] decay_words [512];
  logic [31:0] decay_exp_words [512];
  int echo_base [SCENARIOS];
  int echo_total [SCENARIOS];
  int group_base [SCENARIOS];
  int group_total [SCENARIOS];
  int scenario_navg [SCENARIOS];
  int scenario_setting [SCENARIOS][REGISTERS];
  bit scenario_loaded [SCENARIOS];
  int group_at [int];
  int echo_fill = 0;
  int group_fill = 0;

  // Echoes sent
  int echo_scenario [MAX_ECHOES];
  int echo_index [MAX_ECHOES];
  int echo_tag [MAX_ECHOES];
  int echo_window [MAX_ECHOES];
  real echo_frame_ns [MAX_ECHOES];
  real echo_start_ns [MAX_ECHOES];
  real echo_last_ns [MAX_ECHOES];
  bit echo_dropped [MAX_ECHOES];
  bit echo_queued [MAX_ECHOES];
  real fft_free_ns = -1.0e9;
  int echoes_held = 0;
  bit echo_optional [MAX_ECHOES];
  bit echo_stream [MAX_ECHOES];
  int echo_spurious [MAX_ECHOES];
  int echoes_sent = 0;
  int latest_tag = -1;
  int echoes_done = 0;

  // Register copies and table state
  int shadow [REGISTERS];
  logic [31:0] twiddle_content [256];
  logic [31:0] erf_content [512];
  logic [31:0] decay_content [512];
  bit twiddle_known [256];
  bit erf_known [512];
  bit decay_known [512];
  int twiddle_window = WINDOW_NONE;
  bit erf_loaded = 0;
  bit decay_loaded = 0;
  int decay_table = DECAY_NONE;
  int reserved_table = -1;
  bit twiddle_hold = 0;
  real hold_start_ns [$];
  real hold_end_ns [$];
  int table_granted = -1;

  // Gates as the board applies them
  int generation = 0;
  bit update_pending = 0;
  int pending_delay = 0;
  int pending_gain = 0;
  int gate_delay_of [4];
  int gate_gain_of [4];
  real last_update_ns = -1.0e9;
  real pulse_ns [$];
  int prf_base = 0;
  int prf_alt_base = -1;

  // Periods and records
  Period open_period;
  Period waveform_queue [$];
  Period fit_queue [$];
  int period_next = 0;
  bit period_number_loose = 0;
  int waveform_records = 0;
  int fit_records = 0;
  bit refused_pending = 0;
  real refused_ns = 0.0;
  bit bad_pending = 0;
  real bad_ns = 0.0;
  real datapath_reset_ns = -1.0e9;
  real adc_reset_ns = -1.0e9;
  real run_change_ns = -1.0e9;

  // Loop state
  int loop_delay = 0;
  int loop_gain = 32;
  int loop_fails = 0;

  // Gate updates
  int expect_delay [$];
  int expect_gain [$];
  real expect_origin_ns [$];
  int expect_steps [$];
  bit expect_optional [$];
  real expect_low_ns [$];
  real expect_high_ns [$];
  string expect_label [$];
  int seen_delay [$];
  int seen_gain [$];
  real seen_ns [$];
  real seen_prior_ns [$];
  int updates_matched = 0;
  int fit_updates_matched = 0;
  int updates_seen = 0;
  bit meeting_sweep = 0;
  bit rg_gap_due = 0;

  // GATE swept over a fit's update. Each round keeps the cmd_clk edge that took the GATE word and the fit_done
  // that the Fit timing rules give, and the chip's answer narrows the time from that edge to the decode.
  localparam int LOOP_UPDATE = 18;
  localparam int SWEEP_FIRST = 8;
  localparam int SWEEP_LAST = 22;
  localparam int SWEEP_ROUNDS = 20;
  localparam int SWEEP_ROUNDS_MAX = 30;
  localparam int SWEEP_SPACING = 5700;
  localparam int GATE_FIRST = 0;
  localparam int GATE_ALONE = 1;
  localparam int LOOP_FIRST = 2;
  bit sweep_on = 0;
  real sweep_word_ns = -1.0;
  int sweep_gate_delay = 0;
  int sweep_gate_gain = 0;
  int sweep_fits = 0;
  int sweep_record_delay = 0;
  int sweep_record_gain = 0;
  int sweep_record_fails = 0;
  int sweep_fit_status = 0;
  int sweep_fit_tau = 0;
  int sweep_fit_exponent = 0;
  bit sweep_fit_clipped = 0;
  real sweep_low_ns = 0.0;
  real sweep_high_ns = 0.0;
  real decode_low_ns = 0.0;
  real decode_high_ns = 0.0;
  bit decode_broken = 0;
  real round_word_ns [$];
  real round_fit_done_ns [$];
  int round_outcome [$];
  int round_start_cycles [$];

  // Bits of the gate values seen at 1 and at 0, as {gain, delay}, over every update of the sweep and over the
  // updates that waited behind one not yet started
  localparam int GATE_BITS = 32'h3FFFFFFF;
  int sent_ones = 0;
  int sent_zeros = 0;
  int queued_ones = 0;
  int queued_zeros = 0;
  int queued_rounds = 0;
  int steered_rounds = 0;
  real adc_rise_ns = -1.0;
  real cmd_measured = CMD_PERIOD;

  // Figures
  real echo_cycles_max = -1.0;
  real latency_cycles_max = -1.0;
  real latency_by_steps [16];
  int ten_step_fits = 0;
  int records_timed = 0;
  int updates_timed = 0;
  real clk_measured = 8.333;
  real clk_rise_ns = -1.0;
  real wave_end_ns = -1.0e9;
  int fits_compared = 0;

  // Echo streams
  int stream_last = -1;
  int stream_scenario = OCEAN;
  bit stream_on = 0;
  int stream_echoes = 0;
  int stream_first = -1;
  int alternate_fits = 0;

  // ADC driver and echo launcher
  int adc_queue [$];
  int adc_echo = -1;
  int adc_sample = 0;
  logic [11:0] adc_i = 12'd0;
  logic [11:0] adc_q = 12'd0;
  logic adc_frame_value = 1'b0;
  int launch_queue [$];
  real echo_lead_cycles [MAX_ECHOES];
  int pulse_requests = 0;
  int pulses_served = 0;

  // Command link
  int cmd_edges = 0;
  real command_done_ns = 0.0;
  logic [31:0] packet_words [$];
  int packet_lengths [$];
  real packet_not_before [$];
  int packet_kind [$];
  int packets_issued = 0;
  int packets_done = 0;
  bit packet_sent [int];

  // Status, result link and range-gate port
  real status_rise_ns = -1.0;
  byte unsigned record_bytes [$];
  real record_start_ns = 0.0;
  real fit_record_ns = -1.0;
  real res_change_ns = -1.0;
  real res_rise_ns = -1.0;
  real monitor_from_ns = 1.0e12;
  int valid_gaps = 0;
  logic [11:0] gate_words [$];
  real rg_change_ns = -1.0;
  real rg_rise_ns = -1.0;
  real res_launch_ns = 0.0;
  real rg_launch_ns = 0.0;
  real cmd_rise_ns = -1.0;

  // Datapath resets at the ports
  // A reset shows at the pins only where it clears a byte or word at a launch edge, which places its start
  // between two launch edges. The bench takes the start as the first rising clk edge a fixed time after the
  // RESET word, narrows that time with every reset it sees, and uses it to steer later resets and to count
  // the cycles of a byte or update that they hit.
  real reset_cut_ns = -1.0;
  int rg_idle_word = 0;
  int records_cut = 0;
  int updates_cut = 0;
  bit record_at_word = 0;
  real res_cut_low_ns = -1.0;
  real res_cut_high_ns = -1.0;
  real rg_cut_low_ns = -1.0;
  real rg_cut_high_ns = -1.0;
  real res_zero_from_ns = 0.0;
  real res_zero_until_ns = 0.0;
  real rg_zero_from_ns = 0.0;
  real rg_zero_until_ns = 0.0;
  real res_valid_launch_ns = -1.0e9;
  real update_launch_ns = -1.0e9;
  real word_rise_ns = 0.0;
  real latency_low_ns = 0.0;
  real latency_high_ns = 400.0;
  real traced_word_ns [$];
  real traced_rise_ns [$];
  real traced_update_ns [$];
  real traced_window_ns [$];
  int starts_known = 0;
  int byte_hits [2];
  int update_hits [12];

  // ---------------------------------------------------------------------------
  // Bench methods, kept out of line so that the build stays small

  class Bench;

    static function automatic bit read_table(string name, int size);
      string path;
      path = {cases_dir, "/tables/", name};
      if (!file_exists(path)) begin
        fail($sformatf("table file %s is missing", path));
        return 0;
      end
      for (int i = 0; i < 512; i++)
        table_raw[i] = 33'h1_0000_0000;
      $readmemh(path, table_raw, 0, size - 1);
      for (int i = 0; i < size; i++)
        if (table_raw[i][32]) begin
          fail($sformatf("table file %s has no line %0d", path, i));
          return 0;
        end
      return 1;
    endfunction

    static function automatic bit load_tables();
      if (!read_table("twiddle.hex", 256))
        return 0;
      for (int i = 0; i < 256; i++)
        twiddle_hann[i] = table_raw[i][31:0];
      if (!read_table("twiddle_alt.hex", 256))
        return 0;
      for (int i = 0; i < 256; i++)
        twiddle_hamming[i] = table_raw[i][31:0];
      if (!read_table("erf.hex", 512))
        return 0;
      for (int i = 0; i < 512; i++)
        erf_words[i] = table_raw[i][31:0];
      if (!read_table("decay.hex", 512))
        return 0;
      for (int i = 0; i < 512; i++)
        decay_words[i] = table_raw[i][31:0];
      if (!read_table("decay_exp.hex", 512))
        return 0;
      for (int i = 0; i < 512; i++)
        decay_exp_words[i] = table_raw[i][31:0];
      return 1;
    endfunction

    static function automatic bit load_scenario(int scenario);
      string folder;
      int line;
      int base;
      int start;
      int count;
      int address;
      folder = {cases_dir, "/", scenario_name[scenario]};
      if (scenario_loaded[scenario])
        return 1;
      if (scenario_base[scenario] != scenario && !load_scenario(scenario_base[scenario]))
        return 0;
      for (int r = 0; r < REGISTERS; r++)
        scenario_setting[scenario][r] = reset_value[r];

      // Read the run parameters
      if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/echoes.hex"})
          || !file_exists({folder, "/groups.hex"})) begin
        fail($sformatf("vectors of scenario %s are missing in %s", scenario_name[scenario], folder));
        return 0;
      end
      for (int i = 0; i < 64; i++)
        meta_raw[i] = 33'h1_0000_0000;
      $readmemh({folder, "/meta.hex"}, meta_raw);
      echo_total[scenario] = int'(meta_raw[0][31:0]);
      scenario_navg[scenario] = int'(meta_raw[1][31:0]);
      group_total[scenario] = int'(meta_raw[2][31:0]);
      if (meta_raw[2][32] || echo_total[scenario] < 1 || echo_total[scenario] > 128 || group_total[scenario] < 1
          || group_total[scenario] > 128) begin
        fail($sformatf("%s/meta.hex has no valid echo and group counts", folder));
        return 0;
      end
      line = 3;
      while (line < 64 && !meta_raw[line][32] && meta_raw[line][31:0] != 32'hFFFF_FFFF) begin
        address = int'(meta_raw[line][31:16]);
        if (address < REGISTERS)
          scenario_setting[scenario][address] = int'(meta_raw[line][15:0]);
        line++;
      end
      if (line >= 64 || meta_raw[line][32]) begin
        fail($sformatf("%s/meta.hex does not end with ffffffff", folder));
        return 0;
      end

      // Read the echoes
      echo_base[scenario] = echo_fill;
      echo_fill += echo_total[scenario] * SAMPLES;
      if (echo_fill > ECHO_WORDS) begin
        fail("echo memory of the bench is too lesser");
        return 0;
      end
      for (int i = echo_base[scenario]; i < echo_fill; i++)
        echo_memory[i] = 32'hFFFF_FFFF;
      $readmemh({folder, "/echoes.hex"}, echo_memory, echo_base[scenario], echo_fill - 1);
      for (int i = echo_base[scenario]; i < echo_fill; i++)
        if (echo_memory[i][31:24] != 8'd0) begin
          fail($sformatf("%s/echoes.hex has no valid line %0d", folder, i - echo_base[scenario]));
          return 0;
        end

      // Read the groups and index them
      group_base[scenario] = group_fill;
      group_fill += group_total[scenario] * BLOCK_LINES;
      if (group_fill > GROUP_WORDS) begin
        fail("group memory of the bench is too lesser");
        return 0;
      end
      for (int i = group_base[scenario]; i < group_fill; i++)
        group_memory[i] = 32'hDEAD_BEEF;
      $readmemh({folder, "/groups.hex"}, group_memory, group_base[scenario], group_fill - 1);
      for (int g = 0; g < group_total[scenario]; g++) begin
        base = group_base[scenario] + g * BLOCK_LINES;
        start = int'(group_memory[base][31:16]);
        count = int'(group_memory[base][15:0]);
        if ((group_memory[base + 517] != 0) != group_memory[base + 514][31] || group_memory[base + 518] != 0
            || group_memory[base + 519] != 0
            || count < 1 || count > 128 || start + count > echo_total[scenario]) begin
          fail($sformatf("%s/groups.hex block %0d is malformed", folder, g));
          return 0;
        end
        group_at[group_key(scenario, start, count)] = base;
      end
      scenario_loaded[scenario] = 1;
      note($sformatf("loaded %s: %0d echoes, NAVG %0d, %0d groups", scenario_name[scenario], echo_total[scenario],
                     scenario_navg[scenario], group_total[scenario]));
      if (!check_base(scenario))
        return 0;
      return check_composition(scenario);
    endfunction

    // A scenario on the echoes of another must hold the same echoes and waveforms
    static function automatic bit check_base(int scenario);
      int base;
      int start;
      int count;
      int other;
      base = scenario_base[scenario];
      if (base == scenario)
        return 1;
      if (echo_total[scenario] != echo_total[base]) begin
        fail($sformatf("%s and %s differ in their echo counts", scenario_name[scenario], scenario_name[base]));
        return 0;
      end
      for (int i = 0; i < echo_total[scenario] * SAMPLES; i++)
        if (echo_memory[echo_base[scenario] + i] != echo_memory[echo_base[base] + i]) begin
          fail($sformatf("%s and %s differ in echo sample %0d", scenario_name[scenario], scenario_name[base], i));
          return 0;
        end
      for (int g = 0; g < group_total[scenario]; g++) begin
        start = int'(group_memory[group_base[scenario] + g * BLOCK_LINES][31:16]);
        count = int'(group_memory[group_base[scenario] + g * BLOCK_LINES][15:0]);
        if (!group_at.exists(group_key(base, start, count))) begin
          fail($sformatf("%s has group (%0d, %0d), which %s lacks", scenario_name[scenario], start, count,
                         scenario_name[base]));
          return 0;
        end
        other = group_at[group_key(base, start, count)];
        for (int line = 1; line < 514; line++)
          if (group_memory[group_base[scenario] + g * BLOCK_LINES + line] != group_memory[other + line]) begin
            fail($sformatf("%s and %s differ in line %0d of group (%0d, %0d)", scenario_name[scenario],
                           scenario_name[base], line, start, count));
            return 0;
          end
      end
      return 1;
    endfunction

    static function automatic logic [31:0] float_add(logic [31:0] first, logic [31:0] second);
      logic [31:0] greater;
      logic [31:0] lesser;
      int difference;
      longint sum;
      int exponent;
      if (first[31:26] >= second[31:26]) begin
        greater = first;
        lesser = second;
      end else begin
        greater = second;
        lesser = first;
      end
      difference = int'(greater[31:26]) - int'(lesser[31:26]);
      sum = longint'(greater[25:0]) + ((difference < 26) ? (longint'(lesser[25:0]) >> difference) : 0);
      exponent = int'(greater[31:26]);
      if (sum >= 64'd67108864) begin
        sum = sum >> 1;
        exponent++;
      end
      if (exponent > 63) begin
        sum = 64'd67108863;
        exponent = 63;
      end
      return {exponent[5:0], sum[25:0]};
    endfunction

    // Check that the first multi-echo group equals the sum of its single echoes
    static function automatic bit check_composition(int scenario);
      int base;
      int start;
      int count;
      int single;
      logic [31:0] word;
      for (int g = 0; g < group_total[scenario]; g++) begin
        base = group_base[scenario] + g * BLOCK_LINES;
        start = int'(group_memory[base][31:16]);
        count = int'(group_memory[base][15:0]);
        if (count < 2)
          continue;
        for (int k = 0; k < count; k++)
          if (!group_at.exists(group_key(scenario, start + k, 1)))
            return 1;
        for (int b = 0; b < BINS; b++) begin
          word = group_memory[group_at[group_key(scenario, start, 1)] + 2 + b];
          for (int k = 1; k < count; k++) begin
            single = group_at[group_key(scenario, start + k, 1)];
            word = float_add(word, group_memory[single + 2 + b]);
          end
          if (word != group_memory[base + 2 + b]) begin
            fail($sformatf("%s group (%0d, %0d) bin %0d is %08h, the sum of its echoes is %08h", scenario_name[scenario],
                           start, count, b, group_memory[base + 2 + b], word));
            return 0;
          end
        end
        return 1;
      end
      return 1;
    endfunction

    static function automatic int pulses_before(real time_ns);
      int count = 0;
      foreach (pulse_ns[i])
        if (pulse_ns[i] <= time_ns)
          count++;
      return count;
    endfunction

    static function automatic bit hold_at(real time_ns);
      foreach (hold_start_ns[i])
        if (time_ns >= hold_start_ns[i] && (hold_end_ns[i] < 0.0 || time_ns < hold_end_ns[i]))
          return 1;
      return 0;
    endfunction

    static function automatic bit hold_changes_near(real time_ns, real before_ns, real after_ns);
      foreach (hold_start_ns[i]) begin
        if (hold_start_ns[i] > time_ns - before_ns && hold_start_ns[i] < time_ns + after_ns)
          return 1;
        if (hold_end_ns[i] > time_ns - before_ns && hold_end_ns[i] < time_ns + after_ns)
          return 1;
      end
      return 0;
    endfunction

    static function automatic int group_scenario(int id);
      if (echo_scenario[id] == OCEAN && echo_window[id] == WINDOW_HAMMING)
        return OCEAN_ALT;
      if (echo_window[id] == WINDOW_HANN)
        return scenario_base[echo_scenario[id]];
      return -1;
    endfunction

    static function automatic string period_text(Period p);
      string text;
      text = "";
      foreach (p.ids[k])
        text = {text, (k == 0) ? "" : " ", $sformatf("%0d", echo_index[p.ids[k]])};
      return $sformatf("%s echoes [%s] tag %0d", scenario_name[echo_scenario[p.ids[0]]], text, p.tag);
    endfunction

    // The fit registers and decay table that a period's fit starts with, against a scenario's
    static function automatic bit fit_settings_match(Period p, int scenario);
      if (p.decay != scenario_decay[scenario])
        return 0;
      for (int r = R_SIGMA_INIT; r <= R_SIGMA_MAX; r++)
        if (fit_register(r) && p.fit_setting[r] != scenario_setting[scenario][r])
          return 0;
      return 1;
    endfunction

    // Fill in what the record of a period must hold
    static function automatic bit expect_period(Period p);
      int scenario;
      int start;
      int base;
      int single;
      bit consecutive;
      scenario = group_scenario(p.ids[0]);
      start = echo_index[p.ids[0]];
      consecutive = 1;
      foreach (p.ids[k]) begin
        if (group_scenario(p.ids[k]) < 0) begin
          fail($sformatf("echo %0d of %s was transformed with no known twiddle table", echo_index[p.ids[k]],
                         period_text(p)));
          return 0;
        end
        if (group_scenario(p.ids[k]) != scenario || echo_index[p.ids[k]] != start + k)
          consecutive = 0;
      end

      // Take a whole group from the model when one matches
      if (consecutive && group_at.exists(group_key(scenario, start, p.ids.size()))) begin
        base = group_at[group_key(scenario, start, p.ids.size())];
        for (int b = 0; b < BINS; b++)
          p.words[b] = group_memory[base + 2 + b];
        p.emax = int'(group_memory[base + 1][15:8]);
        p.clipped = group_memory[base + 1][0];
        p.fit_known = 0;
        p.label = $sformatf("%s (%0d, %0d)", scenario_name[scenario], start, p.ids.size());

        // Take the fit from the loaded scenario on these echoes that ran with the same settings
        for (int s = 0; s < SCENARIOS && !p.fit_known; s++) begin
          if (!scenario_loaded[s] || scenario_base[s] != scenario || !group_at.exists(group_key(s, start, p.ids.size())))
            continue;
          base = group_at[group_key(s, start, p.ids.size())];
          if (!group_memory[base + 514][31] || !fit_settings_match(p, s))
            continue;
          p.fit_known = 1;
          p.fit_status = int'(group_memory[base + 514][9:8]);
          p.fit_steps = int'(group_memory[base + 514][7:0]);
          p.fit_tau = int'(group_memory[base + 515][31:16]);
          p.fit_sigma = int'(group_memory[base + 515][15:0]);
          p.fit_amp = int'(group_memory[base + 516][31:16]);
          p.fit_noise = int'(group_memory[base + 516][15:0]);
          p.fit_cycles = int'(group_memory[base + 517]);
          p.fit_label = $sformatf("%s (%0d, %0d)", scenario_name[s], start, p.ids.size());
        end
        return 1;
      end

      // Otherwise add up the single echoes as the detector does
      p.clipped = 0;
      p.fit_known = 0;
      p.label = "sum of single echoes";
      foreach (p.ids[k]) begin
        if (!group_at.exists(group_key(group_scenario(p.ids[k]), echo_index[p.ids[k]], 1))) begin
          fail($sformatf("no model group covers %s", period_text(p)));
          return 0;
        end
        single = group_at[group_key(group_scenario(p.ids[k]), echo_index[p.ids[k]], 1)];
        p.clipped |= group_memory[single + 1][0];
        for (int b = 0; b < BINS; b++)
          p.words[b] = (k == 0) ? group_memory[single + 2 + b] : float_add(p.words[b], group_memory[single + 2 + b]);
      end
      p.emax = 0;
      for (int b = 0; b < BINS; b++)
        if (int'(p.words[b][31:26]) > p.emax)
          p.emax = int'(p.words[b][31:26]);
      return 1;
    endfunction

    static function automatic void close_period(bit early);
      open_period.closed_early = early;
      open_period.full = (open_period.ids.size() == open_period.navg);
      foreach (shadow[r])
        open_period.fit_setting[r] = shadow[r];
      open_period.decay = decay_table;
      waveform_queue.push_back(open_period);
      open_period = null;
    endfunction

    // Place a finished echo in its period, in the order the detector sees it
    static function automatic void model_echo(int id);
      if (echo_dropped[id])
        return;
      if (!echo_optional[id] && echo_last_ns[id] > datapath_reset_ns - 40.0 * clk_period
          && echo_last_ns[id] < datapath_reset_ns + 100.0 * clk_period)
        fail($sformatf("bench schedule: echo %0d ends too close to a datapath reset", id));
      echo_window[id] = twiddle_hold ? -1 : twiddle_window;
      if (open_period != null && open_period.tag != echo_tag[id])
        close_period(1);
      if (open_period != null && open_period.optional_period)
        fail("bench schedule: an optional period would hold two echoes");
      if (open_period == null) begin
        open_period = new();
        open_period.tag = echo_tag[id];
        open_period.navg = clamp_navg(shadow[R_NAVG]);
        open_period.fit_enabled = (shadow[R_CTRL] & CTRL_FIT) != 0;
        open_period.optional_period = echo_optional[id];
      end
      open_period.ids.push_back(id);
      open_period.last_sample_ns = echo_last_ns[id];
      open_period.queued = echo_queued[id];
      if (open_period.ids.size() == open_period.navg)
        close_period(0);
    endfunction

    // Index of the next stream echo, so that every period holds consecutive model echoes
    static function automatic int stream_index(int tag);
      bit fresh;
      int navg;
      fresh = (open_period == null) || (open_period.tag != tag);
      navg = clamp_navg(shadow[R_NAVG]);
      if (fresh || stream_last + 1 >= echo_total[stream_scenario]) begin
        if (stream_last + navg < echo_total[stream_scenario])
          stream_last = stream_last + 1;
        else
          stream_last = 0;
      end else
        stream_last = stream_last + 1;
      return stream_last;
    endfunction

    // rst_n clears every domain
    static function automatic void model_chip_reset();
      if (seen_delay.size() > 0)
        fail($sformatf("gate update delay %06h gain %0d was not expected", seen_delay[0], seen_gain[0]));
      if (adc_echo >= 0)
        echo_dropped[adc_echo] = 1;
      open_period = null;
      waveform_queue.delete();
      fit_queue.delete();
      expect_delay.delete();
      expect_gain.delete();
      expect_origin_ns.delete();
      expect_steps.delete();
      expect_optional.delete();
      expect_label.delete();
      expect_low_ns.delete();
      expect_high_ns.delete();
      seen_delay.delete();
      seen_gain.delete();
      seen_ns.delete();
      seen_prior_ns.delete();
      fft_free_ns = $realtime;
      echoes_held = 0;
      record_bytes.delete();
      gate_words.delete();
      rg_gap_due = 0;
      generation = 0;
      update_pending = 0;
      pulse_ns.delete();
      prf_base = 0;
      prf_alt_base = -1;
      foreach (shadow[r])
        shadow[r] = reset_value[r];
      loop_delay = 0;
      loop_gain = reset_value[R_GAIN_INIT];
      loop_fails = 0;
      period_next = 0;
      period_number_loose = 0;
      refused_pending = 0;
      bad_pending = 0;
      reserved_table = -1;
      if (twiddle_hold)
        resolve_twiddle_hold();
      foreach (hold_end_ns[i])
        if (hold_end_ns[i] < 0.0)
          hold_end_ns[i] = $realtime;
      table_granted = -1;
      run_change_ns = $realtime;
      rg_idle_word = 0;
      reset_cut_ns = -1.0;
    endfunction

    // A datapath reset drops periods, fits and waiting echoes, and restarts the tracker. It starts some cycles
    // after the RESET word, so a record or update may still end whole in between, and what it cut is dropped
    // 40 cycles after the word.
    static function automatic void model_datapath_reset();
      int length;
      if (refused_pending || bad_pending)
        fail("bench schedule: datapath reset while a sticky flag is pending");
      for (int i = 0; i < echoes_sent; i++)
        if (!echo_optional[i] && !echo_dropped[i] && echo_last_ns[i] > $realtime - 40.0 * clk_period)
          fail($sformatf("bench schedule: echo %0d ended just before a datapath reset", i));
      open_period = null;
      foreach (waveform_queue[i])
        waveform_queue[i].cut = 1;
      foreach (fit_queue[i])
        fit_queue[i].cut = 1;
      foreach (expect_optional[i])
        expect_optional[i] = 1;
      period_number_loose = 1;
      prf_alt_base = pulses_before($realtime);
      datapath_reset_ns = $realtime;
      fft_free_ns = $realtime;
      echoes_held = 0;

      // Trace the reset at the ports until the cut
      length = (record_bytes.size() < 2) ? FIT_BYTES : (record_bytes[1] == 8'h57) ? WAVEFORM_BYTES : FIT_BYTES;
      record_at_word = record_bytes.size() > 0 && length - record_bytes.size() > 30;
      res_cut_low_ns = -1.0;
      rg_cut_low_ns = -1.0;
      word_rise_ns = clk_rise_ns;
      reset_cut_ns = after_cycles(40.0);
    endfunction

    // Drop what the datapath reset cut, once it has certainly started and released the ports
    static function automatic void model_reset_cut();
      Period kept [$];
      int reported;
      reset_cut_ns = -1.0;
      if (record_bytes.size() != 0) begin
        note($sformatf("record cut by the reset after %0d bytes", record_bytes.size()));
        records_cut++;
      end else if (record_at_word)
        fail("the record on the result link was not cut by the datapath reset");
      record_bytes.delete();
      gate_words.delete();

      // A known fit whose record was cut may still have sent its update whole
      foreach (fit_queue[i])
        if (fit_queue[i].cut && fit_queue[i].fit_known && (shadow[R_CTRL] & CTRL_TRACK) != 0) begin
          reported = loop_step(fit_queue[i].fit_status, fit_queue[i].fit_tau, fit_queue[i].emax,
                               fit_queue[i].clipped_seen);
          expect_update(loop_delay, loop_gain, fit_queue[i].last_sample_ns, fit_queue[i].fit_steps, 1,
                        $sformatf("fit of period %0d, whose record the reset cut", fit_queue[i].number));
        end
      foreach (waveform_queue[i])
        if (!waveform_queue[i].cut)
          kept.push_back(waveform_queue[i]);
      waveform_queue = kept;
      kept.delete();
      foreach (fit_queue[i])
        if (!fit_queue[i].cut)
          kept.push_back(fit_queue[i]);
      fit_queue = kept;
      foreach (expect_optional[i])
        expect_optional[i] = 1;
      if (seen_delay.size() > 0)
        fail($sformatf("gate update delay %06h gain %0d was not expected", seen_delay[0], seen_gain[0]));
      loop_delay = ((shadow[R_GATE_HI] & 12'hFFF) << 12) | (shadow[R_GATE_LO] & 12'hFFF);
      loop_gain = shadow[R_GAIN_INIT] & 6'h3F;
      loop_fails = 0;
      rg_idle_word = 0;
      trace_reset();
    endfunction

    // First rising clk edge after a time, on the grid of a known rising edge
    static function automatic real rise_after(real reference_ns, real time_ns);
      return reference_ns + ($floor((time_ns - reference_ns) / clk_measured + 1.0e-6) + 1.0) * clk_measured;
    endfunction

    // Start of a reset from its word, or -1 while the latency known so far leaves two rising edges
    static function automatic real reset_start(real reference_ns, real word_ns);
      real first;
      real last;
      first = rise_after(reference_ns, word_ns + latency_low_ns);
      last = rise_after(reference_ns, word_ns + latency_high_ns - 0.0005);
      return (last - first < 0.5 * clk_measured) ? first : -1.0;
    endfunction

    // Start of a traced reset, where the launch edges that it cleared pick one of two rising edges
    static function automatic real traced_start(int index);
      real first;
      real start;
      real low;
      real high;
      bit fits [2];
      first = rise_after(traced_rise_ns[index], traced_word_ns[index] + latency_low_ns);
      start = reset_start(traced_rise_ns[index], traced_word_ns[index]);
      if (start >= 0.0)
        return start;
      for (int k = 0; k < 2; k++) begin
        fits[k] = 1;
        for (int port = 0; port < 2; port++) begin
          low = traced_window_ns[4 * index + 2 * port];
          high = traced_window_ns[4 * index + 2 * port + 1];
          if (low >= 0.0 && (first + k * clk_measured <= low || first + k * clk_measured >= high))
            fits[k] = 0;
        end
      end
      if (fits[0] != fits[1])
        return fits[0] ? first : first + clk_measured;
      return -1.0;
    endfunction

    // Start as well as it can be guessed, for steering
    static function automatic real reset_start_guess(real reference_ns, real word_ns);
      return rise_after(reference_ns, word_ns + 0.5 * (latency_low_ns + latency_high_ns));
    endfunction

    // Narrow the latency with the launch edges between which a reset showed at one port
    static function automatic void narrow_latency(real low_ns, real high_ns, string port);
      real first;
      real last;
      real low;
      real high;
      if (low_ns < 0.0)
        return;
      first = rise_after(word_rise_ns, low_ns);
      last = rise_after(word_rise_ns, high_ns - 0.0005) - clk_measured;
      low = (first - clk_measured - datapath_reset_ns > latency_low_ns) ? first - clk_measured - datapath_reset_ns
            : latency_low_ns;
      high = (last - datapath_reset_ns < latency_high_ns) ? last - datapath_reset_ns : latency_high_ns;
      if (high - low < 0.0005) begin
        note($sformatf("%s cleared between %.3f and %.3f ns, which no fixed time after the RESET word explains",
                       port, low_ns, high_ns));
        return;
      end
      latency_low_ns = low;
      latency_high_ns = high;
    endfunction

    // Keep what the ports showed of this reset for the count of phases
    static function automatic void trace_reset();
      real start;
      int index;
      string text;
      narrow_latency(res_cut_low_ns, res_cut_high_ns, "res_*");
      narrow_latency(rg_cut_low_ns, rg_cut_high_ns, "rg_*");
      traced_word_ns.push_back(datapath_reset_ns);
      traced_rise_ns.push_back(word_rise_ns);
      traced_update_ns.push_back((update_launch_ns > datapath_reset_ns - 16.0 * clk_period) ? update_launch_ns : -1.0);
      traced_window_ns.push_back(res_cut_low_ns);
      traced_window_ns.push_back(res_cut_high_ns);
      traced_window_ns.push_back(rg_cut_low_ns);
      traced_window_ns.push_back(rg_cut_high_ns);
      index = traced_word_ns.size() - 1;
      start = traced_start(index);
      if (start < 0.0)
        text = "not known yet";
      else
        text = $sformatf("at %.3f us", start / 1000.0);
      if (byte_cycle(index, start) >= 0)
        text = {text, $sformatf(", in cycle %0d of a record byte", byte_cycle(index, start) + 1)};
      if (update_cycle(index, start) >= 0)
        text = {text, $sformatf(", in cycle %0d of a gate update", update_cycle(index, start))};
      note($sformatf("datapath reset %0d: RESET word at %.3f us, start %s (%.3f to %.3f cycles after the word)",
                     index + 1, datapath_reset_ns / 1000.0, text, latency_low_ns / clk_measured,
                     latency_high_ns / clk_measured));
    endfunction

    // Cycle of a record byte (0 or 1) and of a gate update (1 to 12) in which a traced reset started, or -1
    static function automatic int byte_cycle(int index, real start);
      int cycle;
      if (start < 0.0 || traced_window_ns[4 * index] < 0.0)
        return -1;
      cycle = int'($floor((start - traced_window_ns[4 * index]) / clk_measured));
      return (cycle >= 0 && cycle < 2) ? cycle : -1;
    endfunction

    static function automatic int update_cycle(int index, real start);
      int cycle;
      if (start < 0.0 || traced_update_ns[index] < 0.0)
        return -1;
      cycle = int'($floor((start - traced_update_ns[index]) / clk_measured)) + 1;
      return (cycle >= 1 && cycle <= 12) ? cycle : -1;
    endfunction

    // Count the phases hit, with the latency as it now stands
    static function automatic void count_reset_phases();
      real start;
      starts_known = 0;
      foreach (byte_hits[i])
        byte_hits[i] = 0;
      foreach (update_hits[i])
        update_hits[i] = 0;
      foreach (traced_word_ns[i]) begin
        start = traced_start(i);
        if (start >= 0.0)
          starts_known++;
        if (byte_cycle(i, start) >= 0)
          byte_hits[byte_cycle(i, start)]++;
        if (update_cycle(i, start) >= 0)
          update_hits[update_cycle(i, start) - 1]++;
      end
    endfunction

    // An ADC receiver reset drops the echo being captured
    static function automatic void model_adc_reset();
      if (adc_echo >= 0 && adc_sample < SAMPLES) begin
        if (adc_sample > SAMPLES - 30 && !echo_optional[adc_echo])
          fail($sformatf("bench schedule: ADC reset at the end of echo %0d", adc_echo));
        echo_dropped[adc_echo] = 1;
        note($sformatf("echo %0d dropped by the ADC receiver reset at sample %0d", adc_echo, adc_sample));
      end
      adc_reset_ns = $realtime;
    endfunction

    static function automatic void resolve_twiddle_hold();
      for (int i = 0; i < echoes_sent; i++)
        if (echo_window[i] < 0)
          echo_window[i] = twiddle_window;
      twiddle_hold = 0;
      if (fft_free_ns < $realtime)
        fft_free_ns = $realtime;
      fft_free_ns += echoes_held * ECHO_BUSY * clk_measured;
      echoes_held = 0;
    endfunction

    static function automatic void expect_update(int delay, int gain, real origin_ns, int steps, bit optional_update,
                                                 string label, real low_ns = -1.0, real high_ns = -1.0);
      expect_delay.push_back(delay & 24'hFFFFFF);
      expect_low_ns.push_back(low_ns);
      expect_high_ns.push_back(high_ns);
      expect_gain.push_back(gain & 6'h3F);
      expect_origin_ns.push_back(origin_ns);
      expect_steps.push_back(steps);
      expect_optional.push_back(optional_update);
      expect_label.push_back(label);
      match_updates();
    endfunction

    static function automatic void match_updates();
      while (expect_delay.size() > 0 && seen_delay.size() > 0) begin
        if (seen_delay[0] != expect_delay[0] || seen_gain[0] != expect_gain[0]) begin
          if (expect_optional[0]) begin
            note($sformatf("optional gate update (%s) did not appear", expect_label[0]));
            pop_expected_update();
            continue;
          end
          fail($sformatf("gate update at %.3f us: delay %06h gain %0d, expected delay %06h gain %0d (%s)",
                         seen_ns[0] / 1000.0, seen_delay[0], seen_gain[0], expect_delay[0], expect_gain[0],
                         expect_label[0]));
        end else begin
          note($sformatf("gate update checked: delay %06h gain %0d (%s)", seen_delay[0], seen_gain[0],
                         expect_label[0]));
          if (expect_origin_ns[0] > 0.0) begin
            fit_updates_matched++;
            if (cycles(seen_ns[0] - expect_origin_ns[0]) > latency_cycles_max)
              latency_cycles_max = cycles(seen_ns[0] - expect_origin_ns[0]);
            if (cycles(seen_ns[0] - expect_origin_ns[0]) > latency_by_steps[expect_steps[0]])
              latency_by_steps[expect_steps[0]] = cycles(seen_ns[0] - expect_origin_ns[0]);
            check_update_time();
          end
        end
        updates_matched++;
        pop_expected_update();
        void'(seen_delay.pop_front());
        void'(seen_gain.pop_front());
        void'(seen_ns.pop_front());
        void'(seen_prior_ns.pop_front());
      end
    endfunction

    // The third word of a fit's update must reach the pins inside the window of its fit. An update that
    // ended less than four rg_clk cycles before the window may have held it back, so it is not timed.
    static function automatic void check_update_time();
      real from_sample;
      if (expect_low_ns[0] < 0.0)
        return;
      from_sample = (seen_ns[0] - expect_origin_ns[0]) / clk_measured;
      if (seen_prior_ns[0] > expect_low_ns[0] - GATE_SPACING * clk_measured) begin
        note($sformatf("%s: gate update not timed, since the update before it ended %.1f cycles earlier",
                       expect_label[0], (seen_ns[0] - seen_prior_ns[0]) / clk_measured));
        return;
      end
      updates_timed++;
      if (seen_ns[0] < expect_low_ns[0] - 0.01 || seen_ns[0] > expect_high_ns[0] + 0.01)
        fail($sformatf("%s: gate update %.2f cycles after the last sample, expected %.2f to %.2f",
                       expect_label[0], from_sample, (expect_low_ns[0] - expect_origin_ns[0]) / clk_measured,
                       (expect_high_ns[0] - expect_origin_ns[0]) / clk_measured));
      else
        note($sformatf("%s: gate update %.2f cycles after the last sample, inside %.2f to %.2f", expect_label[0],
                       from_sample, (expect_low_ns[0] - expect_origin_ns[0]) / clk_measured,
                       (expect_high_ns[0] - expect_origin_ns[0]) / clk_measured));
    endfunction

    static function automatic void pop_expected_update();
      void'(expect_low_ns.pop_front());
      void'(expect_high_ns.pop_front());
      void'(expect_delay.pop_front());
      void'(expect_gain.pop_front());
      void'(expect_origin_ns.pop_front());
      void'(expect_steps.pop_front());
      void'(expect_optional.pop_front());
      void'(expect_label.pop_front());
    endfunction

    static function automatic int expected_updates_left();
      int count = 0;
      foreach (expect_optional[i])
        if (!expect_optional[i])
          count++;
      return count;
    endfunction

    static function automatic void echo_start(int id);
      real now;
      now = $realtime;
      echo_start_ns[id] = now;
      echo_tag[id] = generation;
      latest_tag = generation;
      if (echo_stream[id])
        echo_index[id] = stream_index(generation);
      if (!rst_n || (shadow[R_CTRL] & CTRL_RUN) == 0)
        echo_dropped[id] = 1;
      if (now - run_change_ns < 100.0 * clk_period)
        fail($sformatf("bench schedule: echo %0d starts too close to a change of run", id));
      if (pulse_ns.size() > 0 && now - pulse_ns[pulse_ns.size() - 1] < 400.0)
        fail($sformatf("bench schedule: echo %0d starts too close to a PRF pulse", id));
      if (!echo_optional[id] && now > adc_reset_ns - 100.0 && now < adc_reset_ns + 600.0)
        fail($sformatf("bench schedule: echo %0d starts too close to an ADC receiver reset", id));
      if (echo_optional[id] && now > adc_reset_ns - 100.0 && now < adc_reset_ns + 600.0)
        note($sformatf("echo %0d starts %.0f ns after the ADC receiver reset command", id, now - adc_reset_ns));
    endfunction

    static function automatic void echo_finish(int id);
      echo_last_ns[id] = $realtime;

      // Follow the FFT's queue, with each echo taking the plan's budget for handoff, FFT and detection.
      // An echo that finds the FFT busy or the twiddle table reserved waits.
      echo_queued[id] = twiddle_hold || fft_free_ns > echo_last_ns[id];
      if (twiddle_hold && !echo_dropped[id])
        echoes_held++;
      else if (!echo_dropped[id])
        fft_free_ns = (echo_queued[id] ? fft_free_ns : echo_last_ns[id]) + ECHO_BUSY * clk_measured;
      echoes_done++;
      model_echo(id);
    endfunction

    static function automatic void adc_next_sample();
      logic [31:0] word;
      if (adc_echo >= 0 && adc_sample == SAMPLES) begin
        echo_finish(adc_echo);
        adc_echo = -1;
      end
      if (adc_echo < 0 && adc_queue.size() > 0 && echo_frame_ns[adc_queue[0]] <= $realtime) begin
        adc_echo = adc_queue.pop_front();
        adc_sample = 0;
        echo_start(adc_echo);
      end
      if (adc_echo >= 0) begin
        word = echo_memory[echo_base[echo_scenario[adc_echo]] + echo_index[adc_echo] * SAMPLES + adc_sample];
        adc_i = word[23:12];
        adc_q = word[11:0];
        adc_frame_value = (adc_sample == 0) || (adc_sample == echo_spurious[adc_echo]);
        adc_sample++;
      end else begin
        adc_i = 12'($urandom);
        adc_q = 12'($urandom);
        adc_frame_value = 1'b0;
      end
    endfunction

    // Queue an echo with its PRF pulse ahead of the frame
    static task automatic echo_at(int scenario, int index, real frame_ns, real pulse_lead_cycles, bit optional_echo,
                           output int id);
      id = echoes_sent;
      if (echoes_sent >= MAX_ECHOES) begin
        fail("too many echoes for the bench");
        finish_run();
      end
      echoes_sent++;
      echo_scenario[id] = scenario;
      echo_index[id] = index;
      echo_stream[id] = (index < 0);
      echo_tag[id] = -1;
      echo_window[id] = WINDOW_NONE;
      echo_frame_ns[id] = frame_ns;
      echo_start_ns[id] = -1.0;
      echo_last_ns[id] = -1.0;
      echo_dropped[id] = 0;
      echo_optional[id] = optional_echo;
      echo_spurious[id] = -1;
      echo_lead_cycles[id] = pulse_lead_cycles;
      launch_queue.push_back(id);
    endtask

    static task automatic wait_echo(int id, real timeout_cycles);
      real limit;
      limit = after_cycles(timeout_cycles);
      while (echo_last_ns[id] < 0.0 && $realtime < limit)
        #(ADC_PERIOD);
      if (echo_last_ns[id] < 0.0)
        fail($sformatf("echo %0d was not sent in time", id));
    endtask

    static function automatic void board_pulse();
      pulse_ns.push_back($realtime);
      if (update_pending) begin
        generation = (generation + 1) % 4;
        gate_delay_of[generation] = pending_delay;
        gate_gain_of[generation] = pending_gain;
        update_pending = 0;
        note($sformatf("PRF pulse applies gate delay %06h gain %0d as tag %0d", pending_delay, pending_gain,
                       generation));
      end
    endfunction

    static task automatic prf_pulse();
      int ticket;
      ticket = pulse_requests;
      pulse_requests++;
      wait (pulses_served > ticket);
    endtask

    // Act on a packet once its header has been taken by the chip
    static function automatic void command_effect(logic [31:0] words [$], bit optional_update);
      logic [7:0] opcode;
      int address;
      int value;
      int number;
      opcode = words[0][31:24];
      address = int'(words[0][23:16]);
      value = int'(words[0][15:0]);
      number = int'(words[0][17:16]);
      case (opcode)
        OP_WRITE: begin
          if (address < REGISTERS) begin
            if (address == R_CTRL && ((shadow[R_CTRL] ^ value) & CTRL_RUN) != 0)
              run_change_ns = $realtime;
            shadow[address] = value;
          end
        end
        OP_RESERVE: begin
          reserved_table = number;
          if (number == TABLE_TWIDDLE)
            twiddle_hold = 1;
          else begin
            hold_start_ns.push_back($realtime);
            hold_end_ns.push_back(-1.0);
          end
        end
        OP_TABLE: begin
          if (status === 1'b1 && table_granted == number && reserved_table == number) begin
            table_write(number, words);
          end else begin
            refused_pending = 1;
            refused_ns = $realtime;
            note($sformatf("TABLE packet for table %0d without a granted reservation", number));
          end
        end
        OP_RELEASE: begin
          if (twiddle_hold && reserved_table == TABLE_TWIDDLE)
            resolve_twiddle_hold();
          foreach (hold_end_ns[i])
            if (hold_end_ns[i] < 0.0)
              hold_end_ns[i] = $realtime;
          reserved_table = -1;
        end
        OP_RESET: begin
          if (test_mode)
            note("RESET command masked in test mode");
          else begin
            if (value & 1)
              model_datapath_reset();
            if (value & 2)
              model_adc_reset();
          end
        end
        OP_GATE: begin
          if (sweep_on) begin
            sweep_word_ns = $realtime;
            sweep_gate_delay = ((shadow[R_GATE_HI] & 12'hFFF) << 12) | (shadow[R_GATE_LO] & 12'hFFF);
            sweep_gate_gain = shadow[R_GAIN_INIT] & 6'h3F;
          end else begin
            loop_delay = ((shadow[R_GATE_HI] & 12'hFFF) << 12) | (shadow[R_GATE_LO] & 12'hFFF);
            loop_gain = shadow[R_GAIN_INIT] & 6'h3F;
            expect_update(loop_delay, loop_gain, -1.0, 0, optional_update, "GATE command");
          end
        end
        default: begin
          bad_pending = 1;
          bad_ns = $realtime;
        end
      endcase
    endfunction

    // Write a table from its start address on, dropping words past its end
    static function automatic void table_write(int number, logic [31:0] words [$]);
      int address;
      bit hann;
      bit hamming;
      bit exponential;
      for (int i = 1; i < words.size(); i++) begin
        address = int'(words[0][15:0]) + i - 1;
        if (number == TABLE_TWIDDLE && address < 256) begin
          twiddle_content[address] = words[i];
          twiddle_known[address] = 1;
        end else if (number == TABLE_ERF && address < 512) begin
          erf_content[address] = words[i];
          erf_known[address] = 1;
        end else if (number == TABLE_DECAY && address < 512) begin
          decay_content[address] = words[i];
          decay_known[address] = 1;
        end
      end

      // Name the twiddle contents, and mark the retracker tables loaded when they hold the model's
      hann = 1;
      hamming = 1;
      for (int i = 0; i < 256; i++) begin
        hann &= twiddle_known[i] && twiddle_content[i] == twiddle_hann[i];
        hamming &= twiddle_known[i] && twiddle_content[i] == twiddle_hamming[i];
      end
      twiddle_window = hann ? WINDOW_HANN : hamming ? WINDOW_HAMMING : WINDOW_NONE;
      erf_loaded = 1;
      decay_loaded = 1;
      exponential = 1;
      for (int i = 0; i < 512; i++) begin
        erf_loaded &= erf_known[i] && erf_content[i] == erf_words[i];
        decay_loaded &= decay_known[i] && decay_content[i] == decay_words[i];
        exponential &= decay_known[i] && decay_content[i] == decay_exp_words[i];
      end
      decay_table = decay_loaded ? DECAY_LINEAR : exponential ? DECAY_EXP : DECAY_NONE;
      decay_loaded |= exponential;

      // A fit is compared with the model only when both retracker tables hold the model's
      if (!erf_loaded)
        decay_table = DECAY_NONE;
    endfunction

    // Queue a packet for the command link and wait until it has been sent
    static task automatic send_packet(logic [31:0] words [$], real not_before_ns, int kind, output bit sent);
      int ticket;
      ticket = packets_issued;
      packets_issued++;
      foreach (words[i])
        packet_words.push_back(words[i]);
      packet_lengths.push_back(words.size());
      packet_not_before.push_back(not_before_ns);
      packet_kind.push_back(kind);
      wait (packets_done > ticket);
      sent = packet_sent[ticket];
    endtask

    static task automatic command(logic [31:0] word);
      logic [31:0] words [$];
      bit sent;
      words.push_back(word);
      send_packet(words, 0.0, PACKET_TAKEN, sent);
      if (!sent)
        fail($sformatf("command %08h was cut by a reset", word));
    endtask

    static task automatic write_register(int address, int value);
      command(header(OP_WRITE, 8'(address), 16'(value)));
    endtask

    static task automatic wait_status(logic value, real timeout_cycles, string what);
      real limit;
      limit = after_cycles(timeout_cycles);
      while (status !== value && $realtime < limit)
        #(4.0 * clk_period);
      if (status !== value)
        fail($sformatf("status did not go %0d within %0.0f cycles (%s)", value, timeout_cycles, what));
    endtask

    // Reserve, load and release one table; the content argument picks the window or the decay
    static task automatic load_table(int number, int content);
      logic [31:0] words [$];
      bit sent;
      string name;
      name = (number == TABLE_TWIDDLE) ? {window_name(content), " twiddle"} : (number == TABLE_ERF) ? "erf"
             : (content == DECAY_EXP) ? "exponential decay" : "decay";
      note($sformatf("loading the %s table", name));
      command(header(OP_RESERVE, 8'(number), 16'd0));
      wait_status(1'b1, 40000.0, {"reservation of the ", name, " table"});
      words.push_back(header(OP_TABLE, 8'(number), 16'd0));
      for (int i = 0; i < ((number == TABLE_TWIDDLE) ? 256 : 512); i++)
        if (number == TABLE_TWIDDLE)
          words.push_back((content == WINDOW_HAMMING) ? twiddle_hamming[i] : twiddle_hann[i]);
        else if (number == TABLE_ERF)
          words.push_back(erf_words[i]);
        else
          words.push_back((content == DECAY_EXP) ? decay_exp_words[i] : decay_words[i]);
      send_packet(words, 0.0, PACKET_TAKEN, sent);
      if (!sent)
        fail({"the ", name, " table packet was cut by a reset"});
      command(header(OP_RELEASE, 8'(number), 16'd0));
      wait_status(1'b0, 400.0, {"release of the ", name, " table"});
      note($sformatf("%s table loaded", name));
    endtask

    static task automatic gate_now(string what);
      int matched_before;
      matched_before = updates_matched;
      command(header(OP_GATE, 8'd0, 16'd0));
      wait_updates(matched_before + 1, 2000.0, what);
    endtask

    static task automatic gate_command(int delay, int gain, string what);
      write_register(R_GATE_HI, (delay >> 12) & 12'hFFF);
      write_register(R_GATE_LO, delay & 12'hFFF);
      write_register(R_GAIN_INIT, gain);
      gate_now(what);
    endtask

    static function automatic void result_byte(byte unsigned value);
      int length;
      if (record_bytes.size() == 0) begin
        record_start_ns = $realtime;
        if (value != 8'hA5) begin
          fail($sformatf("result byte %02h outside a record", value));
          return;
        end
      end
      if (record_bytes.size() == 1 && value != 8'h57 && value != 8'h46) begin
        fail($sformatf("record type %02h", value));
        record_bytes.delete();
        return;
      end
      record_bytes.push_back(value);
      length = (record_bytes.size() < 2) ? 0 : (record_bytes[1] == 8'h57) ? WAVEFORM_BYTES : FIT_BYTES;
      if (record_bytes.size() == length) begin
        if (length == WAVEFORM_BYTES)
          wave_end_ns = $realtime;
        if (length == WAVEFORM_BYTES)
          check_waveform();
        else
          check_fit();
        record_bytes.delete();
      end
    endfunction

    static function automatic int field(int first, int count);
      int value = 0;
      for (int i = 0; i < count; i++)
        value = (value << 8) | record_bytes[first + i];
      return value;
    endfunction

    static function automatic void check_waveform();
      Period p;
      int tag;
      int number;
      int flags;
      int expected_flags;
      int care;
      int prf;
      int high;
      int low;
      int chosen;
      bit held;
      bit ambiguous;
      int mismatches;
      logic [31:0] word;
      real t;
      t = record_start_ns;
      tag = record_bytes[8];

      // Periods whose only echo the chip may have dropped
      while (waveform_queue.size() > 0 && waveform_queue[0].optional_period && waveform_queue[0].tag != tag) begin
        note($sformatf("optional period of %s is absent", period_text(waveform_queue[0])));
        void'(waveform_queue.pop_front());
      end
      if (waveform_queue.size() == 0) begin
        fail($sformatf("unexpected waveform record: period %0d, %0d echoes, tag %0d", field(2, 2), record_bytes[4],
                       tag));
        return;
      end
      p = waveform_queue.pop_front();
      waveform_records++;
      if (!expect_period(p))
        return;

      // Period number
      number = field(2, 2);
      if (period_number_loose && (number == 0 || number == period_next))
        period_next = number;
      if (number != period_next)
        fail($sformatf("waveform record period number %0d, expected %0d", number, period_next));
      period_number_loose = 0;
      p.number = number;
      period_next = (number + 1) & 16'hFFFF;

      // Echo and PRF counts
      if (record_bytes[4] != p.ids.size())
        fail($sformatf("period %0d: echo count %0d, expected %0d (%s)", number, record_bytes[4], p.ids.size(),
                       period_text(p)));
      prf = record_bytes[5];
      high = pulses_before(t);
      low = pulses_before(t - 1500.0 * clk_period);
      chosen = -1;
      for (int option = 0; option < 2; option++) begin
        int base;
        base = (option == 0) ? prf_base : prf_alt_base;
        if (base < 0 || chosen >= 0)
          continue;
        if (prf >= ((low - base > 255) ? 255 : low - base) && prf <= ((high - base > 255) ? 255 : high - base))
          chosen = base;
      end
      if (chosen < 0) begin
        fail($sformatf("period %0d: PRF count %0d, expected %0d to %0d", number, prf, low - prf_base,
                       high - prf_base));
        chosen = prf_base;
      end
      prf_base = chosen + prf;
      prf_alt_base = -1;

      // Flags
      flags = record_bytes[6];
      expected_flags = (p.closed_early ? 1 : 0) | (p.clipped ? 2 : 0);
      care = 8'hE7;
      held = hold_at(t);
      ambiguous = p.full && p.fit_enabled && hold_changes_near(t, 4500.0 * clk_period, 50.0 * clk_period);
      if (p.full && p.fit_enabled && held)
        expected_flags |= 4;
      if (ambiguous)
        care &= ~4;
      if (refused_pending && refused_ns < t - 300.0 * clk_period) begin
        care |= 8;
        expected_flags |= 8;
      end else if (!refused_pending)
        care |= 8;
      if (bad_pending && bad_ns < t - 300.0 * clk_period) begin
        care |= 16;
        expected_flags |= 16;
      end else if (!bad_pending)
        care |= 16;
      if ((flags & care) != (expected_flags & care))
        fail($sformatf("period %0d: flags %02h, expected %02h (checked bits %02h)", number, flags, expected_flags,
                       care));
      if (flags & 8)
        refused_pending = 0;
      if (flags & 16)
        bad_pending = 0;
      p.clipped_seen = (flags & 2) != 0;

      // Exponent, tag and bins
      if (record_bytes[7] != p.emax)
        fail($sformatf("period %0d: waveform exponent %0d, expected %0d", number, record_bytes[7], p.emax));
      if (tag != p.tag)
        fail($sformatf("period %0d: tag %0d, expected %0d", number, tag, p.tag));
      if (record_bytes[9] != 0)
        fail($sformatf("period %0d: byte 9 is %02h", number, record_bytes[9]));
      mismatches = 0;
      for (int b = 0; b < BINS; b++) begin
        word = field(10 + 4 * b, 4);
        if (word != p.words[b]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("period %0d bin %0d: %08h, expected %08h (%s)", number, b, word, p.words[b], p.label));
        end
      end
      if (mismatches > 4)
        fail($sformatf("period %0d: %0d of 512 bins differ", number, mismatches));

      // A full period is fitted unless fitting is off or a retracker table is held
      if (p.full && p.fit_enabled && ((ambiguous && (flags & 4) == 0) || (!ambiguous && !held)))
        fit_queue.push_back(p);
      if (p.full && cycles(t - p.last_sample_ns) > echo_cycles_max)
        echo_cycles_max = cycles(t - p.last_sample_ns);
      note($sformatf("waveform record period %0d: %0d echoes, PRF %0d, flags %02h, exponent %0d, tag %0d (gate %06h gain %0d), %0d cycles after the last sample, %s: %s",
                     number, record_bytes[4], prf, flags, record_bytes[7], tag, gate_delay_of[tag & 3],
                     gate_gain_of[tag & 3], int'(cycles(t - p.last_sample_ns)), p.label,
                     (mismatches == 0) ? "bins match" : "bins differ"));
    endfunction

    static function automatic void check_fit();
      Period p;
      int number;
      int fit_status;
      int steps;
      int tau;
      int sigma;
      int amp;
      int exponent;
      int noise;
      int delay;
      int gain;
      int fails;
      int reported;
      int shortest;
      int longest;
      real origin_ns;
      real low_ns;
      real high_ns;
      bit timed;
      number = field(2, 2);
      if (fit_queue.size() == 0) begin
        fail($sformatf("unexpected fit record for period %0d", number));
        return;
      end
      p = fit_queue.pop_front();
      fit_records++;
      fit_status = record_bytes[4] & 3;
      steps = record_bytes[4] >> 4;
      tau = field(5, 2);
      sigma = field(7, 2);
      amp = field(9, 2);
      exponent = record_bytes[11];
      noise = field(12, 2);
      delay = field(14, 3);
      gain = record_bytes[17];
      fails = record_bytes[18];
      if (number != p.number)
        fail($sformatf("fit record period %0d, expected %0d", number, p.number));
      if ((record_bytes[4] & 8'h0C) != 0 || record_bytes[19] != 0)
        fail($sformatf("fit record of period %0d has reserved bits set", number));
      if (exponent != p.emax)
        fail($sformatf("fit record of period %0d: exponent %0d, expected %0d", number, exponent, p.emax));
      if (p.fit_known) begin
        if (fit_status != p.fit_status || steps != p.fit_steps || tau != p.fit_tau || sigma != p.fit_sigma
            || amp != p.fit_amp || noise != p.fit_noise)
          fail($sformatf("fit of period %0d: status %0d steps %0d tau %0d sigma %0d amp %0d noise %0d, expected status %0d steps %0d tau %0d sigma %0d amp %0d noise %0d (%s)",
                         number, fit_status, steps, tau, sigma, amp, noise, p.fit_status, p.fit_steps, p.fit_tau,
                         p.fit_sigma, p.fit_amp, p.fit_noise, p.fit_label));
      end

      if (p.fit_known && echo_scenario[p.ids[0]] == OCEAN && echo_window[p.ids[0]] == WINDOW_HAMMING)
        alternate_fits++;
      if (p.fit_known)
        fits_compared++;
      if (p.fit_known && steps == 10)
        ten_step_fits++;

      // Fit length, from the vectors or from the steps and ending as sent
      if (p.fit_known) begin
        shortest = p.fit_cycles;
        longest = p.fit_cycles;
      end else begin
        longest = FIRST_STEP_READ + READ_LATENCY + steps * STEP_CYCLES - PREPARE_CYCLES;
        shortest = longest;
        if (fit_status == 1) begin
          shortest = longest - PIVOT_SAVING_MAX;
          longest = longest - PIVOT_SAVING_MIN;
        end
      end

      // Time the record from the last sample when the echo met an idle FFT and the fit an idle retracker.
      // Behind a waveform record the link stays idle for one res_clk cycle.
      origin_ns = p.last_sample_ns + 2.0 * (test_mode ? clk_measured : ADC_PERIOD);
      timed = !p.queued && fit_record_ns < origin_ns + SYNC_TO_FIT * clk_measured
              && datapath_reset_ns < p.last_sample_ns;
      low_ns = origin_ns + (SYNC_TO_FIT + shortest + FIT_TO_RECORD) * clk_measured;
      high_ns = origin_ns + (SYNC_TO_FIT + longest + FIT_TO_RECORD + RECORD_WINDOW) * clk_measured;
      if (wave_end_ns + RECORD_GAP * clk_measured > low_ns)
        low_ns = wave_end_ns + RECORD_GAP * clk_measured;
      if (wave_end_ns + RECORD_GAP * clk_measured > high_ns)
        high_ns = wave_end_ns + RECORD_GAP * clk_measured;
      if (!timed) begin
        note($sformatf("fit record of period %0d not timed, since its echo or fit may have waited", number));
      end else begin
        records_timed++;
        if (record_start_ns < low_ns - 0.01 || record_start_ns > high_ns + 0.01)
          fail($sformatf("fit record of period %0d: first byte %.2f cycles after the last sample, expected %.2f to %.2f (%0d steps, status %0d)",
                         number, (record_start_ns - p.last_sample_ns) / clk_measured,
                         (low_ns - p.last_sample_ns) / clk_measured, (high_ns - p.last_sample_ns) / clk_measured, steps,
                         fit_status));
      end

      // Range and gain loop, from the fit as sent. In the GATE sweep the round judges the gate and its updates.
      if ((shadow[R_CTRL] & CTRL_TRACK) != 0 && sweep_on) begin
        sweep_fits++;
        sweep_record_delay = delay;
        sweep_record_gain = gain;
        sweep_record_fails = fails;
        sweep_fit_status = fit_status;
        sweep_fit_tau = tau;
        sweep_fit_exponent = exponent;
        sweep_fit_clipped = p.clipped_seen;
        sweep_low_ns = origin_ns + (SYNC_TO_FIT + shortest + FIT_TO_GATE) * clk_measured;
        sweep_high_ns = origin_ns + (SYNC_TO_FIT + longest + FIT_TO_GATE + GATE_WINDOW) * clk_measured;
        if (!timed)
          fail($sformatf("fit of period %0d in the GATE sweep may have waited, so its fit_done is not known",
                         number));
      end else if ((shadow[R_CTRL] & CTRL_TRACK) != 0) begin
        reported = loop_step(fit_status, tau, exponent, p.clipped_seen);
        if (delay != loop_delay || gain != loop_gain || fails != reported)
          fail($sformatf("fit record of period %0d: gate %06h gain %0d failures %0d, expected %06h %0d %0d", number,
                         delay, gain, fails, loop_delay, loop_gain, reported));
        if (timed)
          expect_update(loop_delay, loop_gain, p.last_sample_ns, steps, meeting_sweep,
                        $sformatf("fit of period %0d", number), origin_ns + (SYNC_TO_FIT + shortest + FIT_TO_GATE) * clk_measured,
                        origin_ns + (SYNC_TO_FIT + longest + FIT_TO_GATE + GATE_WINDOW) * clk_measured);
        else
          expect_update(loop_delay, loop_gain, p.last_sample_ns, steps, meeting_sweep,
                        $sformatf("fit of period %0d", number));
      end
      note($sformatf("fit record period %0d: status %0d, %0d steps, tau %0d sigma %0d amp %0d noise %0d, gate %06h gain %0d failures %0d, %s",
                     number, fit_status, steps, tau, sigma, amp, noise, delay, gain, fails,
                     p.fit_known ? {"compared with ", p.fit_label} : "fit values not compared"));
    endfunction

    // Step the range and gain loop with one fit, and give the failure count that its record reports
    static function automatic int loop_step(int fit_status, int tau, int exponent, bit clipped);
      longint offset;
      int reported;
      if (fit_status == 0) begin
        offset = (longint'(tau - shadow[R_TAU_REF]) * longint'(shadow[R_LOOP_K])) >>> 8;
        loop_delay = int'((longint'(loop_delay) + offset) & 64'hFFFFFF);
        if (exponent > shadow[R_AGC_TARGET] && loop_gain > 0)
          loop_gain--;
        else if (exponent < shadow[R_AGC_TARGET] && loop_gain < 63)
          loop_gain++;
        loop_fails = 0;
        reported = 0;
      end else begin
        if (clipped)
          loop_gain = (loop_gain < 2) ? 0 : loop_gain - 2;
        else if (exponent < shadow[R_AGC_TARGET])
          loop_gain = (loop_gain > 61) ? 63 : loop_gain + 2;
        loop_fails++;
        reported = loop_fails;
        if (loop_fails >= ((shadow[R_ACQ_FAILS] == 0) ? 1 : shadow[R_ACQ_FAILS])) begin
          loop_delay = (loop_delay + signed16(shadow[R_ACQ_STEP])) & 24'hFFFFFF;
          loop_fails = 0;
        end
      end
      return reported;
    endfunction

    static function automatic void gate_update_seen();
      int delay;
      int gain;
      delay = (int'(gate_words[0]) << 12) | int'(gate_words[1]);
      gain = int'(gate_words[2][5:0]);
      if (gate_words[2][11:6] != 0)
        fail($sformatf("third gate word %03h has bits 11:6 set", gate_words[2]));
      rg_idle_word = int'(gate_words[2]);
      updates_seen++;
      gate_words.delete();
      seen_prior_ns.push_back(last_update_ns);
      last_update_ns = $realtime;
      update_pending = 1;
      pending_delay = delay;
      pending_gain = gain;
      seen_delay.push_back(delay);
      seen_gain.push_back(gain);
      seen_ns.push_back($realtime);
      match_updates();
      if (seen_delay.size() > 4)
        fail($sformatf("gate update delay %06h gain %0d was not expected", delay, gain));
    endfunction

    static task automatic chip_reset(real low_ns);
      rst_n = 1'b0;
      model_chip_reset();
      note($sformatf("rst_n low for %.0f ns", low_ns));
      #(low_ns - 0.5);
      if (res_valid !== 1'b0 || rg_strobe !== 1'b0 || status !== 1'b0)
        fail("res_valid, rg_strobe or status is not low in reset");
      #0.5;
      rst_n = 1'b1;
      monitor_from_ns = $realtime + 20.0 * clk_period;
    endtask

    static task automatic reset_command(int bits, real not_before_ns);
      logic [31:0] words [$];
      bit sent;
      words.push_back(header(OP_RESET, 8'd0, 16'(bits)));
      send_packet(words, not_before_ns, PACKET_TAKEN, sent);
      if (!sent)
        fail("RESET command was cut by rst_n");
      note($sformatf("RESET %0d taken at %.3f us", bits, command_done_ns / 1000.0));
    endtask

    static task automatic power_up();
      rst_n = 1'b0;
      model_chip_reset();
      #(500.0);
      rst_n = 1'b1;
      monitor_from_ns = $realtime + 20.0 * clk_period;
      note("reset released");
    endtask

    static task automatic set_control(int value);
      write_register(R_CTRL, value);
      wait_cycles(120.0);
    endtask

    static task automatic pulse_now();
      prf_pulse();
      wait_cycles(40.0);
    endtask

    // Wait for every closed period, fit and update to be checked
    static task automatic drain(real timeout_cycles);
      real limit;
      limit = after_cycles(timeout_cycles);
      while ($realtime < limit && (waiting_records() > 0 || expected_updates_left() > 0 || record_bytes.size() > 0
                                   || launch_queue.size() > 0 || adc_queue.size() > 0 || adc_echo >= 0))
        wait_cycles(200.0);
      if (waiting_records() > 0)
        fail($sformatf("%0d waveform and %0d fit records never arrived", waiting_records() - fit_queue.size(),
                       fit_queue.size()));
      if (expected_updates_left() > 0)
        fail($sformatf("%0d gate updates never arrived, first expected delay %06h gain %0d (%s)",
                       expected_updates_left(), expect_delay[0], expect_gain[0], expect_label[0]));
      if (seen_delay.size() > 0)
        fail($sformatf("gate update delay %06h gain %0d was not expected", seen_delay[0], seen_gain[0]));
    endtask

    static function automatic int waiting_records();
      int count;
      count = fit_queue.size();
      foreach (waveform_queue[i])
        if (!waveform_queue[i].optional_period)
          count++;
      return count;
    endfunction

    static task automatic wait_records(int waveforms, int fits, real timeout_cycles, string what);
      real limit;
      limit = after_cycles(timeout_cycles);
      while ($realtime < limit && (waveform_records < waveforms || fit_records < fits))
        wait_cycles(100.0);
      if (waveform_records < waveforms || fit_records < fits)
        fail($sformatf("%s: %0d of %0d waveform and %0d of %0d fit records after %0.0f cycles", what,
                       waveform_records, waveforms, fit_records, fits, timeout_cycles));
    endtask

    static task automatic wait_updates(int count, real timeout_cycles, string what);
      real limit;
      limit = after_cycles(timeout_cycles);
      while ($realtime < limit && updates_matched < count)
        wait_cycles(20.0);
      if (updates_matched < count)
        fail($sformatf("%s: %0d of %0d gate updates after %0.0f cycles", what, updates_matched, count,
                       timeout_cycles));
    endtask

    // Sustained echoes, one every spacing cycles, each with its PRF pulse 2,500 cycles ahead
    static task automatic stream(int scenario, real first_frame_ns, real spacing_cycles, int limit, bit spurious_frames);
      int id;
      real frame;
      stream_on = 1;
      stream_scenario = scenario;
      frame = first_frame_ns;
      while (stream_on && stream_echoes < limit) begin
        echo_at(scenario, -1, frame, 2500.0, 0, id);
        if (stream_first < 0)
          stream_first = id;

        // A second frame pulse inside every third gate must be ignored
        if (spurious_frames && stream_echoes % 3 == 1)
          echo_spurious[id] = 100;
        stream_echoes++;
        wait_until(frame + 10.0);
        frame = frame + spacing_cycles * clk_period;
      end
      stream_on = 0;
    endtask

    // Echoes of one scenario in a burst; the first PRF pulse applies a pending gate
    static task automatic burst(int scenario, int first, int count, real spacing_cycles, output int last_id);
      real frame;
      frame = after_cycles(1200.0);
      if (echoes_sent > 0 && echo_frame_ns[echoes_sent - 1] + spacing_cycles * clk_period > frame)
        frame = echo_frame_ns[echoes_sent - 1] + spacing_cycles * clk_period;
      for (int k = 0; k < count; k++) begin
        echo_at(scenario, first + k, frame, 1000.0, 0, last_id);
        frame = frame + spacing_cycles * clk_period;
      end
    endtask

    // One echo whose PRF pulse applies the gate just sent
    static task automatic single_echo(int scenario, int index, bit optional_echo, output int id);
      echo_at(scenario, index, after_cycles(1500.0), 1000.0, optional_echo, id);
    endtask

    // Sustained echoes with fit and track, until two fitted periods have moved the gate, and in the workload
    // two more whose fits run all ten steps
    static task automatic run_workload(bit reload);
      real first;
      int target_tag;
      logic [31:0] words [$];
      bit sent;
      if (!load_scenario(reload ? OCEAN : CLEAN16) || (reload && !load_scenario(OCEAN_ALT))
          || (!reload && !load_scenario(CLEAN16_TENSTEP)))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN | CTRL_FIT | CTRL_TRACK);
      gate_command(24'h012345, 32, "first GATE command");
      pulse_now();

      // Load the retracker tables while the first period fills
      first = after_cycles(20500.0);
      stream_on = 1;
      fork
        begin
          load_table(TABLE_ERF, WINDOW_NONE);
          load_table(TABLE_DECAY, DECAY_LINEAR);
        end
        stream(reload ? OCEAN : CLEAN16, first, 6000.0, 200, 1);
      join_none

      // Refused table write, then a twiddle reload at the end of the first full period
      if (reload) begin
        wait_until(first + 21000.0 * clk_period);
        note("TABLE packet with no reservation");
        words.push_back(header(OP_TABLE, 8'(TABLE_TWIDDLE), 16'd0));
        for (int i = 0; i < 4; i++)
          words.push_back(32'hFFFF_FFFF);
        send_packet(words, 0.0, PACKET_TAKEN, sent);
        if (!sent)
          fail("a packet was cut by a reset");
        wait_echo(stream_first + 3, 10000.0);
        wait_cycles(200.0);
        if (waveform_queue.size() == 0 || !waveform_queue[waveform_queue.size() - 1].full)
          fail("the twiddle reload did not start at the end of a full period");
        note("reloading the twiddle table with the Hamming window");
        load_table(TABLE_TWIDDLE, WINDOW_HAMMING);
      end

      // Without convergence limits every later fit takes ten steps, which gives the longest latency
      wait (fit_updates_matched >= 2 || !stream_on);
      if (!reload) begin
        note("second fitted update seen, CONV_TAU and CONV_SIGMA set to 0 for the next fits");
        write_register(R_CONV_TAU, 0);
        write_register(R_CONV_SIGMA, 0);
        wait (fit_updates_matched >= 4 || !stream_on);
      end

      // Run until the last fitted period has moved the gate, and one echo carries it
      target_tag = (generation + 1) % 4;
      note($sformatf("last fitted update seen, the stream stops at the first echo of tag %0d", target_tag));
      while (stream_on && latest_tag != target_tag)
        wait_cycles(500.0);
      stream_on = 0;
      drain(40000.0);
      if (!erf_loaded || !decay_loaded || (reload && twiddle_window != WINDOW_HAMMING))
        fail("a table was not loaded as planned");
      if (reload && alternate_fits == 0)
        fail("no fit after the reload was compared with the Hamming model");
      if (!reload && ten_step_fits < 2)
        fail($sformatf("%0d ten-step fits were compared with the model, expected 2", ten_step_fits));
      if (!reload && (records_timed < 4 || updates_timed < 4))
        fail($sformatf("%0d fit records and %0d gate updates were timed, expected 4 of each", records_timed,
                       updates_timed));
      note($sformatf("res_valid was low in %0d res_clk cycles inside records", valid_gaps));
      if (!reload) begin
        if (echo_cycles_max < 0.0 || latency_cycles_max < 0.0)
          fail("the workload measured no full period or no fitted update");
        else if (!finished) begin
          foreach (latency_by_steps[steps])
            if (latency_by_steps[steps] > 0.0)
              note($sformatf("longest latency of the fits that ended in step %0d: %0d cycles", steps,
                             int'(latency_by_steps[steps] + 0.999)));
          $display("FIGURE echo_cycles %0d", int'(echo_cycles_max + 0.999));
          $display("FIGURE latency_cycles %0d", int'(latency_cycles_max + 0.999));
        end
      end
    endtask

    // Fits that fail, one that does not converge, one that converges, and the loop's answers, then fits with
    // other registers, another start width, no width limit on convergence, a pivot floor and a width floor of 0,
    // and the exponential decay table, and last a datapath reset inside a fit
    static task automatic run_fits();
      int last;
      int matched_before;
      int scenario;
      string label;
      int scenarios [$];
      int compared_before;
      scenarios = '{ZERO, SLOW, CLEAN, NOEDGE, CLEAN_REGISTERS, SLOW_BOUNDS, SLOW_START, CLEAN_CONV_SIGMA, ZERO_FLOOR,
                    THRESHOLD_SIGMA, CLEAN_DECAY};
      compared_before = 0;
      foreach (scenarios[i])
        if (!load_scenario(scenarios[i]))
          return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      load_table(TABLE_ERF, WINDOW_NONE);
      load_table(TABLE_DECAY, DECAY_LINEAR);
      set_control(CTRL_RUN | CTRL_FIT | CTRL_TRACK);
      write_register(R_ACQ_FAILS, 2);
      write_register(R_ACQ_STEP, 16'hFC00);
      write_register(R_TAU_REF, 20000);
      write_register(R_LOOP_K, 200);
      write_register(R_AGC_TARGET, 10);
      gate_command(24'h004000, 40, "GATE command");
      foreach (scenarios[i]) begin
        scenario = scenarios[i];
        label = scenario_name[scenario];
        note($sformatf("fit of the %s scenario", scenario_name[scenario]));
        for (int r = R_SIGMA_INIT; r <= R_SIGMA_MAX; r++)
          if (fit_register(r) && shadow[r] != scenario_setting[scenario][r])
            write_register(r, scenario_setting[scenario][r]);
        if (decay_table != scenario_decay[scenario])
          load_table(TABLE_DECAY, scenario_decay[scenario]);

        // Start the failed fits of exponent 0 and 6 at gain 62, so the second rise stops at 63
        if (scenario == ZERO_FLOOR)
          gate_command(24'h004000, 62, "GATE at gain 62");

        // Aim the gain loop at the exponent of the converged fit, so the gain stays where it is
        if (scenario == CLEAN_DECAY)
          write_register(R_AGC_TARGET, int'(group_memory[group_at[group_key(CLEAN_DECAY, 0, 4)] + 1][15:8]));
        matched_before = updates_matched;
        burst(scenario, 0, 4, 6000.0, last);
        wait_records(waveform_records + 1, fit_records + 1, 45000.0, label);
        wait_updates(matched_before + 1, 2000.0, label);
        if (fits_compared == compared_before)
          fail($sformatf("the fit of the %s scenario was not compared with the model", label));
        compared_before = fits_compared;
      end
      reset_in_solve(last);
      drain(2000.0);
    endtask

    // A datapath reset in the last solve of a fit, then the same period fitted again, which must match the
    // model from a clean start. The fit of the period before, on the same echoes, gives the time of the solve.
    static task automatic reset_in_solve(int last);
      real fit_ns;
      real end_ns;
      int matched_before;
      int compared_before;
      fit_ns = fit_record_ns - echo_last_ns[last];
      burst(CLEAN_DECAY, 0, 4, 6000.0, last);
      wait_echo(last, 30000.0);
      end_ns = echo_last_ns[last] + fit_ns;
      reset_command(1, end_ns - 120.0 * clk_period - 9.0 * cmd_period);
      note($sformatf("datapath RESET taken %.0f cycles before the end of the fit", cycles(end_ns - command_done_ns)));

      // Fit the same echoes after the reset
      wait_cycles(200.0);
      matched_before = updates_matched;
      compared_before = fits_compared;
      burst(CLEAN_DECAY, 0, 4, 6000.0, last);
      wait_records(waveform_records + 1, fit_records + 1, 45000.0, "fit after the reset in a solve");
      wait_updates(matched_before + 1, 2000.0, "fit after the reset in a solve");
      if (fits_compared == compared_before)
        fail("the fit after the reset in a solve was not compared with the model");
    endtask

    // Full-scale tone over 128 echoes
    static task automatic run_tone();
      real first;
      int last;
      if (!load_scenario(TONE))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN | CTRL_FIT | CTRL_TRACK);
      write_register(R_NAVG, scenario_navg[TONE]);
      gate_command(24'h020000, 50, "GATE command");
      pulse_now();
      first = after_cycles(2000.0);
      stream_on = 1;
      fork
        begin
          load_table(TABLE_ERF, WINDOW_NONE);
          load_table(TABLE_DECAY, DECAY_LINEAR);
        end
        stream(TONE, first, 6000.0, scenario_navg[TONE], 0);
      join_none
      wait_records(1, 1, real'(scenario_navg[TONE]) * 6000.0 + 40000.0, "tone period");
      drain(4000.0);

      // A clipped period of four whose fit fails at gain 1 takes the gain to its floor
      write_register(R_NAVG, 4);
      gate_command(24'h020000, 1, "GATE at gain 1");
      burst(TONE, 0, 4, 6000.0, last);
      wait_records(2, 2, 45000.0, "clipped period at gain 1");
      drain(4000.0);
    endtask

    // Noise in periods of one, two and three echoes closed by a new gate and in a fitted full one, then a clean
    // and a low tone period fitted after it
    static task automatic run_noise();
      int last;
      if (!load_scenario(NOISE) || !load_scenario(CLEAN) || !load_scenario(LOW_TONE))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      load_table(TABLE_ERF, WINDOW_NONE);
      load_table(TABLE_DECAY, DECAY_LINEAR);
      set_control(CTRL_RUN | CTRL_FIT | CTRL_TRACK);
      gate_command(24'h003000, 30, "GATE command");
      for (int count = 1; count <= 4; count++) begin
        burst(NOISE, 0, count, 6000.0, last);
        wait_echo(last, 30000.0);
        if (count < 4)
          gate_now("GATE that closes the period");
      end
      wait_records(4, 1, 40000.0, "noise periods");
      drain(2000.0);

      // Fit a clean period next, because the noise fit stops the solve at its last pivot
      note("clean period fitted after the failed pivot of the noise fit");
      burst(CLEAN, 0, 4, 6000.0, last);
      wait_records(5, 2, 45000.0, "clean period after the noise fit");
      drain(2000.0);

      // Every rise of the low tone is negative or 0, so the edge is the first of the tied zero rises
      note("low tone, whose largest rise is 0 and tied");
      burst(LOW_TONE, 0, 4, 6000.0, last);
      wait_records(6, 3, 45000.0, "low tone period");
      drain(2000.0);
    endtask

    // A new gate applies while the last old-gate echo is in the FFT
    static task automatic run_gate_timing();
      int first;
      int second;
      int third;
      int fourth;
      real start;
      if (!load_scenario(OCEAN) || !load_scenario(THRESHOLD))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN);

      // Two echoes of the first gate, then a gate update during the second one
      start = after_cycles(1500.0);
      echo_at(OCEAN, 0, start, 1000.0, 0, first);
      echo_at(OCEAN, 1, start + 6000.0 * clk_period, 1000.0, 0, second);
      wait_echo(second, 10000.0);
      gate_command(24'h001000, 33, "GATE command");

      // The pulse lands mid-FFT of the second echo, and the third echo carries the new tag
      wait_until(echo_last_ns[second] + 1500.0 * clk_period);
      note("PRF pulse while the second echo is in the FFT");
      prf_pulse();
      echo_at(OCEAN, 2, after_cycles(600.0), 0.0, 0, third);
      wait_echo(third, 3000.0);
      wait_records(1, 0, 20000.0, "period closed by the new tag");
      if (record_start_ns < echo_last_ns[third] + 4000.0 * clk_period)
        fail($sformatf("old-gate period closed %.0f cycles after the new-tag echo, before it reached the detector",
                       cycles(record_start_ns - echo_last_ns[third])));

      // Close the new-gate period with a third gate
      gate_command(24'h001100, 34, "second GATE command");
      single_echo(OCEAN, 5, 0, fourth);
      wait_records(2, 0, 25000.0, "period of the new gate");

      // Each threshold echo brings one stage 2 output word to exactly 8192 in magnitude, so the stage 3 shift
      // depends on that word alone
      gate_command(24'h001200, 35, "third GATE command");
      burst(THRESHOLD, 0, 8, 6000.0, fourth);
      wait_records(5, 0, 60000.0, "threshold periods");
      drain(2000.0);
    endtask

    // Echoes dropped when both input halves, and then both waveform buffers, are in use
    static task automatic run_buffers_full();
      int id;
      int dropped;
      real start;
      if (!load_scenario(OCEAN))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN);

      // The fourth of four echoes 1,300 cycles apart finds echoes 1 and 2 in both input halves
      start = after_cycles(3000.0);
      for (int k = 0; k < 4; k++)
        echo_at(OCEAN, k, start + 1300.0 * k * clk_period, 600.0, 0, id);
      echo_dropped[id] = 1;
      note($sformatf("echo %0d starts while two echoes wait in both input halves", id));
      echo_at(OCEAN, 4, start + 9000.0 * clk_period, 600.0, 0, id);
      wait_records(1, 0, 40000.0, "period around the dropped echo");

      // A fitted period holds one buffer and a one-echo period the other when the next tag arrives
      note("both waveform buffers in use when a new period starts");
      load_table(TABLE_ERF, WINDOW_NONE);
      load_table(TABLE_DECAY, DECAY_LINEAR);
      set_control(CTRL_RUN | CTRL_FIT);
      burst(OCEAN, 0, 4, 6000.0, id);
      wait_echo(id, 30000.0);
      gate_now("GATE for the one-echo period");
      echo_at(OCEAN, 4, echo_frame_ns[id] + 6000.0 * clk_period, 2500.0, 0, id);
      wait_echo(id, 10000.0);
      gate_now("GATE for the dropped echo");
      echo_at(OCEAN, 5, echo_frame_ns[id] + 6000.0 * clk_period, 2500.0, 0, dropped);
      echo_dropped[dropped] = 1;
      echo_at(OCEAN, 6, echo_frame_ns[dropped] + 6000.0 * clk_period, 2500.0, 0, id);
      wait_echo(id, 20000.0);
      note($sformatf("echo %0d reached the detector with no free buffer, echo %0d finds one", dropped, id));
      gate_now("GATE that closes the last period");
      echo_at(OCEAN, 7, echo_frame_ns[id] + 6000.0 * clk_period, 2500.0, 0, id);
      wait_records(4, 1, 40000.0, "periods around the full buffers");
      drain(2000.0);
    endtask

    // First rising adc_clk edge at or after a time
    static function automatic real adc_edge(real time_ns);
      return adc_rise_ns + ADC_PERIOD * $ceil((time_ns - adc_rise_ns) / ADC_PERIOD - 1.0e-6);
    endfunction

    // Gates that start in the sample after the last one of the gate before. Two echoes under the first tag fill
    // both input halves first, so that word 0 of each half holds an older sample and tag.
    static task automatic run_gates_back_to_back();
      int indices [$];
      int samples [$];
      int ids [$];
      int id;
      int dropped;
      int records_before;
      real base;
      if (!load_scenario(OCEAN))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN);
      records_before = waveform_records;

      // Place every gate by its first sample, counted from the first gate. The warm-up pair sits under tag 0
      // and the PRF pulse ahead of sample 2600 applies tag 1.
      indices = '{8, 9, 0, 1, 2, 3, 4, 5, 6, 12, 7};
      samples = '{0, 257, 2600, 2856, 5100, 5356, 7600, 7857, 8114, 8370, 10100};
      base = adc_edge(after_cycles(600.0));
      note("warm-up gates at samples 0 and 257 fill both input halves under tag 0");
      foreach (indices[k]) begin
        echo_at(OCEAN, indices[k], base + samples[k] * ADC_PERIOD - 10.0, (samples[k] == 2600) ? 1000.0 : 0.0, 0,
                id);
        ids.push_back(id);
      end
      dropped = ids[9];
      echo_dropped[dropped] = 1;
      gate_command(24'h003400, 30, "GATE ahead of the back-to-back gates");

      // Wait for two pairs of gates, each second gate in the sample after the last one of the first
      while (echo_start_ns[ids[2]] < 0.0)
        wait_cycles(20.0);
      note("gates at samples 2600 and 2856, then 5100 and 5356, make one period of four");

      // Wait for three gates, of which the first is transformed while the second waits and the third fills the
      // first one's half. The gate right after the third must find both halves taken.
      while (echo_start_ns[ids[6]] < 0.0)
        wait_cycles(20.0);
      note($sformatf("gates at samples 7600, 7857 and 8114, and echo %0d at sample 8370, which must be dropped whole",
                     dropped));
      wait_echo(ids[ids.size() - 1], 20000.0);
      wait_records(records_before + 3, fit_records, 20000.0, "periods of the back-to-back gates");
      drain(2000.0);

      // Check that every gate started at its planned sample
      foreach (ids[k])
        if (echo_start_ns[ids[k]] < base + samples[k] * ADC_PERIOD - 0.01
            || echo_start_ns[ids[k]] > base + samples[k] * ADC_PERIOD + 0.01)
          fail($sformatf("bench schedule: echo %0d started at %.3f us, planned at sample %0d (%.3f us)", ids[k],
                         echo_start_ns[ids[k]] / 1000.0, samples[k], (base + samples[k] * ADC_PERIOD) / 1000.0));
    endtask

    // A GATE word whose decode is swept from 8 to 22 cycles after the fit_done of a fitted period. The echoes
    // come every 5,700 cycles, so every fit starts and ends at the times of the Fit timing rules. Only the first
    // echo of a period has a PRF pulse, so the updates of a round apply with the period after next.
    static task automatic run_gate_meets_fit();
      real frame_ns;
      real last_frame_ns;
      real edge_ns;
      real start_ns;
      real fit_done_ns;
      real limit;
      int first;
      int fit_cycles;
      int shift;
      int target;
      int id;
      int fits_before;
      int value;
      bit more;
      bit sent;
      bit steer;
      logic [31:0] words [$];
      if (!load_scenario(CLEAN16))
        return;

      // Let cmd_clk drift against adc_clk, so the GATE word meets the fits in every phase
      cmd_period = 39.97;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      load_table(TABLE_ERF, WINDOW_NONE);
      set_control(CTRL_RUN | CTRL_FIT | CTRL_TRACK);
      gate_command(24'h100000, 20, "GATE ahead of the sweep");
      sweep_registers(0, 0, value);
      sweep_on = 1;
      decode_low_ns = 6.0 * clk_measured;
      decode_high_ns = 12.0 * clk_measured;
      decode_broken = 0;
      round_word_ns.delete();
      round_fit_done_ns.delete();
      round_outcome.delete();
      round_start_cycles.delete();
      sent_ones = 0;
      sent_zeros = 0;
      queued_ones = 0;
      queued_zeros = 0;
      queued_rounds = 0;
      steered_rounds = 0;
      words.push_back(header(OP_GATE, 8'd0, 16'd0));

      // Load the decay table while the first period fills
      fork
        load_table(TABLE_DECAY, DECAY_LINEAR);
      join_none
      frame_ns = adc_edge(after_cycles(3000.0)) - 10.0;
      sweep_period(0, frame_ns, last_frame_ns);

      for (int round = 0; round < SWEEP_ROUNDS_MAX; round++) begin
        first = round % 13;
        fit_cycles = int'(group_memory[group_at[group_key(CLEAN16, first, 4)] + 517]);

        // Place the period's last echo and the GATE word, then queue the next period
        frame_ns = adc_edge(last_frame_ns + 10.0 + SWEEP_SPACING * clk_period) - 10.0;
        sweep_choose(round, frame_ns, fit_cycles, shift, edge_ns, target, steer);
        if (edge_ns < 0.0) begin
          fail($sformatf("bench schedule: no cmd_clk edge for the GATE of round %0d", round));
          break;
        end
        frame_ns = frame_ns + shift * ADC_PERIOD;
        echo_at(CLEAN16, first + 3, frame_ns, 0.0, 0, id);
        fits_before = sweep_fits;

        // Write the round's gate values now that its GATE is placed. A GATE aimed behind the loop's update
        // that has not started yet carries the bits that the queued values still lack.
        if (round > 0)
          sweep_registers(round, steer, value);
        if (steer) begin
          steered_rounds++;
          note($sformatf("round %0d: GATE aimed to wait behind the loop's update with %06h/%0d", round,
                         value & 24'hFFFFFF, value >> 24));
        end
        more = round + 1 < SWEEP_ROUNDS || !sweep_covered(target) || !gate_bits_covered(steer, value);
        if (more && round + 1 < SWEEP_ROUNDS_MAX)
          sweep_period(round + 1, adc_edge(frame_ns + 10.0 + SWEEP_SPACING * clk_period) - 10.0, last_frame_ns);

        // Derive fit_done from the last sample
        wait_echo(id, 30000.0);
        start_ns = frame_ns + 10.0;
        if (echo_start_ns[id] < start_ns - 0.01 || echo_start_ns[id] > start_ns + 0.01) begin
          fail($sformatf("bench schedule: last echo of round %0d started at %.3f us, planned at %.3f us", round,
                         echo_start_ns[id] / 1000.0, start_ns / 1000.0));
          break;
        end
        fit_done_ns = rise_after(clk_rise_ns, echo_last_ns[id] + 2.0 * ADC_PERIOD)
                      + (SYNC_TO_FIT + fit_cycles) * clk_measured;

        // Send the GATE word so that its last nibble is taken at the chosen edge
        send_packet(words, edge_ns - 8.0 * cmd_measured + 0.5, PACKET_TAKEN, sent);
        if (!sent || sweep_word_ns < edge_ns - 0.01 || sweep_word_ns > edge_ns + 0.01) begin
          fail($sformatf("bench schedule: GATE word of round %0d taken at %.3f us instead of %.3f us", round,
                         sweep_word_ns / 1000.0, edge_ns / 1000.0));
          break;
        end
        round_word_ns.push_back(edge_ns);
        round_fit_done_ns.push_back(fit_done_ns);
        round_outcome.push_back(-1);

        // Judge the round once its record and updates are out
        limit = fit_done_ns + 400.0 * clk_measured;
        while ($realtime < limit && (sweep_fits == fits_before || $realtime < fit_done_ns + 120.0 * clk_measured))
          wait_cycles(4.0);
        if (sweep_fits == fits_before) begin
          fail($sformatf("round %0d: no fit record", round));
          break;
        end
        sweep_judge(round);
        if (!more)
          break;
      end
      sweep_on = 0;
      sweep_report();
      drain(4000.0);
    endtask

    // Write new gate registers for each round, so every GATE sends values of its own. The rounds alternate a
    // pattern and its complement with one bit swept across it. A steered round sets every bit that the queued
    // values have not yet shown at 1 and clears every one not yet shown at 0.
    static task automatic sweep_registers(int round, bit steer, output int value);
      int only_one;
      int only_zero;
      value = (round % 2 == 0) ? 32'h2DA55AC3 : 32'h125AA53C;
      value ^= 1 << (round % 30);
      if (steer) begin
        only_one = ~queued_ones & queued_zeros & GATE_BITS;
        only_zero = ~queued_zeros & queued_ones & GATE_BITS;
        value = (value | only_one) & ~only_zero;
      end
      write_register(R_GATE_HI, (value >> 12) & 12'hFFF);
      write_register(R_GATE_LO, value & 12'hFFF);
      write_register(R_GAIN_INIT, (value >> 24) & 6'h3F);
    endtask

    // Whether every bit of the gate values has been seen at 1 and at 0, in every update and in the queued ones,
    // counting a value still to come
    static function automatic bit gate_bits_covered(bit extra, int value);
      int ones;
      int zeros;
      ones = queued_ones | (extra ? value : 0);
      zeros = queued_zeros | (extra ? ~value & GATE_BITS : 0);
      return ones == GATE_BITS && zeros == GATE_BITS && sent_ones == GATE_BITS && sent_zeros == GATE_BITS;
    endfunction

    // First rg_clk rise at or after a time, which is where the port can start an update
    static function automatic real rg_rise_from(real time_ns);
      return rg_rise_ns + 4.0 * clk_measured * $ceil((time_ns - rg_rise_ns) / (4.0 * clk_measured) - 1.0e-6);
    endfunction

    // Queue the first three echoes of a period, the first behind its PRF pulse
    static task automatic sweep_period(int round, real frame_ns, output real last_frame_ns);
      int id;
      for (int k = 0; k < 3; k++) begin
        echo_at(CLEAN16, round % 13 + k, frame_ns, (k == 0) ? 2500.0 : 0.0, 0, id);
        last_frame_ns = frame_ns;
        frame_ns = adc_edge(frame_ns + 10.0 + SWEEP_SPACING * clk_period) - 10.0;
      end
    endtask

    // Decode cycle after fit_done, for a cmd_clk edge and a time from that edge to the decode
    static function automatic int decode_offset(real word_ns, real fit_done_ns, real latency_ns);
      return int'($floor((rise_after(clk_rise_ns, word_ns + latency_ns) - fit_done_ns) / clk_measured + 0.5));
    endfunction

    // Offset of a round when the decode times still possible all give the same cycle, or -1
    static function automatic int sweep_offset(int round);
      int low;
      int high;
      low = decode_offset(round_word_ns[round], round_fit_done_ns[round], decode_low_ns);
      high = decode_offset(round_word_ns[round], round_fit_done_ns[round], decode_high_ns - 0.001);
      return (low == high) ? low : -1;
    endfunction

    static function automatic bit sweep_covered(int extra);
      bit seen [SWEEP_LAST + 1];
      foreach (seen[d])
        seen[d] = (d == extra);
      foreach (round_word_ns[r])
        if (sweep_offset(r) >= SWEEP_FIRST && sweep_offset(r) <= SWEEP_LAST)
          seen[sweep_offset(r)] = 1;
      for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++)
        if (!seen[d])
          return 0;
      return 1;
    endfunction

    // Pick the shift of the period's last echo in adc_clk cycles and the cmd_clk edge of the GATE word. The
    // first rounds split the decode times still possible into three even parts, the later ones aim at the
    // offset reached least so far with an edge whose offset is certain. While the queued values lack a bit,
    // an edge that decodes the GATE behind the loop's update before the port starts it comes first.
    static function automatic void sweep_choose(int round, real frame_ns, int fit_cycles, output int shift,
                                                output real edge_ns, output int target, output bit steer);
      int hits [SWEEP_LAST + 1];
      bit met;
      bit calibrate;
      bit sure;
      bit behind;
      bit lacking;
      int offset;
      int loop_start;
      real best;
      real score;
      real fit_done_ns;
      real meet_ns;
      real word_ns;
      real split;
      real first_part;
      real alone_part;
      real after_part;
      foreach (hits[d])
        hits[d] = 0;
      met = 0;
      foreach (round_outcome[r]) begin
        met |= (round_outcome[r] == GATE_ALONE);
        if (sweep_offset(r) >= SWEEP_FIRST && sweep_offset(r) <= SWEEP_LAST)
          hits[sweep_offset(r)]++;
      end
      calibrate = round < 6 && (!met || decode_high_ns - decode_low_ns > 0.6 * clk_measured);
      lacking = !gate_bits_covered(0, 0);
      best = 1.0e12;
      shift = 0;
      edge_ns = -1.0;
      target = -1;
      steer = 0;
      for (int m = 0; m < 10; m++) begin
        fit_done_ns = rise_after(clk_rise_ns, frame_ns + 10.0 + (m + SAMPLES + 2) * ADC_PERIOD)
                      + (SYNC_TO_FIT + fit_cycles) * clk_measured;
        meet_ns = fit_done_ns + LOOP_UPDATE * clk_measured;
        loop_start = int'($floor((rg_rise_from(meet_ns + 2.0 * clk_measured) - fit_done_ns) / clk_measured + 0.5));
        word_ns = cmd_rise_ns + cmd_measured * $ceil((fit_done_ns + (SWEEP_FIRST - 4) * clk_measured - decode_high_ns
                                                      - cmd_rise_ns) / cmd_measured);
        while (word_ns < fit_done_ns + (SWEEP_LAST + 4) * clk_measured - decode_low_ns) begin
          offset = decode_offset(word_ns, fit_done_ns, 0.5 * (decode_low_ns + decode_high_ns));
          sure = offset == decode_offset(word_ns, fit_done_ns, decode_low_ns)
                 && offset == decode_offset(word_ns, fit_done_ns, decode_high_ns - 0.001);
          behind = sure && offset > LOOP_UPDATE && offset <= loop_start - 2;
          if (offset < SWEEP_FIRST || offset > SWEEP_LAST)
            score = 1.0e9;
          else if (!calibrate && lacking && behind)
            score = -100.0 + 10.0 * hits[offset];
          else if (calibrate) begin
            split = meet_ns - clk_measured - word_ns;
            first_part = ((split < decode_high_ns) ? split : decode_high_ns) - decode_low_ns;
            alone_part = ((meet_ns - word_ns < decode_high_ns) ? meet_ns - word_ns : decode_high_ns)
                         - ((split > decode_low_ns) ? split : decode_low_ns);
            after_part = decode_high_ns - ((meet_ns - word_ns > decode_low_ns) ? meet_ns - word_ns : decode_low_ns);
            score = (first_part > alone_part) ? first_part : alone_part;
            score = (after_part > score) ? after_part : score;
          end else
            score = (sure ? 0.0 : 1000.0) + 10.0 * hits[offset];
          score += 0.001 * m;
          if (score < best) begin
            best = score;
            shift = m;
            edge_ns = word_ns;
            target = sure ? offset : -1;
            steer = !calibrate && lacking && behind;
          end
          word_ns += cmd_measured;
        end
      end
    endfunction

    // Compare a round's updates and fit record with the three outcomes of the rules, then narrow the decode time
    static function automatic void sweep_judge(int round);
      int old_fails;
      int delays [3][$];
      int gains [3][$];
      int record_delay [3];
      int record_gain [3];
      int reported [3];
      int end_delay [3];
      int end_gain [3];
      int end_fails [3];
      int outcome;
      int value;
      int start;
      int second;
      bit same;
      string names [3];
      string text;
      real meet_ns;
      real word_ns;
      real low;
      real high;
      names = '{"GATE, then GATE with the loop step", "GATE alone", "the loop step, then GATE"};
      word_ns = round_word_ns[round];
      meet_ns = round_fit_done_ns[round] + LOOP_UPDATE * clk_measured;
      old_fails = loop_fails;

      // Step the loop from the old gate and from the GATE's
      reported[LOOP_FIRST] = loop_step(sweep_fit_status, sweep_fit_tau, sweep_fit_exponent, sweep_fit_clipped);
      delays[LOOP_FIRST] = '{loop_delay, sweep_gate_delay};
      gains[LOOP_FIRST] = '{loop_gain, sweep_gate_gain};
      record_delay[LOOP_FIRST] = loop_delay;
      record_gain[LOOP_FIRST] = loop_gain;
      end_fails[LOOP_FIRST] = loop_fails;
      end_fails[GATE_ALONE] = loop_fails;
      reported[GATE_ALONE] = reported[LOOP_FIRST];
      loop_delay = sweep_gate_delay;
      loop_gain = sweep_gate_gain;
      loop_fails = old_fails;
      reported[GATE_FIRST] = loop_step(sweep_fit_status, sweep_fit_tau, sweep_fit_exponent, sweep_fit_clipped);
      delays[GATE_FIRST] = '{sweep_gate_delay, loop_delay};
      gains[GATE_FIRST] = '{sweep_gate_gain, loop_gain};
      record_delay[GATE_FIRST] = loop_delay;
      record_gain[GATE_FIRST] = loop_gain;
      end_delay[GATE_FIRST] = loop_delay;
      end_gain[GATE_FIRST] = loop_gain;
      end_fails[GATE_FIRST] = loop_fails;
      delays[GATE_ALONE] = '{sweep_gate_delay};
      gains[GATE_ALONE] = '{sweep_gate_gain};
      record_delay[GATE_ALONE] = sweep_gate_delay;
      record_gain[GATE_ALONE] = sweep_gate_gain;
      end_delay[GATE_ALONE] = sweep_gate_delay;
      end_gain[GATE_ALONE] = sweep_gate_gain;
      end_delay[LOOP_FIRST] = sweep_gate_delay;
      end_gain[LOOP_FIRST] = sweep_gate_gain;

      // Find the outcome that the updates show
      outcome = -1;
      for (int o = 0; o < 3; o++) begin
        same = seen_delay.size() == delays[o].size();
        for (int k = 0; same && k < seen_delay.size(); k++)
          same = seen_delay[k] == delays[o][k] && seen_gain[k] == gains[o][k];
        if (same)
          outcome = o;
      end
      text = "";
      foreach (seen_delay[k]) begin
        if (k > 0)
          text = {text, ", "};
        text = {text, $sformatf("%06h/%0d", seen_delay[k], seen_gain[k])};
      end
      if (outcome < 0) begin
        fail($sformatf("round %0d: gate updates [%s], expected [%06h/%0d, %06h/%0d] or [%06h/%0d] or [%06h/%0d, %06h/%0d] (delay/gain)",
                       round, text, delays[GATE_FIRST][0], gains[GATE_FIRST][0], delays[GATE_FIRST][1],
                       gains[GATE_FIRST][1], delays[GATE_ALONE][0], gains[GATE_ALONE][0], delays[LOOP_FIRST][0],
                       gains[LOOP_FIRST][0], delays[LOOP_FIRST][1], gains[LOOP_FIRST][1]));
        loop_delay = (seen_delay.size() > 0) ? seen_delay[seen_delay.size() - 1] : sweep_gate_delay;
        loop_gain = (seen_gain.size() > 0) ? seen_gain[seen_gain.size() - 1] : sweep_gate_gain;
        loop_fails = end_fails[LOOP_FIRST];
      end else begin
        note($sformatf("round %0d: gate updates [%s], which is %s", round, text, names[outcome]));
        round_outcome[round] = outcome;

        // Check the gate that the fit record reports, which is the one in force after the fit's update
        if (sweep_record_delay != record_delay[outcome] || sweep_record_gain != record_gain[outcome]
            || sweep_record_fails != reported[outcome])
          fail($sformatf("round %0d: fit record gate %06h gain %0d failures %0d, expected %06h %0d %0d (%s)", round,
                         sweep_record_delay, sweep_record_gain, sweep_record_fails, record_delay[outcome],
                         record_gain[outcome], reported[outcome], names[outcome]));

        // Check that a second update follows the words of the first after one idle rg_clk cycle, and that an
        // update sent in the fit's cycle keeps the fit's timing
        if (outcome != GATE_ALONE && (seen_ns[1] - seen_ns[0] < GATE_SPACING * clk_measured - 0.01
                                      || seen_ns[1] - seen_ns[0] > GATE_SPACING * clk_measured + 0.01))
          fail($sformatf("round %0d: second gate update %.2f cycles after the first, expected %0d", round,
                         (seen_ns[1] - seen_ns[0]) / clk_measured, GATE_SPACING));
        if (outcome != GATE_FIRST)
          updates_timed++;
        if (outcome != GATE_FIRST && (seen_ns[0] < sweep_low_ns - 0.01 || seen_ns[0] > sweep_high_ns + 0.01))
          fail($sformatf("round %0d: first gate update %.2f cycles after fit_done, expected %.2f to %.2f", round,
                         (seen_ns[0] - round_fit_done_ns[round]) / clk_measured,
                         (sweep_low_ns - round_fit_done_ns[round]) / clk_measured,
                         (sweep_high_ns - round_fit_done_ns[round]) / clk_measured));
        // Note the rg_clk rise at which the port started the GATE's update, counted from the loop's update
        if (outcome == GATE_FIRST) begin
          round_start_cycles.push_back(int'($floor((seen_ns[0] - 12.0 * clk_measured - meet_ns) / clk_measured + 0.5)));
          note($sformatf("round %0d: the port started the GATE's update %0d cycles after the loop's update", round,
                         round_start_cycles[round_start_cycles.size() - 1]));
        end
        updates_matched += seen_delay.size();
        loop_delay = end_delay[outcome];
        loop_gain = end_gain[outcome];
        loop_fails = end_fails[outcome];

        // Narrow the time from the cmd_clk edge to the decode
        low = decode_low_ns;
        high = decode_high_ns;
        if (outcome == GATE_FIRST && meet_ns - clk_measured - word_ns < high)
          high = meet_ns - clk_measured - word_ns;
        if (outcome == GATE_ALONE) begin
          if (meet_ns - clk_measured - word_ns > low)
            low = meet_ns - clk_measured - word_ns;
          if (meet_ns - word_ns < high)
            high = meet_ns - word_ns;
        end
        if (outcome == LOOP_FIRST && meet_ns - word_ns > low)
          low = meet_ns - word_ns;
        if (high - low < 0.0005) begin
          if (!decode_broken)
            fail($sformatf("round %0d: %s, which no fixed time from the cmd_clk edge to the decode explains together with the rounds before",
                           round, names[outcome]));
          decode_broken = 1;
        end else begin
          decode_low_ns = low;
          decode_high_ns = high;
        end

        // Count the bits of every update, and of the second one when it was decoded at least two cycles before
        // the rg_clk rise that started the first. Such an update waits behind one not yet started, where the
        // port keeps a second entry. The later of the decode cycles still possible decides.
        for (int k = 0; k < delays[outcome].size(); k++) begin
          value = (gains[outcome][k] << 24) | delays[outcome][k];
          sent_ones |= value;
          sent_zeros |= ~value & GATE_BITS;
        end
        start = int'($floor((seen_ns[0] - 12.0 * clk_measured - round_fit_done_ns[round]) / clk_measured + 0.5));
        second = (outcome == GATE_FIRST) ? LOOP_UPDATE
                 : decode_offset(word_ns, round_fit_done_ns[round], decode_high_ns - 0.001);
        if (outcome != GATE_ALONE && second <= start - 2) begin
          value = (gains[outcome][1] << 24) | delays[outcome][1];
          queued_ones |= value;
          queued_zeros |= ~value & GATE_BITS;
          queued_rounds++;
          note($sformatf("round %0d: %06h/%0d waited behind the update started %0d cycles after fit_done", round,
                         delays[outcome][1], gains[outcome][1], start));
        end
      end
      note($sformatf("round %0d: GATE word taken %.2f cycles after fit_done, decoded %s cycles after it", round,
                     (word_ns - round_fit_done_ns[round]) / clk_measured,
                     (sweep_offset(round) >= 0) ? $sformatf("%0d", sweep_offset(round))
                     : $sformatf("%0d or %0d", decode_offset(word_ns, round_fit_done_ns[round], decode_low_ns),
                                 decode_offset(word_ns, round_fit_done_ns[round], decode_high_ns - 0.001))));
      seen_delay.delete();
      seen_gain.delete();
      seen_ns.delete();
      seen_prior_ns.delete();
    endfunction

    // The sweep must reach every decode cycle of the window and each of the three outcomes
    static function automatic void sweep_report();
      int hits [SWEEP_LAST + 1];
      int outcomes [3];
      int unsure;
      string text;
      foreach (hits[d])
        hits[d] = 0;
      foreach (outcomes[o])
        outcomes[o] = 0;
      unsure = 0;
      foreach (round_outcome[r]) begin
        if (round_outcome[r] >= 0)
          outcomes[round_outcome[r]]++;
        if (sweep_offset(r) < 0)
          unsure++;
        else if (sweep_offset(r) <= SWEEP_LAST)
          hits[sweep_offset(r)]++;
      end
      text = "";
      for (int d = SWEEP_FIRST; d <= SWEEP_LAST; d++) begin
        if (d > SWEEP_FIRST)
          text = {text, " "};
        text = {text, $sformatf("%0d", hits[d])};
      end
      note($sformatf("GATE sweep: %0d rounds, decode %.2f to %.2f cycles after the cmd_clk edge of the last nibble",
                     round_outcome.size(), decode_low_ns / clk_measured, decode_high_ns / clk_measured));
      note($sformatf("GATE sweep: rounds decoded %0d to %0d cycles after fit_done: %s, %0d not pinned to a cycle",
                     SWEEP_FIRST, SWEEP_LAST, text, unsure));
      note($sformatf("GATE sweep: %0d rounds GATE first, %0d GATE alone, %0d loop first", outcomes[GATE_FIRST],
                     outcomes[GATE_ALONE], outcomes[LOOP_FIRST]));
      text = "";
      foreach (round_start_cycles[k]) begin
        if (k > 0)
          text = {text, " "};
        text = {text, $sformatf("%0d", round_start_cycles[k])};
      end
      note($sformatf("GATE sweep: the port started the GATE's update at these cycles from the loop's update: %s",
                     text));
      if (round_outcome.size() < SWEEP_ROUNDS)
        fail($sformatf("GATE sweep: %0d rounds, expected at least %0d", round_outcome.size(), SWEEP_ROUNDS));
      if (!sweep_covered(-1))
        fail("GATE sweep: a decode cycle from 8 to 22 after fit_done was not reached");
      if (outcomes[GATE_FIRST] == 0 || outcomes[GATE_ALONE] == 0 || outcomes[LOOP_FIRST] == 0)
        fail("GATE sweep: an outcome of the rules was never seen");

      // Every bit of the gate values must have been sent at 1 and at 0, in all updates and in the queued ones
      note($sformatf("GATE sweep: %0d rounds queued an update behind one not yet started, %0d GATE words aimed there",
                     queued_rounds, steered_rounds));
      note($sformatf("GATE sweep: queued values showed %0d of 30 bits at 1 and %0d at 0, all updates %0d and %0d",
                     $countones(queued_ones), $countones(queued_zeros), $countones(sent_ones),
                     $countones(sent_zeros)));
      if (queued_ones != GATE_BITS || queued_zeros != GATE_BITS)
        fail($sformatf("GATE sweep: queued values never showed delay bits %06h or gain bits %02h at 1, or delay bits %06h or gain bits %02h at 0",
                       ~queued_ones & 24'hFFFFFF, (~queued_ones >> 24) & 6'h3F, ~queued_zeros & 24'hFFFFFF,
                       (~queued_zeros >> 24) & 6'h3F));
      if (sent_ones != GATE_BITS || sent_zeros != GATE_BITS)
        fail($sformatf("GATE sweep: updates never showed delay bits %06h or gain bits %02h at 1, or delay bits %06h or gain bits %02h at 0",
                       ~sent_ones & 24'hFFFFFF, (~sent_ones >> 24) & 6'h3F, ~sent_zeros & 24'hFFFFFF,
                       (~sent_zeros >> 24) & 6'h3F));
    endfunction

    // Registers, flags and a reservation during a fit
    static task automatic run_commands();
      int id;
      int first;
      logic [31:0] words [$];
      bit sent;
      if (!load_scenario(OCEAN))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      load_table(TABLE_ERF, WINDOW_NONE);
      load_table(TABLE_DECAY, DECAY_LINEAR);
      set_control(CTRL_RUN | CTRL_FIT);

      // Gate registers with unused bits set, then writes to addresses with no register
      note("GATE with unused register bits set, and writes to unused addresses");
      write_register(R_GATE_HI, 16'hF123);
      write_register(R_GATE_LO, 16'hA456);
      write_register(R_GAIN_INIT, 16'hFFC5);
      write_register(8'h13, 16'hFFFF);
      write_register(8'h21, 6);
      write_register(8'h22, 16'h0777);
      write_register(8'h24, 9);
      write_register(8'h81, 7);
      write_register(8'hE4, 11);
      write_register(8'hFF, 16'h1234);
      gate_now("GATE command");

      // Twiddle words past the end of the table must be dropped, not wrapped
      note("TABLE packet that runs past the end of the twiddle table");
      command(header(OP_RESERVE, 8'(TABLE_TWIDDLE), 16'd0));
      wait_status(1'b1, 2000.0, "reservation of the twiddle table");
      words.push_back(header(OP_TABLE, 8'(TABLE_TWIDDLE), 16'd252));
      for (int i = 252; i < 256; i++)
        words.push_back(twiddle_hann[i]);
      for (int i = 0; i < 4; i++)
        words.push_back(32'hFFFF_FFFF);
      send_packet(words, 0.0, PACKET_TAKEN, sent);
      if (!sent)
        fail("a packet was cut by a reset");
      note("TABLE packets that start past the end of the twiddle table");
      for (int start = 16'h0104; start <= 16'h0204; start += 16'h0100) begin
        words.delete();
        words.push_back(header(OP_TABLE, 8'(TABLE_TWIDDLE), 16'(start)));
        words.push_back(32'hFFFF_FFFF);
        words.push_back(32'h0000_0000);
        send_packet(words, 0.0, PACKET_TAKEN, sent);
      end
      command(header(OP_RELEASE, 8'(TABLE_TWIDDLE), 16'd0));
      wait_status(1'b0, 400.0, "release of the twiddle table");
      words.delete();

      // Bad opcodes set the flag of the next waveform record only
      note("bad opcodes 00, 07 and FF");
      command(32'h0000_0000);
      command(32'h0701_0005);
      command(32'hFF00_0000);

      // A NAVG write once the first period has started applies to the second
      burst(OCEAN, 0, 4, 6000.0, id);
      first = id - 3;
      wait_echo(first + 1, 12000.0);
      wait_cycles(1500.0);
      note("NAVG 5 written during the first period");
      write_register(R_NAVG, 5);
      wait_echo(id, 15000.0);
      for (int k = 0; k < 5; k++)
        echo_at(OCEAN, 4 + k, echo_frame_ns[id] + 6000.0 * (k + 1) * clk_period, 1000.0, 0, first);

      // RESERVE the decay table while the first period is being fitted
      wait_records(1, 0, 12000.0, "first period");
      wait_cycles(300.0);
      note("RESERVE of the decay table during the fit");
      command(header(OP_RESERVE, 8'(TABLE_DECAY), 16'd0));
      wait_status(1'b1, 20000.0, "reservation during a fit");
      wait_records(1, 1, 200.0, "fit during the reservation");
      if (status_rise_ns < fit_record_ns - 200.0 * clk_period)
        fail($sformatf("status rose at %.3f us, before the fit record at %.3f us", status_rise_ns / 1000.0,
                       fit_record_ns / 1000.0));
      note("NAVG 4 written during the second period");
      write_register(R_NAVG, 4);
      words.push_back(header(OP_TABLE, 8'(TABLE_DECAY), 16'd0));
      for (int i = 0; i < 512; i++)
        words.push_back(decay_words[i]);
      send_packet(words, 0.0, PACKET_TAKEN, sent);
      if (!sent)
        fail("a packet was cut by a reset");
      note("TABLE packet that starts past the end of the decay table");
      words.delete();
      words.push_back(header(OP_TABLE, 8'(TABLE_DECAY), 16'd712));
      words.push_back(32'h0000_0000);
      words.push_back(32'h0000_7FFF);
      send_packet(words, 0.0, PACKET_TAKEN, sent);

      // Rewrite each even decay word alone with the value it holds, which must leave its odd neighbour as it is
      note("even decay words rewritten one packet each");
      for (int k = 0; k < 512; k += 2) begin
        words.delete();
        words.push_back(header(OP_TABLE, 8'(TABLE_DECAY), 16'(k)));
        words.push_back(decay_words[k]);
        send_packet(words, 0.0, PACKET_TAKEN, sent);
      end
      command(header(OP_RELEASE, 8'(TABLE_DECAY), 16'd0));
      wait_status(1'b0, 400.0, "release of the decay table");
      if (!decay_loaded)
        fail("the decay table reload was not taken");

      // The five-echo period closed while the table was held, the next one is fitted again
      wait_records(2, 1, 30000.0, "five-echo period");
      burst(OCEAN, 9, 4, 6000.0, id);

      // Three more full periods at the sustained rate, so that fitted periods take both waveform buffers in turn
      // and each buffer must be free again for the period after next
      burst(OCEAN, 0, 12, 6000.0, id);
      wait_records(6, 5, 110000.0, "fitted periods in both buffers");
      drain(2000.0);
    endtask

    // Datapath reset in mid-echo, mid-packet, mid-record, and around the first cycle after it
    static task automatic run_reset_datapath();
      real offset;
      int id;
      int fourth;
      int x;
      int y;
      real start;
      logic [31:0] words [$];
      bit sent;
      if (!load_scenario(OCEAN))
        return;
      cmd_period = 39.97;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN);
      write_register(R_GATE_HI, 16'h0002);
      write_register(R_GATE_LO, 16'h0003);

      // Reset while echo 2 is captured, echo 1 is detected and a period is open
      note("datapath reset in mid-echo and mid-period, with a GATE packet behind it");
      start = after_cycles(1500.0);
      for (int k = 0; k < 3; k++)
        echo_at(OCEAN, k, start + 6000.0 * k * clk_period, 1000.0, 0, id);
      reset_command(1, start + 12600.0 * clk_period);
      words.push_back(header(OP_GATE, 8'd0, 16'd0));
      send_packet(words, 0.0, PACKET_TAKEN, sent);
      if (!sent)
        fail("a packet was cut by a reset");
      wait_updates(1, 2000.0, "GATE after the datapath reset");
      echo_at(OCEAN, 3, start + 18000.0 * clk_period, 1000.0, 0, fourth);
      wait_records(1, 0, 20000.0, "first echo after the datapath reset");

      // Reset both domains while a waveform record is on the link and echo 5 is captured
      note("datapath and ADC receiver reset together, in mid-record and mid-echo");
      write_register(R_GATE_LO, 16'h0004);
      gate_now("second GATE");
      single_echo(OCEAN, 4, 0, id);
      wait_echo(id, 3000.0);
      echo_at(OCEAN, 5, echo_last_ns[id] + 4600.0 * clk_period, 0.0, 0, x);
      while (record_bytes.size() < 400 && $realtime < echo_last_ns[id] + 12000.0 * clk_period)
        wait_cycles(50.0);
      if (record_bytes.size() < 400)
        fail("no waveform record to cut");
      reset_command(3, 0.0);
      write_register(R_GATE_LO, 16'h0005);
      gate_now("third GATE");
      single_echo(OCEAN, 6, 0, id);
      wait_echo(id, 4000.0);
      write_register(R_GATE_LO, 16'h0006);
      gate_now("fourth GATE");
      single_echo(OCEAN, 7, 0, y);
      wait_records(2, 0, 20000.0, "echo after the combined reset");

      // Sweep the end of an echo across the end of the reset. cmd_clk runs 0.075% fast in this run, so the
      // RESET word drifts against the ADC samples and the sweep reaches every clk cycle, not every fifth.
      for (int point = 0; point < 14; point++) begin
        offset = 4.0 + 1.25 * point;
        write_register(R_GATE_LO, 16'h0010 + point);
        gate_now("sweep GATE");
        single_echo(OCEAN, point % 8, 1, x);
        while (echo_start_ns[x] < 0.0)
          #(ADC_PERIOD);
        reset_command(1, echo_start_ns[x] + SAMPLES * ADC_PERIOD - offset * clk_period - 340.0);
        note($sformatf("sweep point %0d: echo %0d ends %.1f cycles after the RESET word", point, x,
                       cycles(echo_start_ns[x] + SAMPLES * ADC_PERIOD - command_done_ns)));
        wait_echo(x, 2000.0);
        write_register(R_GATE_LO, 16'h0020 + point);
        gate_now("sweep GATE");
        single_echo(OCEAN, 8 + point % 8, 0, y);
        wait_echo(y, 4000.0);
        wait_cycles(12000.0);
      end
      drain(2000.0);
      resets_in_records();
      resets_in_updates();
      drain(20000.0);
      report_reset_phases();
    endtask

    // cmd_clk edge at which a RESET packet must start so that the reset starts in the cycle hit least so far,
    // counted from a launch edge of the byte or update in its way
    static function automatic real pick_edge(real earliest_ns, real launch_ns, bit update, output int cycle);
      real edge_ns;
      real best;
      real start;
      real position;
      int fewest;
      int hits;
      int slot;
      bit unsure;
      count_reset_phases();
      best = -1.0;
      fewest = 1 << 30;
      cycle = -1;
      edge_ns = cmd_rise_ns + cmd_period * $ceil((earliest_ns - cmd_rise_ns) / cmd_period);
      for (int k = 0; k < 12; k++) begin
        start = reset_start(clk_rise_ns, edge_ns + 8.0 * cmd_period);
        unsure = start < 0.0;
        if (unsure)
          start = reset_start_guess(clk_rise_ns, edge_ns + 8.0 * cmd_period);
        position = (start - launch_ns) / clk_measured;
        if (update)
          slot = int'($floor(position)) + 1;
        else
          slot = int'($floor(position - 2.0 * $floor(position / 2.0)));
        if ((update && slot >= 1 && slot <= 12) || (!update && slot >= 0 && slot <= 1)) begin
          hits = (update ? update_hits[slot - 1] : byte_hits[slot]) + (unsure ? 1000 : 0);
          if (hits < fewest) begin
            fewest = hits;
            best = edge_ns;
            cycle = slot;
          end
        end
        edge_ns += cmd_period;
      end
      return best;
    endfunction

    // RESET at the given cmd_clk edge, with an echo that ends 110 cycles after the word and a GATE behind it,
    // so that the first record and update after the reset are checked whole. A PRF pulse between the reset and
    // that GATE's update lets the board apply an update whose three words came through, and every later tag
    // shows whether the chip counted the same pulse.
    static task automatic reset_at(real edge_ns, int index, string what);
      real word_ns;
      real limit;
      int id;
      word_ns = edge_ns + 8.0 * cmd_period;
      echo_at(OCEAN, index, word_ns + 110.0 * clk_period - SAMPLES * ADC_PERIOD - 20.0, 0.0, 0, id);
      reset_command(1, edge_ns - 0.5);
      if (command_done_ns < word_ns - 1.0 || command_done_ns > word_ns + 1.0)
        fail($sformatf("bench schedule: RESET word %s taken at %.3f us instead of %.3f us", what,
                       command_done_ns / 1000.0, word_ns / 1000.0));
      fork
        begin
          wait_until(word_ns + 44.0 * clk_period);
          prf_pulse();
        end
      join_none
      command(header(OP_GATE, 8'd0, 16'd0));
      limit = after_cycles(600.0);
      while (expected_updates_left() > 0 && $realtime < limit)
        wait_cycles(20.0);
      if (expected_updates_left() > 0)
        fail($sformatf("no gate update after the reset %s", what));
      else if (pulse_ns.size() == 0 || pulse_ns[pulse_ns.size() - 1] < word_ns
               || pulse_ns[pulse_ns.size() - 1] > last_update_ns)
        fail("bench schedule: no PRF pulse between the reset and the GATE update after it");
    endtask

    // Datapath resets in both cycles of a waveform record byte. Each record is closed by a new tag, and the
    // echo that ends just after the reset is closed in the same way and must come out whole.
    static task automatic resets_in_records();
      int id;
      int cycle;
      int records_before;
      real limit;
      real earliest_ns;
      real edge_ns;
      note("datapath resets swept over the cycles of a record byte");
      for (int point = 0; point < 8; point++) begin
        count_reset_phases();
        if (point >= 3 && byte_hits[0] > 0 && byte_hits[1] > 0)
          break;

        // Close the open period with a new gate, and set the gate that follows the reset
        write_register(R_GATE_LO, 16'h0100 + point);
        gate_now("GATE that closes the period");
        single_echo(OCEAN, point % 8, 0, id);
        write_register(R_GATE_LO, 16'h0180 + point);
        limit = after_cycles(12000.0);
        while (record_bytes.size() == 0 && $realtime < limit)
          wait_cycles(10.0);
        if (record_bytes.size() == 0) begin
          fail("no waveform record to reset in");
          return;
        end

        // Start the reset about 1,500 cycles into the record, late enough for the echo that ends after it
        earliest_ns = record_start_ns + 1500.0 * clk_period - 8.0 * cmd_period - latency_high_ns;
        if (earliest_ns < after_cycles(1400.0) - 8.0 * cmd_period)
          earliest_ns = after_cycles(1400.0) - 8.0 * cmd_period;
        edge_ns = pick_edge(earliest_ns, res_launch_ns, 0, cycle);
        note($sformatf("record point %0d: reset aimed at cycle %0d of a byte", point, cycle + 1));
        records_before = waveform_records;
        reset_at(edge_ns, 8 + point % 8, "in a record");

        // The next echo takes the gate sent after the reset and closes the period of the echo after it
        single_echo(OCEAN, (point + 3) % 8, 0, id);
        wait_records(records_before + 1, 0, 20000.0, "record of the echo after the reset");
      end
    endtask

    // Datapath resets in each cycle of a fit's gate update. The update starts at the first rg_clk rise after a
    // rising clk edge a fixed time after the period's last sample, and that time is narrowed as the reset
    // latency is, from the start of every update seen.
    static task automatic resets_in_updates();
      int last;
      int cycle;
      real last_sample_ns;
      real fit_low_ns;
      real fit_high_ns;
      real predicted;
      real other;
      real seen;
      real low;
      real high;
      real start;
      real frame_ns;
      real edge_ns;
      real limit;
      int shift;
      int fewest;
      int hits;
      if (!load_scenario(CLEAN))
        return;
      note("datapath resets swept over the cycles of a fit's gate update");
      load_table(TABLE_ERF, WINDOW_NONE);
      load_table(TABLE_DECAY, DECAY_LINEAR);
      set_control(CTRL_RUN | CTRL_FIT | CTRL_TRACK);
      gate_now("GATE that closes the period before the fits");

      // Start from the fit timing of the interface, widened by one rg_clk cycle on each side
      fit_low_ns = 2.0 * ADC_PERIOD + (SYNC_TO_FIT + real'(group_memory[group_at[group_key(CLEAN, 0, 4)] + 517])
                                       + FIT_TO_GATE - 12.0 - 4.0) * clk_measured;
      fit_high_ns = fit_low_ns + 9.0 * clk_measured;
      for (int point = 0; point < 40; point++) begin
        count_reset_phases();
        if (cycles_missed(1) == 0)
          break;

        // A fitted period under a gate of its own, with echoes 1,250 adc_clk cycles apart. The echo after the
        // last reset ties the schedule to the cmd_clk edges, so the update would meet them in the same cycles at
        // every point. The period is therefore shifted by the number of adc_clk cycles that lets a reset reach
        // the cycle hit least so far.
        frame_ns = echo_frame_ns[echoes_sent - 1] + 6000.0 * clk_period;
        if (frame_ns < after_cycles(1200.0))
          frame_ns = after_cycles(1200.0);
        frame_ns = adc_phase + ADC_PERIOD * $ceil((frame_ns - adc_phase) / ADC_PERIOD) - 5.0;
        shift = 0;
        fewest = 1 << 30;
        for (int m = 0; m < 10; m++) begin
          last_sample_ns = frame_ns + 5.0 + (m + 3750 + SAMPLES) * ADC_PERIOD;
          predicted = update_start(last_sample_ns, fit_low_ns, fit_high_ns, other);
          void'(pick_edge(predicted - 8.0 * cmd_period - latency_high_ns - cmd_period,
                          predicted + 0.5 * clk_measured, 1, cycle));
          hits = (cycle < 1) ? 1 << 20 : update_hits[cycle - 1] + ((other > predicted + 1.0) ? 1000 : 0);
          if (hits < fewest) begin
            fewest = hits;
            shift = m;
          end
        end
        for (int k = 0; k < 4; k++)
          echo_at(CLEAN, k, frame_ns + (shift + 1250 * k) * ADC_PERIOD, 1000.0, 0, last);
        write_register(R_GATE_LO, 16'h0300 + point);
        wait_echo(last, 30000.0);
        last_sample_ns = echo_last_ns[last];
        limit = after_cycles(8000.0);
        while (!(record_bytes.size() > 1 && record_bytes[1] == 8'h57 && record_start_ns > last_sample_ns)
               && $realtime < limit)
          wait_cycles(10.0);
        if ($realtime >= limit) begin
          fail("no waveform record of the fitted period");
          return;
        end

        // Aim at the first rg_clk rise that the timing known so far allows
        predicted = update_start(last_sample_ns, fit_low_ns, fit_high_ns, other);
        edge_ns = pick_edge(predicted - 8.0 * cmd_period - latency_high_ns - cmd_period, predicted + 0.5 * clk_measured,
                            1, cycle);
        if (edge_ns < 0.0) begin
          fail("bench schedule: no cmd_clk edge reaches the gate update");
          return;
        end
        note($sformatf("update point %0d: reset aimed at cycle %0d of the update expected at %.3f us%s", point, cycle,
                       predicted / 1000.0, (other > predicted + 1.0) ? ", or one rg_clk cycle later" : ""));
        reset_at(edge_ns, point % 16, "in a gate update");

        // Narrow the fit timing with the update's first rg_clk rise, or with the reset that came before it
        start = traced_start(traced_word_ns.size() - 1);
        low = fit_low_ns;
        high = fit_high_ns;
        if (traced_update_ns[traced_update_ns.size() - 1] > 0.0) begin
          seen = traced_update_ns[traced_update_ns.size() - 1] - 0.5 * clk_measured;
          low = seen - 4.0 * clk_measured - last_sample_ns;
          high = seen - last_sample_ns;
        end else if (start > 0.0)
          low = rg_rise_ns + 4.0 * clk_measured * $floor((start - rg_rise_ns) / (4.0 * clk_measured) - 1.0e-6)
                - last_sample_ns;
        if (low < fit_low_ns)
          low = fit_low_ns;
        if (high > fit_high_ns)
          high = fit_high_ns;
        if (high - low > 0.0005) begin
          fit_low_ns = low;
          fit_high_ns = high;
        end else
          note("the update started where no fixed time after the last sample explains it");
      end
    endtask

    // First rg_clk rise of a fit's update from the last sample, at the earliest and at the latest timing known
    static function automatic real update_start(real last_sample_ns, real low_ns, real high_ns, output real latest);
      real earliest;
      earliest = rise_after(clk_rise_ns, last_sample_ns + low_ns);
      earliest = rg_rise_ns + 4.0 * clk_measured * $ceil((earliest - rg_rise_ns) / (4.0 * clk_measured) - 1.0e-6);
      latest = rise_after(clk_rise_ns, last_sample_ns + high_ns - 0.0005);
      latest = rg_rise_ns + 4.0 * clk_measured * $ceil((latest - rg_rise_ns) / (4.0 * clk_measured) - 1.0e-6);
      return earliest;
    endfunction

    static function automatic int cycles_missed(bit update);
      int count = 0;
      if (update) begin
        foreach (update_hits[i])
          count += (update_hits[i] == 0);
      end else begin
        foreach (byte_hits[i])
          count += (byte_hits[i] == 0);
      end
      return count;
    endfunction

    // Which cycles of a record byte and of a gate update the datapath resets hit
    static function automatic void report_reset_phases();
      string text;
      count_reset_phases();
      note($sformatf("%0d datapath resets traced, start known for %0d, %.3f to %.3f cycles after the RESET word",
                     traced_word_ns.size(), starts_known, latency_low_ns / clk_measured,
                     latency_high_ns / clk_measured));
      note($sformatf("%0d records and %0d gate updates cut by a datapath reset", records_cut, updates_cut));
      note($sformatf("resets in the cycles of a record byte: first %0d, second %0d", byte_hits[0], byte_hits[1]));
      text = "";
      foreach (update_hits[i])
        text = {text, $sformatf("%s%0d", (i == 0) ? "" : " ", update_hits[i])};
      note($sformatf("resets in cycles 1 to 12 of a gate update: %s", text));
      if (cycles_missed(0) > 0 || cycles_missed(1) > 0)
        fail("a cycle of a record byte or a gate update was not hit by a datapath reset");
    endfunction

    // ADC receiver reset in mid-echo and mid-packet, and a sweep of frames over its end
    static task automatic run_reset_adc();
      real offset;
      int id;
      int x;
      real start;
      real word_ns;
      logic [31:0] words [$];
      bit sent;
      if (!load_scenario(OCEAN))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN);

      // Echo 2 is dropped, the period fills from echoes 0, 1, 3 and 4
      note("ADC receiver reset in mid-echo and mid-period, with a register write behind it");
      start = after_cycles(1500.0);
      for (int k = 0; k < 5; k++)
        echo_at(OCEAN, k, start + 6000.0 * k * clk_period, 2500.0, 0, id);
      reset_command(2, start + 12500.0 * clk_period);
      words.push_back(header(OP_WRITE, 8'(R_GATE_LO), 16'h0ABC));
      send_packet(words, 0.0, PACKET_TAKEN, sent);
      if (!sent)
        fail("a packet was cut by a reset");
      wait_records(1, 0, 40000.0, "period around the dropped echo");

      // Frames swept across the end of the reset, each echo under its own gate
      for (int point = 0; point < 12; point++) begin
        offset = 200.0 + 40.0 * point;
        write_register(R_GATE_HI, 16'h0101 + point);
        gate_now("sweep GATE");
        pulse_now();
        wait_cycles(200.0);
        reset_command(2, 0.0);
        word_ns = command_done_ns;
        echo_at(OCEAN, (5 + point) % 16, word_ns + offset, 0.0, (offset < 600.0), x);
        wait_echo(x, 2000.0);
        wait_cycles(5000.0);
      end

      // A last echo under a new gate closes the last sweep period
      gate_now("closing GATE");
      single_echo(OCEAN, 1, 0, id);
      wait_echo(id, 3000.0);
      drain(30000.0);
    endtask

    // Test mode with scan_en low: clk runs the ADC receiver and the command link, and RESET is masked
    static task automatic run_test_mode();
      int id;
      if (!load_scenario(CLEAN))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      load_table(TABLE_ERF, WINDOW_NONE);
      load_table(TABLE_DECAY, DECAY_LINEAR);
      set_control(CTRL_RUN | CTRL_FIT | CTRL_TRACK);
      gate_command(24'h002000, 36, "GATE command");

      // A RESET of both domains during the second echo must change nothing
      burst(CLEAN, 0, 4, 6000.0, id);
      while (echo_start_ns[id - 2] < 0.0)
        wait_cycles(20.0);
      wait_cycles(60.0);
      note("RESET of the datapath and the ADC receiver while the second echo is captured");
      command(header(OP_RESET, 8'd0, 16'd3));
      if (echo_last_ns[id - 2] >= 0.0)
        fail("bench schedule: the RESET came after the second echo");
      wait_records(1, 1, 40000.0, "period in test mode");
      if (fits_compared == 0)
        fail("the fit in test mode was not compared with the model");
      drain(4000.0);
      meet_gate_and_fit();
      drain(4000.0);
    endtask

    // A GATE taken in the cycle where a fit's update applies wins, and the fit's update is not sent. Test mode
    // runs every domain on clk, so each period's fit applies in the same cycle after its last sample and a sweep
    // of the GATE word over seven cycles must meet it once.
    static task automatic meet_gate_and_fit();
      real tick;
      real edge_ns;
      real base;
      real gate_delay_ns;
      real fit_delay_ns;
      real target;
      int id;
      int seen_before;
      int waveforms_before;
      int fits_before;
      bit met;
      logic [31:0] words [$];
      bit sent;

      // Measure the clk period as simulated, because the schedule below counts whole cycles
      @(posedge clk);
      edge_ns = $realtime;
      @(posedge clk);
      tick = $realtime - edge_ns;

      // A converged fit then leaves the gate as it is, so every outcome sends the same three words
      note("GATE and fit updates swept into one cycle");
      write_register(R_LOOP_K, 0);
      write_register(R_AGC_TARGET, int'(group_memory[group_at[group_key(CLEAN, 0, 4)] + 1][15:8]));
      gate_now("GATE ahead of the sweep");
      gate_delay_ns = last_update_ns - command_done_ns;

      // Start each period a multiple of four cycles after the last, so every fit meets rg_clk in one phase
      @(posedge clk);
      base = $realtime + 2000.0 * tick - 0.25 * tick;
      meeting_sweep = 1;
      met = 0;
      fit_delay_ns = 0.0;
      for (int point = 0; point < 8 && !met; point++) begin
        for (int k = 0; k < 4; k++)
          echo_at(CLEAN, k, base + (36000.0 * point + 6000.0 * k) * tick, 1000.0, 0, id);
        wait_echo(id, 40000.0);
        seen_before = updates_seen;
        waveforms_before = waveform_records;
        fits_before = fit_records;

        // Point 0 measures the fit's update, the others place a GATE word from 3 cycles before it to 3 after
        if (point > 0) begin
          target = echo_last_ns[id] + fit_delay_ns - gate_delay_ns + real'(point - 4) * tick;
          words.delete();
          words.push_back(header(OP_GATE, 8'd0, 16'd0));
          send_packet(words, target - 8.0 * tick + 0.5, PACKET_OPTIONAL, sent);
          note($sformatf("sweep point %0d: GATE word taken %.0f cycles from the expected fit update", point,
                         (command_done_ns - target) / tick + real'(point - 4)));
        end
        wait_records(waveforms_before + 1, fits_before + 1, 20000.0, "period of the sweep");
        wait_cycles(600.0);
        if (point == 0) begin
          fit_delay_ns = last_update_ns - echo_last_ns[id];
          if (updates_seen - seen_before != 1)
            fail($sformatf("%0d gate updates after the first fit of the sweep, expected 1",
                           updates_seen - seen_before));
        end else if (updates_seen - seen_before == 1) begin
          met = 1;
          note($sformatf("sweep point %0d: the GATE met the fit update and only its own update was sent", point));
        end else if (updates_seen - seen_before != 2)
          fail($sformatf("%0d gate updates at sweep point %0d, expected 1 or 2", updates_seen - seen_before, point));

        // Drop the update that the meeting left out
        while (seen_delay.size() == 0 && expect_optional.size() > 0 && expect_optional[0])
          pop_expected_update();
      end
      meeting_sweep = 0;
      if (!met)
        fail("no GATE met a fit update in one cycle");
    endtask

    static task automatic send_early_gate();
      logic [31:0] words [$];
      bit sent;
      words.push_back(header(OP_GATE, 8'd0, 16'd0));
      send_packet(words, 0.0, PACKET_AT_RELEASE, sent);
    endtask

    // rst_n at its minimum length, swept over a command word and an echo crossing into clk
    static task automatic run_reset_chip();
      real offset;
      real fall;
      real phase;
      real mark;
      string label;
      int a;
      int b;
      bit by_echo;
      logic [31:0] words [$];
      bit sent;
      if (!load_scenario(OCEAN))
        return;
      power_up();
      load_table(TABLE_TWIDDLE, WINDOW_HANN);
      set_control(CTRL_RUN);
      write_register(R_GAIN_INIT, 5);
      for (int point = 0; point < 20; point++) begin
        by_echo = (point >= 16);
        offset = by_echo ? -1.0 + 1.0 * (point - 16) : -2.0 + 0.5 * point;

        // Traffic: an echo being captured and a GATE or RESET word crossing into clk
        echo_at(OCEAN, 15, after_cycles(200.0), 0.0, 0, a);
        wait_cycles(600.0);
        words.delete();
        words.push_back((point % 2 == 0) ? header(OP_GATE, 8'd0, 16'd0) : header(OP_RESET, 8'd0, 16'd3));
        send_packet(words, 0.0, PACKET_OPTIONAL, sent);
        if (!sent)
          fail("a packet was cut by a reset");
        mark = by_echo ? echo_start_ns[a] + SAMPLES * ADC_PERIOD : command_done_ns;
        fall = mark + offset * clk_period;

        // Keep the release clear of a cmd_clk edge so that the third edge is well defined
        phase = fall + 200.0 - cmd_phase - CMD_PERIOD * $floor((fall + 200.0 - cmd_phase) / CMD_PERIOD);
        if (phase < 5.0)
          fall = fall + 5.0 - phase;
        if (phase > 35.0)
          fall = fall - (phase - 35.0);
        wait_until(fall);
        if (by_echo)
          label = "last sample of an echo";
        else if (point % 2 == 0)
          label = "GATE word";
        else
          label = "RESET word";
        note($sformatf("reset point %0d: rst_n falls %.2f cycles after the %s", point, cycles(fall - mark), label));

        // At odd points a GATE starts at the first cmd_clk edge after release. Its first two nibbles fall
        // in reset, so the chip sees six and must drop them as a partial word.
        if (point % 2 == 1)
          fork
            send_early_gate();
          join_none
        chip_reset(200.0);

        // First packet at the third cmd_clk edge, then a GATE that shows it
        write_register(R_GAIN_INIT, 20 + point);
        write_register(R_CTRL, CTRL_RUN);
        gate_now("GATE after rst_n");
        if (point % 4 != 0 && point != 19) begin
          pulse_now();
          wait_cycles(300.0);
          continue;
        end

        // One echo under the new gate, closed by a second gate
        single_echo(OCEAN, point % 15, 0, a);
        wait_echo(a, 3000.0);
        gate_now("second GATE after rst_n");
        single_echo(OCEAN, (point + 1) % 15, 0, b);
        wait_records(waveform_records + 1, 0, 20000.0, "echo after rst_n");
      end
      drain(2000.0);
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Processes

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Test mode replaces adc_clk and cmd_clk with clk, so the bench holds both pins low then
  initial begin
    #(adc_phase);
    forever #(ADC_PERIOD / 2.0) adc_clk = test_mode ? 1'b0 : ~adc_clk;
  end

  // The period is read every half cycle, so that a run can let cmd_clk drift against adc_clk
  initial begin
    #(cmd_phase);
    forever #(cmd_period / 2.0) cmd_clk = test_mode ? 1'b0 : ~cmd_clk;
  end

  // Drive each word inverted outside its valid window, so a wrong capture edge reads garbage
  always @(posedge adc_clk) begin
    Bench::adc_next_sample();
    #2.0;
    adc_data = ~adc_i;
    adc_frame = ~adc_frame_value;
    #7.0;
    adc_data = adc_i;
    adc_frame = adc_frame_value;
    #13.0;
    adc_data = ~adc_q;
    adc_frame = ~adc_frame_value;
    #7.0;
    adc_data = adc_q;
  end

  // In test mode I is launched at the rising edge of clk and Q at the falling edge
  always @(posedge clk)
    if (test_mode) begin
      Bench::adc_next_sample();
      #1.0;
      adc_data = adc_i;
      adc_frame = adc_frame_value;
    end

  always @(negedge clk)
    if (test_mode) begin
      #1.0;
      adc_data = adc_q;
    end

  // Launch echoes in order, each after its PRF pulse
  initial begin : echo_launcher
    int id;
    forever begin
      wait (launch_queue.size() > 0);
      id = launch_queue[0];
      if (echo_lead_cycles[id] > 0.0) begin
        wait_until(echo_frame_ns[id] - echo_lead_cycles[id] * clk_period);
        Bench::prf_pulse();
      end
      wait_until(echo_frame_ns[id]);
      adc_queue.push_back(id);
      void'(launch_queue.pop_front());
    end
  end

  initial begin : pulse_server
    real width;
    forever begin
      wait (pulse_requests > pulses_served);
      while (!rst_n || rg_strobe === 1'b1 || $realtime - last_update_ns < 30.0 * clk_period)
        #(clk_period);
      prf_sync = 1'b1;
      Bench::board_pulse();
      width = 110.0 + real'($urandom_range(0, 190));
      #(width);
      prf_sync = 1'b0;
      pulses_served++;
    end
  end

  // The command link runs on cmd_clk, or on clk in test mode
  event link_edge;

  always @(posedge cmd_clk)
    -> link_edge;

  always @(posedge clk)
    if (test_mode)
      -> link_edge;

  always @(link_edge or negedge rst_n)
    if (!rst_n)
      cmd_edges = 0;
    else
      cmd_edges = cmd_edges + 1;

  // Command link: the first nibble is taken no earlier than the third cmd_clk edge after reset
  initial begin : command_server
    logic [31:0] words [$];
    real not_before_ns;
    int kind;
    bit optional_update;
    bit sent;
    int length;
    forever begin
      wait (packet_lengths.size() > 0);
      length = packet_lengths.pop_front();
      not_before_ns = packet_not_before.pop_front();
      kind = packet_kind.pop_front();
      optional_update = (kind == PACKET_OPTIONAL);
      words.delete();
      for (int i = 0; i < length; i++)
        words.push_back(packet_words.pop_front());
      sent = 0;

      // Wait for an edge after which the first nibble may be driven
      if (kind == PACKET_AT_RELEASE) begin
        wait (!rst_n);
        wait (rst_n);
        #1.0;
      end else begin
        forever begin
          @(link_edge);
          #1.0;
          if (rst_n && cmd_edges >= 2 && $realtime >= not_before_ns)
            break;
        end
        #(link_delay() - 1.0);
      end

      // Drive the nibbles, most significant first
      for (int w = 0; w < length && (w == 0 || rst_n); w++)
        for (int n = 7; n >= 0 && rst_n; n--) begin
          if (w != 0 || n != 7) begin
            @(link_edge);
            if (w == 1 && n == 7 && rst_n && words[0][31:24] != OP_TABLE && kind != PACKET_AT_RELEASE)
              Bench::command_effect(words, optional_update);
            #(link_delay());
          end
          if (rst_n) begin
            cmd_valid = 1'b1;
            cmd_data = words[w][4 * n +: 4];
          end
        end
      if (rst_n) begin
        @(link_edge);
        command_done_ns = $realtime;
        if (rst_n) begin
          sent = 1;
          if ((length == 1 || words[0][31:24] == OP_TABLE) && kind != PACKET_AT_RELEASE)
            Bench::command_effect(words, optional_update);
        end
        #(link_delay());
      end
      cmd_valid = 1'b0;
      cmd_data = 4'($urandom);

      // Keep cmd_valid low for two sampled cycles between packets
      @(link_edge);
      @(link_edge);
      packet_sent[packets_done] = sent;
      packets_done++;
    end
  end

  always @(status) begin
    if (rst_n && $realtime > 0.0) begin
      if (status === 1'b1) begin
        if (reserved_table < 0)
          fail("status rose with no reservation asked");
        table_granted = reserved_table;
        status_rise_ns = $realtime;
      end else if (status === 1'b0) begin
        if (reserved_table >= 0 && table_granted == reserved_table)
          fail("status fell before the reservation was released");
        table_granted = -1;
      end
    end
  end

  always @(res_data or res_valid) begin
    res_change_ns = $realtime;
    if ($realtime == res_rise_ns && $realtime > monitor_from_ns)
      fail("res_data or res_valid changed at the rising edge of res_clk");
  end

  always @(posedge res_clk) begin
    if (rst_n && $realtime > monitor_from_ns) begin
      if (res_rise_ns > monitor_from_ns && ($realtime - res_rise_ns > 2.0 * clk_period + 0.01
                                            || $realtime - res_rise_ns < 2.0 * clk_period - 0.01))
        fail($sformatf("res_clk period %.3f ns", $realtime - res_rise_ns));
      if (res_change_ns == $realtime)
        fail("res_data or res_valid changed at the rising edge of res_clk");
      if ($isunknown({res_valid, res_data, rg_clk, rg_strobe, rg_data, status}))
        fail("an output is X or Z");

      // A datapath reset loads zeros from its first launch edge to its release
      if (res_launch_ns >= res_zero_from_ns && res_launch_ns < res_zero_until_ns && {res_valid, res_data} !== 9'd0)
        fail($sformatf("res_valid %b res_data %02h launched at %.3f ns, inside a datapath reset", res_valid, res_data,
                       res_launch_ns));

      // The first byte of a record that a datapath reset clears places the start of the reset
      if (reset_cut_ns > 0.0 && res_cut_low_ns < 0.0 && res_valid !== 1'b1 && record_bytes.size() > 0
          && res_launch_ns > datapath_reset_ns) begin
        res_cut_low_ns = res_valid_launch_ns;
        res_cut_high_ns = res_launch_ns;
        res_zero_from_ns = res_launch_ns;
        res_zero_until_ns = res_launch_ns + 16.0 * clk_measured - 0.01;
      end
      if (res_valid === 1'b1) begin
        res_valid_launch_ns = res_launch_ns;
        Bench::result_byte(res_data);
      end else if (record_bytes.size() > 0 && reset_cut_ns < 0.0)
        valid_gaps++;
    end
    res_rise_ns = $realtime;
  end

  always @(rg_data or rg_strobe) begin
    rg_change_ns = $realtime;
    if ($realtime == rg_rise_ns && $realtime > monitor_from_ns)
      fail("rg_data or rg_strobe changed at the rising edge of rg_clk");
  end

  always @(posedge rg_clk) begin
    if (rst_n && $realtime > monitor_from_ns) begin
      if (rg_rise_ns > monitor_from_ns && ($realtime - rg_rise_ns > 4.0 * clk_period + 0.01
                                           || $realtime - rg_rise_ns < 4.0 * clk_period - 0.01))
        fail($sformatf("rg_clk period %.3f ns", $realtime - rg_rise_ns));
      if (rg_change_ns == $realtime)
        fail("rg_data or rg_strobe changed at the rising edge of rg_clk");
      if ($isunknown({res_clk, res_valid, res_data, rg_strobe, rg_data, status}))
        fail("an output is X or Z");
      // A datapath reset loads zeros from its first launch edge to its release
      if (rg_launch_ns >= rg_zero_from_ns && rg_launch_ns < rg_zero_until_ns && {rg_strobe, rg_data} !== 13'd0)
        fail($sformatf("rg_strobe %b rg_data %03h launched at %.3f ns, inside a datapath reset", rg_strobe, rg_data,
                       rg_launch_ns));

      // The first word that a datapath reset clears, in an update or between updates, places its start
      if (reset_cut_ns > 0.0 && rg_cut_low_ns < 0.0 && rg_launch_ns > datapath_reset_ns
          && ((rg_strobe !== 1'b1 && gate_words.size() > 0)
              || (rg_strobe !== 1'b1 && rg_data === 12'd0 && rg_idle_word != 0 && gate_words.size() == 0))) begin
        rg_cut_low_ns = rg_launch_ns - 4.0 * clk_measured;
        rg_cut_high_ns = rg_launch_ns;
        rg_zero_from_ns = rg_launch_ns;
        rg_zero_until_ns = rg_launch_ns + 14.0 * clk_measured - 0.01;
      end

      // Updates are separated by at least one rg_clk cycle with rg_strobe low
      if (rg_strobe === 1'b1 && rg_gap_due)
        fail("gate update started in the rg_clk cycle after the last word of the update before it");
      rg_gap_due = 0;

      if (rg_strobe === 1'b1) begin
        gate_words.push_back(rg_data);
        if (gate_words.size() == 1)
          update_launch_ns = rg_launch_ns;
        if (gate_words.size() == 3) begin
          Bench::gate_update_seen();
          rg_gap_due = 1;
        end
      end else begin
        if (gate_words.size() != 0 && reset_cut_ns > 0.0) begin
          note($sformatf("gate update cut by the datapath reset after %0d words", gate_words.size()));
          updates_cut++;
          gate_words.delete();
        end else if (gate_words.size() != 0) begin
          fail($sformatf("gate update of %0d words", gate_words.size()));
          gate_words.delete();
        end

        // Between updates rg_data holds the last word, or 0 after a reset
        if (rg_data === 12'd0 && reset_cut_ns > 0.0)
          rg_idle_word = 0;
        if (rg_data !== 12'(rg_idle_word))
          fail($sformatf("rg_data changed to %03h between updates, expected %03h", rg_data, rg_idle_word));
      end
    end
    rg_rise_ns = $realtime;
  end

  // Launch windows of the forwarded outputs
  // The multicycle paths on res_* and rg_* in the functional constraints time each output from the falling
  // clk edge that follows a rise of its forwarded clock. At that edge, before its flip-flops switch, the last
  // change of the output must lie at or before the previous such edge (setup) and before the capture edge
  // between them (hold). This holds through a datapath reset too.
  always @(negedge clk) begin
    if (res_clk === 1'b1) begin
      if (rst_n) begin
        res_setup_window: assert (res_change_ns <= res_launch_ns + 0.001 || res_change_ns >= res_rise_ns)
          else $error("res_data or res_valid changed at %.3f ns, inside the setup window from %.3f ns to the res_clk rise at %.3f ns",
                      res_change_ns, res_launch_ns, res_rise_ns);
        res_hold_window: assert (res_change_ns < res_rise_ns)
          else $error("res_data or res_valid changed at %.3f ns, between the res_clk rise at %.3f ns and its launch edge",
                      res_change_ns, res_rise_ns);
      end
      res_launch_ns = $realtime;
    end
    if (rg_clk === 1'b1 && $realtime - rg_rise_ns < clk_period) begin
      if (rst_n) begin
        rg_setup_window: assert (rg_change_ns <= rg_launch_ns + 0.001 || rg_change_ns >= rg_rise_ns)
          else $error("rg_data or rg_strobe changed at %.3f ns, inside the setup window from %.3f ns to the rg_clk rise at %.3f ns",
                      rg_change_ns, rg_launch_ns, rg_rise_ns);
        rg_hold_window: assert (rg_change_ns < rg_rise_ns)
          else $error("rg_data or rg_strobe changed at %.3f ns, between the rg_clk rise at %.3f ns and its launch edge",
                      rg_change_ns, rg_rise_ns);
      end
      rg_launch_ns = $realtime;
    end
  end

  // Chip reset at the forwarded ports
  // rst_n clears the outputs and stops both forwarded clocks without a clock edge, so its fall stands in for
  // a launch edge, and nothing may change again before the first launch edge after the clk domain has left
  // reset.
  int rises_since_release = 0;

  // At power-up rst_n starts low with no edge, and a model of a register with an asynchronous reset takes
  // its reset only at its first clock edge, from whatever state the simulator gave it. Nothing is judged
  // until the second rising clk edge, and the release of that first reset stands in for a launch edge.
  bit powered_up = 0;
  int power_up_edges = 0;

  always @(posedge clk)
    if (!powered_up && power_up_edges < 2)
      power_up_edges++;

  always @(posedge rst_n)
    if (!powered_up) begin
      powered_up = 1;
      res_launch_ns = $realtime;
      rg_launch_ns = $realtime;
      if ({res_clk, res_valid, res_data, rg_clk, rg_strobe, rg_data} !== 24'd0)
        fail($sformatf("res_clk %b res_valid %b res_data %02h rg_clk %b rg_strobe %b rg_data %03h when rst_n rose at power-up",
                       res_clk, res_valid, res_data, rg_clk, rg_strobe, rg_data));
    end

  always @(negedge rst_n) begin
    res_launch_ns = $realtime;
    rg_launch_ns = $realtime;
    #0.001;
    if ({res_clk, res_valid, res_data, rg_clk, rg_strobe, rg_data} !== 24'd0)
      fail($sformatf("res_clk %b res_valid %b res_data %02h rg_clk %b rg_strobe %b rg_data %03h when rst_n fell",
                     res_clk, res_valid, res_data, rg_clk, rg_strobe, rg_data));
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rises_since_release = 0;
    else if (rises_since_release < 3)
      rises_since_release++;

  // The clk domain leaves reset through two synchronizer stages, so the forwarded clocks stay low through the
  // second rising clk edge after rst_n rises. Test mode releases every domain with rst_n itself.
  always @(posedge res_clk or posedge rg_clk)
    if ((powered_up || power_up_edges >= 2) && (!rst_n || (rises_since_release < 3 && !test_mode)))
      fail($sformatf("res_clk or rg_clk rose %0d rising clk edges after rst_n rose", rises_since_release));

  // Drop what a datapath reset cut
  always @(posedge clk)
    if (reset_cut_ns > 0.0 && $realtime >= reset_cut_ns)
      Bench::model_reset_cut();

  always @(posedge cmd_clk) begin
    if (cmd_rise_ns >= 0.0)
      cmd_measured = $realtime - cmd_rise_ns;
    cmd_rise_ns = $realtime;
  end

  always @(posedge adc_clk)
    adc_rise_ns = $realtime;

  always @(fit_records)
    fit_record_ns = record_start_ns;

  // Time fits with the period that the simulator gives clk, which rounds its half period to the time step
  always @(posedge clk) begin
    if (clk_rise_ns >= 0.0)
      clk_measured = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
  end

  initial begin
    real limit_us;
    real begin_us;
    string tests [$];
    int first;
    foreach (shadow[r])
      shadow[r] = reset_value[r];
    for (int i = 0; i < 512; i++) begin
      erf_known[i] = 0;
      decay_known[i] = 0;
      if (i < 256)
        twiddle_known[i] = 0;
    end
    for (int i = 0; i < SCENARIOS; i++)
      scenario_loaded[i] = 0;
    for (int g = 0; g < 4; g++) begin
      gate_delay_of[g] = 0;
      gate_gain_of[g] = reset_value[R_GAIN_INIT];
    end
    open_period = null;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    test_mode = (test_name == "test_mode");
    void'($value$plusargs("period_ns=%f", clk_period));
    note($sformatf("test %s, clk period %.3f ns, vectors in %s", test_name, clk_period, cases_dir));
    if (!Bench::load_tables())
      finish_run();

    // A run may list several tests, separated by commas, which follow each other from power-up
    tests.delete();
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end

    // Watchdog
    limit_us = 0.0;
    foreach (tests[t])
      case (tests[t])
        "tone": limit_us += 9000.0;
        "fits", "gate_meets_fit": limit_us += 5500.0;
        "commands": limit_us += 3000.0;
        "workload", "table_reload": limit_us += 2500.0;
        "reset_datapath": limit_us += 16000.0;
        "test_mode": limit_us += 4000.0;
        default: limit_us += 2000.0;
      endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    foreach (tests[t]) begin
      begin_us = $realtime / 1000.0;
      if (tests.size() > 1)
        note($sformatf("test %s starts", tests[t]));
      case (tests[t])
        "workload": Bench::run_workload(0);
        "table_reload": Bench::run_workload(1);
        "fits": Bench::run_fits();
        "tone": Bench::run_tone();
        "noise": Bench::run_noise();
        "gate_timing": Bench::run_gate_timing();
        "buffers_full": Bench::run_buffers_full();
        "gates_back_to_back": Bench::run_gates_back_to_back();
        "gate_meets_fit": Bench::run_gate_meets_fit();
        "commands": Bench::run_commands();
        "reset_datapath": Bench::run_reset_datapath();
        "reset_adc": Bench::run_reset_adc();
        "reset_chip": Bench::run_reset_chip();
        "test_mode": Bench::run_test_mode();
        default: fail($sformatf("unknown test %s", tests[t]));
      endcase
      note($sformatf("test %s took %.1f us of simulated time", tests[t], $realtime / 1000.0 - begin_us));
    end
    note($sformatf("%0d echoes sent, %0d waveform and %0d fit records and %0d gate updates checked", echoes_sent,
                   waveform_records, fit_records, updates_matched));
    note($sformatf("%0d fit records and %0d gate updates timed from the last sample, clk period %.3f ns",
                   records_timed, updates_timed, clk_measured));
    finish_run();
  end

endmodule
