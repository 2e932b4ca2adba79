// ----------------------------------------------------------------------
// ddu_xcheck_tb.sv    four-state check of control outputs after reset
// ----------------------------------------------------------------------

module ddu_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLOCK_PERIOD = 1.25;
  localparam int      RESET_CYCLES = 8;
  localparam int      IDLE_CYCLES  = 40;
  localparam int      OUTPUTS      = 9;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  // Inputs at 0 from time 0
  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic         fill_valid     = 1'b0;
  logic [127:0] fill_data      = '0;
  logic         drain_ready    = 1'b0;
  logic [11:0]  s_axil_awaddr  = '0;
  logic [2:0]   s_axil_awprot  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic [2:0]   s_axil_arprot  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready  = 1'b0;

  logic         fill_ready;
  logic         drain_valid;
  logic [63:0]  drain_data;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;
  logic         lite_phase;
  logic [15:0]  scan_out;

  ddu dut (.*);

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // ----------------------------------------------------------------------
  // Checked outputs
  // ----------------------------------------------------------------------

  // Data and response outputs are not checked, because they carry meaning
  // only while their valid is high.
  logic [OUTPUTS-1:0] control;

  assign control = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    lite_phase, irq, drain_valid, fill_ready};

  function automatic string output_name(input int index);
    case (index)
      0:       return "fill_ready";
      1:       return "drain_valid";
      2:       return "irq";
      3:       return "lite_phase";
      4:       return "s_axil_awready";
      5:       return "s_axil_wready";
      6:       return "s_axil_bvalid";
      7:       return "s_axil_arready";
      default: return "s_axil_rvalid";
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Check window
  // ----------------------------------------------------------------------

  // Every output is checked from the release of rst_n, after eight cycles of
  // reset (the interface asks for four at power-up). The handshake flops are
  // known from time 0, because the low s_axil_aresetn sets lite_reset_sync
  // asynchronously, and it holds axil_clear high while axil_hold is still X.
  logic window = 1'b0;

  always @(posedge rst_n) begin
    window = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------------

  // Every output is sampled in the middle of each core cycle
  logic [OUTPUTS-1:0] failed = '0;
  logic [OUTPUTS-1:0] known  = '0;
  realtime            known_from [OUTPUTS];

  always @(negedge clk) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (control[index] === 1'b0 || control[index] === 1'b1) begin
        if (!known[index]) begin
          known[index]      = 1'b1;
          known_from[index] = $realtime;
        end
      end else begin
        known[index] = 1'b0;
        if (window && !failed[index]) begin
          failed[index] = 1'b1;
          $display("XCHECK FAIL: %s at %.3f ns", output_name(index), $realtime);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Power-up sequence
  // ----------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %.3f ns", $realtime);

    @(negedge clk);
    s_axil_aresetn = 1'b1;
    $display("xcheck: s_axil_aresetn released at %.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(negedge clk);
    #(CLOCK_PERIOD / 4);

    // Report
    for (int index = 0; index < OUTPUTS; index++) begin
      if (known[index]) begin
        $display("xcheck: %-14s = %b, known from %.3f ns", output_name(index), control[index], known_from[index]);
      end else begin
        $display("xcheck: %-14s = %b, unknown at the end", output_name(index), control[index]);
      end
    end
    $display("xcheck: unchecked data outputs drain_data %0s, s_axil_rdata %0s, s_axil_rresp %0s, s_axil_bresp %0s",
             $isunknown(drain_data) ? "unknown" : "known", $isunknown(s_axil_rdata) ? "unknown" : "known",
             $isunknown(s_axil_rresp) ? "unknown" : "known", $isunknown(s_axil_bresp) ? "unknown" : "known");
    if (failed != '0) begin
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
