`timescale 1ns/1ps
module pme_bist_tb;
  import pme_pkg::*;

  localparam real APB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 100;
  localparam int READY_LIMIT = 800;
  localparam int DONE_LIMIT = 4000;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int PIN_HIGH_CYCLES = 16;

  // specification, Memory BIST: mbist_done rises at this edge of a run from the pin
  localparam int PIN_DONE_EDGE = 2578;

  // a second rising edge on the pin while the run is busy, which must be ignored
  localparam int SECOND_START_EDGE = 1000;

  // ready must be low from here on in a run from the pin, well after its start has reached
  // the slices
  localparam int READY_LOW_EDGE = 16;

  localparam logic [7:0] ADDR_BIST_CTRL = 8'h24;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h28;
  localparam logic [7:0] ADDR_STATUS = 8'h2C;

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

  // clk_core at the period given by +period_ns, 1.176 ns without it
  real period_ns = 1.176;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk_core = ~clk_core;
  end

  // measured period, which gate_bist.py compares with the one asked for
  initial begin
    realtime first_rise;
    @(posedge clk_core);
    first_rise = $realtime;
    @(posedge clk_core);
    $display("GATE BIST clk_core period %0.3f ns", $realtime - first_rise);
  end

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  int errors = 0;

  function automatic void error(string text);
    errors++;
    $error("GATE BIST: %s", text);
  endfunction

  // idle inputs, scan off
  initial begin
    {access0_valid, access0_page, access0_line, access0_store, access0_tag} = '0;
    {access1_valid, access1_page, access1_line, access1_store, access1_tag} = '0;
    {link_req_ready, link_rsp_valid, link_rsp_tag, link_rsp_beat, link_rsp_data} = '0;
    {local_wr_credit, remap_ready} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    scan_en = 1'b0;
    test_mode = $test$plusargs("test_mode");
    scan_in = '0;
    mbist_start = 1'b0;
  end

  // clk_core edges since the core reset was released
  int core_edge = 0;
  bit released = 1'b0;

  always @(posedge clk_core) begin
    if (released) begin
      core_edge <= core_edge + 1;
    end
  end

  // port monitor, sampled between edges
  bit running = 1'b0;
  int done_rise = 0;
  bit done_low_seen = 1'b0;
  int ready_while_running = 0;
  int unknown_samples = 0;
  logic done_previous = 1'b0;

  always @(negedge clk_core) begin
    if (released && core_edge > 16) begin
      if ($isunknown({mbist_done, mbist_fail, access0_ready, access1_ready})) begin
        unknown_samples++;
      end
      if (running && mbist_done !== 1'b1 && (access0_ready !== 1'b0 || access1_ready !== 1'b0)) begin
        ready_while_running++;
      end
      if (mbist_done === 1'b0) begin
        done_low_seen = 1'b1;
      end
      if (mbist_done === 1'b1 && done_previous !== 1'b1 && done_rise == 0) begin
        done_rise = core_edge;
      end
      done_previous = mbist_done;
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  int transfer_edge;

  // pready seen between pclk edges is what the next rising edge takes
  task automatic apb_transfer(bit write, logic [7:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      error($sformatf("APB transfer to %h not ready after %0d cycles", address, APB_WAIT_LIMIT));
    end else if (apb_pslverr !== 1'b0) begin
      error($sformatf("APB transfer to %h ended with pslverr %b", address, apb_pslverr));
    end else if (!write && $isunknown(read_data)) begin
      error($sformatf("APB read of %h returned %h", address, read_data));
    end
    @(posedge pclk);
    transfer_edge = core_edge;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(logic [7:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  logic [31:0] expected_map;
  logic expected_fail;

  // BIST_CTRL, BIST_FAIL and the pins after a run
  task automatic check_result(string run);
    logic [31:0] control;
    logic [31:0] fail_map;
    apb_read(ADDR_BIST_CTRL, control);
    apb_read(ADDR_BIST_FAIL, fail_map);
    $display("GATE BIST %s: BIST_CTRL %h, BIST_FAIL %h, mbist_done %b, mbist_fail %b",
             run, control, fail_map, mbist_done, mbist_fail);
    if (control !== {21'd0, expected_fail, 1'b1, 1'b0, 8'd0}) begin
      error($sformatf("%s: BIST_CTRL %h, expected busy 0, done 1, fail %b", run, control, expected_fail));
    end
    if (fail_map !== expected_map) begin
      error($sformatf("%s: BIST_FAIL %h, expected %h", run, fail_map, expected_map));
    end
    if (mbist_done !== 1'b1 || mbist_fail !== expected_fail) begin
      error($sformatf("%s: mbist_done %b mbist_fail %b, expected 1 %b", run, mbist_done, mbist_fail, expected_fail));
    end
    if (ready_while_running != 0) begin
      error($sformatf("%s: access ready high in %0d samples while the BIST ran", run, ready_while_running));
    end
  endtask

  logic [31:0] data;
  int waited;
  int write_edge;
  int start_edge;

  initial begin
    if (!$value$plusargs("bist_expect=%h", expected_map)) begin
      expected_map = '0;
    end
    expected_fail = |expected_map;

    // both resets at power-up
    rst_core_n = 1'b0;
    presetn = 1'b0;
    core_cycles(RESET_CYCLES);
    @(negedge pclk);
    presetn = 1'b1;
    core_cycles(2);
    rst_core_n = 1'b1;
    released = 1'b1;

    // core out of reset and the counter SRAMs cleared
    waited = 0;
    data = 32'h1;
    while (data[0] !== 1'b0 && waited < 50) begin
      apb_read(ADDR_STATUS, data);
      waited++;
    end
    if (data[0] !== 1'b0) begin
      error($sformatf("STATUS bit 0 still high after %0d reads", waited));
    end
    while (access0_ready !== 1'b1 && core_edge < READY_LIMIT) begin
      core_cycles(1);
    end
    $display("GATE BIST access0_ready at edge %0d after the reset", core_edge);
    if (access0_ready !== 1'b1) begin
      error($sformatf("access0_ready not high %0d edges after the reset", READY_LIMIT));
    end
    apb_read(ADDR_BIST_CTRL, data);
    if (data !== 32'h0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      error($sformatf("after the reset BIST_CTRL %h mbist_done %b mbist_fail %b, expected 0", data, mbist_done, mbist_fail));
    end

    // run from BIST_CTRL
    apb_write(ADDR_BIST_CTRL, 32'h1);
    write_edge = transfer_edge;
    done_rise = 0;
    data = '0;
    while (!data[9] && core_edge - write_edge < DONE_LIMIT) begin
      apb_read(ADDR_BIST_CTRL, data);
      if (data[8] === 1'b1) begin
        running = 1'b1;
      end
    end
    if (!running) begin
      error("register run: BIST_CTRL bit 8 never read high");
    end
    running = 1'b0;
    if (data[9] !== 1'b1) begin
      error($sformatf("register run: BIST_CTRL bit 9 not high %0d edges after the write", DONE_LIMIT));
    end else if (done_rise == 0) begin
      error("register run: mbist_done did not rise");
    end else begin
      $display("GATE BIST register run: mbist_done rose %0d edges after the pclk edge that completed the write", done_rise - write_edge);
    end
    check_result("register run");

    // run from the pin, with a second rising edge while it runs
    ready_while_running = 0;
    done_low_seen = 1'b0;
    done_rise = 0;
    core_cycles(1);
    mbist_start = 1'b1;
    start_edge = core_edge;
    core_cycles(PIN_HIGH_CYCLES);
    mbist_start = 1'b0;
    while (core_edge - start_edge < READY_LOW_EDGE) begin
      core_cycles(1);
    end
    running = 1'b1;
    while (core_edge - start_edge < SECOND_START_EDGE - 1) begin
      core_cycles(1);
    end
    mbist_start = 1'b1;
    core_cycles(PIN_HIGH_CYCLES);
    mbist_start = 1'b0;
    while (done_rise == 0 && core_edge - start_edge < DONE_LIMIT) begin
      core_cycles(1);
    end
    running = 1'b0;
    if (done_rise == 0) begin
      error($sformatf("pin run: mbist_done not high %0d edges after the pin", DONE_LIMIT));
    end else begin
      $display("GATE BIST pin run: mbist_done rose at edge %0d, expected %0d", done_rise - start_edge, PIN_DONE_EDGE);
      if (done_rise - start_edge != PIN_DONE_EDGE) begin
        error($sformatf("pin run: mbist_done rose at edge %0d, expected %0d", done_rise - start_edge, PIN_DONE_EDGE));
      end
    end
    if (!done_low_seen) begin
      error("pin run: mbist_done did not fall at the start");
    end
    check_result("pin run");

    if (unknown_samples != 0) begin
      error($sformatf("mbist_done, mbist_fail or access ready unknown in %0d samples", unknown_samples));
    end
    if (errors == 0) begin
      $display("GATE BIST PASS");
    end else begin
      $display("GATE BIST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // a hung run must end
  initial begin
    @(posedge clk_core);
    #(12 * DONE_LIMIT * period_ns);
    $fatal(1, "GATE BIST: time limit reached");
  end
endmodule
