// Command receiver testbench

module cmd_rx_tb;

    localparam string VECTORS = "build/unit/core/";

    int errors = 0;

    // clocks and resets
    logic clk = 1'b0;
    logic cmd_clk = 1'b0;
    logic rst_n = 1'b0;
    logic cmd_rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    initial begin
        #3.7;
        forever #20 cmd_clk = ~cmd_clk;
    end

    // link and owner side
    logic        cmd_valid = 1'b0;
    logic [3:0]  cmd_data = 4'd0;
    logic        fft_idle = 1'b0;
    logic        retrack_idle = 1'b0;
    logic        fit_busy = 1'b0;
    logic        flags_clear = 1'b0;

    logic [15:0] value [19];
    logic        fft_hold;
    logic        retrack_hold;
    logic        retrack_hold_next;
    logic        status;
    logic        tw_we;
    logic        tbl_we;
    logic        tbl_sel;
    logic [8:0]  table_addr;
    logic [31:0] table_wdata;
    logic        datapath_reset_request;
    logic        adc_reset_request;
    logic        gate_load;
    logic        table_refused;
    logic        bad_opcode;

    logic        run;
    logic        fit;
    logic        track;
    logic [7:0]  navg;
    logic [11:0] gate_hi;
    logic [11:0] gate_lo;
    logic [5:0]  gain_init;
    logic [5:0]  agc_target;
    logic [3:0]  acq_fails;

    cmd_rx u_cmd_rx (
        .cmd_clk                (cmd_clk),
        .cmd_rst_n              (cmd_rst_n),
        .cmd_valid              (cmd_valid),
        .cmd_data               (cmd_data),
        .clk                    (clk),
        .rst_n                  (rst_n),
        .fft_idle               (fft_idle),
        .retrack_idle           (retrack_idle),
        .fit_busy               (fit_busy),
        .flags_clear            (flags_clear),
        .run                    (run),
        .fit                    (fit),
        .track                  (track),
        .navg                   (navg),
        .gate_hi                (gate_hi),
        .gate_lo                (gate_lo),
        .gain_init              (gain_init),
        .tau_ref                (value[5]),
        .loop_k                 (value[6]),
        .agc_target             (agc_target),
        .sigma_init             (value[8]),
        .noise_start            (value[9]),
        .pivot_floor            (value[10]),
        .conv_tau               (value[11]),
        .conv_sigma             (value[12]),
        .acq_fails              (acq_fails),
        .acq_step               (value[14]),
        .tau_min                (value[15]),
        .tau_max                (value[16]),
        .sigma_min              (value[17]),
        .sigma_max              (value[18]),
        .fft_hold               (fft_hold),
        .retrack_hold           (retrack_hold),
        .retrack_hold_next      (retrack_hold_next),
        .status                 (status),
        .tw_we                  (tw_we),
        .tbl_we                 (tbl_we),
        .tbl_sel                (tbl_sel),
        .table_addr             (table_addr),
        .table_wdata            (table_wdata),
        .datapath_reset_request (datapath_reset_request),
        .adc_reset_request      (adc_reset_request),
        .gate_load              (gate_load),
        .table_refused          (table_refused),
        .bad_opcode             (bad_opcode)
    );

    assign value[0] = {13'd0, track, fit, run};
    assign value[1] = {8'd0, navg};
    assign value[2] = {4'd0, gate_hi};
    assign value[3] = {4'd0, gate_lo};
    assign value[4] = {10'd0, gain_init};
    assign value[7] = {10'd0, agc_target};
    assign value[13] = {12'd0, acq_fails};

    // record table writes and command pulses
    logic [41:0] writes [$];
    int          datapath_resets = 0;
    int          adc_resets = 0;
    int          gate_loads = 0;

    always @(posedge clk) begin
        if (tw_we | tbl_we) begin
            writes.push_back({tw_we, tbl_sel, table_addr, table_wdata});
        end
        datapath_resets += datapath_reset_request;
        adc_resets += adc_reset_request;
        gate_loads += gate_load;
    end

    // the retracker hold is announced a cycle ahead
    logic hold_next_seen = 1'b0;

    always @(posedge clk) begin
        hold_next_seen <= retrack_hold_next;
        if (retrack_hold & ~hold_next_seen & rst_n) begin
            $display("cmd_rx_tb: ERROR retrack_hold rose without retrack_hold_next the cycle before");
            errors++;
        end
    end

    // send a packet of words, with a partial word of extra nibbles
    task automatic send(input logic [31:0] words [$], input int extra = 0);
        for (int index = 0; index < words.size() * 8 + extra; index++) begin
            @(posedge cmd_clk);
            #10;
            cmd_valid = 1'b1;
            cmd_data  = words[index / 8][31 - 4 * (index % 8) -: 4];
        end
        @(posedge cmd_clk);
        #10;
        cmd_valid = 1'b0;
        cmd_data  = 4'hx;
        repeat (2) @(posedge cmd_clk);
        #10;
    endtask

    task automatic settle();
        repeat (12) @(posedge clk);
    endtask

    logic [15:0] expected [19];
    logic [31:0] resets [19];
    logic [39:0] entries [128];

    task automatic check_registers(input string step);
        for (int address = 0; address < 19; address++) begin
            if (value[address] !== expected[address]) begin
                $display("cmd_rx_tb: ERROR %s: register %02x is %04x, expected %04x", step, address, value[address],
                         expected[address]);
                errors++;
            end
        end
    endtask

    task automatic expect_writes(input string step, input logic [41:0] wanted [$]);
        if (writes.size() != wanted.size()) begin
            $display("cmd_rx_tb: ERROR %s: %0d table writes, expected %0d", step, writes.size(), wanted.size());
            errors++;
        end else begin
            foreach (wanted[index]) begin
                if (writes[index] !== wanted[index]) begin
                    $display("cmd_rx_tb: ERROR %s: table write %0d is %h, expected %h", step, index, writes[index],
                             wanted[index]);
                    errors++;
                end
            end
        end
        writes.delete();
    endtask

    task automatic expect_level(input string step, input logic seen, input logic wanted);
        if (seen !== wanted) begin
            $display("cmd_rx_tb: ERROR %s", step);
            errors++;
        end
    endtask

    initial begin
        logic [31:0] payload [$];
        logic [41:0] wanted [$];
        int          entry;

        fork
            begin
                #2ms;
                $display("cmd_rx_tb: ERROR timeout");
                $display("cmd_rx_tb: FAIL");
                $finish;
            end
        join_none

        $readmemh({VECTORS, "resets.hex"}, resets);
        $readmemh({VECTORS, "writes.hex"}, entries);

        // nibbles before the release are ignored
        cmd_valid = 1'b1;
        cmd_data  = 4'h5;
        #200;
        rst_n     = 1'b1;
        cmd_rst_n = 1'b1;
        cmd_valid = 1'b0;
        repeat (3) @(posedge cmd_clk);
        settle();

        // registers come out of reset with the values of the model
        foreach (resets[address]) begin
            expected[resets[address][23:16]] = resets[address][15:0];
        end
        check_registers("reset");
        expect_level("status high after reset", status, 1'b0);
        $display("cmd_rx_tb: reset values checked");

        // write every register, one packet at a time
        entry = 0;
        while (entries[entry] !== 40'hFFFFFFFFFF) begin
            send('{{8'h01, entries[entry][39:32], entries[entry][31:16]}});
            settle();
            if (entries[entry][39:32] < 8'h13) begin
                expected[entries[entry][39:32]] = entries[entry][15:0];
            end
            check_registers($sformatf("write %0d", entry));
            entry++;
        end
        $display("cmd_rx_tb: %0d register writes checked", entry);

        // back-to-back packets fill the FIFO faster than one a settle
        for (int address = 8; address < 17; address++) begin
            if (address == 13) begin
                continue;
            end
            send('{{8'h01, 8'(address), 16'(16'h1000 + address)}});
            expected[address] = 16'h1000 + address;
        end
        settle();
        check_registers("back-to-back writes");

        // payload after a write header and partial words are ignored
        send('{32'h0105_4321, 32'h0106_1111, 32'h0107_2222});
        expected[5] = 16'h4321;
        send('{32'h0108_3333}, 5);
        expected[8] = 16'h3333;
        send('{}, 7);
        settle();
        check_registers("payload and partial words");
        expect_level("bad_opcode set by payload", bad_opcode, 1'b0);
        $display("cmd_rx_tb: back-to-back packets, payload and partial words checked");

        // unknown opcodes raise a flag until the record clears it
        send('{32'h0700_0000});
        settle();
        expect_level("bad_opcode after opcode 07", bad_opcode, 1'b1);
        @(posedge clk);
        flags_clear <= 1'b1;
        @(posedge clk);
        flags_clear <= 1'b0;
        settle();
        expect_level("bad_opcode after the clear", bad_opcode, 1'b0);
        send('{32'h0000_0000});
        settle();
        expect_level("bad_opcode after opcode 00", bad_opcode, 1'b1);
        $display("cmd_rx_tb: bad opcode flag checked");

        // reserve the twiddle table and wait for the FFT to go idle
        send('{32'h0200_0000});
        repeat (60) @(posedge clk);
        expect_level("fft_hold after RESERVE 0", fft_hold, 1'b1);
        expect_level("status while the FFT is busy", status, 1'b0);
        fft_idle = 1'b1;
        repeat (8) @(posedge clk);
        expect_level("status once the FFT is idle", status, 1'b1);

        // load six of ten words, from 250 to the end of the table
        payload = '{};
        wanted = '{};
        for (int index = 0; index < 10; index++) begin
            payload.push_back($urandom);
            if (index < 6) begin
                wanted.push_back({1'b1, 1'b0, 9'(250 + index), payload[index]});
            end
        end
        send({32'h0300_00FA, payload});
        settle();
        expect_writes("twiddle load", wanted);
        expect_level("table_refused after a granted load", table_refused, 1'b0);

        // a load of another table is refused
        send('{32'h0301_0000, 32'h1234_5678});
        settle();
        expect_writes("refused erf load", '{});
        expect_level("table_refused after a refused load", table_refused, 1'b1);
        send('{32'h0400_0000});
        settle();
        expect_level("status after RELEASE", status, 1'b0);
        expect_level("fft_hold after RELEASE", fft_hold, 1'b0);
        $display("cmd_rx_tb: twiddle reservation and load checked");

        // reserve erf while a fit is in progress
        retrack_idle = 1'b1;
        fit_busy = 1'b1;
        send('{32'h0201_0000});
        repeat (30) @(posedge clk);
        expect_level("retrack_hold after RESERVE 1", retrack_hold, 1'b1);
        expect_level("status during a fit", status, 1'b0);
        fit_busy = 1'b0;
        repeat (8) @(posedge clk);
        expect_level("status after the fit", status, 1'b1);
        payload = '{32'hAAAA_0001, 32'hAAAA_0002, 32'hAAAA_0003};
        send({32'h0301_0000, payload});
        settle();
        expect_writes("erf load", '{{1'b0, 1'b0, 9'd0, payload[0]}, {1'b0, 1'b0, 9'd1, payload[1]}, {1'b0, 1'b0, 9'd2, payload[2]}});

        // a new reservation replaces the old one
        send('{32'h0202_0000});
        settle();
        expect_level("status after RESERVE 2", status, 1'b1);
        payload = '{32'h0000_7FF8, 32'h0000_7FF0, 32'h0000_7FE8, 32'h0000_7FE0};
        send({32'h0302_01FE, payload});
        send('{32'h0302_0258, 32'h0000_0001});
        send('{32'h0203_0000});
        send('{32'h0302_0000, 32'h0000_0002});
        settle();
        expect_writes("decay load", '{{1'b0, 1'b1, 9'd510, payload[0]}, {1'b0, 1'b1, 9'd511, payload[1]},
                                      {1'b0, 1'b1, 9'd0, 32'h0000_0002}});
        send('{32'h0400_0000});
        settle();
        expect_level("retrack_hold after RELEASE", retrack_hold, 1'b0);
        expect_level("status after the last RELEASE", status, 1'b0);
        send('{32'h0300_0000, 32'h0000_0001});
        settle();
        expect_writes("load without a reservation", '{});
        $display("cmd_rx_tb: retracker reservations, replacement and loads checked");

        // reset and gate commands
        send('{32'h0500_0001});
        send('{32'h0500_0002});
        send('{32'h0500_0003});
        send('{32'h0600_0000});
        settle();
        if (datapath_resets != 2 || adc_resets != 2 || gate_loads != 1) begin
            $display("cmd_rx_tb: ERROR %0d datapath resets, %0d ADC resets, %0d gate loads", datapath_resets, adc_resets,
                     gate_loads);
            errors++;
        end
        check_registers("after the commands");
        $display("cmd_rx_tb: reset and gate commands checked");

        if (errors == 0) begin
            $display("cmd_rx_tb: PASS");
        end else begin
            $display("cmd_rx_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
