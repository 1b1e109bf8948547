// Command receiver

module cmd_rx (
    input  logic        cmd_clk,
    input  logic        cmd_rst_n,
    input  logic        cmd_valid,
    input  logic [3:0]  cmd_data,

    input  logic        clk,
    input  logic        rst_n,

    input  logic        fft_idle,
    input  logic        retrack_idle,
    input  logic        fit_busy,
    input  logic        flags_clear,

    output logic        run,
    output logic        fit,
    output logic        track,
    output logic [7:0]  navg,
    output logic [11:0] gate_hi,
    output logic [11:0] gate_lo,
    output logic [5:0]  gain_init,
    output logic [15:0] tau_ref,
    output logic [15:0] loop_k,
    output logic [5:0]  agc_target,
    output logic [15:0] sigma_init,
    output logic [15:0] noise_start,
    output logic [15:0] pivot_floor,
    output logic [15:0] conv_tau,
    output logic [15:0] conv_sigma,
    output logic [3:0]  acq_fails,
    output logic [15:0] acq_step,
    output logic [15:0] tau_min,
    output logic [15:0] tau_max,
    output logic [15:0] sigma_min,
    output logic [15:0] sigma_max,

    output logic        fft_hold,
    output logic        retrack_hold,
    output logic        retrack_hold_next,
    output logic        status,

    output logic        tw_we,
    output logic        tbl_we,
    output logic        tbl_sel,
    output logic [8:0]  table_addr,
    output logic [31:0] table_wdata,

    output logic        datapath_reset_request,
    output logic        adc_reset_request,
    output logic        gate_load,

    output logic        table_refused,
    output logic        bad_opcode
);

    // capture the link
    logic       valid_capture;
    logic [3:0] data_capture;

    always_ff @(posedge cmd_clk or negedge cmd_rst_n) begin
        if (!cmd_rst_n) begin
            valid_capture <= 1'b0;
        end else begin
            valid_capture <= cmd_valid;
        end
    end

    always_ff @(posedge cmd_clk) begin
        data_capture <= cmd_data;
    end

    // assemble eight nibbles into a word
    logic [2:0]  nibble_count;
    logic        packet_start;
    logic [27:0] nibbles;
    logic        word_done;

    assign word_done = valid_capture & (nibble_count == 3'd7);

    always_ff @(posedge cmd_clk or negedge cmd_rst_n) begin
        if (!cmd_rst_n) begin
            nibble_count <= 3'd0;
            packet_start <= 1'b1;
        end else if (!valid_capture) begin
            nibble_count <= 3'd0;
            packet_start <= 1'b1;
        end else begin
            nibble_count <= nibble_count + 3'd1;
            packet_start <= packet_start & ~word_done;
        end
    end

    always_ff @(posedge cmd_clk) begin
        if (valid_capture) begin
            nibbles <= {nibbles[23:0], data_capture};
        end
    end

    // cross into clk
    logic        word_valid;
    logic [32:0] word;

    cmd_fifo u_fifo (
        .write_clk   (cmd_clk),
        .write_rst_n (cmd_rst_n),
        .push        (word_done),
        .push_data   ({packet_start, nibbles, data_capture}),
        .read_clk    (clk),
        .read_rst_n  (rst_n),
        .word_valid  (word_valid),
        .word        (word)
    );

    // decode packets
    logic        reg_write;
    logic [7:0]  reg_address;
    logic [15:0] reg_value;

    cmd_decode u_decode (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .word_valid             (word_valid),
        .word                   (word),
        .fft_idle               (fft_idle),
        .retrack_idle           (retrack_idle),
        .fit_busy               (fit_busy),
        .flags_clear            (flags_clear),
        .reg_write              (reg_write),
        .reg_address            (reg_address),
        .reg_value              (reg_value),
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

    // hold the registers
    cmd_regs u_regs (
        .clk         (clk),
        .rst_n       (rst_n),
        .write       (reg_write),
        .address     (reg_address),
        .value       (reg_value),
        .run         (run),
        .fit         (fit),
        .track       (track),
        .navg        (navg),
        .gate_hi     (gate_hi),
        .gate_lo     (gate_lo),
        .gain_init   (gain_init),
        .tau_ref     (tau_ref),
        .loop_k      (loop_k),
        .agc_target  (agc_target),
        .sigma_init  (sigma_init),
        .noise_start (noise_start),
        .pivot_floor (pivot_floor),
        .conv_tau    (conv_tau),
        .conv_sigma  (conv_sigma),
        .acq_fails   (acq_fails),
        .acq_step    (acq_step),
        .tau_min     (tau_min),
        .tau_max     (tau_max),
        .sigma_min   (sigma_min),
        .sigma_max   (sigma_max)
    );

endmodule
