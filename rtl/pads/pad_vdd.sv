// Core supply pad

module pad_vdd;

    // keep the cell, since it has no signal pins
    (* keep *)
    sg13g2_IOPadVdd u_cell ();

endmodule
