module loader_port
  import tile_prefetch_pkg::*;
(
  input  logic              gpu_clk,
  input  logic              gpu_rst_n,
  input  logic              scan_en,

  input  logic              ld_req_valid,
  input  logic [2:0]        ld_req_surface,
  output logic              ld_req_ready,
  output logic              ld_rsp_valid,
  output logic [143:0]      ld_rsp_data,
  output logic [1:0]        ld_rsp_status,

  output logic [6:0]        loader_pointer,
  output logic [SLOTS-1:0]  loader_hot,
  input  slot_view_t        view,
  input  logic              view_present,

  input  logic [255:0]      filling,
  input  logic [255:0]      error,
  output logic              consume_valid,
  output logic [7:0]        consume_location,

  output logic [3:0]        bank_read,
  output logic              clear_read,
  output logic [7:0]        read_location,
  input  logic [3:0][127:0] bank_rdata,
  input  logic [63:0]       clear_rdata
);

  // L0, two-entry request queue behind the registered ready
  logic [2:0] queue_surface [2];
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       accept;
  logic       answer;

  assign accept = ld_req_valid && ld_req_ready;
  assign queue_count_next = queue_count + 2'(accept) - 2'(answer);

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      ld_req_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      ld_req_ready <= queue_count_next != 2'd2;
      if (accept)
        queue_write <= !queue_write;
      if (answer)
        queue_read <= !queue_read;
    end
    if (accept)
      queue_surface[queue_write] <= ld_req_surface;
  end

  // L1, match against the oldest tile with an unanswered bound surface
  logic [4:0] answered;
  logic [4:0] expected;
  logic [4:0] asked;
  logic [2:0] surface;
  logic [7:0] location;
  logic       line_ready;
  logic       line_error;
  logic       ready_to_answer;
  logic       rule_broken;
  logic       no_load;
  logic [1:0] status;
  logic       consume;
  logic       tile_done;

  assign expected = view.bind_mask & ~answered;
  assign surface = queue_surface[queue_read];
  assign asked = 5'b00001 << surface;
  logic [4:0][7:0] view_line;
  logic [4:0]      view_resolved;
  logic [4:0]      view_overwritten;

  assign view_line = view.line;
  assign view_resolved = view.resolved;
  assign view_overwritten = view.overwritten;
  assign location = view_line[surface];
  assign line_ready = view_resolved[surface] && !filling[location];
  assign line_error = error[location];
  assign rule_broken = asked != lowest_bit(expected);
  assign no_load = view_overwritten[surface];

  // every answer waits for the parsed header, so a cancel never follows a consume
  always_comb begin
    ready_to_answer = 1'b0;
    status = STATUS_DATA;
    consume = 1'b0;
    if (queue_count != 2'd0 && view_present && view.parsed && expected != 5'd0) begin
      if (rule_broken) begin
        ready_to_answer = 1'b1;
        status = STATUS_REQUEST_ERROR;
      end else if (no_load) begin
        ready_to_answer = 1'b1;
        status = STATUS_NO_LOAD;
      end else if (line_ready) begin
        ready_to_answer = 1'b1;
        consume = 1'b1;
        status = view.error || line_error ? STATUS_READ_ERROR : STATUS_DATA;
      end
    end
  end

  assign answer = ready_to_answer;
  assign tile_done = view_present && (expected == 5'd0 || answer && !rule_broken && (expected & ~asked) == 5'd0);

  // The slot view is selected by a one-hot copy of the pointer, which keeps
  // the pointer decode off the L1 path.
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      loader_pointer <= '0;
      loader_hot <= SLOTS'(1);
      answered <= '0;
    end else if (tile_done) begin
      loader_pointer <= loader_pointer + 7'd1;
      loader_hot <= {loader_hot[SLOTS-2:0], loader_hot[SLOTS-1]};
      answered <= '0;
    end else if (answer && !rule_broken) begin
      answered <= answered | asked;
    end
  end

  // shift loads every register, so the state means nothing until the next reset
  logic shifted;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      shifted <= 1'b0;
    else if (scan_en)
      shifted <= 1'b1;
  end

  pointer_copies_agree: assert property (@(posedge gpu_clk)
    !gpu_rst_n || scan_en || shifted || loader_hot == SLOTS'(1) << loader_pointer[5:0]);

  // the consume is registered, so the count falls one cycle after the answer
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n)
      consume_valid <= 1'b0;
    else
      consume_valid <= consume;
    consume_location <= location;
  end

  // L2, memory addresses at the pins
  logic       l2_valid;
  logic       l2_read;
  logic [1:0] l2_status;
  logic [1:0] l2_column;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      l2_valid <= 1'b0;
      l2_read <= 1'b0;
    end else begin
      l2_valid <= answer;
      l2_read <= answer && status == STATUS_DATA;
    end
    l2_status <= status;
    l2_column <= view.column;
    read_location <= location;
  end

  assign bank_read = {3'b000, l2_read} << l2_column;
  assign clear_read = l2_read;

  // L3, memories read, the selected sector registered
  logic         l3_valid;
  logic         l3_read;
  logic [1:0]   l3_status;
  logic [1:0]   l3_column;
  logic         l4_valid;
  logic         l4_read;
  logic [1:0]   l4_status;
  logic [1:0]   l4_column;
  logic [127:0] l4_header;
  logic [63:0]  l4_clear;

  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      l3_valid <= 1'b0;
      l3_read <= 1'b0;
      l4_valid <= 1'b0;
      l4_read <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
      l3_read <= l2_read;
      l4_valid <= l3_valid;
      l4_read <= l3_read;
    end
    l3_status <= l2_status;
    l3_column <= l2_column;
    l4_status <= l3_status;
    l4_column <= l3_column;
    l4_header <= bank_rdata[l3_column];
    l4_clear <= clear_rdata;
  end

  // L4, response register
  always_ff @(posedge gpu_clk) begin
    if (!gpu_rst_n) begin
      ld_rsp_valid <= 1'b0;
      ld_rsp_status <= '0;
      ld_rsp_data <= '0;
    end else begin
      ld_rsp_valid <= l4_valid;
      ld_rsp_status <= l4_valid ? l4_status : 2'd0;
      ld_rsp_data <= l4_read ? {l4_clear[l4_column * 16 +: 16], l4_header} : 144'd0;
    end
  end

endmodule
