module dmr_mem_access (
  input  logic           clk,
  input  logic           core_reset,
  input  logic           scan_en,

  input  logic           request,
  input  logic           request_write,
  input  logic [15:2]    request_address,
  input  logic [31:0]    request_wdata,
  output logic           reply_valid,
  output logic           reply_error,
  output logic [31:0]    reply_rdata,

  input  logic           cfg_enable,
  input  logic           engine_busy,
  output logic           mem_idle,

`ifdef DMR_WIDE_MEMORIES
  output logic [2:0]     grid_ce,
  output logic [5:0]     grid_select,
`else
  output logic [5:0]     grid_ce,
`endif
  output logic           grid_we,
  output logic [7:0]     grid_address,
  output logic [127:0]   grid_wdata,
  input  logic [767:0]   grid_capture,

  output logic           exc_req,
  output logic           exc_we,
  output logic [8:0]     exc_entry,
  output logic [127:0]   exc_wdata,
  input  logic [127:0]   exc_rdata,
  input  logic           exc_rvalid
);

  // decode
  logic       memory_request;
  logic       exception_space;
  logic [2:0] macro;
  logic [1:0] lane;
  logic       locked;
  logic       accept;
  logic       commit;

  assign memory_request = request & (request_address[15] ^ request_address[14]);
  assign exception_space = request_address[15:13] == 3'b101;
  assign macro = 3'(request_address[15:12] - 4'd4);
  assign lane = request_address[3:2];
  assign locked = cfg_enable | engine_busy;
  assign accept = memory_request & ~locked;
  assign commit = accept & request_write & (lane == 2'd3);

`ifdef DMR_WIDE_MEMORIES
  // commit in progress, one bit a cycle up to its write
  logic [3:0] merge_q;
  logic       merging;

  assign merging = |merge_q;

`endif
  // staging word, one gated lane each
  logic [127:0] staging;

  for (genvar index = 0; index < 4; index++) begin : g_lane
    logic        lane_load;
    logic        lane_clk;
    logic [31:0] staging_q;

`ifdef DMR_WIDE_MEMORIES
    // the reset clears the staging word once a merge has written it
    assign lane_load = (accept & request_write & (lane == 2'(index))) | (core_reset & ~merging);
`else
    assign lane_load = (accept & request_write & (lane == 2'(index))) | core_reset;
`endif

    dmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (core_reset) begin
        staging_q <= 32'd0;
      end else begin
        staging_q <= request_wdata;
      end
    end

    assign staging[32*index+:32] = staging_q;
  end

`ifdef DMR_WIDE_MEMORIES
  // The wide macros have no write mask, so a commit reads the whole word and
  // writes it back merged with the staging word, four cycles in all. An
  // access accepted before the early reset must take effect, and the core
  // reset can come after the read, so the sequence runs to its write
  // through a reset: its shift register clears itself, and the commands
  // that it issues win over the reset.
  logic [2:0] grid_ce_q;
  logic       grid_we_q;
  logic [7:0] grid_address_q;
  logic       exc_req_q;
  logic       exc_we_q;
  logic [8:0] exc_entry_q;
  logic       merge_exception_q;
  logic [5:0] macro_select_q;
  logic [2:0] word_select;

  for (genvar index = 0; index < 3; index++) begin : g_word_select
    assign word_select[index] = macro_select_q[2*index] | macro_select_q[2*index+1];
  end

  always_ff @(posedge clk) begin
    merge_q <= {merge_q[2:0], commit};
  end

  always_ff @(posedge clk) begin
    if (merge_q[2]) begin
      grid_ce_q <= merge_exception_q ? 3'd0 : word_select;
      exc_req_q <= merge_exception_q;
    end else if (core_reset) begin
      grid_ce_q <= 3'd0;
      exc_req_q <= 1'b0;
    end else begin
      grid_ce_q <= '0;
      exc_req_q <= 1'b0;
      if (accept & ~exception_space & (~request_write | commit)) begin
        grid_ce_q[macro[2:1]] <= 1'b1;
      end
      if (accept & exception_space & (~request_write | commit)) begin
        exc_req_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_q[2]) begin
      grid_we_q <= 1'b1;
      exc_we_q <= 1'b1;
    end else if (accept) begin
      grid_we_q <= 1'b0;
      exc_we_q <= 1'b0;
    end
    if (accept) begin
      merge_exception_q <= exception_space;
      grid_address_q <= request_address[11:4];
      exc_entry_q <= request_address[12:4];
    end
  end
`else
  // macro commands
  logic [5:0] grid_ce_q;
  logic       grid_we_q;
  logic [7:0] grid_address_q;
  logic       exc_req_q;
  logic       exc_we_q;
  logic [8:0] exc_entry_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grid_ce_q <= 6'd0;
      exc_req_q <= 1'b0;
    end else begin
      grid_ce_q <= '0;
      exc_req_q <= 1'b0;
      if (accept & ~exception_space & (~request_write | commit)) begin
        grid_ce_q[macro] <= 1'b1;
      end
      if (accept & exception_space & (~request_write | commit)) begin
        exc_req_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      grid_we_q <= request_write;
      grid_address_q <= request_address[11:4];
      exc_we_q <= request_write;
      exc_entry_q <= request_address[12:4];
    end
  end
`endif

  // reply tracking
  logic       done_q;
  logic       error_q;
  logic [2:0] grid_read_q;
  logic       exception_wait_q;
`ifndef DMR_WIDE_MEMORIES
  logic [5:0] macro_select_q;
`endif
  logic [3:0] lane_select_q;
`ifdef DMR_WIDE_MEMORIES
  // the answer to a commit's read comes with merge_q[2] and is no reply
  logic       exception_done;

  assign exception_done = exc_rvalid & ~merge_q[2];
`endif

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_q <= 1'b0;
      grid_read_q <= 3'd0;
      exception_wait_q <= 1'b0;
    end else begin
`ifdef DMR_WIDE_MEMORIES
      done_q <= (memory_request & (locked | (request_write & ~commit))) | (merge_q[2] & ~merge_exception_q);
`else
      done_q <= memory_request & (locked | (request_write & ~(commit & exception_space)));
`endif
      grid_read_q <= {grid_read_q[1:0], accept & ~request_write & ~exception_space};
      if (accept & exception_space & (~request_write | commit)) begin
        exception_wait_q <= 1'b1;
`ifdef DMR_WIDE_MEMORIES
      end else if (exception_done) begin
`else
      end else if (exc_rvalid) begin
`endif
        exception_wait_q <= 1'b0;
      end
    end
  end

  // The macro and lane are kept one-hot, so that the read lane below is one
  // level of AND-OR after the macro captures. Macro numbers 6 and 7 name the
  // exception memory and select no grid word.
  always_ff @(posedge clk) begin
    if (memory_request) begin
      error_q <= locked;
      for (int index = 0; index < 6; index++) begin
        macro_select_q[index] <= macro == 3'(index);
      end
      for (int index = 0; index < 4; index++) begin
        lane_select_q[index] <= lane == 2'(index);
      end
    end
  end

  // read data
  logic [31:0] read_lane;

  always_comb begin
    read_lane = '0;
    for (int word_lane = 0; word_lane < 4; word_lane++) begin
      for (int index = 0; index < 6; index++) begin
        if (grid_read_q[2] & macro_select_q[index] & lane_select_q[word_lane]) begin
          read_lane |= grid_capture[128*index+32*word_lane+:32];
        end
      end
      if (~grid_read_q[2] & lane_select_q[word_lane]) begin
        read_lane |= exc_rdata[32*word_lane+:32];
      end
    end
  end

  // The selected lane is registered before the reply leaves for the AXI side, so the wide
  // macro and lane select never shares a cycle with the route across the block.
  logic        exception_reply;
  logic        word_reply_q;
  logic [31:0] read_lane_q;

`ifdef DMR_WIDE_MEMORIES
  assign exception_reply = exception_wait_q & exception_done;
`else
  assign exception_reply = exception_wait_q & exc_rvalid;
`endif

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_reply_q <= 1'b0;
    end else begin
      word_reply_q <= grid_read_q[2] | exception_reply;
    end
  end

  always_ff @(posedge clk) begin
    if (grid_read_q[2] | exception_reply) begin
      read_lane_q <= read_lane;
    end
  end

  assign reply_valid = done_q | word_reply_q;
  assign reply_error = done_q & error_q;
  assign reply_rdata = done_q ? 32'd0 : read_lane_q;

`ifdef DMR_WIDE_MEMORIES
  assign mem_idle = ~(done_q | (|grid_read_q) | merging | exception_wait_q | word_reply_q);
  // the half of a control word that a merge loads with the staging word
  assign grid_select = macro_select_q & {6{merge_q[2] & ~merge_exception_q}};
`else
  assign mem_idle = ~(done_q | (|grid_read_q) | exception_wait_q | word_reply_q);
`endif

  assign grid_ce = grid_ce_q;
  assign grid_we = grid_we_q;
  assign grid_address = grid_address_q;
  assign grid_wdata = staging;
  assign exc_req = exc_req_q;
  assign exc_we = exc_we_q;
  assign exc_entry = exc_entry_q;
  assign exc_wdata = staging;

endmodule
