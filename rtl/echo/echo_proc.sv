// Echo processor

module echo_proc (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        ibuf_ren,
    output logic [8:0]  ibuf_addr,
    input  logic [31:0] ibuf_rdata,

    input  logic        echo_ready,
    input  logic        echo_half,
    output logic        echo_taken,

    input  logic        fft_hold,
    output logic        fft_idle,

    input  logic        tw_we,
    input  logic [7:0]  tw_addr,
    input  logic [31:0] tw_wdata,

    input  logic [7:0]  cfg_navg,
    input  logic        cfg_fit,
    input  logic        fit_hold,

    output logic        period_done,
    output logic        period_buf,
    output logic [7:0]  period_echoes,
    output logic [2:0]  period_flags,
    output logic [5:0]  period_emax,
    output logic [1:0]  period_tag,
    output logic        period_fit,

    input  logic        buf_release,
    input  logic        buf_release_id,

    input  logic        rt_req,
    input  logic [8:0]  rt_addr,
    input  logic        rt_buf,
    output logic        rt_valid,
    output logic [31:0] rt_data,

    input  logic        tx_req,
    input  logic [8:0]  tx_addr,
    input  logic        tx_buf,
    output logic        tx_grant,
    output logic        tx_valid,
    output logic [31:0] tx_data
);

    // transform
    logic        fft_tw_en;
    logic [7:0]  fft_tw_addr;
    logic [31:0] tw_rdata;
    logic        fft_bank_en;
    logic        fft_bank_we;
    logic [7:0]  fft_bank0_addr;
    logic [7:0]  fft_bank1_addr;
    logic        fft_capture;
    logic        fft_second;
    logic        fft_pair;
    logic        first_stage;
    logic        negate;
    logic        fft_a_bank;
    logic        swap;
    logic [1:0]  stage_shift;
    logic        above_half;
    logic        above_quarter;
    logic        banks_full;
    logic        banks_read;
    logic [4:0]  block_exponent;
    logic [1:0]  echo_tag;
    logic        echo_clipped;

    fft u_fft (
        .clk            (clk),
        .rst_n          (rst_n),
        .echo_ready     (echo_ready),
        .echo_half      (echo_half),
        .echo_taken     (echo_taken),
        .fft_hold       (fft_hold),
        .fft_idle       (fft_idle),
        .ibuf_ren       (ibuf_ren),
        .ibuf_addr      (ibuf_addr),
        .ibuf_rdata     (ibuf_rdata),
        .tw_en          (fft_tw_en),
        .tw_addr        (fft_tw_addr),
        .bank_en        (fft_bank_en),
        .bank_we        (fft_bank_we),
        .bank0_addr     (fft_bank0_addr),
        .bank1_addr     (fft_bank1_addr),
        .capture        (fft_capture),
        .second         (fft_second),
        .pair           (fft_pair),
        .first_stage    (first_stage),
        .negate         (negate),
        .a_bank         (fft_a_bank),
        .swap           (swap),
        .stage_shift    (stage_shift),
        .above_half     (above_half),
        .above_quarter  (above_quarter),
        .banks_full     (banks_full),
        .banks_read     (banks_read),
        .block_exponent (block_exponent),
        .echo_tag       (echo_tag),
        .echo_clipped   (echo_clipped)
    );

    // detection
    logic        det_bank0_en;
    logic        det_bank1_en;
    logic [7:0]  det_bank_addr;
    logic        det_busy;
    logic        det_capture;
    logic        det_second;
    logic        det_a_bank;
    logic [31:0] power;
    logic        det_own;
    logic        det_buf;
    logic        det_en;
    logic        det_we;
    logic [8:0]  det_addr;
    logic [31:0] det_wdata;
    logic [31:0] det_rdata;

    detect u_detect (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .banks_full     (banks_full),
        .banks_read     (banks_read),
        .block_exponent (block_exponent),
        .echo_tag       (echo_tag),
        .echo_clipped   (echo_clipped),
        .bank0_en       (det_bank0_en),
        .bank1_en       (det_bank1_en),
        .bank_addr      (det_bank_addr),
        .busy           (det_busy),
        .capture        (det_capture),
        .second         (det_second),
        .a_bank         (det_a_bank),
        .power          (power),
        .wave_own       (det_own),
        .wave_buf       (det_buf),
        .wave_en        (det_en),
        .wave_we        (det_we),
        .wave_addr      (det_addr),
        .wave_wdata     (det_wdata),
        .wave_rdata     (det_rdata),
        .cfg_navg       (cfg_navg),
        .cfg_fit        (cfg_fit),
        .fit_hold       (fit_hold),
        .period_done    (period_done),
        .period_buf     (period_buf),
        .period_echoes  (period_echoes),
        .period_flags   (period_flags),
        .period_emax    (period_emax),
        .period_tag     (period_tag),
        .period_fit     (period_fit),
        .buf_release    (buf_release),
        .buf_release_id (buf_release_id)
    );

    // butterfly datapath, which also squares the bins for the detector
    logic        butterfly_clk;
    logic        square;
    logic [31:0] bank0_wdata;
    logic [31:0] bank1_wdata;
    logic [31:0] bank0_rdata;
    logic [31:0] bank1_rdata;

    assign square = det_capture || det_second;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (!fft_idle || det_busy),
        .test_enable (scan_en),
        .gclk        (butterfly_clk)
    );

    fft_butterfly u_butterfly (
        .clk           (butterfly_clk),
        .capture       (fft_capture || det_capture),
        .second        (fft_second || det_second),
        .square        (square),
        .first_stage   (first_stage),
        .pair          (fft_pair),
        .negate        (negate),
        .a_bank        (square ? det_a_bank : fft_a_bank),
        .swap          (swap),
        .shift         (stage_shift),
        .ibuf_rdata    (ibuf_rdata),
        .tw_rdata      (tw_rdata),
        .bank0_rdata   (bank0_rdata),
        .bank1_rdata   (bank1_rdata),
        .bank0_wdata   (bank0_wdata),
        .bank1_wdata   (bank1_wdata),
        .above_half    (above_half),
        .above_quarter (above_quarter),
        .power         (power)
    );

    // FFT banks, shared with the detector once a transform is done
    logic       det_bank_read;

    assign det_bank_read = det_bank0_en || det_bank1_en;

    sram_1p_256x32 bank0 (
        .clk   (clk),
        .en    (fft_bank_en || det_bank0_en),
        .we    (fft_bank_we),
        .addr  (det_bank_read ? det_bank_addr : fft_bank0_addr),
        .wdata (bank0_wdata),
        .rdata (bank0_rdata)
    );

    sram_1p_256x32 bank1 (
        .clk   (clk),
        .en    (fft_bank_en || det_bank1_en),
        .we    (fft_bank_we),
        .addr  (det_bank_read ? det_bank_addr : fft_bank1_addr),
        .wdata (bank1_wdata),
        .rdata (bank1_rdata)
    );

    // window and cosine table, written only while the FFT is held idle
    sram_1p_256x32 twiddle (
        .clk   (clk),
        .en    (tw_we || fft_tw_en),
        .we    (tw_we),
        .addr  (tw_we ? tw_addr : fft_tw_addr),
        .wdata (tw_wdata),
        .rdata (tw_rdata)
    );

    // waveform buffers
    logic        wave0_en;
    logic        wave0_we;
    logic [8:0]  wave0_addr;
    logic [31:0] wave0_wdata;
    logic [31:0] wave0_rdata;
    logic        wave1_en;
    logic        wave1_we;
    logic [8:0]  wave1_addr;
    logic [31:0] wave1_wdata;
    logic [31:0] wave1_rdata;

    wave_arb u_arb (
        .clk         (clk),
        .rst_n       (rst_n),
        .det_own     (det_own),
        .det_buf     (det_buf),
        .det_en      (det_en),
        .det_we      (det_we),
        .det_addr    (det_addr),
        .det_wdata   (det_wdata),
        .det_rdata   (det_rdata),
        .rt_req      (rt_req),
        .rt_addr     (rt_addr),
        .rt_buf      (rt_buf),
        .rt_valid    (rt_valid),
        .rt_data     (rt_data),
        .tx_req      (tx_req),
        .tx_addr     (tx_addr),
        .tx_buf      (tx_buf),
        .tx_grant    (tx_grant),
        .tx_valid    (tx_valid),
        .tx_data     (tx_data),
        .wave0_en    (wave0_en),
        .wave0_we    (wave0_we),
        .wave0_addr  (wave0_addr),
        .wave0_wdata (wave0_wdata),
        .wave0_rdata (wave0_rdata),
        .wave1_en    (wave1_en),
        .wave1_we    (wave1_we),
        .wave1_addr  (wave1_addr),
        .wave1_wdata (wave1_wdata),
        .wave1_rdata (wave1_rdata)
    );

    sram_1p_512x32 wave0 (
        .clk   (clk),
        .en    (wave0_en),
        .we    (wave0_we),
        .addr  (wave0_addr),
        .wdata (wave0_wdata),
        .rdata (wave0_rdata)
    );

    sram_1p_512x32 wave1 (
        .clk   (clk),
        .en    (wave1_en),
        .we    (wave1_we),
        .addr  (wave1_addr),
        .wdata (wave1_wdata),
        .rdata (wave1_rdata)
    );

    // table writes and transforms never overlap
    assert property (@(posedge clk) disable iff (!rst_n)
        !(tw_we && !fft_idle));

    // The next transform starts three cycles after the detector's last bank
    // read, so its first capture comes two cycles after the detector's last square.
    assert property (@(posedge clk) disable iff (!rst_n)
        !((fft_capture || fft_second) && square));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(det_capture && first_stage));

endmodule
