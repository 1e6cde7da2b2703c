// -----------------------------------------------------------------------------
// hy_h3_hash.sv : H3 bucket hash of a 64-bit value
// -----------------------------------------------------------------------------

module hy_h3_hash
  import hythe_tables_pkg::*;
(
  input  logic [VALUE_BITS-1:0]  value,
  output logic [BUCKET_BITS-1:0] bucket
);

  assign bucket = h3_hash(value);

endmodule
