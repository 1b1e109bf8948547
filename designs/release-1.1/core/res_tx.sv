// Result link

module res_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tick,

    input  logic        wave_ready,
    input  logic        wave_select,
    input  logic [15:0] wave_period,
    input  logic [7:0]  wave_echoes,
    input  logic [7:0]  wave_prf,
    input  logic [2:0]  wave_flags,
    input  logic [5:0]  wave_emax,
    input  logic [1:0]  wave_tag,
    output logic        record_buf,
    output logic        wave_sent,

    input  logic        table_refused,
    input  logic        bad_opcode,
    output logic        flags_clear,

    input  logic        fit_ready,
    input  logic [15:0] fit_period,
    input  logic [5:0]  fit_emax,
    input  logic [1:0]  fit_status,
    input  logic [3:0]  fit_steps,
    input  logic [15:0] fit_tau,
    input  logic [15:0] fit_sigma,
    input  logic [15:0] fit_amp,
    input  logic [15:0] fit_noise,
    input  logic [23:0] report_delay,
    input  logic [5:0]  report_gain,
    input  logic [3:0]  report_fails,
    output logic        fit_sent,

    output logic        tx_req,
    output logic [8:0]  tx_addr,
    input  logic        tx_grant,
    input  logic        tx_valid,
    input  logic [31:0] tx_data,

    output logic        res_valid,
    output logic [7:0]  res_data
);

    typedef enum logic [1:0] {
        IDLE,
        HEAD,
        BINS,
        FIT
    } mode_t;

    mode_t      mode;
    logic [4:0] index;
    logic [1:0] phase;
    logic [8:0] bin;

    // pick the header or fit byte
    logic [7:0] field;

    always_comb begin
        if (mode == FIT) begin
            case (index)
                5'd0:    field = 8'hA5;
                5'd1:    field = 8'h46;
                5'd2:    field = fit_period[15:8];
                5'd3:    field = fit_period[7:0];
                5'd4:    field = {fit_steps, 2'b00, fit_status};
                5'd5:    field = fit_tau[15:8];
                5'd6:    field = fit_tau[7:0];
                5'd7:    field = fit_sigma[15:8];
                5'd8:    field = fit_sigma[7:0];
                5'd9:    field = fit_amp[15:8];
                5'd10:   field = fit_amp[7:0];
                5'd11:   field = {2'b00, fit_emax};
                5'd12:   field = fit_noise[15:8];
                5'd13:   field = fit_noise[7:0];
                5'd14:   field = report_delay[23:16];
                5'd15:   field = report_delay[15:8];
                5'd16:   field = report_delay[7:0];
                5'd17:   field = {2'b00, report_gain};
                5'd18:   field = {4'd0, report_fails};
                default: field = 8'h00;
            endcase
        end else begin
            case (index)
                5'd0:    field = 8'hA5;
                5'd1:    field = 8'h57;
                5'd2:    field = wave_period[15:8];
                5'd3:    field = wave_period[7:0];
                5'd4:    field = wave_echoes;
                5'd5:    field = wave_prf;
                5'd6:    field = {3'd0, bad_opcode, table_refused, wave_flags};
                5'd7:    field = {2'b00, wave_emax};
                5'd8:    field = {6'd0, wave_tag};
                default: field = 8'h00;
            endcase
        end
    end

    // hold up to two bin words
    logic [31:0] slot [2];
    logic        slot_write;
    logic        slot_read;
    logic [1:0]  held;
    logic [1:0]  inflight;
    logic        fetching;
    logic        fetch_end;
    logic        issue;
    logic        granted;
    logic        pop;
    logic [7:0]  bin_byte;

    assign fetching = (mode == HEAD) | (mode == BINS);
    assign issue    = fetching & ~fetch_end & ~tx_req & ({1'b0, held} + {1'b0, inflight} < 3'd2);
    assign granted  = tx_req & tx_grant;
    assign pop      = tick & (mode == BINS) & (held != 2'd0) & (phase == 2'd3);

    // send the bin word most significant byte first
    always_comb begin
        case (phase)
            2'd0:    bin_byte = slot[slot_read][31:24];
            2'd1:    bin_byte = slot[slot_read][23:16];
            2'd2:    bin_byte = slot[slot_read][15:8];
            default: bin_byte = slot[slot_read][7:0];
        endcase
    end

    // ask for the next bin
    // The request and its address stay until the grant, since the
    // retracker takes every cycle that it asks for.
    logic start_wave;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_req     <= 1'b0;
            tx_addr    <= 9'd0;
            fetch_end  <= 1'b0;
            inflight   <= 2'd0;
            held       <= 2'd0;
            slot_write <= 1'b0;
            slot_read  <= 1'b0;
        end else begin
            tx_req   <= issue | (tx_req & ~tx_grant);
            inflight <= inflight + {1'b0, issue} - {1'b0, tx_valid};
            held     <= held + {1'b0, tx_valid} - {1'b0, pop};

            if (start_wave) begin
                tx_addr   <= 9'd0;
                fetch_end <= 1'b0;
            end else if (granted) begin
                tx_addr   <= tx_addr + 9'd1;
                fetch_end <= tx_addr == 9'd511;
            end

            if (tx_valid) begin
                slot_write <= ~slot_write;
            end

            if (pop) begin
                slot_read <= ~slot_read;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tx_valid) begin
            slot[slot_write] <= tx_data;
        end
    end

    // send one byte at each rising edge of res_clk
    logic       byte_valid;
    logic [7:0] byte_data;

    assign start_wave = tick & (mode == IDLE) & ~fit_ready & wave_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode        <= IDLE;
            index       <= 5'd0;
            phase       <= 2'd0;
            bin         <= 9'd0;
            record_buf  <= 1'b0;
            byte_valid  <= 1'b0;
            byte_data   <= 8'd0;
            wave_sent   <= 1'b0;
            fit_sent    <= 1'b0;
            flags_clear <= 1'b0;
        end else begin
            wave_sent   <= 1'b0;
            fit_sent    <= 1'b0;
            flags_clear <= tick & (mode == HEAD) & (index == 5'd6);

            if (tick) begin
                case (mode)
                    IDLE: begin
                        byte_valid <= 1'b0;
                        index      <= 5'd0;
                        if (fit_ready) begin
                            mode <= FIT;
                        end else if (wave_ready) begin
                            mode       <= HEAD;
                            record_buf <= wave_select;
                        end
                    end
                    HEAD: begin
                        byte_valid <= 1'b1;
                        byte_data  <= field;
                        index      <= index + 5'd1;
                        if (index == 5'd9) begin
                            mode <= BINS;
                        end
                    end
                    BINS: begin
                        byte_valid <= held != 2'd0;
                        if (held != 2'd0) begin
                            byte_data <= bin_byte;
                            phase     <= phase + 2'd1;
                        end
                        if (pop) begin
                            bin <= bin + 9'd1;
                        end
                        if (pop & (bin == 9'd511)) begin
                            mode      <= IDLE;
                            wave_sent <= 1'b1;
                        end
                    end
                    default: begin
                        byte_valid <= 1'b1;
                        byte_data  <= field;
                        index      <= index + 5'd1;
                        if (index == 5'd19) begin
                            mode     <= IDLE;
                            fit_sent <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // launch on the falling edge
    // These are the last flip-flops before the pads, with nothing between,
    // and the scan chains end on res_data[3:0].
    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= byte_valid;
        end
    end

    always_ff @(negedge clk) begin
        res_data <= byte_data;
    end

endmodule
