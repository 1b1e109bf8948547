// Range-gate port

module rg_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tick,

    input  logic        send,
    input  logic [23:0] delay,
    input  logic [5:0]  gain,

    output logic        update_sent,
    output logic        rg_strobe,
    output logic [11:0] rg_data
);

    // queue one update behind the one in progress
    logic        pending;
    logic [1:0]  word_index;
    logic        start;
    logic [11:0] delay_low;
    logic [5:0]  gain_word;
    logic        strobe_next;
    logic [11:0] data_next;

    assign start = tick & pending & (word_index == 2'd0);

    // step through the three words at each rising edge of rg_clk
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= 1'b0;
            word_index  <= 2'd0;
            update_sent <= 1'b0;
            strobe_next <= 1'b0;
            data_next   <= 12'd0;
        end else begin
            pending     <= send | (pending & ~start);
            update_sent <= tick & (word_index == 2'd3);

            if (start) begin
                word_index  <= 2'd1;
                strobe_next <= 1'b1;
                data_next   <= delay[23:12];
            end else if (tick & (word_index == 2'd1)) begin
                word_index <= 2'd2;
                data_next  <= delay_low;
            end else if (tick & (word_index == 2'd2)) begin
                word_index <= 2'd3;
                data_next  <= {6'd0, gain_word};
            end else if (tick & (word_index == 2'd3)) begin
                word_index  <= 2'd0;
                strobe_next <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            delay_low <= delay[11:0];
            gain_word <= gain;
        end
    end

    // launch on the falling edge
    // These are the last flip-flops before the pads, with nothing between.
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rg_strobe <= 1'b0;
        end else begin
            rg_strobe <= strobe_next;
        end
    end

    always_ff @(negedge clk) begin
        rg_data <= data_next;
    end

endmodule
