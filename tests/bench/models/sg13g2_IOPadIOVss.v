// Supply pad model for local bench runs

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
