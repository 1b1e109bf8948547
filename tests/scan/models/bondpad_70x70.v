// Bond pad, a metal opening with no logic

module bondpad_70x70 (pad);
  inout pad;
endmodule
