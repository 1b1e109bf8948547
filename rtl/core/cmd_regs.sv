// Configuration registers

module cmd_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write,
    input  logic [7:0]  address,
    input  logic [15:0] value,

    output logic        run,
    output logic        fit,
    output logic        track,
    output logic [7:0]  navg,
    output logic [11:0] gate_hi,
    output logic [11:0] gate_lo,
    output logic [5:0]  gain_init,
    output logic [15:0] tau_ref,
    output logic [15:0] loop_k,
    output logic [5:0]  agc_target,
    output logic [15:0] sigma_init,
    output logic [15:0] noise_start,
    output logic [15:0] pivot_floor,
    output logic [15:0] conv_tau,
    output logic [15:0] conv_sigma,
    output logic [3:0]  acq_fails,
    output logic [15:0] acq_step,
    output logic [15:0] tau_min,
    output logic [15:0] tau_max,
    output logic [15:0] sigma_min,
    output logic [15:0] sigma_max
);

    // clamp the period length to 4 to 128
    logic [7:0] navg_clamped;

    always_comb begin
        if (value < 16'd4) begin
            navg_clamped = 8'd4;
        end else if (value > 16'd128) begin
            navg_clamped = 8'd128;
        end else begin
            navg_clamped = value[7:0];
        end
    end

    // write by address
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run         <= 1'b0;
            fit         <= 1'b0;
            track       <= 1'b0;
            navg        <= 8'd4;
            gate_hi     <= 12'd0;
            gate_lo     <= 12'd0;
            gain_init   <= 6'd32;
            tau_ref     <= 16'd16384;
            loop_k      <= 16'd128;
            agc_target  <= 6'd32;
            sigma_init  <= 16'd4096;
            noise_start <= 16'd8;
            pivot_floor <= 16'd16;
            conv_tau    <= 16'd8;
            conv_sigma  <= 16'd64;
            acq_fails   <= 4'd4;
            acq_step    <= 16'd1024;
            tau_min     <= 16'd2048;
            tau_max     <= 16'd63488;
            sigma_min   <= 16'd512;
            sigma_max   <= 16'd63488;
        end else if (write) begin
            case (address)
                8'h00: begin
                    run   <= value[0];
                    fit   <= value[1];
                    track <= value[2];
                end
                8'h01: navg        <= navg_clamped;
                8'h02: gate_hi     <= value[11:0];
                8'h03: gate_lo     <= value[11:0];
                8'h04: gain_init   <= value[5:0];
                8'h05: tau_ref     <= value;
                8'h06: loop_k      <= value;
                8'h07: agc_target  <= value[5:0];
                8'h08: sigma_init  <= value;
                8'h09: noise_start <= value;
                8'h0A: pivot_floor <= value;
                8'h0B: conv_tau    <= value;
                8'h0C: conv_sigma  <= value;
                8'h0D: acq_fails   <= value[3:0];
                8'h0E: acq_step    <= value;
                8'h0F: tau_min     <= value;
                8'h10: tau_max     <= value;
                8'h11: sigma_min   <= value;
                8'h12: sigma_max   <= value;
                default: ;
            endcase
        end
    end

endmodule
