// Detector and averager

module detect (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        banks_full,
    output logic        banks_read,
    input  logic [4:0]  block_exponent,
    input  logic [1:0]  echo_tag,
    input  logic        echo_clipped,

    output logic        bank0_en,
    output logic        bank1_en,
    output logic [7:0]  bank_addr,

    output logic        busy,
    output logic        capture,
    output logic        second,
    output logic        a_bank,
    input  logic [31:0] power,

    output logic        wave_own,
    output logic        wave_buf,
    output logic        wave_en,
    output logic        wave_we,
    output logic [8:0]  wave_addr,
    output logic [31:0] wave_wdata,
    input  logic [31:0] wave_rdata,

    input  logic [7:0]  cfg_navg,
    input  logic        cfg_fit,
    input  logic        fit_hold,

    output logic        period_done,
    output logic        period_buf,
    output logic [7:0]  period_echoes,
    output logic [2:0]  period_flags,
    output logic [5:0]  period_emax,
    output logic [1:0]  period_tag,
    output logic        period_fit,

    input  logic        buf_release,
    input  logic        buf_release_id
);

    typedef enum logic [1:0] {
        IDLE,
        CHECK,
        RUN,
        DRAIN
    } state_t;

    state_t      state;
    logic        period_open;
    logic [1:0]  buffer_free;
    logic [7:0]  period_length;
    logic        period_fit_wanted;
    logic        clipped;
    logic        accumulate;
    logic        read_slot;
    logic [8:0]  bank_bin;
    logic [8:0]  read_bin;
    logic [8:0]  write_bin;
    logic [11:1] in_flight;
    logic [1:0]  parity_delay;

    logic        new_tag;
    logic        next_buf;
    logic        issue;
    logic        last_issue;
    logic        drained;
    logic        period_full;

    assign new_tag     = period_open && (echo_tag != period_tag);
    assign next_buf    = buffer_free[!period_buf] ? !period_buf : period_buf;
    assign issue       = (state == RUN) && read_slot;
    assign last_issue  = issue && (bank_bin == 9'd511);
    assign drained     = (state == DRAIN) && (in_flight == 11'd0);
    assign period_full = (period_echoes + 8'd1 == period_length);

    // accept, add and close
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            period_open       <= 1'b0;
            buffer_free       <= 2'b11;
            period_buf        <= 1'b1;
            period_length     <= '0;
            period_fit_wanted <= 1'b0;
            period_echoes     <= '0;
            period_tag        <= '0;
            clipped           <= 1'b0;
            accumulate        <= 1'b0;
            read_slot         <= 1'b0;
            banks_read        <= 1'b0;
            period_done       <= 1'b0;
            period_flags      <= '0;
            period_fit        <= 1'b0;
        end else begin
            banks_read  <= 1'b0;
            period_done <= 1'b0;
            if (buf_release) begin
                buffer_free[buf_release_id] <= 1'b1;
            end
            case (state)
                IDLE: begin
                    // banks_full falls one cycle after banks_read
                    if (banks_full && !banks_read) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (new_tag) begin
                        period_open  <= 1'b0;
                        period_done  <= 1'b1;
                        period_flags <= {1'b0, clipped, 1'b1};
                        period_fit   <= 1'b0;
                    end else if (period_open) begin
                        state     <= RUN;
                        read_slot <= 1'b1;
                        clipped   <= clipped || echo_clipped;
                    end else if (buffer_free[next_buf]) begin
                        state                 <= RUN;
                        read_slot             <= 1'b1;
                        period_open           <= 1'b1;
                        period_buf            <= next_buf;
                        buffer_free[next_buf] <= 1'b0;
                        period_length         <= cfg_navg;
                        period_fit_wanted     <= cfg_fit;
                        period_echoes         <= '0;
                        period_tag            <= echo_tag;
                        clipped               <= echo_clipped;
                        accumulate            <= 1'b0;
                    end else begin
                        state      <= IDLE;
                        banks_read <= 1'b1;
                    end
                end
                RUN: begin
                    read_slot <= !read_slot;
                    if (last_issue) begin
                        state      <= DRAIN;
                        banks_read <= 1'b1;
                    end
                end
                DRAIN: begin
                    if (drained) begin
                        state         <= IDLE;
                        period_echoes <= period_echoes + 8'd1;
                        accumulate    <= 1'b1;
                        if (period_full) begin
                            period_open  <= 1'b0;
                            period_done  <= 1'b1;
                            period_flags <= {period_fit_wanted && fit_hold, clipped, 1'b0};
                            period_fit   <= period_fit_wanted && !fit_hold;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // track the pipeline and count the bins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
            bank_bin  <= '0;
            read_bin  <= '0;
            write_bin <= '0;
        end else begin
            in_flight <= {in_flight[10:1], issue};
            if (issue) begin
                bank_bin <= bank_bin + 9'd1;
            end
            if (in_flight[4]) begin
                read_bin <= read_bin + 9'd1;
            end
            if (in_flight[11]) begin
                write_bin <= write_bin + 9'd1;
            end
        end
    end

    // keep the largest exponent written in the period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_emax <= '0;
        end else if ((state == CHECK) && !period_open) begin
            period_emax <= '0;
        end else if (in_flight[11] && (wave_wdata[31:26] > period_emax)) begin
            period_emax <= wave_wdata[31:26];
        end
    end

    // read bin k from the bank of its parity
    assign bank0_en  = issue && !(^bank_bin);
    assign bank1_en  = issue && (^bank_bin);
    assign bank_addr = bank_bin[8:1];

    always_ff @(posedge clk) begin
        parity_delay <= {parity_delay[0], ^bank_bin};
    end

    // square each bin on the butterfly's multipliers
    assign busy    = (state == RUN) || (state == DRAIN);
    assign capture = in_flight[2];
    assign second  = in_flight[3];
    assign a_bank  = !parity_delay[1];

    // read the stored word, then write the sum, on alternate cycles
    assign wave_own   = period_open;
    assign wave_buf   = period_buf;
    assign wave_en    = (in_flight[4] && accumulate) || in_flight[11];
    assign wave_we    = in_flight[11];
    assign wave_addr  = in_flight[11] ? write_bin : read_bin;

    // gate the datapath clock between echoes
    logic datapath_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gclk        (datapath_clk)
    );

    logic [5:0]  power_exponent;
    logic [25:0] power_mantissa;

    detect_convert u_convert (
        .clk            (datapath_clk),
        .block_exponent (block_exponent),
        .power          (power),
        .power_exponent (power_exponent),
        .power_mantissa (power_mantissa)
    );

    float_add u_add (
        .clk          (datapath_clk),
        .load_old     (in_flight[6]),
        .accumulate   (accumulate),
        .old_word     (wave_rdata),
        .new_exponent (power_exponent),
        .new_mantissa (power_mantissa),
        .sum_word     (wave_wdata)
    );

    // the buffer being filled is never released
    assert property (@(posedge clk) disable iff (!rst_n)
        !(buf_release && period_open && (buf_release_id == period_buf)));

endmodule
