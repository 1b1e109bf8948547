// Retracker 3x3 solver

module retrack_solver #(
    parameter int LANES = 2
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               begin_fit,
    input  logic        [15:0] pivot_floor,
    input  logic               run_solve,
    input  logic               run_prepare,
    output logic               busy,
    output logic               done,
    output logic               fail,

    output logic               lend,
    output logic signed [16:0] lend_left,
    output logic signed [16:0] lend_right,
    input  logic signed [37:0] lend_product,

    output logic        [3:0]  sum_select,
    input  logic signed [41:0] lane_sum [LANES],

    input  logic        [15:0] amplitude,
    input  logic        [15:0] width,
    input  logic        [15:0] epoch,

    output logic signed [31:0] step_amplitude,
    output logic signed [31:0] step_epoch,
    output logic signed [31:0] step_width,
    output logic        [15:0] inv_width,
    output logic signed [31:0] origin
);

    // operations and operand sources
    typedef enum logic [2:0] {
        LOAD,
        CHECK,
        DIVIDE,
        MULTIPLY,
        FINISH
    } kind_t;

    localparam logic [3:0] R0  = 4'd0;
    localparam logic [3:0] R1  = 4'd1;
    localparam logic [3:0] R2  = 4'd2;
    localparam logic [3:0] R3  = 4'd3;
    localparam logic [3:0] R4  = 4'd4;
    localparam logic [3:0] R5  = 4'd5;
    localparam logic [3:0] R6  = 4'd6;
    localparam logic [3:0] R7  = 4'd7;
    localparam logic [3:0] R8  = 4'd8;
    localparam logic [3:0] R9  = 4'd9;
    localparam logic [3:0] R10 = 4'd10;

    // other first operands
    localparam logic [3:0] EPOCH_SCALED = 4'd11;
    localparam logic [3:0] CONSTANT_256 = 4'd12;

    // other second operands
    localparam logic [3:0] AMPLITUDE    = 4'd11;
    localparam logic [3:0] WIDTH        = 4'd12;
    localparam logic [3:0] INVERSE_TWICE = 4'd13;

    localparam logic [5:0] SOLVE_ENTRY   = 6'd0;
    localparam logic [5:0] PREPARE_ENTRY = 6'd32;

    typedef struct packed {
        kind_t      kind;
        logic [3:0] target;
        logic [3:0] left;
        logic [3:0] right;
        logic [1:0] base;
        logic       negate;
        logic       open;
        logic       clamp;
    } op_t;

    function automatic op_t make(kind_t kind, logic [3:0] target, logic [3:0] left,
                                 logic [3:0] right, logic [4:0] mode);
        op_t op;
        op.kind   = kind;
        op.target = target;
        op.left   = left;
        op.right  = right;
        op.base   = mode[4:3];
        op.negate = mode[2];
        op.open   = mode[1];
        op.clamp  = mode[0];
        return op;
    endfunction

    // The multiply mode sets the base that the product is added to or taken
    // from, and where the result goes. A two-term difference is saturated
    // only at its end, so OPEN keeps the first difference unsaturated in a
    // partial register and CLOSE takes it from there.
    localparam logic [1:0] BASE_ZERO    = 2'd0;
    localparam logic [1:0] BASE_TARGET  = 2'd1;
    localparam logic [1:0] BASE_PARTIAL = 2'd2;

    localparam logic [4:0] PLAIN    = {BASE_ZERO,    3'b000};
    localparam logic [4:0] CLAMPED  = {BASE_ZERO,    3'b001};
    localparam logic [4:0] NEGATE   = {BASE_ZERO,    3'b100};
    localparam logic [4:0] SUBTRACT = {BASE_TARGET,  3'b100};
    localparam logic [4:0] OPEN     = {BASE_TARGET,  3'b110};
    localparam logic [4:0] CLOSE    = {BASE_PARTIAL, 3'b100};

    // register use, in program order
    //   R0    F00, d0, q0, x0, amplitude step
    //   R1    F01, l21
    //   R2    F02
    //   R3    F11, d1, q1, x1, epoch step
    //   R4    F12, t
    //   R5    F22, d2
    //   R6    G0
    //   R7    G1, y1
    //   R8    G2, y2, x2, width step
    //   R9    l10, then 2^24 / sigma for the pass
    //   R10   l20, then the first bin position
    op_t op;
    logic [5:0] pc;

    always_comb begin
        case (pc)
            6'd0:  op = make(LOAD,     R0,  R0,  R0,  PLAIN);
            6'd1:  op = make(LOAD,     R1,  R0,  R0,  PLAIN);
            6'd2:  op = make(LOAD,     R2,  R0,  R0,  PLAIN);
            6'd3:  op = make(LOAD,     R3,  R0,  R0,  PLAIN);
            6'd4:  op = make(LOAD,     R4,  R0,  R0,  PLAIN);
            6'd5:  op = make(LOAD,     R5,  R0,  R0,  PLAIN);
            6'd6:  op = make(LOAD,     R6,  R0,  R0,  PLAIN);
            6'd7:  op = make(LOAD,     R7,  R0,  R0,  PLAIN);
            6'd8:  op = make(LOAD,     R8,  R0,  R0,  PLAIN);
            6'd9:  op = make(CHECK,    R0,  R0,  R0,  PLAIN);
            6'd10: op = make(DIVIDE,   R9,  R1,  R0,  PLAIN);
            6'd11: op = make(DIVIDE,   R10, R2,  R0,  PLAIN);
            6'd12: op = make(MULTIPLY, R3,  R9,  R1,  SUBTRACT);
            6'd13: op = make(MULTIPLY, R7,  R9,  R6,  SUBTRACT);
            6'd14: op = make(CHECK,    R3,  R3,  R0,  PLAIN);
            6'd15: op = make(DIVIDE,   R0,  R6,  R0,  PLAIN);
            6'd16: op = make(MULTIPLY, R4,  R10, R1,  SUBTRACT);
            6'd17: op = make(DIVIDE,   R1,  R4,  R3,  PLAIN);
            6'd18: op = make(MULTIPLY, R5,  R10, R2,  OPEN);
            6'd19: op = make(DIVIDE,   R3,  R7,  R3,  PLAIN);
            6'd20: op = make(MULTIPLY, R5,  R1,  R4,  CLOSE);
            6'd21: op = make(MULTIPLY, R8,  R10, R6,  OPEN);
            6'd22: op = make(MULTIPLY, R8,  R1,  R7,  CLOSE);
            6'd23: op = make(CHECK,    R5,  R5,  R0,  PLAIN);
            6'd24: op = make(DIVIDE,   R8,  R8,  R5,  PLAIN);
            6'd25: op = make(MULTIPLY, R3,  R1,  R8,  SUBTRACT);
            6'd26: op = make(MULTIPLY, R0,  R9,  R3,  OPEN);
            6'd27: op = make(MULTIPLY, R0,  R10, R8,  CLOSE);
            6'd28: op = make(MULTIPLY, R8,  R8,  WIDTH,     CLAMPED);
            6'd29: op = make(MULTIPLY, R3,  R3,  WIDTH,     CLAMPED);
            6'd30: op = make(MULTIPLY, R0,  R0,  AMPLITUDE, CLAMPED);
            6'd32: op = make(DIVIDE,   R9,  CONSTANT_256, WIDTH, PLAIN);
            6'd33: op = make(MULTIPLY, R10, EPOCH_SCALED, INVERSE_TWICE, NEGATE);
            default: op = make(FINISH,   R0,  R0,  R0,  PLAIN);
        endcase
    end

    // register file and scoreboard
    logic signed [31:0] file [11];
    logic [10:0]        pending;
    logic [15:0]        floor_level;

    // a floor of zero acts as one, so every divisor is positive
    always_ff @(posedge clk) begin
        if (begin_fit) begin
            floor_level <= (pivot_floor == 16'd0) ? 16'd1 : pivot_floor;
        end
    end

    // operand selection
    logic signed [31:0] left_value;
    logic signed [31:0] right_value;
    logic               left_pending;
    logic               right_pending;
    logic               target_pending;

    always_comb begin
        if (op.left <= R10) begin
            left_value   = file[op.left];
            left_pending = pending[op.left];
        end else if (op.left == EPOCH_SCALED) begin
            left_value   = signed'({1'b0, epoch, 15'b0});
            left_pending = 1'b0;
        end else begin
            left_value   = 32'sd256;
            left_pending = 1'b0;
        end
    end

    always_comb begin
        if (op.right <= R10) begin
            right_value   = file[op.right];
            right_pending = pending[op.right];
        end else if (op.right == AMPLITUDE) begin
            right_value   = signed'({16'b0, amplitude});
            right_pending = 1'b0;
        end else if (op.right == WIDTH) begin
            right_value   = signed'({16'b0, width});
            right_pending = 1'b0;
        end else begin
            right_value   = {file[R9][30:0], 1'b0};
            right_pending = pending[R9];
        end
    end

    assign target_pending = pending[op.target];

    // issue in program order
    logic running;
    logic failed;
    logic divider_busy;
    logic divider_done;
    logic multiplier_free;
    logic issue;
    logic below_floor;

    assign below_floor = left_value[31] || ((left_value[30:16] == 15'd0) && (left_value[15:0] < floor_level));

    always_comb begin
        case (op.kind)
            LOAD:     issue = running;
            CHECK:    issue = running && !left_pending;
            DIVIDE:   issue = running && (!divider_busy || divider_done) && !left_pending && !right_pending
                              && !target_pending;
            MULTIPLY: issue = running && multiplier_free && !left_pending && !right_pending
                              && !target_pending;
            default:  issue = 1'b0;
        endcase
    end

    // Load the lane sums, one register a cycle: select, add the low and
    // high halves, carry into the high half, then saturate. The split keeps
    // each add within a cycle in an area-driven mapping.
    logic [22:0]        low_sum;
    logic signed [22:0] high_sum;
    logic [22:0]        low_part;
    logic signed [22:0] high_part;
    logic signed [43:0] total;
    logic [3:1]         load_stage;
    logic               load_valid;
    logic [3:0]         part_target;
    logic [3:0]         load_target;

    always_comb begin
        low_sum  = '0;
        high_sum = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            low_sum  = low_sum + 23'(lane_sum[lane][20:0]);
            high_sum = high_sum + 23'(signed'(lane_sum[lane][41:21]));
        end
    end

    assign load_valid = load_stage[3];

    always_ff @(posedge clk) begin
        sum_select  <= op.target;
        low_part    <= low_sum;
        high_part   <= high_sum;
        total       <= {high_part + 23'(low_part[22:21]), low_part[20:0]};
        part_target <= sum_select;
        load_target <= part_target;
    end

    // divider
    logic               divider_start;
    logic signed [31:0] quotient;
    logic [3:0]         divider_target;

    assign divider_start = issue && (op.kind == DIVIDE);

    retrack_divider divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .start    (divider_start),
        .dividend (left_value),
        .divisor  (right_value),
        .done     (divider_done),
        .quotient (quotient)
    );

    always_ff @(posedge clk) begin
        if (divider_start) begin
            divider_target <= op.target;
        end
    end

    // Multiply on the weight multiplier of lane 0, one 17 x 17 product a
    // cycle in four passes over the halves of both operands. With
    // a = ah 2^16 + al and b = bh 2^16 + bl, mul(a, b) is
    // (al bl >>> 16) + ah bl + al bh + (ah bh << 16) exactly, because every
    // other term is a multiple of 2^16. A half goes out in stage n and its
    // product comes back in stage n + 2.
    logic signed [31:0] multiply_left;
    logic signed [31:0] multiply_right;
    logic signed [16:0] left_half;
    logic signed [16:0] right_half;
    logic signed [33:0] part;
    logic signed [47:0] product;
    logic [9:1]         multiply_stage;
    logic [3:0]         issued_target;
    logic [1:0]         issued_base;
    logic               issued_negate;
    logic               issued_open;
    logic [3:0]         multiply_target;
    logic [1:0]         multiply_base;
    logic               multiply_negate;
    logic               multiply_open;
    logic signed [31:0] clamped_left;

    assign multiplier_free = !(multiply_stage[1] || multiply_stage[2] || multiply_stage[3]);

    // clamp to -32768 .. 32768, one more than a 16-bit value holds
    always_comb begin
        if ((left_value[31:15] == {17{left_value[31]}}) || (left_value == 32'sd32768)) begin
            clamped_left = left_value;
        end else begin
            clamped_left = left_value[31] ? -32'sd32768 : 32'sd32768;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_stage <= '0;
        end else begin
            multiply_stage <= {multiply_stage[8:1], issue && (op.kind == MULTIPLY)};
        end
    end

    // Follow the operands while the multiplier is free, so the issue decision
    // is not on this path, and keep a second copy of the operation for its
    // write, which overlaps the next operation.
    always_ff @(posedge clk) begin
        if (multiplier_free) begin
            multiply_left  <= op.clamp ? clamped_left : left_value;
            multiply_right <= right_value;
            issued_target  <= op.target;
            issued_base    <= op.base;
            issued_negate  <= op.negate;
            issued_open    <= op.open;
        end
        if (multiply_stage[4]) begin
            multiply_base   <= issued_base;
            multiply_negate <= issued_negate;
            multiply_open   <= issued_open;
        end
    end

    // Reset the multiply target to keep it one register. Synthesis otherwise
    // folds it into the register file's read port and leaves an unreset copy
    // beside it, which can disagree with it after power-up.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_target <= '0;
        end else if (multiply_stage[4]) begin
            multiply_target <= issued_target;
        end
    end

    // select the halves of each pass
    always_comb begin
        if (multiply_stage[1] || multiply_stage[3]) begin
            left_half = signed'({1'b0, multiply_left[15:0]});
        end else begin
            left_half = 17'(signed'(multiply_left[31:16]));
        end
        if (multiply_stage[1] || multiply_stage[2]) begin
            right_half = signed'({1'b0, multiply_right[15:0]});
        end else begin
            right_half = 17'(signed'(multiply_right[31:16]));
        end
    end

    // multiply and accumulate the passes
    assign lend       = |multiply_stage[4:1];
    assign lend_left  = left_half;
    assign lend_right = right_half;
    assign part       = 34'(lend_product);

    always_ff @(posedge clk) begin
        if (multiply_stage[3]) begin
            product <= 48'(part >>> 16);
        end else if (multiply_stage[4] || multiply_stage[5]) begin
            product <= product + 48'(part);
        end else if (multiply_stage[6]) begin
            product <= product + (48'(part) <<< 16);
        end
    end

    // Write back: saturate the product, add it to its base, then saturate
    // and write, each in its own cycle. The write keeps a third copy of the
    // target, because the next operation may already be in stage 4.
    logic signed [31:0] product_value;
    logic signed [33:0] partial;
    logic signed [34:0] base;
    logic signed [34:0] difference;
    logic [3:0]         write_target;
    logic               write_open;
    logic signed [31:0] multiply_result;

    function automatic logic signed [31:0] saturate(input logic signed [49:0] value);
        if (value[49:31] == {19{value[49]}}) begin
            return value[31:0];
        end else begin
            return value[49] ? 32'sh8000_0000 : 32'sh7fff_ffff;
        end
    endfunction

    always_comb begin
        case (multiply_base)
            BASE_TARGET:  base = (multiply_target <= R10) ? 35'(file[multiply_target]) : '0;
            BASE_PARTIAL: base = 35'(partial);
            default:      base = '0;
        endcase
    end

    assign multiply_result = saturate(50'(difference));

    always_ff @(posedge clk) begin
        product_value <= saturate(50'(product));
        difference    <= multiply_negate ? base - 35'(product_value) : base + 35'(product_value);
        write_target  <= multiply_target;
        write_open    <= multiply_open;
        if (multiply_stage[9] && write_open) begin
            partial <= difference[33:0];
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index <= 10; index++) begin
            if (load_valid && (load_target == 4'(index))) begin
                file[index] <= saturate(50'(total));
            end
            if (divider_done && (divider_target == 4'(index))) begin
                file[index] <= quotient;
            end
            if (multiply_stage[9] && !write_open && (write_target == 4'(index))) begin
                file[index] <= multiply_result;
            end
        end
    end

    // sequence the program
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            failed       <= 1'b0;
            pc           <= '0;
            pending      <= '0;
            load_stage   <= '0;
            divider_busy <= 1'b0;
            done         <= 1'b0;
        end else begin
            done       <= 1'b0;
            load_stage <= {load_stage[2:1], issue && (op.kind == LOAD)};

            if (run_solve) begin
                running <= 1'b1;
                failed  <= 1'b0;
                pc      <= SOLVE_ENTRY;
            end else if (run_prepare) begin
                running <= 1'b1;
                failed  <= 1'b0;
                pc      <= PREPARE_ENTRY;
            end else if (issue) begin
                if ((op.kind == CHECK) && below_floor) begin
                    failed <= 1'b1;
                    pc     <= PREPARE_ENTRY - 6'd1;
                end else begin
                    pc <= pc + 6'd1;
                end
            end else if (running && (op.kind == FINISH) && (pending == '0) && !divider_busy) begin
                running <= 1'b0;
                done    <= 1'b1;
            end

            if (divider_start) begin
                divider_busy <= 1'b1;
            end else if (divider_done) begin
                divider_busy <= 1'b0;
            end

            for (int index = 0; index <= 10; index++) begin
                if (issue && (op.kind != CHECK) && (op.target == 4'(index))) begin
                    pending[index] <= 1'b1;
                end else if ((load_valid && (load_target == 4'(index)))
                             || (divider_done && (divider_target == 4'(index)))
                             || (multiply_stage[9] && (write_target == 4'(index)))) begin
                    pending[index] <= 1'b0;
                end
            end
        end
    end

    assign fail = failed;
    assign busy = running || divider_busy || (multiply_stage != '0) || (load_stage != '0) || done;

    // results
    assign step_amplitude = file[R0];
    assign step_epoch     = file[R3];
    assign step_width     = file[R8];
    assign inv_width      = file[R9][15:0];
    assign origin         = file[R10];

endmodule
