// retrack unit testbench

`timescale 1ns / 1ps

module tb_retrack;

    // Sign-off builds the partition at its own lane count, so the lane
    // count is overridden only when the unit script defines it.
`ifdef RETRACK_LANES
    localparam int LANES = `RETRACK_LANES;
`else
    localparam int LANES = 2;
`endif

    localparam int RECORD = 1 + 9 + 512 + 5;
    localparam int MAX_CASES = 256;
    localparam int STEP = 2048 / LANES + 256;
    localparam int BUDGET = 1024 + 10 * STEP + 200;

    // fit length, from the cycle that takes fit_start; the vectors give it at LANES = 2 and no read latency
    localparam int FIRST_STEP_READ = 1064;
    localparam int STEP_CYCLES = (LANES == 2) ? 1253 : (LANES == 3) ? 913 : 743;
    localparam int VECTOR_STEP_CYCLES = 1253;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        fit_start = 1'b0;
    logic [5:0]  fit_emax = '0;
    logic        hold = 1'b0;
    logic        idle;
    logic        wave_req;
    logic [8:0]  wave_addr;
    logic        wave_valid = 1'b0;
    logic [31:0] wave_data = '0;
    logic [15:0] cfg [9];
    logic        tbl_we = 1'b0;
    logic        tbl_sel = 1'b0;
    logic [8:0]  tbl_addr = '0;
    logic [31:0] tbl_wdata = '0;
    logic        fit_done;
    logic [1:0]  fit_status;
    logic [3:0]  fit_steps;
    logic [15:0] fit_tau;
    logic [15:0] fit_sigma;
    logic [15:0] fit_amp;
    logic [15:0] fit_noise;
    logic [3:0]  scan_out;

    // clock, at +period_ns when given
    real half_period = 4.1665;

    initial begin
        real period = 8.333;
        if ($value$plusargs("period_ns=%f", period)) begin
            half_period = period / 2.0;
        end
        forever begin
            #(half_period) clk = ~clk;
        end
    end

`ifdef RETRACK_LANES
    retrack #(
        .LANES (LANES)
    ) dut (
`else
    retrack dut (
`endif
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (4'b0),
        .scan_out        (scan_out),
        .fit_start       (fit_start),
        .fit_emax        (fit_emax),
        .hold            (hold),
        .idle            (idle),
        .wave_req        (wave_req),
        .wave_addr       (wave_addr),
        .wave_valid      (wave_valid),
        .wave_data       (wave_data),
        .cfg_sigma_init  (cfg[0]),
        .cfg_noise_start (cfg[1]),
        .cfg_pivot_floor (cfg[2]),
        .cfg_conv_tau    (cfg[3]),
        .cfg_conv_sigma  (cfg[4]),
        .cfg_tau_min     (cfg[5]),
        .cfg_tau_max     (cfg[6]),
        .cfg_sigma_min   (cfg[7]),
        .cfg_sigma_max   (cfg[8]),
        .tbl_we          (tbl_we),
        .tbl_sel         (tbl_sel),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .fit_done        (fit_done),
        .fit_status      (fit_status),
        .fit_steps       (fit_steps),
        .fit_tau         (fit_tau),
        .fit_sigma       (fit_sigma),
        .fit_amp         (fit_amp),
        .fit_noise       (fit_noise)
    );

    // bench random numbers, xorshift32 from +seed
    int unsigned state = 32'h1234_5678;

    function automatic int unsigned random_word();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return state;
    endfunction

    // Waveform buffer of the current case. A read requested in cycle t is
    // returned in cycle t + latency, or with +jitter after 1 to 7 cycles in
    // request order, so that some words come back in adjacent cycles.
    int          latency = 3;
    int          jitter = 0;
    int          cycle = 0;
    int          last_due = 0;
    logic [31:0] buffer [512];
    logic [8:0]  request_addr [$];
    int          request_due [$];

    // the waveform buffers share the datapath reset, so a reset drops the reads in flight
    always @(posedge clk) begin
        int delay;
        cycle <= cycle + 1;
        wave_valid <= 1'b0;
        if (!rst_n) begin
            request_due.delete();
            request_addr.delete();
            last_due = cycle;
        end else begin
            if (wave_req) begin
                delay = (jitter != 0) ? 1 + int'(random_word() % 7) : latency;
                last_due = (cycle + delay - 1 > last_due) ? cycle + delay - 1 : last_due + 1;
                request_due.push_back(last_due);
                request_addr.push_back(wave_addr);
            end
            if (request_due.size() > 0 && request_due[0] == cycle) begin
                void'(request_due.pop_front());
                wave_valid <= 1'b1;
                wave_data  <= buffer[request_addr.pop_front()];
            end
        end
    end

    int errors = 0;

    string current = "reset";

    task automatic report(input string message);
        $display("FAIL %s", message);
        errors++;
    endtask

    task automatic port_error(input string message);
        report($sformatf("%s, cycle %0d: %s", current, cycle, message));
    endtask

    // Port monitor. The result ports take a new value only with the
    // fit_done pulse and hold it through the next fit until its own pulse.
    // Every fit reads the bins in order once for the initial estimate and
    // once more in each step, and a step lasts at most 2,048 / LANES + 256
    // cycles from its first read.
    logic        fitting = 1'b0;
    logic        result_known = 1'b0;
    logic        done_before = 1'b0;
    logic [69:0] result_before;
    int          reads;
    int          since_start = 0;
    int          step_start = 0;
    int          fit_begin = 0;
    int          step_due;
    logic [511:0] pass_bins;
    int          monitor_fits = 0;

    wire [69:0] result = {fit_status, fit_steps, fit_tau, fit_sigma, fit_amp, fit_noise};

    always @(posedge clk) begin
        if (!rst_n) begin
            fitting      = 1'b0;
            result_known = 1'b0;
            done_before  = 1'b0;
        end else begin
            // results change only with fit_done
            if (result_known && !fit_done && result !== result_before) begin
                port_error($sformatf("fit result changed from %h to %h without fit_done", result_before, result));
            end
            if (fit_done && done_before) begin
                port_error("fit_done high for more than one cycle");
            end
            if (fit_done && !fitting) begin
                port_error("fit_done without a fit in progress");
            end

            // Idle falls two cycles after the start is taken and rises with
            // fit_done, which is why a reservation waits three cycles
            // before it looks at idle.
            if (fitting && since_start > 2 && !fit_done && idle) begin
                port_error("idle high during a fit");
            end
            if (!fitting && !idle) begin
                port_error("idle low with no fit in progress");
            end
            since_start++;

            // reads: the initial pass in bin order, then every bin once a step
            if (wave_req) begin
                if (reads % 512 == 0) begin
                    if (reads >= 1024 && cycle - step_start > STEP) begin
                        port_error($sformatf("step %0d took %0d cycles", reads / 512 - 1, cycle - step_start));
                    end

                    // Each step starts exactly one step after the last. With jitter only the first
                    // step moves, by the latency of the read that ends the initial pass.
                    if (reads >= 1024 && cycle - step_start != STEP_CYCLES) begin
                        port_error($sformatf("step %0d started %0d cycles after step %0d, expected %0d",
                                             reads / 512, cycle - step_start, reads / 512 - 1, STEP_CYCLES));
                    end
                    step_due = fit_begin + FIRST_STEP_READ + latency;
                    if (reads == 512 && jitter == 0 && cycle != step_due) begin
                        port_error($sformatf("step 1 started %0d cycles after fit_start, expected %0d",
                                             cycle - fit_begin, step_due - fit_begin));
                    end
                    step_start = cycle;
                end
                if (!fitting) begin
                    port_error($sformatf("waveform read of bin %0d outside a fit", wave_addr));
                end else if (reads < 512 && int'(wave_addr) != reads) begin
                    port_error($sformatf("initial pass read bin %0d as read %0d", wave_addr, reads));
                end else if (reads >= 512 && pass_bins[wave_addr]) begin
                    port_error($sformatf("bin %0d read twice in one step", wave_addr));
                end
                pass_bins[wave_addr] = 1'b1;
                reads++;
                if (reads % 512 == 0) begin
                    pass_bins = '0;
                end
            end

            if (fit_done) begin
                if (fitting && reads != 512 * (1 + int'(fit_steps))) begin
                    port_error($sformatf("%0d waveform reads in a fit of %0d steps", reads, fit_steps));
                end
                if (fitting && reads >= 1024 && cycle - step_start > STEP) begin
                    port_error($sformatf("last step took %0d cycles", cycle - step_start));
                end
                fitting = 1'b0;
                result_known = 1'b1;
                monitor_fits++;
            end
            if (fit_start && !hold) begin
                fitting     = 1'b1;
                fit_begin   = cycle;
                since_start = 1;
                reads       = 0;
                pass_bins   = '0;
            end
            done_before = fit_done;
        end
        result_before = result;
    end

    // vectors
    string       directory;
    int          cases;
    int          corrupt = -1;
    int          limit = 0;
    logic [31:0] fits [MAX_CASES * RECORD];
    logic [31:0] count [1];
    logic [31:0] erf [512];
    logic [31:0] decay_linear [512];
    logic [31:0] decay_exponential [512];
    int          loaded = -1;

    task automatic write_word(input logic select, input int address, input logic [31:0] word);
        @(negedge clk);
        tbl_we    = 1'b1;
        tbl_sel   = select;
        tbl_addr  = 9'(address);
        tbl_wdata = word;
    endtask

    // load the erf and a decay table under a reservation
    task automatic load_tables(input int table_number, input logic erf_too);
        hold = 1'b1;
        repeat (3) @(negedge clk);
        while (!idle) begin
            @(negedge clk);
        end
        if (erf_too) begin
            for (int address = 0; address < 512; address++) begin
                write_word(1'b0, address, erf[address]);
            end
        end
        for (int address = 0; address < 512; address++) begin
            write_word(1'b1, address, (table_number == 0) ? decay_linear[address] : decay_exponential[address]);
        end
        @(negedge clk);
        tbl_we = 1'b0;
        repeat (2) @(negedge clk);
        hold = 1'b0;
        loaded = table_number;
    endtask

    int longest = 0;
    int timed = 0;

    task automatic check(input string name, input string field, input int got, input int want);
        if (got != want) begin
            report($sformatf("%s %s: got %0d, expected %0d", name, field, got, want));
        end
    endtask

    // Run one case and check it, or stop it after the given number of
    // cycles for a reset.
    int reset_points [3] = '{600, 1600, 2200};

    task automatic run_case(input int number, input int stop);
        int base;
        int cycles;
        int due;
        int want [6];
        string name;
        base = number * RECORD;
        name = $sformatf("case %0d", number);
        current = name;

        // set up the case, with its decay table
        if (int'(fits[base][15:8]) != loaded) begin
            load_tables(int'(fits[base][15:8]), 1'b0);
            $display("tb_retrack: decay table %0d loaded", loaded);
        end
        for (int bin = 0; bin < 512; bin++) begin
            buffer[bin] = fits[base + 10 + bin];
        end
        for (int index = 0; index < 9; index++) begin
            cfg[index] = fits[base + 1 + index][15:0];
        end
        want[0] = int'(fits[base + 522][9:8]);
        want[1] = int'(fits[base + 522][3:0]);
        for (int index = 0; index < 4; index++) begin
            want[2 + index] = int'(fits[base + 523 + index][15:0]);
        end
        if (number == corrupt) begin
            want[2] = want[2] + 1;
        end

        // Run the fit. The registers are only sampled at fit_start, so they
        // take random values while the fit runs.
        fit_emax  = fits[base][5:0];
        fit_start = 1'b1;
        @(negedge clk);
        fit_start = 1'b0;
        cycles = 1;
        while (!fit_done) begin
            foreach (cfg[index]) begin
                cfg[index] = 16'(random_word());
            end
            @(negedge clk);
            cycles++;
            if (cycles == stop) begin
                $display("tb_retrack: %s stopped by a reset after %0d cycles", name, cycles);
                return;
            end
            if (cycles > 2 * BUDGET) begin
                report($sformatf("%s: no fit_done after %0d cycles", name, cycles));
                $display("BENCH FAIL");
                $fatal(1, "tb_retrack: fit hangs");
            end
        end
        if (cycles > longest) begin
            longest = cycles;
        end

        // check the fit length against the figure of its steps and ending
        due = int'(fits[base + 522][31:16]) + int'(fit_steps) * (STEP_CYCLES - VECTOR_STEP_CYCLES);
        if (jitter == 0 && cycles != due + latency) begin
            report($sformatf("%s took %0d cycles, expected %0d", name, cycles, due + latency));
        end else if (jitter != 0 && (cycles < due + 1 || cycles > due + 7)) begin
            report($sformatf("%s took %0d cycles, expected %0d to %0d", name, cycles, due + 1, due + 7));
        end
        timed++;

        check(name, "status", int'(fit_status), want[0]);
        check(name, "steps", int'(fit_steps), want[1]);
        check(name, "tau", int'(fit_tau), want[2]);
        check(name, "sigma", int'(fit_sigma), want[3]);
        check(name, "amp", int'(fit_amp), want[4]);
        check(name, "noise", int'(fit_noise), want[5]);
        $display("tb_retrack: %s status %0d steps %0d tau %0d sigma %0d amp %0d noise %0d, %0d cycles",
                 name, fit_status, fit_steps, fit_tau, fit_sigma, fit_amp, fit_noise, cycles);

        // the result holds until the next fit
        repeat (5) @(negedge clk);
        check(name, "held tau", int'(fit_tau), want[2]);
    endtask

    // watchdog on the whole run, armed once the case count is known
    int watchdog_cycles = 0;

    initial begin
        wait (watchdog_cycles > 0);
        repeat (watchdog_cycles) @(posedge clk);
        $display("FAIL watchdog: still running after %0d cycles", watchdog_cycles);
        $display("BENCH FAIL");
        $fatal(1, "tb_retrack: watchdog");
    end

    initial begin
        int seed = 0;
        if (!$value$plusargs("vectors=%s", directory)) begin
            $display("BENCH FAIL");
            $fatal(1, "no +vectors=DIR given");
        end
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("jitter=%d", jitter));
        void'($value$plusargs("corrupt=%d", corrupt));
        void'($value$plusargs("limit=%d", limit));
        if ($value$plusargs("seed=%d", seed)) begin
            state = 32'h1234_5678 ^ seed;
        end
        count[0] = '1;
        $readmemh({directory, "/count.hex"}, count);
        cases = int'(count[0]);
        if (cases <= 0 || cases > MAX_CASES) begin
            $display("BENCH FAIL");
            $fatal(1, "cannot read a case count of 1 to %0d from %s/count.hex", MAX_CASES, directory);
        end
        if (limit > 0 && limit < cases) begin
            cases = limit;
        end
        $readmemh({directory, "/erf.hex"}, erf);
        $readmemh({directory, "/decay0.hex"}, decay_linear);
        $readmemh({directory, "/decay1.hex"}, decay_exponential);
        $readmemh({directory, "/fits.hex"}, fits);
        foreach (cfg[index]) begin
            cfg[index] = '0;
        end
        watchdog_cycles = (cases + 12) * (BUDGET + 1200);
        if (jitter != 0) begin
            $display("tb_retrack: LANES %0d, %0d cases, waveform latency 1 to 7, seed %0d", LANES, cases, seed);
        end else begin
            $display("tb_retrack: LANES %0d, %0d cases, waveform latency %0d", LANES, cases, latency);
        end

        // reset, then no control output may be unknown
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if ((^{idle, wave_req, fit_done, fit_status, fit_steps, scan_out}) === 1'bx) begin
            $display("BENCH FAIL");
            $fatal(1, "control output unknown after reset");
        end

        // load the tables under a reservation
        load_tables(0, 1);
        $display("tb_retrack: tables loaded");

        for (int number = 0; number < cases; number++) begin
            run_case(number, 0);
        end

        // A reset during the initial pass, a lane pass and a solve, each
        // followed by a fit that starts in the first cycle after reset.
        foreach (reset_points[index]) begin
            run_case(0, reset_points[index]);
            @(negedge clk);
            rst_n = 1'b0;
            repeat (2) @(negedge clk);
            rst_n = 1'b1;
            run_case(0, 0);
        end

        // a fit request in reset is not taken
        @(negedge clk);
        rst_n = 1'b0;
        fit_start = 1'b1;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        fit_start = 1'b0;
        repeat (50) begin
            @(negedge clk);
            if (!idle || wave_req || fit_done) begin
                report("fit started by a request in reset");
                break;
            end
        end
        run_case(1, 0);

        // a fit request under a reservation is not taken
        hold = 1'b1;
        repeat (3) @(negedge clk);
        fit_start = 1'b1;
        @(negedge clk);
        fit_start = 1'b0;
        repeat (3 * BUDGET / 2) begin
            @(negedge clk);
            if (fit_done || !idle) begin
                report("fit started under hold");
                break;
            end
        end
        hold = 1'b0;
        run_case(1, 0);

        $display("FIGURE fit_cycles %0d", longest);
        $display("tb_retrack: longest fit %0d cycles against a budget of %0d", longest, BUDGET);
        if (longest > BUDGET) begin
            report("longest fit over its budget");
        end
        if (errors != 0) begin
            $display("tb_retrack: %0d errors", errors);
            $display("BENCH FAIL");
            $fatal(1, "tb_retrack: FAIL, %0d errors", errors);
        end
        $display("tb_retrack: %0d cases and %0d fits checked, %0d fit lengths", cases, monitor_fits, timed);
        $display("BENCH PASS");
        $finish;
    end

endmodule
