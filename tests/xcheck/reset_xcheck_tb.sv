// Four-state reset check of raintree

`timescale 1ns/1ps

module reset_xcheck_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        adc_clk = 1'b0;
    logic        adc_frame = 1'b0;
    logic [11:0] adc_data = 12'd0;
    logic        cmd_clk = 1'b0;
    logic        cmd_valid = 1'b0;
    logic [3:0]  cmd_data = 4'd0;
    logic        prf_sync = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    wire         res_clk;
    wire         res_valid;
    wire  [7:0]  res_data;
    wire         rg_clk;
    wire         rg_strobe;
    wire  [11:0] rg_data;
    wire         status;

    integer      errors = 0;
    integer      samples = 0;
    logic        apply_reset;

    raintree dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .adc_clk   (adc_clk),
        .adc_frame (adc_frame),
        .adc_data  (adc_data),
        .cmd_clk   (cmd_clk),
        .cmd_valid (cmd_valid),
        .cmd_data  (cmd_data),
        .prf_sync  (prf_sync),
        .res_clk   (res_clk),
        .res_valid (res_valid),
        .res_data  (res_data),
        .rg_clk    (rg_clk),
        .rg_strobe (rg_strobe),
        .rg_data   (rg_data),
        .status    (status),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    // clocks
    always #4.1665 clk = ~clk;
    always #20.0 adc_clk = ~adc_clk;
    initial #7.0 forever #20.0 cmd_clk = ~cmd_clk;

    // send one nibble on the command link
    task automatic send_nibble(input logic [3:0] nibble);
        @(negedge cmd_clk);
        cmd_valid = 1'b1;
        cmd_data  = nibble;
    endtask

    // send one 32-bit word as a packet
    task automatic send_word(input logic [31:0] word);
        for (int index = 7; index >= 0; index--) begin
            send_nibble(word[index*4 +: 4]);
        end
        @(negedge cmd_clk);
        cmd_valid = 1'b0;
        repeat (3) @(negedge cmd_clk);
    endtask

    // check every control output 1 ns after each clk edge, once reset is over
    always @(posedge clk) begin
        #1.0;
        if (rst_n !== 1'b0 && $realtime > 400.0) begin
            samples = samples + 1;
            if ($isunknown(res_clk) || $isunknown(res_valid) || $isunknown(rg_clk) || $isunknown(rg_strobe) || $isunknown(status)) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("XCHECK unknown control output at %0t: res_clk=%b res_valid=%b rg_clk=%b rg_strobe=%b status=%b",
                             $time, res_clk, res_valid, rg_clk, rg_strobe, status);
                end
            end
            if (rg_strobe === 1'b1 && $isunknown(rg_data)) begin
                errors = errors + 1;
                $display("XCHECK unknown rg_data with rg_strobe at %0t ns", $time);
            end
            if (res_valid === 1'b1 && $isunknown(res_data)) begin
                errors = errors + 1;
                $display("XCHECK unknown res_data with res_valid at %0t ns", $time);
            end
        end
    end

    initial begin
        apply_reset = !$test$plusargs("noreset");

        // hold reset for its minimum length, or never assert it
        if (apply_reset) begin
            $display("xcheck: rst_n low for 200 ns");
            rst_n = 1'b0;
            #200.0;
        end else begin
            $display("xcheck: no reset applied");
            rst_n = 1'bx;
            #200.0;
        end
        rst_n = 1'b1;

        // run idle, then start the loop with a gate update and a table reservation
        #2000.0;
        $display("xcheck: sending GATE and RESERVE");
        send_word(32'h0600_0000);
        send_word(32'h0201_0000);
        #4000.0;
        send_word(32'h0401_0000);
        #2000.0;

        $display("xcheck: %0d samples, %0d unknown", samples, errors);
        if (errors == 0 && samples > 1000) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
