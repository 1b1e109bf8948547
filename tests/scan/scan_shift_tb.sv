// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam real PERIOD = 40.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic        adc_clk = 1'b0;
    logic        adc_frame = 1'b0;
    logic [11:0] adc_data = 12'd0;
    logic        cmd_clk = 1'b0;
    logic        cmd_valid = 1'b0;
    logic [3:0]  cmd_data = 4'd0;
    logic        prf_sync = 1'b0;

    wire         res_clk;
    wire         res_valid;
    wire  [7:0]  res_data;
    wire         rg_clk;
    wire         rg_strobe;
    wire  [11:0] rg_data;
    wire         status;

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

    // 25 MHz shift clock, rising edges at odd multiples of 20 ns
    always #(PERIOD / 2) clk = ~clk;

    logic [3:0] patterns [0:65535];
    string      pattern_file;
    string      result_file;
    integer     cycles;
    integer     cycle;
    integer     result;

    initial begin
        if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("results=%s", result_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $display("scan_shift_tb: give +patterns=FILE +results=FILE +cycles=N");
            $fatal(1);
        end
        $readmemh(pattern_file, patterns, 0, cycles - 1);
        result = $fopen(result_file, "w");
        if (result == 0) begin
            $display("scan_shift_tb: cannot write %s", result_file);
            $fatal(1);
        end

        // Drive each bit a quarter period after the rising edge and sample
        // the pads a quarter period before the next one, so that neither
        // meets an edge of a rising or a falling-edge flip-flop.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(posedge clk);
            #(PERIOD / 4) adc_data[3:0] = patterns[cycle];
            #(PERIOD / 2) $fdisplay(result, "%b", res_data[3:0]);
            if ((cycle + 1) % 500 == 0) begin
                $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
            end
        end

        $fclose(result);
        $display("scan_shift_tb: done after %0d cycles", cycles);
        $finish;
    end

endmodule
