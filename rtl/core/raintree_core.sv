// raintree core

module raintree_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        adc_clk,
    input  logic        adc_frame,
    input  logic [11:0] adc_data,

    input  logic        cmd_clk,
    input  logic        cmd_valid,
    input  logic [3:0]  cmd_data,

    input  logic        prf_sync,

    output logic        res_clk,
    output logic        res_valid,
    output logic [7:0]  res_data,

    output logic        rg_clk,
    output logic        rg_strobe,
    output logic [11:0] rg_data,

    output logic        status
);

    // clocks and resets
    logic adc_clk_tree;
    logic cmd_clk_tree;
    logic clk_rst_n;
    logic datapath_rst_n;
    logic adc_rst_n;
    logic adc_rx_clear;
    logic cmd_rst_n;
    logic res_tick;
    logic rg_tick;
    logic res_launch;
    logic rg_launch;
    logic port_clear;
    logic datapath_reset_request;
    logic adc_reset_request;

    clock_reset u_clock_reset (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .adc_clk_pin            (adc_clk),
        .cmd_clk_pin            (cmd_clk),
        .datapath_reset_request (datapath_reset_request),
        .adc_reset_request      (adc_reset_request),
        .adc_clk                (adc_clk_tree),
        .cmd_clk                (cmd_clk_tree),
        .clk_rst_n              (clk_rst_n),
        .datapath_rst_n         (datapath_rst_n),
        .adc_rst_n              (adc_rst_n),
        .adc_rx_clear           (adc_rx_clear),
        .cmd_rst_n              (cmd_rst_n),
        .res_clk_div            (res_clk),
        .rg_clk_div             (rg_clk),
        .res_tick               (res_tick),
        .rg_tick                (rg_tick),
        .res_launch             (res_launch),
        .rg_launch              (rg_launch),
        .port_clear             (port_clear)
    );

    // command link and registers
    logic        run;
    logic        fit;
    logic        track_enable;
    logic [7:0]  navg;
    logic [11:0] gate_hi;
    logic [11:0] gate_lo;
    logic [5:0]  gain_init;
    logic [15:0] tau_ref;
    logic [15:0] loop_k;
    logic [5:0]  agc_target;
    logic [15:0] sigma_init;
    logic [15:0] noise_start;
    logic [15:0] pivot_floor;
    logic [15:0] conv_tau;
    logic [15:0] conv_sigma;
    logic [3:0]  acq_fails;
    logic [15:0] acq_step;
    logic [15:0] tau_min;
    logic [15:0] tau_max;
    logic [15:0] sigma_min;
    logic [15:0] sigma_max;
    logic        fft_idle;
    logic        retrack_idle;
    logic        fit_busy;
    logic        flags_clear;
    logic        fft_hold;
    logic        retrack_hold;
    logic        retrack_hold_next;
    logic        tw_we;
    logic        tbl_we;
    logic        tbl_sel;
    logic [8:0]  table_addr;
    logic [31:0] table_wdata;
    logic        gate_load;
    logic        table_refused;
    logic        bad_opcode;

    cmd_rx u_cmd_rx (
        .cmd_clk                (cmd_clk_tree),
        .cmd_rst_n              (cmd_rst_n),
        .cmd_valid              (cmd_valid),
        .cmd_data               (cmd_data),
        .clk                    (clk),
        .rst_n                  (clk_rst_n),
        .fft_idle               (fft_idle),
        .retrack_idle           (retrack_idle),
        .fit_busy               (fit_busy),
        .flags_clear            (flags_clear),
        .run                    (run),
        .fit                    (fit),
        .track                  (track_enable),
        .navg                   (navg),
        .gate_hi                (gate_hi),
        .gate_lo                (gate_lo),
        .gain_init              (gain_init),
        .tau_ref                (tau_ref),
        .loop_k                 (loop_k),
        .agc_target             (agc_target),
        .sigma_init             (sigma_init),
        .noise_start            (noise_start),
        .pivot_floor            (pivot_floor),
        .conv_tau               (conv_tau),
        .conv_sigma             (conv_sigma),
        .acq_fails              (acq_fails),
        .acq_step               (acq_step),
        .tau_min                (tau_min),
        .tau_max                (tau_max),
        .sigma_min              (sigma_min),
        .sigma_max              (sigma_max),
        .fft_hold               (fft_hold),
        .retrack_hold           (retrack_hold),
        .retrack_hold_next      (retrack_hold_next),
        .status                 (status),
        .tw_we                  (tw_we),
        .tbl_we                 (tbl_we),
        .tbl_sel                (tbl_sel),
        .table_addr             (table_addr),
        .table_wdata            (table_wdata),
        .datapath_reset_request (datapath_reset_request),
        .adc_reset_request      (adc_reset_request),
        .gate_load              (gate_load),
        .table_refused          (table_refused),
        .bad_opcode             (bad_opcode)
    );

    // ADC receiver and input buffer
    logic [1:0]  gate_gray;
    logic [2:0]  read_gray;
    logic [2:0]  write_gray;
    logic        ibuf_wen;
    logic [8:0]  ibuf_waddr;
    logic [31:0] ibuf_wdata;
    logic        ibuf_ren;
    logic [8:0]  ibuf_addr;
    logic [31:0] ibuf_rdata;

    adc_rx u_adc_rx (
        .adc_clk    (adc_clk_tree),
        .rst_n      (adc_rst_n),
        .rx_clear   (adc_rx_clear),
        .adc_frame  (adc_frame),
        .adc_data   (adc_data),
        .run        (run),
        .gate_gray  (gate_gray),
        .read_gray  (read_gray),
        .write_gray (write_gray),
        .ibuf_wen   (ibuf_wen),
        .ibuf_waddr (ibuf_waddr),
        .ibuf_wdata (ibuf_wdata)
    );

    sram_2p_512x32 ibuf (
        .wclk  (adc_clk_tree),
        .wen   (ibuf_wen),
        .waddr (ibuf_waddr),
        .wdata (ibuf_wdata),
        .rclk  (clk),
        .ren   (ibuf_ren),
        .raddr (ibuf_addr),
        .rdata (ibuf_rdata)
    );

    logic echo_ready;
    logic echo_half;
    logic echo_taken;

    echo_queue u_echo_queue (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .datapath_rst_n (datapath_rst_n),
        .write_gray     (write_gray),
        .read_gray      (read_gray),
        .echo_taken     (echo_taken),
        .echo_ready     (echo_ready),
        .echo_half      (echo_half)
    );

    // echo processor
    logic        period_done;
    logic        period_buf;
    logic [7:0]  period_echoes;
    logic [2:0]  period_flags;
    logic [5:0]  period_emax;
    logic [1:0]  period_tag;
    logic        period_fit;
    logic        buf_release;
    logic        buf_release_id;
    logic        wave_req;
    logic [8:0]  wave_addr;
    logic        wave_valid;
    logic [31:0] wave_data;
    logic        fit_buf;
    logic        tx_req;
    logic [8:0]  tx_addr;
    logic        record_buf;
    logic        tx_grant;
    logic        tx_valid;
    logic [31:0] tx_data;

    echo_proc u_echo (
        .clk            (clk),
        .rst_n          (datapath_rst_n),
        .scan_en        (scan_en),
        .ibuf_ren       (ibuf_ren),
        .ibuf_addr      (ibuf_addr),
        .ibuf_rdata     (ibuf_rdata),
        .echo_ready     (echo_ready),
        .echo_half      (echo_half),
        .echo_taken     (echo_taken),
        .fft_hold       (fft_hold),
        .fft_idle       (fft_idle),
        .tw_we          (tw_we),
        .tw_addr        (table_addr[7:0]),
        .tw_wdata       (table_wdata),
        .cfg_navg       (navg),
        .cfg_fit        (fit),
        .fit_hold       (retrack_hold),
        .period_done    (period_done),
        .period_buf     (period_buf),
        .period_echoes  (period_echoes),
        .period_flags   (period_flags),
        .period_emax    (period_emax),
        .period_tag     (period_tag),
        .period_fit     (period_fit),
        .buf_release    (buf_release),
        .buf_release_id (buf_release_id),
        .rt_req         (wave_req),
        .rt_addr        (wave_addr),
        .rt_buf         (fit_buf),
        .rt_valid       (wave_valid),
        .rt_data        (wave_data),
        .tx_req         (tx_req),
        .tx_addr        (tx_addr),
        .tx_buf         (record_buf),
        .tx_grant       (tx_grant),
        .tx_valid       (tx_valid),
        .tx_data        (tx_data)
    );

    // retracker partition
    logic        fit_start;
    logic [5:0]  fit_emax;
    logic        fit_done;
    logic [1:0]  fit_status;
    logic [3:0]  fit_steps;
    logic [15:0] fit_tau;
    logic [15:0] fit_sigma;
    logic [15:0] fit_amp;
    logic [15:0] fit_noise;
    logic [3:0]  retrack_scan_out;

    // The chains enter the partition first, from the scan-in pins, and
    // the scan stage joins its outputs to the top's own chains.
    retrack u_retrack (
        .clk             (clk),
        .rst_n           (datapath_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (adc_data[3:0]),
        .scan_out        (retrack_scan_out),
        .fit_start       (fit_start),
        .fit_emax        (fit_emax),
        .hold            (retrack_hold),
        .idle            (retrack_idle),
        .wave_req        (wave_req),
        .wave_addr       (wave_addr),
        .wave_valid      (wave_valid),
        .wave_data       (wave_data),
        .cfg_sigma_init  (sigma_init),
        .cfg_noise_start (noise_start),
        .cfg_pivot_floor (pivot_floor),
        .cfg_conv_tau    (conv_tau),
        .cfg_conv_sigma  (conv_sigma),
        .cfg_tau_min     (tau_min),
        .cfg_tau_max     (tau_max),
        .cfg_sigma_min   (sigma_min),
        .cfg_sigma_max   (sigma_max),
        .tbl_we          (tbl_we),
        .tbl_sel         (tbl_sel),
        .tbl_addr        (table_addr),
        .tbl_wdata       (table_wdata),
        .fit_done        (fit_done),
        .fit_status      (fit_status),
        .fit_steps       (fit_steps),
        .fit_tau         (fit_tau),
        .fit_sigma       (fit_sigma),
        .fit_amp         (fit_amp),
        .fit_noise       (fit_noise)
    );

    // periods, fits and buffer release
    logic [7:0]  prf_count;
    logic        wave_ready;
    logic        wave_select;
    logic [15:0] wave_period;
    logic [7:0]  wave_echoes;
    logic [7:0]  wave_prf;
    logic [2:0]  wave_flags;
    logic [5:0]  wave_emax;
    logic [1:0]  wave_tag;
    logic        wave_sent;
    logic        fit_clipped;
    logic [15:0] fit_period;
    logic        report_valid;
    logic        fit_ready;
    logic        fit_sent;

    period_queue u_period_queue (
        .clk               (clk),
        .rst_n             (datapath_rst_n),
        .period_done       (period_done),
        .period_buf        (period_buf),
        .period_echoes     (period_echoes),
        .period_flags      (period_flags),
        .period_emax       (period_emax),
        .period_tag        (period_tag),
        .period_fit        (period_fit),
        .prf_count         (prf_count),
        .record_buf        (record_buf),
        .wave_ready        (wave_ready),
        .wave_select       (wave_select),
        .wave_period       (wave_period),
        .wave_echoes       (wave_echoes),
        .wave_prf          (wave_prf),
        .wave_flags        (wave_flags),
        .wave_emax         (wave_emax),
        .wave_tag          (wave_tag),
        .wave_sent         (wave_sent),
        .retrack_hold      (retrack_hold),
        .retrack_hold_next (retrack_hold_next),
        .fit_start         (fit_start),
        .fit_buf           (fit_buf),
        .fit_emax          (fit_emax),
        .fit_clipped       (fit_clipped),
        .fit_period        (fit_period),
        .fit_busy          (fit_busy),
        .report_valid      (report_valid),
        .fit_ready         (fit_ready),
        .fit_sent          (fit_sent),
        .buf_release       (buf_release),
        .buf_release_id    (buf_release_id)
    );

    // range and gain loop
    logic        gate_send;
    logic [23:0] gate_delay;
    logic [5:0]  gate_gain;
    logic [23:0] report_delay;
    logic [5:0]  report_gain;
    logic [3:0]  report_fails;

    track u_track (
        .clk          (clk),
        .rst_n        (datapath_rst_n),
        .gate_load    (gate_load),
        .gate_hi      (gate_hi),
        .gate_lo      (gate_lo),
        .gain_init    (gain_init),
        .tau_ref      (tau_ref),
        .loop_k       (loop_k),
        .agc_target   (agc_target),
        .acq_fails    (acq_fails),
        .acq_step     (acq_step),
        .track_enable (track_enable),
        .fit_done     (fit_done),
        .fit_status   (fit_status),
        .fit_tau      (fit_tau),
        .fit_emax     (fit_emax),
        .fit_clipped  (fit_clipped),
        .send         (gate_send),
        .delay        (gate_delay),
        .gain         (gate_gain),
        .report_valid (report_valid),
        .report_delay (report_delay),
        .report_gain  (report_gain),
        .report_fails (report_fails)
    );

    // range-gate port and PRF bookkeeping
    logic update_sent;

    rg_tx u_rg_tx (
        .clk         (clk),
        .rst_n       (datapath_rst_n),
        .chip_rst_n  (clk_rst_n),
        .tick        (rg_tick),
        .launch      (rg_launch),
        .clear       (port_clear),
        .send        (gate_send),
        .delay       (gate_delay),
        .gain        (gate_gain),
        .update_sent (update_sent),
        .rg_strobe   (rg_strobe),
        .rg_data     (rg_data)
    );

    prf_counter u_prf_counter (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .datapath_rst_n (datapath_rst_n),
        .prf_sync       (prf_sync),
        .update_sent    (update_sent),
        .period_done    (period_done),
        .prf_count      (prf_count),
        .gate_gray      (gate_gray)
    );

    // result link
    res_tx u_res_tx (
        .clk           (clk),
        .rst_n         (datapath_rst_n),
        .chip_rst_n    (clk_rst_n),
        .tick          (res_tick),
        .launch        (res_launch),
        .clear         (port_clear),
        .wave_ready    (wave_ready),
        .wave_select   (wave_select),
        .wave_period   (wave_period),
        .wave_echoes   (wave_echoes),
        .wave_prf      (wave_prf),
        .wave_flags    (wave_flags),
        .wave_emax     (wave_emax),
        .wave_tag      (wave_tag),
        .record_buf    (record_buf),
        .wave_sent     (wave_sent),
        .table_refused (table_refused),
        .bad_opcode    (bad_opcode),
        .flags_clear   (flags_clear),
        .fit_ready     (fit_ready),
        .fit_period    (fit_period),
        .fit_emax      (fit_emax),
        .fit_status    (fit_status),
        .fit_steps     (fit_steps),
        .fit_tau       (fit_tau),
        .fit_sigma     (fit_sigma),
        .fit_amp       (fit_amp),
        .fit_noise     (fit_noise),
        .report_delay  (report_delay),
        .report_gain   (report_gain),
        .report_fails  (report_fails),
        .fit_sent      (fit_sent),
        .tx_req        (tx_req),
        .tx_addr       (tx_addr),
        .tx_grant      (tx_grant),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .res_valid     (res_valid),
        .res_data      (res_data)
    );

endmodule
