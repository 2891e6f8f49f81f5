// Signal pads as their Liberty functions, for the reference of the equivalence check.
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadTriOut30mA (output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule

// The receiver is a cell on both sides of the check, so that buffers behind it see a plain value.
module sg13g2_IOPadInOut30mA (inout pad, input c2p, input c2p_en, output p2c);
  assign pad = c2p_en ? c2p : 1'bz;
  sg13g2_buf_1 receiver (.A(pad), .X(p2c));
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
