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
  .reset_n (write_reset_n),
  .clear   (write_clear),
  .gray    (write_gray)
);

bind hy_async_fifo tb_gray_check #(.WIDTH(PTR_BITS)) read_gray_check (
  .clk     (read_clk),
  .reset_n (read_reset_n),
  .clear   (read_clear),
  .gray    (read_gray)
);
