`timescale 1ns/1ps

module rast_tb;
  import rast_tb_pkg::*;

  // The design's own size, as built; the bench follows it.
  localparam int PIXELS_PER_CLOCK = rast_pkg::PIXELS_PER_CLOCK;
  localparam int PROBE_SPACING = 4 / PIXELS_PER_CLOCK;   // cycles between quads of one slice
  localparam int OPENING_MARGIN = 48;     // cycles from a bin's last record to its first quad
  localparam int SLICES = 8;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  longint cycle;
  longint ring_cycle;
  longint max_cycles;
  logic [15:0] core_history;            // rst_n at the last edges of clk, newest in bit 0, high before time 0
  logic [15:0] ring_history;
  logic core_live;
  logic ring_live;

  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    core_history = '1;
    ring_history = '1;
    max_cycles = 400000;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_history <= {core_history[14:0], rst_n};
    if (cycle > max_cycles) begin
      $display("ERROR watchdog: no end after %0d core cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_history <= {ring_history[14:0], ring_rst_n};
  end

  // Checks of protocol and status start a few cycles after a reset.
  assign core_live = &core_history[6:0] && rst_n;
  assign ring_live = &ring_history[4:0] && ring_rst_n;

  // DESIGN
  logic         fab_arvalid;
  logic         fab_arready;
  logic [3:0]   fab_arid;
  logic [39:0]  fab_araddr;
  logic [7:0]   fab_arlen;
  logic [2:0]   fab_arsize;
  logic [1:0]   fab_arburst;
  logic [3:0]   fab_arcache;
  logic [2:0]   fab_arprot;
  logic         fab_rvalid;
  logic         fab_rready;
  logic [3:0]   fab_rid;
  logic [255:0] fab_rdata;
  logic [1:0]   fab_rresp;
  logic         fab_rlast;
  logic         fab_awvalid;
  logic         fab_awready;
  logic [3:0]   fab_awid;
  logic [39:0]  fab_awaddr;
  logic [7:0]   fab_awlen;
  logic [2:0]   fab_awsize;
  logic [1:0]   fab_awburst;
  logic [3:0]   fab_awcache;
  logic [2:0]   fab_awprot;
  logic         fab_wvalid;
  logic         fab_wready;
  logic [511:0] fab_wdata;
  logic [63:0]  fab_wstrb;
  logic         fab_wlast;
  logic         fab_bvalid;
  logic         fab_bready;
  logic [3:0]   fab_bid;
  logic [1:0]   fab_bresp;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [8:0]   scan_out;
  logic         sh_q_valid [8];
  logic         sh_q_ready [8];
  logic [39:0]  sh_q_data [8];
  logic         sh_r_valid [8];
  logic         sh_r_ready [8];
  logic [135:0] sh_r_data [8];
  logic [2:0]   returned_pixels [8];
  int           shader_mode;
  int           shader_ready_percent;
  int           shader_gap_percent;
  int           shader_latency_min;
  int           shader_latency_max;

  rast_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .fab_arvalid    (fab_arvalid),
    .fab_arready    (fab_arready),
    .fab_arid       (fab_arid),
    .fab_araddr     (fab_araddr),
    .fab_arlen      (fab_arlen),
    .fab_arsize     (fab_arsize),
    .fab_arburst    (fab_arburst),
    .fab_arcache    (fab_arcache),
    .fab_arprot     (fab_arprot),
    .fab_rvalid     (fab_rvalid),
    .fab_rready     (fab_rready),
    .fab_rid        (fab_rid),
    .fab_rdata      (fab_rdata),
    .fab_rresp      (fab_rresp),
    .fab_rlast      (fab_rlast),
    .fab_awvalid    (fab_awvalid),
    .fab_awready    (fab_awready),
    .fab_awid       (fab_awid),
    .fab_awaddr     (fab_awaddr),
    .fab_awlen      (fab_awlen),
    .fab_awsize     (fab_awsize),
    .fab_awburst    (fab_awburst),
    .fab_awcache    (fab_awcache),
    .fab_awprot     (fab_awprot),
    .fab_wvalid     (fab_wvalid),
    .fab_wready     (fab_wready),
    .fab_wdata      (fab_wdata),
    .fab_wstrb      (fab_wstrb),
    .fab_wlast      (fab_wlast),
    .fab_bvalid     (fab_bvalid),
    .fab_bready     (fab_bready),
    .fab_bid        (fab_bid),
    .fab_bresp      (fab_bresp),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .sh0_q_valid    (sh_q_valid[0]),
    .sh0_q_ready    (sh_q_ready[0]),
    .sh0_q_data     (sh_q_data[0]),
    .sh0_r_valid    (sh_r_valid[0]),
    .sh0_r_ready    (sh_r_ready[0]),
    .sh0_r_data     (sh_r_data[0]),
    .sh1_q_valid    (sh_q_valid[1]),
    .sh1_q_ready    (sh_q_ready[1]),
    .sh1_q_data     (sh_q_data[1]),
    .sh1_r_valid    (sh_r_valid[1]),
    .sh1_r_ready    (sh_r_ready[1]),
    .sh1_r_data     (sh_r_data[1]),
    .sh2_q_valid    (sh_q_valid[2]),
    .sh2_q_ready    (sh_q_ready[2]),
    .sh2_q_data     (sh_q_data[2]),
    .sh2_r_valid    (sh_r_valid[2]),
    .sh2_r_ready    (sh_r_ready[2]),
    .sh2_r_data     (sh_r_data[2]),
    .sh3_q_valid    (sh_q_valid[3]),
    .sh3_q_ready    (sh_q_ready[3]),
    .sh3_q_data     (sh_q_data[3]),
    .sh3_r_valid    (sh_r_valid[3]),
    .sh3_r_ready    (sh_r_ready[3]),
    .sh3_r_data     (sh_r_data[3]),
    .sh4_q_valid    (sh_q_valid[4]),
    .sh4_q_ready    (sh_q_ready[4]),
    .sh4_q_data     (sh_q_data[4]),
    .sh4_r_valid    (sh_r_valid[4]),
    .sh4_r_ready    (sh_r_ready[4]),
    .sh4_r_data     (sh_r_data[4]),
    .sh5_q_valid    (sh_q_valid[5]),
    .sh5_q_ready    (sh_q_ready[5]),
    .sh5_q_data     (sh_q_data[5]),
    .sh5_r_valid    (sh_r_valid[5]),
    .sh5_r_ready    (sh_r_ready[5]),
    .sh5_r_data     (sh_r_data[5]),
    .sh6_q_valid    (sh_q_valid[6]),
    .sh6_q_ready    (sh_q_ready[6]),
    .sh6_q_data     (sh_q_data[6]),
    .sh6_r_valid    (sh_r_valid[6]),
    .sh6_r_ready    (sh_r_ready[6]),
    .sh6_r_data     (sh_r_data[6]),
    .sh7_q_valid    (sh_q_valid[7]),
    .sh7_q_ready    (sh_q_ready[7]),
    .sh7_q_data     (sh_q_data[7]),
    .sh7_r_valid    (sh_r_valid[7]),
    .sh7_r_ready    (sh_r_ready[7]),
    .sh7_r_data     (sh_r_data[7])
  );

  // LINK PARTNERS
  // The fabric and the shader clusters reset with rst_n, the ring neighbour with ring_rst_n.
  // The partners' reset asserts at the pin and is released through two flip-flops. Released
  // at once, a one-cycle reset let them run on the edge before the core's reset began, and a
  // shader model took a quad there that the slice then forgot.
  // The assertion is level-sensitive, as at a real flip-flop's reset pin: rst_n is already low
  // when the simulation starts, so no falling edge clears the release flip-flops then, and from
  // a random start they could let the models run, and check the ports, on the first edges,
  // before the core's reset has passed its synchronizer and defined the ports (the interface
  // note gives them from the third edge after rst_n falls).
  logic [1:0] partner_release;
  logic partner_rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partner_release <= 2'b00;
    else
      partner_release <= {partner_release[0], 1'b1};
  end

  assign partner_rst_n = partner_release[1] && rst_n;

  rast_tb_memory u_memory (
    .clk         (clk),
    .rst_n       (partner_rst_n),
    .live        (core_live),
    .cycle       (cycle),
    .fab_arvalid (fab_arvalid),
    .fab_arready (fab_arready),
    .fab_arid    (fab_arid),
    .fab_araddr  (fab_araddr),
    .fab_arlen   (fab_arlen),
    .fab_arsize  (fab_arsize),
    .fab_arburst (fab_arburst),
    .fab_arcache (fab_arcache),
    .fab_arprot  (fab_arprot),
    .fab_rvalid  (fab_rvalid),
    .fab_rready  (fab_rready),
    .fab_rid     (fab_rid),
    .fab_rdata   (fab_rdata),
    .fab_rresp   (fab_rresp),
    .fab_rlast   (fab_rlast),
    .fab_awvalid (fab_awvalid),
    .fab_awready (fab_awready),
    .fab_awid    (fab_awid),
    .fab_awaddr  (fab_awaddr),
    .fab_awlen   (fab_awlen),
    .fab_awsize  (fab_awsize),
    .fab_awburst (fab_awburst),
    .fab_awcache (fab_awcache),
    .fab_awprot  (fab_awprot),
    .fab_wvalid  (fab_wvalid),
    .fab_wready  (fab_wready),
    .fab_wdata   (fab_wdata),
    .fab_wstrb   (fab_wstrb),
    .fab_wlast   (fab_wlast),
    .fab_bvalid  (fab_bvalid),
    .fab_bready  (fab_bready),
    .fab_bid     (fab_bid),
    .fab_bresp   (fab_bresp)
  );

  for (genvar link = 0; link < 8; link++) begin : g_shader
    rast_tb_shader #(.LINK(link)) u_shader (
      .clk             (clk),
      .rst_n           (partner_rst_n),
      .live            (core_live),
      .cycle           (cycle),
      .mode            (shader_mode),
      .ready_percent   (shader_ready_percent),
      .gap_percent     (shader_gap_percent),
      .latency_min     (shader_latency_min),
      .latency_max     (shader_latency_max),
      .q_valid         (sh_q_valid[link]),
      .q_ready         (sh_q_ready[link]),
      .q_data          (sh_q_data[link]),
      .r_valid         (sh_r_valid[link]),
      .r_ready         (sh_r_ready[link]),
      .r_data          (sh_r_data[link]),
      .returned_pixels (returned_pixels[link])
    );
  end

  rast_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .live           (ring_live),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ERRORS
  int errors;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  function automatic int model_errors();
    int total;
    total = u_memory.errors + u_ring.errors;
    total += g_shader[0].u_shader.errors + g_shader[1].u_shader.errors;
    total += g_shader[2].u_shader.errors + g_shader[3].u_shader.errors;
    total += g_shader[4].u_shader.errors + g_shader[5].u_shader.errors;
    total += g_shader[6].u_shader.errors + g_shader[7].u_shader.errors;
    return total;
  endfunction

  // IDLE OUTPUTS IN RESET
  // Outputs must be 0 from ten cycles into a long reset, and on the first three edges after
  // any reset of three cycles or more. The synchronizer leaves the start of a reset and the
  // end of a shorter one free.
  logic core_idle_required;

  assign core_idle_required = core_history[11:2] == '0
                              || rst_n && core_history[2:0] == 3'b000
                              || rst_n && core_history[0] && core_history[3:1] == 3'b000
                              || rst_n && core_history[1:0] == 2'b11 && core_history[4:2] == 3'b000;

  always @(posedge clk) begin
    if (core_idle_required) begin
      if (fab_arvalid || fab_rready || fab_awvalid || fab_wvalid || fab_bready)
        fail($sformatf("fabric valid or ready high in reset: ar %0d r %0d aw %0d w %0d b %0d",
                       fab_arvalid, fab_rready, fab_awvalid, fab_wvalid, fab_bready));
      for (int link = 0; link < 8; link++)
        if (sh_q_valid[link] || sh_r_ready[link])
          fail($sformatf("shader link %0d in reset: q_valid %0d r_ready %0d", link, sh_q_valid[link],
                         sh_r_ready[link]));
    end
  end

  // No quad leaves a slice between frames or after an abort.
  always @(posedge clk) begin
    if (rst_n && !u_memory.frame_active)
      for (int link = 0; link < 8; link++)
        if (sh_q_valid[link])
          fail($sformatf("shader link %0d offers quad %h outside a frame", link, sh_q_data[link]));
  end

  // rready and bready are 1 except in reset, and a reset that is caught lasts two cycles at least.
  int rready_low;
  int bready_low;

  initial begin
    rready_low = 0;
    bready_low = 0;
  end

  always @(posedge clk) begin
    if (cycle > 4) begin
      if (fab_rready && rready_low == 1)
        fail("fab_rready low for one cycle only: a reset that is caught is held for two");
      if (fab_bready && bready_low == 1)
        fail("fab_bready low for one cycle only: a reset that is caught is held for two");
    end
    rready_low = fab_rready ? 0 : rready_low + 1;
    bready_low = fab_bready ? 0 : bready_low + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_history[11:2] == '0 && ring_out_valid)
      fail("ring_out_valid high in ring reset");
  end

  // SHADER TOTALS
  function automatic longint pixels_sent();
    longint total;
    total = g_shader[0].u_shader.pixels_sent + g_shader[1].u_shader.pixels_sent;
    total += g_shader[2].u_shader.pixels_sent + g_shader[3].u_shader.pixels_sent;
    total += g_shader[4].u_shader.pixels_sent + g_shader[5].u_shader.pixels_sent;
    total += g_shader[6].u_shader.pixels_sent + g_shader[7].u_shader.pixels_sent;
    return total;
  endfunction

  function automatic int outstanding_quads();
    int total;
    total = g_shader[0].u_shader.outstanding() + g_shader[1].u_shader.outstanding();
    total += g_shader[2].u_shader.outstanding() + g_shader[3].u_shader.outstanding();
    total += g_shader[4].u_shader.outstanding() + g_shader[5].u_shader.outstanding();
    total += g_shader[6].u_shader.outstanding() + g_shader[7].u_shader.outstanding();
    return total;
  endfunction

  function automatic logic [31:0] quad_signatures();
    logic [31:0] total;
    total = g_shader[0].u_shader.signature + g_shader[1].u_shader.signature;
    total += g_shader[2].u_shader.signature + g_shader[3].u_shader.signature;
    total += g_shader[4].u_shader.signature + g_shader[5].u_shader.signature;
    total += g_shader[6].u_shader.signature + g_shader[7].u_shader.signature;
    return total;
  endfunction

  function automatic longint shader_count(input int what, input longint limit);
    longint total;
    total = g_shader[0].u_shader.count(what, limit) + g_shader[1].u_shader.count(what, limit);
    total += g_shader[2].u_shader.count(what, limit) + g_shader[3].u_shader.count(what, limit);
    total += g_shader[4].u_shader.count(what, limit) + g_shader[5].u_shader.count(what, limit);
    total += g_shader[6].u_shader.count(what, limit) + g_shader[7].u_shader.count(what, limit);
    return total;
  endfunction

  function automatic void log_quads(input bit enable);
    g_shader[0].u_shader.logging = enable;
    g_shader[1].u_shader.logging = enable;
    g_shader[2].u_shader.logging = enable;
    g_shader[3].u_shader.logging = enable;
    g_shader[4].u_shader.logging = enable;
    g_shader[5].u_shader.logging = enable;
    g_shader[6].u_shader.logging = enable;
    g_shader[7].u_shader.logging = enable;
  endfunction

  function automatic void clear_shader_bins();
    g_shader[0].u_shader.clear_bins();
    g_shader[1].u_shader.clear_bins();
    g_shader[2].u_shader.clear_bins();
    g_shader[3].u_shader.clear_bins();
    g_shader[4].u_shader.clear_bins();
    g_shader[5].u_shader.clear_bins();
    g_shader[6].u_shader.clear_bins();
    g_shader[7].u_shader.clear_bins();
  endfunction

  function automatic longint link_count(input int link, input int what);
    case (link)
      0: return g_shader[0].u_shader.count(what, 0);
      1: return g_shader[1].u_shader.count(what, 0);
      2: return g_shader[2].u_shader.count(what, 0);
      3: return g_shader[3].u_shader.count(what, 0);
      4: return g_shader[4].u_shader.count(what, 0);
      5: return g_shader[5].u_shader.count(what, 0);
      6: return g_shader[6].u_shader.count(what, 0);
      default: return g_shader[7].u_shader.count(what, 0);
    endcase
  endfunction

  function automatic bit link_took(input int link, input int tag);
    case (link)
      0: return g_shader[0].u_shader.first_quad.exists(tag);
      1: return g_shader[1].u_shader.first_quad.exists(tag);
      2: return g_shader[2].u_shader.first_quad.exists(tag);
      3: return g_shader[3].u_shader.first_quad.exists(tag);
      4: return g_shader[4].u_shader.first_quad.exists(tag);
      5: return g_shader[5].u_shader.first_quad.exists(tag);
      6: return g_shader[6].u_shader.first_quad.exists(tag);
      default: return g_shader[7].u_shader.first_quad.exists(tag);
    endcase
  endfunction

  function automatic longint link_first_quad(input int link, input int tag);
    case (link)
      0: return g_shader[0].u_shader.first_quad.exists(tag) ? g_shader[0].u_shader.first_quad[tag] : -1;
      1: return g_shader[1].u_shader.first_quad.exists(tag) ? g_shader[1].u_shader.first_quad[tag] : -1;
      2: return g_shader[2].u_shader.first_quad.exists(tag) ? g_shader[2].u_shader.first_quad[tag] : -1;
      3: return g_shader[3].u_shader.first_quad.exists(tag) ? g_shader[3].u_shader.first_quad[tag] : -1;
      4: return g_shader[4].u_shader.first_quad.exists(tag) ? g_shader[4].u_shader.first_quad[tag] : -1;
      5: return g_shader[5].u_shader.first_quad.exists(tag) ? g_shader[5].u_shader.first_quad[tag] : -1;
      6: return g_shader[6].u_shader.first_quad.exists(tag) ? g_shader[6].u_shader.first_quad[tag] : -1;
      default: return g_shader[7].u_shader.first_quad.exists(tag) ? g_shader[7].u_shader.first_quad[tag] : -1;
    endcase
  endfunction

  // Cycle of the last return of a bin on any link, or -1.
  function automatic longint last_return_of(input int tag);
    longint latest;
    latest = -1;
    if (g_shader[0].u_shader.last_return.exists(tag) && g_shader[0].u_shader.last_return[tag] > latest)
      latest = g_shader[0].u_shader.last_return[tag];
    if (g_shader[1].u_shader.last_return.exists(tag) && g_shader[1].u_shader.last_return[tag] > latest)
      latest = g_shader[1].u_shader.last_return[tag];
    if (g_shader[2].u_shader.last_return.exists(tag) && g_shader[2].u_shader.last_return[tag] > latest)
      latest = g_shader[2].u_shader.last_return[tag];
    if (g_shader[3].u_shader.last_return.exists(tag) && g_shader[3].u_shader.last_return[tag] > latest)
      latest = g_shader[3].u_shader.last_return[tag];
    if (g_shader[4].u_shader.last_return.exists(tag) && g_shader[4].u_shader.last_return[tag] > latest)
      latest = g_shader[4].u_shader.last_return[tag];
    if (g_shader[5].u_shader.last_return.exists(tag) && g_shader[5].u_shader.last_return[tag] > latest)
      latest = g_shader[5].u_shader.last_return[tag];
    if (g_shader[6].u_shader.last_return.exists(tag) && g_shader[6].u_shader.last_return[tag] > latest)
      latest = g_shader[6].u_shader.last_return[tag];
    if (g_shader[7].u_shader.last_return.exists(tag) && g_shader[7].u_shader.last_return[tag] > latest)
      latest = g_shader[7].u_shader.last_return[tag];
    return latest;
  endfunction

  function automatic void set_shaders(input int mode, input int ready_percent, input int gap_percent,
                                      input int latency_min, input int latency_max);
    shader_mode = mode;
    shader_ready_percent = ready_percent;
    shader_gap_percent = gap_percent;
    shader_latency_min = latency_min;
    shader_latency_max = latency_max;
  endfunction

  function automatic void seed_models(input int seed);
    u_memory.random_state = random_seed(seed, 1);
    u_ring.random_state = random_seed(seed, 2);
    g_shader[0].u_shader.random_state = random_seed(seed, 10);
    g_shader[1].u_shader.random_state = random_seed(seed, 11);
    g_shader[2].u_shader.random_state = random_seed(seed, 12);
    g_shader[3].u_shader.random_state = random_seed(seed, 13);
    g_shader[4].u_shader.random_state = random_seed(seed, 14);
    g_shader[5].u_shader.random_state = random_seed(seed, 15);
    g_shader[6].u_shader.random_state = random_seed(seed, 16);
    g_shader[7].u_shader.random_state = random_seed(seed, 17);
  endfunction

  function automatic void set_fabric(input int ready_percent, input int valid_percent,
                                     input int latency_max);
    u_memory.ar_ready_percent = ready_percent;
    u_memory.aw_ready_percent = ready_percent;
    u_memory.w_ready_percent = ready_percent;
    u_memory.r_valid_percent = valid_percent;
    u_memory.b_valid_percent = valid_percent;
    u_memory.read_latency_max = latency_max;
    u_memory.write_latency_max = latency_max;
  endfunction

  // CASE FILES
  string case_name;
  logic [31:0] cfg [CFG_WORDS];
  logic [255:0] expected [MEM_WORDS];

  function automatic int frame_word(input int frame, input int field);
    return int'(cfg[CFG_FRAMES + CFG_FRAME_WORDS * frame + field]);
  endfunction

  function automatic logic [31:0] frame_register(input int frame, input logic [7:0] index);
    return cfg[CFG_FRAMES + CFG_FRAME_WORDS * frame + int'(index) - 2];
  endfunction

  task automatic load_case(input string name);
    string path;
    case_name = name;
    for (int i = 0; i < MEM_WORDS; i++) begin
      u_memory.words[i] = fill_word(i);
      expected[i] = SENTINEL;
    end
    for (int i = 0; i < CFG_WORDS; i++)
      cfg[i] = '0;
    path = {"tests/cases/", name, ".mem"};
    $readmemh(path, u_memory.words);
    path = {"tests/cases/", name, ".cfg"};
    $readmemh(path, cfg);
    path = {"tests/cases/", name, ".exp"};
    $readmemh(path, expected);
    if (cfg[0] == 0 && name != "")
      fail($sformatf("case %s has no frames; run model/gen_cases.py", name));
    u_memory.read_error_count = int'(cfg[1]);
    u_memory.write_error_count = int'(cfg[2]);
    for (int i = 0; i < MAX_ERRORS; i++) begin
      u_memory.read_error_word[i] = int'(cfg[CFG_READ_ERRORS + i]);
      u_memory.write_error_word[i] = int'(cfg[CFG_WRITE_ERRORS + i]);
    end
    $display("case %s: %0d frames", name, cfg[0]);
  endtask

  // OPERATIONS
  // Tests hand ring accesses and frame steps to one server process, so that each step's
  // code exists once however often a test calls it.
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_EXPECT_ERROR = 3;
  localparam int OP_WAIT_IDLE = 4;
  localparam int OP_CONFIGURE = 5;
  localparam int OP_START = 6;
  localparam int OP_WAIT_FRAME = 7;
  localparam int OP_CHECK = 8;

  bit op_pending;
  int op_code;
  int op_frame;
  logic [1:0] op_kind;
  logic [7:0] op_index;
  logic [31:0] op_data;
  bit op_flag;
  longint op_limit;
  string op_text;
  logic [31:0] op_result;

  task automatic perform(input int code, input int frame, input logic [1:0] kind, input logic [7:0] index,
                         input logic [31:0] data, input bit flag, input longint limit, input string text);
    op_code = code;
    op_frame = frame;
    op_kind = kind;
    op_index = index;
    op_data = data;
    op_flag = flag;
    op_limit = limit;
    op_text = text;
    op_pending = 1'b1;
    wait (!op_pending);
  endtask

  task automatic ring_read(input logic [7:0] index, output logic [31:0] data);
    perform(OP_READ, 0, KIND_READ, index, 32'd0, 1'b0, 0, "");
    data = op_result;
  endtask

  task automatic ring_write(input logic [7:0] index, input logic [31:0] data, input bit expect_error);
    perform(OP_WRITE, 0, KIND_WRITE, index, data, expect_error, 0, "");
  endtask

  task automatic ring_expect(input logic [7:0] index, input logic [31:0] value, input string what);
    perform(OP_EXPECT, 0, KIND_READ, index, value, 1'b0, 0, what);
  endtask

  task automatic ring_error(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data);
    perform(OP_EXPECT_ERROR, 0, kind, index, data, 1'b0, 0, "");
  endtask

  // Waits for STATUS to show the core idle and out of reset.
  task automatic wait_idle(input longint limit, input string what);
    perform(OP_WAIT_IDLE, 0, KIND_READ, REG_STATUS, 32'd0, 1'b0, limit, what);
  endtask

  task automatic configure(input int frame);
    perform(OP_CONFIGURE, frame, KIND_WRITE, 8'd0, 32'd0, 1'b0, 0, "");
  endtask

  task automatic start_frame(input int frame);
    perform(OP_START, frame, KIND_WRITE, REG_CTRL, 32'd1, 1'b0, 0, "");
  endtask

  task automatic wait_frame(input longint limit);
    perform(OP_WAIT_FRAME, 0, KIND_READ, REG_STATUS, 32'd0, 1'b0, limit, "");
  endtask

  task automatic check_frame(input int frame);
    perform(OP_CHECK, frame, KIND_READ, 8'd0, 32'd0, 1'b0, 0, "");
  endtask

  task automatic run_frame(input int frame);
    configure(frame);
    start_frame(frame);
    wait_frame(200000);
    check_frame(frame);
  endtask

  // FRAMES
  int current_frame;
  longint frame_start_cycle;
  longint frame_end_cycle;
  logic [31:0] pixels_before;
  logic [31:0] busy_before;
  longint sent_before;
  logic [31:0] signature_before;
  longint bursts_before;
  longint error_responses_before;
  logic [31:0] extra_flags;             // flags the scenario raises on top of the frame's own
  logic [31:0] busy_cycles;             // change of BUSY_CYCLES over the last frame checked
  bit tile_written [int];

  function automatic bit descriptor_failed(input int word);
    for (int i = 0; i < u_memory.read_error_count; i++)
      if (u_memory.read_error_word[i] == word)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int table_word(input int frame);
    return int'(((64'(frame_register(frame, 8'h03)) << 32 | 64'(frame_register(frame, 8'h02)))
                 - 64'(MEM_BASE)) / 32);
  endfunction

  // Bursts, strobes and tile passes that the frame must write.
  function automatic void expect_frame(input int frame);
    int width;
    int height;
    int passes;
    logic [31:0] depth_control;
    logic [31:0] color_high;
    logic [31:0] depth_high;
    u_memory.clear_frame();
    depth_control = frame_register(frame, 8'h0E);
    color_high = frame_register(frame, 8'h06);
    depth_high = frame_register(frame, 8'h09);
    width = int'(frame_register(frame, 8'h0B) & 32'hFFFF);
    height = int'(frame_register(frame, 8'h0B) >> 16);
    passes = depth_control[4] ? 2 : 1;
    u_memory.surface_width = width;
    u_memory.read_start = frame_word(frame, F_READ_START);
    u_memory.read_words = frame_word(frame, F_READ_WORDS);
    u_memory.table_start = table_word(frame);
    u_memory.table_words = int'(frame_register(frame, 8'h04) & 32'hFFFF);
    tile_written.delete();
    for (int b = 0; b < int'(frame_register(frame, 8'h04) & 32'hFFFF); b++) begin
      logic [255:0] desc;
      int tile_x;
      int tile_y;
      if (descriptor_failed(table_word(frame) + b))
        continue;
      desc = u_memory.words[table_word(frame) + b];
      tile_x = int'(desc[7:0]);
      tile_y = int'(desc[15:8]);
      tile_written[tile_y * 256 + tile_x] = 1'b1;
      if (32 * tile_x >= width)
        continue;
      for (int pass = 0; pass < passes; pass++) begin
        logic [39:0] base;
        logic [39:0] pitch;
        base = pass == 0 ? {color_high[7:0], frame_register(frame, 8'h05)}
                         : {depth_high[7:0], frame_register(frame, 8'h08)};
        pitch = 40'(pass == 0 ? frame_register(frame, 8'h07) : frame_register(frame, 8'h0A));
        for (int y = 0; y < 32; y++)
          if (32 * tile_y + y < height)
            u_memory.expect_burst(base + 40'(32 * tile_y + y) * pitch + 40'(128 * tile_x),
                                  32 * tile_x, pass << 16 | tile_y << 8 | tile_x);
      end
    end
    u_memory.frame_active = 1'b1;
  endfunction

  // Expected word of a surface: the case file's, else fill with the clear value on written rows.
  function automatic logic [255:0] expected_word(input int frame, input int word, input bit depth_surface);
    logic [255:0] value;
    int start;
    int pitch;
    int width;
    int height;
    int offset;
    int row;
    int column;
    logic [31:0] clear;
    if (expected[word] != SENTINEL)
      return expected[word];
    value = fill_word(word);
    start = depth_surface ? frame_word(frame, F_DEPTH_START) : frame_word(frame, F_COLOR_START);
    pitch = int'(depth_surface ? frame_register(frame, 8'h0A) : frame_register(frame, 8'h07));
    clear = depth_surface ? frame_register(frame, 8'h0D) : frame_register(frame, 8'h0C);
    width = int'(frame_register(frame, 8'h0B) & 32'hFFFF);
    height = int'(frame_register(frame, 8'h0B) >> 16);
    offset = 32 * (word - start);
    row = offset / pitch;
    column = (offset % pitch) / 4;
    if (row < height && tile_written.exists((row / 32) * 256 + column / 32))
      for (int lane = 0; lane < 8; lane++)
        if (column + lane < width)
          value[32 * lane +: 32] = clear;
    return value;
  endfunction

  function automatic void compare_surface(input int frame, input bit depth_surface);
    int start;
    int words;
    int pitch;
    int mismatches;
    string surface;
    start = depth_surface ? frame_word(frame, F_DEPTH_START) : frame_word(frame, F_COLOR_START);
    words = depth_surface ? frame_word(frame, F_DEPTH_WORDS) : frame_word(frame, F_COLOR_WORDS);
    pitch = int'(depth_surface ? frame_register(frame, 8'h0A) : frame_register(frame, 8'h07));
    surface = depth_surface ? "depth" : "color";
    mismatches = 0;
    for (int word = start; word < start + words; word++) begin
      logic [255:0] want;
      logic [255:0] seen;
      want = expected_word(frame, word, depth_surface);
      seen = u_memory.words[word];
      if (seen != want) begin
        mismatches++;
        for (int lane = 0; lane < 8 && mismatches <= 6; lane++)
          if (seen[32 * lane +: 32] != want[32 * lane +: 32]) begin
            int offset;
            offset = 32 * (word - start) + 4 * lane;
            fail($sformatf("%s frame %0d %s pixel (%0d, %0d) in tile (%0d, %0d): expected %h, seen %h",
                           case_name, frame, surface, (offset % pitch) / 4, offset / pitch,
                           (offset % pitch) / 128, offset / pitch / 32, want[32 * lane +: 32],
                           seen[32 * lane +: 32]));
            break;
          end
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s frame %0d %s surface: %0d of %0d words differ", case_name, frame, surface,
                     mismatches, words));
  endfunction

  // Every descriptor and every record of a good descriptor is read exactly once.
  function automatic void check_reads(input int frame);
    int wanted [int];
    int bin_count;
    int wrong;
    bin_count = int'(frame_register(frame, 8'h04) & 32'hFFFF);
    for (int b = 0; b < bin_count; b++) begin
      logic [255:0] desc;
      int first;
      wanted[table_word(frame) + b] = 1;
      if (descriptor_failed(table_word(frame) + b))
        continue;
      desc = u_memory.words[table_word(frame) + b];
      first = int'((desc[71:32] - MEM_BASE) / 32);
      for (int r = 0; r < int'(desc[31:16]); r++)
        wanted[first + r] = 1;
    end
    wrong = 0;
    foreach (wanted[word])
      if (!u_memory.read_count.exists(word) || u_memory.read_count[word] != 1) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s frame %0d: word %h read %0d times", case_name, frame, MEM_BASE + 40'(32 * word),
                         u_memory.read_count.exists(word) ? u_memory.read_count[word] : 0));
      end
    foreach (u_memory.read_count[word])
      if (!wanted.exists(word)) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s frame %0d: word %h read, which is neither a descriptor nor a record",
                         case_name, frame, MEM_BASE + 40'(32 * word)));
      end
  endfunction

  // Every slot is free when a frame starts, and the first 16 bins are assigned long before a slot
  // frees, so they go two to a slice in order, lowest-numbered slice first.
  function automatic void check_assignment(input int frame);
    int assigned;
    assigned = 0;
    for (int b = 0; b < int'(frame_register(frame, 8'h04) & 32'hFFFF) && assigned < 16; b++) begin
      if (descriptor_failed(table_word(frame) + b))
        continue;
      for (int link = 0; link < 8; link++)
        if (link != assigned / 2 && link_took(link, b % 4096))
          fail($sformatf("%s frame %0d: bin %0d rendered on slice %0d, not %0d", case_name, frame, b, link,
                         assigned / 2));
      assigned++;
    end
  endfunction

  // No address or data of a tile's color pass moves before the last return of its bin.
  function automatic void check_writeback_order(input int frame);
    for (int b = 0; b < int'(frame_register(frame, 8'h04) & 32'hFFFF); b++) begin
      logic [255:0] desc;
      int tile;
      longint first;
      longint returned;
      if (descriptor_failed(table_word(frame) + b))
        continue;
      desc = u_memory.words[table_word(frame) + b];
      tile = int'(desc[15:8]) << 8 | int'(desc[7:0]);
      first = -1;
      if (u_memory.tile_address.exists(tile))
        first = u_memory.tile_address[tile];
      if (u_memory.tile_first.exists(tile) && (first < 0 || u_memory.tile_first[tile] < first))
        first = u_memory.tile_first[tile];
      returned = last_return_of(b % 4096);
      if (first >= 0 && returned >= first)
        fail($sformatf("%s frame %0d: tile (%0d, %0d) of bin %0d written from cycle %0d, before its return at %0d",
                       case_name, frame, desc[7:0], desc[15:8], b, first, returned));
    end
  endfunction

  // Refills a frame's surfaces before it is rendered again.
  function automatic void refill(input int frame);
    for (int word = frame_word(frame, F_COLOR_START);
         word < frame_word(frame, F_COLOR_START) + frame_word(frame, F_COLOR_WORDS); word++)
      u_memory.words[word] = fill_word(word);
    for (int word = frame_word(frame, F_DEPTH_START);
         word < frame_word(frame, F_DEPTH_START) + frame_word(frame, F_DEPTH_WORDS); word++)
      u_memory.words[word] = fill_word(word);
  endfunction

  // SERVER
  task automatic serve_access(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data,
                              output logic [31:0] result, output logic error_bit);
    logic [7:0] tag;
    bit arrived;
    tag = u_ring.post(kind, index, data);
    u_ring.collect(tag, result, error_bit, arrived);
    if (!arrived)
      fail($sformatf("no response to the %s of register %02h", kind == KIND_READ ? "read" : "write", index));
  endtask

  task automatic serve_configure(input int frame);
    logic [7:0] tags [14];
    logic [31:0] data;
    logic error_bit;
    bit arrived;
    for (int r = 0; r < 14; r++)
      tags[r] = u_ring.post(KIND_WRITE, 8'(r + 2), frame_register(frame, 8'(r + 2)));
    for (int r = 0; r < 14; r++) begin
      u_ring.collect(tags[r], data, error_bit, arrived);
      if (!arrived || error_bit)
        fail($sformatf("frame %0d: write of register %02h arrived %0d error %0d", frame, r + 2,
                       arrived, error_bit));
    end
  endtask

  // Status registers at the end of a frame, read in one pass.
  task automatic serve_check(input int frame);
    logic [7:0] index [6];
    logic [31:0] want [6];
    logic [31:0] value [6];
    logic [31:0] flags;
    string name;
    name = $sformatf("%s frame %0d", case_name, frame);
    flags = 32'(frame_word(frame, F_ERROR_FLAGS)) | extra_flags;
    index = '{REG_BINS_DONE, REG_ERROR_FLAGS, REG_STATUS, REG_SKIPPED, REG_PIXELS, REG_BUSY_CYCLES};
    want[0] = 32'(frame_word(frame, F_BINS_DONE));
    want[1] = flags;
    want[2] = {29'd0, flags != 0, 2'b00};
    want[3] = 32'(frame_word(frame, F_SKIPPED));
    want[4] = pixels_before + 32'(frame_word(frame, F_PIXELS));
    want[5] = 32'd0;
    for (int i = 0; i < 6; i++) begin
      logic error_bit;
      serve_access(KIND_READ, index[i], 32'd0, value[i], error_bit);
      if (i < 5 && value[i] != want[i])
        fail($sformatf("%s: register %02h reads %h, expected %h", name, index[i], value[i], want[i]));
    end
    busy_cycles = value[5] - busy_before;
    if (value[5] == busy_before || value[5] - busy_before > 32'(frame_end_cycle - frame_start_cycle + 64))
      fail($sformatf("%s: BUSY_CYCLES went from %0d to %0d over %0d cycles", name, busy_before, value[5],
                     frame_end_cycle - frame_start_cycle));

    if (quad_signatures() - signature_before != 32'(frame_word(frame, F_QUAD_SUM)))
      fail($sformatf("%s: the quads sent to the shaders differ from the model's (signature %h, expected %h)",
                     name, quad_signatures() - signature_before, frame_word(frame, F_QUAD_SUM)));
    check_writeback_order(frame);
    check_assignment(frame);
    if (pixels_sent() - sent_before != longint'(frame_word(frame, F_PIXELS)))
      fail($sformatf("%s: %0d pixels sent to the shaders, expected %0d", name,
                     pixels_sent() - sent_before, frame_word(frame, F_PIXELS)));
    if (outstanding_quads() != 0)
      fail($sformatf("%s: %0d quads without a return at the end of the frame", name, outstanding_quads()));
    if (u_memory.write_bursts - bursts_before != longint'(frame_word(frame, F_BURSTS)))
      fail($sformatf("%s: %0d write bursts, expected %0d", name, u_memory.write_bursts - bursts_before,
                     frame_word(frame, F_BURSTS)));
    void'(u_memory.missing_bursts());
    check_reads(frame);
    if (u_memory.write_address.size() + u_memory.response_code.size() != 0 || fab_bvalid)
      fail($sformatf("%s: busy fell with %0d write responses outstanding", name,
                     u_memory.write_address.size() + u_memory.response_code.size() + int'(fab_bvalid)));
    if (u_memory.read_address.size() != 0)
      fail($sformatf("%s: busy fell with %0d reads outstanding", name, u_memory.read_address.size()));
    if (u_memory.beat_data.size() != 0)
      fail($sformatf("%s: busy fell with %0d write beats taken whose address never came", name,
                     u_memory.beat_data.size()));

    for (int surface = 0; surface < 2; surface++)
      if (surface == 0 || frame_word(frame, F_DEPTH_WORDS) > 0)
        compare_surface(frame, surface == 1);
    $display("%s: %0d bins, %0d pixels, %0d bursts, %0d cycles", name, frame_word(frame, F_BINS_DONE),
             frame_word(frame, F_PIXELS), frame_word(frame, F_BURSTS), frame_end_cycle - frame_start_cycle);

    u_memory.frame_active = 1'b0;
    if (flags != 0) begin
      logic [31:0] result;
      logic error_bit;
      serve_access(KIND_WRITE, REG_ERROR_FLAGS, flags, result, error_bit);
      serve_access(KIND_READ, REG_ERROR_FLAGS, 32'd0, result, error_bit);
      if (result != 0)
        fail($sformatf("%s: ERROR_FLAGS %h after clearing", name, result));
    end
  endtask

  initial begin
    op_pending = 1'b0;
    forever begin
      logic [31:0] result;
      logic error_bit;
      longint start;
      wait (op_pending);
      case (op_code)
        OP_READ, OP_WRITE, OP_EXPECT, OP_EXPECT_ERROR: begin
          serve_access(op_kind, op_index, op_data, result, error_bit);
          op_result = result;
          if (op_code == OP_READ && error_bit)
            fail($sformatf("read of register %02h answered with an error", op_index));
          if (op_code == OP_WRITE && error_bit != op_flag)
            fail($sformatf("write of %h to register %02h: error bit %0d, expected %0d", op_data, op_index,
                           error_bit, op_flag));
          if (op_code == OP_EXPECT && (error_bit || result != op_data))
            fail($sformatf("%s: register %02h reads %h (error %0d), expected %h", op_text, op_index, result,
                           error_bit, op_data));
          if (op_code == OP_EXPECT_ERROR && !error_bit)
            fail($sformatf("%s of register %02h answered without an error",
                           op_kind == KIND_READ ? "read" : "write", op_index));
        end
        OP_WAIT_IDLE, OP_WAIT_FRAME: begin
          start = cycle;
          forever begin
            serve_access(KIND_READ, REG_STATUS, 32'd0, result, error_bit);
            if (result[1:0] == 2'b00)
              break;
            if (cycle - start > op_limit) begin
              fail($sformatf("%s: STATUS %h after %0d cycles", op_code == OP_WAIT_IDLE ? op_text
                             : $sformatf("frame %0d of %s did not end", current_frame, case_name),
                             result, cycle - start));
              break;
            end
          end
          frame_end_cycle = cycle;
        end
        OP_CONFIGURE: serve_configure(op_frame);
        OP_START: begin
          current_frame = op_frame;
          extra_flags = '0;
          expect_frame(op_frame);
          serve_access(KIND_READ, REG_PIXELS, 32'd0, pixels_before, error_bit);
          serve_access(KIND_READ, REG_BUSY_CYCLES, 32'd0, busy_before, error_bit);
          sent_before = pixels_sent();
          signature_before = quad_signatures();
          clear_shader_bins();
          bursts_before = u_memory.write_bursts;
          error_responses_before = u_memory.error_responses;
          serve_access(KIND_WRITE, REG_CTRL, 32'd1, result, error_bit);
          if (error_bit)
            fail($sformatf("start of frame %0d of %s rejected", op_frame, case_name));
          frame_start_cycle = cycle;
        end
        OP_CHECK: serve_check(op_frame);
        default: fail($sformatf("unknown operation %0d", op_code));
      endcase
      op_pending = 1'b0;
    end
  end

  // RESET DRIVERS
  // A pulse starts at a fraction of the period after an edge and spans exactly that many edges.
  longint reset_cycle;                  // first edge that samples a core reset pulse

  task automatic core_reset(input int edges, input real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    reset_cycle = cycle;
    repeat (edges) @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int edges, input real phase);
    @(posedge ring_clk);
    #(5.0 * phase);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(5.0 * phase);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_expect(REG_ID, 32'h52415354, "after reset");
    wait_idle(4000, "after reset");
  endtask

  // WORKLOAD WINDOW
  localparam longint WINDOW = 2048;
  bit window_armed;
  bit window_open;
  bit window_done;
  longint window_begin;
  longint window_pixels;
  longint window_link_pixels [8];
  longint window_returns [8];
  longint window_writes;

  always @(posedge clk) begin
    if (window_armed && !window_open && !window_done) begin
      bit all_rendering;
      all_rendering = 1'b1;
      for (int link = 0; link < 8; link++)
        if (window_returns[link] == 0)
          all_rendering = 1'b0;
      for (int link = 0; link < 8; link++)
        if (returned_pixels[link] != 0)
          window_returns[link]++;
      if (all_rendering) begin
        window_open = 1'b1;
        window_begin = cycle + 32;
        window_writes = u_memory.write_beats + u_memory.write_bursts;
      end
    end else if (window_open) begin
      if (cycle > window_begin && cycle <= window_begin + WINDOW) begin
        for (int link = 0; link < 8; link++) begin
          window_pixels += longint'(returned_pixels[link]);
          window_link_pixels[link] += longint'(returned_pixels[link]);
        end
      end
      if (cycle == window_begin + WINDOW) begin
        window_open = 1'b0;
        window_done = 1'b1;
        window_writes = u_memory.write_beats + u_memory.write_bursts - window_writes;
      end
    end
  end

  // TESTS
  task automatic test_workload();
    load_case("workload");
    set_fabric(100, 100, 4);
    set_shaders(SHADER_ORDERED, 100, 0, 6, 6);
    power_on();
    configure(0);
    window_armed = 1'b1;
    start_frame(0);
    wait_frame(100000);
    check_frame(0);
    if (!window_done) begin
      fail("workload: the measurement window never completed");
    end else begin
      if (window_writes != 0)
        fail($sformatf("workload: %0d writeback transfers inside the window", window_writes));
      for (int link = 0; link < 8; link++) begin
        $display("workload: slice %0d blended %0d pixels in the window", link, window_link_pixels[link]);
        if (window_link_pixels[link] == 0)
          fail($sformatf("workload: slice %0d idle in the window", link));
      end
      $display("FIGURE pixels_per_clock %0.3f", real'(window_pixels) / real'(WINDOW));

      // A slice retires PIXELS_PER_CLOCK pixels per cycle outside writeback.
      if (real'(window_pixels) / real'(WINDOW) < 0.97 * real'(SLICES * PIXELS_PER_CLOCK))
        fail($sformatf("workload: %0.3f pixels per clock, below %0d at %0d pixels per slice",
                       real'(window_pixels) / real'(WINDOW), SLICES * PIXELS_PER_CLOCK, PIXELS_PER_CLOCK));
    end
  endtask

  // Seeds seed to seed + seeds - 1, each from its own power-on, as one run.
  task automatic test_random(input int seed, input int seeds);
    for (int current = seed; current < seed + seeds; current++) begin
      int variant;
      variant = (current - 1) % 4 + 1;
      $display("random: seed %0d", current);
      seed_models(current);
      load_case($sformatf("random%0d", variant));
      set_fabric(30 + (current * 17) % 60, 40 + (current * 23) % 60, 24);
      set_shaders(SHADER_RANDOM, 30 + (current * 13) % 70, (current * 7) % 50, 1, 40);
      u_ring.traffic_percent = 30;
      power_on();
      for (int frame = 0; frame < int'(cfg[0]); frame++)
        run_frame(frame);
    end
  endtask

  // Returns held 64 at a time and sent back newest first on consecutive cycles. At 2 pixels per
  // clock the blend takes one every other cycle, so the slice must lower sh_r_ready.
  task automatic test_return_burst();
    longint bursts;
    longint held;
    load_case("burst");
    set_fabric(100, 100, 4);
    set_shaders(SHADER_BURST, 100, 0, 0, 0);
    power_on();
    for (int frame = 0; frame < int'(cfg[0]); frame++)
      run_frame(frame);
    bursts = shader_count(COUNT_FULL_BURSTS, 0);
    held = shader_count(COUNT_HELD_RETURNS, 0);
    $display("return_burst: %0d bursts of %0d returns, %0d cycles with a return held by r_ready low",
             bursts, BURST_QUADS, held);
    for (int link = 0; link < 8; link++)
      if (link_count(link, COUNT_FULL_BURSTS) < 4)
        fail($sformatf("return_burst: only %0d full bursts on link %0d", link_count(link, COUNT_FULL_BURSTS),
                       link));
    if (PIXELS_PER_CLOCK < 4 && held == 0)
      fail("return_burst: r_ready never fell, so no return was held");
  endtask

  // Write data held off for 1 to 40 cycles at a time, with 1 to 10 between, while every slice writes back.
  task automatic test_write_stall();
    int unstalled;
    longint ahead;
    longint waits;
    longint held;
    longint early;
    longint bursts;
    logic [31:0] status;
    load_case("store");
    set_fabric(100, 100, 0);
    set_shaders(SHADER_ORDERED, 100, 0, 2, 2);
    u_memory.w_stall_max = 40;
    power_on();
    configure(0);
    start_frame(0);
    wait_frame(100000);
    unstalled = 0;
    foreach (u_memory.tile_beats_expected[tile])
      if (!u_memory.tile_stalls.exists(tile))
        unstalled++;
    $display("write_stall: %0d cycles with a write beat held, %0d of %0d tile passes never held",
             u_memory.stall_cycles, unstalled, u_memory.tile_beats_expected.size());
    if (unstalled != 0)
      fail($sformatf("write_stall: %0d tile passes written without a stall", unstalled));
    check_frame(0);
    set_fabric(80, 90, 6);
    set_shaders(SHADER_RANDOM, 80, 10, 1, 12);
    run_frame(1);
    u_memory.w_stall_max = 0;

    // write data ready ahead of the addresses, which wait
    set_fabric(100, 100, 2);
    u_memory.aw_ready_percent = 25;
    u_memory.w_ahead = 1'b1;
    ahead = u_memory.ahead_cycles;
    waits = u_memory.aw_waits;
    run_frame(2);
    u_memory.w_ahead = 1'b0;
    ahead = u_memory.ahead_cycles - ahead;
    waits = u_memory.aw_waits - waits;
    $display("write_stall: %0d cycles with wready ahead of the address, %0d with an address waiting", ahead, waits);
    if (ahead < 500 || waits < 200)
      fail("write_stall: the write data channel was too seldom ready ahead of its address");

    // A slave that waits for write data before it raises fab_awready or fab_wready (AXI4 A3.3.1
    // allows it): both stay low until the first beat of the burst whose address is next has been
    // offered, and then rise at random, so that a first beat is taken before, with or after its
    // address. A port whose first beat waits for the address handshake hangs here, so the frame
    // has a bound of its own, well inside the watchdog and the run's time, and its image is
    // checked only once it has ended.
    set_fabric(100, 100, 2);
    u_memory.aw_ready_percent = 50;
    u_memory.w_ready_percent = 80;
    u_memory.aw_after_w = 1'b1;
    held = u_memory.aw_held_for_w;
    early = u_memory.beats_ahead;
    bursts = u_memory.write_bursts;
    configure(3);
    start_frame(3);
    wait_frame(12000);
    held = u_memory.aw_held_for_w - held;
    early = u_memory.beats_ahead - early;
    bursts = u_memory.write_bursts - bursts;
    $display("write_stall: frame 3 with fab_awready after the first beat: %0d bursts, %0d first beats taken before their address, %0d cycles with an address held for its data, %0d cycles",
             bursts, early, held, frame_end_cycle - frame_start_cycle);
    ring_read(REG_STATUS, status);
    if (status[0]) begin
      fail($sformatf("write_stall: frame 3, with a slave that raises fab_awready only after the burst's first write beat, did not end in 12000 cycles: %0d of %0d bursts written, fab_awvalid %0d, fab_wvalid %0d; its image is not checked",
                     bursts, frame_word(3, F_BURSTS), fab_awvalid, fab_wvalid));
    end else begin
      if (early < 50 || held < 500)
        fail($sformatf("write_stall: frame 3 took %0d first beats before their address and held addresses for their data %0d cycles, too few to test the order of the handshakes",
                       early, held));
      check_frame(3);
    end
    u_memory.aw_after_w = 1'b0;
  endtask

  function automatic void shader_statistics(output longint reordered, output longint adjacent);
    reordered = g_shader[0].u_shader.reordered + g_shader[1].u_shader.reordered
              + g_shader[2].u_shader.reordered + g_shader[3].u_shader.reordered
              + g_shader[4].u_shader.reordered + g_shader[5].u_shader.reordered
              + g_shader[6].u_shader.reordered + g_shader[7].u_shader.reordered;
    adjacent = g_shader[0].u_shader.close_adjacent + g_shader[1].u_shader.close_adjacent
             + g_shader[2].u_shader.close_adjacent + g_shader[3].u_shader.close_adjacent
             + g_shader[4].u_shader.close_adjacent + g_shader[5].u_shader.close_adjacent
             + g_shader[6].u_shader.close_adjacent + g_shader[7].u_shader.close_adjacent;
  endfunction

  task automatic test_hazard();
    longint reordered;
    longint adjacent;
    longint earlier;
    longint waited;
    load_case("hazard");
    set_fabric(70, 80, 8);
    set_shaders(SHADER_REORDER, 100, 0, 1, 1);
    power_on();
    run_frame(0);
    run_frame(1);

    // the case is void unless returns overtook each other and neighbours came close together
    shader_statistics(reordered, adjacent);
    $display("hazard: %0d returns reordered, %0d quads within 4 cycles of a neighbour", reordered, adjacent);
    if (reordered < 100 || adjacent < 100)
      fail("hazard: too few reordered returns or close neighbours to test blend and depth forwarding");
    set_fabric(100, 100, 0);
    set_shaders(SHADER_MINIMUM, 100, 0, 0, 0);
    run_frame(2);

    // every position twice in a row, the second quad waiting at the scoreboard's head
    set_shaders(SHADER_ORDERED, 100, 0, 12, 12);
    earlier = shader_count(COUNT_REUSED, 0);
    run_frame(3);
    waited = shader_count(COUNT_REUSED, 0) - earlier;
    $display("hazard: %0d of 2048 second quads taken within 16 cycles of the first one's return", waited);
    if (waited < 2048)
      fail("hazard: a second quad did not wait at the scoreboard's head for the first one");
  endtask

  task automatic check_registers();
    logic [31:0] value;
    logic [31:0] written [14];
    logic [31:0] readback [14];
    written = '{32'hFFFFFFE0, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFF80, 32'hFFFFFFFF, 32'hFFFFFF80,
                32'hFFFFFF80, 32'hFFFFFFFF, 32'hFFFFFF80, 32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A,
                32'hFFFFFFFF, 32'hFFFFFFFF};
    readback = '{32'hFFFFFFE0, 32'h000000FF, 32'h0000FFFF, 32'hFFFFFF80, 32'h000000FF, 32'h00FFFF80,
                 32'hFFFFFF80, 32'h000000FF, 32'h00FFFF80, 32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A,
                 32'h0000001F, 32'h007FFFFF};
    for (int r = 0; r < 14; r++)
      ring_expect(8'(r + 2), 32'd0, "reset value");
    for (int index = 'h10; index <= 'h13; index++)
      ring_expect(8'(index), 32'd0, "status after reset");

    // the clear pass after reset counts as busy
    ring_read(REG_BUSY_CYCLES, value);
    if (value > 256)
      fail($sformatf("BUSY_CYCLES %0d soon after reset", value));
    for (int r = 0; r < 14; r++)
      ring_write(8'(r + 2), written[r], 1'b0);
    for (int r = 0; r < 14; r++)
      ring_expect(8'(r + 2), readback[r], "unused bits");
    ring_expect(REG_CTRL, 32'd0, "CTRL");
    ring_write(REG_CTRL, 32'hFFFFFFFE, 1'b0);
    repeat (10) @(posedge ring_clk);
    ring_expect(REG_STATUS, 32'd0, "CTRL write without bit 0");
    ring_error(KIND_READ, 8'h16, 32'd0);
    ring_error(KIND_READ, 8'hFF, 32'd0);
    ring_error(KIND_WRITE, 8'h40, 32'd1);
    ring_error(KIND_WRITE, REG_STATUS, 32'd1);
    ring_error(KIND_WRITE, REG_BINS_DONE, 32'd1);
    ring_error(KIND_WRITE, REG_ID, 32'd1);
    ring_write(REG_ERROR_FLAGS, 32'h1F, 1'b0);
    ring_expect(REG_ERROR_FLAGS, 32'd0, "ERROR_FLAGS");
    ring_expect(REG_ID, 32'h52415354, "ID");
  endtask

  task automatic test_frames();
    logic [31:0] status;
    load_case("frames");
    set_fabric(60, 70, 16);
    set_shaders(SHADER_RANDOM, 70, 20, 1, 24);
    u_ring.traffic_percent = 20;
    power_on();
    check_registers();

    // first frame after reset
    run_frame(0);

    // start and frame register writes while busy
    configure(1);
    start_frame(1);
    ring_read(REG_STATUS, status);
    if (!status[0])
      fail("frames: busy not set by the start");
    ring_write(REG_CTRL, 32'd1, 1'b1);
    ring_write(REG_CLEAR_COLOR, 32'hDEADBEEF, 1'b1);
    ring_write(REG_BLEND_CTRL, 32'h0, 1'b1);
    ring_expect(REG_CLEAR_COLOR, frame_register(1, REG_CLEAR_COLOR), "frames: rejected write");
    extra_flags = 32'h8;
    wait_frame(200000);
    check_frame(1);

    // back to back, with another clear color, clear depth and depth function
    configure(2);
    start_frame(2);
    wait_frame(200000);
    check_frame(2);

    // no bins, then bins of 0, 1, 64, 65 and more records
    run_frame(3);
    run_frame(4);

    // 24 bins, with one of more than 256 records on every slice, the fabric always ready
    set_fabric(100, 100, 2);
    run_frame(5);

    check_busy_span(6, 0, 300);
    check_busy_span(8, 3, 2000);
  endtask

  // A slice holds its bin without a break from the frame's clear pass to its last writeback word,
  // whether the record arrives inside the clear pass or long after it. BUSY_CYCLES therefore keeps
  // one distance to the span from the frame's first read to its last write beat. The pair of
  // frames from FIRST renders one record on SLICE, and LATE must outlast the other slices' writeback.
  task automatic check_busy_span(input int first, input int slice, input int late);
    longint span [2];
    longint offset [2];
    int lone_bin;
    lone_bin = 2 * slice;
    set_fabric(100, 100, 0);
    set_shaders(SHADER_ORDERED, 100, 0, 2, 2);
    for (int variant = 0; variant < 2; variant++) begin
      longint last_beat;
      u_memory.record_latency = variant == 0 ? 0 : late;
      run_frame(first + variant);
      if (!link_took(slice, lone_bin))
        fail($sformatf("frames: frame %0d not rendered on slice %0d", first + variant, slice));
      last_beat = 0;
      foreach (u_memory.tile_last[tile])
        if (u_memory.tile_last[tile] > last_beat)
          last_beat = u_memory.tile_last[tile];
      span[variant] = last_beat - u_memory.read_cycle[u_memory.table_start];
      offset[variant] = longint'(busy_cycles) - span[variant];
    end
    u_memory.record_latency = 0;
    $display("frames: slice %0d, BUSY_CYCLES less the span from first read to last write beat: %0d with the record in the clear pass, %0d after it",
             slice, offset[0], offset[1]);
    if (span[1] < span[0] + 200)
      fail($sformatf("frames: the late record did not delay the frame on slice %0d", slice));
    if (offset[0] != offset[1])
      fail($sformatf("frames: BUSY_CYCLES shows a break in slice %0d's busy time", slice));
  endtask

  task automatic test_store();
    real occupancy;
    longint longest;
    load_case("store");
    set_fabric(100, 100, 0);
    set_shaders(SHADER_ORDERED, 100, 0, 2, 2);
    power_on();
    configure(0);
    u_memory.measure = 1'b1;
    start_frame(0);
    wait_frame(100000);
    u_memory.measure = 1'b0;
    longest = 0;
    foreach (u_memory.tile_last[tile]) begin
      longint span;
      span = u_memory.tile_last[tile] - u_memory.tile_first[tile] + 1;
      if (span > longest)
        longest = span;
    end
    occupancy = u_memory.overlap_cycles == 0 ? 0.0
              : real'(u_memory.overlap_beats) / real'(u_memory.overlap_cycles);
    $display("FIGURE writeback_tile_cycles %0d", longest);
    $display("FIGURE write_port_occupancy %0.3f", occupancy);
    if (u_memory.tile_last.size() != u_memory.tile_beats_expected.size())
      fail($sformatf("store: %0d of %0d tile passes complete", u_memory.tile_last.size(),
                     u_memory.tile_beats_expected.size()));
    if (longest > 136)
      fail($sformatf("store: a tile pass took %0d cycles from first to last beat, over 136", longest));
    if (u_memory.overlap_cycles < 256 || occupancy < 0.9)
      fail($sformatf("store: write port busy %0.3f of %0d cycles with both rows writing", occupancy,
                     u_memory.overlap_cycles));
    check_frame(0);
    set_fabric(50, 60, 12);
    set_shaders(SHADER_RANDOM, 60, 30, 1, 16);
    for (int frame = 1; frame < int'(cfg[0]); frame++)
      run_frame(frame);
  endtask

  task automatic test_functions();
    load_case("functions");
    set_fabric(70, 80, 8);
    set_shaders(SHADER_RANDOM, 80, 10, 1, 12);
    power_on();
    for (int frame = 0; frame < int'(cfg[0]); frame++)
      run_frame(frame);
  endtask

  task automatic test_errors();
    load_case("errors");
    set_fabric(60, 70, 12);
    set_shaders(SHADER_RANDOM, 70, 20, 1, 20);
    power_on();
    configure(0);
    start_frame(0);
    wait_frame(200000);
    if (u_memory.error_responses - error_responses_before != 2)
      fail($sformatf("errors: %0d error responses taken, expected 2",
                     u_memory.error_responses - error_responses_before));
    check_frame(0);
    run_frame(1);
  endtask

  task automatic test_reset();
    logic [31:0] status;
    logic [31:0] pixels_at_start;
    logic [7:0] tag;
    longint limit;
    load_case("reset");
    set_fabric(70, 80, 8);
    set_shaders(SHADER_RANDOM, 80, 10, 1, 16);
    u_ring.traffic_percent = 25;
    power_on();

    // core reset alone in mid-frame
    configure(0);
    start_frame(0);
    limit = cycle + 50000;
    while (u_memory.write_beats < 128 && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail("reset: frame 0 wrote nothing");
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    u_memory.clear_frame();
    status = '0;
    for (int poll = 0; poll < 20 && !status[1]; poll++)
      ring_read(REG_STATUS, status);
    if (status[1:0] != 2'b11)
      fail($sformatf("reset: STATUS %h while the core is in reset", status));
    ring_write(REG_CTRL, 32'd1, 1'b1);
    ring_write(REG_CLEAR_COLOR, 32'h12345678, 1'b1);
    ring_expect(REG_ID, 32'h52415354, "reset: ID in core reset");
    ring_expect(REG_BIN_BASE_LO, frame_register(0, REG_BIN_BASE_LO), "reset: frame register in core reset");
    repeat (40) @(posedge clk);
    #(period_ns * 0.61);
    rst_n = 1'b1;
    wait_idle(4000, "reset: after core reset");
    ring_expect(REG_ERROR_FLAGS, 32'h18, "reset: abort and rejected start");
    ring_expect(REG_CLEAR_COLOR, frame_register(0, REG_CLEAR_COLOR), "reset: frame registers kept");
    ring_write(REG_ERROR_FLAGS, 32'h18, 1'b0);
    if (u_memory.read_beats + u_memory.write_beats == 0)
      fail("reset: no traffic before the core reset");

    // the next frame starts as soon as the core is idle
    run_frame(1);

    // ring reset alone in mid-frame
    configure(2);
    start_frame(2);
    pixels_at_start = pixels_before;
    repeat (300) @(posedge clk);
    @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    tag = u_ring.post(KIND_READ, REG_ID, 32'd0);
    repeat (9) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;

    // the first cycle after the reset: a request taken on the fourth edge after release
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1.0;
    begin
      logic [7:0] first;
      logic [31:0] data;
      logic error_bit;
      bit arrived;
      first = u_ring.post(KIND_READ, REG_STATUS, 32'd0);
      u_ring.collect(first, data, error_bit, arrived);
      if (!arrived || error_bit || data[0] != 1'b1)
        fail($sformatf("reset: first STATUS read after ring reset arrived %0d error %0d data %h", arrived,
                       error_bit, data));
    end
    if (u_ring.answered[tag])
      fail("reset: a read sent in ring reset was answered");
    for (int r = 0; r < 14; r++)
      ring_expect(8'(r + 2), 32'd0, "reset: frame register after ring reset");
    ring_expect(REG_ERROR_FLAGS, 32'd0, "reset: ERROR_FLAGS after ring reset");
    wait_frame(200000);

    pixels_before = pixels_at_start;
    check_frame(2);
    run_frame(3);
  endtask

  task automatic test_reset_sweep();
    logic [31:0] flags;
    load_case("sweep");
    set_fabric(100, 100, 2);
    set_shaders(SHADER_ORDERED, 100, 0, 2, 2);
    power_on();
    configure(0);
    run_frame(0);
    for (int width = 1; width <= 40; width++) begin
      for (int phase = 0; phase < 2; phase++) begin
        bit mid_frame;
        int offset;
        mid_frame = phase == 0;
        if (width > 4 && mid_frame != (width % 2 == 1))
          continue;
        offset = mid_frame ? 30 + (width * 37) % 200 : (width * 29) % 64;
        if (mid_frame) begin
          refill(0);
          start_frame(0);
        end
        repeat (offset) @(posedge clk);
        core_reset(width, 0.25 + 0.5 * real'(width % 2));
        $display("sweep: core reset of %0d cycles from cycle %0d, %0d cycles after the %s", width, reset_cycle,
                 offset, mid_frame ? "start" : "frame");
        if (mid_frame && width >= 2)
          u_memory.clear_frame();

        // The ring sees the reset and its end through synchronizers, so it is polled only later.
        repeat (20) @(posedge ring_clk);
        wait_idle(6000, $sformatf("sweep: core reset of %0d cycles", width));
        ring_read(REG_ERROR_FLAGS, flags);
        if (mid_frame && width >= 2 && flags != 32'h10)
          fail($sformatf("sweep: ERROR_FLAGS %h after a core reset of %0d cycles in a frame", flags, width));
        if (mid_frame && width == 1 && flags != 32'h10 && flags != 32'h0)
          fail($sformatf("sweep: ERROR_FLAGS %h after a core reset of 1 cycle in a frame", flags));
        if (!mid_frame && flags != 0)
          fail($sformatf("sweep: ERROR_FLAGS %h after a core reset of %0d cycles while idle", flags, width));
        if (flags != 0)
          ring_write(REG_ERROR_FLAGS, flags, 1'b0);
        if (mid_frame && flags == 0) begin
          // a pulse of one cycle that was missed leaves the frame running to its end
          frame_end_cycle = cycle;
          check_frame(0);
        end
        u_memory.frame_active = 1'b0;
        refill(0);
        start_frame(0);
        wait_frame(20000);
        check_frame(0);
      end
    end

    // One-cycle core resets while records stream to the slices. A reset that is caught must
    // reach the head and the slices alike, or a slice that leaves it first takes a stale word
    // from the record spine.
    configure(1);
    for (int step = 0; step < 6; step++) begin
      int streamed;
      refill(1);
      start_frame(1);
      repeat (60 + 97 * step) @(posedge clk);
      core_reset(1, 0.75);
      streamed = 0;
      foreach (u_memory.read_cycle[word])
        if (u_memory.read_cycle[word] >= reset_cycle - 16 && u_memory.read_cycle[word] < reset_cycle)
          streamed++;
      if (streamed == 0)
        fail("sweep: a one-cycle reset came with no records streaming");
      repeat (20) @(posedge ring_clk);
      wait_idle(6000, "sweep: core reset of 1 cycle with records streaming");
      ring_read(REG_ERROR_FLAGS, flags);
      $display("sweep: core reset of 1 cycle from cycle %0d, %0d words read in the 16 cycles before it, %s",
               reset_cycle, streamed, flags == 0 ? "missed" : "caught");
      if (flags != 32'h10 && flags != 32'h0)
        fail($sformatf("sweep: ERROR_FLAGS %h after a core reset of 1 cycle with records streaming", flags));
      if (flags != 0)
        ring_write(REG_ERROR_FLAGS, flags, 1'b0);
      if (flags == 0) begin
        frame_end_cycle = cycle;
        check_frame(1);
      end
      u_memory.frame_active = 1'b0;
      refill(1);
      start_frame(1);
      wait_frame(20000);
      check_frame(1);
    end

    // ring resets of 1 to 6 cycles while idle and in a frame, with other nodes' traffic
    u_ring.traffic_percent = 30;
    for (int width = 1; width <= 6; width++) begin
      for (int phase = 0; phase < 2; phase++) begin
        bit mid_frame;
        logic [31:0] pixels;
        logic [31:0] bins_done;
        mid_frame = phase == 1;
        configure(0);
        ring_read(REG_PIXELS, pixels);
        ring_read(REG_BINS_DONE, bins_done);
        if (mid_frame) begin
          refill(0);
          start_frame(0);
          repeat (20 + (width * 37) % 150) @(posedge clk);
        end else begin
          repeat ((width * 7) % 11) @(posedge ring_clk);
        end
        ring_reset(width, mid_frame ? 0.6 : 0.1 + 0.2 * real'(width % 3));
        $display("sweep: ring reset of %0d cycles %s", width, mid_frame ? "in a frame" : "while idle");
        check_ring_reset(width, 0);
        if (mid_frame) begin
          wait_frame(20000);
          check_frame(0);
        end else begin
          wait_idle(2000, $sformatf("sweep: ring reset of %0d cycles", width));
          ring_expect(REG_BINS_DONE, bins_done, "sweep: BINS_DONE after a ring reset");
          ring_expect(REG_PIXELS, pixels, "sweep: PIXELS_RETIRED after a ring reset");
        end
      end
    end
  endtask

  // The first request after a ring reset ends, then the registers. Every frame register reads 0,
  // or all of them read as written when a pulse of one cycle was missed.
  task automatic check_ring_reset(input int width, input int frame);
    logic [7:0] tags [15];
    logic [31:0] status;
    logic [31:0] data;
    logic error_bit;
    bit arrived;
    int cleared;
    int kept;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #1.0;
    tags[0] = u_ring.post(KIND_READ, REG_STATUS, 32'd0);
    u_ring.collect(tags[0], status, error_bit, arrived);
    if (!arrived || error_bit)
      fail($sformatf("ring reset of %0d cycles: first STATUS read arrived %0d error %0d", width, arrived,
                     error_bit));

    for (int r = 0; r < 14; r++)
      tags[r] = u_ring.post(KIND_READ, 8'(r + 2), 32'd0);
    tags[14] = u_ring.post(KIND_READ, REG_ERROR_FLAGS, 32'd0);
    cleared = 0;
    kept = 0;
    for (int r = 0; r < 15; r++) begin
      u_ring.collect(tags[r], data, error_bit, arrived);
      if (!arrived || error_bit)
        fail($sformatf("ring reset of %0d cycles: read of register %02h arrived %0d error %0d", width,
                       r == 14 ? REG_ERROR_FLAGS : 8'(r + 2), arrived, error_bit));
      else if (r == 14 && cleared == 14 && data != 0)
        fail($sformatf("ring reset of %0d cycles: ERROR_FLAGS %h", width, data));
      else if (r < 14) begin
        cleared += int'(data == 32'd0);
        kept += int'(data == frame_register(frame, 8'(r + 2)));
      end
    end
    if (cleared == 14) begin
      if (!status[0])
        fail($sformatf("ring reset of %0d cycles: STATUS %h, not busy before the core's first report", width,
                       status));
    end else if (width > 1 || kept != 14) begin
      fail($sformatf("ring reset of %0d cycles: %0d frame registers cleared and %0d kept", width, cleared,
                     kept));
    end
  endtask

  // One long bin (bin 0) beside short ones. Slice 0 takes bins 0 and 1, so bins 2 on lie on
  // other slices: their records must be read before the long bin's third chunk, and their tiles
  // written before the long bin's.
  task automatic check_long_bin(input int frame);
    logic [255:0] desc;
    int long_tile;
    int third_chunk;
    longint long_write;
    longint chunk_read;
    int late_reads;
    int late_tiles;
    longint short_done;
    desc = u_memory.words[table_word(frame)];
    long_tile = int'(desc[15:8]) << 8 | int'(desc[7:0]);
    third_chunk = int'((desc[71:32] - MEM_BASE) / 32) + 128;
    long_write = u_memory.tile_address.exists(long_tile) ? u_memory.tile_address[long_tile] : 0;
    chunk_read = u_memory.read_cycle.exists(third_chunk) ? u_memory.read_cycle[third_chunk] : 0;
    late_reads = 0;
    late_tiles = 0;
    short_done = 0;
    for (int b = 2; b < int'(frame_register(frame, 8'h04) & 32'hFFFF); b++) begin
      int tile;
      int first;
      desc = u_memory.words[table_word(frame) + b];
      tile = int'(desc[15:8]) << 8 | int'(desc[7:0]);
      first = int'((desc[71:32] - MEM_BASE) / 32);
      for (int r = 0; r < int'(desc[31:16]); r++)
        if (!u_memory.read_cycle.exists(first + r) || u_memory.read_cycle[first + r] >= chunk_read)
          late_reads++;
      if (!u_memory.tile_last.exists(tile) || u_memory.tile_last[tile] >= long_write)
        late_tiles++;
      else if (u_memory.tile_last[tile] > short_done)
        short_done = u_memory.tile_last[tile];
    end
    $display("long bin: from the start, other slices done at cycle %0d, third chunk read at %0d, tile written from %0d",
             short_done - frame_start_cycle, chunk_read - frame_start_cycle, long_write - frame_start_cycle);
    if (long_write == 0 || chunk_read == 0)
      fail("long bin: its third chunk or its tile was never seen");
    if (late_reads != 0)
      fail($sformatf("long bin: %0d records of other slices' bins read after its third chunk", late_reads));
    if (late_tiles != 0)
      fail($sformatf("long bin: %0d tiles of other slices written after it or not at all", late_tiles));
  endtask

  // The opening quads of a slice's first bin wait in the slice through the clear pass when the
  // bin's last record arrives well before its first quad leaves (about 30 cycles without a
  // wait), and then meet early depth on consecutive cycles. Behind long openings only the
  // slices whose bins are read early in the frame get them in time.
  task automatic check_openings(input int frame, input int needed);
    logic [255:0] desc;
    int word;
    longint margin;
    int waited;
    waited = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      desc = u_memory.words[table_word(frame) + 2 * slice];
      word = int'((desc[71:32] - MEM_BASE) / 32) + int'(desc[31:16]) - 1;
      if (!u_memory.data_cycle.exists(word) || link_first_quad(slice, 2 * slice) < 0) begin
        fail($sformatf("directed frame %0d: opening of slice %0d never read or never sent", frame, slice));
        continue;
      end
      margin = link_first_quad(slice, 2 * slice) - u_memory.data_cycle[word];
      if (margin >= OPENING_MARGIN)
        waited++;
      $display("directed frame %0d: slice %0d opening arrived %0d cycles before its first quad", frame, slice,
               margin);
    end
    if (waited < needed)
      fail($sformatf("directed frame %0d: %0d openings arrived %0d cycles or more before their first quad",
                     frame, waited, OPENING_MARGIN));
  endtask

  // Counterexamples of the scoreboard and early-depth models, each against the reference model.
  task automatic test_directed();
    longint earlier;
    longint count;
    load_case("directed");
    set_fabric(100, 100, 0);
    power_on();

    // two quads at one position, shader at minimum latency
    set_shaders(SHADER_MINIMUM, 100, 0, 0, 0);
    earlier = shader_count(COUNT_REUSED, 0);
    run_frame(0);
    count = shader_count(COUNT_REUSED, 0) - earlier;
    $display("directed: %0d quads taken within 16 cycles of the return at their position", count);
    if (count < 40)
      fail("directed: too few quads followed a return at their position closely");

    // p, q, p with q returned first
    set_shaders(SHADER_REORDER, 100, 0, 1, 1);
    earlier = shader_count(COUNT_REORDERED, 0);
    run_frame(1);
    count = shader_count(COUNT_REORDERED, 0) - earlier;
    $display("directed: %0d returns overtook an older quad", count);
    if (count < 16)
      fail("directed: too few returns overtook an older quad");

    // returns held for 200 cycles and outstanding when the bin's last quad leaves; the check
    // of every frame holds the tile's writeback behind the last return
    set_shaders(SHADER_ORDERED, 100, 0, 200, 200);
    run_frame(2);
    if (shader_count(COUNT_BINS, 0) != 16 || shader_count(COUNT_QUICK_BINS, 200) != 0
        || shader_count(COUNT_DRAINED_BINS, 0) != 0)
      fail("directed: returns were not held past the last quad of every bin");

    // return latency swept from 0 to 12 cycles
    set_shaders(SHADER_SWEEP, 100, 0, 0, 12);
    run_frame(3);

    // early depth, with probes that show the spacing held: a quad per cycle at 4 pixels per
    // clock, and one every other cycle at 2
    set_shaders(SHADER_MINIMUM, 100, 0, 0, 0);
    log_quads(1'b1);
    for (int frame = 4; frame <= 7; frame++) begin
      run_frame(frame);
      count = shader_count(COUNT_PROBE_PAIRS, 0);
      // four probe pairs after each bin's lead record, four more at the end of the bins
      // without an opening
      if (count != 16 * 4 + 8 * 4 || shader_count(COUNT_PROBES_APART, PROBE_SPACING) != 0)
        fail($sformatf("directed frame %0d: %0d of %0d probe pairs not %0d cycles apart", frame,
                       shader_count(COUNT_PROBES_APART, PROBE_SPACING), count, PROBE_SPACING));
      check_openings(frame, 3);
    end
    log_quads(1'b0);

    // openings alone, in time on every slice
    run_frame(9);
    check_openings(9, SLICES);

    // a long bin beside short ones
    set_shaders(SHADER_ORDERED, 100, 0, 4, 4);
    run_frame(8);
    check_long_bin(8);
  endtask

  // MAIN
  string test_name;
  int seed;
  int seeds;

  initial begin
    // Settle the models' own initial blocks before setting them up.
    #0.001;
    errors = 0;
    window_armed = 1'b0;
    window_open = 1'b0;
    window_done = 1'b0;
    window_pixels = 0;
    foreach (window_link_pixels[link]) begin
      window_link_pixels[link] = 0;
      window_returns[link] = 0;
    end
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seeds = 1;
    void'($value$plusargs("seeds=%d", seeds));
    seed_models(seed);
    u_memory.clear_frame();
    u_memory.read_error_count = 0;
    u_memory.write_error_count = 0;
    u_ring.traffic_percent = 0;
    set_fabric(100, 100, 0);
    set_shaders(SHADER_ORDERED, 100, 0, 1, 1);
    if (shade(12'd0, 16'd0, 8'd0, 2'd0) != 32'h54B7EB53 || shade(12'd5, 16'd7, 8'h23, 2'd2) != 32'h70F74798
        || shade(12'd4095, 16'd65535, 8'd255, 2'd3) != 32'h68FF4CC4)
      fail("shader function differs from the model's");
    if (quad_signature(12'd5, 16'd7, 8'h23, 4'hA) != 32'h98201956
        || quad_signature(12'd4095, 16'd65535, 8'd255, 4'hF) != 32'hEC339BE0)
      fail("quad signature differs from the model's");
    $display("test %s seed %0d clock %0.3f ns, %0d pixels per slice per clock", test_name, seed, period_ns,
             PIXELS_PER_CLOCK);
`ifdef RAST_PIXELS_PER_CLOCK
    if (`RAST_PIXELS_PER_CLOCK != PIXELS_PER_CLOCK)
      fail($sformatf("built with RAST_PIXELS_PER_CLOCK=%0d, but the design package gives %0d",
                     `RAST_PIXELS_PER_CLOCK, PIXELS_PER_CLOCK));
`endif

    case (test_name)
      "workload": test_workload();
      "random": test_random(seed, seeds);
      "return_burst": test_return_burst();
      "write_stall": test_write_stall();
      "hazard": test_hazard();
      "frames": test_frames();
      "store": test_store();
      "functions": test_functions();
      "errors": test_errors();
      "reset": test_reset();
      "reset_sweep": test_reset_sweep();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (outstanding_quads() != 0)
      fail($sformatf("%0d quads without a return at the end", outstanding_quads()));
    errors += model_errors();
    $display("test %s: %0d core cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
