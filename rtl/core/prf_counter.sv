// PRF count and gate generation

module prf_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       datapath_rst_n,

    input  logic       prf_sync,
    input  logic       update_sent,
    input  logic       period_done,

    output logic [7:0] prf_count,
    output logic [1:0] gate_gray
);

    // synchronize and find the rising edge
    logic prf_level;
    logic prf_last;
    logic prf_pulse;

    sync_bit u_prf_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (prf_sync),
        .q     (prf_level)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prf_last <= 1'b0;
        end else begin
            prf_last <= prf_level;
        end
    end

    assign prf_pulse = prf_level & ~prf_last;

    // count pulses in each period, saturating
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            prf_count <= 8'd0;
        end else if (period_done) begin
            prf_count <= {7'd0, prf_pulse};
        end else if (prf_pulse & (prf_count != 8'd255)) begin
            prf_count <= prf_count + 8'd1;
        end
    end

    // count the first pulse after each gate update
    logic       armed;
    logic [1:0] generation;
    logic [1:0] generation_next;

    assign generation_next = generation + {1'b0, armed & prf_pulse};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed      <= 1'b0;
            generation <= 2'd0;
            gate_gray  <= 2'd0;
        end else begin
            armed      <= update_sent | (armed & ~prf_pulse);
            generation <= generation_next;
            gate_gray  <= generation_next ^ (generation_next >> 1);
        end
    end

endmodule
