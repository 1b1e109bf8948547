// Range and gain loop

module track (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        gate_load,
    input  logic [11:0] gate_hi,
    input  logic [11:0] gate_lo,
    input  logic [5:0]  gain_init,
    input  logic [15:0] tau_ref,
    input  logic [15:0] loop_k,
    input  logic [5:0]  agc_target,
    input  logic [3:0]  acq_fails,
    input  logic [15:0] acq_step,
    input  logic        track_enable,

    input  logic        fit_done,
    input  logic [1:0]  fit_status,
    input  logic [15:0] fit_tau,
    input  logic [5:0]  fit_emax,
    input  logic        fit_clipped,

    output logic        send,
    output logic [23:0] delay,
    output logic [5:0]  gain,

    output logic        report_valid,
    output logic [23:0] report_delay,
    output logic [5:0]  report_gain,
    output logic [3:0]  report_fails
);

    // sample the fit and the registers
    logic               measure;
    logic signed [16:0] error;
    logic        [15:0] error_gain;
    logic               converged;
    logic               enabled;
    logic               above;
    logic               below;
    logic               clipped;
    logic               step_due;
    logic        [15:0] step;
    logic        [3:0]  fails;
    logic        [3:0]  fails_up;

    assign fails_up = fails + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure <= 1'b0;
        end else begin
            measure <= fit_done;
        end
    end

    always_ff @(posedge clk) begin
        if (fit_done) begin
            error      <= $signed({1'b0, fit_tau}) - $signed({1'b0, tau_ref});
            error_gain <= loop_k;
            converged  <= fit_status == 2'd0;
            enabled    <= track_enable;
            above      <= fit_emax > agc_target;
            below      <= fit_emax < agc_target;
            clipped    <= fit_clipped;
            step_due   <= fails_up >= acq_fails;
            step       <= acq_step;
        end
    end

    // multiply by the loop gain, one bit a cycle
    // The loop has hundreds of cycles to spare, so a shift-and-add
    // multiplier replaces a 17 x 17 array.
    logic [4:0]         multiply_count;
    logic               multiplying;
    logic signed [17:0] partial;
    logic        [15:0] multiplier;
    logic signed [17:0] partial_sum;
    logic signed [33:0] product;
    logic               apply;

    assign multiplying = multiply_count != 5'd0;
    assign partial_sum = multiplier[0] ? partial + 18'(error) : partial;
    assign product     = {partial, multiplier};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_count <= 5'd0;
            apply          <= 1'b0;
        end else begin
            apply <= multiply_count == 5'd1;

            if (measure) begin
                multiply_count <= 5'd16;
            end else if (multiplying) begin
                multiply_count <= multiply_count - 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (measure) begin
            partial    <= 18'sd0;
            multiplier <= error_gain;
        end else if (multiplying) begin
            partial    <= partial_sum >>> 1;
            multiplier <= {partial_sum[0], multiplier[15:1]};
        end
    end

    // form the new delay
    logic [23:0] correction;
    logic [23:0] delay_step;
    logic [23:0] delay_next;

    assign correction = 24'(product >>> 8);
    assign delay_step = converged ? correction : step_due ? {{8{step[15]}}, step} : 24'd0;
    assign delay_next = delay + delay_step;

    // form the new gain, within 0 to 63
    logic signed [2:0] gain_step;
    logic signed [7:0] gain_sum;
    logic        [5:0] gain_next;

    always_comb begin
        if (converged) begin
            gain_step = above ? -3'sd1 : below ? 3'sd1 : 3'sd0;
        end else begin
            gain_step = clipped ? -3'sd2 : below ? 3'sd2 : 3'sd0;
        end
    end

    assign gain_sum  = $signed({2'b00, gain}) + 8'(gain_step);
    assign gain_next = gain_sum < 0 ? 6'd0 : gain_sum > 63 ? 6'd63 : gain_sum[5:0];

    // count failed fits in a row
    logic [3:0] fails_next;

    assign fails_next = converged | step_due ? 4'd0 : fails_up;

    // update the gate
    // After a reset the first cycle loads the gate registers, since their
    // values are kept through a datapath reset.
    logic loaded;
    logic update;

    assign update = apply & enabled & ~gate_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded       <= 1'b0;
            delay        <= 24'd0;
            gain         <= 6'd0;
            fails        <= 4'd0;
            send         <= 1'b0;
            report_valid <= 1'b0;
        end else begin
            loaded       <= 1'b1;
            send         <= gate_load | update;
            report_valid <= apply;

            if (gate_load | ~loaded) begin
                delay <= {gate_hi, gate_lo};
                gain  <= gain_init;
            end else if (update) begin
                delay <= delay_next;
                gain  <= gain_next;
                fails <= fails_next;
            end
        end
    end

    // report what the fit did to the gate
    always_ff @(posedge clk) begin
        if (apply) begin
            report_delay <= gate_load ? {gate_hi, gate_lo} : update ? delay_next : delay;
            report_gain  <= gate_load ? gain_init : update ? gain_next : gain;
            report_fails <= update ? (converged ? 4'd0 : fails_up) : fails;
        end
    end

endmodule
