`timescale 1ns/1ps

`include "order_board.svh"

module ar_crossing_tb;

  import tile_prefetch_pkg::*;

  localparam int CAPACITY = 9;

  int gpu_period_ps = 1176;
  int fabric_period_ps = 1666;
  int unsigned random_state = 32'h1234_5678;

  logic gpu_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic gpu_xing_run;
  logic gpu_xing_clear;
  logic gpu_fabric_flush;
  logic fab_xing_run;
  logic fab_xing_clear;
  logic fab_gpu_flush;
  logic fab_drain_done;

  logic    push_valid = 1'b0;
  logic    push_ready;
  ar_req_t push_req;
  logic    pop_valid;
  logic    pop_ready = 1'b0;
  ar_req_t pop_req;

  int  push_rate = 50;
  int  pop_rate = 50;
  bit  producing = 1'b0;
  int  next_push = 0;
  int  drain_wait = 0;
  bit  hold_valid = 1'b0;
  int  passed = 0;
  int  failed = 0;
  int  case_errors = 0;
  bit  gpu_was_running = 1'b0;
  bit  fabric_was_running = 1'b0;
  int  first_run_pushes = 0;
  int  resume_lag;
  int  sync_window_ps = 0;

  order_board board = new("ar_crossing");

  reset_bridge bridge (
    .gpu_clk          (gpu_clk),
    .gpu_rst_n        (gpu_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .scan_en          (1'b0),
    .gpu_xing_run     (gpu_xing_run),
    .gpu_xing_clear   (gpu_xing_clear),
    .gpu_fabric_flush (gpu_fabric_flush),
    .fab_xing_run     (fab_xing_run),
    .fab_xing_clear   (fab_xing_clear),
    .fab_gpu_flush    (fab_gpu_flush),
    .fab_drain_done   (fab_drain_done)
  );

  ar_crossing dut (
    .gpu_clk        (gpu_clk),
    .scan_en        (1'b0),
    .gpu_xing_clear (gpu_xing_clear),
    .gpu_xing_run   (gpu_xing_run),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_req       (push_req),
    .fabric_clk     (fabric_clk),
    .fab_xing_clear (fab_xing_clear),
    .fab_xing_run   (fab_xing_run),
    .pop_valid      (pop_valid),
    .pop_ready      (pop_ready),
    .pop_req        (pop_req)
  );

  function automatic int unsigned next_random(int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic ar_req_t encode(int number);
    ar_req_t request;
    request.addr = {number[7:0] ^ 8'h5a, number[31:0]};
    request.id = number[15:8] ^ number[7:0];
    request.len = ~number[7:0];
    request.size = number[2:0];
    return request;
  endfunction

  function automatic int decode(ar_req_t request);
    return int'(request.addr[31:0]);
  endfunction

  function automatic logic [3:0] gray_to_binary(logic [3:0] gray);
    logic [3:0] binary;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      binary[bit_index] = ^(gray >> bit_index);
    return binary;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("gpu_period_ps=%d", gpu_period_ps));
    forever #(gpu_period_ps / 2000.0) gpu_clk = ~gpu_clk;
  end

  initial begin
    void'($value$plusargs("fabric_period_ps=%d", fabric_period_ps));
    forever #(fabric_period_ps / 2000.0) fabric_clk = ~fabric_clk;
  end

  // producer and checks on gpu_clk
  always @(posedge gpu_clk) begin
    if (push_valid && push_ready) begin
      board.push(next_push);
      next_push = next_push + 1;
    end
    // Only the write pointer's clear empties the FIFO. The fabric side's clear
    // can outlast the gpu side's resume, and the entries pushed then must arrive.
    if (gpu_xing_clear)
      board.condemn();
    if (gpu_xing_run && gpu_xing_clear)
      board.fail("gpu run and clear together");
    if (!gpu_xing_run && push_ready)
      board.fail("push_ready while the gpu side is stopped");
    if (gpu_xing_run && !gpu_was_running) begin
      if (dut.write_binary != 4'd0 || dut.read_gray_synced != 4'd0)
        board.fail($sformatf("gpu side resumed with write %0d and synchronized read %0d",
                             dut.write_binary, dut.read_gray_synced));
      if (!push_ready)
        board.fail("push_ready low in the first running cycle");
      if (push_valid)
        first_run_pushes = first_run_pushes + 1;
    end
    gpu_was_running = gpu_xing_run;
    if (!gpu_rst_n) begin
      push_valid <= 1'b0;
    end
    else if (!push_valid || push_ready) begin
      if (hold_valid || (producing && next_random(100) < push_rate)) begin
        push_valid <= 1'b1;
        push_req <= encode(next_push);
      end
      else begin
        push_valid <= 1'b0;
      end
    end
  end

  // consumer, drain and checks on fabric_clk
  always @(posedge fabric_clk) begin
    if (pop_valid && pop_ready)
      board.pop(decode(pop_req), pop_req == encode(decode(pop_req)));
    if (fab_xing_run && fab_xing_clear)
      board.fail("fabric run and clear together");
    if (!fab_xing_run && pop_valid)
      board.fail("pop_valid while the fabric side is stopped");
    if (fab_xing_run && !fabric_was_running) begin
      if (dut.read_binary != 4'd0 || dut.head_valid)
        board.fail($sformatf("fabric side resumed with read %0d", dut.read_binary));
      if (gray_to_binary(dut.write_gray_synced) > dut.write_binary
          || dut.write_binary - gray_to_binary(dut.write_gray_synced) > resume_lag)
        board.fail($sformatf("fabric side resumed with synchronized write %0d against %0d",
                             gray_to_binary(dut.write_gray_synced), dut.write_binary));
    end
    fabric_was_running = fab_xing_run;
    if (!fabric_rst_n)
      pop_ready <= 1'b0;
    else
      pop_ready <= next_random(100) < pop_rate;
    if (!fab_gpu_flush)
      drain_wait = int'(next_random(20));
    else if (drain_wait > 0)
      drain_wait = drain_wait - 1;
    fab_drain_done <= !(fab_gpu_flush && drain_wait > 0);
  end

  // scenario steps
  task automatic reset_gpu(int cycles);
    @(posedge gpu_clk);
    gpu_rst_n <= 1'b0;
    repeat (cycles) @(posedge gpu_clk);
    gpu_rst_n <= 1'b1;
  endtask

  task automatic reset_fabric(int cycles);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
  endtask

  task automatic reset_both(int gpu_cycles, int fabric_cycles);
    fork
      reset_gpu(gpu_cycles);
      reset_fabric(fabric_cycles);
    join
  endtask

  task automatic wait_running();
    int waited;
    waited = 0;
    while (!(gpu_xing_run && fab_xing_run) && waited < 2000) begin
      @(posedge gpu_clk);
      waited = waited + 1;
    end
    if (waited >= 2000)
      board.fail("crossing did not resume after the reset");
  endtask

  task automatic traffic(int cycles, int push_percent, int pop_percent);
    push_rate = push_percent;
    pop_rate = pop_percent;
    producing = 1'b1;
    repeat (cycles) @(posedge gpu_clk);
  endtask

  task automatic quiesce();
    int quiet;
    producing = 1'b0;
    pop_rate = 100;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge fabric_clk);
      if (pop_valid || push_valid || !fab_xing_run || !gpu_xing_run)
        quiet = 0;
      else
        quiet = quiet + 1;
    end
    board.check_drained();
  endtask

  task automatic finish_case(string name);
    if (board.errors == case_errors) begin
      passed = passed + 1;
      $display("pass %s", name);
    end
    else begin
      failed = failed + 1;
      $display("FAIL %s (%0d errors)", name, board.errors - case_errors);
    end
    case_errors = board.errors;
  endtask

  task automatic reset_in_traffic(int kind, int gpu_cycles, int fabric_cycles);
    fork
      traffic(300 + int'(next_random(300)), 30 + int'(next_random(70)), 30 + int'(next_random(70)));
      begin
        repeat (50 + next_random(200)) @(posedge gpu_clk);
        case (kind)
          0: reset_gpu(gpu_cycles);
          1: reset_fabric(fabric_cycles);
          default: reset_both(gpu_cycles, fabric_cycles);
        endcase
      end
    join
    wait_running();
    traffic(200, 60, 60);
    quiesce();
  endtask

  task automatic first_access(int kind);
    int offered;
    quiesce();
    offered = first_run_pushes;
    hold_valid = 1'b1;
    case (kind)
      0: reset_gpu(3);
      1: reset_fabric(3);
      default: reset_both(3, 3);
    endcase
    wait_running();
    repeat (2) @(posedge gpu_clk);
    hold_valid = 1'b0;
    if (first_run_pushes == offered)
      board.fail("no push was offered in the first running cycle");
    quiesce();
  endtask

  task automatic full_and_empty();
    int pushed_start;
    int popped_start;
    int accepted;
    int quiet;
    quiesce();
    pop_rate = 0;
    repeat (4) @(posedge fabric_clk);
    pushed_start = board.pushed;
    popped_start = board.popped;
    hold_valid = 1'b1;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge gpu_clk);
      quiet = push_ready ? 0 : quiet + 1;
    end
    hold_valid = 1'b0;
    accepted = board.pushed - pushed_start;
    if (accepted != CAPACITY)
      board.fail($sformatf("%0d entries accepted before full, expected %0d", accepted, CAPACITY));
    pop_rate = 100;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge fabric_clk);
      quiet = pop_valid ? 0 : quiet + 1;
    end
    if (board.popped - popped_start != board.pushed - pushed_start)
      board.fail($sformatf("%0d entries popped after full, expected %0d",
                           board.popped - popped_start, board.pushed - pushed_start));
    quiesce();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;
    void'($value$plusargs("sync_window_ps=%d", sync_window_ps));
    $display("ar_crossing_tb gpu_clk %0d ps, fabric_clk %0d ps, synchronizer window %0d ps", gpu_period_ps, fabric_period_ps, sync_window_ps);

    // one push per gpu_clk cycle while the write pointer passes the synchronizer, and never more than the eight entries
    resume_lag = (sync_window_ps > 0 ? 3 : 2) * fabric_period_ps / gpu_period_ps + 1;
    if (resume_lag > 8)
      resume_lag = 8;

    reset_both(8, 6);
    wait_running();
    finish_case("power-on reset");

    traffic(3000, 70, 70);
    quiesce();
    finish_case("random traffic");

    traffic(2000, 100, 100);
    quiesce();
    finish_case("back-to-back traffic");

    full_and_empty();
    finish_case("full and empty");

    reset_in_traffic(0, 6, 0);
    finish_case("gpu reset in traffic");

    reset_in_traffic(1, 0, 6);
    finish_case("fabric reset in traffic");

    reset_in_traffic(0, 1, 0);
    finish_case("one-cycle gpu reset");

    reset_in_traffic(1, 0, 1);
    finish_case("one-cycle fabric reset");

    reset_in_traffic(2, 5, 7);
    finish_case("both resets at once");

    reset_in_traffic(2, 1, 1);
    finish_case("one-cycle resets at once");

    first_access(0);
    finish_case("push in the first cycle after a gpu reset");

    first_access(1);
    finish_case("push in the first cycle after a fabric reset");

    first_access(2);
    finish_case("push in the first cycle after both resets");

    for (int round = 0; round < 40; round++)
      reset_in_traffic(int'(next_random(3)), 1 + int'(next_random(12)), 1 + int'(next_random(12)));
    finish_case("random resets");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR ar_crossing_tb: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
