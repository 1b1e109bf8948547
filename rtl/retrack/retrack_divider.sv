// Sequential divider

module retrack_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [31:0] dividend,
    input  logic        [31:0] divisor,
    output logic               done,
    output logic signed [31:0] quotient
);

    typedef enum logic [1:0] {
        IDLE,
        MAGNITUDE,
        PREPARE,
        ITERATE
    } state_t;

    state_t state;
    logic [3:0] count;

    logic               negative;
    logic [31:0]        numerator;
    logic [31:0]        denominator;
    logic [33:0]        triple;
    logic               overflow;
    logic [31:0]        remainder;
    logic [31:0]        digits;

    // two quotient bits a cycle
    // The pair is found by comparing the shifted remainder with one, two and
    // three times the divisor side by side, which gives the digits of two
    // restoring steps with a single subtraction in front of the remainder.
    logic [33:0] partial;
    logic [34:0] less_one;
    logic [34:0] less_two;
    logic [34:0] less_three;
    logic [1:0]  pair;
    logic [31:0] next_remainder;

    assign partial    = {remainder, numerator[31:30]};
    assign less_one   = {1'b0, partial} - {3'b0, denominator};
    assign less_two   = {1'b0, partial} - {2'b0, denominator, 1'b0};
    assign less_three = {1'b0, partial} - {1'b0, triple};

    always_comb begin
        if (!less_three[34]) begin
            pair           = 2'd3;
            next_remainder = less_three[31:0];
        end else if (!less_two[34]) begin
            pair           = 2'd2;
            next_remainder = less_two[31:0];
        end else if (!less_one[34]) begin
            pair           = 2'd1;
            next_remainder = less_one[31:0];
        end else begin
            pair           = 2'd0;
            next_remainder = partial[31:0];
        end
    end

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            count <= '0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MAGNITUDE;
                    end
                end
                MAGNITUDE: begin
                    state <= PREPARE;
                end
                PREPARE: begin
                    state <= ITERATE;
                    count <= '0;
                end
                ITERATE: begin
                    count <= count + 4'd1;
                    if (count == 4'd15) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // datapath
    always_ff @(posedge clk) begin
        case (state)
            // follow the operands while idle, so the start decision is not on this path
            IDLE: begin
                negative    <= dividend[31];
                numerator   <= dividend;
                denominator <= divisor;
            end
            MAGNITUDE: begin
                numerator <= negative ? -numerator : numerator;
            end
            PREPARE: begin
                // the quotient has no bit at 2^31 and above unless |a| >= b * 2^15
                overflow  <= {15'b0, numerator[31:15]} >= denominator;
                remainder <= {16'b0, numerator[31:16]};
                numerator <= {numerator[15:0], 16'b0};
                digits    <= '0;
                triple    <= {2'b0, denominator} + {1'b0, denominator, 1'b0};
            end
            ITERATE: begin
                remainder <= next_remainder;
                numerator <= numerator << 2;
                digits    <= {digits[29:0], pair};
            end
            default: begin
            end
        endcase
    end

    // apply the sign, or saturate
    always_comb begin
        if (overflow) begin
            quotient = negative ? 32'sh8000_0000 : 32'sh7fff_ffff;
        end else begin
            quotient = negative ? -signed'(digits) : signed'(digits);
        end
    end

endmodule
