// -----------------------------------------------------------------------------
// hy_host_reg_cross.sv : register request handshake, usb to core
// -----------------------------------------------------------------------------

module hy_host_reg_cross
  import hythe_pkg::*;
(
  input  logic          clk_usb,
  input  logic          usb_reset_n,
  input  logic          clk_core,
  input  logic          core_reset_n,

  input  logic          start,
  input  logic          write,
  input  logic [15:0]   address,
  input  logic [31:0]   write_data,
  output logic          link_up,
  output logic          done,
  output logic          failed,
  output logic          error,
  output logic [31:0]   read_data,

  output reg_request_t  request,
  input  reg_response_t response
);

  // ===========================================================================
  // Link reset
  // ===========================================================================
  // Both ends of the handshake are cleared by a reset of either domain, so a
  // request in flight is never replayed to a core that has just left reset.
  // Each end keeps its own domain reset and is cleared at its own clock
  // edges. The core end is cleared and raises core_link_down while it sees
  // usb_link_up low. The usb end clears its toggle only while it sees
  // core_link_down, and raises usb_link_up only after that, so the toggle
  // never changes under a core end that takes requests.
  logic core_up_usb;
  logic core_down_usb;
  logic usb_link_up;
  logic usb_up_core;
  logic core_link_down;
  logic usb_link_clear;
  logic core_link_clear;

  hy_sync2 #(.WIDTH(2)) core_state_sync (
    .clk     (clk_usb),
    .reset_n (usb_reset_n),
    .clear   (1'b0),
    .in      ({core_reset_n, core_link_down}),
    .out     ({core_up_usb, core_down_usb})
  );

  always_ff @(posedge clk_usb or negedge usb_reset_n)
    if (!usb_reset_n) usb_link_up <= 1'b0;
    else              usb_link_up <= core_up_usb && (usb_link_up || core_down_usb);

  hy_sync2 usb_up_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .clear   (1'b0),
    .in      (usb_link_up),
    .out     (usb_up_core)
  );

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) core_link_down <= 1'b1;
    else               core_link_down <= !usb_up_core;

  assign usb_link_clear  = !usb_link_up && core_down_usb;
  assign core_link_clear = !usb_up_core;
  assign link_up         = usb_link_up && core_up_usb;

  // ===========================================================================
  // Usb side
  // ===========================================================================
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_stage;
  logic        acknowledge_synced;
  logic        pending;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic        response_error;
  logic [31:0] response_data;

  hy_sync2 acknowledge_sync (
    .clk     (clk_usb),
    .reset_n (usb_reset_n),
    .clear   (1'b0),
    .in      (acknowledge_toggle),
    .out     (acknowledge_stage)
  );

  // A core reset clears acknowledge_toggle, which can look like an answer.
  // The copy therefore passes a third flop, so the core reset has always
  // taken link_up down by the time that change is compared.
  always_ff @(posedge clk_usb or negedge usb_reset_n)
    if (!usb_reset_n) acknowledge_synced <= 1'b0;
    else              acknowledge_synced <= acknowledge_stage;

  // The toggle and the held request have no asynchronous reset, because a
  // usb reset would otherwise change them under the core end before it has
  // seen the reset.
  always_ff @(posedge clk_usb)
    if (usb_link_clear) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_address   <= '0;
      held_data      <= '0;
    end else if (start && !pending && link_up) begin
      request_toggle <= ~request_toggle;
      held_write     <= write;
      held_address   <= address;
      held_data      <= write_data;
    end

  always_ff @(posedge clk_usb or negedge usb_reset_n)
    if (!usb_reset_n)                    pending <= 1'b0;
    else if (start && !pending && link_up) pending <= 1'b1;
    else if (done || failed)             pending <= 1'b0;

`ifndef SYNTHESIS
  // The core captures the held request two core clocks after the toggle,
  // which the crossing report bounds by the handshake, so the held request
  // must not move while a request is pending.
  logic        pending_before;
  logic [48:0] held_before;

  always_ff @(posedge clk_usb) begin
    pending_before <= pending;
    held_before    <= {held_write, held_address, held_data};
    if (usb_link_up && pending && pending_before)
      assert ({held_write, held_address, held_data} == held_before)
        else $error("%m: held request changed while a request is pending");
  end
`endif

  assign failed    = pending && !link_up;
  assign done      = pending && link_up && (acknowledge_synced == request_toggle);
  assign error     = response_error;
  assign read_data = response_data;

  // ===========================================================================
  // Core side
  // ===========================================================================
  // A request that reaches clk_core is first captured into core flops, so the
  // held request crosses into registers alone and every decode starts in
  // clk_core. The CSRs then see it for one clock. A counter read is answered
  // some clocks later, and no request is taken while an answer is awaited.
  // The wait flag is cleared by a core reset only, so an answer still in the
  // counter block when the link alone is reset is waited out and dropped.
  logic        request_synced;
  logic        request_fresh;
  logic        request_issued;
  logic        answer_waited;
  logic        answer_due;
  logic        captured_write;
  logic [15:0] captured_address;
  logic [31:0] captured_data;

  hy_sync2 request_sync (
    .clk     (clk_core),
    .reset_n (core_reset_n),
    .clear   (core_link_clear),
    .in      (request_toggle),
    .out     (request_synced)
  );

  assign request_fresh = (request_synced != acknowledge_toggle) && !request_issued
                         && !answer_due && !answer_waited;

  always_ff @(posedge clk_core)
    if (request_fresh) begin
      captured_write   <= held_write;
      captured_address <= held_address;
      captured_data    <= held_data;
    end

  assign request.valid   = request_issued;
  assign request.write   = captured_write;
  assign request.address = captured_address;
  assign request.data    = captured_data;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n)       answer_waited <= 1'b0;
    else if (response.valid) answer_waited <= 1'b0;
    else if (request.valid)  answer_waited <= 1'b1;

  always_ff @(posedge clk_core or negedge core_reset_n)
    if (!core_reset_n) begin
      request_issued     <= 1'b0;
      acknowledge_toggle <= 1'b0;
      answer_due         <= 1'b0;
      response_error     <= 1'b0;
      response_data      <= '0;
    end else if (core_link_clear) begin
      request_issued     <= 1'b0;
      acknowledge_toggle <= 1'b0;
      answer_due         <= 1'b0;
      response_error     <= 1'b0;
      response_data      <= '0;
    end else begin
      request_issued <= request_fresh;

      if (response.valid)     answer_due <= 1'b0;
      else if (request.valid) answer_due <= 1'b1;

      if (response.valid && (request.valid || answer_due)) begin
        acknowledge_toggle <= request_synced;
        response_error     <= response.error;
        response_data      <= response.data;
      end
    end

endmodule
