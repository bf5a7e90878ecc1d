module reset_bridge (
  input  logic gpu_clk,
  input  logic gpu_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic scan_en,
  output logic gpu_xing_run,
  output logic gpu_xing_clear,
  output logic gpu_fabric_flush,
  output logic fab_xing_run,
  output logic fab_xing_clear,
  output logic fab_gpu_flush,
  input  logic fab_drain_done
);

  // request states, coded as {request, clear}
  localparam logic [1:0] REQUEST_IDLE    = 2'b00;
  localparam logic [1:0] REQUEST_OPEN    = 2'b10;
  localparam logic [1:0] REQUEST_CLEAR   = 2'b11;
  localparam logic [1:0] REQUEST_RELEASE = 2'b01;

  // answer states, coded as {acknowledge, clear, drain}
  localparam logic [2:0] ANSWER_IDLE  = 3'b000;
  localparam logic [2:0] ANSWER_DRAIN = 3'b001;
  localparam logic [2:0] ANSWER_CLEAR = 3'b010;
  localparam logic [2:0] ANSWER_DONE  = 3'b110;

  // Run waits this many cycles after the handshake goes quiet, so that the
  // other side's cleared pointers have passed the synchronizers and the
  // registered pointer copies behind them.
  localparam logic [1:0] SETTLE_LAST = 2'd3;

  logic [1:0] gpu_request_state;
  logic [1:0] gpu_request_next;
  logic [2:0] gpu_answer_state;
  logic [2:0] gpu_answer_next;
  logic [1:0] gpu_settle;
  logic       gpu_quiet;
  logic       gpu_sees_request;
  logic       gpu_sees_acknowledge;

  logic [1:0] fabric_request_state;
  logic [1:0] fabric_request_next;
  logic [2:0] fabric_answer_state;
  logic [2:0] fabric_answer_next;
  logic [1:0] fabric_settle;
  logic       fabric_quiet;
  logic       fabric_sees_request;
  logic       fabric_sees_acknowledge;

  // control bits between the domains
  sync_bit gpu_request_sync (
    .clk (fabric_clk),
    .d   (gpu_request_state[1]),
    .q   (fabric_sees_request)
  );

  sync_bit gpu_acknowledge_sync (
    .clk (fabric_clk),
    .d   (gpu_answer_state[2]),
    .q   (fabric_sees_acknowledge)
  );

  sync_bit fabric_request_sync (
    .clk (gpu_clk),
    .d   (fabric_request_state[1]),
    .q   (gpu_sees_request)
  );

  sync_bit fabric_acknowledge_sync (
    .clk (gpu_clk),
    .d   (fabric_answer_state[2]),
    .q   (gpu_sees_acknowledge)
  );

  // gpu reset as request
  always_comb begin
    gpu_request_next = gpu_request_state;
    case (gpu_request_state)
      REQUEST_OPEN: begin
        if (gpu_sees_acknowledge)
          gpu_request_next = REQUEST_CLEAR;
      end
      REQUEST_CLEAR: begin
        gpu_request_next = REQUEST_RELEASE;
      end
      REQUEST_RELEASE: begin
        if (!gpu_sees_acknowledge)
          gpu_request_next = REQUEST_IDLE;
      end
      default: begin
      end
    endcase
    if (!gpu_rst_n)
      gpu_request_next = REQUEST_OPEN;
  end

  // gpu answer to a fabric reset
  always_comb begin
    gpu_answer_next = gpu_answer_state;
    case (gpu_answer_state)
      ANSWER_IDLE: begin
        if (gpu_sees_request)
          gpu_answer_next = ANSWER_DRAIN;
      end
      ANSWER_DRAIN: begin
        gpu_answer_next = ANSWER_CLEAR;
      end
      ANSWER_CLEAR: begin
        gpu_answer_next = ANSWER_DONE;
      end
      ANSWER_DONE: begin
        if (!gpu_sees_request)
          gpu_answer_next = ANSWER_IDLE;
      end
      default: begin
        gpu_answer_next = ANSWER_IDLE;
      end
    endcase
    if (!gpu_rst_n)
      gpu_answer_next = ANSWER_IDLE;
  end

  assign gpu_quiet = gpu_rst_n
                   && gpu_request_state == REQUEST_IDLE
                   && gpu_answer_state == ANSWER_IDLE
                   && !gpu_sees_request
                   && !gpu_sees_acknowledge;

  always_ff @(posedge gpu_clk) begin
    gpu_request_state <= gpu_request_next;
    gpu_answer_state <= gpu_answer_next;
    gpu_xing_clear <= gpu_request_next[0] || gpu_answer_next[1];
    gpu_fabric_flush <= gpu_answer_next == ANSWER_DRAIN;
    gpu_xing_run <= gpu_quiet && gpu_settle == SETTLE_LAST;
    if (!gpu_quiet)
      gpu_settle <= '0;
    else if (gpu_settle != SETTLE_LAST)
      gpu_settle <= gpu_settle + 2'd1;
  end

  // fabric reset as request
  always_comb begin
    fabric_request_next = fabric_request_state;
    case (fabric_request_state)
      REQUEST_OPEN: begin
        if (fabric_sees_acknowledge)
          fabric_request_next = REQUEST_CLEAR;
      end
      REQUEST_CLEAR: begin
        fabric_request_next = REQUEST_RELEASE;
      end
      REQUEST_RELEASE: begin
        if (!fabric_sees_acknowledge)
          fabric_request_next = REQUEST_IDLE;
      end
      default: begin
      end
    endcase
    if (!fabric_rst_n)
      fabric_request_next = REQUEST_OPEN;
  end

  // fabric answer to a gpu reset
  always_comb begin
    fabric_answer_next = fabric_answer_state;
    case (fabric_answer_state)
      ANSWER_IDLE: begin
        if (fabric_sees_request)
          fabric_answer_next = ANSWER_DRAIN;
      end
      ANSWER_DRAIN: begin
        if (fab_drain_done)
          fabric_answer_next = ANSWER_CLEAR;
      end
      ANSWER_CLEAR: begin
        fabric_answer_next = ANSWER_DONE;
      end
      ANSWER_DONE: begin
        if (!fabric_sees_request)
          fabric_answer_next = ANSWER_IDLE;
      end
      default: begin
        fabric_answer_next = ANSWER_IDLE;
      end
    endcase
    if (!fabric_rst_n)
      fabric_answer_next = ANSWER_IDLE;
  end

  assign fabric_quiet = fabric_rst_n
                      && fabric_request_state == REQUEST_IDLE
                      && fabric_answer_state == ANSWER_IDLE
                      && !fabric_sees_request
                      && !fabric_sees_acknowledge;

  always_ff @(posedge fabric_clk) begin
    fabric_request_state <= fabric_request_next;
    fabric_answer_state <= fabric_answer_next;
    fab_xing_clear <= fabric_request_next[0] || fabric_answer_next[1];
    fab_gpu_flush <= fabric_answer_next != ANSWER_IDLE;
    fab_xing_run <= fabric_quiet && fabric_settle == SETTLE_LAST;
    if (!fabric_quiet)
      fabric_settle <= '0;
    else if (fabric_settle != SETTLE_LAST)
      fabric_settle <= fabric_settle + 2'd1;
  end

  // shift loads every register, so the state means nothing until the next reset
  logic gpu_shifted;
  logic fabric_shifted;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      gpu_shifted <= 1'b0;
    else if (scan_en)
      gpu_shifted <= 1'b1;
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      fabric_shifted <= 1'b0;
    else if (scan_en)
      fabric_shifted <= 1'b1;
  end

  // a crossing half runs only outside the handshake, and never while cleared
  gpu_runs_when_quiet: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || gpu_shifted || !gpu_xing_run || !gpu_xing_clear && gpu_request_state == REQUEST_IDLE && gpu_answer_state == ANSWER_IDLE);

  fabric_runs_when_quiet: assert property (@(posedge fabric_clk)
    !fabric_rst_n || scan_en || fabric_shifted || !fab_xing_run || !fab_xing_clear && fabric_request_state == REQUEST_IDLE && fabric_answer_state == ANSWER_IDLE);

endmodule
