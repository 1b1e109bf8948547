// Range-gate port

module rg_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        chip_rst_n,
    input  logic        tick,
    input  logic        launch,
    input  logic        clear,

    input  logic        send,
    input  logic [23:0] delay,
    input  logic [5:0]  gain,

    output logic        update_sent,
    output logic        rg_strobe,
    output logic [11:0] rg_data
);

    // queue each update with the gate and gain it was sent with
    // Two entries serve, since an update takes 12 clk cycles and GATE
    // packets come at most every 38, with at most one fit update between.
    logic        head_valid;
    logic [23:0] head_delay;
    logic [5:0]  head_gain;
    logic        tail_valid;
    logic [23:0] tail_delay;
    logic [5:0]  tail_gain;
    logic [1:0]  word_index;
    logic        start;

    assign start = tick & head_valid & (word_index == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else begin
            head_valid <= send | tail_valid | (head_valid & ~start);
            tail_valid <= start ? send & tail_valid : tail_valid | (send & head_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (start | ~head_valid) begin
            head_delay <= tail_valid ? tail_delay : delay;
            head_gain  <= tail_valid ? tail_gain : gain;
        end

        if (send) begin
            tail_delay <= delay;
            tail_gain  <= gain;
        end
    end

    // step through the three words at each rising edge of rg_clk
    logic [11:0] delay_low;
    logic [5:0]  gain_word;
    logic        strobe_next;
    logic [11:0] data_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index  <= 2'd0;
            strobe_next <= 1'b0;
            data_next   <= 12'd0;
        end else begin
            if (start) begin
                word_index  <= 2'd1;
                strobe_next <= 1'b1;
                data_next   <= head_delay[23:12];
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
            delay_low <= head_delay[11:0];
            gain_word <= head_gain;
        end
    end

    // launch on the first falling edge after rg_clk rises
    // These are the last flip-flops before the pads, with nothing between.
    // They load only at launch edges, so a datapath reset reaches the pins
    // as a clear taken at the next launch edge, and only the chip reset
    // clears them at once. last_word loads and clears with them and marks
    // the update's last word on the pins.
    logic last_word;

    always_ff @(negedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            rg_strobe <= 1'b0;
            rg_data   <= 12'd0;
            last_word <= 1'b0;
        end else if (launch) begin
            rg_strobe <= strobe_next & ~clear;
            rg_data   <= data_next & {12{~clear}};
            last_word <= (word_index == 2'd3) & ~clear;
        end
    end

    // the update counts as sent at the rg_clk rise that captures its last
    // word, whatever the datapath reset did after that word's launch
    always_ff @(posedge clk or negedge chip_rst_n) begin
        if (!chip_rst_n) begin
            update_sent <= 1'b0;
        end else begin
            update_sent <= tick & last_word;
        end
    end

endmodule
