// Clocks, resets and test control

module clock_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic adc_clk_pin,
    input  logic cmd_clk_pin,

    input  logic datapath_reset_request,
    input  logic adc_reset_request,

    output logic adc_clk,
    output logic cmd_clk,

    output logic clk_rst_n,
    output logic datapath_rst_n,
    output logic adc_rst_n,
    output logic adc_rx_clear,
    output logic cmd_rst_n,

    output logic res_clk_div,
    output logic rg_clk_div,
    output logic res_tick,
    output logic rg_tick,
    output logic res_launch,
    output logic rg_launch,
    output logic port_clear
);

    // replace the input clocks with clk in test mode
    clock_mux u_adc_clk_mux (
        .clk_func  (adc_clk_pin),
        .clk_test  (clk),
        .test_mode (test_mode),
        .clk_out   (adc_clk)
    );

    clock_mux u_cmd_clk_mux (
        .clk_func  (cmd_clk_pin),
        .clk_test  (clk),
        .test_mode (test_mode),
        .clk_out   (cmd_clk)
    );

    // chip reset of each domain
    sync_reset u_clk_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (clk_rst_n)
    );

    sync_reset u_adc_reset (
        .clk        (adc_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (adc_rst_n)
    );

    sync_reset u_cmd_reset (
        .clk        (cmd_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (cmd_rst_n)
    );

    // time the command resets, 16 clk cycles each
    logic       datapath_reset_active;
    logic [3:0] datapath_reset_count;
    logic       adc_reset_active;
    logic [3:0] adc_reset_count;

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            datapath_reset_active <= 1'b0;
            datapath_reset_count  <= 4'd0;
        end else if (datapath_reset_request) begin
            datapath_reset_active <= 1'b1;
            datapath_reset_count  <= 4'd15;
        end else if (datapath_reset_active) begin
            datapath_reset_active <= datapath_reset_count != 4'd0;
            datapath_reset_count  <= datapath_reset_count - 4'd1;
        end
    end

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            adc_reset_active <= 1'b0;
            adc_reset_count  <= 4'd0;
        end else if (adc_reset_request) begin
            adc_reset_active <= 1'b1;
            adc_reset_count  <= 4'd15;
        end else if (adc_reset_active) begin
            adc_reset_active <= adc_reset_count != 4'd0;
            adc_reset_count  <= adc_reset_count - 4'd1;
        end
    end

    // mask the command resets in test mode
    // The active flags are flip-flop outputs, so the reset inputs below
    // cannot glitch. A shift could load them with ones, hence the mask.
    logic datapath_reset_in_n;

    assign datapath_reset_in_n = rst_n & ~(datapath_reset_active & ~test_mode);

    // release the datapath reset through its own synchronizer
    sync_reset u_datapath_reset (
        .clk        (clk),
        .rst_n      (datapath_reset_in_n),
        .test_mode  (test_mode),
        .rst_sync_n (datapath_rst_n)
    );

    // Pass the ADC receiver reset to adc_clk as a synchronous clear. An
    // asynchronous clear there could meet the edge that counts an echo and
    // leave the count and its Gray copy apart. The 16 clk cycles span at
    // least three adc_clk edges, so the synchronizer never misses one.
    logic adc_reset_sync;

    sync_bit u_adc_rx_clear (
        .clk   (adc_clk),
        .rst_n (adc_rst_n),
        .d     (adc_reset_active),
        .q     (adc_reset_sync)
    );

    assign adc_rx_clear = adc_reset_sync & ~test_mode;

    // divide clk by 2 and by 4 for the forwarded clocks
    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            res_clk_div <= 1'b0;
            rg_clk_div  <= 1'b0;
        end else begin
            res_clk_div <= ~res_clk_div;
            rg_clk_div  <= rg_clk_div ^ res_clk_div;
        end
    end

    // mark the clk edges at which a forwarded clock rises
    assign res_tick = ~res_clk_div;
    assign rg_tick  = res_clk_div & ~rg_clk_div;

    // mark the falling clk edges at which the forwarded outputs launch:
    // the one while res_clk is high, and the first one after rg_clk rises
    assign res_launch = res_clk_div;
    assign rg_launch  = rg_clk_div & ~res_clk_div;

    // clear the forwarded outputs at their launch edges from the first cycle
    // of a datapath reset to its release. Both terms are flip-flop outputs
    // timed as data: the flag sets at a rising edge, and the synchronized
    // reset releases at one. The flag is masked in test mode, as above.
    assign port_clear = (datapath_reset_active & ~test_mode) | ~datapath_rst_n;

endmodule
