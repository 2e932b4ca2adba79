// ----------------------------------------------------------------------
// ddu_reset_control.sv    reset stages and AXI4-Lite hold
// ----------------------------------------------------------------------

// Both synchronizer outputs are asserted asynchronously, so the first
// flip-flop behind each can go metastable when it samples the assertion.
// Each first stage feeds its next stage only, and every other register takes
// the reset from the second stage or later. The lite synchronizer's output
// also reaches the AXI4-Lite handshake flip-flops, but only at their
// asynchronous clear, through axil_clear.

module ddu_reset_control (
  input  logic clk,
  input  logic lite_clk,
  input  logic test_mode,
  input  logic core_reset_sync,
  input  logic lite_reset_sync,
  input  logic lite_tick,
  output logic core_reset,
  output logic core_reset_next,
  output logic lite_reset,
  output logic lite_reset_core,
  output logic axil_clear
);

  logic core_reset_first;
  logic lite_reset_first;
  logic lite_reset_core_first;
  logic axil_hold;

  // Core reset, asserted and released on core_clk
  // core_reset_next is the second stage and clears the port registers one
  // edge before core_reset, the third stage, resets the core logic.
  always_ff @(posedge clk) begin
    core_reset_first <= core_reset_sync;
    core_reset_next  <= core_reset_first;
    core_reset       <= core_reset_next;
  end

  // Lite reset, asserted and released on lite_clk
  always_ff @(posedge lite_clk) begin
    lite_reset_first <= lite_reset_sync;
    lite_reset       <= lite_reset_first;
  end

  // Lite reset seen by the core domain
  always_ff @(posedge clk) begin
    lite_reset_core_first <= lite_reset_sync;
    lite_reset_core       <= lite_reset_core_first;
  end

  // AXI4-Lite handshake clear
  // lite_reset_sync clears the handshake flip-flops from the fall of
  // s_axil_aresetn, so that no valid is high at a lite_clk edge of a lite
  // reset. axil_hold clears them through a core reset and holds the clear
  // until both domains are out of reset. The hold is kept through a lite_tick
  // cycle so that it is released only on a core edge without a lite edge. A
  // release on a lite edge would be seen by simulation one lite cycle earlier
  // than by the flops. lite_reset_sync falls at a lite_clk edge while
  // lite_reset_core, and so axil_hold, is still high.
  always_ff @(posedge clk) begin
    axil_hold <= core_reset | lite_reset_core | (axil_hold & lite_tick);
  end

  assign axil_clear = (axil_hold | lite_reset_sync) & ~test_mode;

endmodule
