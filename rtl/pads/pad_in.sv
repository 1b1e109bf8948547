// Input pad

module pad_in (
    input  logic pad,
    output logic core
);

    // the flow joins the supply pins
    sg13g2_IOPadIn u_cell (
        .pad   (pad),
        .p2c   (core)
    );

endmodule
