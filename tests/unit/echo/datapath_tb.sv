// Detector datapath unit testbench

`timescale 1ns / 1ps

module detect_datapath_tb;

    localparam int MAX_VECTORS = 65536;

    logic clk = 1'b0;
    int   cycle = 0;

    always #4.1665 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // square on the butterfly and convert, one bin every two cycles
    logic        capture = 1'b0;
    logic        second = 1'b0;
    logic [4:0]  block_exponent = '0;
    logic [31:0] bin_word = '0;
    logic [31:0] power;
    logic [5:0]  power_exponent;
    logic [25:0] power_mantissa;

    fft_butterfly u_butterfly (
        .clk           (clk),
        .capture       (capture),
        .second        (second),
        .square        (capture || second),
        .first_stage   (1'b0),
        .pair          (1'b0),
        .negate        (1'b0),
        .a_bank        (1'b1),
        .swap          (1'b0),
        .shift         (2'd0),
        .ibuf_rdata    (32'd0),
        .tw_rdata      (32'd0),
        .bank0_rdata   (bin_word),
        .bank1_rdata   (32'd0),
        .bank0_wdata   (),
        .bank1_wdata   (),
        .above_half    (),
        .above_quarter (),
        .power         (power)
    );

    detect_convert u_convert (
        .clk            (clk),
        .block_exponent (block_exponent),
        .power          (power),
        .power_exponent (power_exponent),
        .power_mantissa (power_mantissa)
    );

    // waveform word adder, one sum every two cycles
    logic        load_old = 1'b0;
    logic [31:0] old_word = '0;
    logic [5:0]  new_exponent = '0;
    logic [25:0] new_mantissa = '0;
    logic [31:0] sum_word;

    float_add u_add (
        .clk          (clk),
        .load_old     (load_old),
        .accumulate   (1'b1),
        .old_word     (old_word),
        .new_exponent (new_exponent),
        .new_mantissa (new_mantissa),
        .sum_word     (sum_word)
    );

    logic [31:0] power_vectors [MAX_VECTORS * 3];
    logic [31:0] sum_vectors [MAX_VECTORS * 3];
    int          count;
    int          errors = 0;
    int          checked = 0;

    task automatic expect_word(input string name, input int index, input logic [31:0] got, input logic [31:0] want);
        checked = checked + 1;
        if (got !== want) begin
            if (errors < 10) begin
                $display("tb: ERROR %s vector %0d gives %08x, model %08x", name, index, got, want);
            end
            errors = errors + 1;
        end
    endtask

    // drive vector k of each unit from cycle 2k and check it when its result is out
    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("tb: ERROR no +vectors=DIR");
            $finish;
        end
        if (!$value$plusargs("count=%d", count)) count = 0;
        $readmemh({folder, "/power.hex"}, power_vectors);
        $readmemh({folder, "/sums.hex"}, sum_vectors);
        if (count < 1 || count > MAX_VECTORS || $isunknown(power_vectors[3 * count - 1])
            || $isunknown(sum_vectors[3 * count - 1])) begin
            $display("tb: ERROR unreadable vectors in %s", folder);
            $finish;
        end
        $display("tb: %0d power and %0d sum vectors", count, count);

        for (int k = 0; k < count + 4; k++) begin
            for (int phase = 0; phase < 2; phase++) begin
                @(negedge clk);
                capture  = (phase == 0) && (k < count);
                second   = (phase == 1) && (k < count);
                load_old = (phase == 0) && (k < count);
                if (phase == 0 && k < count) begin
                    bin_word = power_vectors[3 * k];
                    old_word = sum_vectors[3 * k];
                end

                // the exponent is used four cycles after the capture, and is steady for a whole echo in the detector
                if (phase == 0 && k >= 2 && k - 2 < count) begin
                    block_exponent = 5'(power_vectors[3 * (k - 2) + 1]);
                end
                if (phase == 1 && k < count) begin
                    new_exponent = sum_vectors[3 * k + 1][31:26];
                end
                if (phase == 0 && k >= 1 && k <= count) begin
                    new_mantissa = sum_vectors[3 * (k - 1) + 1][25:0];
                end

                // a bin captured in cycle c has its exponent in c + 5 and its mantissa in c + 6
                if (phase == 1 && k >= 2 && k - 2 < count) begin
                    expect_word("power exponent", k - 2, {26'd0, power_exponent}, {26'd0, power_vectors[3 * (k - 2) + 2][31:26]});
                end
                if (phase == 0 && k >= 3 && k - 3 < count) begin
                    expect_word("power mantissa", k - 3, {6'd0, power_mantissa}, {6'd0, power_vectors[3 * (k - 3) + 2][25:0]});
                end

                // a sum loaded in cycle c is out in c + 5
                if (phase == 1 && k >= 2 && k - 2 < count) begin
                    expect_word("sum", k - 2, sum_word, sum_vectors[3 * (k - 2) + 2]);
                end
            end
        end

        $display("tb: %0d results compared", checked);
        if (errors == 0 && checked == 3 * count) begin
            $display("tb: PASS");
        end else begin
            $display("tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
