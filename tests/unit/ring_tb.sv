// Unit test of the configuration ring node and its crossings
`timescale 1ns/1ps

module ring_tb;

  localparam [5:0] NODE = 6'h15;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_raw_n = 1'b0;
  reg ring_rst_raw_n = 1'b0;

  always #3.571 clk = ~clk;
  reg ring_clk_run = 1'b1;

  always #20 ring_clk = ~ring_clk & ring_clk_run;

  wire rst_n;
  wire rst_ring_n;

  kirriemuir_ec_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_raw_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  kirriemuir_ec_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_raw_n),
    .test_mode (1'b0),
    .rst_out_n (rst_ring_n)
  );

  reg        ring_in_valid = 1'b0;
  reg  [7:0] ring_in_data = 8'd0;
  wire       ring_out_valid;
  wire [7:0] ring_out_data;

  wire [3:0]  cfg_mu;
  wire [3:0]  cfg_muk;
  wire [2:0]  cfg_beta;
  wire [14:0] cfg_floor;
  wire        cfg_valid;

  reg [3:0]  stale = 4'd0;
  reg        core_ready = 1'b0;
  reg        bist_active = 1'b0;
  reg [15:0] rx_drops = 16'd0;
  reg [15:0] ref_drops = 16'd0;
  reg [15:0] sat_count = 16'd0;

  // SRAM clear after core reset
  reg [6:0] clear_count;
  wire      clear_busy = (clear_count != 7'd64);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= 7'd0;
    end else if (clear_busy) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  kirriemuir_ec_ring dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_node_id   (NODE),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_mu         (cfg_mu),
    .cfg_muk        (cfg_muk),
    .cfg_beta       (cfg_beta),
    .cfg_floor      (cfg_floor),
    .cfg_valid      (cfg_valid),
    .stale          (stale),
    .core_ready     (core_ready),
    .bist_active    (bist_active),
    .clear_busy     (clear_busy),
    .rx_drops       (rx_drops),
    .ref_drops      (ref_drops),
    .sat_count      (sat_count)
  );

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %t: %s", $time, what);
    end
  endtask

  // watchdog
  initial begin
    #3ms;
    $display("FAIL watchdog");
    $fatal(1, "TEST FAIL: watchdog");
  end

  // ring output capture
  reg  [7:0] seen [0:31];
  integer    seen_count = 0;
  reg        in_valid_q = 1'b0;

  reg        ring_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      ring_reset_seen = 1'b1;
    end
    if (ring_out_valid && ring_reset_seen) begin
      if (seen_count < 32) begin
        seen[seen_count] = ring_out_data;
      end
      seen_count = seen_count + 1;
      if (!in_valid_q) begin
        failed = failed + 1;
        $display("FAIL %t: byte out with no byte in the cycle before", $time);
      end
    end
    in_valid_q = ring_in_valid;
  end

  // frame driver
  reg [7:0] frame [0:15];

  task automatic drive(input integer length);
    integer index;
    for (index = 0; index < length; index = index + 1) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  endtask

  task automatic idle(input integer cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic send(input integer length);
    seen_count = 0;
    drive(length);
    idle(2);
  endtask

  task automatic write_reg(input [7:0] address, input [15:0] value);
    frame[0] = {2'b10, NODE};
    frame[1] = address;
    frame[2] = value[15:8];
    frame[3] = value[7:0];
    send(4);
    check(seen_count == 4, "write frame forwarded whole");
    check(seen[0] == {2'b11, NODE}, "write header marked taken");
    check(seen[2] == value[15:8] && seen[3] == value[7:0], "write data forwarded");
  endtask

  task automatic read_reg(input [7:0] address, output [15:0] value);
    frame[0] = {2'b00, NODE};
    frame[1] = address;
    frame[2] = 8'hEE;
    frame[3] = 8'hEE;
    frame[4] = 8'h5A;
    send(5);
    check(seen_count == 5, "read frame forwarded whole");
    check(seen[0] == {2'b01, NODE}, "read header marked taken");
    check(seen[1] == address && seen[4] == 8'h5A, "read address and tail unchanged");
    value = {seen[2], seen[3]};
  endtask

  task automatic expect_reg(input [7:0] address, input [15:0] value, input string what);
    reg [15:0] got;
    read_reg(address, got);
    if (got !== value) begin
      $display("     register %02h read %04h, expected %04h", address, got, value);
    end
    check(got === value, what);
  endtask

  task automatic wait_publish_idle;
    integer guard;
    guard = 0;
    @(posedge ring_clk);
    while ((dut.u_node.publish_busy || dut.u_node.publish_pending || dut.u_node.publish_boot)
           && guard < 200) begin
      @(posedge ring_clk);
      guard = guard + 1;
    end
    check(guard < 200, "publish settles");
  endtask

  task automatic ring_reset(input integer cycles);
    @(negedge ring_clk);
    ring_rst_raw_n = 1'b0;
    idle(cycles);
    ring_rst_raw_n = 1'b1;
  endtask

  // publish log, taken at each capture in the core
  reg [25:0] captured [0:15];
  integer    capture_count = 0;
  reg        ack_q = 1'b0;

  always @(posedge clk) begin
    if (dut.u_core.publish_ack && !ack_q) begin
      captured[capture_count % 16] = {cfg_floor, cfg_beta, cfg_muk, cfg_mu};
      capture_count = capture_count + 1;
    end
    ack_q = dut.u_core.publish_ack;
  end

  // The data of a handshake may change only while the receiving side is
  // idle, that is with its synchronizer and its acknowledge low.
  reg [25:0] publish_data_q;
  reg [80:0] status_data_q;
  reg        publish_known = 1'b0;
  reg        status_known = 1'b0;

  always @(posedge ring_clk) begin
    #0.1;
    if (publish_known && dut.u_node.publish_data !== publish_data_q) begin
      if (dut.u_core.u_publish_req_sync.stage1 || dut.u_core.u_publish_req_sync.stage2
          || dut.u_core.publish_ack) begin
        failed = failed + 1;
        $display("FAIL %t: publish register changed under a capture", $time);
      end
    end
    publish_data_q = dut.u_node.publish_data;
    publish_known  = 1'b1;
  end

  always @(posedge clk) begin
    #0.1;
    if (status_known && dut.u_core.status_data !== status_data_q) begin
      if (dut.u_node.u_status_req_sync.stage1 || dut.u_node.u_status_req_sync.stage2
          || dut.u_node.status_ack) begin
        failed = failed + 1;
        $display("FAIL %t: status register changed under a capture", $time);
      end
    end
    status_data_q = dut.u_core.status_data;
    status_known  = 1'b1;
  end

  // status request held during the clear
  always @(posedge clk) begin
    if (rst_n && clear_busy && dut.u_core.status_req) begin
      failed = failed + 1;
      $display("FAIL %t: status request raised during the SRAM clear", $time);
    end
  end

  // configuration within the readiness bound after core reset
  integer since_reset = 0;
  integer slowest_config = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 0;
    end else if (!cfg_valid) begin
      since_reset <= since_reset + 1;
    end
  end

  always @(posedge cfg_valid) begin
    if (since_reset > slowest_config) begin
      slowest_config = since_reset;
    end
  end

  // cfg_valid falls only with core reset
  always @(negedge cfg_valid) begin
    if (rst_n) begin
      failed = failed + 1;
      $display("FAIL %t: cfg_valid fell without core reset", $time);
    end
  end

  integer    round;
  integer    first;
  integer    reads;
  reg [15:0] read_back;
  reg [80:0] copy_before;

  initial begin
    $timeformat(-9, 1, " ns", 12);

    // start-up
    #100;
    @(negedge clk);
    rst_raw_n = 1'b1;
    ring_rst_raw_n = 1'b1;
    idle(2);
    check(!cfg_valid && cfg_mu == 4'h5 && cfg_muk == 4'hA && cfg_beta == 3'h4 && cfg_floor == 15'd4,
          "core defaults after reset");
    wait_publish_idle;
    check(cfg_valid, "configuration held after start-up");
    idle(30);

    // register map
    expect_reg(8'h00, 16'h4B45, "ID");
    expect_reg(8'h01, 16'h04A5, "STEP reset");
    expect_reg(8'h02, 16'h0004, "FLOOR reset");
    expect_reg(8'h0A, 16'h0000, "unknown address reads zero");
    expect_reg(8'h09, 16'h0000, "PUBLISH idle");
    expect_reg(8'h03, 16'h0010, "FLAGS show a held configuration");

    // write then read
    write_reg(8'h01, 16'hFF23);
    expect_reg(8'h01, 16'h0723, "STEP keeps bits 10:0");
    write_reg(8'h02, 16'hABCD);
    expect_reg(8'h02, 16'h2BCD, "FLOOR keeps bits 14:0");
    write_reg(8'h00, 16'h1234);
    expect_reg(8'h00, 16'h4B45, "ID ignores writes");
    wait_publish_idle;
    check(cfg_mu == 4'h3 && cfg_muk == 4'h2 && cfg_beta == 3'h7 && cfg_floor == 15'h2BCD,
          "core holds the written configuration");
    idle(30);
    expect_reg(8'h07, 16'h0723, "ACTIVE_STEP");
    expect_reg(8'h08, 16'h2BCD, "ACTIVE_FLOOR");

    // status copy
    @(negedge clk);
    stale = 4'hA;
    core_ready = 1'b1;
    rx_drops = 16'h1111;
    ref_drops = 16'h2222;
    sat_count = 16'h3333;
    idle(15);
    expect_reg(8'h03, 16'h003A, "FLAGS");
    expect_reg(8'h04, 16'h1111, "RX_DROPS");
    expect_reg(8'h05, 16'h2222, "REF_DROPS");
    expect_reg(8'h06, 16'h3333, "SAT_COUNT");

    // others' frames
    frame[0] = {2'b10, NODE ^ 6'h01};
    frame[1] = 8'h01;
    frame[2] = 8'h00;
    frame[3] = 8'h11;
    frame[4] = 8'h77;
    send(5);
    check(seen_count == 5 && seen[0] == frame[0] && seen[3] == 8'h11 && seen[4] == 8'h77,
          "other node's frame forwarded unchanged");
    frame[0] = {2'b11, NODE};
    send(5);
    check(seen_count == 5 && seen[0] == frame[0] && seen[3] == 8'h11,
          "taken frame forwarded unchanged");
    frame[0] = {2'b01, NODE};
    frame[1] = 8'h00;
    send(4);
    check(seen_count == 4 && seen[2] == 8'h00 && seen[3] == 8'h11, "taken read not answered");
    frame[0] = {2'b10, NODE};
    frame[1] = 8'h01;
    send(3);
    check(seen_count == 3, "short frame forwarded");
    expect_reg(8'h01, 16'h0723, "no write by others' or short frames");

    // reads stay whole while the status copy changes under them
    fork
      begin
        for (round = 1; round < 160; round = round + 1) begin
          repeat (17) @(negedge clk);
          rx_drops = {2{round[7:0]}};
        end
      end
      begin
        for (reads = 0; reads < 20; reads = reads + 1) begin
          read_reg(8'h04, read_back);
          check(read_back[15:8] == read_back[7:0], "status read not torn");
        end
      end
    join
    rx_drops = 16'h1111;

    // back-to-back bursts: the second header needs an idle cycle first
    frame[0] = {2'b00, NODE ^ 6'h02};
    frame[1] = 8'h00;
    frame[2] = 8'h00;
    frame[3] = 8'h00;
    frame[4] = {2'b10, NODE};
    frame[5] = 8'h02;
    frame[6] = 8'h00;
    frame[7] = 8'h09;
    send(8);
    check(seen_count == 8 && seen[4] == {2'b10, NODE}, "header inside a burst not taken");
    expect_reg(8'h02, 16'h2BCD, "no write from inside a burst");

    // write during a publish
    wait_publish_idle;
    first = capture_count;
    seen_count = 0;
    frame[0] = {2'b10, NODE};
    frame[1] = 8'h01;
    frame[2] = 8'h03;
    frame[3] = 8'h45;
    drive(4);
    check(dut.u_node.publish_pending, "STEP write asks for a publish");
    frame[1] = 8'h02;
    frame[2] = 8'h01;
    frame[3] = 8'h00;
    drive(4);
    check(dut.u_node.publish_busy && dut.u_node.publish_pending, "FLOOR write during the publish is pending");
    idle(2);
    check(seen_count == 8, "both writes forwarded");
    wait_publish_idle;
    check(capture_count == first + 2, "pending write published once more");
    check(captured[first % 16] == {15'h2BCD, 11'h345}, "first publish carries the old FLOOR");
    check(captured[(first + 1) % 16] == {15'h0100, 11'h345}, "second publish carries both");
    check(cfg_floor == 15'h0100 && cfg_mu == 4'h5 && cfg_muk == 4'h4 && cfg_beta == 3'h3,
          "core holds the last write");

    // ring reset alone
    first = capture_count;
    ring_reset(3);
    check(cfg_valid && cfg_floor == 15'h0100 && cfg_mu == 4'h5, "core keeps its configuration in ring reset");
    wait_publish_idle;
    check(capture_count == first + 1, "one publish after ring reset");
    check(cfg_valid && cfg_floor == 15'd4 && cfg_mu == 4'h5 && cfg_muk == 4'hA && cfg_beta == 3'h4,
          "defaults published after ring reset");
    idle(15);
    expect_reg(8'h04, 16'h1111, "status copied again after ring reset");

    // ring reset just as the core takes a publish
    first = capture_count;
    frame[0] = {2'b10, NODE};
    frame[1] = 8'h02;
    frame[2] = 8'h07;
    frame[3] = 8'h77;
    drive(4);
    @(posedge dut.u_core.u_publish_req_sync.stage1);
    ring_rst_raw_n = 1'b0;
    idle(2);
    ring_rst_raw_n = 1'b1;
    wait_publish_idle;
    check(capture_count == first + 2, "capture before ring reset, then the defaults");
    check(captured[first % 16] == {15'h0777, 11'h4A5}, "capture at ring reset takes the steady value");
    check(cfg_floor == 15'd4, "defaults published after ring reset in a handshake");

    // frame in the first ring cycle after ring reset
    @(negedge ring_clk);
    ring_rst_raw_n = 1'b0;
    idle(2);
    ring_rst_raw_n = 1'b1;
    @(posedge rst_ring_n);
    frame[0] = {2'b10, NODE};
    frame[1] = 8'h02;
    frame[2] = 8'h00;
    frame[3] = 8'h55;
    seen_count = 0;
    drive(4);
    idle(2);
    check(seen_count == 0, "frame in the first cycle after ring reset not forwarded");
    expect_reg(8'h02, 16'h0004, "frame in the first cycle after ring reset not taken");
    write_reg(8'h02, 16'h0006);
    expect_reg(8'h02, 16'h0006, "next frame taken");

    // ring reset in mid-frame
    wait_publish_idle;
    frame[0] = {2'b10, NODE};
    frame[1] = 8'h02;
    frame[2] = 8'h00;
    frame[3] = 8'h33;
    frame[4] = {2'b10, NODE};
    frame[5] = 8'h01;
    frame[6] = 8'h00;
    frame[7] = 8'h11;
    frame[8] = {2'b10, NODE};
    frame[9] = 8'h02;
    frame[10] = 8'h00;
    frame[11] = 8'h22;
    seen_count = 0;
    fork
      drive(12);
      begin
        idle(2);
        ring_rst_raw_n = 1'b0;
        #1;
        check(!ring_out_valid, "forwarding stops at ring reset");
        idle(2);
        ring_rst_raw_n = 1'b1;
      end
    join
    idle(2);
    check(seen_count <= 2, "nothing forwarded after a reset in mid-frame");
    expect_reg(8'h02, 16'h0004, "frame cut by ring reset writes nothing");
    expect_reg(8'h01, 16'h04A5, "burst after ring reset writes nothing");
    wait_publish_idle;
    check(cfg_floor == 15'd4 && cfg_mu == 4'h5 && cfg_muk == 4'hA, "defaults in the core after reset in mid-frame");

    // PUBLISH while the core is held in reset
    @(negedge clk);
    rst_raw_n = 1'b0;
    idle(6);
    expect_reg(8'h09, 16'h0001, "publish in flight while the core is in reset");
    write_reg(8'h02, 16'h0005);
    expect_reg(8'h09, 16'h0003, "write while in flight is pending");
    check(!cfg_valid && cfg_floor == 15'd4, "core in reset holds the defaults");
    @(negedge clk);
    rst_raw_n = 1'b1;
    wait_publish_idle;
    check(cfg_valid && cfg_floor == 15'd5, "pending write published after core reset");
    expect_reg(8'h09, 16'h0000, "PUBLISH idle again");

    // short core reset during a status copy
    for (round = 0; round < 6; round = round + 1) begin
      @(negedge clk);
      rx_drops = 16'h4000 + round[15:0];
      @(posedge dut.u_core.status_req);
      @(posedge dut.u_node.u_status_req_sync.stage1);
      copy_before = dut.u_core.status_data;
      #1;
      repeat (round) #7;
      @(negedge clk);
      rst_raw_n = 1'b0;
      rx_drops = 16'h5000 + round[15:0];
      @(negedge clk);
      @(negedge clk);
      rst_raw_n = 1'b1;
      check(dut.u_core.status_data == copy_before, "status register kept over core reset");
      @(posedge dut.u_node.status_ack);
      #1;
      check(dut.u_node.status_copy == copy_before, "ring side took the held status");
      idle(1);
      wait (cfg_valid);
      idle(20);
      expect_reg(8'h04, 16'h5000 + round[15:0], "status copy resumes after core reset");
      check(cfg_floor == 15'd5 && cfg_mu == 4'h5, "configuration published again after core reset");
    end

    $display("slowest configuration after core reset: %0d cycles", slowest_config);
    check(slowest_config < 200, "configuration held within 200 cycles of core reset");

    // short core reset while the ring clock stands still, so the old
    // acknowledge outlasts the SRAM clear
    @(negedge clk);
    rx_drops = 16'h6000;
    @(posedge dut.u_node.status_ack);
    @(negedge ring_clk);
    ring_clk_run = 1'b0;
    @(negedge clk);
    rst_raw_n = 1'b0;
    rx_drops = 16'h6001;
    @(negedge clk);
    @(negedge clk);
    rst_raw_n = 1'b1;
    repeat (100) @(negedge clk);
    check(!dut.u_core.status_req, "no status request while the old acknowledge stands");
    ring_clk_run = 1'b1;
    wait (cfg_valid);
    idle(20);
    expect_reg(8'h04, 16'h6001, "status copy resumes after the ring clock returns");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "TEST FAIL");
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
