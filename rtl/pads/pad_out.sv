// Output pad, 16 mA

module pad_out (
    input  logic core,
    output wire  pad
);

    // the flow joins the supply pins
    sg13g2_IOPadOut16mA u_cell (
        .pad   (pad),
        .c2p   (core)
    );

endmodule
