// Self-checking top-level testbench of the point-cloud accelerator.
`timescale 1ns/1ps
module pca_tb;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] POINT_CMD = 12'h010;
  localparam logic [11:0] POINT_COUNT = 12'h014;
  localparam logic [11:0] CENTROID_COUNT = 12'h018;
  localparam logic [11:0] POINT_BASE = 12'h01C;
  localparam logic [11:0] CENT_BASE = 12'h020;
  localparam logic [11:0] GROUP_RADIUS = 12'h024;
  localparam logic [11:0] GROUP_CENTROIDS = 12'h028;
  localparam logic [11:0] GROUP_SEARCH = 12'h02C;
  localparam logic [11:0] GROUP_K = 12'h030;
  localparam logic [11:0] LIST_BASE = 12'h034;
  localparam logic [11:0] ENCODE_CMD = 12'h040;
  localparam logic [11:0] ENCODE_CENTROIDS = 12'h044;
  localparam logic [11:0] ENCODE_K = 12'h048;
  localparam logic [11:0] ENCODE_SHAPE = 12'h04C;
  localparam logic [11:0] ENCODE_LIST_BASE = 12'h050;
  localparam logic [11:0] FEATURE_BASE = 12'h054;
  localparam logic [11:0] WEIGHT_BASE = 12'h058;
  localparam logic [11:0] OUTPUT_BASE = 12'h05C;
  localparam logic [11:0] AXI_ATTR = 12'h060;
  localparam logic [11:0] PERF_SAMPLE_CYCLES = 12'h070;
  localparam logic [11:0] PERF_ENCODE_CYCLES = 12'h074;
  localparam logic [11:0] PERF_FETCH_REQUESTS = 12'h078;
  localparam logic [11:0] PERF_FETCH_MERGES = 12'h07C;
  localparam logic [11:0] POWER_CTRL = 12'h080;
  localparam logic [11:0] POWER_STATUS = 12'h084;

  localparam logic [31:0] ID_VALUE = 32'h5043_4131;
  localparam logic [31:0] ATTR_RESET = 32'h0000_0002;
  localparam logic [31:0] ATTR_MASK = 32'h0000_0F7F;

  // Interrupt bits
  localparam int POWER_DONE = 3;
  localparam logic [4:0] POINT_DONE_BIT = 5'b00001;
  localparam logic [4:0] ENCODE_DONE_BIT = 5'b00010;
  localparam logic [4:0] ENCODE_ABORTED_BIT = 5'b00100;
  localparam logic [4:0] BOTH_DONE = 5'b00011;

  // Power states
  localparam int OFF = 0;
  localparam int UP = 1;
  localparam int RESET = 2;
  localparam int ON = 3;
  localparam int DRAIN = 4;
  localparam int DOWN = 5;

  // Case configuration words
  localparam int CONFIG_WORDS = 48;
  localparam int POINTS = 0;
  localparam int CENTROIDS = 1;
  localparam int POINT_ADDRESS = 2;
  localparam int CENT_ADDRESS = 3;
  localparam int LAYERS = 4;
  localparam int LAYER_CENTROIDS = 0;
  localparam int SEARCH = 1;
  localparam int K = 2;
  localparam int RADIUS = 3;
  localparam int LIST_ADDRESS = 4;
  localparam int C_IN = 5;
  localparam int C_OUT = 6;
  localparam int SHIFT = 7;
  localparam int FEATURE_ADDRESS = 8;
  localparam int WEIGHT_ADDRESS = 9;
  localparam int OUTPUT_ADDRESS = 10;
  localparam int REAL_ITEMS = 11;
  localparam int FLAGS = 12;
  localparam int OUTPUT_STRIDE = 13;
  localparam int LIST_BEATS = 14;
  localparam int OUTPUT_BEATS = 15;
  localparam int FEATURE_SPAN = 16;
  localparam int GROUPED = 1;
  localparam int ENCODED = 2;
  localparam int POOLED = 4;

  localparam int MEMORY_WORDS = 131072;
  localparam int EXPECT_WORDS = 16385;     // count and 128 x 32 x 4 output beats

  // CLOCKS AND RESETS
  real period_ns = 0.888;
  real clk_stretch_ns = 0.0;          // added once to the next half period of clk
  realtime pclk_period_ns = 4.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;
  string test;

  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      real half_ns;
      half_ns = period_ns / 2.0 + clk_stretch_ns;
      clk_stretch_ns = 0.0;
      #(half_ns);
      clk = ~clk;
    end
  end

  // APB runs on its own unrelated phase
  // The high phase is rounded down to whole picoseconds, so a period such as 4.071 ns is kept exactly.
  initial begin
    #(1.37);
    forever begin
      realtime high_ns;
      high_ns = $floor(pclk_period_ns * 500.0 + 0.001) / 1000.0;
      #(pclk_period_ns - high_ns);
      pclk = 1'b1;
      #(high_ns);
      pclk = 1'b0;
    end
  end
  /* verilator lint_on ZERODLY */

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic [3:0] m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awlock;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arlock;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic [3:0] m_axi_arqos;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic stream_in_valid;
  logic [255:0] stream_in_data;
  logic stream_out_valid;
  logic [255:0] stream_out_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic vdds_req;
  logic vdds_good;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [77:0] scan_in = '0;
  logic [77:0] scan_out;

  pca_top dut (.*);

  // MODELS
  axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  apb_manager u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // Checks of the DUT's outputs start once the bench has held the resets for
  // six edges, because a gate-level run starts from random flop states.
  bit monitors_on = 1'b0;

  vdds_regulator u_regulator (
    .clk       (clk),
    .enable    (monitors_on),
    .vdds_req  (vdds_req),
    .vdds_good (vdds_good)
  );

  stream_source u_source (
    .clk   (clk),
    .valid (stream_in_valid),
    .data  (stream_in_data)
  );

  logic core_rst;
  logic apb_rst;

  reset_model u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  reset_model u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (apb_rst)
  );

  logic core_rst_pclk;

  reset_model u_core_reset_pclk (
    .clk   (pclk),
    .rst_n (rst_n),
    .rst   (core_rst_pclk)
  );

  stream_checker u_stream (
    .clk       (clk),
    .rst       (core_rst),
    .enable    (monitors_on),
    .in_valid  (stream_in_valid),
    .in_data   (stream_in_data),
    .out_valid (stream_out_valid),
    .out_data  (stream_out_data)
  );

  // REPORTING
  int errors = 0;
  int aresetn_falls_in_traffic = 0;    // rst_n falls with an AXI valid high

  function automatic void complain(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_apb.errors + u_regulator.errors + u_stream.errors;
  endfunction

  task automatic finish_run();
    check_stray_writes();
    $display("stream beats checked: %0d", u_stream.beats);
    $display("rst_n falls with an AXI valid high: %0d", aresetn_falls_in_traffic);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", total_errors(), test);
    end
    $finish;
  endtask

  // Runs stop early once the log has enough to go on
  always @(posedge clk) begin
    if (total_errors() > 40) begin
      $display("BENCH FAIL stopped after %0d errors in test %s", total_errors(), test);
      $finish;
    end
  end

  // CASES
  logic [31:0] config_words [0:3][0:CONFIG_WORDS-1];
  logic [31:0] config_file [0:CONFIG_WORDS-1];
  string case_names [0:3];
  logic [159:0] expect_words [0:EXPECT_WORDS-1];
  bit checked [0:MEMORY_WORDS-1];
  bit allowed [0:MEMORY_WORDS-1];

  function automatic logic [31:0] frame(input int slot, input int index);
    return config_words[slot][index];
  endfunction

  function automatic logic [31:0] layer(input int slot, input int number, input int index);
    return config_words[slot][8 + 20 * number + index];
  endfunction

  bit memory_filled = 1'b0;

  task automatic fill_memory();
    u_memory.fill(32'hC0FF_EE01);
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      checked[word] = 1'b0;
      allowed[word] = 1'b0;
    end
    memory_filled = 1'b1;
  endtask

  task automatic do_load_case(input int slot, input string name);
    if (!memory_filled) begin
      fill_memory();
    end
    $readmemh({"tests/cases/", name, "_config.hex"}, config_file);
    for (int index = 0; index < CONFIG_WORDS; index++) begin
      config_words[slot][index] = config_file[index];
    end
    case_names[slot] = name;
    u_memory.load({"tests/cases/", name, "_memory.hex"});
  endtask

  // Every beat of an expected image must be in memory, written exactly once
  task automatic do_check_image(input int slot, input string tag, input int copy);
    int count;
    int mismatches;
    logic [31:0] offset;
    offset = 0;
    if (copy != 0) begin
      offset = copy * layer(slot, tag == "outputs1" ? 1 : 0, OUTPUT_STRIDE);
    end
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      expect_words[index] = '0;
    end
    $readmemh({"tests/cases/", case_names[slot], "_", tag, ".hex"}, expect_words);
    count = int'(expect_words[0][31:0]);
    mismatches = 0;
    for (int index = 1; index <= count; index++) begin
      logic [31:0] address;
      logic [127:0] data;
      int word;
      address = expect_words[index][159:128] + offset;
      data = expect_words[index][127:0];
      word = int'(address >> 4);
      checked[word] = 1'b1;
      if (u_memory.mem[word] !== data || u_memory.write_count[word] != 1) begin
        mismatches++;
        if (mismatches <= 4) begin
          complain($sformatf("%s %s at %08h written %0d times: got %h, expected %h", case_names[slot], tag, address,
                             u_memory.write_count[word], u_memory.mem[word], data));
        end
      end
    end
    $display("%0.3f ns: %s %s copy %0d: %0d beats, %0d wrong", $realtime, case_names[slot], tag, copy, count, mismatches);
  endtask

  task automatic allow_region(input logic [31:0] base, input longint bytes);
    for (longint word = base >> 4; word < (longint'(base) + bytes + 15) >> 4; word++) begin
      allowed[word] = 1'b1;
    end
  endtask

  task automatic check_stray_writes();
    int stray;
    stray = 0;
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      if (u_memory.write_count[word] != 0 && !checked[word] && !allowed[word]) begin
        stray++;
        if (stray <= 4) begin
          complain($sformatf("write to %08h, outside every expected image", word * 16));
        end
      end
    end
  endtask

  // Software max pooling of a layer's outputs into the next layer's features
  task automatic do_max_pool(input int slot, input int number);
    int centroids;
    int k;
    int c_out;
    logic [31:0] source;
    logic [31:0] target;
    centroids = int'(layer(slot, number - 1, LAYER_CENTROIDS));
    k = int'(layer(slot, number - 1, K));
    c_out = int'(layer(slot, number - 1, C_OUT));
    source = layer(slot, number - 1, OUTPUT_ADDRESS);
    target = layer(slot, number, FEATURE_ADDRESS);
    for (int c = 0; c < centroids; c++) begin
      for (int b = 0; b < c_out; b++) begin
        logic signed [7:0] best;
        best = -128;
        for (int s = 0; s < k; s++) begin
          logic signed [7:0] value;
          value = u_memory.peek(source + (c * k + s) * c_out + b);
          if (value > best) begin
            best = value;
          end
        end
        u_memory.poke(target + 32 * c + b, best);
      end
    end
  endtask

  // REGIONS
  // Every burst must fall in a region of its job, with the ID of the port that owns it.
  class Region;
    logic [31:0] base;
    longint bytes;
    int id;
    bit write;
    int stride;                        // record pitch, 0 for a plain region
    int beats;                         // beats of a record burst
    string name;
  endclass

  Region regions [$];

  task automatic add_region(input string name, input bit write, input int id, input logic [31:0] base,
                            input longint bytes, input int stride, input int beats);
    Region region;
    region = new;
    region.name = name;
    region.write = write;
    region.id = id;
    region.base = base;
    region.bytes = bytes;
    region.stride = stride;
    region.beats = beats;
    regions.push_back(region);
  endtask

  logic [11:0] expected_attr = 12'h002;

  function automatic void check_request(input bit write, input logic [3:0] id, input logic [31:0] address,
                                        input logic [7:0] length, input logic [3:0] cache, input logic [2:0] prot,
                                        input logic [3:0] qos);
    longint last;
    bit found;
    string channel;
    channel = write ? "AW" : "AR";
    last = longint'(address) + 16 * (longint'(length) + 1);
    if ({qos, 1'b0, prot, cache} != expected_attr) begin
      complain($sformatf("%s cache %h prot %h qos %h, AXI_ATTR holds %03h", channel, cache, prot, qos, expected_attr));
    end
    found = 1'b0;
    foreach (regions[index]) begin
      Region region;
      region = regions[index];
      if (!found && region.write == write && address >= region.base && last <= longint'(region.base) + region.bytes) begin
        found = 1'b1;
        if (int'(id) != region.id) begin
          complain($sformatf("%s to %s at %08h has ID %0d, expected %0d", channel, region.name, address, id, region.id));
        end
        if (region.stride != 0 && (address - region.base) % region.stride + 16 * (length + 1) > 16 * region.beats) begin
          complain($sformatf("%s to %s at %08h of %0d beats leaves the first %0d beats of its %0d-byte record",
                             channel, region.name, address, length + 1, region.beats, region.stride));
        end
      end
    end
    if (!found) begin
      complain($sformatf("%s ID %0d at %08h of %0d beats lies outside every region of the jobs", channel, id, address,
                         length + 1));
    end
  endfunction

  // PORT MONITORS
  bit core_rst_applied = 1'b0;
  bit apb_rst_applied = 1'b0;
  longint encode_first_read = -1;
  longint encode_last_write = -1;
  int feature_reads = 0;
  bit encode_watch = 1'b0;
  longint point_first_read = -1;
  bit irq_seen_high = 1'b0;
  int irq_rises = 0;
  int pending_at_rise [2] = '{0, 0};

  always @(posedge clk) begin
    if (monitors_on && m_axi_arvalid && m_axi_arready) begin
      check_request(1'b0, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arcache, m_axi_arprot, m_axi_arqos);
      if (encode_watch && (m_axi_arid == 4'd1 || m_axi_arid == 4'd2) && encode_first_read < 0) begin
        encode_first_read = cycle;
      end
      // A vector read may come in several bursts, so vectors are counted by their first beat
      if (encode_watch && m_axi_arid == 4'd3 && m_axi_araddr[4:0] == 5'd0) begin
        feature_reads++;
      end
      if (m_axi_arid == 4'd0 && point_first_read < 0) begin
        point_first_read = cycle;
      end
    end
    if (monitors_on && m_axi_awvalid && m_axi_awready) begin
      check_request(1'b1, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awcache, m_axi_awprot, m_axi_awqos);
    end
    if (m_axi_bvalid && m_axi_bready && m_axi_bid == 4'd1) begin
      encode_last_write = cycle;
    end
    if (monitors_on && m_axi_bvalid && m_axi_bready && m_axi_bid > 4'd1) begin
      complain($sformatf("B for ID %0d, which was never issued for writes", m_axi_bid));
    end

    // Nothing moves while the core is in reset
    if (monitors_on && core_rst_applied) begin
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready || m_axi_bready) begin
        complain($sformatf("AXI active in core reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                           m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
      end
      if (irq || vdds_req) begin
        complain($sformatf("irq %b vdds_req %b in core reset", irq, vdds_req));
      end
    end
    core_rst_applied <= core_rst;

    // Interrupt edges and the writes still open at each
    irq_seen_high <= irq;
    if (irq && !irq_seen_high) begin
      irq_rises++;
      pending_at_rise[0] = u_memory.pending_writes[0];
      pending_at_rise[1] = u_memory.pending_writes[1];
    end
  end

  // AXI4 wants the manager valids low at every edge while ARESETn is low, which is sooner than
  // the core's own reset reaches them. One line is printed for each pulse.
  bit aresetn_missed = 1'b0;
  int aresetn_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      aresetn_edges = 0;
      aresetn_missed = 1'b0;
    end else begin
      aresetn_edges++;
      if (monitors_on && !aresetn_missed && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
        aresetn_missed = 1'b1;
        complain($sformatf("AXI valid high at edge %0d with rst_n low: arvalid %b awvalid %b wvalid %b",
                           aresetn_edges, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid));
      end
    end
  end

  always @(negedge rst_n) begin
    if (monitors_on && (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)) begin
      aresetn_falls_in_traffic++;
    end
  end

  always @(posedge pclk) begin
    if (monitors_on && apb_rst_applied && apb_psel && apb_penable && apb_pready) begin
      complain("APB access completed while the APB side was in reset");
    end
    apb_rst_applied <= apb_rst;
  end

  // REGISTER ACCESS
  // Accesses run in one process and call sites only post a request, which keeps the compiled bench small.
  typedef enum int {
    ACCESS_RAW,
    ACCESS_WRITE,
    ACCESS_REFUSED,
    ACCESS_READ,
    ACCESS_EXPECT,
    ACCESS_WRITE_RETRY,
    ACCESS_READ_RETRY
  } access_t;

  access_t access_kind;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  logic [31:0] access_result;
  logic access_error;
  string access_why;
  int access_requests = 0;
  int access_answers = 0;
  bit access_busy = 1'b0;

  task automatic register_access(input access_t kind, input logic [11:0] address, input logic [31:0] data,
                                 input logic [31:0] mask, input string why, output logic [31:0] result,
                                 output logic error);
    wait (!access_busy);
    access_busy = 1'b1;
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_mask = mask;
    access_why = why;
    access_requests++;
    wait (access_answers == access_requests);
    result = access_result;
    error = access_error;
    access_busy = 1'b0;
  endtask

  task automatic bus_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    logic completed;
    u_apb.access(write, address, data, read_data, error, completed);
    if (!completed) begin
      error = 1'b1;
    end else if (write && !error && address == AXI_ATTR) begin
      expected_attr = data[11:0] & ATTR_MASK[11:0];
    end
  endtask

  task automatic serve_access();
    logic [31:0] value;
    logic error;
    case (access_kind)
      ACCESS_WRITE, ACCESS_REFUSED, ACCESS_RAW: begin
        bus_access(access_kind != ACCESS_RAW || access_mask[0], access_address, access_data, value, error);
        if (access_kind == ACCESS_WRITE && error) begin
          complain($sformatf("write of %08h to %03h: PSLVERR", access_data, access_address));
        end
        if (access_kind == ACCESS_REFUSED && !error) begin
          complain($sformatf("write of %08h to %03h (%s) completed without PSLVERR", access_data, access_address,
                             access_why));
        end
      end
      ACCESS_READ, ACCESS_EXPECT: begin
        bus_access(1'b0, access_address, 32'h0, value, error);
        if (error) begin
          complain($sformatf("read of %03h: PSLVERR", access_address));
        end else if (access_kind == ACCESS_EXPECT && (value & access_mask) != (access_data & access_mask)) begin
          complain($sformatf("register %03h reads %08h, expected %08h under mask %08h", access_address, value,
                             access_data, access_mask));
        end
      end
      default: begin
        // Retries while the core is still in reset and answers PSLVERR
        error = 1'b1;
        for (int attempt = 0; attempt < 50 && error; attempt++) begin
          bus_access(access_kind == ACCESS_WRITE_RETRY, access_address, access_data, value, error);
        end
        if (error) begin
          complain($sformatf("access to %03h refused 50 times", access_address));
        end
      end
    endcase
    access_result = value;
    access_error = error;
  endtask

  initial begin
    forever begin
      wait (access_requests != access_answers);
      serve_access();
      access_answers = access_requests;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    register_access(ACCESS_RAW, address, data, {31'b0, write}, "", read_data, error);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    register_access(ACCESS_WRITE, address, data, 32'h0, "", unused, error);
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    logic [31:0] unused;
    logic error;
    register_access(ACCESS_REFUSED, address, data, 32'h0, why, unused, error);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic error;
    register_access(ACCESS_READ, address, 32'h0, 32'h0, "", data, error);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] unused;
    logic error;
    register_access(ACCESS_EXPECT, address, expected, mask, "", unused, error);
  endtask

  task automatic write_retry(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    register_access(ACCESS_WRITE_RETRY, address, data, 32'h0, "", unused, error);
  endtask

  task automatic read_retry(input logic [11:0] address, output logic [31:0] data);
    logic error;
    register_access(ACCESS_READ_RETRY, address, 32'h0, 32'h0, "", data, error);
  endtask

  // INTERRUPTS
  logic [4:0] irq_seen = '0;

  task automatic do_collect_interrupts(output logic [31:0] status);
    read_reg(IRQ_STATUS, status);
    if (status[4:0] != 0) begin
      write_reg(IRQ_STATUS, {27'b0, status[4:0]});
    end
    irq_seen |= status[4:0];
  endtask

  // A done bit that rises alone proves that its job's writes had their B
  task automatic do_wait_interrupts(input logic [4:0] mask, input longint limit, input string what);
    longint start;
    logic [31:0] status;
    int rises;
    start = cycle;
    rises = irq_rises;
    while ((irq_seen & mask) != mask) begin
      while (!irq && cycle - start < limit) begin
        @(posedge clk);
      end
      if (cycle - start >= limit) begin
        complain($sformatf("%s: no interrupt after %0d cycles (seen %05b)", what, limit, irq_seen));
        return;
      end
      do_collect_interrupts(status);
      if (irq_rises == rises + 1 && status[4:0] == POINT_DONE_BIT && pending_at_rise[0] != 0) begin
        complain($sformatf("point_done with %0d point-engine write bursts still waiting for B", pending_at_rise[0]));
      end
      if (irq_rises == rises + 1 && status[4:0] == ENCODE_DONE_BIT && pending_at_rise[1] != 0) begin
        complain($sformatf("encode_done with %0d output write bursts still waiting for B", pending_at_rise[1]));
      end
      rises = irq_rises;
    end
    irq_seen &= ~mask;
  endtask

  // JOBS
  longint encode_start;
  longint sample_job_start;

  task automatic do_start_load_sample(input int slot);
    logic [31:0] points;
    logic [31:0] centroids;
    points = frame(slot, POINTS);
    centroids = frame(slot, CENTROIDS);
    add_region({case_names[slot], " points"}, 1'b0, 0, frame(slot, POINT_ADDRESS), 16 * ((points + 1) / 2), 0, 0);
    add_region({case_names[slot], " centroids"}, 1'b1, 0, frame(slot, CENT_ADDRESS), 16 * ((centroids + 7) / 8), 0, 0);
    write_reg(POINT_COUNT, points);
    write_reg(CENTROID_COUNT, centroids);
    write_reg(POINT_BASE, frame(slot, POINT_ADDRESS));
    write_reg(CENT_BASE, frame(slot, CENT_ADDRESS));
    point_first_read = -1;
    sample_job_start = cycle;
    write_reg(POINT_CMD, 32'd1);
  endtask

  task automatic do_start_group(input int slot, input int number);
    int beats;
    beats = int'(layer(slot, number, LIST_BEATS));
    add_region({case_names[slot], " lists"}, 1'b1, 0, layer(slot, number, LIST_ADDRESS),
               64 * longint'(layer(slot, number, LAYER_CENTROIDS)), 64, beats);
    write_reg(GROUP_RADIUS, layer(slot, number, RADIUS));
    write_reg(GROUP_CENTROIDS, layer(slot, number, LAYER_CENTROIDS));
    write_reg(GROUP_SEARCH, layer(slot, number, SEARCH));
    write_reg(GROUP_K, layer(slot, number, K));
    write_reg(LIST_BASE, layer(slot, number, LIST_ADDRESS));
    write_reg(POINT_CMD, 32'd2);
  endtask

  function automatic logic [31:0] shape(input int slot, input int number);
    return {11'b0, layer(slot, number, SHIFT)[4:0], 1'b0, layer(slot, number, C_OUT)[6:0], 2'b0,
            layer(slot, number, C_IN)[5:0]};
  endfunction

  task automatic do_program_encode(input int slot, input int number, input int copy);
    logic [31:0] output_base;
    int c_in;
    int c_out;
    c_in = int'(layer(slot, number, C_IN));
    c_out = int'(layer(slot, number, C_OUT));
    output_base = layer(slot, number, OUTPUT_ADDRESS) + copy * layer(slot, number, OUTPUT_STRIDE);
    add_region({case_names[slot], " lists"}, 1'b0, 1, layer(slot, number, LIST_ADDRESS),
               64 * longint'(layer(slot, number, LAYER_CENTROIDS)), 64, int'(layer(slot, number, LIST_BEATS)));
    add_region({case_names[slot], " weights"}, 1'b0, 2, layer(slot, number, WEIGHT_ADDRESS), c_in * c_out, 0, 0);
    add_region({case_names[slot], " features"}, 1'b0, 3, layer(slot, number, FEATURE_ADDRESS),
               32 * longint'(layer(slot, number, FEATURE_SPAN)), 32, (c_in + 15) / 16);
    add_region({case_names[slot], " outputs"}, 1'b1, 1, output_base, 16 * longint'(layer(slot, number, OUTPUT_BEATS)), 0, 0);
    write_reg(ENCODE_CENTROIDS, layer(slot, number, LAYER_CENTROIDS));
    write_reg(ENCODE_K, layer(slot, number, K));
    write_reg(ENCODE_SHAPE, shape(slot, number));
    write_reg(ENCODE_LIST_BASE, layer(slot, number, LIST_ADDRESS));
    write_reg(FEATURE_BASE, layer(slot, number, FEATURE_ADDRESS));
    write_reg(WEIGHT_BASE, layer(slot, number, WEIGHT_ADDRESS));
    write_reg(OUTPUT_BASE, output_base);
  endtask

  task automatic do_start_encode(input int slot, input int number, input int copy);
    do_program_encode(slot, number, copy);
    encode_first_read = -1;
    encode_last_write = -1;
    feature_reads = 0;
    encode_watch = 1'b1;
    encode_start = cycle;
    write_reg(ENCODE_CMD, 32'd1);
  endtask

  longint last_port_cycles;
  logic [31:0] last_perf_cycles;
  logic [31:0] last_merges;

  // Counters of the last encode against the ports
  task automatic do_check_encode_counters(input int slot, input int number, output longint port_cycles,
                                       output logic [31:0] perf_cycles);
    logic [31:0] requests;
    logic [31:0] merges;
    encode_watch = 1'b0;
    read_reg(PERF_ENCODE_CYCLES, perf_cycles);
    read_reg(PERF_FETCH_REQUESTS, requests);
    read_reg(PERF_FETCH_MERGES, merges);
    port_cycles = encode_last_write - encode_first_read + 1;
    if (requests != layer(slot, number, REAL_ITEMS)) begin
      complain($sformatf("PERF_FETCH_REQUESTS %0d, the lists hold %0d real neighbors", requests,
                         layer(slot, number, REAL_ITEMS)));
    end
    if (merges > requests || feature_reads != int'(requests - merges)) begin
      complain($sformatf("%0d feature reads on AXI for %0d requests and %0d merges", feature_reads, requests, merges));
    end
    if (encode_first_read < 0 || encode_last_write < 0 || longint'(perf_cycles) + 4 < port_cycles
        || longint'(perf_cycles) > port_cycles + 400) begin
      complain($sformatf("PERF_ENCODE_CYCLES %0d against %0d cycles from first read to last B", perf_cycles,
                         port_cycles));
    end
    last_merges = merges;
    last_port_cycles = port_cycles;
    last_perf_cycles = perf_cycles;
    $display("%0.3f ns: %s layer %0d encode: %0d cycles at the ports, PERF_ENCODE_CYCLES %0d, requests %0d, merges %0d",
             $realtime, case_names[slot], number, port_cycles, perf_cycles, requests, merges);
  endtask

  task automatic do_run_encode(input int slot, input int number, input int copy, input longint limit);
    longint port_cycles;
    logic [31:0] perf_cycles;
    if ((layer(slot, number, FLAGS) & POOLED) != 0) begin
      do_max_pool(slot, number);
    end
    do_start_encode(slot, number, copy);
    do_wait_interrupts(ENCODE_DONE_BIT, limit, "encode");
    do_check_image(slot, number == 0 ? "outputs0" : "outputs1", copy);
    do_check_encode_counters(slot, number, port_cycles, perf_cycles);
  endtask

  // A sampling iteration over N points takes at most N/2 + 14 cycles
  task automatic check_sample_cycles(input int slot);
    logic [31:0] cycles;
    longint iterations;
    longint bound;
    iterations = longint'(frame(slot, CENTROIDS)) - 1;
    bound = iterations * ((frame(slot, POINTS) + 1) / 2 + 14);
    read_reg(PERF_SAMPLE_CYCLES, cycles);
    if (longint'(cycles) > bound || longint'(cycles) < iterations * (frame(slot, POINTS) / 2)) begin
      complain($sformatf("PERF_SAMPLE_CYCLES %0d for %0d iterations over %0d points, bound %0d", cycles, iterations,
                         frame(slot, POINTS), bound));
    end
  endtask

  // Job limits grow with the work, at twice the rate the design must reach
  task automatic do_run_sampling(input int slot, input longint limit);
    longint work;
    work = 2 * longint'(frame(slot, CENTROIDS)) * (frame(slot, POINTS) / 2 + 14) + frame(slot, POINTS);
    do_start_load_sample(slot);
    do_wait_interrupts(POINT_DONE_BIT, limit + work, "load and sample");
    do_check_image(slot, "centroids", 0);
    check_sample_cycles(slot);
  endtask

  task automatic do_run_group(input int slot, input int number, input longint limit);
    longint work;
    work = 2 * longint'(layer(slot, number, LAYER_CENTROIDS)) * (frame(slot, POINTS) / 2 + 14);
    do_start_group(slot, number);
    do_wait_interrupts(POINT_DONE_BIT, limit + work, "group");
    do_check_image(slot, number == 0 ? "lists0" : "lists1", 0);
  endtask

  // A frame from points to the outputs of its layers
  task automatic do_run_frame(input int slot, input int encode_layers);
    int layers;
    layers = int'(frame(slot, LAYERS));
    if (frame(slot, CENTROIDS) != 0) begin
      do_run_sampling(slot, 150000);
    end
    for (int number = 0; number < layers; number++) begin
      if ((layer(slot, number, FLAGS) & GROUPED) != 0) begin
        do_run_group(slot, number, 150000);
      end
    end
    for (int number = 0; number < layers && number < encode_layers; number++) begin
      if ((layer(slot, number, FLAGS) & ENCODED) != 0) begin
        do_run_encode(slot, number, 0, 150000);
      end
    end
  endtask

  // POWER
  logic [31:0] power_status;

  function automatic void check_power_status(input logic [31:0] value);
    int state;
    state = int'(value[2:0]);
    if (state > DOWN) begin
      complain($sformatf("POWER_STATUS %08h: no such state", value));
    end
    if ((state == RESET || state == ON || state == DRAIN) && value[4:3] != 2'b11) begin
      complain($sformatf("POWER_STATUS %08h: state %0d needs vdds_req and vdds_good high", value, state));
    end
    if (state == OFF && value[4:3] != 2'b00) begin
      complain($sformatf("POWER_STATUS %08h: OFF needs vdds_req and vdds_good low", value));
    end
  endfunction

  task automatic do_wait_power_state(input int state, input longint limit);
    longint start;
    start = cycle;
    forever begin
      read_reg(POWER_STATUS, power_status);
      check_power_status(power_status);
      if (int'(power_status[2:0]) == state) begin
        return;
      end
      if (cycle - start > limit) begin
        complain($sformatf("power state %0d not reached after %0d cycles, POWER_STATUS %08h", state, limit, power_status));
        return;
      end
    end
  endtask

  task automatic do_power_up();
    logic [31:0] status;
    read_reg(POWER_STATUS, status);
    if (int'(status[2:0]) == OFF) begin
      write_reg(IRQ_STATUS, 32'h1 << POWER_DONE);
      irq_seen[POWER_DONE] = 1'b0;
    end
    write_reg(POWER_CTRL, 32'd1);
    if (int'(status[2:0]) == ON) begin
      return;
    end
    do_wait_power_state(ON, 20000);
    do_collect_interrupts(status);
    if (!irq_seen[POWER_DONE]) begin
      complain("power_done not set after the clusters reached ON");
    end
    irq_seen[POWER_DONE] = 1'b0;
    expect_reg(STATUS, {25'b0, 3'(ON), 4'b0}, 32'h0000_0070);
  endtask

  task automatic do_power_down();
    write_reg(POWER_CTRL, 32'd0);
    do_wait_power_state(OFF, 20000);
  endtask

  // RESETS
  // Pins change well away from clock edges so the reference reset sees them as the design does
  task automatic core_reset_pulse(input realtime width);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    expected_attr = ATTR_RESET[11:0];
  endtask

  task automatic wait_core_out_of_reset();
    while (core_rst) begin
      @(posedge clk);
    end
  endtask

  task automatic do_start_run();
    if (!memory_filled) begin
      fill_memory();
    end
    u_memory.clear_records();
    irq_seen = '0;
    monitors_on = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    encode_watch = 1'b0;
    repeat (6) @(posedge clk);
    monitors_on = 1'b1;
    repeat (10) @(posedge clk);
    #(0.7);
    presetn = 1'b1;
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    expected_attr = ATTR_RESET[11:0];
    wait_core_out_of_reset();
  endtask

  task automatic set_memory(input int ready, input int valid, input int read_min, input int read_max,
                            input int write_min, input int write_max);
    u_memory.ar_ready_percent = ready;
    u_memory.aw_ready_percent = ready;
    u_memory.w_ready_percent = ready;
    u_memory.r_valid_percent = valid;
    u_memory.b_valid_percent = valid;
    u_memory.read_latency_min = read_min;
    u_memory.read_latency_max = read_max;
    u_memory.write_latency_min = write_min;
    u_memory.write_latency_max = write_max;
  endtask

  // JOB SERVICE
  // Jobs also run in one process of their own, for the same reason as register accesses.
  typedef enum int {
    JOB_LOAD_CASE,
    JOB_CHECK_IMAGE,
    JOB_COLLECT_INTERRUPTS,
    JOB_WAIT_INTERRUPTS,
    JOB_START_LOAD_SAMPLE,
    JOB_START_GROUP,
    JOB_PROGRAM_ENCODE,
    JOB_START_ENCODE,
    JOB_CHECK_ENCODE_COUNTERS,
    JOB_RUN_ENCODE,
    JOB_RUN_SAMPLING,
    JOB_RUN_GROUP,
    JOB_RUN_FRAME,
    JOB_WAIT_POWER_STATE,
    JOB_POWER_UP,
    JOB_POWER_DOWN,
    JOB_START_RUN
  } job_t;

  job_t job_kind;
  int job_slot;
  int job_number;
  int job_copy;
  longint job_limit;
  string job_text;
  logic [31:0] job_result;
  int job_requests = 0;
  int job_answers = 0;

  task automatic job(input job_t kind, input int slot, input int number, input int copy, input longint limit,
                     input string text);
    job_kind = kind;
    job_slot = slot;
    job_number = number;
    job_copy = copy;
    job_limit = limit;
    job_text = text;
    job_requests++;
    wait (job_answers == job_requests);
  endtask

  initial begin
    forever begin
      wait (job_requests != job_answers);
      case (job_kind)
        JOB_LOAD_CASE: do_load_case(job_slot, job_text);
        JOB_CHECK_IMAGE: do_check_image(job_slot, job_text, job_copy);
        JOB_COLLECT_INTERRUPTS: do_collect_interrupts(job_result);
        JOB_WAIT_INTERRUPTS: do_wait_interrupts(job_slot[4:0], job_limit, job_text);
        JOB_START_LOAD_SAMPLE: do_start_load_sample(job_slot);
        JOB_START_GROUP: do_start_group(job_slot, job_number);
        JOB_PROGRAM_ENCODE: do_program_encode(job_slot, job_number, job_copy);
        JOB_START_ENCODE: do_start_encode(job_slot, job_number, job_copy);
        JOB_CHECK_ENCODE_COUNTERS: do_check_encode_counters(job_slot, job_number, last_port_cycles, last_perf_cycles);
        JOB_RUN_ENCODE: do_run_encode(job_slot, job_number, job_copy, job_limit);
        JOB_RUN_SAMPLING: do_run_sampling(job_slot, job_limit);
        JOB_RUN_GROUP: do_run_group(job_slot, job_number, job_limit);
        JOB_RUN_FRAME: do_run_frame(job_slot, job_number);
        JOB_WAIT_POWER_STATE: do_wait_power_state(job_slot, job_limit);
        JOB_POWER_UP: do_power_up();
        JOB_POWER_DOWN: do_power_down();
        default: do_start_run();
      endcase
      job_answers = job_requests;
    end
  end

  task automatic load_case(input int slot, input string name);
    job(JOB_LOAD_CASE, slot, 0, 0, 0, name);
  endtask

  task automatic check_image(input int slot, input string tag, input int copy);
    job(JOB_CHECK_IMAGE, slot, 0, copy, 0, tag);
  endtask

  task automatic collect_interrupts(output logic [31:0] status);
    job(JOB_COLLECT_INTERRUPTS, 0, 0, 0, 0, "");
    status = job_result;
  endtask

  task automatic wait_interrupts(input logic [4:0] mask, input longint limit, input string what);
    job(JOB_WAIT_INTERRUPTS, int'(mask), 0, 0, limit, what);
  endtask

  task automatic start_load_sample(input int slot);
    job(JOB_START_LOAD_SAMPLE, slot, 0, 0, 0, "");
  endtask

  task automatic start_group(input int slot, input int number);
    job(JOB_START_GROUP, slot, number, 0, 0, "");
  endtask

  task automatic program_encode(input int slot, input int number, input int copy);
    job(JOB_PROGRAM_ENCODE, slot, number, copy, 0, "");
  endtask

  task automatic start_encode(input int slot, input int number, input int copy);
    job(JOB_START_ENCODE, slot, number, copy, 0, "");
  endtask

  task automatic check_encode_counters(input int slot, input int number);
    job(JOB_CHECK_ENCODE_COUNTERS, slot, number, 0, 0, "");
  endtask

  task automatic run_encode(input int slot, input int number, input int copy, input longint limit);
    job(JOB_RUN_ENCODE, slot, number, copy, limit, "");
  endtask

  task automatic run_sampling(input int slot, input longint limit);
    job(JOB_RUN_SAMPLING, slot, 0, 0, limit, "");
  endtask

  task automatic run_group(input int slot, input int number, input longint limit);
    job(JOB_RUN_GROUP, slot, number, 0, limit, "");
  endtask

  task automatic run_frame(input int slot, input int encode_layers);
    job(JOB_RUN_FRAME, slot, encode_layers, 0, 0, "");
  endtask

  task automatic wait_power_state(input int state, input longint limit);
    job(JOB_WAIT_POWER_STATE, state, 0, 0, limit, "");
  endtask

  task automatic power_up();
    job(JOB_POWER_UP, 0, 0, 0, 0, "");
  endtask

  task automatic power_down();
    job(JOB_POWER_DOWN, 0, 0, 0, 0, "");
  endtask

  task automatic start_run();
    job(JOB_START_RUN, 0, 0, 0, 0, "");
  endtask

  task automatic print_figure(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // TESTS

  // Waits for a write burst open and reads outstanding
  task automatic wait_mid_traffic(input int output_beats, input longint limit);
    longint start;
    start = cycle;
    while (!(u_memory.write_beats[1] >= output_beats && u_memory.write_burst_open() && u_memory.outstanding_reads() != 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        complain($sformatf("traffic never reached %0d output beats with a burst open", output_beats));
        return;
      end
    end
  endtask

  task automatic test_workload();
    logic [31:0] sample_cycles;
    real macs;
    real overhead;
    realtime peak_start;
    realtime peak_end;
    int points;
    int centroids;
    load_case(0, "workload_layer");
    load_case(1, "workload_frame");
    set_memory(90, 90, 16, 40, 8, 30);
    start_run();
    write_reg(AXI_ATTR, 32'h0000_053A);
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();

    // Layer of frame f beside the load and sampling of frame f+1
    start_encode(0, 0, 0);
    start_load_sample(1);
    wait_interrupts(BOTH_DONE, 150000, "workload");
    check_image(1, "centroids", 0);
    check_image(0, "outputs0", 0);
    check_encode_counters(0, 0);
    read_reg(PERF_SAMPLE_CYCLES, sample_cycles);

    // Figures
    macs = real'(layer(0, 0, REAL_ITEMS)) * real'(layer(0, 0, C_IN)) * real'(layer(0, 0, C_OUT));
    print_figure("macs_per_cycle", macs / real'(last_port_cycles));
    print_figure("encode_cycles", real'(last_port_cycles));
    if (macs / real'(last_port_cycles) < 86.4) begin
      complain($sformatf("full layer at %0.2f MACs a cycle, under 90%% of 96", macs / real'(last_port_cycles)));
    end
    points = int'(frame(1, POINTS));
    centroids = int'(frame(1, CENTROIDS));
    overhead = real'(sample_cycles) / real'(centroids - 1) - real'(points / 2);
    print_figure("sample_overhead_cycles", overhead);
    if (overhead > 14.0 || sample_cycles < (centroids - 1) * (points / 2)) begin
      complain($sformatf("PERF_SAMPLE_CYCLES %0d for %0d iterations over %0d points", sample_cycles, centroids - 1, points));
    end
    peak_start = u_memory.first_read_ns[1] > u_memory.first_read_ns[0] ? u_memory.first_read_ns[1] : u_memory.first_read_ns[0];
    peak_end = u_memory.last_b_ns[1] < u_memory.last_b_ns[0] ? u_memory.last_b_ns[1] : u_memory.last_b_ns[0];
    print_figure("peak_start_ns", peak_start);
    print_figure("peak_end_ns", peak_end);
    if (peak_end <= peak_start) begin
      complain("sampling and encode did not run together");
    end
  endtask

  task automatic test_frame();
    logic [31:0] reference;
    logic [31:0] value;
    load_case(0, "frame");
    set_memory(80, 80, 10, 30, 5, 40);
    start_run();
    write_reg(AXI_ATTR, 32'h0000_0F7F);
    write_reg(IRQ_ENABLE, 32'h3);

    // Point engine registers are locked while it runs
    read_reg(GROUP_K, reference);
    start_load_sample(0);
    expect_reg(STATUS, 32'h1, 32'h1);
    write_refused(POINT_COUNT, 32'd5, "point engine busy");
    write_refused(CENTROID_COUNT, 32'd3, "point engine busy");
    write_refused(GROUP_K, reference ^ 32'h1, "point engine busy");
    write_refused(LIST_BASE, 32'h40, "point engine busy");
    write_refused(POINT_CMD, 32'd2, "point engine busy");
    expect_reg(POINT_COUNT, frame(0, POINTS), 32'hFFF);
    expect_reg(CENTROID_COUNT, frame(0, CENTROIDS), 32'h3FF);
    expect_reg(GROUP_K, reference, 32'h3F);
    power_up();
    wait_interrupts(POINT_DONE_BIT, 150000, "load and sample");
    check_image(0, "centroids", 0);
    run_group(0, 0, 150000);
    run_group(0, 1, 150000);

    // Illegal encode shapes start nothing
    check_encode_refused(0, 0);

    // Encode registers are locked while it runs
    start_encode(0, 0, 0);
    expect_reg(STATUS, 32'h2, 32'h2);
    write_refused(ENCODE_SHAPE, 32'h0004_1010, "encode busy");
    write_refused(OUTPUT_BASE, 32'h100, "encode busy");
    write_refused(FEATURE_BASE, 32'h100, "encode busy");
    write_refused(WEIGHT_BASE, 32'h100, "encode busy");
    write_refused(ENCODE_LIST_BASE, 32'h100, "encode busy");
    write_refused(ENCODE_CMD, 32'd1, "encode busy");
    expect_reg(ENCODE_SHAPE, shape(0, 0), 32'h001F_7F3F);
    expect_reg(OUTPUT_BASE, layer(0, 0, OUTPUT_ADDRESS), 32'hFFFF_FFF0);
    wait_interrupts(ENCODE_DONE_BIT, 150000, "encode");
    check_image(0, "outputs0", 0);
    check_encode_counters(0, 0);

    // Pooled features feed the second layer
    run_encode(0, 1, 0, 150000);
    read_reg(STATUS, value);
    if (value[1:0] != 2'b00) begin
      complain($sformatf("STATUS %08h after every job ended", value));
    end
  endtask

  // One illegal field at a time, each refused without a read
  task automatic check_encode_refused(input int slot, input int number);
    int reads;
    reads = u_memory.read_bursts[1] + u_memory.read_bursts[2] + u_memory.read_bursts[3];
    program_encode(slot, number, 0);
    for (int trial = 0; trial < 9; trial++) begin
      logic [11:0] address;
      logic [31:0] bad;
      logic [31:0] good;
      case (trial)
        0: begin address = ENCODE_K; bad = 0; end
        1: begin address = ENCODE_K; bad = 33; end
        2: begin address = ENCODE_CENTROIDS; bad = 0; end
        3: begin address = ENCODE_CENTROIDS; bad = 513; end
        4: begin address = ENCODE_SHAPE; bad = {shape(slot, number)[31:6], 6'd12}; end
        5: begin address = ENCODE_SHAPE; bad = {shape(slot, number)[31:6], 6'd40}; end
        6: begin address = ENCODE_SHAPE; bad = {shape(slot, number)[31:15], 7'd40, shape(slot, number)[7:0]}; end
        7: begin address = ENCODE_SHAPE; bad = {shape(slot, number)[31:15], 7'd80, shape(slot, number)[7:0]}; end
        default: begin address = ENCODE_SHAPE; bad = {11'b0, 5'd24, shape(slot, number)[15:0]}; end
      endcase
      read_reg(address, good);
      write_reg(address, bad);
      write_refused(ENCODE_CMD, 32'd1, $sformatf("register %03h holds %0d", address, bad));
      write_reg(address, good);
    end
    repeat (50) @(posedge clk);
    expect_reg(STATUS, 32'h0, 32'h2);
    if (u_memory.read_bursts[1] + u_memory.read_bursts[2] + u_memory.read_bursts[3] != reads) begin
      complain("a refused encode command read memory");
    end
  endtask

  task automatic test_limits();
    load_case(0, "limits_pair");
    load_case(1, "limits_ties");
    load_case(2, "limits_odd");
    load_case(3, "limits_large");
    set_memory(85, 85, 8, 30, 4, 30);
    start_run();
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();
    for (int slot = 0; slot < 4; slot++) begin
      run_frame(slot, 2);
    end

    // Every point a centroid
    load_case(0, "limits_wide");
    run_frame(0, 2);

    // Unclamped small sums
    load_case(1, "limits_small");
    run_frame(1, 2);
  endtask

  task automatic test_coalesce();
    load_case(0, "coalesce");
    load_case(1, "coalesce_pool");

    // Slow, reordering memory with late write responses
    set_memory(60, 70, 60, 200, 300, 700);
    start_run();
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();
    run_frame(0, 2);
    read_reg(PERF_FETCH_MERGES, last_merges);
    if (last_merges == 0) begin
      complain("identical lists on four clusters gave no merge");
    end
    run_encode(1, 0, 0, 150000);
    read_reg(PERF_FETCH_MERGES, last_merges);
    if (last_merges == 0) begin
      complain("a shared pool of eight neighbors gave no merge");
    end
  endtask

  task automatic test_backpressure();
    real macs;
    real bound;
    load_case(0, "pressure_layer");
    load_case(1, "pressure_frame");
    load_case(2, "sparse_layer");

    // Every channel stalls
    set_memory(30, 35, 4, 40, 2, 40);
    start_run();
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();
    start_encode(0, 0, 0);
    start_load_sample(1);
    wait_interrupts(BOTH_DONE, 150000, "encode beside sampling");
    check_image(1, "centroids", 0);
    check_image(0, "outputs0", 0);
    check_encode_counters(0, 0);
    run_group(1, 0, 150000);

    // Sparse layer at full memory speed, bound by write-back
    set_memory(100, 100, 12, 12, 4, 4);
    run_encode(2, 0, 0, 150000);
    macs = real'(layer(2, 0, REAL_ITEMS)) * real'(layer(2, 0, C_IN)) * real'(layer(2, 0, C_OUT));
    bound = macs / real'(layer(2, 0, OUTPUT_BEATS));
    read_reg(PERF_ENCODE_CYCLES, last_perf_cycles);
    print_figure("sparse_macs_per_cycle", macs / real'(last_perf_cycles));
    print_figure("sparse_bound_macs_per_cycle", bound);
  endtask

  // Jobs whose lists hold 1, 3 and 7 real neighbors in 32, bound by write-back
  task automatic test_short_lists();
    string names [0:2] = '{"short_r1", "short_r3", "short_r7"};
    for (int slot = 0; slot < 3; slot++) begin
      load_case(slot, names[slot]);
    end
    set_memory(100, 100, 20, 40, 1, 10);
    start_run();
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();

    // Each job reaches 90% of min(96, 16 x R x C_in / K)
    for (int slot = 0; slot < 3; slot++) begin
      logic [31:0] cycles;
      real macs;
      real bound;
      real rate;
      run_encode(slot, 0, 0, 150000);
      read_reg(PERF_ENCODE_CYCLES, cycles);
      macs = real'(layer(slot, 0, REAL_ITEMS)) * real'(layer(slot, 0, C_IN)) * real'(layer(slot, 0, C_OUT));
      bound = macs / real'(layer(slot, 0, OUTPUT_BEATS));
      if (bound > 96.0) begin
        bound = 96.0;
      end
      rate = macs / real'(cycles);
      $display("%0.3f ns: %s rate %0.2f MACs a cycle over %0d cycles, bound %0.2f, at least %0.2f", $realtime,
               names[slot], rate, cycles, bound, 0.9 * bound);
      if (rate < 0.9 * bound) begin
        complain($sformatf("%s at %0.2f MACs a cycle, under 90%% of its bound %0.2f", names[slot], rate, bound));
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic error;
    realtime fall;
    realtime start;
    load_case(0, "reset_layer");
    load_case(1, "reset_frame");
    load_case(2, "frame");
    set_memory(80, 80, 20, 60, 40, 120);
    start_run();
    write_reg(AXI_ATTR, 32'h0000_035C);
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();
    allow_region(layer(0, 0, OUTPUT_ADDRESS), 16 * longint'(layer(0, 0, OUTPUT_BEATS)));
    allow_region(frame(1, CENT_ADDRESS), 16);
    start_encode(0, 0, 0);
    start_load_sample(1);
    wait_mid_traffic(96, 100000);

    // An access in flight when the reset falls
    fork
      begin
        apb_access(1'b0, ID, 32'h0, value, error);
      end
      begin
        #(5.0);
        core_reset_pulse(180.0);
      end
      begin
        #(5.0);
        fall = $realtime;
        #(40.0);
        start = $realtime;
        apb_access(1'b1, AXI_ATTR, 32'h0000_0F0F, value, error);
        if (!error) begin
          complain("AXI_ATTR write during the core reset completed without PSLVERR");
        end
        apb_access(1'b0, POWER_STATUS, 32'h0, value, error);
        if (!error) begin
          complain("POWER_STATUS read during the core reset completed without PSLVERR");
        end
      end
    join
    u_memory.ar_ready_percent = 100;
    u_memory.aw_ready_percent = 100;
    u_memory.w_ready_percent = 100;

    // New frame from the first cycle after release
    write_retry(POINT_COUNT, frame(2, POINTS));
    expect_reg(AXI_ATTR, ATTR_RESET, ATTR_MASK);
    expect_reg(STATUS, 32'h0, 32'h7);
    expect_reg(IRQ_STATUS, 32'h0, 32'h17);
    read_reg(POWER_STATUS, value);
    if (value[2:0] != 3'(OFF) && value[2:0] != 3'(DOWN)) begin
      complain($sformatf("POWER_STATUS %08h after a core reset", value));
    end
    write_reg(IRQ_ENABLE, 32'h3);
    set_memory(80, 80, 20, 60, 40, 120);
    run_sampling(2, 150000);
    power_up();
    run_group(2, 0, 150000);
    run_encode(2, 0, 0, 150000);

    // Resets inside read and write bursts
    for (int round = 0; round < 8; round++) begin
      set_memory(60, 80, 20, 60, 20, 80);
      start_encode(0, 0, 0);
      start_load_sample(1);
      reset_inside_burst(round[0]);
      encode_watch = 1'b0;
      irq_seen = '0;
      wait_core_out_of_reset();
      write_retry(IRQ_ENABLE, 32'h3);
      power_up();
    end
    if (aresetn_falls_in_traffic < 8) begin
      complain($sformatf("only %0d of the resets fell with an AXI valid high", aresetn_falls_in_traffic));
    end

    // The block still encodes correctly
    load_case(3, "power_small");
    set_memory(80, 80, 20, 60, 40, 120);
    run_encode(3, 0, 0, 150000);
  endtask

  logic [31:0] reset_random = 32'h2545_F491;

  function automatic int unsigned reset_draw();
    reset_random ^= reset_random << 13;
    reset_random ^= reset_random >> 17;
    reset_random ^= reset_random << 5;
    return reset_random;
  endfunction

  // The fall lands at a random phase up to one period after a falling clk edge, at least 20 ps from
  // any edge. A write burst has no gaps and AR holds until ARREADY, so a valid seen high at that
  // falling edge is still high when rst_n falls.
  realtime short_width = 0.0;
  int short_phase = -1;

  task automatic reset_inside_burst(input bit write);
    longint start;
    int period_ps;
    int phase_ps;
    realtime width;
    string kind;
    kind = write ? "write" : "read";
    start = cycle;
    forever begin
      @(negedge clk);
      if (write && u_memory.in_burst && m_axi_wvalid && !m_axi_wlast) begin
        break;
      end
      if (!write && u_memory.read_burst_open() && m_axi_arvalid && !m_axi_arready) begin
        break;
      end
      if (cycle - start > 100000) begin
        complain($sformatf("no %s burst in progress with its valid high", kind));
        return;
      end
    end
    period_ps = int'(period_ns * 1000.0);
    phase_ps = 20 + int'(reset_draw() % (period_ps - 40));
    if (phase_ps > period_ps / 2 - 20 && phase_ps < period_ps / 2 + 20) begin
      phase_ps += 40;
    end
    width = 2.0 + real'(reset_draw() % 38000) / 1000.0;
    if (short_width > 0.0) begin
      width = short_width;
    end
    if (short_phase >= 0) begin
      phase_ps = short_phase;
    end
    #(real'(phase_ps) / 1000.0);
    $display("%0.3f ns: rst_n low for %0.3f ns inside a %s burst, %0d ps after a falling clk edge", $realtime,
             width, kind, phase_ps);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    expected_attr = ATTR_RESET[11:0];
  endtask

  task automatic test_short_reset();
    realtime widths [0:5] = '{0.06, 0.3, 0.7, 1.0, 1.4, 1.7};
    int phases [0:3] = '{30, 250, 470, 820};
    load_case(0, "reset_layer");
    load_case(1, "reset_frame");
    load_case(3, "power_small");
    set_memory(80, 80, 20, 60, 40, 120);
    start_run();
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();
    for (int round = 0; round < 24; round++) begin
      set_memory(60, 80, 20, 60, 20, 80);
      start_encode(0, 0, 0);
      start_load_sample(1);
      short_width = widths[round % 6];
      short_phase = phases[(round / 6) % 4];
      reset_inside_burst(round[0]);
      encode_watch = 1'b0;
      irq_seen = '0;
      wait_core_out_of_reset();
      write_retry(IRQ_ENABLE, 32'h3);
      power_up();
    end
    short_width = 0.0;
    short_phase = -1;
    $display("rst_n short pulses done");
    set_memory(80, 80, 20, 60, 40, 120);
    run_encode(3, 0, 0, 150000);
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic error;
    logic completed;
    int beats;
    load_case(0, "reset_layer");
    load_case(1, "reset_frame");
    set_memory(85, 85, 10, 40, 10, 40);
    start_run();
    write_reg(AXI_ATTR, 32'h0000_02A5);
    write_reg(IRQ_ENABLE, 32'h3);
    power_up();
    start_encode(0, 0, 0);
    start_load_sample(1);
    wait_mid_traffic(32, 100000);

    // presetn falls across a write
    beats = u_memory.write_beats[1];
    fork
      begin
        u_apb.access(1'b1, IRQ_ENABLE, 32'h7, value, error, completed);
      end
      begin
        #(6.1);
        presetn = 1'b0;
        #(21.3);
        presetn = 1'b1;
      end
    join
    if (u_memory.write_beats[1] == beats) begin
      complain("output writes stopped during the APB reset");
    end

    // An access in the first cycle after the reset
    read_reg(ID, value);
    if (value != ID_VALUE) begin
      complain($sformatf("ID reads %08h right after the APB reset", value));
    end
    read_reg(IRQ_ENABLE, value);
    if (value[4:0] != 5'h3 && value[4:0] != 5'h7) begin
      complain($sformatf("IRQ_ENABLE %08h after a write cut by the APB reset", value));
    end
    expect_reg(AXI_ATTR, 32'h0000_02A5, ATTR_MASK);
    check_handshake_in_step(32'h3);

    // A pulse shorter than one pclk period
    fork
      begin
        u_apb.access(1'b0, AXI_ATTR, 32'h0, value, error, completed);
      end
      begin
        #(9.3);
        presetn = 1'b0;
        #(1.1);
        presetn = 1'b1;
      end
    join
    read_reg(ID, value);
    if (value != ID_VALUE) begin
      complain($sformatf("ID reads %08h after a short APB reset", value));
    end
    check_handshake_in_step(32'h3);

    wait_interrupts(BOTH_DONE, 300000, "jobs across the APB resets");
    check_image(1, "centroids", 0);
    check_image(0, "outputs0", 0);
    check_encode_counters(0, 0);
    check_slow_core();
  endtask

  // At the nominal clocks the core answers inside one pclk cycle, which hides a bridge that
  // answers before the acknowledge. The clocks are asynchronous, so a slower clk is used here.
  task automatic check_slow_core();
    real nominal_ns;
    logic [31:0] value;
    nominal_ns = period_ns;
    period_ns = 7.0;
    repeat (4) @(posedge clk);
    for (int round = 0; round < 4; round++) begin
      logic [31:0] pattern;
      pattern = 32'h0000_0100 * (round + 1) + 32'h0000_0040 + 32'(round);
      write_reg(AXI_ATTR, pattern);
      expect_reg(ID, ID_VALUE, 32'hFFFF_FFFF);
      expect_reg(AXI_ATTR, pattern, ATTR_MASK);
      write_refused(12'h038, 32'hFFFF_FFFF, "unmapped, with a slow clk");
      read_reg(IRQ_ENABLE, value);
      if (value != 32'h3) begin
        complain($sformatf("IRQ_ENABLE reads %08h with a slow clk", value));
      end
    end
    write_reg(AXI_ATTR, ATTR_RESET);
    period_ns = nominal_ns;
    repeat (4) @(posedge clk);
  endtask

  // Interrupt enables are the one register that no running job locks
  task automatic check_handshake_in_step(input logic [31:0] restore);
    logic [4:0] patterns [0:3] = '{5'h1F, 5'h0A, 5'h15, 5'h00};
    for (int round = 0; round < 4; round++) begin
      write_reg(IRQ_ENABLE, {27'b0, patterns[round]});
      expect_reg(IRQ_ENABLE, {27'b0, patterns[round]}, 32'hFFFF_FFFF);
    end
    write_reg(IRQ_ENABLE, restore);
  endtask

  task automatic test_reset_phases();
    realtime offsets [0:9] = '{-4.0, 0.2, 2.1, 4.3, 8.2, 9.0, 12.5, 17.0, 25.0, 35.0};
    realtime widths [0:2] = '{0.3, 2.5, 9.0};
    int refused;
    refused = 0;
    set_memory(100, 100, 4, 4, 2, 2);
    start_run();
    for (int o = 0; o < 10; o++) begin
      for (int w = 0; w < 3; w++) begin
        logic [31:0] value;
        logic [31:0] after;
        logic error;
        logic completed;
        realtime fall;
        realtime rise;
        realtime start;
        realtime finish;
        value = {20'b0, 4'(o), 1'b0, 3'(w + 1), 4'(o + w + 3)};
        wait_core_out_of_reset();
        repeat (40) @(posedge clk);
        @(posedge pclk);
        fork
          begin
            if (offsets[o] < 0.0) begin
              @(posedge pclk);
            end
            u_apb.access(1'b1, AXI_ATTR, value, after, error, completed);
            start = u_apb.start_ns;
            finish = u_apb.end_ns;
          end
          begin
            #((offsets[o] < 0.0 ? 0.0 : offsets[o]) + 0.05);
            @(negedge clk);
            #(period_ns * 0.2);
            fall = $realtime;
            rst_n = 1'b0;
            #(widths[w]);
            rst_n = 1'b1;
            rise = $realtime;
          end
        join
        if (error) begin
          refused++;
        end
        wait_core_out_of_reset();
        repeat (40) @(posedge clk);
        read_retry(AXI_ATTR, after);
        expected_attr = after[11:0] & ATTR_MASK[11:0];
        if (error && after[11:0] != ATTR_RESET[11:0]) begin
          complain($sformatf("write at %0.3f..%0.3f ns answered PSLVERR yet took effect (reset %0.3f..%0.3f ns)",
                             start, finish, fall, rise));
        end
        if (!error && start < rise && after[11:0] != ATTR_RESET[11:0]) begin
          complain($sformatf("write begun at %0.3f ns took effect after a reset ending at %0.3f ns", start, rise));
        end
        if (!error && start > rise && after[11:0] != value[11:0]) begin
          complain($sformatf("write at %0.3f ns after the reset completed but AXI_ATTR reads %03h", start, after[11:0]));
        end
        if (!error && fall > start && fall + 3.0 * pclk_period_ns <= finish) begin
          complain($sformatf("write at %0.3f..%0.3f ns across a reset at %0.3f ns completed without PSLVERR",
                             start, finish, fall));
        end

        // The request rises two pclk edges after setup at the earliest and the core takes it on the
        // third clk edge after that, so a pulse this early always reaches the core first.
        if (!error && fall > start - pclk_period_ns && fall + 2.0 * period_ns <= start + 2.0 * pclk_period_ns) begin
          complain($sformatf("write at %0.3f..%0.3f ns after a reset at %0.3f ns completed without PSLVERR", start,
                             finish, fall));
        end
      end
    end
    $display("%0d of 30 writes across short resets answered PSLVERR", refused);
    if (refused == 0) begin
      complain("no write across a core reset answered PSLVERR");
    end
  endtask

  task automatic test_power();
    logic [31:0] value;
    logic [31:0] reference;
    int rises;
    load_case(0, "power_frame");
    load_case(1, "power_next");
    set_memory(85, 85, 10, 40, 5, 30);
    u_regulator.rise_cycles = 300;
    u_regulator.fall_cycles = 700;
    start_run();
    write_reg(IRQ_ENABLE, 32'h7);

    // Power-up runs while the frame loads
    write_reg(POWER_CTRL, 32'd1);
    run_sampling(0, 150000);
    run_group(0, 0, 150000);
    power_up();

    // Reference speed on a fixed-latency memory
    set_memory(100, 100, 12, 12, 4, 4);
    run_encode(0, 0, 0, 150000);
    reference = last_perf_cycles;

    // Power-down while outputs are being written
    set_memory(80, 80, 20, 80, 100, 300);
    allow_region(layer(0, 0, OUTPUT_ADDRESS) + layer(0, 0, OUTPUT_STRIDE), 16 * longint'(layer(0, 0, OUTPUT_BEATS)));
    start_encode(0, 0, 1);
    wait_mid_traffic(300, 100000);
    write_reg(POWER_CTRL, 32'd0);
    wait_interrupts(ENCODE_ABORTED_BIT, 100000, "encode abort");
    encode_watch = 1'b0;
    if ((irq_seen & ENCODE_DONE_BIT) != 0) begin
      complain("an aborted encode reported encode_done");
    end
    wait_power_state(DOWN, 100000);
    expect_reg(STATUS, 32'h0, 32'h2);
    if (!vdds_good) begin
      complain("the slow regulator had already dropped vdds_good in DOWN");
    end

    // Commands while the clusters are not on, power-up asked with vdds_good still high
    program_encode(0, 0, 2);
    write_refused(ENCODE_CMD, 32'd1, "clusters not on");
    rises = u_regulator.rises;
    write_reg(POWER_CTRL, 32'd1);
    read_reg(POWER_STATUS, value);
    check_power_status(value);
    wait_power_state(ON, 100000);
    if (u_regulator.rises != rises + 1) begin
      complain($sformatf("%0d requests to the regulator for one power-up", u_regulator.rises - rises));
    end
    collect_interrupts(value);
    irq_seen[POWER_DONE] = 1'b0;

    // The same layer at full speed after the power cycle
    set_memory(100, 100, 12, 12, 4, 4);
    run_encode(0, 0, 2, 150000);
    print_figure("power_encode_cycles_before", real'(reference));
    print_figure("power_encode_cycles_after", real'(last_perf_cycles));
    if (last_perf_cycles > reference + reference / 50 + 16) begin
      complain($sformatf("encode after the power cycle took %0d cycles against %0d reference", last_perf_cycles, reference));
    end

    // Next frame
    set_memory(85, 85, 10, 40, 5, 30);
    run_frame(1, 1);
  endtask

  task automatic test_power_reset();
    logic [31:0] value;
    set_memory(90, 90, 8, 30, 4, 20);
    load_case(0, "power_small");
    u_regulator.rise_cycles = 250;
    u_regulator.fall_cycles = 450;
    start_run();
    write_reg(IRQ_ENABLE, 32'h3);
    for (int state = OFF; state <= DOWN; state++) begin
      // Bring the sequencer to the state
      read_reg(POWER_STATUS, value);
      if (state != ON && state != DRAIN && state != DOWN && value[2:0] != 3'(OFF)) begin
        power_down();
      end
      case (state)
        OFF: wait_power_state(OFF, 20000);
        UP: begin
          write_reg(POWER_CTRL, 32'd1);
          wait_power_state(UP, 20000);
        end
        RESET: begin
          write_reg(POWER_CTRL, 32'd1);
          while (!vdds_good) begin
            @(posedge clk);
          end
          repeat (8) @(posedge clk);
        end
        ON: power_up();
        DRAIN: begin
          power_up();
          set_memory(90, 90, 2500, 2500, 2500, 2500);
          allow_region(layer(0, 0, OUTPUT_ADDRESS) + 6 * layer(0, 0, OUTPUT_STRIDE),
                       16 * longint'(layer(0, 0, OUTPUT_BEATS)));
          start_encode(0, 0, 6);
          while (u_memory.outstanding_reads() == 0) begin
            @(posedge clk);
          end
          write_reg(POWER_CTRL, 32'd0);
          wait_power_state(DRAIN, 20000);
          encode_watch = 1'b0;
        end
        default: begin
          power_up();
          write_reg(POWER_CTRL, 32'd0);
          wait_power_state(DOWN, 20000);
        end
      endcase

      // Core reset in that state
      core_reset_pulse(30 * period_ns);
      set_memory(90, 90, 8, 30, 4, 20);
      wait_core_out_of_reset();
      read_retry(POWER_STATUS, value);
      check_power_status(value);
      if (vdds_good && (value[2:0] != 3'(DOWN) || value[4])) begin
        complain($sformatf("POWER_STATUS %08h after a core reset in state %0d with vdds_good still high", value, state));
      end
      write_reg(IRQ_ENABLE, 32'h3);
      irq_seen = '0;
      power_up();
      run_encode(0, 0, state, 150000);
    end
  endtask

  // LINK TESTS
  // Last time the APB side met a reset, with a pin low or its pclk copy applied at an edge
  realtime link_reset_ns = -1.0;
  realtime clk_rise_ns = 0.0;
  realtime pclk_rise_ns = 0.0;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise_ns = $realtime;
    if (apb_rst || core_rst_pclk || !rst_n || !presetn) begin
      link_reset_ns = $realtime;
    end
  end

  always @(negedge rst_n or negedge presetn) begin
    link_reset_ns = $realtime;
  end

  string link_context = "";
  int link_rounds = 0;
  int link_met = 0;                    // accesses that met a reset of the APB side
  int link_refused = 0;                // of those, ended with PSLVERR or abandoned
  int link_hangs = 0;
  int link_pulses = 0;                 // rounds with an rst_n pulse
  bit link_pulsed = 1'b0;
  int link_core_resets = 0;            // core resets they gave
  bit link_stuck = 1'b0;

  always @(posedge core_rst) begin
    link_core_resets++;
  end

  task automatic link_clocks(input real clk_ns, input realtime pclk_ns);
    period_ns = clk_ns;
    pclk_period_ns = pclk_ns;
    repeat (2) @(posedge pclk);
    repeat (2) @(posedge clk);
  endtask

  function automatic bit near_edge(input realtime at);
    realtime clk_phase;
    realtime pclk_phase;
    clk_phase = at - clk_rise_ns;
    clk_phase -= period_ns * $floor(clk_phase / period_ns);
    pclk_phase = at - pclk_rise_ns;
    pclk_phase -= pclk_period_ns * $floor(pclk_phase / pclk_period_ns);
    return clk_phase < 0.02 || clk_phase > period_ns - 0.02 || pclk_phase < 0.02 || pclk_phase > pclk_period_ns - 0.02;
  endfunction

  // Each pin edge is moved later in 10 ps steps until it lies 20 ps from every rising edge of both
  // clocks, so the reference resets see the pulse as the design does.
  task automatic link_pulse(input bit core, input realtime width);
    realtime delay;
    delay = 0.0;
    while (near_edge($realtime + delay) || near_edge($realtime + delay + width)) begin
      delay += 0.01;
    end
    #(delay);
    if (core) begin
      rst_n = 1'b0;
      link_pulses += int'(!link_pulsed);
      link_pulsed = 1'b1;
    end else begin
      presetn = 1'b0;
    end
    #(width);
    if (core) begin
      rst_n = 1'b1;
      expected_attr = ATTR_RESET[11:0];
    end else begin
      presetn = 1'b1;
    end
  endtask

  // A read must return one of two values. An access that met a reset of the APB side may end with
  // PSLVERR or be abandoned, and every other access must complete normally.
  task automatic link_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                             input logic [31:0] expected, input logic [31:0] alternate, output bit met_reset);
    logic [31:0] value;
    logic error;
    logic completed;
    int hangs;
    string what;
    met_reset = 1'b0;
    if (link_stuck) begin
      return;
    end
    hangs = u_apb.errors;
    u_apb.access(write, address, data, value, error, completed);
    met_reset = link_reset_ns >= u_apb.start_ns;
    what = $sformatf("read of %03h at %0.3f..%0.3f ns", address, u_apb.start_ns, u_apb.end_ns);
    if (write) begin
      what = $sformatf("write of %08h to %03h at %0.3f..%0.3f ns", data, address, u_apb.start_ns, u_apb.end_ns);
    end
    if (met_reset) begin
      link_met++;
    end
    if (u_apb.errors != hangs) begin
      link_hangs++;
      link_stuck = 1'b1;
      complain($sformatf("%s never answered, APB side last in reset at %0.3f ns%s", what, link_reset_ns, link_context));
    end else if ((!completed || error) && met_reset) begin
      link_refused++;
    end else if (!completed) begin
      complain($sformatf("%s abandoned, APB side last in reset at %0.3f ns%s", what, link_reset_ns, link_context));
    end else if (error) begin
      complain($sformatf("%s got PSLVERR, APB side last in reset at %0.3f ns%s", what, link_reset_ns, link_context));
    end else if (!write && value != expected && value != alternate) begin
      complain($sformatf("%s returned %08h, expected %08h%s, APB side last in reset at %0.3f ns%s", what, value,
                         expected, alternate == expected ? "" : $sformatf(" or %08h", alternate), link_reset_ns,
                         link_context));
    end
  endtask

  // Accesses from the first cycle after a reset, each of which must return its own register
  task automatic link_after_reset(input logic [11:0] first, inout logic [31:0] radius);
    logic [11:0] second;
    bit met;
    bit write_met;
    second = first == ID ? AXI_ATTR : ID;
    link_access(1'b0, first, 32'h0, first == ID ? ID_VALUE : ATTR_RESET, first == ID ? ID_VALUE : ATTR_RESET, met);
    link_access(1'b0, second, 32'h0, second == ID ? ID_VALUE : ATTR_RESET, second == ID ? ID_VALUE : ATTR_RESET, met);

    // A write that met the reset may be lost, so the pair repeats until one is clear of it
    for (int attempt = 0; attempt < 8 && !link_stuck; attempt++) begin
      radius = {radius[31:16] + 16'h1, radius[15:0] ^ 16'hA5C3};
      link_access(1'b1, GROUP_RADIUS, radius, 32'h0, 32'h0, write_met);
      link_access(1'b0, GROUP_RADIUS, 32'h0, radius, write_met ? 32'h0 : radius, met);
      if (!write_met && !met) begin
        break;
      end
      if (attempt == 7) begin
        complain("GROUP_RADIUS write and read met a reset eight times running");
      end
    end
    link_access(1'b0, AXI_ATTR, 32'h0, ATTR_RESET, ATTR_RESET, met);
  endtask

  // A hung link is cleared by a long reset of both pins, and the sweep goes on
  task automatic link_recover(inout logic [31:0] radius);
    link_rounds++;
    link_pulsed = 1'b0;
    if (link_stuck) begin
      $display("%0.3f ns: link hung, both resets applied to clear it", $realtime);
      start_run();
      link_stuck = 1'b0;
      radius = 32'h0;
    end
  endtask

  // Stretches one high phase of clk, so that its rising edges fall on the given time from the second
  // rising edge on. The stretch is set just after a falling edge, when the low phase is already timed.
  task automatic align_clk(input realtime target_ns);
    realtime rise_ns;
    @(negedge clk);
    rise_ns = $realtime + period_ns / 2.0;
    #(0.1);
    clk_stretch_ns = target_ns - rise_ns - period_ns;
    clk_stretch_ns -= period_ns * $floor(clk_stretch_ns / period_ns);
  endtask

  // A GROUP_RADIUS read whose setup edge is P0, crossed by pulses that start at set offsets from P0
  // (a width of 0 leaves that pin alone), then the accesses after the reset. The read is posted two
  // pclk edges ahead of P0, so offsets down to two pclk periods before P0 can be reached. With a
  // phase of 0 or more, clk is first moved to rise that long after P0.
  task automatic link_round(input realtime core_offset, input realtime core_width, input realtime apb_offset,
                            input realtime apb_width, input realtime clk_phase, input logic [11:0] first,
                            inout logic [31:0] radius);
    bit met;
    realtime setup_ns;
    link_access(1'b0, ID, 32'h0, ID_VALUE, ID_VALUE, met);
    @(posedge pclk);
    setup_ns = $realtime + 3.0 * pclk_period_ns;
    link_context = $sformatf(" (round with P0 at %0.3f ns", setup_ns);
    if (core_width > 0.0) begin
      link_context = {link_context, $sformatf(", rst_n low for %0.3f ns from %0.3f ns after P0", core_width, core_offset)};
    end
    if (apb_width > 0.0) begin
      link_context = {link_context, $sformatf(", presetn low for %0.3f ns from %0.3f ns after P0", apb_width, apb_offset)};
    end
    if (clk_phase >= 0.0) begin
      link_context = {link_context, $sformatf(", clk rising at P0+%0.3f ns", clk_phase)};
    end
    link_context = {link_context, ")"};
    fork
      begin
        repeat (2) @(posedge pclk);
        link_access(1'b0, GROUP_RADIUS, 32'h0, radius, core_width > 0.0 ? 32'h0 : radius, met);
      end
      if (clk_phase >= 0.0) begin
        align_clk(setup_ns + clk_phase);
      end
      if (core_width > 0.0) begin
        #(3.0 * pclk_period_ns + core_offset);
        link_pulse(1'b1, core_width);
      end
      if (apb_width > 0.0) begin
        #(3.0 * pclk_period_ns + apb_offset);
        link_pulse(1'b0, apb_width);
      end
    join
    link_after_reset(first, radius);
    link_recover(radius);
  endtask

  // Every rst_n pulse must have reset the core, and the crossing tests must have met a reset
  task automatic link_summary(input string name, input bit crossing);
    $display("%s: %0d rounds, %0d with rst_n pulses, %0d accesses met a reset of the APB side, %0d of them refused or abandoned, %0d hung",
             name, link_rounds, link_pulses, link_met, link_refused, link_hangs);
    if (link_rounds == 0 || link_core_resets < link_pulses || (crossing && link_met == 0)) begin
      complain($sformatf("%s: %0d rounds, %0d core resets for %0d rounds with rst_n pulses, %0d accesses met a reset", name,
                         link_rounds, link_core_resets, link_pulses, link_met));
    end
    link_rounds = 0;
    link_met = 0;
    link_refused = 0;
    link_hangs = 0;
    link_pulses = 0;
    link_core_resets = 0;
  endtask

  // clk at 2.814 ns and pclk at 4.071 ns, rst_n pulses swept across the setup edge of a read.
  // The link falls out of step only for some phases of clk against P0 (a window near 300 ps wide on the
  // RTL that this test was written against), so clk is moved before each round. A golden-ratio step
  // spreads the phases of consecutive rounds evenly over the clk period.
  task automatic test_link_resync();
    realtime widths [0:3] = '{0.187, 0.7, 1.5, 2.5};
    real nominal_ns;
    real phase;
    logic [31:0] radius;
    nominal_ns = period_ns;
    start_run();
    link_clocks(2.814, 4.071);
    radius = 32'h0;
    phase = 0.0;
    for (int width = 0; width < 4; width++) begin
      for (int step = -41; step <= 41; step++) begin
        link_round(0.05 * step, widths[width], 0.0, 0.0, phase * period_ns, AXI_ATTR, radius);
        phase += 0.381966;
        phase -= $floor(phase);
      end
    end
    link_summary("link_resync", 1'b1);
    link_clocks(nominal_ns, 4.0);
  endtask

  // clk from 10 to 16 ns, a 100 ps rst_n pulse swept over a clk period with the link idle. The
  // periods are whole multiples of pclk's or nearly so, so clk is moved before each round to give its
  // edges a spread of phases against pclk.
  task automatic test_link_slow_core();
    real periods [0:3] = '{10.0, 12.0, 14.0, 16.0};
    real nominal_ns;
    real phase;
    logic [31:0] radius;
    nominal_ns = period_ns;
    start_run();
    u_apb.wait_limit = 150;
    radius = 32'h0;
    phase = 0.0;
    foreach (periods[index]) begin
      link_clocks(periods[index], 4.0);
      link_context = $sformatf(" (settling at a clk period of %0.1f ns)", period_ns);
      link_after_reset(ID, radius);
      link_recover(radius);
      for (realtime position = 0.25; position < periods[index]; position += 0.5) begin
        @(posedge pclk);
        align_clk($realtime + 12.0 * pclk_period_ns + phase * pclk_period_ns);
        phase += 0.381966;
        phase -= $floor(phase);
        repeat (3) @(posedge clk);
        #(position);
        link_context = $sformatf(" (rst_n low for 0.1 ns from %0.3f ns after a clk edge at %0.3f ns, clk period %0.1f ns)",
                                 position, clk_rise_ns, period_ns);
        link_pulse(1'b1, 0.1);
        #(28.0);
        link_after_reset(ID, radius);
        link_recover(radius);
      end
    end

    // A second pulse while the null request that follows the first is still unanswered
    for (realtime gap = 14.0; gap <= 60.0; gap += 0.5) begin
      @(posedge clk);
      #(0.25);
      link_context = $sformatf(" (rst_n low for 0.1 ns twice, %0.1f ns apart, clk period %0.1f ns)", gap, period_ns);
      link_pulse(1'b1, 0.1);
      #(gap);
      link_pulse(1'b1, 0.1);
      #(28.0);
      link_after_reset(ID, radius);
      link_recover(radius);
    end
    link_summary("link_slow_core", 1'b0);
    u_apb.wait_limit = 2000;
    link_clocks(nominal_ns, 4.0);
  endtask

  // presetn alone across a read, then with a short rst_n pulse before, inside or after it
  task automatic test_link_presetn();
    realtime offsets [0:5] = '{-1.5, 0.05, 2.2, 4.1, 6.3, 9.7};
    realtime lags [0:2] = '{-3.0, 0.4, 2.5};
    real core_periods [0:1] = '{2.814, 12.0};
    realtime pclk_periods [0:1] = '{4.071, 4.0};
    real nominal_ns;
    logic [31:0] radius;
    nominal_ns = period_ns;
    start_run();
    u_apb.wait_limit = 150;
    radius = 32'h0;
    for (int setting = 0; setting < 2; setting++) begin
      link_clocks(core_periods[setting], pclk_periods[setting]);
      foreach (offsets[index]) begin
        link_round(0.0, 0.0, offsets[index], 0.3, -1.0, AXI_ATTR, radius);
        link_round(0.0, 0.0, offsets[index], 9.0, -1.0, AXI_ATTR, radius);
        foreach (lags[lag]) begin
          link_round(offsets[index] + lags[lag], 0.2, offsets[index], 5.0, -1.0, AXI_ATTR, radius);
        end
      end
    end
    link_summary("link_presetn", 1'b1);
    u_apb.wait_limit = 2000;
    link_clocks(nominal_ns, 4.0);
  endtask

  // POWER AFTER A LATE RISE
  // From its fall after a core reset, vdds_req must stay low until vdds_good has fallen.
  bit late_watch = 1'b0;
  realtime late_rise_ns;

  always @(posedge vdds_req) begin
    if (late_watch) begin
      complain($sformatf("vdds_req rose with vdds_good still high from its late rise at %0.3f ns", late_rise_ns));
    end
  end

  // UP with the rail still low, then a core reset from just after edge E0. vdds_req falls at E3, and
  // the regulator raises vdds_good at E3 plus the offset and drops it hold_cycles after E3.
  task automatic power_late_round(input realtime width, input realtime offset, input int hold_cycles);
    logic [31:0] value;
    realtime drop_edge_ns;
    int waited;
    read_reg(POWER_STATUS, value);
    if (value[2:0] != 3'(OFF)) begin
      power_down();
    end
    u_regulator.held_good = 1'b0;
    u_regulator.held = 1'b1;
    write_reg(POWER_CTRL, 32'd1);
    waited = 0;
    while (!vdds_req && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!vdds_req) begin
      complain("vdds_req still low 100 cycles after POWER_CTRL was written 1");
    end

    @(posedge clk);
    drop_edge_ns = $realtime + 3.0 * period_ns;
    fork
      begin
        #(0.05);
        rst_n = 1'b0;
        #(width);
        rst_n = 1'b1;
        expected_attr = ATTR_RESET[11:0];
        write_retry(POWER_CTRL, 32'd1);
      end
      begin
        #(3.0 * period_ns + offset);
        u_regulator.held_good = 1'b1;
        late_rise_ns = $realtime;
      end
      begin
        #(3.0 * period_ns - 0.05);
        if (!vdds_req) begin
          complain("vdds_req fell before the third clk edge after rst_n fell");
        end
        #(0.1);
        if (vdds_req) begin
          complain($sformatf("vdds_req still high after the third clk edge (%0.3f ns) after rst_n fell", drop_edge_ns));
        end
        late_watch = 1'b1;
        #(real'(hold_cycles) * period_ns + 0.25);
        late_watch = 1'b0;
        u_regulator.held_good = 1'b0;
      end
    join
    u_regulator.held = 1'b0;
    wait_power_state(ON, 20000);
  endtask

  task automatic test_power_late_good();
    realtime widths [0:1] = '{0.2, 2.0};
    int rounds;
    set_memory(100, 100, 4, 4, 2, 2);
    u_regulator.rise_cycles = 20;
    u_regulator.fall_cycles = 10;
    start_run();
    rounds = 0;
    foreach (widths[index]) begin
      for (int step = -18; step <= 36; step++) begin
        power_late_round(widths[index], 0.1 * step, 24 + (rounds * 13) % 97);
        rounds++;
      end
    end
    $display("power_late_good: %0d rounds, vdds_good rising 1.8 ns before to 3.6 ns after the fall of vdds_req", rounds);
  endtask

  task automatic test_clusters_off();
    logic [31:0] value;
    int reads;
    load_case(0, "off_frame");
    set_memory(85, 85, 8, 30, 4, 30);
    start_run();

    // Identity and reset values
    expect_reg(ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_reg(AXI_ATTR, ATTR_RESET, 32'hFFFF_FFFF);
    expect_reg(IRQ_STATUS, 32'h0, 32'hFFFF_FFF7);
    write_reg(IRQ_STATUS, 32'h1F);
    expect_reg(STATUS, 32'h0, 32'h0000_0007);
    read_reg(POWER_STATUS, value);
    check_power_status(value);
    check_reset_values();
    check_register_masks();
    check_unmapped();
    check_point_refused();

    // Encode is refused with the clusters off
    reads = u_memory.read_bursts[1] + u_memory.read_bursts[2] + u_memory.read_bursts[3];
    write_reg(ENCODE_CENTROIDS, 32'd4);
    write_reg(ENCODE_K, 32'd8);
    write_reg(ENCODE_SHAPE, 32'h0004_1010);
    write_refused(ENCODE_CMD, 32'd1, "clusters off");

    // Point engine frame
    // Every B is held for more than 2048 cycles, so a point_done raised ahead of its last B shows.
    set_memory(85, 85, 8, 30, 2400, 2600);
    write_reg(IRQ_ENABLE, 32'h1);
    run_sampling(0, 150000);
    run_group(0, 0, 150000);
    start_group(0, 1);
    write_refused(ENCODE_CMD, 32'd1, "clusters off");
    expect_reg(STATUS, {25'b0, 3'(OFF), 4'b0001}, 32'h0000_0073);
    wait_interrupts(POINT_DONE_BIT, 150000, "group");
    check_image(0, "lists1", 0);
    if (u_memory.read_bursts[1] + u_memory.read_bursts[2] + u_memory.read_bursts[3] != reads) begin
      complain("memory was read for an encode while the clusters were off");
    end
    set_memory(85, 85, 8, 30, 4, 30);

    // irq is the level of enabled status bits
    write_reg(IRQ_ENABLE, 32'h0);
    start_group(0, 1);
    do begin
      read_reg(STATUS, value);
    end while (value[0]);
    expect_reg(IRQ_STATUS, 32'h1, 32'h1F);
    if (irq) begin
      complain("irq high with IRQ_ENABLE clear");
    end
    write_reg(IRQ_ENABLE, 32'h1);
    repeat (8) @(posedge clk);
    if (!irq) begin
      complain("irq low with point_done set and enabled");
    end
    write_reg(IRQ_STATUS, 32'h1);
    repeat (8) @(posedge clk);
    if (irq) begin
      complain("irq still high after point_done was cleared");
    end

    // Error responses are sticky until cleared
    write_reg(IRQ_ENABLE, 32'h1);
    u_memory.error_id = 0;
    start_load_sample(0);
    expect_axi_error("a read answered SLVERR");
    wait_interrupts(POINT_DONE_BIT, 150000, "sampling with a read error");
    u_memory.write_error_id = 0;
    start_group(0, 1);
    expect_axi_error("a write answered SLVERR");
    wait_interrupts(POINT_DONE_BIT, 150000, "group with a write error");

    // One centroid, then a layer that searches it alone
    load_case(1, "off_single");
    run_frame(1, 0);

    // Test mode holds the rail request high whatever the sequencer holds
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    if (!vdds_req) begin
      complain("vdds_req low with test_mode high");
    end
    expect_reg(ID, ID_VALUE, 32'hFFFF_FFFF);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    if (vdds_req) begin
      complain("vdds_req high in state OFF after test_mode fell");
    end
  endtask

  task automatic expect_axi_error(input string why);
    logic [31:0] value;
    value = '0;
    for (int poll = 0; poll < 400 && !value[2]; poll++) begin
      read_reg(STATUS, value);
    end
    if (!value[2]) begin
      complain({"STATUS.axi_error not set after ", why});
    end
    expect_reg(IRQ_STATUS, 32'h10, 32'h10);
    write_reg(IRQ_STATUS, 32'h10);
    expect_reg(STATUS, 32'h0, 32'h4);
    expect_reg(IRQ_STATUS, 32'h0, 32'h10);
  endtask

  task automatic check_reset_values();
    logic [11:0] addresses [0:19] = '{IRQ_ENABLE, POINT_COUNT, CENTROID_COUNT, POINT_BASE, CENT_BASE, GROUP_RADIUS,
                                       GROUP_CENTROIDS, GROUP_SEARCH, GROUP_K, LIST_BASE, ENCODE_CENTROIDS, ENCODE_K,
                                       ENCODE_SHAPE, ENCODE_LIST_BASE, FEATURE_BASE, WEIGHT_BASE, OUTPUT_BASE,
                                       POWER_CTRL, PERF_SAMPLE_CYCLES, PERF_ENCODE_CYCLES};
    for (int index = 0; index < 20; index++) begin
      expect_reg(addresses[index], 32'h0, 32'hFFFF_FFFF);
    end
    expect_reg(PERF_FETCH_REQUESTS, 32'h0, 32'hFFFF_FFFF);
    expect_reg(PERF_FETCH_MERGES, 32'h0, 32'hFFFF_FFFF);
  endtask

  task automatic check_register_masks();
    logic [11:0] addresses [0:18] = '{IRQ_ENABLE, POINT_COUNT, CENTROID_COUNT, POINT_BASE, CENT_BASE, GROUP_RADIUS,
                                       GROUP_CENTROIDS, GROUP_SEARCH, GROUP_K, LIST_BASE, ENCODE_CENTROIDS, ENCODE_K,
                                       ENCODE_SHAPE, ENCODE_LIST_BASE, FEATURE_BASE, WEIGHT_BASE, OUTPUT_BASE,
                                       AXI_ATTR, POWER_CTRL};
    logic [31:0] masks [0:18] = '{32'h1F, 32'hFFF, 32'h3FF, 32'hFFFF_FFF0, 32'hFFFF_FFF0, 32'hFFFF_FFFF,
                                  32'h3FF, 32'h3FF, 32'h3F, 32'hFFFF_FFC0, 32'h3FF, 32'h3F,
                                  32'h001F_7F3F, 32'hFFFF_FFC0, 32'hFFFF_FFE0, 32'hFFFF_FFF0, 32'hFFFF_FFF0,
                                  32'hF7F, 32'h0};
    for (int index = 0; index < 19; index++) begin
      if (masks[index] != 0) begin
        write_reg(addresses[index], 32'hFFFF_FFFF);
        expect_reg(addresses[index], masks[index], 32'hFFFF_FFFF);
        write_reg(addresses[index], 32'h5A5A_A5A5);
        expect_reg(addresses[index], 32'h5A5A_A5A5 & masks[index], 32'hFFFF_FFFF);
      end
      write_reg(addresses[index], 32'h0);
      expect_reg(addresses[index], 32'h0, 32'hFFFF_FFFF);
    end
    if (irq) begin
      complain("irq high with no status bit set");
    end
    write_reg(AXI_ATTR, ATTR_RESET);
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [0:6] = '{12'h038, 12'h03C, 12'h064, 12'h06C, 12'h088, 12'h100, 12'hFFC};
    for (int index = 0; index < 7; index++) begin
      logic [31:0] value;
      logic error;
      apb_access(1'b0, addresses[index], 32'h0, value, error);
      if (!error || value != 0) begin
        complain($sformatf("read of unmapped %03h: PSLVERR %b, data %08h", addresses[index], error, value));
      end
      write_refused(addresses[index], 32'hFFFF_FFFF, "unmapped");
    end
  endtask

  // Out-of-range point and group commands start nothing
  task automatic check_point_refused();
    int reads;
    reads = u_memory.read_bursts[0];
    write_reg(POINT_BASE, frame(0, POINT_ADDRESS));
    write_reg(CENT_BASE, frame(0, CENT_ADDRESS));
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] points;
      logic [31:0] centroids;
      logic [31:0] op;
      points = 16;
      centroids = 4;
      op = 1;
      case (trial)
        0: points = 0;
        1: points = 1;
        2: points = 2049;
        3: centroids = 0;
        4: centroids = 17;
        5: begin points = 2048; centroids = 513; end
        6: op = 0;
        default: op = 3;
      endcase
      write_reg(POINT_COUNT, points);
      write_reg(CENTROID_COUNT, centroids);
      write_refused(POINT_CMD, op, $sformatf("N %0d, M0 %0d, op %0d", points, centroids, op));
    end
    write_reg(POINT_COUNT, 32'd16);
    write_reg(CENTROID_COUNT, 32'd4);
    write_reg(GROUP_RADIUS, 32'd100);
    write_reg(GROUP_SEARCH, 32'd0);
    write_reg(LIST_BASE, frame(0, CENT_ADDRESS) + 32'h1000);
    for (int trial = 0; trial < 7; trial++) begin
      logic [31:0] k;
      logic [31:0] centroids;
      logic [31:0] search;
      k = 8;
      centroids = 4;
      search = 0;
      case (trial)
        0: k = 0;
        1: k = 33;
        2: centroids = 0;
        3: centroids = 513;
        4: centroids = 5;
        5: search = 5;
        default: search = 3;
      endcase
      write_reg(GROUP_K, k);
      write_reg(GROUP_CENTROIDS, centroids);
      write_reg(GROUP_SEARCH, search);
      write_refused(POINT_CMD, 32'd2, $sformatf("K %0d, centroids %0d, search %0d with M0 4", k, centroids, search));
    end
    repeat (50) @(posedge clk);
    expect_reg(STATUS, 32'h0, 32'h1);
    if (u_memory.read_bursts[0] != reads) begin
      complain("a refused point command read memory");
    end
  endtask

  // MAIN
  realtime watchdog_ns = 300000.0;

  task automatic run_test(input string name);
    $display("%0.3f ns: test %s", $realtime, name);
    case (name)
      "workload": test_workload();
      "frame": test_frame();
      "limits": test_limits();
      "coalesce": test_coalesce();
      "backpressure": test_backpressure();
      "short_lists": test_short_lists();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_phases": test_reset_phases();
      "power": test_power();
      "power_reset": test_power_reset();
      "short_reset": test_short_reset();
      "clusters_off": test_clusters_off();
      "link_resync": test_link_resync();
      "link_slow_core": test_link_slow_core();
      "link_presetn": test_link_presetn();
      "power_late_good": test_power_late_good();
      default: complain({"unknown test ", name});
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (test == "limits") begin
      watchdog_ns = 900000.0;
    end
    fork
      begin
        #(watchdog_ns);
        $display("ERROR %0.3f ns: watchdog, test %s still running", $realtime, test);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // A run may name several tests, separated by commas, which run in turn from their own resets
    begin
      int first;
      first = 0;
      for (int index = 0; index <= test.len(); index++) begin
        if (index == test.len() || test[index] == ",") begin
          run_test(test.substr(first, index - 1));
          first = index + 1;
        end
      end
    end
    finish_run();
  end

endmodule
