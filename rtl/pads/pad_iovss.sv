// I/O ground pad

module pad_iovss;

    // keep the cell, since it has no signal pins
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();

endmodule
