module apb_regs_tb;
  import pme_pkg::*;

  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic core_reset_request_n = 1'b0;
  logic apb_rst_n;
  logic core_rst_n;
  int errors = 0;

  always #5 pclk = ~pclk;
  always #0.588 clk = ~clk;

  // design under test
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic config_request;
  logic [1:0] config_ctrl;
  logic [COUNT_W-1:0] config_threshold;
  logic [23:0] config_decay_interval;
  logic [3:0] config_redo_limit;
  logic [15:0] config_retire_interval;
  logic config_acknowledge;
  logic access_request;
  logic access_write;
  logic [3:0] access_index;
  logic [FRAME_W-1:0] access_data;
  logic access_acknowledge;
  logic [31:0] response_data;
  logic response_error;
  logic core_in_reset;
  logic cfg_count_enable;
  logic cfg_migrate_enable;
  logic [COUNT_W-1:0] cfg_threshold;
  logic [23:0] cfg_decay_interval;
  logic [3:0] cfg_redo_limit;
  logic [15:0] cfg_retire_interval;
  logic push_request;
  logic [FRAME_W-1:0] push_frame;
  logic push_done;
  logic push_refused;
  logic [$clog2(POOL_DEPTH + 1)-1:0] pool_count;
  logic [31:0] commit_count;
  logic [31:0] abort_count;
  logic notice_pending;
  logic bist_start;
  logic [23:0] bist_fail_map = 24'ha5_1234;
  logic draining = 1'b1;
  logic [SLICES-1:0] frame_grant;
  logic [FRAME_W-1:0] frame_grant_value;
  logic [SLICES-1:0] commit_ack;
  logic remap_valid;
  logic [PAGE_W-1:0] remap_page;
  logic [FRAME_W-1:0] remap_frame;
  int bist_starts = 0;

  // +status_error_flag: release 1.4's STATUS, whose bit 4 release 1.3 reads as 0
  bit status_error_flag = $test$plusargs("status_error_flag");

  // resets reach the logic as in the top, presetn through its synchronizer and one stage
  logic apb_rst_sync_n;

  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .async_rst_n(presetn),
    .sync_rst_n (apb_rst_sync_n)
  );

  always @(posedge pclk) begin
    apb_rst_n <= apb_rst_sync_n;
  end

  always @(posedge clk) begin
    core_rst_n <= core_reset_request_n;
  end

  always @(posedge clk) begin
    core_in_reset <= ~core_rst_n;
    if (bist_start) begin
      bist_starts++;
    end
  end

  apb_regs u_apb_regs (
    .pclk                  (pclk),
    .rst_n                 (apb_rst_n),
    .test_enable           (1'b0),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .config_request        (config_request),
    .config_ctrl           (config_ctrl),
    .config_threshold      (config_threshold),
    .config_decay_interval (config_decay_interval),
    .config_redo_limit     (config_redo_limit),
    .config_retire_interval(config_retire_interval),
    .config_acknowledge    (config_acknowledge),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_index          (access_index),
    .access_data           (access_data),
    .access_acknowledge    (access_acknowledge),
    .response_data         (response_data),
    .response_error        (response_error),
    .core_in_reset         (core_in_reset),
    .counters_clearing     (1'b0),
    .draining              (draining),
    .notice_pending        (notice_pending)
  );

  core_registers u_core_registers (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (1'b0),
    .config_request        (config_request),
    .config_ctrl           (config_ctrl),
    .config_threshold      (config_threshold),
    .config_decay_interval (config_decay_interval),
    .config_redo_limit     (config_redo_limit),
    .config_retire_interval(config_retire_interval),
    .config_acknowledge    (config_acknowledge),
    .cfg_count_enable      (cfg_count_enable),
    .cfg_migrate_enable    (cfg_migrate_enable),
    .cfg_threshold         (cfg_threshold),
    .cfg_decay_interval    (cfg_decay_interval),
    .cfg_redo_limit        (cfg_redo_limit),
    .cfg_retire_interval   (cfg_retire_interval),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_index          (access_index),
    .access_data           (access_data),
    .access_acknowledge    (access_acknowledge),
    .response_data         (response_data),
    .response_error        (response_error),
    .push_request          (push_request),
    .push_frame            (push_frame),
    .push_done             (push_done),
    .push_refused          (push_refused),
    .pool_count            (pool_count),
    .commit_count          (commit_count),
    .abort_count           (abort_count),
    .bist_start            (bist_start),
    .bist_busy             (1'b0),
    .bist_done             (1'b1),
    .bist_fail             (1'b1),
    .bist_fail_map         (bist_fail_map)
  );

  commit_control u_commit_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (1'b0),
    .frame_req        ('0),
    .frame_grant      (frame_grant),
    .frame_grant_value(frame_grant_value),
    .frame_free       ('0),
    .frame_free_value ('0),
    .commit_req       ('0),
    .commit_tag       ('0),
    .commit_set       ('0),
    .commit_frame     ('0),
    .commit_ack       (commit_ack),
    .abort_pulse      ('0),
    .remap_valid      (remap_valid),
    .remap_ready      (1'b0),
    .remap_page       (remap_page),
    .remap_frame      (remap_frame),
    .push_request     (push_request),
    .push_frame       (push_frame),
    .push_done        (push_done),
    .push_refused     (push_refused),
    .pool_count       (pool_count),
    .commit_count     (commit_count),
    .abort_count      (abort_count),
    .notice_pending   (notice_pending)
  );

  // one apb transfer
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 200 && presetn);
    if (!apb_pready && presetn) begin
      $error("transfer to %h never completed", address);
      errors++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] read_data;
    logic error;
    transfer(1'b1, address, data, read_data, error);
    if (error !== error_expected) begin
      $error("write to %h: pslverr %b, expected %b", address, error, error_expected);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] read_data;
    logic error;
    transfer(1'b0, address, '0, read_data, error);
    if (error !== error_expected) begin
      $error("read of %h: pslverr %b, expected %b", address, error, error_expected);
      errors++;
    end else if (!error && read_data !== value) begin
      $error("read of %h: %h, expected %h", address, read_data, value);
      errors++;
    end
  endtask

  task automatic expect_status(input logic error_flag, input logic core_reset);
    expect_read(8'h2c, {27'd0, error_flag & status_error_flag, 1'b0, draining, 1'b0, core_reset}, 1'b0);
  endtask

  // a STATUS read whose bit 4 is left unchecked
  task automatic clear_error_flag();
    logic [31:0] read_data;
    logic error;
    transfer(1'b0, 8'h2c, '0, read_data, error);
  endtask

  task automatic wait_ready(input logic [7:0] address);
    int waited;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (!apb_pready && waited < 200);
    if (!apb_pready) begin
      $error("transfer to %h never completed", address);
      errors++;
    end
  endtask

  // the second transfer's setup phase follows the first's access phase with no idle cycle
  task automatic back_to_back(input bit first_write, input logic [7:0] first_address,
                              input logic first_error_expected, input bit second_write,
                              input logic [7:0] second_address, input logic [31:0] second_value,
                              input logic second_error_expected);
    logic first_error;
    logic second_error;
    logic [31:0] second_data;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = first_write;
    apb_paddr = first_address;
    apb_pwdata = '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_ready(first_address);
    first_error = apb_pslverr;
    @(negedge pclk);
    apb_penable = 1'b0;
    apb_pwrite = second_write;
    apb_paddr = second_address;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_ready(second_address);
    second_data = apb_prdata;
    second_error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (first_error !== first_error_expected || second_error !== second_error_expected
        || (!second_write && !second_error && second_data !== second_value)) begin
      $error("%h then %h back to back: pslverr %b and %b, read %h, expected pslverr %b and %b, read %h",
             first_address, second_address, first_error, second_error, second_data, first_error_expected,
             second_error_expected, second_value);
      errors++;
    end
  endtask

  task automatic expect_core_config(input logic [1:0] ctrl, input logic [7:0] threshold, input logic [23:0] decay,
                                    input logic [3:0] redo, input logic [15:0] retire, input string name);
    #300;
    if ({cfg_migrate_enable, cfg_count_enable} !== ctrl || cfg_threshold !== threshold
        || cfg_decay_interval !== decay || cfg_redo_limit !== redo || cfg_retire_interval !== retire) begin
      $error("%s: core configuration %b %h %h %h %h", name, {cfg_migrate_enable, cfg_count_enable},
             cfg_threshold, cfg_decay_interval, cfg_redo_limit, cfg_retire_interval);
      errors++;
    end
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    core_reset_request_n = 1'b0;
    repeat (cycles) @(negedge clk);
    core_reset_request_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // one transfer whose setup phase comes delay cycles after presetn rises
  task automatic transfer_after_reset(input int delay, input bit write, input logic [7:0] address,
                                      input logic [31:0] data, input logic [31:0] value,
                                      input logic error_expected);
    logic [31:0] read_data;
    logic error;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (7) @(negedge pclk);
    fork
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (delay) @(negedge pclk);
        transfer(write, address, data, read_data, error);
      end
    join
    if (error !== error_expected || (!write && !error && read_data !== value)) begin
      $error("%s of %h %0d cycles after presetn: %h, pslverr %b, expected %h, pslverr %b",
             write ? "write" : "read", address, delay, read_data, error, value, error_expected);
      errors++;
    end
  endtask

  // a push that may meet a reset of either domain in any cycle of its handshake
  task automatic push_with_reset(input bit core_side, input int delay);
    logic [31:0] read_data;
    logic error;
    int count_before;
    count_before = int'(pool_count);
    fork
      transfer(1'b1, 8'h14, 32'h00_0777, read_data, error);
      begin
        #(delay);
        if (core_side) begin
          core_reset(64);
        end else begin
          apb_reset(8);
        end
      end
    join
    #400;
    if (core_side && pool_count != 0) begin
      $error("core reset at %0d ns into a push left %0d frames", delay, pool_count);
      errors++;
    end
    if (!core_side && (int'(pool_count) < count_before || int'(pool_count) > count_before + 1)) begin
      $error("apb reset at %0d ns into a push changed the pool from %0d to %0d", delay, count_before, pool_count);
      errors++;
    end
    count_before = int'(pool_count);
    expect_write(8'h14, 32'h00_0999, 1'b0);
    expect_read(8'h18, 32'(count_before + 1), 1'b0);
  endtask

  initial begin
    #100;
    presetn = 1'b1;
    #200;
    core_reset_request_n = 1'b1;
    #400;

    // reset values, reached in the core through the crossing
    expect_read(8'h00, 32'h3, 1'b0);
    expect_read(8'h04, 32'd64, 1'b0);
    expect_read(8'h08, 32'd65536, 1'b0);
    expect_read(8'h0c, 32'd4, 1'b0);
    expect_read(8'h10, 32'd64, 1'b0);
    expect_core_config(2'b11, 8'd64, 24'd65536, 4'd4, 16'd64, "reset values");

    // write and read back
    expect_write(8'h00, 32'hffff_fffe, 1'b0);
    expect_write(8'h04, 32'h0000_0123, 1'b0);
    expect_write(8'h08, 32'h0abc_def1, 1'b0);
    expect_write(8'h0c, 32'h0000_0039, 1'b0);
    expect_write(8'h10, 32'h0001_2345, 1'b0);
    expect_read(8'h00, 32'h2, 1'b0);
    expect_read(8'h04, 32'h23, 1'b0);
    expect_read(8'h08, 32'hbc_def1, 1'b0);
    expect_read(8'h0c, 32'h9, 1'b0);
    expect_read(8'h10, 32'h2345, 1'b0);
    expect_core_config(2'b10, 8'h23, 24'hbc_def1, 4'h9, 16'h2345, "written values");

    // status, pool, counters and bist
    expect_read(8'h2c, 32'b0100, 1'b0);
    draining = 1'b0;
    #100;
    expect_read(8'h2c, 32'b0000, 1'b0);
    expect_read(8'h18, 32'd0, 1'b0);
    for (int frame = 0; frame < POOL_PUSH_LIMIT; frame++) begin
      expect_write(8'h14, 32'hff00_0100 + 32'(frame), 1'b0);
    end
    expect_read(8'h18, 32'd16, 1'b0);
    expect_write(8'h14, 32'h0000_0200, 1'b1);
    expect_read(8'h18, 32'd16, 1'b0);
    expect_read(8'h14, 32'd0, 1'b0);
    expect_read(8'h1c, 32'd0, 1'b0);
    expect_read(8'h20, 32'd0, 1'b0);
    expect_read(8'h24, 32'h0000_0600, 1'b0);
    expect_read(8'h28, 32'h00a5_1234, 1'b0);
    expect_write(8'h24, 32'h0000_0001, 1'b0);
    expect_write(8'h24, 32'h0000_0000, 1'b0);
    if (bist_starts != 1) begin
      $error("BIST_CTRL writes gave %0d starts, expected 1", bist_starts);
      errors++;
    end

    // pslverr: unmapped offsets and read-only registers
    expect_read(8'h30, 32'd0, 1'b1);
    expect_write(8'h30, 32'd0, 1'b1);
    expect_read(8'h40, 32'd0, 1'b1);
    expect_read(8'hfc, 32'd0, 1'b1);
    expect_read(8'h02, 32'd0, 1'b1);
    expect_write(8'h05, 32'd0, 1'b1);
    expect_write(8'h18, 32'd1, 1'b1);
    expect_write(8'h1c, 32'd1, 1'b1);
    expect_write(8'h20, 32'd1, 1'b1);
    expect_write(8'h28, 32'd1, 1'b1);
    expect_write(8'h2c, 32'd1, 1'b1);
    expect_read(8'h04, 32'h23, 1'b0);

    // core in reset: core-side registers fail, local ones work, values are sent again
    core_reset_request_n = 1'b0;
    #300;
    expect_read(8'h18, 32'd0, 1'b1);
    expect_write(8'h14, 32'h1, 1'b1);
    expect_read(8'h2c, {27'd0, status_error_flag, 4'b0001}, 1'b0);
    expect_write(8'h04, 32'h0000_0077, 1'b0);
    expect_read(8'h04, 32'h77, 1'b0);
    core_reset_request_n = 1'b1;
    #100;
    expect_read(8'h18, 32'd0, 1'b0);
    expect_core_config(2'b10, 8'h77, 24'hbc_def1, 4'h9, 16'h2345, "after a core reset");

    // a core reset without apb writes: the registers are sent again
    core_reset(64);
    #400;
    expect_core_config(2'b10, 8'h77, 24'hbc_def1, 4'h9, 16'h2345, "resent after a core reset");

    // apb reset alone: registers return to reset values, the core keeps its pool
    expect_write(8'h14, 32'h0000_0301, 1'b0);
    expect_write(8'h14, 32'h0000_0302, 1'b0);
    apb_reset(8);
    #100;
    expect_read(8'h04, 32'd64, 1'b0);
    expect_read(8'h18, 32'd2, 1'b0);
    expect_core_config(2'b11, 8'd64, 24'd65536, 4'd4, 16'd64, "after an apb reset");

    // transfers from the cycle presetn rises on, with the core running
    core_reset(64);
    #400;
    for (int delay = 0; delay <= 8; delay++) begin
      transfer_after_reset(delay, 1'b0, 8'h08, '0, 32'd65536, 1'b0);
      transfer_after_reset(delay, 1'b1, 8'h04, 32'h40 + 32'(delay), '0, 1'b0);
      expect_read(8'h04, 32'h40 + 32'(delay), 1'b0);
      transfer_after_reset(delay, 1'b0, 8'h28, '0, 32'h00a5_1234, 1'b0);
      transfer_after_reset(delay, 1'b1, 8'h14, 32'h0000_0400 + 32'(delay), '0, 1'b0);
      expect_read(8'h18, 32'(delay + 1), 1'b0);
    end

    // the same with the core in reset
    core_reset_request_n = 1'b0;
    #300;
    for (int delay = 0; delay <= 8; delay++) begin
      transfer_after_reset(delay, 1'b0, 8'h0c, '0, 32'd4, 1'b0);
      transfer_after_reset(delay, 1'b1, 8'h10, 32'h100 + 32'(delay), '0, 1'b0);
      expect_read(8'h10, 32'h100 + 32'(delay), 1'b0);
      transfer_after_reset(delay, 1'b0, 8'h1c, '0, '0, 1'b1);
      transfer_after_reset(delay, 1'b1, 8'h24, 32'h0000_0001, '0, 1'b1);
    end
    core_reset_request_n = 1'b1;
    #400;
    expect_read(8'h18, 32'd0, 1'b0);
    if (bist_starts != 1) begin
      $error("BIST_CTRL writes in a core reset gave %0d starts in all, expected 1", bist_starts);
      errors++;
    end

    // a reset of either domain at every point of a push
    for (int delay = 0; delay < 120; delay += 3) begin
      push_with_reset(1'b1, delay);
    end
    for (int delay = 0; delay < 120; delay += 3) begin
      push_with_reset(1'b0, delay);
      if (pool_count >= 14) begin
        core_reset(64);
        #300;
      end
    end
    expect_core_config(2'b11, 8'd64, 24'd65536, 4'd4, 16'd64, "after the reset sweep");

    // STATUS bit 4: set by every failed transfer, returned and cleared by a STATUS read
    clear_error_flag();
    expect_status(1'b0, 1'b0);
    expect_write(8'h04, 32'h0000_0055, 1'b0);
    expect_read(8'h1c, 32'd0, 1'b0);
    expect_status(1'b0, 1'b0);
    expect_read(8'h30, 32'd0, 1'b1);
    expect_status(1'b1, 1'b0);
    expect_status(1'b0, 1'b0);
    expect_write(8'h18, 32'd1, 1'b1);
    expect_read(8'h04, 32'h55, 1'b0);
    expect_write(8'h10, 32'h0000_0040, 1'b0);
    expect_status(1'b1, 1'b0);
    expect_write(8'h2c, 32'h0000_0010, 1'b1);
    expect_status(1'b1, 1'b0);
    expect_read(8'h06, 32'd0, 1'b1);
    expect_write(8'h80, 32'd0, 1'b1);
    expect_status(1'b1, 1'b0);
    expect_status(1'b0, 1'b0);

    // a push refused by a full pool
    core_reset(64);
    #400;
    for (int frame = 0; frame < POOL_PUSH_LIMIT; frame++) begin
      expect_write(8'h14, 32'h0000_0500 + 32'(frame), 1'b0);
    end
    expect_status(1'b0, 1'b0);
    expect_write(8'h14, 32'h0000_0600, 1'b1);
    expect_status(1'b1, 1'b0);
    expect_status(1'b0, 1'b0);

    // back to back, without and with wait states
    back_to_back(1'b0, 8'h40, 1'b1, 1'b0, 8'h2c, {27'd0, status_error_flag, 4'b0000}, 1'b0);
    expect_status(1'b0, 1'b0);
    back_to_back(1'b0, 8'h2c, 1'b0, 1'b1, 8'h28, '0, 1'b1);
    expect_status(1'b1, 1'b0);
    back_to_back(1'b0, 8'h2c, 1'b0, 1'b0, 8'h2c, 32'b0000, 1'b0);
    back_to_back(1'b1, 8'h14, 1'b1, 1'b0, 8'h2c, {27'd0, status_error_flag, 4'b0000}, 1'b0);
    expect_status(1'b0, 1'b0);

    // a core-side transfer failed by a core reset sets it, and a core reset alone keeps it
    core_reset_request_n = 1'b0;
    #300;
    expect_status(1'b0, 1'b1);
    back_to_back(1'b0, 8'h18, 1'b1, 1'b0, 8'h2c, {27'd0, status_error_flag, 4'b0001}, 1'b0);
    expect_status(1'b0, 1'b1);
    expect_write(8'h24, 32'h0000_0001, 1'b1);
    core_reset_request_n = 1'b1;
    #300;
    expect_status(1'b1, 1'b0);
    expect_read(8'h44, 32'd0, 1'b1);
    core_reset(64);
    #400;
    expect_status(1'b1, 1'b0);
    expect_status(1'b0, 1'b0);

    // a pclk logic reset clears it, alone and with a core reset
    expect_read(8'h30, 32'd0, 1'b1);
    apb_reset(8);
    #100;
    expect_status(1'b0, 1'b0);
    expect_write(8'h2c, 32'd0, 1'b1);
    fork
      core_reset(64);
      apb_reset(8);
    join
    #400;
    expect_status(1'b0, 1'b0);

    if (errors == 0) begin
      $display("apb_regs_tb: 1 passed, 0 failed");
    end else begin
      $display("apb_regs_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("apb_regs_tb: 0 passed, 1 failed (time-out)");
    $finish;
  end

endmodule
