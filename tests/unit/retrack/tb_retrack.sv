// retrack unit testbench

`timescale 1ns / 1ps

module tb_retrack;

    parameter int LANES = 2;

    localparam int RECORD = 1 + 9 + 512 + 5;
    localparam int MAX_CASES = 256;
    localparam int BUDGET = 1024 + 10 * (2048 / LANES + 256) + 200;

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

    always #4.1665 clk = ~clk;

    retrack #(
        .LANES (LANES)
    ) dut (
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

    // waveform buffer of the current case; a request in cycle t is answered in cycle t + latency
    int          latency = 3;
    logic [31:0] buffer [512];
    logic [8:0]  request_addr [$];
    logic        request_valid [$];

    // the waveform buffers share the datapath reset, so a reset drops the reads in flight
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid.delete();
            request_addr.delete();
            wave_valid <= 1'b0;
        end
        request_valid.push_back(wave_req);
        request_addr.push_back(wave_addr);
        if (request_valid.size() >= latency) begin
            wave_valid <= request_valid.pop_front();
            wave_data  <= buffer[request_addr.pop_front()];
        end
    end

    // vectors
    string       directory;
    int          cases;
    int          corrupt = -1;
    int          limit = 0;
    logic [31:0] fits [MAX_CASES * RECORD];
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

    int errors = 0;
    int longest = 0;

    task automatic check(input string name, input string field, input int got, input int want);
        if (got != want) begin
            $display("FAIL %s %s: got %0d, expected %0d", name, field, got, want);
            errors++;
        end
    endtask

    // Run one case and check it, or stop it after the given number of
    // cycles for a reset.
    int reset_points [3] = '{600, 1600, 2200};

    task automatic run_case(input int number, input int stop);
        int base;
        int cycles;
        int want [6];
        string name;
        base = number * RECORD;
        name = $sformatf("case %0d", number);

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

        // run the fit
        fit_emax  = fits[base][5:0];
        fit_start = 1'b1;
        @(negedge clk);
        fit_start = 1'b0;
        cycles = 1;
        while (!fit_done) begin
            @(negedge clk);
            cycles++;
            if (cycles == stop) begin
                $display("tb_retrack: %s stopped by a reset after %0d cycles", name, cycles);
                return;
            end
            if (cycles > 2 * BUDGET) begin
                $fatal(1, "%s: no fit_done after %0d cycles", name, cycles);
            end
        end
        if (cycles > longest) begin
            longest = cycles;
        end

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

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) begin
            $fatal(1, "no +vectors=DIR given");
        end
        void'($value$plusargs("latency=%d", latency));
        void'($value$plusargs("corrupt=%d", corrupt));
        void'($value$plusargs("limit=%d", limit));
        $readmemh({directory, "/erf.hex"}, erf);
        $readmemh({directory, "/decay0.hex"}, decay_linear);
        $readmemh({directory, "/decay1.hex"}, decay_exponential);
        begin
            int file;
            file = $fopen({directory, "/count.txt"}, "r");
            if (file == 0 || $fscanf(file, "%d", cases) != 1) begin
                $fatal(1, "cannot read %s/count.txt", directory);
            end
            $fclose(file);
        end
        if (cases > MAX_CASES) begin
            $fatal(1, "%0d cases, more than %0d", cases, MAX_CASES);
        end
        if (limit > 0 && limit < cases) begin
            cases = limit;
        end
        $readmemh({directory, "/fits.hex"}, fits);
        foreach (cfg[index]) begin
            cfg[index] = '0;
        end
        $display("tb_retrack: LANES %0d, %0d cases, waveform latency %0d", LANES, cases, latency);

        // reset, then no control output may be unknown
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        if ((^{idle, wave_req, fit_done, fit_status, fit_steps, scan_out}) === 1'bx) begin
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

        // a fit request under a reservation is not taken
        hold = 1'b1;
        repeat (3) @(negedge clk);
        fit_start = 1'b1;
        @(negedge clk);
        fit_start = 1'b0;
        repeat (3 * BUDGET / 2) begin
            @(negedge clk);
            if (fit_done || !idle) begin
                $display("FAIL fit started under hold");
                errors++;
                break;
            end
        end
        hold = 1'b0;
        run_case(1, 0);

        $display("FIGURE fit_cycles %0d", longest);
        $display("tb_retrack: longest fit %0d cycles against a budget of %0d", longest, BUDGET);
        if (longest > BUDGET) begin
            errors++;
        end
        if (errors != 0) begin
            $fatal(1, "tb_retrack: FAIL, %0d errors", errors);
        end
        $display("tb_retrack: PASS, %0d cases", cases);
        $finish;
    end

endmodule
