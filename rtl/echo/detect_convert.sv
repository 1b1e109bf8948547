// Bin power to waveform format

module detect_convert (
    input  logic        clk,

    input  logic [4:0]  block_exponent,
    input  logic [31:0] power,

    output logic [5:0]  power_exponent,
    output logic [25:0] power_mantissa
);

    // locate the leading one and plan the alignment by 2e
    logic [4:0] leading;
    logic [5:0] top;
    logic       wide;

    always_comb begin
        leading = '0;
        for (int i = 1; i < 32; i++) begin
            if (power[i]) begin
                leading = 5'(i);
            end
        end
    end

    assign top  = 6'(leading) + {block_exponent, 1'b0};
    assign wide = (top >= 6'd25) && (power != 32'd0);

    logic [31:0] held_power;
    logic [4:0]  left_shift;

    always_ff @(posedge clk) begin
        held_power     <= power;
        left_shift     <= wide ? ~leading : {block_exponent[3:0], 1'b0} + 5'd6;
        power_exponent <= wide ? top - 6'd25 : 6'd0;
    end

    // keep the 26 bits below and at the leading one of P << 2e
    logic [62:0] shifted;

    assign shifted = {31'd0, held_power} << left_shift;

    always_ff @(posedge clk) begin
        power_mantissa <= shifted[31:6];
    end

endmodule
