// ADC receiver testbench

module adc_rx_tb;

    localparam string VECTORS = "build/unit/core/";

    int errors = 0;

    // 25 MHz DDR clock
    logic adc_clk = 1'b0;

    always #20 adc_clk = ~adc_clk;

    logic        rst_n = 1'b0;
    logic        rx_clear = 1'b1;
    logic        adc_frame = 1'b0;
    logic [11:0] adc_data = 12'd0;
    logic        run = 1'b1;
    logic [1:0]  gate_gray = 2'b11;
    logic [2:0]  read_gray = 3'b000;
    logic [2:0]  write_gray;
    logic        ibuf_wen;
    logic [8:0]  ibuf_waddr;
    logic [31:0] ibuf_wdata;

    adc_rx u_adc_rx (
        .adc_clk    (adc_clk),
        .rst_n      (rst_n),
        .rx_clear   (rx_clear),
        .adc_frame  (adc_frame),
        .adc_data   (adc_data),
        .run        (run),
        .gate_gray  (gate_gray),
        .read_gray  (read_gray),
        .write_gray (write_gray),
        .ibuf_wen   (ibuf_wen),
        .ibuf_waddr (ibuf_waddr),
        .ibuf_wdata (ibuf_wdata)
    );

    // write the input buffer as the macro does
    logic [31:0] ibuf [512];
    int          ibuf_writes = 0;

    always @(posedge adc_clk) begin
        if (ibuf_wen) begin
            ibuf[ibuf_waddr] <= ibuf_wdata;
            ibuf_writes++;
        end
    end

    logic [23:0] samples [1024];
    logic [0:0]  clips [1024];

    // launch I and frame after the rising edge, Q after the falling edge
    task automatic drive(input logic [23:0] sample, input logic frame);
        @(posedge adc_clk);
        #10;
        adc_data  = sample[23:12];
        adc_frame = frame;
        @(negedge adc_clk);
        #10;
        adc_data  = sample[11:0];
    endtask

    task automatic idle(input int count, input logic frame = 1'b0);
        repeat (count) begin
            drive(24'h000000, frame);
        end
    endtask

    // send echo e of the vectors, with the frame high for its first samples
    // and again from sample rise_again for a few samples
    task automatic echo(input int index, input int frame_samples = 3, input int rise_again = -1);
        for (int n = 0; n < 256; n++) begin
            drive(samples[256 * index + n], n < frame_samples || (rise_again >= 0 && n >= rise_again && n < rise_again + 5));
        end
        idle(4);
    endtask

    function automatic int gray_to_count(input logic [2:0] gray);
        return {gray[2], gray[2] ^ gray[1], ^gray};
    endfunction

    task automatic expect_count(input string step, input int count);
        if (gray_to_count(write_gray) != count) begin
            $display("adc_rx_tb: ERROR %s: write count %0d, expected %0d", step, gray_to_count(write_gray), count);
            errors++;
        end
    endtask

    task automatic expect_half(input string step, input int half, input int index, input int tag);
        for (int n = 0; n < 256; n++) begin
            automatic logic [31:0] wanted = {samples[256 * index + n], 2'(tag), clips[256 * index + n], 5'd0};
            if (ibuf[256 * half + n] !== wanted) begin
                $display("adc_rx_tb: ERROR %s: word %0d is %08x, expected %08x", step, 256 * half + n, ibuf[256 * half + n],
                         wanted);
                errors++;
                break;
            end
        end
    endtask

    initial begin
        int writes_before;

        fork
            begin
                #1ms;
                $display("adc_rx_tb: ERROR timeout");
                $display("adc_rx_tb: FAIL");
                $finish;
            end
        join_none

        $readmemh({VECTORS, "adc_samples.hex"}, samples);
        $readmemh({VECTORS, "adc_clips.hex"}, clips);

        // frames before the release open no gate
        adc_frame = 1'b1;
        #130;
        rst_n = 1'b1;
        #40;
        rx_clear = 1'b0;
        idle(4, 1'b1);
        idle(6);
        if (ibuf_writes != 0) begin
            $display("adc_rx_tb: ERROR %0d writes before any frame", ibuf_writes);
            errors++;
        end

        // the clipped tone goes into half 0 with tag 2
        echo(0);
        expect_count("first echo", 1);
        expect_half("first echo", 0, 0, 2);
        $display("adc_rx_tb: echo 0 in half 0, I and Q paired and clips flagged");

        // a frame that rises inside the gate is ignored
        gate_gray = 2'b01;
        echo(1, 1, 100);
        expect_count("second echo", 2);
        expect_half("second echo", 1, 1, 1);
        if (ibuf_writes != 512) begin
            $display("adc_rx_tb: ERROR %0d writes after two echoes", ibuf_writes);
            errors++;
        end
        $display("adc_rx_tb: echo 1 in half 1, second frame ignored");

        // with both halves full the echo is dropped whole
        echo(2);
        expect_count("echo while full", 2);
        if (ibuf_writes != 512) begin
            $display("adc_rx_tb: ERROR echo written while both halves were full");
            errors++;
        end

        // once the FFT has taken one echo the next goes into half 0
        read_gray = 3'b001;
        idle(3);
        echo(3);
        expect_count("echo after a take", 3);
        expect_half("echo after a take", 0, 3, 1);
        $display("adc_rx_tb: full buffer dropped an echo, next echo in the freed half");

        // a frame held high opens one gate only
        read_gray = 3'b010;
        idle(3);
        for (int n = 0; n < 256; n++) begin
            drive(samples[512 + n], 1'b1);
        end
        idle(300, 1'b1);
        idle(2);
        expect_count("frame held high", 4);
        expect_half("frame held high", 1, 2, 1);

        // echoes are dropped while run is clear
        read_gray = 3'b110;
        run = 1'b0;
        idle(3);
        writes_before = ibuf_writes;
        echo(1);
        expect_count("run clear", 4);
        if (ibuf_writes != writes_before) begin
            $display("adc_rx_tb: ERROR echo written while run was clear");
            errors++;
        end
        run = 1'b1;
        idle(3);
        $display("adc_rx_tb: held frame and run checked");

        // a receiver reset drops the echo in progress and keeps the count
        for (int n = 0; n < 100; n++) begin
            drive(samples[n], n == 0);
        end
        @(negedge adc_clk);
        rx_clear = 1'b1;
        idle(2);
        @(negedge adc_clk);
        rx_clear = 1'b0;
        idle(160);
        expect_count("receiver reset", 4);
        echo(3);
        expect_count("echo after the receiver reset", 5);
        expect_half("echo after the receiver reset", 0, 3, 1);
        $display("adc_rx_tb: receiver reset dropped the echo in progress");

        if (errors == 0) begin
            $display("adc_rx_tb: PASS");
        end else begin
            $display("adc_rx_tb: FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
