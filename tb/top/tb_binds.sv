// -----------------------------------------------------------------------------
// tb_binds.sv : checkers bound into design units
// -----------------------------------------------------------------------------

bind hy_port_gray_cross tb_gray_check #(.WIDTH(WIDTH)) gray_check (
  .clk     (source_clk),
  .reset_n (source_reset_n),
  .clear   (source_clear),
  .gray    (source_gray)
);

bind hy_async_fifo tb_gray_check #(.WIDTH(PTR_BITS)) write_gray_check (
  .clk     (write_clk),
  .reset_n (write_side_n),
  .clear   (1'b0),
  .gray    (write_gray)
);

bind hy_async_fifo tb_gray_check #(.WIDTH(PTR_BITS)) read_gray_check (
  .clk     (read_clk),
  .reset_n (read_side_n),
  .clear   (1'b0),
  .gray    (read_gray)
);
