// Build constants shared by the lane and the top
package cfr_pkg;

  // Cancellation iterations in each lane
  localparam int ITERATIONS = 1;

endpackage
