module top_grid;
  scanout_lockstep block ();
endmodule
