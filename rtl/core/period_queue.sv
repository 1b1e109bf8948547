// Closed periods, fits and buffer release

module period_queue (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        period_done,
    input  logic        period_buf,
    input  logic [7:0]  period_echoes,
    input  logic [2:0]  period_flags,
    input  logic [5:0]  period_emax,
    input  logic [1:0]  period_tag,
    input  logic        period_fit,
    input  logic [7:0]  prf_count,

    input  logic        record_buf,
    output logic        wave_ready,
    output logic        wave_select,
    output logic [15:0] wave_period,
    output logic [7:0]  wave_echoes,
    output logic [7:0]  wave_prf,
    output logic [2:0]  wave_flags,
    output logic [5:0]  wave_emax,
    output logic [1:0]  wave_tag,
    input  logic        wave_sent,

    input  logic        retrack_hold,
    input  logic        retrack_hold_next,
    output logic        fit_start,
    output logic        fit_buf,
    output logic [5:0]  fit_emax,
    output logic        fit_clipped,
    output logic [15:0] fit_period,
    output logic        fit_busy,

    input  logic        report_valid,
    output logic        fit_ready,
    input  logic        fit_sent,

    output logic        buf_release,
    output logic        buf_release_id
);

    // describe each closed period by its buffer
    logic [15:0] period_number;
    logic [15:0] number   [2];
    logic [7:0]  echoes   [2];
    logic [7:0]  prf      [2];
    logic [2:0]  flags    [2];
    logic [5:0]  emax     [2];
    logic [1:0]  tag      [2];
    logic [1:0]  in_use;
    logic [1:0]  wave_due;
    logic [1:0]  fit_due;
    logic        older;

    always_ff @(posedge clk) begin
        if (period_done) begin
            number[period_buf] <= period_number;
            echoes[period_buf] <= period_echoes;
            prf[period_buf]    <= prf_count;
            flags[period_buf]  <= period_flags;
            emax[period_buf]   <= period_emax;
            tag[period_buf]    <= period_tag;
        end
    end

    // serve records and fits oldest first
    logic fit_select;
    logic fit_wanted;
    logic start;
    logic record_due;
    logic wave_clear_fit;

    assign wave_ready  = |wave_due;
    assign wave_select = wave_due[older] ? older : ~older;
    assign fit_select  = fit_due[older] ? older : ~older;
    assign fit_wanted  = |fit_due;

    // A fit starts only once the last fit record has left, because the
    // retracker holds its results only until the next start.
    assign start = fit_wanted & ~fit_busy & ~record_due & ~retrack_hold & ~retrack_hold_next;

    assign wave_clear_fit = wave_sent & (record_buf == fit_buf);

    // release a buffer once its record is out and its fit is done
    logic [1:0] releasable;
    logic       release_id;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : state
        assign releasable[buffer] = in_use[buffer] & ~wave_due[buffer] & ~fit_due[buffer]
                                  & ~(fit_busy & (fit_buf == buffer));
    end

    assign release_id = ~releasable[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_number  <= 16'd0;
            in_use         <= 2'b00;
            wave_due       <= 2'b00;
            fit_due        <= 2'b00;
            older          <= 1'b0;
            buf_release    <= 1'b0;
            buf_release_id <= 1'b0;
        end else begin
            buf_release    <= |releasable;
            buf_release_id <= release_id;

            if (|releasable) begin
                in_use[release_id] <= 1'b0;
            end

            if (wave_sent) begin
                wave_due[record_buf] <= 1'b0;
            end

            if (start) begin
                fit_due[fit_select] <= 1'b0;
            end

            if (period_done) begin
                period_number          <= period_number + 16'd1;
                in_use[period_buf]     <= 1'b1;
                wave_due[period_buf]   <= 1'b1;
                fit_due[period_buf]    <= period_fit;
                older                  <= in_use[~period_buf] ? ~period_buf : period_buf;
            end
        end
    end

    // follow the fit until the loop has used its result
    logic wave_before_fit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_start       <= 1'b0;
            fit_busy        <= 1'b0;
            record_due      <= 1'b0;
            wave_before_fit <= 1'b0;
        end else begin
            fit_start  <= start;
            fit_busy   <= start | (fit_busy & ~report_valid);
            record_due <= report_valid | (record_due & ~fit_sent);

            if (start) begin
                wave_before_fit <= ~wave_due[fit_select] | (wave_sent & (record_buf == fit_select));
            end else begin
                wave_before_fit <= wave_before_fit | wave_clear_fit;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            fit_buf     <= fit_select;
            fit_emax    <= emax[fit_select];
            fit_clipped <= flags[fit_select][1];
            fit_period  <= number[fit_select];
        end
    end

    // a fit record follows its own waveform record
    assign fit_ready = record_due & wave_before_fit;

    // describe the record being sent
    assign wave_period = number[record_buf];
    assign wave_echoes = echoes[record_buf];
    assign wave_prf    = prf[record_buf];
    assign wave_flags  = flags[record_buf];
    assign wave_emax   = emax[record_buf];
    assign wave_tag    = tag[record_buf];

endmodule
