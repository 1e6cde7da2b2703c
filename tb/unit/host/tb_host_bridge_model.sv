// -----------------------------------------------------------------------------
// tb_host_bridge_model.sv : 245-mode USB FIFO bridge model
// -----------------------------------------------------------------------------

module tb_host_bridge_model #(
  parameter int TX_CAPACITY = 32
) (
  input  logic        clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  output logic        usb_rxf_n,
  output logic        usb_txe_n,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n,
  input  logic        usb_reset_n_pin,
  input  logic        design_driving,
  input  int          drain_percent
);

  logic [31:0] to_design [$];
  logic [31:0] tx_buffer [$];
  logic [31:0] to_host   [$];
  int          errors = 0;

  logic        driving = 1'b0;
  logic [31:0] drive_word = '0;

  assign usb_data = driving ? drive_word : 32'bz;
  assign usb_be   = driving ? 4'hF : 4'bz;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b0;
  end

  // ===========================================================================
  // Pin rules
  // ===========================================================================
  // Every pin is sampled at the rising edge. The outputs change just after
  // the edge, from the state the edge left behind.
  always @(posedge clk) begin
    logic rd_seen, oe_seen, wr_seen, rxf_shown;
    logic [31:0] data_seen;
    logic [3:0]  be_seen;

    rd_seen   = !usb_rd_n;
    oe_seen   = !usb_oe_n;
    wr_seen   = !usb_wr_n;
    rxf_shown = !usb_rxf_n;
    data_seen = usb_data;
    be_seen   = usb_be;

    if (driving && design_driving) begin
      $display("ERROR bridge: DATA driven by both sides at %0t", $realtime);
      errors++;
    end

    if (!usb_reset_n_pin) begin
      to_design.delete();
      tx_buffer.delete();
    end else begin
      if (rd_seen && oe_seen && rxf_shown) begin
        if (!driving) begin
          $display("ERROR bridge: read edge while DATA was not driven");
          errors++;
        end
        void'(to_design.pop_front());
      end
      if (wr_seen) begin
        if (!design_driving || be_seen != 4'hF) begin
          $display("ERROR bridge: write edge without a driven word (BE %h)", be_seen);
          errors++;
        end
        if (tx_buffer.size() >= TX_CAPACITY) begin
          $display("ERROR bridge: write into a full transmit buffer");
          errors++;
        end else begin
          tx_buffer.push_back(data_seen);
        end
      end
    end

    if (tx_buffer.size() > 0 && $urandom_range(99) < drain_percent)
      to_host.push_back(tx_buffer.pop_front());

    driving    <= oe_seen;
    drive_word <= (to_design.size() > 0) ? to_design[0] : 32'hDEAD_0000;
    usb_rxf_n  <= (to_design.size() == 0);
    usb_txe_n  <= (TX_CAPACITY - tx_buffer.size()) < 4;
  end

  function automatic void send(input logic [31:0] word);
    to_design.push_back(word);
  endfunction

endmodule
