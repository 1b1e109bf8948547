// Retracker partition

module retrack #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic        fit_start,
    input  logic [5:0]  fit_emax,
    input  logic        hold,
    output logic        idle,

    output logic        wave_req,
    output logic [8:0]  wave_addr,
    input  logic        wave_valid,
    input  logic [31:0] wave_data,

    input  logic [15:0] cfg_sigma_init,
    input  logic [15:0] cfg_noise_start,
    input  logic [15:0] cfg_pivot_floor,
    input  logic [15:0] cfg_conv_tau,
    input  logic [15:0] cfg_conv_sigma,
    input  logic [15:0] cfg_tau_min,
    input  logic [15:0] cfg_tau_max,
    input  logic [15:0] cfg_sigma_min,
    input  logic [15:0] cfg_sigma_max,

    input  logic        tbl_we,
    input  logic        tbl_sel,
    input  logic [8:0]  tbl_addr,
    input  logic [31:0] tbl_wdata,

    output logic        fit_done,
    output logic [1:0]  fit_status,
    output logic [3:0]  fit_steps,
    output logic [15:0] fit_tau,
    output logic [15:0] fit_sigma,
    output logic [15:0] fit_amp,
    output logic [15:0] fit_noise
);

    // chains are stitched by the flow
    assign scan_out = 4'b0;

    // register the inputs
    logic        fit_start_q;
    logic [5:0]  fit_emax_q;
    logic        hold_q;
    logic        wave_valid_q;
    logic [31:0] wave_data_q;
    logic [15:0] sigma_init_q;
    logic [15:0] noise_start_q;
    logic [15:0] pivot_floor_q;
    logic [15:0] conv_tau_q;
    logic [15:0] conv_sigma_q;
    logic [15:0] tau_min_q;
    logic [15:0] tau_max_q;
    logic [15:0] sigma_min_q;
    logic [15:0] sigma_max_q;
    logic        tbl_we_q;
    logic        tbl_sel_q;
    logic [8:0]  tbl_addr_q;
    logic [31:0] tbl_wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_start_q  <= 1'b0;
            hold_q       <= 1'b0;
            wave_valid_q <= 1'b0;
            tbl_we_q     <= 1'b0;
        end else begin
            fit_start_q  <= fit_start;
            hold_q       <= hold;
            wave_valid_q <= wave_valid;
            tbl_we_q     <= tbl_we;
        end
    end

    always_ff @(posedge clk) begin
        fit_emax_q    <= fit_emax;
        wave_data_q   <= wave_data;
        sigma_init_q  <= cfg_sigma_init;
        noise_start_q <= cfg_noise_start;
        pivot_floor_q <= cfg_pivot_floor;
        conv_tau_q    <= cfg_conv_tau;
        conv_sigma_q  <= cfg_conv_sigma;
        tau_min_q     <= cfg_tau_min;
        tau_max_q     <= cfg_tau_max;
        sigma_min_q   <= cfg_sigma_min;
        sigma_max_q   <= cfg_sigma_max;
        tbl_sel_q     <= tbl_sel;
        tbl_addr_q    <= tbl_addr;
        tbl_wdata_q   <= tbl_wdata;
    end

    // sequencer
    logic       idle_state;
    logic       begin_fit;
    logic       init_done;
    logic       lane_enable;
    logic       lane_load;
    logic       pass_start;
    logic       issue_done;
    logic       lanes_busy;
    logic       solver_enable;
    logic       run_solve;
    logic       run_prepare;
    logic       solver_busy;
    logic       solver_done;
    logic       solver_fail;
    logic       evaluate;
    logic       verdict;
    logic       out_of_bounds;
    logic       converged;
    logic       done;
    logic [1:0] status;
    logic [3:0] steps;

    retrack_ctrl #(
        .LANES (LANES)
    ) ctrl (
        .clk           (clk),
        .rst_n         (rst_n),
        .fit_start     (fit_start_q),
        .hold          (hold_q),
        .idle          (idle_state),
        .begin_fit     (begin_fit),
        .init_done     (init_done),
        .lane_enable   (lane_enable),
        .lane_load     (lane_load),
        .pass_start    (pass_start),
        .issue_done    (issue_done),
        .lanes_busy    (lanes_busy),
        .solver_enable (solver_enable),
        .run_solve     (run_solve),
        .run_prepare   (run_prepare),
        .solver_busy   (solver_busy),
        .solver_done   (solver_done),
        .solver_fail   (solver_fail),
        .evaluate      (evaluate),
        .verdict       (verdict),
        .out_of_bounds (out_of_bounds),
        .converged     (converged),
        .fit_done      (done),
        .fit_status    (status),
        .fit_steps     (steps)
    );

    // tables are written only while the unit is held and idle
    assert property (@(posedge clk) disable iff (!rst_n)
        !tbl_we_q || (hold_q && idle_state));

    // waveform and decay reads
    logic             init_start;
    logic             fetch_req;
    logic [8:0]       fetch_addr;
    logic             word_valid;
    logic [15:0]      word;
    logic             decay_read;
    logic             decay_parity;
    logic [7:0]       decay_addr;
    logic [15:0]      decay_even_word;
    logic [15:0]      decay_odd_word;
    logic [15:0]      decay;
    logic [LANES-1:0] lane_start;
    logic [15:0]      lane_wave;

    assign init_start = begin_fit;

    retrack_fetch #(
        .LANES (LANES)
    ) fetch (
        .clk          (clk),
        .rst_n        (rst_n),
        .begin_fit    (begin_fit),
        .emax         (fit_emax_q),
        .init_start   (init_start),
        .pass_start   (pass_start),
        .issue_done   (issue_done),
        .wave_req     (fetch_req),
        .wave_addr    (fetch_addr),
        .wave_valid   (wave_valid_q),
        .wave_data    (wave_data_q),
        .word_valid   (word_valid),
        .word         (word),
        .decay_read   (decay_read),
        .decay_parity (decay_parity),
        .decay_addr   (decay_addr),
        .decay_even   (decay_even_word),
        .decay_odd    (decay_odd_word),
        .decay        (decay),
        .lane_start   (lane_start),
        .lane_wave    (lane_wave)
    );

    // decay tables, split by bin parity
    logic       decay_write;
    logic       decay_even_en;
    logic       decay_odd_en;
    logic [7:0] decay_index;

    assign decay_write   = tbl_we_q && tbl_sel_q;
    assign decay_even_en = (decay_write && !tbl_addr_q[0]) || (decay_read && !decay_parity);
    assign decay_odd_en  = (decay_write && tbl_addr_q[0]) || (decay_read && decay_parity);
    assign decay_index   = decay_write ? tbl_addr_q[8:1] : decay_addr;

    sram_1p_256x16 decay_even (
        .clk   (clk),
        .en    (decay_even_en),
        .we    (decay_write),
        .addr  (decay_index),
        .wdata (tbl_wdata_q[15:0]),
        .rdata (decay_even_word)
    );

    sram_1p_256x16 decay_odd (
        .clk   (clk),
        .en    (decay_odd_en),
        .we    (decay_write),
        .addr  (decay_index),
        .wdata (tbl_wdata_q[15:0]),
        .rdata (decay_odd_word)
    );

    // initial estimate
    logic [15:0] init_amplitude;
    logic [15:0] init_epoch;
    logic [15:0] init_noise;

    retrack_init init (
        .clk         (clk),
        .rst_n       (rst_n),
        .begin_fit   (begin_fit),
        .noise_start (noise_start_q),
        .start       (init_start),
        .word_valid  (word_valid),
        .word        (word),
        .done        (init_done),
        .amplitude   (init_amplitude),
        .epoch       (init_epoch),
        .noise       (init_noise)
    );

    // parameters
    logic signed [31:0] step_amplitude;
    logic signed [31:0] step_epoch;
    logic signed [31:0] step_width;
    logic        [15:0] amplitude;
    logic        [15:0] epoch;
    logic        [15:0] width;
    logic        [15:0] noise;

    retrack_update update (
        .clk            (clk),
        .rst_n          (rst_n),
        .begin_fit      (begin_fit),
        .sigma_init     (sigma_init_q),
        .conv_tau       (conv_tau_q),
        .conv_sigma     (conv_sigma_q),
        .tau_min        (tau_min_q),
        .tau_max        (tau_max_q),
        .sigma_min      (sigma_min_q),
        .sigma_max      (sigma_max_q),
        .init_done      (init_done),
        .init_amplitude (init_amplitude),
        .init_epoch     (init_epoch),
        .init_noise     (init_noise),
        .evaluate       (evaluate),
        .step_amplitude (step_amplitude),
        .step_epoch     (step_epoch),
        .step_width     (step_width),
        .verdict        (verdict),
        .out_of_bounds  (out_of_bounds),
        .converged      (converged),
        .amplitude      (amplitude),
        .epoch          (epoch),
        .width          (width),
        .noise          (noise)
    );

    // solver behind its own clock gate
    logic               solver_clk;
    logic [3:0]         sum_select;
    logic signed [41:0] lane_sum [LANES];
    logic        [15:0] inv_width;
    logic signed [31:0] origin;
    logic               lend;
    logic signed [16:0] lend_left;
    logic signed [16:0] lend_right;
    logic signed [37:0] lend_product [LANES];

    clock_gate solver_gate (
        .clk         (clk),
        .enable      (solver_enable),
        .test_enable (scan_en),
        .gclk        (solver_clk)
    );

    retrack_solver #(
        .LANES (LANES)
    ) solver (
        .clk            (solver_clk),
        .rst_n          (rst_n),
        .begin_fit      (begin_fit),
        .pivot_floor    (pivot_floor_q),
        .run_solve      (run_solve),
        .run_prepare    (run_prepare),
        .busy           (solver_busy),
        .done           (solver_done),
        .fail           (solver_fail),
        .lend           (lend),
        .lend_left      (lend_left),
        .lend_right     (lend_right),
        .lend_product   (lend_product[0]),
        .sum_select     (sum_select),
        .lane_sum       (lane_sum),
        .amplitude      (amplitude),
        .width          (width),
        .epoch          (epoch),
        .step_amplitude (step_amplitude),
        .step_epoch     (step_epoch),
        .step_width     (step_width),
        .inv_width      (inv_width),
        .origin         (origin)
    );

    // The lanes use the reciprocal table and the squarer in different
    // cycles of every four, so they share one copy of each.
    logic [LANES-1:0]   recip_request;
    logic [6:0]         recip_index [LANES];
    logic [6:0]         recip_select;
    logic [15:0]        recip;
    logic [LANES-1:0]   square_request;
    logic signed [15:0] square_operand [LANES];
    logic signed [15:0] square_select;
    logic [LANES-1:0]   busy;

    always_comb begin
        recip_select  = '0;
        square_select = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            recip_select  = recip_select | (recip_index[lane] & {7{recip_request[lane]}});
            square_select = square_select | (square_operand[lane] & {16{square_request[lane]}});
        end
    end

    retrack_recip recip_table (
        .index (recip_select),
        .recip (recip)
    );

    // squarer, on a clock gated like the lanes
    logic               square_clk;
    logic signed [15:0] square_input;
    logic signed [31:0] square;

    clock_gate square_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gclk        (square_clk)
    );

    always_ff @(posedge square_clk) begin
        square_input <= square_select;
        square       <= square_input * square_input;
    end

    assign lanes_busy = |busy;

    // Lanes, each with its clock gate and its copy of the erf table. Lane 0
    // also runs while the solver borrows its weight multiplier.
    logic erf_write;

    assign erf_write = tbl_we_q && !tbl_sel_q;

    for (genvar j = 0; j < LANES; j++) begin : lane
        logic        gate_enable;
        logic        lane_clk;
        logic        erf_read;
        logic [8:0]  erf_index;
        logic [31:0] erf_word;

        if (j == 0) begin : lender
            assign gate_enable = lane_enable || solver_enable;
        end else begin : plain
            assign gate_enable = lane_enable;
        end

        clock_gate gate (
            .clk         (clk),
            .enable      (gate_enable),
            .test_enable (scan_en),
            .gclk        (lane_clk)
        );

        sram_1p_512x32 erf (
            .clk   (clk),
            .en    (erf_write || erf_read),
            .we    (erf_write),
            .addr  (erf_write ? tbl_addr_q : erf_index),
            .wdata (tbl_wdata_q),
            .rdata (erf_word)
        );

        retrack_lane #(
            .LANES (LANES),
            .LANE  (j)
        ) datapath (
            .clk           (lane_clk),
            .rst_n         (rst_n),
            .load          (lane_load),
            .start         (lane_start[j]),
            .amplitude     (amplitude),
            .noise         (noise),
            .inv_width     (inv_width),
            .origin        (origin),
            .decay         (decay),
            .wave          (lane_wave),
            .erf_read      (erf_read),
            .erf_index     (erf_index),
            .erf_word      (erf_word),
            .recip_request (recip_request[j]),
            .recip_index   (recip_index[j]),
            .recip         (recip),
            .lend          (lend),
            .lend_left     (lend_left),
            .lend_right    (lend_right),
            .lend_product  (lend_product[j]),
            .square_request (square_request[j]),
            .square_operand (square_operand[j]),
            .square         (square),
            .sum_select    (sum_select),
            .sum           (lane_sum[j]),
            .busy          (busy[j])
        );
    end

    // register the outputs, reset so that none is unknown after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle       <= 1'b1;
            wave_req   <= 1'b0;
            wave_addr  <= '0;
            fit_done   <= 1'b0;
            fit_status <= '0;
            fit_steps  <= '0;
            fit_tau    <= '0;
            fit_sigma  <= '0;
            fit_amp    <= '0;
            fit_noise  <= '0;
        end else begin
            idle      <= idle_state;
            wave_req  <= fetch_req;
            wave_addr <= fetch_addr;
            fit_done  <= done;
            if (done) begin
                fit_status <= status;
                fit_steps  <= steps;
                fit_tau    <= epoch;
                fit_sigma  <= width;
                fit_amp    <= amplitude;
                fit_noise  <= noise;
            end
        end
    end

endmodule
