// Parameter update

module retrack_update (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               begin_fit,
    input  logic        [15:0] sigma_init,
    input  logic        [15:0] conv_tau,
    input  logic        [15:0] conv_sigma,
    input  logic        [15:0] tau_min,
    input  logic        [15:0] tau_max,
    input  logic        [15:0] sigma_min,
    input  logic        [15:0] sigma_max,

    input  logic               init_done,
    input  logic        [15:0] init_amplitude,
    input  logic        [15:0] init_epoch,
    input  logic        [15:0] init_noise,

    input  logic               evaluate,
    input  logic signed [31:0] step_amplitude,
    input  logic signed [31:0] step_epoch,
    input  logic signed [31:0] step_width,

    output logic               verdict,
    output logic               out_of_bounds,
    output logic               converged,

    output logic        [15:0] amplitude,
    output logic        [15:0] epoch,
    output logic        [15:0] width,
    output logic        [15:0] noise
);

    // limits of the fit
    logic [15:0] limit_conv_tau;
    logic [15:0] limit_conv_sigma;
    logic [15:0] limit_tau_min;
    logic [15:0] limit_tau_max;
    logic [15:0] limit_sigma_low;
    logic [15:0] limit_sigma_max;

    always_ff @(posedge clk) begin
        if (begin_fit) begin
            limit_conv_tau   <= conv_tau;
            limit_conv_sigma <= conv_sigma;
            limit_tau_min    <= tau_min;
            limit_tau_max    <= tau_max;
            limit_sigma_low  <= (sigma_min < 16'd512) ? 16'd512 : sigma_min;
            limit_sigma_max  <= sigma_max;
        end
    end

    // The steps are at most half a unit of A and sigma, and 2^11 of tau,
    // so 17 bits hold every step and 18 bits every new value.
    logic signed [16:0] amplitude_step;
    logic signed [16:0] epoch_step;
    logic signed [16:0] width_step;

    assign amplitude_step = 17'(step_amplitude);
    assign epoch_step     = 17'(step_epoch >>> 4);
    assign width_step     = 17'(step_width);

    // check A, tau and sigma in turn
    logic [2:0]         turn;
    logic signed [16:0] step;
    logic        [15:0] value;
    logic        [15:0] low;
    logic        [15:0] high;
    logic        [15:0] tolerance;
    logic signed [17:0] next;
    logic        [16:0] change;
    logic        [15:0] new_amplitude;
    logic        [15:0] new_epoch;
    logic        [15:0] new_width;

    always_comb begin
        if (turn[0]) begin
            step      = amplitude_step;
            value     = amplitude;
            low       = 16'd1;
            high      = 16'd65535;
            tolerance = {8'b0, amplitude[15:8]};
        end else if (turn[1]) begin
            step      = epoch_step;
            value     = epoch;
            low       = limit_tau_min;
            high      = limit_tau_max;
            tolerance = limit_conv_tau;
        end else begin
            step      = width_step;
            value     = width;
            low       = limit_sigma_low;
            high      = limit_sigma_max;
            tolerance = limit_conv_sigma;
        end
    end

    assign next   = signed'({2'b0, value}) + 18'(step);
    assign change = step[16] ? 17'(-step) : 17'(step);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn    <= '0;
            verdict <= 1'b0;
        end else begin
            turn    <= {turn[1:0], evaluate};
            verdict <= turn[2];
        end
    end

    always_ff @(posedge clk) begin
        if (evaluate) begin
            out_of_bounds <= 1'b0;
            converged     <= 1'b1;
        end else if (turn != '0) begin
            if ((next < signed'({2'b0, low})) || (next > signed'({2'b0, high}))) begin
                out_of_bounds <= 1'b1;
            end
            if (change > {1'b0, tolerance}) begin
                converged <= 1'b0;
            end
        end
        if (turn[0]) begin
            new_amplitude <= next[15:0];
        end
        if (turn[1]) begin
            new_epoch <= next[15:0];
        end
        if (turn[2]) begin
            new_width <= next[15:0];
        end
    end

    // load the initial estimate, then every step inside the bounds
    always_ff @(posedge clk) begin
        if (begin_fit) begin
            width <= sigma_init;
        end else if (init_done) begin
            amplitude <= init_amplitude;
            epoch     <= init_epoch;
            noise     <= init_noise;
        end else if (verdict && !out_of_bounds) begin
            amplitude <= new_amplitude;
            epoch     <= new_epoch;
            width     <= new_width;
        end
    end

    // the reciprocal of sigma is only 16 bits wide from here on
    assert property (@(posedge clk) disable iff (!rst_n)
        !begin_fit || (sigma_init >= 16'd512));

endmodule
