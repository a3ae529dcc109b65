// Supply pad, with nothing to simulate.
module sg13g2_IOPadIOVss;
endmodule
