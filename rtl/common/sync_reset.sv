// Reset synchronizer

module sync_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic meta;
    logic stage;

    // assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta  <= 1'b0;
            stage <= 1'b0;
        end else begin
            meta  <= 1'b1;
            stage <= meta;
        end
    end

    // bypass in test mode so that shifting never resets the chains
    assign rst_sync_n = test_mode ? rst_n : stage;

endmodule
