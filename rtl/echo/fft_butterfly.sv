// Butterfly and square datapath

module fft_butterfly (
    input  logic        clk,

    input  logic        capture,
    input  logic        second,
    input  logic        square,
    input  logic        first_stage,
    input  logic        pair,
    input  logic        negate,
    input  logic        a_bank,
    input  logic        swap,
    input  logic [1:0]  shift,

    input  logic [31:0] ibuf_rdata,
    input  logic [31:0] tw_rdata,
    input  logic [31:0] bank0_rdata,
    input  logic [31:0] bank1_rdata,

    output logic [31:0] bank0_wdata,
    output logic [31:0] bank1_wdata,
    output logic        above_half,
    output logic        above_quarter,
    output logic [31:0] power
);

    // select the operands
    logic [31:0]        a_word;
    logic [31:0]        b_word;
    logic signed [16:0] cosine;

    assign a_word = a_bank ? bank1_rdata : bank0_rdata;
    assign b_word = a_bank ? bank0_rdata : bank1_rdata;
    assign cosine = negate ? -signed'({1'b0, tw_rdata[15:0]}) : signed'({1'b0, tw_rdata[15:0]});

    // Capture the operands, then the sine one cycle after the cosine. A bin
    // to square is loaded as both b and coefficient, real part first, so the
    // rotation below adds re * re and im * im.
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic signed [16:0] coefficient;
    logic [31:0]        a_early;
    logic [31:0]        a_late;

    always_ff @(posedge clk) begin
        if (capture && first_stage) begin
            b_real      <= 16'(signed'(ibuf_rdata[31:20]));
            b_imag      <= 16'(signed'(ibuf_rdata[19:8]));
            coefficient <= signed'({1'b0, tw_rdata[31:16]});
        end else if (capture) begin
            b_real      <= b_word[31:16];
            b_imag      <= b_word[15:0];
            coefficient <= square ? 17'(signed'(b_word[31:16])) : cosine;
        end else if (second) begin
            coefficient <= square ? 17'(b_imag) : signed'({1'b0, tw_rdata[15:0]});
        end
        if (capture) begin
            a_early <= a_word;
        end
        if (pair) begin
            a_late <= a_early;
        end
    end

    // multiply by the cosine, then by the sine, each in two halves
    logic signed [24:0] low_real;
    logic signed [24:0] low_imag;
    logic signed [23:0] high_real;
    logic signed [23:0] high_imag;

    split_multiply #(
        .WIDTH_A (16),
        .WIDTH_B (17),
        .LOW     (9)
    ) u_real (
        .clk  (clk),
        .a    (b_real),
        .b    (coefficient),
        .low  (low_real),
        .high (high_real)
    );

    split_multiply #(
        .WIDTH_A (16),
        .WIDTH_B (17),
        .LOW     (9)
    ) u_imag (
        .clk  (clk),
        .a    (b_imag),
        .b    (coefficient),
        .low  (low_imag),
        .high (high_imag)
    );

    // join the halves of the cosine products
    logic signed [31:0] product_real;
    logic signed [31:0] product_imag;

    always_ff @(posedge clk) begin
        product_real <= 32'(low_real) + (32'(high_real) <<< 9);
        product_imag <= 32'(low_imag) + (32'(high_imag) <<< 9);
    end

    // rotate b, adding the sine halves straight into the cosine products
    logic signed [32:0] rotated_real;
    logic signed [32:0] rotated_imag;
    logic signed [32:0] turned_real;
    logic signed [16:0] turned_imag;
    logic signed [16:0] turned_top;

    assign rotated_real = 33'(product_real) + 33'(low_imag) + (33'(high_imag) <<< 9);
    assign rotated_imag = 33'(product_imag) - 33'(low_real) - (33'(high_real) <<< 9);

    always_ff @(posedge clk) begin
        turned_real <= rotated_real;
        turned_imag <= rotated_imag[32:16];
    end

    assign turned_top = turned_real[32:16];
    assign power      = turned_real[31:0];

    // add, subtract and scale
    function automatic logic [15:0] scale(input logic signed [17:0] value, input logic [1:0] amount);
        logic signed [17:0] shifted;
        shifted = value >>> amount;
        if (shifted > 18'sd32767) begin
            return 16'h7fff;
        end
        if (shifted < -18'sd32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic [31:0]        upper;
    logic [31:0]        lower;
    logic [31:0]        windowed;

    assign a_real   = a_late[31:16];
    assign a_imag   = a_late[15:0];
    assign upper    = {scale(18'(a_real) + 18'(turned_top), shift), scale(18'(a_imag) + 18'(turned_imag), shift)};
    assign lower    = {scale(18'(a_real) - 18'(turned_top), shift), scale(18'(a_imag) - 18'(turned_imag), shift)};
    assign windowed = {product_real[27:12], product_imag[27:12]};

    // steer each result to its bank
    always_ff @(posedge clk) begin
        if (first_stage) begin
            bank0_wdata <= windowed;
            bank1_wdata <= windowed;
        end else begin
            bank0_wdata <= swap ? lower : upper;
            bank1_wdata <= swap ? upper : lower;
        end
    end

    // flag the magnitudes that set the next stage's shift
    function automatic logic at_least(input logic signed [15:0] value, input logic signed [15:0] limit);
        return (value >= limit) || (value <= -limit);
    endfunction

    assign above_half    = at_least(bank0_wdata[31:16], 16'sd16384) || at_least(bank0_wdata[15:0], 16'sd16384)
                        || at_least(bank1_wdata[31:16], 16'sd16384) || at_least(bank1_wdata[15:0], 16'sd16384);
    assign above_quarter = at_least(bank0_wdata[31:16], 16'sd8192) || at_least(bank0_wdata[15:0], 16'sd8192)
                        || at_least(bank1_wdata[31:16], 16'sd8192) || at_least(bank1_wdata[15:0], 16'sd8192);

endmodule
