// I/O supply pad

module pad_iovdd;

    // keep the cell, since it has no signal pins
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();

endmodule
