// ----------------------------------------------------------------------
// ddu.sv    decimal64 divide unit top level
// ----------------------------------------------------------------------

module ddu (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [63:0]  drain_data,

  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         irq,
  output logic         lite_phase,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic            lite_clk;
  logic            lite_tick;
  logic            core_reset_sync;
  logic            core_reset;
  logic            core_reset_next;
  logic            lite_reset_sync;
  logic            lite_reset;
  logic            lite_reset_core;
  logic            axil_clear;

  // Register file
  logic            write_request;
  logic [11:0]     write_address;
  logic [31:0]     write_data;
  logic [3:0]      write_strobe;
  logic            write_done;
  logic            write_error;
  logic            read_request;
  logic [11:0]     read_address;
  logic            read_done;
  logic            read_error;
  logic [31:0]     read_data;
  logic            control_enable;
  logic [9:0]      batch_length;
  logic [2:0]      rounding_mode;
  logic            irq_enable;
  logic [5:0]      flags_clear;
  logic            done_clear;
  logic [5:0]      flags_view;
  logic            done_view;
  logic [2:0]      status_view;
  logic            busy;

  // Table port
  logic            tbl_valid;
  logic            tbl_write;
  logic [1:0]      tbl_sel;
  logic [7:0]      tbl_addr;
  logic [63:0]     tbl_wdata;
  logic            tbl_done;
  logic [63:0]     tbl_rdata;

  // Fill and operand store
  logic            wr_en;
  logic            wr_half;
  logic [8:0]      wr_index;
  logic [63:0]     wr_dividend;
  logic [63:0]     wr_divisor;
  logic            fill_complete;
  logic [1:0][8:0] operand_last;
  logic [1:0][2:0] operand_mode;
  logic [1:0]      operand_full;
  logic            filling;

  // Sequencer
  logic            iss_valid;
  logic            iss_half;
  logic [8:0]      iss_index;
  logic [2:0]      iss_mode;
  logic            iss_ready;
  logic            operand_read;
  logic [63:0]     rd_dividend;
  logic [63:0]     rd_divisor;
  logic            res_valid;
  logic            res_half;
  logic [8:0]      res_index;
  logic [63:0]     res_data;
  logic [4:0]      res_flags;
  logic            sequencer_busy;

  // Drain and result store
  logic [1:0][8:0] result_last;
  logic            drain_rd_en;
  logic            drain_rd_half;
  logic [8:0]      drain_rd_index;
  logic            drain_rd_grant;
  logic [63:0]     drain_rd_data;
  logic            release_valid;
  logic            release_half;
  logic            draining;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  ddu_clock_entry u_clock_entry (
    .clk             (clk),
    .test_mode       (test_mode),
    .core_reset      (core_reset),
    .core_reset_next (core_reset_next),
    .lite_clk        (lite_clk),
    .lite_phase      (lite_phase),
    .lite_tick       (lite_tick)
  );

  ddu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset_sync)
  );

  ddu_reset_sync u_lite_reset_sync (
    .clk       (lite_clk),
    .reset_n   (s_axil_aresetn),
    .test_mode (test_mode),
    .reset     (lite_reset_sync)
  );

  ddu_reset_control u_reset_control (
    .clk             (clk),
    .lite_clk        (lite_clk),
    .test_mode       (test_mode),
    .core_reset_sync (core_reset_sync),
    .lite_reset_sync (lite_reset_sync),
    .lite_tick       (lite_tick),
    .core_reset      (core_reset),
    .core_reset_next (core_reset_next),
    .lite_reset      (lite_reset),
    .lite_reset_core (lite_reset_core),
    .axil_clear      (axil_clear)
  );

  // ----------------------------------------------------------------------
  // AXI4-Lite slave and register file
  // ----------------------------------------------------------------------

  ddu_axil u_axil (
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
    .axil_clear     (axil_clear),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_done     (write_done),
    .write_error    (write_error),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_error     (read_error),
    .read_data      (read_data)
  );

  ddu_regs u_regs (
    .lite_clk       (lite_clk),
    .lite_reset     (lite_reset),
    .clk            (clk),
    .core_reset     (core_reset),
    .lite_tick      (lite_tick),
    .scan_en        (scan_en),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_done     (write_done),
    .write_error    (write_error),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_done      (read_done),
    .read_error     (read_error),
    .read_data      (read_data),
    .busy           (busy),
    .flags_view     (flags_view),
    .done_view      (done_view),
    .status_view    (status_view),
    .control_enable (control_enable),
    .batch_length   (batch_length),
    .rounding_mode  (rounding_mode),
    .irq_enable     (irq_enable),
    .flags_clear    (flags_clear),
    .done_clear     (done_clear),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata)
  );

  // ----------------------------------------------------------------------
  // Fill and operand store
  // ----------------------------------------------------------------------

  ddu_fill u_fill (
    .clk                  (clk),
    .core_reset           (core_reset),
    .core_reset_next      (core_reset_next),
    .lite_reset_core      (lite_reset_core),
    .scan_en              (scan_en),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_data            (fill_data),
    .control_enable       (control_enable),
    .batch_length         (batch_length),
    .rounding_mode        (rounding_mode),
    .operand_full         (operand_full),
    .wr_en                (wr_en),
    .wr_half              (wr_half),
    .wr_index             (wr_index),
    .wr_dividend          (wr_dividend),
    .wr_divisor           (wr_divisor),
    .fill_complete        (fill_complete),
    .operand_last         (operand_last),
    .operand_mode         (operand_mode),
    .filling              (filling)
  );

  // The operand read is started by the take itself
  assign operand_read = iss_valid & iss_ready;

  ddu_operand_store u_operand_store (
    .clk         (clk),
    .wr_en       (wr_en),
    .wr_half     (wr_half),
    .wr_index    (wr_index),
    .wr_dividend (wr_dividend),
    .wr_divisor  (wr_divisor),
    .rd_en       (operand_read),
    .rd_half     (iss_half),
    .rd_index    (iss_index),
    .rd_dividend (rd_dividend),
    .rd_divisor  (rd_divisor)
  );

  // ----------------------------------------------------------------------
  // Batch control and datapath
  // ----------------------------------------------------------------------

  ddu_batch u_batch (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_reset_next (core_reset_next),
    .lite_tick       (lite_tick),
    .fill_complete   (fill_complete),
    .fill_half       (wr_half),
    .operand_last    (operand_last),
    .operand_mode    (operand_mode),
    .filling         (filling),
    .operand_full    (operand_full),
    .iss_valid       (iss_valid),
    .iss_half        (iss_half),
    .iss_index       (iss_index),
    .iss_mode        (iss_mode),
    .iss_ready       (iss_ready),
    .sequencer_busy  (sequencer_busy),
    .res_valid       (res_valid),
    .res_half        (res_half),
    .res_index       (res_index),
    .res_flags       (res_flags),
    .result_last     (result_last),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .draining        (draining),
    .flags_clear     (flags_clear),
    .done_clear      (done_clear),
    .irq_enable      (irq_enable),
    .flags_view      (flags_view),
    .done_view       (done_view),
    .status_view     (status_view),
    .busy            (busy),
    .irq             (irq)
  );

  ddu_sequencer u_sequencer (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .iss_valid   (iss_valid),
    .iss_half    (iss_half),
    .iss_index   (iss_index),
    .iss_mode    (iss_mode),
    .iss_ready   (iss_ready),
    .rd_dividend (rd_dividend),
    .rd_divisor  (rd_divisor),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_sel     (tbl_sel),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .tbl_rdata   (tbl_rdata),
    .res_valid   (res_valid),
    .res_half    (res_half),
    .res_index   (res_index),
    .res_data    (res_data),
    .res_flags   (res_flags),
    .busy        (sequencer_busy)
  );

  // ----------------------------------------------------------------------
  // Result store and drain
  // ----------------------------------------------------------------------

  ddu_result_store u_result_store (
    .clk       (clk),
    .res_valid (res_valid),
    .res_half  (res_half),
    .res_index (res_index),
    .res_data  (res_data),
    .rd_en     (drain_rd_en),
    .rd_half   (drain_rd_half),
    .rd_index  (drain_rd_index),
    .rd_grant  (drain_rd_grant),
    .rd_data   (drain_rd_data)
  );

  ddu_drain u_drain (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_reset_next (core_reset_next),
    .scan_en         (scan_en),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .res_valid       (res_valid),
    .res_half        (res_half),
    .result_last     (result_last),
    .rd_en           (drain_rd_en),
    .rd_half         (drain_rd_half),
    .rd_index        (drain_rd_index),
    .rd_grant        (drain_rd_grant),
    .rd_data         (drain_rd_data),
    .release_valid   (release_valid),
    .release_half    (release_half),
    .draining        (draining)
  );

endmodule
