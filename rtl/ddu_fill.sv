// ----------------------------------------------------------------------
// ddu_fill.sv    fill stream into the operand halves
// ----------------------------------------------------------------------

module ddu_fill (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             core_reset_next,
  input  logic             lite_reset_core,
  input  logic             scan_en,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [127:0]     fill_data,

  input  logic             control_enable,
  input  logic [9:0]       batch_length,
  input  logic [2:0]       rounding_mode,
  input  logic [1:0]       operand_full,

  output logic             wr_en,
  output logic             wr_half,
  output logic [8:0]       wr_index,
  output logic [63:0]      wr_dividend,
  output logic [63:0]      wr_divisor,

  output logic             fill_complete,
  output logic [1:0][8:0]  operand_last,
  output logic [1:0][2:0]  operand_mode,
  output logic             filling
);

  logic       fill_half;
  logic [8:0] fill_index;
  logic       at_last;

  logic       take;
  logic       take_first;
  logic       take_last;
  logic [8:0] length_last;
  logic [8:0] index_plus_one;
  logic [8:0] current_last;
  logic       filling_next;
  logic       half_next;
  logic       ready_next;
  logic [1:0] half_taken;
  logic       beat_last;
  logic       data_clk;

  // ----------------------------------------------------------------------
  // Half and index
  // ----------------------------------------------------------------------

  assign take           = fill_valid & fill_ready;
  assign take_first     = take & ~filling;
  assign length_last    = batch_length[8:0] - 9'd1;
  assign take_last      = take & (filling ? at_last : (length_last == 9'd0));
  assign index_plus_one = fill_index + 9'd1;
  assign current_last   = filling ? operand_last[fill_half] : length_last;

  assign filling_next = take ? ~take_last : filling;
  assign half_next    = fill_half ^ take_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      filling    <= 1'b0;
      fill_half  <= 1'b0;
      fill_index <= 9'd0;
      at_last    <= 1'b0;
    end else if (take) begin
      filling    <= filling_next;
      fill_half  <= half_next;
      fill_index <= take_last ? 9'd0 : index_plus_one;
      at_last    <= (index_plus_one == current_last);
    end
  end

  // Length and mode latched by the first beat of a half
  always_ff @(posedge clk) begin
    if (core_reset) begin
      operand_last <= '0;
      operand_mode <= '0;
    end else if (take_first) begin
      operand_last[fill_half] <= length_last;
      operand_mode[fill_half] <= rounding_mode;
    end
  end

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  // A half completed by the beat now being written is not yet marked full
  // in the batch control, so it is counted here.
  assign half_taken[0] = operand_full[0] | (fill_complete & ~wr_half);
  assign half_taken[1] = operand_full[1] | (fill_complete & wr_half);

  // Registered, so it is formed from the state after this edge. It falls at
  // the edge at which core_reset rises, and one edge after lite_reset_core
  // rises, since the lite reset does not reset the fill.
  assign ready_next = ~core_reset_next
                    & ~lite_reset_core
                    & (filling_next | (~half_taken[half_next] & control_enable));

  always_ff @(posedge clk) begin
    fill_ready <= ready_next;
  end

  // ----------------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wr_en     <= 1'b0;
      wr_half   <= 1'b0;
      wr_index  <= 9'd0;
      beat_last <= 1'b0;
    end else begin
      wr_en     <= take;
      wr_half   <= fill_half;
      wr_index  <= fill_index;
      beat_last <= take_last;
    end
  end

  // Operand data, loaded whenever the stream is ready
  ddu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fill_ready),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_dividend <= fill_data[63:0];
    wr_divisor  <= fill_data[127:64];
  end

  assign fill_complete = wr_en & beat_last;

endmodule
