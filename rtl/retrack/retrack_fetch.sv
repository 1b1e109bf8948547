// Retracker bin fetch

module retrack_fetch #(
    parameter int LANES = 2
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              begin_fit,
    input  logic [5:0]        emax,
    input  logic              init_start,
    input  logic              pass_start,
    output logic              issue_done,

    output logic              wave_req,
    output logic [8:0]        wave_addr,
    input  logic              wave_valid,
    input  logic [31:0]       wave_data,

    output logic              word_valid,
    output logic [15:0]       word,

    output logic              decay_read,
    output logic              decay_parity,
    output logic [7:0]        decay_addr,
    input  logic [15:0]       decay_even,
    input  logic [15:0]       decay_odd,
    output logic [15:0]       decay,

    output logic [LANES-1:0]  lane_start,
    output logic [15:0]       lane_wave
);

    // Lane stage at which W - m is formed, and so the cycle after its
    // start at which a lane takes its waveform bin from the queue.
    localparam int TAKE = 11;

    // waveform exponent of the fit
    logic [5:0] fit_emax;

    always_ff @(posedge clk) begin
        if (begin_fit) begin
            fit_emax <= emax;
        end
    end

    // issue bins in order
    typedef enum logic [1:0] {
        IDLE,
        INIT,
        PASS
    } mode_t;

    mode_t      mode;
    logic [9:0] bin;
    logic [1:0] phase;
    logic       issue;
    logic       pass_issue;

    assign issue_done = bin[9];
    assign issue      = (mode == INIT) ? (phase[0] == 1'b0)
                      : (mode == PASS) ? (32'(phase) < LANES) : 1'b0;
    assign pass_issue = (mode == PASS) && issue;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode  <= IDLE;
            bin   <= '0;
            phase <= '0;
        end else begin
            if (init_start) begin
                mode  <= INIT;
                bin   <= '0;
                phase <= '0;
            end else if (pass_start) begin
                mode  <= PASS;
                bin   <= '0;
                phase <= '0;
            end else if (mode != IDLE) begin
                phase <= phase + 2'd1;
                if (issue) begin
                    bin <= bin + 10'd1;
                    if (bin == 10'd511) begin
                        mode <= IDLE;
                    end
                end
            end
        end
    end

    assign wave_req     = issue;
    assign wave_addr    = bin[8:0];
    assign decay_read   = pass_issue;
    assign decay_parity = bin[0];
    assign decay_addr   = bin[8:1];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_start[lane] = pass_issue && (32'(phase) == lane);
        end
    end

    // pick the decay word of the bin issued two cycles ago
    logic [1:0] parity_delay;

    always_ff @(posedge clk) begin
        parity_delay <= {parity_delay[0], bin[0]};
    end

    assign decay = parity_delay[1] ? decay_odd : decay_even;

    // normalize each returned bin to 16 bits
    logic [5:0]  bin_exponent;
    logic [25:0] bin_mantissa;
    logic [6:0]  shift;

    assign bin_exponent = wave_data[31:26];
    assign bin_mantissa = wave_data[25:0];
    assign shift        = 7'(fit_emax) - 7'(bin_exponent) + 7'd11;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= wave_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (wave_valid) begin
            word <= (shift >= 7'd26) ? 16'd0 : 16'(bin_mantissa >> shift);
        end
    end

    // queue the bins of a pass until the lanes take them
    logic          queue_words;
    logic [TAKE:1] take_delay;
    logic          take;
    logic          push;
    logic [3:0]    write_pointer;
    logic [3:0]    read_pointer;
    logic [15:0]   queue [8];

    assign take = take_delay[TAKE];
    assign push = word_valid && queue_words;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_words   <= 1'b0;
            take_delay    <= '0;
            write_pointer <= '0;
            read_pointer  <= '0;
        end else begin
            if (init_start) begin
                queue_words <= 1'b0;
            end else if (pass_start) begin
                queue_words <= 1'b1;
            end
            take_delay <= {take_delay[TAKE-1:1], pass_issue};
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (take) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue[write_pointer[2:0]] <= word;
        end
    end

    assign lane_wave = queue[read_pointer[2:0]];

    // a bin must be back before its lane needs it, and the queue never overflows
    assert property (@(posedge clk) disable iff (!rst_n)
        !take || (write_pointer != read_pointer));
    assert property (@(posedge clk) disable iff (!rst_n)
        !push || (4'(write_pointer - read_pointer) != 4'd8));

endmodule
