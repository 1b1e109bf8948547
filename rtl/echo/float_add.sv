// Waveform word adder

module float_add (
    input  logic        clk,

    input  logic        load_old,
    input  logic        accumulate,
    input  logic [31:0] old_word,
    input  logic [5:0]  new_exponent,
    input  logic [25:0] new_mantissa,

    output logic [31:0] sum_word
);

    // hold the stored word, or zero for the first echo of a period
    logic [31:0] old;

    always_ff @(posedge clk) begin
        if (load_old) begin
            old <= accumulate ? old_word : 32'd0;
        end
    end

    // compare the exponents
    logic [5:0] old_exponent;
    logic       old_bigger;
    logic [5:0] distance;
    logic [5:0] big_exponent;

    assign old_exponent = old[31:26];

    always_ff @(posedge clk) begin
        old_bigger   <= old_exponent >= new_exponent;
        distance     <= (old_exponent >= new_exponent) ? old_exponent - new_exponent : new_exponent - old_exponent;
        big_exponent <= (old_exponent >= new_exponent) ? old_exponent : new_exponent;
    end

    // align the smaller mantissa
    logic [25:0] big_mantissa;
    logic [25:0] lesser_mantissa;
    logic [25:0] aligned;
    logic [5:0]  aligned_exponent;

    assign big_mantissa   = old_bigger ? old[25:0] : new_mantissa;
    assign lesser_mantissa = old_bigger ? new_mantissa : old[25:0];

    always_ff @(posedge clk) begin
        aligned          <= lesser_mantissa >> distance;
        aligned_exponent <= big_exponent;
    end

    logic [25:0] kept_mantissa;

    always_ff @(posedge clk) begin
        kept_mantissa <= big_mantissa;
    end

    // add
    logic [26:0] total;
    logic [5:0]  total_exponent;

    always_ff @(posedge clk) begin
        total          <= 27'(kept_mantissa) + 27'(aligned);
        total_exponent <= aligned_exponent;
    end

    // renormalize and saturate at the top exponent
    always_ff @(posedge clk) begin
        if (total[26] && (total_exponent == 6'd63)) begin
            sum_word <= {6'd63, 26'h3ffffff};
        end else if (total[26]) begin
            sum_word <= {total_exponent + 6'd1, total[26:1]};
        end else begin
            sum_word <= {total_exponent, total[25:0]};
        end
    end

endmodule
