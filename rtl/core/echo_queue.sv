// Input buffer read count

module echo_queue (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       datapath_rst_n,

    input  logic [2:0] write_gray,
    output logic [2:0] read_gray,

    input  logic       echo_taken,
    output logic       echo_ready,
    output logic       echo_half
);

    // synchronize the write count
    logic [2:0] write_sync;

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : write_bit
        sync_bit u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_sync[bit_index])
        );
    end

    // advance on each taken echo
    // In a datapath reset the count steps up to the write count one echo
    // at a time, so that the Gray count never moves two bits at once.
    logic [2:0] read_count;
    logic       advance;
    logic [2:0] read_next;
    logic [2:0] read_next_gray;

    assign advance        = datapath_rst_n ? echo_taken : read_gray != write_sync;
    assign read_next      = read_count + {2'd0, advance};
    assign read_next_gray = read_next ^ (read_next >> 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count <= 3'd0;
            read_gray  <= 3'd0;
        end else begin
            read_count <= read_next;
            read_gray  <= read_next_gray;
        end
    end

    assign echo_half = read_count[0];

    // offer the next echo
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            echo_ready <= 1'b0;
        end else begin
            echo_ready <= read_next_gray != write_sync;
        end
    end

endmodule
