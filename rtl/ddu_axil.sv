// ----------------------------------------------------------------------
// ddu_axil.sv    AXI4-Lite slave channel handshakes
// ----------------------------------------------------------------------

module ddu_axil (
  input  logic        lite_clk,
  input  logic        lite_reset,
  input  logic        axil_clear,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic address_full;
  logic data_full;
  logic response_full;
  logic read_address_full;
  logic read_data_full;

  logic address_take;
  logic data_take;
  logic response_take;
  logic read_address_take;
  logic read_data_take;
  logic write_complete;
  logic read_complete;

  logic address_full_next;
  logic data_full_next;
  logic response_full_next;
  logic read_address_full_next;
  logic read_data_full_next;

  // ----------------------------------------------------------------------
  // Transfer state
  // ----------------------------------------------------------------------

  // Handshakes
  assign address_take      = s_axil_awvalid & s_axil_awready;
  assign data_take         = s_axil_wvalid & s_axil_wready;
  assign response_take     = s_axil_bvalid & s_axil_bready;
  assign read_address_take = s_axil_arvalid & s_axil_arready;
  assign read_data_take    = s_axil_rvalid & s_axil_rready;

  // Requests to the register file
  assign write_request  = address_full & data_full & ~response_full;
  assign read_request   = read_address_full & ~read_data_full;
  assign write_complete = write_request & write_done;
  assign read_complete  = read_request & read_done;

  // Next state
  assign address_full_next      = (address_full | address_take) & ~write_complete;
  assign data_full_next         = (data_full | data_take) & ~write_complete;
  assign response_full_next     = (response_full & ~response_take) | write_complete;
  assign read_address_full_next = (read_address_full | read_address_take) & ~read_complete;
  assign read_data_full_next    = (read_data_full & ~read_data_take) | read_complete;

  // Retained state, not cleared by a core reset
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      address_full      <= 1'b0;
      data_full         <= 1'b0;
      response_full     <= 1'b0;
      read_address_full <= 1'b0;
      read_data_full    <= 1'b0;
    end else begin
      address_full      <= address_full_next;
      data_full         <= data_full_next;
      response_full     <= response_full_next;
      read_address_full <= read_address_full_next;
      read_data_full    <= read_data_full_next;
    end
  end

  // Held address and data
  always_ff @(posedge lite_clk) begin
    if (address_take) begin
      write_address <= s_axil_awaddr;
    end
    if (data_take) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (read_address_take) begin
      read_address <= s_axil_araddr;
    end
  end

  // Response registers
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= 32'd0;
    end else begin
      if (write_complete) begin
        s_axil_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (read_complete) begin
        s_axil_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        s_axil_rdata <= read_data;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Handshake flops
  // ----------------------------------------------------------------------

  // These five are cleared asynchronously while either domain is in reset,
  // from the fall of s_axil_aresetn in a lite reset, and reload from the
  // retained state at the first lite edge after the clear and lite_reset.
  // A channel takes no new request until the response of the last one has
  // been accepted.
  always_ff @(posedge lite_clk or posedge axil_clear) begin
    if (axil_clear) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else if (lite_reset) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      s_axil_awready <= ~address_full_next & ~response_full_next;
      s_axil_wready  <= ~data_full_next & ~response_full_next;
      s_axil_bvalid  <= response_full_next;
      s_axil_arready <= ~read_address_full_next & ~read_data_full_next;
      s_axil_rvalid  <= read_data_full_next;
    end
  end

endmodule
