// Reciprocal table

module retrack_recip (
    input  logic [6:0]  index,
    output logic [15:0] recip
);

    // fill with the nearest integer to 2^24 / (257 + 2x)
    function automatic logic [2047:0] build_table();
        logic [2047:0] bits;
        for (int x = 0; x < 128; x++) begin
            bits[x*16 +: 16] = 16'((2**24 + 128 + x) / (257 + 2*x));
        end
        return bits;
    endfunction

    localparam logic [2047:0] TABLE = build_table();

    assign recip = TABLE[index*16 +: 16];

endmodule
