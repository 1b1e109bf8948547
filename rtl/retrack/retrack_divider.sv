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
    logic               overflow;
    logic [31:0]        remainder;
    logic [31:0]        digits;

    // two restoring steps a cycle
    logic [32:0] first_partial;
    logic [33:0] first_less;
    logic        first_digit;
    logic [31:0] first_remainder;
    logic [32:0] second_partial;
    logic [33:0] second_less;
    logic        second_digit;
    logic [31:0] second_remainder;

    assign first_partial    = {remainder, numerator[31]};
    assign first_less       = {1'b0, first_partial} - {2'b0, denominator};
    assign first_digit      = !first_less[33];
    assign first_remainder  = first_digit ? first_less[31:0] : first_partial[31:0];
    assign second_partial   = {first_remainder, numerator[30]};
    assign second_less      = {1'b0, second_partial} - {2'b0, denominator};
    assign second_digit     = !second_less[33];
    assign second_remainder = second_digit ? second_less[31:0] : second_partial[31:0];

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
            end
            ITERATE: begin
                remainder <= second_remainder;
                numerator <= numerator << 2;
                digits    <= {digits[29:0], first_digit, second_digit};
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
