// ADC receiver

module adc_rx (
    input  logic        adc_clk,
    input  logic        rst_n,
    input  logic        rx_clear,

    input  logic        adc_frame,
    input  logic [11:0] adc_data,

    input  logic        run,
    input  logic [1:0]  gate_gray,
    input  logic [2:0]  read_gray,
    output logic [2:0]  write_gray,

    output logic        ibuf_wen,
    output logic [8:0]  ibuf_waddr,
    output logic [31:0] ibuf_wdata
);

    // capture I and frame on the falling edge
    logic [11:0] i_capture;
    logic        frame_capture;

    always_ff @(negedge adc_clk) begin
        i_capture     <= adc_data;
        frame_capture <= adc_frame;
    end

    // capture Q on the rising edge, aligned with its I
    logic [11:0] q_capture;
    logic [11:0] i_sample;
    logic        frame_sample;

    always_ff @(posedge adc_clk) begin
        q_capture    <= adc_data;
        i_sample     <= i_capture;
        frame_sample <= frame_capture;
    end

    // synchronize run, gate generation and read count
    logic       run_sync;
    logic [1:0] gate_sync;
    logic [2:0] read_sync;

    sync_bit u_run_sync (
        .clk   (adc_clk),
        .rst_n (rst_n),
        .d     (run),
        .q     (run_sync)
    );

    for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : gate_bit
        sync_bit u_sync (
            .clk   (adc_clk),
            .rst_n (rst_n),
            .d     (gate_gray[bit_index]),
            .q     (gate_sync[bit_index])
        );
    end

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : read_bit
        sync_bit u_sync (
            .clk   (adc_clk),
            .rst_n (rst_n),
            .d     (read_gray[bit_index]),
            .q     (read_sync[bit_index])
        );
    end

    // convert Gray to binary
    logic [1:0] gate_tag;
    logic [2:0] read_count;

    assign gate_tag   = {gate_sync[1], gate_sync[1] ^ gate_sync[0]};
    assign read_count = {read_sync[2], read_sync[2] ^ read_sync[1], ^read_sync};

    // check for a free half
    logic [2:0] write_count;
    logic [2:0] pending;
    logic       room;

    // The count of finished echoes includes the one being counted, so that a
    // gate that starts right after the previous gate's last sample sees it.
    logic [2:0] write_next;

    assign pending = write_next - read_count;
    assign room    = run_sync & ~(pending[2] | pending[1]);

    // gate 256 samples from a rising frame
    logic       frame_last;
    logic       gating;
    logic       keep;
    logic [7:0] sample_index;
    logic [1:0] tag;
    logic       gate_start;
    logic       gate_end;

    assign gate_start = frame_sample & ~frame_last & ~gating;
    assign gate_end   = gating & (sample_index == 8'd255);

    // Frame history resets high so that a frame already high at the
    // release does not open a gate in mid-burst. The receiver reset is a
    // synchronous clear, so it never meets an edge that counts an echo.
    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_last   <= 1'b1;
            gating       <= 1'b0;
            keep         <= 1'b0;
            sample_index <= 8'd0;
            tag          <= 2'd0;
        end else if (rx_clear) begin
            frame_last   <= 1'b1;
            gating       <= 1'b0;
            keep         <= 1'b0;
            sample_index <= 8'd0;
            tag          <= 2'd0;
        end else begin
            frame_last <= frame_sample;

            if (gate_start) begin
                gating       <= 1'b1;
                keep         <= room;
                sample_index <= 8'd1;
                tag          <= gate_tag;
            end else if (gating) begin
                gating       <= ~gate_end;
                sample_index <= sample_index + 8'd1;
            end
        end
    end

    // flag clipped samples
    logic clip;

    assign clip = (i_sample == 12'h800) | (i_sample == 12'h7FF)
                | (q_capture == 12'h800) | (q_capture == 12'h7FF);

    // register the write one stage after capture
    logic write;
    logic echo_written;

    assign write = gate_start ? room : gating & keep;

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            ibuf_wen     <= 1'b0;
            echo_written <= 1'b0;
        end else if (rx_clear) begin
            ibuf_wen     <= 1'b0;
            echo_written <= 1'b0;
        end else begin
            ibuf_wen     <= write;
            echo_written <= gate_end & keep;
        end
    end

    always_ff @(posedge adc_clk) begin
        ibuf_waddr <= {write_next[0], sample_index};
        ibuf_wdata <= {i_sample, q_capture, gating ? tag : gate_tag, clip, 5'd0};
    end

    // count echoes once their last word is in the buffer
    assign write_next = write_count + {2'd0, echo_written};

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 3'd0;
            write_gray  <= 3'd0;
        end else begin
            write_count <= write_next;
            write_gray  <= write_next ^ (write_next >> 1);
        end
    end

endmodule
