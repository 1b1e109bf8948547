// Core ground pad

module pad_vss;

    // keep the cell, since it has no signal pins
    (* keep *)
    sg13g2_IOPadVss u_cell ();

endmodule
