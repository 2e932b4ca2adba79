// ----------------------------------------------------------------------
// ddu_tb.sv    self-checking top-level testbench of ddu
// ----------------------------------------------------------------------

module ddu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] CONTROL       = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] BATCH_LENGTH  = 12'h008;
  localparam logic [11:0] ROUNDING_MODE = 12'h00C;
  localparam logic [11:0] FLAGS         = 12'h010;
  localparam logic [11:0] IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] IRQ_STATUS    = 12'h018;
  localparam logic [11:0] TABLE_HOLD    = 12'h01C;
  localparam logic [11:0] SEED_BASE     = 12'h400;
  localparam logic [11:0] POWER_BASE    = 12'h800;
  localparam logic [11:0] RECIP_BASE    = 12'hC00;

  localparam logic [31:0] STATUS_BUSY     = 32'h1;
  localparam logic [31:0] STATUS_FILLING  = 32'h2;
  localparam logic [31:0] STATUS_DRAINING = 32'h4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [4:0] FLAG_INEXACT = 5'b10000;

  // ----------------------------------------------------------------------
  // Timing and limits
  // ----------------------------------------------------------------------

  localparam int CASE_LIMIT     = 16384;
  localparam int FILL_TO_READ   = 2;
  localparam int WRITE_TO_DRAIN = 3;
  localparam int LATENCY_LIMIT  = 40;
  localparam int RESET_SETTLE   = 4;
  localparam int EDGE_WINDOW    = 12;
  localparam int AXI_TIMEOUT    = 600;
  localparam int STALL_TIMEOUT  = 3000;
  localparam int POLL_COUNT     = 11;
  localparam int SWEEP_FIRST    = -5;
  localparam int SWEEP_LAST     = 6;

  localparam int ORDER_TOGETHER      = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST    = 2;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;

  localparam int BATCH_SINGLE  = 0;
  localparam int BATCH_BY_MODE = 1;
  localparam int BATCH_RANDOM  = 2;
  localparam int MODE_GROUP    = 16;

  // Operands typed in for the flag-timing batches (decimal64 BID)
  localparam logic [63:0] DEC_ONE   = 64'h31C0_0000_0000_0001;
  localparam logic [63:0] DEC_TWO   = 64'h31C0_0000_0000_0002;
  localparam logic [63:0] DEC_THREE = 64'h31C0_0000_0000_0003;
  localparam logic [63:0] DEC_SIX   = 64'h31C0_0000_0000_0006;
  localparam logic [63:0] DEC_THIRD = 64'h2FCB_D7A6_2540_5555;

  // ----------------------------------------------------------------------
  // Types
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] dividend;
    logic [63:0] divisor;
    logic [2:0]  mode;
    logic [63:0] result;
    logic [4:0]  flags;
    logic [3:0]  source;
    logic [15:0] index;
  } case_t;

  typedef struct packed {
    case_t       item;
    logic [31:0] fill_edge;
  } pending_t;

  typedef struct packed {
    logic [11:0] address;
    logic [2:0]  prot;
  } address_request_t;

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  strobe;
  } data_request_t;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         drain_valid;
  logic         drain_ready;
  logic [63:0]  drain_data;
  logic         s_axil_aresetn;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic         lite_phase;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  ddu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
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
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .lite_phase     (lite_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  string       test_name;
  string       step;
  int          seed;
  bit          failed;
  int          watchdog_limit;

  realtime     period_ns;
  realtime     control_delay;
  realtime     pin_delay;
  realtime     drive_delay;
  int          cycle;
  logic [63:0] prng_state;

  // cases and tables
  logic [207:0] case_image [CASE_LIMIT];
  case_t        cases [$];
  string        source_names [$];
  int           pick_cursor;
  logic [31:0]  seed_table  [256];
  logic [63:0]  power_table [128];
  logic [63:0]  recip_table [128];

  // fill and drain
  case_t       fill_queue [$];
  pending_t    pending [$];
  int          fill_stall_percent;
  int          drain_policy;
  int          drain_stall_percent;
  int          fill_count;
  int          drain_count;
  int          first_drain_edge;
  int          last_drain_edge;
  int          last_fill_edge;
  int          last_progress_edge;
  logic [4:0]  expected_flags;
  bit          latency_run;
  int          latency_max;
  bit          drain_stalled;
  logic [63:0] drain_held;
  int          fill_gap;
  int          drain_gap;

  // AXI4-Lite master
  address_request_t aw_requests [$];
  data_request_t    w_requests [$];
  address_request_t ar_requests [$];
  int          bready_policy;
  int          rready_policy;
  bit          random_prot;
  bit          write_busy;
  bit          read_busy;
  int          aw_count;
  int          w_count;
  int          ar_count;
  int          b_count;
  int          r_count;
  int          aw_open;
  int          w_open;
  int          ar_open;
  logic [1:0]  b_log [$];
  logic [33:0] r_log [$];
  int          aw_edge_log [$];
  int          w_edge_log [$];
  int          ar_edge_log [$];
  int          b_offer_edge;

  // register shadows
  int          length_shadow;
  logic [2:0]  mode_shadow;
  bit          irq_enable_shadow;
  int          irq_quiet_edge;

  // resets and phase
  bit          core_reset_request;
  bit          lite_reset_request;
  bit          fill_flush;
  bit          checks_on;
  bit          core_reset_active;
  bit          lite_reset_active;
  int          core_reset_edge;
  int          core_release_edge;
  int          lite_reset_edge;
  int          core_idle_edge;
  int          lite_idle_edge;
  bit          phase_started;
  logic        phase_last;
  int          phase_offset;

  // port samples just after edges 0 to EDGE_WINDOW of one reset port change
  logic [EDGE_WINDOW:0] seen_fill_ready;
  logic [EDGE_WINDOW:0] seen_fill_taken;
  logic [EDGE_WINDOW:0] seen_drain_valid;
  logic [EDGE_WINDOW:0] seen_drain_clear;
  logic [EDGE_WINDOW:0] seen_irq;
  logic [EDGE_WINDOW:0] seen_phase;
  logic [4:0]           seen_lite [EDGE_WINDOW + 1];
  int                   edge_checks;
  string                edge_misses [$];

  // interrupt, each change logged at the first edge that samples it
  logic        irq_last;
  int          irq_rises;
  int          irq_rise_edge;
  int          irq_fall_edge;

  // samples taken at the falling edge, for the rising edge that follows
  int          s_edge;
  logic        s_lite;
  logic        s_aresetn;
  logic        s_fill_hs;
  logic        s_drain_hs;
  logic        s_aw_hs;
  logic        s_w_hs;
  logic        s_b_hs;
  logic        s_ar_hs;
  logic        s_r_hs;

  // previous lite-edge sample, for the AXI4-Lite hold checks
  bit          p_valid;
  logic        p_awvalid, p_awready, p_wvalid, p_wready, p_bvalid, p_bready;
  logic        p_arvalid, p_arready, p_rvalid, p_rready;
  logic [14:0] p_aw;
  logic [35:0] p_w;
  logic [1:0]  p_b;
  logic [14:0] p_ar;
  logic [33:0] p_r;

  // ----------------------------------------------------------------------
  // Clock, failure and watchdog
  // ----------------------------------------------------------------------

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL: test=%s cycle=%0d step=\"%s\": %s", test_name, cycle, step, reason);
    failed = 1;
    $finish;
  endfunction

  function automatic logic [31:0] random32();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state[63:32];
  endfunction

  function automatic int random_below(input int bound);
    return int'(random32() % 32'(bound));
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    control_delay = period_ns * 0.1;
    pin_delay     = period_ns * 0.2;
    drive_delay   = period_ns * 0.25;
    cycle         = 0;
    clk           = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // A stall counts from the last fill or drain handshake, or from the last
  // cycle in which the bench had nothing outstanding.
  initial begin : watchdog
    watchdog_limit = 400000;
    forever begin
      @(posedge clk);
      if (cycle > watchdog_limit) fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
      if (fill_queue.size() == 0 && pending.size() == 0) last_progress_edge = cycle;
      if (cycle - last_progress_edge > STALL_TIMEOUT)
        fail($sformatf("no fill or drain handshake for %0d cycles, %0d beats waiting, %0d results outstanding",
                       STALL_TIMEOUT, fill_queue.size(), pending.size()));
    end
  end

  // ----------------------------------------------------------------------
  // Vector files
  // ----------------------------------------------------------------------

  function automatic int data_line(input string name, input int index);
    int    handle;
    int    line;
    int    seen;
    string text;
    handle = $fopen({"tests/cases/", name}, "r");
    line   = 0;
    seen   = 0;
    while (handle != 0 && !$feof(handle) && seen < index) begin
      void'($fgets(text, handle));
      line++;
      if (text.len() > 1 && text.substr(0, 1) != "//") seen++;
    end
    if (handle != 0) $fclose(handle);
    return line;
  endfunction

  function automatic string describe(input case_t item);
    string name;
    name = source_names[item.source];
    if (item.index == 0)
      return $sformatf("typed-in case dividend %016h divisor %016h mode %0d", item.dividend, item.divisor, item.mode);
    return $sformatf("%s case %0d (line %0d) dividend %016h divisor %016h mode %0d",
                     name, item.index, data_line(name, int'(item.index)), item.dividend, item.divisor, item.mode);
  endfunction

  // ----------------------------------------------------------------------
  // Sampling and checking at the falling edge
  // ----------------------------------------------------------------------

  function automatic void watch_resets();
    if (core_reset_active && s_edge >= core_reset_edge + RESET_SETTLE) begin
      if (fill_ready)  fail("fill_ready high during a core reset");
      if (drain_valid) fail("drain_valid high during a core reset");
      if (lite_phase)  fail("lite_phase high during a core reset");
    end
    if (core_reset_active && s_edge >= core_reset_edge + RESET_SETTLE + 2 && irq)
      fail("irq high during a core reset");
    if (lite_reset_active && s_edge >= lite_reset_edge + RESET_SETTLE && fill_ready)
      fail("fill_ready high during a lite reset");
  endfunction

  function automatic void watch_lite_idle();
    if ((core_reset_active && s_edge >= core_idle_edge) || (lite_reset_active && s_edge >= lite_idle_edge))
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite ready or valid not low during a %s reset", core_reset_active ? "core" : "lite"));
  endfunction

  // lite_phase must start a fixed number of cycles after every core reset
  // release and alternate from then on.
  function automatic void watch_phase();
    int offset;
    if (core_reset_active) begin
      phase_started = 0;
    end else if (!phase_started) begin
      offset = s_edge - core_release_edge;
      if (lite_phase) begin
        if (phase_offset < 0) phase_offset = offset;
        else if (offset != phase_offset)
          fail($sformatf("lite_phase first high %0d cycles after the core reset release, earlier %0d",
                         offset, phase_offset));
        phase_started = 1;
        phase_last    = 1'b1;
      end else if (offset > 16) begin
        fail("lite_phase not running 16 cycles after the core reset release");
      end
    end else begin
      if (lite_phase === phase_last) fail("lite_phase did not alternate");
      phase_last = lite_phase;
    end
  endfunction

  function automatic void watch_fill();
    case_t item;
    if (!s_fill_hs) return;
    if (fill_queue.size() == 0) fail("fill handshake with no beat offered");
    item = fill_queue.pop_front();
    if (fill_data !== {item.divisor, item.dividend}) fail("fill_data differs from the offered beat");
    pending.push_back('{item: item, fill_edge: s_edge});
    fill_count++;
    last_fill_edge     = s_edge;
    last_progress_edge = s_edge;
  endfunction

  function automatic void watch_drain();
    pending_t head;
    int       latency;
    if (drain_stalled && !core_reset_active) begin
      assert (drain_valid) else fail("drain_valid dropped while drain_ready was low");
      assert (drain_data === drain_held)
        else fail($sformatf("drain_data changed from %016h to %016h while drain_ready was low",
                            drain_held, drain_data));
    end
    drain_stalled = drain_valid && !drain_ready && !core_reset_active;
    drain_held    = drain_data;
    if (!s_drain_hs) return;
    if (pending.size() == 0) fail($sformatf("result %016h on the drain with none outstanding", drain_data));
    head = pending.pop_front();
    if (drain_data !== head.item.result)
      fail($sformatf("%s: expected %016h, got %016h at edge %0d",
                     describe(head.item), head.item.result, drain_data, s_edge));
    expected_flags = expected_flags | head.item.flags;
    drain_count++;
    if (drain_count == 1) first_drain_edge = s_edge;
    last_drain_edge    = s_edge;
    last_progress_edge = s_edge;
    if (latency_run) begin
      latency = s_edge - int'(head.fill_edge) - FILL_TO_READ - WRITE_TO_DRAIN;
      assert (latency <= LATENCY_LIMIT)
        else fail($sformatf("%s: %0d cycles from operand read to result write", describe(head.item), latency));
      if (latency > latency_max) latency_max = latency;
    end
  endfunction

  function automatic void watch_lite();
    if (p_valid) begin
      assert (!(p_awvalid && !p_awready) || (s_axil_awvalid && {s_axil_awaddr, s_axil_awprot} == p_aw))
        else fail("AWVALID or AWADDR changed before its handshake");
      assert (!(p_wvalid && !p_wready) || (s_axil_wvalid && {s_axil_wdata, s_axil_wstrb} == p_w))
        else fail("WVALID or WDATA changed before its handshake");
      assert (!(p_arvalid && !p_arready) || (s_axil_arvalid && {s_axil_araddr, s_axil_arprot} == p_ar))
        else fail("ARVALID or ARADDR changed before its handshake");
      assert (!(p_bvalid && !p_bready) || (s_axil_bvalid && s_axil_bresp == p_b))
        else fail("BVALID or BRESP changed before its handshake");
      assert (!(p_rvalid && !p_rready) || (s_axil_rvalid && {s_axil_rresp, s_axil_rdata} == p_r))
        else fail("RVALID or RDATA changed before its handshake");
    end
    // first sample of each write response
    if (s_axil_bvalid && (!p_bvalid || p_bready)) b_offer_edge = s_edge;
    p_valid   = !core_reset_active && !lite_reset_active;
    p_awvalid = s_axil_awvalid;
    p_awready = s_axil_awready;
    p_wvalid  = s_axil_wvalid;
    p_wready  = s_axil_wready;
    p_bvalid  = s_axil_bvalid;
    p_bready  = s_axil_bready;
    p_arvalid = s_axil_arvalid;
    p_arready = s_axil_arready;
    p_rvalid  = s_axil_rvalid;
    p_rready  = s_axil_rready;
    p_aw      = {s_axil_awaddr, s_axil_awprot};
    p_w       = {s_axil_wdata, s_axil_wstrb};
    p_b       = s_axil_bresp;
    p_ar      = {s_axil_araddr, s_axil_arprot};
    p_r       = {s_axil_rresp, s_axil_rdata};

    if (s_b_hs) begin
      if (aw_open == 0 || w_open == 0) fail("write response with no write outstanding");
      aw_open--;
      w_open--;
      b_log.push_back(s_axil_bresp);
      b_count++;
    end
    if (s_r_hs) begin
      if (ar_open == 0) fail("read response with no read outstanding");
      ar_open--;
      r_log.push_back({s_axil_rresp, s_axil_rdata});
      r_count++;
    end
    if (s_aw_hs) begin
      aw_open++;
      aw_count++;
      aw_edge_log.push_back(s_edge);
    end
    if (s_w_hs) begin
      w_open++;
      w_count++;
      w_edge_log.push_back(s_edge);
    end
    if (s_ar_hs) begin
      ar_open++;
      ar_count++;
      ar_edge_log.push_back(s_edge);
    end
  endfunction

  function automatic void watch_irq();
    if (irq && !irq_last) begin
      irq_rises++;
      irq_rise_edge = s_edge;
    end
    if (!irq && irq_last) irq_fall_edge = s_edge;
    irq_last = irq;
    if (!irq_enable_shadow && s_edge >= irq_quiet_edge && irq) fail("irq high while IRQ_ENABLE is clear");
  endfunction

  always @(negedge clk) begin
    s_edge     = cycle + 1;
    s_lite     = lite_phase;
    s_aresetn  = s_axil_aresetn;
    s_fill_hs  = checks_on && fill_valid && fill_ready;
    s_drain_hs = checks_on && drain_valid && drain_ready;
    s_aw_hs    = checks_on && lite_phase && s_axil_awvalid && s_axil_awready;
    s_w_hs     = checks_on && lite_phase && s_axil_wvalid && s_axil_wready;
    s_b_hs     = checks_on && lite_phase && s_axil_bvalid && s_axil_bready;
    s_ar_hs    = checks_on && lite_phase && s_axil_arvalid && s_axil_arready;
    s_r_hs     = checks_on && lite_phase && s_axil_rvalid && s_axil_rready;
    if (checks_on) begin
      watch_resets();
      watch_phase();
      watch_fill();
      watch_drain();
      if (lite_phase) watch_lite();
      watch_irq();
      watch_lite_idle();
    end
  end

  // ----------------------------------------------------------------------
  // Interface drivers (after every rising edge, AXI4-Lite on lite edges only)
  // ----------------------------------------------------------------------

  // Every DUT input is written from module scope: Verilator does not
  // propagate a write made inside a class method into the logic it feeds.
  initial begin : pin_driver
    core_reset_request = 1;
    lite_reset_request = 1;
    rst_n              = 1'b0;
    s_axil_aresetn     = 1'b0;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    fill_valid         = 1'b0;
    fill_data          = '0;
    drain_ready        = 1'b0;
    s_axil_awvalid     = 1'b0;
    s_axil_awaddr      = '0;
    s_axil_awprot      = '0;
    s_axil_wvalid      = 1'b0;
    s_axil_wdata       = '0;
    s_axil_wstrb       = '0;
    s_axil_bready      = 1'b0;
    s_axil_arvalid     = 1'b0;
    s_axil_araddr      = '0;
    s_axil_arprot      = '0;
    s_axil_rready      = 1'b0;
    forever begin
      @(posedge clk);
      #(pin_delay);
      rst_n          = !core_reset_request;
      s_axil_aresetn = !lite_reset_request;
    end
  end

  initial begin : fill_driver
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (fill_flush) begin
        fill_flush = 0;
        fill_valid = 1'b0;
        continue;
      end
      if (fill_valid && !s_fill_hs) continue;
      if (fill_gap > 0) fill_gap--;
      else if (fill_stall_percent > 0 && random_below(500) == 0) fill_gap = 50 + random_below(100);
      if (fill_queue.size() > 0 && fill_gap == 0 && random_below(100) >= fill_stall_percent) begin
        fill_valid = 1'b1;
        fill_data  = {fill_queue[0].divisor, fill_queue[0].dividend};
      end else begin
        fill_valid = 1'b0;
        fill_data  = {random32(), random32(), random32(), random32()};
      end
    end
  end

  initial begin : drain_driver
    forever begin
      @(posedge clk);
      #(drive_delay);
      case (drain_policy)
        READY_HIGH: drain_ready = 1'b1;
        READY_LOW:  drain_ready = 1'b0;
        default: begin
          if (drain_gap > 0) drain_gap--;
          else if (random_below(500) == 0) drain_gap = 100 + random_below(200);
          drain_ready = drain_gap == 0 && random_below(100) >= drain_stall_percent;
        end
      endcase
    end
  end

  function automatic logic ready_value(input int policy);
    if (policy == READY_HIGH) return 1'b1;
    if (policy == READY_LOW) return 1'b0;
    return random32() > 32'h4000_0000;
  endfunction

  initial begin : lite_driver
    address_request_t address;
    data_request_t    data;
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (lite_reset_request) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_rready  = 1'b0;
        continue;
      end
      if (!s_lite || s_edge != cycle || !s_aresetn) continue;
      if (s_aw_hs) s_axil_awvalid = 1'b0;
      if (s_w_hs) s_axil_wvalid = 1'b0;
      if (s_ar_hs) s_axil_arvalid = 1'b0;
      if (!s_axil_awvalid) begin
        if (aw_requests.size() > 0) begin
          address = aw_requests.pop_front();
          {s_axil_awaddr, s_axil_awprot} = address;
          s_axil_awvalid = 1'b1;
        end else begin
          {s_axil_awaddr, s_axil_awprot} = 15'(random32());
        end
      end
      if (!s_axil_wvalid) begin
        if (w_requests.size() > 0) begin
          data = w_requests.pop_front();
          {s_axil_wdata, s_axil_wstrb} = data;
          s_axil_wvalid = 1'b1;
        end else begin
          {s_axil_wdata, s_axil_wstrb} = {random32(), 4'(random32())};
        end
      end
      if (!s_axil_arvalid) begin
        if (ar_requests.size() > 0) begin
          address = ar_requests.pop_front();
          {s_axil_araddr, s_axil_arprot} = address;
          s_axil_arvalid = 1'b1;
        end else begin
          {s_axil_araddr, s_axil_arprot} = 15'(random32());
        end
      end
      s_axil_bready = ready_value(bready_policy);
      s_axil_rready = ready_value(rready_policy);
    end
  end

  // ----------------------------------------------------------------------
  // AXI4-Lite transfers
  // ----------------------------------------------------------------------

  function automatic logic [2:0] prot_value();
    return random_prot ? 3'(random32()) : 3'b000;
  endfunction

  // IRQ_ENABLE may take effect before the write response, so the bench
  // allows irq from the moment a write setting it is offered.
  function automatic void offer_write(input logic [11:0] address, input logic [31:0] data);
    if ({address[11:2], 2'b00} == IRQ_ENABLE && data[0]) irq_enable_shadow = 1;
  endfunction

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    case ({address[11:2], 2'b00})
      BATCH_LENGTH:  length_shadow = int'(data[9:0]);
      ROUNDING_MODE: mode_shadow = data[2:0];
      IRQ_ENABLE: begin
        if (irq_enable_shadow && !data[0]) irq_quiet_edge = cycle + 4;
        irq_enable_shadow = data[0];
      end
      default: ;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // Drops the bench's traffic after a core reset has cleared the unit.
  function automatic void flush_traffic();
    fill_queue.delete();
    pending.delete();
    fill_flush     = 1;
    expected_flags = 5'd0;
  endfunction

  // ----------------------------------------------------------------------
  // Tables through the AXI4-Lite windows
  // ----------------------------------------------------------------------

  function automatic logic [11:0] entry_address(input int entry);
    if (entry < 256) return SEED_BASE + 12'(entry * 4);
    if (entry < 384) return POWER_BASE + 12'((entry - 256) * 8);
    return RECIP_BASE + 12'((entry - 384) * 8);
  endfunction

  // Power entries above 27 and reciprocal entries above 17 are never read
  // by the datapath.
  function automatic bit entry_used(input int entry);
    return entry < 256 + 28 || (entry >= 384 && entry < 384 + 18);
  endfunction

  function automatic logic [63:0] entry_value(input int entry);
    if (entry < 256) return {32'd0, seed_table[entry]};
    if (entry < 384) return power_table[entry - 256];
    return recip_table[entry - 384];
  endfunction

  // ----------------------------------------------------------------------
  // Batches
  // ----------------------------------------------------------------------

  function automatic case_t typed_case(input logic [63:0] dividend, input logic [63:0] divisor,
                                       input logic [63:0] result, input logic [4:0] flags);
    case_t item;
    item.dividend = dividend;
    item.divisor  = divisor;
    item.mode     = 3'd0;
    item.result   = result;
    item.flags    = flags;
    item.source   = 4'd0;
    item.index    = 16'd0;
    return item;
  endfunction

  // ----------------------------------------------------------------------
  // Bench procedures
  // ----------------------------------------------------------------------

  // Static tasks of a class are compiled once, where module tasks would be
  // inlined at every call and make the bench slow to build. They leave the
  // DUT inputs to the module-scope drivers above.
  class bench;

    // ------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------

    // Main-sequence step: every bench decision is taken at this point after a
    // rising edge, ahead of the interface drivers, so the order is fixed.
    static task tick();
      @(posedge clk);
      #(control_delay);
    endtask

    static task wait_lite_edge();
      do tick(); while (!(s_lite && s_edge == cycle));
    endtask

    static task wait_lite_edges(input int count);
      repeat (count) wait_lite_edge();
    endtask

    // ------------------------------------------------------------------
    // Vector files
    // ------------------------------------------------------------------

    static task load_cases(input string name);
      int handle;
      int first;
      case_t item;
      handle = $fopen({"tests/cases/", name}, "r");
      if (handle == 0) fail({"cannot open tests/cases/", name});
      $fclose(handle);
      for (int i = 0; i < CASE_LIMIT; i++) case_image[i] = '1;
      $readmemh({"tests/cases/", name}, case_image);
      source_names.push_back(name);
      first = cases.size();
      for (int i = 0; i < CASE_LIMIT; i++) begin
        if (case_image[i][7:0] == 8'hFF) break;
        if (case_image[i][79:75] != 0 || case_image[i][7:5] != 0)
          fail($sformatf("%s case %0d has bits set outside the mode and flag fields", name, i + 1));
        item.dividend = case_image[i][207:144];
        item.divisor  = case_image[i][143:80];
        item.mode     = case_image[i][74:72];
        item.result   = case_image[i][71:8];
        item.flags    = case_image[i][4:0];
        item.source   = 4'(source_names.size() - 1);
        item.index    = 16'(i + 1);
        cases.push_back(item);
      end
      if (cases.size() == first) fail({"no cases in tests/cases/", name});
      if (cases.size() - first == CASE_LIMIT) fail({"tests/cases/", name, " is longer than the bench buffer"});
      $display("loaded %0d cases from tests/cases/%s", cases.size() - first, name);
    endtask

    // Tables as the specification defines them, checked against the image files
    static task load_tables();
      logic [127:0] power_of_ten;
      logic [127:0] numerator;
      logic [127:0] quotient;
      int           shift;
      int handle;
      handle = $fopen("tests/cases/table_seed.hex", "r");
      if (handle == 0) fail("cannot open tests/cases/table_seed.hex");
      $fclose(handle);
      handle = $fopen("tests/cases/table_power.hex", "r");
      if (handle == 0) fail("cannot open tests/cases/table_power.hex");
      $fclose(handle);
      handle = $fopen("tests/cases/table_recip.hex", "r");
      if (handle == 0) fail("cannot open tests/cases/table_recip.hex");
      $fclose(handle);
      $readmemh("tests/cases/table_seed.hex", seed_table);
      $readmemh("tests/cases/table_power.hex", power_table);
      $readmemh("tests/cases/table_recip.hex", recip_table);

      for (int i = 0; i < 256; i++)
        if (seed_table[i] !== 32'((64'd1 << 40) / 64'(257 + i)))
          fail($sformatf("table_seed.hex entry %0d is %08h, not floor(2^40 / %0d)", i, seed_table[i], 257 + i));

      power_of_ten = 128'd1;
      for (int k = 0; k < 128; k++) begin
        if (power_table[k] !== (k < 28 ? power_of_ten[63:0] : 64'd0))
          fail($sformatf("table_power.hex entry %0d is %016h", k, power_table[k]));
        power_of_ten = power_of_ten * 5;
      end

      power_of_ten = 128'd1;
      for (int t = 0; t < 128; t++) begin
        quotient = 0;
        if (t < 18) begin
          shift = 63;
          if (t > 0)
            for (int b = 0; b < 128; b++)
              if (power_of_ten[b]) shift = 64 + b;
          numerator = 128'd1 << shift;
          quotient  = (numerator + power_of_ten - 1) / power_of_ten;
        end
        if (recip_table[t] !== quotient[63:0] || quotient[127:64] != 0)
          fail($sformatf("table_recip.hex entry %0d is %016h, expected %016h", t, recip_table[t], quotient[63:0]));
        power_of_ten = power_of_ten * 10;
      end
    endtask

    // ------------------------------------------------------------------
    // AXI4-Lite transfers
    // ------------------------------------------------------------------

    static task wait_count(ref int counter, input int target, input string what);
      int waited;
      waited = 0;
      while (counter < target) begin
        tick();
        waited++;
        if (waited > AXI_TIMEOUT) fail({"no handshake for ", what});
      end
    endtask

    static task lite_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                           input logic [3:0] strobe = 4'hF, input int order = ORDER_TOGETHER);
      int b_index;
      string what;
      what = $sformatf("the write of %08h to %03h", data, address);
      while (write_busy) tick();
      write_busy = 1;
      b_index    = b_count;
      if (order == ORDER_ADDRESS_FIRST) begin
        aw_requests.push_back('{address: address, prot: prot_value()});
        wait_count(aw_count, aw_count + 1, what);
        wait_lite_edges(2);
        w_requests.push_back('{data: data, strobe: strobe});
      end else if (order == ORDER_DATA_FIRST) begin
        w_requests.push_back('{data: data, strobe: strobe});
        wait_count(w_count, w_count + 1, what);
        wait_lite_edges(2);
        aw_requests.push_back('{address: address, prot: prot_value()});
      end else begin
        aw_requests.push_back('{address: address, prot: prot_value()});
        w_requests.push_back('{data: data, strobe: strobe});
      end
      wait_count(b_count, b_index + 1, {"the response to ", what});
      response   = b_log[b_index];
      write_busy = 0;
    endtask

    static task lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      int r_index;
      while (read_busy) tick();
      read_busy = 1;
      r_index   = r_count;
      ar_requests.push_back('{address: address, prot: prot_value()});
      wait_count(r_count, r_index + 1, $sformatf("the read of %03h", address));
      {response, data} = r_log[r_index];
      read_busy = 0;
    endtask

    static task write_check(input logic [11:0] address, input logic [31:0] data,
                            input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF,
                            input int order = ORDER_TOGETHER);
      logic [1:0] response;
      if (strobe == 4'hF) offer_write(address, data);
      lite_write(address, data, response, strobe, order);
      if (response !== expected)
        fail($sformatf("write of %08h (strobe %b) to %03h answered %b, expected %b",
                       data, strobe, address, response, expected));
      if (response == OKAY) note_write(address, data);
    endtask

    static task read_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [1:0] expected_response = OKAY);
      logic [31:0] data;
      logic [1:0]  response;
      lite_read(address, data, response);
      if (response !== expected_response || data !== expected)
        fail($sformatf("read of %03h gave %08h (%b), expected %08h (%b)",
                       address, data, response, expected, expected_response));
    endtask

    static task read_masked(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
      logic [31:0] data;
      logic [1:0]  response;
      lite_read(address, data, response);
      if (response !== OKAY || (data & mask) !== expected)
        fail($sformatf("read of %03h gave %08h (%b), expected %08h under mask %08h",
                       address, data, response, expected, mask));
    endtask

    static task read_value(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      lite_read(address, data, response);
      if (response !== OKAY) fail($sformatf("read of %03h answered %b", address, response));
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    static task assert_core_reset();
      core_reset_request = 1;
      core_reset_active  = 1;
      core_reset_edge    = cycle + 1;
      core_idle_edge     = cycle + 1 + RESET_SETTLE;
      drain_stalled      = 0;
      p_valid            = 0;
    endtask

    static task release_core_reset();
      core_reset_request = 0;
      core_reset_active  = 0;
      core_release_edge  = cycle + 1;
    endtask

    // The master drops its valids with the reset and forgets what was open.
    static task assert_lite_reset();
      lite_reset_request = 1;
      lite_reset_active  = 1;
      lite_reset_edge    = cycle + 1;
      lite_idle_edge     = cycle + 1 + RESET_SETTLE;
      p_valid            = 0;
      aw_requests.delete();
      w_requests.delete();
      ar_requests.delete();
      aw_open       = 0;
      w_open        = 0;
      ar_open       = 0;
      write_busy    = 0;
      read_busy     = 0;
      length_shadow = 512;
      mode_shadow   = 3'd0;
      if (irq_enable_shadow) irq_quiet_edge = cycle + 8;
      irq_enable_shadow = 0;
    endtask

    static task release_lite_reset();
      lite_reset_request = 0;
      lite_reset_active  = 0;
    endtask

    static task wait_parity(input int parity);
      while ((cycle % 2) != parity) tick();
    endtask

    // A netlist started from a random state sets the synchronizers at their
    // first clock edge, not at time 0, and lite_clk may not run. The idle
    // check of the AXI4-Lite handshake outputs therefore starts with the
    // other checks, once the core reset stages have set axil_hold.
    static task power_up(input int parity);
      step = "power-up reset";
      core_reset_active = 1;
      lite_reset_active = 1;
      core_idle_edge    = 32'h7FFF_FFFF;
      lite_idle_edge    = 32'h7FFF_FFFF;
      repeat (2) tick();
      core_reset_edge   = cycle;
      lite_reset_edge   = cycle;
      core_idle_edge    = cycle + RESET_SETTLE + 2;
      lite_idle_edge    = core_idle_edge;
      repeat (6) tick();
      checks_on = 1;
      repeat (4) tick();
      wait_parity(parity);
      release_core_reset();
      wait_lite_edges(3);
      release_lite_reset();
      wait_lite_edges(2);
    endtask

    static task check_reset_values();
      step = "register reset values";
      read_check(CONTROL, 32'd0);
      read_check(STATUS, 32'd0);
      read_check(BATCH_LENGTH, 32'd512);
      read_check(ROUNDING_MODE, 32'd0);
      read_check(FLAGS, 32'd0);
      read_check(IRQ_ENABLE, 32'd0);
      read_check(IRQ_STATUS, 32'd0);
      read_check(TABLE_HOLD, 32'd0);
    endtask

    // ------------------------------------------------------------------
    // Tables through the AXI4-Lite windows
    // ------------------------------------------------------------------

    static task write_entry(input int entry);
      logic [63:0] value;
      value = entry_value(entry);
      if (entry < 256) begin
        write_check(entry_address(entry), value[31:0]);
      end else begin
        write_check(entry_address(entry), value[31:0]);
        write_check(entry_address(entry) + 12'd4, value[63:32]);
      end
    endtask

    static task check_entry(input int entry);
      logic [63:0] value;
      value = entry_value(entry);
      read_check(entry_address(entry), value[31:0]);
      if (entry >= 256) read_check(entry_address(entry) + 12'd4, value[63:32]);
    endtask

    // Read-back trails the writes, so both AXI4-Lite channels stay busy.
    static task write_tables(input bit every_entry);
      int written;
      step    = "table load and read-back";
      written = 0;
      fork
        begin
          for (int entry = 0; entry < 512; entry++) begin
            if (every_entry || entry_used(entry)) write_entry(entry);
            written = entry + 1;
          end
        end
        begin
          for (int entry = 0; entry < 512; entry++) begin
            while (written <= entry) tick();
            if (every_entry || entry_used(entry)) check_entry(entry);
          end
        end
      join
    endtask

    static task check_tables();
      for (int entry = 0; entry < 512; entry++) check_entry(entry);
    endtask

    static task spot_check_tables();
      int entries [9] = '{0, 1, 128, 255, 256, 256 + 27, 384, 385, 384 + 17};
      foreach (entries[i]) check_entry(entries[i]);
    endtask

    // ------------------------------------------------------------------
    // Batches
    // ------------------------------------------------------------------

    static task wait_fill_empty();
      while (fill_queue.size() > 0) tick();
    endtask

    static task wait_idle();
      while (fill_queue.size() > 0 || pending.size() > 0) tick();
      repeat (6) tick();
    endtask

    static task start_batch(input case_t batch [$], input bit always_write_mode = 0);
      wait_fill_empty();
      if (batch.size() != length_shadow) write_check(BATCH_LENGTH, 32'(batch.size()));
      if (always_write_mode || batch[0].mode != mode_shadow) write_check(ROUNDING_MODE, 32'(batch[0].mode));
      foreach (batch[i]) begin
        if (batch[i].mode != batch[0].mode) fail("bench error: mixed modes in one batch");
        fill_queue.push_back(batch[i]);
      end
    endtask

    static task pick_cases(output case_t batch [$], input logic [2:0] mode, input int count,
                           input logic [4:0] flags_needed = 5'd0);
      int scanned;
      case_t item;
      batch.delete();
      scanned = 0;
      while (batch.size() < count) begin
        item        = cases[pick_cursor];
        pick_cursor = (pick_cursor + 1) % cases.size();
        if (item.mode == mode && (item.flags & flags_needed) == flags_needed) batch.push_back(item);
        scanned++;
        if (scanned > cases.size() && batch.size() == 0)
          fail($sformatf("no case with mode %0d and flags %b in the vectors", mode, flags_needed));
      end
    endtask

    static task check_flags_and_clear(input string detail = "");
      logic [31:0] value;
      read_value(FLAGS, value);
      if (value !== {27'd0, expected_flags})
        fail($sformatf("FLAGS read %08h, expected %08h%s", value, expected_flags, detail));
      if (expected_flags != 0) write_check(FLAGS, 32'h3F);
      expected_flags = 5'd0;
    endtask

    static task check_done_and_clear();
      read_check(IRQ_STATUS, 32'd1);
      write_check(IRQ_STATUS, 32'd1);
    endtask

    // Single and random batches follow the file in order and end where the
    // rounding mode changes. Grouped batches take MODE_GROUP cases of one
    // mode at a time, the modes in turn.
    static task run_cases(input int batching, input int flag_period, input int done_period);
      case_t by_mode [8][$];
      case_t batch [$];
      int    position;
      int    batches;
      int    limit;
      int    mode;
      position = 0;
      batches  = 0;
      mode     = 0;
      foreach (cases[i]) by_mode[cases[i].mode].push_back(cases[i]);
      while (position < cases.size()) begin
        batch.delete();
        if (batching == BATCH_BY_MODE) begin
          while (by_mode[mode].size() == 0) mode = (mode + 1) % 8;
          while (by_mode[mode].size() > 0 && batch.size() < MODE_GROUP) batch.push_back(by_mode[mode].pop_front());
          mode = (mode + 1) % 8;
          position += batch.size();
        end else begin
          limit = 1;
          if (batching == BATCH_RANDOM) limit = random_below(2) == 0 ? 1 + random_below(16) : 1 + random_below(512);
          batch.push_back(cases[position++]);
          while (position < cases.size() && batch.size() < limit && cases[position].mode == batch[0].mode)
            batch.push_back(cases[position++]);
        end
        step = $sformatf("batch %0d", batches + 1);
        start_batch(batch);
        batches++;
        if (batches % flag_period == 0) begin
          wait_idle();
          if (batch.size() == 1) check_flags_and_clear({" after ", describe(batch[0])});
          else check_flags_and_clear($sformatf(" after a batch of %0d from %s case %0d", batch.size(),
                                               source_names[batch[0].source], batch[0].index));
          if (batches % done_period == 0) check_done_and_clear();
        end
      end
      wait_idle();
      check_flags_and_clear();
    endtask

    static task finish_run();
      step = "end of run";
      wait_idle();
      if (drain_valid) fail("drain_valid high with no result outstanding");
      read_check(STATUS, 32'd0);
      if (failed) return;
      $display("checked %0d results, %0d fill beats, %0d register writes, %0d register reads in %0d cycles",
               drain_count, fill_count, b_count, r_count, cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // ------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------

    static task run_workload();
      case_t batch [$];
      real   cycles_per_divide;
      load_cases("workload.hex");
      if (cases.size() != 2048) fail($sformatf("workload.hex holds %0d cases, not 4 x 512", cases.size()));
      foreach (cases[i])
        if (cases[i].mode != cases[i - i % 512].mode)
          fail($sformatf("workload.hex case %0d changes mode inside a batch", i + 1));
      watchdog_limit = cycle + 40000;
      write_check(IRQ_ENABLE, 32'd1);
      fork
        begin
          for (int b = 0; b < 4; b++) begin
            step = $sformatf("workload batch %0d", b);
            batch.delete();
            for (int i = 0; i < 512; i++) batch.push_back(cases[b * 512 + i]);
            start_batch(batch, 1);
          end
        end
        begin
          for (int b = 0; b < 4; b++) begin
            while (drain_count < (b + 1) * 512) tick();
            repeat (4) tick();
            if (!irq) fail($sformatf("irq low 4 cycles after the last result of batch %0d", b));
            write_check(IRQ_STATUS, 32'd1);
            repeat (6) tick();
            if (irq) fail($sformatf("irq still high after IRQ_STATUS was cleared for batch %0d", b));
          end
        end
      join
      wait_idle();
      if (irq_rises != 4) fail($sformatf("irq rose %0d times over 4 batches", irq_rises));
      check_flags_and_clear();
      cycles_per_divide = real'(last_drain_edge - first_drain_edge) / 2047.0;
      $display("FIGURE cycles_per_divide %0.4f", cycles_per_divide);
      if (cycles_per_divide > 10.0) fail($sformatf("%0.4f cycles per divide, above 10", cycles_per_divide));
    endtask

    // ------------------------------------------------------------------
    // Run: latency
    // ------------------------------------------------------------------

    static task run_latency();
      case_t batch [$];
      load_cases("latency.hex");
      watchdog_limit = cycle + 20000 + 200 * cases.size();
      latency_run    = 1;
      latency_max    = 0;
      foreach (cases[i]) begin
        step = $sformatf("latency case %0d", i + 1);
        batch.delete();
        batch.push_back(cases[i]);
        start_batch(batch);
        wait_idle();
        read_check(FLAGS, {27'd0, cases[i].flags});
        if (cases[i].flags != 0) write_check(FLAGS, 32'h3F);
        expected_flags = 5'd0;
      end
      latency_run = 0;
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));
    endtask

    // ------------------------------------------------------------------
    // Runs: classes, directed, random
    // ------------------------------------------------------------------

    static task run_file(input string name, input int batching);
      load_cases(name);
      watchdog_limit = cycle + 20000 + (batching == BATCH_SINGLE ? 120 : 40) * cases.size();
      if (batching == BATCH_SINGLE) run_cases(BATCH_SINGLE, 1, 8);
      else run_cases(batching, 1, 1);
    endtask

    static task run_random();
      load_cases("random.hex");
      watchdog_limit      = cycle + 20000 + 40 * cases.size();
      fill_stall_percent  = 25;
      drain_policy        = READY_RANDOM;
      drain_stall_percent = 30;
      bready_policy       = READY_RANDOM;
      rready_policy       = READY_RANDOM;
      run_cases(BATCH_RANDOM, 4, 4);
      fill_stall_percent = 0;
      drain_policy       = READY_HIGH;
      bready_policy      = READY_HIGH;
      rready_policy      = READY_HIGH;
    endtask

    // ------------------------------------------------------------------
    // Run: phase
    // ------------------------------------------------------------------

    // One inexact divide (1 / 3) among exact ones (1 / 1, 6 / 3), at every
    // place in batches of 1 to 3 and at six fill offsets from a lite edge,
    // so that it finishes at each core-cycle parity in each context.
    static task flagged_batches(input string label);
      case_t batch [$];
      case_t exact [2];
      case_t inexact;
      exact[0] = typed_case(DEC_ONE, DEC_ONE, DEC_ONE, 5'd0);
      exact[1] = typed_case(DEC_SIX, DEC_THREE, DEC_TWO, 5'd0);
      inexact  = typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT);
      if (mode_shadow != 0) write_check(ROUNDING_MODE, 32'd0);
      for (int length = 1; length <= 3; length++) begin
        write_check(BATCH_LENGTH, 32'(length));
        for (int place = 0; place < length; place++) begin
          for (int offset = 0; offset < 6; offset++) begin
            step = $sformatf("%s, batch of %0d with 1 / 3 at %0d, fill %0d cycles after a lite edge",
                             label, length, place + 1, offset);
            batch.delete();
            for (int i = 0; i < length; i++) batch.push_back(i == place ? inexact : exact[i % 2]);
            wait_lite_edge();
            repeat (offset) tick();
            foreach (batch[i]) fill_queue.push_back(batch[i]);
            wait_idle();
            read_check(FLAGS, {27'd0, FLAG_INEXACT});
            write_check(FLAGS, {27'd0, FLAG_INEXACT});
            read_check(FLAGS, 32'd0);
            expected_flags = 5'd0;
          end
        end
      end
    endtask

    static task register_round(input logic [31:0] pattern);
      write_check(ROUNDING_MODE, 32'(pattern[2:0]));
      write_check(BATCH_LENGTH, 32'(pattern[8:0]) + 32'd1);
      write_check(TABLE_HOLD, pattern);
      write_check(IRQ_ENABLE, 32'(pattern[4]));
      read_check(ROUNDING_MODE, 32'(pattern[2:0]));
      read_check(BATCH_LENGTH, 32'(pattern[8:0]) + 32'd1);
      read_check(TABLE_HOLD, pattern);
      read_check(IRQ_ENABLE, 32'(pattern[4]));
      read_check(STATUS, 32'd0);
      write_check(IRQ_ENABLE, 32'd0);
    endtask

    static task core_reset_pulse(input int parity, input bit with_lite);
      wait_idle();
      assert_core_reset();
      if (with_lite) assert_lite_reset();
      repeat (8) tick();
      wait_parity(parity);
      release_core_reset();
      if (with_lite) begin
        wait_lite_edges(3);
        release_lite_reset();
      end
      wait_lite_edge();
      expected_flags = 5'd0;
    endtask

    static task run_phase();
      watchdog_limit = cycle + 60000;
      flagged_batches("after an even core release");

      step = "core reset released on an odd cycle";
      core_reset_pulse(1, 0);
      read_check(FLAGS, 32'd0);
      read_check(CONTROL, 32'd1);
      register_round(32'h5A5A_00B5);
      flagged_batches("after an odd core release");

      step = "both resets released on an odd cycle";
      core_reset_pulse(1, 1);
      check_reset_values();
      register_round(32'hC3C3_0142);
      spot_check_tables();
      write_check(CONTROL, 32'd1);

      step = "core reset released on an even cycle";
      core_reset_pulse(0, 0);
      register_round(32'h0F0F_0093);
      spot_check_tables();
      flagged_batches("after a second even core release");
    endtask

    // ------------------------------------------------------------------
    // Run: resets
    // ------------------------------------------------------------------

    static task run_resets();
      case_t       batch [$];
      case_t       after [$];
      int          b_index;
      int          r_index;
      int          drained;
      logic [31:0] value;
      logic [4:0]  flags_before;
      logic [4:0]  allowed;

      load_cases("random.hex");
      watchdog_limit = cycle + 60000;

      step = "core reset in mid-batch";
      write_check(IRQ_ENABLE, 32'd1);
      write_check(TABLE_HOLD, 32'hA5A5_0001);
      pick_cases(batch, 3'd2, 23);
      pick_cases(after, 3'd2, 1, FLAG_INEXACT);
      batch.push_back(after[0]);
      start_batch(batch);
      wait_idle();
      if (expected_flags == 0) fail("bench error: no flag raised before the core reset");
      read_check(FLAGS, {27'd0, expected_flags});
      read_check(IRQ_STATUS, 32'd1);

      pick_cases(batch, 3'd2, 24);
      start_batch(batch);
      pick_cases(batch, 3'd2, 24);
      for (int i = 0; i < 10; i++) fill_queue.push_back(batch[i]);
      drained = drain_count;
      while (fill_queue.size() > 0 || drain_count < drained + 5) tick();

      assert_core_reset();
      b_index = b_count;
      r_index = r_count;
      aw_requests.push_back('{address: TABLE_HOLD, prot: 3'd0});
      w_requests.push_back('{data: 32'h5A5A_0002, strobe: 4'hF});
      ar_requests.push_back('{address: ROUNDING_MODE, prot: 3'd0});
      repeat (RESET_SETTLE + 1) tick();
      flush_traffic();
      pick_cases(after, 3'd2, 24);
      fill_queue.push_back(after[0]);
      repeat (8) tick();
      release_core_reset();

      wait_count(b_count, b_index + 1, "the write offered during the core reset");
      wait_count(r_count, r_index + 1, "the read offered during the core reset");
      if (b_log[b_index] !== OKAY) fail("write offered during the core reset not answered OKAY");
      if (r_log[r_index] !== {OKAY, 32'd2})
        fail($sformatf("read offered during the core reset gave %h", r_log[r_index]));
      while (fill_queue.size() > 0) tick();
      if (last_fill_edge <= core_release_edge) fail("fill beat accepted before the core reset ended");
      read_check(FLAGS, 32'd0);
      read_check(IRQ_STATUS, 32'd0);
      read_check(STATUS, STATUS_FILLING);
      read_check(CONTROL, 32'd1);
      read_check(BATCH_LENGTH, 32'd24);
      read_check(ROUNDING_MODE, 32'd2);
      read_check(IRQ_ENABLE, 32'd1);
      read_check(TABLE_HOLD, 32'h5A5A_0002);
      if (irq) fail("irq high after a core reset");
      spot_check_tables();
      for (int i = 1; i < 24; i++) fill_queue.push_back(after[i]);
      wait_idle();
      check_flags_and_clear();

      step = "core reset with a read response and a write address held";
      write_check(TABLE_HOLD, 32'h0BAD_F00D);
      rready_policy = READY_LOW;
      r_index       = r_count;
      b_index       = b_count;
      ar_requests.push_back('{address: TABLE_HOLD, prot: 3'd0});
      wait_count(ar_count, ar_count + 1, "the read held over the core reset");
      aw_requests.push_back('{address: IRQ_ENABLE, prot: 3'd0});
      wait_count(aw_count, aw_count + 1, "the write address held over the core reset");
      wait_lite_edges(3);
      if (!s_axil_rvalid) fail("read response not offered before the core reset");
      assert_core_reset();
      repeat (10) tick();
      release_core_reset();
      wait_lite_edges(4);
      if (!s_axil_rvalid) fail("pending read response not offered again after the core reset");
      rready_policy = READY_HIGH;
      wait_count(r_count, r_index + 1, "the read response held over the core reset");
      if (r_log[r_index] !== {OKAY, 32'h0BAD_F00D})
        fail($sformatf("read response held over the core reset gave %h", r_log[r_index]));
      w_requests.push_back('{data: 32'd0, strobe: 4'hF});
      wait_count(b_count, b_index + 1, "the write completed after the core reset");
      if (b_log[b_index] !== OKAY) fail("write completed after the core reset not answered OKAY");
      note_write(IRQ_ENABLE, 32'd0);
      read_check(IRQ_ENABLE, 32'd0);
      write_check(IRQ_ENABLE, 32'd1);

      step    = "lite reset in mid-batch";
      drained = drain_count;
      pick_cases(batch, 3'd3, 40);
      start_batch(batch);
      pick_cases(batch, 3'd3, 40);
      start_batch(batch);
      pick_cases(batch, 3'd3, 40);
      for (int i = 0; i < 20; i++) fill_queue.push_back(batch[i]);
      while (fill_queue.size() > 0 || drain_count < drained + 45) tick();
      read_value(FLAGS, value);
      flags_before = value[4:0];
      read_check(IRQ_STATUS, 32'd1);
      write_check(TABLE_HOLD, 32'h1234_5678);
      tick();
      if (s_lite) tick();
      assert_lite_reset();
      for (int i = 20; i < 40; i++) fill_queue.push_back(batch[i]);
      repeat (12) tick();
      wait_lite_edge();
      release_lite_reset();
      b_index = b_count;
      r_index = r_count;
      offer_write(IRQ_ENABLE, 32'd1);
      aw_requests.push_back('{address: IRQ_ENABLE, prot: 3'd0});
      w_requests.push_back('{data: 32'd1, strobe: 4'hF});
      ar_requests.push_back('{address: TABLE_HOLD, prot: 3'd0});
      wait_count(b_count, b_index + 1, "the write offered after the lite reset");
      wait_count(r_count, r_index + 1, "the read offered after the lite reset");
      if (b_log[b_index] !== OKAY) fail("write offered after the lite reset not answered OKAY");
      note_write(IRQ_ENABLE, 32'd1);
      if (r_log[r_index] !== {OKAY, 32'd0})
        fail($sformatf("TABLE_HOLD after the lite reset read %h", r_log[r_index]));
      read_check(CONTROL, 32'd0);
      read_check(BATCH_LENGTH, 32'd512);
      read_check(ROUNDING_MODE, 32'd0);
      read_check(IRQ_ENABLE, 32'd1);
      read_check(IRQ_STATUS, 32'd1);
      allowed = expected_flags;
      foreach (pending[i]) allowed = allowed | pending[i].item.flags;
      foreach (fill_queue[i]) allowed = allowed | fill_queue[i].flags;
      read_value(FLAGS, value);
      if ((value[4:0] & flags_before) != flags_before || (value[4:0] & ~allowed) != 0 || value[31:5] != 0)
        fail($sformatf("FLAGS read %h after the lite reset, %h before", value, flags_before));
      spot_check_tables();

      step = "half length kept over the lite reset";
      wait_fill_empty();
      pick_cases(batch, 3'd5, 30);
      fill_queue.push_back(batch[0]);
      drained = fill_count;
      repeat (40) tick();
      if (fill_count != drained) fail("fill beat accepted with CONTROL.ENABLE clear after the lite reset");
      write_check(BATCH_LENGTH, 32'd30);
      write_check(ROUNDING_MODE, 32'd5);
      write_check(CONTROL, 32'd1);
      for (int i = 1; i < 30; i++) fill_queue.push_back(batch[i]);
      wait_idle();
      check_flags_and_clear();
      check_done_and_clear();

      step = "lite reset with a write address and a read response held";
      write_check(ROUNDING_MODE, 32'd1);
      write_check(TABLE_HOLD, 32'h600D_0001);
      rready_policy = READY_LOW;
      b_index       = aw_count;
      r_index       = ar_count;
      aw_requests.push_back('{address: ROUNDING_MODE, prot: 3'd0});
      ar_requests.push_back('{address: TABLE_HOLD, prot: 3'd0});
      wait_count(aw_count, b_index + 1, "the write address dropped by the lite reset");
      wait_count(ar_count, r_index + 1, "the read dropped by the lite reset");
      wait_lite_edges(3);
      assert_lite_reset();
      rready_policy = READY_HIGH;
      repeat (10) tick();
      wait_lite_edge();
      release_lite_reset();
      write_check(TABLE_HOLD, 32'h7777_0002, OKAY, 4'hF, ORDER_DATA_FIRST);
      read_check(ROUNDING_MODE, 32'd0);
      read_check(TABLE_HOLD, 32'h7777_0002);

      step = "lite reset with write data held";
      w_requests.push_back('{data: 32'd3, strobe: 4'hF});
      wait_count(w_count, w_count + 1, "the write data dropped by the lite reset");
      wait_lite_edges(2);
      write_check(CONTROL, 32'd1);
      assert_lite_reset();
      repeat (RESET_SETTLE + 1) tick();
      pick_cases(batch, 3'd0, 77);
      fill_queue.push_back(batch[0]);
      drained = fill_count;
      repeat (6) tick();
      wait_lite_edge();
      release_lite_reset();
      write_check(BATCH_LENGTH, 32'd77, OKAY, 4'hF, ORDER_ADDRESS_FIRST);
      read_check(BATCH_LENGTH, 32'd77);
      read_check(TABLE_HOLD, 32'd0);
      read_check(CONTROL, 32'd0);
      spot_check_tables();
      if (fill_count != drained) fail("fill beat accepted with CONTROL.ENABLE clear after the lite reset");

      step = "batch after the resets";
      write_check(CONTROL, 32'd1);
      for (int i = 1; i < 77; i++) fill_queue.push_back(batch[i]);
      wait_idle();
      check_flags_and_clear();
    endtask

    // ------------------------------------------------------------------
    // Run: reset_edges
    // ------------------------------------------------------------------

    // Edge 0 is the last rising edge before the port change, which the pin
    // driver makes a fifth of a period after it.
    static task sample_edges();
      int taken;
      taken = fill_count;
      for (int n = 0; n <= EDGE_WINDOW; n++) begin
        if (n > 0) tick();
        seen_fill_ready[n]  = fill_ready;
        seen_fill_taken[n]  = fill_count != taken;
        seen_drain_valid[n] = drain_valid;
        seen_drain_clear[n] = drain_data == '0;
        seen_irq[n]         = irq;
        seen_phase[n]       = lite_phase;
        seen_lite[n]        = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
        taken               = fill_count;
      end
    endtask

    // first edge from which the samples hold the value to the end of the window
    static function int settle_edge(input logic [EDGE_WINDOW:0] samples, input logic value);
      int found;
      found = -1;
      for (int n = EDGE_WINDOW; n >= 0 && samples[n] === value; n--) found = n;
      return found;
    endfunction

    static function int first_edge(input logic [EDGE_WINDOW:0] samples, input logic value);
      for (int n = 1; n <= EDGE_WINDOW; n++)
        if (samples[n] === value) return n;
      return -1;
    endfunction

    static function logic [EDGE_WINDOW:0] lite_matches(input logic [4:0] value);
      logic [EDGE_WINDOW:0] equal;
      for (int n = 0; n <= EDGE_WINDOW; n++) equal[n] = seen_lite[n] === value;
      return equal;
    endfunction

    // A miss is listed and the run goes on, so that one run shows every miss.
    static function void list_miss(input string miss);
      $display("EDGE MISS %s", miss);
      edge_misses.push_back(miss);
    endfunction

    static function void check_edge(input string event_name, input int expected, input int seen);
      string miss;
      edge_checks++;
      if (seen == expected) return;
      if (seen < 0) miss = $sformatf("%s: %s not seen by edge %0d, expected at edge %0d",
                                     step, event_name, EDGE_WINDOW, expected);
      else miss = $sformatf("%s: %s at edge %0d, expected at edge %0d", step, event_name, seen, expected);
      list_miss(miss);
    endfunction

    static task lite_reset_in_fill(input logic first_phase);
      case_t      batch [$];
      logic [4:0] idle;
      int         taken;
      int         lite_edges;
      int         lite_release;

      step = $sformatf("lite reset in mid-fill, first lite_clk edge at edge %0d", first_phase ? 1 : 2);
      write_check(IRQ_ENABLE, 32'd1);
      write_check(CONTROL, 32'd1);
      pick_cases(batch, 3'd0, 100);
      start_batch(batch);
      taken = fill_count;
      while (fill_count < taken + 40) tick();
      while (lite_phase !== first_phase) tick();
      idle = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
      if (!fill_valid || !fill_ready || !irq || idle == 0)
        fail("bench error: fill stream, irq or AXI4-Lite readies not high before the lite reset");

      // entry
      assert_lite_reset();
      sample_edges();
      check_edge("fill_ready falls", 3, settle_edge(seen_fill_ready, 1'b0));
      check_edge("irq falls", first_phase ? 6 : 7, settle_edge(seen_irq, 1'b0));
      check_edge("AXI4-Lite handshake outputs cleared", 1, settle_edge(lite_matches(5'd0), 1'b1));

      // release, L at the fourth lite_clk edge
      release_lite_reset();
      sample_edges();
      lite_edges   = 0;
      lite_release = -1;
      for (int n = 1; n <= EDGE_WINDOW && lite_release < 0; n++) begin
        if (seen_phase[n - 1]) lite_edges++;
        if (lite_edges == 4) lite_release = n;
      end
      if (lite_release < 0) fail("bench error: no fourth lite_clk edge after the lite reset release");
      check_edge("fill_ready rises (L - 1)", lite_release - 1, first_edge(seen_fill_ready, 1'b1));
      check_edge("AXI4-Lite handshake outputs restored (L + 2)", lite_release + 2,
                 first_edge(lite_matches(idle), 1'b1));

      wait_idle();
      check_flags_and_clear();
    endtask

    // Handshake outputs as the master samples them at the coming rising edge
    static task sample_lite_outputs(output logic [4:0] outputs, output logic lite_edge);
      @(negedge clk);
      outputs   = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
      lite_edge = lite_phase;
    endtask

    // outputs[position] low at every edge from first to last
    static function void check_low(input string output_name, input logic [4:0] outputs [$], input int position,
                                   input int first, input int last, input string last_name);
      int high;
      int first_high;
      int last_high;
      edge_checks++;
      high = 0;
      for (int n = first; n <= last; n++)
        if (outputs[n][position] !== 1'b0) begin
          if (high == 0) first_high = n;
          last_high = n;
          high++;
        end
      if (high > 0)
        list_miss($sformatf("%s: %s high at %0d of edges %0d to %0d (%s), first at edge %0d, last at edge %0d",
                            step, output_name, high, first, last, last_name, first_high, last_high));
    endfunction

    // A write and a read are accepted at lite_clk edge N, or either at N - 2
    // with its response still offered, and s_axil_aresetn falls after edge
    // N + 1. Edges are numbered from the fall as in the interface
    // specification, section 9.1, so N + 1 is edge 0.
    static task lite_reset_drops_responses(input string label, input int hold, input bit response_offered,
                                           input bit read_offered = 1'b0);
      logic [4:0]  seen [$];
      logic [4:0]  idle;
      logic [4:0]  outputs;
      logic        lite_edge;
      logic [31:0] value;
      logic [31:0] written;
      int          accepted;
      int          fall;
      int          rise;
      int          lite_edges;
      int          lite_release;
      int          restored;
      int          aw_index;
      int          w_index;
      int          ar_index;
      int          b_index;
      int          r_index;

      step = label;
      write_check(BATCH_LENGTH, 32'd100);
      bready_policy = READY_LOW;
      rready_policy = READY_LOW;

      // transfers dropped by the reset
      w_index  = w_count;
      ar_index = ar_count;
      aw_requests.push_back('{address: TABLE_HOLD, prot: 3'd0});
      w_requests.push_back('{data: 32'hD0D0_0001, strobe: 4'hF});
      if (read_offered) ar_requests.push_back('{address: BATCH_LENGTH, prot: 3'd0});
      if (response_offered) wait_count(w_count, w_index + 1, "the write whose response is dropped");
      if (!read_offered) ar_requests.push_back('{address: BATCH_LENGTH, prot: 3'd0});
      wait_count(ar_count, ar_index + 1, "the read whose response is dropped");
      if (read_offered) wait_lite_edge();
      accepted = cycle;
      if (aw_edge_log[$] != w_edge_log[$] || aw_edge_log[$] != accepted - (response_offered ? 2 : 0)
          || ar_edge_log[$] != accepted - (read_offered ? 2 : 0))
        fail("bench error: write and read not accepted at the planned lite_clk edges");
      tick();
      if (s_axil_bvalid !== response_offered || s_axil_rvalid !== read_offered)
        fail("bench error: responses at edge N + 1 not as planned");

      // fall after edge N + 1, rise after edge hold
      fall         = cycle;
      rise         = -1;
      lite_edges   = 0;
      lite_release = -1;
      written      = 32'h600D_0000 | 32'(hold);
      assert_lite_reset();
      seen.delete();
      seen.push_back({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid});
      while (lite_release < 0 || cycle - fall < lite_release + 4) begin
        sample_lite_outputs(outputs, lite_edge);
        seen.push_back(outputs);
        tick();
        if (rise >= 0 && lite_edge) begin
          lite_edges++;
          if (lite_edges == 4) lite_release = cycle - fall;
        end
        if (cycle - fall == hold) begin
          release_lite_reset();
          rise = hold;
        end

        // new access in the first lite cycle after the restore
        if (lite_release >= 0 && cycle - fall == lite_release + 2) begin
          aw_index = aw_count;
          w_index  = w_count;
          ar_index = ar_count;
          b_index  = b_count;
          r_index  = r_count;
          aw_requests.push_back('{address: TABLE_HOLD, prot: 3'd0});
          w_requests.push_back('{data: written, strobe: 4'hF});
          ar_requests.push_back('{address: BATCH_LENGTH, prot: 3'd0});
        end
        if (cycle - fall > 60) fail("bench error: no fourth lite_clk edge after the lite reset release");
      end

      check_low("s_axil_bvalid", seen, 2, 1, lite_release + 2, "L + 2");
      check_low("s_axil_rvalid", seen, 0, 1, lite_release + 2, "L + 2");

      // readies high and valids low at L + 3 and L + 4
      idle     = 5'b11010;
      restored = -1;
      for (int n = lite_release + 4; n > 0 && seen[n] === idle; n--) restored = n - 1;
      edge_checks++;
      if (restored < 0)
        list_miss($sformatf("%s: AXI4-Lite handshake outputs not restored by edge %0d, expected at edge %0d (L + 2)",
                            step, lite_release + 4, lite_release + 2));
      else if (restored != lite_release + 2)
        list_miss($sformatf("%s: AXI4-Lite handshake outputs restored at edge %0d, expected at edge %0d (L + 2)",
                            step, restored, lite_release + 2));
      check_low("s_axil_bvalid", seen, 2, lite_release + 3, lite_release + 4, "L + 4");
      check_low("s_axil_rvalid", seen, 0, lite_release + 3, lite_release + 4, "L + 4");

      // new access served
      wait_count(aw_count, aw_index + 1, "the write address offered after the restore");
      wait_count(w_count, w_index + 1, "the write data offered after the restore");
      wait_count(ar_count, ar_index + 1, "the read offered after the restore");
      edge_checks++;
      if (aw_edge_log[$] - fall != lite_release + 4 || w_edge_log[$] != aw_edge_log[$]
          || ar_edge_log[$] != aw_edge_log[$])
        list_miss($sformatf("%s: new AW, W and AR accepted at edges %0d, %0d and %0d, expected at edge %0d (L + 4)",
                            step, aw_edge_log[$] - fall, w_edge_log[$] - fall, ar_edge_log[$] - fall,
                            lite_release + 4));
      bready_policy = READY_HIGH;
      rready_policy = READY_HIGH;
      wait_count(b_count, b_index + 1, "the response to the write after the restore");
      wait_count(r_count, r_index + 1, "the response to the read after the restore");
      wait_lite_edges(4);
      edge_checks++;
      if (b_count != b_index + 1 || r_count != r_index + 1 || b_log[b_index] !== OKAY
          || r_log[r_index] !== {OKAY, 32'd512})
        list_miss($sformatf("%s: %0d B and %0d R after the restore, first %b and %h, expected %b and %h",
                            step, b_count - b_index, r_count - r_index, b_log[b_index], r_log[r_index],
                            OKAY, {OKAY, 32'd512}));
      read_value(TABLE_HOLD, value);
      edge_checks++;
      if (value !== written)
        list_miss($sformatf("%s: TABLE_HOLD read %08h after the write of %08h at edge L + 4",
                            step, value, written));
    endtask

    static task core_reset_in_batch();
      case_t      batch [$];
      logic [4:0] idle;

      step = "core reset with a batch in flight";
      write_check(IRQ_ENABLE, 32'd1);
      write_check(CONTROL, 32'd1);
      read_check(IRQ_STATUS, 32'd1);
      drain_policy = READY_LOW;
      pick_cases(batch, 3'd0, 24);
      batch[0] = typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT);
      start_batch(batch);
      wait_fill_empty();
      while (!drain_valid) tick();
      while (!lite_phase) tick();
      idle = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};
      if (!fill_ready || !irq || drain_data == '0 || idle == 0)
        fail("bench error: fill_ready, irq, drain_data or AXI4-Lite readies not set before the core reset");

      // entry, lite_phase high again just after edge 2
      assert_core_reset();
      sample_edges();
      check_edge("fill_ready falls", 3, settle_edge(seen_fill_ready, 1'b0));
      check_edge("drain_valid falls", 3, settle_edge(seen_drain_valid, 1'b0));
      check_edge("irq falls", 3, settle_edge(seen_irq, 1'b0));
      check_edge("lite_phase falls", 3, settle_edge(seen_phase, 1'b0));
      check_edge("AXI4-Lite handshake outputs cleared", 4, settle_edge(lite_matches(5'd0), 1'b1));
      check_edge("drain_data cleared", 4, settle_edge(seen_drain_clear, 1'b1));

      // release with a fill beat offered
      flush_traffic();
      drain_policy = READY_HIGH;
      pick_cases(batch, 3'd0, 24);
      foreach (batch[i]) fill_queue.push_back(batch[i]);
      repeat (2) tick();
      release_core_reset();
      sample_edges();
      check_edge("fill_ready rises", 5, first_edge(seen_fill_ready, 1'b1));
      check_edge("lite_phase rises", 5, first_edge(seen_phase, 1'b1));
      check_edge("first fill beat transfers", 6, first_edge(seen_fill_taken, 1'b1));
      check_edge("AXI4-Lite handshake outputs restored", 8, first_edge(lite_matches(idle), 1'b1));

      wait_idle();
      check_flags_and_clear();
      check_done_and_clear();
    endtask

    static task run_reset_edges();
      case_t batch [$];
      load_cases("random.hex");
      watchdog_limit = cycle + 20000;
      edge_checks    = 0;

      step = "interrupt raised before the resets";
      write_check(IRQ_ENABLE, 32'd1);
      pick_cases(batch, 3'd0, 4);
      start_batch(batch);
      wait_idle();
      read_check(IRQ_STATUS, 32'd1);

      lite_reset_in_fill(1'b1);
      lite_reset_in_fill(1'b0);
      lite_reset_drops_responses("lite reset held after a write and a read accepted at edge N", 8, 1'b0);
      lite_reset_drops_responses("lite reset with a write response offered and a read accepted at edge N", 8, 1'b1);
      lite_reset_drops_responses("lite reset with write and read responses offered from edge N - 2", 8, 1'b1, 1'b1);
      lite_reset_drops_responses("lite reset released after edge N + 2, write and read accepted at edge N", 1, 1'b0);
      core_reset_in_batch();
      if (edge_misses.size() > 0)
        fail($sformatf("%0d of %0d reset edges missed, first %s", edge_misses.size(), edge_checks, edge_misses[0]));
      else
        $display("%0d reset edges checked", edge_checks);
    endtask

    // ------------------------------------------------------------------
    // Run: registers
    // ------------------------------------------------------------------

    static task same_cycle_access(input logic [11:0] address, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input int read_delay, inout int same_count);
      int          aw_index;
      int          w_index;
      int          ar_index;
      logic [31:0] data;
      logic [1:0]  response;
      int          write_edge;
      aw_index = aw_count;
      w_index  = w_count;
      ar_index = ar_count;
      fork
        write_check(address, new_value);
        begin
          repeat (read_delay) wait_lite_edge();
          lite_read(address, data, response);
        end
      join
      write_edge = aw_edge_log[aw_index] > w_edge_log[w_index] ? aw_edge_log[aw_index] : w_edge_log[w_index];
      if (ar_edge_log[ar_index] == write_edge) same_count++;
      if (response !== OKAY) fail("read beside a write not answered OKAY");
      if (ar_edge_log[ar_index] <= write_edge && data !== old_value)
        fail($sformatf("read of %03h taken with or before a write returned %08h, expected the old %08h",
                       address, data, old_value));
      if (ar_edge_log[ar_index] > write_edge + 2 && data !== new_value)
        fail($sformatf("read of %03h taken after a write returned %08h, expected %08h", address, data, new_value));
    endtask

    static task status_and_length();
      case_t batch [$];
      int    aligned;

      step = "STATUS and BATCH_LENGTH written in mid-fill";
      pick_cases(batch, 3'd0, 7);
      write_check(BATCH_LENGTH, 32'd7);
      fill_queue.push_back(batch[0]);
      wait_fill_empty();
      repeat (4) tick();
      read_check(STATUS, STATUS_FILLING);
      drain_policy = READY_LOW;
      write_check(CONTROL, 32'd0);
      write_check(BATCH_LENGTH, 32'd4);
      for (int i = 1; i < 7; i++) fill_queue.push_back(batch[i]);
      pick_cases(batch, 3'd0, 4);
      foreach (batch[i]) fill_queue.push_back(batch[i]);
      while (fill_queue.size() > 4) tick();
      repeat (2) tick();
      read_masked(STATUS, STATUS_BUSY | STATUS_FILLING, STATUS_BUSY);
      repeat (40) tick();
      if (fill_queue.size() != 4) fail("the half written with a new BATCH_LENGTH in mid-fill took more than 7 beats");
      repeat (100) tick();
      read_check(STATUS, STATUS_DRAINING);
      drain_policy = READY_HIGH;
      while (pending.size() > 0) tick();
      repeat (6) tick();
      read_check(STATUS, 32'd0);
      write_check(CONTROL, 32'd1);
      wait_fill_empty();
      repeat (6) tick();
      read_masked(STATUS, STATUS_BUSY | STATUS_FILLING, STATUS_BUSY);
      wait_idle();
      read_check(STATUS, 32'd0);
      check_flags_and_clear();
      check_done_and_clear();

      for (int shift = 0; shift < 3; shift++) begin
        step = $sformatf("BATCH_LENGTH written on the last beat, alignment %0d", shift);
        write_check(BATCH_LENGTH, 32'd5);
        pick_cases(batch, 3'd0, 5);
        for (int i = 0; i < 4; i++) fill_queue.push_back(batch[i]);
        wait_fill_empty();
        repeat (4) tick();
        wait_lite_edge();
        aligned = aw_count;
        fork
          write_check(BATCH_LENGTH, 32'd3);
          begin
            repeat (shift) tick();
            fill_queue.push_back(batch[4]);
          end
        join
        $display("BATCH_LENGTH written at edge %0d, last beat at edge %0d", aw_edge_log[aligned], last_fill_edge);
        repeat (4) tick();
        read_masked(STATUS, STATUS_BUSY | STATUS_FILLING, STATUS_BUSY);
        pick_cases(batch, 3'd0, 3);
        foreach (batch[i]) fill_queue.push_back(batch[i]);
        wait_fill_empty();
        repeat (4) tick();
        read_masked(STATUS, STATUS_FILLING, 32'd0);
        wait_idle();
      end
      check_flags_and_clear();
      check_done_and_clear();
    endtask

    // STATUS read back to back through a one-pair batch with the drain held.
    // From the operand read until the result leaves, BUSY or DRAINING is set,
    // so no read in that span may show both clear, and once the result is
    // surely written only DRAINING is left. Six fill offsets from the poll
    // grid put a read on every cycle around the result write.
    static task status_through_divide();
      case_t       inexact;
      logic [31:0] value [POLL_COUNT];
      int          first_read;
      int          read_edge;
      int          written_reads;

      step    = "STATUS polled through a single divide";
      inexact = typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT);
      if (mode_shadow != 0) write_check(ROUNDING_MODE, 32'd0);
      write_check(BATCH_LENGTH, 32'd1);
      for (int offset = 0; offset < 6; offset++) begin
        step         = $sformatf("STATUS polled through a single divide, fill %0d cycles after a lite edge", offset);
        drain_policy = READY_LOW;
        wait_lite_edge();
        first_read = ar_count;
        fork
          begin
            repeat (offset) tick();
            fill_queue.push_back(inexact);
          end
          for (int i = 0; i < POLL_COUNT; i++) read_value(STATUS, value[i]);
        join
        drain_policy = READY_HIGH;
        wait_idle();
        written_reads = 0;
        for (int i = 0; i < POLL_COUNT; i++) begin
          read_edge = ar_edge_log[first_read + i];
          if (read_edge >= last_fill_edge + FILL_TO_READ && (value[i] & (STATUS_BUSY | STATUS_DRAINING)) == 0)
            fail($sformatf("STATUS read %08h at edge %0d, %0d cycles after the fill beat, with the result not yet drained",
                           value[i], read_edge, read_edge - last_fill_edge));
          if (read_edge > last_fill_edge + FILL_TO_READ + LATENCY_LIMIT) begin
            written_reads++;
            if (value[i] !== STATUS_DRAINING)
              fail($sformatf("STATUS read %08h at edge %0d with the result written and held, expected %08h",
                             value[i], read_edge, STATUS_DRAINING));
          end
        end
        if (written_reads == 0) fail("bench error: no STATUS read after the latest result write");
      end
      check_flags_and_clear();
      check_done_and_clear();
    endtask

    static task table_rules();
      case_t       batch [$];
      logic [63:0] stale;

      step = "table windows, low word then high word";
      write_check(POWER_BASE + 12'd800, 32'h89E8_0000);
      read_check(TABLE_HOLD, 32'h89E8_0000);
      write_check(POWER_BASE + 12'd804, 32'h8AC7_2304);
      read_check(POWER_BASE + 12'd800, 32'h89E8_0000);
      read_check(POWER_BASE + 12'd804, 32'h8AC7_2304);

      step = "table windows, high word first";
      write_check(TABLE_HOLD, 32'h1111_2222);
      write_check(RECIP_BASE + 12'd1020, 32'h3333_4444);
      write_check(RECIP_BASE + 12'd1016, 32'h5555_6666);
      read_check(TABLE_HOLD, 32'h5555_6666);
      read_check(RECIP_BASE + 12'd1016, 32'h1111_2222);
      read_check(RECIP_BASE + 12'd1020, 32'h3333_4444);
      stale = {32'h3333_4444, 32'h1111_2222};

      step = "seed window";
      write_check(SEED_BASE + 12'd800, 32'hDEAD_BEEF);
      read_check(SEED_BASE + 12'd800, 32'hDEAD_BEEF);
      write_entry(200);

      step = "partial strobes";
      write_check(ROUNDING_MODE, 32'd5, SLVERR, 4'b0001);
      read_check(ROUNDING_MODE, 32'(mode_shadow));
      write_check(TABLE_HOLD, 32'hFFFF_FFFF, SLVERR, 4'b1110);
      read_check(TABLE_HOLD, 32'h5555_6666);
      write_check(RECIP_BASE + 12'd1020, 32'h0, SLVERR, 4'b0111);
      read_check(RECIP_BASE + 12'd1020, stale[63:32]);
      write_check(SEED_BASE + 12'd12, 32'h0, SLVERR, 4'b1000);
      write_check(POWER_BASE + 12'd8, 32'h0, SLVERR, 4'b0000);
      read_check(TABLE_HOLD, 32'h5555_6666);
      check_entry(3);
      write_check(CONTROL, 32'd0, SLVERR, 4'b1100);
      read_check(CONTROL, 32'd1);

      step = "spare table entries restored";
      write_check(POWER_BASE + 12'd800, 32'd0);
      write_check(POWER_BASE + 12'd804, 32'd0);
      write_check(RECIP_BASE + 12'd1016, 32'd0);
      write_check(RECIP_BASE + 12'd1020, 32'd0);
      check_entry(256 + 100);
      check_entry(384 + 127);

      step = "table access while a batch runs";
      pick_cases(batch, 3'd0, 120);
      start_batch(batch);
      wait_fill_empty();
      repeat (4) tick();
      read_masked(STATUS, STATUS_BUSY, STATUS_BUSY);
      write_check(SEED_BASE + 12'd68, ~seed_table[17], SLVERR);
      write_check(POWER_BASE + 12'd40, 32'h0123_4567);
      write_check(POWER_BASE + 12'd44, 32'h89AB_CDEF, SLVERR);
      write_check(RECIP_BASE + 12'd28, 32'h0, SLVERR);
      for (int entry = 0; entry < 512; entry += 16) check_entry(entry);
      check_entry(17);
      check_entry(256 + 5);
      check_entry(384 + 3);
      read_masked(STATUS, STATUS_BUSY, STATUS_BUSY);
      read_check(TABLE_HOLD, 32'h0123_4567);
      wait_idle();
      check_entry(17);
      check_entry(256 + 5);
      check_entry(384 + 3);
      check_flags_and_clear();
      check_done_and_clear();
    endtask

    // A W1C of one bit swept across the set of that bit, one core cycle at a
    // time. The set edge is the result write, the drain edge less G. A write
    // takes effect at the lite edge that raises BVALID, one lite cycle before
    // the first edge that samples it, and the clear acts only at the next core
    // edge. The bit must therefore read set exactly when the result is written
    // after the commit edge. With irq enabled the pin must also rise one edge
    // after every set and fall one edge after every clear.
    static task clear_sweep(input logic [11:0] address, input logic [31:0] bit_value);
      case_t       inexact;
      logic [31:0] value;
      logic [31:0] expected;
      int          hits [SWEEP_FIRST:SWEEP_LAST];
      int          lag;
      int          fill_edge;
      int          aw_index;
      int          w_index;
      int          accept_edge;
      int          commit_edge;
      int          write_edge;
      int          offset;
      int          rises;
      int          writes;
      bit          on_pin;
      string       name;
      string       where;
      string       reason;
      string       counts;

      name    = address == FLAGS ? "FLAGS" : "IRQ_STATUS";
      on_pin  = address == IRQ_STATUS;
      step    = $sformatf("%s clear swept across its set", name);
      inexact = typed_case(DEC_ONE, DEC_THREE, DEC_THIRD, FLAG_INEXACT);
      if (mode_shadow != 0) write_check(ROUNDING_MODE, 32'd0);
      write_check(BATCH_LENGTH, 32'd1);
      write_check(IRQ_ENABLE, {31'd0, on_pin});

      // fill to result write
      fill_queue.push_back(inexact);
      wait_idle();
      lag = last_drain_edge - WRITE_TO_DRAIN - last_fill_edge;
      write_check(FLAGS, 32'h3F);
      write_check(IRQ_STATUS, 32'd1);
      expected_flags = 5'd0;

      // Six fill phases cover both lite phases and all three context slots.
      foreach (hits[i]) hits[i] = 0;
      writes = 0;
      for (int phase = 0; phase < 6; phase++) begin
        for (int delay = lag - SWEEP_LAST - 6; delay <= lag - SWEEP_FIRST - 2; delay++) begin
          step = $sformatf("%s clear swept across its set, fill %0d after a lite edge, W1C %0d after the fill",
                           name, phase + 1, delay);
          wait_lite_edge();
          repeat (phase) tick();
          rises = irq_rises;
          fill_queue.push_back(inexact);
          wait_fill_empty();
          fill_edge = last_fill_edge;
          while (cycle < fill_edge + delay) tick();
          aw_index = aw_count;
          w_index  = w_count;
          write_check(address, bit_value);
          accept_edge = aw_edge_log[aw_index] > w_edge_log[w_index] ? aw_edge_log[aw_index] : w_edge_log[w_index];
          commit_edge = b_offer_edge - 2;
          if (commit_edge < accept_edge)
            fail($sformatf("BVALID rose at edge %0d, before the write was accepted at edge %0d",
                           commit_edge, accept_edge));
          wait_idle();
          write_edge = last_drain_edge - WRITE_TO_DRAIN;
          offset     = write_edge - commit_edge;
          expected   = offset > 0 ? bit_value : 32'd0;
          where      = $sformatf("result written at edge %0d, W1C committed at edge %0d, offset %0d",
                                 write_edge, commit_edge, offset);
          step       = $sformatf("%s clear swept across its set, %s", name, where);
          writes++;
          if (offset >= SWEEP_FIRST && offset <= SWEEP_LAST) hits[offset]++;

          read_value(address, value);
          if (offset == 1) reason = "a set in the clear cycle must win";
          else if (offset == 2) reason = "a set in the cycle after the clear cycle must be kept";
          else if (offset > 0) reason = "the set came after the clear";
          else reason = "the clear came after the set";
          if (value !== expected)
            fail($sformatf("%s read %08h, expected %08h, %s, %s", name, value, expected, where, reason));

          // irq changes are logged at the edge after the register changes
          if (on_pin) begin
            if (irq_rises != rises + 1)
              fail($sformatf("irq rose %0d times for one batch done, %s", irq_rises - rises, where));
            if (irq_rise_edge != write_edge + 2)
              fail($sformatf("irq rose at edge %0d, expected %0d, %s", irq_rise_edge - 1, write_edge + 1, where));
            if (offset > 0 && !irq) fail($sformatf("irq low with IRQ_STATUS.DONE kept, %s", where));
            if (offset <= 0 && (irq || irq_fall_edge != commit_edge + 3))
              fail($sformatf("irq fell at edge %0d, expected %0d, %s", irq_fall_edge - 1, commit_edge + 2, where));
          end

          write_check(FLAGS, 32'h3F);
          write_check(IRQ_STATUS, 32'd1);
          expected_flags = 5'd0;
        end
      end
      write_check(IRQ_ENABLE, 32'd0);

      step   = $sformatf("%s clear swept across its set", name);
      counts = "";
      foreach (hits[i]) begin
        if (hits[i] == 0) fail($sformatf("bench error: no %s clear committed at offset %0d from the result write", name, i));
        counts = {counts, $sformatf(" %0d:%0d", i, hits[i])};
      end
      $display("%s clear sweep: %0d writes, set kept from offset 1, writes by offset%s", name, writes, counts);
    endtask

    static task flag_rules();
      case_t       batch [$];
      logic [4:0]  all_flags;
      logic [31:0] value;
      int          rises;

      step      = "every flag raised and cleared bit by bit";
      all_flags = 5'd0;
      write_check(BATCH_LENGTH, 32'd1);
      for (int b = 0; b < 5; b++) begin
        int raising [$];
        raising = cases.find_first_index(item) with (item.flags[b]);
        if (raising.size() == 0) fail($sformatf("no vector raises flag %0d", b));
        batch.delete();
        batch.push_back(cases[raising[0]]);
        start_batch(batch);
      end
      wait_idle();
      all_flags = expected_flags;
      read_check(FLAGS, {27'd0, all_flags});
      write_check(FLAGS, 32'd0);
      read_check(FLAGS, {27'd0, all_flags});
      for (int b = 0; b < 5; b++) begin
        write_check(FLAGS, 32'(1 << b));
        all_flags[b] = 1'b0;
        read_check(FLAGS, {27'd0, all_flags});
      end
      expected_flags = 5'd0;

      step = "IRQ_STATUS, IRQ_ENABLE and irq";
      read_check(IRQ_STATUS, 32'd1);
      repeat (8) tick();
      if (irq) fail("irq high with IRQ_ENABLE clear");
      write_check(IRQ_STATUS, 32'd0);
      read_check(IRQ_STATUS, 32'd1);
      write_check(IRQ_ENABLE, 32'd1);
      repeat (4) tick();
      if (!irq) fail("irq low with IRQ_STATUS and IRQ_ENABLE set");
      write_check(IRQ_ENABLE, 32'd0);
      repeat (4) tick();
      if (irq) fail("irq high after IRQ_ENABLE was cleared");
      write_check(IRQ_ENABLE, 32'd1);
      repeat (4) tick();
      if (!irq) fail("irq low after IRQ_ENABLE was set again");
      write_check(IRQ_STATUS, 32'd1);
      repeat (4) tick();
      if (irq) fail("irq high after IRQ_STATUS was cleared");
      read_check(IRQ_STATUS, 32'd0);

      step  = "irq with the last result of a batch";
      rises = irq_rises;
      pick_cases(batch, 3'd0, 6);
      start_batch(batch);
      wait_idle();
      if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times for one batch", irq_rises - rises));
      if (irq_rise_edge < last_drain_edge - WRITE_TO_DRAIN + 1 || irq_rise_edge > last_drain_edge + 4)
        fail($sformatf("irq rose at edge %0d, last result drained at edge %0d", irq_rise_edge, last_drain_edge));
      if (!irq) fail("irq low after a batch with IRQ_ENABLE set");
      write_check(IRQ_STATUS, 32'd1);
      write_check(IRQ_ENABLE, 32'd0);
      read_value(FLAGS, value);
      if (value !== {27'd0, expected_flags}) fail($sformatf("FLAGS read %08h, expected %08h", value, expected_flags));
      write_check(FLAGS, 32'h3F);
      expected_flags = 5'd0;

      clear_sweep(FLAGS, {27'd0, FLAG_INEXACT});
      clear_sweep(IRQ_STATUS, 32'd1);
    endtask

    static task run_registers();
      int same;
      load_cases("classes.hex");
      load_cases("random.hex");
      watchdog_limit = cycle + 80000;
      random_prot    = 1;

      step = "plain register access";
      write_check(CONTROL, 32'd0);
      read_check(CONTROL, 32'd0);
      write_check(CONTROL, 32'd1);
      read_check(CONTROL, 32'd1);
      write_check(BATCH_LENGTH, 32'd1);
      read_check(BATCH_LENGTH, 32'd1);
      write_check(BATCH_LENGTH, 32'd512);
      read_check(BATCH_LENGTH, 32'd512);
      write_check(BATCH_LENGTH, 32'd300);
      write_check(BATCH_LENGTH, 32'd0, SLVERR);
      read_check(BATCH_LENGTH, 32'd300);
      write_check(BATCH_LENGTH, 32'd513, SLVERR);
      read_check(BATCH_LENGTH, 32'd300);
      for (int m = 7; m >= 0; m--) begin
        write_check(ROUNDING_MODE, 32'(m));
        read_check(ROUNDING_MODE, 32'(m));
      end
      write_check(12'h00F, 32'd6);
      read_check(12'h00D, 32'd6);
      write_check(IRQ_ENABLE, 32'd1);
      read_check(IRQ_ENABLE, 32'd1);
      write_check(IRQ_ENABLE, 32'd0);
      read_check(IRQ_ENABLE, 32'd0);
      write_check(TABLE_HOLD, 32'hFFFF_FFFF);
      read_check(TABLE_HOLD, 32'hFFFF_FFFF);
      write_check(TABLE_HOLD, 32'h5A5A_A5A5);
      read_check(TABLE_HOLD, 32'h5A5A_A5A5);
      write_check(STATUS, 32'd0, SLVERR);
      write_check(STATUS, 32'h7, SLVERR);
      read_check(STATUS, 32'd0);
      read_check(12'h020, 32'd0, SLVERR);
      read_check(12'h100, 32'd0, SLVERR);
      read_check(12'h3FC, 32'd0, SLVERR);
      write_check(12'h020, 32'hFFFF_FFFF, SLVERR);
      write_check(12'h3FC, 32'hFFFF_FFFF, SLVERR);
      read_check(TABLE_HOLD, 32'h5A5A_A5A5);

      step = "write address and data in either order";
      write_check(TABLE_HOLD, 32'h0102_0304, OKAY, 4'hF, ORDER_ADDRESS_FIRST);
      read_check(TABLE_HOLD, 32'h0102_0304);
      write_check(TABLE_HOLD, 32'h0506_0708, OKAY, 4'hF, ORDER_DATA_FIRST);
      read_check(TABLE_HOLD, 32'h0506_0708);
      write_check(ROUNDING_MODE, 32'd2, OKAY, 4'hF, ORDER_DATA_FIRST);
      read_check(ROUNDING_MODE, 32'd2);

      step = "read beside a write of the same register";
      same = 0;
      for (int delay = 0; delay < 3; delay++) begin
        write_check(TABLE_HOLD, 32'h0506_0708 + 32'(delay));
        same_cycle_access(TABLE_HOLD, 32'h0506_0708 + 32'(delay), 32'hF0E0_D0C0 + 32'(delay), delay, same);
        write_check(ROUNDING_MODE, 32'd2 + 32'(delay));
        same_cycle_access(ROUNDING_MODE, 32'd2 + 32'(delay), 32'd3 + 32'(delay), delay, same);
      end
      if (same == 0) fail("no read was accepted in the same lite cycle as a write to the same register");
      write_check(ROUNDING_MODE, 32'd0);
      random_prot = 0;

      table_rules();
      status_and_length();
      status_through_divide();
      flag_rules();
      check_tables();
    endtask

  endclass

  // ----------------------------------------------------------------------
  // Main sequence
  // ----------------------------------------------------------------------

  initial begin : main
    failed              = 0;
    checks_on           = 0;
    core_reset_active   = 0;
    lite_reset_active   = 0;
    core_reset_edge     = 0;
    core_release_edge   = 0;
    lite_reset_edge     = 0;
    phase_started       = 0;
    phase_last          = 1'b0;
    phase_offset        = -1;
    fill_flush          = 0;
    fill_stall_percent  = 0;
    drain_policy        = READY_HIGH;
    drain_stall_percent = 0;
    bready_policy       = READY_HIGH;
    rready_policy       = READY_HIGH;
    random_prot         = 0;
    write_busy          = 0;
    read_busy           = 0;
    fill_count          = 0;
    drain_count         = 0;
    first_drain_edge    = 0;
    last_drain_edge     = 0;
    last_fill_edge      = 0;
    last_progress_edge  = 0;
    expected_flags      = 5'd0;
    latency_run         = 0;
    latency_max         = 0;
    drain_stalled       = 0;
    drain_held          = '0;
    fill_gap            = 0;
    drain_gap           = 0;
    aw_count            = 0;
    w_count             = 0;
    ar_count            = 0;
    b_count             = 0;
    r_count             = 0;
    b_offer_edge        = 0;
    aw_open             = 0;
    w_open              = 0;
    ar_open             = 0;
    length_shadow       = 512;
    mode_shadow         = 3'd0;
    irq_enable_shadow   = 0;
    irq_quiet_edge      = 0;
    irq_last            = 1'b0;
    irq_rises           = 0;
    irq_rise_edge       = 0;
    irq_fall_edge       = 0;
    pick_cursor         = 0;
    p_valid             = 0;
    s_edge              = 0;
    s_lite              = 1'b0;
    s_aresetn           = 1'b0;
    s_fill_hs           = 1'b0;
    s_drain_hs          = 1'b0;
    s_aw_hs             = 1'b0;
    s_w_hs              = 1'b0;
    s_b_hs              = 1'b0;
    s_ar_hs             = 1'b0;
    s_r_hs              = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    source_names.push_back("typed-in");
    if (!(test_name inside {"workload", "latency", "classes", "directed", "random", "resets", "reset_edges", "phase",
                            "registers"}))
      fail({"unknown test ", test_name});

    bench::power_up(0);
    bench::check_reset_values();
    bench::load_tables();
    bench::write_tables(test_name == "registers");
    bench::write_check(CONTROL, 32'd1);

    case (test_name)
      "workload":    bench::run_workload();
      "latency":     bench::run_latency();
      "classes":     bench::run_file("classes.hex", BATCH_BY_MODE);
      "directed":    bench::run_file("directed.hex", BATCH_SINGLE);
      "random":      bench::run_random();
      "resets":      bench::run_resets();
      "reset_edges": bench::run_reset_edges();
      "phase":       bench::run_phase();
      default:       bench::run_registers();
    endcase
    bench::finish_run();
  end

endmodule
