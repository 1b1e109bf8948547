// Two-stage multiplier halves

module split_multiply #(
    parameter int WIDTH_A = 16,
    parameter int WIDTH_B = 17,
    parameter int LOW     = 9
) (
    input  logic                                  clk,
    input  logic signed [WIDTH_A-1:0]             a,
    input  logic signed [WIDTH_B-1:0]             b,
    output logic signed [WIDTH_A+LOW-1:0]         low,
    output logic signed [WIDTH_A+WIDTH_B-LOW-1:0] high
);

    // a * b = low + (high << LOW), with the low part of b unsigned
    logic signed [LOW:0]           b_low;
    logic signed [WIDTH_B-LOW-1:0] b_high;

    assign b_low  = signed'({1'b0, b[LOW-1:0]});
    assign b_high = b[WIDTH_B-1:LOW];

    always_ff @(posedge clk) begin
        low  <= a * b_low;
        high <= a * b_high;
    end

endmodule
