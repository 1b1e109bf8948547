// Retracker sequencer

module retrack_ctrl #(
    parameter int LANES = 2
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       fit_start,
    input  logic       hold,
    output logic       idle,
    output logic       begin_fit,

    input  logic       init_done,

    output logic       lane_enable,
    output logic       lane_load,
    output logic       pass_start,
    input  logic       issue_done,
    input  logic       lanes_busy,

    output logic       solver_enable,
    output logic       run_solve,
    output logic       run_prepare,
    input  logic       solver_busy,
    input  logic       solver_done,
    input  logic       solver_fail,

    output logic       evaluate,
    input  logic       verdict,
    input  logic       out_of_bounds,
    input  logic       converged,

    output logic       fit_done,
    output logic [1:0] fit_status,
    output logic [3:0] fit_steps
);

    localparam logic [1:0] CONVERGED = 2'd0;
    localparam logic [1:0] PIVOT     = 2'd1;
    localparam logic [1:0] BOUNDS    = 2'd2;
    localparam logic [1:0] STEPS     = 2'd3;

    localparam logic [3:0] MAX_STEPS = 4'd10;

    typedef enum logic [2:0] {
        IDLE,
        INIT,
        PREPARE,
        LAUNCH,
        PASS,
        SOLVE,
        UPDATE,
        DONE
    } state_t;

    state_t state;
    logic   pass_finished;
    logic   last_step;

    assign idle          = (state == IDLE);
    assign begin_fit     = idle && fit_start && !hold;
    assign pass_finished = (state == PASS) && issue_done && !lanes_busy;
    assign last_step     = (fit_steps == MAX_STEPS);

    // pulses to the units
    assign lane_load     = (state == LAUNCH);
    assign pass_start    = (state == LAUNCH);
    assign lane_enable   = (state == LAUNCH) || (state == PASS);
    assign run_solve     = pass_finished;
    assign run_prepare   = ((state == INIT) && init_done)
                        || ((state == UPDATE) && verdict && !out_of_bounds && !converged && !last_step);
    assign solver_enable = solver_busy || run_solve || run_prepare || begin_fit;
    assign evaluate      = (state == SOLVE) && solver_done && !solver_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            fit_done   <= 1'b0;
            fit_status <= CONVERGED;
            fit_steps  <= '0;
        end else begin
            fit_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (begin_fit) begin
                        state     <= INIT;
                        fit_steps <= '0;
                    end
                end
                INIT: begin
                    if (init_done) begin
                        state <= PREPARE;
                    end
                end
                PREPARE: begin
                    if (solver_done) begin
                        state     <= LAUNCH;
                        fit_steps <= fit_steps + 4'd1;
                    end
                end
                LAUNCH: begin
                    state <= PASS;
                end
                PASS: begin
                    if (pass_finished) begin
                        state <= SOLVE;
                    end
                end
                SOLVE: begin
                    if (solver_done) begin
                        if (solver_fail) begin
                            state      <= DONE;
                            fit_status <= PIVOT;
                        end else begin
                            state <= UPDATE;
                        end
                    end
                end
                UPDATE: begin
                    if (verdict) begin
                        if (out_of_bounds) begin
                            state      <= DONE;
                            fit_status <= BOUNDS;
                        end else if (converged) begin
                            state      <= DONE;
                            fit_status <= CONVERGED;
                        end else if (last_step) begin
                            state      <= DONE;
                            fit_status <= STEPS;
                        end else begin
                            state <= PREPARE;
                        end
                    end
                end
                DONE: begin
                    state    <= IDLE;
                    fit_done <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // a fit stays within the initial pass, ten steps and the margin of the cycle budget
    localparam int BUDGET = 1024 + 10 * (2048 / LANES + 256) + 200;

    logic [14:0] elapsed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed <= '0;
        end else if (begin_fit) begin
            elapsed <= '0;
        end else if (!idle) begin
            elapsed <= elapsed + 15'd1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        !fit_done || (32'(elapsed) <= BUDGET));

endmodule
