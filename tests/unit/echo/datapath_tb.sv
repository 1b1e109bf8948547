// Echo datapath unit testbench

`timescale 1ns / 1ps

module datapath_tb;

    localparam int MAX_VECTORS = 65536;

    logic clk = 1'b0;

    always #4.1665 clk = ~clk;

    // butterfly, also squaring for the detector
    logic        capture = 1'b0;
    logic        second = 1'b0;
    logic        square = 1'b0;
    logic        first_stage = 1'b0;
    logic        pair = 1'b0;
    logic        negate = 1'b0;
    logic        a_bank = 1'b0;
    logic        swap = 1'b0;
    logic [1:0]  shift = '0;
    logic [31:0] ibuf_rdata = '0;
    logic [31:0] tw_rdata = '0;
    logic [31:0] bank0_rdata = '0;
    logic [31:0] bank1_rdata = '0;
    logic [31:0] bank0_wdata;
    logic [31:0] bank1_wdata;
    logic [31:0] power;
    logic        above_half;
    logic        above_quarter;

    fft_butterfly u_butterfly (
        .clk           (clk),
        .capture       (capture),
        .second        (second),
        .square        (square),
        .first_stage   (first_stage),
        .pair          (pair),
        .negate        (negate),
        .a_bank        (a_bank),
        .swap          (swap),
        .shift         (shift),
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

    // conversion to the waveform format
    logic [4:0]  block_exponent = '0;
    logic [5:0]  power_exponent;
    logic [25:0] power_mantissa;

    detect_convert u_convert (
        .clk            (clk),
        .block_exponent (block_exponent),
        .power          (power),
        .power_exponent (power_exponent),
        .power_mantissa (power_mantissa)
    );

    // waveform word adder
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

    logic [31:0] window_vectors [MAX_VECTORS * 3];
    logic [31:0] butterfly_vectors [MAX_VECTORS * 6];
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

    // Vector k enters in cycle 2k. Every result is checked in the cycle that
    // the echo pipelines use it, counted from the capture.
    task automatic run_window();
        @(negedge clk);
        first_stage = 1'b1;
        for (int k = 0; k < count + 3; k++) begin
            for (int phase = 0; phase < 2; phase++) begin
                @(negedge clk);
                capture = (phase == 0) && (k < count);
                if (phase == 0 && k < count) begin
                    ibuf_rdata = window_vectors[3 * k];
                    tw_rdata   = {window_vectors[3 * k + 1][15:0], 16'd0};
                end

                // the windowed sample is written four cycles after its capture
                if (phase == 0 && k >= 2 && k - 2 < count) begin
                    expect_word("window bank0", k - 2, bank0_wdata, window_vectors[3 * (k - 2) + 2]);
                    expect_word("window bank1", k - 2, bank1_wdata, window_vectors[3 * (k - 2) + 2]);
                end
            end
        end
        capture = 1'b0;
        first_stage = 1'b0;
    endtask

    task automatic run_butterflies();
        for (int k = 0; k < count + 3; k++) begin
            for (int phase = 0; phase < 2; phase++) begin
                @(negedge clk);
                capture = (phase == 0) && (k < count);
                second  = (phase == 1) && (k < count);
                pair    = (phase == 0) && (k >= 1) && (k - 1 < count);
                if (phase == 0 && k < count) begin
                    logic [31:0] control;
                    control = butterfly_vectors[6 * k + 3];
                    a_bank  = control[0];
                    negate  = control[4];
                    tw_rdata = {16'd0, butterfly_vectors[6 * k + 2][31:16]};
                    if (a_bank) begin
                        bank1_rdata = butterfly_vectors[6 * k];
                        bank0_rdata = butterfly_vectors[6 * k + 1];
                    end else begin
                        bank0_rdata = butterfly_vectors[6 * k];
                        bank1_rdata = butterfly_vectors[6 * k + 1];
                    end
                end
                if (phase == 1 && k < count) begin
                    tw_rdata = {16'd0, butterfly_vectors[6 * k + 2][15:0]};
                end

                // the shift and the bank steering apply four cycles after the capture
                if (phase == 0 && k >= 2 && k - 2 < count) begin
                    swap  = butterfly_vectors[6 * (k - 2) + 3][1];
                    shift = butterfly_vectors[6 * (k - 2) + 3][3:2];
                end

                // both results are written five cycles after the capture
                if (phase == 1 && k >= 2 && k - 2 < count) begin
                    expect_word("butterfly bank0", k - 2, bank0_wdata, butterfly_vectors[6 * (k - 2) + 4]);
                    expect_word("butterfly bank1", k - 2, bank1_wdata, butterfly_vectors[6 * (k - 2) + 5]);
                    expect_word("shift flags", k - 2, {30'd0, above_half, above_quarter && !above_half},
                                {30'd0, butterfly_vectors[6 * (k - 2) + 3][6:5]});
                end
            end
        end
        pair = 1'b0;
    endtask

    task automatic run_powers_and_sums();
        a_bank = 1'b1;
        for (int k = 0; k < count + 4; k++) begin
            for (int phase = 0; phase < 2; phase++) begin
                @(negedge clk);
                capture  = (phase == 0) && (k < count);
                second   = (phase == 1) && (k < count);
                square   = (k < count);
                load_old = (phase == 0) && (k < count);
                if (phase == 0 && k < count) begin
                    bank0_rdata = power_vectors[3 * k];
                    old_word    = sum_vectors[3 * k];
                end
                if (phase == 1 && k < count) begin
                    new_exponent = sum_vectors[3 * k + 1][31:26];
                end
                if (phase == 0 && k >= 1 && k <= count) begin
                    new_mantissa = sum_vectors[3 * (k - 1) + 1][25:0];
                end

                // the exponent is used four cycles after the capture, and is steady for a whole echo in the detector
                if (phase == 0 && k >= 2 && k - 2 < count) begin
                    block_exponent = 5'(power_vectors[3 * (k - 2) + 1]);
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
        square = 1'b0;
    endtask

    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("tb: ERROR no +vectors=DIR");
            $finish;
        end
        if (!$value$plusargs("count=%d", count)) count = 0;
        $readmemh({folder, "/window.hex"}, window_vectors);
        $readmemh({folder, "/butterfly.hex"}, butterfly_vectors);
        $readmemh({folder, "/power.hex"}, power_vectors);
        $readmemh({folder, "/sums.hex"}, sum_vectors);
        if (count < 1 || count > MAX_VECTORS || $isunknown(window_vectors[3 * count - 1])
            || $isunknown(butterfly_vectors[6 * count - 1]) || $isunknown(power_vectors[3 * count - 1])
            || $isunknown(sum_vectors[3 * count - 1])) begin
            $display("tb: ERROR unreadable vectors in %s", folder);
            $finish;
        end

        $display("tb: %0d windowed samples", count);
        run_window();
        $display("tb: %0d butterflies", count);
        run_butterflies();
        $display("tb: %0d squares with conversion, and %0d sums", count, count);
        run_powers_and_sums();

        $display("tb: %0d results compared", checked);
        if (errors == 0 && checked == 8 * count) begin
            $display("tb: PASS");
        end else begin
            $display("tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
