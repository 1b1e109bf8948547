// Command word FIFO

module cmd_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        push,
    input  logic [32:0] push_data,

    input  logic        read_clk,
    input  logic        read_rst_n,
    output logic        word_valid,
    output logic [32:0] word
);

    // store on the write clock
    // The link delivers at most one word every 38 read clock cycles and
    // the reader takes one every cycle, so no full check is needed.
    logic [32:0] storage [8];
    logic [3:0]  write_count;
    logic [3:0]  write_next;
    logic [3:0]  write_gray;

    assign write_next = write_count + {3'd0, push};

    always_ff @(posedge write_clk) begin
        if (push) begin
            storage[write_count[2:0]] <= push_data;
        end
    end

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_count <= 4'd0;
            write_gray  <= 4'd0;
        end else begin
            write_count <= write_next;
            write_gray  <= write_next ^ (write_next >> 1);
        end
    end

    // synchronize the write pointer
    logic [3:0] write_sync;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : write_bit
        sync_bit u_sync (
            .clk   (read_clk),
            .rst_n (read_rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_sync[bit_index])
        );
    end

    // take one word a cycle while any waits
    logic [3:0] read_count;
    logic [3:0] read_gray;
    logic [3:0] read_next;
    logic       available;

    assign available = read_gray != write_sync;
    assign read_next = read_count + {3'd0, available};

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_count <= 4'd0;
            read_gray  <= 4'd0;
            word_valid <= 1'b0;
        end else begin
            read_count <= read_next;
            read_gray  <= read_next ^ (read_next >> 1);
            word_valid <= available;
        end
    end

    always_ff @(posedge read_clk) begin
        word <= storage[read_count[2:0]];
    end

endmodule
