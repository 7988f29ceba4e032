// Sizing constants shared by the partition and the top.
package xeng_pkg;

  // lanes per partition, 6 or 8
  localparam int LANES = 6;

endpackage
