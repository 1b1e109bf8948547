// Retracker bin lane

module retrack_lane #(
    parameter int LANES = 2,
    parameter int LANE  = 0
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               load,
    input  logic               start,
    input  logic        [15:0] amplitude,
    input  logic        [15:0] noise,
    input  logic        [15:0] inv_width,
    input  logic signed [31:0] origin,

    input  logic        [15:0] decay,
    input  logic        [15:0] wave,

    output logic               erf_read,
    output logic        [8:0]  erf_index,
    input  logic        [31:0] erf_word,

    output logic               recip_request,
    output logic        [6:0]  recip_index,
    input  logic        [15:0] recip,

    output logic               square_request,
    output logic signed [15:0] square_operand,
    input  logic signed [31:0] square,

    input  logic               lend,
    input  logic signed [16:0] lend_left,
    input  logic signed [16:0] lend_right,
    output logic signed [37:0] lend_product,

    input  logic        [3:0]  sum_select,
    output logic signed [41:0] sum,
    output logic               busy
);

    localparam int DEPTH = 18;

    // Stage n of a bin is the cycle n after its start. A new bin starts every
    // four cycles, and every shared register below is written in exactly one
    // stage of each residue modulo four.
    logic [DEPTH:1] stage;
    logic [DEPTH:0] at;

    assign at = {stage, start};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else if (load) begin
            // Clear the valid bits when a pass is loaded as well. Lane 1's
            // clock gate is shut during reset, so the reset alone leaves them
            // unknown in a simulation that starts with reset asserted.
            stage <= '0;
        end else begin
            stage <= at[DEPTH-1:0];
        end
    end

    assign busy = |stage;

    // step the scaled bin position
    logic signed [31:0] position;
    logic        [31:0] lane_offset;
    logic        [31:0] bin_step;

    assign lane_offset = 32'(LANE * 128) * {16'b0, inv_width};
    assign bin_step    = 32'(LANES * 128) * {16'b0, inv_width};

    always_ff @(posedge clk) begin
        if (load) begin
            position <= origin + signed'(lane_offset);
        end else if (start) begin
            position <= position + signed'(bin_step);
        end
    end

    // derive the table index and the argument
    logic signed [16:0] coarse;
    logic signed [23:0] fine;
    logic        [8:0]  index;
    logic signed [15:0] argument;
    logic signed [15:0] argument_early;
    logic signed [15:0] argument_late;

    assign coarse = 17'(position >>> 15);
    assign fine   = 24'(position >>> 8);

    // clamp and saturate where the bits above the result differ from its sign
    always_comb begin
        if (coarse[16:8] == {9{coarse[16]}}) begin
            index = {~coarse[8], coarse[7:0]};
        end else begin
            index = coarse[16] ? 9'd0 : 9'd511;
        end
    end

    always_comb begin
        if (fine[23:15] == {9{fine[23]}}) begin
            argument = fine[15:0];
        end else begin
            argument = fine[23] ? 16'sh8000 : 16'sh7fff;
        end
    end

    always_ff @(posedge clk) begin
        if (at[0]) begin
            erf_index      <= index;
            argument_early <= argument;
        end
        if (at[4]) begin
            argument_late <= argument_early;
        end
    end

    assign erf_read = at[1];

    // model products A D, ad Phi, ad phi and gphi uq
    logic        [16:0] model_left;
    logic signed [16:0] model_right;
    logic signed [34:0] model_product;
    logic        [16:0] scaled_amplitude;
    logic        [16:0] model_high;

    assign scaled_amplitude = model_product[31:15];
    assign model_high       = model_product[32:16];

    always_ff @(posedge clk) begin
        if (at[2]) begin
            model_left  <= {1'b0, amplitude};
            model_right <= signed'({1'b0, decay});
        end
        if (at[4]) begin
            model_left  <= scaled_amplitude;
            model_right <= signed'({1'b0, erf_word[31:16]});
        end
        if (at[5]) begin
            model_right <= signed'({1'b0, erf_word[15:0]});
        end
        if (at[7]) begin
            model_left  <= model_high;
            model_right <= 17'(argument_late);
        end
        model_product <= signed'({1'b0, model_left}) * model_right;
    end

    // form the model value and the gradient terms
    logic        [17:0] model_value;
    logic        [17:0] model_late;
    logic        [16:0] gain_term;
    logic signed [17:0] shift_term;
    logic signed [22:0] width_raw;
    logic signed [20:0] width_term;

    assign width_raw = 23'(model_product >>> 12);

    always_ff @(posedge clk) begin
        if (at[6]) begin
            model_value <= {1'b0, noise} + {1'b0, model_high};
            gain_term   <= model_high;
        end
        if (at[7]) begin
            shift_term <= -signed'({1'b0, model_high});
        end
        if (at[10]) begin
            model_late <= model_value;
        end
    end

    assign width_term = 21'(-width_raw);

    // normalize the model value for the reciprocal table
    logic [17:0] floored;
    logic [4:0]  leading;
    logic [4:0]  leading_late;
    logic [17:0] aligned;

    assign floored = (model_value < 18'd256) ? 18'd256 : model_value;

    always_comb begin
        leading = 5'd8;
        for (int bit_index = 9; bit_index < 18; bit_index++) begin
            if (floored[bit_index]) begin
                leading = 5'(bit_index);
            end
        end
    end

    assign aligned = floored >> (leading - 5'd7);

    always_ff @(posedge clk) begin
        if (at[7]) begin
            recip_index <= aligned[6:0];
            leading_late <= leading;
        end
    end

    assign recip_request = at[8];

    // Weight products g0 R, g2 R, g1 R and (W - m) R. Between passes the
    // solver lends this multiplier for its 17 x 17 products.
    logic signed [20:0] weight_left;
    logic signed [16:0] weight_right;
    logic signed [37:0] weight_product;
    logic        [4:0]  weight_shift;
    logic        [4:0]  leading_used;

    always_ff @(posedge clk) begin
        if (at[8]) begin
            weight_left  <= signed'({4'b0, gain_term});
            weight_right <= signed'({1'b0, recip});
        end
        if (at[9]) begin
            weight_left  <= width_term;
            leading_used <= leading_late;
        end
        if (at[10]) begin
            weight_left <= 21'(shift_term);
        end
        if (at[11]) begin
            weight_left <= 21'(signed'({3'b0, wave}) - signed'({1'b0, model_late}));
        end
        if ((LANE == 0) && lend) begin
            weight_left  <= 21'(lend_left);
            weight_right <= lend_right;
        end
        weight_product <= weight_left * weight_right;
    end

    assign lend_product = weight_product;

    // scale by 2^-b and saturate
    logic signed [37:0] weight_scaled;
    logic signed [15:0] fraction;
    logic signed [25:0] residual;

    assign weight_shift  = at[13] ? leading_used : leading_used + 5'd8;
    assign weight_scaled = weight_product >>> weight_shift;

    always_comb begin
        if (weight_scaled[37:15] == {23{weight_scaled[37]}}) begin
            fraction = weight_scaled[15:0];
        end else begin
            fraction = weight_scaled[37] ? 16'sh8000 : 16'sh7fff;
        end
    end

    always_comb begin
        if (weight_scaled[37:25] == {13{weight_scaled[37]}}) begin
            residual = weight_scaled[25:0];
        end else begin
            residual = weight_scaled[37] ? 26'sh200_0000 : 26'sh1ff_ffff;
        end
    end

    logic signed [15:0] f0;
    logic signed [15:0] f1;
    logic signed [15:0] f2;
    logic signed [25:0] error;

    always_ff @(posedge clk) begin
        if (at[10]) begin
            f0 <= fraction;
        end
        if (at[11]) begin
            f2 <= fraction;
        end
        if (at[12]) begin
            f1 <= fraction;
        end
        if (at[13]) begin
            error <= residual;
        end
    end

    // Pair and error multipliers. The pair multiplier forms f0 f0, f0 f2,
    // f0 f1 and f2 f2, the error multiplier f1 f2 and e f0, e f2, e f1, and
    // the squarer shared by the lanes forms f1 f1.
    logic signed [15:0] pair_left;
    logic signed [15:0] pair_right;
    logic signed [31:0] pair_product;
    logic signed [25:0] error_left;
    logic signed [15:0] error_right;
    logic signed [41:0] error_product;

    always_ff @(posedge clk) begin
        if (at[11]) begin
            pair_left  <= f0;
            pair_right <= f0;
        end
        if (at[12]) begin
            pair_right <= f2;
        end
        if (at[13]) begin
            pair_right <= f1;
        end
        if (at[14]) begin
            pair_left  <= f2;
            pair_right <= f2;
        end
        pair_product <= pair_left * pair_right;
    end

    always_ff @(posedge clk) begin
        if (at[13]) begin
            error_left  <= 26'(f1);
            error_right <= f2;
        end
        if (at[14]) begin
            error_left  <= error;
            error_right <= f0;
        end
        if (at[15]) begin
            error_right <= f2;
        end
        if (at[16]) begin
            error_right <= f1;
        end
        error_product <= error_left * error_right;
    end

    assign square_request = at[13];
    assign square_operand = f1;

    // Accumulate, one adder for each multiplier. A lane sums at most 256
    // bins, so 40 bits hold every sum of f_i f_j and 42 bits every sum of
    // the gradient terms, without overflow.
    logic signed [39:0] f00;
    logic signed [39:0] f01;
    logic signed [39:0] f02;
    logic signed [39:0] f11;
    logic signed [39:0] f12;
    logic signed [39:0] f22;
    logic signed [41:0] g0;
    logic signed [41:0] g1;
    logic signed [41:0] g2;

    logic signed [39:0] pair_total;
    logic signed [41:0] error_addend;
    logic signed [41:0] error_total;
    logic signed [39:0] square_total;

    always_comb begin
        if (at[13]) begin
            pair_total = f00;
        end else if (at[14]) begin
            pair_total = f02;
        end else if (at[15]) begin
            pair_total = f01;
        end else begin
            pair_total = f22;
        end
        pair_total = pair_total + 40'(pair_product);
    end

    always_comb begin
        if (at[15]) begin
            error_total  = 42'(f12);
            error_addend = error_product;
        end else if (at[16]) begin
            error_total  = g0;
            error_addend = error_product >>> 8;
        end else if (at[17]) begin
            error_total  = g2;
            error_addend = error_product >>> 8;
        end else begin
            error_total  = g1;
            error_addend = error_product >>> 8;
        end
        error_total = error_total + error_addend;
    end

    assign square_total = f11 + 40'(square);

    always_ff @(posedge clk) begin
        if (load) begin
            f00 <= '0;
            f01 <= '0;
            f02 <= '0;
            f11 <= '0;
            f12 <= '0;
            f22 <= '0;
            g0  <= '0;
            g1  <= '0;
            g2  <= '0;
        end else begin
            if (at[13]) begin
                f00 <= pair_total;
            end
            if (at[14]) begin
                f02 <= pair_total;
            end
            if (at[15]) begin
                f01 <= pair_total;
                f12 <= error_total[39:0];
                f11 <= square_total;
            end
            if (at[16]) begin
                f22 <= pair_total;
                g0  <= error_total;
            end
            if (at[17]) begin
                g2 <= error_total;
            end
            if (at[18]) begin
                g1 <= error_total;
            end
        end
    end

    // read out the sums in solver order
    always_comb begin
        case (sum_select)
            4'd0:    sum = 42'(f00);
            4'd1:    sum = 42'(f01);
            4'd2:    sum = 42'(f02);
            4'd3:    sum = 42'(f11);
            4'd4:    sum = 42'(f12);
            4'd5:    sum = 42'(f22);
            4'd6:    sum = g0;
            4'd7:    sum = g1;
            default: sum = g2;
        endcase
    end

endmodule
