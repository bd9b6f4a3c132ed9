`timescale 1ns/1ps
module xcheck_tb;
  import pme_pkg::*;

  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 600;

  // a reset has acted eight edges after its two-flop synchronizer has passed it
  localparam int ACTED_EDGES = 10;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n;
  logic presetn;

  logic access0_valid;
  logic access0_ready;
  logic [PAGE_W-1:0] access0_page;
  logic [LINE_W-1:0] access0_line;
  logic access0_store;
  logic [REQ_TAG_W-1:0] access0_tag;
  logic access1_valid;
  logic access1_ready;
  logic [PAGE_W-1:0] access1_page;
  logic [LINE_W-1:0] access1_line;
  logic access1_store;
  logic [REQ_TAG_W-1:0] access1_tag;

  logic verdict0_valid;
  logic [1:0] verdict0_code;
  logic [REQ_TAG_W-1:0] verdict0_tag;
  logic [FRAME_W-1:0] verdict0_frame;
  logic verdict1_valid;
  logic [1:0] verdict1_code;
  logic [REQ_TAG_W-1:0] verdict1_tag;
  logic [FRAME_W-1:0] verdict1_frame;

  logic link_req_valid;
  logic link_req_ready;
  logic [PAGE_W-1:0] link_req_page;
  logic [LINE_W-1:0] link_req_line;
  logic [LINK_TAG_W-1:0] link_req_tag;
  logic link_rsp_valid;
  logic link_rsp_ready;
  logic [LINK_TAG_W-1:0] link_rsp_tag;
  logic link_rsp_beat;
  logic [BEAT_W-1:0] link_rsp_data;

  logic local_wr_valid;
  logic [FRAME_W-1:0] local_wr_frame;
  logic [LINE_W-1:0] local_wr_line;
  logic local_wr_beat;
  logic [BEAT_W-1:0] local_wr_data;
  logic local_wr_credit;

  logic remap_valid;
  logic remap_ready;
  logic [PAGE_W-1:0] remap_page;
  logic [FRAME_W-1:0] remap_frame;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en;
  logic test_mode;
  logic [4*SLICES+4:0] scan_in;
  logic [4*SLICES+4:0] scan_out;
  logic mbist_start;
  logic mbist_done;
  logic mbist_fail;

  pme dut (.*);

  // a speed grade gives its own period by +core_period_ns
  real core_period;

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    $display("XCHECK clk_core period %0.3f ns", core_period);
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // idle inputs
  initial begin
    {access0_valid, access0_page, access0_line, access0_store, access0_tag} = '0;
    {access1_valid, access1_page, access1_line, access1_store, access1_tag} = '0;
    {link_req_ready, link_rsp_valid, link_rsp_tag, link_rsp_beat, link_rsp_data} = '0;
    {local_wr_credit, remap_ready} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    {scan_en, test_mode, scan_in, mbist_start} = '0;
  end

  // edges of each clock since its reset was first asserted
  int core_edges = 0;
  int apb_edges = 0;
  string phase = "power-up";

  always @(posedge clk_core) begin
    if ((rst_core_n === 1'b0 || core_edges > 0) && core_edges < ACTED_EDGES) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if ((presetn === 1'b0 || apb_edges > 0) && apb_edges < ACTED_EDGES) begin
      apb_edges <= apb_edges + 1;
    end
  end

  // unknown control outputs
  int samples = 0;
  int unknown_total = 0;
  int unknown_count [string];
  realtime first_unknown [string];
  string first_phase [string];
  realtime core_start;
  realtime apb_start;

  task automatic check(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_unknown[name] = $realtime;
        first_phase[name] = phase;
      end
      unknown_count[name]++;
      unknown_total++;
    end
  endtask

  // outputs unknown before the reset acts show that the run starts from X
  int unknown_before = 0;

  always @(negedge clk_core) begin
    if (core_edges < ACTED_EDGES && $isunknown({access0_ready, verdict0_valid, remap_valid, apb_pready})) begin
      unknown_before++;
    end
    if (core_edges >= ACTED_EDGES) begin
      if (core_start == 0) begin
        core_start = $realtime;
      end
      check("access0_ready", access0_ready);
      check("access1_ready", access1_ready);
      check("verdict0_valid", verdict0_valid);
      check("verdict1_valid", verdict1_valid);
      check("verdict0_code", verdict0_code);
      check("verdict1_code", verdict1_code);
      check("link_req_valid", link_req_valid);
      check("link_rsp_ready", link_rsp_ready);
      check("local_wr_valid", local_wr_valid);
      check("remap_valid", remap_valid);
      check("mbist_done", mbist_done);
      check("mbist_fail", mbist_fail);
    end
    if (apb_edges >= ACTED_EDGES) begin
      if (apb_start == 0) begin
        apb_start = $realtime;
      end
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // a read of STATUS, whose error flag only a read shows
  task automatic read_status();
    int waited = 0;
    @(negedge pclk);
    {apb_psel, apb_pwrite, apb_paddr} = {1'b1, 1'b0, 8'h2c};
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 64) begin
      @(negedge pclk);
      waited++;
    end
    check("apb_pready", apb_pready);
    check("apb_prdata", apb_prdata);
    {apb_psel, apb_penable, apb_paddr} = '0;
  endtask

  initial begin
    // power-up with both resets
    rst_core_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
      end
    join
    idle(IDLE_CYCLES);
    read_status();

    // core reset alone
    phase = "core reset alone";
    @(negedge clk_core) rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
    idle(IDLE_CYCLES);
    read_status();

    // apb reset alone
    phase = "apb reset alone";
    @(negedge pclk) presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
    idle(IDLE_CYCLES);
    read_status();

    foreach (unknown_count[name]) begin
      $display("XCHECK unknown %s %0d samples, first at %0.3f ns (%s)",
               name, unknown_count[name], first_unknown[name], first_phase[name]);
    end
    $display("XCHECK unknown before reset %0d samples", unknown_before);
    $display("XCHECK checked %0d samples, core outputs from %0.3f ns, apb outputs from %0.3f ns, %0d unknown",
             samples, core_start, apb_start, unknown_total);
    $display("XCHECK DONE");
    $finish;
  end
endmodule
