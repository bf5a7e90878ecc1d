module loader_model (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  output logic         ld_req_valid,
  input  logic         ld_req_ready,
  output logic [2:0]   ld_req_surface,
  input  logic         ld_rsp_valid,
  input  logic [143:0] ld_rsp_data,
  input  logic [1:0]   ld_rsp_status
);

  import tile_model_pkg::*;

  int request_percent = 100;
  int wrong_percent = 0;
  bit enabled = 1;
  int flag_requests = 0;
  int burst_marker = 1;

  logic [2:0] plan[$];
  bit wrong_pending;
  bit started;

  int hit_count;
  int max_hit_latency;
  longint burst_first;
  longint burst_last;
  int burst_responses;
  int reset_cycles;

  function automatic void clear_plan();
    plan.delete();
    wrong_pending = 0;
  endfunction

  function automatic logic [2:0] wrong_surface(logic [2:0] right);
    logic [2:0] pick;
    pick = 3'($urandom_range(7));
    if (pick == right) pick = right + 3'd1;
    return pick;
  endfunction

  function automatic void drive_next();
    if (!enabled || plan.size() == 0 || $urandom_range(99) >= request_percent) begin
      ld_req_valid <= 1'b0;
      ld_req_surface <= 3'd0;
      return;
    end
    wrong_pending = $urandom_range(99) < wrong_percent;
    ld_req_valid <= 1'b1;
    ld_req_surface <= wrong_pending ? wrong_surface(plan[0]) : plan[0];
  endfunction

  always @(posedge gpu_clk) begin
    cycle++;
    if (!gpu_rst_n) begin
      reset_cycles++;
      if ((started || reset_cycles > 2) && (ld_req_ready !== 1'b0 || ld_rsp_valid !== 1'b0))
        fail($sformatf("ld_req_ready %b ld_rsp_valid %b while gpu_rst_n is low", ld_req_ready, ld_rsp_valid));
      if (reset_cycles > 2) started = 1;
      if (started) drive_next();
      else ld_req_valid <= 1'b0;
    end else if (started) begin
      reset_cycles = 0;
      if (ld_rsp_valid === 1'b1) begin
        request_t request;
        request = take_response(ld_rsp_status, ld_rsp_data);
        if (request.burst > 0) begin
          int latency;
          latency = int'(cycle - request.cycle);
          if (latency > max_hit_latency) max_hit_latency = latency;
          hit_count++;
          if (request.burst == burst_marker) begin
            if (burst_responses == 0) burst_first = cycle;
            burst_last = cycle;
            burst_responses++;
          end
        end
      end else if (ld_rsp_valid !== 1'b0 || ld_rsp_data !== '0 || ld_rsp_status !== 2'd0) begin
        fail($sformatf("ld_rsp_valid %b with data %h status %b", ld_rsp_valid, ld_rsp_data, ld_rsp_status));
      end

      if (ld_req_valid && ld_req_ready === 1'b1) begin
        accept_request(ld_req_surface, flag_requests > 0 ? burst_marker : 0);
        if (flag_requests > 0) flag_requests--;
        if (!wrong_pending) void'(plan.pop_front());
        drive_next();
      end else if (!ld_req_valid) begin
        drive_next();
      end
    end
  end

  initial begin
    ld_req_valid = 1'b0;
    ld_req_surface = 3'd0;
  end

endmodule
