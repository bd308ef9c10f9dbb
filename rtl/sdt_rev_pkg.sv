// Silicon revision identification, read through the TAP's IDCODE and the
// CHIP_ID global register. Only the top's TAP and global registers import
// it: the partitions are built without it, so their netlists do not depend
// on the revision.
package sdt_rev_pkg;

  localparam logic [31:0] IDCODE = 32'h305D_7001;  // version field [31:28] = 3
  localparam logic [31:0] CHIP_ID = 32'h5344_5403;

endpackage
