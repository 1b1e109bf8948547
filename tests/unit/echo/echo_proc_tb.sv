// Echo processor unit testbench

`timescale 1ns / 1ps

module echo_proc_tb;

    localparam int MAX_ECHOES = 128;
    localparam int BLOCK_LINES = 520;
    localparam int MAX_GROUPS = 64;

    // clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    always #4.1665 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // device under test
    logic        ibuf_ren;
    logic [8:0]  ibuf_addr;
    logic [31:0] ibuf_rdata;
    logic        echo_ready;
    logic        echo_half;
    logic        echo_taken;
    logic        fft_hold = 1'b1;
    logic        fft_idle;
    logic        tw_we = 1'b0;
    logic [7:0]  tw_addr = '0;
    logic [31:0] tw_wdata = '0;
    logic [7:0]  cfg_navg;
    logic        cfg_fit = 1'b1;
    logic        fit_hold = 1'b0;
    logic        period_done;
    logic        period_buf;
    logic [7:0]  period_echoes;
    logic [2:0]  period_flags;
    logic [5:0]  period_emax;
    logic [1:0]  period_tag;
    logic        period_fit;
    logic        buf_release = 1'b0;
    logic        buf_release_id = 1'b0;
    logic        rt_req = 1'b0;
    logic [8:0]  rt_addr = '0;
    logic        rt_buf = 1'b0;
    logic        rt_valid;
    logic [31:0] rt_data;
    logic        tx_req = 1'b0;
    logic [8:0]  tx_addr = '0;
    logic        tx_buf = 1'b0;
    logic        tx_grant;
    logic        tx_valid;
    logic [31:0] tx_data;

    echo_proc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .ibuf_ren       (ibuf_ren),
        .ibuf_addr      (ibuf_addr),
        .ibuf_rdata     (ibuf_rdata),
        .echo_ready     (echo_ready),
        .echo_half      (echo_half),
        .echo_taken     (echo_taken),
        .fft_hold       (fft_hold),
        .fft_idle       (fft_idle),
        .tw_we          (tw_we),
        .tw_addr        (tw_addr),
        .tw_wdata       (tw_wdata),
        .cfg_navg       (cfg_navg),
        .cfg_fit        (cfg_fit),
        .fit_hold       (fit_hold),
        .period_done    (period_done),
        .period_buf     (period_buf),
        .period_echoes  (period_echoes),
        .period_flags   (period_flags),
        .period_emax    (period_emax),
        .period_tag     (period_tag),
        .period_fit     (period_fit),
        .buf_release    (buf_release),
        .buf_release_id (buf_release_id),
        .rt_req         (rt_req),
        .rt_addr        (rt_addr),
        .rt_buf         (rt_buf),
        .rt_valid       (rt_valid),
        .rt_data        (rt_data),
        .tx_req         (tx_req),
        .tx_addr        (tx_addr),
        .tx_buf         (tx_buf),
        .tx_grant       (tx_grant),
        .tx_valid       (tx_valid),
        .tx_data        (tx_data)
    );

    // settings
    string case_dir;
    string twiddle_file;
    int    echo_count;
    int    navg;
    int    tag_first;
    int    tag_second;
    int    release_wait;
    int    hold_every;
    int    fit_hold_every;
    int    reset_after;
    int    seed;
    int    fit_enable;
    int    clip_echo;
    int    reset_in_detection;
    int    navg_change_at;
    int    navg_after;
    int    errors = 0;

    // model vectors
    logic [23:0] samples [MAX_ECHOES * 256];
    logic [31:0] groups [MAX_GROUPS * BLOCK_LINES];
    logic [31:0] meta [64];
    logic [31:0] twiddle [256];
    int          group_count;

    function automatic int find_group(input int start, input int count);
        for (int g = 0; g < group_count; g++) begin
            if (groups[g * BLOCK_LINES] == ((start << 16) | count)) begin
                return g;
            end
        end
        return -1;
    endfunction

    function automatic logic [1:0] tag_of(input int echo);
        return {echo >= tag_first, echo >= tag_second};
    endfunction

    function automatic logic clipped_of(input int echo);
        logic clip;
        clip = (echo == clip_echo);
        for (int n = 0; n < 256; n++) begin
            logic [11:0] i_sample;
            logic [11:0] q_sample;
            i_sample = samples[echo * 256 + n][23:12];
            q_sample = samples[echo * 256 + n][11:0];
            if (i_sample == 12'h800 || i_sample == 12'h7ff || q_sample == 12'h800 || q_sample == 12'h7ff) begin
                clip = 1'b1;
            end
        end
        return clip;
    endfunction

    // input buffer, read data two cycles after the request
    logic [31:0] ibuf_mem [512];
    logic [31:0] ibuf_stage;
    int          written = 0;
    int          taken = 0;
    int          echo_of_half [2];

    always @(posedge clk) begin
        if (ibuf_ren) begin
            ibuf_stage <= ibuf_mem[ibuf_addr];
        end
        ibuf_rdata <= ibuf_stage;
    end

    assign echo_ready = (written > taken);
    assign echo_half  = 1'(taken % 2);

    task automatic write_echo(input int echo);
        int half;
        half = written % 2;
        for (int n = 0; n < 256; n++) begin
            logic [11:0] i_sample;
            logic [11:0] q_sample;
            logic        clip;
            i_sample = samples[echo * 256 + n][23:12];
            q_sample = samples[echo * 256 + n][11:0];
            clip = (i_sample == 12'h800 || i_sample == 12'h7ff || q_sample == 12'h800 || q_sample == 12'h7ff)
                || (echo == clip_echo && n == 77);

            // only sample 0 carries the echo's tag
            ibuf_mem[half * 256 + n] = {i_sample, q_sample, tag_of(echo) ^ 2'(n), clip, 5'd0};
        end
        echo_of_half[half] = echo;
        written = written + 1;
    endtask

    // period tracker, predicting every close from the interface rules
    typedef struct {
        int       start;
        int       echoes;
        logic     buffer;
        logic [2:0] flags;
        logic [1:0] tag;
        logic     fit;
    } period_t;

    period_t    expected [$];
    logic [1:0] free_buf = 2'b11;
    logic       last_buf = 1'b1;
    logic       open = 1'b0;
    int         open_start;
    int         open_echoes;
    int         open_length;
    logic       open_fit;
    logic [1:0] open_tag;
    logic       open_clip;
    int         dropped = 0;
    logic       first_of_period [$];

    task automatic close_period(input logic early);
        period_t period;
        period.start  = open_start;
        period.echoes = open_echoes;
        period.buffer = last_buf;
        period.tag    = open_tag;
        period.flags  = {!early && open_fit, open_clip, early};
        period.fit    = !early && open_fit;
        expected.push_back(period);
        open = 1'b0;
    endtask

    task automatic arrive(input int echo);
        logic [1:0] tag;
        logic       clip;
        logic       pick;
        tag = tag_of(echo);
        clip = clipped_of(echo);
        if (open && tag != open_tag) begin
            close_period(1'b1);
        end
        if (!open) begin
            pick = free_buf[!last_buf] ? !last_buf : last_buf;
            if (!free_buf[pick]) begin
                dropped = dropped + 1;
                $display("tb: echo %0d dropped, no free buffer", echo);
                return;
            end
            open = 1'b1;
            last_buf = pick;
            free_buf[pick] = 1'b0;
            open_start = echo;
            open_echoes = 0;
            open_length = navg;
            open_fit = cfg_fit;
            open_tag = tag;
            open_clip = 1'b0;
        end
        open_clip = open_clip || clip;
        open_echoes = open_echoes + 1;
        first_of_period.push_back(open_echoes == 1);
        if (open_echoes == open_length) begin
            close_period(1'b0);
        end
    endtask

    // follow each transform to the detector
    int in_transform = -1;
    int in_detector = -1;

    always @(posedge clk) begin
        if (rst_n && echo_taken) begin
            in_transform <= echo_of_half[taken % 2];
            taken <= taken + 1;
        end
    end

    // measure the cycle counts
    longint fft_start;
    longint fft_last_write;
    longint detect_last_write;
    longint fft_cycles_max = 0;
    longint detect_cycles_max = 0;
    longint echo_cycles_max = 0;
    int     transforms = 0;
    logic   fft_idle_before = 1'b1;
    logic   banks_full_before = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            fft_idle_before <= fft_idle;
            banks_full_before <= dut.banks_full;
            if (fft_idle_before && !fft_idle) begin
                fft_start <= cycle;
            end
            if (dut.bank0.en && dut.bank0.we) begin
                fft_last_write <= cycle;
            end
            if ((dut.wave0.en && dut.wave0.we) || (dut.wave1.en && dut.wave1.we)) begin
                detect_last_write <= cycle;
            end
            if (!banks_full_before && dut.banks_full) begin
                transforms <= transforms + 1;
                if (fft_last_write - fft_start + 1 > fft_cycles_max) begin
                    fft_cycles_max <= fft_last_write - fft_start + 1;
                end
                in_detector <= in_transform;
                arrive(in_transform);
            end
            if (dut.u_detect.drained) begin
                if (detect_last_write - fft_last_write > detect_cycles_max) begin
                    detect_cycles_max <= detect_last_write - fft_last_write;
                end
                if (detect_last_write - fft_start + 1 > echo_cycles_max) begin
                    echo_cycles_max <= detect_last_write - fft_start + 1;
                end
            end
        end else begin
            fft_idle_before <= 1'b1;
            banks_full_before <= 1'b0;
        end
    end

    // count the buffer accesses of each echo, and check that readers touch only their own buffer
    int wave_reads = 0;
    int wave_writes = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                logic enabled;
                logic writing;
                logic detector;
                logic wanted;
                enabled  = buffer == 0 ? dut.wave0.en : dut.wave1.en;
                writing  = buffer == 0 ? dut.wave0.we : dut.wave1.we;
                detector = dut.det_own && (dut.det_buf == 1'(buffer));
                wanted   = (rt_req && rt_buf == 1'(buffer)) || (tx_grant && tx_buf == 1'(buffer));
                if (detector && enabled) begin
                    wave_reads  = wave_reads + int'(!writing);
                    wave_writes = wave_writes + int'(writing);
                end
                if (!detector && enabled !== wanted) begin
                    $display("tb: ERROR wave%0d enabled %0d at cycle %0d for readers asking %0d", buffer, enabled, cycle, wanted);
                    errors = errors + 1;
                end
            end
            if (dut.u_detect.drained) begin
                logic first;
                first = first_of_period.pop_front();
                if (wave_writes != 512 || wave_reads != (first ? 0 : 512)) begin
                    $display("tb: ERROR echo %0d made %0d reads and %0d writes, first of its period %0d",
                             in_detector, wave_reads, wave_writes, first);
                    errors = errors + 1;
                end
                wave_reads  = 0;
                wave_writes = 0;
            end
        end
    end

    // count every access to the banks, the table and the input buffer
    longint bank_reads [2] = '{0, 0};
    longint bank_writes [2] = '{0, 0};
    longint table_reads = 0;
    longint table_writes = 0;
    longint sample_reads = 0;
    int     detections = 0;
    int     table_loads = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            bank_reads[0]  += longint'(dut.bank0.en && !dut.bank0.we);
            bank_writes[0] += longint'(dut.bank0.en && dut.bank0.we);
            bank_reads[1]  += longint'(dut.bank1.en && !dut.bank1.we);
            bank_writes[1] += longint'(dut.bank1.en && dut.bank1.we);
            table_reads    += longint'(dut.twiddle.en && !dut.twiddle.we);
            table_writes   += longint'(dut.twiddle.en && dut.twiddle.we);
            sample_reads   += longint'(ibuf_ren);
            detections     += int'(dut.u_detect.drained);
        end
    end

    // A transform reads each bank once for every butterfly of stages 2 to 9,
    // writes it 2,304 times, and reads the table 256 + 8 x 512 times. The
    // detector reads each bank 256 times.
    task automatic check_access_totals();
        longint want_reads;
        want_reads = 2048 * longint'(transforms) + 256 * longint'(detections);
        for (int bank = 0; bank < 2; bank++) begin
            if (bank_reads[bank] != want_reads || bank_writes[bank] != 2304 * longint'(transforms)) begin
                $display("tb: ERROR bank%0d read %0d and written %0d times, expected %0d and %0d",
                         bank, bank_reads[bank], bank_writes[bank], want_reads, 2304 * longint'(transforms));
                errors = errors + 1;
            end
        end
        if (table_reads != 4352 * longint'(transforms) || table_writes != 256 * longint'(table_loads)
            || sample_reads != 256 * longint'(transforms)) begin
            $display("tb: ERROR table read %0d and written %0d times, input buffer read %0d times, for %0d transforms",
                     table_reads, table_writes, sample_reads, transforms);
            errors = errors + 1;
        end
        $display("tb: access totals checked: %0d transforms, %0d detections, %0d table loads",
                 transforms, detections, table_loads);
    endtask

    // no transform starts while the table is reserved
    logic fft_hold_before = 1'b0;

    always @(posedge clk) begin
        fft_hold_before <= fft_hold;
        if (rst_n && fft_idle_before && !fft_idle && fft_hold_before) begin
            $display("tb: ERROR transform started at cycle %0d while the table was reserved", cycle);
            errors = errors + 1;
        end
    end

    // check every closed period and queue its buffer for reading
    period_t to_read [$];
    int      periods_checked = 0;
    logic    fit_hold_before = 1'b0;

    always @(posedge clk) begin
        fit_hold_before <= fit_hold;
    end

    always @(posedge clk) begin
        if (rst_n && period_done) begin
            if (expected.size() == 0) begin
                $display("tb: ERROR period closed at cycle %0d, none expected", cycle);
                errors = errors + 1;
            end else begin
                period_t want;
                want = expected.pop_front();

                // the detector samples fit_hold in the cycle before period_done
                want.flags[2] = want.flags[2] && fit_hold_before;
                want.fit      = want.fit && !fit_hold_before;
                periods_checked = periods_checked + 1;
                if (period_buf !== want.buffer || period_echoes !== 8'(want.echoes) || period_flags !== want.flags
                    || period_tag !== want.tag || period_fit !== want.fit) begin
                    $display("tb: ERROR period from echo %0d: buf %0d echoes %0d flags %03b tag %0d fit %0d, expected %0d %0d %03b %0d %0d",
                             want.start, period_buf, period_echoes, period_flags, period_tag, period_fit,
                             want.buffer, want.echoes, want.flags, want.tag, want.fit);
                    errors = errors + 1;
                end
                check_group(want.start, want.echoes);
                to_read.push_back(want);
            end
        end
    end

    task automatic check_group(input int start, input int count);
        int g;
        g = find_group(start, count);
        if (g < 0) begin
            $display("tb: ERROR no model group for echoes %0d to %0d", start, start + count - 1);
            errors = errors + 1;
        end else if (groups[g * BLOCK_LINES + 1][13:8] !== period_emax
                     || (clip_echo < 0 && groups[g * BLOCK_LINES + 1][0] !== period_flags[1])) begin
            $display("tb: ERROR group (%0d, %0d) emax %0d clipped %0d, model line %08x",
                     start, count, period_emax, period_flags[1], groups[g * BLOCK_LINES + 1]);
            errors = errors + 1;
        end
    endtask

    // read a closed buffer through both ports and compare every bin
    int          read_group;
    logic [31:0] rt_expect [$];
    longint      rt_issued [$];
    logic [31:0] tx_expect [$];
    longint      tx_issued [$];
    int          words_checked = 0;
    int          read_errors = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (tx_grant !== (tx_req && !rt_req)) begin
                $display("tb: ERROR tx_grant %0d with tx_req %0d rt_req %0d", tx_grant, tx_req, rt_req);
                errors = errors + 1;
            end
            if (rt_req) begin
                rt_expect.push_back(groups[read_group * BLOCK_LINES + 2 + int'(rt_addr)]);
                rt_issued.push_back(cycle);
            end
            if (tx_grant) begin
                tx_expect.push_back(groups[read_group * BLOCK_LINES + 2 + int'(tx_addr)]);
                tx_issued.push_back(cycle);
            end
            if (rt_valid) begin
                compare_word("rt", rt_data, rt_expect.pop_front(), rt_issued.pop_front());
            end
            if (tx_valid) begin
                compare_word("tx", tx_data, tx_expect.pop_front(), tx_issued.pop_front());
            end
        end
    end

    task automatic compare_word(input string port, input logic [31:0] data, input logic [31:0] want, input longint issued);
        words_checked = words_checked + 1;
        if (cycle - issued != 3) begin
            $display("tb: ERROR %s data %0d cycles after the request", port, cycle - issued);
            errors = errors + 1;
        end
        if (data !== want) begin
            if (read_errors < 10) begin
                $display("tb: ERROR %s word %08x, model %08x", port, data, want);
            end
            read_errors = read_errors + 1;
            errors = errors + 1;
        end
    endtask

    task automatic read_retracker(input logic buffer);
        int bin;
        bin = 0;
        while (bin < 512) begin
            @(negedge clk);
            if ($urandom_range(0, 2) != 0) begin
                rt_req  = 1'b1;
                rt_addr = 9'(bin);
                rt_buf  = buffer;
                bin = bin + 1;
            end else begin
                rt_req = 1'b0;
            end
        end
        @(negedge clk);
        rt_req = 1'b0;
    endtask

    task automatic read_link(input logic buffer);
        int bin;
        bin = 0;
        while (bin < 512) begin
            @(negedge clk);
            tx_req  = 1'b1;
            tx_addr = 9'(bin);
            tx_buf  = buffer;
            @(posedge clk);
            if (tx_grant) begin
                bin = bin + 1;
            end
        end
        @(negedge clk);
        tx_req = 1'b0;
    endtask

    // release buffers after their reads, some echoes later if asked
    logic pending_release [$];
    int   release_at [$];
    logic reading = 1'b0;

    initial begin
        forever begin
            period_t period;
            wait (to_read.size() != 0);
            reading = 1'b1;
            period = to_read.pop_front();
            read_group = find_group(period.start, period.echoes);
            if (read_group >= 0) begin
                fork
                    read_retracker(period.buffer);
                    read_link(period.buffer);
                join
                repeat (4) @(posedge clk);
            end
            pending_release.push_back(period.buffer);
            release_at.push_back(taken + release_wait);
            reading = 1'b0;
        end
    end

    initial begin
        forever begin
            @(negedge clk);
            buf_release = 1'b0;
            if (pending_release.size() != 0 && taken >= release_at[0]) begin
                buf_release    = 1'b1;
                buf_release_id = pending_release.pop_front();
                void'(release_at.pop_front());
                free_buf[buf_release_id] = 1'b1;
            end
        end
    end

    // hold the FFT now and then and rewrite the table while it is idle
    task automatic load_twiddle();
        table_loads = table_loads + 1;
        for (int n = 0; n < 256; n++) begin
            @(negedge clk);
            tw_we    = 1'b1;
            tw_addr  = 8'(n);
            tw_wdata = twiddle[n];
        end
        @(negedge clk);
        tw_we = 1'b0;
    endtask

    task automatic hold_and_reload();
        @(negedge clk);
        fft_hold = 1'b1;
        while (!fft_idle) begin
            @(negedge clk);
        end
        repeat ($urandom_range(0, 1500)) @(negedge clk);
        load_twiddle();
        repeat ($urandom_range(1, 3000)) @(negedge clk);
        fft_hold = 1'b0;
    endtask

    // Reset the datapath in the middle of a transform or of a detection, with
    // the next echo waiting so that the FFT starts in the first cycle after it.
    task automatic datapath_reset(ref int next_echo);
        if (reset_in_detection) begin
            while (!dut.u_detect.busy) begin
                @(negedge clk);
            end
            repeat (300) @(negedge clk);
        end else begin
            repeat (1000) @(negedge clk);
        end
        while (reading || to_read.size() != 0) begin
            @(negedge clk);
        end
        $display("tb: datapath reset at cycle %0d, echo %0d in the FFT, echo %0d in the detector",
                 cycle, fft_idle ? -1 : in_transform, dut.u_detect.busy ? in_detector : -1);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        written = taken;
        expected.delete();
        first_of_period.delete();
        wave_reads = 0;
        wave_writes = 0;
        to_read.delete();
        pending_release.delete();
        release_at.delete();
        free_buf = 2'b11;
        last_buf = 1'b1;
        open = 1'b0;
        if (next_echo < echo_count) begin
            write_echo(next_echo);
            next_echo = next_echo + 1;
        end
        rst_n = 1'b1;

        // the echo is taken at the first rising edge after the release
        @(negedge clk);
        if (fft_idle) begin
            $display("tb: ERROR no transform started at the first edge after the reset");
            errors = errors + 1;
        end
    endtask

    // main sequence
    initial begin
        int next_echo;
        int reset_done;
        int quiet;

        if (!$value$plusargs("cases=%s", case_dir)) begin
            $display("tb: ERROR no +cases=DIR");
            $finish;
        end
        if (!$value$plusargs("twiddle=%s", twiddle_file)) begin
            twiddle_file = {case_dir, "/../tables/twiddle.hex"};
        end
        if (!$value$plusargs("tag_first=%d", tag_first)) tag_first = 1 << 30;
        if (!$value$plusargs("tag_second=%d", tag_second)) tag_second = 1 << 30;
        if (!$value$plusargs("release_wait=%d", release_wait)) release_wait = 0;
        if (!$value$plusargs("hold_every=%d", hold_every)) hold_every = 0;
        if (!$value$plusargs("fit_hold_every=%d", fit_hold_every)) fit_hold_every = 0;
        if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = -1;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("fit=%d", fit_enable)) fit_enable = 1;
        if (!$value$plusargs("clip_echo=%d", clip_echo)) clip_echo = -1;
        if (!$value$plusargs("reset_in_detection=%d", reset_in_detection)) reset_in_detection = 0;
        if (!$value$plusargs("navg_change_at=%d", navg_change_at)) navg_change_at = -1;
        if (!$value$plusargs("navg_after=%d", navg_after)) navg_after = 4;
        cfg_fit = 1'(fit_enable);
        void'($urandom(seed));

        // load the model's vectors
        $readmemh({case_dir, "/meta.hex"}, meta);
        $readmemh({case_dir, "/echoes.hex"}, samples);
        $readmemh({case_dir, "/groups.hex"}, groups);
        $readmemh(twiddle_file, twiddle);
        echo_count = int'(meta[0]);
        navg = int'(meta[1]);
        group_count = int'(meta[2]);
        if (!$value$plusargs("echoes=%d", echo_count)) echo_count = int'(meta[0]);
        if (!$value$plusargs("navg=%d", navg)) navg = int'(meta[1]);
        if (echo_count < 1 || echo_count > MAX_ECHOES || group_count < 1 || group_count > MAX_GROUPS
            || $isunknown(twiddle[0]) || $isunknown(samples[0])) begin
            $display("tb: ERROR unreadable vectors in %s", case_dir);
            $finish;
        end
        cfg_navg = 8'(navg);
        $display("tb: %s, %0d echoes, NAVG %0d, %0d model groups", case_dir, echo_count, navg, group_count);

        // reset, then load the table while the FFT is held
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        load_twiddle();
        fft_hold = 1'b0;
        $display("tb: twiddle table loaded");

        // feed the echoes
        next_echo = 0;
        reset_done = 0;
        while (next_echo < echo_count) begin
            @(negedge clk);
            if (written - taken < 2) begin
                write_echo(next_echo);
                next_echo = next_echo + 1;
                if (hold_every > 0 && next_echo % hold_every == 0) begin
                    hold_and_reload();
                end
                if (next_echo == navg_change_at) begin
                    navg = navg_after;
                    cfg_navg = 8'(navg_after);
                end
                if (fit_hold_every > 0) begin
                    fit_hold = (next_echo / fit_hold_every) % 2 == 1;
                end
            end
            if (reset_after >= 0 && !reset_done && taken > reset_after) begin
                reset_done = 1;
                datapath_reset(next_echo);
            end
        end

        // let the last echoes finish, then wait for a quiet stretch
        quiet = 0;
        while (quiet < 64) begin
            @(negedge clk);
            if (written > taken || !fft_idle || dut.banks_full || dut.u_detect.state != 2'd0 || period_done
                || to_read.size() != 0 || reading || rt_req || tx_req || rt_expect.size() != 0 || tx_expect.size() != 0) begin
                quiet = 0;
            end else begin
                quiet = quiet + 1;
            end
        end

        // a reset abandons a transform part way, so its totals are not checked
        if (reset_after < 0) begin
            check_access_totals();
        end
        if (expected.size() != 0) begin
            $display("tb: ERROR %0d predicted periods never closed", expected.size());
            errors = errors + 1;
        end
        if (periods_checked == 0 || words_checked == 0) begin
            $display("tb: ERROR nothing was checked");
            errors = errors + 1;
        end
        $display("tb: %0d transforms, %0d echoes dropped, %0d words compared", transforms, dropped, words_checked);
        $display("tb: fft_cycles %0d", fft_cycles_max);
        $display("tb: detect_cycles %0d", detect_cycles_max);
        $display("tb: echo_cycles %0d", echo_cycles_max);
        if (errors == 0) begin
            $display("tb: PASS");
        end else begin
            $display("tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

    // stop a hung run
    initial begin
        longint limit;
        if (!$value$plusargs("cycle_limit=%d", limit)) limit = 2000000;
        wait (cycle > limit);
        $display("tb: FAIL, still running at cycle %0d", cycle);
        $finish;
    end

endmodule
