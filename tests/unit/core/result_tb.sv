// Result path testbench

module result_tb;

    localparam string VECTORS = "build/unit/core/";
    localparam int PERIOD_LINES = 15 + 512;
    localparam int WAVE_BYTES = 2058;
    localparam int FIT_BYTES = 20;

    int errors = 0;

    // clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic datapath_reset_request = 1'b0;

    always #4.1665 clk = ~clk;

    logic clk_rst_n;
    logic datapath_rst_n;
    logic res_clk;
    logic rg_clk;
    logic res_tick;
    logic rg_tick;
    logic res_launch;
    logic rg_launch;
    logic port_clear;

    clock_reset u_clock_reset (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (1'b0),
        .adc_clk_pin            (1'b0),
        .cmd_clk_pin            (1'b0),
        .datapath_reset_request (datapath_reset_request),
        .adc_reset_request      (1'b0),
        .adc_clk                (),
        .cmd_clk                (),
        .clk_rst_n              (clk_rst_n),
        .datapath_rst_n         (datapath_rst_n),
        .adc_rst_n              (),
        .adc_rx_clear           (),
        .cmd_rst_n              (),
        .res_clk_div            (res_clk),
        .rg_clk_div             (rg_clk),
        .res_tick               (res_tick),
        .rg_tick                (rg_tick),
        .res_launch             (res_launch),
        .rg_launch              (rg_launch),
        .port_clear             (port_clear)
    );

    // registers
    logic [15:0] settings [9];
    logic        gate_load = 1'b0;

    // echo processor side
    logic        period_done = 1'b0;
    logic        period_buf = 1'b0;
    logic [7:0]  period_echoes = 8'd0;
    logic [2:0]  period_flags = 3'd0;
    logic [5:0]  period_emax = 6'd0;
    logic [1:0]  period_tag = 2'd0;
    logic        period_fit = 1'b0;
    logic        buf_release;
    logic        buf_release_id;

    // retracker side
    logic        fit_start;
    logic        fit_buf;
    logic [5:0]  fit_emax;
    logic        fit_done = 1'b0;
    logic [1:0]  fit_status = 2'd0;
    logic [3:0]  fit_steps = 4'd0;
    logic [15:0] fit_tau = 16'd0;
    logic [15:0] fit_sigma = 16'd0;
    logic [15:0] fit_amp = 16'd0;
    logic [15:0] fit_noise = 16'd0;

    // command side
    logic        table_refused = 1'b0;
    logic        bad_opcode = 1'b0;
    logic        flags_clear;
    logic        prf_sync = 1'b0;

    always @(posedge clk) begin
        if (flags_clear) begin
            table_refused <= 1'b0;
            bad_opcode    <= 1'b0;
        end
    end

    // units under test
    logic [7:0]  prf_count;
    logic [1:0]  gate_gray;
    logic        record_buf;
    logic        wave_ready;
    logic        wave_select;
    logic [15:0] wave_period;
    logic [7:0]  wave_echoes;
    logic [7:0]  wave_prf;
    logic [2:0]  wave_flags;
    logic [5:0]  wave_emax;
    logic [1:0]  wave_tag;
    logic        wave_sent;
    logic        fit_clipped;
    logic [15:0] fit_period;
    logic        fit_busy;
    logic        report_valid;
    logic        fit_ready;
    logic        fit_sent;
    logic        gate_send;
    logic [23:0] gate_delay;
    logic [5:0]  gate_gain;
    logic [23:0] report_delay;
    logic [5:0]  report_gain;
    logic [3:0]  report_fails;
    logic        update_sent;
    logic        tx_req;
    logic [8:0]  tx_addr;
    logic        tx_grant;
    logic        tx_valid;
    logic [31:0] tx_data;
    logic        res_valid;
    logic [7:0]  res_data;
    logic        rg_strobe;
    logic [11:0] rg_data;

    period_queue u_period_queue (
        .clk               (clk),
        .rst_n             (datapath_rst_n),
        .period_done       (period_done),
        .period_buf        (period_buf),
        .period_echoes     (period_echoes),
        .period_flags      (period_flags),
        .period_emax       (period_emax),
        .period_tag        (period_tag),
        .period_fit        (period_fit),
        .prf_count         (prf_count),
        .record_buf        (record_buf),
        .wave_ready        (wave_ready),
        .wave_select       (wave_select),
        .wave_period       (wave_period),
        .wave_echoes       (wave_echoes),
        .wave_prf          (wave_prf),
        .wave_flags        (wave_flags),
        .wave_emax         (wave_emax),
        .wave_tag          (wave_tag),
        .wave_sent         (wave_sent),
        .retrack_hold      (1'b0),
        .retrack_hold_next (1'b0),
        .fit_start         (fit_start),
        .fit_buf           (fit_buf),
        .fit_emax          (fit_emax),
        .fit_clipped       (fit_clipped),
        .fit_period        (fit_period),
        .fit_busy          (fit_busy),
        .report_valid      (report_valid),
        .fit_ready         (fit_ready),
        .fit_sent          (fit_sent),
        .buf_release       (buf_release),
        .buf_release_id    (buf_release_id)
    );

    track u_track (
        .clk          (clk),
        .rst_n        (datapath_rst_n),
        .gate_load    (gate_load),
        .gate_hi      (settings[1][11:0]),
        .gate_lo      (settings[2][11:0]),
        .gain_init    (settings[3][5:0]),
        .tau_ref      (settings[4]),
        .loop_k       (settings[5]),
        .agc_target   (settings[6][5:0]),
        .acq_fails    (settings[7][3:0]),
        .acq_step     (settings[8]),
        .track_enable (settings[0][2]),
        .fit_done     (fit_done),
        .fit_status   (fit_status),
        .fit_tau      (fit_tau),
        .fit_emax     (fit_emax),
        .fit_clipped  (fit_clipped),
        .send         (gate_send),
        .delay        (gate_delay),
        .gain         (gate_gain),
        .report_valid (report_valid),
        .report_delay (report_delay),
        .report_gain  (report_gain),
        .report_fails (report_fails)
    );

    rg_tx u_rg_tx (
        .clk         (clk),
        .rst_n       (datapath_rst_n),
        .chip_rst_n  (clk_rst_n),
        .tick        (rg_tick),
        .launch      (rg_launch),
        .clear       (port_clear),
        .send        (gate_send),
        .delay       (gate_delay),
        .gain        (gate_gain),
        .update_sent (update_sent),
        .rg_strobe   (rg_strobe),
        .rg_data     (rg_data)
    );

    prf_counter u_prf_counter (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .datapath_rst_n (datapath_rst_n),
        .prf_sync       (prf_sync),
        .update_sent    (update_sent),
        .period_done    (period_done),
        .prf_count      (prf_count),
        .gate_gray      (gate_gray)
    );

    res_tx u_res_tx (
        .clk           (clk),
        .rst_n         (datapath_rst_n),
        .chip_rst_n    (clk_rst_n),
        .tick          (res_tick),
        .launch        (res_launch),
        .clear         (port_clear),
        .wave_ready    (wave_ready),
        .wave_select   (wave_select),
        .wave_period   (wave_period),
        .wave_echoes   (wave_echoes),
        .wave_prf      (wave_prf),
        .wave_flags    (wave_flags),
        .wave_emax     (wave_emax),
        .wave_tag      (wave_tag),
        .record_buf    (record_buf),
        .wave_sent     (wave_sent),
        .table_refused (table_refused),
        .bad_opcode    (bad_opcode),
        .flags_clear   (flags_clear),
        .fit_ready     (fit_ready),
        .fit_period    (fit_period),
        .fit_emax      (fit_emax),
        .fit_status    (fit_status),
        .fit_steps     (fit_steps),
        .fit_tau       (fit_tau),
        .fit_sigma     (fit_sigma),
        .fit_amp       (fit_amp),
        .fit_noise     (fit_noise),
        .report_delay  (report_delay),
        .report_gain   (report_gain),
        .report_fails  (report_fails),
        .fit_sent      (fit_sent),
        .tx_req        (tx_req),
        .tx_addr       (tx_addr),
        .tx_grant      (tx_grant),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .res_valid     (res_valid),
        .res_data      (res_data)
    );

    // vectors
    logic [31:0] counts [3];
    logic [31:0] periods [16384];
    logic [7:0]  stream [32768];
    logic [11:0] gates [256];
    int          period_count;
    int          stream_count;
    int          gate_count;

    // waveform buffers, read when the retracker leaves a cycle free
    logic [31:0] wave [2][512];
    logic        retrack_reading = 1'b0;
    logic [2:0]  valid_pipe = 3'd0;
    logic [31:0] data_pipe [3];

    always @(posedge clk) begin
        retrack_reading <= $urandom_range(99) < 40;
    end

    assign tx_grant = tx_req & ~retrack_reading;

    always @(posedge clk) begin
        valid_pipe   <= {valid_pipe[1:0], tx_grant};
        data_pipe[0] <= wave[record_buf][tx_addr];
        data_pipe[1] <= data_pipe[0];
        data_pipe[2] <= data_pipe[1];
    end

    assign tx_valid = valid_pipe[2];
    assign tx_data  = data_pipe[2];

    // release buffers
    logic [1:0] buffer_free = 2'b11;

    always @(posedge clk) begin
        if (buf_release) begin
            if (buffer_free[buf_release_id]) begin
                $display("result_tb: ERROR buffer %0d released twice", buf_release_id);
                errors++;
            end
            buffer_free[buf_release_id] <= 1'b1;
        end
    end

    // fit each period after a short delay, in the order closed
    int fit_queue [$];
    int fits_started = 0;

    always @(posedge clk) begin
        if (fit_start) begin
            automatic int number = fit_queue.pop_front();
            automatic int base = number * PERIOD_LINES;
            fits_started++;
            if (fit_buf !== periods[base][0] || fit_emax !== periods[base + 6][5:0]) begin
                $display("result_tb: ERROR fit of period %0d started on buffer %0d with exponent %0d", number, fit_buf, fit_emax);
                errors++;
            end
            fork
                begin
                    repeat (100) @(posedge clk);
                    fit_status <= periods[base + 9][1:0];
                    fit_steps  <= periods[base + 10][3:0];
                    fit_tau    <= periods[base + 11][15:0];
                    fit_sigma  <= periods[base + 12][15:0];
                    fit_amp    <= periods[base + 13][15:0];
                    fit_noise  <= periods[base + 14][15:0];
                    fit_done   <= 1'b1;
                    @(posedge clk);
                    fit_done   <= 1'b0;
                end
            join_none
        end
    end

    // check the result link at each rising edge of res_clk
    int  byte_index = 0;
    int  record_byte = 0;
    bit  stream_open = 1'b1;
    bit  capture = 1'b0;
    int  after_reset = 0;
    logic [7:0] after_reset_bytes [10];

    always @(posedge res_clk) begin
        if (res_valid & stream_open) begin
            if (byte_index >= stream_count) begin
                $display("result_tb: ERROR extra byte %02x", res_data);
                errors++;
            end else begin
                if (res_data !== stream[byte_index]) begin
                    $display("result_tb: ERROR byte %0d is %02x, expected %02x", byte_index, res_data, stream[byte_index]);
                    errors++;
                end
                record_byte++;
                if (record_byte == (stream[byte_index - record_byte + 2] == 8'h57 ? WAVE_BYTES : FIT_BYTES)) begin
                    $display("result_tb: %s record of period %0d received", record_byte == WAVE_BYTES ? "waveform" : "fit",
                             {stream[byte_index - record_byte + 3], stream[byte_index - record_byte + 4]});
                    record_byte = 0;
                end
                byte_index++;
            end
        end else if (res_valid & capture & (after_reset < 10)) begin
            after_reset_bytes[after_reset] = res_data;
            after_reset++;
        end
    end

    // launch edges: res_* move only at the falling clk edge while res_clk is high, and rg_* only at the first
    // falling clk edge after rg_clk rises, in a datapath reset too. Only rst_n clears them without an edge.
    realtime fall_time = -1.0;
    realtime rg_rise_time = -1.0;

    always @(negedge clk) begin
        fall_time = $realtime;
    end

    always @(posedge rg_clk) begin
        rg_rise_time = $realtime;
    end

    always @(res_data or res_valid) begin
        if (rst_n && ($realtime != fall_time || res_clk !== 1'b1)) begin
            $display("result_tb: ERROR res_* moved at %0t, away from the falling edge while res_clk is high", $time);
            errors++;
        end
    end

    always @(rg_data or rg_strobe) begin
        if (rst_n && ($realtime != fall_time || rg_clk !== 1'b1 || $realtime - rg_rise_time > 5.0)) begin
            $display("result_tb: ERROR rg_* moved at %0t, away from the first falling edge after rg_clk rose", $time);
            errors++;
        end
    end

    // a datapath reset loads zeros at every launch edge from its start to its release, 18 cycles on
    int reset_rises = 99;

    always @(posedge clk) begin
        if (reset_rises < 99) begin
            reset_rises++;
        end
    end

    always @(negedge clk) begin
        automatic logic res_edge = res_clk;
        automatic logic rg_edge = rg_clk & ($realtime - rg_rise_time < 5.0);
        if (reset_rises < 18) begin
            #0.1;
            if ((res_edge && {res_valid, res_data} !== 9'd0) || (rg_edge && {rg_strobe, rg_data} !== 13'd0)) begin
                $display("result_tb: ERROR %0d cycles into a datapath reset: res_valid %b res_data %02x rg_strobe %b rg_data %03x",
                         reset_rises, res_valid, res_data, rg_strobe, rg_data);
                errors++;
            end
        end
    end

    // check gate updates at each rising edge of rg_clk
    int gate_index = 0;
    int strobe_run = 0;
    int last_run = 0;
    bit partial_allowed = 1'b0;
    bit gates_open = 1'b1;
    logic [11:0] last_update [3];

    always @(posedge rg_clk) begin
        if (rg_strobe) begin
            last_update[strobe_run % 3] = rg_data;
            strobe_run++;
            if (gates_open) begin
                if (gate_index >= gate_count || rg_data !== gates[gate_index]) begin
                    $display("result_tb: ERROR gate word %0d is %03x, expected %03x", gate_index, rg_data,
                             gate_index < gate_count ? gates[gate_index] : 12'hxxx);
                    errors++;
                end
                gate_index++;
            end
        end else begin
            if (strobe_run != 0 && strobe_run != 3 && !partial_allowed) begin
                $display("result_tb: ERROR strobe high for %0d words", strobe_run);
                errors++;
            end
            if (strobe_run != 0) begin
                last_run = strobe_run;
            end
            strobe_run = 0;
        end
    end

    // send one PRF pulse
    task automatic pulse_prf();
        prf_sync = 1'b1;
        #30;
        prf_sync = 1'b0;
        #30;
    endtask

    function automatic int gate_generation();
        return {gate_gray[1], gate_gray[1] ^ gate_gray[0]};
    endfunction

    // start a datapath reset at the next rising clk edge
    // The request changes 1 ns away from the edges, since an assignment in their time step would race the sample.
    task automatic datapath_reset();
        #1;
        datapath_reset_request = 1'b1;
        @(posedge clk);
        reset_rises = 0;
        #1;
        datapath_reset_request = 1'b0;
    endtask

    // close one period on a free buffer
    task automatic close_period(input int buffer, input int echoes, input int flags, input int emax, input int tag,
                                input bit fitted);
        wait (buffer_free[buffer]);
        @(posedge clk);
        period_done   <= 1'b1;
        period_buf    <= buffer[0];
        period_echoes <= echoes[7:0];
        period_flags  <= flags[2:0];
        period_emax   <= emax[5:0];
        period_tag    <= tag[1:0];
        period_fit    <= fitted;
        buffer_free[buffer] <= 1'b0;
        @(posedge clk);
        period_done   <= 1'b0;
    endtask

    initial begin
        int record_start [];
        int offset;
        int fitted_before;
        int generation;

        $readmemh({VECTORS, "result_counts.hex"}, counts);
        period_count = counts[0];
        stream_count = counts[1];
        gate_count   = counts[2];
        record_start = new[period_count];
        $readmemh({VECTORS, "result_registers.hex"}, settings);
        $readmemh({VECTORS, "result_periods.hex"}, periods);
        $readmemh({VECTORS, "result_bytes.hex"}, stream);
        $readmemh({VECTORS, "result_gates.hex"}, gates);
        $display("result_tb: %0d periods, %0d bytes, %0d gate words", period_count, stream_count, gate_count);

        offset = 0;
        for (int number = 0; number < period_count; number++) begin
            record_start[number] = offset;
            offset += WAVE_BYTES + (periods[number * PERIOD_LINES + 1] != 0 ? FIT_BYTES : 0);
        end

        fork
            begin
                #20ms;
                $display("result_tb: ERROR timeout at byte %0d of %0d, gate word %0d of %0d", byte_index, stream_count,
                         gate_index, gate_count);
                $display("result_tb: FAIL");
                $finish;
            end
        join_none

        #200;
        rst_n = 1'b1;
        wait (datapath_rst_n);
        repeat (4) @(posedge clk);

        // close every period, pipelined as the buffers allow
        fitted_before = 0;
        for (int number = 0; number < period_count; number++) begin
            automatic int base = number * PERIOD_LINES;
            automatic int buffer = periods[base];

            if (periods[base + 2] != 0) begin
                wait (gate_index == 3 * fitted_before);
                @(posedge clk);
                gate_load <= 1'b1;
                @(posedge clk);
                gate_load <= 1'b0;
                wait (gate_index == 3 * fitted_before + 3);
                $display("result_tb: gate command sent before period %0d", number);
            end

            // raise sticky flags once the record before has sent its own
            if (periods[base + 3] != 0) begin
                wait (byte_index > record_start[number - 1] + 7);
                table_refused = periods[base + 3][3];
                bad_opcode    = periods[base + 3][4];
            end

            repeat (periods[base + 8]) pulse_prf();

            for (int bin = 0; bin < 512; bin++) begin
                wait (buffer_free[buffer]);
                wave[buffer][bin] = periods[base + 15 + bin];
            end
            if (periods[base + 1] != 0) begin
                fit_queue.push_back(number);
                fitted_before += 1;
            end
            close_period(buffer, periods[base + 4], periods[base + 5], periods[base + 6], periods[base + 7],
                         periods[base + 1] != 0);
            $display("result_tb: period %0d closed on buffer %0d", number, buffer);
            repeat (50) @(posedge clk);
        end

        wait (byte_index == stream_count && gate_index == gate_count);
        repeat (20) @(posedge clk);
        $display("result_tb: every record and gate update matched");

        // count a gate generation at the first PRF pulse after an update
        gates_open = 1'b0;
        generation = gate_generation();
        @(posedge clk);
        gate_load <= 1'b1;
        @(posedge clk);
        gate_load <= 1'b0;
        wait (strobe_run == 3);
        wait (strobe_run == 0);
        repeat (8) @(posedge clk);
        if (gate_generation() != generation) begin
            $display("result_tb: ERROR generation moved before any PRF pulse");
            errors++;
        end
        pulse_prf();
        pulse_prf();
        repeat (4) @(posedge clk);
        if (gate_generation() != ((generation + 1) % 4)) begin
            $display("result_tb: ERROR generation %0d after two pulses, expected %0d", gate_generation(), (generation + 1) % 4);
            errors++;
        end
        $display("result_tb: gate generation %0d to %0d", generation, gate_generation());

        // reset the datapath in mid-record
        wait (buffer_free == 2'b11);
        stream_open = 1'b0;
        close_period(0, 9, 0, 12, 1, 1'b0);
        wait (u_res_tx.mode == u_res_tx.BINS);
        repeat (300) @(posedge clk);

        // start the reset where res_clk falls, so the byte on the pins must stay through the next rise
        @(posedge res_clk);
        datapath_reset();
        repeat (20) @(posedge clk);
        capture = 1'b1;
        if (res_valid !== 1'b0) begin
            $display("result_tb: ERROR the link still sends after the datapath reset");
            errors++;
        end
        wait (datapath_rst_n);
        repeat (4) @(posedge clk);
        buffer_free = 2'b11;
        repeat (3000) @(posedge clk);
        if (after_reset != 0 || strobe_run != 0) begin
            $display("result_tb: ERROR output after the datapath reset without a new period");
            errors++;
        end
        pulse_prf();
        pulse_prf();
        close_period(1, 7, 3'b010, 21, 2, 1'b0);
        wait (after_reset == 10);
        if ({after_reset_bytes[0], after_reset_bytes[1], after_reset_bytes[2], after_reset_bytes[3], after_reset_bytes[4],
             after_reset_bytes[5], after_reset_bytes[6], after_reset_bytes[7], after_reset_bytes[8], after_reset_bytes[9]}
            !== {8'hA5, 8'h57, 16'd0, 8'd7, 8'd2, 8'h02, 8'd21, 8'd2, 8'd0}) begin
            $display("result_tb: ERROR header after the datapath reset: %p", after_reset_bytes);
            errors++;
        end
        $display("result_tb: datapath reset dropped the record and restarted the period count");

        // reset the datapath in each cycle of a gate update, counted from the rise of rg_clk before its first
        // word. The board takes the update only when all three words came through, and the chip must count the
        // next PRF pulse exactly then.
        wait (buffer_free == 2'b11);
        partial_allowed = 1'b1;
        for (int cycle = 1; cycle <= 12; cycle++) begin
            generation = gate_generation();
            @(posedge clk);
            gate_load <= 1'b1;
            @(posedge clk);
            gate_load <= 1'b0;
            wait (rg_strobe === 1'b1);
            repeat (cycle - 1) @(posedge clk);
            datapath_reset();
            wait (datapath_rst_n === 1'b0);
            wait (datapath_rst_n === 1'b1);
            repeat (8) @(posedge clk);
            if (last_run != (cycle + 3) / 4 || rg_data !== 12'd0) begin
                $display("result_tb: ERROR reset in cycle %0d of an update: %0d words, then rg_data %03x", cycle, last_run,
                         rg_data);
                errors++;
            end
            pulse_prf();
            repeat (4) @(posedge clk);
            if (gate_generation() != (generation + (cycle > 8)) % 4) begin
                $display("result_tb: ERROR reset in cycle %0d of an update: generation %0d, expected %0d", cycle,
                         gate_generation(), (generation + (cycle > 8)) % 4);
                errors++;
            end
        end
        partial_allowed = 1'b0;
        $display("result_tb: datapath reset in each cycle of a gate update");

        // rst_n clears the forwarded clocks and outputs at once, here in a record and after an update
        wait (buffer_free == 2'b11);
        @(posedge clk);
        gate_load <= 1'b1;
        @(posedge clk);
        gate_load <= 1'b0;
        wait (strobe_run == 3);
        close_period(0, 9, 0, 12, 1, 1'b0);
        wait (u_res_tx.mode == u_res_tx.BINS);
        #3.1;
        rst_n = 1'b0;
        #0.01;
        if ({res_clk, rg_clk, res_valid, res_data, rg_strobe, rg_data} !== 24'd0) begin
            $display("result_tb: ERROR rst_n left res_clk %b rg_clk %b res_valid %b res_data %02x rg_strobe %b rg_data %03x",
                     res_clk, rg_clk, res_valid, res_data, rg_strobe, rg_data);
            errors++;
        end
        $display("result_tb: rst_n cleared the result link and the range-gate port");

        if (errors == 0) begin
            $display("result_tb: PASS");
        end else begin
            $display("result_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
