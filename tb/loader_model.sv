module loader_model (
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,
  input  logic         fabric_rst_n,
  output logic         ld_req_valid,
  input  logic         ld_req_ready,
  output logic [2:0]   ld_req_surface,
  input  logic         ld_rsp_valid,
  input  logic [143:0] ld_rsp_data,
  input  logic [1:0]   ld_rsp_status
);

  import tile_model_pkg::*;

  // settings, written by the runs
  int request_percent = 100;
  int wrong_percent = 0;
  bit enabled = 1;
  bit hold;
  bit suspended;
  int hit_requests;

  // surfaces still to ask for, in port order
  logic [2:0] plan[$];
  bit wrong_now;
  bit hit_now;
  bit started;

  // burst of known hits
  longint burst_first;
  longint burst_last;
  int burst_responses;
  int burst_ready_low;
  bit in_burst;
  int responses_in_fabric_reset;

  function automatic void clear_plan();
    plan.delete();
    wrong_now = 0;
  endfunction

  function automatic logic [2:0] wrong_surface(logic [2:0] right);
    logic [2:0] pick;
    pick = 3'($urandom_range(7));
    if (pick == right) pick = right + 3'd1 + 3'($urandom_range(5));
    return pick;
  endfunction

  function automatic void drive_next();
    if (hold || !enabled || plan.size() == 0 || $urandom_range(99) >= request_percent) begin
      ld_req_valid <= 1'b0;
      ld_req_surface <= 3'd0;
      return;
    end
    wrong_now = $urandom_range(99) < wrong_percent;
    hit_now = hit_requests > 0 && !wrong_now;
    ld_req_valid <= 1'b1;
    ld_req_surface <= wrong_now ? wrong_surface(plan[0]) : plan[0];
  endfunction

  always @(posedge gpu_clk) begin
    if (suspended) begin
      ld_req_valid <= 1'b0;
      ld_req_surface <= 3'd0;
    end else if (started) begin
      if (ld_rsp_valid === 1'b1) begin
        request_t request;
        request = take_response(ld_rsp_status, ld_rsp_data);
        if (!fabric_rst_n) responses_in_fabric_reset++;
        if (request.hit) begin
          if (burst_responses == 0) burst_first = cycle;
          burst_last = cycle;
          burst_responses++;
        end
      end else if (ld_rsp_valid !== 1'b0 || ld_rsp_data !== '0 || ld_rsp_status !== 2'd0) begin
        fail($sformatf("ld_rsp_valid %b with data %h status %b", ld_rsp_valid, ld_rsp_data, ld_rsp_status));
      end

      if (ld_req_ready !== 1'b0 && ld_req_ready !== 1'b1) fail("ld_req_ready unknown");
      if (in_burst && ld_req_ready !== 1'b1) burst_ready_low++;
      if (ld_req_valid && ld_req_ready === 1'b1) begin
        accept_request(ld_req_surface, hit_now);
        if (hit_now) begin
          hit_requests--;
          in_burst = hit_requests > 0;
        end
        if (!wrong_now) void'(plan.pop_front());
        drive_next();
      end else if (!ld_req_valid) begin
        drive_next();
      end else if (hold) begin
        ld_req_valid <= 1'b0;
      end
    end
    if (gpu_rst_n === 1'b0) started = 1;
  end

  initial begin
    ld_req_valid = 1'b0;
    ld_req_surface = 3'd0;
  end

endmodule
