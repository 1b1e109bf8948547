// Initial estimate pass

module retrack_init (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        begin_fit,
    input  logic [15:0] noise_start,
    input  logic        start,

    input  logic        word_valid,
    input  logic [15:0] word,

    output logic        done,
    output logic [15:0] amplitude,
    output logic [15:0] epoch,
    output logic [15:0] noise
);

    logic [15:0] window_start;

    always_ff @(posedge clk) begin
        if (begin_fit) begin
            window_start <= noise_start;
        end
    end

    // take the bins of the initial pass only
    logic       active;
    logic       accept;
    logic [8:0] count;

    assign accept = active && word_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (accept && (count == 9'd511)) begin
            active <= 1'b0;
        end
    end

    // Keep the last sixteen bins. A normalized bin is below 2^15, so the
    // top bit of the word is dropped.
    logic [14:0] history [16];
    logic [14:0] middle;
    logic [14:0] oldest;

    assign middle = (count >= 9'd8) ? history[7] : 15'd0;
    assign oldest = (count >= 9'd16) ? history[15] : 15'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else if (start) begin
            count <= '0;
        end else if (accept) begin
            count <= count + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            history[0] <= word[14:0];
            for (int index = 1; index < 16; index++) begin
                history[index] <= history[index-1];
            end
        end
    end

    // window rise and noise window
    logic signed [19:0] rise;
    logic [16:0]        window_offset;
    logic               step_valid;
    logic [8:0]         step_bin;
    logic [14:0]        step_word;
    logic               step_in_window;

    assign window_offset = {8'b0, count} - {1'b0, window_start};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
        end else begin
            step_valid <= accept;
        end
    end

    // advance the difference of the two 8-bin windows by one bin
    always_ff @(posedge clk) begin
        if (start) begin
            rise <= '0;
        end else if (accept) begin
            rise <= rise + 20'(word[14:0]) - 20'({middle, 1'b0}) + 20'(oldest);
        end
        if (accept) begin
            step_bin       <= count;
            step_word      <= word[14:0];
            step_in_window <= (window_offset[16:5] == 12'd0);
        end
    end

    // peak, noise sum and steepest rise
    logic [14:0]        peak;
    logic [19:0]        noise_sum;
    logic signed [19:0] best_rise;
    logic [8:0]         edge_bin;
    logic               last;

    always_ff @(posedge clk) begin
        if (start) begin
            peak      <= '0;
            noise_sum <= '0;
        end else if (step_valid) begin
            if (step_word > peak) begin
                peak <= step_word;
            end
            if (step_in_window) begin
                noise_sum <= noise_sum + 20'(step_word);
            end
            if ((step_bin == 9'd15) || ((step_bin > 9'd15) && (rise > best_rise))) begin
                best_rise <= rise;
                edge_bin  <= step_bin;
            end
        end
    end

    // results after the last bin
    logic [14:0] noise_level;

    assign last        = step_valid && (step_bin == 9'd511);
    assign noise_level = noise_sum[19:5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= last;
        end
    end

    assign noise     = {1'b0, noise_level};
    assign amplitude = (peak > noise_level) ? {1'b0, peak - noise_level} : 16'd0;
    assign epoch     = {{edge_bin, 1'b0} - 10'd15, 6'b0};

endmodule
