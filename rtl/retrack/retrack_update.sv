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

    // new values and step sizes
    logic               evaluate_late;
    logic signed [17:0] new_amplitude;
    logic signed [17:0] new_epoch;
    logic signed [17:0] new_width;
    logic        [16:0] amplitude_change;
    logic        [16:0] epoch_change;
    logic        [16:0] width_change;

    function automatic logic [16:0] magnitude(input logic signed [16:0] value);
        return value[16] ? 17'(-value) : 17'(value);
    endfunction

    always_ff @(posedge clk) begin
        if (evaluate) begin
            new_amplitude    <= signed'({2'b0, amplitude}) + 18'(amplitude_step);
            new_epoch        <= signed'({2'b0, epoch}) + 18'(epoch_step);
            new_width        <= signed'({2'b0, width}) + 18'(width_step);
            amplitude_change <= magnitude(amplitude_step);
            epoch_change     <= magnitude(epoch_step);
            width_change     <= magnitude(width_step);
        end
    end

    // bounds and convergence
    logic amplitude_inside;
    logic epoch_inside;
    logic width_inside;

    assign amplitude_inside = (new_amplitude >= 18'sd1) && (new_amplitude <= 18'sd65535);
    assign epoch_inside     = (new_epoch >= signed'({2'b0, limit_tau_min}))
                           && (new_epoch <= signed'({2'b0, limit_tau_max}));
    assign width_inside     = (new_width >= signed'({2'b0, limit_sigma_low}))
                           && (new_width <= signed'({2'b0, limit_sigma_max}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evaluate_late <= 1'b0;
            verdict       <= 1'b0;
        end else begin
            evaluate_late <= evaluate;
            verdict       <= evaluate_late;
        end
    end

    always_ff @(posedge clk) begin
        if (evaluate_late) begin
            out_of_bounds <= !(amplitude_inside && epoch_inside && width_inside);
            converged     <= (epoch_change <= {1'b0, limit_conv_tau})
                          && (width_change <= {1'b0, limit_conv_sigma})
                          && (amplitude_change <= {9'b0, amplitude[15:8]});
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
            amplitude <= new_amplitude[15:0];
            epoch     <= new_epoch[15:0];
            width     <= new_width[15:0];
        end
    end

    // the reciprocal of sigma is only 16 bits wide from here on
    assert property (@(posedge clk) disable iff (!rst_n)
        !begin_fit || (sigma_init >= 16'd512));

endmodule
