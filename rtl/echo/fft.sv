// FFT sequencer

module fft (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        echo_ready,
    input  logic        echo_half,
    output logic        echo_taken,
    input  logic        fft_hold,
    output logic        fft_idle,

    output logic        ibuf_ren,
    output logic [8:0]  ibuf_addr,
    input  logic [31:0] ibuf_rdata,

    output logic        tw_en,
    output logic [7:0]  tw_addr,

    output logic        bank_en,
    output logic        bank_we,
    output logic [7:0]  bank0_addr,
    output logic [7:0]  bank1_addr,

    output logic        capture,
    output logic        second,
    output logic        pair,
    output logic        first_stage,
    output logic        negate,
    output logic        a_bank,
    output logic        swap,
    output logic [1:0]  stage_shift,
    input  logic        above_half,
    input  logic        above_quarter,

    output logic        banks_full,
    input  logic        banks_read,
    output logic [4:0]  block_exponent,
    output logic [1:0]  echo_tag,
    output logic        echo_clipped
);

    localparam int BUDGET = 4608;

    typedef enum logic [1:0] {
        IDLE,
        READ,
        DRAIN
    } state_t;

    state_t     state;
    logic       half;
    logic [7:0] span_mask;
    logic [7:0] read_index;
    logic [7:0] write_index;
    logic [7:0] twiddle_index;
    logic       write_slot;
    logic [7:1] in_flight;
    logic [1:0] negate_delay;
    logic [1:0] parity_delay;
    logic       half_seen;
    logic       quarter_seen;

    logic       last_stage;
    logic       start;
    logic       issue;
    logic       last_issue;
    logic       sine_read;
    logic       bank_write;
    logic       drained;
    logic [1:0] next_shift;

    assign first_stage = (span_mask == 8'd0);
    assign last_stage  = span_mask[7];
    assign fft_idle    = (state == IDLE);
    assign start       = fft_idle && echo_ready && !fft_hold && !banks_full;

    // Stage 1 issues a butterfly in every cycle. Later stages alternate a read
    // slot and a write slot, and the pipeline latency is odd, so every write
    // lands in a write slot.
    assign issue      = (state == READ) && (first_stage || !write_slot);
    assign last_issue = issue && (read_index == 8'd255);
    assign sine_read  = in_flight[1] && !first_stage;
    assign bank_write = first_stage ? in_flight[6] : in_flight[7];
    assign drained    = (state == DRAIN) && (in_flight == 7'd0);
    assign next_shift = half_seen ? 2'd2 : (quarter_seen ? 2'd1 : 2'd0);

    // sequence the stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            half           <= 1'b0;
            span_mask      <= '0;
            read_index     <= '0;
            write_slot     <= 1'b0;
            echo_taken     <= 1'b0;
            banks_full     <= 1'b0;
            stage_shift    <= '0;
            block_exponent <= '0;
        end else begin
            echo_taken <= first_stage && last_issue;
            if (banks_read) begin
                banks_full <= 1'b0;
            end
            case (state)
                IDLE: begin
                    if (start) begin
                        state     <= READ;
                        half      <= echo_half;
                        span_mask <= '0;
                    end
                end
                READ: begin
                    write_slot <= !write_slot;
                    if (issue) begin
                        read_index <= read_index + 8'd1;
                    end
                    if (last_issue) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drained && last_stage) begin
                        state      <= IDLE;
                        banks_full <= 1'b1;
                    end else if (drained) begin
                        state       <= READ;
                        span_mask   <= {span_mask[6:0], 1'b1};
                        write_slot  <= 1'b0;
                        stage_shift <= next_shift;
                        // clear at stage 2, not at start, so the detector still sees the last exponent
                        block_exponent <= (first_stage ? 5'd0 : block_exponent) + 5'(next_shift);
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // track the pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[6:1], issue};
        end
    end

    // count writes and step the twiddle by 256 over the span
    logic [7:0] span_top;
    logic [7:0] twiddle_step;

    assign span_top     = span_mask & ~{1'b0, span_mask[7:1]};
    assign twiddle_step = {span_top[0], span_top[1], span_top[2], span_top[3],
                           span_top[4], span_top[5], span_top[6], span_top[7]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index   <= '0;
            twiddle_index <= '0;
        end else begin
            if (bank_write) begin
                write_index <= write_index + 8'd1;
            end
            if (sine_read) begin
                twiddle_index <= twiddle_index + twiddle_step;
            end
        end
    end

    // collect the block floating point flags of a stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_seen    <= 1'b0;
            quarter_seen <= 1'b0;
        end else if (drained) begin
            half_seen    <= 1'b0;
            quarter_seen <= 1'b0;
        end else if (bank_write) begin
            half_seen    <= half_seen || above_half;
            quarter_seen <= quarter_seen || above_quarter;
        end
    end

    // take the tag of sample 0 and the clip flags of all samples
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            echo_tag     <= '0;
            echo_clipped <= 1'b0;
        end else begin
            if (start) begin
                echo_clipped <= 1'b0;
            end else if (first_stage && in_flight[2]) begin
                echo_clipped <= echo_clipped || ibuf_rdata[5];
            end
            if (first_stage && in_flight[2] && !in_flight[3]) begin
                echo_tag <= ibuf_rdata[7:6];
            end
        end
    end

    // derive the butterfly positions
    logic [7:0] bank_index;
    logic [8:0] position_a;
    logic [8:0] position_b;
    logic       parity;
    logic       write_parity;

    assign bank_index   = bank_write ? write_index : read_index;
    assign position_a   = {bank_index & ~span_mask, 1'b0} | {1'b0, bank_index & span_mask};
    assign position_b   = position_a | ({span_mask, 1'b1} & ~{1'b0, span_mask});
    assign parity       = ^bank_index;
    assign write_parity = ^write_index;

    assign bank_en    = bank_write || (issue && !first_stage);
    assign bank_we    = bank_write;
    assign bank0_addr = parity ? position_b[8:1] : position_a[8:1];
    assign bank1_addr = parity ? position_a[8:1] : position_b[8:1];

    // derive the twiddle addresses
    logic       twiddle_negative;
    logic [7:0] cosine_addr;
    logic [7:0] sine_addr;
    logic [7:0] reversed_index;

    assign twiddle_negative = twiddle_index[7] && (twiddle_index[6:0] != 7'd0);
    assign cosine_addr      = twiddle_negative ? 8'd0 - twiddle_index : twiddle_index;
    assign sine_addr        = twiddle_negative ? {1'b0, twiddle_index[6:0]} : 8'd128 - twiddle_index;
    assign reversed_index   = {read_index[0], read_index[1], read_index[2], read_index[3],
                               read_index[4], read_index[5], read_index[6], read_index[7]};

    assign tw_en   = issue || sine_read;
    assign tw_addr = first_stage ? reversed_index : (sine_read ? sine_addr : cosine_addr);

    assign ibuf_ren  = issue && first_stage;
    assign ibuf_addr = {half, reversed_index};

    // carry the read-time sign and bank to the capture
    always_ff @(posedge clk) begin
        negate_delay <= {negate_delay[0], twiddle_negative};
        parity_delay <= {parity_delay[0], parity};
    end

    // drive the butterfly datapath
    assign capture = in_flight[2];
    assign second  = in_flight[3];
    assign pair    = in_flight[4];
    assign negate  = negate_delay[1];
    assign a_bank  = parity_delay[1];
    assign swap    = write_parity;

    // a transform ends within the cycle budget
    logic [12:0] elapsed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed <= '0;
        end else if (fft_idle) begin
            elapsed <= '0;
        end else begin
            elapsed <= elapsed + 13'd1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
        fft_idle || (32'(elapsed) < BUDGET));

    // reads and writes of the banks never share a cycle
    assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_write && issue && !first_stage));

endmodule
