package emi_pkg;

  // largest transform length: 256 planned, 128 accepted
  localparam int MAX_POINTS = 256;

endpackage
