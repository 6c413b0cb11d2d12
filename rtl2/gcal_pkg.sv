// Shared constants

package gcal_pkg;

  localparam int ANTENNAS = 64;

  // Gain 1 + 0j in Q10.14, imaginary part in the upper half
  localparam logic [47:0] GAIN_ONE = 48'd16384;

  // Cycles the lanes keep their clock after their last token, at least the depth from
  // the token to the lane output
  localparam int LANE_FLUSH = 16;

endpackage
