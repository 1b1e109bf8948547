// Single-port SRAM 512 x 32

module sram_1p_512x32 (
    input  logic              clk,
    input  logic              en,
    input  logic              we,
    input  logic [8:0]        addr,
    input  logic [31:0]       wdata,
    output logic [31:0]       rdata
);

    logic [31:0] macro_dout;

    // A_DLY is tied high as the datasheet asks
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({9{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

    // capture read data at the macro pins
    always_ff @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
